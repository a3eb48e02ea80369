# Floorplan stage

source [file join [file dirname [info script]] common.tcl]
source $flow_lib_dir/scan.tcl
set out [stage_dir floorplan]
set started [clock seconds]

# Read the netlist
say "floorplan: reading $netlist"
read_kit
read_verilog $netlist
link_design $design
read_constraints $flow_mode

# Make the core and rows
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set core_width [expr {$core_sites * [um [$site_master getWidth]]}]
set core_height [expr {$core_rows * [um [$site_master getHeight]]}]
# Margins are whole sites and rows, so nothing is lost to snapping. The extra
# 0.001 um keeps the top row, which rounding of the height would drop.
lassign $core_margin margin_x margin_y
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height + 0.001}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0.0 -y_offset 0.0
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

# Place macros, blockages and pins
source $design_dir/floorplan.tcl

# Cut the rows inside the halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Swap in scan flops
# Scan replacement has crashed on this kit once the grid exists, so it runs here.
scan_swap

save_stage floorplan

# Report the floorplan
set block [ord::get_db_block]
set report [open $out/floorplan.rpt w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $report [format "die   %.2f x %.2f um (%.3f mm2)" [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]] / 1e6}]]
puts $report [format "core  %.2f x %.2f um at (%.2f, %.2f)" [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set box [$inst getBBox]
    puts $report [format "macro %-40s %-3s (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts $report [format "cells %.0f um2, macros %.0f um2, utilisation %.1f%%" $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
say "floorplan: [format {utilisation %.1f%%} [expr {100.0 * ($cell_area + $macro_area) / $core_area}]], [expr {[clock seconds] - $started}] s"

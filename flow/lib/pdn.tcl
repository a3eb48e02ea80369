# Power grid stage

source [file join [file dirname [info script]] common.tcl]
set out [stage_dir pdn]
set started [clock seconds]

# Read the floorplan
read_kit
read_db $build_dir/floorplan/$design.odb

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The TopMetal1 straps are the block's supply pins, for the chip's TopMetal2 grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4.0}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4.0}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Build the SRAM grid
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. Dense Metal5
# straps cross them, so that both nets reach the 39 um VDD! band at the pin edge.
# The SRAM grid has no TopMetal1 of its own: straps of their own cut the core
# straps into short pieces that no TopMetal2 strap of the chip crossed.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 0 -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
save_stage pdn

# Report the grid
set report [open $out/pdn.rpt w]
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  set count [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict incr count via
      } else {
        dict incr count [[$box getTechLayer] getName]
      }
    }
  }
  puts $report "$net_name [lsort -stride 2 $count]"
}
close $report
say "pdn: done in [expr {[clock seconds] - $started}] s"

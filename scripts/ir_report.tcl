# Static IR drop report

source flow/lib/common.tcl
source $design_dir/clock.tcl

set stage final
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
set out $build_dir/$stage

# Assumed chip grid
# The chip's TopMetal2 straps run east to west, 10 um wide, VDD and VSS
# alternating, one strap of each net every 100 um from the die's south edge
# (VDD at 25 um, VSS at 75 um). The block is fed only where such a strap
# crosses one of its own TopMetal1 pins of the same net.
set strap_pitch 100.0
set strap_width 10.0
set strap_offset [dict create VDD 25.0 VSS 75.0]
set supply 1.2
set activity 0.2

# Read the limit from the specification's sign-off limits
set handle [open signoff/alp.limits.toml]
set limits [read $handle]
close $handle
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits - limit_pct]} {
  error "ir report: no ir_drop_pct in signoff/alp.limits.toml"
}

# Read the stage at the typical corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $typ_libs {
  read_liberty $lib
}
read_db $build_dir/$stage/$design.odb
set ::clock_tree_built 1
read_constraints $report_mode
set_propagated_clock [all_clocks]
read_spef $out/$design.spef
set_power_activity -global -activity $activity
set_power_activity -input -activity $activity
report_power > $out/power.rpt
puts "stage $stage"
puts "corner typ"
puts "activity $activity"
puts "limit_pct $limit_pct"

set misses {}
set block [ord::get_db_block]
set die_top [um [[$block getDieArea] yMax]]
foreach net_name {VDD VSS} {
  # Place a source at each crossing of a strap and a pin of the net
  set sources $out/ir_sources_$net_name.csv
  set handle [open $sources w]
  set count 0
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set low [um [$box yMin]]
      set high [um [$box yMax]]
      for {set y [dict get $strap_offset $net_name]} {$y < $die_top} {set y [expr {$y + $strap_pitch}]} {
        if {$y - $strap_width / 2.0 >= $low && $y + $strap_width / 2.0 <= $high} {
          puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y [um [$box dx]] [expr {$net_name eq "VDD" ? $supply : 0.0}]]
          incr count
        }
      }
    }
  }
  close $handle
  puts "sources_$net_name $count"
  if {$count == 0} {
    lappend misses "no sources on $net_name"
    puts "MISS no sources on $net_name"
    continue
  }

  # Solve the grid and find the worst pin
  set voltages $out/ir_voltage_$net_name.csv
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages -error_file $out/ir_errors_$net_name.txt
  set handle [open $voltages]
  set worst ""
  set lines 0
  foreach line [split [read $handle] \n] {
    set fields [split $line ,]
    if {[llength $fields] < 2 || ![string is double -strict [string trim [lindex $fields end]]]} {
      continue
    }
    set volts [string trim [lindex $fields end]]
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
    }
    incr lines
  }
  close $handle
  if {$lines == 0} {
    lappend misses "no voltages for $net_name"
    puts "MISS no voltages read from $voltages"
    continue
  }
  set pct [expr {100.0 * $worst / $supply}]
  puts [format "ir_drop_mv_%s %.1f" $net_name [expr {1000.0 * $worst}]]
  puts [format "ir_drop_pct_%s %.2f" $net_name $pct]
  if {$pct > $limit_pct} {
    lappend misses "$net_name drop"
    puts [format "MISS %s drops %.2f%% of the supply, over %s%%" $net_name $pct $limit_pct]
  }
}

# Close with the verdict
puts "misses [llength $misses]"
if {[llength $misses] > 0} {
  puts "ir report: FAIL"
  exit 1
}
puts "ir report: pass"

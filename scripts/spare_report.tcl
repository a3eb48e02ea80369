# Spare cell report

source flow/lib/common.tcl

set stage route
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}

# Read the stage
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_db $build_dir/$stage/$design.odb
set block [ord::get_db_block]
puts "stage $stage"

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Sort the cells into spares and logic
# Fill cells and SRAMs count as neither.
set spare_area 0.0
set logic_area 0.0
set logic_points {}
set clusters [dict create]
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] - cluster]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend clusters $cluster [centre $inst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend spare_flops $inst
    }
  } else {
    set logic_area [expr {$logic_area + $area}]
    lappend logic_points [centre $inst]
  }
}
if {[dict size $clusters] == 0} {
  miss "no spare clusters (cells named spare_NNN_*)"
  puts "spare report: FAIL"
  exit 1
}
set share [expr {$spare_area / ($spare_area + $logic_area)}]
puts [format "spare_clusters %d" [dict size $clusters]]
puts [format "spare_area_um2 %.0f" $spare_area]
puts [format "spare_share_pct %.2f" [expr {100.0 * $share}]]
if {$share < $spare_share} {
  miss [format "spare share %.2f%% under %.2f%%" [expr {100.0 * $share}] [expr {100.0 * $spare_share}]]
}

# Find the largest distance from a logic cell to its nearest cluster
set bucket_size $spare_reach
array set bucket {}
dict for {cluster points} $clusters {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  lappend bucket([expr {int(floor($x / $bucket_size))}],[expr {int(floor($y / $bucket_size))}]) [list $x $y]
}
set farthest 0.0
set farthest_at {}
foreach point $logic_points {
  lassign $point x y
  set bx [expr {int(floor($x / $bucket_size))}]
  set by [expr {int(floor($y / $bucket_size))}]
  # Widen the search ring by ring until no closer cluster can lie beyond it
  set nearest ""
  for {set ring 0} {$nearest eq "" || ($ring - 1) * $bucket_size < $nearest} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        if {![info exists bucket([expr {$bx + $dx}],[expr {$by + $dy}])]} {
          continue
        }
        foreach cluster $bucket([expr {$bx + $dx}],[expr {$by + $dy}]) {
          set distance [expr {hypot([lindex $cluster 0] - $x, [lindex $cluster 1] - $y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
    }
    if {$ring > 100} {
      break
    }
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_at $point
  }
}
puts [format "spare_reach_um %.1f" $farthest]
puts [format "spare_reach_at %.1f %.1f" {*}$farthest_at]
if {$farthest > $spare_reach} {
  miss [format "a logic cell at (%.1f, %.1f) lies %.1f um from the nearest cluster, over %.1f" {*}$farthest_at $farthest $spare_reach]
}

# Check each spare flop's clock and chain
# A flop sits on a leaf when its clock net is driven by a tree buffer, and in
# a chain when its scan input comes from a flop or a scan_in port and its
# output feeds a scan input or a scan_out port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Look through the buffers and inverters that repair may have put into a chain
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc chain_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[string match scan_in* [$bterm getName]]} {
        return port
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    if {![is_repeater [$driver getInst]]} {
      return [[$driver getMTerm] getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

proc feeds_chain {net flop} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $inst eq $flop} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return 1
        }
        if {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return 0
}

set on_leaves 0
set in_chains 0
foreach flop $spare_flops {
  set name [$flop getName]
  if {[$flop isDoNotTouch]} {
    miss "$name is dont_touch"
  }
  set clock_net [[$flop findITerm CLK] getNet]
  set driver [expr {$clock_net eq "NULL" ? "NULL" : [driver_of $clock_net]}]
  if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    incr on_leaves
  } else {
    miss "$name is not on a clock tree leaf"
  }
  set scan_net [[$flop findITerm SCD] getNet]
  set source [expr {$scan_net eq "NULL" ? "NULL" : [chain_source $scan_net]}]
  set output_net [[$flop findITerm Q] getNet]
  set feeds [expr {$output_net eq "NULL" ? 0 : [feeds_chain $output_net $flop]}]
  if {$source in {port Q} && $feeds} {
    incr in_chains
  } else {
    miss "$name is not in a scan chain (scan input from $source, feeds a chain $feeds)"
  }
}
puts "spare_flops [llength $spare_flops]"
puts "spare_flops_on_leaves $on_leaves"
puts "spare_flops_in_chains $in_chains"
if {[llength $spare_flops] == 0} {
  miss "no spare flops"
}

# Close with the verdict
puts "misses [llength $misses]"
if {[llength $misses] > 0} {
  puts "spare report: FAIL"
  exit 1
}
puts "spare report: pass"

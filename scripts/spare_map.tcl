# Spare cell map

source flow/lib/common.tcl
if {[info exists ::env(HANDOFF_THREADS)]} {
  set_thread_count $::env(HANDOFF_THREADS)
}
set database $::env(HANDOFF_DB)/$design.odb
set out $::env(HANDOFF_DIR)
set revision $::env(HANDOFF_REV)
set changes_file ""
if {[info exists ::env(SPARE_CHANGES)]} {
  set changes_file $::env(SPARE_CHANGES)
}

# Read the database
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_db $database
puts "spares: read $database"

# Place every flop in its chain
# Positions count from 1 at the scan_in end and follow the wiring of this
# database, so they hold after any change that re-stitched a chain. Repair
# put buffers and delay cells into some links, and the walk passes them.
proc chain_loads {net {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set flipped [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet] $flipped]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  return $found
}

set chain_of [dict create]
set chain_lengths {}
set block [ord::get_db_block]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set position 0
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      puts "spares: FAIL, chain $index forks or breaks after position $position ([llength $loads] loads)"
      exit 1
    }
    lassign [lindex $loads 0] kind target inverted
    if {$inverted} {
      puts "spares: FAIL, chain $index inverts after position $position"
      exit 1
    }
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        puts "spares: FAIL, chain $index ends at $target"
        exit 1
      }
      break
    }
    incr position
    if {[dict exists $chain_of [$target getName]]} {
      puts "spares: FAIL, chain $index meets [$target getName] twice"
      exit 1
    }
    dict set chain_of [$target getName] [list $index $position]
    set net [[$target findITerm Q] getNet]
  }
  lappend chain_lengths $position
}
puts "spares: traced $scan_chain_count chains, [tcl::mathop::+ {*}$chain_lengths] flops"

# Read the changes that used spares
# Each line starts with the name of a change. Any spare cell named later on
# the line, alone or as cell/pin, counts as used by it; tie nets of the
# clusters share the prefix and are passed over. # starts a comment.
set used_by [dict create]
if {$changes_file ne ""} {
  set handle [open $changes_file]
  set number 0
  set quiet 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    set change [lindex [regexp -all -inline {\S+} $line] 0]
    set names [lsort -unique [regexp -all -inline {spare_[0-9]+_[A-Za-z0-9_]+} [string range $line [string length $change] end]]]
    set found 0
    foreach name $names {
      if {[$block findInst $name] ne "NULL"} {
        if {![dict exists $used_by $name] || $change ni [dict get $used_by $name]} {
          dict lappend used_by $name $change
        }
        incr found
      } elseif {[$block findNet $name] eq "NULL"} {
        puts "spares: FAIL, $changes_file:$number: $name is no cell or net of this database"
        exit 1
      }
    }
    if {$found == 0} {
      incr quiet
    }
  }
  close $handle
  puts "spares: [dict size $used_by] cells named in $changes_file, $quiet lines without a spare cell"
}

# Say what drives each input of a spare
# A tie cell's net reads 0 or 1, a port's net its name, and any other net the
# pin of its driver.
proc input_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return open
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      continue
    }
    set master [[[$other getInst] getMaster] getName]
    if {$master eq [lindex $::tie_low 0]} {
      return 0
    }
    if {$master eq [lindex $::tie_high 0]} {
      return 1
    }
    if {[$net getSigType] eq "CLOCK" || [regexp {^clk|clkbuf} [[$other getInst] getName]]} {
      return "clock [[$other getInst] getName]"
    }
    return "[[$other getInst] getName]/[[$other getMTerm] getName]"
  }
  return undriven
}

# Collect the clusters
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_(.*)$} [$inst getName] - cluster role]} {
    continue
  }
  dict lappend clusters $cluster $inst
}
if {[dict size $clusters] == 0} {
  puts "spares: FAIL, no cell named spare_NNN_* in $database"
  exit 1
}

# Write one row per cell
set csv [open $out/spare_map.csv w]
puts $csv "cluster,instance,cell,x_um,y_um,orient,inputs,output,chain,position,chain_length,used_by"
set rows {}
set misses 0
set used_count 0
foreach cluster [lsort [dict keys $clusters]] {
  set cells {}
  set sum_x 0.0
  set sum_y 0.0
  set flops {}
  set tie_low_inputs 0
  set other_inputs {}
  set cluster_used {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $clusters $cluster]] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    lappend cells [string range $master 7 end]
    set inputs {}
    set output ""
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set source [input_source $iterm]
        lappend inputs "$pin=$source"
        if {$master in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          continue
        }
        if {$source eq "0"} {
          incr tie_low_inputs
        } else {
          lappend other_inputs "[string range $master 7 end] $pin=$source"
        }
      } elseif {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        set loads 0
        if {$net ne "NULL"} {
          set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        }
        lappend output "$pin:$loads"
      }
    }
    set chain ""
    set position ""
    set length ""
    if {[$inst findITerm CLK] ne "NULL"} {
      if {![dict exists $chain_of $name]} {
        puts "spares: MISS $name is in no scan chain"
        incr misses
      } else {
        lassign [dict get $chain_of $name] chain position
        set length [lindex $chain_lengths $chain]
        set d_source [input_source [$inst findITerm D]]
        set reset_source [input_source [$inst findITerm RESET_B]]
        lappend flops [list $name $chain $position $length $d_source $reset_source]
      }
    }
    set use ""
    if {[dict exists $used_by $name]} {
      set use [join [dict get $used_by $name] " "]
      lappend cluster_used "[string range $master 7 end] ($use)"
      incr used_count
    }
    puts $csv [join [list $cluster $name $master [format %.2f $x] [format %.2f $y] [$inst getOrient] \
      "\"[join $inputs { }]\"" [join $output " "] $chain $position $length $use] ,]
  }
  set count [llength [dict get $clusters $cluster]]
  dict set summary $cluster [list [format %.1f [expr {$sum_x / $count}]] [format %.1f [expr {$sum_y / $count}]] \
    $cells $tie_low_inputs $other_inputs $flops $cluster_used]
}
close $csv
puts "spares: wrote $out/spare_map.csv"

# Write the cluster table
set rst [open $out/spare_map.rst w]
set title "Spare cells of $design, revision [string toupper $revision]"
puts $rst $title
puts $rst [string repeat = [string length $title]]
puts $rst ""
puts $rst "This table was written by scripts/spare_map.tcl from $database."
puts $rst "Every cluster holds the cells listed in one row, centred on the place given"
puts $rst "(um from the die's lower left corner). A gate input tied low reads 0. Each"
puts $rst "flop is given as chain/position/length, counted from 1 at the chain's"
puts $rst "scan_in end, with the sources of its D and RESET_B pins. The cell of each"
puts $rst "cluster in full, with every input, is in spare_map.csv beside this file."
puts $rst ""
puts $rst ".. list-table::"
puts $rst "   :header-rows: 1"
puts $rst ""
foreach heading {Cluster "X (um)" "Y (um)" Cells "Gate inputs" Flop0 Flop1 Used} {
  puts $rst "   [expr {$heading eq "Cluster" ? "* -" : "  -"}] $heading"
}
dict for {cluster row} $summary {
  lassign $row x y cells tie_low_inputs other_inputs flops cluster_used
  set gate_text "$tie_low_inputs at 0"
  if {[llength $other_inputs] > 0} {
    append gate_text ", [join $other_inputs {, }]"
  }
  set flop_text {}
  foreach flop $flops {
    lassign $flop name chain position length d_source reset_source
    lappend flop_text "$chain/$position/$length, D=$d_source RESET_B=$reset_source"
  }
  while {[llength $flop_text] < 2} {
    lappend flop_text "none"
  }
  puts $rst "   * - $cluster"
  puts $rst "     - $x"
  puts $rst "     - $y"
  puts $rst "     - [join $cells {, }]"
  puts $rst "     - $gate_text"
  puts $rst "     - [lindex $flop_text 0]"
  puts $rst "     - [lindex $flop_text 1]"
  puts $rst "     - [expr {[llength $cluster_used] ? [join $cluster_used {, }] : {}}]"
}
close $rst
puts "spares: wrote $out/spare_map.rst"

# Close with the counts
puts "spares: [dict size $clusters] clusters, $used_count cells used by listed changes"
if {$changes_file ne "" && $used_count != [dict size $used_by]} {
  puts "spares: FAIL, [expr {[dict size $used_by] - $used_count}] listed cells not found"
  exit 1
}
if {$misses > 0} {
  puts "spares: FAIL, $misses spare flops outside the chains"
  exit 1
}
puts "spares: pass"

# Scan flop swap and chain stitching

set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Swap every reset flop for its scan twin, SCE on scan_en, SCD on its own Q
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  array set twin $::scan_twins
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists twin($master_name)]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin($master_name)] $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect [output_net $scan_inst Q]
    incr swapped
  }
  say "scan: swapped $swapped flops for their scan twins"
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Trace a clock pin back through buffers, inverters and gates to its port
proc clock_root {net} {
  global clock_root_of
  set start $net
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[info exists clock_root_of($net)]} {
      set clock_root_of($start) $clock_root_of($net)
      return $clock_root_of($net)
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set clock_root_of($start) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set next NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      error "clock net [$net getName] ends at [$driver getName]"
    }
    set net $next
  }
  error "clock net [$start getName] is deeper than 32 cells"
}

proc flop_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc flop_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split flops into groups of equal size by cutting the longer side
proc split_flops {flops groups} {
  if {$groups == 1} {
    return [list $flops]
  }
  set xs [lmap f $flops { flop_x $f }]
  set ys [lmap f $flops { flop_y $f }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach f $flops x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $f]
  }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
  set first [expr {$groups / 2}]
  set cut [expr {round(double([llength $flops]) * $first / $groups)}]
  return [concat \
    [split_flops [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_flops [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

# Order a group in a serpentine over horizontal strips
proc order_flops {flops} {
  set ys [lmap f $flops { flop_y $f }]
  set xs [lmap f $flops { flop_x $f }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $x0)) * max(1.0, double([tcl::mathfunc::max {*}$ys] - $y0))}]
  set strip [expr {max([dbu 20], 2.0 * sqrt($area / [llength $flops]))}]
  set keyed {}
  foreach f $flops x $xs y $ys {
    set row [expr {int(($y - $y0) / $strip)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $f]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc has_port {net} {
  return [expr {[llength [$net getBTerms]] > 0}]
}

# Move a chain's tail off synchroniser first stages and off port nets
proc fix_chain_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    set q [[$inst findITerm Q] getNet]
    if {[string match *sync_stage1* [$inst getName]]} {
      continue
    }
    if {$q ne "NULL" && [has_port $q]} {
      continue
    }
    break
  }
  if {$index < 0} {
    error "no flop can end a chain of [llength $chain]"
  }
  if {$index != $last} {
    set tail [lindex $chain $last]
    lset chain $last [lindex $chain $index]
    lset chain $index $tail
  }
  return $chain
}

proc choose_chain_counts {counts total} {
  set best {}
  set best_length 0
  set domains [dict keys $counts]
  if {[llength $domains] == 1} {
    return [dict create [lindex $domains 0] $total]
  }
  if {[llength $domains] != 2} {
    error "scan: expected one or two clock domains, found $domains"
  }
  lassign $domains first second
  for {set k 1} {$k < $total} {incr k} {
    set length [expr {max(
      int(ceil(double([dict get $counts $first]) / $k)),
      int(ceil(double([dict get $counts $second]) / ($total - $k))))}]
    if {$best eq "" || $length < $best_length} {
      set best [dict create $first $k $second [expr {$total - $k}]]
      set best_length $length
    }
  }
  return $best
}

# Stitch chains by location, one clock domain per chain
proc scan_stitch {chain_count} {
  set block [ord::get_db_block]
  set by_domain [dict create]
  foreach inst [scan_flops] {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend by_domain $root $inst
  }
  set counts [dict create]
  dict for {root flops} $by_domain {
    dict set counts $root [llength $flops]
    say "scan: [llength $flops] flops on $root"
  }
  set chains_of [choose_chain_counts $counts $chain_count]

  set chains {}
  set domains {}
  foreach root [lsort [dict keys $by_domain]] {
    foreach group [split_flops [dict get $by_domain $root] [dict get $chains_of $root]] {
      lappend chains [fix_chain_end [order_flops $group]]
      lappend domains $root
    }
  }

  set index 0
  foreach chain $chains root $domains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
      reconnect [$inst findITerm SCD] $previous
      set previous [output_net $inst Q]
    }
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect

      # Rename a constant net that kept the port's name
      # Synthesis can name the shared tie net after the port, and a netlist
      # written later would then give the port two drivers.
      if {[$old_net getName] eq [$out_port getName]} {
        $old_net rename "[$out_port getName]_tie"
      }
      remove_dead_tie $old_net
    }
    $out_port connect $previous
    say [format "scan: chain %2d on %-8s %5d flops, %s to %s" $index $root [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
  return [llength $chains]
}

proc remove_dead_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Loads that a chain net reaches through buffers and inverters: kind, target, inverted
proc next_scan_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found flop $inst $inverted
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend found {*}[next_scan_loads [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend found {*}[next_scan_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found port [$bterm getName] $inverted
    }
  }
  return $found
}

# Follow chain index from its scan_in port: flops, end port and faults
proc trace_chain {index} {
  set net [port_net "scan_in\[$index\]"]
  set flops {}
  set faults {}
  set end ""
  set visited [dict create]
  while {1} {
    set loads [next_scan_loads $net 0]
    if {[llength $loads] != 3} {
      set after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]
      lappend faults "forks or breaks after $after"
      break
    }
    lassign $loads kind target inverted
    if {$inverted} {
      lappend faults "inverts before [expr {$kind eq "port" ? $target : [$target getName]}]"
    }
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $visited $target]} {
      lappend faults "loops at [$target getName]"
      break
    }
    dict set visited $target 1
    lappend flops $target
    set net [[$target findITerm Q] getNet]
  }
  return [list $flops $end $faults]
}

proc write_chain_report {chain_count report_file} {
  set report [open $report_file w]
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [trace_chain $index] flops end faults
    set root [expr {[llength $flops] ? [clock_root [[[lindex $flops 0] findITerm CLK] getNet]] : "none"}]
    puts $report "chain $index $root [llength $flops] $end"
    foreach inst $flops {
      puts $report "  [$inst getName]"
    }
  }
  close $report
}

# Put a new flop into the nearest link between two core_clk flops
proc splice_flop {flop} {
  set x [flop_x $flop]
  set y [flop_y $flop]
  set best NULL
  set best_distance 0
  foreach inst [scan_flops] {
    if {$inst eq $flop || [clock_root [[$inst findITerm CLK] getNet]] ne "core_clk"} {
      continue
    }
    set distance [expr {abs([flop_x $inst] - $x) + abs([flop_y $inst] - $y)}]
    if {$best ne "NULL" && $distance >= $best_distance} {
      continue
    }
    set scd_net [[$inst findITerm SCD] getNet]
    set driver NULL
    foreach iterm [$scd_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL" && [string match sg13g2_sdfrbp* [[$driver getMaster] getName]]} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "scan: no link to splice [$flop getName] into"
  }
  set previous [[$best findITerm SCD] getNet]
  reconnect [$flop findITerm SCD] $previous
  reconnect [$best findITerm SCD] [output_net $flop Q]
}

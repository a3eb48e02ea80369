# Clock insertion and skew report

source flow/lib/common.tcl
source $design_dir/clock.tcl

set stage cts
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)
}
switch $corner {
  slow { set libs $slow_libs }
  typ { set libs $typ_libs }
  fast { set libs $fast_libs }
  default { error "clock report: unknown corner $corner" }
}

# Read the stage at one corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/$stage/$design.odb
set ::clock_tree_built 1
read_constraints $report_mode
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage/clock_$corner.spef
  read_spef $build_dir/$stage/clock_$corner.spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}
puts "stage $stage"
puts "corner $corner"
puts "parasitics $parasitics"

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS $text"
}

proc figure {key value} {
  puts [format "%s %.3f" $key $value]
}

# Walk the clock network from a port and sort its pins
# Sinks are register and SRAM clock pins and the inputs of clock gates. The
# walk passes buffers, inverters and gates; any other cell on a clock net is
# reported, because its pins would otherwise go unchecked.
proc clock_sinks {port} {
  set sinks {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set front [list $net]
  set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[$master isBlock]} {
          if {$pin ne $::sram_clock_pin} {
            miss "clock reaches [$inst getName]/$pin"
            continue
          }
          lappend sinks [list sram [$inst getName] $pin]
        } elseif {$master_name in $::clock_gate_cells} {
          lappend sinks [list gate [$inst getName] $pin]
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master_name]} {
          lappend next [[$inst findITerm [expr {[string match *inv* $master_name] ? "Y" : "X"}]] getNet]
        } elseif {$pin eq "CLK" && [$inst findITerm Q] ne "NULL"} {
          lappend sinks [list flop [$inst getName] $pin]
        } else {
          miss "clock reaches $master_name [$inst getName]/$pin"
        }
      }
    }
    set front [lsearch -all -inline -not $next NULL]
  }
  return $sinks
}

proc arrival {inst pin} {
  set value [get_property [get_pins "$inst/$pin"] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    miss "no clock arrival at $inst/$pin"
    return ""
  }
  return $value
}

# Insertion and skew over core_clk and axi_clk
set sinks [clock_sinks $clock_port]
set counts [dict create flop 0 gate 0 sram 0]
set arrivals {}
set earliest ""
set latest ""
set register_values {}
set slowest ""
foreach sink $sinks {
  lassign $sink kind inst pin
  dict incr counts $kind
  set value [arrival $inst $pin]
  if {$value eq ""} {
    continue
  }
  dict set arrivals $inst $value
  if {$kind ne "gate"} {
    lappend register_values $value
  }
  set slew [get_property [get_pins "$inst/$pin"] slew_max]
  if {[string is double -strict $slew] && ($slowest eq "" || $slew > $slowest)} {
    set slowest $slew
  }
  if {$earliest eq "" || $value < [lindex $earliest 0]} {
    set earliest [list $value $inst/$pin]
  }
  if {$latest eq "" || $value > [lindex $latest 0]} {
    set latest [list $value $inst/$pin]
  }
}
dict for {kind count} $counts {
  puts "${kind}_sinks $count"
}
if {[dict get $counts flop] == 0 || $latest eq ""} {
  miss "no register clock pins found behind $clock_port"
} else {
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  figure insertion_ns_$corner $insertion
  figure skew_ns_$corner $skew
  figure clock_slew_ns_$corner $slowest
  figure register_skew_ns_$corner [expr {[tcl::mathfunc::max {*}$register_values] - [tcl::mathfunc::min {*}$register_values]}]
  puts "latest_sink [lindex $latest 1]"
  puts "earliest_sink [lindex $earliest 1]"
  if {$insertion > $insertion_limit} {
    miss [format "insertion %.3f ns over %.1f ns at %s" $insertion $insertion_limit $corner]
  }
  if {$skew > $skew_limit} {
    miss [format "skew %.3f ns over %.1f ns at %s" $skew $skew_limit $corner]
  }
}

# Sample clock, for information
set adc_values {}
foreach sink [clock_sinks $sample_clock_port] {
  lassign $sink kind inst pin
  set value [arrival $inst $pin]
  if {$value ne ""} {
    lappend adc_values $value
  }
}
if {[llength $adc_values] > 0} {
  figure sample_insertion_ns_$corner [tcl::mathfunc::max {*}$adc_values]
  figure sample_skew_ns_$corner [expr {[tcl::mathfunc::max {*}$adc_values] - [tcl::mathfunc::min {*}$adc_values]}]
}

# Local skew from each SRAM clock pin to its read registers
# Read registers take an SRAM output on D through at most four logic cells,
# buffers and inverters aside. Each register must be clocked no earlier than
# the SRAM and at most sram_skew_limit after it, or within the window
# sram_read_window (earliest, latest) where a revision sets one.
proc read_registers {sram} {
  set found {}
  set seen {}
  set front {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [list [$iterm getNet] 0]
    }
  }
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net depth
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found [$inst getName]
          }
          continue
        }
        if {[$master isBlock]} {
          continue
        }
        set step [expr {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] ? 0 : 1}]
        if {$depth + $step > 4} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$depth + $step}]]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

set sram_earliest 0.0
set sram_latest $sram_skew_limit
if {[info exists sram_read_window]} {
  lassign $sram_read_window sram_earliest sram_latest
}
set worst_local ""
foreach sram [sram_insts] {
  set name [$sram getName]
  if {![dict exists $arrivals $name]} {
    miss "SRAM $name is not on $clock_port"
    continue
  }
  set registers [read_registers $sram]
  if {[llength $registers] == 0} {
    miss "SRAM $name has no read registers"
    continue
  }
  set sram_arrival [dict get $arrivals $name]
  set leads {}
  set first ""
  foreach register $registers {
    if {![dict exists $arrivals $register]} {
      miss "read register $register of $name is not on $clock_port"
      continue
    }
    set lead [expr {[dict get $arrivals $register] - $sram_arrival}]
    lappend leads $lead
    if {$first eq "" || $lead < [lindex $first 0]} {
      set first [list $lead $register]
    }
  }
  if {[llength $leads] == 0} {
    continue
  }
  set most [tcl::mathfunc::max {*}$leads]
  set least [tcl::mathfunc::min {*}$leads]
  puts [format "sram_local_skew_ns_%s_%s %.3f %.3f %d %s" $corner [string map {/ . " " _} $name] $least $most [llength $leads] [lindex $first 1]]
  if {$worst_local eq "" || $most > $worst_local} {
    set worst_local $most
  }
  if {$most > $sram_latest} {
    miss [format "%s read registers up to %.3f ns after the SRAM clock at %s" $name $most $corner]
  }
  if {$least < $sram_earliest} {
    miss [format "%s clocked %.3f ns after a read register at %s" $name [expr {-$least}] $corner]
  }
}
if {$worst_local ne ""} {
  figure sram_local_skew_ns_$corner $worst_local
}

# Close with the verdict
puts "misses [llength $misses]"
if {[llength $misses] > 0} {
  puts "clock report: FAIL at $corner"
  exit 1
}
puts "clock report: pass at $corner"

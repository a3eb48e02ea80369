# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

set stage place
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
set database $build_dir/$stage/$design.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set failures 0
set skipped 0

proc item {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

proc skip {name reason} {
  global skipped
  puts [format "SKIP  %-28s %s" $name $reason]
  incr skipped
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.5}]
}

# Read the design
puts "check: reading $database"
read_kit
read_db $database
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2

# Check die and core
set die_area [expr {($die_x2 - $die_x1) * ($die_y2 - $die_y1) / 1e6}]
item [expr {$die_area < 7.0}] die_area [format "%.3f mm2 (under 7)" $die_area]
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set want_width [expr {$core_sites * [um [$site_master getWidth]]}]
set want_height [expr {$core_rows * [um [$site_master getHeight]]}]
item [expr {[near [expr {$core_x2 - $core_x1}] $want_width] && [near [expr {$core_y2 - $core_y1}] $want_height]}] core_size \
  [format "%.2f x %.2f um, settings %.2f x %.2f" [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}] $want_width $want_height]

# Check utilisation
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
item [expr {$utilisation <= 100.0 * $utilisation_limit}] utilisation \
  [format "%.1f%% of the core, cells and macros (limit %.0f%%)" $utilisation [expr {100.0 * $utilisation_limit}]]

# Check each SRAM's place and orientation
# Upper SRAMs of a pair are R0 and lower ones MX, so the pins face the channel.
set plan {
  u_banks/u_s0 R0 west north
  u_banks/u_s4 MX west -
  u_banks/u_s2 R0 west -
  u_banks/u_s6 MX west -
  u_banks/u_s1 R0 east north
  u_banks/u_s5 MX east -
  u_banks/u_s3 R0 east -
  u_banks/u_s7 MX east -
  u_banks/u_p0 R0 centre -
  u_banks/u_p1 MX centre -
  u_queue/u_q R0 east -
  u_recipe/u_r MX centre south
}
set halo_boxes {}
foreach {path orient side edge} $plan {
  set inst [find_sram $path/u_macro]
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set ok [expr {[$inst getOrient] eq $orient && [$inst isFixed]}]
  switch $side {
    west { set ok [expr {$ok && [near $x1 $core_x1]}] }
    east { set ok [expr {$ok && $core_x2 - $x2 < 0.5 && $x2 <= $core_x2}] }
    centre { set ok [expr {$ok && abs(($x1 + $x2) / 2.0 - ($core_x1 + $core_x2) / 2.0) < 1.0}] }
  }
  switch $edge {
    north { set ok [expr {$ok && [near $y2 $core_y2]}] }
    south { set ok [expr {$ok && [near $y1 $core_y1]}] }
  }
  set ok [expr {$ok && $x1 >= $core_x1 && $x2 <= $core_x2 && $y1 >= $core_y1 && $y2 <= $core_y2}]
  item $ok "macro $path" [format "%s %s%s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getOrient] $side \
    [expr {$edge eq "-" ? "" : ", $edge edge"}] $x1 $y1 $x2 $y2]
  lappend halo_boxes [list [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]]
}

# Check the channels between the pairs
foreach {upper lower} {u_s0 u_s4 u_s2 u_s6 u_s1 u_s5 u_s3 u_s7 u_p0 u_p1} {
  set top_of_lower [um [[[find_sram u_banks/$lower/u_macro] getBBox] yMax]]
  set bottom_of_upper [um [[[find_sram u_banks/$upper/u_macro] getBBox] yMin]]
  set gap [expr {$bottom_of_upper - $top_of_lower}]
  item [near $gap $channel_height] "channel $upper/$lower" [format "%.2f um (plan %.0f)" $gap $channel_height]
}

# Check that no two macros or halos collide
set srams [sram_insts]
set clash 0
for {set i 0} {$i < [llength $srams]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $srams]} {incr j} {
    set a [box_um [[lindex $srams $i] getBBox]]
    set b [box_um [[lindex $srams $j] getBBox]]
    lassign $a ax1 ay1 ax2 ay2
    set grown [list [expr {$ax1 - $macro_halo}] [expr {$ay1 - $macro_halo}] [expr {$ax2 + $macro_halo}] [expr {$ay2 + $macro_halo}]]
    if {[overlaps $grown $b]} {
      incr clash
    }
  }
}
item [expr {$clash == 0}] macro_spacing "$clash macros inside another's halo"

# Check that no standard cell sits in a halo
set in_halo 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach halo $halo_boxes {
    if {[overlaps $box $halo]} {
      incr in_halo
      set example [$inst getName]
      break
    }
  }
}
item [expr {$in_halo == 0}] halo_keepout "$in_halo cells in a ${macro_halo} um halo[expr {$in_halo ? ", such as $example" : ""}]"

# Check the pins by edge and layer
set pin_plan {
  {core_clk rst_core_n axi_clk_en} southwest
  {adc_clk rst_adc_n adc_valid adc_sos adc_data* adc_pos*} north
  {res_valid res_ready res_data*} east_middle
  {rst_axi_n axi_aw* axi_w* axi_b* axi_ar* axi_r* irq} east_lower
  {scan_en test_mode scan_in* scan_out*} west_lower
}
set queue_bottom [um [[[find_sram u_queue/u_q/u_macro] getBBox] yMin]]
set die_middle [expr {($die_x1 + $die_x2) / 2.0}]
foreach {patterns region} $pin_plan {
  set wrong {}
  set count 0
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr count
      set pin [lindex [$bterm getBPins] 0]
      set shape [lindex [$pin getBoxes] 0]
      set layer [[$shape getTechLayer] getName]
      set x [expr {([um [$shape xMin]] + [um [$shape xMax]]) / 2.0}]
      set y [expr {([um [$shape yMin]] + [um [$shape yMax]]) / 2.0}]
      set on_west [expr {$x - $die_x1 < 1.0}]
      set on_east [expr {$die_x2 - $x < 1.0}]
      set on_south [expr {$y - $die_y1 < 1.0}]
      set on_north [expr {$die_y2 - $y < 1.0}]
      set side_layer [expr {($on_west || $on_east) ? $hor_pin_layer : $ver_pin_layer}]
      switch $region {
        southwest { set ok [expr {($on_south && $x < 300) || ($on_west && $y < 300)}] }
        north { set ok [expr {$on_north && abs($x - $die_middle) < 300}] }
        east_middle { set ok [expr {$on_east && $y < $queue_bottom && $y > $queue_bottom - 300}] }
        east_lower { set ok [expr {$on_east && $y < $queue_bottom - 200}] }
        west_lower { set ok [expr {$on_west && $y < ($die_y2 - $die_y1) / 2.0}] }
      }
      if {!$ok || $layer ne $side_layer} {
        lappend wrong [$bterm getName]
      }
    }
  }
  item [expr {$count > 0 && [llength $wrong] == 0}] "pins $region" \
    "$count pins[expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 4]" : ""}]"
}

# Check the routing layers and the supply pins
lassign [split $signal_layers -] low_layer high_layer
item [expr {$high_layer eq $top_routing_layer && $top_routing_layer eq "TopMetal1"}] routing_layers \
  "signal $signal_layers, top $top_routing_layer"
set supply_layers {}
set above 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    item 0 "supply $net_name" "net missing"
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr above
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$stage eq "floorplan"} {
  skip supply_pins "the grid is built in the pdn stage"
} else {
  item [expr {$supply_layers eq "TopMetal1" && $above == 0}] supply_pins \
    "pins on [expr {$supply_layers eq "" ? "no layer" : $supply_layers}], $above TopMetal2 shapes"
}
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getName] ni {Metal2 Metal3}} {
        incr high_pins
      }
    }
  }
}
item [expr {$high_pins == 0}] signal_pin_layers "$high_pins signal pins off Metal2 and Metal3"

# Check the scan flops
set plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    incr plain
  }
}
set flops [scan_flops]
item [expr {$plain == 0 && [llength $flops] > 0}] scan_swap "[llength $flops] scan flops, $plain reset flops left unswapped"

if {$stage eq "floorplan"} {
  skip scan_chains "chains are stitched in the place stage"
  skip spares "spares are added in the place stage"
} else {

  # Trace scan_en to every SCE through buffers and inverter pairs
  proc driver_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [expr {$inverted ? "" : [$bterm getName]}]
        }
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        return ""
      }
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_inv_* $master]} {
        set inverted [expr {!$inverted}]
      } elseif {![string match sg13g2_buf_* $master]} {
        return ""
      }
      set net [[$driver findITerm A] getNet]
    }
    return ""
  }
  set off_enable 0
  foreach inst $flops {
    if {[driver_root [[$inst findITerm SCE] getNet]] ne "scan_en"} {
      incr off_enable
    }
  }
  set enable_fanout [llength [[port_net scan_en] getITerms]]
  item [expr {$off_enable == 0}] scan_enable "$off_enable SCE pins not on scan_en, port fanout $enable_fanout"

  # Follow each chain from scan_in to scan_out
  set seen [dict create]
  set lengths {}
  set chain_faults {}
  for {set index 0} {$index < $scan_chain_count} {incr index} {
    lassign [trace_chain $index] chain end faults
    foreach fault $faults {
      lappend chain_faults "chain $index $fault"
    }
    set roots {}
    foreach inst $chain {
      if {[dict exists $seen $inst]} {
        lappend chain_faults "chain $index shares [$inst getName]"
      }
      dict set seen $inst $index
      lappend roots [clock_root [[$inst findITerm CLK] getNet]]
    }
    set roots [lsort -unique $roots]
    lappend lengths [llength $chain]
    if {$end ne "scan_out\[$index\]"} {
      lappend chain_faults "chain $index ends at '$end'"
    }
    if {[llength $roots] != 1} {
      lappend chain_faults "chain $index mixes clocks $roots"
    }
    if {[llength $chain] && [string match *sync_stage1* [[lindex $chain end] getName]]} {
      lappend chain_faults "chain $index ends on [[lindex $chain end] getName]"
    }
    puts [format "      chain %2d  %5d flops  %s" $index [llength $chain] $roots]
  }
  item [expr {[llength $chain_faults] == 0}] scan_chains \
    "$scan_chain_count chains[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}]"
  set unchained [expr {[llength $flops] - [dict size $seen]}]
  item [expr {$unchained == 0}] scan_coverage "[dict size $seen] of [llength $flops] scan flops in a chain"
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  item [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] scan_balance "lengths $shortest to $longest"

  # Check the spare clusters
  set clusters [dict create]
  foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
      regexp {^(spare_[0-9]+)_(.*)$} [$inst getName] - cluster kind
      dict lappend clusters $cluster $inst
    }
  }
  set want [lsort [concat [lmap m $spare_gates { string range $m 7 end }] tiehi tielo \
    [lmap n [lsearch -all [lrepeat $spare_flops_per_cluster x] x] { string cat flop $n }]]]
  set incomplete 0
  set misplaced 0
  set wrong_clock 0
  set touched_flops 0
  set loose_inputs 0
  set spare_area 0.0
  set centres {}
  dict for {cluster insts} $clusters {
    set kinds {}
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
      regexp {^spare_[0-9]+_(.*)$} [$inst getName] - kind
      lappend kinds $kind
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      set box [box_um [$inst getBBox]]
      foreach halo $halo_boxes {
        if {[overlaps $box $halo]} {
          incr misplaced
        }
      }
      set sx [expr {$sx + ([lindex $box 0] + [lindex $box 2]) / 2.0}]
      set sy [expr {$sy + ([lindex $box 1] + [lindex $box 3]) / 2.0}]
      if {[string match flop* $kind]} {
        if {[clock_root [[$inst findITerm CLK] getNet]] ne "core_clk"} {
          incr wrong_clock
        }
        if {[$inst isDoNotTouch]} {
          incr touched_flops
        }
      } elseif {![string match tie* $kind]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            set tied 0
            if {$net ne "NULL"} {
              foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                  set tied 1
                }
              }
            }
            if {!$tied} {
              incr loose_inputs
            }
          }
        }
      }
    }
    if {[lsort $kinds] ne $want} {
      incr incomplete
    }
    lappend centres [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
  }
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_spare $inst] || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    lappend logic [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
  }
  set far [far_cells $logic $centres $spare_reach]
  set share [expr {100.0 * $spare_area / ($cell_area - $spare_area)}]
  item [expr {[dict size $clusters] > 0 && $incomplete == 0}] spare_clusters \
    "[dict size $clusters] clusters, $incomplete incomplete"
  item [expr {$misplaced == 0}] spare_keepout "$misplaced spare cells in a macro halo"
  item [expr {[llength $far] == 0}] spare_reach \
    "[llength $far] of [llength $logic] cells farther than $spare_reach um from a cluster"
  item [expr {$share >= 100.0 * $spare_share * 0.75 && $share <= 100.0 * $spare_share * 1.5}] spare_area \
    [format "%.0f um2, %.2f%% of the other cells (aim %.0f%%)" $spare_area $share [expr {100.0 * $spare_share}]]
  item [expr {$wrong_clock == 0 && $touched_flops == 0}] spare_flops \
    "$wrong_clock off core_clk, $touched_flops dont_touch"
  item [expr {$loose_inputs == 0}] spare_inputs "$loose_inputs gate inputs not tied"
}

puts [format "check: %d failed, %d skipped" $failures $skipped]
if {$failures > 0} {
  exit 1
}

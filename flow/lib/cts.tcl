# Clock tree stage

source [file join [file dirname [info script]] common.tcl]
source $design_dir/clock.tcl
set out [stage_dir cts]
set started [clock seconds]

# Read the kit at the slow and fast corners
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Read the placement
read_db $build_dir/place/$design.odb
read_constraints $flow_mode
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set site [[lindex [$block getRows] 0] getSite]
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set port_net [[$block findBTerm $clock_port] getNet]

# Keep clock buffers off the SRAMs and their halos
set closed {}
foreach inst [sram_insts] {
  set box [$inst getBBox]
  lappend closed [list \
    [expr {[um [$box xMin]] - $macro_halo - 2.0}] [expr {[um [$box yMin]] - $macro_halo - 2.0}] \
    [expr {[um [$box xMax]] + $macro_halo + 2.0}] [expr {[um [$box yMax]] + $macro_halo + 2.0}]]
}

# Keep a buffer's width clear of the east edge
proc is_open {x y} {
  if {$x < $::core_left + 5.0 || $x > $::core_right - 20.0 || $y < $::core_bottom || $y > $::core_top - $::row_height} {
    return 0
  }
  foreach box $::closed {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 0
    }
  }
  return 1
}

# Move a point out of every closed box, to the nearest open edge
proc open_place {x y} {
  for {set round 0} {$round < 4 && ![is_open $x $y]} {incr round} {
    set best {}
    foreach box $::closed {
      lassign $box x1 y1 x2 y2
      if {!($x > $x1 && $x < $x2 && $y > $y1 && $y < $y2)} {
        continue
      }
      foreach candidate [list [list $x1 $y] [list $x2 $y] [list $x $y1] [list $x $y2]] {
        set distance [expr {abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)}]
        if {[is_open {*}$candidate] && ($best eq "" || $distance < [lindex $best 2])} {
          set best [list {*}$candidate $distance]
        }
      }
    }
    if {$best eq ""} {
      set x [expr {min(max($x, $::core_left + 5.0), $::core_right - 20.0)}]
      set y [expr {min(max($y, $::core_bottom), $::core_top - $::row_height)}]
    } else {
      lassign $best x y
    }
  }
  if {![is_open $x $y]} {
    error "cts: no open place near ($x, $y)"
  }
  return [list $x $y]
}

# Place a clock buffer that drives a new net of its own name
proc clock_buffer {name master x y input_net} {
  lassign [open_place $x $y] x y
  set x [expr {$::core_left + round(($x - $::core_left) / $::site_width) * $::site_width}]
  set y [expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height) * $::row_height}]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::clock_buffers $inst
  return $net
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y [expr {$y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc is_flop {inst} {
  return [expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] in $::clock_gate_cells}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Registers that take an SRAM output on D through at most four logic cells,
# buffers and inverters aside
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
            lappend found $inst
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

# Copy a clock gate with the same enables, to drive part of its registers
proc gate_copy {gate suffix x y clock_net gated_net} {
  set copy [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]_$suffix"]
  foreach pin {GATE SCE} {
    set iterm [$gate findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      [$copy findITerm $pin] connect [$iterm getNet]
    }
  }
  [$copy findITerm CLK] connect $clock_net
  [$copy findITerm GCLK] connect $gated_net
  $copy setLocation [dbu $x] [dbu $y]
  $copy setPlacementStatus PLACED
  return $copy
}

# Halve a group of registers across its longer side until each part fits
# on one gate: at most gate_fanout registers within gate_span um (half
# perimeter)
# A group within gate_reach of its first member can span twice the reach in
# y: one FIFO word gate drove five registers over 110 um and broke the clock
# slew limit at the typical corner (152 ps against 150).
proc gate_parts {group} {
  set xs [lmap iterm $group { lindex [centre_of [list $iterm]] 0 }]
  set ys [lmap iterm $group { lindex [centre_of [list $iterm]] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $group] == 1 || ([llength $group] <= $::gate_fanout && $width + $height <= $::gate_span)} {
    return [list $group]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [centre_of [list $a]] $axis] < [lindex [centre_of [list $b]] $axis] ? -1 : 1}
  }} $axis] $group]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_parts [lrange $sorted 0 [expr {$half - 1}]]] [gate_parts [lrange $sorted $half end]]]
}

# Split each clock gate into groups of nearby registers
# Synthesis shares a gate between registers of equal enable, which can lie
# in different lanes 500 um apart. A gate without a tree below it drives its
# registers over that wire with a slew over 1 ns, so every group of
# registers within gate_reach of its first member gets a copy of the gate.
# Groups over gate_fanout are cut further, so that no gate needs a tree.
set clock_buffers {}
set split 0
set copies 0
set enable_groups {}
foreach inst [$block getInsts] {
  if {![is_gate $inst] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads [loads_of $gated_net]
  if {[llength $loads] < 2} {
    continue
  }
  set left [lsort -command {apply {{a b} {
    expr {[lindex [centre_of [list $a]] 0] < [lindex [centre_of [list $b]] 0] ? -1 : 1}
  }}} $loads]
  set groups {}
  while {[llength $left] > 0} {
    lassign [centre_of [list [lindex $left 0]]] seed_x seed_y
    set group {}
    set rest {}
    foreach iterm $left {
      lassign [centre_of [list $iterm]] x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $gate_reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups {*}[gate_parts $group]
    set left $rest
  }
  if {[llength $groups] < 2} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set family [list $inst]
  set index 0
  foreach group [lrange $groups 1 end] {
    set part_net [odb::dbNet_create $block "[$gated_net getName]_part$index"]
    $part_net setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $part_net
    }
    lappend family [gate_copy $inst part$index {*}[open_place {*}[centre_of $group]] $clock_net $part_net]
    incr index
    incr copies
  }
  if {[llength $family] > $fanout_limit} {
    lappend enable_groups $family
  }
  incr split
}
say "cts: split $split clock gates, $copies copies"

# Move each clock gate to the middle of its registers
# The placer pulls a gate towards its enable, which can leave it far from
# the registers it clocks (the axi_clk gate sits by the south-west pins and
# clocks the east edge). The gate would then drive its registers over a long wire.
set gates 0
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set loads [loads_of [[$inst findITerm GCLK] getNet]]
  if {[llength $loads] == 0} {
    continue
  }
  lassign [open_place {*}[centre_of $loads]] x y
  $inst setLocation [dbu $x] [dbu $y]
  incr gates
}
say "cts: moved $gates clock gates to their registers"

# Buffer the shared enables of large gate families, for the fanout limit
foreach family $enable_groups {
  set family [lsort -command {apply {{a b} {
    expr {[lindex [centre_of [list [$a findITerm CLK]]] 0] < [lindex [centre_of [list [$b findITerm CLK]]] 0] ? -1 : 1}
  }}} $family]
  foreach pin {GATE SCE} {
    if {[[[lindex $family 0] findITerm $pin] getNet] eq "NULL"} {
      continue
    }
    for {set first 0} {$first < [llength $family]} {incr first $tree_fanout} {
      set group [lrange $family $first [expr {$first + $tree_fanout - 1}]]
      set iterms [lmap gate $group { $gate findITerm $pin }]
      insert_buffer -buffer_cell $enable_cell -load_pins [lmap gate $group { string cat [$gate getName] / $pin }] \
        -location [centre_of $iterms] -buffer_name [[lindex $group 0] getName]_${pin}_buf$first
    }
  }
}

# Build a local tree for each SRAM and its read registers
# Leaves of at most sram_leaf_size registers hang on parents of at most
# tree_fanout leaves, with a root above the parents where there are several.
# The SRAM clock pin gets a leaf of its own beside the leaves of its read
# registers, under the same parents, because a loaded leaf takes about
# 0.15 ns at the slow corner: an SRAM on the parent itself would lead its
# registers by more than sram_skew_limit. Its light leaf is never the later.
# Read registers behind a clock gate cannot share a parent with the SRAM, so
# they stay with the gate.
set sram_report [open $out/sram_clocks.rpt w]
set sram_index 0
set sram_clusters [dict create]
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [sram_insts]] {
  set clock_iterm [$sram findITerm $sram_clock_pin]
  set registers {}
  set gated 0
  foreach flop [read_registers $sram] {
    if {[[$flop findITerm CLK] getNet] eq $port_net} {
      lappend registers $flop
    } else {
      incr gated
    }
  }
  if {[llength $registers] == 0} {
    say "cts: [$sram getName] has no ungated read registers ($gated gated), its clock pin stays"
    puts $sram_report "[$sram getName] stays on $clock_port, read registers: 0 ungated, $gated gated"
    continue
  }
  set registers [lsort -command {apply {{a b} {
    set ax [[$a getBBox] xMin]
    set bx [[$b getBBox] xMin]
    expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
  }}} $registers]
  set leaf_count [expr {int(ceil(double([llength $registers]) / $sram_leaf_size))}]
  set groups {}
  for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
    set first [expr {$leaf * [llength $registers] / $leaf_count}]
    set last [expr {($leaf + 1) * [llength $registers] / $leaf_count - 1}]
    lappend groups [lmap flop [lrange $registers $first $last] { $flop findITerm CLK }]
  }
  lappend groups [list $clock_iterm]
  set groups [lsort -command {apply {{a b} {
    expr {[lindex [centre_of $a] 0] < [lindex [centre_of $b] 0] ? -1 : 1}
  }}} $groups]
  set parent_count [expr {int(ceil(double([llength $groups]) / $tree_fanout))}]
  set per_parent [expr {int(ceil(double([llength $groups]) / $parent_count))}]
  set tag [format clk_sram_%02d $sram_index]
  set feed $port_net
  if {$parent_count > 1} {
    set feed [clock_buffer ${tag}_root $sram_parent_cell {*}[centre_of [concat {*}$groups]] $port_net]
  }
  set leaf_index 0
  for {set parent_index 0} {$parent_index < $parent_count} {incr parent_index} {
    set parent_groups [lrange $groups [expr {$parent_index * $per_parent}] [expr {($parent_index + 1) * $per_parent - 1}]]
    set parent_net [clock_buffer ${tag}_parent$parent_index $sram_parent_cell {*}[centre_of [concat {*}$parent_groups]] $feed]
    foreach group $parent_groups {
      if {$group eq [list $clock_iterm]} {
        set name ${tag}_sram
        set cell $sram_pin_cell
      } else {
        set name ${tag}_leaf$leaf_index
        set cell $sram_leaf_cell
        incr leaf_index
      }
      set leaf_net [clock_buffer $name $cell {*}[centre_of $group] $parent_net]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
  }
  say "cts: [$sram getName] and [llength $registers] read registers on $tag ($parent_count parents, $leaf_index leaves, $gated gated)"
  puts $sram_report "[$sram getName] on ${tag}_sram, read registers: [llength $registers] ungated on $leaf_index leaves under $parent_count parents, $gated gated"
  dict set sram_clusters $tag [list [$sram getName] [lmap flop $registers { string cat [$flop getName] /CLK }]]
  incr sram_index
}
close $sram_report

# Collect the sinks of the core clock
set sinks [loads_of $port_net]
say "cts: [llength $sinks] sinks on $clock_port"

# Build the root and the trunk to the core centre
set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set root_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root_y $core_bottom
set centre_x [expr {($core_left + $core_right) / 2.0}]
set centre_y [expr {($core_bottom + $core_top) / 2.0}]
set trunk_length [expr {abs($centre_x - $root_x) + abs($centre_y - $root_y)}]
set segments [expr {max(1, int(ceil($trunk_length / $trunk_step)))}]
set net [clock_buffer clk_root $root_cell $root_x $root_y $port_net]
set trunk_nets [list $net]
for {set k 1} {$k <= $segments} {incr k} {
  set share [expr {double($k) / $segments}]
  set x [expr {$root_x + $share * ($centre_x - $root_x)}]
  set y [expr {$root_y + $share * ($centre_y - $root_y)}]
  set name [expr {$k == $segments ? "clk_centre" : "clk_trunk_$k"}]
  set net [clock_buffer $name $trunk_cell $x $y $net]
  lappend trunk_nets $net
}
say "cts: trunk of $segments segments over [format %.0f $trunk_length] um"

# Build the H-tree, splitting across x and y in turn down to the taps
set nodes [list [list $centre_x $centre_y $net]]
set columns 1
set rows 1
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set level 0
while {$columns < $tap_columns || $rows < $tap_rows} {
  incr level
  set split_x [expr {$columns < $tap_columns && ($columns <= $rows || $rows >= $tap_rows)}]
  if {$split_x} {
    set columns [expr {$columns * 2}]
    set offset [expr {$core_width / (2.0 * $columns)}]
  } else {
    set rows [expr {$rows * 2}]
    set offset [expr {$core_height / (2.0 * $rows)}]
  }
  set last [expr {$columns >= $tap_columns && $rows >= $tap_rows}]
  set children {}
  set index 0
  foreach node $nodes {
    lassign $node x y parent
    foreach side {-1 1} {
      if {$split_x} {
        set child_x [expr {$x + $side * $offset}]
        set child_y $y
      } else {
        set child_x $x
        set child_y [expr {$y + $side * $offset}]
      }
      if {$last} {
        set column [expr {int(($child_x - $core_left) / ($core_width / $tap_columns))}]
        set row [expr {int(($child_y - $core_bottom) / ($core_height / $tap_rows))}]
        set net [clock_buffer clk_tap_${row}_$column $tap_cell $child_x $child_y $parent]
      } else {
        set net [clock_buffer clk_branch_${level}_$index $branch_cell $child_x $child_y $parent]
        lappend trunk_nets $net
      }
      lappend children [list $child_x $child_y $net]
      incr index
    }
  }
  set nodes $children
}
set tap_nets [lmap node $nodes { lindex $node 2 }]
say "cts: H-tree of $level levels, [llength $tap_nets] taps"

# Hang every sink on the tap of its tile
set tile_width [expr {$core_width / $tap_columns}]
set tile_height [expr {$core_height / $tap_rows}]
foreach iterm $sinks {
  lassign [centre_of [list $iterm]] x y
  set column [expr {min($tap_columns - 1, max(0, int(($x - $core_left) / $tile_width)))}]
  set row [expr {min($tap_rows - 1, max(0, int(($y - $core_bottom) / $tile_height)))}]
  $iterm disconnect
  $iterm connect [$block findNet clk_tap_${row}_${column}_out]
}
foreach net $tap_nets {
  say [format "cts: %-14s %5d sinks" [$net getName] [llength [loads_of $net]]]
}

# Legalize and fix the hand-placed buffers
detailed_placement
foreach inst $clock_buffers {
  $inst setPlacementStatus FIRM
}
set_dont_touch [get_cells [lmap inst $clock_buffers { $inst getName }]]

# Give the trunk and the H-tree wide, spaced wires
# The router keeps them on trunk_layers, as clock nets without register pins.
create_ndr -name $trunk_rule -width [list $trunk_rule_layers *2] -spacing [list $trunk_rule_layers *2]
set trunk_names [lmap net $trunk_nets { $net getName }]
foreach name $trunk_names {
  assign_ndr -ndr $trunk_rule -net $name
}
set_dont_touch [get_nets $trunk_names]

# Build the tree below the taps and for the sample clock
# Every clock gate drives its registers straight, with no tree below it. Its
# clock pin hangs on a leaf like a register, and its registers follow the
# leaf by the gate delay alone. Buffer levels below the small gates made
# their registers up to 0.9 ns late at the slow corner.
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [[$inst findITerm GCLK] getNet] ne "NULL" &&
      [llength [loads_of [[$inst findITerm GCLK] getNet]]] > $fanout_limit} {
    error "cts: [$inst getName] drives over $fanout_limit registers"
  }
}
set tree_nets [concat $tap_nets [list [[$block findBTerm $sample_clock_port] getNet]]]
set tree_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_args $::env(CTS_ARGS)
}
clock_tree_synthesis \
  -clk_nets [lmap net $tree_nets { $net getName }] \
  -buf_list $tree_cells \
  -sink_clustering_size $tree_fanout \
  -apply_ndr none \
  {*}$tree_args
report_cts -out_file $out/cts_build.rpt

# Split the top of each tap's tree to the fanout limit
# The tree builder hangs up to 12 loads on a tap. Each group of tree_fanout
# loads gets a buffer of its own, and the padding below evens out the level
# that this adds.
foreach tap $tap_nets {
  set loads [lsort -command {apply {{a b} {
    expr {[lindex [centre_of [list $a]] 0] < [lindex [centre_of [list $b]] 0] ? -1 : 1}
  }}} [loads_of $tap]]
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set count [expr {int(ceil(double([llength $loads]) / $tree_fanout))}]
  for {set part 0} {$part < $count} {incr part} {
    set group [lrange $loads [expr {$part * [llength $loads] / $count}] [expr {($part + 1) * [llength $loads] / $count - 1}]]
    set split_net [clock_buffer [$tap getName]_split$part $tap_cell {*}[centre_of $group] $tap]
    foreach iterm $group {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $split_net
      $load setDoNotTouch $kept
    }
  }
  say "cts: [$tap getName] split into $count"
}

# Time the tree as built
set ::clock_tree_built 1
read_constraints $flow_mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sort the register clock pins below each tap, by the gate they sit behind
proc tap_members {tap_net} {
  set members [dict create]
  set front [list [list $tap_net {}]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net gate
      foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_gate $inst]} {
          lappend next [list [[$inst findITerm GCLK] getNet] [$inst getName]]
        } elseif {[is_flop $inst]} {
          dict lappend members $gate "[$inst getName]/CLK"
        } elseif {[$inst findITerm X] ne "NULL"} {
          lappend next [list [[$inst findITerm X] getNet] $gate]
        }
      }
    }
    set front $next
  }
  return $members
}

proc latest {pins} {
  set most -1e9
  foreach pin $pins {
    set most [expr {max($most, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  return $most
}

# Trim each SRAM clock against its read registers
# Where the SRAM's own leaf leads a read register by less than
# sram_lead_least, or the last one by more than sram_skew_limit, try weaker
# leaf cells and the SRAM pin on the parent itself, and keep whichever comes
# nearest.
proc sram_leads {name pins} {
  set sram_arrival [get_property [get_pins $name/$::sram_clock_pin] arrival_max_rise]
  set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
  set least [expr {[tcl::mathfunc::min {*}$arrivals] - $sram_arrival}]
  set most [expr {[tcl::mathfunc::max {*}$arrivals] - $sram_arrival}]

  # Early arrivals come from the fast corner
  set sram_early [get_property [get_pins $name/$::sram_clock_pin] arrival_min_rise]
  set early [lmap pin $pins { get_property [get_pins $pin] arrival_min_rise }]
  set least_fast [expr {[tcl::mathfunc::min {*}$early] - $sram_early}]
  set cost [expr {max(0.0, $::sram_lead_least - $least) + max(0.0, $most - $::sram_skew_limit) +
    max(0.0, $::sram_lead_least / 2.0 - $least_fast)}]
  return [list $least $most $cost]
}

# Even out the read register leaves of each SRAM
# A leaf over registers spread wide ends up to 0.05 ns after the others.
# Each leaf further than sram_leaf_even from the median takes the size that
# brings it nearest.
proc leaf_end {leaf} {
  return [latest [lmap iterm [loads_of [[$leaf findITerm X] getNet]] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}

dict for {tag cluster} $sram_clusters {
  set leaves {}
  for {set index 0} {[$block findInst ${tag}_leaf$index] ne "NULL"} {incr index} {
    lappend leaves [$block findInst ${tag}_leaf$index]
  }
  set ends [lsort -real [lmap leaf $leaves { leaf_end $leaf }]]
  set median [lindex $ends [expr {[llength $ends] / 2}]]
  set resized 0
  foreach leaf $leaves {
    set best [list [[$leaf getMaster] getName] [expr {abs([leaf_end $leaf] - $median)}]]
    if {[lindex $best 1] < $sram_leaf_even} {
      continue
    }
    $leaf setDoNotTouch 0
    foreach cell $tree_cells {
      $leaf swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set error [expr {abs([leaf_end $leaf] - $median)}]
      if {$error < [lindex $best 1]} {
        set best [list $cell $error]
      }
    }
    $leaf swapMaster [$db findMaster [lindex $best 0]]
    $leaf setDoNotTouch 1
    estimate_parasitics -placement
    incr resized
  }
  if {$resized > 0} {
    say "cts: $tag read leaves resized: $resized"
  }
}

dict for {tag cluster} $sram_clusters {
  lassign $cluster name pins
  set leaf [$block findInst ${tag}_sram]
  set clock_iterm [[$block findInst $name] findITerm $sram_clock_pin]
  set leaf_net [$clock_iterm getNet]
  set parent_net [[$leaf findITerm A] getNet]
  set best [list $sram_pin_cell {*}[sram_leads $name $pins]]
  if {[lindex $best 3] == 0.0} {
    continue
  }
  $leaf setDoNotTouch 0
  foreach choice [list {*}[lrange $tree_cells 0 end-1] parent] {
    if {$choice eq "parent"} {
      $clock_iterm disconnect
      $clock_iterm connect $parent_net
    } else {
      $leaf swapMaster [$db findMaster $choice]
    }
    estimate_parasitics -placement
    set result [list $choice {*}[sram_leads $name $pins]]
    if {[lindex $result 3] < [lindex $best 3]} {
      set best $result
    }
    if {$choice eq "parent"} {
      $clock_iterm disconnect
      $clock_iterm connect $leaf_net
    }
  }
  lassign $best choice least most
  if {$choice eq "parent"} {
    $clock_iterm disconnect
    $clock_iterm connect $parent_net
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  } else {
    $leaf swapMaster [$db findMaster $choice]
    $leaf setDoNotTouch 1
  }
  estimate_parasitics -placement
  say [format "cts: %s clock trimmed to %s, leads %.3f to %.3f ns" $name $choice $least $most]
  set handle [open $out/sram_clocks.rpt a]
  puts $handle [format "%s trimmed to %s, leads %.3f to %.3f ns" $name $choice $least $most]
  close $handle
}

# Pad the early taps to the latest one
# Taps are judged by the mean arrival of all their registers, gated ones
# included. The latest register of a tap is often one gated outlier, and
# padding to it left the rest of the tap early. The target is fixed in the
# first round: a pad that overshoots would otherwise raise it, and the
# rounds would chase each other upwards.
proc tap_latest {tap} {
  set total 0.0
  set count 0
  dict for {gate members} [tap_members $tap] {
    foreach pin $members {
      set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

set pads {}
set target {}
for {set round 0} {$round < $balance_rounds} {incr round} {
  set ends [dict create]
  foreach tap $tap_nets {
    dict set ends [$tap getName] [tap_latest $tap]
  }
  if {$target eq {}} {
    set target [tcl::mathfunc::max {*}[dict values $ends]]
  }
  set padded 0
  dict for {name value} $ends {
    if {$target - $value < $pad_least} {
      continue
    }
    set net [$block findNet $name]
    set loads [loads_of $net]
    set box [[[driver_of $net] getInst] getBBox]
    set pad_net [clock_buffer clk_pad_[llength $pads] [lindex $pad_cells 0] [um [$box xMin]] [um [$box yMax]] $net]
    foreach iterm $loads {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $pad_net
      $load setDoNotTouch $kept
    }
    set pad [[driver_of $pad_net] getInst]

    # Size the pad to the deficit
    # A pad drives the whole tap, so its delay depends on its size. Take the
    # size that ends nearest the target, or no pad where every size would
    # overshoot by more than the deficit.
    set best [list none [expr {$target - $value}]]
    foreach cell $pad_cells {
      $pad swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set error [expr {abs([tap_latest $net] - $target)}]
      if {$error < [lindex $best 1]} {
        set best [list $cell $error]
      }
    }
    if {[lindex $best 0] eq "none"} {
      foreach iterm [loads_of $pad_net] {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $load setDoNotTouch $kept
      }
      set clock_buffers [lrange $clock_buffers 0 end-1]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      estimate_parasitics -placement
      continue
    }
    $pad swapMaster [$db findMaster [lindex $best 0]]
    lappend pads $pad
    incr padded
  }
  say [format "cts: taps end %.3f to %.3f ns, target %.3f, padded %d" \
    [tcl::mathfunc::min {*}[dict values $ends]] [tcl::mathfunc::max {*}[dict values $ends]] $target $padded]
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
foreach inst $pads {
  $inst setPlacementStatus FIRM
}

# Even out the clock gates against the ungated registers
# A gate hangs on a leaf like a register, so its registers follow the
# ungated ones of that leaf by the gate delay (about 0.2 ns at the slow
# corner). Where a gate sits on a leaf that is itself late, its registers
# end after every ungated register and set the skew, as the axi_clk gate's
# copy on a third-level leaf did (0.605 ns at the slow corner after
# routing). Such a gate moves up to the parent of its leaf, one buffer level
# earlier, where the parent has room under the fanout limit, and stays there
# if its registers then end earlier. The clock pins of the gates are the
# earliest sinks: one that leads the latest sink by more than gate_skew_aim
# gets a small buffer in front of it, kept if its registers still end no
# later than the latest sink.
proc gate_span {} {
  set ungated {}
  set gates [dict create]
  foreach tap $::tap_nets {
    dict for {gate members} [tap_members $tap] {
      set values [lmap pin $members { get_property [get_pins $pin] arrival_max_rise }]
      if {$gate eq {}} {
        lappend ungated {*}$values
      } else {
        dict set gates $gate [tcl::mathfunc::max {*}$values]
      }
    }
  }
  return [list [tcl::mathfunc::max {*}$ungated] $gates]
}

proc gate_clock {gate} {
  return [get_property [get_pins $gate/CLK] arrival_max_rise]
}

proc gate_end {gate} {
  set net [[[$::block findInst $gate] findITerm GCLK] getNet]
  set pins {}
  foreach iterm [loads_of $net] {
    if {[is_flop [$iterm getInst]]} {
      lappend pins "[[$iterm getInst] getName]/CLK"
    }
  }
  return [latest $pins]
}

proc move_pin {iterm net} {
  set load [$iterm getInst]
  set kept [$load isDoNotTouch]
  $load setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $load setDoNotTouch $kept
}

lassign [gate_span] ungated_end gate_ends
set gate_clocks [lmap gate [dict keys $gate_ends] { gate_clock $gate }]
say [format "cts: ungated registers end %.3f ns, gated ones %.3f ns, gate clock pins from %.3f ns" \
  $ungated_end [tcl::mathfunc::max {*}[dict values $gate_ends]] [tcl::mathfunc::min {*}$gate_clocks]]
set hoisted 0
dict for {gate members_end} $gate_ends {
  if {$members_end <= $ungated_end} {
    continue
  }
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set leaf [$clock_pin getNet]
  set driver [driver_of $leaf]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if {[llength [loads_of $parent]] >= $fanout_limit} {
    continue
  }
  move_pin $clock_pin $parent
  estimate_parasitics -placement
  set after [gate_end $gate]
  if {$after < $members_end} {
    incr hoisted
    say [format "cts: %s up from %s to %s, its registers end %.3f ns, were %.3f" \
      $gate [$leaf getName] [$parent getName] $after $members_end]
  } else {
    move_pin $clock_pin $leaf
    estimate_parasitics -placement
  }
}
lassign [gate_span] ungated_end gate_ends
set sink_end [tcl::mathfunc::max $ungated_end {*}[dict values $gate_ends]]
set gate_pads {}
dict for {gate members_end} $gate_ends {
  set before [gate_clock $gate]
  if {$sink_end - $before <= $gate_skew_aim} {
    continue
  }
  set inst [$block findInst $gate]
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set box [$inst getBBox]
  set pad_net [clock_buffer clk_gate_pad_[llength $gate_pads] $gate_pad_cell \
    [um [$box xMin]] [um [$box yMax]] $leaf]
  move_pin $clock_pin $pad_net
  estimate_parasitics -placement
  set pad [[driver_of $pad_net] getInst]
  set after [gate_clock $gate]
  if {$after > $before && [gate_end $gate] <= $sink_end} {
    lappend gate_pads $pad
    say [format "cts: %s padded, its clock pin at %.3f ns, was %.3f" $gate $after $before]
  } else {
    move_pin $clock_pin $leaf
    set ::clock_buffers [lrange $::clock_buffers 0 end-1]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    estimate_parasitics -placement
  }
}
if {[llength $gate_pads] > 0} {
  detailed_placement
  foreach inst $gate_pads {
    $inst setPlacementStatus FIRM
  }
}
lassign [gate_span] ungated_end gate_ends
set gate_clocks [lmap gate [dict keys $gate_ends] { gate_clock $gate }]
say [format "cts: %d gates up a level, %d padded; registers end %.3f ns, gate clock pins from %.3f ns" \
  $hoisted [llength $gate_pads] [tcl::mathfunc::max $ungated_end {*}[dict values $gate_ends]] \
  [tcl::mathfunc::min {*}$gate_clocks]]

# Keep the tree as it stands through timing repair
set clock_cells {}
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets [$net getName]
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lappend clock_cells [[$driver getInst] getName]
  }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells $clock_cells]
say "cts: [llength $clock_nets] clock nets kept"

# Repair setup and hold on the tree
estimate_parasitics -placement
report_clock_latency > $out/latency_before_repair.rpt
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
say [format "cts: before repair setup %.3f ns, hold %.3f ns" $setup_before $hold_before]
set_max_fanout $fanout_limit [current_design]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

# Buffer the nets that the timing repair left over the fanout limit
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

save_stage cts

# Report the tree and the timing
set report [open $out/cts.rpt w]
puts $report "clock_nets [llength $clock_nets]"
puts $report "pad_buffers [llength $pads]"
puts $report "gates_hoisted $hoisted"
puts $report "gate_pad_buffers [llength $gate_pads]"
puts $report [format "setup_slack_before_repair %.3f" $setup_before]
puts $report [format "hold_slack_before_repair %.3f" $hold_before]
puts $report [format "setup_slack %.3f" [sta::worst_slack -max]]
puts $report [format "hold_slack %.3f" [sta::worst_slack -min]]
close $report
report_clock_latency > $out/latency.rpt
report_checks -path_delay max -group_path_count 5 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 > $out/hold.rpt
say [format "cts: setup %.3f ns, hold %.3f ns after repair" [sta::worst_slack -max] [sta::worst_slack -min]]
say "cts: done in [expr {[clock seconds] - $started}] s"

diff -ru a/flow/lib/cts.tcl b/flow/lib/cts.tcl
--- a/flow/lib/cts.tcl
+++ b/flow/lib/cts.tcl
@@ -130,6 +130,23 @@
   return NULL
 }
 
+# Half perimeter of the box around pins
+proc pin_extent {iterms} {
+  set xs [lmap iterm $iterms { lindex [centre_of [list $iterm]] 0 }]
+  set ys [lmap iterm $iterms { lindex [centre_of [list $iterm]] 1 }]
+  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
+}
+
+# A net that clocks an SRAM
+proc drives_sram {net} {
+  foreach iterm [$net getITerms] {
+    if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq $::sram_clock_pin} {
+      return 1
+    }
+  }
+  return 0
+}
+
 proc loads_of {net} {
   set loads {}
   foreach iterm [$net getITerms] {
@@ -241,7 +258,7 @@
   }
   set gated_net [[$inst findITerm GCLK] getNet]
   set loads [loads_of $gated_net]
-  if {[llength $loads] < 2} {
+  if {[llength $loads] < 2 || [drives_sram $gated_net]} {
     continue
   }
   set left [lsort -command {apply {{a b} {
@@ -332,16 +349,28 @@
 # 0.15 ns at the slow corner: an SRAM on the parent itself would lead its
 # registers by more than sram_skew_limit. Its light leaf is never the later.
 # Read registers behind a clock gate cannot share a parent with the SRAM, so
-# they stay with the gate.
+# they stay with the gate. An SRAM whose own gate also clocks its read
+# registers takes the same tree, with copies of that gate in place of the
+# leaves, so that the gates end the tree as every other gate does.
 set sram_report [open $out/sram_clocks.rpt w]
 set sram_index 0
 set sram_clusters [dict create]
+set sram_gates [dict create]
+set sram_families [dict create]
+set sram_gated [dict create]
 foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [sram_insts]] {
   set clock_iterm [$sram findITerm $sram_clock_pin]
+  set feed_net $port_net
+  set sram_gate NULL
+  set sram_net [$clock_iterm getNet]
+  if {$sram_net ne $port_net && [driver_of $sram_net] ne "NULL" && [is_gate [[driver_of $sram_net] getInst]]} {
+    set feed_net $sram_net
+    set sram_gate [[driver_of $sram_net] getInst]
+  }
   set registers {}
   set gated 0
   foreach flop [read_registers $sram] {
-    if {[[$flop findITerm CLK] getNet] eq $port_net} {
+    if {[[$flop findITerm CLK] getNet] eq $feed_net} {
       lappend registers $flop
     } else {
       incr gated
@@ -364,6 +393,54 @@
     set last [expr {($leaf + 1) * [llength $registers] / $leaf_count - 1}]
     lappend groups [lmap flop [lrange $registers $first $last] { $flop findITerm CLK }]
   }
+
+  # Cut the registers of a gated SRAM into groups of a gate copy
+  # A copy has no tree below it, so its registers must lie close. Runs of
+  # registers along the SRAM, broken where two lie further apart than a
+  # gate's span, are cut into groups of at most sram_gate_leaf_size
+  # registers within sram_gate_leaf_span, which keeps the copies' delays
+  # alike.
+  if {$sram_gate ne "NULL"} {
+    set runs {}
+    set run {}
+    set last_x {}
+    set last_y {}
+    foreach flop $registers {
+      set pin [$flop findITerm CLK]
+      lassign [centre_of [list $pin]] x y
+      if {$run ne {} && abs($x - $last_x) + abs($y - $last_y) > $gate_span} {
+        lappend runs $run
+        set run {}
+      }
+      lappend run $pin
+      set last_x $x
+      set last_y $y
+    }
+    lappend runs $run
+    set groups {}
+    foreach run $runs {
+      set run_groups {}
+      set group {}
+      foreach pin $run {
+        if {[llength $group] > 0 && ([llength $group] >= $sram_gate_leaf_size ||
+            [pin_extent [concat $group [list $pin]]] > $sram_gate_leaf_span)} {
+          lappend run_groups $group
+          set group {}
+        }
+        lappend group $pin
+      }
+
+      # Join a lone register to the group before it, since its copy would
+      # leave well before the others
+      if {[llength $group] == 1 && [llength $run_groups] > 0 &&
+          [pin_extent [concat [lindex $run_groups end] $group]] <= $gate_span} {
+        lset run_groups end [concat [lindex $run_groups end] $group]
+      } else {
+        lappend run_groups $group
+      }
+      lappend groups {*}$run_groups
+    }
+  }
   lappend groups [list $clock_iterm]
   set groups [lsort -command {apply {{a b} {
     expr {[lindex [centre_of $a] 0] < [lindex [centre_of $b] 0] ? -1 : 1}
@@ -371,6 +448,9 @@
   set parent_count [expr {int(ceil(double([llength $groups]) / $tree_fanout))}]
   set per_parent [expr {int(ceil(double([llength $groups]) / $parent_count))}]
   set tag [format clk_sram_%02d $sram_index]
+  if {$sram_gate ne "NULL"} {
+    [$sram_gate findITerm CLK] disconnect
+  }
   set feed $port_net
   if {$parent_count > 1} {
     set feed [clock_buffer ${tag}_root $sram_parent_cell {*}[centre_of [concat {*}$groups]] $port_net]
@@ -380,6 +460,32 @@
     set parent_groups [lrange $groups [expr {$parent_index * $per_parent}] [expr {($parent_index + 1) * $per_parent - 1}]]
     set parent_net [clock_buffer ${tag}_parent$parent_index $sram_parent_cell {*}[centre_of [concat {*}$parent_groups]] $feed]
     foreach group $parent_groups {
+
+      # Gate the leaves of a gated SRAM
+      # Each group of read registers takes a copy of the gate on its parent.
+      # The SRAM keeps the gate itself, behind a buffer on the feed of the
+      # parents, which the trim below sizes as it sizes an SRAM's own leaf.
+      if {$sram_gate ne "NULL"} {
+        lassign [open_place {*}[centre_of $group]] x y
+        if {$group eq [list $clock_iterm]} {
+          set pad_net [clock_buffer ${tag}_sram $sram_pin_cell $x $y $feed]
+          [$sram_gate findITerm CLK] connect $pad_net
+          $sram_gate setLocation [dbu $x] [dbu $y]
+          dict set sram_gates [$sram_gate getName] $tag
+          continue
+        }
+        set leaf_net [odb::dbNet_create $block "[$feed_net getName]_leaf$leaf_index"]
+        $leaf_net setSigType CLOCK
+        set copy [gate_copy $sram_gate leaf$leaf_index $x $y $parent_net $leaf_net]
+        dict set sram_gates [$copy getName] $tag
+        dict lappend sram_families $tag $copy
+        foreach iterm $group {
+          $iterm disconnect
+          $iterm connect $leaf_net
+        }
+        incr leaf_index
+        continue
+      }
       if {$group eq [list $clock_iterm]} {
         set name ${tag}_sram
         set cell $sram_pin_cell
@@ -395,13 +501,31 @@
       }
     }
   }
+  incr sram_index
+  if {$sram_gate ne "NULL"} {
+    dict set sram_gated $tag [list [$sram getName] [lmap flop $registers { string cat [$flop getName] /CLK }] $parent_net]
+    say "cts: [$sram getName] and [llength $registers] read registers on $tag ($parent_count parents, $leaf_index gate copies)"
+    puts $sram_report "[$sram getName] on [$sram_gate getName], read registers: [llength $registers] on $leaf_index gate copies under $parent_count parents"
+    continue
+  }
   say "cts: [$sram getName] and [llength $registers] read registers on $tag ($parent_count parents, $leaf_index leaves, $gated gated)"
   puts $sram_report "[$sram getName] on ${tag}_sram, read registers: [llength $registers] ungated on $leaf_index leaves under $parent_count parents, $gated gated"
   dict set sram_clusters $tag [list [$sram getName] [lmap flop $registers { string cat [$flop getName] /CLK }]]
-  incr sram_index
 }
 close $sram_report
 
+# Buffer the shared enables of the SRAM gates, for the fanout limit
+dict for {tag family} $sram_families {
+  foreach pin {GATE SCE} {
+    for {set first 0} {$first < [llength $family]} {incr first $tree_fanout} {
+      set group [lrange $family $first [expr {$first + $tree_fanout - 1}]]
+      set iterms [lmap gate $group { $gate findITerm $pin }]
+      insert_buffer -buffer_cell $enable_cell -load_pins [lmap gate $group { string cat [$gate getName] / $pin }] \
+        -location [centre_of $iterms] -buffer_name [[lindex $group 0] getName]_${pin}_buf$first
+    }
+  }
+}
+
 # Collect the sinks of the core clock
 set sinks [loads_of $port_net]
 say "cts: [llength $sinks] sinks on $clock_port"
@@ -702,6 +826,90 @@
   close $handle
 }
 
+# Trim each gated SRAM clock against its read registers
+# The window is kept sram_gate_lead_margin inside the limits, and within it
+# the leads are centred on sram_gate_lead_aim.
+proc gated_lead_cost {least most} {
+  return [expr {10.0 * (max(0.0, $::sram_gate_lead_margin - $least) +
+    max(0.0, $most - ($::sram_skew_limit - $::sram_gate_lead_margin))) +
+    abs(($least + $most) / 2.0 - $::sram_gate_lead_aim)}]
+}
+
+
+dict for {tag cluster} $sram_gated {
+  lassign $cluster name pins parent_net
+
+  # Size the buffers of the SRAM's own gate
+  # The gate hangs on the parents' feed, or behind a buffer fed from there or
+  # from the tap ahead of the root, and drives the SRAM through a buffer of
+  # any size. These give steps fine enough to place the SRAM in the window.
+  # A gate that drives the SRAM pin itself was estimated far off its routed
+  # delay, so it is not among the choices.
+  set pad [$block findInst ${tag}_sram]
+  set gate_inst [[driver_of [[[$block findInst $name] findITerm $sram_clock_pin] getNet]] getInst]
+  set gate_pin [$gate_inst findITerm CLK]
+  set pad_net [$gate_pin getNet]
+  set feed_net [[$pad findITerm A] getNet]
+  set gated_net [[$gate_inst findITerm GCLK] getNet]
+  set sram_iterm [[$block findInst $name] findITerm $sram_clock_pin]
+  lassign [centre_of [list $sram_iterm]] x y
+  set pin_net [clock_buffer ${tag}_pin [lindex $tree_cells 0] $x $y $gated_net]
+  set pin_buffer [[driver_of $pin_net] getInst]
+  $sram_iterm disconnect
+  $sram_iterm connect $pin_net
+  $pad setDoNotTouch 0
+  set pad_input [$pad findITerm A]
+  set root [$block findInst ${tag}_root]
+  set tap_net [expr {$root eq "NULL" ? "NULL" : [[$root findITerm A] getNet]}]
+  set befores [list feed {*}$tree_cells $sram_pin_cell]
+  if {$tap_net ne "NULL"} {
+    lappend befores {*}[lmap cell [list {*}$tree_cells $sram_pin_cell] { string cat tap_ $cell }]
+  }
+
+  set best {}
+  foreach before $befores {
+    $gate_pin disconnect
+    $pad_input disconnect
+    $pad_input connect [expr {[string match tap_* $before] ? $tap_net : $feed_net}]
+    if {$before eq "feed"} {
+      $gate_pin connect $feed_net
+    } else {
+      $pad swapMaster [$db findMaster [string map {tap_ {}} $before]]
+      $gate_pin connect $pad_net
+    }
+    foreach after [list {*}$tree_cells $sram_pin_cell] {
+      $pin_buffer swapMaster [$db findMaster $after]
+      estimate_parasitics -placement
+      lassign [sram_leads $name $pins] least most
+      set cost [gated_lead_cost $least $most]
+      if {$best eq {} || $cost < [lindex $best 4]} {
+        set best [list $before $after $least $most $cost]
+      }
+    }
+  }
+  lassign $best before after least most
+  $gate_pin disconnect
+  $pad_input disconnect
+  $pad_input connect [expr {[string match tap_* $before] ? $tap_net : $feed_net}]
+  if {$before eq "feed"} {
+    $gate_pin connect $feed_net
+    set ::clock_buffers [lsearch -all -inline -not -exact $::clock_buffers $pad]
+    odb::dbInst_destroy $pad
+    odb::dbNet_destroy $pad_net
+  } else {
+    $pad swapMaster [$db findMaster [string map {tap_ {}} $before]]
+    $pad setDoNotTouch 1
+    $gate_pin connect $pad_net
+  }
+  $pin_buffer swapMaster [$db findMaster $after]
+  set choice "$before before, $after after"
+  estimate_parasitics -placement
+  say [format "cts: %s clock trimmed to %s, leads %.3f to %.3f ns" $name $choice $least $most]
+  set handle [open $out/sram_clocks.rpt a]
+  puts $handle [format "%s trimmed to %s, leads %.3f to %.3f ns" $name $choice $least $most]
+  close $handle
+}
+
 # Pad the early taps to the latest one
 # Taps are judged by the mean arrival of all their registers, gated ones
 # included. The latest register of a tap is often one gated outlier, and
@@ -805,13 +1013,19 @@
 # earliest sinks: one that leads the latest sink by more than gate_skew_aim
 # gets a small buffer in front of it, kept if its registers still end no
 # later than the latest sink.
+# The gates of the SRAM trees stay where they hang, and their registers count
+# as ungated, because those trees end with the SRAM. Gated SRAM trees end
+# earlier than ungated ones, so a gate moves up only where its registers end
+# more than gate_skew_aim after the earliest gate clock pin, since each move
+# makes another early clock pin that then needs a pad. A gate whose parent is
+# full may move up to three levels.
 proc gate_span {} {
   set ungated {}
   set gates [dict create]
   foreach tap $::tap_nets {
     dict for {gate members} [tap_members $tap] {
       set values [lmap pin $members { get_property [get_pins $pin] arrival_max_rise }]
-      if {$gate eq {}} {
+      if {$gate eq {} || [dict exists $::sram_gates $gate]} {
         lappend ungated {*}$values
       } else {
         dict set gates $gate [tcl::mathfunc::max {*}$values]
@@ -850,28 +1064,34 @@
 say [format "cts: ungated registers end %.3f ns, gated ones %.3f ns, gate clock pins from %.3f ns" \
   $ungated_end [tcl::mathfunc::max {*}[dict values $gate_ends]] [tcl::mathfunc::min {*}$gate_clocks]]
 set hoisted 0
+set hoist_end [expr {max($ungated_end, [tcl::mathfunc::min {*}$gate_clocks] + $gate_skew_aim)}]
 dict for {gate members_end} $gate_ends {
-  if {$members_end <= $ungated_end} {
+  if {$members_end <= $hoist_end} {
     continue
   }
   set clock_pin [[$block findInst $gate] findITerm CLK]
   set leaf [$clock_pin getNet]
-  set driver [driver_of $leaf]
-  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
-    continue
-  }
-  set parent [[[$driver getInst] findITerm A] getNet]
-  if {[llength [loads_of $parent]] >= $fanout_limit} {
-    continue
-  }
-  move_pin $clock_pin $parent
-  estimate_parasitics -placement
-  set after [gate_end $gate]
-  if {$after < $members_end} {
-    incr hoisted
-    say [format "cts: %s up from %s to %s, its registers end %.3f ns, were %.3f" \
-      $gate [$leaf getName] [$parent getName] $after $members_end]
-  } else {
+
+  # Walk up to three levels, past parents that are full
+  set net $leaf
+  for {set level 0} {$level < 3} {incr level} {
+    set driver [driver_of $net]
+    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
+      break
+    }
+    set net [[[$driver getInst] findITerm A] getNet]
+    if {[llength [loads_of $net]] >= $fanout_limit} {
+      continue
+    }
+    move_pin $clock_pin $net
+    estimate_parasitics -placement
+    set after [gate_end $gate]
+    if {$after < $members_end} {
+      incr hoisted
+      say [format "cts: %s up from %s to %s, its registers end %.3f ns, were %.3f" \
+        $gate [$leaf getName] [$net getName] $after $members_end]
+      break
+    }
     move_pin $clock_pin $leaf
     estimate_parasitics -placement
   }
diff -ru a/flow/lib/eco.tcl b/flow/lib/eco.tcl
--- a/flow/lib/eco.tcl
+++ b/flow/lib/eco.tcl
@@ -59,6 +59,243 @@
 # sign-off's.
 global_route -start_incremental
 
+# Trim each gated SRAM clock on the routed wires
+# Routing moved the leads of the gated SRAM trees by up to 0.025 ns from the
+# clock stage's estimate. The buffers in front of and behind each SRAM's
+# own gate take the sizes that centre its leads again, the one in front may
+# move between the input and the output of the root, and the clock nets on
+# them are routed again below. A gate is kept from leading the latest
+# register by more than the skew limit allows.
+proc gated_lead_cost {least most} {
+  set margin [expr {$::sram_lead_least / 2.0}]
+  return [expr {10.0 * (max(0.0, $margin - $least) + max(0.0, $most - ($::sram_skew_limit - $margin))) +
+    abs(($least + $most) / 2.0 - $::sram_gate_lead_aim)}]
+}
+
+proc driver_inst {net} {
+  foreach iterm [$net getITerms] {
+    if {[$iterm isOutputSignal]} {
+      return [$iterm getInst]
+    }
+  }
+  return NULL
+}
+
+# Judge the leads on the routed wires at nominal capacitance, as the clock
+# report does, and go back to the corner copies for the repair
+read_spef -corner slow $build_dir/route/$design.spef
+set gate_copies [dict create]
+foreach inst [$block getInsts] {
+  if {[[$inst getMaster] getName] in $clock_gate_cells && [regexp {^(.*)_leaf[0-9]+$} [$inst getName] -> gate]} {
+    dict lappend gate_copies $gate $inst
+  }
+}
+# The latest register clock pin, which no SRAM gate may lead by more than
+# the skew limit less a margin
+set register_end 0.0
+foreach inst [$block getInsts] {
+  set clock_iterm [$inst findITerm CLK]
+  if {$clock_iterm ne "NULL" && [$inst findITerm Q] ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
+    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
+    if {[string is double -strict $arrival] && $arrival < 1e6 && $arrival > $register_end} {
+      set register_end $arrival
+    }
+  }
+}
+set gate_floor [expr {$register_end - $skew_limit + $sram_gate_lead_margin}]
+say [format "eco: registers end %.3f ns, SRAM gates kept after %.3f ns" $register_end $gate_floor]
+
+set trimmed_nets [dict create]
+set moved_flags {}
+foreach sram [sram_insts] {
+  set name [$sram getName]
+  set sram_pin "$name/$sram_clock_pin"
+  set driver [driver_inst [[$sram findITerm $sram_clock_pin] getNet]]
+  set pin_buffer NULL
+  if {$driver ne "NULL" && [string match clk_sram_*_pin [$driver getName]]} {
+    set pin_buffer $driver
+    set driver [driver_inst [[$driver findITerm A] getNet]]
+  }
+  if {$driver eq "NULL" || ![dict exists $gate_copies [$driver getName]]} {
+    continue
+  }
+  set pad [driver_inst [[$driver findITerm CLK] getNet]]
+  if {$pad eq "NULL" || ![string match clk_sram_*_sram [$pad getName]]} {
+    set pad NULL
+  }
+  set pins {}
+  foreach copy [dict get $gate_copies [$driver getName]] {
+    foreach iterm [[[$copy findITerm GCLK] getNet] getITerms] {
+      if {![$iterm isOutputSignal]} {
+        lappend pins "[[$iterm getInst] getName]/CLK"
+      }
+    }
+  }
+  set cells [list {*}$tree_cells $sram_pin_cell]
+  set befores [expr {$pad eq "NULL" ? [list none] : $cells}]
+  set afters [expr {$pin_buffer eq "NULL" ? [list none] : $cells}]
+
+  # The pad, or the gate where there is none, can also move between the
+  # root's input and its output
+  set inputs [list NULL]
+  if {$pin_buffer ne "NULL"} {
+    set pad_input [expr {$pad ne "NULL" ? [$pad findITerm A] : [$driver findITerm CLK]}]
+    set inputs [list [$pad_input getNet]]
+    set root [[ord::get_db_block] findInst [regsub {_pin$} [$pin_buffer getName] _root]]
+    if {$root ne "NULL"} {
+      foreach pin {A X} {
+        set net [[$root findITerm $pin] getNet]
+        if {$net ne [lindex $inputs 0]} {
+          lappend inputs $net
+        }
+      }
+    }
+  }
+  foreach inst [list $pad $pin_buffer] {
+    if {$inst ne "NULL"} {
+      $inst setDoNotTouch 0
+    }
+  }
+  set gate_kept [$driver isDoNotTouch]
+  $driver setDoNotTouch 0
+  set kept {}
+  foreach net $inputs {
+    if {$net ne "NULL"} {
+      lappend kept [list $net [$net isDoNotTouch]]
+      $net setDoNotTouch 0
+    }
+  }
+  set best {}
+  foreach input $inputs {
+    if {$input ne "NULL"} {
+      $pad_input disconnect
+      $pad_input connect $input
+    }
+    foreach before $befores {
+      foreach after $afters {
+        if {$pad ne "NULL"} {
+          $pad swapMaster [[ord::get_db] findMaster $before]
+        }
+        if {$pin_buffer ne "NULL"} {
+          $pin_buffer swapMaster [[ord::get_db] findMaster $after]
+        }
+        set sram_arrival [get_property [get_pins $sram_pin] arrival_max_rise]
+        set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
+        set least [expr {[tcl::mathfunc::min {*}$arrivals] - $sram_arrival}]
+        set most [expr {[tcl::mathfunc::max {*}$arrivals] - $sram_arrival}]
+        set gate_arrival [get_property [get_pins "[$driver getName]/CLK"] arrival_max_rise]
+        set cost [expr {[gated_lead_cost $least $most] + 10.0 * max(0.0, $gate_floor - $gate_arrival)}]
+        if {$best eq {} || $cost < [lindex $best 4]} {
+          set best [list $before $after $least $most $cost $input]
+        }
+      }
+    }
+  }
+  lassign $best before after least most cost input
+  if {$input ne "NULL"} {
+    if {[$pad_input getNet] ne $input} {
+      $pad_input disconnect
+      $pad_input connect $input
+    }
+    if {$input ne [lindex $inputs 0]} {
+      dict set trimmed_nets [[lindex $inputs 0] getName] 1
+      dict set trimmed_nets [$input getName] 1
+      [$pad_input getInst] setPlacementStatus PLACED
+    }
+  }
+  foreach inst [list $pad $pin_buffer] cell [list $before $after] {
+    if {$inst eq "NULL"} {
+      continue
+    }
+    if {[[$inst getMaster] getName] ne $cell} {
+      $inst swapMaster [[ord::get_db] findMaster $cell]
+    }
+    if {[dict get $masters_before [$inst getName]] ne $cell} {
+      $inst setPlacementStatus PLACED
+      foreach iterm [$inst getITerms] {
+        if {[$iterm getNet] ne "NULL"} {
+          dict set trimmed_nets [[$iterm getNet] getName] 1
+        }
+      }
+    }
+    $inst setDoNotTouch 1
+  }
+
+  # Move the copies that still leave before the SRAM
+  # Such a copy moves to the parent of the SRAM's tree that brings the
+  # cost lowest, since the parents leave at slightly different times.
+  set parents {}
+  set tag [regsub {_pin$} [expr {$pin_buffer ne "NULL" ? [$pin_buffer getName] : ""}] {}]
+  for {set index 0} {$tag ne "" && [$block findInst ${tag}_parent$index] ne "NULL"} {incr index} {
+    lappend parents [[[$block findInst ${tag}_parent$index] findITerm X] getNet]
+  }
+  foreach copy [dict get $gate_copies [$driver getName]] {
+    set copy_pins [lmap iterm [[[$copy findITerm GCLK] getNet] getITerms] {
+      expr {[$iterm isOutputSignal] ? [continue] : "[[$iterm getInst] getName]/CLK"}
+    }]
+    set sram_arrival [get_property [get_pins $sram_pin] arrival_max_rise]
+    set first [tcl::mathfunc::min {*}[lmap pin $copy_pins { get_property [get_pins $pin] arrival_max_rise }]]
+    if {$first - $sram_arrival >= $sram_lead_least / 2.0} {
+      continue
+    }
+    set clock_pin [$copy findITerm CLK]
+    set home [$clock_pin getNet]
+    set copy_kept [$copy isDoNotTouch]
+    $copy setDoNotTouch 0
+    set choice [list $home $cost $least $most]
+    foreach parent $parents {
+      if {$parent eq $home || [llength [$parent getITerms]] > $fanout_limit} {
+        continue
+      }
+      set parent_kept [$parent isDoNotTouch]
+      set home_kept [$home isDoNotTouch]
+      $parent setDoNotTouch 0
+      $home setDoNotTouch 0
+      $clock_pin disconnect
+      $clock_pin connect $parent
+      set sram_arrival [get_property [get_pins $sram_pin] arrival_max_rise]
+      set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
+      set moved_least [expr {[tcl::mathfunc::min {*}$arrivals] - $sram_arrival}]
+      set moved_most [expr {[tcl::mathfunc::max {*}$arrivals] - $sram_arrival}]
+      set moved_cost [gated_lead_cost $moved_least $moved_most]
+      if {$moved_cost < [lindex $choice 1]} {
+        set choice [list $parent $moved_cost $moved_least $moved_most]
+      }
+      $clock_pin disconnect
+      $clock_pin connect $home
+      $parent setDoNotTouch $parent_kept
+      $home setDoNotTouch $home_kept
+    }
+    lassign $choice target cost least most
+    if {$target ne $home} {
+      foreach net [list $target $home] {
+        set flag [$net isDoNotTouch]
+        $net setDoNotTouch 0
+        lappend moved_flags [list $net $flag]
+      }
+      $clock_pin disconnect
+      $clock_pin connect $target
+      dict set trimmed_nets [$target getName] 1
+      dict set trimmed_nets [$home getName] 1
+      foreach item $moved_flags {
+        lassign $item net flag
+        $net setDoNotTouch $flag
+      }
+      set moved_flags {}
+      say "eco: [$copy getName] moved to [$target getName]"
+    }
+    $copy setDoNotTouch $copy_kept
+  }
+
+  foreach item $kept {
+    lassign $item net flag
+    $net setDoNotTouch $flag
+  }
+  $driver setDoNotTouch $gate_kept
+  say [format "eco: %s trimmed to %s before and %s after its gate, leads %.3f to %.3f ns" $name $before $after $least $most]
+}
+read_corner_spef $build_dir/route/$design.spef
+
 # Buffer long wires behind single-drive cells on the worst paths
 # Repair left an o21ai_1 driving a 316 um wire (0.11 pF, 1.3 ns at the slow
 # corner) on a lane multiplier path, because each step it tried was taken
@@ -129,7 +366,7 @@
 # Take the wires off the changed nets
 set changed 0
 foreach net [$block getNets] {
-  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
+  if {([$net getSigType] ne "SIGNAL" && ![dict exists $trimmed_nets [$net getName]]) || [$net getWire] eq "NULL"} {
     continue
   }
   set name [$net getName]

diff -ruN a/flow/lib/cts.tcl b/flow/lib/cts.tcl
--- a/flow/lib/cts.tcl
+++ b/flow/lib/cts.tcl
@@ -663,6 +663,16 @@
     continue
   }
   set count [expr {int(ceil(double([llength $loads]) / $tree_fanout))}]
+
+  # Keep the tap itself within the fanout limit
+  # Groups of tree_fanout loads would need more than fanout_limit buffers on
+  # a tap with over 56 loads, so such a tap gets fanout_limit larger groups.
+  if {$count > $fanout_limit} {
+    set count $fanout_limit
+    if {[llength $loads] > $fanout_limit * $fanout_limit} {
+      error "cts: [$tap getName] has [llength $loads] loads, over $fanout_limit groups of $fanout_limit"
+    }
+  }
   for {set part 0} {$part < $count} {incr part} {
     set group [lrange $loads [expr {$part * [llength $loads] / $count}] [expr {($part + 1) * [llength $loads] / $count - 1}]]
     set split_net [clock_buffer [$tap getName]_split$part $tap_cell {*}[centre_of $group] $tap]
@@ -862,7 +872,11 @@
   set root [$block findInst ${tag}_root]
   set tap_net [expr {$root eq "NULL" ? "NULL" : [[$root findITerm A] getNet]}]
   set befores [list feed {*}$tree_cells $sram_pin_cell]
-  if {$tap_net ne "NULL"} {
+
+  # Offer the tap only while it has room for one more load
+  # Two SRAMs that both move their buffer up to one tap can take it over
+  # the kit's fanout limit.
+  if {$tap_net ne "NULL" && [llength [loads_of $tap_net]] < $fanout_limit} {
     lappend befores {*}[lmap cell [list {*}$tree_cells $sram_pin_cell] { string cat tap_ $cell }]
   }
 

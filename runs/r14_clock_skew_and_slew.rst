r14: clock skew and clock slew of the gated layout
==================================================

The layout of the RTL with the FIFO words and the small control sets behind
clock gates (r08, r12) was rebuilt from commit 534c28c with ``make synth
place cts route eco finish`` (5 min 3 s). The flow's final report read setup
0.228 ns at the slow corner and hold 0.114 ns at the fast one, with no router
marker.

Skew over the limit
-------------------

``make clock-report`` failed at the slow corner::

   skew_ns_slow 0.605
   register_skew_ns_slow 0.323
   latest_sink u_axi.acc_wdata\[26\]$_DFFE_PP_/CLK
   earliest_sink clockgate$_429/CLK
   MISS skew 0.605 ns over 0.6 ns at slow

The report counts every register and SRAM clock pin and every clock gate's
clock pin. A walk up the tree from the latest sink showed its cause: the
``axi_clk`` gate had been split into 24 copies, and the copy
``u_clk_rst.u_axi_gate.u_cell`` hung on a leaf three levels below its tap's
split buffer, 0.20 ns after its sister copies (2.145 ns against about
1.94 ns). Its four registers followed by the gate delay (0.22 ns) and ended
at 2.367 ns, 0.064 ns after the latest ungated register. The earliest sink,
the clock pin of ``clockgate$_429``, sat one level below its tap and
arrived at 1.762 ns.

Fix: after the taps are padded, the clock tree stage moves each clock gate
whose registers end after every ungated register up to the parent of its
leaf, where the parent has room under the fanout limit, and keeps the move
if its registers then end earlier. A gate whose clock pin leads the latest
sink by more than 0.5 ns at placement gets an ``sg13g2_buf_2`` in front of
it, kept if its registers still end no later than the latest sink
(``flow/lib/cts.tcl``, commit 0812c24). On the same placement four gates
moved up and none was padded. The clock report then read skew 0.521, 0.326
and 0.215 ns at slow, typical and fast, register skew 0.248 ns at slow and
insertion 2.293 ns.

Clock slew over the limit
-------------------------

The whole sign-off of that layout (commit 73c7ddf) failed ``clocks``::

   FAIL  clocks       17 of 19 items passed, 1195 s
         fail slew/func/typ_1p20V_25C: 152.3 ps (at most 150), u_intake.u_fifo.g_entry[1].word[138]$_DFF_P_/CLK; 5 of 12186 pins over

The layout was that of the middle column below. The five pins are the registers of one copy of a FIFO entry's gate, which
drove them over 110 um (half perimeter). The clock tree stage groups a
gate's registers within 60 um of the group's first member and then cut the
group into parts of at most five in the order of x alone, so one part could
span the whole reach in y, twice over. The gate cell comes in size 1 only.
The first change, halving a group across its longer side until each part
has five registers or fewer, left that group (five registers) as it was:
the worst gate output slew at the typical corner was still 0.151 ns on
109 um.

Fix: a part is halved across its longer side until it has at most five
registers within 60 um, half perimeter (``gate_span``, commit 93a2382). The
tree then has 938 gate copies instead of 723, and the worst gate output slew
at the typical corner is 0.117 ns (59.9 um, five registers).

.. list-table::
   :header-rows: 1

   * - Figure (clock report, routed stage)
     - Before (534c28c)
     - Gates moved up (0812c24)
     - Parts halved (93a2382)
   * - Skew, slow / typical / fast (ns)
     - 0.605 / 0.378 / 0.253
     - 0.521 / 0.326 / 0.215
     - 0.465 / 0.297 / 0.198
   * - Register skew, slow (ns)
     - 0.323
     - 0.248
     - 0.227
   * - Insertion, slow / typical / fast (ns)
     - 2.367 / 1.507 / 1.020
     - 2.293 / 1.460 / 0.985
     - 2.295 / 1.461 / 0.988
   * - SRAM local skew, slow (ns)
     - 0.091
     - 0.092
     - 0.091
   * - Worst gate output slew, typical (ns)
     - not read
     - 0.157
     - 0.117
   * - Flow setup, slow / hold, fast (ns)
     - 0.228 / 0.114
     - 0.171 / 0.118
     - 0.159 / 0.111

The sign-off of the last column is run ``a0`` (r15).

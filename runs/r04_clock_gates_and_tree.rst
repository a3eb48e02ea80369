r04: clock gates against the tree
=================================

Once synthesis inferred 1,904 clock gates, the first tree on the routed
layout missed every clock limit at the slow corner:

.. list-table::
   :header-rows: 1

   * - After routing, slow corner
     - Insertion (ns)
     - Skew, all sinks (ns)
     - SRAM local skew (ns)
   * - limit
     - 3.0
     - 0.6
     - 0.1
   * - gates with trees below them, read registers gated
     - 3.134
     - 0.842
     - 0.442
   * - gates split by place, no tree below a gate, read registers plain
     - 2.371
     - 0.550
     - 0.084

Two causes were found. The tree builder put up to three buffer levels under
each gate, although 1,831 of them drove only four or five registers, so gated
registers arrived up to 0.9 ns after plain ones. Synthesis also shared a gate
between registers up to 500 um apart, across lanes. And the SRAM read
registers sat behind gates, so they could not share a parent buffer with the
SRAM clock pin (design review DR10).

Synthesis now leaves the bank, recipe and queue read registers ungated
(commit 327afa8). The clock stage splits every gate into copies over groups of
at most five registers within 60 um, places each copy among its registers,
hangs its clock pin on a leaf like a register and builds no tree below it.
Only the 16 taps go to the tree builder. The ``axi_clk`` gate became 16
copies, which the SDC still finds. At the typical and fast corners the tree
gives 1.516 / 0.362 / 0.055 and 1.027 / 0.247 / 0.037 ns.

The same run took the static drop from 6.5% to 0.3% per rail. The block's
TopMetal1 straps had stopped at the east SRAM column, where no strap of the
assumed chip grid (TopMetal2, 10 um wide, one per net every 100 um) crossed
them. They now run the full core height over the SRAMs.

The slow-corner margins are thin: 50 ps on skew and 16 ps on the SRAM local
skew.

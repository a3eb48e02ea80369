r06: whole sign-off of the routed layout
========================================

Two whole runs of the sign-off command were made on routed layouts at 6
lanes, in modes ``func`` and ``shift`` at the slow, typical and fast corners
(``[decks] extra_rules = false``).

The first run (``full1``) failed four checks besides the throughput goal:

* ``structure``: bit 0 of ``axi_bresp`` and ``axi_rresp`` is constant, ten
  address and protection inputs are unread, and ``scan_out[7]`` and
  ``scan_out[8]`` had two drivers in the written netlist, because a tie net
  that kept the port's name stayed connected to constant flop inputs.
* ``crossings``: the two ``adc_clk`` chains end on ``scan_out`` ports that the
  functional mode times on ``core_clk``.
* ``electrical``: eight ``scan_in`` ports had no buffer, because the port
  buffers went in before the chains were stitched.

The constant and unread bits are listed with their reasons, the scan-out tie
net is renamed when the chain takes the port, the adc chain ends are listed as
a test-only crossing, and the port buffers now go in after stitching. The
second run (``full2``, recorded in runs/signoff.csv) passed 28 checks and
failed only ``goals``::

   FAIL  goals        0 of 1 items passed, 0 s
           fail bench_scan_cycles: 1663 (at most 1180)
   SIGNOFF FAIL alp (not signed off): 28 passed; failed: goals

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func
     - slow
     - 0.201
     - 0.178
   * - func
     - typical
     - 1.681
     - 0.082
   * - func
     - fast
     - 2.441
     - 0.010
   * - shift
     - slow
     - 31.349
     - 0.178
   * - shift
     - typical
     - 32.738
     - 0.082
   * - shift
     - fast
     - 33.498
     - 0.010

Power on the workload is 71.6 mW and the static drop 0.08% (1.0 mV). DRC and
LVS are clean, the router's checker finds no marker, antennas none, and the
routed netlist passes ``equiv``, ``rtl`` and ``gatesim``. The routed layout
holds 119,629 cells (112,244 at placement), 2,216 of them clock gates.

The project's own clock report on the same layout gives insertion of 2.431,
1.549 and 1.046 ns and skew of 0.571, 0.366 and 0.245 ns at the slow, typical
and fast corners, within 3.0 and 0.6 ns. The SRAM local skew is within 0.1 ns
for eleven SRAMs at every corner but reaches 0.150 ns at the slow corner on the
recipe SRAM, whose 128 read registers sit on two leaves. The hold slack of
10 ps at the fast corner is thin. The kit's extra DRC rules were not run.

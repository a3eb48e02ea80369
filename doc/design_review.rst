Design review
=============

The plan of ``alp`` was reviewed before design work by reviewers who had
only the requirements and the plan, each working concrete cases through it.
Each finding below was checked against the requirements and the kit's
figures, and the plan was fixed. The last column names the test or run of
this project that covers the fix. Findings DR11 onwards were found while the
specification was written and were handled the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - High
     - A series back end (lane drain 12, CORDIC 42, unwrap 32, sums 22, a
       radix-2 divider for two quotients 64, queue 6) takes about 178 cycles
       after the last bank read, against the requirement's 140.
     - A budget of 140 split by stage, 108 planned. CORDIC, unwrap and solver
       stream into one another, one radix-4 reciprocal of the determinant is
       followed by two multiplications, and the queue is bypassed when empty.
     - ``FIGURE scan_cycles`` of the workload run against the goal of 1,180,
       and the latency bench (``tb/alp_latency_tb.sv``) asserting 140 cycles.
   * - DR2
     - High
     - With ``axi_clk`` divided inside the block and no clock or phase at the
       boundary, a host divider one ``core_clk`` cycle apart leaves an AXI
       input 7.843 - 7.8 - 0.24 = -0.2 ns before any wire.
     - The port ``axi_clk_en`` from the chip's divider enables the gate that
       makes ``axi_clk``, so both sides share one phase.
     - Bench run with ``axi_clk_en`` in both phases relative to reset
       release, and sign-off timing of the AXI ports.
   * - DR3
     - High
     - Status bits and counters on ``axi_clk`` missed events one ``core_clk``
       cycle long, and a W1C write one ``axi_clk`` cycle long acted on two
       core edges.
     - Registers live on ``core_clk``. The AXI slave passes each access as a
       single-cycle strobe qualified by the gate enable, and a set wins over
       a clear.
     - Bench run with events on odd and even core cycles and a W1C in the
       same cycle as a set, with the drop counter checked exactly.
   * - DR4
     - High
     - Recipe writes refused only while enabled let a scan accepted before
       the host cleared enable read a mix of old and new words, and host
       accesses collided with engine reads on the single-port SRAM.
     - Recipe reads and writes answer SLVERR unless the block is disabled and
       idle, and a busy status bit tells the host when that is.
     - Bench run that writes the recipe while busy and expects SLVERR and
       unchanged results.
   * - DR5
     - High
     - Unwrapping each wavelength apart let wavelengths split at the half
       turn (order-1 phases of +0.49 and -0.49 turn), so the fit landed half
       a period off in about 2% of scans.
     - One running estimate is carried through all 16 channels, order 1 of
       each wavelength included.
     - Generated scans with phases near the wrap and asymmetry offsets,
       compared with the reference model.
   * - DR6
     - High
     - A channel below the amplitude floor seeded the unwrap with noise, so
       later orders could be off by one fringe with the result reported valid.
     - The floor is applied before unwrapping, dead channels are skipped, and
       a scan with no live channel gives an invalid result.
     - Generated scans with dead channels, with order 1 of wavelength 0
       dead, and with all channels dead.
   * - DR7
     - High
     - One tied-off spare flop per cluster, off the tree and the chains, on a
       150 um grid (up to 106 um from logic) and 1.5% of cells left B1's
       sticky bit without a clock sink.
     - About 2% of cell area on a grid of 140 um or less, with two scan flops
       per cluster on the local ``core_clk`` leaf and in a chain, free of
       dont_touch.
     - The spare-cell report of the floorplan check, and B1's frozen checks.
   * - DR8
     - High
     - A trunk that stopped at the die centre left the far corners needing
       about 11 repeaters, 3.0 to 3.2 ns with derate, over the 3.0 ns cap.
     - A trunk with a non-default rule to the centre and an H-tree of 16
       taps, with the standard tree only below the taps.
     - The clock report (insertion and skew at every corner, all sinks).
   * - DR9
     - Medium
     - SRAM channels of 80 to 100 um less two 40 um halos left 0 to 20 um for
       128 read flops, 64 multiplexers, clock leaves and hold buffers per
       pair, and the result pins sat on an edge that the east column covers.
     - Channels of 130 um. Each SRAM column is about 1,105 um tall, with q
       and the result ports below the east column and the AXI pins below them.
     - Placement congestion map and the floorplan check in CI.
   * - DR10
     - Medium
     - The SRAM read margin was stated as 0.6 ns. With 6.50 ns at the real
       slew and load, 5% derate and a scan flop's setup it is 0.22 to 0.47 ns,
       and a separate macro tree can spend it all.
     - Margin stated as at most 0.45 ns. Each SRAM clock pin hangs on the
       parent buffer of its read registers' leaves, and local skew is held
       to 0.1 ns.
     - Sign-off setup on the SRAM read paths, and the clock report's local
       skew.
   * - DR11
     - Medium
     - Fetching all 21 recipe words before the first bank read adds 23
       cycles in series. With a back end at its 140-cycle limit the
       throughput count reaches 16 + 23 + 1,024 + 140 = 1,203, over the goal
       of 1,180.
     - Only the 16 channel words and the first window word are fetched
       before the read. Words 16 to 20 come in free cycles of the read, which
       leaves the back end 121 cycles in the throughput count.
     - ``FIGURE scan_cycles`` of the workload run.
   * - DR12
     - Medium
     - ``rst_adc_n`` alone restarts the FIFO empty, but the bank writer on
       ``core_clk`` kept its half-filled scan, so beats after the reset
       would join the old scan.
     - The FIFO's core-side reset also drops a filling scan in the bank
       writer.
     - Bench run with ``rst_adc_n`` asserted alone in mid-scan.

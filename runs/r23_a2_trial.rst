r23: A2 trial, A1 at 150 MHz before any change
===============================================

The trial asked how far A1 is from 150 MHz and which paths must change.
Each step placed a netlist with A1's layout settings and the A2 constraints
(``constraints/alp_a2.sdc``), and ``scripts/endpoint_classes.tcl`` sorted
the failing setup endpoints at placement into classes: an SRAM read by SRAM,
and logic by the unit of its endpoint. Slacks are at the slow corner with
ideal clocks and estimated wires, with 5% derate and 0.24 ns of uncertainty.

Step 1: A1's netlist as it is
-----------------------------

A1's synthesized netlist (built for 7.843 ns), placed with A2's clocks and
no exception, missed at 969 endpoints, worst -0.795 ns.

::

   class                           endpoints     worst
   SRAM read u_banks.u_s7                 64    -0.795
   SRAM read u_banks.u_s0 .. u_s6    64 each    -0.793 to -0.788
   SRAM read u_banks.u_p1, u_p0      32 each    -0.647, -0.646
   logic u_demod (lanes)                 127    -0.601  window1 -> window_high2
   logic u_backend.u_solver              125    -0.565  step -> product_a
   logic u_demod.u_ctrl                    2    -0.507
   logic u_backend.u_unwrap               27    -0.453
   logic u_backend.u_phase                74    -0.443  y_stage[1] -> y_stage[2]
   logic u_backend                        20    -0.316  step -> channel_weight_coef
   logic u_regs                            9    -0.314  axi_clk_en -> acc_err
   logic u_banks.u_s6, u_s4           1 each    -0.119  beat_sos -> A_ADDR
   logic top                               6    -0.108
   SRAM read u_queue.u_q                   1    -0.074

The 576 bank read endpoints are every read register of the ten bank SRAMs.
The recipe SRAM's reads did not show at placement, though its access time is
of the same order. The logic misses made the other 392.

Step 2: A1's RTL synthesized at 6.666 ns
----------------------------------------

The same RTL synthesized again at 6.666 ns, still without exceptions, missed
at 838 endpoints, worst -0.914 ns. Synthesis reported the clock missed by
0.52 ns at the path ``u_banks.u_s0.u_macro/A_DOUT[0]`` to
``u_banks.pin_data[0]``, which no synthesis can shorten, and relaxed the
whole clock for it, so the logic classes stayed: the solver (119, -0.601 ns),
the lanes (69, -0.398 ns), the CORDIC (46), the bank write path into the SRAM
pins (-0.824 ns at ``u_banks.u_s2`` A_REN) and the rest.

Step 3: with the two-cycle read exceptions
------------------------------------------

With the SRAM reads timed over two cycles in ``constraints/alp_a2.sdc``,
synthesis met the clock with 0.23 ns to spare by its own estimate, and the
placed netlist missed at only 12 endpoints, all in the lanes' window
multiply (-0.460 ns). The same netlist taken through the whole flow (clock
tree, routing, repair) ended at -0.025 ns in the flow's report, on a path
from ``scan_in[1]`` to a FIFO word on ``adc_clk`` under the one-period
crossing bound, and at 0.09 ns on its worst ``core_clk`` path, from the back
end's ``step`` counter into ``u_backend.u_solver.product_a``, of which about
1.5 ns was the decode of the step into the multiplier's operand select.

Decision
--------

No unit needs another pipeline stage at 150 MHz once the reads are two-cycle
paths and synthesis works at the real clock. A2 therefore makes every SRAM
read a two-cycle path in the RTL (``eco/a2_front_end.patch``), decodes the
solver's product controls one step ahead (``eco/a2_back_end.patch``), and
keeps the rest of A1. The throughput budget then needs 16 cycles for the
slower recipe fetch and one for the bank read (specification, A2 speed
grade).

The reports of the three steps were read from the build folders of this
trial and are not kept; the counts above are typed from them.

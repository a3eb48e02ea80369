r15: setup margin of the routed repair
======================================

The whole sign-off of the layout of commit 93a2382 (r14), run ``a0`` with
``--record``, gave ``SIGNOFF PASS`` with 29 checks, but its setup slack at
the slow corner was 0.051 ns, under the 0.085 ns of the previous sign-off
that the respin's margin keeps. The flow's final report had read 0.159 ns on
the same layout. Hold at the fast corner was 0.106 ns::

   PASS  slack        39 of 39 items passed, 506 s
   setup/func/slow_1p08V_125C: 0.05112 ns (at least 0), u_demod.g_lane[2].u_lane.window1[11]$_DFFE_PP_/Q to u_demod.g_lane[2].u_lane.window_high2[23]$_DFFE_PP_/D
   hold/shift/fast_1p32V_m40C: 0.10551 ns (at least 0), axi_bready to u_axi.b_valid$_DFFE_PP0P_/D
   SIGNOFF PASS alp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Cause
-----

Only one path lay under 0.1 ns; the next was at 0.126 ns. On it, an
``sg13g2_o21ai_1`` (``_136836_``) drove a net whose pins lie 316 um apart
(0.107 pF, slew 1.61 ns, 1.30 ns of delay), and an ``sg13g2_xnor2_1`` behind
it drove another 331 um net (1.32 ns). Two things hid it from the routed
repair:

* The repair read the extracted SPEF at nominal capacitance at both corners.
  Sign-off scales the kit's nominal rules by 1.12 at the slow corner and
  0.88 at the fast one. Read with the same scaling, the flow's view of the
  same path was -0.226 ns, 0.28 ns below sign-off's: the router's extraction
  reads more capacitance than sign-off's on these nets.
* With the path in view, ``repair_timing`` still changed nothing on it: every
  step was taken back as costing more area than it gained, also with
  ``set_opt_config -area_per_period 20``.

Fix
---

The routed repair and the final report now read the SPEF with sign-off's
scaling at each corner (``read_corner_spef`` in ``flow/lib/common.tcl``),
and before the repair the stage puts an ``sg13g2_buf_4`` right after the
driver of each net on the 300 worst paths within the setup margin whose
driver has drive 1 and whose pins spread over more than 100 um
(``flow/lib/eco.tcl``, commit d15ad38). On this layout that was 18 nets. With
the scaling alone, the repair started at -0.326 ns and ended at -0.226 ns on
the same path; with the wire buffers as well it ended at 0.165 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (93a2382)
     - After (d15ad38)
   * - Flow setup, slow (ns), as read by the flow
     - 0.159 (nominal)
     - 0.165 (scaled)
   * - Flow hold, fast (ns)
     - 0.111
     - 0.110
   * - Cells added by the routed repair
     - 919
     - 1,012 (18 wire buffers)
   * - Nets routed again
     - 191
     - 311
   * - Sign-off setup, slow / hold, fast (ns)
     - 0.051 / 0.106
     - see r16 (release run ``rel1``)

The clock tree, placement and routing stages are unchanged, so the clock
report is that of r14.

r03: placement at 6 lanes
=========================

With clock gating inferred, synthesis gave 85,298 cells at 4 lanes, 92,367 at
5 and 99,563 at 6. The 6-lane netlist placed at 112,244 cells, the nearest to
the 112,000 of the requirements, on a core of 2,414.40 x 1,931.58 um sized for
63% (69% after scan flops and repair buffers). Setup missed by 0.319 ns, inside
the 5% of the period (0.39 ns) allowed at placement, in one lane's first phase
multiply::

   -0.319  u_demod.g_lane[3].u_lane.pos1[1]/Q -> u_demod.g_lane[3].u_lane.phase_sum2[15]/D
   -0.088  u_demod.g_lane[3].u_lane.sample1[3]/Q -> u_demod.g_lane[3].u_lane.weighted2[15]/D

The start register drives both 16 x 16 partial products of its lane with a
1.01 ns clock-to-output at its load, which repair after the clock tree buffers.
Hold misses of up to 0.516 ns are against ideal clocks and are repaired after
the tree.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
   * - Metal2
     - 13.2%
   * - Metal3
     - 16.8%
   * - Metal4
     - 16.6%
   * - Metal5
     - 14.5%
   * - TopMetal1
     - 15.8%

Global routing left no overflow. The tightest gcell, near the east column at
(1,987, 1,570) um, is at 108% of what detailed routing can fill, and 0.1% of
the die is above 100%. 16 chains were stitched by location, two of 730 flops on ``adc_clk`` and
fourteen of 739 or 740 on ``core_clk``, and 178 spare clusters were seeded.

Runs
====

Each row is a run of the flow that decided something. Slack is at the slow
corner in mode ``func`` with 5% derates and 0.24 ns of setup uncertainty,
from estimated parasitics at placement and extracted ones after routing.
Area is the placed standard-cell and macro area. The records beside this
file give the paths and the fix that followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - r01
     - 75561ea
     - synthesis, 8 lanes
     - -1.05 (ideal)
     - 
     - 
     - 
     - 
     - 132,272
     - 3,214,620
   * - r02
     - 75561ea
     - placement, 4 lanes
     - -0.532
     - -3.19
     - -0.464 (ideal clocks)
     - 0
     - 
     - 115,634
     - 2,896,602 (synthesis)
   * - r03
     - 53416f1
     - placement, 6 lanes
     - -0.319
     - -1.21
     - -0.516 (ideal clocks)
     - 0
     - 
     - 112,256
     - 3,224,218
   * - r04
     - 327afa8
     - routed (clock tree closed)
     - 0.187 (flow)
     - 
     - 0.118 (flow)
     - 0
     - 0
     - 119,186
     - 
   * - r05
     - 4a93eed
     - routed, port buffers, sign-off full1
     - 0.131 (sign-off)
     - 
     - 0.006 (sign-off)
     - 0
     - 0
     - 
     - 
   * - r06
     - 6340509
     - routed, sign-off full2
     - 0.201 (sign-off)
     - 0
     - 0.010 (sign-off)
     - 0
     - 0
     - 119,629
     - 1,815,600 (cells)
   * - r07a
     - 7527136
     - routed, reviewed revision, sign-off signoff-layout1
     - -0.033 (sign-off)
     - -0.03
     - 
     - 0
     - 0
     - 
     - 
   * - r07b
     - 27eb7f2
     - routed, lane product split, shared recipe read register
     - 0.003 (sign-off)
     - 
     - -0.011 (sign-off)
     - 0
     - 0
     - 121,294
     - 
   * - r07c
     - ddd07a4
     - routed and repaired, sign-off full4
     - 0.085 (sign-off)
     - 0
     - 0.059 (sign-off)
     - 0
     - 0
     - 121,399
     - 1,847,400 (cells)
   * - r08
     - 579581f
     - synthesis, FIFO and small registers gated
     - -1.33 (ideal)
     - -409.7 (ideal)
     - 
     - 
     - 
     - 100,893
     - 2,965,575
   * - r10
     - 8d7ee8c
     - B1 metal-only ECO on A0's final stage, 27 nets rerouted
     - 0.165 (flow)
     - 0
     - 0.097 (flow, fast)
     - 
     - 0
     - 121,399
     - unchanged
   * - r11
     - 0119f54
     - hand-off views of the ``full4`` layout
     - 0.084 (views, slow)
     - 
     - 0.059 (views, fast)
     - 
     - 
     - 121,399
     - 
   * - r13
     - 0c85c28
     - bench only: reset across a recipe read; three mutant survivors stay
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r14a
     - 534c28c
     - routed, gated RTL; clock skew 0.605 ns at slow
     - 0.228 (flow)
     - 
     - 0.114 (flow, fast)
     - 0
     - 0
     - 119,870
     - 
   * - r14b
     - 93a2382
     - routed, gates moved up and parts halved; sign-off ``a0`` PASS at 0.051 ns
     - 0.051 (sign-off)
     - 0
     - 0.106 (sign-off, fast)
     - 0
     - 0
     - 
     - 1,846,300 (cells)
   * - r15
     - d15ad38
     - routed repair on scaled capacitance with wire buffers; sign-off ``a0`` PASS
     - 0.161 (sign-off)
     - 0
     - 0.105 (sign-off, fast)
     - 0
     - 0
     - 119,972
     - 1,847,614 (cells)
   * - r16
     - 14f1205, 09e7371
     - B1 synthesized like A0; sign-off ``b1`` PASS; release run ``rel2``
     - 0.161 (sign-off, B1)
     - 0
     - 0.105 (sign-off, B1, fast)
     - 0
     - 0 (A0 with the kit's extra rules)
     - 119,972
     - 1,847,614 (cells)
   * - r17
     - 3a47cbf (A0 layout)
     - power of A0 by class and unit, run ``a0-power``: 72.575 mW
     - 
     - 
     - 
     - 
     - 
     - 119,972
     - 
   * - r18
     - d694760, 3c59848
     - A1 attempts; sign-off ``a1`` OPEN on power (61.727 mW against 58.0)
     - 0.098 (sign-off, A1)
     - 0
     - 0.112 (sign-off, A1, fast)
     - 0
     - 0
     - 120,213
     - 1,840,600 (cells)
   * - r19
     - b3d7e5d
     - A1 attempt 5, SRAM clusters gated; sign-off ``a1-rec`` PASS, 57.120 mW
     - 0.258 (sign-off, A1)
     - 0
     - 0.104 (sign-off, A1, fast)
     - 0
     - 0
     - 
     - 1,827,110 (cells)
   * - r20
     - 73e4709, 3d826f3, b195cf7
     - release run ``rel11``: SIGNOFF PASS on alp, alp_b1 and alp_a1 with ``--release``; CI with A1; A1's ports equal to A0's in 12 bench runs
     - 0.258 (sign-off, A1)
     - 0
     - 0.104 (sign-off, A1, fast)
     - 0
     - 0
     - 
     - 1,827,100 (cells, A1)
   * - r21
     - 5d37463
     - B2 respin of A1: ECO with 1 + 12 spares, 32 nets rerouted; sign-off ``b2-rec`` PASS with ``--record``, 57.123 mW
     - 0.258 (sign-off, B2)
     - 0
     - 0.104 (sign-off, B2, fast)
     - 0
     - 0
     - 118,252 (placed, B2)
     - 1,827,108 (cells, B2)
   * - r22
     - 3962572
     - release run ``rel12``: SIGNOFF PASS on alp, alp_b1, alp_a1 and alp_b2 with ``--release``; hand-off of all four
     - 0.161 (sign-off, A0)
     - 0
     - 0.104 (sign-off, A1 and B2, fast)
     - 0
     - 0
     - 
     - 
   * - r23
     - 340fa37
     - A2 trial: A1 placed with A2's clocks, 969 failing endpoints; synthesized at 6.666 ns, 838; with two-cycle reads, 12
     - -0.795 (placement)
     - 
     - 
     - 
     - 
     - 
     - 
   * - r24
     - 512b89e
     - A2 layouts 1 to 5 and sign-off ``a2-rec``: SIGNOFF OPEN, open only on the locked bench's events run at 6.666 ns; 62.754 mW
     - 0.308 (sign-off, A2)
     - 0
     - 0.102 (sign-off, A2, fast)
     - 0
     - 0
     - 116,513 (placed, A2)
     - 1,868,200 (cells, A2)
   * - r25
     - 6fc79f4
     - bench fixed for the clock phases and its drive timing; twelve runs pass on A2 at 6.60 to 7.0 ns, A1 at 6.666 and 7.843 ns, A0 at 7.843 ns; ``a2-func``: A2's bench, coverage, mutants and gatesim pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r26
     - fd552e1
     - release run ``rel13``: SIGNOFF PASS on A0, B1, A1, B2 and A2
     - 0.308 (sign-off, A2)
     - 0
     - 0.102 (sign-off, A2, fast)
     - 0
     - 0
     - 116,513 (placed, A2)
     - 1,868,200 (cells, A2)
   * - r27
     - be64803
     - sign-off of A0, B1, A1, B2 and A2 against the requirements' throughput goal of 1,522 cycles: SIGNOFF OPEN on ``goals`` alone (1,663, A2 1,680), every other check passed
     - 0.161 (sign-off, A0)
     - 0
     - 0.105 (sign-off, A0, fast)
     - 0
     - 0
     - 115,261 (placed, A0)
     - 1,847,610 (cells, A0)
   * - r28
     - 41bc263
     - sign-off with the bench that catches the AXI slave's capture faults: A0 and A1 SIGNOFF OPEN on ``goals`` alone (1,663); A2 SIGNOFF FAIL on ``gatesim`` time-outs under an overloaded machine; B1 and B2 unfinished; ``make bench-faults`` 3 of 3 caught
     - 0.161 (sign-off, A0)
     - 0
     - 0.105 (sign-off, A0, fast)
     - 0
     - 0
     - 115,261 (placed, A0)
     - 1,847,614 (cells, A0)
   * - releases
     - 09e7371, 73e4709, 3962572, fd552e1
     - release history: releases 1.0 (``rel2``), 1.1 (``rel11``), 1.2 (``rel12``) and 1.3 (``rel13``), the CI runs and the closed work; figures in r16, r20, r22 and r26
     - 
     - 
     - 
     - 
     - 
     - 
     - 

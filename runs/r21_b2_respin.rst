r21: B2 respin of A1
====================

B2 takes B1's two changes, the half-to-even unwrap rounding and the sticky
``STATUS.overrun`` flag, as a metal-only respin of A1's final layout of
release 1.1 (DEF SHA-256 ``bf68c6c6...``). Its sources are A1's with B1's
patches applied after A1's, all without fuzz, and B1's change script runs
on A1's routed database with A1's layout settings (``make b2``,
doc/specification.rst, B2 respin). B1's patches did not need a change to fit
A1.

The change script
-----------------

The first ``make b2`` stopped before the change script, in the search for
the nets that B1 reuses::

   b1 logic: write_access: 0 nets equal, 0 complementary
   b1 logic:   no net carries write_access
   b1 logic: read_access: 0 nets equal, 0 complementary
   b1 logic:   no net carries read_access

A1's synthesis folded ``axi_clk_en`` into later gates of the register
block's decode, so no net carries ``acc_req & axi_clk_en`` with or without
the direction. A second try formed each access from ``acc_req & acc_write``
or its read partner and the enable. It found the write request, but all nine
nets of the read request in either polarity already had eight loads, the
fanout limit. The script now forms both accesses from the request
``acc_req``, the direction ``acc_write`` and the enable: one NAND2 of
``acc_req`` and ``axi_clk_en``, then one NOR2 for each direction. Where a
net carries the access, as in A0, the script takes it as before, so B1 on A0
rebuilt to the released DEF (``b5597ddb...``).

The flag's spare flop must keep its clock in every cycle, so the script now
passes over a spare flop whose clock does not reach ``core_clk`` through
buffers alone. On A1 every one of the 394 spare flops does (review finding
B2-5), and the nearest one to the read data register, ``spare_066_flop1``
on ``clknet_leaf_59_clk_tap_0_3_out``, took the flag. It stays in its scan
chain behind ``u_regs.acc_rdata[24]``.

.. list-table::
   :header-rows: 1

   * - Figure (``make b2`` at 5d37463)
     - B1 on A0
     - B2 on A1
   * - Spares, rounding
     - 1
     - 1 (``spare_043_mux2_1``, 37.3 um from its pins)
   * - Spares, overrun
     - 10
     - 12 (clusters 066, 067, 068 and 085)
   * - Farthest spare from the pins it joins
     - 
     - 124.8 um (``spare_085_o21ai_1``, the hold term)
   * - Nets rerouted
     - 29
     - 32
   * - Router markers, antenna violations, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - Clock nets changed
     - 0 of 4,265
     - 0 of 4,221
   * - Layers below Metal1 that differ
     - 0 of 209
     - 0 of 209

The distances are from each spare to the centre of the drivers of its
inputs, as the change list ``build/alp_b2/eco/changes.txt`` gives them. In
the order of the list they are 37.3 um for the rounding gate and 40.0 (the
flop, from the read data register), 84.0, 53.3, 34.1, 61.6, 26.5, 44.0,
124.8, 41.6, 74.4, 34.1 and 64.8 um for the overrun change.
``make b2`` took 4 min, and its routed proof 76 s (28 s for the step
against the RTL, 48 s for the layout step, with A1's 224 gate copies
folded and the flag flop renamed to the synthesized register).

Sign-off ``b2-rec``
-------------------

``signoff run signoff/alp_b2.toml --record`` at 5d37463 took 45 min and
gave::

   PASS  frozen       6 of 6 items passed, 1309 s
   PASS  power        4 of 4 items passed, 1503 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 189 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS alp_b2: 31 passed; not applicable: rebuilt, levels, record

The whole report is in runs/signoff_b2_excerpt.txt. A1's figures come from
its run ``a1-rec`` (runs/r19_a1_sram_gates.rst), and the clock figures of
both from the project's clock report on the final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - A1
     - B2
   * - Setup slack, func, slow (ns)
     - at least 0.085
     - 0.258
     - 0.258
   * - Hold slack, fast (ns)
     - at least 0.059
     - 0.104
     - 0.104
   * - Power on the workload (mW)
     - at most 58.0
     - 57.120
     - 57.123
   * - ``core_clk`` insertion, slow / typ / fast (ns)
     - at most 3.0
     - 2.406 / 1.534 / 1.030
     - 2.406 / 1.534 / 1.030
   * - ``core_clk`` skew, slow / typ / fast (ns)
     - at most 0.6
     - 0.597 / 0.385 / 0.252
     - 0.597 / 0.385 / 0.252
   * - SRAM local skew, slow / typ / fast (ns)
     - at most 0.1
     - 0.100 / 0.067 / 0.048
     - 0.100 / 0.067 / 0.048
   * - Spare reach (um), spare flops on leaves and in chains
     - at most 100
     - 99.9, 394
     - 99.9, 394 (the flag's among them)
   * - Wire length (um)
     - 
     - 5,309,358
     - 5,311,980

The clock report of B2 equals A1's in every line at every corner, down to
the latest and earliest sink and the worst register of each SRAM, because
the change script keeps every clock net as routed and only the 32 touched
signal nets get new wires. In sign-off's own figures the rerouted nets move
the mean ``core_clk`` arrival by 0.1 ps and the mean ``axi_clk`` arrival by
0.6 ps at the slow corner (2.1484 to 2.1490 ns), through coupling to the
new wires; sign-off's clock skew stays 0.3764 ns. A1's skew at the slow
corner therefore still stands 3 ps under its limit in B2, and its SRAM local
skew at it.

The rounding gate spends the reserve as B1's does: B2 is timed at the full
period on the ``round_up`` and ``tie_now`` nets (``ROUNDING_RESERVE = 0``).
The router's timer gave the path through ``tie_now`` 1.622 ns of slack on A1
without the reserve and 1.120 ns through the spare multiplexer on B2, so the
gate takes 0.50 ns of the 1.0 ns (``make b2-review-rounding``, slow corner,
without sign-off's derate).

Function
--------

Sign-off's ``bench`` and ``gatesim`` ran B1's bench on B2's RTL and on its
synthesized and routed netlists (16 of 16 and 24 of 24 items), and ``equiv``
proved the routed netlist against B2's synthesis (6 of 6). ``make b2-checks``
passed: the scan shift simulation through all 16 chains of the routed
netlist, the four-state checks on the RTL and the routed netlist, and the
register bench on B2's register block, with its bench patched for the flag
(``eco/b1_regs_bench.patch``)::

   sim: regs four_state pass, regs: 154777 checks, 0 errors (...), 238 STATUS reads, overrun read after 103 sets, 98 clears, 30 sets on a W1C, 87 writes kept it
   sim: regs random_start pass, regs: 154742 checks, 0 errors (...), 266 STATUS reads, overrun read after 100 sets, 96 clears, 36 sets on a W1C, 74 writes kept it
   sim: regs verilator pass, regs: 154707 checks, 0 errors (...), 227 STATUS reads, overrun read after 98 sets, 104 clears, 36 sets on a W1C, 75 writes kept it

The patched register bench failed on four broken copies of the block (the
clear winning over a set, the clear ignoring ``wstrb[1]``, the flag raising
``irq_request``, the flag without reset) and on a bench copy with
``ev_overrun`` held low, whose flag counters stayed at zero. ``make
b2-faults`` caught 3 of 3 broken layouts (a moved cell in the GDS and in the
DEF, and the overrun change against a limit of 5).

The design review of B2 (doc/design_review.rst, B2 respin) ran a bench of
its own, ``tb/alp_overrun_slot_tb.sv``, with a scan starting in each slot of
a bank's last beat and a W1C on both ``axi_clk_en`` phases::

   review: 6 lanes, the bank leaves READING 2 cycles after its last read on B1 and on B2
   review: 4 lanes, the bank leaves READING 2 cycles after its last read on B1 and on B2
   review: 8 lanes, the bank leaves READING 2 cycles after its last read on B1 and on B2
   review: 0 failures

Port comparison
---------------

``make b2-ports`` played B1's twelve bench runs once on B1's RTL and once on
B2's, with the bench's seeds, and compared every output port change by
change. All twelve were equal in value and time, so A1's bank fetch, which
reads the SRAMs only in the first slot of each beat, moves no output of B2
against B1::

   ports: +test=events: PASS 12 output ports, 14766 changes and 150 rising edges of res_valid equal up to 3914106014 ps
   ports: +test=stall: PASS 12 output ports, 14877 changes and 275 rising edges of res_valid equal up to 6059738086 ps
   ports: B2 against B1: 12 of 12 runs equal at every output port in 500 s

``make b2-ports-fault`` showed the comparison refusing B2 with its fetch in
slot 1 (9 of 12 ports differ, the first ``res_data`` at 136,097,322 ps), B2
with the flag never set (10 of 12 differ, the first ``axi_rdata``, where a
STATUS read gives 0x005 for B1's 0x105), a flipped ``res_data`` bit, a
renamed ``res_valid`` and a cut dump::

   ports fault: PASS, all 5 broken inputs refused and unbroken B2 equal

The comparison covers the bench's inputs only, and not the shift mode.

Extra-rule DRC
--------------

The kit's extra DRC rules ran once on B2's GDS (124,960,506 bytes, streamed
by ``rel12``, whose DEF is ``c4d5c0ec...``), outside CI and ``make signoff``,
as on A0's and B1's in runs/r16 and A1's in runs/r19:
``signoff run signoff/alp_drc_extra.toml --only drc -D layout=DIR`` on a copy
of the layout (``DIR`` holding B2's synthesized netlist, the DEF and the
GDS), run ``b2-drc-extra`` at commit 3d135eb, 3,741 s::

   PASS  drc          3 of 3 items passed, 3741 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

862 KLayout rules, 0 markers, 0 shapes of the database missing from the
GDS and 0 cells differing. As in every run, the SRAMs are black boxes and
density was not checked.

Unchecked
---------

- B2 is out of CI, as B1 is.
- The review benches (``make b2-review-*``) run outside ``make signoff``.
- B1's bench sweeps a W1C only across overruns on ``axi_clk`` edges. The
  review bench and the patched register bench cover the cycles between
  them.

r25: the bench's clock phases and the events sweep
==================================================

A2 was left SIGNOFF OPEN by ``a2-rec`` (runs/r24_a2_closure.rst) on the
bench's ``events`` run, for two faults found in the bench: its W1C sweep
depended on the period ratio of ``adc_clk`` to ``core_clk``, and at 6.60 ns
A2 failed the run on the bench's AXI bookkeeping. This record shows the
cause of the second, the bench change for both (commits e8ddb04, c9c455a
and 6fc79f4, only tb/alp_tb.sv), and the runs that cover it. The bench
runs here were built with Verilator from the RTL copies of ``make a1-src``
and ``make a2-src`` and run as ``make bench`` runs them (each run from a
random start seeded by its number).

1. The 6.60 ns failure
----------------------

A copy of the bench of b34890c with a port monitor and two ``$display``
lines in ``axi_write`` (runs/r25_trace.patch; apply it to that bench and run
``+test=events +verilator+rand+reset+2 +verilator+seed+4 +period_ns=6.60``)
gave, at attempt 15 of the sweep, on A2's RTL (times in ns; the monitor
prints on every port change and every ``core_clk`` edge)::

   trace 108058.500: ports awvalid 0 awready 1 wvalid 0 wready 1 bvalid 0 bready 0 | core_clk 1 axi_clk 0 edge_is_axi 0
   trace 108065.100: bench samples aw_hit 1 w_hit 1 b_hit 0 (last core edge 108058.500)
   trace 108065.100: ports awvalid 1 awready 1 wvalid 1 wready 1 bvalid 0 bready 1 | core_clk 1 axi_clk 1 edge_is_axi 1
   trace 108065.100: ports awvalid 1 awready 0 wvalid 1 wready 0 bvalid 0 bready 1 | core_clk 1 axi_clk 1 edge_is_axi 1
   trace 108071.700: ports awvalid 1 awready 0 wvalid 1 wready 0 bvalid 0 bready 1 | core_clk 1 axi_clk 0 edge_is_axi 0
   trace 108072.700: bench tick after core edge 108071.700, edge_is_axi 0: counts aw_hit 1 w_hit 1 b_hit 0
   ...
   trace 108104.700: ports awvalid 1 awready 0 wvalid 1 wready 0 bvalid 1 bready 1 | core_clk 1 axi_clk 1 edge_is_axi 1
   trace 108105.700: bench tick after core edge 108104.700, edge_is_axi 1: counts aw_hit 0 w_hit 0 b_hit 0
   ...
   trace 108118.900: bench tick after core edge 108117.900, edge_is_axi 1: counts aw_hit 0 w_hit 0 b_hit 1
   ERROR events: write response before address and data were taken

Diagnosis: a fault of the bench. The sweep starts its W1C 1 ns after the
beat it waits for, that is 2 ns after an ``adc_clk`` edge. At 6.60 ns the
``adc_clk`` edges at 23.1 + 40 m ns and the ``core_clk`` edges at
3.3 + 6.6 k ns bring that start onto a core edge every 1,320 ns; here the
beat's edge was 108,063.1 ns and the W1C started at 108,065.1 ns, in the
time step of an ``axi_clk`` edge. The bench set ``awvalid`` and ``wvalid``
and sampled the readies (still 1) before the edge was evaluated; the block
then took the address and the data at that same edge (both readies fall at
108,065.100), which is a handshake at its ports. The bench's ``tick()``
waited for the next edge, 108,071.7 ns, which is not an ``axi_clk`` edge,
so it dropped both hits and held the valids. The response came three
``axi_clk`` edges after the handshake (108,104.7 ns), as the interface
specifies, and the bench found it with neither handshake counted. The block
answered after its handshakes; it is not a fault of A2.

The same trace on A1's RTL (``t_a1``) started the writes of attempts 0, 15,
30 and 45 (the ones that start off the core grid) at 3.0, 5.4, 1.2 and
3.6 ns after a core edge: none on an edge, so A1 passed. A2's scan takes
longer (two-cycle reads), which moves the attempts against the 1,320 ns
pattern; the earlier record's "only the front-end patch shows it" follows
from that.

Fix (e8ddb04, "timing of the bench's drives and samples"): a transaction
(``axi_write``, ``axi_read``, ``same_cycle_write_read``,
``axi_write_resettable``) that would start within 0.25 ns of a ``core_clk``
edge starts 1 ns after that edge, as after ``tick()``. The bench then never
drives or samples the AXI ports in an edge's time step. With this commit
alone, A2's RTL passed 12 of 12 runs at 6.60 ns (same cycle 4 in the sweep)
and still failed ``events`` at 6.666 ns (same cycle 0), so the two faults
are separate.

2. The sweep at any period
--------------------------

Clock generation (c9c455a): ``adc_clk`` keeps its 40 ns grid from 3.1 ns,
computed from the grid rather than by chained delays. A rising edge that
would fall in the time step of a ``core_clk`` rising edge comes 0.1 ns
after it and the grid stays, so no bench or RTL process depends on the
order of two clock edges in one time step (at 6.60 ns the first such edge
is at 23.1 ns). At 6.666 and 7.843 ns no edge is moved, by arithmetic: in
picoseconds the rising edges of the two grids differ by an odd number at
6.666 ns, and by 2 modulo 4 or an odd number at 7.843 ns, whichever way the
simulator rounds the half period of 3.9215 ns. A run
may ask for the phase of the next rising edge against the last ``axi_clk``
edge (``adc_phase_target``); the generator then lengthens one low phase,
by less than one ``axi_clk`` period, as a clock from another source drifts.

Sweeps (6fc79f4): before each of its 60 attempts the ``events`` sweep asks
for the phase ``2 T frac(0.618034 n)`` (T the ``core_clk`` period, n the
attempt), a golden-ratio sequence that spreads the attempts evenly over an
``axi_clk`` period at any core period, so the event meets both ``axi_clk``
phases. Its counts, checks, messages and the self-check that all three
timing cases occur are unchanged. The abort run's two sweeps
(``wait_window``) waited for the drift between the clocks to bring a beat
2 to 3 ns after a core edge of the asked ``axi_clk`` phase; at 7.0 ns
(``adc_clk`` 40/7 core periods) that never came for one of the phases and
the run hung until its watchdog (20 ms), on A0's, A1's and A2's RTL and
with the bench of b34890c too. It now asks for that phase (2.5 ns after the
core edge) and keeps its own check of the window.

The change is 79 added and 3 removed lines of tb/alp_tb.sv. No run is
shortened or relaxed, and no check, message or count was removed.

3. Runs
-------

``make bench-periods`` runs the twelve runs at each period below and prints
the sweep's counts (W1C after the set / in the set's cycle / before it /
undecided). All runs passed at each; the same figures came from the bench
builds of the working tree before the targets were written:

.. list-table::
   :header-rows: 1

   * - RTL
     - Period (ns)
     - Runs passed
     - Sweep: after / same / before / undecided
   * - A2
     - 6.60
     - 12 of 12
     - 11 / 5 / 41 / 3
   * - A2
     - 6.65
     - 12 of 12
     - 11 / 6 / 40 / 3
   * - A2
     - 6.666
     - 12 of 12
     - 11 / 5 / 40 / 4
   * - A2
     - 6.70
     - 12 of 12
     - 11 / 5 / 40 / 4
   * - A2
     - 7.0
     - 12 of 12
     - 13 / 5 / 38 / 4
   * - A1
     - 6.666
     - 12 of 12
     - 11 / 5 / 40 / 4
   * - A1
     - 7.843
     - 12 of 12
     - 19 / 3 / 34 / 4
   * - A0
     - 7.843
     - 12 of 12
     - 19 / 3 / 34 / 4

Before the change (bench of b34890c) the sweep at 6.666 ns gave 10 / 0 /
42 / 8 on A1's and A2's RTL. Outside the list, A2's RTL also passed 12 of
12 at 6.62, 6.68, 6.75, 6.8, 6.9, 7.02, 7.05, 7.1, 7.3, 7.5 and 7.843 ns,
and A0's at 7.0, 7.05 and 7.5 ns (same cycle 3 to 6 at each).

``make a2-sweep-fault`` deletes the line that asks for the phase from A2's
copy of the bench and runs ``events`` at 6.666 ns; the copy must fail the
sweep's self-check, and did::

   events: W1C after the set 10, in the set's cycle 0, before it 42, undecided 8
   ERROR events: the sweep missed a timing case
   BENCH FAIL events: 1 errors

Figures: ``FIGURE scan_cycles`` of the workload run stayed 1,663 on A0 and
A1 at 7.843 ns and 1,680 on A2 at 6.666 ns, as recorded.

4. Sign-off's function checks on A2 with the fixed bench
--------------------------------------------------------

Run ``a2-func``: ``signoff run signoff/alp_a2.toml --only
bench,gatesim,coverage,mutants`` at the sources of 6fc79f4, on A2's
netlists of ``a2-rec``'s layout (unchanged)::

   PASS  bench        16 of 16 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 1460 s
           note: survivor 92 (control): .../alp_a2/src/rtl/alp_recipe.sv:60: u_recipe.host_read is never reset
   PASS  gatesim      24 of 24 items passed, 2245 s
   figures: bench_scan_cycles=1680
   SIGNOFF PARTIAL alp_a2 (not signed off): 4 passed; not run: ...

Lines 100%, branches 99.9%, mutants 100% and control mutants 95% (19 of
20, the survivor being ``host_read`` without reset, as on A0). The same
checks on A0 (run ``a0-func``) passed bench, coverage and mutants; its
gatesim passed the twelve runs on the synthesized netlist and could not
judge the routed one, which the working tree did not hold (A0's final
layout is built in a release). The release run judges both.

5. The new checks on bad inputs
-------------------------------

- ``make bench-periods BENCH_PERIODS_A0= BENCH_PERIODS_A1=
  BENCH_PERIODS_A2=6.666 A2_SIM_DIR=build/alp_a2/sweep-fault`` runs the
  copy without the phase step as A2's bench and fails::

     periods: a2 at 6.666 ns FAIL: sim: A2 (front_end back_end): 11 passed, 0 listed misses, 1 failed; events: W1C after the set 10, in the set's cycle 0, before it 42, undecided 8
     periods: 1 of the revision and period pairs failed

- ``make a2-sweep-fault`` with the unbroken bench in place of the copy
  (its simulator copied into another ``A2_SWEEP_DIR``) fails with
  ``sweep-fault: the copy without the phase step was not caught``.
- The first working-tree run of ``make bench-periods`` read the sweep line
  from a stale log of an earlier probe (a name holding ``events``) and
  printed the same counts at two periods; the target now reads the events
  run's own log only (commit df9deb8). A clean build held no such
  log.

6. Port comparison with the fixed bench
---------------------------------------

``make a2-ports`` in the working tree at 11b10a5 (A2's RTL against A1's,
both under the fixed bench, at 6.666 ns)::

   ports: A2 (front_end back_end) against A1: 12 of 12 runs agree under the latency table; bench failing in 0, listed misses 0; 413 s

Seven runs are now compared whole (``workload``, ``special``, ``events``,
``recipe_busy``, ``axi_phase``, ``reset_domains``, ``abort``), against six
with the bench of b34890c. The other five stop where the bench's own
stimulus first differs between the two revisions, as before: ``malformed``
(99 changes of the outputs left after that point), ``reset_min`` (6,498),
``random`` (298), ``stall`` (592) and ``reset_crossing`` (1,130).

r24: A2 layout and sign-off at 150 MHz
======================================

A2 is A1's RTL with two-cycle reads of every SRAM (``eco/a2_front_end.patch``)
and the solver's product controls decoded one step ahead
(``eco/a2_back_end.patch``), laid out with A1's settings, outline, pins and
macro places (``flow/alp_a2``). No macro moved. Each layout below was built
with ``make a2`` in about six minutes and judged with sign-off's ``slack``
and ``electrical`` checks, which take about three minutes, and the clock
report.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup / hold (ns)
     - Sign-off setup / hold (ns)
     - What it showed
     - Fix that followed
   * - 1: both patches, A1's clock stage
     - 0.119 / 0.116
     - slack passed
     - ``electrical``: ``clk_pad_4`` drives 9 clock pins (limit 8). Two
       SRAM trims had moved their buffers onto one tap, which the tap's
       padding then took over
     - the trim offers a tap only while it has room
   * - 2: trim within the fanout limit
     - 0.113 / 0.115
     - 0.051 / 0.114
     - the worst setup path ran from ``scan_in[1]`` to the scan input of a
       FIFO word on ``adc_clk`` under the one-period crossing bound: 2.31 ns
       of mean clock arrival and 3.3 ns of port budget left 0.74 ns for the
       wire from the west edge to the intake. The clock report also found
       ``u_s6`` 3 ps later than one of its read registers against A1's rule
     - the crossing bound for ``scan_in`` becomes two core periods; the
       clock report takes A2's read window (specification, A2 speed grade)
   * - 3: recipe SRAM gated (review finding A2-1), ``scan_in`` false path
     - 0.210 / 0.113
     - 0.261 / 0.103
     - ``electrical``: ``clk_pad_6`` drives 9 pins. The tree builder hung
       57 loads on tap 1_2, which the tap split cut into nine groups of
       seven
     - a tap is split into at most eight groups
   * - 4: tap split within the limit
     - 0.215 / 0.114
     - 0.301 / 0.103 (whole sign-off)
     - ``constrained`` failed: a false path is no bound on a crossing, so
       the ``scan_in`` paths to ``adc_clk`` had none
     - a ``set_max_delay`` of two core periods in place of the false path
   * - 5: bound on the ``scan_in`` crossing
     - 0.215 / 0.116
     - 0.308 / 0.102 (whole sign-off ``a2-rec``)
     - every check of the layout, timing, power and proofs passed
     - none

Sign-off
--------

Run ``a2-rec`` (``signoff run signoff/alp_a2.toml --record`` on layout 5,
commit 512b89e; runs/signoff_a2_excerpt.txt)::

   PASS  slack        39 of 39 items passed, 242 s
   PASS  constrained  19 of 19 items passed, 602 s
   PASS  power        4 of 4 items passed, 1630 s
   PASS  lvs          13 of 13 items passed, 1765 s
   PASS  drc          3 of 3 items passed, 1863 s
   PASS  ir           2 of 2 items passed, 1976 s
   OPEN  gatesim      22 of 24 items passed, 2150 s
   SIGNOFF OPEN alp_a2 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - A1 (``a1-rec``)
     - A2 (``a2-rec``, ``make a2-checks``)
   * - Setup slack, func, slow
     - 0.258 ns
     - 0.308 ns, ``u_demod.g_lane[0].u_lane.weighted4[1]`` to ``product_i5[22]``
   * - Hold slack, fast
     - 0.104 ns
     - 0.104 ns in func (``spare_167_flop1`` to ``u_banks.pin_data[351]`` SCD),
       0.102 ns in shift (``axi_araddr[2]`` to ``u_axi.ar_addr[2]``)
   * - Power on the workload
     - 57.120 mW
     - 62.754 mW (goal 72.6)
   * - IR drop, VDD / VSS
     - 
     - 0.151% / 0.126%
   * - Insertion, slow / typ / fast
     - 2.406 / 1.534 / 1.030 ns
     - 2.271 / 1.447 / 0.975 ns
   * - Skew, slow / typ / fast
     - 0.597 / 0.385 / 0.252 ns
     - 0.484 / 0.311 / 0.209 ns
   * - SRAM local skew, slow / typ / fast
     - 0.100 / 0.067 / 0.048 ns
     - 0.108 / 0.074 / 0.052 ns, within A2's window of -5.6 to 2.0 ns
   * - Spare cells
     - 2.48%, 99.9 um
     - 2.44%, 94.5 um, 396 flops on leaves and in chains
   * - Cells as placed
     - 113,106
     - 116,513
   * - Back end, throughput
     - 103 and 1,663 cycles (13.0 us)
     - 104 and 1,680 cycles (11.2 us)

The proofs ``make a2-equivalence`` and ``make a2-equivalence-final`` passed
(exit 0), and so did ``make a2-checks`` (clock and spare reports, floorplan
and route checks, scan shift through all 16 chains, latency, four-state on
the RTL and the routed netlist, crossing and register benches). ``make
a2-ports`` found A2's ports equal to A1's under A2's latencies in all 12 runs
(17 cycles per scan result), ``make a2-ports-fault`` refused all five broken
inputs, and ``make a2-assert-breaks`` caught 8 of 8 breaks. ``make handoff
REV=a2`` built and checked the 15 views and the spare map of layout 5
(``check_handoff: pass, 15 views``; 198 spare clusters, none used).

The kit's extra DRC rules on layout 5's GDS (``signoff run
signoff/alp_drc_extra.toml --only drc -D layout=build/alp_a2``, outside
sign-off and CI) ran 862 rules with no marker in 3,183 s, with the SRAMs as
black boxes and density not checked.

The first whole sign-off (layout 4) passed every check of the layout and
the design apart from ``constrained``, with 62.732 mW on the workload against
the goal of 72.6 mW, and failed the bench's ``events`` run, which also stops
the coverage and mutant checks (below).

The locked bench at 6.666 ns
----------------------------

The bench's ``events`` run sweeps a W1C across an ``extra_beats`` event and
requires at least one clear in the event's own cycle. At 6.666 ns ``adc_clk``
is 6.0006 core periods, so over the sweep the event keeps one ``axi_clk``
phase, and a W1C, which acts only at ``axi_clk`` edges, never meets it::

   events: W1C after the set 10, in the set's cycle 0, before it 42, undecided 8
   ERROR events: the sweep missed a timing case

A1's RTL, unchanged, fails the run the same way at 6.666 ns, and passes it at
6.60, 6.65, 6.66, 6.67 and 6.70 ns and at 7.843 ns. The run stands in
signoff/pending with the gate-level runs and the coverage and mutant checks
that stop on it. ``make a2-cover`` runs coverage and mutants without that run
as a stand-in, and the register bench, which meets events with a W1C in their
own cycle on both ``axi_clk_en`` phases, passes on A2's register block.

A probe at other periods
------------------------

The ``events`` run was also played at periods near A2's. A2 passes it at
6.50, 6.55, 6.58, 6.62, 6.64, 6.66, 6.67, 6.68 and 6.70 ns and fails it at
6.666 ns as above. At 6.60 ns it fails otherwise, with ``ERROR events:
write response before address and data were taken``, in Verilator and in
the four-state simulator alike, while A1 passes there and A2 passes every
other run there. A copy with the back-end patch alone passes, so the
front-end patch shows it. The sweep's W1C of a zero offset starts 2 ns after
a beat's ``adc_clk`` edge, that is at 25.1 + 40 m ns, and core edges fall at
3.3 + 6.6 k ns. At 6.60 ns the two meet exactly every 33 beats (6.6 k =
21.8 + 40 m has integer solutions), and at 6.666 ns and 7.843 ns they never
do, so a race of the bench at coincident edges is suspected.

Two copies of the bench, kept outside the project, moved only the start of
``adc_clk`` (``#3.1`` in the clock generator), and the four-state simulator
played them on A2's RTL. With ``adc_clk`` starting at 3.2 ns, A2 passes the
run at 6.60 ns (``W1C after the set 12, in the set's cycle 3, before it 41,
undecided 4``), which fits the race. With ``adc_clk`` starting at 5.1 ns, A2
passes it at 6.666 ns (``after the set 12, in the set's cycle 4, before it
40, undecided 4``), while a start at 3.2 ns fails as the locked bench does.
The miss at 6.666 ns is therefore set by the bench's fixed phase between two
clocks that the specification gives as asynchronous, not by A2. It was not shown, and the
failure stays listed as a weakness (README, Open).

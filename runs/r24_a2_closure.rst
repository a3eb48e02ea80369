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
     - see below
     - 
     - 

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

r26: release 1.3
================

Release 1.3 adds A2, the 150 MHz speed grade of A1 (specification, A2 speed
grade; runs/r23_a2_trial.rst and runs/r24_a2_closure.rst), beside A0, B1,
A1 and B2 of release 1.2. A2 became signable once the bench's two faults
were fixed (runs/r25_bench_phase.rst).

Release run ``rel13``
---------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of fd552e1,
placed where ``signoff lock`` finds the locked files, with an empty build
folder. It started at 04:58 and ended at 09:53 (295 minutes, exit 0). In
turn it built and signed off A0, B1, A1 and B2 as in release 1.2, then
built A2 from its patched RTL to GDS, signed it off, and ran
``a2-checks``, ``a2-bench``, both of A2's proofs, ``a2-ports``,
``a2-assert-breaks``, ``a2-sweep-fault`` and ``bench-periods``. Its
verdicts::

   SIGNOFF PASS alp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS alp_b1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS alp_a1: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS alp_b2: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS alp_a2: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed on all five, and ``record`` passed on each (16 of 16 items, 17 on A2) against the rows
of runs/signoff.csv written by ``a0``, ``b1``, ``a1-rec``, ``b2-rec`` and
``a2-rec``. Every final DEF equals that of the run that recorded its
figures: A0 ``a93a1374...`` (release 1.0), B1 ``b5597ddb...``, A1
``bf68c6c6...``, B2 ``c4d5c0ec...`` (release 1.2) and A2 ``4d6d77ac...`` (``a2-rec``).

.. list-table::
   :header-rows: 1

   * - Figure (``rel13``)
     - A0
     - B1
     - A1
     - B2
     - A2
   * - Setup slack, func, slow (ns)
     - 0.161
     - 0.161
     - 0.258
     - 0.258
     - 0.308
   * - Hold slack, fast (ns)
     - 0.105
     - 0.105
     - 0.104
     - 0.104
     - 0.102 (shift), 0.104 (func)
   * - Power on the workload (mW)
     - 72.575
     - 72.576
     - 57.120
     - 57.123
     - 62.754
   * - Throughput (cycles)
     - 1,663
     - 1,663
     - 1,663
     - 1,663
     - 1,680
   * - Lines / branches covered (%)
     - 100 / 99.9
     - 100 / 99.9
     - 100 / 99.9
     - 100 / 99.9
     - 100 / 99.9
   * - Mutants / control mutants killed (%)
     - 93.3 / 95
     - 93.3 / 95
     - 100 / 95
     - 100 / 95
     - 100 / 95

A0 to B2 give the figures of ``rel12`` to the last digit shown. A2's
figures are those of ``a2-rec`` (runs/r24); its bench, coverage, mutant and
gate-level checks, open in ``a2-rec``, now pass.

Every project script that ``make signoff`` names passed: those of A0, B1,
A1 and B2 as in release 1.2 (runs/r22), and for A2 ``a2-checks``,
``a2-bench`` (12 of 12, no listed run), both proofs, the port comparison,
the read checks on broken copies, the sweep check on the copy without the
phase step, and the twelve runs at every period of runs/r25::

   equivalence-final: PASS, build/alp_a2/final/alp.v equals the RTL through build/alp_a2/synth/alp.v
   ports: A2 (front_end back_end) against A1: 12 of 12 runs agree under the latency table; bench failing in 0, listed misses 0; 363 s
   sim: 8 of 8 checks of A2 caught their break
   sweep-fault: the copy without the phase step fails the sweep's check, as it must
   periods: a0 at 7.843 ns: sim: 12 passed, 0 failed in 10.957471798 s; events: W1C after the set 19, in the set's cycle 3, before it 34, undecided 4
   periods: a1 at 6.666 ns: sim: A1 (bank_fetch sram_gates): 12 passed, 0 failed; events: W1C after the set 11, in the set's cycle 5, before it 40, undecided 4
   periods: a1 at 7.843 ns: sim: A1 (bank_fetch sram_gates): 12 passed, 0 failed; events: W1C after the set 19, in the set's cycle 3, before it 34, undecided 4
   periods: a2 at 6.60 ns: sim: A2 (front_end back_end): 12 passed, 0 listed misses, 0 failed; events: W1C after the set 11, in the set's cycle 5, before it 41, undecided 3
   periods: a2 at 6.65 ns: sim: A2 (front_end back_end): 12 passed, 0 listed misses, 0 failed; events: W1C after the set 11, in the set's cycle 6, before it 40, undecided 3
   periods: a2 at 6.666 ns: sim: A2 (front_end back_end): 12 passed, 0 listed misses, 0 failed; events: W1C after the set 11, in the set's cycle 5, before it 40, undecided 4
   periods: a2 at 6.70 ns: sim: A2 (front_end back_end): 12 passed, 0 listed misses, 0 failed; events: W1C after the set 11, in the set's cycle 5, before it 40, undecided 4
   periods: a2 at 7.0 ns: sim: A2 (front_end back_end): 12 passed, 0 listed misses, 0 failed; events: W1C after the set 13, in the set's cycle 5, before it 38, undecided 4
   periods: 0 of the revision and period pairs failed

As in the working tree, seven of the twelve port comparisons ran whole and
five stopped where the bench's own stimulus first differs between A1 and
A2.

The report lines of the five sign-offs are in runs/signoff_rel13_excerpt.txt.

Hand-off
--------

``make handoff`` ran in the same clone for ``REV=a0``, ``b1``, ``a1``,
``b2`` and ``a2``. Each ran beside the release run once its layout was
built and signed off. Each check of 15 views passed::

   a0: spares: 199 clusters, 0 cells used by listed changes; check_handoff: pass, 15 views
   b1: spares: 199 clusters, 11 cells used by listed changes; check_handoff: pass, 15 views
   a1: spares: 197 clusters, 0 cells used by listed changes; check_handoff: pass, 15 views
   b2: spares: 197 clusters, 13 cells used by listed changes; check_handoff: pass, 15 views
   a2: spares: 198 clusters, 0 cells used by listed changes; check_handoff: pass, 15 views

Continuous integration
----------------------

A clean clone of 11b10a5 passed ``.ci/run`` with an empty ``HOME`` in
2,210 s (36.8 min) beside the release run, which then held most cores
(load about 19 on 15 cores). It builds A0 and A2. Without another run,
the clean clone of 0e4e4ec took 23.4 min.

Unchecked
---------

- A2 was not run once more with ``--record``: the release run's sign-off of
  A2 is the same run with the release bars, and its ``record`` check passed
  against ``a2-rec``'s rows, whose layout it rebuilt to the same DEF.
- The run took 295 minutes against 203 for ``rel12``. Most of the rise is
  A2's sign-off (about 40 minutes) and its checks after it (about 55
  minutes, mostly the builds of bench simulators on one core each).
- The kit's extra DRC rules were not run in ``rel13``. They ran on each
  revision's GDS earlier (0 markers of 862 rules; runs/r16, r19, r21, r24),
  and every GDS here comes from the same DEF.
- The ``bench-periods`` target of fd552e1 took the sweep line from any log
  whose name holds ``events``. The clone's build folder held no other such
  log, so its output is right; the working tree's copy was fixed after
  (df9deb8).

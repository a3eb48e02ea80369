r22: release 1.2
================

Release 1.2 adds B2, the metal-only respin of A1 with B1's changes
(runs/r21_b2_respin.rst), beside A0, B1 and A1 of release 1.1. It is commit
3962572. The commits after it add records, the B2 port comparison
(``make b2-ports``), the review section of B2 and documents; none changes a
layout, a proof or a sign-off configuration.

Release run ``rel12``
---------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of 3962572,
placed where ``signoff lock`` finds the locked files, with an empty build
folder. It started at 16:15 and ended at 19:39 (203 minutes, exit 0). In
turn it built A0 from the RTL to GDS and signed it off with A0's scripts
and proofs, built B1 from A0's layout and signed it off with B1's checks,
built A1 from its patched RTL and signed it off with ``a1-checks``,
``a1-bench`` and both of A1's proofs, then built B2 from A1's layout with
its ECO, gate count, XOR and proofs, signed it off, and ran ``b2-checks``,
``b2-bench`` and ``b2-faults``. Its verdicts::

   SIGNOFF PASS alp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS alp_b1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS alp_a1: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS alp_b2: 32 passed; not applicable: rebuilt, levels

``lock`` passed on all four, and ``record`` passed 16 of 16 items on each
against the rows of runs/signoff.csv written by ``a0``, ``b1``, ``a1-rec``
and ``b2-rec``. A0's final DEF equals release 1.0's byte for byte
(``a93a1374...``), B1's equals release 1.1's (``b5597ddb...``), A1's equals
release 1.1's (``bf68c6c6...``), and B2's equals that of ``b2-rec``
(``c4d5c0ec...``).

.. list-table::
   :header-rows: 1

   * - Figure (``rel12``)
     - A0
     - B1
     - A1
     - B2
   * - Setup slack, func, slow (ns)
     - 0.161
     - 0.161
     - 0.258
     - 0.258
   * - Hold slack, fast (ns)
     - 0.105
     - 0.105
     - 0.104
     - 0.104
   * - Power on the workload (mW)
     - 72.575
     - 72.576
     - 57.120
     - 57.123
   * - Spares per change, rounding / overrun
     - 
     - 1 / 10
     - 
     - 1 / 12

Every project script that ``make signoff`` names passed: for A0 the clock,
spare and floorplan reports, the route check, the scan shift simulation,
the latency, four-state, crossing and register benches and both proofs; for
B1 the scan shift simulation, the four-state check of its netlist, its
spare and clock reports, gate count, XOR and bench (12 of 12); for A1
``a1-checks``, ``a1-bench`` (12 of 12) and both proofs; for B2 both proofs,
its gate count and XOR, ``b2-checks`` (clock and spare reports at every
corner, ``SCAN PASS``, ``XCHECK PASS`` on RTL and netlist, the register
bench with the flag in all three runs), ``b2-bench`` and ``b2-faults``::

   equivalence-final: PASS, build/alp_b2/final/alp.v equals the RTL through build/alp_b2/synth/alp.v
   sim: B1 (rounding overrun) on patched RTL: 12 passed, 0 failed in 17.109582901 s
   b1 faults: 3 of 3 caught

The report lines of the four sign-offs are in runs/signoff_rel12_excerpt.txt.

Hand-off
--------

``make handoff`` ran in the same clone for ``REV=a0``, ``b1``, ``a1`` and
``b2``, about 2 min each, and each check of 15 views passed. The spare maps
mark the spares that the respins use::

   a0: spares: 199 clusters, 0 cells used by listed changes; check_handoff: pass, 15 views
   b1: spares: 199 clusters, 11 cells used by listed changes; check_handoff: pass, 15 views
   a1: spares: 197 clusters, 0 cells used by listed changes; check_handoff: pass, 15 views
   b2: spares: 197 clusters, 13 cells used by listed changes; check_handoff: pass, 15 views

Continuous integration
----------------------

A clean clone of 3971646 passed ``.ci/run`` with an empty ``HOME`` in
1,558 s (26 min), beside the release run. CI builds A0 and A1; B1 and B2
stay out of it.

Unchecked
---------

- The kit's extra DRC rules were not run in ``rel12``; they ran later on
  the GDS it streamed for B2 (run ``b2-drc-extra``, 0 markers of 862
  rules, runs/r21_b2_respin.rst).
- ``make b2-ports`` (12 of 12 runs equal to B1's) and the review benches of
  B2 ran in the working tree at the sources of 3962572, not in ``rel12``.
- The run took 203 minutes against 133 for ``rel11``. Most of the rise is
  B2's sign-off (about 35 minutes) and the build of the bench simulators,
  which compile one large file each on one core.

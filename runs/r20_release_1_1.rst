r20: release 1.1
================

Release 1.1 adds revision A1 (runs/r18, runs/r19) beside A0 and B1 of
release 1.0. It is commit 73e4709. The commits after it add CI's A1 steps,
the port comparison of A1 with A0 (below) and records; none of them changes
a layout, a proof or a sign-off configuration.

Release run ``rel11``
---------------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of 73e4709,
placed where ``signoff lock`` finds the locked files, so that sign-off's
``lock`` check ran on all three configurations (in ``rel2`` of release 1.0
it was not applicable). It started at 09:36 and ended at 11:49 (133
minutes, exit 0). In turn it built A0 from the RTL to GDS, signed it off,
ran A0's project scripts and both of A0's proofs, built B1 from A0's layout
with its ECO, gate count, base-layer XOR and proofs, signed it off, ran B1's
scripts and bench, built A1 from its patched RTL to GDS, signed it off, and
ran ``a1-checks``, ``a1-bench``, ``a1-equivalence`` and
``a1-equivalence-final``. Its verdicts::

   SIGNOFF PASS alp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS alp_b1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS alp_a1: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` passed 16 of 16 items on each: every figure agreed with the rows
of runs/signoff.csv that the runs with ``--record`` wrote (``a0``, ``b1``,
``a1-rec``).

.. list-table::
   :header-rows: 1

   * - Figure (``rel11``)
     - A0
     - B1
     - A1
   * - Power on the workload (mW)
     - 72.575
     - 72.576
     - 57.120
   * - Setup slack, func, slow (ns)
     - 0.161
     - 0.161
     - 0.258
   * - Hold slack, fast (ns)
     - 0.105
     - 0.105
     - 0.104
   * - Cell area (mm2)
     - 1.8476
     - 1.8476
     - 1.8271
   * - Wire length (m)
     - 5.322
     - 5.324
     - 5.309
   * - Insertion, slow / typ / fast (ns)
     - 2.295 / 1.461 / 0.988
     - 2.298 / 1.461 / 0.988
     - 2.406 / 1.534 / 1.030
   * - Skew, slow / typ / fast (ns)
     - 0.465 / 0.297 / 0.198
     - 0.468 / 0.297 / 0.198
     - 0.597 / 0.385 / 0.252
   * - SRAM local skew, slow / typ / fast (ns)
     - 0.091 / 0.059 / 0.040
     - 0.092 / 0.060 / 0.041
     - 0.100 / 0.067 / 0.048
   * - Spare cells
     - 199 clusters, 2.49%, reach 94.3 um
     - 199 clusters, 2.48%, reach 94.3 um
     - 197 clusters, 2.48%, reach 99.9 um
   * - Scan
     - 16 chains, 731 to 768 flops
     - as A0
     - 16 chains, 731 to 766 flops

Power, slack, area and wire length are sign-off's ``figures`` lines, which
give five digits; the clock and spare figures come from the clock and spare
reports of the same run. The spare share is the spare report's, spare area
over spare and logic area (scripts/spare_report.tcl); the floorplan check
reads 2.67% on A0 and A1 by its own count of the other cells.

The layouts of the run are those signed off with ``--record``: A0's final
DEF has the SHA-256 ``a93a137478791402...`` of release 1.0 and its GDS
125,738,326 bytes; A1's DEF has ``bf68c6c621f986a4...``, that of run
``a1-rec`` (runs/r19), and its GDS 124,943,572 bytes. B1 rerouted 29 nets
with 1 gate for the rounding change and 10 for the overrun flag, no cell
added, removed, resized or moved, and 0 of 209 base layers differing from
A0, as in release 1.0.

Every project script passed: on A0 the clock, spare and floorplan reports,
the route check, the scan shift simulation, the latency bench, the
four-state check, the crossing and register benches, ``make equivalence``
and ``make equivalence-final``; on B1 the scan shift simulation, the
four-state check, the spare and clock reports, ``b1-gates``, ``b1-xor``,
``b1-bench`` (12 of 12 on the patched RTL) and both B1 proofs in ``make
b1``; on A1 ``a1-checks`` (the same reports and benches on A1, the
four-state check also on A1's routed netlist), ``a1-bench`` (12 of 12),
``a1-equivalence`` and ``a1-equivalence-final``.

Sign-off's ``rtl`` check passes on each with a note that it is not a full
proof: 1237 of 38491 compare points on A0, 1221 of 38494 on B1 and 1183 of
38502 on A1 rest on 20000 random cycles (``u_backend.channel_weight_coef``
and others). The project's proofs that decide them are ``make
equivalence-final``, ``make b1`` (its routed proof) and ``make
a1-equivalence-final``, which passed in this run.

The kit's extra DRC rules are not part of sign-off's release run (its note:
"the kit's extra rules were not run: this is a release of over 10,000
cells"); they ran on each GDS outside it, 0 markers of 862 rules each
(runs/r16, runs/r19).

Hand-off views
--------------

``make handoff`` ran in the same clone after the release run, for ``REV=a0``,
``REV=b1`` and ``REV=a1`` in turn, from 11:49 to 11:54 (about 95 s each).
Each wrote its 15 views (GDS, LEF, netlists, SPEF at three corners,
constraints of both modes, Liberty of both modes at three corners) and the
spare-cell map, and ``scripts/check_handoff.py`` passed on each
(``check_handoff: pass, 15 views``). Each timing view is written in an
OpenROAD session with that corner's libraries alone. The views' own timing,
worst setup and hold slack in func:

.. list-table::
   :header-rows: 1

   * - Revision
     - slow
     - typ
     - fast
   * - A0
     - 0.160 / 0.311 ns
     - 1.868 / 0.173 ns
     - 2.535 / 0.101 ns
   * - B1
     - 0.160 / 0.311 ns
     - 1.868 / 0.173 ns
     - 2.535 / 0.101 ns
   * - A1
     - 0.255 / 0.316 ns
     - 1.894 / 0.178 ns
     - 2.561 / 0.102 ns

They read from OpenROAD's extraction, as sign-off does, and lie within 5 ps
of sign-off's slack at slow and fast.

CI with A1
----------

With A0's CI taking about 10 minutes of its 180, ``make ci`` now builds A1
too (commit 3d826f3): after A0's steps, ``make a1`` (A1's sources,
synthesis and layout to GDS), ``a1-checks``, ``a1-bench`` and A1's two
proofs. ``.ci/run`` on a clean clone of 3d826f3 with an empty ``HOME``
passed in 29.6 minutes (exit 0), beside ``rel11``, and on a clean clone of
fb89669, alone, in 21.5 minutes. Their A0 and A1 DEFs were those above. B1 and the sign-off runs are not in CI.

A1 against A0
-------------

``make a1-equivalence-a0``, the prover on A1's synthesized netlist against
A0's RTL, ended undecided in runs/r18: it found no relation between the
registers, because the bank fetch and the SRAM gates give the bank read
registers, the SRAM enables and the read-slot tracking of A1 another
next-state function than A0's, and the prover pairs registers by their next
states. It did not list single compare points. No proof of A1 against A0
was obtained.

What stands for it is the bench, and now ``make a1-ports`` (commit
b195cf7): every run of the design description plays once on A0's RTL and
once on A1's, with the bench's seeds and power/alp_workload_dump.sv
dumping the block's ports, and scripts/compare_ports.py compares each of
the 12 output ports change by change, value and time. All 12 runs were equal
at every output port (run in the working tree at b195cf7, 23 minutes)::

   ports: +test=workload: PASS 12 output ports, 6415 changes and 18 rising edges of res_valid equal up to 464173622 ps
   ports: +test=random +seed=3: PASS 12 output ports, 8235 changes and 108 rising edges of res_valid equal up to 2592313574 ps
   ports: +test=stall: PASS 12 output ports, 14877 changes and 275 rising edges of res_valid equal up to 6059738086 ps
   ports: A1 against A0: 12 of 12 runs equal at every output port

So on these inputs A1's results, register reads and interrupts leave at the
same cycles as A0's; the latency bench's 103 cycles against A0's 101 count
from the last SRAM read, which A1 makes two cycles earlier. ``make
a1-ports-fault`` shows the comparison failing: on a copy of A1 that fetches
each beat in the second slot instead of the first, 9 of 12 ports differ
(first ``res_data`` at 136,097,322 ps); on A0's dump with one bit of the last
``res_data`` change flipped, 1 port differs; a dump without ``res_valid`` and
one cut off in its definitions are refused (exit 2). The comparison covers
the bench's inputs only, and the shift mode not at all.

``a1-ports`` is not in CI or in ``make signoff``; it ran after ``rel11``.

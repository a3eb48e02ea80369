Releases
========

A release is one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone.
It rebuilds every revision to GDS, signs each off against the figures that
the sign-off runs with ``--record`` wrote to runs/signoff.csv, and runs the
project's scripts and proofs. A release run cannot write those figures, so
the runs with ``--record`` come first (runs/r16). The release runs
themselves are recorded in runs/r16 (release 1.0), runs/r20 (release
1.1), runs/r22 (release 1.2) and runs/r26 (release 1.3).

Release 1.0
-----------

Release 1.0 is commit 09e7371. It holds A0 and B1, the metal-only respin
of A0 on spare cells with half-to-even rounding and the sticky scan-overrun
flag (runs/r10). A0's layout is that of the routed repair of commit d15ad38
(runs/r15), the one drawn in the README. Later commits build the same DEF
(SHA-256 ``a93a1374...``). The records r14 to r16 lead to this release.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Kind
     - Record
   * - ``a0``
     - 3a47cbf
     - A0 with ``--record``
     - runs/r16
   * - ``b1``
     - 14f1205
     - B1 with ``--record``
     - runs/r16
   * - ``rel2``
     - 09e7371
     - release, clean clone, SIGNOFF PASS on alp and alp_b1
     - runs/r16

runs/r16 tells how it went: the first release run ``rel1``, cut off with its
machine before B1's sign-off, the failed ``equiv`` of B1's first run with
``--record`` and its fix in synthesis, the kit's extra DRC rules on A0 and
B1, and ``rel2`` with the hand-off views.

Release 1.1
-----------

Release 1.1 is commit 73e4709. It adds A1, an all-layer revision of A0 at
lower power, beside A0 and B1 of release 1.0 (doc/specification.rst, A1
revision). In A1 the bank unit reads each beat from the SRAMs once instead
of once per slot of lanes, the clock tree below the taps is built of
smaller leaves, and the bank SRAMs and the result queue's SRAM run with
their read registers behind clock gates of their own. A1 keeps A0's
outline, pins, macro places, port budgets and constraints. The records r17
to r20 lead to this release.

A1 took five attempts. Attempts 1 to 4 are in runs/r18, and attempt 4 was
signed off with ``--record`` in run ``a1``, which stayed OPEN on power at
61.727 mW against the goal of 58.0 mW. Attempt 5 put the SRAM read clusters
behind clock gates and passed in run ``a1-rec`` at 57.120 mW (runs/r19). A release run on a clean clone of bb12c8a gave
SIGNOFF PASS on A0 and B1 with ``--release`` and was stopped in B1's bench
runs, before A1's build, for want of time (runs/r19).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Kind
     - Record
   * - ``a1``
     - 3c59848
     - A1 attempt 4 with ``--record``, OPEN on power
     - runs/r18
   * - ``a1-rec``
     - b3d7e5d
     - A1 attempt 5 with ``--record``
     - runs/r19
   * - ``rel11``
     - 73e4709
     - release, clean clone, SIGNOFF PASS on alp, alp_b1 and alp_a1
     - runs/r20

runs/r20 gives ``rel11`` in full: the steps, the figures of each revision,
the DEFs equal to those of the runs with ``--record``, the hand-off views
built in the same clone, and the comparison of A1's output ports with A0's
(``make a1-ports``), which stands for the proof of A1 against A0 that the
prover left undecided (runs/r18).

Release 1.2
-----------

Release 1.2 is commit 3962572. It adds B2, the metal-only respin of A1
with B1's two changes (runs/r21_b2_respin.rst), beside A0, B1 and A1 of
release 1.1. Its release run ``rel12`` signed off all four configurations
and built every revision's hand-off views in the same clone
(runs/r22_release_1_2.rst).

Release 1.3
-----------

Release 1.3 is commit fd552e1. It adds A2, the 150 MHz speed grade of A1
with two-cycle SRAM reads (doc/specification.rst, A2 speed grade), beside
the four configurations of release 1.2. A2 was laid out and recorded in run
``a2-rec`` (runs/r24), which stayed open on the bench's ``events`` run. The
bench's clock phases and its drive timing were then fixed (runs/r25), and
the release run ``rel13`` signed off all five configurations and built
every revision's hand-off views in the same clone
(runs/r26_release_1_3.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Kind
     - Record
   * - ``a2-rec``
     - 512b89e
     - A2 with ``--record``, OPEN on the bench's ``events`` run
     - runs/r24
   * - ``a2-func``
     - sources of 6fc79f4
     - A2's bench, coverage, mutants and gatesim with ``--only``
     - runs/r25
   * - ``rel13``
     - fd552e1
     - release, clean clone, SIGNOFF PASS on alp, alp_b1, alp_a1, alp_b2 and alp_a2
     - runs/r26

Continuous integration
----------------------

``.ci/run`` calls the test command, ``make ci``. It builds A0 to GDS with
its checks and both proofs, then a second revision synthesized, laid out to
GDS and checked with its bench runs and both proofs: A1 from commit 3d826f3,
A2 from commit c485782 (``a2-checks``, the twelve runs of ``a2-bench``,
``a2-equivalence``, ``a2-equivalence-final``). Until 7a612bf the
``events`` run of ``a2-bench`` was listed in signoff/pending and reported
as a listed miss; since then all twelve must pass. The other revisions and the
sign-off runs stay out of it. Each run below was on a clean clone with an empty ``HOME``
and passed, except the project's own CI run of 3d135eb.

.. list-table::
   :header-rows: 1

   * - Commit
     - Revisions built
     - Time
     - Beside it
     - Record
   * - 2acf157
     - A0
     - 26 min 49 s
     - the first B1 run with ``--record`` and A0's extra-rule DRC
     - runs/r16
   * - bb67bca
     - A0
     - 10.2 min
     - an A1 DRC run
     - README of commit 37144fe
   * - 3d826f3
     - A0, A1
     - 29.6 min
     - ``rel11``
     - runs/r20
   * - fb89669
     - A0, A1
     - 21.5 min
     - no other run
     - runs/r20
   * - 3971646
     - A0, A1
     - 26.0 min
     - ``rel12``
     - runs/r22
   * - 3d135eb (the project's CI)
     - A0, A1
     - failed after 325 s
     - no other run
     - this table
   * - 3d135eb
     - A0, A1
     - 25.7 min
     - B2's extra-rule DRC
     - this table
   * - aa816d1
     - A0, A1
     - 23.1 min
     - no other run
     - this table
   * - 0e4e4ec
     - A0, A2
     - 23.4 min
     - A2's extra-rule DRC
     - this table
   * - 11b10a5
     - A0, A2
     - 36.8 min
     - ``rel13`` and ``make a2-ports``
     - runs/r26
   * - be64803
     - A0, A2
     - 48.4 min
     - ``r27``
     - runs/r27
   * - f7393e0
     - A0, A2
     - 76.9 min
     - ``r28``
     - runs/r28

The project's CI run of 3d135eb failed in ``make early-place``: OpenROAD
could not close ``final.odb`` and sign-off could not write its report, both
with ``No space left on device``. The disk it built on was full: the build
folders of earlier release and CI runs, kept under ``/var/cache`` beside the
working build, took 112 GB, and the disk showed 691 MB free afterwards. They
were removed (67 GB free then), and a clean clone of the same commit passed
``.ci/run`` with an empty ``HOME`` in 25.7 min, its build folder at most
8.4 million KiB (8.6 GB) by ``du`` once a minute. Since then ``.ci/run``
prints the free room on the build's disk at its start and end.

In the run at bb67bca the layout streamed a GDS of 125,738,326 bytes, the
size of release 1.0's, and A0's final DEF of that commit equals release
1.0's. In the runs at 3d826f3 and fb89669 A0's final DEF was release 1.0's
(SHA-256 ``a93a1374...``) and A1's that of run ``a1-rec``
(``bf68c6c6...``). In the run at 0e4e4ec A0's final DEF was again release
1.0's, and A2's that of run ``a2-rec`` (``4d6d77ac...``).

Closed work
-----------

Release 1.1 and the commits after it close the following work.

- Specification, interface, design review (DR1 to DR26) and the reference
  model.
- Full RTL of every unit, the self-checking testbench (twelve runs, ports
  only), the register bench, the crossing bench, the latency bench, the
  four-state check, the scan shift simulation through every chain, and the
  internal assertions under a reset qualification (runs/r09).
- Synthesis with clock gating throughout, including the FIFO storage, the
  queue pointers, the bank states and selects (runs/r08), constraints by
  mode, floorplan, power grid, placement with scan and spare cells, the
  clock tree, routing, a timing repair stage on the routed layout, fill and
  GDS.
- The lane count. ``NUM_LANES`` stays 6. A fifth lane reads a bank in 2,048
  cycles, as 4 lanes do, so its cells would serve no function, and 4 lanes
  would place at about 97,700 cells, 12.8% under 112,000, where 6 lanes
  place 2.9% over it (doc/specification.rst, Size).
- Equivalence of the synthesized and of the routed netlist with the RTL, in
  CI (runs/r12), and coverage and mutants in CI.
- Whole sign-off of A0 and of B1 with ``--record`` (``a0``, ``b1``) and with
  ``--release`` from one ``make signoff`` on a clean clone (``rel2``), all
  SIGNOFF PASS (runs/r16).
- Release 1.1, one ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
  of 73e4709 (``rel11``), SIGNOFF PASS on alp, alp_b1 and alp_a1, with
  every project script and proof of the three revisions passing (runs/r20).
- The kit's extra DRC rules on A0's, B1's and A1's GDS, 862 rules and 0
  markers each (runs/r16, runs/r19).
- The B1 respin. Half-to-even rounding and the sticky scan-overrun flag are
  each a patch in eco/ and an ECO step of its own, on spare cells only
  (runs/r10).
- Hand-off views of A0, B1 and A1 and the spare-cell maps (``make handoff``,
  ``REV=b1``, ``REV=a1``), each passing its check of 15 views in the clone
  of ``rel11``, and the integration notes (doc/integration.rst).
- A1, the power revision. It passed sign-off with ``--record`` at 57.120 mW
  against its goal of 58.0 mW (runs/r19), with its checks, bench and the
  proof of its synthesized netlist, and it is built through routing, with
  its checks, bench and proofs, in CI.

What is still open is listed in the README.

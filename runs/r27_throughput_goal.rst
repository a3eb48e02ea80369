r27: the throughput goal from the requirements' bank read
=========================================================

The requirements (Size parameter) read a bank in 512 x 16 / lanes cycles,
1,024 at 8 lanes and 1,365.3 at the 6 lanes of the design. The goal of the
workload run's ``bench_scan_cycles`` is 16 cycles of intake, that read,
rounded up to 1,366, and the 140 cycles allowed from the last bank read to
the result: 16 + 1,366 + 140 = 1,522 cycles at 6 lanes, for every revision.

Until commit be64803 the limits held 1,692 = 16 + 512 x ``ceil(16 / 6)`` +
140, the design's own schedule, in which each beat is read in three slots
and lanes 4 and 5 are idle in the third, and the pending row for the miss
had been dropped. Sign-off then passed a goal that the requirements do not
give. The locked limits files (signoff/alp.limits.toml and
signoff/alp_a2.limits.toml) now hold ``max = 1522``, taken in as they are.
The block is not changed: the miss is listed in signoff/pending for each
of the five configurations (1,663 cycles, A2 1,680) and stated in the
README, the specification (Back-end cycle budget, Size, A2 speed grade) and
design review row DR26.

Run ``r27``
-----------

``r27`` ran the steps of ``make signoff`` (without ``--release``) on clean
clones of be64803, each with an empty build folder, to finish within the
session:

- clone ``r27``: ``make signoff`` from 17:26. It built A0 and B1 to GDS,
  signed both off and ran all their project checks and proofs, and was
  stopped at 20:02 when it reached ``make a1``.
- clone ``r27a1``, from 19:26: the recipe lines of ``make signoff`` for A1
  and B2, from ``make a1`` to ``make b2-checks b2-bench b2-faults``.
- clone ``r27a2``, from 19:26: the lines for A2, from ``make a2`` to
  ``make bench-periods``.
- clone ``r27p``, from 21:50: ``make a2-sweep-fault`` and
  ``make bench-periods`` alone, so that the last step would end in time.

Two or three whole sign-offs ran at once, with a load of up to 31 on 15
cores. The verdicts::

   SIGNOFF OPEN alp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN alp_b1 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels
   SIGNOFF OPEN alp_a1 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN alp_b2 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels
   SIGNOFF OPEN alp_a2 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Each configuration passed every check but ``goals``. There
``bench_scan_cycles`` failed and is open under its pending row, for
example on A0::

   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_scan_cycles: 1663 (at most 1522) [open: a bank is read in 512 x ceil(16 / 6) = 1,536 cycles, not the 1,366 of 512 x 16 / lanes; 1,663 cycles against 1,522]

``record`` passed on each: 16 of 16 items, 17 on A2. Every final DEF
equals that of its recorded run: A0 ``a93a1374...``, B1 ``b5597ddb...``, A1
``bf68c6c6...``, B2 ``c4d5c0ec...`` and A2 ``4d6d77ac...``. So every
figure in runs/signoff.csv stands, and no row was renewed.

Project checks
~~~~~~~~~~~~~~

These passed:

- A0 and B1: every check and proof of ``make signoff``.
- A1: ``a1-checks``, ``a1-bench`` (12 passed) and both proofs.
- A2: ``a2-checks``, ``a2-bench`` (12 passed), both proofs, ``a2-ports``
  (12 of 12 agree), ``a2-assert-breaks`` (each broken copy fails its
  check, the unbroken copy passes) and ``a2-sweep-fault`` (the copy
  without the phase step fails, as it must).
- B2: ``b2-checks`` (0 cells added, removed, resized or moved; rounding 1
  and overrun 12 spare cells), ``b2-bench`` (12 passed) and ``b2-faults``
  (3 of 3 injected faults caught), with the proofs of its synthesized and
  routed netlists.
- ``make a2-sweep-fault`` and ``make bench-periods`` in ``r27p``. Every
  pair of revision and period passed 12 of 12 runs, with the sweep counts of
  runs/r25 (after / same cycle / before / undecided):

  - A0 at 7.843 ns: 19/3/34/4.
  - A1 at 6.666 ns: 11/5/40/4; at 7.843 ns: 19/3/34/4.
  - A2 at 6.60 ns: 11/5/41/3; 6.65 ns: 11/6/40/3; 6.666 ns: 11/5/40/4;
    6.70 ns: 11/5/40/4; 7.0 ns: 13/5/38/4.

``r27a2`` was stopped in its own ``make bench-periods`` once ``r27p`` had
passed it, after it had passed A0 at 7.843 ns (19/3/34/4).

A ``--release`` run was not made. Its bars allow nothing open, so it would
fail on ``goals`` in every configuration. The check lines of all five
sign-offs are in runs/signoff_r27_excerpt.txt, written by
scripts/signoff_excerpt.py from the three clones' logs.

A clean clone of be64803 passed ``.ci/run`` with an empty ``HOME`` in
48.4 min, beside ``r27``. CI's sign-off step runs ``lock``, ``design``,
``bench``, ``coverage`` and ``mutants``, not ``goals``.

What meeting the goal would take
--------------------------------

This was reasoned from the RTL and not built or run. Each lane holds its
channels' frequency registers and I/Q accumulators, and lane ``l`` owns
channels ``l``, ``l + 6`` and ``l + 12``, so lanes 0 to 3 need three slots
a beat whatever the order of the reads. Reading three beats (48
channel-beats) in 8 cycles of 6 lanes needs the channels 12 to 15 shared
between lanes: each lane then keeps partial sums of one or two of them (20
sets of channel registers in place of 16), the lane feed holds two beats at
once, and the partial sums are added when the lanes are copied into the I/Q
buffer. That changes the demodulation controller, the lanes and the lane
feed of every revision, A1's bank fetch and A2's front-end patch, and it
needs new layouts of A0, A1 and A2 with B1 and B2 redone on them, against
A1's power margin of 0.88 mW (57.120 against 58.0 mW).

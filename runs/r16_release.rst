r16: release 1.0
================

Release 1.0 signs off both revisions of the layout whose routed repair is
that of commit d15ad38 (r15). Every later commit changes documents, make
targets or B1's synthesis settings, and the A0 layout that they build is the
same: its DEF has the SHA-256 ``a93a137478791402...`` and its GDS 125,738,326
bytes in each build listed here. The GDS of ``rel2`` and that of the working
build differ only in the library's and the 338 structures' header records
(BGNLIB, BGNSTR), which hold the time of writing; every other record is
equal.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Commit
     - Verdict
   * - ``a0``
     - ``signoff run signoff/alp.toml --record`` on the A0 layout built in
       the working tree (60 min 51 s, at a load of about 20)
     - 3a47cbf
     - ``SIGNOFF PASS alp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - ``rel1``
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
     - 3a47cbf, then a68b3c2
     - A0 part: ``SIGNOFF PASS alp: 29 passed; not applicable: lock,
       frozen, rebuilt, levels, faults``, the A0 scripts and both proofs
       passed; cut off with its machine before B1's sign-off
   * - ``b1``
     - ``signoff run signoff/alp_b1.toml --record`` on the B1 layout of
       ``make b1`` on the A0 layout
     - 14f1205
     - ``SIGNOFF PASS alp_b1: 31 passed; not applicable: rebuilt, levels, record``
   * - ``rel2``
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone
     - 09e7371
     - ``SIGNOFF PASS alp: 29 passed; not applicable: lock, frozen, rebuilt,
       levels, faults`` and ``SIGNOFF PASS alp_b1: 31 passed; not applicable:
       lock, rebuilt, levels``; every script passed (146 min, exit 0)

A release run compares its figures with ``runs/signoff.csv`` and cannot
write them (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so the runs with ``--record`` come
first. ``a0`` wrote A0's rows (commit a68b3c2) and ``b1`` wrote B1's.

The machine of ``a0`` and ``rel1`` was shut down while ``rel1`` waited for
B1's figures, and its build folder was lost with it; the excerpt of ``a0``
(runs/signoff_excerpt.txt) and its rows in runs/signoff.csv had been
committed. An earlier sign-off run of B1 with ``--record`` there was killed
by the kernel for want of memory after 9 minutes, while a release run and the
extra-rule DRC ran beside it, and a second one ended with that machine; its
verdict was never read, and its rows in runs/signoff.csv are replaced by those
of ``b1``.

On the new machine the A0 layout was built again with ``make synth place cts
route eco finish`` at commit 2acf157 (4 min 33 s): setup slack 0.165 ns at
slow and hold slack 0.110 ns at fast in the flow's report, 0 router markers,
the same DEF and GDS as in ``rel1``.

B1's sign-off and the equivalence check
---------------------------------------

The first run of B1 with ``--record`` on the new machine (commit 2acf157) was
stopped after its ``equiv`` check had failed::

   ERROR equiv        5 of 6 items passed, 1566 s
           error registers: 6 of 11789 registers' next states are undecided:
           u_backend.channel_weight_coef[21], u_backend.channel_weight_coef[22],
           u_backend.channel_weight_coef[23], u_backend.channel_weight_coef[24],
           u_backend.channel_weight_coef[25] and 1 more

``equiv`` proves the routed netlist against ``files.synth``, B1's synthesized
netlist. The routed B1 netlist is A0's logic with 11 spare cells wired in, and
the two cells that the ECO rewired (``round_up_held/D`` and ``acc_rdata[8]/D``)
lie outside the cone of ``channel_weight_coef``, the signed product of
``u_backend`` that feeds the solver. B1's synthesis, a fresh build of the
patched RTL, had built that product otherwise than A0's (100,558 cells
against 100,893), and the check's search did not relate the two within its
budget. The prover had proved the same pair (``make b1-equivalence-final``,
step ``layout``, 74 s; tools/README.rst, Equivalence).

The cause was fixed in synthesis (commits f0507f1 and 14f1205): A0's build
writes its operator choices and B1's build reads them, so that operators
which the patch leaves alone are built as in A0 (tools/README.rst,
Synthesis). A0's netlist stayed the same byte for byte. B1's synthesized
netlist now has 100,530 cells, the layout step of ``make
b1-equivalence-final`` took 21 s, and ``signoff run signoff/alp_b1.toml
--only equiv`` passed 6 of 6 in 82 s. The first attempt
set the choices only on the first make call of B1's synthesis, and
``b1-equivalence`` built it again without them; the second commit gives every
call the same settings. The ECO itself maps fixed changes onto spare cells
(flow/b1/) and did not run again: B1's layout is that of the run before, with
1 gate for the rounding change, 10 for the overrun flag, 29 nets rerouted,
no cell added, removed, resized or moved, and 0 of 209 layers below Metal1
differing from A0.

The second run of B1 with ``--record`` (``b1``, commit 14f1205, working tree
with uncommitted documents only) passed every check in 66 minutes beside the
two extra-rule DRC runs: ``equiv`` 6 of 6, ``frozen`` 6 of 6 (ports, pins,
outline, placement, clock tree and base layers: 0 changes each), the goals
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at
0, the faults ``b1_moved_cell`` and ``b1_base_layers`` caught, setup slack
0.161 ns (func, slow) and hold slack 0.105 ns (fast), coverage 100% of lines
and 99.9% of branches, mutants 28 of 30 and 19 of 20, IR drop 0.093% on VDD
and 0.080% on VSS at 72.58 mW. Its figures are in runs/signoff.csv (commit
09e7371) and its lines in runs/signoff_b1_excerpt.txt. B1's timing equals
A0's: neither change lies on a worst path.

Extra-rule DRC
--------------

The kit's extra DRC rules ran once on each revision's GDS, outside CI, side
by side and beside the B1 sign-off run, with
``signoff run signoff/alp_drc_extra.toml --only drc -D layout=DIR`` on a copy
of the layout (``DIR`` holding the synthesized netlist, the DEF and the GDS),
which is the block's configuration with ``[decks] extra_rules = true``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Result
     - Time
   * - A0 (GDS of 125,738,326 bytes)
     - ``PASS drc 3 of 3 items passed``: 862 KLayout rules, 0 markers in
       every deck (front, back, wells, extra0 to extra5); 0 shapes of the
       database missing from the GDS, 0 cells differing
     - 7,719 s
   * - B1 (GDS of the working build's ``make b1``, whose DEF equals that
       of ``rel2``)
     - ``PASS drc 3 of 3 items passed``: 862 KLayout rules, 0 markers in
       every deck; 0 shapes missing, 0 cells differing
     - 6,725 s

As in every sign-off run, the check treats the four SRAMs as the kit's
black boxes and does not check density (notes of the check).

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 2acf157 with an empty ``HOME`` passed
in 26 min 49 s, while the first B1 run and the A0 extra-rule DRC ran beside it
(a load of about 20). Its layout streamed a GDS of 125,738,326 bytes, the size
of the working build's, and both proofs of ``make equivalence`` and ``make
equivalence-final`` passed. The later commits change B1's synthesis
settings, which CI does not build, and documents.

Release run ``rel2``
--------------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of 09e7371 in
/var/cache/release ran 146 min 26 s and exited 0. It rebuilt A0 (same DEF)
and B1 (same DEF as ``b1``), and both release sign-offs compared their
figures with runs/signoff.csv. ``lock`` is not applicable in a clone outside
the project's folder. The A0 scripts passed (clock report at each corner:
insertion 2.295 / 1.461 / 0.988 ns, skew 0.465 / 0.297 / 0.198 ns, SRAM
local skew 0.091 / 0.059 / 0.040 ns; spare report; floorplan and route
checks; scan shift; latency; four-state; crossing; register bench; both
proofs), then ``make b1`` (1 and 10 gates, 29 nets rerouted, XOR 0 of 209
layers, both B1 proofs) and the B1 scripts (scan shift and four-state on
B1's netlist, spare report, clock report at each corner with slow insertion
2.298 ns, skew 0.468 ns and SRAM local skew 0.092 ns, gate count, XOR, B1 bench 12 of 12).

``make handoff`` and ``make handoff REV=b1`` were run in the working tree on
the same A0 and B1 layouts (DEF equal byte for byte), not in the clone: both
passed ``check_handoff`` with 15 views each (GDS, LEF, netlists with and
without supply pins, SPEF at three corners, SDC for func and shift, Liberty
for func and shift at slow, typical and fast, each corner in a session of its
own) and wrote the spare maps.

r18: A1 power attempts
======================

A1 must draw at most 58.0 mW on the workload run, 20% under A0's 72.6 mW
(runs/r17). Each idea was judged on the layout stage it changes with the
workload's own activity before anything was routed for sign-off. The
estimate is ``tools/power_profile.tcl``: the router's power profile plays
the port activity of the bench run ``test=workload`` (written by
``power/alp_workload_dump.sv``, 59,176 core cycles, 18 scans) through the
netlist of the stage, with extracted wires after routing and estimated ones
before. On A0's routed layout it reads 66.7 mW where sign-off reads 72.6 mW.
The clock tree, gates and SRAMs agree within 2%, while the registers read
about a third lower than in sign-off, so the estimate ranks layouts but
understates the registers.

.. list-table:: Estimates (mW) by the router's groups
   :header-rows: 1

   * - Layout
     - Stage
     - Registers
     - Logic
     - Clock tree and gates
     - SRAMs
     - Total
   * - A0
     - routed
     - 13.3
     - 15.1
     - 29.7
     - 8.6
     - 66.7
   * - Attempt 1: leaves of size 4, clusters up to 80 um, gates of 8 within 80 um
     - clock tree, A0's placement
     - 13.4
     - 14.8
     - 26.8
     - 8.6
     - 63.6
   * - Attempt 2: bank fetch with attempt 1's tree
     - routed
     - 13.0
     - 15.1
     - 29.1
     - 2.9
     - 60.2
   * - Attempt 3: attempt 2 with unit gates above the back end and the demodulator
     - clock tree
     - 
     - 
     - 
     - 
     - not judged (insertion)
   * - Attempt 4: bank fetch, leaf slew aim 160 ps, gates of 8 within 80 um
     - routed
     - 13.0
     - 15.2
     - 22.6
     - 2.9
     - 53.7
   * - A1: bank fetch, leaf slew aim 160 ps, gates of 6 within 60 um
     - routed
     - 13.0
     - 15.2
     - 24.5
     - 2.9
     - 55.7

Attempt 1
---------

A0's tree below the taps ends in 930 leaf buffers, 674 of them of size 8 or
16, and 2,876 gate copies hang on them. Attempt 1 asked the tree builder for
size-4 leaf buffers and wider clusters, and let a gate copy take eight
registers within 80 um. On A0's placement the builder still used size 8 for
a third of the leaves and built more of them (1,064), and the estimate fell
by only 2.9 mW.

Attempt 2
---------

The demodulation controller reads every bank address three times, once for
each slot of lanes, and all four SRAMs of a bank answer each read. A1 fetches
each beat once (``eco/a1_bank_fetch.patch``) and holds it in the bank
registers for the later slots. The SRAMs fell from 8.6 to 2.9 mW, and every
bench run passed on the patched RTL. With attempt 1's tree the routed total
was 60.2 mW. Its whole sign-off (run ``a1-att2``, stopped after 46 minutes)
passed every check that had finished but ``clocks``: a gate copy over eight
``u_axi`` registers gave 151.9 ps of slew at the typical corner, against 150.

Attempt 3
---------

Most clock power goes to gates and registers of units that idle most of the
time, the back end (about 2% busy) and the demodulator's buffers (about 2%).
Attempt 3 put one gate above each of them in the RTL (the patches of commit
d694760, since removed), and the clock stage copied each unit gate into the
tiles of its loads with a tree of its own below. The free-running tree then
had 787 sinks in place of 3,133, but the tree builder balanced the units'
trees against the rest of the clock, and the tree stage ended as follows at
the slow corner.

.. list-table::
   :header-rows: 1

   * - Variant
     - Ungated registers end (ns)
     - Gated registers end (ns)
   * - Unit gates as leaf loads, split like any gate, size-4 leaves
     - 3.274
     - 3.401
   * - Unit gates per tile on the taps, size-4 leaves
     - 3.244
     - 4.034
   * - Unit gates per tile on the taps, leaves as the builder chooses
     - 3.231
     - 3.982
   * - Unit gates as leaf loads, leaves as the builder chooses
     - 3.262
     - 3.545

The insertion limit is 3.0 ns. The trunk and the H-tree already take about
2.0 ns at the slow corner to reach the taps, which leaves about 0.8 ns for a
unit gate, the unit's tree, the fine gate and its register. The attempt was
stopped at the tree stage and not routed. The bench found one fault on its
RTL (design review A1-5), which is fixed in that commit.

Attempt 4 and A1
----------------

The tree builder reported (LPN-0154) that it aimed the leaves at 83.6 ps of
slew at the slow corner. Sign-off limits clock pins to 150 ps at the typical
corner, where A0 reached 114 ps. With an aim of 160 ps at the slow corner
the builder used fewer and smaller leaves, and the clock fell to 22.6 mW with
gate copies of eight within 80 um (attempt 4). That layout kept the ``u_axi``
slew of attempt 2, 157 ps at the typical corner by the same timer, so A1
keeps gate copies of at most six within 60 um. Its clock pins reach 126 ps at
the typical corner, and the estimate is 55.7 mW. An aim of 200 ps gave 56.1
mW at the tree stage against 53.6 mW for 160 ps, so the aim was left there.

Sign-off of A1
--------------

Run ``a1`` was ``signoff run signoff/alp_a1.toml --record`` on the A1 layout
of commit 3c59848 (``make a1``, DEF equal to that of the last row above). It
ended::

   SIGNOFF OPEN alp_a1 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the goal ``power_mw``: 61.727 mW against 58.0, which
stands in signoff/pending. Against A0's 72.575 mW that is 15% less. The
estimate read 55.7 mW for the same layout, so it understated A1 by 10%
against 8% for A0, mostly in the registers. The other figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (run ``a0``)
     - A1 (run ``a1``)
   * - Setup slack, func, slow (ns)
     - 0.161
     - 0.098
   * - Hold slack, fast (ns)
     - 0.105
     - 0.112
   * - ``core_clk`` insertion, slow / typical / fast (ns)
     - 2.295 / 1.461 / 0.988
     - 2.708 / 1.726 / 1.161
   * - ``core_clk`` skew, slow / typical / fast (ns)
     - 0.465 / 0.297 / 0.198
     - 0.458 / 0.300 / 0.203
   * - SRAM local skew, slow / typical / fast (ns)
     - 0.091 / 0.059 / 0.040
     - 0.085 / 0.055 / 0.038
   * - Cells at synthesis / routed
     - 100,893 / 119,972
     - 100,592 / 120,213
   * - Bench ``scan_cycles``
     - 1,663
     - 1,663

The clock figures come from ``make a1-checks``, which also passed the
spare report (2.49%, 94.5 um, 398 spare flops on leaves and in chains), the
power sources, the floorplan and route checks, the scan shift simulation of
16 chains, the latency bench (103 cycles, two more than A0 because the last
SRAM read now falls in the first slot of the last beat), the four-state
check on the RTL and on the routed netlist, the crossing check and the
register bench. ``make a1-bench`` passed all twelve runs on A1's RTL,
``make a1-equivalence`` and ``make a1-equivalence-final`` proved A1's
synthesized and routed netlists equal to A1's RTL.

``make a1-equivalence-a0``, A1's synthesized netlist against A0's RTL, ended
undecided (exit 2) after 1,800 s: the search found no relation between the
registers, because the bank registers and the SRAM enables of A1 follow
another next-state function than A0's. A1's equality with A0 therefore rests
on the bench: every run of A0's design description passed on A1's RTL, and
sign-off's ``bench`` and ``gatesim`` checks passed on A1's netlists.

Not done: the release run of 1.1 (``make signoff SIGNOFF_FLAGS=--release`` on
a clean clone), which cannot pass while A1's power goal is open, A1's
hand-off views (``make handoff REV=a1``), and the kit's extra DRC rules on
A1's GDS. The new check ``read_write_apart`` was not seen to fail on a broken
copy.

Attempt 5, which gates the SRAM read clusters and meets the goal, and A1's
sign-off after it are in runs/r19.

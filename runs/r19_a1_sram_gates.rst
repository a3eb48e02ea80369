r19: A1 attempt 5, clock gates on the SRAM read clusters
======================================================

After attempt 4 (runs/r18), A1 drew 61.727 mW in sign-off (run ``a1``)
against its goal of 58.0 mW. Sign-off's instance table of that layout
(``signoff run signoff/alp_a1.toml --only power``, split by ``make
power-report``) showed where the free-running clock still went. The 1,053
registers on ungated ``core_clk`` drew 5.16 mW, and 704 of them were the
read registers of the 12 SRAMs (``u_banks.pin_data``, ``u_banks.pin_pos``,
``u_recipe.pin_data``, ``u_queue.res_data``). They sat on their SRAMs' local
trees (the ``clk_sram_*`` buffers, 2.28 mW), which toggle every cycle,
because A0 keeps them off inferred gates so that each is clocked 0 to 0.1 ns
after its SRAM. With the bank fetch of attempt 2 the bank registers load
once per beat, so their clock was idle about three cycles in four.

Change
------

``eco/a1_sram_gates.patch`` puts each bank SRAM and its read registers
behind a gate of their own (``alp_clock_gate``), open in the cycles of the
SRAM's reads and writes and in the cycle after a read, and does the same for
the result queue's SRAM and its output register. The bank read registers
lost their load enable: every edge of their gate takes the SRAM output, and
the multiplexer loads only in the cycle after a ``pin_load`` cycle. The
recipe SRAM stays as in A0 (below).

``eco/a1_sram_tree.patch`` is applied to a copy of the clock stage and of
the repair stage (``eco/a1.mk``; A0's scripts stay as they are). The clock
stage builds each gated SRAM's tree as A0 does, root and parents
free-running, but with a copy of the SRAM's gate in place of each leaf buffer,
over at most three read registers within 40 um. The SRAM keeps the gate
itself, and the trim picks where the gate hangs (the parents' feed, or
behind a buffer from there or from the tap) and the size of a buffer between
the gate and the SRAM pin, so that the SRAM leads its registers. The repair
stage trims those buffers again on the routed wires, at nominal
capacitance as the clock report reads them, and moves a copy that still
leaves before its SRAM onto another parent of the same tree.

Iterations
----------

Every layout below was built with ``make a1`` into its own folder, judged
with ``make a1-clock-report`` and ``make power-estimate``, and the two
marked with a sign-off figure also with sign-off's ``power`` check alone.

.. list-table::
   :header-rows: 1

   * - Layout
     - Estimate (mW)
     - Sign-off power (mW)
     - What it showed
   * - A1 of run ``a1``
     - 55.7
     - 61.727
     - the starting point
   * - one gate per SRAM in place of the root buffer
     - 53.3
     -
     - the gate's clock pin became the earliest sink, 0.9 ns before the
       latest register, and 760 gates got pads
   * - gate copies as leaves, groups of four
     - 52.6
     - 57.848
     - power met, but registers up to 0.13 ns after their SRAM and up to
       0.03 ns before it after routing
   * - groups of three within 40 um, pads of size 1, gate aim 0.55 ns
     - 51.1
     -
     - no pads, but one SRAM 0.013 ns late and the SRAM read path at
       0.025 ns of setup slack in the flow's view
   * - bank read registers without load enable, trim on the routed wires
     - 52.1
     - 57.120
     - every clock figure within its limit (the final layout)

The trim at the clock stage alone could not hold the window: routing moved
the leads of some trees by up to 0.025 ns either way from the stage's
estimate, while the copies of one SRAM already spread over 0.06 to 0.08 ns.
A gate that drives its SRAM pin without a buffer behind it was estimated
far off its routed delay and is not among the choices.

The recipe SRAM's read registers lie spread over 450 um beside the lanes
that read them. Gated, many of its copies drove one register each and left
0.08 ns before the rest, so it keeps A0's ungated tree. The gate pads of
A0's clock stage were also the largest cost of the first layouts: one late
gate (``u_clk_rst.u_axi_gate``) set the latest sink, and every gate more than
``gate_skew_aim`` ahead of it got a pad (up to 1,215 of them). In A1 a gate
whose registers end too late may move up to three levels where its parent
is full, and the pads are of size 1.

Result
------

Sign-off's ``power`` check alone on the final layout (run ``a1-g40-power``,
DEF SHA-256 bf68c6c6...) gave ``power_mw`` 57.120, against 61.727
before and A0's 72.575. By class, from ``make power-report`` of both tables:

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - Attempt 4 (run ``a1``)
     - Attempt 5
   * - clock tree
     - 17.051
     - 15.618
   * - clock gates
     - 7.424
     - 8.495
   * - registers on ungated clocks
     - 5.174
     - 1.648
   * - registers on gated clocks
     - 12.282
     - 13.330
   * - SRAMs
     - 2.893
     - 1.285
   * - data logic
     - 14.687
     - 14.549
   * - spare flops
     - 2.216
     - 2.195
   * - total
     - 61.727
     - 57.120

The bank unit fell from 7.48 to 4.73 mW and the result queue from 0.31 to
0.08 mW. The SRAMs' own power fell as well, because their clock pins no
longer toggle while the SRAMs are idle. The 3,090 gates cost 1.07 mW more
than attempt 4's 2,873.

The clock report of the final layout (``make a1-checks``), slow, typical and
fast:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Slow
     - Typical
     - Fast
   * - ``core_clk`` insertion (ns)
     - 3.0
     - 2.406
     - 1.534
     - 1.030
   * - ``core_clk`` skew, gate clock pins included (ns)
     - 0.6
     - 0.597
     - 0.385
     - 0.252
   * - SRAM local skew (ns)
     - 0.1
     - 0.100
     - 0.067
     - 0.048
   * - clock pin slew (ns)
     - 0.15 at typical
     - 0.209
     - 0.141
     - 0.096

The skew and the SRAM local skew at the slow corner lie within 3 ps of
their limits. The skew is set by the clock pin of ``u_clk_rst.u_axi_gate``,
moved two levels up, against ``u_banks.rd_data[95]``; the SRAM figure is the
recipe SRAM's, on A0's ungated tree. The registers alone spread over 0.38 ns.

Not done here: the trim and the groups were tuned on this one placement, and
another netlist can end nearer the limits or over them. The design review
of the plan (A1-6 to A1-13 in doc/design_review.rst) covers the function
and the tree.

Sign-off of A1
--------------

Run ``a1-rec`` was ``signoff run signoff/alp_a1.toml --record`` on the A1
layout of ``make a1`` (commit b3d7e5d builds the same DEF, SHA-256
bf68c6c6...). It took 35 minutes and ended::

   SIGNOFF PASS alp_a1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with ``power_mw`` 57.120, setup slack 0.258 ns (func, slow) and hold slack
0.104 ns (fast). The excerpt is in runs/signoff_a1_excerpt.txt, and the
figures are in runs/signoff.csv. The goal of 58.0 mW is met, so the
pending row of A1's power was dropped.

``make a1-checks`` passed on the same layout: the clock report above, the
spare report (2.48%, 197 clusters, reach 99.9 um, 394 spare flops on leaves
and in chains), the power sources, the floorplan and route checks, the scan
shift simulation of 16 chains, the latency bench (103 cycles), the
four-state check on the RTL and the routed netlist, the crossing check and
the register bench. ``make a1-bench`` passed its twelve runs on A1's RTL,
and ``make a1-equivalence`` proved A1's synthesized netlist equal to its RTL.

``make a1-equivalence-final`` first ended undecided (exit 2) at its second step,
the routed netlist against the synthesized one: the prover found no
relation between the registers within 331 s of its 600 s budget, with 1,511
more storage cells in the routed netlist (394 spare flops and the gate
copies). A run by hand with the three resets named in its job and a budget
of 1,500 s ended the same way at 807 s. Sign-off's ``equiv`` (routed against
synthesized netlist) and ``rtl`` checks passed, the latter with 1,183 of
38,502 compare points resting on 20,000 random cycles. In mode ``settled``
the step ended the same way, and so did a copy of the routed netlist with
the SRAM pin buffers taken out, and so did a copy whose gate copies take
their enables straight from their gate's nets. The same step on attempt 4's
layout, prepared by hand in the same way, passed in 13 s on this machine,
and so did a copy of the final routed netlist with the 224 gate copies of
the SRAM trees folded back into their gates (and the pin buffers taken
out). The prover's search therefore does not follow the registers behind
those copies, while it follows the copies of A0's inferred gates. These
runs were made by hand in folders outside the project and are not part of
any make target.

``make a1-equivalence-final`` now runs its layout step on such a copy:
``scripts/fold_gate_copies.py`` folds the 224 copies into their gates after
it has traced each copy's ``GATE``, ``SCE`` and ``CLK`` through buffers and
inverters to its gate's nets with the same polarity (commit d9104c3). The
target passed in 54 s, its layout step in 14 s. The script stopped with
exit status 1 on each of four broken copies of the routed netlist:

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - a copy's ``GATE`` on another SRAM gate's enable
     - ``.../u_cell_leaf3/GATE reaches _037405_, its base .../u_cell/GATE reaches _037400_``
   * - a copy's ``CLK`` on ``adc_clk``
     - ``.../u_cell_leaf3/CLK reaches adc_clk, its base .../u_cell/CLK reaches core_clk``
   * - a copy's ``GATE`` behind one inverter of its gate's enable
     - ``.../u_cell_leaf3/GATE reaches not _037400_, its base .../u_cell/GATE reaches _037400_``
   * - an instance run on into the next statement
     - ``cannot parse the instance \u_regs.scan_count[9]$_DFFE_PP0P_ ...``

The step of the routed proof across the SRAM trees therefore rests on this
structural check of the copies rather than on the prover alone.

The top's check ``read_write_apart`` (from the bank fetch patch) was seen to
fail once on a broken copy of A1's RTL whose bank writer writes the bank
being read (``assign wr_bank = read_bank;`` in ``alp_bank_writer.sv``): the
bench run ``+test=workload`` stopped with ``Assertion failed in
alp_tb.dut.read_write_apart`` at 102.8 us and exit status 1. The copy was
built by hand outside the project and is not kept.

The kit's extra DRC rules ran once on A1's GDS (124,943,572 bytes, of the
layout above), outside CI, as on A0's and B1's in runs/r16:
``signoff run signoff/alp_drc_extra.toml --only drc -D layout=DIR`` on a
copy of the layout, run ``a1-drc-extra``. It gave ``PASS drc 3 of 3 items
passed`` in 3,037 s: 862 KLayout rules, 0 markers, 0 shapes of the database
missing from the GDS and 0 cells differing. The SRAMs are black boxes there
and density was not checked.

``make handoff REV=a1`` wrote A1's views into ``build/alp/handoff/a1`` and
its check passed on 15 views.

A release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
bb12c8a, gave::

   SIGNOFF PASS alp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS alp_b1: 31 passed; not applicable: lock, rebuilt, levels

and was stopped after 84 minutes in B1's bench runs, before A1's build, for
want of time in the session. The lock is not applicable in a clone that
has no lock beside it.

Not done: a whole release run of 1.1 and a proof of A1's netlists against
A0's RTL.

The whole release run of 1.1 was made afterwards (``rel11``, runs/r20), with
A1's output ports compared with A0's in every bench run there.

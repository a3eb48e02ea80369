r12: the routed netlist proved against the RTL
==============================================

The routed netlist (``build/alp/final/alp.v``) is the last netlist of the
flow, and CI is to prove it equal to the RTL. The runs below use the routed
netlist of the current layout and its synthesis folder, copied to
``build/eq/final`` and ``build/eq/synth``. A synthesis of this branch gives the
same ``alp.v`` (SHA-256 bd96ae6d), and the layout rebuilt on this branch gave
a routed netlist identical to the copy (SHA-256 8a2c8b6e). The equivalence
checker's own lines of every run are in ``tools/r12_equivalence.txt``, and its
settings are described in ``tools/README.rst``.

Cause
-----

``make equivalence-final`` proved the routed netlist against the RTL in one
job and had given no verdict after 44 minutes on an earlier revision. On this
layout the same job, with ``scan_en`` and ``test_mode`` held at 0, ``scan_out``
taken off both sides, the synthesis hints, 8 threads and a budget of 900 s,
ended without an answer after 14 min 52 s. 910 compare points were left
undecided. With the hints the checker came closer, but 12 points stayed open.
The eight that the report names are control registers of ``u_axi``
(``acc_req``, ``acc_write``, ``irq``, ``running``, ``b_valid``, ``r_valid``,
``aw_held``, ``w_held``).
Three variants changed nothing useful: the synthesized netlist added as a last
stage of the hints (9,443 points open with the hints), cloned clock gates
allowed, and two unseen settling cycles (the same 12 points in both). Why
these registers stay open was not found. The visible difference around them
is that the clock tree split the ``axi_clk`` gate into parts
(``u_clk_rst.u_axi_gate.u_cell_part0`` and on), but that was not shown to be
the cause.

A proof unit by unit was not tried. The flat synthesis optimises logic across
unit borders, so the routed netlist has no unit ports at which the netlist and
the RTL could both be cut.

Fix
---

The target now proves the routed netlist in two steps that meet at the
synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Step
     - Golden
     - Candidate
     - Time (s)
     - Verdict
   * - ``rtl``
     - RTL
     - synthesized netlist, with the synthesis hints
     - 28
     - equivalent
   * - ``layout``
     - synthesized netlist
     - routed netlist
     - 12
     - equivalent

The times come from the make calls ``synth``, ``place``, ``cts route
finish``, ``equivalence`` and ``equivalence-final`` on this branch, one after
the other, with 8 threads for the proofs. Both steps hold ``scan_en``
and ``test_mode`` at 0 and claim that every power-up of the candidate behaves
as some power-up of the golden, so the two together give that claim for the
routed netlist against the RTL. The target ends with::

   equivalence-final: step rtl exit 0 in 28 s
   equivalence-final: step layout exit 0 in 12 s
   equivalence-final: PASS, build/alp/final/alp.v equals the RTL through build/alp/synth/alp.v

.. list-table::
   :header-rows: 1

   * - Proof of the routed netlist
     - Time
     - Result
   * - one job, before
     - 892 s of a 900 s budget
     - no verdict, 910 points undecided
   * - two steps, after
     - 28 s and 12 s
     - equivalent

Every step has a wall budget of 600 s, and any exit code but 0 stops the
target. CI now runs ``make equivalence-final`` after ``make equivalence``.
The proof of the synthesized netlist stays in CI because it leaves
``test_mode`` free, which the routed proof holds at 0, and it takes half a
minute.

Failing inputs
--------------

A copy of the routed netlist with one gate changed (``_114036_``, the NAND of
``u_regs.irq_enable[6]`` and ``u_regs.irq_status[6]``, made a NOR) fails the
``layout`` step, and the checker names that gate as the suspect::

   mkdir -p build/eq/fault
   sed 's/sg13g2_nand2_1 _114036_ (/sg13g2_nor2_1 _114036_ (/' build/eq/final/alp.v > build/eq/fault/alp.v
   make BUILD=build/eq EQ_FINAL_NETLIST=build/eq/fault/alp.v EQ_FINAL_DIR=build/eq/proof-fault equivalence-final

   equivalence-final: step rtl exit 0 in 39 s
   equivalence-final: step layout exit 1 in 99 s

A budget too short to decide fails as well::

   make BUILD=build/eq EQ_FINAL_WALL=5 EQ_FINAL_DIR=build/eq/proof-wall equivalence-final

   equivalence-final: step rtl exit 2 in 5 s

In both cases make stopped at the failing step and exited 2. Other jobs
shared the machine during these runs, so the step times vary from run to run
(the fault run took 26 s and 64 s the first time).

A job that the checker refused (a golden read without its word cells) ended
the target with exit 4 in the same way while the target was written.

Coverage in CI
--------------

The CI sign-off call now runs ``coverage`` beside ``lock``, ``design``,
``bench`` and ``mutants``. It was run once on this branch as
``signoff run signoff/alp.toml --only lock,design,bench,coverage,mutants -j 4
--out build/eq/ci-function`` and gave::

   SIGNOFF PARTIAL alp (not signed off): 5 passed; not run: gatesim, ...

in 679 s, with 100% of lines and branches covered and 29 of 30 and 19 of 20
mutants caught. It ran on 4 cores beside the 15-minute proof above and other jobs, so its
time in CI, which gives it every core, was not measured.

Synthesis by content
--------------------

Synthesis is now redone only when the content of its inputs changes. In a
build folder of its own (``BUILD=build/st``) the two builds took 53 s from
empty. After ``touch rtl/alp_regs.sv`` make ran nothing. After a changed
comment in the same file both builds ran again (56 s), and because the flat
netlist came out the same, ``alp.v`` was not rewritten and the layout stages,
which hash it, had nothing to redo.

Not checked
-----------

* The composition of the two steps is an argument, not one certificate of the
  checker.
* Glitches on clocks and resets and the clock crossings are not checked by
  either step. The shift mode (``scan_en`` and ``test_mode`` at 1) is covered
  by ``make scan-sim``, not by a proof.
* A whole ``make ci`` was not run on this branch. The flow part with both
  proofs took 206 s.
* The respin pairing (a routed netlist of a metal-only respin against its
  patched RTL, through a synthesis of that RTL) has not been run. Only the
  variables were tried, with the synthesis folder of ``build/st`` and the RTL
  list given on the command line (``EQ_FINAL_SYNTH=build/st/synth
  EQ_FINAL_RTL="..." EQ_FINAL_DIR=build/eq/proof-pair``), which passed in
  23 s and 9 s. Whether the ``layout`` step decides between a fresh synthesis
  and a layout changed only in metal is open.

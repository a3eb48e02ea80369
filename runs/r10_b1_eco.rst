r10: the B1 metal-only ECO
==========================

B1 changes two things on A0's routed layout, using spare cells alone. The
unwrap rounds half to even. In the first run below the fringe-order adder took
``round_up_held & ~tie_held`` in place of ``round_up_held``, and in the second
run the rounding moved to the register input (``round_up_held <= round_up &
~tie_now``), as the specification's unwrap steps and DR14 intend. A sticky overrun
flag sits in bit 8 of ``STATUS``. It is set by the bank writer's
``bank_overrun`` (a dropped scan whose next bank is being read), cleared by
writing 1 to that bit with byte strobe 1, and the event wins over a clear in
the same cycle.

This run started from a copy of A0's final stage. Its flow figures were
0.165 ns of setup slack at the slow corner and 0.097 ns of hold at the fast
corner, with 121,399 cells and no router marker, and its GDS has the same
size (126,588,922 bytes) as the one that run ``full4`` signed off. The
patched RTL was a development copy written for this run. The patch that B1
ships is kept in ``eco/`` and was not yet available, so every figure below
must be taken again once it is in place.

How the changes were found
--------------------------

``make b1-cones`` synthesizes the patched copy with A0's synthesis script
and compares the two synthesized netlists register by register. Every
register and port gets the same 4,096 random values in both netlists, keyed
by name, and a register is flagged when its D input differs
(``scripts/b1_logic.py compare``). The comparison flagged 106 registers and
one new register (``u_regs.overrun``).

.. list-table::
   :header-rows: 1

   * - Registers flagged
     - Count
     - Cause
   * - ``u_backend.u_unwrap.channel_position``, ``estimate``, ``start_estimate``
     - 94
     - the order adder ``n``
   * - ``u_regs.acc_rdata[8]``
     - 1
     - the read data of ``STATUS``
   * - ``u_axi.ar_addr``, ``u_axi.ar_held``
     - 11
     - none: the AXI slave is unchanged, and the two syntheses differ only in
       states that cannot be reached

The comparison is combinational, so a register whose logic synthesis
simplified with an unreachable state (the last row) shows up as well. Such
rows must be checked by hand, and the list is evidence, not a proof.

The A0 nets that the patch reuses are found by function in the routed
netlist, not by name, because the names change with every synthesis
(``scripts/b1_logic.py anchors``, ``make`` writes ``build/alp/b1/anchors.tcl``).
The same random simulation finds the nets equal to, or the complement of,
the ``STATUS`` select, the write and read access, the scan drop, bit 0 of
the next bank's state, and the write strobe and data bits. The loads of
``round_up_held`` are sorted by the registers they reach. The four that reach
only the order adder's registers move, and the buffer that feeds the residual
check and the scan chain stays.

Patch
-----

``flow/b1/eco.tcl`` reads A0's final database, starts an incremental global
route, sources ``flow/b1/rounding.tcl`` and ``flow/b1/overrun.tcl`` (the
changes listed in ``B1_CHANGES``), takes the wires off every net whose pins
changed, and routes them again. Each gate is the nearest free spare of its
kind to the pins that it joins. The residual check keeps ``round_up_held``,
whose value does not matter when ``tie_held`` is 1: for a fraction of one
half, ``|r| > tol`` reads the same either way.

.. list-table::
   :header-rows: 1

   * - Change
     - Spare cell
     - Place (um)
     - Function
   * - rounding
     - ``spare_043_mux2_1``
     - 1502.40, 332.64
     - ``round_up_held & ~tie_held`` (the tied-low input is selected on a tie)
   * - overrun
     - ``spare_066_flop1``
     - 2038.08, 464.94
     - the flag, reset by ``u_regs``' reset net ``net17630``, left in its chain
   * - overrun
     - ``spare_084_inv_1``
     - 1888.80, 593.46
     - bit 0 of the next bank's state
   * - overrun
     - ``spare_084_nand2_1``
     - 1891.68, 589.68
     - inverse of ``bank_overrun`` (scan drop and that bit)
   * - overrun
     - ``spare_047_nand2_1``
     - 2020.32, 328.86
     - inverse of strobe 1 and data bit 8
   * - overrun
     - ``spare_066_nand2_1``
     - 2017.44, 464.94
     - inverse of a write access to ``STATUS``
   * - overrun
     - ``spare_066_o21ai_1``
     - 2033.76, 464.94
     - inverse of "flag held and not cleared"
   * - overrun
     - ``spare_085_nand2_1``
     - 2017.44, 589.68
     - next state of the flag
   * - overrun
     - ``spare_066_a21oi_1`` (B1 tied low)
     - 2031.36, 464.94
     - inverse of a read access to ``STATUS``
   * - overrun
     - ``spare_066_mux2_1``
     - 2022.72, 464.94
     - D of ``u_regs.acc_rdata[8]``, the flag on a ``STATUS`` read

Where the ``STATUS`` select is 1, A0's read data of bit 8 is 0, so the
multiplexer in front of ``acc_rdata[8]`` stands in for an OR.

Results
-------

The router rerouted the 27 touched nets with 0 markers and 0 antenna
violations (``eco.rpt``). It also moved the wire of one neighbour,
``u_regs.acc_rdata[0]``, whose pins did not change. No clock net, supply net
or pin changed::

   b1 compare: rounding: 1 spare cells, within the limit of 30
   b1 compare: overrun: 9 spare cells, within the limit of 30
   b1 compare: cells_added 0
   b1 compare: cells_moved 0
   b1 compare: clock_nets_changed 0
   b1 compare: nets_rewired_by_the_router 1
   b1 xor: 209 layers compared, 0 differ, in 66 s

Timing was taken on the SPEF of the flow's extraction, in mode ``func``, one
corner a session (``make b1-timing``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Setup, fast (ns)
     - Hold, fast (ns)
   * - A0 final
     - 0.165
     - 0.292
     - 2.595
     - 0.097
   * - B1
     - 0.165
     - 0.292
     - 2.595
     - 0.097

The worst slacks are A0's own paths. The B1 paths are worse in one place.
``round_up_held`` to ``u_backend.u_unwrap.estimate[26]`` had 0.68 ns of setup
slack at the slow corner in A0, and the path through the new multiplexer
has 0.19 ns in this view (0.120 ns in sign-off's, with its derates).
The overrun paths keep at least 1.70 ns of setup slack (``acc_rdata[8]``) at
the slow corner and 0.25 ns of hold at the fast corner.

Sign-off groups run on this layout with ``signoff/alp_b1.toml`` (a
development design description pointing at the patched copy):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``frozen``
     - pass, 6 of 6: ports, pins, outline, placement, clock tree and base
       layers unchanged, 0 cells added, removed, resized or moved, 28 nets
       rerouted
   * - ``equiv``
     - pass: 11,789 registers, 107 outputs and 3,020 macro inputs proved
       equal to the patched synthesized netlist, with ``scan_en`` at 0
   * - ``rtl``
     - pass, 7 of 7, against the patched copy of the RTL. 1,215 of 38,494
       compare points rest on 20,000 random cycles, among them 25 bits of
       ``channel_position`` and 24 of ``estimate``, which the order adder
       feeds
   * - ``routing``
     - pass, 6 of 6: no marker of the router's checker, no open, short or
       wire outside the die
   * - ``slack``
     - pass, 39 of 39: worst setup 0.085 ns and hold 0.059 ns over both modes
       and three corners, as in run ``full4``. The new rounding path
       (``tie_held`` to ``estimate[26]``) has 0.120 ns of setup slack at the
       slow corner
   * - ``electrical``
     - pass, 19 of 19
   * - ``faults``
     - pass, 2 of 2: on clean copies the gate count and the XOR pass, and
       with one cell moved they exit 1 with ``cells moved`` and
       ``b1 xor: FAIL``

``make b1-equivalence`` proves the patched synthesized netlist equal to the
patched copy of the RTL (exit 0, with ``scan_en`` held at 0), so with
``equiv`` the routed B1 netlist is proved against that copy in two steps.

The spare report on the B1 layout still gives 400 spare flops on leaves
and in chains, and the scan shift simulation of the B1 netlist
(``make scan-sim SCAN_NETLIST=build/alp/b1/final/alp.v``) passes with every
chain at its reported length.

Each change also runs alone. With ``B1_CHANGES=rounding`` the ECO used 1
spare and rerouted 4 nets, and with ``B1_CHANGES=overrun`` it used 9 spares
and rerouted 23 nets, each with 0 markers, and ``make b1-gates`` passed on
both.

Each check was also seen to fail (``make b1-faults``): the XOR on a copy of
the GDS with one ``sg13g2_nand2_1`` moved by 0.48 um (4 layers differ), the
gate count on a DEF with that cell moved, and the gate count with its limit
cut to 5.

Rounding at the register input
------------------------------

The second run moved the rounding in front of ``round_up_held``. The ECO now
takes the register's D pin off ``u_backend.u_unwrap.round_up`` and drives it
from one spare multiplexer with ``S`` on ``tie_now``, ``A0`` on ``round_up``
and ``A1`` on its cluster's low tie. The order adder, the residual check and
the scan chain keep reading ``round_up_held``, whose value at a tie does not
change ``|r| > tol``. The run was made with ``make b1`` from a clean B1 folder
on a copy of a newer A0 final stage than the first run, so its overrun
figures differ from the table above as well::

   rounding: spare_042_mux2_1 sg13g2_mux2_1 at (1375.2, 334.5) as andnot, 43.9 um from its pins: b1_rounding_round_even
   rounding: u_backend.u_unwrap.round_up_held$_DFFE_PP_/D from u_backend.u_unwrap.round_up to b1_rounding_round_even
   b1: changes rounding overrun, spares_used 11, nets_rerouted 29, router_markers 0, antenna_violations 0, unrouted_nets 0
   b1 compare: gates_rounding 1
   b1 compare: gates_overrun 10
   b1 compare: nets_rewired_by_the_router 2
   b1 xor: 209 layers compared, 0 differ, in 50 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Rounding after the register (first run)
     - Rounding at the register input (second run)
   * - Spares for the rounding
     - 1 (``spare_043_mux2_1``)
     - 1 (``spare_042_mux2_1``)
   * - Spares for the overrun flag
     - 9
     - 10 (one more inverter, for the write access)
   * - Nets rerouted, router markers
     - 27, 0
     - 29, 0
   * - XOR below Metal1
     - 0 of 209 layers differ
     - 0 of 209 layers differ
   * - Setup slack of the rounding path, slow corner, flow's view
     - 0.19 ns (``round_up_held`` to ``estimate[26]``)
     - 0.02 ns (``u_backend.step[2]`` through ``tie_now`` to ``round_up_held``)

The worst B1 setup path in the flow's view (``make b1-timing``, slow corner)
is now the rounding path, at 0.021 ns against A0's 0.169 ns. It is measured
against the constraints' reserve of 1.0 ns through ``round_up`` and
``tie_now``, which B1's sign-off applies as A0's does, so the multiplexer
(0.33 ns) is inside the reserve with about 1.02 ns left to the clock period.
Hold is unchanged (0.363 ns slow, 0.116 ns fast).

``make b1-equivalence`` proved B1's synthesized netlist against the patched
copy (exit 0), and the first step of ``b1-equivalence-final`` (that netlist
against the patched RTL) passed in 25 s. Its second step, the routed B1
netlist against B1's own synthesized netlist, had no verdict, so ``make b1``
stopped there with exit 2: the prover paired no registers of the two
netlists. Its verdict line is in ``tools/r10_equivalence_excerpt.txt``; the
target ended with::

   equivalence-final: step layout exit 2 in 274 s

The routed netlist comes from A0's synthesis with spares wired in, and B1's
is a new synthesis, so their logic between registers differs. Sign-off's
``equiv`` check proved the same pair (see below). The scan shift simulation and the
four-state check of the B1 netlist passed, and the spare and clock reports of
``b1/final`` passed at every corner (396 spare flops on leaves and in chains,
slow insertion 2.432 ns and skew 0.560 ns).

``make b1-bench`` passed 12 of 12 runs on the patched copy with both
changes (9.9 s), with the model agreeing with the generator on 35 cases, two
of which round differently half to even.

Sign-off groups on this layout (``signoff run signoff/alp_b1.toml --only
lock,design,bench,frozen,equiv,rtl,slack,faults``) gave ``lock``, ``design``,
``bench`` (16 of 16), ``equiv`` (6 of 6) and ``frozen`` (6 of 6) as passes.
``rtl`` ended in an error, because the sign-off reader finds a memory cell
(``$mem_v2``) for the sample FIFO's storage array of A0's RTL, which B1
copies. It follows A0 once the FIFO keeps its words in registers.

``slack`` failed, 38 of 39, on the rounding path alone::

   FAIL  slack        38 of 39 items passed, 220 s
         fail setup/func/slow_1p08V_125C: -0.071323 ns (at least 0), u_backend.step[2]$_DFFE_PP0P_/Q to u_backend.u_unwrap.round_up_held$_DFFE_PP_/D; 1 of 27442 endpoints miss, by 0.07132 ns in all

The miss is against the 1.0 ns reserve, which the constraints keep on
``round_up`` and ``tie_now`` in B1 as in A0, so the path is about 0.93 ns
inside the clock period. The multiplexer and its wire take more than the
reserve with sign-off's derates. Whether B1 is timed without the reserve, or
the rounding takes a faster spare or one placed closer to ``tie_now``, is
open.

Not done or weak
----------------

* In the second run the single-change ECOs, ``make b1-faults`` and the bench
  runs of each change alone and of A0's RTL were not repeated.
* The second run misses sign-off setup by 0.071 ns on the rounding path
  (``slack`` above), and its ``rtl`` check ended in an error.
* The layout step of ``b1-equivalence-final`` is undecided (exit 2), so
  ``make b1``, and with it ``make signoff``, fails there.

* The whole sign-off of B1 was not run. Every check here used a development
  copy of the patched RTL and a development design description, and must be
  repeated with the patch from ``eco/``.
* In the first run the rounding change was made after the register. The
  second run moved it to the register input, inside the 1.0 ns reserve.
* The nets reused from A0 are found by random simulation. A net that agrees
  with the wanted function on all 4,096 patterns but not always would be
  wired in. Only the equivalence checks of sign-off rule that out.
* The router's move of ``u_regs.acc_rdata[0]`` is allowed by the frozen
  table and was not held back.

Third run, on the final A0
--------------------------

The third run applies ``eco/`` to the A0 layout of commit d15ad38 (r15) with
``make b1``, which now times B1 without the rounding reserve
(``ROUNDING_RESERVE=0``), since its spare gate spends it.

* Clock wires. On the A0 layout of commit 93a2382 the router moved the leaf
  ``clknet_leaf_39_clk_tap_1_3_out`` off the input of the spare inverter
  ``spare_084_inv_1`` under it, and ``make b1-gates`` failed (``FAIL 1 clock
  nets changed``). ``dont_touch`` on the clock nets and routing them first
  (``-first_nets``) did not stop it. The ECO now leaves out the spare logic
  cells under a Metal1 or Metal2 clock wire (``scripts/b1_shadowed.py``, 203 of
  1,990 on the final A0), and no clock net changed.
* Routed proof. The layout step of ``b1-equivalence-final`` ended undecided
  after 582 s with ``u_regs.overrun`` and the spare flops listed as having no
  partner. The prover's copy of the routed netlist now gives the overrun
  spare flop the register's name (tools/README.rst, Equivalence). Both steps
  then passed: ``rtl`` in 53 s and ``layout`` in 73 s on four threads.

Results on the final A0 (``make b1``, then the B1 scripts):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Spares used
     - rounding 1 (``spare_189_mux2_1``), overrun 10 (``spare_067_flop0``
       and nine logic cells of clusters 047, 066, 067, 084 and 085)
   * - Nets routed again
     - 29, 0 router markers, 0 antenna violations, 0 other nets rewired by
       the router
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0; 0 of 4,265 clock nets changed
   * - Base-layer XOR
     - 0 of 209 layers differ (161 s)
   * - Spare report, B1
     - 199 clusters, 398 spare flops on leaves and in chains
   * - Scan shift simulation and four-state check on B1's netlist
     - pass

B1's synthesis then changed once more, for the sign-off check ``equiv``: it
now reads A0's operator choices (tools/README.rst, Synthesis), because a fresh
build had made the product of ``u_backend`` otherwise and left 6 bits
undecided. The ECO maps fixed changes and did not run again, so the layout
and the figures above stand. See r16.

r11: hand-off views of A0
=========================

``make handoff`` was run on the routed and repaired A0 layout of run
``full4`` (layout built at commit ddd07a4), with the hand-off scripts of
commit 0119f54 and 4 threads. It wrote every view, the spare map and the
constraints in 1 minute 58 s, with 1.34 GB at most in one session, and its
checks passed::

   netlist: 509 signal ports, 121399 cells
   gds: 335 cells, top alp found
   lef: 511 pins (Metal2 295, Metal3 214), obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   spef slow: 120827 nets, 509 ports, capacitance unit 1.12 pF
   liberty func slow: 509 pins, 997 arcs, 493 timed ports all with arcs
   liberty func: latest clock-to-output slow 6.094 ns, typ 3.817 ns, fast 2.502 ns
   sdc func: 1538 commands, 502 ports with delays, 1 generated clock
   check_handoff: pass, 15 views

The latest clock-to-output figure is the largest entry of the tables, at
their highest load and input slew, and serves only to show that each view
kept its own corner.

Extraction
----------

The first trial extracted the parasitics in the router. Its timing session at
the slow corner read a setup slack of -0.166 ns in a lane's window product
(``u_demod.g_lane[3].u_lane.window1[10]`` to ``window_high2[23]``), where
sign-off had passed the same layout with 0.085 ns. The router's SPEF held
834.2 pF of net capacitance against 800.8 pF in sign-off's own parasitics of
the layout. With sign-off's slow SPEF the router's timer read 0.08 ns, so the
difference lay in the extraction alone.

The extraction now runs in OpenROAD on the DEF, with the kit's nominal rules,
and the slow and fast files scale the capacitance unit by 1.12 and 0.88.
Apart from the date line, the three files are byte for byte those that
sign-off extracted for run ``full4``.

.. list-table::
   :header-rows: 1

   * - Extraction
     - Net capacitance (pF)
     - SPEF size (bytes)
     - Setup slack, func, slow (ns)
     - Hold slack, func, fast (ns)
   * - router
     - 834.2
     - 164,615,568
     - -0.166
     - 0.058
   * - OpenROAD
     - 800.8
     - 119,964,674
     - 0.084
     - 0.059
   * - sign-off ``full4``
     - 800.8
     - 119,964,674
     - 0.085
     - 0.059

Steps and views
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Writes
     - Size (bytes)
   * - GDS copy
     - 0
     - ``alp.gds``
     - 126,588,922
   * - abstract and netlists
     - 1
     - ``alp.lef``, ``alp.v``, ``alp_power.v``
     - 300,240, 14,867,944, 18,510,304
   * - extraction
     - 44
     - ``alp_slow.spef``, ``alp_typ.spef``, ``alp_fast.spef``
     - 119,964,677, 119,964,674, 119,964,677
   * - constraints and read-back, func
     - 5
     - ``alp_func.sdc``
     - 232,103
   * - constraints and read-back, shift
     - 3
     - ``alp_shift.sdc``
     - 227,682
   * - timing views, func
     - 10, 9, 9
     - ``alp_func_slow.lib``, ``_typ``, ``_fast``
     - 1,770,095, 1,777,671, 1,774,374
   * - timing views, shift
     - 8, 9, 8
     - ``alp_shift_slow.lib``, ``_typ``, ``_fast``
     - 1,769,929, 1,777,541, 1,774,226
   * - spare map
     - 0
     - ``spare_map.rst``, ``spare_map.csv``
     - 47,917, 235,823

Each timing session read the worst slack of its corner before writing the
view, and each constraint file read back with ``alp.v`` and the typical SPEF
gave the slack of the project's constraints::

   handoff: func at slow, worst setup slack 0.084 ns, hold 0.286 ns
   handoff: func at fast, worst setup slack 2.570 ns, hold 0.059 ns
   handoff: core_clk mean arrival 2.103 ns at slow
   handoff: func read back, worst setup slack 1.874 ns, hold 0.168 ns at typ

The spare map found 200 clusters, traced all 16 chains through the database
(12,188 flops) and placed all 400 spare flops in them. Their chain and
position agree with the chain report of placement for every one of the 400.
Every spare gate input reads 0 from its cluster's tie cell, and every spare
flop has D at 0 and RESET_B at 1.

Checks seen to fail
-------------------

Each check was run once on a broken copy of the views:

* a LEF without the pin ``res_ready``: ``FAIL lef: no pin res_ready``
* a typical func view with the arcs of ``axi_clk_en`` removed:
  ``FAIL liberty func typ: port axi_clk_en has a timed path but no arc``
* the slow shift view copied over the fast one: ``FAIL liberty shift: latest
  clock-to-output delays do not fall from slow to fast``
* func constraints with ``axi_clk`` on edges 1, 3 and 5 and the delays of
  ``res_ready`` removed: both were reported
* func constraints with the result outputs' budget moved from 3.5 to 5.5 ns:
  the read-back gave 1.3995 ns against 1.8739 ns and failed
* a change list naming ``spare_999_nand2_1`` and one naming a logic flop:
  the spare map failed on each

Not checked
-----------

* No B1 database exists yet, so ``make handoff REV=b1`` was run only to see
  it stop on the missing folder. The used column of the spare map was tried
  with short lists written here in the format of the ECO's change records.
* The LEF was not placed in a chip, and no grid was joined to its TopMetal1
  pins.
* The timing views were not compared arc by arc with flat timing of the
  netlist. Only the slack of each session before writing and the read-back
  into the timer were checked.
* The views leave out two exceptions, as the view writer warns. The unwrap
  rounding bound lies between registers, which the views do not model, and
  the false path from ``rst_axi_n`` to ``axi_bvalid`` and ``axi_rvalid``
  stays in them as a timed arc.
* The shift views differ from the func views only in a few table values,
  because every arc of the model exists in both modes.
* The GDS is a byte copy of the signed-off one. Its records were read to find
  the top cell, and no DRC or LVS was run on it here.

r07: the reviewed revision, routed and repaired
===============================================

The plan was revised for six cases of a second review and then for the
review of that revision (doc/design_review.rst, DR13 to DR26). The RTL
changed in the unwrap, the solver, the bank writer, the reset unit, the
intake, the AXI slave and the registers. The first routed layout of the new
RTL (commit 7527136) met every layout check of a sign-off run restricted to
layout, logic, timing and decks (``signoff-layout1``), but failed on timing::

   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.032966 ns (at least 0),
           u_demod.g_lane[2].u_lane.sample1[2]$_DFFE_PP_/Q to
           u_demod.g_lane[2].u_lane.weighted2[15]$_DFFE_PP_/D

The project's clock report on the same layout read an SRAM local skew of
0.177 ns at the slow corner on the recipe SRAM, and the flow's own routed
view read -0.45 ns on ``scan_en`` into the ``adc_clk`` FIFO registers.

Diagnosis and fixes
-------------------

* The lane path is the 16x16 window product, computed in one cycle while the
  windowed sample then waits two stages for the cosine table. The product is
  now split by window byte, and the two partial products are summed in the
  next stage. The result and the pipeline depth are unchanged (commit
  27eb7f2).
* The recipe SRAM had 128 read registers, the demodulation and host copies,
  on three parent buffers, so its clock pin could not sit within 0.1 ns of all
  of them. Both ports now share one read register beside the pins, and the
  host copy loads from it a cycle later (commit a484f8c). This was the third
  attempt at that limit, after the trim of the pin's leaf and the split of
  the leaves.
* ``scan_en`` into the ``adc_clk`` registers exists only while shifting. The
  flow's view now leaves its setup to the shift mode, as sign-off does
  (commit 7527136).
* After those changes sign-off read +0.003 ns of setup and -0.011 ns of hold
  at the fast corner, from ``u_demod.u_ctrl.rd_addr[0]`` into the address pin
  of SRAM s5, where the flow's own view read +0.076 and 0.000 ns. A new stage
  repairs timing on the routed layout with the router's extracted wires, with
  margins of 0.15 ns for setup and 0.05 ns for hold, places only the new and
  resized cells, and routes only the changed nets again (``flow/lib/eco.tcl``,
  commit 3591ce8). It added 105 cells and rerouted 105 nets with no router
  marker.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup slack, slow (ns)
     - Hold slack, fast (ns)
     - Recipe SRAM local skew, slow (ns)
     - Cells, placed and routed
   * - r06, commit 6340509 (before the revision)
     - 0.201
     - 0.010
     - 0.150
     - 112,244 and 119,629
   * - first layout of the revision, commit 7527136
     - -0.033
     - not reached
     - 0.177
     - 
   * - lane and recipe fixes, commit 27eb7f2
     - 0.003
     - -0.011
     - 0.089
     - 118,139 and 121,294
   * - repair stage, commit 3591ce8
     - 0.085
     - 0.059
     - 0.089
     - 118,139 and 121,399

Slack is sign-off's, worst over ``func`` and ``shift``; the skew is from the
project's clock report. Cells include the 12 macros and the spare cells and exclude fill.

Cell count
----------

The revision places at 118,139 cells against about 112,000. A trial of the
same flow at 5 lanes, not committed, placed 109,973 cells and routed
113,609, which is nearer. That trial missed setup by 0.82 ns at the routed
stage in lane 3's cosine table, and the outline was sized at RTL freeze for
6 lanes, so the lane count stays 6 in this revision and the choice is listed
as open in the README.

Whole sign-off
--------------

The first whole run on the repaired layout (``full3``) passed every layout,
timing and deck check but failed ``design``, because the bench had grown to 16
runs (at most 12) and reached inside the design for its crossing monitors,
and with it ``mutants``, ``gatesim``, ``power`` and ``ir``, whose builds of
the bench on other netlists could not find those internal names. The
monitors moved to a bench of their own (``tb/alp_crossing_tb.sv``, ``make
crossing-sim``), the sign-off bench keeps to the ports, and runs that differ
only by seed, length or topic were merged into twelve. The second run
(``full4``, commit ddd07a4, recorded in runs/signoff.csv) gave::

   SIGNOFF OPEN alp (not signed off): 28 passed; open: goals

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func
     - slow
     - 0.085
     - 0.296
   * - func
     - typical
     - 1.874
     - 0.168
   * - func
     - fast
     - 2.547
     - 0.059
   * - shift
     - slow
     - 31.674
     - 0.296
   * - shift
     - typical
     - 32.889
     - 0.168
   * - shift
     - fast
     - 33.578
     - 0.059

Power on the workload is 72.0 mW, and the static drop is 0.099% on VDD and
0.110% on VSS. The clock report on this layout gives insertion of 2.374,
1.515 and 1.025 ns and skew of 0.500, 0.324 and 0.220 ns at the slow, typical
and fast corners, and SRAM local skew of at most 0.089 ns. The spare report
gives 2.49% of cell area, 400 spare flops on leaves and in chains, and 93.3 um
of largest reach.

Not run: the kit's extra DRC rules (``[decks] extra_rules = false``), and
the routed netlist's own equivalence proof (``make equivalence-final``).

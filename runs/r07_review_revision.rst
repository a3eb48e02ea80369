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

Slack is sign-off's, in mode ``func``; the skew is from the project's clock
report. Cells include the 12 macros and the spare cells and exclude fill.

Cell count
----------

The revision places at 118,139 cells against about 112,000. A trial of the
same flow at 5 lanes, not committed, placed 109,973 cells and routed
113,609, which is nearer. That trial missed setup by 0.82 ns at the routed
stage in lane 3's cosine table, and the outline was sized at RTL freeze for
6 lanes, so the lane count stays 6 in this revision and the choice is listed
as open in the README.

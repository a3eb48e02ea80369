r28: the AXI slave's payload capture faults
===========================================

At commit 0b4af74 this one-line fault passed every test of CI::

   rtl/alp_axi_slave.sv, line 152
   old: if (axi_wvalid && axi_wready) begin
   new: if (!(axi_wvalid && axi_wready)) begin

With it, the write data and strobe registers load at every ``axi_clk``
edge but the one of the W handshake. The RTL is not changed. The bench
gained the test that shows the fault at the ports, and ``make
bench-faults`` keeps it shown.

Why the bench passed
--------------------

Both channels of a write are taken at the same edge E, which sets the
slave's ``aw_held`` and ``w_held``. At E + 1 the slave raises ``acc_req``,
and the register block takes ``acc_wdata`` at E + 2. With the fault,
``acc_wdata`` is loaded at E + 1 from the bus as it is then. The bench's
master left ``axi_wdata`` at the written value from the handshake until its
next write, so the faulty register loaded the same value one edge late, and
every register and recipe word read back as written.

The write address and read address registers, lines 149 and 156 of the
same always block, have the same weakness: the master held ``axi_awaddr``
and ``axi_araddr`` after their handshakes too. This was found by
reasoning, and the bench of 0b4af74 passed all twelve runs with each of the
three faults (below).

The test
--------

Commit 066397e changes the bench's master (``tb/alp_tb.sv``: ``axi_write``,
``axi_read``, ``same_cycle_write_read`` and ``axi_write_resettable``). Once
a channel is taken, the master drives the bitwise inverse of that channel's
address or data, as a master may while its valid is low. A slave that
captures a payload at any edge but its handshake's then writes the inverse
value, or reads or writes the register at the inverse address, and the
bench's read-backs and result checks see it. The strobes stay as they were,
so a write under the fault writes all the inverse bytes and cannot be lost
to an empty strobe. The held-response part of ``run_reset_crossing``, whose
write is not read back, keeps its payload.

``make bench-faults`` (tools/sim.mk, with scripts/line_fault.py) builds
the bench on three copies of the RTL, each with one of the three faults,
runs the twelve runs of ``design.json`` on each, and passes only if every
copy fails at least one run. A copy whose line does not read the expected
text, a build that fails or a run that times out fails the check. ``make
ci`` and ``make signoff`` run it after A0's register bench.

Results
-------

With the bench of 066397e, before the make target was committed:

- A0's RTL, unchanged, built and run with the flags, start state and seeds
  of ``make bench`` by a scratch script outside the project: 12 of 12 runs
  passed. The same scratch script passed all twelve runs with each fault
  on the bench of 0b4af74.
- ``make bench-faults``: each fault caught by 12 of 12 runs::

     faults: aw fault (rtl/alp_axi_slave.sv:149) caught by 12 of 12 runs: workload special malformed events recipe_busy axi_phase reset_domains reset_min random stall abort reset_crossing
     faults: w fault (rtl/alp_axi_slave.sv:152) caught by 12 of 12 runs: workload special malformed events recipe_busy axi_phase reset_domains reset_min random stall abort reset_crossing
     faults: ar fault (rtl/alp_axi_slave.sv:156) caught by 12 of 12 runs: workload special malformed events recipe_busy axi_phase reset_domains reset_min random stall abort reset_crossing
     faults: PASS, the bench fails on each of the 3 faults

  The first error of each run is a read-back, for example with the write
  data fault ``recipe word 0 of mark 0 reads back d78f1a493cb0aaab, wrote
  008071320000a455`` (workload) and ``IRQ_ENABLE, enable phase 0: register
  010 reads 0000006a, expected 00000015`` (axi_phase); with the address
  faults the first access to an unmapped inverse address answers SLVERR
  (``write of 00000000 to 028 answered 10``, ``read of 000 answered 10``).

- ``make bench-faults BENCH_FAULTS_TB=<bench of 0b4af74>
  BENCH_FAULTS_DIR=build/sim/faults-0b4af74``: the check fails, as it
  must, since the old bench misses all three::

     faults: aw fault (rtl/alp_axi_slave.sv:149) NOT caught, all 12 runs passed
     faults: w fault (rtl/alp_axi_slave.sv:152) NOT caught, all 12 runs passed
     faults: ar fault (rtl/alp_axi_slave.sv:156) NOT caught, all 12 runs passed
     make: *** [tools/sim.mk:276: bench-faults] Error 1

- scripts/line_fault.py refuses a line that has moved (line 151 given
  for the write data fault: ``line_fault: rtl/alp_axi_slave.sv:151 reads
  '    end', not '    if (axi_wvalid && axi_wready) begin'``, exit 1).

Run ``r28``
-----------

``r28`` ran the steps of ``make signoff`` (without ``--release``) on clean
clones of 41bc263, the commit that adds ``make bench-faults`` to ``make
signoff`` and ``make ci``; the commits after it change documents only. The
clones were split as in ``r27``: ``r28`` for A0 and B1, ``r28a1`` for A1
and B2, ``r28a2`` for A2 and ``r28p`` for ``make bench-periods``.

What happened on the way:

- The first start ran three whole sign-offs and a CI clone at once. The
  machine ran out of memory (48 GB, no swap) and the kernel killed A2's
  sign-off; the clone scripts, started from one shell, were then stopped
  together with the CI clone. They were restarted in the same clones at
  22:21 (UTC) with at most two sign-offs at a time. The layouts were
  already built and were not rebuilt.
- B1's sign-off, started at 00:12 beside A2's and B2's as a third, was
  killed the same way at about 01:42, with 21 checks passed: ``lock``,
  ``design``, ``size``, ``placement``, ``structure``, ``grid``,
  ``antenna``, ``bench`` (16 of 16), ``coverage``, ``macros``,
  ``crossings``, ``equiv``, ``parasitics``, ``electrical``, ``slack``,
  ``corners``, ``exceptions``, ``clocks``, ``constrained``, ``sdc`` and
  ``frozen`` (the last at 3,325 s). It was not run again within the
  session, so B1 has no verdict from ``r28``: its ``mutants`` and ``gatesim`` were not run with the new
  bench, and its layout checks stand on ``r27`` (B1's final DEF is the
  same, ``b5597ddb...``).
- A2's sign-off ran from 23:50 beside the CI clone and B1's and B2's
  sign-offs. Its ``gatesim`` failed on time-outs: three of the four starts
  of ``test=stall`` on the final netlist gave ``no verdict after 20
  minutes``, and the fourth passed with 2,595 s of wall time for 1,131 s of
  CPU. Run alone from 01:56 (``--only gatesim``, its own ``--out``), the
  check had not finished at 02:44, when it was stopped for landing.
- B2's sign-off, from 01:07, was stopped unfinished at 02:44 for landing,
  with 23 checks passed: ``lock``, ``design``, ``size``, ``structure``,
  ``antenna``, ``placement``, ``bench`` (16 of 16), ``grid``,
  ``coverage``, ``crossings``, ``equiv``, ``macros``, ``parasitics``,
  ``electrical``, ``slack``, ``corners``, ``exceptions``, ``clocks``,
  ``constrained``, ``sdc``, ``frozen``, ``routing`` and ``power``. Its
  ``mutants``, ``gatesim``, ``ir``, ``drc`` and ``lvs`` did not finish.

The verdicts that were given::

   SIGNOFF OPEN alp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN alp_a1 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL alp_a2 (not signed off): 28 passed; failed: gatesim; open: goals; not applicable: frozen, rebuilt, levels, faults

On A0 and A1 every check passed but ``goals``, open under its pending row
(1,663 cycles against 1,522). On A2 every check passed but ``gatesim``
(time-outs) and ``goals`` (1,680). ``record`` passed on all three (16, 16
and 17 items). ``mutants``: A0 28 of 30 and 19 of 20 (the survivors of
runs/r13), A1 30 of 30 and 19 of 20, A2 30 of 30 and 19 of 20; lines 100%
and branches 99.9% on each. B1 and B2 have no verdict from ``r28``; their
last whole sign-offs are ``r27``'s. The check lines of the three verdicts
are in runs/signoff_r28_excerpt.txt; the logs of B1's and B2's unfinished
runs and of A2's ``gatesim`` alone are not committed.

Every final DEF equals that of its recorded run: A0 ``a93a1374...``, B1
``b5597ddb...``, A1 ``bf68c6c6...``, B2 ``c4d5c0ec...`` and A2
``4d6d77ac...``. Power on the workload moved slightly with the bench's
payload toggles (A0 72.582 mW against 72.575 recorded), within the record
check; runs/signoff.csv is unchanged.

Project checks and proofs, all passed:

- A0: clock, spare, floorplan and route checks, scan shift, latency,
  four-state, crossing and register benches, both proofs, and ``make
  bench-faults`` (each fault caught by 12 of 12 runs).
- B1: scan shift and four-state check on its routed netlist, spare and
  clock reports, ``b1-gates`` and ``b1-xor`` (209 layers, 0 differ).
  ``b1-bench``: B1's bench on its patched RTL, 12 passed.
- A1: ``a1-checks``, ``a1-bench`` (12 passed) and both proofs.
- B2: ``b2-checks``, ``b2-bench`` (12 passed) and ``b2-faults`` (3 of 3
  caught).
- A2: ``a2-checks``, ``a2-bench`` (12 passed), both proofs, ``a2-ports``
  (12 of 12 runs agree under the latency table; 7 compared whole),
  ``a2-assert-breaks`` (8 of 8 checks caught their break, the unbroken copy
  passes) and ``a2-sweep-fault`` (the copy without the phase step fails).
- ``make bench-periods`` (clone ``r28p``): 0 of 8 pairs failed, with the
  sweep counts of runs/r25 (after / same cycle / before / undecided): A0
  at 7.843 ns 19/3/34/4; A1 at 6.666 ns 11/5/40/4 and at 7.843 ns
  19/3/34/4; A2 at 6.60 ns 11/5/41/3, 6.65 ns 11/6/40/3, 6.666 ns
  11/5/40/4, 6.70 ns 11/5/40/4 and 7.0 ns 13/5/38/4.

A clean clone of f7393e0 passed ``.ci/run`` with an empty ``HOME`` in
76.9 min, beside A2's and B1's sign-offs; its ``make bench-faults`` caught
each fault in 12 of 12 runs.

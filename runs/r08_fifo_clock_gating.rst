r08: clock gates for the FIFO words and the small registers
===========================================================

Synthesis of commit a8e0eff put 9,533 of the 11,788 flops on a gated clock.
Apart from the SRAM read registers, which are kept on plain clocks on
purpose (r04), the largest ungated group was the sample FIFO storage, 4
words of 289 bits on ``adc_clk``. The result queue pointers (8 bits each),
the bank multiplexer selects (5 bits) and the bank writer's state and mark
(4 bits each) were also left ungated, and r01 had found no cause.

Cause
-----

The FIFO is not the problem by itself. Synthesized alone, and inside the
intake alone, every storage bit was gated with the indexed write as written.
A build of only the clock and reset unit with the intake left the storage
and the write pointer ungated, so the cause lies in the resets. The write
enable (``write = wr_en & ~full``) reads ``in_valid``, whose clear is
``intake_rst_n`` from ``u_clk_rst``, a synchroniser output behind the
``test_mode`` multiplexer. With that clear taken from a reset pin instead,
the same build gated the storage. With the clear of the write pointer
(``adc_rst_n``) taken from a pin instead, it did not. Synthesis infers no
gate for an enable behind a clear that is neither a reset pin nor timed, and
in the full build it counted such bits in none of its gating figures. Turning off the keep
policy, the exception list or the aim, removing the crossing bounds from the
constraints and lowering the smallest gated set to one bit each left the
storage ungated in the full build.

The small registers have a different cause. The result queue synthesized
alone left both pointers ungated and counted 17 bits in small sets, the two
pointers and ``res_valid``, which fits a counter built with an enable per
bit. Each bank's state, each bank's mark and each bank select is a set of one
or two bits with an enable of its own. Synthesis leaves such small sets
ungated. With the smallest set lowered from four bits to one
only the marks were gated. The synthesis notes are in tools/README.rst
(Synthesis).

Fix
---

Each of these groups now sits behind an ``alp_clock_gate`` instance whose
test enable is ``scan_en``, as for the gates that synthesis infers. The
storage keeps its name, so its flops are still
``u_intake.u_fifo.storage[*][*]``, and it still changes only at an
``adc_clk`` edge.

The gates in front of registers with a clear are also held open while that
clear is low. Without this the first bench run failed from its random start
(``make bench``, which stops at the first failing run)::

   ERROR workload: unexpected result c31d0ed7c31d0ed7
   ERROR workload: STATUS after reset: register 008 reads 00000000, expected 00000002

The synchronised core reset can start low, so the simulator sees no falling
edge on it, and a register with an asynchronous clear then clears only at a
clock edge. Behind a closed gate no edge comes, so the queue pointers can
keep their random start values, and the queue then reads as not empty after
reset. That reading fits both error lines, and the runs pass with the gates
held open. In silicon the clear acts without a clock, so holding the gate
open in reset changes nothing there.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Gate enable
   * - ``u_intake.u_fifo.storage[i]``
     - 4 x 289
     - ``write`` and ``wr_bin == i``, one gate per word
   * - ``u_intake.u_fifo.wr_bin``, ``wr_gray``
     - 6
     - ``write``, or the write-side reset
   * - ``u_queue.write_pointer``
     - 8
     - ``write_high``, or reset
   * - ``u_queue.read_pointer``
     - 8
     - ``read_last``, or reset
   * - ``u_bank_writer.state``
     - 4
     - any change of a bank state, or reset
   * - ``u_bank_writer.mark``
     - 4
     - ``scan_start``
   * - ``u_banks.mux_bank``
     - 5
     - the read load of slice 0, which all slices share

Results
-------

The gated share counts the flops whose clock pin is on the output of a clock
gate in the flat synthesized netlist (``scripts/gated_share.py``), the AXI
flops on ``axi_clk`` included. Cells are those of the flat build, at 6
lanes.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Clock gates
     - Flops on a gated clock
     - Cells
   * - before, commit a8e0eff
     - 1,928
     - 9,533 of 11,788 (80.87%)
     - 103,581
   * - after, this branch
     - 1,938
     - 10,724 of 11,788 (90.97%)
     - 100,893

The 2,688 fewer cells are mostly the hold multiplexers of the storage. The
build with modules kept went from 102,212 to 99,527 cells. Of the 1,064
flops still on plain clocks, 704 are the SRAM read registers, and most of the
rest are pipeline valids, synchronisers and registers without an enable.

One intermediate build also gated 116 bits of ``u_regs`` while keeping their
multiplexers, and the final build did not. That variation was not
investigated.

Checks
------

These ran on commit 579581f:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench``, twelve runs from a random start
     - 12 passed, ``scan_cycles`` 1,663
   * - ``make bench-latency``
     - 101 cycles, as before
   * - ``make crossing-sim``
     - pass, 241,890 storage changes checked
   * - ``make xcheck``
     - pass, no unknown control output in 377 cycles
   * - sign-off ``lock``, ``design`` and ``bench``
     - 3 passed, bench 16 of 16 items
   * - Verilator lint of the RTL
     - no warning at the default level

The equivalence proof, the scan shift simulation, mutants and the layout
were not run. The clock stage splits each gate into copies of at most five
registers, so the four storage gates with 289 flops each will become many
copies on ``adc_clk``. That tree and its timing are unchecked until the
layout is rebuilt.

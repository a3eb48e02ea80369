r09: internal checks held off in reset
======================================

Commit c707d9c removed eleven internal assertions from the bank writer, the
banks, the demodulation controller, the back end, the solver and the result
queue. They were immediate assertions, evaluated at every clock from time
zero. As that commit records, every bench run from a random start failed on
them at 4 ns, which is the first core clock edge, before the synchronised
reset had cleared the state they read. That failure was not run again here.

Fix
---

The same eleven checks are back as concurrent assertions. Each is disabled
while the module's reset is low and until a flag has seen that reset low at
a clock edge. The reset alone is not enough, because the synchronised core
reset can start released from a random state and only clear at the first
edge. The flag and the checks sit between ``translate_off`` and
``translate_on``, so synthesis never sees them. The synthesized netlist of
the new RTL has the same 100,893 cells and 10,724 gated flops as that of
commit 579581f, and no flag register.

.. list-table::
   :header-rows: 1

   * - Check
     - Module
     - Holds at every clock after reset
   * - ``start_on_full``
     - ``alp_bank_writer``
     - a read starts only on a full bank
   * - ``done_on_reading``
     - ``alp_bank_writer``
     - a read ends only on a bank being read
   * - ``bank_exclusive``
     - ``alp_banks``
     - the writer and the reader never use one bank in one cycle
   * - ``start_with_full``
     - ``alp_demod_ctrl``
     - ``read_start`` comes with ``full_valid``
   * - ``lanes_in_read``
     - ``alp_demod_ctrl``
     - lanes are active only in the read and drain states
   * - ``buffer_held``
     - ``alp_backend``
     - the I/Q buffer stays valid until step 44 releases it
   * - ``write_with_input``
     - ``alp_result_queue``
     - the second word of an entry is written while its input is valid
   * - ``level_in_range``
     - ``alp_result_queue``
     - the level never exceeds 128 entries
   * - ``read_without_bypass``
     - ``alp_result_queue``
     - no bypass while an entry is read
   * - ``adds_apart``
     - ``alp_solver``
     - the two product halves are never added in one cycle
   * - ``recip_on_time``
     - ``alp_solver``
     - the reciprocal is done at schedule cycle 28 and at no other

Each check seen to fail
-----------------------

``make assert-breaks`` writes one broken copy of ``rtl/`` for each check
into the build folder (``scripts/assert_breaks.py``), runs the bench run
named for it in the simulator, and passes only if every run fails on its own
check. All eleven failed as expected. The run used the workload run for ten
breaks and ``+test=random +seed=3`` for ``write_with_input``, because that
break shows only while the result port holds off a result. The message lines
of that run are in ``tools/assert_breaks_excerpt.txt``. The target itself
was seen to fail on a copy of the tree whose ``level_in_range`` bound had
been loosened to 255: it reported that check as missed, 10 of 11 caught, and
exited with an error.

.. list-table::
   :header-rows: 1

   * - Check
     - Break
     - First failure (ns)
   * - ``start_on_full``
     - a filling bank counts as full
     - 82,225
   * - ``done_on_reading``
     - a started read leaves the bank full
     - 114,840
   * - ``bank_exclusive``
     - the bank select of the read is inverted
     - 102,807
   * - ``start_with_full``
     - the controller starts without a full bank
     - 224
   * - ``lanes_in_read``
     - the drain state ends at once
     - 114,848
   * - ``buffer_held``
     - the buffer is released at step 4
     - 114,950
   * - ``write_with_input``
     - a write starts without ``in_valid``
     - 116,472
   * - ``level_in_range``
     - the write pointer resets to 200
     - 208
   * - ``read_without_bypass``
     - a read starts on an empty queue, and the bypass ignores reads
     - 224
   * - ``adds_apart``
     - the high half adds with the low one
     - 115,044
   * - ``recip_on_time``
     - the reciprocal starts a cycle late
     - 115,515

The same copies were also built in Verilator at ``-O0`` and run once each
with the same run, from the bench's random start of seed 1, by a loop outside
the project. Verilator stops at the first failed assertion. Ten copies
stopped on their own check, nine of them within 8 ns of the times above and
``write_with_input`` at 115,711 ns. For example::

   [216000] %Error: alp_result_queue.sv:180: Assertion failed in alp_tb.dut.u_queue.level_in_range: 'assert' failed.

The ``start_with_full`` copy stopped on ``start_on_full`` in the same cycle
(224 ns), as both checks read the same condition from the two sides of the
handshake, so Verilator did not show that copy's own check failing.

Checks
------

These ran on commit e037f9c:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make bench``, twelve runs from a random start in Verilator
     - 12 passed, ``scan_cycles`` 1,663
   * - ``make bench-random``, twelve runs from a random two-state start in the simulator
     - 12 passed
   * - ``make assert-breaks``
     - 11 of 11 checks caught their break
   * - ``make xcheck``, ``make crossing-sim``
     - pass
   * - sign-off ``lock``, ``design`` and ``bench``
     - 3 passed, bench 16 of 16 items
   * - Verilator lint of the RTL
     - no warning at the default level

Under ``-Wall`` Verilator adds one note, that ``core_rst_n`` is used both as
a clear and as data, which the ``disable iff`` terms of the checks cause.
Ten of the breaks were run in the simulator only. Mutants and coverage were
not run, and the checks take no part in the netlist simulations.

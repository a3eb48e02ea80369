r13: the three surviving mutants
================================

The sign-off's mutant check passes its bars on the current RTL (commit
73c7ddf) with three survivors. This record gives what each one changes, what
was tried against it and what the simulator showed. None of the three could
be shown at the ports under inputs that the specification allows, so no run
catches them and they stay survivors. One directed part was added to the
bench for the case that comes nearest to survivor 95. It checks behaviour that
the interface document specifies, but it does not catch that mutant.

The scratch copies of ``rtl/`` with each mutant applied by hand, the probes
and their logs are in the build folder (``build/scratch``) and are not
committed. The probes read signals inside ``dut``, which the sign-off does not
allow in the bench, so they stayed out of ``tb/alp_tb.sv``. Those runs used the
simulator with the bench's own command line and the twelve runs of
``design.json``.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Number
     - Place
     - Change
     - Shown at the ports
   * - 18
     - ``rtl/alp_clock_gate.sv:10``
     - ``SCE`` of ``u_intake.u_fifo.g_entry[3].u_gate.u_cell`` stuck at 1, so
       FIFO entry 3 takes ``in_word`` at every ``adc_clk`` edge
     - no, not at a ``core_clk`` of more than five times ``adc_clk``
   * - 20
     - ``rtl/alp_sram_512x64.sv:12``
     - ``A_CLK`` of ``u_banks.u_s1.u_macro`` inverted
     - no, not at any lane count from 4 to 8
   * - 95
     - ``rtl/alp_recipe.sv:36``
     - ``host_read`` never reset
     - no, the flag's only load is reloaded before it is used

Survivor 18
~~~~~~~~~~~

With the mutant, entry 3 is written with the latest sampled beat at every
``adc_clk`` edge, so its word changes one ``adc_clk`` period after the write
if a new beat came in meanwhile. The read side pops every word as soon as the
synchronised write pointer shows it, and nothing in the core can hold it
off. A probe that timed every word from its write edge to the ``core_clk``
edge that loads it into the beat register gave a longest wait of 23.530 ns,
exactly three ``core_clk`` cycles (two synchroniser flops and the beat
register), in the 9,216 words of the workload run. The next ``adc_clk`` edge
comes 40 ns after the write, so the changed word is never read.

Resets do not lengthen the wait. ``rst_core_n`` clears both sides of the FIFO
together, and the write side leaves reset at the second or third ``adc_clk``
edge after the pin rises, later than the read side. ``rst_adc_n`` alone stops the writes and lets the read side
drain. In ``test_mode`` both sides take the same pin. ``scan_en`` at 1 opens
every entry's gate in the RTL as well, so it cannot separate the two either.

A scratch run at a faster ``adc_clk`` shows the effect. It sent four scans one
at a time, each drained before the next, with the ``adc_clk`` period set by a
plusarg of the scratch bench:

.. list-table::
   :header-rows: 1

   * - ``adc_clk`` period
     - Unmodified RTL
     - Mutant 18
   * - 40 ns
     - pass
     - pass
   * - 24 ns
     - 
     - pass
   * - 23 ns
     - 
     - fail, wrong position in every scan
   * - 20 ns
     - pass
     - fail (``case 0: result 104ff26c0004f317, model 104ff26c0004f2db``)

The mutant shows once the ``adc_clk`` period falls below the three
``core_clk`` cycles of the read, a ratio of under 3. The specification
(Intake) rests the FIFO's depth and the ADC's freedom from stalls on
``core_clk`` being more than five times ``adc_clk``, and the interface gives
``adc_clk`` as 40 ns, so such a run tests the block outside its specification
and was not added.

Survivor 20
~~~~~~~~~~~

Every input of the SRAM changes only at a rising ``core_clk`` edge, so the
macro on the falling edge performs the same writes and reads half a cycle
early. The read register beside its pins then loads the output of the
access in the next cycle, where there is one, instead of its own. At 6 lanes the demodulation controller
reads each beat in three slots in consecutive cycles without a gap. Channels
4 to 7, which s1 holds, go to lanes 4 and 5 in slot 0 and to lanes 0 and 1 in
slot 1. Both reads are followed by a read of the same address, so their data
is right. Only the slot-2 read is followed by the next beat's address, and in
slot 2 no lane takes a channel of s1. A probe that printed the s1 word at
each beat presented to the lanes, over the first 2,000 of the workload run,
found the word different from the unmodified RTL's in 511 of the 666 slot-2
presentations and in none of slot 0 or 1.

No other path reads the banks. The registers give no access to them, the
SRAMs' test pins are tied off, and ``scan_out`` is 0 in the RTL. The lane
count is a parameter that the sign-off's bench may not override. The
controller has no stall inside a bank read, because the lanes hold only
between banks. Another lane count would not help either: at every count from
4 to 8 the last slot of a beat takes channels of s2 and s3 only (12 to 15 at
4 and 6 lanes, 15 at 5, 14 and 15 at 7, 8 to 15 at 8), so s1 is never read
in the slot that is followed by a new address.

Survivor 95
~~~~~~~~~~~

The flag ``host_read`` loads the read register ``pin_data`` one cycle after a
host read of the recipe SRAM. The recipe port's enable from the registers is
reset by ``core_rst_n``, so the unreset flag is 0 from the first edge in reset
on. The only difference is at that first edge: when a core reset lands in the
cycle in which ``host_read`` is 1, the mutant loads ``pin_data`` once more.
``pin_data`` reaches the ports only through ``host_rdata``, which is reset,
and through the demodulation controller's recipe words, and either load
follows a fresh load of ``pin_data`` by ``host_read`` or ``demod_read``.

The new part ``reset_recipe`` of the run ``+test=reset_domains`` puts the case
that comes nearest to this mutant in the bench. It issues a read of a recipe word
ten times, asserts all three reset pins 0 to 9 ``core_clk`` cycles after the
slave took the command, and then checks that ``RECIPE_RDATA_LO``,
``RECIPE_RDATA_HI`` and ``RECIPE_ADDR`` read 0 and ``STATUS`` reads 0x2, that the
word reads back as written, and that a scan after the last reset gives the
model's result. The resets fall on both sides of the write response (4 of 10
after it). A probe at each reset showed that the reset at 4 cycles landed
while ``host_read`` was 1: the mutant then loaded ``pin_data`` with
0000000000000000 where the unmodified RTL kept 000000000000d000, and nothing
at the ports differed.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``+test=reset_domains``
   * - unmodified
     - pass (``reset_recipe: 10 core resets across a recipe read, 4 after its answer``)
   * - mutant 95
     - pass, not caught
   * - ``host_rdata`` without its reset (broken copy)
     - fail (``RECIPE_RDATA_LO after a reset at delay 0: register 038 reads
       000279dd, expected 00000000``)

The broken copy shows that the new checks can fail. The existing check of
``RECIPE_RDATA`` after ``rst_core_n`` in the same run fails on it too.

The part runs inside ``+test=reset_domains`` and not as a run of its own,
because the sign-off allows a bench twelve runs at most and ``design.json``
already lists twelve.

Commands
--------

The scratch runs (``build/scratch/run.sh RTLDIR BENCH LOG PLUSARGS``) call the
simulator on the files of ``design.json`` with ``rtl/`` taken from RTLDIR and
``+period_ns=7.843`` appended, as ``make bench`` does. ``make bench
SIM_JOBS=3`` gave the bench times below, with the simulator's build left out. All twelve runs passed
on each of the three mutant copies and on the unmodified copy (48 runs).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before (commit 73c7ddf)
     - After (this branch)
   * - ``make bench``, 12 runs
     - 12 passed in 22.5 s
     - 12 passed in 19.6 s (``reset_domains`` 1.79 s)
   * - sign-off ``bench``
     - not run
     - PASS, 16 of 16 items, 870 s with the build
   * - sign-off ``coverage``
     - not run
     - PASS, 3 of 3 items, 842 s
   * - sign-off ``mutants``
     - PASS, 28 of 30 and 19 of 20 caught, 2450 s
     - PASS, 28 of 30 and 19 of 20 caught, 3020 s
   * - survivors
     - 18, 20, 95
     - 18, 20, 95

Both runs drew the same mutants, with the same numbers and changes in
``mutants/mutants.csv``. Each replaced the 6 that its proof showed equivalent,
and its note gives 25 more set aside by rule and redrawn. The sign-off lines of the
run on this branch were:

::

   PASS  bench        16 of 16 items passed, 870 s
   PASS  mutants      2 of 2 items passed, 3020 s
           note: survivor 18 (all): rtl/alp_clock_gate.sv:10: u_intake.u_fifo.g_entry[0].u_gate.test_enable stuck at 1 at pin SCE of u_intake.u_fifo.g_entry[3].u_gate.u_cell
           note: survivor 20 (all): rtl/alp_sram_512x64.sv:12: u_backend.u_solver.u_recip.clk inverted at pin A_CLK of u_banks.u_s1.u_macro
           note: survivor 95 (control): rtl/alp_recipe.sv:36: u_recipe.host_read is never reset

The check names the net at ``A_CLK`` after one of its loads, but it is
``core_clk``. The run on this branch was
``signoff run signoff/alp.toml --only design,bench,coverage,mutants -j 1 --out
build/signoff-mut``. The run before it took the files of commit 73c7ddf,
unpacked from git into the build folder, with
``signoff run signoff/alp.toml --only design,mutants -j 1 --out
build/signoff-mut-before``, so its bench and coverage were not run. The
machine was shared with other jobs at a load of about 20, which slowed every
check. A first attempt at the run on this branch stopped after its
bench and coverage, with no mutant line, verdict or report, at the moment
when another sign-off on the machine stopped too. Its cause was not found,
and the run above was started again from the beginning.

Open
----

The three mutants stay survivors. Survivor 18 needs a ``core_clk`` under
three times ``adc_clk``, which is outside what the specification allows, and
survivors 20 and 95 change nothing at the ports. No proof of their
equivalence was run here, and the mutant check's own proof did not replace
them as equivalent.

B1 testbench on the patched and the A0 RTL
==========================================

The B1 sources are A0's ``rtl/`` and ``tb/`` with ``eco/b1_rounding.patch``
and ``eco/b1_overrun.patch`` applied by ``make b1-src`` (specification, B1
respin). The testbench keeps A0's twelve runs. The rounding checks run in
``test=special`` and at the start of every run, and the overrun checks in a
second part of ``test=events``. These runs were made at commit c762c77 with
the simulator named in tools/README.rst, from a build with optimisation, unless
a row says otherwise. The single-change runs and the broken copies were made
at commit 3f53d0a, whose patches differ only in two bench comments.

Patched RTL
-----------

``make b1-bench`` passed all twelve runs with both changes, and so did each
change alone (``B1_CHANGES=rounding``, ``B1_CHANGES=overrun``)::

   sim: +test=special                pass   0.48 s
   sim: +test=events                 pass   2.66 s
   sim: B1 (rounding overrun) on patched RTL: 12 passed, 0 failed in 11.489528780 s

The runs printed::

   model: 35 cases agree with the generator, worst dX 3.59e-04 periods, dA 9.16e-05
   model: 2 cases round differently half to even
   overrun: the overrun is 8 core edges after the sampling
   overrun: W1C after the overrun 7, in its cycle 2, before it 3

The two cases that round differently are ``half_fringe`` and the rounding
case ``even_tie``. Sign-off's bench check ran on the B1 design description
through a configuration kept in the build folder, which names only the
design description, the locked limits and the four SRAMs
(``signoff run ... --only design,bench``)::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 56 s

It gave ``rtl_simulation_s`` 8.7 s for the twelve runs, against the bench's
budget of 40 s.

.. list-table::
   :header-rows: 1

   * - Build
     - Runs passed
     - Time of the twelve runs (s)
   * - A0 bench on A0 RTL (``make bench``)
     - 12 of 12
     - 12.8
   * - B1, both changes
     - 12 of 12
     - 11.5
   * - B1, rounding alone
     - 12 of 12
     - 9.2
   * - B1, overrun alone
     - 12 of 12
     - 10.6
   * - B1 bench on A0 RTL (``B1_RTL=a0``)
     - 10 of 12
     - 10.9

A0 RTL
------

``make b1-bench B1_RTL=a0`` builds the same B1 testbench on A0's RTL. Both
changes' runs failed::

   sim: +test=special                FAIL   0.42 s  BENCH FAIL special: 2 errors
   sim: +test=events                 FAIL   2.30 s  BENCH FAIL overrun: too many errors

   ERROR special: case 20: result 44eff995004dff96, model 44eff9950038aa41, differing fields: position
   ERROR special: case 30: result 44eff99b004dfbf5, model 44eff99b0038a6a0, differing fields: position
   ERROR overrun: STATUS after an overrun: register 008 reads 00000005, expected 00000105
   ERROR overrun: STATUS right after rst_axi_n: register 008 reads 00000005, expected 00000105
   ERROR overrun: STATUS right after rst_adc_n: register 008 reads 00000005, expected 00000105
   ERROR overrun: STATUS two scans after an overrun: register 008 reads 00000005, expected 00000105
   ERROR overrun: round 0: overrun at 8, W1C at 4, STATUS 005

Only the even tie of the six rounding cases fails, as it should, because the
other five round alike in A0 and B1.

Broken copies
-------------

The checks that A0's RTL passes by having no flag (a flag that clears too
easily, or not at all) and the checks of the reference model were each seen
to fail on a copy of the B1 sources with one change. These builds were made
without optimisation, by hand, and only the run named was made. The first
line of each failure was:

.. list-table::
   :header-rows: 1

   * - Change to the B1 copy
     - Run
     - First failing line
   * - the W1C wins over an overrun in the same cycle
     - events
     - ``round 3: overrun at 8, W1C at 8, STATUS 005``
   * - the W1C ignores ``wstrb[1]``
     - events
     - ``STATUS after a W1C without byte lane 1: register 008 reads 00000005, expected 00000105``
   * - the W1C ignores the data bit
     - events
     - ``STATUS after writing 1 to every other bit: register 008 reads 00000005, expected 00000105``
   * - the flag has no reset, from a random start
     - events
     - ``STATUS after reset: register 008 reads 00000102, expected 00000002``
   * - the flag has no reset, from a start of zeros (``+verilator+rand+reset+0``)
     - events
     - ``STATUS right after rst_core_n: register 008 reads 00000102, expected 00000002``
   * - every drop sets the flag (``ev_drop`` for ``bank_overrun``)
     - events
     - ``STATUS after a drop at a full bank: register 008 reads 00000105, expected 00000005``
   * - the register block is also reset by ``axi_rst_n``
     - events
     - ``STATUS right after rst_axi_n: register 008 reads 00000005, expected 00000105``
   * - the register block is also reset by ``rst_adc_n``
     - events
     - ``STATUS right after rst_adc_n: register 008 reads 00000005, expected 00000105``
   * - A0's model, which rounds half up
     - special
     - ``case 20 has tie flag 1, half up 44eff995004dff96, half to even 44eff995004dff96``
   * - the half-to-even result in the header of ``rounding_01.hex`` replaced by the half-up one
     - special
     - ``model rounds case 30 half to even as 44eff99b0038a6a0, generator 44eff99b004dfbf5 (differing: position)``

A patch whose context no longer matches stops ``make b1-src``. A rounding
patch applied to a copy in which the comment above the fringe order had
changed gave ``Hunk #2 FAILED at 83`` and exit 1, and a line added at the top
of ``alp_regs.sv`` only moved the overrun patch's hunks by one line.

Not run
-------

Coverage, mutants and the netlist simulations of sign-off were not run on
B1, and neither was the ECO on A0's layout, which the B1 sign-off covers.
The broken copies were made by hand in the build folder and are not a
committed test.

r17: power of A0 on the workload
================================

Run ``a0-power`` was the sign-off's power check alone on the A0 layout of
release 1.0::

   signoff run signoff/alp.toml --only power --out build/signoff/a0-power

The DEF that it read has the SHA-256 that its report.json lists
(a93a1374...), which is also that of build/alp/final/alp.def, the layout
whose routed netlist is read below. It gave ``power_mw`` 72.575 on the bench
run ``test=workload`` in mode ``func`` at the typical corner, with activity
on 100% of 418,431 pins. The sign-off notes that the activity comes from a
run without cell delays, so glitch power is left out of every figure here.

The split by class and unit was made by scripts/power_report.py from the
run's instance table, A0's routed netlist and the run's pin activity. The
command was the make target with A0's defaults and another output file,
because the default (build/alp/power/power_report.rst) lies in the layout's
build folder::

   make power-report POWER_OUT=build/power-test/make/power_report.rst

It took 29 s and printed, among its tables::

   power report: 196864 instances, 72.575 mW
   power report: clock network: 1390 buffers, 2876 gates, 12198 sinks
   power report: units: 16791 cells named, 2394 clock gates by their sinks, 38 unreached
   power report: classes add up to 72.575 mW, table total 72.575 mW

You can rebuild the report of another layout by setting ``POWER_TABLE``,
``POWER_NETLIST``, ``POWER_ACTIVITY`` and ``POWER_NAME``.

Power by class
--------------

Clock tree cells are the buffers and inverters reached from ``core_clk`` and
``adc_clk`` on the way to the clock pins of registers, gates and SRAMs. A
register on a gated clock has at least one clock gate between it and the
port. Power is in mW.

=========================  =======  ========  =========  =======  ======  ======
Class                        Cells  Internal  Switching  Leakage   Total   Share
=========================  =======  ========  =========  =======  ======  ======
clock tree, ungated          1,390    12.967      9.165    0.001  22.133   30.5%
clock tree, behind a gate        0     0.000      0.000    0.000   0.000    0.0%
clock gates                  2,876     6.409      1.066    0.001   7.476   10.3%
registers, ungated clock     1,064     5.058      0.081    0.001   5.140    7.1%
registers, gated clock      10,724    11.369      1.276    0.008  12.653   17.4%
SRAMs                           12     8.528      0.012    0.004   8.544   11.8%
data logic                 101,518     4.598      9.777    0.012  14.387   19.8%
spare flops                    398     2.241      0.000    0.000   2.242    3.1%
spare gates                  1,990     0.000      0.000    0.000   0.000    0.0%
physical cells              76,892     0.000      0.000    0.000   0.000    0.0%
total                      196,864    51.171     21.377    0.027  72.575  100.0%
=========================  =======  ========  =========  =======  ======  ======

The same run's report.json splits the total as clock 29.609 mW, sequential
20.034 mW, combinational 14.387 mW and macros 8.544 mW. The clock tree and
the clock gates above add up to 29.609 mW, the registers and spare flops to
20.035 mW, and the data logic and the SRAMs match the other two.

Power by unit
-------------

Cells with a hierarchical name take the unit of their name, with the units
and prefixes of scripts/unit_image.py. Other cells take the unit of the
nearest named cell through the netlist, leaving out the clock tree and the
pins ``CLK``, ``RESET_B``, ``SCD`` and ``SCE``. Unnamed clock gates
(``clockgate$_N`` and their parts) take the unit of most of the registers
behind them. Clock duty is the mean over a unit's registers of the toggles
at the register's clock pin over those at its clock port.

====================================  =========  ============  ==============  =============  ========  ========  ======  ==========
Unit                                  Registers  Registers mW  Clock gates mW  Data logic mW  SRAMs mW  Total mW   Share  Clock duty
====================================  =========  ============  ==============  =============  ========  ========  ======  ==========
intake and FIFO                           1,760         1.678           0.730          0.485     0.000     2.893    4.0%       29.8%
bank read registers, multiplexer            884         3.573           0.314          0.717     8.537    13.142   18.1%       82.3%
lane 0                                      677         1.860           0.663          2.316     0.000     4.839    6.7%       30.6%
lane 1                                      677         1.843           0.660          2.405     0.000     4.907    6.8%       30.6%
lane 2                                      677         1.826           0.655          2.405     0.000     4.887    6.7%       30.6%
lane 3                                      677         1.847           0.642          2.308     0.000     4.798    6.6%       30.6%
lane 4                                      565         1.420           0.574          1.753     0.000     3.748    5.2%       28.3%
lane 5                                      565         1.454           0.562          1.733     0.000     3.749    5.2%       28.3%
demodulation control, I/Q buffer          2,100         0.442           1.142          0.052     0.000     1.636    2.3%        2.3%
phase                                       879         0.087           0.407          0.043     0.000     0.537    0.7%        1.4%
unwrap                                      256         0.035           0.113          0.016     0.000     0.165    0.2%        2.6%
solver, back-end control                  1,473         0.164           0.668          0.060     0.000     0.893    1.2%        1.7%
result queue                                 84         0.305           0.010          0.000     0.000     0.315    0.4%       81.0%
registers and AXI                           353         0.909           0.063          0.012     0.000     0.985    1.4%       49.6%
recipe                                      131         0.297           0.025          0.004     0.007     0.332    0.5%       51.1%
spare clusters                                0         0.000           0.000          0.000     0.000     0.000    0.0%           -
clocking, clock tree, repair buffers         30         0.051           0.248          0.077     0.000     0.376    0.5%       41.4%
clock tree                                    -             -               -              -         -    22.133   30.5%           -
spare cells                                   -             -               -              -         -     2.242    3.1%           -
physical cells                                -             -               -              -         -     0.000    0.0%           -
total                                    11,788        17.793           7.476         14.387     8.544    72.575  100.0%           -
====================================  =========  ============  ==============  =============  ========  ========  ======  ==========

Where the clock power goes
--------------------------

No tree cell and no clock gate lies behind a clock gate, so all 22.133 mW
of the tree toggle at every clock edge. Of it, 21.617 mW is on ``core_clk`` (1,258 cells) and 0.516 mW
on ``adc_clk`` (132 cells). The power is spread over many cells, and the
largest single cell (``clk_tap_1_1``, ``sg13g2_buf_16``) takes 0.060 mW. The
leaf buffers below the 16 taps (``clkbuf_leaf_*_clk_tap_*``, 824 cells, 575
of them of size 8 or 16) take 12.878 mW, or 17.7% of the block, and the
buffers above them (``clkbuf_*__f_clk_tap_*``, 216 cells) another
3.778 mW. Levels 12 to 14 of ``core_clk`` hold 1,038 cells and 16.15 mW.
The fixed top of the tree (root, trunks, centre, branches, taps, their
splits and pads, 63 cells) takes 2.202 mW, and the SRAM clock buffers
(``clk_sram_*``, 132 cells) take 2.258 mW.

A register on an ungated clock draws 4.8 uW on average and one on a gated
clock 1.18 uW, while each clock gate draws 2.6 uW whatever its enable. The
398 spare flops sit on ungated leaves and draw 2.242 mW without switching,
more than a lane's registers. In the demodulation control and the back end
(phase, unwrap, solver) the registers are clocked in 1.4% to 2.6% of the
cycles on average, and the units' clock gates take more power than their
registers. The clock tree, the gates and the internal power of every flop,
spare flops included, come to 48.278 mW (66.5%).

The duty of a gate is the toggles at its ``GCLK`` over those at its clock
port. Registers counts the registers whose nearest gate is in the row, and
the power is that of the gates alone.

==============  =====  =========  ========
Duty            Gates  Registers  Gates mW
==============  =====  =========  ========
never enabled       7         32     0.013
up to 1%        1,108      4,246     2.134
1% to 5%          253      1,081     0.502
5% to 10%           0          0     0.000
10% to 25%        857      2,749     2.087
25% to 50%        587      2,321     2.661
50% to 75%          0          0     0.000
75% to 99.9%       64        295     0.078
always enabled      0          0     0.000
==============  =====  =========  ========

Checks and gaps
---------------

The script stops with exit status 1 when a file is missing, a table row or
activity line cannot be parsed, a row's total differs from its parts by more
than 1e-6 of the row, a netlist instance has no row, an instance with power
is not in the netlist, or the classes or units differ from the table's total
by more than 1 uW. Copies of the inputs with one fault each were run, and
each stopped with exit status 1:

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - table with one row cut after its cell name
     - ``table_truncated.tsv:100000: cannot parse '_117043_\tsg13g2_a21oi_1\t0.0'``
   * - table with the last 8 characters of one row cut off
     - ``table_cut_digits.tsv:150000: total 9.8504131074 is not internal + switching + leakage``
   * - table without the row of ``clk_root``
     - ``1 netlist instances have no row in the table, such as clk_root``
   * - netlist without ``clk_root``
     - ``1 instances with power are not in the netlist, such as clk_root``
   * - activity with one line cut after its pin name
     - ``activity_truncated.tcl:286946: cannot parse ...``
   * - a table path that does not exist
     - ``no power table build/power-test/missing.tsv``

The class and unit sums are taken over the same rows as the table's total,
so no input can make them differ, and these two checks were not seen to
fail. They would fail only on a fault in the sorting.

The unit search is written again for the netlist, because
scripts/unit_image.py reads the DEF in KLayout. Its result was not compared
cell by cell with the picture's, and where two units tie, the order of the
nets can choose differently. Thirty-eight unnamed cells reach no named cell
and count under clocking. The lanes are found from the names, so a layout
with another lane count needs no option.

No clock gate in A0 lies behind another gate, so those rows are empty here.
The trace through a gate behind a gate, and through an ``assign``, was run
only on a nine-cell netlist written for the purpose and not kept.

Alignment processor integration
===============================

``alp`` is a hard block of 2,434.56 x 1,954.26 um in IHP SG13G2. It contains
about 120,000 standard cells and 12 SRAMs, runs at 127.5 MHz on ``core_clk``
and takes a 25 MHz sample stream on its own ``adc_clk``. It uses Metal1 to
TopMetal1 and leaves TopMetal2 to the chip, whose grid feeds it through the
block's TopMetal1 straps. You place it as a macro from its LEF abstract, time
it with its Liberty views or flat with its netlist and SPEF, and merge its GDS
into the chip.

The block comes in five revisions: A0, its metal-only respin B1, the power
revision A1, its metal-only respin B2 and the 150 MHz speed grade A2 (see
the sections below). Each passes every sign-off check but the throughput
goal, which each misses: a result comes 1,663 cycles after its scan's last
beat (A2 1,680) against the 1,522 of the requirements (specification,
Back-end cycle budget). The figures below are those of the A0
layout of release 1.0 (commit d15ad38 of the layout, run ``a0``), whose views
``make handoff`` builds; B1 changes metal only, and its views are built the
same way with ``REV=b1``.

Pins
----

Every signal pin lies on the outline, on Metal2 on the north and south edges
and on Metal3 on the east and west edges. The positions below are the pin
centres along the edge, in um from the block's lower left corner (x on the
north and south edges, y on the east and west edges). The LEF gives every
pin's shape.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - From
     - To
   * - ``core_clk``, ``rst_core_n``, ``axi_clk_en``
     - south
     - Metal2
     - 157.9
     - 159.8
   * - ``adc_clk``, ``rst_adc_n``, ``adc_valid``, ``adc_sos``, ``adc_data[255:0]``, ``adc_pos[31:0]``
     - north
     - Metal2
     - 967.2
     - 1,466.4
   * - ``axi_*``, ``rst_axi_n``, ``irq``
     - east
     - Metal3
     - 150.8
     - 346.5
   * - ``res_valid``, ``res_ready``, ``res_data[63:0]``
     - east
     - Metal3
     - 532.1
     - 586.7
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``test_mode``, ``scan_en``
     - west
     - Metal3
     - 100.4
     - 519.5

``core_clk`` enters at the south-west corner, where the root of the block's
clock tree sits, and ``adc_clk`` in the middle of the north edge above the
sample intake. Each signal pin is 0.2 um wide and 0.72 um deep and carries
its antenna areas in the LEF. The abstract blocks Metal1 to TopMetal1 over
the whole outline, so you reach the signal pins from outside the edge and
route nothing across the block below TopMetal2.

Supplies
--------

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps. They run
north to south from y = 11.12 to 1,943.14 um, 5 um wide, 32 of each net at a
pitch of 75.6 um. The first ``VDD`` strap starts at x = 26.48 um and the first
``VSS`` strap at x = 64.28 um. Below them the block has its own Metal4 and
Metal5 grid and the Metal5 stripes over each SRAM.

You connect the block by crossing these straps with TopMetal2 straps and
placing TopVia2 at every crossing. The block's sign-off assumed TopMetal2
straps 10 um wide and running east to west, one of each net every 100 um,
with ``VDD`` centred 25 um and ``VSS`` 75 um above the block's south edge. If
your straps are narrower or farther apart, the block's own drop grows and
must be computed again.

The static IR-drop limit of 3% per rail holds for the whole path from the
pads to the cells, so the block's drop and the chip's add. In sign-off run
``a0`` the block dropped 0.093% on ``VDD`` and 0.080% on ``VSS`` from the
TopMetal2 crossings down to its cells, at the workload's 72.6 mW. That is
3.1% and 2.7% of the budget, which leaves 2.91% on ``VDD`` and 2.92% on
``VSS`` for the chip's grid, bumps and package.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 7.843 ns (127.5 MHz)
     - pin ``core_clk``
   * - ``axi_clk``
     - 15.686 ns
     - ``core_clk`` through a clock gate inside the block, enabled by ``axi_clk_en``
   * - ``adc_clk``
     - 40.0 ns (25 MHz)
     - pin ``adc_clk``, asynchronous to the other two

The block's clock tree is built and fixed. For balancing you need its
insertion delay, which is the latest arrival at a register or SRAM clock pin,
and its skew, both from the clock report on the release layout. The port
budgets below count from the mean arrival at the registers, as the hand-off
target reads it on the same layout.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` insertion (ns)
     - ``core_clk`` skew (ns)
     - ``core_clk`` mean arrival (ns)
     - ``adc_clk`` insertion (ns)
     - ``adc_clk`` skew (ns)
     - ``adc_clk`` mean arrival (ns)
   * - slow
     - 2.295
     - 0.465
     - 2.110
     - 1.361
     - 0.389
     - 1.208
   * - typical
     - 1.461
     - 0.297
     - 1.346
     - 0.876
     - 0.250
     - 0.784
   * - fast
     - 0.988
     - 0.198
     - 0.921
     - 0.593
     - 0.167
     - 0.540

The timing views carry the same tree as clock tree path arcs on each clock
pin, so a chip tree builder that reads them can balance ``core_clk`` without
these numbers.

``axi_clk`` has the phase of the host's 63.75 MHz clock. Drive
``axi_clk_en`` from the chip's clock divider so that it is high in every
second ``core_clk`` cycle, in the cycle that ends on a rising edge of the
host's clock. The block's gate then passes edges 1, 2 and 5 of ``core_clk``
as one ``axi_clk`` cycle. Either phase relative to reset release is allowed.
``axi_clk_en`` is an input on ``core_clk`` with the budget of the result port
below. Because ``axi_clk`` is made inside the block, the timing views relate
the AXI ports to ``core_clk``. Time them at the chip against ``axi_clk``, so
that the AXI paths get the two ``core_clk`` cycles of an ``axi_clk`` cycle and
not one.

``adc_clk`` shares no phase with ``core_clk``. The samples cross into the core
through a FIFO with Gray-coded pointers inside the block. Treat ``adc_clk`` and
``core_clk`` as asynchronous at the chip.

Port budgets
------------

The block was closed against the budgets below. An input delay is the time
from the clock edge to the moment the data is valid at the pin, and an output
delay is the time the chip needs after the pin. Both count from the block's
mean clock arrival at its registers, so they hold at the chip once your
registers see the same edge. Every minimum is 0, so an input may change at
the earliest at that edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max (ns)
     - Output delay, max (ns)
     - Load (pF)
   * - ``adc_valid``, ``adc_sos``, ``adc_data``, ``adc_pos``
     - ``adc_clk``
     - 16.0
     - 
     - 
   * - ``res_ready``, ``axi_clk_en``
     - ``core_clk``
     - 3.5
     - 
     - 
   * - ``res_valid``, ``res_data``
     - ``core_clk``
     - 
     - 3.5
     - 0.020
   * - AXI inputs
     - ``axi_clk``
     - 7.8
     - 
     - 
   * - AXI outputs, ``irq``
     - ``axi_clk``
     - 
     - 7.8
     - 0.050
   * - ``scan_in``
     - ``core_clk``
     - 3.9
     - 
     - 
   * - ``scan_out``
     - ``core_clk``
     - 
     - 3.9
     - 0.020

The block assumed an ``sg13g2_buf_4`` driving each input and an
``sg13g2_buf_8`` driving each clock pin. ``scan_en`` and ``test_mode`` are
constant in functional mode. In shift mode every clock runs at 50 ns and
every port budget is 15.0 ns.

Resets
------

All three resets are active low and asynchronous. ``rst_core_n`` asserts at
once everywhere. ``rst_adc_n`` and ``rst_axi_n`` are synchronised on both
edges, so the logic behind them enters and leaves reset at an edge of its own
clock (Alignment processor interface, Resets). Each reset must stay low for
at least its minimum length:

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_core_n``
     - the whole block
     - 160 ns
   * - ``rst_adc_n``
     - the sample intake and the scan being filled
     - 200 ns
   * - ``rst_axi_n``
     - the AXI slave
     - 64 ns

Every path from a reset pin to the first flop of its synchroniser is bounded
to one ``core_clk`` period (7.843 ns) and has no hold check, so drive the
reset pins from a flop or a synchroniser of your own and keep them free of
glitches. ``axi_bvalid`` and ``axi_rvalid`` also fall at once with
``rst_axi_n`` through gates. The host must hold its own valid signals low
while either reset is low, as the AXI protocol requires.

Scan
----

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0
and 1 run on ``adc_clk`` with 731 flops each, and chains 2 to 15 on
``core_clk`` with 766 or 767. Every chain holds flops of one clock only, and
the 400 spare flops are in the chains. To shift, set ``test_mode`` and
``scan_en`` to 1 and run both clocks at 50 ns (20 MHz). ``test_mode`` opens the
``axi_clk`` gate and bypasses the reset synchronisers, so the tester drives
each reset and holds it inactive while shifting. In functional operation
``test_mode`` and ``scan_en`` must be held at 0.

Views
-----

``make handoff`` writes the views of a revision into
``build/alp/handoff/REV`` from its signed-off database, which is
``build/alp/final`` for A0. Run it after ``make synth place cts route
finish``. It takes about two minutes, and no step needs more than 1.4 GB.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``alp.gds``
     - the layout, with the cells' and SRAMs' own layouts merged
   * - ``alp.lef``
     - the abstract: outline, every pin on its layer, obstructions on Metal1 to TopMetal1
   * - ``alp.v``
     - the netlist without supply pins, fill cells left out
   * - ``alp_power.v``
     - the same netlist with ``VDD`` and ``VSS``
   * - ``alp_slow.spef``, ``alp_typ.spef``, ``alp_fast.spef``
     - parasitics of every net, with capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one
   * - ``alp_func_CORNER.lib``
     - timing view in functional mode at the slow, typical and fast corners
   * - ``alp_shift_CORNER.lib``
     - timing view in shift mode at the same corners
   * - ``alp_func.sdc``, ``alp_shift.sdc``
     - the block's constraints in each mode as plain commands
   * - ``spare_map.rst``, ``spare_map.csv``
     - every spare cluster with its place, cells, tied inputs and the chain positions of its flops

The corners are those of the kit's libraries: slow at 1.08 V and 125 C,
typical at 1.20 V and 25 C, and fast at 1.32 V and -40 C (the SRAMs at
-55 C). Each timing view is written in a session that holds its own corner
only, from the block's constraints without their port drivers, so its arcs
hold no driver delay. Two exceptions of the block are not in the views. The
bound on the unwrap rounding path lies between registers inside the block,
which the views do not model. The false path from ``rst_axi_n`` to
``axi_bvalid`` and ``axi_rvalid`` is kept as a timed combinational arc, which
is tighter than the block's own timing.

The constraint files are the block's own constraints with every helper
resolved. They name pins inside the block: the ``axi_clk`` gate outputs, the
unwrap nets, and the register clock pin nearest the mean arrival, from which
each port delay counts (``-reference_pin``). Use them to time the block alone
from ``alp.v`` and a SPEF file. At the typical corner that gave the slack of
the project's constraints (1.815 ns of setup and 0.179 ns of hold on the
release layout). At the chip the ports are timed by the chip's own
constraints and the block's views.

The target checks every view before it ends. Each timing view is read back
into the timer. The LEF and each timing view must hold every port of the
netlist, the supply pins must be on TopMetal1, every port with a timed path
in a mode must have an arc in that mode's views, and the latest
clock-to-output delay must fall from slow to fast. The
SPEF files must list every port, the constraints must create the clocks with
their periods and ``axi_clk`` on edges 1, 2 and 5, and every timed port must
have a budget. Each constraint file, read with ``alp.v`` and the typical SPEF
alone, must give the same worst setup and hold slack as the project's
constraints on the database.

Respin B1
---------

B1 is a metal-only respin of A0. It changes wiring and the spare cells'
connections only, so no cell is added, moved or resized, the clock tree is
unchanged, and every layer below Metal1 is the same as in A0's GDS. The
outline, the pins and the supply straps do not move, so the chip's floorplan
and grid stay as they are.

B1 is built by ``make b1``, which runs the change script on A0's database
into ``build/alp/b1``. Then ``make handoff REV=b1`` writes its views into
``build/alp/handoff/b1``, and its spare map also names the change that used
each spare. To apply B1 in the chip, replace the block's GDS, netlists, SPEF
and timing views with B1's and keep the LEF, after you have checked that
B1's LEF equals A0's.

Revision A1
-----------

A1 is an all-layer revision of A0 with the same function, outline, pins,
supply straps, port budgets and constraints, at lower power. Its bank unit
reads each beat from the SRAMs once instead of once per slot of lanes, its
clock tree below the taps is built of smaller leaf buffers, and the bank and
result queue SRAMs are clocked with their read registers only while they
work. Every mask
differs from A0's, so A1 replaces A0 as a whole in the chip, with its own
GDS, LEF, netlists, SPEF and timing views (``make a1`` and ``make handoff
REV=a1``). The B1 patches apply to A1's RTL as they do to A0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - A1
   * - Power on the workload (typical corner, func)
     - 72.6 mW
     - 57.1 mW
   * - ``core_clk`` insertion, slow / typical / fast (ns)
     - 2.295 / 1.461 / 0.988
     - 2.406 / 1.534 / 1.030
   * - ``core_clk`` skew, slow / typical / fast (ns)
     - 0.465 / 0.297 / 0.198
     - 0.597 / 0.385 / 0.252
   * - SRAM local skew, slow / typical / fast (ns)
     - 0.091 / 0.059 / 0.040
     - 0.100 / 0.067 / 0.048
   * - From the last bank read to the result (cycles)
     - 101
     - 103

A1's ``core_clk`` arrives about 0.1 ns later than A0's at the slow corner,
so a chip tree balanced to A0 must be balanced again. Its skew counts the
clock pins of the gates, which in A1 reach up to 0.6 ns ahead of the latest
register; the registers alone spread over 0.38 ns. The two extra cycles
of the back-end latency are a shift of the reference point, not a slower
back end, because A1's last SRAM read comes two cycles earlier, in the first
slot of the last beat. Results leave in the same cycle as in A0: in all twelve
bench runs every output port of A1 changes as A0's, in value and time
(``make a1-ports``, runs/r20).

Respin B2
---------

B2 is a metal-only respin of A1 with B1's two changes, the half-to-even
rounding and the ``STATUS.overrun`` flag. As B1 does on A0, it changes only
wiring and the spare cells' connections: no cell is added, moved or resized,
the clock tree is unchanged, and every layer below Metal1 equals A1's. To
apply B2 in a chip built with A1, replace the block's GDS, netlists, SPEF and
timing views with B2's (``make b2`` and ``make handoff REV=b2``) and keep
A1's LEF and the chip's floorplan, grid and clock balancing.

B2's clock report equals A1's in every figure at the three corners, because
the rerouted nets do not touch a clock net, so the table of A1 above holds
for B2 as it stands. The figures that B2 changes are below.

.. list-table::
   :header-rows: 1

   * - Figure
     - A1
     - B2
   * - Power on the workload (typical corner, func)
     - 57.120 mW
     - 57.123 mW
   * - Setup slack, func, slow / hold slack, fast (ns)
     - 0.258 / 0.104
     - 0.258 / 0.104
   * - ``STATUS`` bit 8
     - reserved, reads 0
     - ``overrun``, W1C
   * - Fringe order at a tie above an even integer part
     - rounded up
     - rounded down

The figures come from sign-off runs ``a1-rec`` and ``b2-rec``
(runs/r21_b2_respin.rst). B2's spare map in its hand-off names the 13
spares that the two changes use.

Speed grade A2
--------------

A2 is an all-layer revision of A1 at 150 MHz, with A1's function, outline,
pins, supply straps, port budgets and spare-cell rules. Every SRAM read takes
two cycles, so a few latencies grow (interface, Speed grades). Like A1, it
replaces the block as a whole, with its own GDS, LEF, netlists, SPEF and
timing views (``make a2`` and ``make handoff REV=a2``).

.. list-table::
   :header-rows: 1

   * - Figure
     - A1
     - A2
   * - ``core_clk``, ``axi_clk``
     - 7.843 ns, 15.686 ns
     - 6.666 ns, 13.332 ns
   * - ``axi_clk_en``
     - high in every second cycle, with the 63.75 MHz host's phase
     - the same, with the 75 MHz host's phase
   * - Power on the workload (typical corner, func)
     - 57.1 mW
     - 62.8 mW, within A0's 72.6 mW
   * - ``core_clk`` insertion, slow / typical / fast (ns)
     - 2.406 / 1.534 / 1.030
     - 2.271 / 1.447 / 0.975
   * - ``core_clk`` skew, slow / typical / fast (ns)
     - 0.597 / 0.385 / 0.252
     - 0.484 / 0.311 / 0.209
   * - Result after the scan's last beat (workload)
     - 1,663 cycles, 13.0 us
     - 1,680 cycles, 11.2 us
   * - From the last bank read to the result (cycles)
     - 103
     - 104
   * - ``RECIPE_RDATA`` after a ``RECIPE_CMD`` read
     - 3 cycles
     - 4 cycles

The supply, package and IR budget of A0 hold, because A2 draws less than
A0's 72.6 mW. A chip tree balanced to A1 must be balanced again, because
A2's insertion is about 0.13 ns shorter at the slow corner. The host must
leave the same six core cycles between register accesses, which the AXI
slave enforces, and a recipe word read by ``RECIPE_CMD`` is ready one cycle
later than in A1, still before any following access can act. Scan capture
runs at the shift period only. The figures come from sign-off run ``a2-rec``
and ``make a2-checks`` (runs/r24_a2_closure.rst).

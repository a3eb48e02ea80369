Alignment processor interface
=============================

This document gives what you see at the ports and registers of ``alp``. It
is complete enough to write a testbench from. The data path and its arithmetic
are in the specification (doc/specification.rst).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 7.843 ns (127.5 MHz)
     - port ``core_clk``
   * - ``axi_clk``
     - 15.686 ns
     - ``core_clk`` through a clock gate enabled by ``axi_clk_en``
   * - ``adc_clk``
     - 40.0 ns (25 MHz)
     - port ``adc_clk``, asynchronous to the other two

``axi_clk_en`` comes from the chip's clock divider. It must be high in
every second ``core_clk`` cycle, in the cycle that ends on a rising edge of
the host's 63.75 MHz clock, so that ``axi_clk`` has the host's phase. Either
phase relative to reset release is allowed. In ``test_mode`` the gate is
open and ``axi_clk`` equals ``core_clk``.

``adc_clk`` may stop only after an edge with ``adc_valid`` low has followed
the last beat.

Speed grades
~~~~~~~~~~~~

The A2 revision runs ``core_clk`` at 150 MHz. Its ports, registers and
results are A1's. These figures differ:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, B1, A1, B2
     - A2
   * - ``core_clk`` period
     - 7.843 ns (127.5 MHz)
     - 6.666 ns (150 MHz)
   * - ``axi_clk`` period, and the host clock whose phase it takes
     - 15.686 ns, 63.75 MHz
     - 13.332 ns, 75 MHz
   * - ``RECIPE_RDATA`` after a ``RECIPE_CMD`` read acts
     - 3 ``core_clk`` cycles
     - 4 ``core_clk`` cycles
   * - Result on ``res_data`` after the scan's last beat (workload run)
     - at most 1,663 cycles
     - at most 1,680 cycles, 16 more for the recipe fetch and one for the
       bank read
   * - An entry read out of the queue, from its first read to ``res_valid``
     - 3 cycles
     - 5 cycles
   * - FIFO drain for ``rst_adc_n`` (seven ``core_clk`` cycles, then one)
     - 55 ns, then 7.8 ns
     - 46.7 ns, then 6.7 ns; the 200 ns minimum still holds

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_clk_en``
     - in
     - 1
     - core_clk
     - enable of the ``axi_clk`` gate
   * - ``adc_clk``
     - in
     - 1
     - 
     - sample clock
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - sample-side reset, active low
   * - ``adc_valid``
     - in
     - 1
     - adc_clk
     - a beat is present
   * - ``adc_sos``
     - in
     - 1
     - adc_clk
     - the beat is the first of a scan
   * - ``adc_data``
     - in
     - 256
     - adc_clk
     - 16 channels of signed 16-bit samples, channel ``c`` in ``[16c+15:16c]``
   * - ``adc_pos``
     - in
     - 32
     - adc_clk
     - stage encoder position, unsigned
   * - ``res_valid``
     - out
     - 1
     - core_clk
     - a result is on ``res_data``
   * - ``res_ready``
     - in
     - 1
     - core_clk
     - the link takes the result
   * - ``res_data``
     - out
     - 64
     - core_clk
     - result word (specification, Result word)
   * - ``rst_axi_n``
     - in
     - 1
     - async
     - AXI slave reset, active low
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 
     - 
     - axi_clk
     - AXI4-Lite slave, 12-bit byte address, 32-bit data, ``prot`` ignored
   * - ``irq``
     - out
     - 1
     - axi_clk
     - interrupt, active high, level
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - 
     - test mode: clock gate of ``axi_clk`` open, reset synchronisers bypassed
   * - ``scan_in``
     - in
     - 16
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - scan chain outputs, 0 in the RTL

``res_valid`` and ``res_data`` follow the usual valid/ready rules: once
``res_valid`` is high it stays high, with ``res_data`` unchanged, until a
cycle in which ``res_ready`` is high. The sample port has no ready, because
the ADC cannot stall.

Registers
---------

Registers are 32 bits wide at the byte offsets below and live on
``core_clk``. Address bits [1:0] are ignored. Each AXI access acts exactly
once. Unmapped offsets answer SLVERR, read as 0 and ignore writes. Writes
honour ``wstrb``. A write to a read-only register answers OKAY and changes
nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x414C5000
     - block identification
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] enable, [2:1] mark_type
   * - 0x008
     - STATUS
     - RO, bit 8 W1C in B1
     - 0x2
     - [0] busy, [1] queue_empty, [2] queue_full, [8] overrun in B1
       (reserved and 0 in A0)
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - [0] result, [1] drop, [2] early_sos, [3] extra_beats, [4] residual, [5] invalid,
       [6] abort
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - [6:0], one bit for each IRQ_STATUS bit
   * - 0x014
     - SCAN_COUNT
     - RO
     - 0
     - scans written into a bank, wraps at 2^32
   * - 0x018
     - DROP_COUNT
     - RO
     - 0
     - scans dropped because their bank was busy, wraps at 2^32
   * - 0x01C
     - QUEUE_LEVEL
     - RO
     - 0
     - [7:0] results waiting in the SRAM queue, 0 to 128; an entry being
       read out counts until its high word is loaded into the output register
   * - 0x020
     - RESULT_LO
     - RO
     - 0
     - bits [31:0] of the last result to enter the queue
   * - 0x024
     - RESULT_HI
     - RO
     - 0
     - bits [63:32] of the last result to enter the queue
   * - 0x028
     - RECIPE_ADDR
     - RW
     - 0
     - [7:0] recipe word address
   * - 0x02C
     - RECIPE_WDATA_LO
     - RW
     - 0
     - bits [31:0] of the word to write
   * - 0x030
     - RECIPE_WDATA_HI
     - RW
     - 0
     - bits [63:32] of the word to write
   * - 0x034
     - RECIPE_CMD
     - WO
     - 
     - [0] write the word, [1] read the word (reads as 0)
   * - 0x038
     - RECIPE_RDATA_LO
     - RO
     - 0
     - bits [31:0] of the last word read
   * - 0x03C
     - RECIPE_RDATA_HI
     - RO
     - 0
     - bits [63:32] of the last word read

``busy`` is high while any bank is filling, full or being read, while the
lanes hold sums or the I/Q buffer is occupied, and while the back end holds a
scan or a result that has not entered the queue. It does not cover results in
the queue. ``queue_empty`` is high when no result is held anywhere in the
queue or its output register. ``queue_full`` is high when ``QUEUE_LEVEL``
is 128. In revision B1, ``overrun`` is set when a scan
starts while its bank is still being read, and stays set until you write 1 to
bit 8 with ``wstrb[1]`` high (specification, B1 respin). In A0 the bit reads 0
and a write to ``STATUS`` changes nothing.

``irq`` is the registered OR of ``IRQ_STATUS & IRQ_ENABLE``. The ``result``
bit is set when a result enters the queue, ``residual`` when that result has
its residual flag, and ``invalid`` when it is not valid. ``abort`` is set
when clearing ``CTRL.enable`` drops a scan that is still filling
(specification, Scans and banks). ``RESULT_LO`` and ``RESULT_HI`` are loaded
together when a result enters the queue, in the cycle that sets ``result``.
A result that enters between your two reads changes both, so clear
``IRQ_STATUS.result`` first and read the pair again if the bit is set after
it.

Recipe access
~~~~~~~~~~~~~

The recipe table holds 4 mark types of 64 words of 64 bits. Word ``i`` of
mark type ``t`` is at address ``64t + i``.

.. list-table::
   :header-rows: 1

   * - Words
     - Bits
     - Content
   * - 0 to 15
     - [31:0], [47:32], [63:48]
     - channel ``c``: frequency, weight, amplitude floor
   * - 16 to 19
     - [15:0]
     - asymmetry coefficient of wavelength 0 to 3, signed Q2.14
   * - 20
     - [23:0]
     - unwrap tolerance, turns scaled by 2^24
   * - 21 to 31
     - 
     - unused
   * - 32 to 63
     - [16p+15:16p]
     - window points ``4(w-32) + p``, unsigned, value/65536

To write a word, you write ``RECIPE_ADDR``, ``RECIPE_WDATA_LO`` and
``RECIPE_WDATA_HI``, then write 1 to ``RECIPE_CMD``. To read one, you write
``RECIPE_ADDR`` and then 2 to ``RECIPE_CMD``. The word is in
``RECIPE_RDATA_LO`` and ``RECIPE_RDATA_HI`` three ``core_clk`` cycles later,
before any following AXI access can act, because the slave leaves six
``core_clk`` cycles between two accesses to the registers. A ``RECIPE_CMD`` write with both
bits set writes. A ``RECIPE_CMD`` write answers SLVERR and does nothing unless
``CTRL.enable`` is 0 and ``STATUS.busy`` is 0. The host therefore never meets
the demodulation controller on the recipe SRAM. To change the recipe you
clear ``enable`` and wait for ``busy`` to fall. Clearing ``enable`` drops a
scan that is still filling, so ``busy`` falls once the full banks and the
back end have drained, even if the sample stream stopped in mid-scan.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An event sets an IRQ_STATUS bit in the cycle in which a W1C write clears it
     - the bit stays set
   * - A scan overruns its bank in the cycle in which a W1C write clears
       ``STATUS.overrun`` (B1)
     - the bit stays set
   * - Two events of one kind in consecutive ``core_clk`` cycles
     - the counter counts both
   * - A read and a write arrive in the same ``axi_clk`` cycle
     - the write acts first and the read returns its result
   * - ``adc_sos`` while a scan is filling
     - the filling scan is dropped, ``early_sos`` is set, the new scan starts
   * - ``adc_sos`` while the next bank is full or being read
     - the new scan is dropped whole and counted in ``DROP_COUNT``
   * - ``adc_sos`` with ``CTRL.enable`` at 0
     - the scan is ignored and not counted, and its beats set no flag
   * - beats without ``adc_sos`` after a completed scan
     - ignored, ``extra_beats`` is set, until the next ``adc_sos``
   * - beats without ``adc_sos`` after an ``adc_sos`` that started no scan, after an abort, or after ``rst_adc_n``
     - ignored without a flag
   * - ``CTRL.enable`` is 0 while a scan is filling
     - the scan is dropped and ``abort`` is set, in the first ``core_clk``
       cycle in which ``enable`` reads 0
   * - ``CTRL.enable`` reads 0 in the cycle that writes a scan's 512th beat
     - the scan completes and is counted, ``abort`` is not set
   * - ``CTRL.enable`` reads 0 in the cycle of an ``adc_sos`` while a scan is filling
     - the filling scan is dropped with ``early_sos`` only, the new scan is
       ignored
   * - The queue is full when a result is ready
     - the back end waits, no result is lost
   * - A result is ready while an entry is being read out of the queue (A2,
       four cycles from the read of its low word to the load of its high
       word)
     - the bypass stays closed and the entry counts in ``QUEUE_LEVEL``; the
       result is written into the queue once no read is in flight, or waits
       in the back end, and no result is lost or mixed

Resets
------

``rst_core_n`` asserts at once and is released through a two-flop
synchroniser in each domain. ``rst_axi_n`` and ``rst_adc_n`` pass a two-flop
synchroniser on both edges, so the logic behind them enters and leaves reset
at an edge of its own clock, two or three cycles after the port changes
(specification, Clocking and resets). In ``test_mode`` the synchronisers are
bypassed. No port accepts a transfer while the logic behind it is in reset.
``axi_bvalid`` and ``axi_rvalid`` are low whenever ``rst_axi_n`` or
``rst_core_n`` is low, from the moment the pin falls, and the host must hold
its valid signals low while it drives either reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - Minimum length
   * - ``rst_core_n``
     - the whole core resets (registers, banks, lanes, back end, queue). The
       recipe table is not reset and keeps its words. The
       AXI slave resets too and holds its ready signals low. The sample side
       discards beats, and both sides of the FIFO restart empty, until the core
       is out of reset. ``res_valid`` is low.
     - 160 ns
   * - ``rst_adc_n``
     - the scan being filled is dropped, the beats still in the FIFO are
       discarded, and the FIFO restarts empty. Registers, results and banks
       already full are kept. Beats are taken again from the third or fourth
       ``adc_clk`` edge after the port rises.
     - 200 ns
   * - ``rst_axi_n``
     - only the AXI slave returns to idle, at the second or third
       ``axi_clk`` edge after the port falls. Registers keep their values,
       ``STATUS.overrun`` included. An
       access that reached the registers before that edge acts whole, and a
       transaction still in flight is lost.
     - 64 ns

The minimum lengths cover three cycles of the slowest clock that each reset
must clear (``adc_clk`` for the first two, ``axi_clk`` for the third) plus a
margin. For ``rst_adc_n`` the bound is the drain of the FIFO. Writes stop by
the third ``adc_clk`` edge after the port falls (120 ns). The last word then
takes up to seven ``core_clk`` cycles (55 ns) to reach the bank writer,
counting a synchroniser flop that resolves late, and the bank writer's own
synchroniser keeps ``intake_live`` low for at least one ``core_clk`` cycle
(7.8 ns) after the port rises. Any length above 167 ns therefore discards
every old beat, and 200 ns leaves a margin. The first access after a reset
ends can come in the next ``axi_clk`` cycle after the synchroniser has
released, which is at most three cycles of its clock after the reset port
rises.

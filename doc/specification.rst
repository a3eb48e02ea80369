Alignment processor specification
=================================

The alignment processor (``alp``) turns the sample stream of a scanner
alignment sensor into one position per scan. The sensor head images an
alignment grating in four wavelengths and four diffraction orders, so each
sample beat carries 16 channels of 16-bit samples and the 32-bit stage
encoder position. A scan is 512 beats. For every scan the block demodulates
each channel against the encoder position, converts the 16 I/Q pairs to phase
and amplitude, unwraps the fringe orders with one running estimate, and solves
an amplitude-weighted least-squares fit for position and one asymmetry term.
The 64-bit result leaves on a valid/ready port, and an AXI4-Lite port gives
the host the registers and the recipe table.

The block is one level in IHP SG13G2, closed flat at 127.5 MHz. Ports and
registers are specified in the interface document (doc/interface.rst). This
document gives the data path, its arithmetic, the pipeline depths, the
floorplan and the clocking. Where the arithmetic is given as steps, each step
is exact: every shift is arithmetic (towards minus infinity) unless it says
otherwise, and every width is the one stated. The reference model
(``tb/alp_model_pkg.sv``) follows these steps and the testbench compares the
RTL's results with it bit for bit.

Data path
---------

::

   adc_clk | core_clk
   intake -> async FIFO -> bank writer -> bank A (s0..s3, p0) | bank B (s4..s7, p1)
                                            |
                          demodulation controller + NUM_LANES lanes (I, Q per channel)
                                            |
                                     I/Q buffer (16 pairs)
                                            |
                   phase (CORDIC) -> weight -> unwrap -> solver -> result queue (q) -> res_*
   recipe table (r) <- registers <- AXI4-Lite slave (axi_clk)

Intake
~~~~~~

Each beat with ``adc_valid`` high is registered on ``adc_clk`` and written into
a 4-entry asynchronous FIFO of 289-bit words (256 bits of samples, 32 bits of
position, the start-of-scan bit). The pointers are Gray coded and cross through
two-flop synchronisers. The core side pops one word per ``core_clk`` cycle
whenever the FIFO is not empty. Because ``core_clk`` is more than five times
``adc_clk``, the FIFO never holds more than two words, and the ADC, which
cannot stall, is never refused. A write into a full FIFO cannot happen in
normal operation; if it does, the word is dropped.

Channel ``c`` of ``adc_data`` is bits ``[16c+15:16c]``, with ``c = 4 x
wavelength + order index``. The diffraction order of channel ``c`` is ``m = (c
mod 4) + 1`` and its wavelength is ``c / 4``.

Scans and banks
~~~~~~~~~~~~~~~

A scan is the 512 beats that follow and include a beat with ``adc_sos`` high.
Bank A is the sample SRAMs s0 to s3 with the position SRAM p0, and bank B is
s4 to s7 with p1. Sample SRAM ``k`` of a bank holds channels ``4k`` to
``4k+3`` (channel ``4k+j`` in bits ``[16j+15:16j]``) at the beat's address,
and the position SRAM holds the encoder position.

Each bank is in one of four states: empty, filling, full or reading. The bank
writer keeps a pointer to the next bank, which starts at A and toggles each
time a scan completes. At each ``adc_sos`` beat:

* If a scan is still filling, it is dropped (its bank returns to empty) and
  ``IRQ_STATUS.early_sos`` is set.
* If ``CTRL.enable`` is 0, the new scan is ignored and nothing is counted.
* If the next bank is empty, the scan starts filling it. ``CTRL.mark_type``
  is sampled and stored with the bank.
* Otherwise the next bank is full or being read, and the new scan is dropped
  whole. ``DROP_COUNT`` counts it and ``IRQ_STATUS.drop`` is set. A full bank
  that waits for the lanes is therefore never overwritten, and no scan is
  ever read from a bank that another scan has begun to fill.

When the next bank is in the reading state at that drop, the single-cycle
signal ``bank_overrun`` also pulses. A full bank that has not started its
read does not pulse it. The A0 revision uses this signal for nothing else,
and the B1 revision sets a sticky status bit on it. Because a bank is read in
far fewer cycles than a scan takes to fill, ``bank_overrun`` can only pulse
after the lanes have been held by a full I/Q buffer, that is after
backpressure on the result port.

Beats without ``adc_sos`` are written while a scan is filling and ignored
otherwise. After the 512th beat the bank becomes full and ``SCAN_COUNT``
counts the scan. Later beats without ``adc_sos`` are ignored and set
``IRQ_STATUS.extra_beats``, up to the next ``adc_sos``. Every ``adc_sos``,
whether it starts a scan or not, an abort and ``rst_adc_n`` end that window,
so the beats of an ignored, dropped or aborted scan set no flag. Gaps in
``adc_valid`` are allowed anywhere.

Clearing ``CTRL.enable`` drops a scan that is still filling. In every cycle
in which ``enable`` is 0, a bank in the filling state returns to empty and
``IRQ_STATUS.abort`` is set, unless that cycle writes the scan's 512th beat
(the scan then completes) or carries an ``adc_sos`` (the rules above then
apply, and ``early_sos`` is set instead). The remaining beats of the dropped
scan are ignored without a flag, until an ``adc_sos`` arrives with ``enable``
at 1. Full banks are still read, and their results are delivered, so
``STATUS.busy`` falls once they have drained, even when the sample stream
stopped in mid-scan.

Demodulation
~~~~~~~~~~~~

The demodulation controller reads full banks in the order they were filled.
Before the first beat it fetches recipe words 0 to 15 and the first window
word of the bank's mark type, and it fetches words 16 to 20 in free cycles of
the read. Word ``i`` of mark type ``t`` is at address ``64t + i``.
It then reads each beat ``ceil(16 / NUM_LANES)`` times. In read slot ``j`` of a
beat, lane ``l`` receives channel ``l + NUM_LANES x j`` (lanes whose channel
would be 16 or more are idle in that slot). At 8 lanes a bank is read in 1,024
cycles. The bank becomes empty once its last word has been read.

For channel ``c`` at beat ``b`` (0 to 511) with sample ``s`` (signed 16 bits)
and position ``pos`` (unsigned 32 bits), a lane computes:

1. ``win`` = window point ``b / 4`` of the mark type (unsigned 16 bits, value
   ``win / 65536``): recipe word ``32 + b / 16``, bits ``[16p+15:16p]`` with
   ``p = (b / 4) mod 4``.
2. ``ws = (s x win) >>> 16``. The product is signed and 33 bits wide, so ``ws``
   is a signed 16-bit value.
3. ``theta = (freq_c x pos) mod 2^32``, with ``freq_c`` the unsigned 32-bit
   frequency of the channel (turns per encoder count, scaled by ``2^32``).
4. ``k = theta[31:22]``, ``C = COS[k]``, ``S = SIN[k]``, with
   ``COS[k] = round(32767 cos(2 pi k / 1024))`` and
   ``SIN[k] = round(32767 sin(2 pi k / 1024))`` (signed 16 bits).
5. ``I_c = I_c + ws x C`` and ``Q_c = Q_c - ws x S``, in 40-bit signed
   accumulators that start at 0 for each scan. The sum cannot overflow,
   because each product is below ``2^30`` in magnitude.

After the last beat the 16 pairs are copied into the I/Q buffer, with the
bank's mark type and recipe words 0 to 20, and the lanes can start the next
bank at once. If the buffer is still occupied, the lanes hold their sums and
the controller starts no new bank until the copy has been made.

Phase and amplitude
~~~~~~~~~~~~~~~~~~~

One pipelined CORDIC in vectoring mode takes the pairs in unwrap order:
order 1 of wavelengths 0 to 3 first, then orders 2 to 4 of wavelength 0,
orders 2 to 4 of wavelength 1, and so on. By position ``k`` (0 to 15) that is
channels 0, 4, 8, 12, 1, 2, 3, 5, 6, 7, 9, 10, 11, 13, 14 and 15. For each
pair:

1. ``x = I >>> 16`` and ``y = Q >>> 16`` (signed 24 bits), held in 27 bits.
2. If ``x < 0``: ``x = -x``, ``y = -y``, ``z = 2^23``. Otherwise ``z = 0``.
   The angle ``z`` is in turns, scaled by ``2^24``, modulo ``2^24``.
3. For ``i = 0`` to 19: if ``y >= 0``, then ``x' = x + (y >>> i)``,
   ``y' = y - (x >>> i)`` and ``z' = z + ATAN[i]``; otherwise
   ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)`` and ``z' = z - ATAN[i]``.
   ``ATAN[i] = round(2^24 atan(2^-i) / (2 pi))``: 2097152, 1238021, 654136,
   332050, 166669, 83416, 41718, 20860, 10430, 5215, 2608, 1304, 652, 326,
   163, 81, 41, 20, 10, 5.
4. ``phase_c = z`` (unsigned 24 bits) and ``amp_c = (x x 39797) >> 16``
   (unsigned 24 bits). 39797 is ``round(2^16 x 0.607252935)``, the inverse
   of the gain of 20 iterations.

The channel weight follows from the recipe word of the channel, which holds
``freq`` in bits ``[31:0]``, ``weight`` in ``[47:32]`` and ``floor`` in
``[63:48]``:

* ``we = (amp_c x weight) >> 24`` (unsigned 16 bits).
* ``w_c = we`` if ``we >= floor``, else ``w_c = 0``. A channel with
  ``w_c = 0`` is dead: the unwrap skips it and the solver leaves it out.

Unwrapping
~~~~~~~~~~

The estimate ``E`` (signed 32 bits, turns of the order-1 fringe scaled by
``2^24``, so Q8.24) is carried through the live channels in unwrap order.
``E`` starts at 0. The order-1 channels of the four wavelengths are unwrapped
first with one running estimate, so that they agree with each other. The
orders 2 to 4 of wavelength ``L`` then start from ``E_L``, the ``x_c`` of
that wavelength's order-1 channel, or from the last order-1 ``x_c`` of the
scan if that channel is dead, or from 0 if no order-1 channel is live, and
carry the estimate on within the wavelength. For each live channel, with
``m`` its order and ``phi = phase_c`` zero-extended to 32 bits:

1. ``t = m x E - phi`` (32 bits, modulo ``2^32``).
2. ``int = t >>> 24``, ``up = t[23]`` and ``tie = t[23] and (t[22:0] == 0)
   and not int[0]``. ``tie`` marks a fraction of exactly one half above an
   even integer part, the one case in which the two roundings differ. In
   revision A0 the fringe order is rounded half up, as given. Revision B1
   rounds half to even, with ``up = t[23] and not tie``.
3. ``n = int + up`` and ``PHI = phi + n x 2^24`` (32 bits, modulo ``2^32``).
4. ``r = PHI - m x E`` (signed 32 bits). If ``|r| > tol`` the result's
   residual flag is set, with ``tol`` from bits ``[23:0]`` of recipe word 20,
   except on the scan's first live channel, which has no estimate to agree
   with. If ``tie`` is 1 the result's tie flag is set.
5. ``x_c = (PHI x RECIP[m]) >>> 24`` (signed 32 bits), with RECIP = 16777216,
   8388608, 5592405, 4194304 for ``m`` = 1 to 4.
6. ``E = x_c``.

Each iteration takes two cycles, and the next channel's step 1 uses the ``E``
of step 6, or ``E_L`` where a wavelength's orders 2 to 4 begin. The integer
part, ``up`` and ``tie`` are registered at the end of the first cycle and
``n`` is formed from them in the second. B1 changes only the input of the
``up`` register (see B1 respin), and the nets of ``up`` and ``tie`` keep 1.0 ns
of setup slack by constraint for the gate that it adds there.

With ``E = 0`` the first live channel is unwrapped into ``(-0.5, 0.5]`` of its
own fringe. An order-``m`` fringe is ``1/m`` of the order-1 period, so only
an order-1 channel fixes the position within the capture range of half a
period, and a scan without a live order-1 channel gives an invalid result.
Across wavelengths the channels differ by ``(a_L - a_L') x A``, which the
order-1 pass tolerates up to half a period. Within a wavelength that
difference is absent, so an order-``m`` channel picks its fringe correctly
while the estimate's error stays below ``1 / (2m)`` of a period, less noise.
Where a wavelength's order-1 channel is dead, its higher orders start from
another wavelength's estimate, and ``|(a_L - a_L') x A|`` must stay below
``1 / 4`` of a period at order 2.

Solver
~~~~~~

The asymmetry coefficient of wavelength ``L`` is bits ``[15:0]`` of recipe
word ``16 + L`` (signed, Q2.14). The model of a channel is
``x_c = X + a_L x A``. For each live channel, with ``w = w_c``
(unsigned 16), ``a`` its coefficient and ``x = x_c``:

* ``wa = w x a`` (signed 32 bits)
* ``waa = wa x a`` (signed 48 bits, exact)
* ``wx = w x x`` (signed 48 bits)
* ``wax = (wa x x) >>> 14`` (signed 50 bits)

The sums over live channels are ``S0 = sum w``, ``S1 = sum wa``,
``S2 = sum waa``, ``T0 = sum wx`` and ``T1 = sum wax``, held without loss
(22, 36, 52, 52 and 54 bits). Then:

* ``det = (S0 x S2 - S1 x S1) >>> 14``
* ``nx = (S2 x T0 - ((S1 x T1) << 14)) >>> 28``
* ``na = S0 x T1 - ((S1 x T0) >>> 14)``

The result is valid when ``S0 != 0``, ``det > 0`` and some order-1 channel
is live. Otherwise position, asymmetry and the saturation flag are 0.

``S0 x S2 - S1 x S1`` is exact, and by the Cauchy-Schwarz inequality it is
never negative. It is 0 exactly when every live channel has one coefficient
(one live wavelength, or several with equal coefficients), where position and
asymmetry cannot be separated, so such a scan is always invalid. Near that
case the determinant stays exact up to its final shift, so a small
determinant gives the true least-squares solution of the unwrapped positions,
however poorly conditioned, and never one that rounding has made up.

One reciprocal of the determinant serves both unknowns. With ``p`` the index
of the most significant 1 of ``det``:

* ``d32 = bits [63:32] of (det << (63 - p))``, so ``2^31 <= d32 < 2^32``.
* ``R = floor(2^63 / d32)`` (33 bits), from a radix-4 divider.
* ``X = (nx x R) >>> (p + 18)``, the position in Q8.24.
* ``A = (na x R) >>> (p + 26)``, the asymmetry in Q4.16.

Each is saturated to its field (32 and 20 bits, signed), and the saturation
flag is set when either is clipped.

Result word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - position
     - ``X``, signed Q8.24, in periods of the order-1 fringe
   * - 51:32
     - asymmetry
     - ``A``, signed Q4.16
   * - 53:52
     - mark_type
     - mark type of the scan
   * - 54
     - valid
     - ``S0 != 0``, ``det > 0`` and an order-1 channel is live
   * - 55
     - residual
     - some live channel after the first had ``|r| > tol``
   * - 60:56
     - live
     - number of live channels, 0 to 16
   * - 61
     - saturated
     - ``X`` or ``A`` was clipped
   * - 62
     - tie
     - some live channel had ``tie`` = 1, a fringe order that B1 rounds
       differently from A0
   * - 63
     - reserved
     - 0

Result queue
~~~~~~~~~~~~

Results pass through a queue of 128 entries in the 256x32 SRAM q, two words
each, and bypass it into the output register when it is empty. When the queue
is full the back end waits, the I/Q buffer stays occupied, the lanes then hold
and the banks fill up, and the bank writer drops whole scans. No result is
lost. With ``res_ready`` low, 134 scans are held before the first drop: the
output register, 128 entries, the back end, the I/Q buffer, the lanes and
both banks.

Back-end cycle budget
---------------------

The requirement allows at most 140 cycles from the last bank read to the
result on ``res_data``. The stages stream into one another.

.. list-table::
   :header-rows: 1

   * - Stage after the last bank read
     - Budget (cycles)
   * - Lane drain and I/Q hand-off
     - 16
   * - CORDIC latency to the first phase
     - 16
   * - Unwrap, 16 iterations of 2 cycles
     - 32
   * - Normal equations and reciprocal
     - 30
   * - Two multiplications and result format
     - 8
   * - Queue bypass and output register
     - 6
   * - Total
     - 108

The throughput figure counts from the ``adc_clk`` edge that samples a scan's
last beat to the first cycle its result is valid on ``res_data``. It is about
16 cycles of intake, 19 of recipe fetch (16 channel words and the first window
word, through the SRAM and its register), ``512 x ceil(16 / NUM_LANES)``
cycles of bank read and 108 of back end. Words 16 to 20 are fetched in free
cycles of the read. At 8 lanes this would be about 1,167 cycles. At the 6
lanes that the size calls for (see Size) the read takes 1,536 cycles, since
lanes 4 and 5 are idle in each beat's third slot, and the workload run
measures 1,663 cycles (A2 1,680). The requirements read a bank in
512 x 16 / lanes cycles, 1,366 at 6 lanes, so the goal is 16 + 1,366 + 140 =
1,522 cycles. Every configuration misses it, and signoff/pending lists the
miss. The read still ends well before the next bank is full (2,611 cycles),
so back-to-back scans are sustained without a drop.

Size
----

The requirements ask for about 112,000 cells as placed and accept 4 to 8
lanes. The first synthesis of the full design, at 8 lanes, gave 132,272
cells. It inferred clock gates for only 289 bits, because the reset pins and
``test_mode`` on every clear were left untimed in synthesis, and the enable
multiplexers stayed. Once they were timed, about 1,900 gates replaced those
multiplexers. The synthesized counts with clock gating (slow corner, flat,
before scan) of that revision were:

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - Cells at synthesis
     - Bank read (cycles)
   * - 4
     - 85,298
     - 2,048
   * - 5
     - 92,367
     - 2,048
   * - 6
     - 99,563
     - 1,536

A lane costs about 8,500 cells with two channels and about 9,240 with three,
because each channel has its own frequency register and accumulators. At 8
lanes every lane has two channels, so 8 lanes come to about the 6-lane count
plus 14,000, not plus two whole 6-lane lanes.

Placement adds scan, repair buffers and the spare clusters, and the clock
tree and timing repair add more. The 6-lane netlist of the first revision
placed at 112,244 cells, the nearest to 112,000, so ``NUM_LANES`` is 6.

``NUM_LANES`` stays at 6 for the current revision. A fifth lane does not
shorten the bank read: ``ceil(16 / 5)`` is 4 slots, 2,048 cycles, the same as
4 lanes, so its cells would serve no function. At 4 lanes the block would
place far further below 112,000 than 6 lanes place above it. The current
revision, with every register of the FIFO storage and the small control sets
clock-gated (runs/r08), gives:

.. list-table::
   :header-rows: 1

   * - ``NUM_LANES``
     - Cells at synthesis (flat)
     - Cells as placed
     - Against 112,000
   * - 4
     - 85,556
     - about 97,700 (estimate)
     - 12.8% under
   * - 6
     - 100,893
     - 115,261
     - 2.9% over

The placed count at 6 lanes is that of the layout flow (12 macros and the
2,388 cells of the 199 spare clusters included, fill excluded). The 4-lane
figure is an estimate: its synthesis scaled by the 6-lane ratio of placed
to synthesized cells (1.142). The trial of the previous revision at 5 lanes
stays in runs/r07 as a record. The planned size of the block is therefore
about 115,000 cells as placed at 6 lanes (118,139 before the FIFO storage
and the small control sets were gated). At 6 lanes each unit has (synthesis
with the units kept, 99,527 in all):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at synthesis
   * - Demodulation: four lanes of three channels (9,389 to 9,425), two of
       two (8,632 and 8,645), controller 281, I/Q buffer and lane feed 2,848
     - 58,017
   * - Back end (phase 11,155, solver 16,186, unwrap 2,548)
     - 33,821
   * - Intake and FIFO
     - 3,019
   * - Bank read registers and multiplexer
     - 2,122
   * - Registers, AXI slave, recipe and queue control
     - 2,183
   * - Bank writer, clocking and top
     - 365

The throughput goal at 6 lanes is at most 16 + 1,366 + 140 = 1,522 cycles
(bench run ``test=workload``), from the requirements' bank read of
512 x 16 / 6 = 1,365.3 cycles. The design reads a bank in
512 x ``ceil(16 / 6)`` = 1,536 cycles and misses it (Back-end cycle budget).

Clocking and resets
-------------------

``core_clk`` (7.843 ns) clocks the whole core. ``axi_clk`` is ``core_clk``
through one ``sg13g2_slgcp_1`` in the clock and reset unit, enabled by the
port ``axi_clk_en``, so it is a generated clock of half the frequency with the
host's phase (edges 1, 2 and 5 of ``core_clk``). Only the AXI slave and the
``irq`` register run on it. The slave hands each access to the registers as a
strobe that is high for one ``axi_clk`` cycle and acts at the one core edge
where ``axi_clk_en`` is high, so each access acts exactly once. ``adc_clk``
(40 ns) clocks the intake registers and the write side of the FIFO only.

A reset that asserts while a neighbouring domain keeps running must never
clear the flops that feed that domain between two of its clock edges. Those
flops would clear at slightly different times, so the neighbour could take a
register access with the strobe still high and a half-cleared address, or a
FIFO pointer that has lost some bits but not others. Timing analysis does not
see that race, and a zero-delay simulation clears all the flops together.
``rst_core_n`` resets every domain that it touches, so it asserts at once.
``rst_axi_n`` and ``rst_adc_n`` reset only a part of the block, so they pass a
two-flop synchroniser on both edges, and the flops that they clear change
only at an edge of their own clock, where timing analysis covers the path.

.. list-table::
   :header-rows: 1

   * - Internal reset
     - Clock
     - Asserted by
     - Clears
   * - ``core_rst_n``
     - ``core_clk``
     - ``rst_core_n`` at once
     - the core
   * - ``axi_rst_n``
     - ``axi_clk``
     - ``rst_core_n`` at once, ``rst_axi_n`` at an ``axi_clk`` edge
     - the AXI slave and ``irq``
   * - ``adc_rst_n``
     - ``adc_clk``
     - ``rst_core_n`` at once
     - the FIFO's write side and its pointer synchroniser
   * - ``intake_rst_n``
     - ``adc_clk``
     - ``rst_core_n`` at once, ``rst_adc_n`` at an ``adc_clk`` edge
     - the intake's input register

Every synchroniser has two flops and is bypassed in ``test_mode``, where the
tester drives each reset. Releases always pass the synchroniser.

``rst_adc_n`` alone therefore stops the writes into the FIFO at an
``adc_clk`` edge and leaves both pointers as they are. The core side keeps
reading, so the FIFO drains and restarts empty. The bank writer takes
``rst_adc_n`` through a two-flop synchroniser of its own (``intake_live``),
and while that is low it drops a filling scan and ignores every beat, the
beats still in the FIFO included. The FIFO's pointers are cleared only by
``rst_core_n``, which resets both sides of the FIFO and the bank writer
together.

``rst_axi_n`` alone puts the AXI slave into reset at the second or third
``axi_clk`` edge after the port falls. Up to that edge the slave works on,
and an access that it has passed to the registers acts whole. From that edge
``acc_req`` is low, so no register is written in part. The AXI protocol
wants a slave's ``BVALID`` and ``RVALID`` low throughout reset, so those two
outputs are also gated by the ``rst_axi_n`` pin itself and fall at once.
``rst_core_n`` clears them at once anyway. The host holds its own valid signals low while
it drives the reset, as the protocol requires of a master.

The following signals cross from one clock or reset domain into another. Each
changes only just after an edge of its source clock, the assertion of
``rst_axi_n`` and ``rst_adc_n`` included. The crossing testbench
(``tb/alp_crossing_tb.sv``) checks this through 400 partial resets at random
moments. Only ``rst_core_n`` clears them between edges, and it resets both
ends of every crossing together.

.. list-table::
   :header-rows: 1

   * - Signals
     - From
     - To
   * - ``u_axi.acc_req``, ``acc_write``, ``acc_addr``, ``acc_wdata``, ``acc_wstrb``
     - ``axi_clk``, ``axi_rst_n``
     - registers on ``core_clk``
   * - ``u_regs.acc_rdata``, ``acc_err``, ``irq_request``
     - ``core_clk``, ``core_rst_n``
     - AXI slave on ``axi_clk``
   * - ``u_intake.u_fifo.wr_gray``, ``storage``
     - ``adc_clk``, ``adc_rst_n``
     - FIFO read side on ``core_clk``
   * - ``u_intake.u_fifo.rd_gray``
     - ``core_clk``, ``core_rst_n``
     - FIFO write side on ``adc_clk``
   * - ports ``rst_axi_n``, ``rst_adc_n``, ``rst_core_n``
     - asynchronous
     - the first flop of each reset synchroniser, and of ``intake_live``

Every SRAM read lands in flops beside its pins. At the slow corner the read
takes 6.42 to 6.73 ns from the clock, which leaves at most 0.45 ns after 5%
derate, 0.24 ns of uncertainty and the scan flop's setup. Each SRAM's read
registers therefore have their own load and select registers, so no control
net crosses the die on that path.

Pipeline depths
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Depth (cycles)
   * - Intake, adc_clk register to ``beat_valid`` on ``core_clk``
     - 10 to 11 (measured)
   * - Bank read, ``rd_en`` to ``rd_data``
     - 3
   * - Recipe read, enable to data
     - 2
   * - Lane, read data to accumulator
     - 6
   * - Demodulation, ``read_start`` to first ``rd_en``
     - 16
   * - Demodulation, last ``rd_en`` to ``iq_valid``
     - 10
   * - CORDIC, 20 iterations at two a stage
     - 12
   * - Back end, ``iq_valid`` to ``result_valid``
     - 90
   * - Queue bypass, ``in_valid`` to ``res_valid``
     - 1

The latency bench measured at most 101 cycles at the design's 6 lanes from
the last bank read to the result on ``res_data``, against the requirement's
140 (``make bench-latency SIM_DIR=build/sim-records`` on commit d3f3d05, six
scans back to back, 101 cycles each).

Floorplan
---------

The core is sized for 63% starting utilisation with the macros included. The
synthesized netlist at 6 lanes has 2,937,208 um2 of cells and macros (the
twelve SRAMs are 1.50 mm2), so the core needs 2,937,208 / 0.63 = 4,662,235
um2. At an aspect ratio of 1.25 that is about 2,414 x 1,931 um, which rounds
up to whole sites and rows as 2,414.40 x 1,931.58 um (5,030 sites of 0.48 um
by 511 rows of 3.78 um). With margins of 10.08 and 11.34 um the die is
2,434.56 x 1,954.26 um, 4.76 mm2, under the 7 mm2 limit. The outline is fixed
from here on.

::

   +---------------------------------------------------------------+
   | s0 (R0)          |   adc pins, intake    |          s1 (R0)   |
   | == channel ===== |   p0 (R0)             | ===== channel ==   |
   | s4 (MX)          |   == channel ==       |          s5 (MX)   |
   |                  |   p1 (MX)             |                    |
   | s2 (R0)          |                       |          s3 (R0)   |
   | == channel ===== |   lanes               | ===== channel ==   |
   | s6 (MX)          |                       |          s7 (MX)   |
   |                                                     q (R0)    | res_*
   |   demodulation control, back end             registers, AXI   | axi_*, irq
   | core_clk (SW)            r (MX)                               |
   +---------------------------------------------------------------+

The sample SRAMs stand in four stacked pairs, the upper one in R0 and the
lower one mirrored, with their pins (bottom edge, Metal2) facing a 130 um
channel: a 40 um halo, 50 um of rows for the read registers and the bank
multiplexer, and another 40 um halo. Two pairs are flush with the west edge
and two with the east edge, from the north edge down. p0 and p1 form a pair
on the centre line below the intake, which sits 260 um deep under the north
edge. q is below the east column with the result pins beside it, and r is on
the south edge, mirrored so that its pins face the logic. Soft blockages keep
the placer out of the channel mouths, where every wire into a channel passes.

The pins are placed by edge: the clock, its reset and ``axi_clk_en`` at the
south-west corner, the sample stream on the north edge over the intake, the
result port on the east edge below the east column, AXI and ``irq`` below it,
and the test ports on the west edge.

The grid has Metal1 rails, Metal4 and Metal5 straps at a pitch of 50.4 um, and
TopMetal1 straps 5 um wide at a pitch of 75.6 um that are the block's supply
pins for the chip's TopMetal2 grid. Metal5 stripes 2 um wide at 20 um cross
each SRAM's Metal4 supply pins. Signals route on Metal2 to TopMetal1.

Clock tree
----------

The root buffer sits at the south-west ``core_clk`` pin. A trunk of four
segments (about 2.0 mm) runs to the core centre and feeds an H-tree of four
levels that ends in 16 taps, one per tile of about 604 x 483 um. The tree
builder works only below the taps, with a fanout of 7 at most, and the taps
are padded afterwards to even out their latency. The trunk has a non-default
rule on Metal5 only, because any rule on TopMetal1 made the router move the
whole trunk down to Metal4.

Synthesis shares one clock gate between registers up to 500 um apart. The
clock stage therefore splits every gate into copies over groups of at most five
registers within 60 um, places each copy among its registers, and hangs the
copy's clock pin on a leaf like a register with no tree below it. The
``axi_clk`` gate becomes 16 such copies. Each SRAM clock pin sits on a light
leaf beside the leaves of its read registers, which are not gated, and is
trimmed so that it is never later than they are. ``adc_clk`` has a small tree
of its own from the north pin.

Spare cells
-----------

Spare clusters stand on a grid of 130 um, and placement adds a cluster
wherever a cell still lies more than 95 um from one. This keeps 5 um in hand
for cells that the clock tree and routing add later, against the limit of
100 um. Each
cluster holds a NAND2, a NOR2, an inverter, a MUX2, an XOR2, an AOI21, an
OAI21, a buffer and two scan flops with reset. Their inputs are tied, the
flops are clocked by ``core_clk`` before the tree is built and are stitched
into the chains, and nothing is dont_touch. The 198 clusters take about 2.5% of
the cell area, because the two flops of each cluster dominate it.

B1 respin
---------

B1 is a metal-only respin of A0 with two changes, each made of at most 30
spare gates. Its RTL and testbench are A0's with one patch for each change
from ``eco/`` applied. A0's own files stay as they are, so that the make
targets still rebuild A0.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make b1-src``
     - copies ``rtl/`` and ``tb/`` to ``build/alp/b1/src`` (``B1_SRC``),
       applies the patches and writes the design description
       ``build/alp/b1/design.json`` (``B1_DESIGN``) for B1's sign-off
   * - ``make b1-bench``
     - runs the twelve bench runs on the patched copy in the simulator
   * - ``make b1-bench B1_RTL=a0``
     - runs the same bench on A0's RTL, where the checks of both changes
       must fail
   * - ``make b1-cases``
     - regenerates the rounding cases ``tests/cases/rounding_*.hex``

``B1_CHANGES`` (default ``rounding overrun``) chooses the patches, so you can
build B1 with either change alone. A patch is applied without fuzz, and a
hunk that no longer matches A0 stops the build.

Unwrap rounding
~~~~~~~~~~~~~~~

B1 rounds the fringe order half to even. The round-up register
(``round_up_held``) takes ``up and not tie`` at the end of the first unwrap
cycle, and ``n = int + up`` is formed from it as in A0, so ``n`` is one lower
than in A0 exactly where ``t`` is one half above an even integer part. The
residual check of step 4 reads the same register. At a tie the fraction of
``t`` is one half, so ``|r|`` is one half whichever way the order is rounded,
and the residual flag is the same as in A0.

Result bit 62 keeps its A0 meaning in B1. It is set when some live channel
had ``tie`` = 1, and in B1 that marks a fringe order rounded down where A0
would have rounded up. Every other result bit follows from the new ``n``.

Scan-overrun flag
~~~~~~~~~~~~~~~~~

B1 gives ``bank_overrun`` a load. ``STATUS.overrun`` (bit 8) is set in the
cycle in which ``bank_overrun`` pulses, that is when a scan starts while its
bank is being read, and holds until the host writes 1 to bit 8 with
``wstrb[1]`` set. A scan dropped at a full bank that has not started its read
leaves the flag as it is. When an overrun and such a write act in the same
``core_clk`` cycle, the flag stays set, as an ``IRQ_STATUS`` bit does. The
flag raises no interrupt. The other ``STATUS`` bits stay read-only, and a
write to ``STATUS`` still answers OKAY.

The flag is a register of the register block on ``core_clk``, with that
block's own reset ``core_rst_n``. In the layout it is one of the spare scan
flops (``sg13g2_sdfrbp_1``) on a ``core_clk`` leaf, with its asynchronous
clear ``RESET_B`` on ``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - ``STATUS.overrun``
   * - ``rst_core_n``
     - cleared at once, because ``core_rst_n`` asserts with the pin
   * - ``rst_axi_n``
     - kept, because the reset reaches only the AXI slave
   * - ``rst_adc_n``
     - kept. The scan being filled is dropped, and a filling bank is never
       being read, so this reset neither sets nor clears the flag.

A0 and B1 compared
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B1
   * - Fringe order where ``t`` is one half above an even integer part
     - rounded up
     - rounded down
   * - Result bit 62
     - a tie was seen, which B1 would round down
     - a tie was seen and rounded down
   * - ``STATUS`` bit 8
     - reserved, reads 0, writes are ignored
     - ``overrun``, W1C
   * - ``bank_overrun``
     - no load
     - sets ``STATUS.overrun``

Verification
~~~~~~~~~~~~

B1's testbench keeps A0's twelve runs, which sign-off reads from the design
description, and adds these checks:

.. list-table::
   :header-rows: 1

   * - Run
     - Check
   * - ``test=special``
     - six rounding cases under the recipe of ``half_fringe``, with ``t`` of
       an order-3 channel at a half and two units either side of it, above an
       even and an odd integer part (``scripts/b1_rounding_cases.py``). Only
       the tie above an even integer part, and ``half_fringe``, round
       differently from A0.
   * - every run
     - the model rounds half up as ``scripts/gen_cases.py`` does and half to
       even as the rounding cases' headers give, and the two roundings differ
       exactly where the tie flag is set
   * - ``test=events``
     - with the link stalled, the flag stays clear after a drop at a full
       bank, is set by an overrun, holds through ``rst_axi_n``,
       ``rst_adc_n``, later scans and writes that do not clear it (other
       bits, or bit 8 without ``wstrb[1]``), and is cleared by a W1C and by
       ``rst_core_n``. A W1C is swept across 12 overruns, and meets them
       before, in and after their cycle.

Every CORDIC phase is odd, because seven of the 20 angles are odd. The ``t``
of an order-3 channel against an order-1 position is therefore even, and two
units is the nearest that a scan can come to a half without a tie.

A1 revision
-----------

A1 is an all-layer revision of A0 with A0's function at lower power on the
workload run. It keeps A0's outline, pins, macro places, power grid, port
budgets, constraints and spare-cell rules, and its RTL is A0's with the
patches ``eco/a1_*.patch`` applied to a copy (``make a1-src``). The
testbench stays A0's, so one workload gives the activity of both. The layout
runs A0's flow with the settings in ``flow/alp_a1`` and stitches its own 16
scan chains.

A0 draws 72.6 mW on the workload (sign-off ``power``, func mode, typical
corner). The clock tree and the clock gates take 29.6 mW of it, all on
free-running nets: 824 leaf buffers below the 16 taps, 575 of them of size 8
or 16, drive 2,876 gate copies and 1,462 ungated registers every cycle. The
bank SRAMs take 8.5 mW, because every beat is read three times, once for
each slot of lanes (runs/r17).

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - What it does
   * - Bank fetch
     - ``eco/a1_bank_fetch.patch``
     - The demodulation controller drives a new ``rd_fetch``, which is
       ``rd_en`` in the first slot of each beat. It replaces ``rd_en`` at the
       bank unit, so the SRAMs, the pin registers and the bank multiplexer load
       once per beat, and ``rd_data`` and ``rd_pos`` hold the beat for the
       later slots, which read the same address in A0. The top checks the
       writer against ``rd_en`` in every slot (``read_write_apart``).
   * - Clock leaves
     - ``flow/alp_a1/clock.tcl``, ``A1_CTS_ARGS`` in tools/a1.mk
     - The tree builder aims the leaves at 160 ps of slew at the slow corner,
       and the tree cells below the taps are of size 2 to 8. A gate copy
       takes up to 6 registers within 60 um, against 5 in A0.
   * - SRAM clock gates
     - ``eco/a1_sram_gates.patch``, ``eco/a1_sram_tree.patch``
     - Each of the ten bank SRAMs and the result queue's SRAM move behind a
       gate of their own with their read registers (``pin_data``,
       ``pin_pos``, ``res_data``), open in the cycles of the SRAM's reads and
       writes and in the cycle after a read, when the registers take its
       output. In A0 these 640 registers and their local trees ran on every
       edge, because the registers must be clocked 0 to 0.1 ns after their
       SRAM. The bank read registers take the SRAM output at every edge of
       their gate, without a load enable. The clock stage builds the SRAM's
       local tree with copies of its gate: the root and parents stay
       free-running, each group of up to three read registers within about
       40 um gets a copy of the gate in place of a leaf buffer, and the SRAM
       keeps the gate itself, which the trim places with a buffer behind it
       so that the SRAM leads its registers. The repair stage trims those
       buffers again on the routed wires. The recipe SRAM, whose read
       registers lie spread beside the lanes, keeps A0's tree.

The gates of the SRAM trees stay out of the clock stage's gate hoisting and
padding, and their registers count there as free-running ones. A gate moves
up a level only where its registers end more than ``gate_skew_aim`` after
the earliest gate clock pin, and pads in front of early gates are of size 1
with an aim of 0.55 ns (A0: size 2, 0.5 ns).

Gating above the leaves, with one gate above the back end and one above the
lanes and buffers of the demodulator, was tried and dropped. The trunk and
the H-tree take about 2.0 ns at the slow corner to reach the taps, and a unit
gate with a tree of its own below it, above the units' own gates, ended the
tree between 3.2 and 4.0 ns, over the insertion limit of 3.0 ns (runs/r18).

You build A1 with ``make a1`` into ``build/alp_a1`` and check it with
``signoff run signoff/alp_a1.toml``, ``make a1-checks``, ``make a1-bench``
and the proofs ``make a1-equivalence``, ``make a1-equivalence-final`` and
``make a1-equivalence-a0`` (A1's netlist against A0's RTL).

B2 respin
---------

B2 is a metal-only respin of A1 with B1's two changes, so that the revision
that ships next can take them as A0 does. Its RTL is A1's with B1's patches
applied after A1's, both without fuzz (``make b2-src`` writes
``build/alp_b2/src``). No patch needed a change to fit A1. The testbench is
B1's, and the function of both changes is as given for B1 above.

``make b2`` runs B1's change script on A1's final database with A1's layout
settings, and writes ``build/alp_b2/eco`` and ``build/alp_b2/final``. The
rules are B1's: spare cells only, at most 30 for each change, no cell added,
removed, resized or moved, the clock tree, pins and outline frozen, and only
the nets whose pins change routed again. B2 is timed without the rounding
reserve, as B1 is.

Three things differ from B1 on A0, or had to be shown for A1:

* A1's synthesis folded ``axi_clk_en`` into later gates, so the register
  block's read and write access are not a net of A1's netlist. The script
  forms them from spares when it finds no net for them: one NAND2 of
  ``acc_req`` and ``axi_clk_en`` and one NOR2 for each direction with
  ``acc_write`` or its complement. The overrun change takes 12 spare cells on
  A1, against 10 on A0.
* On A1 the last SRAM read of a scan falls in the first slot of its last
  beat, but the bank still leaves ``READING`` two cycles after the last
  slot's read, as on A0. A scan that starts in any slot of that beat, or in
  the cycle after it, is dropped and sets the flag on B1 and on B2 alike, at
  4, 6 and 8 lanes (``make b2-review-slot``).
* The flag must keep its clock in every cycle. The script takes the nearest
  spare flop whose clock reaches ``core_clk`` through buffers alone, so a
  spare flop behind an SRAM gate or one of its copies is passed over. On A1
  the nearest spare flop to the read data register already hangs on a
  free-running leaf.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make b2``
     - patches the sources, synthesizes and proves them, runs the change
       script on A1's database, writes the GDS, counts the gates of each
       change (``b2-gates``), compares the layers below Metal1 with A1's
       (``b2-xor``) and proves the routed netlist against B2's RTL
   * - ``make b2-bench``
     - runs B1's bench on B2's RTL
   * - ``make b2-checks``
     - the clock and spare reports, the scan shift simulation, the
       four-state checks and the register bench on B2
   * - ``make b2-faults``
     - shows the gate count and the XOR failing on a moved cell
   * - ``signoff run signoff/alp_b2.toml``
     - B2's sign-off, with A1's final DEF as the frozen start

A2 speed grade
--------------

A2 is A1's function at 150 MHz. It keeps A1's outline, pins, SRAMs, macro
places, power grid, port budgets and spare-cell rules. ``core_clk`` runs at
6.666 ns and ``axi_clk`` at 13.332 ns, still ``core_clk`` / 2 through the same
gate. ``adc_clk`` stays at 40 ns and scan shift at 50 ns, with A0's
uncertainty and derate. The limits are in ``signoff/alp_a2.limits.toml``. The
RTL is A1's with ``eco/a2_*.patch`` applied to a copy (``make a2-src``, into
``build/alp_a2/src``), the constraints are ``constraints/alp_a2.sdc``, and the
layout runs with the settings in ``flow/alp_a2``, which take A1's.

Why the reads change
~~~~~~~~~~~~~~~~~~~~

At the slow corner an SRAM read takes 6.42 to 6.73 ns from the clock. With
5% derate (7.07 ns), 0.24 ns of uncertainty and the register's setup of about
0.37 ns, a read needs about 7.7 ns, more than one 6.666 ns cycle. Every read
of every SRAM is therefore a two-cycle path in A2.

A1's netlist placed as it is with A2's clocks missed the clock at 969
endpoints (run r23). The reads of the ten bank SRAMs made 576 of them, 0.65
to 0.80 ns short at the placement's estimate, the queue one, and the logic
the other 392: the lanes (127, at worst 0.60 ns), the solver (125), the
CORDIC (74), the unwrap (27), the back end's weights (20) and a few control,
register and SRAM input paths.
A1's RTL synthesized again at 6.666 ns with the two-cycle exceptions in
place missed at only 12 endpoints after placement, all in the window multiply
of the lanes (0.46 ns), and after routing its worst ``core_clk`` path, from
the back end's step counter into the solver's multipliers, kept 0.09 ns. The
logic misses of the first trial came from synthesis at A1's period, and
without the exceptions synthesis spent its effort on the SRAM paths and
relaxed the whole clock. A2 therefore adds no pipeline stage to the lanes or
the back end. It changes the read side of every SRAM and decodes the solver's
operand select one step earlier.

Two-cycle reads
~~~~~~~~~~~~~~~

A read at edge E is followed by these rules, which hold for all twelve SRAMs:

* The SRAM sees no clock edge at E+1. Every SRAM clock is gated, open only
  at the edges of the SRAM's accesses and of its read registers' loads, and
  no access or load falls at E+1. The read therefore runs undisturbed for
  two cycles, and the word stays on the outputs until the next access (the
  kit's SRAM model changes its outputs only at an edge with an access). The
  kit's SRAM Liberty gives a minimum clock pulse width of 0.4 ns and no
  minimum period, so edges at 6.666 ns on either side of an idle cycle are
  within the macro's limits as characterized.
* The read registers take the word at E+2 and never at E+1. They may also be
  clocked at E, where they take the previous word, which is still stable.
* The address of a bank read is held through E+1. The recipe and queue
  ports may change theirs at E+1, because the macro ignores its address
  while its enable is low.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Reads
     - Read registers
     - How the second cycle is kept free
   * - s0 to s7, p0, p1
     - one per beat, in the beat's first slot: every ``ceil(16 / NUM_LANES)``
       cycles, so every 3 cycles at 6 lanes and every 2 at 8
     - ``u_banks.pin_data``, ``pin_pos``, on the SRAM's own gated clock
     - the next read of a bank is at least two cycles later, and the writer
       never writes the bank that is read; the gate opens for the read and
       for the load (``pin_wait``, then ``pin_load``), and is shut at E+1
   * - r
     - the fetch of words 0 to 15 before a bank's first beat, every other
       cycle, then the first window word; words 16 to 20 and the window words
       in the first slot of a beat; host reads by ``RECIPE_CMD``
     - ``u_recipe.pin_data``, on the SRAM's own gated clock and loaded by
       enable (``demod_wait``, then ``demod_read``; ``host_wait``, then
       ``host_read``)
     - the fetch issues a read only after an idle cycle; reads during a bank
       fall on first slots, at least two cycles apart; host accesses act at
       least six core cycles apart, and only with ``enable`` and ``busy`` at
       0, so they never meet the controller
   * - q
     - an entry's two words, low then high
     - ``u_queue.res_data``, on the SRAM's gated clock and loaded by enable
     - the high word is read two cycles after the low one, and no write may
       start in the cycle after either read (``read_low_wait``,
       ``read_high_wait``)

A1 gave the recipe SRAM A0's free-running clock, because its read
registers lie spread beside the lanes. In A2 it moves behind a gate of its
own, as the bank SRAMs and the queue did in A1, and the clock stage builds
its local tree with copies of that gate.

An entry read out of the queue holds the output register from the read of
its low word until its high word is loaded, four cycles later. While it is in
flight the bypass is closed, the queue counts the entry (``QUEUE_LEVEL``
includes it and ``STATUS.queue_empty`` is 0), and a result that the back end
offers in those cycles is written into the SRAM when the port is free of
reads, or waits in the back end, which holds it while ``in_ready`` is low.
No result is lost or mixed, and the assertion ``read_without_bypass`` fails
on any bypass load while a read is in flight.

``constraints/alp_a2.sdc`` times each read with ``set_multicycle_path
-setup 2`` and ``-hold 1`` from the SRAM macro to the read registers of its
unit, so the setup check falls at E+2 and the hold check stays at E. The RTL
asserts both rules in every simulation, and ``make a2-assert-breaks`` shows
each assertion failing on a copy of the RTL broken for it.

.. list-table::
   :header-rows: 1

   * - Unit
     - No access at E+1
     - No load at E+1
   * - Bank A, bank B
     - ``bank_a_read_then_idle``, ``bank_b_read_then_idle``
     - ``bank_a_load_at_second_edge``, ``bank_b_load_at_second_edge``
   * - Recipe
     - ``recipe_read_then_idle``
     - ``recipe_load_at_second_edge``
   * - Result queue
     - ``queue_read_then_idle``
     - ``queue_load_at_second_edge``

Depths and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - A1 (cycles)
     - A2 (cycles)
   * - Bank read, ``rd_en`` to ``rd_data``
     - 3
     - 4
   * - Recipe read, enable to data
     - 2
     - 3
   * - Recipe fetch of words 0 to 15 before a bank's first beat
     - 16
     - 32
   * - Queue, first read of an entry to ``res_valid``
     - 3
     - 5
   * - ``RECIPE_CMD`` read to ``RECIPE_RDATA``
     - 3
     - 4
   * - Lanes, CORDIC, unwrap, solver, queue bypass
     - as in Pipeline depths
     - unchanged

The fetch stays at the start of the bank's read, where it sees the recipe as
the host left it and needs no storage of its own. It costs 16 cycles, and the
bank read one more, so the throughput figure of the workload rises from
A1's 1,663 to 1,680 cycles, against the goal of 1,522 at 6 lanes that A1
already misses (Back-end cycle budget). A fetch during the bank's fill would
save its 33 cycles, but the words would have to be fetched again whenever the
filling scan is dropped and replaced, and the figure would still miss the
goal. The back end gains only the cycle of the bank
read, against its budget of 140 cycles.

Each unwrap iteration still takes two cycles, now 13.33 ns. The first
registers the integer part, ``up`` and ``tie``, and the constraint keeps
1.0 ns of setup slack on the nets ``round_up`` and ``tie_now`` at 6.666 ns, as
at A0 and A1. B2 spent 0.50 ns of that reserve on its spare multiplexer, so a
metal-only change of the rounding fits on A2 as well.

Clock tree and SRAM skew
~~~~~~~~~~~~~~~~~~~~~~~~

A2 keeps A1's clock structure, its gate copies, SRAM read clusters and trims,
and its limits of 3.0 ns insertion and 0.6 ns skew at every corner. A1 left
only 3 ps of the skew limit at the slow corner, so A2's tree is judged on its
own routed layout.

The two-cycle read widens the window in which the read registers may be
clocked against their SRAM. At the slow corner the setup check at E+2 leaves
13.33 - 0.24 - 0.37 - 7.07 = 5.65 ns, so the registers may lead the SRAM by up
to about 5.6 ns. At the fast corner the shortest read is 2.32 ns (2.20 ns
with derate), so after 0.05 ns of uncertainty and the register's hold they
may lag it by up to about 2.0 ns. The SRAM's input side sets the other bound.
Its address, enable and data pins need up to 0.85, 0.38 and 1.05 ns of hold at
the slow corner (0.34, 0.18 and 0.41 ns at the fast one), so an SRAM clock
later than the registers that drive its pins only adds hold that the repair
must buffer. A2 keeps A1's trims, which aim to place each SRAM 0 to 0.1 ns
ahead of its read registers. That is 1.9 ns or more inside the read window
either way and leaves the input side as at A1. The clock report holds A2 to
the read window itself, a register at most 5.6 ns before its SRAM and at most
2.0 ns after it (``sram_read_window`` in ``flow/alp_a2/clock.tcl``), and
still reports the latest register as the SRAM local skew.

Scan capture runs at the shift period of 50 ns, as in every revision. A
read started at the last shift edge is loaded at the capture edge one
cycle later, which is correct only because that cycle is 50 ns long. Capture
at 150 MHz is not supported.

The spare clusters are placed by A1's rules: about 2% of the cell area, no
logic cell more than 100 um from a cluster, and both flops of each cluster on
a ``core_clk`` leaf and in a chain.

Power
~~~~~

A1 draws 57.1 mW on the workload at 127.5 MHz. Scaled with the clock, A2
comes to about 67 mW. Its goal is A0's 72.6 mW, so that the chip's supply,
package and IR budget need no change (``power_mw`` in ``signoff/alp_a2.toml``).

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make a2``
     - patches, synthesizes and lays out A2 into ``build/alp_a2``
   * - ``make a2-bench``
     - runs the twelve bench runs on A2's RTL at 6.666 ns
   * - ``make a2-checks``
     - the clock and spare reports, the floorplan and route checks, the scan
       shift simulation, the latency, four-state, crossing and register
       benches on A2
   * - ``make a2-equivalence``, ``make a2-equivalence-final``
     - prove A2's synthesized and routed netlists against A2's RTL
   * - ``make a2-ports``
     - compares A2's output ports with A1's in every bench run
   * - ``make a2-assert-breaks``
     - shows each A2 assertion failing on its broken copy
   * - ``signoff run signoff/alp_a2.toml``
     - A2's sign-off

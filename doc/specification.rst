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
* Otherwise the scan is dropped whole, ``DROP_COUNT`` counts it and
  ``IRQ_STATUS.drop`` is set. When the next bank is in the reading state, the
  single-cycle signal ``bank_overrun`` also pulses. The A0 revision uses this
  signal for nothing else. The B1 revision sets a sticky status bit on it.

Beats without ``adc_sos`` are written while a scan is filling and ignored
otherwise. After the 512th beat the bank becomes full and ``SCAN_COUNT``
counts the scan. Later beats without ``adc_sos`` are ignored and set
``IRQ_STATUS.extra_beats``. Gaps in ``adc_valid`` are allowed anywhere.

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

One pipelined CORDIC in vectoring mode takes the pairs in channel order 0 to
15. For each pair:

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

One running estimate ``E`` (signed 32 bits, turns of the order-1 fringe
scaled by ``2^24``, so Q8.24) is carried through channels 0 to 15 in order,
from order 1 of wavelength 0 upwards. ``E`` starts at 0. For each live channel,
with ``m`` its order and ``phi = phase_c`` zero-extended to 32 bits:

1. ``t = m x E - phi`` (32 bits, modulo ``2^32``).
2. ``int = t >>> 24`` and ``up = t[23]``. In revision A0 the fringe order is
   rounded half up. Revision B1 rounds half to even:
   ``up = t[23] and (t[22:0] != 0 or int[0])``.
3. ``n = int + up`` and ``PHI = phi + n x 2^24`` (32 bits, modulo ``2^32``).
4. ``r = PHI - m x E`` (signed 32 bits). If ``|r| > tol`` the result's
   residual flag is set, with ``tol`` from bits ``[23:0]`` of recipe word 20.
5. ``x_c = (PHI x RECIP[m]) >>> 24`` (signed 32 bits), with RECIP = 16777216,
   8388608, 5592405, 4194304 for ``m`` = 1 to 4.
6. ``E = x_c``.

Each iteration takes two cycles, and the next channel's step 1 uses the ``E``
of step 6. With ``E = 0`` the first live channel is unwrapped into
``[-0.5, 0.5)`` turns, so the capture range of a scan is half a period of the
grating.

Solver
~~~~~~

The asymmetry coefficient of wavelength ``L`` is bits ``[15:0]`` of recipe
word ``16 + L`` (signed, Q2.14). The model of a channel is
``x_c = X + a_L x A``. For each live channel, with ``w = w_c``
(unsigned 16), ``a`` its coefficient and ``x = x_c``:

* ``wa = w x a`` (signed 32 bits)
* ``waa = (wa x a) >>> 14`` (signed 34 bits)
* ``wx = w x x`` (signed 48 bits)
* ``wax = (wa x x) >>> 14`` (signed 50 bits)

The sums over live channels are ``S0 = sum w``, ``S1 = sum wa``,
``S2 = sum waa``, ``T0 = sum wx`` and ``T1 = sum wax``, held without loss
(22, 36, 38, 52 and 54 bits). Then:

* ``det = S0 x S2 - ((S1 x S1) >>> 14)``
* ``nx = (S2 x T0 - S1 x T1) >>> 14``
* ``na = S0 x T1 - ((S1 x T0) >>> 14)``

The result is valid when ``S0 != 0`` and ``det > 0``. Otherwise position,
asymmetry and the saturation flag are 0. Four wavelengths with one coefficient give ``det <= 0``.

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
     - ``S0 != 0`` and ``det > 0``
   * - 55
     - residual
     - some live channel had ``|r| > tol``
   * - 60:56
     - live
     - number of live channels, 0 to 16
   * - 61
     - saturated
     - ``X`` or ``A`` was clipped
   * - 63:62
     - reserved
     - 0

Result queue
~~~~~~~~~~~~

Results pass through a queue of 128 entries in the 256x32 SRAM q, two words
each, and bypass it into the output register when it is empty. When the queue
is full the back end waits, the I/Q buffer stays occupied, the lanes then hold
and the banks fill up, and the bank writer drops whole scans. No result is
lost.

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
cycles of the read. At 8 lanes this is about 1,167 cycles against the goal of
1,180. At the 4 lanes that the size calls for (see Size) the read takes 2,048
cycles and the figure is about 2,191, which the requirements' own bound for 4
lanes (16 + 2,048 + 140 = 2,204) covers but the locked goal of 1,180, written
for 8 lanes, does not. The read still ends well before the next bank is full
(2,611 cycles), so back-to-back scans are sustained without a drop.

Size
----

The requirements ask for about 112,000 cells as placed and accept 4 to 8
lanes. The first synthesis of the full design at 8 lanes (slow corner, flat,
scan flops not yet inserted) gave 132,272 cells. Per unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 8 lanes
   * - Demodulation (8 lanes of about 9,330, controller 430)
     - 82,164
   * - Back end (phase 13,004, solver 18,190, unwrap 1,919)
     - 37,575
   * - Intake and FIFO
     - 5,982
   * - Bank read registers and multiplexer
     - 3,601
   * - Registers, AXI slave, recipe and queue control
     - 2,708
   * - Bank writer and top
     - 324

A lane is about 9,300 cells and the rest about 57,800. Scan, the clock tree,
timing repair and the spare cells add about 15% from synthesis to placement.
4 lanes give about 95,000 cells at synthesis and about 110,000 as placed, and
5 lanes about 124,000, so ``NUM_LANES`` is 4. Note that 5 to 7 lanes would
not shorten the bank read below 2,048 cycles at 5 lanes, because a beat is
read ``ceil(16 / NUM_LANES)`` times.

Design review
=============

The plan of ``alp`` was reviewed before design work from the requirements
and the plan alone, by working concrete cases through it.
Each finding below was checked against the requirements and the kit's
figures, and the plan was fixed. The last column names the test or run of
this project that covers the fix. Findings DR11 and DR12 were found while the
specification was written and were handled the same way.

A second review of the plan, after the first layout, worked six further cases
through it. Four held and are DR13 to DR16. Two did not: a singular fit is
already invalid, because the truncated sums give ``det <= 0`` whenever every
live channel has one coefficient, and a full bank that waits for the lanes
was already protected, because a scan that starts on a full bank is dropped
whole. Both now have directed tests (the generated cases ``shared_one`` and
``shared_two``, and the ``stall`` bench run). The plan revised for DR13 to DR16 was then reviewed
again by a reviewer with only the requirements and that revision, and its
findings are DR17 onwards. DR12 was superseded by DR15.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - High
     - A series back end (lane drain 12, CORDIC 42, unwrap 32, sums 22, a
       radix-2 divider for two quotients 64, queue 6) takes about 178 cycles
       after the last bank read, against the requirement's 140.
     - A budget of 140 split by stage, 108 planned. CORDIC, unwrap and solver
       stream into one another, one radix-4 reciprocal of the determinant is
       followed by two multiplications, and the queue is bypassed when empty.
     - ``FIGURE scan_cycles`` of the workload run against the goal of 1,180,
       and the latency bench (``tb/alp_latency_tb.sv``) asserting 140 cycles.
   * - DR2
     - High
     - With ``axi_clk`` divided inside the block and no clock or phase at the
       boundary, a host divider one ``core_clk`` cycle apart leaves an AXI
       input 7.843 - 7.8 - 0.24 = -0.2 ns before any wire.
     - The port ``axi_clk_en`` from the chip's divider enables the gate that
       makes ``axi_clk``, so both sides share one phase.
     - Bench run with ``axi_clk_en`` in both phases relative to reset
       release, and sign-off timing of the AXI ports.
   * - DR3
     - High
     - Status bits and counters on ``axi_clk`` missed events one ``core_clk``
       cycle long, and a W1C write one ``axi_clk`` cycle long acted on two
       core edges.
     - Registers live on ``core_clk``. The AXI slave passes each access as a
       single-cycle strobe qualified by the gate enable, and a set wins over
       a clear.
     - The ``events`` bench run, which sweeps a W1C across an
       ``extra_beats`` event at the ports, and ``make regs-sim``
       (``tb/alp_regs_tb.sv``), which drives the register block alone. It
       places every event kind on core edges with ``axi_clk_en`` high and
       low and in bursts on consecutive edges, with both counters checked
       exactly, meets a set with a W1C of the same bit from two edges before
       to two edges after and with a W1C of another bit, and compares
       ``irq_request`` with its model in every cycle.
   * - DR4
     - High
     - Recipe writes refused only while enabled let a scan accepted before
       the host cleared enable read a mix of old and new words, and host
       accesses collided with engine reads on the single-port SRAM.
     - Recipe reads and writes answer SLVERR unless the block is disabled and
       idle, and a busy status bit tells the host when that is.
     - Bench run that writes the recipe while busy and expects SLVERR and
       unchanged results.
   * - DR5
     - High
     - Unwrapping each wavelength apart let wavelengths split at the half
       turn (order-1 phases of +0.49 and -0.49 turn), so the fit landed half
       a period off in about 2% of scans.
     - One running estimate is carried through all 16 channels, order 1 of
       each wavelength included.
     - Generated scans with phases near the wrap and asymmetry offsets,
       compared with the reference model.
   * - DR6
     - High
     - A channel below the amplitude floor seeded the unwrap with noise, so
       later orders could be off by one fringe with the result reported valid.
     - The floor is applied before unwrapping, dead channels are skipped, and
       a scan with no live channel gives an invalid result.
     - Generated scans with dead channels, with order 1 of wavelength 0
       dead, and with all channels dead.
   * - DR7
     - High
     - One tied-off spare flop per cluster, off the tree and the chains, on a
       150 um grid (up to 106 um from logic) and 1.5% of cells left B1's
       sticky bit without a clock sink.
     - About 2% of cell area on a grid of 140 um or less, with two scan flops
       per cluster on the local ``core_clk`` leaf and in a chain, free of
       dont_touch.
     - The spare-cell report of the floorplan check, and B1's frozen checks.
   * - DR8
     - High
     - A trunk that stopped at the die centre left the far corners needing
       about 11 repeaters, 3.0 to 3.2 ns with derate, over the 3.0 ns cap.
     - A trunk with a non-default rule to the centre and an H-tree of 16
       taps, with the standard tree only below the taps.
     - The clock report (insertion and skew at every corner, all sinks).
   * - DR9
     - Medium
     - SRAM channels of 80 to 100 um less two 40 um halos left 0 to 20 um for
       128 read flops, 64 multiplexers, clock leaves and hold buffers per
       pair, and the result pins sat on an edge that the east column covers.
     - Channels of 130 um. Each SRAM column is about 1,105 um tall, with q
       and the result ports below the east column and the AXI pins below them.
     - Placement congestion map and the floorplan check in CI.
   * - DR10
     - Medium
     - The SRAM read margin was stated as 0.6 ns. With 6.50 ns at the real
       slew and load, 5% derate and a scan flop's setup it is 0.22 to 0.47 ns,
       and a separate macro tree can spend it all.
     - Margin stated as at most 0.45 ns. Each SRAM clock pin hangs on the
       parent buffer of its read registers' leaves, and local skew is held
       to 0.1 ns.
     - Sign-off setup on the SRAM read paths, and the clock report's local
       skew.
   * - DR11
     - Medium
     - Fetching all 21 recipe words before the first bank read adds 23
       cycles in series. With a back end at its 140-cycle limit the
       throughput count reaches 16 + 23 + 1,024 + 140 = 1,203, over the goal
       of 1,180.
     - Only the 16 channel words and the first window word are fetched
       before the read. Words 16 to 20 come in free cycles of the read, which
       leaves the back end 121 cycles in the throughput count.
     - ``FIGURE scan_cycles`` of the workload run.
   * - DR12
     - Medium
     - ``rst_adc_n`` alone restarts the FIFO empty, but the bank writer on
       ``core_clk`` kept its half-filled scan, so beats after the reset
       would join the old scan.
     - The FIFO's core-side reset also drops a filling scan in the bank
       writer.
     - Bench run with ``rst_adc_n`` asserted alone in mid-scan.
   * - DR13
     - High
     - Unwrapping ran in channel order from order 1 of wavelength 0. With that
       channel dead and the position at 0.6 of a period, the first live
       channel was order 2 (phase 0.2), which put the estimate at 0.1, half
       a period off, and order 3 then sat exactly half a fringe away. Three
       live order-1 channels of the other wavelengths were not used to start.
     - The order-1 channels of all four wavelengths are unwrapped first, and
       a scan without a live order-1 channel gives an invalid result.
     - Generated cases ``weak_order1`` (order 1 of wavelength 0 dead, 0.6 of
       a period) and ``no_order1``, compared with the reference model.
   * - DR14
     - Medium
     - Half-to-even rounding needs a test of 23 fraction bits for zero, which
       A0 did not form, so B1 would need about 24 spare gates from several
       clusters inside the two-cycle unwrap loop.
     - A0 forms the tie bit (a fraction of exactly one half above an even
       integer part), registers it beside the round-up bit, and reports it as
       result bit 62. B1 then changes one register input with two gates.
       The tie and round-up nets keep 1.0 ns of setup slack by constraint.
     - Generated case ``half_fringe``, the result's tie bit in every
       comparison, and sign-off setup on the constrained nets.
   * - DR15
     - High
     - ``rst_axi_n`` and ``rst_adc_n`` cleared flops that feed a running
       domain (the access strobe and address, the FIFO's Gray pointers, the
       beat register) between its clock edges, so the neighbour could take a
       torn register write or a false beat. Timing analysis and zero-delay
       simulation both miss it.
     - Both resets pass a two-flop synchroniser on assertion as well as
       release, so the flops behind them clear at an edge of their own clock.
       The FIFO pointers are cleared only with the core, the FIFO drains,
       and the bank writer discards beats while its own synchroniser of
       ``rst_adc_n`` is low.
     - ``make crossing-sim`` (``tb/alp_crossing_tb.sv``): monitors on every
       crossing signal through 400 resets at random sub-cycle offsets, and
       the bench run ``reset_crossing`` at the ports.
   * - DR16
     - High
     - A sample stream that stopped in mid-scan kept the scan filling, so
       ``busy`` stayed high and every recipe access answered SLVERR until
       another ``adc_sos`` or a reset.
     - Clearing ``enable`` drops a filling scan and sets ``abort``. Full
       banks still drain, and the rest of the scan's beats are ignored.
     - The ``abort`` bench run.
   * - DR17
     - Medium
     - In an order-major unwrap every step changes wavelength, so an
       asymmetry difference is multiplied by the order. With coefficients of
       -0.5 and +0.5 and an asymmetry of 0.15 period, order 4 of wavelength 0
       was one fringe off, and the valid result was 0.031 period wrong.
     - Orders 2 to 4 of each wavelength start from that wavelength's own
       order-1 estimate.
     - The generated cases against their true positions: under the
       order-major unwrap cases 3, 7 and 21 missed by up to 0.17 period.
   * - DR18
     - Medium
     - The first live channel was tested against the starting estimate of 0,
       so every consistent scan more than ``tol`` from zero set the residual
       flag.
     - The residual test skips the scan's first live channel.
     - Every generated case, compared with the reference model.
   * - DR19
     - Medium
     - Truncating ``waa`` per channel made the determinant of a nearly
       singular fit up to ``S0`` per live channel too small. Coefficients 32
       LSB apart gave a valid, unsaturated result 0.016 period wrong.
     - ``S2`` is summed without loss, so the determinant is exact up to its
       final shift and is 0 for every singular fit.
     - Generated case ``near_singular_exact``, compared bit for bit with the
       model.
   * - DR20
     - Medium
     - The plan did not say whether the beats of an ignored, dropped or
       aborted scan set ``extra_beats``.
     - Only beats after a completed scan set it, up to the next
       ``adc_sos``. The interface document lists each case.
     - The ``abort`` and ``malformed`` bench runs.
   * - DR21
     - Medium
     - With ``rst_axi_n`` taken at an ``axi_clk`` edge, ``BVALID`` and
       ``RVALID`` stayed high for up to three cycles into reset, which the
       AXI protocol forbids.
     - Both outputs are also gated by the reset pin, with a written timing
       exception.
     - Port checks in the ``reset_crossing`` run.
   * - DR22
     - Medium
     - The drain bound for ``rst_adc_n`` assumed four core cycles from the
       last FIFO write to the bank writer, where a late synchroniser flop
       gives seven, so a 160 ns reset could let an old beat through.
     - The bound counts seven cycles (167 ns), and the minimum length is
       200 ns.
     - ``make crossing-sim`` and the bench run ``reset_crossing``, with
       resets at the minimum lengths.
   * - DR23
     - Low
     - The tie flag as first written also marked ties above an odd integer
       part, where both roundings agree, and the capture interval was given
       as ``[-0.5, 0.5)`` where it is ``(-0.5, 0.5]``.
     - The tie bit requires an even integer part, and the interval is
       corrected.
     - Generated tie cases.
   * - DR24
     - Low
     - The crossing rule (changes only at a source clock edge, reset
       included) is broken by ``rst_core_n`` by design, and the reset pins'
       own synchronisers were missing from the table.
     - ``rst_core_n`` is exempt, as it resets both ends together, and the
       synchroniser inputs are listed.
     - The crossing monitors of the bench.
   * - DR25
     - Low
     - The size table's lane range and 8-lane estimate did not add up with
       its totals.
     - Restated from the synthesis of this revision.
     - The cell counts of ``make synth``.
   * - DR26
     - Low
     - Six lanes miss the throughput goal: with the requirements' bank read
       of 512 x 16 / lanes cycles it is 1,522 cycles at 6 lanes (1,180 at 8).
     - None in the design: the requirements ask for the lane count nearest
       112,000 cells, and the controller reads each beat in
       ``ceil(16 / 6)`` = 3 slots, 1,536 cycles a bank. The miss (1,663
       cycles, A2 1,680) stands in signoff/pending for each configuration.
     - ``FIGURE scan_cycles`` of the workload run; sign-off ``goals``.

A1 revision
-----------

The plan of the A1 revision (the specification, A1 revision, as first
written with unit clock gates above the back end and the demodulator) was
reviewed by a reviewer who had only the requirements and that plan, with
its patches and the RTL that they touch. The reviewer worked reset, scan
shift and capture, the ``axi_clk_en`` phase, the bank fetch at 4 to 8
lanes, the last beat, back-to-back scans and results, and insertion and skew
against the limits. A1-5 was found by the bench on the patched RTL. The unit
gates were then dropped from A1 because the clock tree missed the insertion
limit with them (runs/r18), so A1-1, A1-4 and A1-5 apply to that attempt
only.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1-1
     - Medium
     - The back-end gate's three tail flops (``run_tail``) are new registers,
       so A0's scan chains cannot hold them, while the plan said A1 keeps
       A0's chains.
     - A1 stitches its own chains over its own flops with A0's 16 ports. The
       tail was removed (A1-4).
     - The scan shift simulation of A1 (``make a1-checks``).
   * - A1-2
     - Medium
     - The plan's checks ran on A1's RTL only, while the requirements ask for
       the bench on A1's netlists as well, and the prover leaves the changed
       registers unproved against A0.
     - Sign-off's bench and gate-level checks run on A1's netlists, and
       A1's routed netlist is proved against A1's RTL.
     - Sign-off ``bench`` and ``gatesim`` of ``signoff/alp_a1.toml``;
       ``make a1-equivalence-final``.
   * - A1-3
     - Medium
     - With ``rd_fetch`` on the bank unit's read enable, its
       ``bank_exclusive`` check sees only the first slot of a beat. A write
       into the bank that is read in slot 1 or 2 goes unreported, and there
       A1's data would differ from A0's.
     - The top checks the writer against the controller's ``rd_en`` in every
       slot (``read_write_apart`` in ``alp.sv``).
     - Every run of ``make a1-bench``.
   * - A1-4
     - Low
     - The back-end gate's three-cycle tail drains nothing. The solver's last
       register write falls on the edge that ends ``running``.
     - The tail was removed, and the gate's own check (``gate_idle``) held
       in every bench run without it.
     - The twelve bench runs on the RTL of attempt 3 (runs/r18).
   * - A1-5
     - High
     - A simulation that starts with the reset already low gives an
       asynchronous reset no edge. Registers below a closed unit gate then
       kept their random start (``lanes_in_read`` failed at 216 ns in the
       ``workload`` and ``random`` runs).
     - Each unit gate was held open while reset is asserted.
     - The twelve bench runs on the RTL of attempt 3, the two that had
       failed among them (runs/r18).

The step that gated the SRAM read clusters (attempt 5 in runs/r19) was
reviewed in the same way, from the requirements and a plan that described
one gate per SRAM with the enable ``bank_en | pin_load`` and, for the clock
stage, one gate copy per parent of each SRAM's local tree in place of its
root buffer. The reviewer worked reset, scan shift and capture, read and
write sequences on both banks, the enable timing of the latch gates, the
local skew of the copies, insertion and skew at each corner, the spare flops
and B1. A1-8 changed the clock stage before anything was signed off.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A1-6
     - Low
     - The plan did not say how ``pin_load`` resets. A register that clears
       itself only on its own gated clock would stay unknown, and so would
       the gate's enable and the SRAM clock.
     - ``pin_load`` stays on the free-running clock with its asynchronous
       clear, and the gated registers hold data only.
     - The four-state check on A1's RTL and routed netlist
       (``make a1-checks``).
   * - A1-7
     - Low
     - Every SRAM gate is open during scan shift, so the SRAMs see clock
       edges with enables from shifting flops.
     - None: in A0 the SRAM clocks run in every cycle, shift included. The
       SRAM contents are not part of any scan test.
     - The scan shift simulation of A1 (``make a1-checks``).
   * - A1-8
     - High
     - Two copies of one SRAM's gate, each hung on the nearest split with
       room, can leave at different times, and the lead trim ran before they
       were hung, so a read register could be clocked before its SRAM.
     - The SRAM's tree keeps its root buffer. The SRAM keeps its own gate and
       each group of up to three read registers gets a copy of it in place of
       a leaf, all under the SRAM's parents, so the gates end the tree like
       every other gate. The trim then places the SRAM's gate and its
       buffers against the copies.
     - The SRAM local skew of the clock report at three corners on the
       routed layout (``make a1-checks``).
   * - A1-9
     - Medium
     - The plan let ``pin_load`` follow ``rd_en`` in every slot, where the
       read registers would reload a held SRAM output.
     - None needed: in A1 the bank unit's ``rd_en`` is the controller's
       ``rd_fetch``, so ``pin_load`` comes once per beat. The writer is kept
       off the bank being read in every slot (``read_write_apart``).
     - The twelve bench runs on A1's RTL, and the assertion in each.
   * - A1-10
     - Medium
     - The gate enables are decoded from the read and write controls and
       reach up to 19 copies per SRAM, so a late enable could open the SRAM
       and its registers in different cycles.
     - The copies share the enable net, buffered in groups of seven, and the
       gating checks are timed with the rest.
     - Sign-off ``slack``, which times setup and hold at every gate at every
       corner.
   * - A1-11
     - Medium
     - The SRAM clocks end later behind a gate, which costs hold into the
       SRAM inputs at the fast corner, and the read registers end later,
       which costs setup into ``rd_data``.
     - The repair stages time both, and the trim keeps each SRAM 0.015 to
       0.085 ns ahead of its read registers on the clock stage's estimate.
     - Sign-off ``slack`` and the clock report.
   * - A1-12
     - Low
     - A spare flop hung on a gated read leaf would be clocked only while
       its bank works.
     - None: the spare flops are placed on free-running leaves before the
       tree is built, and no read register tree takes them.
     - The spare report (``make a1-checks``).
   * - A1-13
     - Low
     - B1's patches were written against A0's spare map and layout.
     - None in A1: A1 keeps the 1.0 ns reserve on the unwrap rounding nets
       so that B1's RTL patches can also be applied to A1. A B1 of A1 was
       not built.
     - Both B1 patches apply to A1's sources without fuzz
       (``patch --dry-run``); nothing beyond that.

B2 respin
---------

The plan of the B2 respin, which takes B1's two changes as a metal-only ECO on
the spare cells of A1's routed layout, was reviewed by a reviewer who had only
the requirements, the specification and that plan. The reviewer worked the
overrun event against A1's bank fetch, with a scan that starts in each slot of
a bank's last beat at the built 6 lanes and, on the RTL only, at 4 and 8
lanes. The other cases were a W1C of ``STATUS.overrun`` against an overrun on
both phases of ``axi_clk_en``, the rounding gate on A1's unwrap nets and their
reserve, the spare clusters that each change reaches, the spare flop for the
flag, the frozen clock tree with A1's SRAM gate copies, and the proofs through
those copies. The overrun and W1C cases were then run on the RTL of B2 and of
B1, and every case on the routed B2 database in ``build/alp_b2``, which uses
13 spare cells. No case broke B2. B2-1, B2-2 and B2-4 are gaps in the plan's
wording, and the other rows record what held and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B2-1
     - Low
     - The plan does not say when a bank leaves READING on A1's bank fetch,
       where the last SRAM read of a scan comes in slot 0 of beat 511. A bank
       freed there would let a scan that starts in a later slot of that beat
       (slots 1 and 2 at 6 lanes, 1 to 3 at 4 lanes, 1 at 8 lanes) fill the
       bank where B1 drops it as an overrun, and write the bank while the
       lanes still read it.
     - None needed. The controller frees the bank with ``read_done`` after the
       last slot, as in A0, and on B1 and B2 alike the bank leaves READING 2
       cycles after its last read at 4, 6 and 8 lanes. A scan that starts in
       any slot of the last beat or in the cycle after it is dropped and sets
       the flag, and one that starts 2 cycles after it fills the bank. The
       plan should state this. By reasoning, at 8 lanes the first write of
       such a scan clocks the bank's read registers one cycle after the
       multiplexer took the last beat, which is A1's margin and is unchanged.
     - ``make b2-review-slot`` (``tb/alp_overrun_slot_tb.sv`` on both
       revisions at each lane count, release cycles compared);
       ``make b2-review-slot-fault``, where a copy that frees the bank after
       the last fetch stops at the start in slot 2.
   * - B2-2
     - Low
     - The plan's "an overrun in the write's cycle wins" can be read as the
       write's ``axi_clk`` cycle, which spans two core cycles. The registers
       take the write only at the core edge where ``axi_clk_en`` is high, so
       an overrun in the first core cycle of the access is cleared by it. B1's
       bench sweeps its W1C across overruns on ``axi_clk`` edges only.
     - The plan should name the core cycle in which the write acts, as the
       specification does (Scan-overrun flag). The ECO qualifies the clear with
       a copy of ``axi_clk_en``, which matches.
     - A W1C 2 cycles before, in and 2 cycles after an overrun on an
       ``axi_clk`` edge, and 1 cycle either side of one between edges, in
       ``make b2-review-slot`` and on B2's routed netlist
       (``make b2-review-netlist``). A copy whose flag moves only at
       ``axi_clk`` edges is refused (``make b2-review-slot-fault``).
   * - B2-3
     - None
     - The spare MUX2 sits between ``tie_now`` and ``round_up_held``, where
       A1 kept 1.0 ns of reserve, and B2 is timed at the full period there.
     - None needed. On A1's routed database the path through ``tie_now`` has
       0.622 ns of slack with the reserve and 1.622 ns without it. On B2's
       the path through the MUX2 into ``round_up_held`` has 1.120 ns, so the
       gate and its wires take 0.50 ns of the reserve.
     - ``make b2-review-rounding``, slow corner on the router's extraction
       without the 5% derate of sign-off.
   * - B2-4
     - Low
     - The plan counts about 7 gates for the flag, five of them NAND2, while a
       cluster holds one NAND2. It leaves out the inverter for the polarity
       of the state bit and the read strobe, which synthesis folded into
       later gates. The ECO took 12 spare cells for the flag from clusters 066,
       067, 068 and 085, one of them 124.8 um from its pins against A1's reach
       of 99.9 um, and the rounding MUX2 from cluster 043 at 37.3 um.
     - None needed. Both changes stay within 30 cells, and no ECO cell has a
       slew, capacitance or fanout violation. The worst slack through the
       nets that the ECO drives or reroutes is 0.795 ns in setup at the slow
       corner and 0.216 ns in hold at the fast corner, and the design's worst
       slacks stay A1's (0.249 ns and 0.114 ns in that run). Two rerouted
       nets (``net15425`` and ``net9782``) also feed the enables of six clock
       gates made by synthesis, whose checks are among those paths. Clusters
       066, 067 and 085 beside the register block have lost their NAND2, so a
       later change there reaches further. The plan should take its count
       from the change list.
     - The change list and gate report of ``build/alp_b2`` (read);
       ``make b2-review-eco-nets``, which sets every rerouted net against
       A1.
   * - B2-5
     - None
     - A flag behind an SRAM gate or a gate copy would miss an overrun in a
       cycle with the gate closed, such as slot 2 of a read at 6 lanes, or
       every cycle of a stalled link behind the result queue's gate.
     - None needed. All 394 spare flops of A1 reach ``core_clk`` through
       buffers alone, so the plan's exclusion never applies on A1, and the
       ECO checks the clock of the flop that it takes (``spare_066_flop1`` on
       ``clknet_leaf_59_clk_tap_0_3_out``). Its clear is on ``core_rst_n``
       and it stays in its chain.
     - ``make b2-review-spare-clocks``; ``make b2-review-netlist-fault``,
       where the bench refuses a copy of B2's netlist with the flag flop on
       an ``axi_clk`` gate copy; ``make b2-review-scan`` (16 chains).
   * - B2-6
     - None
     - A1 has 3 ps of skew in hand at the slow corner (0.597 ns against
       0.6 ns) and none of SRAM local skew (0.100 ns against 0.1 ns). A
       metal-only change can resize no cell to win either back, and the ECO
       reroutes 32 signal nets among the clock wires.
     - None needed for this ECO. The clock report of B2's routed database
       equals A1's in every figure at the slow, typical and fast corners, and
       so does the spare report. Any later reroute of B2 must repeat the
       comparison, because there is no margin to spend.
     - ``make b2-review-clock``.
   * - B2-7
     - None
     - The routed proof folds A1's 224 gate copies into their gates before
       the prover runs, and the prover reads a clock gate as an enable, so a
       copy with another enable, or a flag on a gated clock, could hide there.
       The proofs also hold ``scan_en`` and ``test_mode`` at 0, which leaves
       the flag flop's scan path unproved.
     - None needed. The fold stops on a copy whose enable, test enable or
       clock differs from its gate's, the ECO rewires no pin of a gate copy,
       and a flag on a gated clock would show as an enable that the RTL does
       not have. The scan shift simulation covers the scan path.
     - B2's routed proof (``make b2-equivalence-final``, equivalent, read
       from its log); ``make b2-review-scan``.

The bench checks drops, counts and the flag, not results, because its scans
carry random samples under a cleared recipe. The routed netlist exists at 6
lanes only, so the netlist run covers that count. B2's sign-off and B1's bench
on B2's netlists were not run in this review, and the timing figures above
are those of the router's timer on the single extraction of each finish
stage, without the derate of sign-off.

A2 speed grade
--------------

The plan of A2 (the specification, A2 speed grade, with the interface and
``constraints/alp_a2.sdc``) was reviewed by a reviewer who had no part in it
and read only the requirements and those documents. The reviewer worked two
reads of one SRAM in consecutive cycles at 4, 6 and 8 lanes, a host access to
the recipe table during a fetch, the queue read with ``res_ready`` toggling, a
reset between a read and its load, scan capture after a two-cycle read, and
A1's SRAM gates against a load at the second edge, and recomputed the cycle
budgets, the unwrap reserve, the SRAM skew window and the power goal. Those
cases and budgets held apart from the findings below. A2-8 was found by
sign-off's ``electrical`` check on the first layouts, and A2-9 by the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A2-1
     - Serious
     - The recipe SRAM kept A0's free-running clock, so it saw an edge at
       E+1, 6.666 ns after a read whose word arrives up to 7.07 ns after E.
       The plan did not show that the macro tolerates an idle edge during a
       read, and nothing run would catch it.
     - The recipe SRAM and its read register move behind a gate of their own
       that opens only at accesses and loads, so no SRAM sees an edge
       between a read and its load. The kit's Liberty gives a minimum pulse
       width of 0.4 ns and no minimum period, which the plan now states.
     - Sign-off ``slack`` (minimum pulse width); the assertions
       ``*_read_then_idle`` and ``*_load_at_second_edge``, which together
       keep every gate shut at E+1, in every bench run.
   * - A2-2
     - Serious
     - The plan did not say what the queue does with a result that arrives
       while an entry is between the SRAM and the output register, four
       cycles in A2. A bypass load then would be overwritten by the entry's
       halves.
     - The RTL already closes the bypass while any read is in flight and
       counts the entry in ``QUEUE_LEVEL``, and the back end holds its
       result while ``in_ready`` is low. The specification and the
       interface (Where requests meet) now state it.
     - The assertion ``read_without_bypass``; bench runs ``stall`` and
       ``random``; the port comparison of A2 with A1 (``make a2-ports``).
   * - A2-3
     - Minor
     - Part of the intake's latency is one ``adc_clk`` period, about one
       more core cycle at 150 MHz, which the budget of 1,663 + 16 + 1 left
       out.
     - The figure is the measured one, which includes it: 1,680 cycles.
     - ``FIGURE scan_cycles`` of the workload run.
   * - A2-4
     - Minor
     - The trial's counts did not add up (640 bank read endpoints where the
       ten bank SRAMs have 576 read registers).
     - Recounted from the run's report: 576 bank reads, one queue read and
       392 logic endpoints, 969 in all.
     - runs/r23_a2_trial.rst.
   * - A2-5
     - Minor
     - The power goal of 72.6 mW and the insertion and skew limits are not in
       the locked limits of A2.
     - None in the locked file, which the project does not change. The power
       goal stands in ``signoff/alp_a2.toml``, as A1's does, and the clock
       report holds the insertion and skew limits at every corner.
     - Sign-off ``goals``; ``make a2-checks``.
   * - A2-6
     - Minor
     - The interface gave A1's clock periods, recipe read latency and reset
       figures only.
     - The interface has a table of the figures that differ by speed grade.
     - The interface, Clocks.
   * - A2-7
     - Minor
     - Scan capture after a read started at the last shift edge loads at the
       next edge, which is only correct because capture runs at 50 ns.
     - The specification states that capture runs at the shift period and
       that capture at 150 MHz is not supported.
     - Sign-off's ``shift`` mode; the scan shift simulation.
   * - A2-8
     - Medium
     - Two SRAM trims moved their buffers onto one tap, and a tap with 57
       loads was split into nine groups, so two clock buffers drove 9 pins
       against the kit's limit of 8.
     - ``eco/a2_clock_fanout.patch`` offers a tap to a trim only while it has
       room, and splits a tap into at most eight groups.
     - Sign-off ``electrical``.
   * - A2-9
     - None in the design; a fault of the bench
     - The bench's ``events`` run sweeps a W1C across an event and needs a
       clear in the event's own cycle. At 6.666 ns ``adc_clk`` is 6.0006
       core periods, so the event kept one ``axi_clk`` phase through the
       sweep and that case never occurred (10 / 0 / 42 / 8 on A1's and A2's
       RTL). The abort run's window search hung at 7.0 ns on every revision
       for the same reason.
     - The bench steps ``adc_clk``'s phase against ``axi_clk`` before each
       attempt by the golden ratio of an ``axi_clk`` period, and the abort
       run asks for its window's phase (commits c9c455a and 6fc79f4,
       runs/r25_bench_phase.rst). The sweep meets all three cases at every
       period tried (same cycle 3 to 6).
     - ``make bench-periods`` (A2 at 6.60 to 7.0 ns, A1 at 6.666 and
       7.843 ns, A0 at 7.843 ns, all twelve runs); ``make a2-sweep-fault``
       (the copy without the step fails the sweep's self-check at 6.666 ns).
   * - A2-10
     - None in the design; a fault of the bench
     - At 6.60 ns A2 failed ``events`` with "write response before address
       and data were taken": the sweep's W1C started in the time step of an
       ``axi_clk`` edge, the block took the address and data at that edge,
       and the bench counted the next edge (trace in
       runs/r25_bench_phase.rst).
     - A bench transaction that would start within 0.25 ns of a core edge
       starts 1 ns after it, and an ``adc_clk`` edge that would share a time
       step with a ``core_clk`` edge comes 0.1 ns later (commits e8ddb04 and
       c9c455a).
     - ``make bench-periods`` at 6.60 ns (12 of 12 runs); the first commit
       alone passed 12 of 12 at 6.60 ns.

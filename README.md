# alp: alignment processor

`alp` is the alignment processor of a scanner alignment-sensor ASIC, in IHP
SG13G2 at 127.5 MHz. It takes 16 channels of 16-bit samples and a 32-bit
encoder position per beat on `adc_clk`, stores each 512-beat scan in one of
two SRAM banks, demodulates every channel against the encoder position in
`NUM_LANES` lanes, converts the I/Q pairs to phase and amplitude with a
pipelined CORDIC, unwraps the fringe orders with one running estimate, and
solves an amplitude-weighted least-squares fit for position and asymmetry.
Results leave on a 64-bit valid/ready port. An AXI4-Lite port gives the host
the registers and the recipe table. The block holds 12 SRAMs and is closed
flat.

![alp after placement](doc/images/alp_place.png)

The documents are the specification (doc/specification.rst), the interface
(doc/interface.rst), the design review (doc/design_review.rst) and the run
records (runs/). The tools and their versions are listed in tools/README.rst.

## Status

The design is placed, routed and streamed to GDS at full size (6 lanes), and
one whole sign-off run on it failed a single check, the locked throughput goal
that was written for 8 lanes (see below). It is **not signed off**: only
SIGNOFF PASS is. The figures below come from the sign-off run `full2` with
`--record` on commit 6340509 (layout built by `make synth place cts route
finish` at that commit), unless a row names another run. The RTL is frozen at
commit ceb3f0c, with the outline of 2,434.56 x 1,954.26 um that 63% starting
utilisation with macros gives.

| Target (requirements) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 127.5 MHz (7.843 ns) | setup slack 0.201 ns, hold slack 0.010 ns, worst over func and shift at slow, typical and fast | sign-off `slack`, `full2` |
| Cells as placed | about 112,000 | 112,244 at placement, 119,629 in the routed layout, 101,527 at synthesis | runs/r03, sign-off `placement` and `size` |
| SRAMs | 12 | 12 | sign-off `macros` |
| Outline | about 1.25:1, 63% starting use, under 7 mm2 | 2,434.56 x 1,954.26 um (4.76 mm2), core 2,414.40 x 1,931.58 um at 63.0% | doc/specification.rst, Floorplan |
| Clock insertion | at most 3.0 ns | 2.43 / 1.55 / 1.05 ns (slow, typical, fast) | clock report on the `full2` layout |
| Clock skew | at most 0.6 ns | 0.57 / 0.37 / 0.25 ns | clock report on the `full2` layout |
| SRAM local skew | at most 0.1 ns | 0.150 ns at slow on the recipe SRAM, 0.082 ns at most on the others; 0.093 and 0.062 ns at typical and fast | clock report on the `full2` layout; listed in signoff/pending |
| Static IR drop | at most 3% per rail | 0.08% at the workload's 71.6 mW (sign-off), 0.30% VDD and 0.32% VSS at 190 mW with 0.2 activity (flow report) | sign-off `ir`, `full2` |
| Spare cells | about 2%, no cell over 100 um from a cluster | 2.51%, 198 clusters, 95.4 um, 396 spare flops all on leaves and in chains | spare report on the `full2` layout |
| Back end | at most 140 cycles | 101 cycles | latency bench |
| Throughput goal | 1,180 cycles | 1,663 cycles | bench `test=workload`; listed in signoff/pending |
| Layers | Metal1 to TopMetal1 | Metal1 to TopMetal1 | sign-off `routing` |
| Port budgets | 16 ns ADC, 3.5 ns results, 7.8 ns AXI | met | sign-off `slack`, `sdc` |
| DRC, LVS | no marker | clean (kit deck without its extra rules) | sign-off `drc`, `lvs` |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% lines and branches, 29 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |

### Closed

- Specification, interface, design review (DR1 to DR12) and the reference model.
- Full RTL of every unit, the self-checking testbench (twelve runs, ports only),
  the crossing bench, the latency bench, the four-state check and the scan shift
  simulation through every chain.
- Synthesis with clock gating, constraints by mode, floorplan, power grid,
  placement with scan and spare cells, the clock tree, routing, fill and GDS.
- A whole sign-off in both modes at all three corners: every check passes but
  the throughput goal.

### Open

- The locked throughput goal of 1,180 cycles assumes 8 lanes. At the 6 lanes
  that the cell count calls for, the requirements' own bound is 1,692 cycles and
  the design gives 1,663. The item stays in signoff/pending.
- The layout flow's own timing view reads -0.19 ns after routing on a scan
  enable path that exists only while shifting (signoff/pending,
  `route_setup_slack_slow`).
- The recipe SRAM's local skew is 0.150 ns at the slow corner against 0.1 ns,
  and the skew margin there is 29 ps (signoff/pending,
  `clock_sram_local_skew_slow`). See runs/r06.
- The cell count is 112,244 at placement but 119,629 in the routed layout,
  which the clock-gate copies and repair buffers add. At 5 lanes the routed
  count would come nearer 112,000 (an estimate from the synthesis counts).
- The fast-corner hold slack is 10 ps.
- The routed netlist's own equivalence proof (`make equivalence-final`) gave no
  verdict within 44 minutes. Sign-off's `equiv` and `rtl` checks prove the
  routed netlist against the synthesized one and the RTL, and `make equivalence`
  proves the synthesized netlist.
- The kit's extra DRC rules are left out of every run (`[decks] extra_rules =
  false`), as a release run of this size does.
- Clock gating leaves the FIFO storage (1,156 bits on `adc_clk`) and a few
  small registers ungated. See runs/r01.
- The B1 respin (unwrap rounding and the scan-overrun bit) is not yet built.

Sign-off report excerpts are in runs/signoff_excerpt.txt.

## Building

You need the installed tools named in tools/README.rst, the IHP SG13G2 PDK
at `$PDK_ROOT/ihp-sg13g2`, OpenROAD's flow platform at `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off and must be on `PATH`.
`build/` is the output folder.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, mutants, synthesis, placement, early sign-off, floorplan check, latency bench, four-state check, crossing check, equivalence |
| `make synth` | synthesis to `build/alp/synth/alp.v`, with cell counts per unit |
| `make place` | floorplan, power grid, placement, scan chains and spare cells |
| `make cts route finish` | clock tree, routing, fill, GDS and hand-off views |
| `make bench` | the twelve testbench runs in the simulator |
| `make crossing-sim` | the crossing monitors under partial resets at random moments, and the bank overrun count of a stalled link |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off |

The test command is `make ci`. From a clean checkout it took about 8 minutes
here, and its rebuilt layout streamed a GDS of the same size (123,335,842
bytes) as the one that run `full2` signed off.

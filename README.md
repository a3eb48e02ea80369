# alp: alignment processor

`alp` is the alignment processor of a scanner alignment-sensor ASIC, in IHP
SG13G2 at 127.5 MHz. It takes 16 channels of 16-bit samples and a 32-bit
encoder position per beat on `adc_clk`, stores each 512-beat scan in one of
two SRAM banks, demodulates every channel against the encoder position in
`NUM_LANES` lanes, converts the I/Q pairs to phase and amplitude with a
pipelined CORDIC, unwraps the fringe orders from the order-1 channels up, and
solves an amplitude-weighted least-squares fit for position and asymmetry.
Results leave on a 64-bit valid/ready port. An AXI4-Lite port gives the host
the registers and the recipe table. The block holds 12 SRAMs and is closed
flat.

![alp after routing (run full4, commit ddd07a4), standard cells coloured by unit](doc/images/alp_units.png)

The picture shows the routed layout of run `full4` (commit ddd07a4) with the
standard cells coloured by unit and the SRAMs outlined with their instance
names. Synthesis keeps the hierarchical names of registers and macros only.
The other logic cells take the unit of the nearest named cell through the
netlist, so the borders between units are approximate. Clock tree cells,
repair buffers and fill are grey. You can redraw the picture from
build/alp/final/alp.def with `make unit-image`, which runs
scripts/unit_image.py and prints the cell count of each unit.

The documents are the specification (doc/specification.rst), the interface
(doc/interface.rst), the design review (doc/design_review.rst), the
integration notes for the chip (doc/integration.rst) and the run records
(runs/). The tools and their versions are listed in tools/README.rst.

## Status

The design is placed, routed, repaired and streamed to GDS at full size (6
lanes). The whole sign-off run `full4` on it gave SIGNOFF OPEN: 28 checks
pass and the one open item is the locked throughput goal, written for 8 lanes
and listed in signoff/pending (see below). It is **not signed off**: only
SIGNOFF PASS is. The figures below come from run `full4` with `--record` on
commit ddd07a4 (layout built by `make synth place cts route finish` at that
commit), unless a row names another source. This revision follows the second
design review (doc/design_review.rst, DR13 to DR26) and changed the RTL
after the freeze of commit ceb3f0c; the outline of 2,434.56 x 1,954.26 um
stayed as frozen. The records of the runs are in runs/ (r07 for this
revision).

| Target (requirements) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 127.5 MHz (7.843 ns) | setup slack 0.085 ns, hold slack 0.059 ns, worst over func and shift at slow, typical and fast | sign-off `slack`, `full4` |
| Cells as placed | about 112,000 | 118,139 at placement, 121,399 routed (fill excluded), 102,919 at synthesis; see Open | layout flow at ddd07a4 |
| SRAMs | 12 | 12 | sign-off `macros` |
| Outline | about 1.25:1, 63% starting use, under 7 mm2 | 2,434.56 x 1,954.26 um (4.76 mm2), core 2,414.40 x 1,931.58 um | doc/specification.rst, Floorplan |
| Clock insertion | at most 3.0 ns | 2.37 / 1.52 / 1.03 ns (slow, typical, fast) | clock report on the `full4` layout |
| Clock skew | at most 0.6 ns | 0.50 / 0.32 / 0.22 ns | clock report on the `full4` layout |
| SRAM local skew | at most 0.1 ns | 0.089 / 0.058 / 0.039 ns | clock report on the `full4` layout |
| Static IR drop | at most 3% per rail | 0.10% VDD, 0.11% VSS at the workload's 72.0 mW | sign-off `ir`, `full4` |
| Spare cells | about 2%, no cell over 100 um from a cluster | 2.49%, 200 clusters, 93.3 um, 400 spare flops all on leaves and in chains | spare report on the `full4` layout |
| Back end | at most 140 cycles | 101 cycles | latency bench |
| Throughput goal | 1,180 cycles | 1,663 cycles | bench `test=workload`; listed in signoff/pending |
| Layers | Metal1 to TopMetal1 | Metal1 to TopMetal1 | sign-off `routing` |
| Port budgets | 16 ns ADC, 3.5 ns results, 7.8 ns AXI | met | sign-off `slack`, `sdc` |
| DRC, LVS | no marker | clean (kit deck without its extra rules) | sign-off `drc`, `lvs` |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% lines and branches, 29 of 30 and 19 of 20 | sign-off `coverage`, `mutants` |

### Closed

- Specification, interface, design review (DR1 to DR26) and the reference model.
- The second review's cases: unwrapping starts on the order-1 channels and
  a scan without one is invalid; orders 2 to 4 start from their own
  wavelength's estimate; the determinant is exact; the first live channel
  sets no residual flag; result bit 62 flags an order that B1's rounding
  would change; clearing `enable` drops a filling scan (`IRQ_STATUS.abort`);
  `rst_axi_n` and `rst_adc_n` assert at a clock edge and `BVALID` and
  `RVALID` fall with the reset pin. A singular fit and a full bank waiting
  for the lanes were already handled and now have directed tests.
- Full RTL of every unit, the self-checking testbench (twelve runs, ports only),
  the crossing bench, the latency bench, the four-state check and the scan shift
  simulation through every chain.
- Synthesis with clock gating, constraints by mode, floorplan, power grid,
  placement with scan and spare cells, the clock tree, routing, a timing
  repair stage on the routed layout, fill and GDS.
- A whole sign-off in both modes at all three corners: every check passes but
  the throughput goal.
- Hand-off views of A0 and its spare-cell map, built and checked by
  `make handoff` (runs/r11).
- Proofs of the synthesized and the routed netlist against the RTL, both in CI
  (run r12).

### Open

- The locked throughput goal of 1,180 cycles assumes 8 lanes. At 6 lanes the
  requirements' own bound is 1,692 cycles and the design gives 1,663. The item
  stays in signoff/pending.
- The lane count. This revision places at 118,139 cells, 5.5% over about
  112,000. A trial of the same flow at 5 lanes, not committed, placed 109,973
  cells and routed 113,609, which is nearer, but it missed setup by 0.82 ns in
  a lane's cosine table and would move the frozen outline's starting
  utilisation from 63% to about 61%. See runs/r07.
- The routed netlist is proved against the RTL in two steps that meet at the
  synthesized netlist (`make equivalence-final`, run r12), because one proof
  of the whole gave no verdict within 15 minutes. Both steps hold `scan_en`
  and `test_mode` at 0, so the shift mode is covered by the scan shift
  simulation alone.
- The kit's extra DRC rules are left out of every run (`[decks] extra_rules =
  false`), as a release run of this size does.
- The FIFO storage (1,156 bits on `adc_clk`) and the small registers that
  synthesis left ungated now have clock gates in the RTL, which puts 10,724 of
  11,788 flops on a gated clock at synthesis (runs/r08). The layout and the
  figures above were not rebuilt after that change.
- Two mutants survive: an inverted clock of bank SRAM s1, which no input can
  show at 6 lanes, and a host-read flag without reset, which is equivalent at
  the ports.
- The B1 respin (unwrap rounding and the scan-overrun bit) exists as RTL and
  testbench patches in eco/, one per change, and its testbench passes on the
  patched copy and fails on A0's RTL (runs/b1_bench.rst). The ECO on A0's
  layout, its proofs and B1's own sign-off are not done yet.

Sign-off report excerpts are in runs/signoff_excerpt.txt.

## Building

You need the installed tools named in tools/README.rst, the IHP SG13G2 PDK
at `$PDK_ROOT/ihp-sg13g2`, OpenROAD's flow platform at `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off and must be on `PATH`.
`build/` is the output folder.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage, mutants, synthesis, the layout, early sign-off, floorplan check, latency bench, four-state check, crossing check, register bench, and the equivalence proofs of the synthesized and the routed netlist |
| `make equivalence-final` | the proof of the routed netlist against the RTL, through the synthesized netlist |
| `make synth` | synthesis to `build/alp/synth/alp.v`, with cell counts per unit |
| `make place` | floorplan, power grid, placement, scan chains and spare cells |
| `make cts route finish` | clock tree, routing, timing repair on the routed layout, fill and GDS |
| `make handoff` | the hand-off views of A0 (GDS, LEF, Liberty and SPEF at three corners, netlists, constraints) and its spare-cell map, checked, in `build/alp/handoff/a0`; `REV=b1` for the respin |
| `make bench` | the twelve testbench runs in the simulator |
| `make crossing-sim` | the crossing monitors under partial resets at random moments, and the bank overrun count of a stalled link |
| `make regs-sim` | the register block alone against a reference model, with events on both `axi_clk_en` phases and back to back, W1C against sets, and resets between edges |
| `make b1-src`, `make b1-bench` | the B1 sources (A0's with the patches in eco/) in `build/alp/b1/src` with their design description, and the B1 testbench runs (doc/specification.rst, B1 respin) |
| `make b1` | the B1 respin from A0's final layout in `build/alp/b1`: patched sources, synthesis and its proof, the spare-cell ECO, GDS, gate count, base-layer XOR and the proof of the routed netlist (runs/r10_b1_eco.rst) |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off, and the same for B1 |

The test command is `make ci`. From a clean clone at commit ea98914, run as
`.ci/run` with an empty `HOME`, it passed in 7.5 minutes here, and its
rebuilt layout streamed a GDS of the same size (126,588,922 bytes) as the one
that run `full4` signed off.

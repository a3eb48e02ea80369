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

![alp A0 after routing (layout of commit d15ad38, as built for release 1.0), standard cells coloured by unit](doc/images/alp_units.png)

The picture shows the routed A0 layout of release 1.0 (layout flow of commit
d15ad38, later commits build the same DEF) with the standard cells coloured
by unit and the SRAMs outlined with their instance names. Synthesis keeps
the hierarchical names of registers and macros only. The other logic cells
take the unit of the nearest named cell through the netlist, so the borders
between units are approximate. Clock tree cells, repair buffers and fill are grey. You can
redraw the picture from build/alp/final/alp.def with `make unit-image`, which
runs scripts/unit_image.py and prints the cell count of each unit.

The documents are the specification (doc/specification.rst), the interface
(doc/interface.rst), the design review (doc/design_review.rst), the
integration notes for the chip (doc/integration.rst) and the run records
(runs/, with the release history in runs/releases.rst). The tools and their
versions are listed in tools/README.rst.

## Status: release 1.1

Release 1.1 is commit 73e4709. It holds three revisions, all **signed
off**: A0 and B1 as released in 1.0 (commit 09e7371, release run `rel2`,
runs/r16_release.rst), and A1, the all-layer power revision of A0. Release
run `rel11`, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of
73e4709, gave (runs/r20_release_1_1.rst):

    SIGNOFF PASS alp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS alp_b1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS alp_a1: 30 passed; not applicable: frozen, rebuilt, levels, faults

The recorded figures in runs/signoff.csv were written by the sign-off runs
with `--record`: `a0` (commit 3a47cbf) and `b1` (commit 14f1205) of release
1.0, and `a1-rec` (commit b3d7e5d, runs/r19_a1_sram_gates.rst). The tables
below give them unless a row names another source, and the project scripts'
figures come from `rel11`. `rel11` compared its figures with the recorded
ones, and `record` passed 16 of 16 items on each configuration. How each
release and the CI runs went is told in runs/releases.rst.

### Targets, A0

| Target (requirements) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock | 127.5 MHz (7.843 ns) | setup slack 0.161 ns (func, slow), hold slack 0.105 ns (fast); every mode and corner in runs/signoff_excerpt.txt | sign-off `slack`, `a0` |
| Cells as placed | about 112,000 | 115,261 at placement, 119,972 routed (fill excluded), 100,893 at synthesis (see the specification, Size) | layout flow |
| Clock gating | throughout | 10,724 of 11,788 flops (90.97%) on gated clocks at synthesis | scripts/gated_share.py, runs/r08_fifo_clock_gating.rst |
| SRAMs | 12 | 12 | sign-off `macros` |
| Outline | about 1.25:1, 63% starting use, under 7 mm2 | 2,434.56 x 1,954.26 um (4.758 mm2), as frozen | sign-off `goals` |
| Clock insertion | at most 3.0 ns | 2.295 / 1.461 / 0.988 ns (slow, typical, fast) | clock report |
| Clock skew | at most 0.6 ns | 0.465 / 0.297 / 0.198 ns | clock report |
| SRAM local skew | at most 0.1 ns | 0.091 / 0.059 / 0.040 ns | clock report |
| Static IR drop | at most 3% per rail | 0.093% VDD, 0.080% VSS at the workload's 72.6 mW | sign-off `ir`, `a0` |
| Spare cells | about 2%, no cell over 100 um from a cluster | 2.49%, 199 clusters, 94.3 um, 398 spare flops all on leaves and in chains | spare report |
| Back end | at most 140 cycles | 101 cycles | latency bench |
| Throughput goal | at most 1,692 cycles at 6 lanes | 1,663 cycles | bench `test=workload`, sign-off `goals` |
| Layers | Metal1 to TopMetal1 | Metal1 to TopMetal1 | sign-off `routing` |
| Port budgets | 16 ns ADC, 3.5 ns results, 7.8 ns AXI | met | sign-off `slack`, `sdc` |
| DRC, LVS | no marker | clean; with the kit's extra rules: 0 markers of 862 rules (runs/r16_release.rst) | sign-off `drc`, `lvs`; runs/r16_release.rst |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% lines, 99.9% branches; 28 of 30 and 19 of 20 caught (three survivors, see Open) | sign-off `coverage`, `mutants` |
| Timing margins | setup at least 0.085 ns at slow and hold at least 0.059 ns at fast (the previous sign-off's), and the 1.0 ns reserve on the unwrap rounding nets that B1 spends | setup 0.161 ns, hold 0.105 ns; A0's constraints keep the reserve (r15) | sign-off `slack`, `a0` |

### Targets, B1

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Metal only | no cell added, removed, resized or moved; clock tree, pins, outline and base layers frozen | ports, pins, outline, placement, clock tree and base layers: 0 changes each; 0 cells added, removed, resized or moved; 29 nets rerouted | sign-off `frozen`; `make b1-gates` |
| Gates per change | at most 30, spares only | rounding 1, overrun 10 | `make b1-gates` |
| Layers below Metal1 | no shape differs from A0 | 0 of 209 layers differ | `make b1-xor` |
| Core clock | 127.5 MHz | setup slack 0.161 ns (func, slow), hold slack 0.105 ns (fast); every mode and corner in runs/signoff_b1_excerpt.txt | sign-off `slack`, `b1` |
| Equivalence | routed netlist equal to the patched RTL | proved (two steps through B1's synthesis); sign-off `equiv` 6 of 6 against B1's synthesis | `make b1-equivalence-final`, sign-off `equiv`, `b1` |
| DRC, LVS | no marker | clean; with the kit's extra rules: 0 markers of 862 rules (runs/r16_release.rst) | sign-off `drc`, `lvs`; runs/r16_release.rst |

### Targets, A1 (release 1.1)

A1 is an all-layer revision of A0 at lower power (doc/specification.rst, A1
revision, and runs/releases.rst). It keeps A0's outline, pins, macro places,
port budgets and constraints. The A0
column is the power before, the A1 column the power after. The clock figures are slow / typical / fast from
`make a1-checks` on the same layout.

| Target | Limit | A0 | A1 | Source |
| --- | --- | --- | --- | --- |
| Power on the workload | at most 58.0 mW | 72.575 mW | 57.120 mW | sign-off `power`, runs `a0-power` and `a1-rec` |
| Clock tree and gates | | 29.609 mW | 24.113 mW | runs/r17_power_a0.rst, runs/r19_a1_sram_gates.rst |
| Registers on ungated clocks | | 5.140 mW | 1.648 mW | runs/r17_power_a0.rst, runs/r19_a1_sram_gates.rst |
| SRAMs | | 8.544 mW | 1.285 mW | runs/r17_power_a0.rst, runs/r19_a1_sram_gates.rst |
| Setup slack, func, slow | at least 0.085 ns | 0.161 ns | 0.258 ns | sign-off `slack` |
| Hold slack, fast | at least 0.059 ns | 0.105 ns | 0.104 ns | sign-off `slack` |
| Clock insertion | at most 3.0 ns | 2.295 / 1.461 / 0.988 ns | 2.406 / 1.534 / 1.030 ns | clock report |
| Clock skew | at most 0.6 ns | 0.465 / 0.297 / 0.198 ns | 0.597 / 0.385 / 0.252 ns | clock report |
| SRAM local skew | at most 0.1 ns | 0.091 / 0.059 / 0.040 ns | 0.100 / 0.067 / 0.048 ns | clock report |
| Spare cells | about 2%, 100 um | 2.49%, 94.3 um | 2.48%, 99.9 um | spare report |
| Throughput, back end | 1,692 and 140 cycles | 1,663 and 101 | 1,663 and 103 | bench, latency bench |
| Function | A0's | | all bench runs on A1's RTL and netlists; synthesized and routed netlists proved against A1's RTL, the routed one with the gate copies of the SRAM trees folded; in all 12 bench runs every output port of A1 changes as A0's, value and time | `make a1-bench`, `make a1-equivalence-final`, `make a1-ports`, sign-off `bench`, `gatesim`, `equiv`, `rtl` |

### Closed

The specification, the RTL and its benches, the flow of A0, B1 and A1 to
GDS, their sign-off, proofs and hand-off views are closed. runs/releases.rst
lists them with the records that closed them, and runs/README.rst indexes
every run.

### Open

- Three mutants survive the mutant check, which passes its bars (28 of 30,
  19 of 20). An entry of the sample FIFO clocked at every `adc_clk` edge
  shows only where `core_clk` is under three times `adc_clk`, bank SRAM s1 on
  the falling edge shows in no read slot that any lane count from 4 to 8
  uses, and `host_read` without reset is reloaded before any read. No test
  within the specification shows them (runs/r13_mutant_survivors.rst).
- The sign-off's DRC check treats the SRAMs as black boxes and does not
  check density. The kit's extra rules run outside CI only
  (runs/r16_release.rst).
- The routed B1 proof gives the overrun spare flop the RTL register's name in
  the prover's copy of the netlist, because without a partner of that name
  the search found no relation in 600 s (tools/README.rst, Equivalence).
- The shift mode is covered by the scan shift simulation alone, because both
  proofs hold `scan_en` and `test_mode` at 0.
- A1's routed proof (`make a1-equivalence-final`) passes only on a copy of
  the routed netlist in which scripts/fold_gate_copies.py has folded the 224
  gate copies of the SRAM trees into their gates, after showing that their
  enables and clocks are their gates'. On the netlist as routed the prover
  was undecided, so that step rests on the script's structural check
  (runs/r19_a1_sram_gates.rst).
- A1 is not proved equal to A0. The prover on A1's synthesized netlist
  against A0's RTL was undecided, because the bank fetch and the SRAM gates
  change the next-state functions of the bank read registers, the SRAM
  enables and the read-slot tracking (runs/r18_a1_attempts.rst). The bench
  and `make a1-ports` stand for it. They found every output port of A1 equal
  to A0's, value and time, in all 12 bench runs (runs/r20_release_1_1.rst),
  but cover the bench's inputs only, not the shift mode, and run outside CI
  and `make signoff`.
- A1's skew at the slow corner (0.597 ns, gate clock pins included), its
  SRAM local skew (0.100 ns) and its spare reach (99.9 um) lie within 3 ps
  and 0.1 um of their limits. The trims that reach them were tuned on A1's
  one placement (runs/r19_a1_sram_gates.rst).
- Sign-off's `rtl` check passes with a note that it is not a full proof:
  1237 of 38491 compare points on A0, 1221 of 38494 on B1 and 1183 of 38502
  on A1 rest on 20000 random cycles. The project's proofs decide them. `make
  equivalence-final` (runs/r12_routed_equivalence.rst) passed in `rel2`,
  `rel11` and CI at 3d826f3, and B1's routed proof in `make b1` and `make
  a1-equivalence-final` passed in `rel11` (runs/r16_release.rst,
  runs/r20_release_1_1.rst).

Sign-off report excerpts are in runs/signoff_rel11_excerpt.txt (release run
`rel11`, all three), runs/signoff_excerpt.txt (A0),
runs/signoff_b1_excerpt.txt (B1) and runs/signoff_a1_excerpt.txt (A1).

## Building

You need the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, OpenROAD's flow
platform at `$FLOW_HOME` and the tools that the project needs: the four
named in tools/README.rst, the simulators, OpenROAD, KLayout and the
`signoff` command, which is the project's sign-off and must be on `PATH`.
tools/README.rst says which tool runs each step. `build/` is the output
folder.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage, mutants, synthesis, the layout, early sign-off, floorplan check, latency bench, four-state check, crossing check, register bench, and the equivalence proofs of the synthesized and the routed netlist; then A1 through routing with `a1-checks`, `a1-bench` and both of A1's proofs |
| `make equivalence-final` | the proof of the routed netlist against the RTL, through the synthesized netlist |
| `make synth` | synthesis to `build/alp/synth/alp.v`, with cell counts per unit |
| `make place` | floorplan, power grid, placement, scan chains and spare cells |
| `make cts route eco finish` | clock tree, routing, timing repair on the routed layout, fill and GDS |
| `make handoff` | the 15 hand-off views of A0 and its spare-cell map, checked, in `build/alp/handoff/a0`; `REV=b1` for the respin, `REV=a1` for A1 (runs/r20_release_1_1.rst) |
| `make bench` | the twelve testbench runs in the simulator |
| `make crossing-sim` | the crossing monitors under partial resets at random moments, and the bank overrun count of a stalled link |
| `make regs-sim` | the register block alone against a reference model, with events on both `axi_clk_en` phases and back to back, W1C against sets, and resets between edges |
| `make b1-src`, `make b1-bench` | the B1 sources (A0's with the patches in eco/) in `build/alp/b1/src` with their design description, and the B1 testbench runs (doc/specification.rst, B1 respin) |
| `make b1` | the B1 respin from A0's final layout in `build/alp/b1`: patched sources, synthesis and its proof, the spare-cell ECO, GDS, gate count, base-layer XOR and the proof of the routed netlist (runs/r10_b1_eco.rst) |
| `make a1`, `make a1-checks`, `make a1-bench` | A1's sources (A0's with the patches `eco/a1_*.patch`), synthesis and layout in `build/alp_a1`, the project's checks on it, and A0's bench runs on A1's RTL |
| `make a1-equivalence-final`, `make a1-equivalence-a0` | the proof of A1's routed netlist against A1's RTL, and of A1's synthesized netlist against A0's RTL (undecided, runs/r18_a1_attempts.rst) |
| `make a1-ports`, `make a1-ports-fault` | every bench run on A0's and on A1's RTL with the output ports compared change by change, and the same comparison shown failing on four broken inputs (runs/r20_release_1_1.rst) |
| `make power-report` | power by class, clock tree level and unit from a sign-off power table (runs/r17_power_a0.rst) |
| `make power-estimate` | the router's estimate of the workload power of one layout stage (`POWER_LAYOUT`, `POWER_STAGE`), for judging a change before sign-off (runs/r18_a1_attempts.rst, runs/r19_a1_sram_gates.rst) |
| `make signoff` | from a clean checkout: A0 to GDS, its whole sign-off, the project's scripts and both routed proofs, then the same for B1 and for A1, with `SIGNOFF_FLAGS=--release` for a release |

The test command is `make ci`. CI builds A0 and A1; B1 and the sign-off runs stay out of it.
The CI runs and their times are listed in runs/releases.rst.

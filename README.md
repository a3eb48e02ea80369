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
d15ad38, later commits build the same DEF), standard cells coloured by unit
and SRAMs outlined. Logic cells take the unit of the nearest named register
or macro through the netlist, so the borders are approximate; clock tree
cells, repair buffers and fill are grey. `make unit-image` redraws it from
build/alp/final/alp.def (scripts/unit_image.py).

The documents are the specification (doc/specification.rst), the interface
(doc/interface.rst), the design review (doc/design_review.rst), the
integration notes for the chip (doc/integration.rst) and the run records
(runs/, with the release history in runs/releases.rst). The tools and their
versions are listed in tools/README.rst.

## Status: release 1.2

Release 1.2 is commit 3962572. It holds four revisions, all **signed off**:
A0 and its metal-only respin B1, the power revision A1, and B2, the
metal-only respin of A1 with B1's changes. Its release run `rel12`, `make
signoff SIGNOFF_FLAGS=--release` on a clean clone, gave
(runs/r22_release_1_2.rst):

    SIGNOFF PASS alp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS alp_b1: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS alp_a1: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS alp_b2: 32 passed; not applicable: rebuilt, levels

`lock` passed and `record` passed 16 of 16 items on all four. The final
DEFs of A0, B1 and A1 equal those of release 1.1 byte for byte. The commits
after 3962572 add records, the B2 port comparison and documents only.
A clean clone of aa816d1 passed CI in 23.1 min (runs/releases.rst).
Release 1.1 (commit 73e4709, runs/r20_release_1_1.rst) held A0, B1 and A1.

The tables give the figures recorded in runs/signoff.csv by the runs with
`--record` (`a0` at 3a47cbf, `b1` at 14f1205, `a1-rec` at b3d7e5d, `b2-rec`
at 5d37463) unless a row names another source. Release history and CI runs are in
runs/releases.rst.

### Targets, A0

| Target (requirements) | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core clock and margins | 127.5 MHz (7.843 ns); setup 0.085 ns (slow), hold 0.059 ns (fast); 1.0 ns reserve on the unwrap rounding nets | setup 0.161 ns (func), hold 0.105 ns; the constraints keep the reserve | sign-off `slack`, runs/r15_setup_margin.rst |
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
| DRC, LVS | no marker | clean; the kit's extra rules: 0 markers of 862 | sign-off `drc`, `lvs`; runs/r16_release.rst |
| Coverage, mutants | 90%, 26 of 30 and 14 of 20 | 100% lines, 99.9% branches; 28 of 30 and 19 of 20 caught (three survivors, see Open) | sign-off `coverage`, `mutants` |

### Targets, B1

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Metal only | no cell added, removed, resized or moved; clock tree, pins, outline and base layers frozen | 0 changes each; 29 nets rerouted | sign-off `frozen`, `make b1-gates` |
| Gates per change | at most 30, spares only | rounding 1, overrun 10 | `make b1-gates` |
| Layers below Metal1 | no shape differs from A0 | 0 of 209 layers differ | `make b1-xor` |
| Core clock | 127.5 MHz, A0's margins | setup 0.161 ns (func, slow), hold 0.105 ns (fast) | sign-off `slack` |
| Equivalence | routed netlist equal to the patched RTL | proved through B1's synthesis | `make b1-equivalence-final`, sign-off `equiv` |
| DRC, LVS | no marker | clean; the kit's extra rules: 0 markers of 862 | sign-off `drc`, `lvs`; runs/r16_release.rst |

### Targets, A1

A1 is an all-layer revision of A0 at lower power with A0's outline, pins,
macro places, port budgets and constraints (doc/specification.rst, A1
revision). Power by class is in runs/r19_a1_sram_gates.rst. The clock
figures are slow / typical / fast from `make a1-checks`.

| Target | Limit | A0 | A1 | Source |
| --- | --- | --- | --- | --- |
| Power on the workload | at most 58.0 mW | 72.575 mW | 57.120 mW | sign-off `power`, runs `a0-power` and `a1-rec` |
| Setup slack, func, slow | at least 0.085 ns | 0.161 ns | 0.258 ns | sign-off `slack` |
| Hold slack, fast | at least 0.059 ns | 0.105 ns | 0.104 ns | sign-off `slack` |
| Clock insertion | at most 3.0 ns | 2.295 / 1.461 / 0.988 ns | 2.406 / 1.534 / 1.030 ns | clock report |
| Clock skew | at most 0.6 ns | 0.465 / 0.297 / 0.198 ns | 0.597 / 0.385 / 0.252 ns | clock report |
| SRAM local skew | at most 0.1 ns | 0.091 / 0.059 / 0.040 ns | 0.100 / 0.067 / 0.048 ns | clock report |
| Spare cells | about 2%, 100 um | 2.49%, 94.3 um | 2.48%, 99.9 um | spare report |
| Throughput, back end | 1,692 and 140 cycles | 1,663 and 101 | 1,663 and 103 | bench, latency bench |
| Function | A0's | | bench on A1's RTL and netlists; both netlists proved against A1's RTL; in all 12 bench runs every output port equals A0's in value and time | sign-off `bench`, `gatesim`, `equiv`; `make a1-equivalence-final`, `make a1-ports` |

### Targets, B2

B2 is A1 with B1's changes made on A1's spare cells (doc/specification.rst,
B2 respin). The A1 column gives `a1-rec`, the B2 column `b2-rec` and
`make b2` at 5d37463; the clock figures are slow / typical / fast from the
clock report.

| Target | Limit | A1 | B2 | Source |
| --- | --- | --- | --- | --- |
| Metal only | no cell added, removed, resized or moved; clock tree, pins, outline and base layers frozen | | 0 changes each; 0 of 4,221 clock nets changed; 32 nets rerouted | sign-off `frozen`, `make b2-gates` |
| Gates per change | at most 30, spares only | | rounding 1, overrun 12; the farthest 124.8 um from its pins | `make b2-gates`, runs/r21_b2_respin.rst |
| Layers below Metal1 | no shape differs from A1 | | 0 of 209 layers differ | `make b2-xor` |
| Setup slack, func, slow | at least 0.085 ns | 0.258 ns | 0.258 ns | sign-off `slack` |
| Hold slack, fast | at least 0.059 ns | 0.104 ns | 0.104 ns | sign-off `slack` |
| Power on the workload | at most 58.0 mW | 57.120 mW | 57.123 mW | sign-off `power` |
| Clock insertion | at most 3.0 ns | 2.406 / 1.534 / 1.030 ns | 2.406 / 1.534 / 1.030 ns | clock report |
| Clock skew | at most 0.6 ns | 0.597 / 0.385 / 0.252 ns | 0.597 / 0.385 / 0.252 ns | clock report |
| SRAM local skew | at most 0.1 ns | 0.100 / 0.067 / 0.048 ns | 0.100 / 0.067 / 0.048 ns | clock report |
| IR drop, port budgets | 3%, met | | 0.083%, met | sign-off `ir`, `slack`, `sdc` |
| Function | B1's on A1 | | B1's bench on B2's RTL and netlists; routed netlist proved against B2's RTL; register bench with the flag, scan shift and four-state checks pass; in all 12 of B1's bench runs every output port equals B1's in value and time | sign-off `bench`, `gatesim`, `equiv`; `make b2`, `make b2-checks`, `make b2-ports` |
| DRC, LVS | no marker | | clean; the kit's extra rules: 0 markers of 862 | sign-off `drc`, `lvs`; run `b2-drc-extra`, runs/r21_b2_respin.rst |

### Closed

The specification, the RTL and its benches, the flow of A0, B1, A1 and B2
to GDS, their sign-off, proofs and hand-off views are closed. runs/releases.rst
lists them with the records that closed them, runs/r21_b2_respin.rst and
runs/r22_release_1_2.rst close B2, and runs/README.rst indexes every run.

### Open

- Three mutants survive a mutant check that passes its bars: a FIFO entry
  clocked at every `adc_clk` edge, bank SRAM s1 on the falling edge, and
  `host_read` without reset. No test within the specification shows them
  (runs/r13_mutant_survivors.rst).
- Sign-off's DRC treats the SRAMs as black boxes and skips density. The
  kit's extra rules ran on A0, B1, A1 and B2 outside sign-off and CI
  (runs/r16_release.rst, runs/r19_a1_sram_gates.rst,
  runs/r21_b2_respin.rst).
- The routed proofs of B1 and B2 give the overrun spare flop the RTL
  register's name in the prover's copy, and those of A1 and B2 pass only
  with the 224 gate copies of the SRAM trees folded into their gates by
  scripts/fold_gate_copies.py, which checks their enables and clocks. On the
  netlists as routed the prover found no relation in its time
  (tools/README.rst, Equivalence; runs/r19_a1_sram_gates.rst).
- The shift mode is covered by the scan shift simulation alone, because the
  proofs hold `scan_en` and `test_mode` at 0.
- A1 is not proved equal to A0: the prover was undecided, because the bank
  fetch and the SRAM gates change next-state functions
  (runs/r18_a1_attempts.rst). `make a1-ports` found every output port equal
  in all 12 bench runs, for the bench's inputs only (runs/r20_release_1_1.rst).
- A1's slow-corner skew (0.597 ns), SRAM local skew (0.100 ns) and spare
  reach (99.9 um) lie within 3 ps and 0.1 um of their limits, in B2 as in
  A1, with trims tuned on A1's one placement.
- The port comparisons (`make a1-ports`, `make b2-ports`) and the B2 review
  benches (`make b2-review-*`) run outside CI and `make signoff`, and B1 and
  B2 outside CI.
- Sign-off's `rtl` check notes that it is not a full proof (1237, 1221,
  1183 and 1183 of about 38,500 points on A0, B1, A1 and B2 rest on random
  cycles). The routed proofs of `make signoff` decide them.

Sign-off excerpts: runs/signoff_rel12_excerpt.txt (`rel12`, all four),
runs/signoff_rel11_excerpt.txt (`rel11`),
runs/signoff_excerpt.txt, runs/signoff_b1_excerpt.txt,
runs/signoff_a1_excerpt.txt and runs/signoff_b2_excerpt.txt.

## Building

You need the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, OpenROAD's flow
platform at `$FLOW_HOME`, the four tools in tools/README.rst (which says
which tool runs each step), the simulators, OpenROAD, KLayout and the
`signoff` command, which is the project's sign-off and must be on `PATH`.
Results go to `build/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage, mutants, synthesis, layout, early sign-off and the project's checks and proofs of A0, then A1 through routing with its checks, bench and proofs |
| `make synth`, `make place`, `make cts route eco finish` | A0 synthesis, floorplan to placement with scan and spares, clock tree, routing, repair, fill and GDS |
| `make equivalence`, `make equivalence-final` | the proofs of the synthesized and the routed netlist against the RTL |
| `make bench`, `make crossing-sim`, `make regs-sim` | the twelve bench runs, the crossing monitors under partial resets, the register block bench |
| `make b1`, `make b1-bench` | B1 from A0's final layout in `build/alp/b1` with its proofs, gate count and XOR, and B1's bench (runs/r10_b1_eco.rst) |
| `make a1`, `make a1-checks`, `make a1-bench`, `make a1-ports` | A1 in `build/alp_a1`, its checks, A0's bench on it, and its output ports against A0's |
| `make b2`, `make b2-checks`, `make b2-bench`, `make b2-ports` | B2 from A1's final layout in `build/alp_b2`, its checks, B1's bench on it, and its output ports against B1's (runs/r21_b2_respin.rst) |
| `make handoff` | the 15 checked hand-off views and the spare map of A0 in `build/alp/handoff/a0`; `REV=b1`, `a1` or `b2` for the others |
| `make power-report`, `make power-estimate` | power by class and unit from sign-off, and the router's estimate of a layout stage (runs/r17_power_a0.rst) |
| `make signoff` | A0, B1, A1 and B2 from a clean checkout, each with its whole sign-off, the project's checks and proofs; `SIGNOFF_FLAGS=--release` for a release |

The test command is `make ci`. CI builds A0 and A1; B1, B2 and the sign-off runs stay out of it.
The CI runs and their times are listed in runs/releases.rst.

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

## Status: open on the throughput goal; sign-off `r28` unfinished on A2, B1 and B2

Five configurations are built to GDS and checked: A0 and its metal-only
respin B1, the power revision A1, B2, the metal-only respin of A1 with B1's
changes, and A2, A1's function at 150 MHz with two-cycle SRAM reads
(specification, A2 speed grade). None is signed off. Sign-off run `r28`
(the steps of `make signoff` on clean clones of 41bc263,
runs/r28_axi_capture_faults.rst) gave:

    SIGNOFF OPEN alp (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN alp_a1 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL alp_a2 (not signed off): 28 passed; failed: gatesim; open: goals; not applicable: frozen, rebuilt, levels, faults

A2's `gatesim` failed on time-outs: three of the four starts of the stall
run on the final netlist gave no verdict within 20 minutes while the
machine was out of memory and loaded to 47 on 15 cores (the fourth passed
in 43 minutes of wall time for 19 of CPU). Run alone afterwards, the check
had not finished when it was stopped for landing. A2's `gatesim` passed in
`r27` with the bench before the change.

B1's sign-off in `r28` was killed when the machine ran out of memory,
after 21 of its checks had passed (`bench` and `coverage` among them), and
B2's was stopped unfinished for landing after 23 had passed (`bench`,
`coverage`, `routing` and `power` among them; not `mutants`, `gatesim`,
`ir`, `drc`, `lvs`). Their last whole sign-offs are `r27`'s, on be64803
with the bench before the change and the same final DEFs:

    SIGNOFF OPEN alp_b1 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels
    SIGNOFF OPEN alp_b2 (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels

Apart from that, every check passes but `goals`, where the workload's
throughput figure misses the requirements' 1,522 cycles and stands in
signoff/pending. A release run (`--release`, where nothing may be open)
would fail on it, and none was made. Every project check and proof of
`make signoff` passed on all five, `make bench-faults` and `make
bench-periods` included (runs/r28).
The last release is 1.3 (commit fd552e1, runs/r26_release_1_3.rst);
runs/r27_throughput_goal.rst says why its sign-off no longer stands.

`make bench-periods` runs the twelve bench runs at the periods of runs/r25,
where the bench's clock phases and drive timing were fixed. `make
bench-faults` runs them on three copies of the RTL, each with one fault in
the AXI slave's address or data capture, and passes only if every copy
fails a run.

The tables give the figures recorded in runs/signoff.csv by the runs with
`--record` (`a0` at 3a47cbf, `b1` at 14f1205, `a1-rec` at b3d7e5d,
`b2-rec` at 5d37463, `a2-rec` at 512b89e), which `r28` met again within
the record check on A0, A1 and A2 (`r27` on B1 and B2), unless a row names
another source. Clock figures are
slow / typical / fast from the clock report.

### Targets, all-layer revisions

A1 is A0 at lower power and A2 is A1 at 150 MHz, each with A0's outline,
pins, macro places and port budgets.

| Target | Limit | A0 | A1 | A2 | Source |
| --- | --- | --- | --- | --- | --- |
| Core clock | 127.5 MHz; A2 150 MHz | 7.843 ns | 7.843 ns | 6.666 ns | sign-off `clocks` |
| Setup slack, slow / hold slack, fast | 0.085 / 0.059 ns | 0.161 / 0.105 ns | 0.258 / 0.104 ns | 0.308 / 0.102 ns | sign-off `slack` |
| Power on the workload | A1 58.0 mW, A2 72.6 mW | 72.575 mW | 57.120 mW | 62.754 mW | sign-off `power` |
| Cells as placed | about 112,000 | 115,261 | 113,106 | 116,513 | layout flow |
| SRAMs; outline | 12; 1.25:1 at 63%, under 7 mm2 | 12; 2,434.56 x 1,954.26 um | same | same | sign-off `macros`, `goals` |
| Clock insertion | at most 3.0 ns | 2.295 / 1.461 / 0.988 | 2.406 / 1.534 / 1.030 | 2.271 / 1.447 / 0.975 | clock report |
| Clock skew | at most 0.6 ns | 0.465 / 0.297 / 0.198 | 0.597 / 0.385 / 0.252 | 0.484 / 0.311 / 0.209 | clock report |
| SRAM local skew | 0.1 ns; A2 -5.6 to 2.0 ns | 0.091 / 0.059 / 0.040 | 0.100 / 0.067 / 0.048 | 0.108 / 0.074 / 0.052 | clock report |
| Static IR drop | at most 3% | 0.093% | passed | 0.151% VDD, 0.126% VSS | sign-off `ir` |
| Spare cells | about 2%, 100 um | 2.49%, 94.3 um | 2.48%, 99.9 um | 2.44%, 94.5 um | spare report |
| Back end | at most 140 cycles | 101 | 103 | 104 | latency bench |
| Throughput | at most 1,522 cycles | **missed**: 1,663 (13.0 us) | **missed**: 1,663 (13.0 us) | **missed**: 1,680 (11.2 us) | bench `test=workload`, sign-off `goals` (open) |
| Layers, port budgets, DRC, LVS | Metal1 to TopMetal1, met, no marker | met, clean | met, clean | met, clean | sign-off `routing`, `slack`, `sdc`, `drc`, `lvs` |
| Extra DRC rules | no marker | 0 of 862 | 0 of 862 | 0 of 862 | runs/r16, r19, r24 |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100%, 99.9%; 28, 19 | 100%, 99.9%; 30, 19 | 100%, 99.9%; 30, 19 | sign-off `coverage`, `mutants` (`r28`) |
| Function | A0's | | equal to A0 at every port | equal to A1 under A2's latencies in 12 of 12 runs | `make a1-ports`, `make a2-ports` |

### Targets, respins

| Target | Limit | B1 on A0 | B2 on A1 | Source |
| --- | --- | --- | --- | --- |
| Metal only | no cell added, removed, resized or moved; clock tree, pins, base layers frozen | 0 changes; 29 nets rerouted | 0 changes; 32 nets rerouted, 0 of 4,221 clock nets | sign-off `frozen`, `make b1-gates`, `make b2-gates` |
| Gates per change | at most 30, spares only | rounding 1, overrun 10 | rounding 1, overrun 12 | `make b1-gates`, `make b2-gates` |
| Layers below Metal1 | no shape differs | 0 of 209 | 0 of 209 | `make b1-xor`, `make b2-xor` |
| Setup / hold slack | 0.085 / 0.059 ns | 0.161 / 0.105 ns | 0.258 / 0.104 ns | sign-off `slack` |
| Power, clock | the base's | | 57.123 mW; clock report equal to A1's | sign-off `power`, clock report |
| Function | the patched RTL | proved; B1's bench passes | proved; B1's bench passes, ports equal to B1's | sign-off `equiv`, `bench`; `make b2-ports` |
| DRC, LVS | no marker | clean, extra rules 0 of 862 | clean, extra rules 0 of 862 | sign-off `drc`, `lvs` |
| Throughput | at most 1,522 cycles | **missed**: 1,663 | **missed**: 1,663 | bench `test=workload`, sign-off `goals` (open) |

### Closed

The specification, the RTL and its benches, the flow of A0, B1, A1, B2 and
A2 to GDS, their proofs and hand-off views, and every sign-off check but the
throughput goal are closed (runs/releases.rst). The bench's AXI master
drives the inverse of each address and data once its channel is taken, so
a slave that captures a payload at any other edge fails every bench run
(runs/r28_axi_capture_faults.rst). runs/README.rst indexes every run.

### Open

- The throughput goal is missed by all five configurations: 1,663 cycles
  (A2 1,680) against 1,522. The requirements read a bank in
  512 x 16 / lanes cycles, 1,366 at 6 lanes; the demodulation controller
  reads each beat in `ceil(16 / 6)` = 3 slots, 1,536 cycles a bank
  (specification, Back-end cycle budget). signoff/pending lists it for each
  configuration, so sign-off gives SIGNOFF OPEN and a release run fails.
- A2's `gatesim` failed in `r28` on time-outs under an overloaded
  machine and was not run to its end again; B1's and B2's sign-offs in
  `r28` did not finish (one killed for memory, one stopped for landing).
  Their `mutants`, `gatesim` and layout checks rest on `r27` (be64803, same
  final DEFs, the bench before the change). No whole sign-off of A2, B1 or
  B2 with the current bench has passed yet.
- Three mutants survive on A0 (a FIFO entry clocked at every `adc_clk`
  edge, bank SRAM s1 on the falling edge, `host_read` without reset), and
  the last one on A2 too. No test within the specification shows them
  (runs/r13_mutant_survivors.rst).
- Sign-off's DRC treats the SRAMs as black boxes and skips density. The
  kit's extra rules ran on A0, B1, A1, B2 and A2 outside sign-off and CI.
- The routed proofs of A1, B2 and A2 pass only with the gate copies of the
  SRAM trees folded into their gates by scripts/fold_gate_copies.py, which
  checks their enables and clocks, and those of B1 and B2 give the overrun
  spare flop its RTL name (tools/README.rst, Equivalence).
- The proofs hold `scan_en` and `test_mode` at 0, so the shift mode rests on
  the scan shift simulation. Sign-off's `rtl` check leaves about 1,200 of
  38,500 points to random cycles, which the routed proofs decide.
- A1 is not proved equal to A0, nor A2 to A1 (their latencies differ). The
  port comparisons cover the bench's inputs only, and `make a2-ports` stops
  each run where the bench's own stimulus first differs (7 of 12 runs are
  compared whole).
- A2's SRAM read rules rest on the kit's SRAM model and Liberty (no minimum
  period); the kit gives no data sheet for an idle edge.
- The port comparisons and `make bench-periods` run outside CI; CI builds
  A0 and A2.

Sign-off excerpts: runs/signoff_r28_excerpt.txt (`r28`, all five), the
release's in runs/signoff_rel13_excerpt.txt and the earlier ones in runs/.

## Building

You need the IHP SG13G2 PDK at `$PDK_ROOT/ihp-sg13g2`, OpenROAD's flow
platform at `$FLOW_HOME`, the four tools in tools/README.rst (which says
which tool runs each step), the simulators, OpenROAD, KLayout and the
`signoff` command, which is the project's sign-off and must be on `PATH`.
Results go to `build/`.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, coverage, mutants, synthesis, layout, early sign-off and the project's checks and proofs of A0, `make bench-faults`, then A2 through routing with its checks, bench and proofs |
| `make synth`, `make place`, `make cts route eco finish` | A0 synthesis, floorplan to placement with scan and spares, clock tree, routing, repair, fill and GDS |
| `make equivalence`, `make equivalence-final` | the proofs of the synthesized and the routed netlist against the RTL |
| `make bench`, `make crossing-sim`, `make regs-sim` | the twelve bench runs, the crossing monitors under partial resets, the register block bench |
| `make bench-periods` | the twelve bench runs on A0, A1 and A2 at the periods of runs/r25, with the W1C sweep's counts |
| `make bench-faults` | the twelve bench runs on three copies of A0's RTL, each with one AXI slave capture fault (scripts/line_fault.py); each copy must fail a run (runs/r28) |
| `make b1`, `make b1-bench` | B1 from A0's final layout in `build/alp/b1` with its proofs, gate count and XOR, and B1's bench (runs/r10_b1_eco.rst) |
| `make a1`, `make a1-checks`, `make a1-bench`, `make a1-ports` | A1 in `build/alp_a1`, its checks, A0's bench on it, and its output ports against A0's |
| `make b2`, `make b2-checks`, `make b2-bench`, `make b2-ports` | B2 from A1's final layout in `build/alp_b2`, its checks, B1's bench on it, and its output ports against B1's (runs/r21_b2_respin.rst) |
| `make a2`, `make a2-checks`, `make a2-bench`, `make a2-ports`, `make a2-assert-breaks`, `make a2-sweep-fault` | A2 in `build/alp_a2`, its checks, A0's bench on it at 6.666 ns, its ports against A1's, each read check on a broken copy, and the bench's sweep check on a copy without its phase step |
| `make handoff` | the 15 checked hand-off views and the spare map of A0 in `build/alp/handoff/a0`; `REV=b1`, `a1`, `b2` or `a2` for the others |
| `make power-report`, `make power-estimate` | power by class and unit from sign-off, and the router's estimate of a layout stage (runs/r17_power_a0.rst) |
| `make signoff` | A0, B1, A1, B2 and A2 from a clean checkout, each with its whole sign-off, the project's checks and proofs; `SIGNOFF_FLAGS=--release` for a release |

The test command is `make ci`. CI builds A0 and A2; A1, B1, B2 and the sign-off runs stay out of it. A clean clone of 0e4e4ec passed it in 23.4 min, one of 11b10a5 in 36.8 min beside the release run, one of be64803 in 48.4 min beside `r27`, and one of f7393e0 in 76.9 min beside `r28` (runs/releases.rst).

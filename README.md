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

STATUS_TABLE

## Building

You need the installed tools named in tools/README.rst, the IHP SG13G2 PDK
at `$PDK_ROOT/ihp-sg13g2`, OpenROAD's flow platform at `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off and must be on `PATH`.
`build/` is the output folder.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: bench, mutants, synthesis, placement, early sign-off, floorplan check, latency bench, four-state check, equivalence |
| `make synth` | synthesis to `build/alp/synth/alp.v`, with cell counts per unit |
| `make place` | floorplan, power grid, placement, scan chains and spare cells |
| `make cts route finish` | clock tree, routing, fill, GDS and hand-off views |
| `make bench` | the twelve testbench runs in the simulator |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off |

The test command is `make ci`.

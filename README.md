# Slice compositor

The slice compositor is the passthrough warp engine of one eye of a mixed-reality
display bridge. It takes camera rows (YUV 4:2:0), head pose samples and GPU overlay
rows, warps every band of four output rows with the newest pose and a 17 x 17 lens
distortion mesh, blends the overlay over the result and sends the band to the
display controller before its scan-out deadline. One instance drives a 2,048 x 2,048
panel at 90 Hz. The block is closed flat on ASAP7 with M8, M9, V7 and V8 removed, at
900 MHz (clk_core) with a 300 MHz AHB-Lite port (hclk), and holds 22
fakeram_256x64 macros (luma, chroma and overlay rings and two mesh stores).

![Placed layout](runs/layout.png)

The block is not signed off. It has been taken through synthesis, floorplan, power
grid, scan and placement; clock tree, routing and sign-off are open (see
signoff/pending and runs/).

## Targets and results

FIGURES_TABLE

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | Verilog RTL, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model and the generator of tests/cases |
| tests/ | model unit tests (pytest), generated bench cases, inputs of the own checks |
| constraints/ | SDC by mode (func, shift) |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their settings (flow/config.mk) |
| scripts/ | own checks (floorplan and scan targets) |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs, run records and the layout picture |

## Tools

The project needs the tools of the `chip` machine image on PATH: Yosys 0.69
(with read_slang), OpenROAD 26Q2 with OpenSTA, Verilator 5.046, Icarus Verilog 13,
KLayout 0.30, Python 3.11 with pytest, GNU make, the ASAP7 platform in
/opt/orfs/flow/platforms/asap7, and the installed `signoff` command (version 1.6),
which is the project's sign-off. Only SIGNOFF PASS from `signoff run
signoff/slice_compositor.toml` counts as signed off.

## Test command

    make test

runs the model unit tests, `signoff run --only lock,design,bench,mutants`, the flow
through global placement and scan stitching with its constraint, macro, supply and
floorplan checks, `signoff run --early` on the placed database, and the own checks
on their spoiled inputs. `.ci/run` installs pytest and calls it.

Other targets: `make synth`, `make floorplan`, `make place` (checkpoints under
build/flow/), `make test-checks`.

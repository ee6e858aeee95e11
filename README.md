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

Figures come from the runs named, all on the RTL of commit 485f110 (runs/ has the
records). Placement timing is with ideal clocks, since no clock tree has been built.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS with OCV | 1.111 ns (900 MHz) | WNS -0.1 ps, TNS -0.1 ps after placement | r04 |
| hclk | 3.333 ns (300 MHz) | met after placement | r04 |
| hold at SS and FF | 8 ps uncertainty | -7.6 ps at input ports, ideal clocks, not yet repaired | r04 |
| clk_core insertion delay, skew | at most 350 ps, 80 ps | not measured (no clock tree) | |
| SLVT share | at most 25% of cells | 0.3% (312 of 108,184) | r04 |
| outline | 1.6:1, 50% starting utilization | die 312.3 x 195.2 um, 50.1% | r03 |
| M6, M7 grid track share | at most 20%, 30% | 15.9%, 24.3% (power grid database, not yet routed) | r03 |
| static IR drop | at most 2.5% per rail | not measured | |
| removed layers M8, M9, V7, V8 | no shape in the GDS | not checked (no GDS yet) | |
| cells | about 52,000 placed (estimate) | 106,669 synthesized, 108,184 placed at LANES = 1 | r02, r04 |
| scan | 8 balanced chains | 8 chains of 1,762 or 1,763 flops | r04 |
| throughput | band_cycles x LANES / 8192 at most 1.01 | 8192 x 1 / 8192 = 1.00 | bench workload |
| pose to first pixel | at most 24 cycles | 21 cycles | bench workload |
| bench, mutants | every run passes; 85% and 70% of mutants | 10 runs pass; 28 of 30 and 19 of 20 caught | signoff function run |
| coverage | 90% lines and branches | 98.9% lines, 99.0% branches | signoff coverage run on commit 30626e2 |
| sign-off | SIGNOFF PASS | not run past placement | |

LANES is 1: the first synthesis gave 141,586 cells at two lanes and 106,669 at
one, and one lane comes nearest the planned size, which is corrected to the
synthesized figure (run record r01 and r02).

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

runs the model unit tests, `signoff run --only lock,design,bench,mutants,coverage`, the
four-state reset simulation (Icarus, tests/reset_x), the flow
through global placement and scan stitching with its constraint, macro, supply and
floorplan checks, `signoff run --early` on the placed database, and the own checks
on their spoiled inputs. `.ci/run` installs pytest and calls it.

Other targets: `make synth`, `make floorplan`, `make place` (checkpoints under
build/flow/), `make test-checks`.

## Notes

- The pose table writes an extrapolated coefficient through an explicit loop
  over its six slots. The indexed part-select that it replaced was read
  correctly by synthesis, but after the mutants check's own front end had
  rewritten it, Verilator simulated it wrongly and the fallback run failed with
  no mutant on. The loop is equivalent and both readings now agree.
- Three mutants survive (7, 19 and 106 of the signoff draw). Each changes no
  output that the bench could see: an overlay read enable stuck at 1 only adds
  reads whose data nothing uses, bit 2 of a stamp difference stuck at 1 never
  moves its sign bit, and the chroma start bound following the row range every
  cycle only differs after the band's last read. No test has been written for
  them, and no proof has been run.
- CI took 53 minutes in a clean clone (commit 485f110, before coverage and the
  reset simulation joined it, which add about one minute), over the 20 minutes it
  aims at. The timing-driven global placement of 107,000 cells takes about
  32 of them.

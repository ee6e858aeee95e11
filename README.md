# Slice compositor

The slice compositor is the passthrough warp engine of one eye of a mixed-reality
display bridge. It takes camera rows (YUV 4:2:0), head pose samples and GPU overlay
rows, warps every band of four output rows with the newest pose and a 17 x 17 lens
distortion mesh, blends the overlay over the result and sends the band to the
display controller before its scan-out deadline. One instance drives a 2,048 x 2,048
panel at 90 Hz. The block is closed flat on ASAP7 with M8, M9, V7 and V8 removed, at
900 MHz (clk_core) with a 300 MHz AHB-Lite port (hclk), and holds 22
fakeram_256x64 macros (luma, chroma and overlay rings and two mesh stores).

![Routed layout](runs/layout.png)

The block is not signed off. Run r11 is the last routed, filled and streamed
database on the seven-metal stack, and sign-off was run on it in groups (run
records r11): setup is met everywhere, the static IR drop meets 2.5% on both
rails, the router leaves no marker, the deck finds nothing beyond the rule
classes that a stock block breaks, and LVS passes. Hold misses by up to 24.2
ps on 47 endpoints at FF, and the clock tree misses its insertion delay and
skew limits. Run r12 rebuilds the block from synthesis with the band
scheduler fix of interface review items I1 and I2, a hand-built top level of
the clock tree and the scan chains stitched again after the tree, which cut
the hold cells after the tree from 9,459 to 2,283 and routed with no marker
(run record r12). r12 has not yet been through the ECO stage, finishing or
sign-off. The last whole
sign-off run, with the record in runs/signoff.csv, is of r10. Each open item
stands in signoff/pending with its figure.

## Targets and results

Figures of r11 come from commit 66edde1's flow and constraints (the RTL of
485f110 with the hresetn gate of 267f045), before the ECO stage; the macro M5
straps were 0.504 um wide there and are 0.408 um in the flow now, and the
sign-off groups read the SDC and port entries of commit 4a16240, which add the
hresetn port budget. Timing figures are from
sign-off with extracted parasitics and 5% derates, and rest on the
typical-only SRAM view, so paths through the macros are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS with OCV | 1.111 ns (900 MHz) | worst slack +28.1 ps (func, SS), TNS 0; +235.6 ps at TT, +318.4 ps at FF | r11 |
| hclk | 3.333 ns (300 MHz) | met in every corner | r11 |
| hold at SS and FF | 8 ps uncertainty | func: -12.5 ps at SS (4 endpoints), -16.1 ps at FF (25); shift: -12.5 ps at SS (4), -24.2 ps at FF (47) (r11, sign-off); r12 routed before the ECO, flow extraction: func -15.1 ps at SS, -11.6 ps at FF (43 endpoints) | r11, r12 |
| clk_core insertion delay, skew | at most 350 ps, 80 ps | 435.9 ps, 107.5 ps with the SRAM pins (r11, own script, SS, extracted); 416.1 ps, 137.8 ps (r12, flow extraction); tree stage of commit 71e4307 on the r12 placement 355.8 ps, 71.5 ps (placement estimate, not routed) | r11, r12, r12b |
| SLVT share | at most 25% of cells | 2.42% (2,934 of 121,159) | r11 |
| outline | 1.6:1, 50% starting utilization | die 312.336 x 195.210 um, core 308.232 x 190.890 um, 50.0% at the start, 53.5% final | r11 |
| M6, M7 grid track share | at most 20%, 30% | 19.2%, 29.0% on the final database | r11 |
| static IR drop | at most 2.5% per rail | 2.02% on VDD (14.2 mV), 1.89% on VSS (13.2 mV) at 106.7 mW, with the 0.504 um macro straps (r10: 6.12%, 3.98%) | r11 |
| removed layers M8, M9, V7, V8 | no shape in the GDS | none (own check on 6_final.gds) | r11 |
| router and deck | no marker | 0 router markers; no deck marker beyond the classes of a stock block; LVS passes (r11); 0 router markers after detailed routing (r12, before the ECO) | r11, r12 |
| cells | about 52,000 placed (estimate) | 106,542 synthesized, 121,159 placed (without taps and fill), 10,046 of them hold cells, at LANES = 1 | r11 |
| scan | 8 balanced chains | 8 chains of 1,762 or 1,763 flops, all eight shift through in simulation | r11 |
| throughput | band_cycles x LANES / 8192 at most 1.01 | 8192 x 1 / 8192 = 1.00 | bench, 4a16240 |
| pose to first pixel | at most 24 cycles | 21 cycles | bench, 4a16240 |
| bench, gate simulation | every run passes | 12 runs pass on RTL (a1a219e); gate simulation last run on r10 | r10, a1a219e |
| mutants | 85% and 70% caught | 28 of 30 and 19 of 20 | a1a219e |
| coverage | 90% lines and branches | 98.9% lines, 99.1% branches | a1a219e |
| equivalence, LVS | pass | equivalence passed on r10; LVS passes on r11 | r10, r11 |
| sign-off | SIGNOFF PASS | not signed off: see signoff/pending | r10 whole run, r11 groups |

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
| scripts/ | own checks (floorplan, scan shift, removed layers, clock tree, Vt and utilization) and the feed point generator |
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
on their spoiled inputs. `.ci/run` installs pytest and calls it as
`make -j N test THREADS=N PLACE_TIMING_DRIVEN=0` with N the number of cores:
global placement is not timing-driven there, since no CI check judges
placement quality, and the setting is hashed into the stage's stamp.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts` (the
tree, then shift-mode hold in a stage of its own), `make global_route`,
`make route`, `make eco` (hold in shift and func, slew and setup on the routed
database with extracted parasitics, then every net routed again), `make gds`
(checkpoints under build/flow/), `make views` (LEF abstract, Liberty at SS, TT
and FF, SPEF and SDC), `make hold-report` (hold cells by the class of their
path) and `make test-checks`. `make signoff` rebuilds the layout from the
checkout to 6_final.gds, runs `signoff run signoff/slice_compositor.toml` and
then the own scripts: the four-state reset simulation, the scan shift
simulation, the removed-layer check, clk_core insertion delay and skew, the
SLVT share and utilization, the grid track share on the final database, and
the spoiled-input tests of the layout and scan checks. It takes about five
hours on 12 threads, of which the whole sign-off run is about 80 minutes.

RTL freeze: the RTL is that of commit 485f110 with two changes, the hresetn
gate on ahb_hreadyout and ahb_hresp (review item C6, commit 267f045) and the
band scheduler fix of interface review items I1 and I2 (commit 1502c95), with
the die at 312.336 x 195.210 um and the core at 308.232 x 190.890 um (see the
specification's RTL freeze section).

## Notes

- The pose table writes an extrapolated coefficient through an explicit loop
  over its six slots. The indexed part-select that it replaced was read
  correctly by synthesis, but after the mutants check's own front end had
  rewritten it, Verilator simulated it wrongly and the fallback run failed with
  no mutant on. The loop is equivalent and both readings now agree.
- Three mutants survive (7, 19 and 105 of the sign-off draw). Each was traced
  through the RTL and changes no port in any run; the review document gives
  the argument for each. No formal proof has been run.
- The interface review found two faults of the RTL (review items I1 and I2):
  a band picked after its cutoff warped part of the first row of an odd mesh
  row with the previous band's mesh nodes, and a FRAME_PERIOD write while the
  band generator ran could leave later deadlines one cycle off. Both are fixed
  in the band scheduler (commit 1502c95). Runs test=late and test=frame failed
  on the earlier RTL and pass now. A new frame period takes effect from band 1
  of the next frame.
- The flow's own shift-mode timing sets scan_en free, because OpenSTA passes
  no clock edge through an ICG whose test enable is held at 1. Sign-off times
  those registers itself.
- CI took 717 s (12.0 minutes, `.ci/run` passed) in a clean clone of commit
  c09838b with an empty HOME, on 15 cores with nothing else running.

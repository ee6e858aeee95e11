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

The block is not signed off. Run r14 (run record r14) rebuilt it from an
empty build folder to the GDS, the hand-off views, the sign-off command and
the own scripts. Sign-off gave **SIGNOFF OPEN**: 28 checks pass, and the one
open item is hold in shift mode at FF, 2.8 ps short on one of 30,034
endpoints (scan_in[2] to the head of chain 2). Of the own scripts, all pass
but the clk_core insertion delay: 408.0 ps against 350 ps, with skew 73.1 ps
within its 80 ps. Both misses stand in signoff/pending with their figures and
causes. r14 ran in two make processes: the first stopped in the ECO stage
(GRT-0116), and the second, after the fix, redid only the stages from there
on. Release 1.0 is not declared: it waits for one clean `make signoff` of
the commit that holds the views under views/, which are r14's.

## Targets and results

Figures are of run r14 (flow of commit 8161ad7, views and pending list of
97a8468; run record r14). Timing figures are from sign-off with extracted
parasitics and 5% derates, and rest on the typical-only SRAM view, so paths
through the macros are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS with OCV | 1.111 ns (900 MHz) | worst slack +19.2 ps at SS, +225.7 ps at TT, +308.6 ps at FF (func); TNS 0 | r14 |
| hclk | 3.333 ns (300 MHz) | met in every mode and corner (sign-off slack) | r14 |
| hold at SS, TT and FF | 8 ps uncertainty | func: +20.7, +11.3, +0.4 ps; shift: +20.7, +11.3, **-2.8 ps** (1 endpoint at FF) | r14 |
| clk_core insertion delay, skew | at most 350 ps, 80 ps | **408.0 ps**, 73.1 ps (own script, late arrivals with derates, sign-off SS parasitics); sign-off's clocks check: mean 336.4 ps, skew 64.7 ps | r14 |
| port registers | within 5% of the period of the mean arrival | 12.7 ps (sign-off clocks check) | r14 |
| slew | 0.32 ns | no pin over (sign-off electrical) | r14 |
| SLVT share | at most 25% of cells | 2.12% (2,481 of 117,085) | r14 |
| outline | 1.6:1, 50% starting utilization | die 312.336 x 195.210 um, core 308.232 x 190.890 um, 50.1% at the start, 53.1% final | r14 |
| M6, M7 grid track share | at most 20%, 30% | 19.2%, 29.0% on the final database | r14 |
| static IR drop | at most 2.5% per rail | 2.09% (14.6 mV) on VDD, 1.93% (13.5 mV) on VSS at 108.3 mW | r14 |
| removed layers M8, M9, V7, V8, V9 | no shape in the GDS | none (own check on 6_final.gds) | r14 |
| router and deck | no marker | 0 router markers; 0 deck markers in the judged rules; LVS passes | r14 |
| cells | about 52,000 placed (estimate) | 106,734 synthesized, 117,085 placed (without taps and fill), 4,764 of them hold cells, at LANES = 1 | r14 |
| scan | 8 balanced chains | 8 chains of 1,766 or 1,767 flops, all eight shift through in simulation | r14 |
| throughput | band_cycles x LANES / 8192 at most 1.01 | 8192 x 1 / 8192 = 1.00 | r14 (bench) |
| pose to first pixel | at most 24 cycles | 21 cycles | r14 (bench) |
| bench, gate simulation | every run passes | 16 bench runs and 24 gate-level runs pass | r14 |
| mutants | 85% and 70% caught | 93.3% and 95.0% | r14 |
| coverage | 90% lines and branches | 98.9% lines, 99.1% branches | r14 |
| equivalence, LVS | pass | pass | r14 |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (hold in shift at FF) | r14 |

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
| views/ | abstract (LEF) and Liberty at SS, TT and FF of the final database, written by `make views` and copied by `make copy-views` |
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
database with extracted parasitics, then every net routed again, then a delay
cell at each endpoint left within 10 ps of a hold miss and a last full route),
`make gds`
(checkpoints under build/flow/), `make views` (LEF abstract, Liberty at SS, TT
and FF, SPEF, netlist, the SDC of each mode and a shift power report),
`make copy-views` (the abstract and Liberty into views/), `make pictures`,
`make pin-table`, `make hold-report` (hold cells by the class of their
path) and `make test-checks`. `make signoff` rebuilds the layout from the
checkout to 6_final.gds and the views, runs `signoff run
signoff/slice_compositor.toml --record` and then the own scripts: the four-state reset simulation, the scan shift
simulation, the removed-layer check, clk_core insertion delay and skew, the
SLVT share and utilization, the grid track share on the final database, and
the spoiled-input tests of the layout and scan checks. On run r14 at 8
threads the flow to the GDS took about 2 hours 15 minutes of run time
(synthesis to detailed routing 80 minutes, the ECO stage 45), the views 10,
the sign-off command 62 and the own scripts 10. `.ci/run` took 6 minutes
22 seconds on 15 cores from a clean clone with an empty HOME (commit
96b415e).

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
- A second reading of the interface against the RTL found one more fault
  that is not fixed (review item I20): a FRAME_BASE write in the cycle before
  a frame boundary, while an earlier write is still waiting, makes the
  following frame start from FRAME_BASE again, so its bands get deadlines
  that are already past. Software avoids it by writing FRAME_BASE at least two
  cycles away from a boundary. Review items I21 (write data taken from the
  bus after a bus reset has fallen) and I22 (reset lengths derived) are
  stated in the interface and the integration notes.
- The flow's own shift-mode timing sets scan_en free, because OpenSTA passes
  no clock edge through an ICG whose test enable is held at 1. Sign-off times
  those registers itself.
- CI took 717 s (12.0 minutes, `.ci/run` passed) in a clean clone of commit
  c09838b with an empty HOME, on 15 cores with nothing else running.

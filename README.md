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

The block is not signed off. Run r13 is the first whole `make signoff` from
an empty build folder that ran every stage, the ECO stage included, to the
GDS and the hand-off views (run record r13). Its sign-off command was cut off
by a shutdown of the machine after about 90 minutes, before its summary, its
record and the own scripts, and the build folder was lost with the machine.
By then its crossings check had failed (a scan chain ran from the first stage
of a synchronizer into a lockup latch), so r13 could not have been signed
off; the chain stitch is fixed since (commit b0034d7). Its slack check found
setup met everywhere and hold missed at FF by up to 6.0 ps on 4 endpoints in
shift and 0.1 ps on one in func, its electrical check found the slew of one
70-load net at 0.381 ns against 0.32 ns, and the clk_core insertion delay was
377.4 ps at SS against 350 ps, with skew at 64.7 ps within its 80 ps. Each
open item stands in signoff/pending with its figure. Release 1.0 is not
declared: the abstract and the Liberty views of r13 are kept under views/ and
named under [[rebuilt]], and the release waits for a clean `make signoff` of
the commit that holds them.

## Targets and results

Figures of r13 are from the flow and sign-off checks that ran before the cut
(run record r13); every step of r13 read the content of commit a42e067.
Figures that r13 did not reach are those of r11 (commit 66edde1's flow, run
records r11). Timing figures are from sign-off with extracted parasitics and
5% derates, and rest on the typical-only SRAM view, so paths through the
macros are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup at SS with OCV | 1.111 ns (900 MHz) | met: sign-off's slack check found no setup miss in either mode or any corner; +20.7 ps at SS with the flow's extraction after the ECO stage | r13 |
| hclk | 3.333 ns (300 MHz) | met in every corner (sign-off's slack check) | r13 |
| hold at SS and FF | 8 ps uncertainty | func: met at SS and TT, -0.1 ps at FF (1 endpoint); shift: met at SS and TT, -6.0 ps at FF (4 endpoints) | r13 |
| clk_core insertion delay, skew | at most 350 ps, 80 ps | 377.4 ps, 64.7 ps at SS (sign-off extraction of the final database); 307.6 ps at TT, 268.3 ps at FF | r13 |
| port registers | within 5% of the period of the mean arrival | met: sign-off's clocks check passed | r13 |
| slew | 0.32 ns | 0.381 ns at FF on 37 pins of one net, 0.335 ns at SS | r13 |
| SLVT share | at most 25% of cells | 213 of 108,755 cells (0.2%) after placement; final share not measured on r13 | r13 |
| outline | 1.6:1, 50% starting utilization | die 312.336 x 195.210 um, core 308.232 x 190.890 um, 50.1% at the start; final utilization not measured on r13 (r11: 53.5%) | r13, r11 |
| M6, M7 grid track share | at most 20%, 30% | not measured on r13; 19.2%, 29.0% on r11 | r11 |
| static IR drop | at most 2.5% per rail | not measured on r13 (its ir check had not run); 2.02% on VDD, 1.89% on VSS on r11 with 0.504 um macro straps | r11 |
| removed layers M8, M9, V7, V8, V9 | no shape in the GDS | not run on r13; none on r11 (V9 not checked then) | r11 |
| router and deck | no marker | 0 router markers after the ECO reroute; sign-off's drc and lvs checks passed | r13 |
| cells | about 52,000 placed (estimate) | 106,756 synthesized, 108,755 after placement, 2,330 hold cells in the final database, at LANES = 1 | r13 |
| scan | 8 balanced chains | 8 chains; shift simulation not run on r13; all eight shift through on r11 | r11 |
| throughput | band_cycles x LANES / 8192 at most 1.01 | 8192 x 1 / 8192 = 1.00 | bench |
| pose to first pixel | at most 24 cycles | 21 cycles | bench |
| bench, gate simulation | every run passes | sign-off's bench (16 runs) and gate simulation (24 runs) checks passed | r13 |
| mutants, coverage | 85% and 70% caught; 90% lines and branches | sign-off's mutants and coverage checks passed | r13 |
| equivalence, LVS | pass | passed (sign-off) | r13 |
| sign-off | SIGNOFF PASS | no verdict: cut off after crossings had failed | r13 |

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
database with extracted parasitics, then every net routed again), `make gds`
(checkpoints under build/flow/), `make views` (LEF abstract, Liberty at SS, TT
and FF, SPEF, netlist, the SDC of each mode and a shift power report),
`make copy-views` (the abstract and Liberty into views/), `make pictures`,
`make pin-table`, `make hold-report` (hold cells by the class of their
path) and `make test-checks`. `make signoff` rebuilds the layout from the
checkout to 6_final.gds and the views, runs `signoff run
signoff/slice_compositor.toml --record` and then the own scripts: the four-state reset simulation, the scan shift
simulation, the removed-layer check, clk_core insertion delay and skew, the
SLVT share and utilization, the grid track share on the final database, and
the spoiled-input tests of the layout and scan checks. On run r13 at 8
threads the flow to the GDS took 3 hours 45 minutes and the views 15; its
sign-off command had run for about 90 minutes when it was cut off.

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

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

Release 1.3 (commit 9f5cacd, run r23) is the hand-off of record. Run r23 built main's RTL from
an empty build folder in the frozen outline, and `make signoff THREADS=14` on
the checkout of commit 31a11a6 took every stage as built, since each stage's
content stamp matched the checkout, and the sign-off command gave **SIGNOFF
PASS** (29 checks) with every own script passing (run record r23, excerpt
r23_signoff.txt, figures in runs/signoff.csv). The release commit adds only
this README, doc/ and runs/ to 31a11a6, none of which the flow reads.

Release 1.3 holds the first beat of review item I38 on top of every earlier
fix, so every band under the interface's conditions shows its first pixel 21
cycles after the pose (24 - k when picked k < 3 cycles before its cutoff),
whatever its warp and mesh. Release 1.2's layout gave up to one cycle more
where the first beat reads three or four words of one ring macro (25 cycles
at the cutoff). Run test=first_beat shows it on the RTL before the change.

r23 ran synthesis to the func ECO stage at 8 threads, and the hold stage, the
lockup stage, the GDS and the views at 14 threads after make was stopped and
started again. The content stamps do not hash the thread count, so a make
from an empty folder at one thread count is expected to give a layout that
differs in detail from r23's. Such a run has not been made.

## Release 1.3

The sign-off of r23 ran from 18:40 to about 19:37 and the own scripts to
19:47, with nothing else running beside it but the drawing of the layout
pictures in its first minute. Its rebuilt check held the LEF and Liberty
under views/ at commit 31a11a6 equal to the views that `make views` wrote
there. The figures in the targets table below are r23's.

| View | File | Size in release 1.3 (bytes) | Size in release 1.2 (bytes) |
|---|---|---|---|
| LEF abstract, seven-metal stack | views/slice_compositor.lef | 62,730 | 62,730 |
| Liberty at SS, TT, FF | views/slice_compositor_{SS,TT,FF}.lib | 274,091, 273,992, 273,881 | 274,079, 273,993, 273,811 |
| GDS | build/flow/views/slice_compositor.gds (make views, not committed) | 207,850,584 | 208,313,936 |
| routed database | build/flow/6_final.odb (not committed) | 469,550,082 | 470,385,058 |
| netlist | build/flow/views/slice_compositor.v | 14,591,398 | 14,542,608 |
| SPEF at SS, TT, FF | build/flow/views/slice_compositor_{SS,TT,FF}.spef | 212,024,626 each | 213,075,162 each |
| SDC of func and shift | build/flow/views/slice_compositor_{func,shift}.sdc | 6,949,701, 174,659 | 6,956,278, 172,971 |

## Release 1.2

Release 1.2 is commit 06f1438. Run r22 was built in stages whose content
stamps matched commit cf06601's checkout, and `make signoff THREADS=8` on
cf06601 gave SIGNOFF PASS (29 checks) with every own script passing. Its
layout carries the fault of review item I38.

## Release 1.1

Release 1.1 is commit 2cd65d6. Run r19 ran `make signoff THREADS=8` on it
from an empty build folder, from 12:27 to 17:18 in one make process that
nothing stopped or moved, and ended with status 0 and SIGNOFF PASS (29
checks), with the clock-tree script at 313.4 ps of insertion and 45.2 ps of
skew. Its views are those of commit 2cd65d6. Its layout carries the faults of
review items I20, I23 to I25, I35 and I36, and times hresetn 0.1 ns after the
hclk edge.

## Release 1.0

Release 1.0 is commit 3dd6595. r15 was started on commit 4e74278 and held
once, after the views were written and before the sign-off command, while
the views and the pending list were committed as 3dd6595 and the checkout
was moved to it. 3dd6595 differs from 4e74278 only in views/,
signoff/pending, this README and doc/, which the flow does not read, so the
sign-off command and the own scripts ran on 3dd6595 and its rebuilt check
holds the committed LEF and Liberty to the views that r15 built. Release 1.0
missed the clk_core insertion delay in the own clock-tree script (408.5 ps
against 350 ps), which the fourth clock tree of release 1.1 meets. Its views
are those of commit 3dd6595. A clean run of 3dd6595 alone has not been made;
every stage that r14 and r15 share at 8 threads came out byte-identical, so it
is expected to give the same databases.

## Targets and results

Figures are of release 1.3 (run r23, sign-off on the checkout of commit
31a11a6, run record r23), with release 1.2 (run r22, sign-off on commit
cf06601, run record r22) beside them. Timing figures are from sign-off with
extracted parasitics and 5% derates, and rest on the typical-only SRAM view,
so paths through the macros are estimates.

| Target | Specification | Release 1.3 (r23) | Release 1.2 (r22) |
|---|---|---|---|
| clk_core setup at SS with OCV | 1.111 ns (900 MHz) | worst slack +5.9 ps at SS (hresetn to ahb_hresp, hclk; registers +20.0 ps), +33.6 ps at TT, +48.9 ps at FF (func); TNS 0 | +2.5 ps at SS (registers +25.3 ps), +32.2 ps at TT, +48.6 ps at FF; TNS 0 |
| hclk | 3.333 ns (300 MHz), AHB 1.6 ns in and out | met in every mode and corner, hresetn included at the AHB budget (sign-off slack) | the same |
| hold at SS, TT and FF | 8 ps uncertainty | func: +25.6, +22.5, +10.5 ps; shift: +22.4, +22.5, +10.5 ps | func: +23.6, +20.5, +12.8 ps; shift: +16.1, +18.8, +8.9 ps |
| clk_core insertion delay, skew | at most 350 ps, 80 ps | 330.2 ps, 56.9 ps (own script, late arrivals with derates, sign-off SS parasitics); sign-off's clocks check: mean 275.5 ps | 322.4 ps, 49.0 ps; mean 273.1 ps |
| port registers | within 5% of the period of the mean arrival | 26.3 ps clk_core (limit 55.6 ps), 1.8 ps hclk (sign-off clocks check, SS) | pass (the window was not extracted) |
| clock pin slew at TT | at most 60 ps | 37.6 ps (sign-off clocks check, luma_ring_5.read_pending) | 42.5 ps |
| slew | 0.32 ns | no pin over, worst 291.4 ps at SS (sign-off electrical) | no pin over |
| SLVT share | at most 25% of cells | 2.47% (3,046 of 123,112) | 2.30% (2,819 of 122,572) |
| outline | 1.6:1, 50% starting utilization | die 312.336 x 195.210 um, core 308.232 x 190.890 um, 52.0% at the start, 55.0% final | the same die and core, 52.0% at the start, 54.9% final |
| M6, M7 grid track share | at most 20%, 30% | 19.2%, 29.0% on the final database | 19.2%, 29.0% |
| static IR drop | at most 2.5% per rail | 2.15% (15.0 mV) on VDD, 1.98% (13.9 mV) on VSS at 107.5 mW | 2.08% (14.6 mV), 1.98% (13.9 mV) at 107.4 mW |
| removed layers M8, M9, V7, V8, V9 | no shape in the GDS | none (own check on 6_final.gds) | none |
| router and deck | no marker | 0 router markers; 0 deck markers in the judged rules; LVS passes | the same |
| cells | about 52,000 placed (estimate) | 113,476 synthesized, 123,112 placed (without taps and fill), at LANES = 1 | 113,433 synthesized, 122,572 placed |
| scan | 8 balanced chains | 8 chains of 1,987 or 1,988 flops, all eight shift through in simulation | 8 chains of 1,988 or 1,989 flops |
| throughput | band_cycles less held cycles, x LANES / 8192, at most 1.01 | 8192 x 1 / 8192 = 1.00 (bench) | 1.00 |
| pose to first pixel | at most 24 cycles | 21 cycles for a band picked 3 or more cycles before its cutoff, 24 - k for k < 3, for every warp and mesh (bench: test=late from k = 0 to 64, test=first_beat with up to four words of one ring macro in the first beat) | the same where pixels 0 and 1 lie at most 8 pixels apart; up to one cycle later where the first beat reads three or four words of one ring macro, 25 cycles at k = 0 (I38) |
| bench, gate simulation | every run passes | 16 bench runs and 24 gate-level runs pass | the same |
| mutants | 85% and 70% caught | 96.7% and 95.0% (survivors 8 and 108) | 96.7% and 95.0% (survivors 8 and 107) |
| coverage | 90% lines and branches | 98.9% lines, 99.1% branches (sign-off coverage check) | 98.9%, 99.1% |
| equivalence, LVS | pass | pass | pass |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) | SIGNOFF PASS (29 checks) |

LANES is 1: the first synthesis gave 141,586 cells at two lanes and 106,669 at
one, and one lane comes nearest the planned size, which is corrected to the
synthesized figure (run record r01 and r02).

## Open

| Item | Figure | Cause | Next |
|---|---|---|---|
| hclk mean arrival | 23.3 ps after clk_core's at SS (release 1.3; 26.0 ps in release 1.2) | the hclk chain is sized on the tree stage's estimate, which runs above extraction | left as it is; shift hold between the clocks passes |
| bench run time | release 1.3's sign-off, with nothing else running, printed no note on the 12 runs' time; release 1.2's, beside other work, noted 44 s against the advised 40 s | the runs of I35, M1 and I36 (test=late, test=rows, test=reset_core) are the longest | newer runs (test=pick_writes, test=first_beat) stay outside the sign-off bench |
| BAND_ENTRY write in the cycle of the pick | a removal or rewrite executed in the cycle of the pick leaves the entry picked with its old contents, and one executed a cycle earlier leaves it out (run test=pick_writes, offsets -3 to +3) | the register file registers the write, so the table takes it one cycle after its execution (review item I37) | the interface states the cycles, and the RTL is unchanged. test=pick_writes runs in make test (`make test-pick-writes`), outside the sign-off bench, whose run time is near the advice |
| LANES = 2 | three bench runs in make test (test=lanes, test=first_beat, and test=workload with band_cycles 4,097 against the limit of 4,136) | the other runs expect one lane's timing, and sign-off builds LANES = 1 only, so its mutants check never changes the lane pairing of the tap fetch | one change there, simulated apart from the mutants check, fails test=workload (review document, Surviving mutants); no other has been simulated |
| lockup latch placement in stitching | stitching places a lockup latch beside the first flop of the next clock, 110 um from its clock leaf in r22 (81.761 ps at its clock pin at TT before the lockup stage) and 13.9 um in r23 | the latch is clocked from the leaf of the flop before it | the lockup stage moves it after routing (11.1 ps at SS by the flow's extraction); stitching itself is unchanged, since a change there reruns every stage from placement |
| synthesis hang in a CI rehearsal | once, Yosys's abc step stopped with Yosys waiting on the abc pipe and yosys-abc waiting on its input, both idle for an hour | not traced; that rehearsal ran with an emptied environment, and the rerun with the usual one passed | none; a hang leaves CI without a pass |
| thin timing margins | setup +5.9 ps on hresetn to ahb_hresp at SS; hold +10.5 ps at FF in both modes from u_tap_fetch.bank[9].address[7] to chroma ring macro 1 (release 1.3 sign-off; +2.5 and +8.9 ps in release 1.2) | the combinational hresetn arc takes the whole AHB budget less 0.1 ns; the SRAM inputs need 50 ps of hold | both meet their limits; none |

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
bench built with LANES = 2 on runs test=lanes and test=workload (`make test-lanes`
and `make test-workload-2`, Verilator, since sign-off builds the bench at LANES = 1
only), the bench at LANES = 1 on run
test=pick_writes (`make test-pick-writes`), the bench at LANES = 1 and at
LANES = 2 on run test=first_beat (`make test-first-beat`), the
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
cell at each endpoint left within 10 ps of a hold miss and a full route, then
each scan lockup latch moved onto the flop before it in its chain and a last
full route),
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
the spoiled-input tests of the layout and scan checks. On run r18 at 8
threads, with other work on the remaining cores, make signoff took 3 hours
33 minutes: the flow to the GDS 2 hours 23 minutes (synthesis to detailed
routing 71 minutes, the ECO stage 36, the hold stage 36), the views 10, the
sign-off command about 50 and the own scripts about 10. Release 1.1's run,
r19, took 4 hours 51 minutes beside run r20 and other work on the remaining
cores: the flow to the GDS 3 hours 13 minutes, the views 10, the sign-off
command about 75 and the own scripts 13. Run r21 took 3 hours 30 minutes from
an empty build folder to its views on 12 cores beside other work, and the
sign-off command about 95 minutes (run record r21). The stages of release
1.2's run, r22, took 6 hours 38 minutes of wall time at 8 threads beside
other work, in the pieces that its run record lists: 5 hours 17 minutes to
the first views, then 81 minutes for the lockup stage, the fill, the GDS and
the views again. Its sign-off command took 93 minutes and the own scripts
about 15. Release 1.3's run, r23, took 3 hours 18 minutes from an empty build
folder to its views with nothing else running after its first 25 minutes (8
threads to the func ECO stage, 14 after it), the sign-off command about 57
minutes and the own scripts 10. `.ci/run` took 7 minutes 49 seconds on 7 of
the 15 cores beside r23's global placement, from a clean clone of commit
40f770a with an empty HOME, and every step of `make test` passed.

RTL freeze: the RTL is that of commit 485f110 with two changes, the hresetn
gate on ahb_hreadyout and ahb_hresp (review item C6, commit 267f045) and the
band scheduler fix of interface review items I1 and I2 (commit 1502c95),
since release 1.1 the fixes of review items I20 and I23 to I25 (merged in
commit 068d613), the mesh table of review item I35 (merged in commit
d49ef38), the first tap job of review item I36 (merged in commit 6abddb6) and
the first beat of review item I38 (merged in commit 33f39b6), with the die at 312.336 x 195.210 um and the core at
308.232 x 190.890 um (see the specification's RTL freeze section).

## Notes

- The pose table writes an extrapolated coefficient through an explicit loop
  over its six slots. The indexed part-select that it replaced was read
  correctly by synthesis, but after the mutants check's own front end had
  rewritten it, Verilator simulated it wrongly and the fallback run failed with
  no mutant on. The loop is equivalent and both readings now agree.
- Two mutants survive (8 and 108 of the sign-off draw on main's RTL with the
  first beat of I38; 8 and 107 on release 1.2's). Each was traced through the RTL and changes no port in any
  run; the review document gives the argument for each. No formal proof has
  been run for either.
- The interface review found two faults of the RTL (review items I1 and I2):
  a band picked after its cutoff warped part of the first row of an odd mesh
  row with the previous band's mesh nodes, and a FRAME_PERIOD write while the
  band generator ran could leave later deadlines one cycle off. Both are fixed
  in the band scheduler (commit 1502c95). Runs test=late and test=frame failed
  on the earlier RTL and pass now. A new frame period takes effect from band 1
  of the next frame.
- Directed simulations of the RTL of release 1.1 found four faults, which are
  fixed on main (review items I20, I23, I24 and I25): a FRAME_BASE write in
  the cycle before a frame boundary made the following frame start from
  FRAME_BASE again; with LANES = 2 the two lanes' taps could need words of one
  ring macro that were never read; a luma range with an odd first row and
  Lhi = Llo + 7 never got all its rows; and a band picked fewer than about 21
  cycles before its cutoff showed its first pixel up to 45 cycles after the
  pose. Runs test=entries, test=rows, test=late and test=lanes fail on the RTL
  of release 1.1 and pass now. Review items I21 (write data taken from the bus
  after a bus reset has fallen) and I22 (reset lengths derived) are stated in
  the interface and the integration notes.
- The mesh table (review item I35) replaces the mesh extent scan that ran
  ahead of each band's pick. A band whose entry was written or rewritten
  shortly before its pick, or a band 0 picked shortly after a MESH_COMMIT,
  showed its first pixel up to 44 - k cycles after the pose, and now shows 21
  (24 - k for k < 3) like every other band. A commit now takes effect at the
  first band 0 picked 18 or more cycles after the core executes it, and no
  band 0 is picked before the first commit after reset can take effect
  (review item M1). Run test=late fails on the RTL before the change, and
  run test=reset_core on the RTL without the band 0 hold.
- A band whose first beat reads more than one word of a ring macro for a
  pixel showed its first pixel a cycle late, 25 cycles for a band picked at
  its cutoff (review items I36 and I38). The first beat can need four words of
  one single-port macro, two for each of its pixels. A job now reads its first
  word of a macro whose window is still empty from the head of the coordinate
  queue, band_bind and band_start come without a register so that the first
  job leaves the queue a cycle earlier, and the first beat's last job is held
  in the read stage to a fixed cycle (the second job with LANES = 1, the first
  job for three cycles with LANES = 2). Both builds give 21 cycles (24 - k for
  k < 3) for every warp and mesh. Runs test=late and test=lanes fail on the
  RTL before I36, and run test=first_beat (`make test-first-beat`, both
  builds) on the RTL before I38.
- The flow's own shift-mode timing sets scan_en free, because OpenSTA passes
  no clock edge through an ICG whose test enable is held at 1. Sign-off times
  those registers itself.

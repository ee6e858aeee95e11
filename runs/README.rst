Runs
====

Every run of the flow that decided something has a record in this folder. The
ECO stage on r11 is recorded in r11_eco.rst, r12 in r12_flow.rst,
r12_clock_tree.rst and r12_eco.rst, the first whole make signoff, r13, in
r13_flow.rst, r14 in r14_flow.rst with an excerpt of its sign-off output in
r14_signoff.txt, and r15, the run of release 1.0, in r15_flow.rst with an
excerpt of its sign-off output in r15_signoff.txt and its grid track share
in track_share.txt, and its clock paths in r15_clock_paths.txt. The attempts
at the tree below the taps and r16, the
first routed run of that tree, are in r16_clock_tree.rst and r16_flow.rst,
with r16's sign-off output in r16_signoff.txt. r17, the same tree with the
fixes of r16's misses, is in r17_flow.rst and r17_signoff.txt, and its
repeat from an empty folder, r18, in r18_flow.rst and r18_signoff.txt.
r19, the run of release 1.1, is in r19_release.rst and r19_signoff.txt, and
r20, the first layout of the RTL fixes after release 1.1, in r20_flow.rst, and
r21, their layout in the frozen outline, in r21_flow.rst and r21_signoff.txt,
and r22, all of main with the smaller clock leaves and the lockup stage, the
run of release 1.2, in r22_flow.rst, with its first sign-off in
r22_signoff_first.txt and its passing sign-off in r22_signoff.txt, and r23,
the layout of the first beat of I38 and the run of release 1.3, in
r23_flow.rst and r23_signoff.txt. The table
gives the stage reached and the figures at the slow corner (SS, 0.63 V,
100 C) with the func SDC and 5% derates. Runs r01 to r05 have ideal clocks, r06
on propagated clocks. Hold is the worse of SS and FF from r08 on. Figures up to
global routing rest on estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Std cell area (um2)
   * - r01 synthesis at two lanes
     - c8668ae
     - synthesis
     -
     -
     -
     -
     -
     - 16,750
   * - r02 synthesis at one lane
     - 485f110
     - synthesis
     -
     -
     -
     -
     -
     - 14,000 (with scan flop area)
   * - r03 placement without setup repair
     - 485f110
     - detailed placement
     - -66.2
     - -3,038.9
     - -7.6
     -
     -
     - 30,110 with macros (51%)
   * - r04 placement with setup repair
     - 485f110
     - detailed placement
     - -0.1
     - -0.1
     - -7.6
     -
     -
     - 30,111 with macros (51%)
   * - r05 placement rebuilt
     - e75acf4 flow (RTL of 485f110)
     - detailed placement
     - +0.1
     - 0.0
     - -7.6
     -
     -
     - 107,859 cells
   * - r06, r07 clock tree trials
     - as r05
     - clock tree
     - see record
     -
     -
     -
     -
     -
   * - r08 clock tree
     - as r05
     - clock tree and repair
     - -0.7
     - -1.7
     - -12.8 (FF)
     -
     -
     - 122,204 cells, 54%
   * - r09 global route
     - as r05
     - global route and repair
     - -2.4
     - -12.2
     - +4.6 (FF)
     - 0
     -
     - 123,114 cells
   * - r10 detailed route, GDS, sign-off
     - as r05
     - GDS and sign-off in groups
     - +19.9
     - 0.0
     - -285.7 (shift, SS); -21.9 (func, SS)
     - 0
     - 24 router markers, 13 deck markers
     - 123,118 cells, 53.8%
   * - r11 rebuilt: grid, input buffers, trunk, hclk balance, shift hold
     - 66edde1 (RTL 485f110 with 267f045)
     - detailed route, fill, GDS, sign-off in groups (no ECO)
     - +28.1
     - 0.0
     - -24.2 (shift, FF); -16.1 (func, FF)
     - 0
     - 0 router markers, 0 deck markers judged
     - 121,159 cells, 53.5%
   * - r12 I1/I2 fix, hand-built clock top, chains in leaf order
     - 02eafad
     - detailed route (no ECO)
     - +18.2 (flow extraction)
     - 0.0
     - -15.1 (func, SS), 43 endpoints
     - 0
     - 0 router markers
     - 108,755 cells at placement
   * - r12b tree stage of 71e4307 on the r12 placement
     - 71e4307
     - tree and its repair
     - -4.2 (placement parasitics)
     - -50.8
     - 1,349 hold cells after the repair
     -
     -
     -
   * - r12 ECO stage on r12's routed database
     - 7f4dbb9 (stage scripts)
     - ECO stage, crashed after routing
     - +18.2 before (flow extraction)
     -
     - shift -32.8 to +5.0 (FF, estimated)
     -
     - 0 router markers
     -
   * - r13 make signoff from an empty build folder
     - a42e067 (started on 7f4dbb9)
     - GDS and views; sign-off cut off by a machine shutdown
     - met (sign-off)
     - 0.0
     - -6.0 (shift, FF), 4 endpoints; -0.1 (func, FF), 1
     - 0
     - 0 router markers, drc passed
     - 108,755 cells after placement
   * - r14 make signoff from an empty build folder, resumed after the ECO
       shift session stopped
     - 8161ad7 (started on 4b288de)
     - GDS, views, sign-off (SIGNOFF OPEN), own scripts
     - +19.2
     - 0.0
     - -2.8 (shift, FF), 1 endpoint; func +0.4 (FF)
     - 0
     - 0 router markers, 0 deck markers in judged rules
     - 15,476.6 (117,085 cells, 53.1%)
   * - r15 make signoff from an empty build folder, one process, with the
       hold stage on the routed result
     - 3dd6595 (started on 4e74278)
     - GDS, views, sign-off (SIGNOFF PASS), own scripts
     - +23.7
     - 0.0
     - +10.2 (shift, FF); func +12.0 (FF)
     - 0
     - 0 router markers, 0 deck markers in judged rules
     - 15,477.3 (117,095 cells, 53.1%)
   * - r16 make signoff from an empty build folder, with the tree below the
       taps kept in each tap cell
     - bc231ed (flow of e2df3fb, started on 1c05b00)
     - GDS, views, sign-off (SIGNOFF FAIL: netlist names, clock slew), own
       scripts
     - +21.7
     - 0.0
     - +12.2 (FF, func and shift)
     - 0
     - 0 router markers, 0 deck markers in judged rules
     - 15,186.2 (115,493 cells, 52.6%)
   * - r17 make views from an empty build folder with the _gclk nets and
       BUFx16f leaves; sign-off and own scripts on its build folder
     - de58eee (flow of e1c6865, started on cba5b39)
     - GDS, views, sign-off (SIGNOFF FAIL on stale pending rows only), own
       scripts pass
     - +31.9
     - 0.0
     - +11.5 (FF, func and shift)
     - 0
     - 0 router markers, 0 deck markers in judged rules
     - 15,231 (115,524 cells, 52.7%)
   * - r18 make signoff from an empty build folder, one process, as the
       release run
     - 09b890b
     - GDS, views, sign-off (SIGNOFF FAIL on stale pending rows only), own
       scripts pass; byte-identical to r17
     - +31.9
     - 0.0
     - +11.5 (FF, func and shift)
     - 0
     - 0 router markers, 0 deck markers in judged rules
     - 15,231 (115,524 cells, 52.7%)
   * - r19 release 1.1: make signoff from an empty build folder, one process
     - 2cd65d6
     - GDS, views, sign-off (SIGNOFF PASS, 29 checks), own scripts pass;
       same figures as r17
     - +31.9
     - 0.0
     - +11.5 (FF, func and shift)
     - 0
     - 0 router markers, 0 deck markers in judged rules
     - 15,231 (115,524 cells, 52.7%)
   * - r20 RTL fixes of I20 and I23 to I25, hresetn budget, from an empty
       build folder
     - 865d51e
     - GDS and views; die sized again to 312.876 x 195.480 um, so not
       releasable; sign-off read up to drc and rtl (pass)
     - +16.9 (flow, after the ECO func session)
     - 0.0
     - not read
     - 0
     - 0 router markers, deck not read
     - 31,011 with the macros (flow report), 53%
   * - r21 RTL fixes of I20 and I23 to I25, hresetn budget, frozen outline,
       from an empty build folder
     - b2f0541, sign-off on c940322
     - GDS, views, sign-off (SIGNOFF FAIL on the clock pin slew at TT, 60.339
       ps on 3 pins), own scripts pass
     - +4.3
     - 0.0
     - +7.5 (FF, func and shift)
     - 0
     - 0 router markers, 0 deck markers in judged rules
     - 15,230
   * - r22 all of main (I35, I36), leaves of 24, frozen outline, from an
       empty build folder
     - 3c75fa2 (tree stage), views on a3e3484
     - GDS, views; sign-off on c2fb117 failed on the lockup latch's clock pin slew
     - +2.5 (hclk, hresetn arc; clk_core +24.0), flow extraction
     - 0.0
     - +11.9 (FF, func), flow extraction
     - 0
     - 0 router markers
     - 16,519
   * - r22 with the lockup stage (release 1.2)
     - aab0538 (lockup stage), sign-off on cf06601
     - SIGNOFF PASS (29 checks), own scripts pass
     - +2.5 (hclk, hresetn arc; clk_core +25.3), sign-off
     - 0.0
     - +8.9 (FF, shift), sign-off
     - 0
     - 0 router markers, 0 deck markers
     - 16,519
   * - r23 main with the first beat of I38, frozen outline, from an empty
       build folder (release 1.3)
     - ab47a49 (flow), sign-off on 31a11a6
     - SIGNOFF PASS (29 checks), own scripts pass
     - +5.9 (hclk, hresetn arc; clk_core +20.0), sign-off
     - 0.0
     - +10.5 (FF, func and shift), sign-off
     - 0
     - 0 router markers, 0 deck markers
     - 16,577

r03 and r04 ran on the RTL of commit 485f110 except for one equivalent rewrite
that landed in that commit after their synthesis: the pose table's bound-warp
write, which became an explicit loop over the six coefficient slots (see r02).

The layout picture (layout.png) and the clock tree picture (clock_tree.png)
are of the final database of r23, drawn by make pictures
(scripts/layout_data.tcl and scripts/layout_png.py). The r10 setup and
hold figures are sign-off's, with extracted parasitics.

r23: the RTL with the first beat of I38, to the views and sign-off
=================================================================

Run r23 lays out main's RTL with the fix of review item I38 in the frozen
outline. A band whose first beat read three or four words of one ring macro
showed its first pixel a cycle late, 25 cycles after the pose for a band picked
at its cutoff and 22 for one picked long before. Each ring macro serves one read
a cycle, a read takes three cycles to reach the window, and the first read could
only start in the cycle in which the first coordinates arrived, so the first
beat had three reads of each macro where it may need four. The band scheduler
now raises band_bind and band_start without a register, the lanes start the
first job in the cycle of the binding and the first job leaves the coordinate
queue a cycle earlier. The first beat's last job is held in the read stage to a
fixed cycle, which leaves the first disp_valid where it was for every other
band (21 cycles, 24 - k for a pick k < 3 cycles before the cutoff). Run
test=first_beat gives 25 and 22 on the earlier RTL, in 44 of its 49 bands with
LANES = 1 and 37 with LANES = 2, and exact figures on this one.

The run started from an empty build folder on the checkout of commit ab47a49,
whose RTL and flow files are those of main, so every content stamp matches
main's checkout. Synthesis to the func ECO stage ran at 8 threads; make was
then stopped as the hold stage began and started again at 14 threads, which
the stamps do not hash, for the hold stage, the lockup stage, the fill, the
GDS and the views. Nothing else ran beside it except the CI rehearsal on 7
other cores during global placement.

Stage times: synthesis to placement 15:18 to 15:43, the tree to 16:00, global
routing to 16:20 (0 overflow), detailed routing to 16:51 (0 violations), the
shift ECO to 16:57, the func ECO to 17:35, the hold stage 17:35 to 17:57, the
lockup stage to 18:21, the fill and the GDS to 18:27 and the views to 18:36.

Flow figures
------------

The flow's own figures (its extraction, func SDC) beside r22's.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (flow reports)
     - r22
     - r23
   * - synthesized standard cells, starting utilization
     - 113,433, 52.0%
     - 113,476 (band_scheduler 18,770, tap_fetch 24,125), 52.0%
   * - tree: leaves, gate copies, ungated buffers, tap buffers
     - 977, 627, 165, 81
     - 1,000, 652, 163, 79
   * - setup WNS at SS after the tree
     - -4.9 ps (TNS -76.3 ps)
     - -4.0 ps (TNS -42.0 ps)
   * - setup WNS at SS after global routing repair, overflow
     - -2.2 ps (TNS -20.0 ps), 0
     - -3.3 ps (TNS -26.7 ps), 0
   * - ECO func session before repair: setup clk_core SS, hold endpoints
     - +25.6 ps, 24
     - +14.7 ps, 15
   * - after the hold stage: setup clk_core and hclk at SS
     - +24.0 ps, +2.5 ps
     - +15.4 ps, +5.9 ps
   * - after the lockup stage: setup clk_core and hclk at SS
     - +25.3 ps, +2.5 ps
     - +20.0 ps, +5.9 ps
   * - after the lockup stage: hold clk_core and hclk at FF
     - +12.8 ps, +15.1 ps
     - +10.5 ps, +15.0 ps
   * - lockup latch clock wire and slew at SS, before and after the lockup stage
     - 110.1 um, 84.7 ps; 3.2 um, 11.1 ps
     - 13.9 um, 12.1 ps; 2.6 um, 10.8 ps
   * - design area with macros, utilization, after the hold stage
     - 55%
     - 32,350 um2, 55%
   * - router violations after the last route
     - 0
     - 0

The new paths without a register, from the pose table's bind_done and the
ingest residency flags through band_bind and band_start into the job sequencer,
the coordinate queue and the ring read issue, are not among the paths that the
stage reports list (the worst few of each group). The worst clk_core paths
after the tree and at global routing are the scheduler's range products, from
band_number and binding to base_low, which the change does not touch. In this run stitching placed the lockup latch next to
h_reset_sync.stage2, 13.9 um from its leaf, so the lockup stage moved it only a
little.

Sign-off of release 1.3
-----------------------

The views were committed (31a11a6), and `make signoff THREADS=14` on that
checkout took every stage as built and ran the sign-off command from 18:40 to
about 19:37 (excerpt in r23_signoff.txt). It gave SIGNOFF PASS with 29 checks
passed. The own scripts then passed on the same database by 19:47: the
four-state reset simulation, the scan trace and shift simulation (8 chains of
1,987 or 1,988 flops, one lockup latch), the removed layers, the clock tree
check (330.2 ps of insertion, 56.9 ps of skew, with sign-off's SS parasitics),
SLVT 2.47% (3,046 of 123,112 cells) at 55.0% utilization, the track share
(M6 19.2%, M7 29.0%) and the spoiled-input tests of the layout and scan
checks.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (sign-off)
     - r22 (release 1.2)
     - r23 (release 1.3)
   * - setup at SS: worst, clk_core registers
     - +2.5 ps (hresetn to ahb_hresp), +25.3 ps
     - +5.9 ps (hresetn to ahb_hresp), +20.0 ps (gen_band to released)
   * - setup at TT, FF (func)
     - +32.2, +48.6 ps
     - +33.6, +48.9 ps
   * - hold func at SS, TT, FF
     - +23.6, +20.5, +12.8 ps
     - +25.6, +22.5, +10.5 ps
   * - hold shift at SS, TT, FF
     - +16.1, +18.8, +8.9 ps
     - +22.4, +22.5, +10.5 ps
   * - worst clock pin slew at TT
     - 42.5 ps
     - 37.6 ps (luma_ring_5.read_pending)
   * - port register window at SS: clk_core, hclk
     - not extracted
     - 26.3 ps, 1.8 ps
   * - mean clock arrival at SS: clk_core, hclk
     - 273.1, 299.1 ps
     - 275.5, 298.8 ps
   * - clk_core insertion, skew (own script)
     - 322.4, 49.0 ps
     - 330.2, 56.9 ps
   * - static IR drop VDD, VSS; power at TT
     - 2.08%, 1.98%; 107.4 mW
     - 2.15%, 1.98%; 107.5 mW
   * - mutants caught, survivors
     - 96.7%, 95.0%; 8 and 107
     - 96.7%, 95.0%; 8 and 108
   * - coverage, lines and branches
     - 98.9%, 99.1%
     - 98.9%, 99.1%
   * - standard cell area, wire length
     - 16,518.5 um2, 740,748 um
     - 16,576.6 um2, 730,935 um

The hold minimum at FF is the address of chroma macro 1 from
u_tap_fetch.bank[9].address[7], 10.5 ps against the 8 ps uncertainty, in
both modes. The sign-off bench check printed no note on its run time this
time (r22's said 44 s against the advised 40 s).

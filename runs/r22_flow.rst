r22: the RTL of main with leaves of 24 registers, to the views
=============================================================

Run r22 lays out the RTL of main in the frozen outline: the fixes of review
items I20 and I23 to I25, the hresetn budget, the mesh table of I35 and the
first tap job of I36, with clock leaves of at most 24 registers for the clock
pin slew that failed r21. It is the candidate for release 1.2. It ran from an
empty build folder at 8 threads: synthesis to placement from commit 09a28d1's
checkout, the tree stage with the leaf change (content equal to commit
3c75fa2), and `make views` from the checkout of main from the tree's scan
order on. The flow stages are stamped by content, and every stamp of the
earlier stages matched, so main's make took the checkpoints as they were. The
run started at 03:29 on 3 cores beside other work and moved to 7 and then 15
cores as they came free.

Stage times: synthesis to placement 03:29 to 04:07, the tree 04:20 to 04:43,
global routing to 05:07 (0 overflow), detailed routing to 06:03, the ECO shift
session to 06:11, the ECO func session to 07:19, the hold stage to 08:28 (0 router markers after
its last route), then the fill, the GDS and the views (to 08:46).

Leaf change
-----------

r21's clock pin slew miss (60.339 ps at TT on 3 pins) came from the routing of
compact leaves, not from their placement or cells. In r21's final database
with sign-off's TT parasitics, the leaf of u_tap_fetch.window[9].odd_word
(BUFx16f, 32 registers, 25.4 um half-perimeter) was routed as one chain of
66.8 um of M2 and M3 around its registers, 35 um of it before a register
12.8 um from the buffer, with 1.73 kohm in front of the last eight registers.
A BUFx24 in its place gained 0.8 to 1.6 ps on the same parasitics. The tree
stage's own estimate put that leaf at 22.4 ps, so no estimate before routing
can guard this limit. Over r21's 687 leaves the worst leaf of 24 or fewer
registers read 38.9 ps and of 28 or fewer 41.5 ps, against 60.3 ps at 32.

The tree stage, global routing, detailed routing and the three ECO sessions
were run again on r21's placement with CLOCK_LEAF_SIZE of 24 (flow
extraction, the same method that reproduces sign-off's 60.339 ps on r21's
database). Sign-off was not run on that layout.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (r21's placement)
     - leaves of 32
     - leaves of 24
   * - leaves, gate copies, ungated buffers, tap buffers
     - 687, 416, 129, 57
     - 834, 529, 163, 70
   * - tree cells
     - 1,481
     - 1,788
   * - worst clock pin slew at TT after the hold stage
     - 60.339 ps, 3 pins over 60
     - 40.0 ps, none over 45
   * - clk_core insertion, skew at SS (own clock tree check, flow extraction)
     - 315.4, 45.4 ps
     - 310.4, 39.4 ps
   * - setup at SS, hold at FF after the hold stage
     - +11.6, +7.5 ps
     - +10.4, +10.3 ps

Flow figures
------------

The flow's own figures (its extraction, func SDC) beside r21's. The tree
stage built 977 leaves, 627 gate copies, 165 ungated buffers and 81 tap
buffers, against r21's 687, 416, 129 and 57, with the mesh table's 1,802
more registers among them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (flow reports)
     - r21
     - r22
   * - synthesized cells, starting utilization
     - 107,019, 50.1% (b2f0541)
     - 113,433, 52.0%
   * - setup WNS at SS after the tree
     - -4.7 ps (TNS -74.8 ps)
     - -4.9 ps (TNS -76.3 ps)
   * - setup WNS at SS after global routing repair, overflow
     - -18.4 ps (TNS -62.8 ps), 0
     - -2.2 ps (TNS -20.0 ps), 0
   * - ECO func session before repair: setup clk_core SS, hold endpoints
     - no setup violation, 89
     - +25.6 ps, 24 (13 after the shift session's cells)
   * - after the hold stage: setup clk_core and hclk at SS
     - not recorded
     - +24.0 ps, +2.5 ps
   * - after the hold stage: hold clk_core at SS and FF
     - not recorded
     - +22.7 ps, +11.9 ps
   * - cell area after the hold stage (without macros and taps), utilization
     - 15,230 um2, 53%
     - 16,519 um2, 55%
   * - router violations after the hold stage
     - 0
     - 0

The hclk figure at SS is the hresetn arc to ahb_hresp, which the 1.6 ns bus
budget leaves 0.1 ns from pin to pin (sign-off gave +4.3 ps on it in r21).

Own scripts run on r22
----------------------

Five own scripts ran on r22's final database and GDS after the views, outside
make signoff: the removed-layer check (pass, no shape on V7, M8, V8, M9 or V9),
the grid track share (M6 19.2%, M7 29.0%, pass), the SLVT share and
utilization (2.30%, 2,819 of 122,572 cells, pass; 54.9% final against the
50% start target, with the core and die as in the floorplan) and the scan
chain trace (8 chains of 1,988 or 1,989 flops, one lockup), and the scan shift
simulation (all eight chains shift through at their traced length, pass).

First sign-off
--------------

`make signoff THREADS=8` in the same build folder on commit c2fb117 took
every stage as built and ran the sign-off command from 09:20 to 10:49
(excerpt in r22_signoff_first.txt). It gave SIGNOFF FAIL with 28 checks
passed and one failed, clocks:

::

    FAIL  clocks       14 of 16 items passed, 4634 s
            fail slew/func/TT: 81.761 ps (at most 60), scan_lockup_0/CLK; 1 of 15909 pins over
            fail slew/shift/TT: 81.761 ps (at most 60), scan_lockup_0/CLK; 1 of 15909 pins over

The leaves of 24 registers held every register's clock pin under the limit.
The one pin over is the scan lockup latch of chain 0, a DLLx1 on hclk. Its
clock net is the hclk leaf clknet_1_0__leaf_hclk_regs, whose buffer and its
seven other sinks stand at the AHB port (74, 7 um), while the latch stood at
(29.5, 72.4 um), 110 um away. Stitching places a latch beside the first flop
of the new clock, here u_mesh_store.extent_table[6].min_value[6], but the latch
is clocked with the flop before it. The mesh table of I35 added the register
that now follows the hclk flops on chain 0, and in run r21 the next flop stood
near the port. Sign-off's worst slack was +2.5 ps for setup (hresetn to
ahb_hresp, hclk, SS) and +7.8 ps for hold (hresetn to h_reset_sync.stage1,
shift, FF).

The four-state reset simulation (pass) and the scan trace and scan shift
simulation (8 chains of 1,988 or 1,989 flops, pass) ran after it. The make
then began the new lockup stage for its remaining scripts, beside the same
stage started by hand, and was stopped.

Lockup stage
------------

A stage after the hold stage (flow/eco_lockup.tcl, 5_5_eco_lockup.odb) moves
each lockup latch onto the flop that drives its D, after checking that both
are on one clock net, legalizes only the latches, and routes every net again
as the hold stage does. On r22 it ran from 10:56 to 12:03 at 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (flow extraction)
     - hold stage
     - lockup stage
   * - scan_lockup_0 clock wire from its leaf buffer (Manhattan)
     - 110.1 um
     - 3.2 um
   * - scan_lockup_0/CLK slew at SS
     - 84.7 ps
     - 11.1 ps
   * - setup at SS: clk_core, hclk (func)
     - +24.0, +2.5 ps
     - +25.3, +2.5 ps
   * - hold at FF: clk_core, hclk (func); shift
     - +11.9 ps; not recorded
     - +12.8, +15.1 ps; +12.8, +10.1 ps
   * - nets rerouted globally, router markers after the full route
     - -
     - 3, 0

The fill, the GDS and the views were then written from the stage's database.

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

What was not run
----------------

The sign-off command has not run on r22, nor the four-state reset simulation,
the clock tree check (which reads sign-off's SS parasitics) or the
spoiled-input tests of the layout checks. Its views and pin table are
committed (a3e3484) so that `make signoff THREADS=8` in the same build folder
takes every stage as built. Until it passes, release 1.1 stays the hand-off
of record and signoff/pending keeps the slew and rebuilt rows.

Runs
====

Every run of the flow that decided something has a record in this folder. The
table gives the stage reached and the figures at the slow corner (SS, 0.63 V,
100 C) with the func SDC, 5% derates and ideal clocks, since no clock tree has
been built yet. Overflow and DRC counts need global and detailed routing, which
no run has reached, so those columns are empty.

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

r03 and r04 ran on the RTL of commit 485f110 except for one equivalent rewrite
that landed in that commit after their synthesis: the pose table's bound-warp
write, which became an explicit loop over the six coefficient slots (see r02).

The layout picture (layout.png) is the placed database of r04, drawn by
scripts/layout_png.py from its DEF with the seven-metal LEFs.

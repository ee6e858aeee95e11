r12: rebuild with the band scheduler fix, the hand-built clock top and chains in leaf order
==========================================================================================

Run r12 rebuilt the block from synthesis on commit 02eafad, in a clean
checkout with an empty build folder, at 12 threads. It carries three changes
against r11: the band scheduler fix for interface review items I1 and I2, the
hand-built top level of the clock tree (trunk, four branch buffers, 16 taps,
clock gates on the taps), and the scan chains stitched again after the tree in
the order of the clock leaves, with the timing repair of the tree stage moved
after that stitch (stages scan_order and cts_repair). The macro M5 straps are
0.408 um wide (review K1) and ahb_hreadyout and ahb_hresp get output buffers
in placement. Each stage was judged before the next was let run.

Synthesis and placement
-----------------------

Synthesis gave 106,734 cells (r11: 106,542), the 32 flops of the period
register among them, and 14,131 flops in 8 chains of 1,766 or 1,767. The
floorplan is unchanged (die 312.336 x 195.210 um, 50.1% starting
utilization). The floorplan and scan check passed on the stitched database::

    die 312.34 x 195.21 um, aspect 1.600
    starting utilization 50.3%
    scan chains 1767 1767 1767 1766 1766 1766 1766 1766 of 14131 flops
    floorplan check passed

Placement ended at +0.9 ps setup and +11.4 ps hold with ideal clocks (r11:
-0.7 ps and +11.3 ps), with 108,755 cells and 213 of them SLVT.

Clock tree
----------

The tree stage printed::

    trunk: 2 buffers over 246.0 um, root at (156.2, 97.6) um
    top level: 4 branch buffers, 16 taps at a pitch of 38.5 x 13.4 um, 0 to 27 loads a tap
    sram target 268.0 ps, register arrivals 205.1 to 372.8 ps
    branch balance pass 3: latest 380.0 ps, 17 branches padded
    registers 274.4 to 380.0 ps, mean 330.8 ps; 295 port registers 321.6 to 352.2 ps, mean 331.0 ps, 0 over 55.6 ps from the mean
    460 pad buffers
    hclk chain: 11 BUFx4f_ASAP7_75t_L of 17.1 ps for 180.3 ps between the means

(the printed tap pitch is half the real one, 77.0 x 26.8 um). The own clock
check on 5_0_tree.odb at SS with placement parasitics gave::

    macro clock pins    min 237.2 ps (chroma_ring_2.macro/clk), max 338.0 ps (ovl_ring_3.macro/clk)
    insertion delay     380.8 ps, limit 350 ps  FAIL
    skew                143.6 ps, limit 80 ps  FAIL
    breakdown of latest  trunk 181.7, upper levels 61.9, balancer 0.0, gate 33.3, leaf 40.4, wire 63.5 ps, 8 cells

Against r11 at the same stage (420.3 ps, 99.1 ps, 13 cells on the latest
path) the hand-built top removed five stages and 40 ps of insertion, but the
ruled nets of the trunk and top level now carry 182 ps, and the SRAM clock
pins arrive up to 143 ps before the latest register, so skew is worse. The
port registers stay within 21 ps of the mean. The review of the hand-built
top level (review items K8 to K12) had predicted all three, and also that the
extraction will add about 20 ps on the ruled nets (K8). The tree misses both
limits, so the clock_tree row stays in signoff/pending.

Hold cells and chains
---------------------

The chains in leaf order are longer (53,287 um of chain wire against 44,300
um in placement order) and have two links to a leaf more than 15 ps later at
SS, against 433. Hold cells after the tree, the repair and the shift-mode
repair, by the class of their path (make hold-report):

.. list-table::
   :header-rows: 1

   * - Class
     - r11 (5_cts_shift)
     - r12 (5_cts_shift)
   * - chains
     - 7,617
     - 782
   * - ports
     - 677
     - 633
   * - SRAM inputs
     - 105
     - 41
   * - crossings
     - 3
     - 2
   * - functional
     - 1,057
     - 825
   * - total
     - 9,459
     - 2,283

Setup after the repair of the tree stage was -5.3 ps (TNS -70.6 ps) with
placement parasitics, the OCV case of review K12, and the shift-mode repair
left no hold endpoint below zero (+10.9 ps at SS, +5.0 ps at FF for
clk_core).

The shift simulation through all eight chains in leaf order passed on an
r11-sized build of the same stages (old RTL, same scripts); on r12 itself it
has not been run yet.

Global routing
--------------

Global routing (M2 to M7, non-leaf clock nets on M6 and M7) left no overflow,
with M2 at 32.6% and M3 at 27.8% of their resources. Its repair took setup from
-73.1 ps (TNS -7,343.9 ps) to -3.4 ps (TNS -28.1 ps) with estimated parasitics
(r11: -60.0 ps to -2.4 ps), by 320 buffers and 1,723 resized cells, 1,578 of
them Vt swaps, and added 230 hold buffers. The worst path is the register
crossing from u_ahb_slave.reg_addr into u_register_file, under its 1.111 ns
max delay. Hold ended at +5.0 ps for clk_core at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - r11 setup WNS / TNS (ps)
     - r12 setup WNS / TNS (ps)
   * - placement, ideal clocks
     - -0.7 / -1.8
     - +0.9 / 0.0
   * - tree and repair, placement parasitics
     - -0.1
     - -5.3 / -70.6
   * - global route, after repair
     - -2.4 / -13.7
     - -3.4 / -28.1

Detailed routing
----------------

Detailed routing ran 64 iterations at most and reached no marker, in 42
minutes 51 at 12 threads (peak 18.3 GB); antenna check found nothing::

    [INFO DRT-0199]   Number of violations = 32914.
    [INFO DRT-0199]   Number of violations = 5317.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:05:06, elapsed time = 00:42:51, memory = 16421.36 (MB), peak = 18257.04 (MB)

The routed database was extracted with the flow's own OpenRCX step and timed
with the func SDC at SS and FF (a scratch session, not a stage of the flow):

.. list-table::
   :header-rows: 1

   * - Figure (func, routed, flow extraction)
     - SS
     - FF
   * - setup WNS, TNS
     - +18.2 ps, 0
     - +307.1 ps, 0
   * - hold WNS
     - -15.1 ps
     - -11.6 ps
   * - hold endpoints below zero
     - 43 over both corners
     -

The hold misses are what the ECO stage is for. The own clock check on the
same extraction gave::

    macro clock pins    min 278.3 ps (chroma_ring_2.macro/clk), max 380.5 ps (ovl_ring_3.macro/clk)
    insertion delay     416.1 ps, limit 350 ps  FAIL
    skew                137.8 ps, limit 80 ps  FAIL
    breakdown of latest  trunk 233.1, upper levels 59.1, balancer 0.0, gate 31.4, leaf 38.0, wire 54.4 ps, 8 cells

Extraction put 35 ps on the latest sink over the placement estimate (380.8
ps), 51 ps of it on the trunk and the ruled top level, which is review item
K8: the extraction rules hold one width a layer, so the 0.16 um rule is
extracted at the resistance of the minimum width. The tree stage of commit
71e4307 estimates 355.8 ps on this placement, so by the same gap it would
reach about 390 ps once routed. The ruled part of the tree has to be planned
on the minimum width's resistance before the next rebuild.

Not run on r12
--------------

The ECO stage, finishing, the GDS, the own layout checks other than the clock
check above, the scan shift simulation on r12 and every sign-off check except
the early check of the stitched placement (which passed: sdc 23 of 23 items,
60,286 timed endpoints). Shift-mode timing of the routed database was not
run.

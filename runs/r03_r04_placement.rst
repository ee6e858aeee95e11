r03 and r04: floorplan, power grid, scan and placement
======================================================

Both runs took the r02 netlist through ``make place`` with 6 (r03) and 8 (r04)
threads: floorplan, scan swap, power grid, timing-driven global placement, scan
stitching, electrical repair and detailed placement. Timing is at SS with the func
SDC, 5% derates (10% on the SRAMs), 33 ps setup uncertainty and ideal clocks.

Floorplan (build/flow/reports/2_floorplan.rpt)::

    die                312.336 x 195.210 um (aspect 1.600)
    core               308.232 x 190.890 um, 58838.4 um2
    standard cells     106669, 13999.5 um2 with 14099 flops at scan flop area
    macros             22, 15449.3 um2
    utilization        50.1% (cells and macros), 50.6% with taps

The power grid takes 15.9% of the M6 tracks and 24.3% of the M7 tracks
(flow/track_share.tcl, against the specification's 20% and 30%). Scan stitching
gave eight chains of 1,762 or 1,763 flops. The floorplan check
(scripts/check_floorplan.tcl) passed on the stitched database.

r03 had no setup repair after placement. Its worst paths are all in the warp
lane's first coordinate stage, from the mesh node registers and the row
coordinate through the vertical mesh interpolation into the horizontal terms::

    Startpoint: u_mesh_store.mesh_n10[20]$_DFF_P_
    Endpoint: lanes[0].u_warp_lane.dy_right_2[20]$_DFF_P_
                                -66.2   slack (VIOLATED)

The path is 40 cells of plain LVT logic with no SLVT cell in the design. r04 adds
repair_timing after detailed placement (flow/place.tcl), which may size and
buffer the path and swap it to SLVT within the 25% share.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - WNS (ps)
     - -66.2
     - -0.1
   * - TNS (ps)
     - -3,038.9
     - -0.1
   * - hold WNS, ideal clocks (ps)
     - -7.6
     - -7.6
   * - SLVT share
     - 0%
     - 0.3% (312 of 108,184)
   * - design area with macros (um2)
     - 30,110 (51%)
     - 30,111 (51%)

In r04 repair_timing found 105 failing endpoints and mended them with 354
resizes (332 of them Vt swaps to SLVT), 12 buffers and 9 pin swaps; the worst
path left is the same warp lane stage at -0.1 ps::

    Endpoint: lanes[0].u_warp_lane.dy_left_2[22]$_DFF_P_
                                  -0.1   slack (VIOLATED)

So placed timing is within the 5% aim of the period (about -55 ps) with almost
no SLVT, and the path keeps only its ideal-clock margin until the clock tree is
built. The layout picture (runs/layout.png) is the r04 database.

The hold misses are the input ports (cam_data, ovl_data) into their input
registers with no clock tree yet; hold repair belongs after the tree. Global
placement took about 32 minutes, most of it in the repair inside timing-driven
placement.

r21: the RTL fixes after release 1.1 in the frozen outline
==========================================================

Run r21 laid out the RTL fixes of review items I20 and I23 to I25 and the
hresetn port budget in the frozen outline (die 312.336 x 195.210 um), as the
candidate for release 1.2. It ran `make views THREADS=8` from an empty
build folder on commit b2f0541, started at 20:18 on cores 0 to 11, with the
mesh table work on the other cores. Its LEF, Liberty and pin table were then
committed as c940322, which differs from b2f0541 only in views/ and
doc/pin_table.rst, neither of which the flow reads. The checkout was moved to
c940322 and `make signoff THREADS=8` ran at 23:49 in the same build folder. Its
flow stages were up to date by content, so it wrote the views again and ran
the sign-off command and the own scripts. A single `make signoff` from an empty
build folder on c940322 has not been run.

Stage times: synthesis to placement 20:18 to 20:43, the tree to global routing
20:43 to 21:15 (0 overflow), detailed routing to 21:54 (0 violations), the ECO
shift session to 22:01, the ECO func session to 22:39, the hold stage to 23:28
(0 violations after its last route), the GDS to 23:35 and the views to 23:48.
In the second make the views took to 23:59, the sign-off command to 01:34 and
the own scripts to 01:52, when make ended with status 2 from the sign-off command's failure.

Flow figures
------------

The flow's own timing at SS (its extraction, func SDC) is given below next to
run r20's, which ran the same RTL in the die that its floorplan sized again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow reports)
     - r20
     - r21
   * - setup WNS at SS after the tree
     - not recorded
     - -4.7 ps (TNS -74.8 ps)
   * - setup WNS at SS after global routing repair
     - -25.9 ps (TNS -239.3 ps)
     - -18.4 ps (TNS -62.8 ps)
   * - setup at SS after detailed routing (ECO func session)
     - +16.9 ps
     - no violation found before repair
   * - hold endpoints before the ECO func session's repair, buffers added
     - not recorded
     - 89, 88
   * - router violations after the hold stage
     - 0
     - 0

Sign-off and own scripts
------------------------

The sign-off command (r21_signoff.txt) gave **SIGNOFF FAIL**: 28 checks
passed and clocks failed on one item in each mode, the clock pin slew at TT::

    FAIL  clocks       14 of 16 items passed, 4032 s
            fail slew/func/TT: 60.339 ps (at most 60), u_tap_fetch.window[9].odd_word[28]$_DFF_P_/CLK; 3 of 14107 pins over

Release 1.1 passed the same limit by 0.04 ps (59.96 ps at
u_mesh_store.mesh_n00[16]), so the leaves of up to 32 registers on a BUFx16f
leave no margin, and the placement of the new netlist moved the worst pin
over. The miss is in the pending list, and r21 is not released. The leaf
load has to be cut or the leaf driver raised in the tree stage, or mended by an
ECO on the routed database, before the next release run. Setup and hold
passed with less margin than release 1.1, and the worst setup endpoint is now
the hresetn arc to ahb_hresp, which the 1.6 ns bus budget leaves 0.1 ns.

.. list-table::
   :header-rows: 1
   :widths: 45 27 28

   * - Figure (sign-off)
     - r19 (release 1.1)
     - r21
   * - setup WNS func SS, TT, FF
     - +31.9, +230.7, +311.4 ps
     - +4.3 (hresetn to ahb_hresp; registers +11.6), +32.6, +48.2 ps
   * - hold WNS func SS, TT, FF
     - +29.1, +21.6, +11.5 ps
     - +32.0, +21.7, +7.5 ps
   * - hold WNS shift SS, TT, FF
     - +17.6, +21.6, +11.5 ps
     - +28.4, +21.7, +7.5 ps
   * - clk_core and hclk mean arrival at SS
     - 268.8, 296.0 ps
     - 270.0, 295.2 ps
   * - clock skew, port register window at SS
     - 45.2 ps (own check), 15.6 ps
     - 39.3 ps (sign-off), 12.0 ps
   * - clock pin slew at TT (limit 60 ps)
     - 59.96 ps
     - **60.339 ps**, 3 pins over
   * - static IR drop, VDD and VSS
     - 2.12%, 1.92% at 106.1 mW
     - 2.09%, 1.92% at 105.9 mW
   * - synthesized cells, flops, cell area
     - 106,734, 14,131, 15,231 um2
     - 107,019, 14,106, 15,230 um2
   * - wire, vias, router and deck markers
     - 671,627 um, 1,144,329, 0, 0
     - 672,307 um, 1,145,670, 0, 0
   * - mutants, coverage (lines, branches)
     - 93.3%, 95.0%; 98.9%, 99.1%
     - 93.3%, 95.0%; 98.8%, 98.9%

The own scripts all passed: the four-state reset simulation, the scan shift
simulation through all eight chains (1,763 or 1,764 flops), the removed-layer
check (no shape on V7, M8, V8, M9 or V9), the clock tree check (insertion 315.4
ps, skew 45.4 ps, against 313.4 and 45.2 ps in r19), the SLVT share (1.71%,
1,972 of 115,600 cells) and utilization (52.7% final), the grid track share on
the final database (M6 19.2%, M7 29.0%), and every spoiled-input test failed
as required. The figures that the sign-off command wrote to runs/signoff.csv
with --record were not committed, since the run is not signed off.

r12: hand-built top level of the clock tree
===========================================

Every attempt starts from the r11 placement (4_place.odb of the r11 build)
and runs flow/cts.tcl up to 5_0_tree.odb. Figures are from
scripts/clock_tree.tcl at SS with placement parasitics, clock wires on M5 and
the wide nets on their rule's layers. They are estimates on the r11
placement: the extracted figures come from the next rebuild. On the same
estimate the r11 tree gave 420.3 ps of insertion and 99.1 ps of skew,
against 435.9 ps and 107.5 ps extracted.

Cause
-----

In r11 a register saw the trunk, five or six levels of the builder's tree,
the clock gate where there was one, and up to 114 ps of delay buffers that
the builder's balancer added to ungated branches. The clock gates were sinks
of the register tree, so a gated register had about three stages more than
an ungated one, and the balancer made up the difference by delay rather than
by structure. Port registers were clocked wherever their branch happened to
end, so 62 of 295 lay more than 55.6 ps from the mean arrival.

Structure
---------

The trunk is unchanged: a BUFx24 at the pin and one at the root, at the
band's centre (156.2, 97.6 um), on the trunk_wide rule (0.16 um at 0.072 um
spacing on M6 and M7). From the root the script places four branch buffers
at the centres of the band's quarters, and each drives the four taps of its
quarter, so the root, the branch nets and the trunk are the seven nets on
trunk_wide and every tap sees two BUFx24 and the same length of wide wire
(103.8 um to the branch, 51.9 um to the tap). The tap grid is 4 by 4 over
the band (77.1 x 26.7 um cells), and the outer rows also serve the macro
rows. Each tap has two BUFx24 side by side, one for the sinks west of it and
one for those east, because a single buffer drove up to 94 fF with a 74 ps
edge.

Every clock gate hangs on its nearest tap. The 3,598 ungated registers of
each tap are split by x into groups of at most 100, and each group gets a
BUFx12f on the tap (53 in all), so gated and ungated registers see the same
number of stages below the root. CTS then builds only the nets below the
gates and these buffers (``-clk_nets``). The builder puts every gate back at
the centre of its registers, from where the gates put up to 26 ps of wire and
an 85 ps edge on the tap net, so after the tree each gate moves to at most
10 um from its tap together with the root buffer that the builder put beside
it, and that buffer drives the run to the registers.

With a list of nets the builder balances no branch against another. A
script pass therefore adds a BUFx4f pad after any gate or ungated buffer
whose registers all arrive more than 60 ps before the latest sink, as long as
the branch stays below the latest (four passes, 143 pads). The SRAM leaf
buffers are then placed, one to a tree net, on the net whose predicted
arrival, the leaf's own load on its driver included, comes nearest the tenth
percentile of the registers, and early macros get pads the same way (22).
Port registers are found from the ports (inputs other than clocks, scan_en
and the resets, and every output) and held to 40 ps of the mean. The hclk
chain still brings the hclk mean to the clk_core mean (9 BUFx4f of 17.2 ps).

The stage printed::

    top level: 4 branch buffers, 16 taps at a pitch of 38.5 x 13.4 um, 1 to 26 loads a tap
    53 buffers for 3598 ungated registers
    172 gates and ungated buffers moved toward their taps
    root output 101.0 ps, tap outputs 178.8 to 188.1 ps
    balance pass 0: latest 338.4 ps, 128 of 195 branches padded
    port registers pass 0: mean 298.7 ps, 0 padded, 0 moved up
    165 pad buffers
    hclk chain: 9 BUFx4f_ASAP7_75t_L of 17.2 ps for 146.3 ps between the means

and the clock tree check::

    sinks               14021 (22 macro clock pins), 3248 cells in the tree
    macro clock pins    min 289.1 ps (ovl_ring_7.macro/clk), max 309.4 ps (u_mesh_store.macro0.macro/clk)
    earliest sink       278.5 ps (u_band_scheduler.released[1]$_SDFF_PP0_/CLK)
    latest sink         338.3 ps (u_tap_fetch.s1_ovl[29]$_DFF_P_/CLK)
    insertion delay     338.3 ps, limit 350 ps  pass
    skew                59.9 ps, limit 80 ps  pass
    CLOCK TREE PASS

The stage took 12.4 minutes at 4 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Insertion (ps)
     - Skew (ps)
     - Register skew (ps)
     - Port registers (ps)
     - Port registers off the mean
   * - r11 tree
     - 420.3
     - 99.1
     - 99.1
     - 320.5 to 416.6, mean 384.3 (all registers 384.9)
     - 62 of 295
   * - 4A: taps drive the builder's trees, gates among the sinks
     - 415.4
     - 177.6
     - 177.6
     - not measured
     -
   * - 4B: gates and ungated buffers on the taps, one buffer a tap
     - 371.7
     - 135.3
     - 60.0
     - 312.6 to 355.5, mean 329.6 (all 325.5)
     - 0 of 295
   * - 4C: two buffers a tap, SRAM leaves after the balance
     - 359.3
     - not measured
     - 60.0
     - 299.7 to 344.3, mean 309.9 (all 313.8)
     - 0 of 295
   * - 4D: as 4C, clusters of 30 within 35 um
     - 351.3
     - not measured
     - 59.5
     - 296.3 to 340.0, mean 306.9 (all 307.4)
     - 0 of 295
   * - 4E: as 4D, gates within 10 um of their tap (kept)
     - 338.3
     - 59.9
     - 59.8
     - 280.1 to 323.6, mean 295.3 (all 299.3)
     - 0 of 295

Register skew leaves out the SRAM clock pins. The port register columns use
the late arrival of the same estimate, against the mean of all register
arrivals. For 4C and 4D the insertion and register figures are the stage's
own report on the same estimate, since the check was not run on them. In 4B the macros stayed at their leaf choice made before the
balance and arrived from 236.4 ps, which is what moved the SRAM leaves after
the balance. Clusters of 40 gave 351.4 ps but 75.9 ps of clock pin slew at TT
on 14 registers, over sign-off's 60 ps. With gates within 25 um of the tap
the latest sink was 344.0 ps, and within 2 um 336.9 ps. In 4E the worst clock
pin slew is 49.7 ps at TT.

Breakdown of 4E at SS:

.. list-table::
   :header-rows: 1

   * - Sink
     - Trunk
     - Top level
     - Builder's levels and pads
     - Gate
     - Leaf
     - Wire
   * - latest, u_tap_fetch.s1_ovl[29], 338.3 ps
     - 101.0
     - 80.7
     - 59.8
     - 28.4
     - 37.1
     - 31.3
   * - median register, 298.0 ps
     - 101.0
     - 85.0
     - 34.6
     - 32.7
     - 27.4
     - 17.2

The trunk runs to the root buffer's output and the top level to the tap
buffer's output, both on the wide nets. Wire is every other net's wire,
including the tap nets.

Limits and open points
----------------------

Both limits are met on the estimate, with 11.7 ps of insertion and 20 ps of
skew to spare, which is less than the 15.6 ps by which r11's extracted
insertion exceeded its estimate. Before the first gate a register has
already spent about 182 ps in four BUFx24 stages, and the latest branches are
the large gates (u_tap_fetch.s1_gate with 316 registers, then
u_register_file.config_clock_gate with 372), which keep three stages below
the gate. The next step, if the extracted tree misses, is to give those
gates two stages below them or a second tap buffer of their own.

Not run here: routing, extraction, timing repair, hold at FF and sign-off.
The estimate of the tap nets assumes M5, while global routing sends clock
nets that drive no register to M6 and M7.

On the r12 placement
--------------------

Run r12 itself was started on commit 02eafad, which held an intermediate
version of this stage (the builder run on the tap nets, SRAM leaves placed
before the padding): its tree gave 380.8 ps and 143.6 ps on the same
estimate. The stage of commit 71e4307 was then run on r12's own 4_place.odb
(run r12b, tree stage only)::

    registers 283.3 to 354.9 ps, mean 309.3 ps; 295 port registers 295.5 to 327.5 ps, mean 310.0 ps, 0 over 55.6 ps from the mean
    323 pad buffers
    hclk chain: 9 BUFx4f_ASAP7_75t_L of 17.1 ps for 158.7 ps between the means
    macro clock pins    min 298.9 ps (ovl_ring_1.macro/clk), max 316.9 ps (luma_ring_4.macro/clk)
    insertion delay     355.8 ps, limit 350 ps  FAIL
    skew                71.5 ps, limit 80 ps  pass
    breakdown of latest  trunk 179.9, upper levels 57.9, balancer 0.0, gate 27.5, leaf 40.7, wire 49.9 ps, 8 cells

On this placement insertion is 5.8 ps over the limit before any extraction,
and review item K8 expects about 20 ps more on the ruled nets once they are
extracted. The trunk and the top level (the four BUFx24 stages ahead of the
first gate) take 180 ps of the latest path, so the next step is on that part,
for example a root nearer the pin or one buffer stage less in the top level.

After the chains in leaf order and the repair of the tree stage on the same
database, setup was -4.2 ps (TNS -50.8 ps) with placement parasitics and
1,349 hold cells remained (ports 540, SRAM inputs 80, chains 105, functional
624). Run r12 had 2,283 after its tree repair and its shift-mode repair
together. The shift-mode stage was not run on this database.

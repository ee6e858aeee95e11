r14: make signoff from an empty build folder
=============================================

Run r14 is ``make signoff THREADS=8`` in a clean checkout whose build folder
was empty at the start. It was started at 23:43 on commit 4b288de (the chain
stitch that keeps synchronizer first stages off the ends of every clock run,
and the ECO hold margin of 15 ps). Every stage through detailed routing read
the same files as at commit 8161ad7; the ECO stage read flow/eco.tcl and
flow/eco_shift.tcl of 8161ad7, which were changed while the earlier stages
ran:

- 4d70bf3: the ECO stage times shift hold once more after it routes every
  net again, in a process of its own.
- 724cf60: the ECO stage splits nets of more than 24 loads whose far loads
  come within 10% of the slew limit, and runs detailed_placement before
  insert_buffer.
- 8161ad7: both ECO sessions allow congestion in the incremental global
  route.

The first ECO shift session stopped at 01:09 with GRT-0116: its hold repair
at the 15 ps margin added buffers on 2,652 endpoints (2,647 new cells), and
the incremental global route of their nets ended with one overflowing edge.
Make stopped there. After 8161ad7, ``make signoff THREADS=8`` was started
again at 01:28 in the same build folder, and redid only the stages whose
inputs had changed, from the ECO shift session on; the content-hash stamps
left synthesis through detailed routing as they were. So r14 is not one
process from an empty folder, and a clean run of one commit is still to come.

make was held (SIGSTOP) from 02:16, after the views had started and before
the sign-off command, while the sign-off timing groups (parasitics, slack,
electrical, clocks) ran on the final database with an output folder of their
own, so that the pending list names exactly what fails.

Flow
----

Figures are the flow's own, at SS unless a corner is named.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 23:44
     - 106,756 cells with the 22 macros, 14,131 flops
   * - floorplan, scan, power grid
     - 23:46
     - die 312.336 x 195.210 um, core 308.232 x 190.890 um, 50.1% at the start
   * - placement
     - 00:04
     - 108,755 cells, 213 SLVT (0.2%), the same as r13
   * - tree and chains in leaf order
     - 00:10
     - registers 283.3 to 354.9 ps (placement estimate), 295 port registers
       295.5 to 327.5 ps, 0 over 55.6 ps from the mean, 323 pad buffers;
       eight chains of 1,766 or 1,767 flops, one lockup latch
   * - repair after the tree
     - 00:15
     - setup -4.2 ps, TNS -50.8 ps
   * - global route
     - 00:32
     - no overflow, setup -68.2 ps before repair and -3.0 ps after (TNS
       -19.4 ps)
   * - detailed route
     - 01:03
     - 0 router markers, about 31 minutes at 8 threads
   * - ECO, shift (second start)
     - 01:33
     - hold at FF -66.1 ps (310 endpoints below zero, 2,652 within the
       15 ps margin) to +15.0 ps with the edited nets estimated; 5 delay
       cells by script; one overflowing global-route edge
   * - ECO, func and routing
     - 02:13
     - see below
   * - finish and GDS
     - 02:15
     -

ECO stage
---------

The func session split two nets by position (net9670, 71 loads, 391.1 ps at
the far loads at FF; net12914, 62 loads, 306.4 ps) with 8 BUFx6f, after which
repair_design found 1 slew miss (2 buffers in 1 net), setup repair found
nothing, and hold repair put 108 buffers on 105 endpoints. 39 routed nets
changed and 5,247 nets had no wires (the shift and func cells' nets); every
signal net was then routed again, in 27 minutes at 8 threads (peak 21.3 GB),
with 0 markers::

    nets changed by the repair: 39 with wires, 5247 without wires; every signal net routed again
    buffers that split nets by position: 8
    delay cells by script: 0
    router markers: 0

.. list-table::
   :header-rows: 1

   * - Flow extraction
     - Before the ECO stage
     - After
   * - func setup at SS
     - +17.2 ps
     - +19.2 ps
   * - func hold at SS, FF
     - -14.3 ps, -27.2 ps (26 endpoints below zero)
     - +22.2 ps, +0.4 ps
   * - shift hold at SS, FF (scan_en free)
     - -51.9 ps, -66.1 ps (310 endpoints)
     - +21.2 ps, -0.4 ps (1 endpoint: u_pose_table.coef_second[117]/SI,
       the head of chain 2)
   * - worst slew (limit 320 ps)
     - 391.1 ps (net9670)
     - no pin over the limit

Repair to 15 ps did not hold through the reroute: the hold buffers' nets are
estimated from placement while they are repaired, and the routed nets took
up to 15.4 ps from the chain head of chain 2 and 14.6 ps from an SI path in
u_tap_fetch.

Hold cells in the final database (make hold-report): 4,764, of which ports
1,008, SRAM inputs 84, chains 1,473, crossings 4 and functional 2,195
(r13: 2,330 at the 5 ps margin).

Sign-off
--------

The sign-off command (``signoff run signoff/slice_compositor.toml --record``)
ran from 02:49 to 03:51 and gave **SIGNOFF OPEN**: 28 checks passed, slack is
open under its pending row, and frozen, antenna, levels, faults and record
had nothing to judge. runs/r14_signoff.txt is an excerpt of its output and
runs/signoff.csv its record. The views under views/ were copied from this
run's build (make copy-views) before the command started, so its rebuilt
check shows that the commit holds r14's views; that a clean checkout of one
commit builds the same views is still to be shown by a run from an empty
folder.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - SS
     - TT
     - FF
   * - func setup slack
     - +19.2 ps
     - +225.7 ps
     - +308.6 ps
   * - func hold slack
     - +20.7 ps
     - +11.3 ps
     - +0.4 ps
   * - shift setup slack
     - +3,789.7 ps
     - +3,844.3 ps
     - +3,874.6 ps
   * - shift hold slack
     - +20.7 ps
     - +11.3 ps
     - -2.8 ps (1 of 30,034 endpoints: scan_in[2] to the head of chain 2)
   * - mean clk_core arrival
     - 336.4 ps
     - 268.6 ps
     - 229.6 ps
   * - mean hclk arrival
     - 279.4 ps
     - 205.8 ps
     - 163.2 ps

Other sign-off figures: clk_core skew 64.7 ps, port register skew 12.7 ps
(limit 55.6 ps), clock slew 42.1 ps; no slew, capacitance or fanout miss;
power 108.3 mW at TT with the workload's activity, 89.1 mW of it in the 22
macros (each at its Liberty power plus the specification's 1.5 mW); static IR
drop 2.09% (14.6 mV) on VDD and 1.93% (13.5 mV) on VSS from the feed points;
106,734 synthesized cells, 117,085 placed, utilization 53.1%; 679,867 um of
wire and 1,153,978 vias; 0 router markers; 0 deck markers in the judged rules
(67,555 in the 15 rules that stock blocks break, on 128 of 640 windows); LVS,
equivalence (with scan_en at 0), gate simulation (24 runs), bench (16 runs),
coverage (98.9% lines, 99.1% branches) and mutants (93.3% and 95.0%) passed.

Own scripts
-----------

Run by make signoff after the sign-off command, with sign-off's SS SPEF:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset simulation
     - RESET X PASS
   * - scan shift simulation
     - all eight chains shift through (1,767, 1,767, 1,767 and five of
       1,766 flops); the spoiled netlist fails 3 of 8 chains as it must
   * - removed layers (M8, M9, V7, V8, V9 in the GDS)
     - none; the GDS with one M8 rectangle added fails
   * - clk_core insertion delay and skew
     - **fail**: insertion 408.0 ps against 350 ps at
       u_tap_fetch.s1_chroma[54]; skew 73.1 ps within 80 ps. Latest sink:
       trunk 232.5 ps, upper levels 54.6, gate 27.4, leaf 40.4, wire 53.1;
       median register 363.0 ps. The database with one slowed leaf fails
   * - SLVT share and utilization
     - 2,481 of 117,085 cells (2.12%), utilization 53.1% against the 50%
       start; the database with SLVT swapped in fails
   * - grid track share
     - M6 19.2%, M7 29.0% (runs/track_share.txt)

The clock-tree script reads 408.0 ps where sign-off's clocks check reads a
mean of 336.4 ps and skew 64.7 ps from the same parasitics; the script
reports the latest sink with the SDC's late derate, and the insertion limit
is judged by it. make signoff therefore ended with status 1.

Not checked or left open
------------------------

- Shift hold at FF misses by 2.8 ps on the head of chain 2. The ECO stage
  repairs hold on estimated nets and then routes every net again; the
  repair is not repeated on the routed result.
- Hold cells doubled from r13 (2,330) to 4,764 with the 15 ps margin.
- The clk_core insertion delay misses by 58 ps; see the clock_tree row of
  signoff/pending.
- r14 ran in two make processes (see above), so it is not the single clean
  run that the release needs.

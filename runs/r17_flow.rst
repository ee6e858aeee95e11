r17: the tree below the taps with both fixes of r16
====================================================

Run r17 rebuilt the block from an empty build folder at 8 threads with the two
fixes that r16's sign-off asked for: the gate copies' nets take a _gclk suffix
(commit cba5b39) and the leaf buffers are BUFx16f (commit e1c6865). make
started on cba5b39 at 18:00 and was restarted in the same folder on e1c6865
at the tree stage, which it redid from its start (18:32). Every stage before
the tree has the same inputs in both commits. The ECO func session was
stopped once with the session and resumed by make from its input at 19:39.
make views ended at 20:57. The views were committed (09b890b), and the
sign-off command and the own scripts ran on r17's build folder from a
worktree of that commit, on 7 cores beside the next run.

Stage times: synthesis to placement 18:00 to 18:18, the tree to global
routing 18:32 to 18:57 (0 overflow, setup WNS -2.4 ps after repair), detailed
routing to 19:23 (0 violations), the ECO shift session to 19:27, the ECO func
session 19:39 to 20:12, the hold stage to 20:48 (one delay cell, before
u_band_scheduler.order_row[1].order_column[13].earlier/SI at 8.6 ps in shift),
the GDS to 20:49, views to 20:57, the sign-off command 21:00 to 21:51 and the
own scripts to 22:00.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r16
     - r17
   * - clk_core insertion, own check, SS extraction
     - 312.8 ps (check failed on unannotated nets)
     - 313.4 ps, check passes
   * - clk_core skew, own check
     - 45.7 ps
     - 45.2 ps
   * - latest register: pin to tap output, gate, levels below, leaf, wire
     - 246.2, 29.6, 0, 23.2, 13.8 ps
     - 244.2, 29.5, 0, 24.1, 15.6 ps
   * - median register, latest SRAM clock pin
     - 288.9 ps, not read
     - 289.1 ps, 304.0 ps
   * - clk_core and hclk mean arrival at SS (sign-off clocks check)
     - 268.3, 296.3 ps
     - 268.8, 296.0 ps
   * - port register window at SS, clk_core and hclk (sign-off)
     - 17.9 ps, not read
     - 15.6 ps, 1.6 ps
   * - clock pin slew at TT (sign-off limit 60 ps)
     - 62.9 ps, 11 pins over
     - 59.96 ps, none over
   * - clock gate enable setup slack, SS and TT
     - +64.7, +234.7 ps
     - +66.8, +230.7 ps
   * - setup WNS func SS, TT, FF
     - +21.7, +234.7, +317.1 ps
     - +31.9, +230.7, +311.4 ps
   * - setup WNS shift SS, TT, FF (output paths bind)
     - +3,789.5, +3,844.3, +3,874.6 ps
     - +3,787.1, +3,842.4, +3,873.2 ps
   * - hold WNS func SS, TT, FF
     - +22.4, +19.3, +12.2 ps
     - +29.1, +21.6, +11.5 ps
   * - hold WNS shift SS, TT, FF
     - +16.4, +19.3, +12.2 ps
     - +17.6, +21.6, +11.5 ps
   * - hold cells: ports, SRAM inputs, chains, crossings, functional
     - 769, 104, 2,031, 10, 1,947
     - 810, 108, 1,893, 11, 2,054
   * - hold cells in all (of them by the hold stage)
     - 4,861 (1)
     - 4,876 (1)
   * - static IR drop at TT, VDD and VSS (sign-off)
     - not measured
     - 2.12% (14.9 mV), 1.92% (13.4 mV)
   * - power on the workload at TT (sign-off)
     - not measured
     - 106.1 mW
   * - SLVT share
     - 2.17% (2,503 of 115,493)
     - 2.30% (2,661 of 115,524)
   * - grid track share M6, M7
     - 19.2%, 29.0%
     - 19.2%, 29.0%
   * - placed cells, cell area, utilization
     - 115,493, 15,186.2 um2, 52.6%
     - 115,524, 15,231 um2, 52.7%
   * - wire, vias
     - 671,069 um, 1,142,062
     - 671,630 um, 1,144,329
   * - router markers, deck markers in judged rules
     - 0, 0
     - 0, 0

Setup and hold WNS are sign-off's, the worst of its register and port paths
in each mode and corner. Slew and enable slack were read with OpenSTA on the
final database and the extraction of the views, which equals sign-off's but
for its date line. The latest register's path in r17 runs through
clk_core_tap_3_1_2_buffer (BUFx24, SLVT), the gate copy
u_tap_fetch.coord_slot[3].gate.icg_clone_133 (ICGx4) and
clk_core_leaf_282_buffer (BUFx16f) to u_tap_fetch.coord_slot[3].entry[22].

Sign-off
--------

The command (r17_signoff.txt) passed every check that judges the design:
rtl, structure, crossings, equiv and gatesim read the final netlist, and
parasitics found every loaded net annotated. It still gave SIGNOFF FAIL,
because nine checks ended with "nothing fails under the pending row ...:
remove the row" for the rows that r16's misses had left in the pending list
(rtl, structure, crossings, equiv, gatesim, power, ir, parasitics and
clocks:slew*). Without --record, the record check also compared the figures
with release 1.0's and failed on excepted_endpoints (1,368 against 1,354). The
rows were removed (commit de58eee), and the command was run again on r17 with
--record from that commit.

The release 1.1 run had been started at 21:00 on 09b890b, whose pending list
still holds those rows, so its sign-off will fail on them too. It was left
running as a repeat of r17 from an empty folder (run record r18).

The own scripts all passed: the four-state reset simulation, the scan shift
simulation through all eight chains (1,766 or 1,767 flops), the removed-layer
check, the clock tree check, the SLVT share and utilization, the track shares,
and every spoiled-input test failed as required.

Weak points
-----------

The clock pin slew at TT passes by 0.04 ps, at u_mesh_store.mesh_n00[16]
(59.96 ps against 60), so a change of the placement around that leaf can
break it. hclk's mean arrival still lies 27 ps after clk_core's, since the
hclk chain is sized on the tree stage's estimate (r16). The top level takes
244.2 ps of the latest register's 313.4 ps, 34 ps over its 210 ps target
(specification, Clock tree section).

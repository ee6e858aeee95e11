r19: release 1.1
================

Run r19 is the release run of release 1.1: one `make signoff THREADS=8` from
an empty build folder on commit 2cd65d6, which holds r17's views and an empty
pending list, in one make process that nothing stopped or moved. It was
started at 12:27 on cores 0 to 7 of a new machine, with the work on the next
RTL and run r20 on the other cores.

Stage times: synthesis to placement 12:27 to 12:51, the tree to global
routing 12:51 to 13:29 (0 overflow), detailed routing to 14:03 (0
violations), the ECO shift session to 14:09, the ECO func session to 14:53,
the hold stage to 15:35, the GDS and netlist to 15:40, the views to 15:50.
The sign-off command then ran to about 17:05 and the own scripts to 17:18, when
make ended with status 0, 4 hours 51 minutes after it started. The stages ran
slower than r18's (3 hours 33 minutes), because run r20, the bench and
mutants runs of the RTL fixes and a CI run shared the machine.

Repeat of r17
-------------

The committed LEF and the three Liberty files under views/ equal the views
that r19 built (sign-off's rebuilt check, and cmp), and so do the sizes of the
routed database, the GDS, the netlist and both SDC files; the SPEF files are
two bytes longer, in their date line. r17 and r18 were built on another
machine, whose build folders are gone, so the checkpoints themselves could not
be compared. The figures that sign-off recorded with --record left the committed
runs/signoff.csv, which holds r17's, unchanged.

Sign-off and own scripts
------------------------

The sign-off command (r19_signoff.txt) gave **SIGNOFF PASS**: 29 checks
passed, and frozen, antenna, levels, faults and record had nothing to judge.
The own scripts then all passed: the four-state reset simulation, the scan
shift simulation through all eight chains (1,766 or 1,767 flops), the
removed-layer check (no shape on V7, M8, V8, M9 or V9), the clock tree check,
the SLVT share and utilization, the grid track share on the final database,
and every spoiled-input test failed as required. make hold-report on the
final database, run after make had ended, counts the same hold cells as r17.

Results
-------

Every figure equals r17's.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - r19
   * - setup WNS func SS, TT, FF
     - +31.9, +230.7, +311.4 ps, TNS 0
   * - setup WNS shift SS, TT, FF (output paths bind)
     - +3,787.1, +3,842.4, +3,873.2 ps
   * - hold WNS func SS, TT, FF
     - +29.1, +21.6, +11.5 ps
   * - hold WNS shift SS, TT, FF
     - +17.6, +21.6, +11.5 ps
   * - clk_core insertion and skew, own check, SS extraction
     - 313.4 ps, 45.2 ps
   * - clk_core and hclk mean arrival at SS (sign-off clocks check)
     - 268.8, 296.0 ps
   * - port register window at SS, clk_core and hclk
     - 15.6 ps, 1.6 ps
   * - clock pin slew at TT (limit 60 ps)
     - 59.96 ps at u_mesh_store.mesh_n00[16]
   * - static IR drop, VDD and VSS, at 106.1 mW
     - 2.12% (14.9 mV), 1.92% (13.4 mV)
   * - grid track share M6, M7
     - 19.2%, 29.0%
   * - SLVT share
     - 2.30% (2,661 of 115,524)
   * - placed cells, cell area, utilization
     - 115,524, 15,231 um2, 52.7%
   * - hold cells: ports, SRAM inputs, chains, crossings, functional (hold stage)
     - 810, 108, 1,893, 11, 2,054 (1), 4,876 in all
   * - wire, vias
     - 671,627 um, 1,144,329
   * - router markers, deck markers in judged rules (in unjudged rules)
     - 0, 0 (67,677 in 15 rules)
   * - mutants, coverage of lines and branches
     - 93.3% and 95.0%, 98.9% and 99.1%

r18: r17 repeated from an empty build folder
=============================================

Run r18 was started as the release 1.1 run: one `make signoff THREADS=8`
from an empty build folder on commit 09b890b, which holds r17's views, in
one make process that was neither stopped nor moved. It was started at 21:00,
before r17's sign-off had been read. That reading showed that sign-off fails
every pending row under which nothing fails, and 09b890b still listed r16's
misses (rtl, structure, crossings, equiv, gatesim, power, ir, parasitics and
clocks:slew*, and the own scripts' clock_tree and scan_shift). The rows were
removed in de58eee, but r18 could no longer take that commit, so it is not
the release run. It was left running to show that the flow repeats r17 from
an empty folder.

Stage times, with r17's sign-off, its second sign-off and a CI run on the
other 7 cores: synthesis to placement 21:00 to 21:19, the tree to global
routing 21:19 to 21:44, detailed routing to 22:11, the ECO shift session to
22:15, the ECO func session to 22:47, the hold stage to 23:23, the GDS to
23:23 and the views to 23:33, so 2 hours 33 minutes to the views. The
sign-off command started at 23:33.

Repeat of r17
-------------

Every checkpoint that was compared is byte-identical to r17's: 1_synth.v,
3_pdn.odb, 4_place.odb, 5_0_tree.odb, 5_cts.odb, 5_cts_shift.odb,
5_1_global_route.odb, 5_2_route.odb, 5_3_eco_shift.odb, 5_3_eco.odb,
5_4_eco_hold.odb, 6_final.odb and 6_final.v. Of the views, the LEF, the three
Liberty files, the netlist and both SDC files are byte-identical, the three
SPEF files differ in their date line only, and strmcmp finds no difference
between the two GDS files, whose bytes differ only in the time stamps of the
library and its cells. The committed LEF and Liberty under views/ equal
r18's. So the flow of e1c6865 at 8 threads gives the same result whether it
is run whole or, as r17 was, restarted at the tree stage and resumed in the
ECO stage, and a release run on de58eee or a later commit that changes
documents only is expected to give r17's layout.

Sign-off and own scripts
------------------------

The sign-off command (r18_signoff.txt, 23:33 to about 00:23) gave the same
figures as r17's second sign-off run, and the runs/signoff.csv that it
recorded equals the committed one. It gave SIGNOFF FAIL on nine checks
(rtl, structure, crossings, equiv, gatesim, power, ir, parasitics, clocks),
each with the single failed item "nothing fails under the pending row ...:
remove the row"; every item that judges the design passed. The own scripts
then passed, as on r17: the four-state reset simulation, the scan shift
simulation through all eight chains, the removed-layer check, the clock tree
check (313.4 ps of insertion, 45.2 ps of skew), the SLVT share (2.30%) and
utilization, the track shares (M6 19.2%, M7 29.0%), and every spoiled-input
test failed as required. make ended at 00:33 with status 1, from the sign-off
command, 3 hours 33 minutes after it started.

What r18 leaves open
--------------------

Release 1.1 needs the same run on de58eee or a later commit that changes
documents only. Its pending list is empty, so the nine checks above have
nothing to fail on, and with the same layout the run is expected to give
SIGNOFF PASS.

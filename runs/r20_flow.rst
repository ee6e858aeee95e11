r20: the RTL fixes after release 1.1, laid out from synthesis
=============================================================

Run r20 ran `make signoff THREADS=8` from an empty build folder on commit
865d51e, which holds the fixes of review items I20, I23, I24 and I25, the
hresetn port budget of 1.6 ns and the hresetn pin between ahb_hreadyout and
ahb_hresp. It was started at 13:34 on 7 cores beside the release run r19, and
its sign-off command was still running when the results below were taken.

Stage times: synthesis to placement 13:34 to 14:00, the tree to global
routing 14:00 to 14:39 (0 overflow), detailed routing to 15:21 (0
violations), the ECO shift session to 15:26, the ECO func session to 16:05,
the hold stage to 17:01 and the views to about 17:20.

The outline moved
-----------------

The floorplan report of r20 reads::

    die                312.876 x 195.480 um (aspect 1.601)
    standard cells     107019, 14043.5 um2 with 14106 flops at scan flop area

against 312.336 x 195.210 um and 106,734 cells in r19. The floorplan stage
sized the die again from the netlist at 50% utilization, so the 285 cells
that the fixes add (184 in the mesh store, 83 in the pose table and 18 in the
band scheduler) grew the die by 0.54 by 0.27 um. The outline is fixed at RTL freeze, and the locked limits hold the
die area to 60,970 to 60,972 um2, so r20 cannot be released. Commit f464ced
fixes the die at 312.336 x 195.210 um in the flow settings. In that outline
the new netlist starts at 50.1% utilization, as before (floorplan report of
the CI run on f464ced).

Timing on the new RTL
---------------------

The figures below are the flow's own, with its extraction at SS, and not
sign-off's. At global routing the repair left -25.9 ps on
u_band_scheduler.base_low (the range product, launched from the binding
flag, whose clock arrived 35 ps after the capturing register's). After
detailed routing the ECO func session read no setup miss before its repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow reports)
     - r19
     - r20
   * - synthesized cells, flops
     - 106,734, 14,131
     - 107,019, 14,106
   * - setup WNS at SS after placement repair
     - +0.9 ps
     - +1.3 ps
   * - setup WNS at SS after global routing repair
     - -2.4 ps
     - -25.9 ps (TNS -239.3 ps)
   * - setup WNS at SS after the ECO func session, clk_core, hclk
     - +22.3, +40.5 ps
     - +16.9, +4.7 ps
   * - hold endpoints left to the hold stage, delay cells it added
     - 0, 1
     - 3, 3
   * - router markers after detailed routing
     - 0
     - 0

hclk's worst path in r20 is the hresetn gate, timed now at the AHB budget of
1.6 ns in and out: the input buffer, an inverter, a NOR2 and the output
buffer take about 97 ps of the 100 ps between the budgets at placement. At
placement the path had 1.3 ps of slack, at global routing 5.8 ps.

Not done
--------

The sign-off command was still running when this record was written. By
then lock, size, design, structure, bench, coverage, equiv, mutants, gatesim,
drc and rtl had passed, and rebuilt had failed by design, since views/ holds
release 1.1's views. Slack, clocks, power, IR drop, the goals (where the die
area fails) and the own scripts were not reached. The layout of the fixed RTL in the frozen
outline is the next run, r21, and a release needs that run's views
committed and a make signoff that repeats it.

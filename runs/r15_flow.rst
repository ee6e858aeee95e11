r15: make signoff from an empty build folder, with the hold stage on the routed result
======================================================================================

Run r15 is ``make signoff THREADS=8`` in a clean checkout of commit 4e74278
whose build folder was empty at the start (04:58). It is one make process
from synthesis to the own scripts. It was held once (SIGSTOP), after the
views were written and before the sign-off command, while the views and the
pending list were committed (3dd6595) and the checkout was moved to
that commit, which differs from 4e74278 only in views/, signoff/pending,
the README and doc/. Nothing that the flow reads changed.

A first start on 734f957 was stopped in synthesis, because the hold stage
of that commit routed only its changed nets and the same stage run on r14's
database flooded (below); the build folder was emptied before the start on
4e74278.

Hold on the routed result
-------------------------

r14 missed shift hold at FF by 2.8 ps on one endpoint, because the ECO
stage repairs hold with the new nets estimated from placement and then
routes every net again, which took up to 15.4 ps back. The new stage
(flow/eco_hold.tcl) times the routed ECO result in both modes with its own
extraction, puts one BUFx2 before every register or macro pin within 10 ps
of a hold miss whose func setup slack at SS is at least 40 ps, and routes
again.

Routing only the changed nets was tried first, on a copy of r14's ECO
result with the same 10 delay cells. Incremental global routing rerouted
exactly the 10 new nets, and the router's own pin access ran only on the
changed instances (2,214 pins), but the first detailed pass, clean up to
20%, then flooded as on r11::

    [INFO GRT-0009] rerouting 10 nets.
    Completing 20% with 0 violations.
    Completing 30% with 1289630 violations.
    [INFO DRT-0199]   Number of violations = 3340635.
    Rect Only       237379 866668      0 190149 ...
    Short           219534 638833      0 152388 ...

So the stage routes every net again, as the ECO stage does (the shared
procedure route_every_net in flow/common.tcl). That route is deterministic
at a fixed thread count, so the same trial at 8 threads on r14's database,
which every stage of r15 up to the ECO stage reproduced byte for byte, gave
the figures below before r15 reached the stage.

In r15 the stage ran from 07:05 to 07:44 (the route 25 minutes at 8
threads, peak 20.6 GB) and wrote the same database as the trial::

    endpoints within 10 ps of a hold miss on the routed ECO result: 10
    u_pose_table.coef_second[117]$_DFF_P_/SI      -0.4  shift  eco_routed_hold_0
    u_tap_fetch.s1_fields[17]$_DFF_P_/SI           0.4  shift  eco_routed_hold_1
    u_ingest.ovl_beat_data[5]$_DFF_P_/D            1.4  shift  eco_routed_hold_2
    ...
    u_register_file.mesh_wdata[57]$_SDFFE_PP0P_/D  9.5  shift  eco_routed_hold_9
    delay cells: 10
    nets changed: 10 with wires, 20 without wires; every signal net routed again
    router markers: 0

All ten endpoints came from the shift process (scan_en free). The func
process listed no other endpoint; u_tap_fetch.s1_fields[17]/SI, a chain
link that func times as well, read +0.4 ps in both modes. Their func setup slack at SS was 267 to
914 ps, so none was left out.

.. list-table::
   :header-rows: 1

   * - Flow extraction
     - Before the hold stage (r14 and r15)
     - After
   * - func setup at SS
     - +19.2 ps
     - +23.7 ps
   * - func hold at SS, FF
     - +22.2 ps, +0.4 ps
     - +23.7 ps, +11.8 ps
   * - shift hold at SS, FF (scan_en free)
     - +21.2 ps, -0.4 ps (1 endpoint)
     - +22.8 ps, +10.3 ps
   * - router markers
     - 0
     - 0

The sign-off timing groups (``signoff run --only parasitics,slack`` with an
output folder of its own) on the trial's final database gave setup +23.7 ps
and hold +10.2 ps in every mode and corner, with one failure: the pending
row for shift hold no longer had anything under it. The row was removed in
the commit that holds the views.

Flow
----

Figures are the flow's own, at SS unless a corner is named. Every database
through the ECO stage (5_3_eco.odb) is byte-identical to r14's (cmp), so the
flow repeats exactly at 8 threads; r14's record gives those stages' figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 04:59
     - as r14
   * - floorplan, scan, power grid
     - 05:01
     - as r14
   * - placement
     - 05:18
     - as r14
   * - tree, chains in leaf order, repair
     - 05:31
     - as r14
   * - global route
     - 05:48
     - as r14 (no overflow)
   * - detailed route
     - 06:20
     - as r14 (0 markers)
   * - ECO, shift and func with full route
     - 07:05
     - as r14 (0 markers)
   * - hold stage on the routed result
     - 07:44
     - 10 delay cells, every net routed again, 0 markers
   * - finish, GDS, views
     - 07:58
     - the shift view run ended 07:58

The stages through detailed routing took longer than in r14 because the
trials above and a CI run shared the machine.

Sign-off
--------

The sign-off command (``signoff run signoff/slice_compositor.toml --record``)
ran from 07:59 to 08:53 and gave **SIGNOFF PASS**: 29 checks passed, and
frozen, antenna, levels, faults and record had nothing to judge.
runs/r15_signoff.txt is an excerpt of its output and runs/signoff.csv its
record. Its rebuilt check passed on the views of commit 3dd6595, which were
copied from this run's build while make was held.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - SS
     - TT
     - FF
   * - func setup slack
     - +23.7 ps
     - +235.7 ps
     - +318.3 ps
   * - func hold slack
     - +22.0 ps
     - +18.5 ps
     - +12.0 ps
   * - shift setup slack
     - +3,789.6 ps
     - +3,844.3 ps
     - +3,874.5 ps
   * - shift hold slack
     - +22.0 ps
     - +18.5 ps
     - +10.2 ps
   * - mean clk_core arrival
     - 336.4 ps
     - 268.5 ps
     - 229.5 ps
   * - mean hclk arrival
     - 279.6 ps
     - 205.9 ps
     - 163.2 ps

Against r14, shift hold at FF went from -2.8 ps to +10.2 ps and func hold at
FF from +0.4 ps to +12.0 ps.

Other sign-off figures: clk_core skew 65.0 ps, port register skew 12.5 ps
(limit 55.6 ps), clock slew 43.2 ps; no slew, capacitance or fanout miss;
60,284 timed endpoints; power 108.3 mW at TT with the workload's activity,
89.1 mW of it in the 22 macros; static IR drop 2.09% (14.6 mV) on VDD and
1.93% (13.5 mV) on VSS; 106,734 synthesized cells, 117,095 placed, utilization 53.1%; 679,837
um of wire and 1,153,376 vias; 0 router markers; 0 deck markers in the
judged rules (67,595 in the 15 rules that stock blocks break, on 128 of 640
windows); LVS, equivalence (with scan_en at 0), gate simulation (24 runs),
bench (16 runs), coverage (98.9% lines, 99.1% branches) and mutants (93.3%
and 95.0%) passed.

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
     - **fail**: insertion 408.5 ps against 350 ps at
       u_tap_fetch.s1_chroma[54]; skew 73.3 ps within 80 ps. Latest sink:
       trunk 232.5 ps, upper levels 54.6, gate 27.4, leaf 40.4, wire 53.5;
       median register 363.1 ps. The database with one slowed leaf fails
   * - SLVT share and utilization
     - 2,481 of 117,095 cells (2.12%), utilization 53.1% against the 50%
       start; the database with SLVT swapped in fails
   * - grid track share
     - M6 19.2%, M7 29.0% (runs/track_share.txt)

make signoff therefore ended with status 2 (the clock-tree script). The
same script on the trial's database with the trial's SS parasitics, run
before r15 reached sign-off, gave the same 408.5 ps and 73.3 ps.

Not checked or left open
------------------------

- The clk_core insertion delay misses by 58.5 ps; it is the one row of
  signoff/pending, after three structural attempts.
- The block is therefore not signed off: sign-off passes, and one own
  script fails.
- The run was held once between the views and the sign-off command, and
  the checkout was moved from 4e74278 to 3dd6595 there (see above). A clean
  run of 3dd6595 is expected to give the same databases, since every stage
  that r14 and r15 share came out byte-identical, but that run has not
  been made.
- Only the changed nets could not be routed: the cause of the flood with
  the untouched wires kept was not found.
- make hold-report on the final database counts 4,764 hold cells (ports
  1,008, SRAM inputs 84, chains 1,469, crossings 4, functional 2,199). Its
  name patterns predate the hold stage, so the stage's 10 eco_routed_hold
  cells are not among them (4,774 in all); the report was not changed.

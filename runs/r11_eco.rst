r11: the ECO stage on the routed database
=========================================

The ECO stage repairs the last hold, slew and output-buffer misses of the
routed block in two sessions: flow/eco_shift.tcl repairs shift-mode hold with
scan_en free, and flow/eco.tcl adds the missing output buffers, repairs slew,
setup and func hold, and routes again only the nets that changed. Both read
the flow's own extraction of the database they start from. This record covers
the run on r11's 5_2_route.odb at 5 threads (3 threads for the func stage).

Incremental routing
-------------------

The r10 trial stood at two million router violations in its first pass with
the untouched wires kept. On r11 the same sequence was tried with five BUFx2
cells inserted at shift hold endpoints, incremental global routing, only the
touched nets unrouted and one detailed routing pass. The global router
rerouted exactly the edited nets and left every other guide as it was::

    touched 5 unrouted 10
    [INFO GRT-0009] rerouting 8 nets.
    nets with changed guides 8 (now without guides 0)

The router's first pass held one violation up to half way, against 6,169 at
30% in the full route of r11, so the kept wires do not by themselves cause a
flood of markers on r11. The two million markers of r10 could not be
reproduced, because r10's routed database is no longer at hand. The pass
stopped instead on pins of untouched nets::

    [ERROR DRT-1231] Pin u_band_scheduler.hold_luma_floor\[2\]$_SDFF_PP0_/SE does not have access point
    [ERROR DRT-1231] Pin u_tap_fetch.window\[7\].odd_word\[40\]$_DFF_P_/SE does not have access point

Every standard-cell pin of 5_2_route.odb has a preferred access point, so the
router's pin access, which now runs with the signal wires in place, drops a
few that the clean route had. flow/eco.tcl therefore runs pin_access itself,
removes the wires of every net with a pin left without an access point, runs
pin_access again (it reads the database afresh) and then routes with
detailed_route -no_pin_access. Whether the second pin access finds the
missing points was not yet seen at the time of writing.

Pin access alone took 25 minutes at 4 threads on this block (7 minutes 49 at
12 threads in the full route), and the first pass with the kept wires ran at
about 20 GB.

Hold repair stopping at RSZ-0064
--------------------------------

The shift-mode repair of the earlier attempt reported one buffer. With the
debug output of repair_hold on, the same run inserted 349 buffers in its
first pass, while the progress column fell back several times::

       160 |       0 |      96 |            0 |    +0.0% | -17.893 | -34.997 | ...warp[4]$_DFF_P_/SI
       170 |       0 |       6 |            0 |    +0.0% | -17.893 | -41.274 | ...warp[4]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1 hold buffers.

repair_timing -hold backs a buffer out when it raises the driver's slew by
more than 20% or costs setup, and then sets its buffer count back to zero.
The pass therefore looks like no progress, the command stops after one pass
and reports only the buffers since the last backed-out one. Neither the
-max_utilization cap, dont_touch (no net or instance carries it) nor setup
(worst shift setup slack 3,815.6 ps) stopped it.

The same log shows endpoints made worse by the pass: u_ingest.pose_count[0]
SI went from +4.1 ps, where a buffer was inserted, to -22.1 ps, and warp[4]
SI from +0.2 to -17.9 ps. Placement estimates were set as the estimate source
under the extraction for the stage run, and the first call still ended at
-22.1 ps on the same endpoint, so the cause of those losses is not settled.

The stages now call repair_timing -hold again while it adds cells, and give
each endpoint it leaves below the 5 ps margin a HOLD_DELAY_CELL (BUFx2; the
kit's HB cells fall under *xp* in DONT_USE_CELLS) straight before its pin by
insert_buffer -load_pins, -buffer_name and -net_name, which the next call
then estimates and times. In shift mode three endpoints needed such a cell::

    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    [INFO RSZ-0033] No hold violations found.

In func mode the repair converged without scripted cells::

    [INFO RSZ-0046] Found 34 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 34 hold buffers.
    [INFO RSZ-0033] No hold violations found.

Figures
-------

Hold is given as worst slack in ps and the number of endpoints below zero.
TT is not timed by the flow. The after-repair figures are for estimated
parasitics on the edited nets, before their routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - before the ECO (own extraction)
     - sign-off before the ECO
     - after the repairs, not yet routed
   * - func hold SS
     - -13.6 (4)
     - -12.5 (4)
     - +5.0 or better (0)
   * - func hold FF
     - -15.3 (25)
     - -16.1 (25)
     - +5.0 or better (0)
   * - shift hold SS, FF (scan_en free)
     - +1.7, -24.9 (42 in all)
     - -12.5 (4), -24.2 (47)
     - +12.7, +5.0 (0)
   * - slew over 0.32 ns at FF
     - 19 pins, up to 0.3231 ns
     - 19 pins, up to 0.3231 ns
     - one driver repaired with the 10% margin
   * - setup func SS
     - +28.1 ps
     - +28.1 ps
     - no setup violation found by repair
   * - cells added
     -
     -
     - 337 in shift (3 by script), 34 hold and 2 output buffers in func
   * - nets without wires after the shift stage
     -
     -
     - 678

Shift mode in the flow times the gated registers only with scan_en free, so
its figures differ from sign-off's, which holds scan_en at 1.

Routing with the untouched wires kept
-------------------------------------

The func stage ran on r11 at 3 threads with only the changed nets unrouted.
Its own pin access left no pin without an access point, so the wires of no
further net were removed. The first pass of detailed_route with
-no_pin_access then ended with over three million markers, spread over the
block and mostly on M2 and M3::

    [INFO DRT-0199]   Number of violations = 3259948.
    Viol/Layer          M2     V2     M3     V3     M4 ...
    Min Area        423012      0 130238      0  14655
    Rect Only       231785      0 859343      0 176760
    Short           218296      2 618418      1 134798
    [INFO DRT-0267] cpu time = 01:25:47, elapsed time = 00:30:37, memory = 24172.57 (MB)

The run was stopped there by hand. The short probe from 5_2_route.odb, which
let detailed_route run its own pin access, held one marker half way through
the same pass, so the difference lies in the separate pin access or in
starting from the checkpoint of the shift stage, whose incremental global
route ran in another session. That was not separated. The stage therefore
routes every signal net again after the repair, as before, and the cause is
written in the stage. The repair part of the stage, with the output buffers
and the hold rounds, is unchanged.

What is left
------------

The func stage with the full reroute has not run on r11 in this form.
Shift-mode timing after routing needs a session of its own with the shift SDC
and 5_3_eco.spef and has not been run. Sign-off has not been run on the
result. The two causes of the marker flood above are to be told apart with
the short probe started from the shift stage's checkpoint.

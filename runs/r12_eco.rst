r12: the ECO stage run whole
============================

The ECO stage ran for the first time from end to end on r12's routed database
(5_2_route.odb of commit 02eafad), with the stage scripts of commit 7f4dbb9, at
5 threads beside the r13 rebuild. flow/eco_shift.tcl repairs shift-mode hold
with scan_en free, and flow/eco.tcl adds the missing output buffers, repairs
slew, setup and func hold, removes every signal wire and routes the block again
along the updated guides. Both sessions time the database with the flow's own
extraction, and the nets that repair edits are estimated from placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - shift hold, SS and FF (ps)
     - -16.3, -32.8 (230 endpoints)
     - +9.4, +5.0 (0 endpoints, edited nets estimated)
   * - func hold, SS and FF (ps)
     - -14.2, -18.2 (7 endpoints)
     - no figure, see below
   * - func setup, SS (ps)
     - +18.2
     - no figure, see below
   * - max slew (ps, limit 320 with the 10% margin of repair)
     - 344.9
     - no figure, see below
   * - router markers
     - 0
     - 0 after the fourth pass (2 after the first three)
   * - run time
     -
     - 6 minutes (shift), 106 minutes (func and routing, 80 of them in the router)

The shift session cleared all 230 hold endpoints. Its log reports only the last
four buffers, because repair_timing -hold sets its count back to zero when it
backs a buffer out (run record r11 ECO). Legalization placed 361 new cells.
In func, repair_design inserted 3 buffers on the 2 nets behind the slew misses,
and hold repair 3 buffers, with no delay cell by script.

The router then routed every signal net again in 80 minutes at 5 threads (peak
21.1 GB) and ended with no marker::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:20:51, elapsed time = 01:20:03, memory = 20306.26 (MB), peak = 21112.50 (MB)

Crash after routing
-------------------

The session then extracted the routed block and crashed in its first timing
call, before it wrote the database, so the routed result of this run is lost::

    Signal 11 received
     2# std::_Rb_tree_increment(std::_Rb_tree_node_base const*) in /lib/x86_64-linux-gnu/libstdc++.so.6
     3# sta::Sta::endpointViolationCount(sta::MinMax const*) in /usr/local/bin/openroad.bin

The same timing calls run without fault in the shift session, which does not
route, and in a new process on a routed database. flow/eco.tcl now writes
5_3_eco.odb right after routing and times it in a second OpenROAD process of
its own (commit 24d5493). That process was tried on r12's 5_2_route.odb
(4 minutes 34 at 2 threads) and gave the figures of the flow's routed timing of
r12 (setup +18.2 ps, hold -15.1 ps at SS and -11.6 ps at FF, 43 endpoints).
The r13 rebuild took the corrected stage before it reached it.

Not checked
-----------

The incremental reroute with the untouched wires kept was not tried again, so
the marker flood of r11 is still not split between the separate pin access and
the kept wires. The func hold, setup and slew figures after this run's repair
are not known, because the crash came before they were written.

Slice compositor design review
==============================

The plan of the slice compositor was reviewed before design work by working
concrete cases through it. The first review looked for faults in ordinary
operation (O), in limits, errors and mode changes (L) and in budgets (B). A
second review of the plan found six further cases (C1 to C6). Every finding was
accepted, and the fixes are part of *Slice compositor specification* and
*Slice compositor interface*. Later work that changes the architecture is
reviewed in the same way and added to this table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A bus reset alone cleared the request and address of the crossing in the
       middle of a write while the core side was capturing them, so a torn
       write could land. A core reset alone left a stale request that the core
       served after its reset.
     - high
     - The hclk side holds request, address and data until the acknowledge and
       is cleared by its reset only with no request outstanding. The core side
       executes a request only after it has seen the request low since its own
       reset. On a core reset the hclk side withdraws the request with ERROR.
       The minimum reset lengths cover the round trip.
     - bench runs asserting each reset alone, at its minimum length, in every
       cycle of a register write and of a register read, each followed by an
       access in the first cycle after the reset, with every register ending
       old or new.
       Runs test=reset_core and test=reset_host.
   * - L2
     - A whole band interval cannot hold 90 Hz. The exact interval is
       19,531.25 cycles, so 19,530 slips a band every 0.34 s and 19,531 every
       1.7 s.
     - high
     - The frame period is programmed, and the deadline of band n is the frame
       base plus floor(n * FRAME_PERIOD / 512), re-anchored on each frame base.
     - model test of every deadline of a frame against exact arithmetic, and a
       bench run across a frame boundary with a fractional band interval.
       tests/test_model.py and run test=frame.
   * - L3
     - A missing overlay frame stopped the passthrough, because the pick waited
       for overlay rows. Overlay rows carried no row number, so ingest could
       not realign after the gap.
     - high
     - Overlay rows hold a band only until its latest start, after which the
       band goes out camera only and is counted. Overlay rows get a header beat
       with the row number.
     - bench run with the overlay stream stopped for part of a frame and
       resumed, checking that bands leave on time, that CAMERA_ONLY_COUNT
       matches and that the overlay realigns.
       Run test=overlay.
   * - L4
     - Clock gates enabled only by unit activity kept the synchronous reset
       from idle flops after a random start, so counters and FIFO pointers kept
       junk.
     - high
     - Every clock gate's enable is the unit's activity OR its domain's reset.
     - gate-level simulation from random start states in sign-off, and a reset
       test from a random start in each unit.
       Sign-off's gate-level simulation passed its 24 runs on the synthesized
       and final netlists of run r15. Run test=reset_both (random stimulus
       before both resets) on the RTL.
   * - L5
     - Fallback extrapolation divided by zero on equal pose stamps, ran
       backwards on decreasing stamps and multiplied the step by 50 on a long
       horizon over a short stamp interval.
     - high
     - Extrapolation only when 0 < t1 - t0 <= POSE_INTERVAL, with the horizon
       clamped, the ratio capped and every coefficient saturated. Otherwise the
       previous warp is reused. Each case is counted.
     - bench run with equal, decreasing and widely spaced stamps, checked
       against the reference model and the counters.
       Run test=fallback.
   * - B1
     - The SRAM clock pins (25 fF each, about 44 um from the band), joined to
       the tree after CTS, put 65 ps on their leaves. That broke the 350 ps
       insertion and 80 ps skew limits and left about 32 ps of hold on every
       SRAM input at FF.
     - high
     - Each SRAM clock pin gets its own leaf buffer in its channel, on the
       register tree. SRAM input hold (55 ps) is budgeted and met by hold cells
       in the channels. The tree builder would put any sink that is not a
       register on a separate macro tree, so the leaf buffers join the register
       tree after CTS, one level above its leaves.
     - CTS run records r06 to r08 with insertion delay and skew from the
       project's own script (scripts/clock_tree.tcl), and FF hold at the SRAM
       inputs from the sign-off run (run record r09).
       In run r15 the SRAM clock pins arrive at 341.3 to 357.3 ps, inside the
       register spread (335.1 to 408.5 ps), skew is 73.3 ps, and sign-off met
       hold at FF with 84 hold cells at SRAM inputs. Insertion stays open under
       K13. From run r16 each SRAM leaf has a gate-level buffer of its own on
       its tap.
   * - B2
     - About 1,000 ps of logic per stage does not fit. After uncertainty, clock
       to output, setup, OCV and local skew a stage holds about 880 ps at SS.
     - high
     - Stage budget of 880 ps, derived in the specification.
     - placed timing at SS within about 5% of the period, with scan flops,
       clock gates, OCV and uncertainty.
       Run records r03 and r04.
   * - B3
     - Root to sink was 35 ps over its 200 ps budget, with the root at the
       east centroid and two clock gates in series.
     - medium
     - Root at the geometric centre of the band and one clock gate in series.
       Trunk 100 ps, tree 220 ps.
     - CTS run record with insertion delay and skew from the project's own
       script.
       The root is at the band's centre and one clock gate is in series from
       run r08. In run r15 (extracted) the root output is at 126.9 ps and the
       latest register at 408.5 ps, so the trunk met its 100 ps less the root
       stage and the tree missed its 220 ps. The budget is split at the tap
       from run r16 (K13).
   * - B4
     - The ready outputs had no room. pose_ready must arrive by 468 ps, and one
       gate after the flop left zero slack at the insertion target.
     - medium
     - Every ready comes straight from a flop, computed a cycle ahead and never
       from valid.
     - sign-off timing of the ready ports in func at SS and FF.
       Run record r10: setup is met at SS, TT and FF in func, and no ready
       output is among the hold misses, which are at scan_in[6] and the
       overlay inputs.
   * - B5
     - The cell total left out what layout adds (about 3,500 cells), the
       display FIFO was underestimated, the outline was sized with DFFHQNx1
       area and the 1.6 ratio was taken on the core.
     - medium
     - Estimates corrected, outline sized with SDFHx1 area and the ratio taken
       on the die.
     - cell count per unit from the first synthesis and the placed count, in
       the run records.
       Run records r01 and r02.
   * - O1
     - Rows were checked at the pick, before the bound pose decided which rows
       the band needs. A pose that moved the source 1.3 rows down clamped a
       whole output row.
     - high
     - Bind first, derive the row range from the bound warp and the mesh
       extent, and hold the first tap read until the rows are resident. The
       warp envelope is specified.
     - bench run with a pose that moves the source by more than one row,
       checked against the reference model with no clamp counted.
       Run test=rows.
   * - O2
     - Ring rows were held only for released bands, so a camera leading by
       more than a band interval overwrote rows of a band not yet released,
       which then never ran.
     - high
     - Ingest holds a row while its slot holds a row that the earliest
       unfinished band needs, released or not, until that band's last tap read.
     - bench run with the camera leading the display by more than one band
       interval, with no band lost.
       Run test=rows.
   * - O3
     - A row turn inside a band needed two reads of one bank in one cycle, so
       each turn stalled a cycle (4,099 cycles a band).
     - medium
     - Three-word windows, the third word loaded with the next row's first
       word in an idle read slot.
     - workload run figure band_cycles with a 0.95 scale and a fractional
       offset, against the throughput goal.
       Run test=workload (band_cycles 8192 at one lane, 4,097 at two lanes).
   * - O4
     - Mesh nodes could not be written as planned. The SRAM has no write mask
       and the bus writes 32 bits, so writing one node destroyed its partner,
       and a partial load committed stale nodes.
     - medium
     - Full 145-word loads in node pairs through a holding register. A commit
       is refused, with a status bit, until every word has been written.
     - bench run with a partial mesh load and a commit that must be refused,
       then a full load that commits at band 0.
       Run test=frame.
   * - C1
     - With the L1 fix a bus reset keeps an outstanding request, while the core
       side ignored any request seen during the bus reset. A request raised as
       the bus reset began was then never acknowledged, and the crossing hung
       with every later access waiting.
     - high
     - The core side acknowledges without executing a request that it sees
       while the bus reset is asserted in its domain.
     - bench run asserting hresetn in every cycle around the start of a
       register access, checking that the crossing returns to idle, that the
       register ends old or new and that the next access completes.
       Runs test=reset_host and test=reset_both.
   * - C2
     - The band bound at the first new pose after release, else at the cutoff,
       and took the newest pose by arrival. A pose that arrived late with an
       old stamp, or a predicted pose stamped after the cutoff, was bound
       although the invariant asks for the newest pose stamped before the
       cutoff, and the binding time followed arrival jitter.
     - high
     - Binding at the fixed cutoff T = deadline - CUTOFF_LEAD, choosing the
       newest stamp not after T, with the later arrival breaking ties.
     - bench run with samples arriving out of stamp order and stamped after
       the cutoff, checked against the reference model's binding.
       Run test=fallback.
   * - C3
     - A band whose pose was already used by the band before fell back. With
       the predictor slower than the band rate (46,080 bands a second) nearly
       every band was extrapolated and counted, and FALLBACK_COUNT no longer
       showed a stalled predictor.
     - high
     - Reusing a sample within POSE_MAX_AGE of the cutoff is a normal binding.
       Fallback applies only when no eligible sample is that fresh.
     - workload run with fresh samples slower than the band rate and no
       fallback counted, and a run with the predictor stalled in which every
       band after the age limit is counted.
       Run test=fallback.
   * - C4
     - After an accepted commit and before the swap at band 0, software could
       start the next mesh load. The writes went to the shadow macro, which
       still held the committed mesh, so the swap made a mixture of two meshes
       active with no error.
     - high
     - Every mesh node write from an accepted commit until the swap gets ERROR
       and changes nothing.
     - bench run writing mesh nodes between an accepted commit and band 0,
       checking ERROR on each write and the committed mesh active after the
       swap.
       Run test=frame.
   * - C5
     - A band started at its latest start with rows missing had its bounds
       widened as rows arrived during the band. Taps then read slots that
       ingest was free to write, so the output depended on the arrival cycle
       and a read could meet a write on one macro.
     - medium
     - The bounds at the start hold for the whole band. Taps read only slots
       resident at the start, and the hold rule keeps those slots until the
       band's last tap read.
     - bench run with camera rows arriving after the latest start and during
       the band, checked against the reference model, with the ring port
       assertion enabled.
       Run test=rows.
   * - C6
     - During a bus reset alone the slave still signalled ready, so a master
       that kept running could complete an address phase that the slave in
       reset dropped. A write was lost with an OKAY response.
     - medium
     - ahb_hreadyout is 0, with hresp 0, during the bus reset and the
       synchronizer cycles after it. The integration folds hreadyout into the
       bus hready. Both outputs are gated with the hresetn pin, because rst_h
       takes effect two hclk edges after hresetn falls and the slave could
       complete a transfer in between.
     - bench run issuing accesses during hresetn alone, checking that no
       address phase completes, and an access in the first cycle after the
       reset.
       Runs test=reset_host and test=reset_both.
       Bench case of an access in each cycle around the assertion of hresetn,
       checking that hreadyout and hresp are 0 from the fall of hresetn and
       that no address phase is accepted while it is low.
       Run test=reset_bus.

Surviving mutants
-----------------

Two mutants of the sign-off draw survive every bench run on the RTL with the
first beat of I38. Each was traced through the RTL, and neither changes any
port in any run, so each stays a survivor with the argument below. The numbers
are those of that draw. Mutant 108 is the same change as mutant 107 of the
draw on the RTL with the first tap job of I36, as mutant 106 of the draw on
the RTL with the mesh table of I35, and as mutant 107 of the draw before that, and mutant 0 of that draw (a term of the scan ahead of the pick)
left with the scan. Mutant 93 of the mesh table's draw (the clock gate enable of
the extent entry of mesh row 8 inverted) survived until the rows run placed a
band in each of the 16 mesh rows.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no port changes
   * - 8
     - ovl_re[3] stuck at 1 in ovl_ce = ovl_we | ovl_re (slice_compositor,
       ring port sharing), so overlay macro 3 (slot 1, beats 256 to 511) is
       enabled in every cycle in which ingest does not write it.
     - The extra cycles read at the held ovl_address, which changes only at the
       next overlay issue. tap_fetch takes the word exactly three cycles after
       its job leaves the read stage, before a later issue reaches the macro's
       output register, and the hold rule keeps ingest off a slot that the band
       reads, so every word used is the same. The mutants check simulates in
       two states. In four states the SRAM model clears a macro enabled with an
       unknown address, which this mutant would show before the first overlay
       issue.
   * - 108
     - The condition state == ST_CLAMP for start_chroma_lo stuck at 1 in
       band_scheduler (start bounds), so start_chroma_lo follows chroma_lo in
       every state except ST_RANGE4.
     - chroma_lo is loaded only in ST_RANGE3, and both branches that set the
       start bounds load chroma_lo itself, so the mutant differs only in the
       next band's ST_RANGE4. tap_fetch reads start_chroma_lo only when it
       takes a coordinate, which needs band_start or fetch_open. fetch_open
       closes at the band's last coordinate, before band_reads_done ends
       ST_RUN, and the bank range is latched at band_start.

The sign-off draw mutates the LANES = 1 build, so it never changes the lane
pairing of the tap fetch. One change there was simulated apart from it:
adjacent held at 0 (the two terms of word_step joined with & in place of |), so
that every job whose lanes need neighbouring words of a macro takes two passes.
It changes no pixel and no first disp_valid, so runs test=lanes and
test=first_beat pass with it. It shows only in the band rate, and run
test=workload at LANES = 2 fails with it (band_cycles 4,585 against 4,097,
limit 4,136). No other change to the LANES = 2 logic has been simulated.

Interface review
----------------

*Slice compositor interface* was read against the RTL and the bench for three
kinds of fault: a statement that the RTL does not follow, two requests that can
meet on one address or resource with no outcome given, and a rule that the bench
does not check. Where the RTL was right, the document was corrected or completed,
and it now gives every outcome below. I1 and I2 were faults of the RTL, and both
are fixed in the band scheduler. I20, I23 to I25 and I36 are faults of the RTL
that directed simulations found after release 1.1, and each is fixed in the RTL. I26
to I34 come from a reading of the documents on the mesh extent scan after I25.
Each was checked against the RTL, which needed no change, and the documents
then stated what the RTL did. I35 replaced that scan by the mesh table, so the
statements that I25 to I34 added on the scan are no longer in the documents.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - A band picked after its cutoff binds four cycles after its mesh extent
       scan starts, and its first job then loads the start nodes of the cell
       before the scan has captured them. The first cell of row 4n (x = 0 to
       127) is warped with nodes of the band before. For an odd mesh row j at
       the start of its rows (n = 32, 96, ..., 480) N(1, j) is stale and
       pixels x = 1 to 127 of that row are wrong. A band taken out of order
       from another mesh row also gets stale N(0, j + 1) and N(1, j + 1).
     - medium
     - band_bind rises only once the extent scan has captured the start
       nodes, in the cycle in which the scheduler enters ST_RANGE2, which is
       where a band on time raises it. Pose to first pixel is unchanged.
     - Run test=late, which picks bands 32, 96 and 170 after their cutoff.
       It failed on the earlier RTL at band 32, beat 6.
   * - I2
     - The generator carries the fraction of floor(b * FRAME_PERIOD / 512) from
       band to band and reads FRAME_PERIOD at every band. A FRAME_PERIOD write
       while it runs leaves a residue, and every later deadline can be one
       cycle off the formula until GEN_ENABLE is cleared and set again. A new
       FRAME_BASE does not clear the residue.
     - low
     - The generator takes FRAME_PERIOD when it writes band 0 and holds it up
       to the next band 0, so the fraction is 0 at every band 0 and a new
       period applies from band 1 of the next frame (32 flops).
     - Run test=frame checks 1,021 deadlines across three period writes
       exactly. It failed on the earlier RTL with band 217 due a cycle early.
   * - I3
     - The document gave the luma floor as Llo once the band is bound. The RTL
       uses Llo only once the row range has been calculated, and the floors are
       registered, so they follow a pick, a retire, an entry write or a
       ROW_MARGIN write one or two cycles later.
     - low
     - Document corrected. A row checked in those cycles may be let in on the
       old floors.
     - Run test=rows checks the hold rule. The cycles around a floor change are
       not covered.
   * - I4
     - The document said cam_ready (and ovl_ready) is 0 for at least one cycle
       after a header. The RTL holds it at 0 for at least two.
     - low
     - Document corrected.
     - Not covered. The bench sources wait for ready.
   * - I5
     - STATUS and the ingest status registers had no reset value in the
       document. The RTL resets all of them, MESH_ACTIVE included, to 0.
     - low
     - Reset value 0 given in the register table and the reset table.
     - Run test=reset_both reads STATUS bits 0 to 3 after reset. MESH_ACTIVE
       and the ingest status registers after reset are not covered.
   * - I6
     - The document did not say what an unaligned address does or what
       ahb_hrdata holds. The RTL ignores ahb_haddr[1:0], sends unmapped word
       accesses through the crossing, and changes ahb_hrdata only when an
       access through the crossing completes (read value, or 0 after a write)
       or on rst_h.
     - low
     - Document completed.
     - Not covered.
   * - I7
     - The document said a TIMEBASE write loads the count in the cycle the core
       side executes it. The RTL holds the new count from the next cycle, and
       the release, cutoff and start decisions, which are registered, follow it
       from the third cycle.
     - low
     - Document corrected, with the outcome for arrivals and checks in those
       cycles.
     - Run test=frame loads the timebase and reads it back, which cannot see
       the cycle. The checks around the load are not covered.
   * - I8
     - The document put the mesh swap at the pick of band 0. The RTL swaps
       three cycles after the pick, before the band reads the mesh. A MESH_NODE
       write or a commit in the cycles up to the swap was not given.
     - low
     - Document corrected. Writes up to and including the swap cycle get
       ERROR, and a commit in the swap cycle is refused.
     - Run test=frame covers writes between an accepted commit and the swap.
       The swap cycle itself is not covered.
   * - I9
     - The latest start was stated only for a band that is waiting at S. A band
       whose range is calculated after S starts at once, and a start at S
       uses only rows whose last beat was accepted by S - 6.
     - low
     - Document completed.
     - Not covered. In test=rows the late rows end 400 cycles after S.
   * - I10
     - A camera or overlay row ended early by its last beat becomes resident
       with the words it did not write left over from the row before. The
       document did not say so.
     - low
     - Document completed.
     - Not covered. The bench sends no short row with a last beat.
   * - I11
     - A software entry write in the cycle of a pick, and a generator write in
       the cycle of a retire, had no stated outcome.
     - low
     - The written entry is left out of that pick. The generator never meets
       a retire, because it writes only invalid entries.
     - Not covered.
   * - I12
     - The document said a FRAME_BASE write applies at the first frame
       boundary after the core side executes it. At a boundary in the next
       cycle with no earlier write pending, the RTL continues from
       D0 + FRAME_PERIOD and applies the new base one frame later.
     - low
     - Document corrected. The boundary in the cycle after the write may go
       either way, and every later boundary uses the new value.
     - Run test=frame re-anchors a frame with a write far from the boundary.
       The cycle case is not covered.
   * - I13
     - Writes of CUTOFF_LEAD, START_LEAD, RELEASE_LEAD, ROW_MARGIN,
       POSE_MAX_AGE, POSE_INTERVAL, HORIZON_MAX and GEN_ENABLE meeting the
       band or binding that uses them had no stated outcome.
     - low
     - The cycles in which each register is read are given, with old or new
       value allowed inside them.
     - Not covered. Run test=backpressure clears GEN_ENABLE and the table, but
       not at a generator write.
   * - I14
     - Mesh writes against the active mesh reads, camera against overlay
       writes, and a pose sample against a binding in progress had no stated
       outcome.
     - low
     - Stated. The first two never meet on one macro, and a binding keeps the
       samples it started with.
     - Not covered as a meeting.
   * - I15
     - An access meeting the fall of rst_core_n or of hresetn had its outcome
       only in the crossing text.
     - low
     - Added to the table of concurrent requests, with OKAY or ERROR and the
       read value for a core reset, and no response and old or new value for
       a bus reset. A bus reset alone never gives ERROR.
     - Runs test=reset_core, test=reset_host and test=reset_bus.
   * - I16
     - Counter clear against increment, software entry write against retire of
       the same entry, and the tie between two equal deadlines at a pick are
       stated but no bench run makes them meet.
     - low
     - None in the document. Each needs a run that aims a write at a known
       cycle, which the crossing does not allow from the bus, or two entries
       with one deadline.
     - Not covered. The tie needs only a bench case with two equal deadlines.
   * - I17
     - MESH_ACTIVE is specified but never read by the bench (every STATUS read
       masks bit 4), and hsize values 4 to 7 are never sent.
     - low
     - None in the document. A STATUS read with bit 4 after each swap and an
       hsize sweep would cover both.
     - Not covered.
   * - I18
     - LANES = 2 is specified, with its throughput, but the bench and the
       reference model are built for one lane.
     - medium
     - None in the document. make test-lanes, make test-workload-2 and make
       test-first-beat build the bench with LANES = 2 and run test=lanes,
       test=workload and test=first_beat, whose bands are spaced for one lane.
     - Runs test=lanes, test=workload (band_cycles 4,097 at two lanes) and
       test=first_beat. The other runs expect one lane's timing.
   * - I19
     - Timebase wrap is specified through signed differences, but no run puts
       a release, cutoff, start or deadline across the wrap.
     - low
     - None in the document.
     - Not covered.
   * - I20
     - A FRAME_BASE write executed in the cycle before a frame boundary, while
       an earlier FRAME_BASE write or the start at enable is still waiting for
       a boundary, is taken at that boundary, and the flag that marks a waiting
       base stays set (band_scheduler, base_pending). The next boundary then
       starts from FRAME_BASE again instead of D0 + P, so that frame's bands
       get the deadlines of the frame before, which are already past.
     - medium
     - Fixed in band_scheduler after release 1.1. At the write of band 0,
       base_pending is loaded with frame_base_written and not base_pending,
       which covers a waiting write and the start at enable. The table of
       concurrent requests states the outcome. Software cannot keep a write
       away from a boundary, because the cycle in which the core executes an
       access cannot be observed.
     - Run test=entries (FRAME_BASE written six, seven and eight core cycles
       after the release of the band before a boundary, with and without a
       waiting write), which fails on the RTL of release 1.1.
   * - I21
     - The slave takes the write data from ahb_hwdata in the hclk cycle in
       which it passes a write to the crossing, which can come after hresetn
       has fallen and before rst_h takes effect. A write interrupted by a bus
       reset can then land with whatever the master drives on ahb_hwdata at
       that edge, not only with the old or the written value.
     - low
     - Stated in the table of concurrent requests and in the crossing text.
       An AHB master that holds ahb_hwdata through the reset, as the bench's
       does, sees only old or new values.
     - Runs test=reset_bus and test=reset_host, with a master that holds
       ahb_hwdata. A master that changes it at the reset was run only in a
       short unit simulation (29 of 120 trials took the changed data).
   * - I22
     - The minimum reset lengths were given as 16 clk_core and 6 hclk cycles
       without a derivation. The logic needs 7 clk_core edges of rst_core_n,
       set by the register crossing's round trip, and 3 hclk edges of
       hresetn, set by the reset of ahb_hreadyout.
     - low
     - The minimum is the tested 20 ns (18 clk_core and 6 hclk cycles), with
       the lengths that the logic needs derived in *Slice compositor
       integration notes*, section Resets.
     - Bench reset runs at 20 ns. The shorter lengths were checked only in
       short timed unit simulations of the reset edges.
   * - I23
     - With LANES = 2, the taps of the two lanes in one ring macro can need
       three words, or words two or more apart, which the pair selection
       (tap_fetch, pick_pair) never reads. Band 0 at a horizontal scale of 7.5
       on the zero mesh gave a wrong pixel 3 in beat 1, and scales from 6.25 to
       8 of either sign and meshes with steep dx failed.
     - high
     - Fixed in tap_fetch after release 1.1. Such a job is served in two
       passes, the second for lane 1's words, and is held for one to three
       cycles. The LANES = 1 netlist is unchanged.
     - Run test=lanes of make test-lanes, the bench built with LANES = 2,
       which fails on the RTL of release 1.1.
   * - I24
     - A luma range with an odd first row Llo and Lhi = Llo + 7, capped or
       not, needs row Llo + 7, whose chroma row goes to the slot of chroma row
       Clo, which the band needs. The hold rule keeps that row out, so the band
       waits to its latest start and is counted as a residency clamp.
     - medium
     - Fixed in band_scheduler after release 1.1. Lhi is capped at Llo + 6
       for an odd Llo, which gives the pixels that the cut band gave.
     - Run test=rows (band 8 with L 33 to 39, band 9 with L 37 to 43), which
       fails on the RTL of release 1.1.
   * - I25
     - A band picked fewer than about 21 cycles before its cutoff showed its
       first pixel up to 45 cycles after the pose beat at T - 2, because the
       mesh extent scan (17 or 18 reads) started only at the pick.
     - high
     - Fixed in band_scheduler, mesh_store and pose_table after release 1.1.
       The scan runs ahead of the pick for the valid entry with the earliest
       deadline, on the macro that will be active for it, and the retire
       loads the bind time at once. The bound still fails, by up to 21
       cycles, for a band whose entry became the earliest shortly before its
       pick (a software write) and for a band 0 picked shortly after an
       accepted MESH_COMMIT. The interface states the exact cases (I26, I32
       and I33).
     - Run test=late (picks 0 to 64 cycles before T, and a band 0 that swaps
       the mesh) and run test=lanes, both failing on the RTL of release 1.1.
       The two remaining cases are not covered by a bench run.
   * - I26
     - A band 0 whose mesh extent scan has ended on the active macro, picked
       at its cutoff with an accepted MESH_COMMIT executed in the cycle of the
       pick, takes the commit and needs the new mesh, so it scans after its
       pick and shows its first pixel 44 cycles after the pose beat at T - 2.
       The interface excluded commits only in the 24 cycles before the pick
       and in the cycle after it, and I25 gave a third wording.
     - medium
     - The interface gives the cycle in which each change of the scan target
       starts the scan (E + 2 for a commit executed in cycle E) and states
       that a band scans from P + 3 if the last scan started by P + 1 does not
       match it, which covers a commit in the cycle of the pick or the cycle
       after it. The bound is then stated through the cycle in which the
       band's scan starts. Confirmed by reading mesh_store and by a unit
       simulation of band_scheduler, mesh_store and pose_table: a commit from
       26 cycles before to 4 cycles after the pick of band 0, picked 0 to 24
       cycles before T, 775 cases, all as stated.
     - Not covered by a bench run. Run test=late covers a band 0 that takes a
       commit made long before its pick.
   * - I27
     - The bound had no condition on the display. A band picked at its cutoff
       right after a band whose last beats wait for disp_ready shows its
       first pixel only after those beats, and the job sequencer stops while
       the output FIFO holds four or more of them.
     - medium
     - The interface's bound and the specification's allowance for the pixel
       path require disp_ready at 1 from the first beat of the band before to
       its last, and the interface lists the case with its cause. Confirmed by
       reading display_out and by runs test=late and test=lanes (LANES = 2)
       on the bench built with a monitor and disp_ready forced low. A stall in
       the middle of the band before made it end two cycles before the next
       band's pick at its cutoff, and that band showed its first pixel 24
       cycles (23 with LANES = 2) after the pose beat. A further stall of 10
       cycles (6 with LANES = 2) from T - 5 moved it to 27 (29) cycles. The
       beats stayed bit exact.
     - Not covered by a bench run. Run test=backpressure stalls the display
       but measures no latency.
   * - I28
     - Bindings through cases 2a to 2d were not listed as exceptions to the
       bound, the interface gave them up to 40 cycles, and the
       specification's allowance gave band_bind 7 cycles whatever the case.
     - medium
     - The bound requires case 1, the specification's allowance for band_bind
       is stated for case 1, and the interface gives the delay of the first
       pixel for each other case: 2 cycles for 2b, 3 for 2c and 2d, 28 for
       2a. Confirmed by reading pose_table (case decision two cycles after the
       request, 16 divide and 9 scale steps for 2a) and band_scheduler (one
       more cycle for a reused warp), and by a unit simulation with one band
       per case picked 10 cycles before T (band_bind at T + 2, T + 30, T + 4,
       T + 5 and T + 5 for cases 1, 2a, 2b, 2c and 2d).
     - Not covered by a bench run. Run test=fallback checks the warps of the
       cases but not their latency.
   * - I29
     - The cycle in which a band picked 0 to 2 cycles before its cutoff binds
       was given three ways (at T, three cycles after the pick, one cycle
       after the retire), and the cycle of the retire was not given. A sample
       that becomes visible between these cycles changes the warp.
     - medium
     - Binding states that a band picked three or more cycles before T binds
       at T and any other band three cycles after its pick. Pick and retire
       states that the retire follows the pick by one cycle, and the
       specification's pipeline text gives the extent request in P + 2, the
       cutoff compared from P + 2 and the binding at T or in P + 3, whichever
       is later. Confirmed by reading band_scheduler and pose_table and by a
       unit simulation: for picks 0 to 4 cycles before T, a sample whose last
       beat came two cycles before that binding was bound and one a cycle
       later was not.
     - Run test=late (first pixel 24, 23 and 21 cycles after the pose beat for
       picks 0, 1 and 6 cycles before T). Which sample a band bound in P + 3
       takes is not covered by a bench run.
   * - I30
     - "A new commit restarts the scan" and "A new earliest band restarts the
       scan" had no scope: for a band with n other than 0, for kept results,
       or for a band's own scan after its pick.
     - low
     - The specification and interface state that the scan starts whenever the
       target's mesh row or macro changes, so a commit restarts it only for a
       target with n = 0, and a new earliest entry of the same row and macro
       keeps it. A restart drops the reads still due and the kept results. No
       scan ahead of the pick starts from a band's request until its last row
       has started, so nothing restarts a band's own scan, and a change in that
       time starts the scan at the start of that row. The latency that results
       is given through the cycle in which the scan starts. Confirmed by reading
       mesh_store and by unit simulations: a commit with a band 5 target, a new
       earliest entry in the same row, entry writes and a commit during a band
       and during a band's own scan, and a commit during a scan on the active
       macro, which restarted it on the shadow one cycle after the commit was
       accepted.
     - Not covered by a bench run.
   * - I31
     - The interface said that the pixel path never reads the shadow mesh,
       and the table of concurrent requests said that a binding never meets
       the mesh cell of the band before because a band is picked only after
       the last tap read of the band before. The scan ahead of the pick reads
       the shadow for a band 0 while a commit is pending, and the scan for the
       next band runs during the last row of the band before.
     - low
     - Mesh load and commit states when the shadow is read and that every
       MESH_NODE write is refused then. The row of concurrent requests gives
       the reason that holds: the scan changes only the start nodes, which
       the band before has taken at the start of its last row. A row for an
       entry write or commit against the scan states that only the first
       pixel moves. Confirmed by reading mesh_store.
     - Runs test=late and test=lanes, each with a band 0 that takes a pending
       commit, bit exact. The meeting with the band before is not covered by
       a bench run.
   * - I32
     - The exception "up to 21 cycles more" applied to every band picked at
       or before its cutoff, but a band that scans after its pick misses the
       bound only when picked 19 or fewer cycles before T (even mesh row j)
       or 20 or fewer (odd j).
     - low
     - The interface gives the first pixel of a band whose scan starts in
       cycle s as s - T + 41 cycles after the pose beat (s - T + 42 for an
       odd j), so the bound needs the scan to start by T - 17 (T - 18), and a
       band that scans after its pick shows 44 - k (45 - k) cycles. Confirmed
       by a unit simulation of band_scheduler, mesh_store and pose_table: an
       entry written 1 to 26 cycles before its pick into an empty table, picks
       0 to 24 cycles before T, bands 5 and 40, 1,300 cases, all as stated.
     - Not covered by a bench run.
   * - I33
     - Rewriting the earliest entry in place, with the same deadline and a
       band in another mesh row, keeps it the earliest but changes the row
       that its band needs, and the documents did not say what follows.
     - low
     - The interface lists the rewrite among the changes of the scan target:
       the scan starts three cycles after the write is executed, one cycle
       sooner than for a write that makes another entry the earliest, and the
       band waits for it or scans after its pick. The band's pixels use the
       new row. Confirmed by reading band_scheduler (the band of the earliest
       entry is registered once, the entry itself twice) and by a unit
       simulation: rewrites up to 26 cycles before the pick, picks 0 to 24
       cycles before T, 675 cases, all as stated.
     - Not covered by a bench run.
   * - I34
     - Five statements could not be checked: whether matching results must
       come from a scan that has ended, the tie rule of the scan target, the
       length of a scan ("about 20 cycles"), a TIMEBASE load between the
       sample and the first pixel, and the cycle at which the rows count as
       resident for the bound.
     - low
     - Stated: a band waits for a running scan and never uses partial
       results, the target ties to the lowest index as the pick does, a scan
       ends 19 cycles after its start for an even mesh row and 20 for an odd
       one, the bound assumes no TIMEBASE load between the sample's last beat
       and the first disp_valid, and it needs the last beat of each row of
       the range no later than one cycle after the band binds. Confirmed by
       reading mesh_store, band_scheduler and ingest, and by unit
       simulations: every band that waited for a running scan took the
       maximum from the scan's last word, two entries with one deadline gave
       the target of the lower index, and resident flags that rose four
       cycles after the binding still gave band_start four cycles after
       band_bind, five cycles after it one cycle later.
     - Not covered by a bench run.
   * - I35
     - The cases of I26, I32 and I33 were a fault against the specification's
       bound, not a statement to document. A band whose entry became the
       earliest shortly before its pick, whose earliest entry was rewritten
       with another mesh row, or a band 0 picked shortly after an accepted
       MESH_COMMIT showed its first pixel up to 44 - k cycles after the pose
       beat at T - 2, missing 24 for k up to 19 (20 in an odd mesh row).
     - high
     - Fixed in band_scheduler and mesh_store. The extent and start nodes of
       the active mesh are kept in a flop table, rebuilt after each swap, and
       those of mesh row 0 of a pending commit in a record that a 17-word
       scan fills, so no band reads a mesh word between its pick and its
       first pixel (specification, Mesh table). The scan ahead of the pick,
       which I25 to I34 describe, is gone, and a commit takes effect at the
       first band 0 picked 18 or more cycles after it.
     - Run test=late: 68 bands whose entry is written, removed or rewritten,
       or whose band 0 follows a MESH_COMMIT, 1 to 25 cycles before a pick 0
       to 20 cycles before T, each held to its exact first disp_valid, and a
       band 0 picked 17 and 18 cycles after a commit. It fails on the RTL
       before the fix. Run test=rows reads every row of the table.
   * - I36
     - A band whose first pixel's taps span two words of a ring macro showed
       its first pixel one cycle late: 25 cycles for a band picked at its
       cutoff with a pose of c = 7.5 px, 22 for one picked long before, and
       with LANES = 2 and lanes in two passes 25 at k = 0. Every window is
       emptied at band_start, so the first job read one word and was held a
       cycle for the second.
     - high
     - Fixed in tap_fetch. A job reads its first word of a macro whose
       window is still empty from the head of the coordinate queue, a cycle
       before the read stage. With LANES = 2 a first pass that leaves a
       macro idle reads the second pass's word of the other parity, and the
       first job stays two cycles in the read stage, so both builds give 21
       cycles and 24 - k for k < 3 where pixels 0 and 1 lie at most 8 pixels
       apart. I38 covers the rest.
     - Run test=late: bands 0 to 64 cycles before T whose first taps cross a
       word in luma and chroma, in chroma alone, from an odd word, at scales
       of 7.5 of both signs, and where pixel 1 reads a row that pixel 0 does
       not, each held to its exact first disp_valid. Run test=lanes (make
       test-lanes): first jobs with lanes apart in one or two passes, up to
       8 pixels apart. Both fail on the RTL before the fix.
   * - I37
     - The interface left an entry that software writes in the cycle of the
       pick out of that pick, and it takes the cycle of a write to be the cycle
       in which the core side executes it. The register file registers the
       BAND_ENTRY write, so the table takes it one cycle after its execution.
       An entry removed or rewritten by a write executed in the cycle of its
       pick is picked with its old contents, its band runs and BANDS_DONE
       counts it. A write executed one cycle earlier leaves the entry out.
     - low
     - The interface now states that a write executed in cycle E reaches the
       table in E + 1, where it leaves the entry out of the pick, and that the
       new contents can be picked from E + 2. The RTL is unchanged, because
       software cannot place the cycle of execution, so a write close to the
       pick is a race with either timing, and leaving the entry out in E as
       well would put the register decode into the pick path.
     - Run test=pick_writes: a write of valid 0, and one of valid 1 with
       another band and a later deadline, executed 3 cycles before to 3
       cycles after the cycle in which the entry would be picked, each
       followed by a read of BAND_BUSY, the bands that leave checked against
       the model and every counter read once those bands have left. It runs
       in make test (make test-pick-writes), outside the sign-off bench. The
       same run, with the entry expected to be left out by a write executed in
       the cycle of the pick, fails at that write.
   * - I38
     - The fix of I36 still gave 25 cycles for a band picked at its cutoff,
       and 22 for one picked long before, where the first beat reads three or
       four words of one ring macro. With LANES = 1 and a mesh cell that adds
       1 px per output pixel, a = 7.5 and c = 7.0 px put pixel 0 in word 0
       and pixel 1 in words 1 and 2, and the second job was held a cycle for
       its second word. With LANES = 2, 8.5 px per pixel and c = 7.5 px, lane 0
       read words 0 and 1 and lane 1 words 2 and 3, and the first job stayed
       three cycles in the read stage. The first read came in the cycle in
       which the first coordinates arrived, and four words of one
       single-port macro need four cycles, one more than the first beat had.
     - high
     - Fixed in band_scheduler and tap_fetch. band_bind and band_start are
       raised without a register, so the lanes start the first job in the
       cycle of the binding and the first job leaves the coordinate queue a
       cycle earlier. The first beat's reads then have four cycles of each
       macro. With LANES = 1 the second job stays two cycles in the read
       stage, and with LANES = 2 the first job three, so both builds give 21
       cycles and 24 - k for k < 3 for every warp and mesh.
     - Run test=first_beat (make test-first-beat, on both LANES builds):
       49 bands whose first beat reads three or four words of one ring
       macro, in luma and chroma or in chroma alone, from an even or an odd
       word, with pixel 1 right or left of pixel 0, picked 0 to 10 cycles
       before T, each held to its exact first disp_valid. On the RTL before
       the fix 44 bands at LANES = 1 and 37 at LANES = 2 come out a cycle
       late.

Mesh table review
-----------------

The mesh table of I35 (*Slice compositor specification*, section Mesh table,
and the changed sections of *Slice compositor interface*) was reviewed against
the requirements alone, first in a form with one table for each mesh macro,
filled by a scan of all 145 words after each commit.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Bring-up as the integration notes give it: the first commit after reset
       is executed in cycle E, and GEN_ENABLE follows after two register
       accesses, about E + 30 to E + 60. A band 0 released at enable, or a
       released band 0 entry written just before the commit, is picked before
       the commit's scan has ended, so it keeps the undefined mesh, frame 0 is
       warped with unknown nodes, and four-state simulation carries the
       unknown rows into the ready outputs.
     - high
     - Until the first commit after reset has taken effect, no band with
       n = 0 is picked before E + 18 of a pending commit. Later commits keep
       the rule that a band 0 picked before E + 18 uses the active mesh.
     - Run test=reset_core: after a core reset, a released band 0 entry and
       the first accepted commit written back to back. Band 0 is picked in
       E + 18 and takes the new mesh. The run fails on the RTL without the
       hold.
   * - M2
     - Two tables of 1,600 bits take 3,200 flops, about 1,580 um2 with their
       select, and the starting utilization of the fixed outline then comes
       within about 0.2 points of the floorplan check's bound of 53% (r13's
       netlist). The units table still gave mesh_store 1,000 cells.
     - medium
     - One table for the active mesh, rebuilt from the active macro during
       band 0 after each swap, and a 160-bit record of mesh row 0 of a
       pending commit: 1,760 flops. The units table gives mesh_store's
       synthesized size.
     - Floorplan check in CI (starting utilization). A build of the two-table
       form on the fixed die started at 53.4% and failed it; the one-table
       form starts at 51.8%.
   * - M3
     - "Mesh row" named both a row of cells (16, j = 0 to 15) and a row of
       nodes (17), so the bit count of the table could not be checked.
     - low
     - The table holds dy_min and dy_max of each mesh row j, taken over node
       rows j and j + 1, and the start nodes of each node row r.
     - Documents.
   * - M4
     - The concurrent-request row of two register accesses said that every
       update after a write is done before the next access, which the reads
       after a commit are not.
     - low
     - The row says that those reads go on and why no access can see them
       (MESH_NODE writes and commits are refused while a commit is pending).
     - Documents.
   * - M5
     - The RTL freeze record of an earlier change was reworded for the new
       design instead of being extended, and the frozen RTL did not name the
       change.
     - low
     - The old wording is restored and the mesh table is added to the record
       and to the frozen RTL, with its reason.
     - Documents.

The review could not check the table's read timing at 880 ps a stage, the
effect of the added gated leaves on the clock tree, or the netlist area after
r13. These are taken from the synthesis and layout of the change.

Clock tree and grid review
--------------------------

The clock tree and grid of *Slice compositor specification* (sections Clock
tree and Power grid) changed from the plan, and the changed sections were
reviewed against the requirements alone. Short cases were run on the kit's
deck, OpenSTA and pdngen where a finding needed them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The 0.544 um M6 by 0.544 um M7 crossings get V6 arrays narrower than
       their M7, which the deck flags (V6.M7.AUX.2), and the 0.504 um M5
       straps over the macros break the deck's 0.48 um maximum width (M5.W.2)
       on 176 straps.
     - high
     - V6.M7.AUX.2 is one of the rule classes that stock blocks break and that
       sign-off does not judge (21,471 markers in the r10 run). The macro M5
       straps are reduced to 0.408 um, an odd multiple of the minimum and in
       the width table, after run r11, which was built with 0.504 um.
     - Sign-off drc of the first run with 0.408 um straps (not yet run).
   * - K2
     - The trunk's vias are single VIA67 and VIA56 cuts inside a 0.16 um wire,
       which the deck flags (V6.M7.AUX.2, V5.M6.AUX.2).
     - medium
     - None for sign-off: both are unjudged stock classes (r10: 21,471 and
       3,483 markers). A fixed bar via of the trunk width would clear them.
     - Sign-off drc of run r11.
   * - K3
     - The tree misses 350 ps and 80 ps by its own estimate (419.8 ps, 88.8 ps
       on the r10 placement), since no change removes a tree level. A gated
       register sees the trunk, six buffer levels, the gate and wire, about
       400 ps.
     - high
     - A hand-built top level from the root (four buffers, then 16 taps on a
       4 by 4 grid) with the clock gates fed from the taps was built in runs
       r12 to r15. Extracted, r15's latest register reads 408.5 ps, so the
       case stands and is taken up under K13.
     - Own clock tree check, runs r11 and later.
   * - K4
     - In shift, scan_en held at 1 stops OpenSTA at every ICG, so the chains
       behind the gates would go unchecked.
     - high
     - Sign-off times those registers (r10 reported shift-mode hold misses at
       gated registers such as turn_word in tap_fetch). The flow's own shift
       repair sets scan_en free. The flow's CI check of the shift SDC reads
       the same case analysis and does not see those endpoints.
     - Sign-off slack in shift; flow stages cts_shift and eco_shift.
   * - K5
     - The VDD and VSS feed rows are 25 um apart, an exact multiple of the 12.5
       um band pitch, so one shift per M6 set cannot put a strap of each rail
       under its own rows. A missed row costs about 10 mV.
     - medium
     - The 1.9% estimate was solved on the straps as drawn, misses included.
       Pitches for which 25 um is an odd multiple of the strap spacing (8.333
       um in the band) would align both rails.
     - Sign-off ir of run r11.
   * - K6
     - Several SRAM leaf buffers can hang on one tree net (the six north luma
       macros lie within 130 um), adding about 55 fF, which delays every sink
       below it by 25 ps or more, after the arrival used to choose the net.
     - medium
     - One leaf per net, with the leaf's load in the arrival estimate, from
       commit 71e4307 to run r15 (SRAM pins 341.3 to 357.3 ps extracted in
       r15). From run r16 each SRAM leaf has a gate-level buffer of its own.
     - Own clock tree check.
   * - K7
     - A clock gate's clock pin arrives about 142 ps before its registers and
       its enable setup is about 50 ps, so logic into an enable has about
       710 ps, not the 880 ps stage budget.
     - medium
     - None needed so far: setup is met at placement (WNS -0.7 ps with ideal
       clocks, r11) and after the tree. The stage budget should carry a row
       for enable logic.
     - Setup at SS in sign-off.

Hand-built top level review
---------------------------

The clock tree was changed to a hand-built top level (trunk, four branch
buffers and 16 taps on the trunk rule, clock gates on the taps, the tree
builder below them, branch and port register padding, one SRAM leaf buffer a
net) and the chains are stitched again after the tree. The change was read
against the requirements, and the cases below were worked on an r11-sized
build of it with the own clock check at SS and OpenSTA at FF, before routing.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K8
     - The wide rule does not lower the resistance that sign-off sees. In r11
       the trunk net is routed 0.16 um wide (151.1 um on M6, 99.1 um on M7),
       and the extraction gives it 11.8 and 12.2 ohm/um, the values of the
       minimum width, because the extraction rules hold one width a layer.
       The estimate divides the resistance by five, so the trunk wire's
       Elmore delay is about 16 ps in the estimate and 50 ps extracted, and
       the root and branch nets of the top level lose about 14 ps more.
     - high
     - The estimate takes the layer's own resistance for ruled nets (commit
       130744a). On r15's final database it then reads 263.7 ps to the tap
       output against 237.3 ps extracted, because the platform's capacitance
       (0.147 to 0.176 fF/um) lies above the extracted 0.106 to 0.131 fF/um.
       From run r16 the rule keeps the minimum width at double spacing.
     - Own clock check with the extracted parasitics of run r12.
   * - K9
     - Insertion is over the limit before routing. Latest sink 367.4 ps at
       SS (placement parasitics), of which 184.3 ps on the ruled nets, 64.4
       ps upper levels, 33.5 ps gate, 38.3 ps leaf and 46.9 ps wire. 19 of
       the 22 SRAM leaf buffers hang on tap nets with runs of 82 to 100 um,
       which lift the latest register from 359.3 to 367.1 ps.
     - high
     - The gates now hang on the taps directly and the builder works only
       below them (commit 71e4307). On the r12 placement the latest sink is
       355.8 ps with placement parasitics, so the limit is still missed, by
       the 180 ps of the trunk and top level.
     - Own clock check, run r12b (tree stage), and the extracted figure of
       the next routed run.
   * - K10
     - Skew with the SRAM clock pins is 130.8 ps. The SRAM target (267.8 ps)
       is chosen before the branch padding, which raises the register floor
       to 307.1 ps, and the leaf model runs about 25 ps late. Registers alone
       spread 60.3 ps.
     - high
     - The SRAM leaves are placed after the branch padding and padded
       themselves (commit 71e4307). On the r12 placement the SRAM pins
       arrive at 298.9 to 316.9 ps and skew is 71.5 ps with placement
       parasitics.
     - Own clock check, run r12b (tree stage), and the extracted figure of
       the next routed run.
   * - K11
     - The chain order limits each link to a 15 ps later leaf at SS, which
       does not bound hold at FF. At FF 167 SI endpoints miss before the
       repair (worst -17.9 ps), because the padding balanced the gated and
       ungated branches at SS only (a 10.6 ps step at SS is 19.9 ps at FF).
     - medium
     - The chain order counts the clock derate below the last shared net
       as skew, with an 8 ps step (commit 71e4307). On r11's tree the hold
       cells on chains after the repair fell from 642 to 82. The padding at
       FF is not checked.
     - Hold cells on chains (make hold-report) after the repair of run r12.
   * - K12
     - Two registers on different taps share about 133 ps of clock path, so
       OCV on the unshared part is about 20 ps, twice the stage budget's 10
       ps. Setup after the repair was -4.9 ps at SS on the r11-sized build.
     - low
     - Budget OCV as a tenth of the unshared clock path, or share the tree
       deeper.
     - Setup at SS after the tree and in sign-off.

Not checked in this review: routing resources of the ruled nets on M6 and
M7, skew, port register window and hclk balance at FF, enable setup at the
gates, SRAM input hold at FF, and DRC of the wide wires.

Tree below the taps review
--------------------------

Run r15's extracted clock paths showed that the trunk and top level take
237.3 ps to the tap output and the tree below the taps 171.2 ps to the latest
register. The clock tree of *Slice compositor specification* was changed below
the taps (gate copies and one leaf level within each tap cell, 32 taps) and at
the top level (SLVT, minimum-width rule), and the changed sections Clock tree
and Floorplan were read against the requirements alone. Short cases were run
in OpenSTA on the kit's SS and FF Liberty where a finding needed them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K13
     - The plan gave the trunk and top level 287 ps of r15's 408.5 ps, but
       that figure counted the two builder levels below the clock gate (54.6
       ps) with them. The path report puts the tap output at 237.3 ps, near
       what five buffer stages over about 400 um can give at SS, and the
       larger loss below the tap (171.2 ps), where each gate stood at its tap
       while its registers spread over several tap cells.
     - high
     - The tree below the taps stays in its tap cell: a gate copy and one leaf
       level per leaf of at most 32 registers (24 from run r22 on, for the
       clock pin slew at TT), taps on an 8 by 4 grid. The top
       level is SLVT on the minimum width. The clock tree check names the
       parts of each path (commit 840e537).
     - Run record r16 (tree stage on r15's placement, attempts 5A to 5R) and
       the own clock check on the extracted result of runs r16 and r17 (r17:
       313.4 ps, skew 45.2 ps, 244.2 ps to the tap output).
   * - K14
     - Repeaters in the 104 um and 52 um nets of the top level add a stage of
       about 36 ps and save about 18 ps of wire and load.
     - medium
     - No repeater below the root. A trunk repeater gained 1 ps at the tree
       stage (attempt 5G), so none is placed.
     - Run record r16, attempt 5G.
   * - K15
     - One hold cell per SRAM input was said not to be enough at FF once the
       SRAM clock arrives after the launching register.
     - low
     - None. Run r15 met hold at FF in both modes with 84 hold cells at SRAM
       inputs and 4,774 hold cells in all.
     - Hold cells by class (make hold-report) on runs r16 and r17 (r17: 108
       at SRAM inputs, 4,876 in all, hold met at FF in both modes).
   * - K16
     - With scan_en held at 1 by case analysis, OpenSTA passes no clock edge
       through an ICG, so gated registers drop out of shift timing in any
       session that reads the shift SDC unchanged.
     - high
     - None needed. Every flow session that times shift (tree repair, ECO
       shift, ECO and the routed hold stage) sets scan_en free, and sign-off
       times the gated registers in shift.
     - Sign-off hold in shift, and the shift reports of the flow stages.
   * - K17
     - A gate copy's clock pin arrives about 64 ps before its registers and
       an ICGx4 needs 49 ps of setup at SS, so an enable launched from the
       latest tap into a copy on the earliest tap has about 856 ps, less than
       the 880 ps stage. The enable net now reaches every copy.
     - medium
     - None in the plan. The clock gating checks are timed in every repair
       stage and in sign-off, as with the gates on the taps before (K7).
     - Setup at SS after the tree, at global routing and in sign-off.
   * - K18
     - The pin to tap target is 210 ps, while the estimate puts the tap
       outputs at 235.6 to 268.8 ps, and the plan did not say whether its
       figures carry the 5% late derate. The register spread of 48.7 ps grows
       to about 66 ps between quarters once the unshared path is derated.
     - medium
     - Every tree-stage figure is timed with the func SDC, late derate
       included. The estimate takes the ruled nets at the platform's
       capacitance, about 40% above extraction, which read 26 ps high at the
       tap output on r15. The targets stand and the actual split is reported.
     - Own clock check on the extracted result of runs r16 and r17.
   * - K19
     - The hclk chain was sized from its first buffer, which is driven by the
       pin's slower edge (22.7 against 19.5 ps a stage at SS), so the chain
       came out about 14% short, and its delay scales by 0.52 from SS to FF
       against 0.53 to 0.66 for the clk_core cells.
     - low
     - The chain is sized from its second buffer. It is balanced at SS only,
       and shift hold between the clocks at FF is left to hold repair.
     - Hold cells on crossings (make hold-report) and sign-off hold in shift
       on runs r16 and r17 (r17: 11 crossing cells, shift hold +11.5 ps at
       FF, hclk's mean 27 ps after clk_core's at SS).

Not checked in this review: whether sign-off's equivalence check proves the
gate copies (it could not read r16's netlist, and passed on r17's), nested
clock gates, the exact grid track shares and the wire resistance below the
taps.

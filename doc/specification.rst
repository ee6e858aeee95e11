Slice compositor specification
==============================

The slice compositor takes one eye's camera rows, warps them with the newest head
pose and a lens distortion mesh, blends the GPU overlay over the result and sends
it to the display controller in bands of four rows. One instance drives one
2,048 by 2,048 panel at 90 Hz, and the display bridge carries two instances, one
per eye. The block is implemented flat as ``slice_compositor`` on ASAP7 with M8,
M9, V7 and V8 removed, at 900 MHz, with 22 SRAM macros and about 52,000 placed
cells.

What is seen at the ports and registers, including every formula and timing rule
that verification needs, is given in *Slice compositor interface*. This document
covers how the block is built and where its sizes and margins come from.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 50 14

   * - Unit
     - Module
     - Function
     - Cells (estimate)
   * - Ingest
     - ingest
     - camera, pose and overlay ports, ring writes, row residency and hold
     - 3,500
   * - Pose table
     - pose_table
     - last eight samples in flops, binding by stamp, fallback extrapolation
       with one shared divider and multiplier
     - 5,000
   * - Band scheduler
     - band_scheduler
     - 16-entry deadline table, band generator, earliest-deadline pick, row
       range, residency wait and start
     - 5,500
   * - Mesh store
     - mesh_store
     - active and shadow mesh macros, node fetch, mesh table of the dy
       extents and start nodes
     - 1,000
   * - Tap fetch
     - tap_fetch
     - job sequencer, bank reads, three-word windows, tap select for each lane
     - 10,000
   * - Warp lane (LANES of them)
     - warp_lane
     - mesh and affine coordinates, bilinear luma and chroma, YUV to RGB,
       overlay blend
     - 11,000 each
   * - Display output
     - display_out
     - pixel pairing, output FIFO, credit flag, disp handshake, late check
     - 3,000
   * - Registers
     - register_file, ahb_slave
     - AHB-Lite slave (hclk), register crossing, core registers, counters and
       timebase
     - 3,000
   * - Added in layout
     -
     - clock tree leaves, SRAM hold cells, scan enable and reset trees, port
       buffers
     - 3,500

The top level, also ``slice_compositor``, instantiates the 20 ring macros and
shares each macro's single port between ingest and the readers. SRAMs, clock
gates and synchronizers sit behind the wrappers ``sram_256x64``, ``clock_gate``
(ICGx1_ASAP7_75t_L with its test enable on scan_en) and ``sync_2ff``.

The table sums to about 56,500 cells at two lanes against the 52,000 estimate.
LANES (1 or 2) is set from the first synthesis to come nearest the estimate.
That synthesis gave 141,586 cells at two lanes and 106,669 at one (run records
r01 and r02), so LANES is 1 and the planned size is corrected to about 107,000
cells after synthesis. The control units and the crossbar are two to three times
their estimates, and the one lane is 22% of the cells. The mesh table of review
item I35 later took mesh_store from 3,558 to 9,002 cells and the standard cells
of the design from 107,041 to 112,321 (make synth before and after it), and the
first tap job of item I36 took tap_fetch from 23,320 cells (run r21) to 24,168
and the design to 113,433 (run r22). The first beat of item I38 took the band
scheduler from 18,684 cells to 18,770, tap_fetch to 24,125 and the design to
113,476 (run r23).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Period
     - Domain
   * - clk_core
     - 1,111 ps
     - stream ports, rings, pose table, scheduler, tap fetch, lanes, display
       output, core registers and timebase
   * - hclk
     - 3,333 ps
     - AHB-Lite slave and its side of the register crossing

The clocks are asynchronous, and the SDC clock names equal the port names. Setup
uncertainty is 33 ps and hold uncertainty 8 ps in every mode. Setup is closed at
SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets and 10%
on the SRAMs. The SRAM has only a typical view, so every figure that rests on it
is an estimate.

There are two modes. In ``func`` both clocks run at speed and scan_en is held
at 0. In ``shift`` both clocks run at 10 ns with scan_en held at 1, and the two
clocks are timed together because the tester drives them from one source.

Each reset passes through a ``sync_2ff`` in its own domain and is then used as a
synchronous reset, because the ASAP7 scan flop has no asynchronous reset. Each
synchronized reset also crosses into the other domain through another
``sync_2ff``. Every clock gate's enable is the unit's activity OR its domain's
reset, so a synchronous reset reaches every gated flop from any start state.
Pure datapath pipeline flops may go without reset, while every flop that affects
a control output, a valid bit, a counter or a pointer is reset. The reset
lengths and the behaviour of each reset alone are given in
*Slice compositor interface*, section Clocks and resets.

Microarchitecture
-----------------

Ingest writes camera and overlay rows into the rings, one beat a cycle into one
macro at a time, and keeps the residency of every slot. Pose samples go into the
pose table. The band scheduler picks the earliest released band, asks the pose
table for a binding at the band's cutoff, computes the source row range from the
bound warp and the mesh extent, and starts the band when its rows are resident.
The pixel path then produces LANES pixels per cycle in raster order and
display_out sends them as beats.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

The table follows a sample whose last beat is accepted at timebase T - 2 to the
first beat of a band whose cutoff is T, which is picked three or more cycles
before T, binds through case 1 and has its rows resident.

.. list-table::
   :header-rows: 1
   :widths: 50 22 10 18

   * - Stage
     - Unit
     - Cycles
     - Done at timebase
   * - pose input register and table write
     - ingest, pose_table
     - 2
     - T (sample visible)
   * - bind request, pose select and band_bind
     - band_scheduler, pose_table
     - 1
     - T + 1
   * - mesh and affine coordinates, row range in parallel
     - warp_lane, mesh_store, band_scheduler
     - 4
     - T + 5
   * - tap addresses and bank reads of the first beat (SRAM, then register)
     - tap_fetch
     - 3
     - T + 8
   * - tap select from the window registers
     - tap_fetch
     - 3
     - T + 11
   * - bilinear luma and chroma
     - warp_lane
     - 2
     - T + 13
   * - YUV to RGB
     - warp_lane
     - 2
     - T + 15
   * - overlay blend
     - warp_lane
     - 2
     - T + 17
   * - pack, output FIFO and output register
     - display_out
     - 2
     - T + 19
   * - total (limit 24)
     -
     - 21
     -

The scheduler raises band_bind in the cycle in which the pose table answers
the bind request, without a register, and the lanes start the band's first job
in that cycle from the bound warp. The row range takes the same 4 cycles as the
coordinates, so band_start, also without a register, comes in the cycle in
which the first coordinates reach tap_fetch when all rows are resident. A band is picked in cycle P and
retired in P + 1. The retire loads the bind time straight from the picked entry
and raises the band's extent request, which the mesh store sees in P + 2. From
that cycle on the cutoff is compared in every cycle, and the band requests its
binding in the cycle after the timebase has reached T - 1, so at T or in P + 3,
whichever is later. The pose table makes its age test in the cycle of the
request, and the band binds in that cycle. A band picked less than three cycles
before T therefore binds one to three cycles later than the table shows, which
gives 24 cycles for a band picked at T. Such a band has no cycle to spare for a
mesh read after its pick, so the mesh extent and the start nodes come from a flop
table (see Mesh table). Nor has it a cycle to spare for a tap job held for a
word, so the reads of the band's first beat get four cycles of each macro (see
Three-word windows), and both builds give the table's figures for every warp
and mesh.

The units are held to this split by two allowances. For a binding through case
1, the scheduler raises band_bind at most 6 cycles after the last pose beat. The
pixel path raises the first disp_valid at most 18 cycles after band_bind when
band_start comes within 4 cycles of it and disp_ready has been held at 1 from the first beat of the band
before. The pixel path may compute coordinates after band_bind but issues no
ring read before band_start.

Display backpressure never stalls the lanes combinationally. The output FIFO
raises an early full flag (credit_stop) with headroom for every beat in flight,
and the job sequencer stops on that registered flag. The FIFO holds that headroom
plus a margin. Every SRAM output is registered before any logic.

Pixel path
~~~~~~~~~~

Four units share the pixel path.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Owns
   * - tap_fetch
     - job sequencer (x even, y = 4n to 4n + 3, raster order, stopped by
       credit_stop), coordinate job FIFO, tap clamp, bank read front end with a
       three-word window for each luma and chroma bank, overlay reads, crossbar
       tap select
   * - warp_lane
     - coordinate pipeline (mesh and affine) and pixel pipeline (bilinear, YUV to
       RGB, blend), one pixel per cycle
   * - mesh_store
     - streams the four nodes of the current mesh cell to the lanes in step with
       the jobs, prefetching the next cell from the active macro, and gives
       each band dy_min, dy_max and the start nodes from the mesh table (see
       Mesh table)
   * - display_out
     - pairs pixels into beats when LANES = 1, output FIFO, credit_stop, disp
       handshake, late check

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Signals
     - From, to
     - Content and timing
   * - job_valid, job_x, job_y, job_first, job_last
     - tap_fetch to warp_lane and mesh_store
     - x of lane 0 (lane i works on x + i, x steps by LANES) and y, in raster
       order over the bound band, from band_bind on
   * - mesh_n00, mesh_n10, mesh_n01, mesh_n11
     - mesh_store to warp_lane
     - nodes (k, j), (k+1, j), (k, j+1), (k+1, j+1) as {dy, dx} for the job of
       the previous cycle
   * - coord_valid, coord_u4, coord_v4, coord_first, coord_last
     - warp_lane to tap_fetch
     - u4 and v4 (signed, 1/16 pixel, before any clamp) at a fixed latency after
       the job, equal for every lane
   * - tap_valid, tap_luma, tap_fx, tap_fy, tap_cb, tap_cr, tap_fxc, tap_fyc,
       tap_luma_blank, tap_chroma_blank, tap_ovl, tap_ovl_enable, tap_first,
       tap_last
     - tap_fetch to warp_lane
     - four bytes each for luma, Cb and Cr ({P11, P10, P01, P00}, Prc at row r
       and column c), fractions, blank flags and the overlay pixel
   * - pix_valid, pix_rgb, pix_first, pix_last
     - warp_lane to display_out
     - 30-bit RGB at a fixed latency after the taps
   * - credit_stop
     - display_out to tap_fetch
     - straight from a flop
   * - band_reads_done
     - tap_fetch to band_scheduler
     - pulse when the band's last tap read has been issued

Mesh table
~~~~~~~~~~

The row range needs dy_min and dy_max of mesh rows j and j + 1, and the band's
first job needs the start nodes N(0, j), N(1, j), N(0, j + 1) and N(1, j + 1).
mesh_store keeps both for the active mesh in a table of flops, so that a band
reads no mesh word between its pick and its first job. The table holds dy_min
and dy_max of each of the 16 mesh rows j, taken over node rows j and j + 1, and
N(0, r) and N(1, r) of each of the 17 node rows r, 1,600 bits. A pending record
of 160 bits holds the same for mesh row 0 (node rows 0 and 1) of a committed
mesh. The upper half of word 144 is not a node and is left out.

An accepted commit starts the commit scan, which reads words 0 to 16 of the
shadow macro (nodes 0 to 33), one word a cycle, and fills the pending record.
Nothing else uses the shadow macro's port while a commit is pending, so the scan
never waits. It starts in the cycle after the core side executes the commit
(cycle E) and has filled the record in E + 20. A band reads the record two
cycles after its pick, so a pending commit takes effect three cycles after the
pick of the first band 0 picked in E + 18 or later. A band 0 picked earlier uses
the active mesh, and the commit stays pending for the next band 0. Until the
first commit after reset has taken effect the active mesh is undefined, so the
scheduler picks no band 0 before E + 18 of an accepted commit. Software may then
enable bands right after the commit, and the first band 0 takes the mesh.

Band 0 takes its extent and start nodes from the pending record. From the swap
on, the rebuild reads the 145 words of the new active macro in order and fills
the table. It shares the macro's port with the cell reads of band 0, which go
first, so the cells arrive as without the rebuild. Band 0 reads a new cell every
128 / LANES cycles at most, in two words, so the rebuild writes the last table
entry at most 154 cycles after the swap (148 without cell reads), long before
band 0's last tap read (4,096 cycles or more after its start) and so before the
next pick. Simulation assertions in mesh_store check that no band request
comes during the rebuild and that no commit is accepted while the mesh is
read.

At the band's request, two cycles after the pick, mesh_store answers in the
next cycle, from the pending record for a band 0 that takes the swap and from
the table otherwise. The band therefore binds at T or three cycles after its
pick, whichever is later, whatever was written or committed before the pick.
The table and the record have no reset, since the mesh macros hold unknown data
until the first commit has taken effect.

Rings and residency
~~~~~~~~~~~~~~~~~~~

The luma ring holds eight camera rows and the chroma ring four chroma rows, each
covering two luma rows. The overlay ring holds four half-resolution overlay rows
in two macros each, which is two bands. A slot is readable once its row is
complete. Ingest backpressures a stream while the slot it would overwrite holds a
row that the earliest unfinished band needs, released or not, until that band's
last tap read. Overlay rows carry their row number, so ingest realigns after a
missed overlay frame.

Each ring macro has one port, shared in the top level with ce = we OR re and
addr = we ? waddr : raddr. Ingest and the readers never use one macro in the
same cycle because of the hold rule, and an assertion in the top level checks it.

Three-word windows
~~~~~~~~~~~~~~~~~~

A luma word holds eight pixels and a chroma word four pairs, so at unit scale a
bank is read about once every four cycles, and the idle slots carry the windows.
Each luma and chroma bank feeds a window of three words: the even and odd words
around the current tap column and the first word of the row that the bank serves
next. The third word is loaded in an idle read slot before the row turn. Without
it each of the three row turns in a band needs two reads of one bank in one
cycle and costs a cycle. With it the lanes keep one pixel per cycle across row
turns.

With two lanes both select their taps from the same even and odd word of a
bank, placed at the lower lane's word. This covers both lanes when their words
are equal, or adjacent with the higher lane's taps inside its own word. Lanes
further apart in some bank, as at horizontal scales above about six or across
steep mesh cells, make the job take two passes through the read stage. In the
banks where the lanes are apart the first pass places the pair at lane 0's word
and the second at lane 1's, and each lane's first select stage registers load
only in its own pass. A bank that the first pass leaves idle in a cycle already
reads the second pass's word of the parity that the first pass does not use
there.

Every window is emptied at band_start. A job that needs a word of a bank whose
window is still empty reads its first word of that bank in the cycle in which it
leaves the coordinate queue, a cycle before it reaches the read stage. No job in
the read stage can need such a bank, so the read never collides with one. The
band's first job therefore gets two words from a bank without being held.

The first beat can need four words of one bank, two for each of its pixels.
Its reads have the cycle of band_start and the three cycles after it. With
LANES = 1 the first job reads in the first two of them and the second job,
which stays two cycles in the read stage, in the last two. With LANES = 2 the
first pass reads in the first two and the second pass in the last two, and the
first job stays three cycles in the read stage. The first pass's select comes
before the second pass's words reach the window, so its words are never
overwritten too early, and the first pixel comes at the same time wherever the
taps of the first beat fall.

Memories
--------

All 22 memories are fakeram_256x64: 16.72 by 42.0 um, single port, no write
mask, every signal pin on the left edge on M4, 218 ps clock to output, 50 ps
setup and hold and 25 fF on the clock pin. The wrapper registers the read data in
the cycle after a read, so data is valid two cycles after the request and holds
until the next read.

.. list-table::
   :header-rows: 1
   :widths: 14 8 42 16 20

   * - Memory
     - Macros
     - Contents
     - Writer
     - Reader
   * - luma ring
     - 8
     - one camera row of Y each, 256 words
     - ingest
     - tap_fetch
   * - chroma ring
     - 4
     - one interleaved CbCr row each, covering two luma rows
     - ingest
     - tap_fetch
   * - overlay ring
     - 8
     - half an overlay row each, four rows
     - ingest
     - tap_fetch
   * - mesh
     - 2
     - one 17 by 17 mesh each (289 nodes of two 16-bit offsets, two nodes a
       word, 145 words), active and shadow
     - register_file
     - mesh_store

Derived sizes and margins
-------------------------

Stage budget
~~~~~~~~~~~~

A pipeline stage holds about 880 ps of logic at SS.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - clock period
     - 1,111
   * - setup uncertainty
     - minus 33
   * - SDFHx1 clock to output
     - minus 79
   * - SDFHx1 setup
     - minus 22
   * - OCV on the unshared clock path
     - minus 10
   * - remainder
     - 967
   * - after dividing by 1.05 for OCV
     - 921
   * - local skew
     - minus 40
   * - logic per stage
     - 881, used as 880

Band cycles
~~~~~~~~~~~

A frame at 90 Hz is 900,000,000 / 90 = 10,000,000 cycles, and a band interval is
10,000,000 / 512 = 19,531.25 cycles (21.7 us) on average. The generator's floor
arithmetic gives intervals of 19,531 and 19,532 cycles and keeps every frame
exact. A band is 8,192 pixels, so it takes 4,096 cycles (4.55 us) at two lanes
and 8,192 at one.

With the reset values of the leads a band is released 16,000 cycles before its
deadline, binds 10,000 cycles before it and starts 8,600 cycles before it at the
latest. The 1,400 cycles from cutoff to latest start are the time for the rows of
the bound range to arrive, against a camera row period of 10,000,000 / 2048 =
4,883 cycles. For a band whose band_cycles * LANES / 8192 stays within 1.01, the
8,600 cycles from latest start to deadline cover 8,192 cycles of beats at one
lane, 82 cycles of bubbles at the 1% throughput goal and under 24 cycles of
latency, which leaves about 300 cycles. Such a band takes 8,192 cycles (9.1 us)
of its 21.7 us interval.

Signed 32-bit time comparisons hold while all times lie within 2^31 cycles
(2.39 s) of each other. The 20-bit lead registers reach 1,048,575 cycles
(1.17 ms). The extrapolation ratio r counts in 1/4096 of a pose interval, and
its cap of 65,535 limits the horizon to 16 intervals.

Ingest has one ring write port. The camera sends 1,024 even rows of 513 beats and
1,024 odd rows of 257 beats a frame and the overlay 1,024 rows of 513 beats, which
is 1,313,792 beats or 13.1% of the cycles. The display takes 2,097,152 beats a
frame, 21.0% of the cycles at two lanes.

Ring capacity and envelope
~~~~~~~~~~~~~~~~~~~~~~~~~~

An unwarped band needs luma rows 4n to 4n + 4 (Lhi - Llo = 4 of the 7 the ring
allows) and chroma rows 2n to 2n + 2 (2 of 3). The chroma ring sets the envelope.
Chi - Clo = floor(vmax / 2^21) + 1 - floor(vmin / 2^21), so the cap of 3 never
applies while vmax - vmin is below 2^22, four luma rows, and always applies from
six luma rows on. The luma cap (Llo + 7 from an even Llo, Llo + 6 from an odd
one) never applies to a span of five rows or less, and it applies only together
with the chroma cap, so ENVELOPE_CLAMP_COUNT counts the bands whose chroma range
is capped. An unwarped band spans three rows, so about one row remains for roll,
scale and mesh bow together, and vertical translation is free.

Before binding, the hold floor lies ROW_MARGIN rows below the band's first row,
so with the reset value of 2 the camera can be at most at row 4n + 5 while band
n is the earliest unfinished band. Later rows wait. The overlay can run one
band ahead (rows up to 2n + 3).

Floorplan
---------

The die is a rectangle 1.6 times as wide as high. It was sized from the first
synthesis at one lane at 50% starting utilization, counting standard cells,
with scan flops at SDFHx1 area, and macros. With 2 um between die and core on
each side, a core of height h is 1.6 h + 2.4 um wide, so h follows from
1.6 h^2 + 2.4 h = core area. The die was then rounded up to whole rows
(0.27 um) and sites (0.054 um), and the core is snapped to the row and site
grid inside the 2 um margin. The outline is fixed with the RTL (flow settings
DIE_WIDTH and DIE_HEIGHT), so the floorplan stage lays a later netlist out in
the same die, and the floorplan check holds its starting utilization within
3 points of 50%. The plan's estimate and the outline sized
from the first synthesis at one lane (run record r03) are given below.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - From the first synthesis
   * - standard cells
     - about 8,200 um2
     - 14,000 um2
   * - macros (22 of 702.24 um2)
     - 15,449 um2
     - 15,449 um2
   * - core area at 50%
     - about 47,300 um2
     - 58,838 um2
   * - core
     - about 276 by 171 um
     - 308.2 by 190.9 um
   * - die, with 2 um of pin margin on each side
     - about 280 by 175 um (1.6:1)
     - 312.3 by 195.2 um (1.6:1)

The netlist of run r13 (14,013.6 um2 of standard cells with 14,131 flops at scan
flop area, and 15,449.3 um2 of macros) asks for 58,925.8 um2, which gives h =
191.16 um. The die height rounds up to 723 row heights, 195.210 um, and its
width to 312.336 um. The core snaps to 2.052 um from the die in x and 2.160 um
in y, which leaves 308.232 by 190.890 um and 50.1% starting utilization, the
outline of the first synthesis.

The macros stand upright in a north row and a south row of eleven each. North
row macros are placed R0 and south row macros MX, so the pins of every macro
are on its west edge, with the read data pins at the end that faces the band
between the rows and the clock pin at the end next to the core edge. Each macro
keeps a channel of 5.168 um on its pin side, so a macro and its channel take a
step of 21.888 um. Placing a macro puts its pins on their tracks and can round
it past the core edge, and such a macro is moved inward by one M4 track, so the
rows are flush with the core edge to within a track.

The west group of each row starts at the core's west edge, and the east group
takes the step positions nearest the east edge, so that every channel keeps the
phase of the M5 straps. Fourteen steps (306.4 um) fit in the 308.2 um core
width, which leaves 1.8 um at the east edge. Two west steps and nine east steps
then leave three steps, 65.7 um, for the pin group between the macro groups
(45.8 to 111.5 um from the die's west edge). The two rows take 84 um of the
height, which leaves a band of about 106.8 um.

Each channel holds the macro's clock leaf buffer next to its clock pin and room
for the hold cells of its inputs. A soft blockage keeps the global placer out
of the channels, and legalization and repair may still use them. Well taps
(TAPCELL_ASAP7_75t_L) are placed every 25 um along the rows and as end caps,
with a halo of 1 um around each macro.

::

   north  OV0 OV1 | ovl pins | OV2 OV3 OV4 | LU0 LU1 LU2 LU3 LU4 LU5
          ingest  pose_table  band_scheduler  mesh_store  tap_fetch  warp_lane  display_out
   west   cam, pose pins                                              disp pins   east
          MESH0 MESH1 | ahb pins, hclk | OV5 OV6 OV7 | LU6 LU7 CH0 CH1 CH2 CH3
   south  clk_core pin at the southwest corner

All twelve row banks (LU, CH) sit in the east half on both sides of the band
that holds the windows and the lanes, so the read data of every bank reaches the
lanes within about 80 um. The overlay ring and the mesh (OV, MESH) sit in the
west half, because their reads are sequential and fetched ahead. Logic fills the
band from ingest in the west to the display FIFO at the east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer and range
   * - west
     - cam_*, pose_*, rst_core_n
     - M4, within the band
   * - north
     - ovl_*
     - M5, within the pin gap
   * - south
     - ahb_*, hclk, hresetn, scan_*
     - M5, within the pin gap
   * - east
     - disp_*
     - M4, within the band
   * - southwest corner
     - clk_core
     - M5 on the south edge, within the channel west of MESH0

Each edge takes its ports in a fixed order, bus bits in index order, spread
evenly over its range on the pin layer's tracks and at least four tracks apart.

Clock tree
----------

The clk_core pin is at the southwest corner. The trunk runs from the pin north
through the channel west of MESH0, starting 1 um above the core edge, to the
middle of the band and then east to the tree root at the band's centre, (156.2,
97.6) um. That is 94.4 um north and 151.6 um east, 246.0 um in all. A BUFx24
stands at the pin and one at the root, and nothing between. A repeater at the
middle of the trunk gained 1 ps at the tree stage (attempt 5G in run record
r16), which is less than the spread between runs, so none is placed.

The port net, the trunk and the root net are on the non-default rule
clock_top, on M6 and M7 only, at the minimum width with double spacing. The extraction rules hold one width a layer, so every wire is
extracted at the minimum width's resistance whatever its drawn width. In run
r15 the trunk, drawn 0.16 um wide, extracted at 3,204 ohm over 247.6 um (12.9
ohm/um with its vias, against 12.2 ohm/um for the layers at the minimum width)
and 0.106 fF/um, and the root and branch nets at 0.105 to 0.131 fF/um. The wide
wire bought no resistance, so the rule keeps the minimum width and doubles the
spacing to lower coupling. The pin access on the lower layers keeps the
default rule. The branch nets keep the default rule as well. With the rule on
them, global routing of r15's placement overflowed around the taps, where a
branch net meets up to four tap buffers, and cleared only after the router had
dropped the rule on three of the four branch nets (run record r16).

Top level
~~~~~~~~~

The top level is SLVT. Four branch buffers on the root stand at the centres
of the band's quarters, and each feeds the taps of its quarter. The taps form
an 8 by 4 grid over the band (38.5 by 26.7 um cells), and the outer rows also
serve the macro rows. Every branch buffer sees the same length of wire from the
root (103.8 um). Within a quarter the taps stand 19.3 um and 57.8 um
from the branch buffer in x, so they are not matched among themselves, and
their spread is left to the balance below. A tap is one BUFx24 for every 16
cells of the gate level below it, all at the tap's centre. Each buffer drives
a compact part of those cells, found by cutting them across the longer side
of their spread until no part holds more than 16.

The stages are budgeted from the SS Liberty with their input edges and loads.
The table gives run r15's extracted path to its latest register, the tree
stage's estimate of the new top level on the same placement (attempt 5R, with
the rule still on the branch nets) and run r16's extracted path to its latest
register. In r16 the branch buffer carries 72.9 fF, above the 60 fF at which
a load is to be split, and the farthest taps of a quarter see a 110 ps edge,
so the top level misses its 210 ps target by 36 ps. A second branch buffer
came out slower at the tree stage (attempt 5N), where the estimate puts the
root's load too high.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage, its load and input edge
     - r15 extracted (ps)
     - 5R estimate (ps)
     - r16 extracted (ps)
   * - port and trunk driver BUFx24
     - 33.7
     - 36.0
     - 30.0
   * - trunk wire and root BUFx24 (r16: 124 ps edge, 37.9 fF)
     - 93.2
     - 97.5
     - 83.3
   * - wire and branch BUFx24 (r16: 18 loads, 72.9 fF)
     - 61.5
     - 60.5
     - 57.7
   * - wire and tap BUFx24 (r16: 110 ps edge, 14 loads, 32.8 fF)
     - 49.0
     - 54.5
     - 75.2
   * - pin to tap output
     - 237.3
     - 248.6
     - 246.2

Until global routing the clock nets are estimated on M5, except the ruled
nets, which the estimate takes on M6 and M7 at the layer's resistance from the
platform's RC table, as extraction does, and at the table's capacitance
(0.176 fF/um on M6, 0.147 fF/um on M7), about 40% above the extracted figure
of r15's ruled nets. On r15's final database the estimate reads 263.7 ps
to the tap output against 237.3 ps extracted, and 172.1 ps below the tap
against 171.2 ps. The other levers were tried at the tree stage (run record
r16). Clock inverters gain nothing here, since a CKINVDCx20 has five times the
input capacitance of a BUFx24 (11.9 against 2.35 fF) and a weaker drive
(0.659 against 0.616 kohm at SS). A second branch buffer at each branch point
halves the branch loads but raises the root's load to 58.6 fF, and the taps
came 7 ps later. Four buffers a tap at the 4 by 4 grid put 83 fF on each
branch net and came 16 ps later.

Gate level
~~~~~~~~~~

Every register of clk_core belongs to the cell of its nearest tap, whether a
clock gate drives it or the port net. Within a tap cell the registers of one
gate, or the ungated ones, form a group, so no gated subtree leaves its tap
cell. Each group is cut into leaves of at most 24 registers, and each leaf gets
a BUFx16f at the centre of its registers. With a BUFx12f there, run r16's
clock pins reached 62.9 ps of slew at TT against the specification's 60 ps.
With leaves of up to 32 registers, the router wound the M2 and M3 net of a
compact leaf through its registers, and run r21's worst pin read 60.339 ps
behind 35 um of wire to a register 12.8 um from its buffer. The delay of such a
chain grows with about the square of its register count, and a stronger leaf
buffer gained under 2 ps on it. On r21's placement, leaves of 24 took the
worst pin to 40.0 ps after the hold stage (flow extraction), for 307 more tree
cells. A gated leaf gets its own copy of the
gate (ICGx4), and an ungated leaf gets a BUFx4f, which drives alike, beside its
leaf buffer. Every register therefore sees its tap buffer, one gate or
ungated buffer and one leaf buffer. An ICGx4 drives like a BUFx4f (2.95 kohm at
SS), so a single copy of a gate for all of its leaves in a tap cell (up to 13
leaves) would have been the slowest stage. Each copy takes the enable and test
enable nets of the gate in the netlist, so only one ICG is in series on any
clock path, and the first copy of each gate keeps the original instance.
Copies are named after their gate with a _clone_N suffix, and their output
nets with _clone_N_gclk. In run r16 the nets had the copies' own names, and
431 of the 440 lost their parasitics when the timer read the SPEF back.

Each SRAM clock pin gets its own leaf buffer (BUFx12f) in the macro's channel,
level with the pin, and above it a BUFx12f at the band's edge at the same x on
the nearest tap, which drives the run into the channel. The macros therefore
see the same stages as the registers. The tree builder is given only the hclk
net and its gated net, so it builds the small hclk tree and leaves clk_core
as it stands.

Balance
~~~~~~~

A branch below a gate or ungated buffer whose sinks all arrive more than 60 ps
before the latest sink gets a pad buffer (BUFx4f) after its gate or buffer, as
long as its own latest sink stays more than 20 ps below the latest. Up to four
passes are made. With every register at the same stage count the tree stage
of attempt 5R padded no branch.

Port budgets count from the mean register arrival, and sign-off holds the
registers on port paths to within 5% of the period of that mean, 55.6 ps. The
port registers are those reached from the data inputs (every input except the
clocks, scan_en and the resets) and those that launch a path to an output. A
clk_core port register that arrives more than 40 ps before the mean is moved
behind a pad buffer on its leaf net, and one more than 40 ps after it moves up
to the net that drives its leaf buffer, one stage earlier. Up to three passes
are made. The 40 ps window leaves 15.6 ps of the sign-off limit for the change
from the placement estimate to the routed tree. The port registers of hclk are
not moved.

hclk and clk_core are driven from one tester source in shift mode. A chain of
BUFx4f at the hclk pin, ahead of its tree, delays hclk to the mean register
arrival of clk_core. The first buffer of the chain gives the delay of a stage,
and the chain is as many stages as the difference of the two means takes,
rounded and at least one. The SDC is then read again with the tree built, so
that the port delays count from the mean clock arrival at the registers.

Repair
~~~~~~

The scan chains are stitched again in the order of the clock leaves once the
tree is built (section Scan), and timing is repaired on the new chains at SS
and FF with placement parasitics. Setup is repaired first, then hold with a 5
ps margin and scan_en free, so that the shift paths along the chains are
repaired together with the functional ones. Shift-mode hold is then repaired
with the shift SDC in a session of its own, because the port delays that count
from the mean clock arrival cannot be replaced once set. scan_en is set free
there as well, because OpenSTA passes no edge through an ICG whose test enable
is held at 1, which would leave every gated register untimed in shift. After
global routing, slew, capacitance, setup and hold are repaired again on the
global routing estimate, hold again with scan_en free.

The ECO stage works on the routed database with parasitics extracted by OpenRCX.
It repairs hold in shift and then in func, each in a session of its own for the
reason above, with scan_en set free in every shift session as before. The func session also buffers any output that a gate drives,
repairs slew and capacitance with a 10% margin, and repairs setup without buffer
removal, so that the shift hold cells stay in place. Hold repair is called in up
to six rounds, because it stops after one pass whenever it backs out a buffer.
An endpoint other than a port that it leaves below the 5 ps margin gets a BUFx2
delay cell right before its pin, since the kit's HB delay cells are on the
don't-use list. Cells that existed before the ECO keep their place. With the
wires of the untouched nets kept, the router's first pass on r11 ended with
3,259,948 markers (Rect Only, Short and Min Area, most of them on M2 and M3),
against 6,169 at 30% of the first pass of r11's full route. Every signal wire is
therefore removed and all nets are routed again along the updated guides.

Hold repaired on placement estimates loses some of its margin in that route
(up to 15.4 ps at FF in r14), so a last stage times the routed result in both
modes with its own extraction. Every register or macro pin within 10 ps of a
hold miss at SS or FF gets one BUFx2 right before it, unless its func setup
slack at SS is under 40 ps. Routing only the changed nets flooded in the same
way here (3,340,635 markers in the first pass on r14's ECO result with 10
changed nets), so every net is routed again once more.

Stitching places a lockup latch beside the first flop of the new clock, while
the latch is clocked from the leaf of the flop before it, so the latch's clock
wire can cross the core. In run r22 it ran 110 um from the hclk leaf by the
AHB port to the latch, and the latch's clock pin reached 81.8 ps at TT against
the 60 ps limit. A last ECO stage therefore moves every lockup latch onto the
flop that drives its D, which shares its clock net, legalizes only the
latches, and routes every net again. The long wire is then the latch's Q net,
a scan link timed at 100 MHz.

Budget and results
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Target
     - Limit
   * - pin to tap output, at SS with late derate
     - 210 ps
     -
   * - tap output to sinks, one gate and one leaf level
     - 110 ps
     -
   * - clk_core insertion delay
     - 320 ps
     - 350 ps
   * - clk_core skew
     - 60 ps
     - 80 ps
   * - SRAM input hold at FF
     - 55 ps plus 8 ps uncertainty, met by hold cells, for which the channels
       keep room
     -

The top level is near what five buffer stages over about 400 um can give on
the minimum width's resistance, so most of the gain of this tree lies below
the taps. In run r15 the builder's subtree below a large gate ran up to about
100 um on small buffers with slow edges and took 171 ps from the tap output
to the latest register. At the tree stage on r15's placement (attempt 5R in
run record r16) the estimate put the tap outputs at 235.6 to 268.8 ps and the
registers at 285.7 to 334.4 ps (mean 307.8 ps), with the ruled nets at the
table's capacitance. On the same estimate r15's final tree reads 435.8 ps.
These are estimates before routing. Routed and extracted in run r16, the
latest register arrived at 312.8 ps with 45.7 ps of skew, 246.2 ps of it to
the tap output and 66.6 ps below the tap. Run r17, with BUFx16f leaves and
every net annotated, gave 313.4 ps with 45.2 ps of skew (244.2 ps to the tap
output, 69.2 ps below it). The insertion delay, skew and cell counts
of the final layout are given in the README and the run records (runs/).

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal
     - followpin rails (0.018 um)
   * - M5
     - vertical
     - pairs of 0.12 um straps at 0.072 um spacing over the logic, four pairs
       per macro step, and over each macro a dense set of its own (0.408 um at
       2.0 um, under the deck's 0.48 um maximum, where run r11 had 0.504 um)
       on the macro's M4 supply rails
   * - M6
     - horizontal
     - straps of 0.544 um at 0.096 um spacing, at a 4.2 um pitch over the two
       macro rows and 12.5 um over the logic between them, on at most 20% of
       the M6 tracks
   * - M7
     - vertical
     - straps of 0.544 um at 0.2 um spacing and a 5.0 um pitch, on at most 30%
       of the M7 tracks, and the feed points

The core M5 pitch is a quarter of the 21.888 um macro step, 5.472 um, and the
first pair is centred in the first channel, so a pair is centred in every
channel and the short rows beside each macro reach the grid. The macro grid
takes the place of the core straps over each macro and its 1 um halo. The M2
rails connect to M5 through stacked vias, and nothing is drawn above M7, where
the grid's pins are. The V5 and V6 cuts are spread to a 0.078 um pitch, because
the generated arrays stood 34 nm apart and the deck asks for 45 nm.

The track share of a layer is the blocked length of its routing tracks across
the core, divided by the length of all its tracks there. A track counts as
blocked where a supply shape, grown by the layer's spacing to that shape and
half a minimum wire, covers its centre line. The share is checked on the power
grid database and on the final database. Beside a 0.544 um strap the spacing is
0.072 um and half a minimum wire 0.016 um, so each strap blocks 0.72 um. The two
grown straps of an M6 pair overlap across their 0.096 um gap and block 1.36 um,
and the 27 M6 pairs (10 over each macro row and 7 over the band in run r13)
block 36.7 um of the 190.9 um core height, 19.2%. An M7 pair blocks 1.44 um,
and 62 pairs over the 308.2 um core width give 29.0%. The final database of
run r11 measured 19.2% and 29.0%.

The package feed points land on M7 in a regular array, one point per rail every
50 um in x and in y, with the VDD and VSS arrays offset by 25 um in both, and
each point on the nearest M7 strap of its rail. Sign-off takes these points as
the supply sources, never the whole straps. The two arrays together are centred
on the core. The 308.2 um core width leaves 8.2 um over whole 25 um steps, so
the VDD columns run from 4.1 to 304.1 um from the core's west edge, seven of
them with one at each edge, and the six VSS columns lie between them. The 190.9
um height leaves 15.9 um, so each rail has four rows, the first VDD row 7.9 um
above the core's south edge. VDD therefore has 28 points and VSS 24. Each M6
set is shifted so that a strap of the right rail runs under every feed row it
spans, as nearly as one shift allows, because a feed point between two M6
crossings sends its whole current along one M7 strap.

Static drop at TT must stay within 2.5% of the supply on each rail, with 1.5 mW
for each SRAM macro (33 mW for the 22) added to the logic power from the
workload. Sign-off adds that figure to the macro's Liberty power (about 2.55 mW
at the workload's activity), so each macro is taken at about 4.05 mW, 89 mW of
the 107 mW of run r10, and the macros dominate the drop. This is a conservative
reading of the specification's 1.5 mW per macro, which the grid is designed to
meet, and it is not counted as a miss of the limit.

.. list-table::
   :header-rows: 1

   * - Part of the grid
     - Share
     - At 0.7 V
   * - M7 and M6 mesh
     - 1.5%
     - 10.5 mV
   * - M5 down to the cells
     - 1.0%
     - 7.0 mV
   * - total per rail
     - 2.5%
     - 17.5 mV

The first grid (run r10: M6 0.288 um at 5.4 um, M7 at 6.0 um, four 0.12 um M5
straps per macro, feed arrays starting 12.5 um into the core) dropped 6.12% on
VDD and 3.98% on VSS. An estimate that set one layer's resistance to zero at a
time put 3.43% of the VDD drop in M7, 2.44% in M6 and 0.25% below M6, so the
mesh, not M5, was short. The VDD columns ended 48 um from the east edge, where
four macros draw about 23 mA, and that current crossed to the nearest column
through M6 alone, which is why VDD dropped 1.5 times as much as VSS. The grid
above was sized on the same estimate: 1.91% on VDD and 1.86% on VSS with 0.216
um core M5 straps, and about 0.1% more with the 0.12 um straps kept here, whose
vias are those of the DRC-clean r10 layout. Sign-off read 2.02% on VDD (14.2
mV) and 1.89% on VSS (13.2 mV) on the routed layout of run r11, which had 0.504
um macro straps. The 0.408 um straps that the deck's maximum width asks for
have not been through sign-off yet.

Stack change
------------

A build script derives a seven-metal platform from the installed ASAP7 kit into
the build folder. It removes M8, M9, V7, V8, V9 and the Pad layer, and every via
and via rule that uses them, from the technology LEF, and drops the same layers
from the RC settings, the routing tracks and the KLayout technology. The
KLayout layer map and connectivity lose the removed layers, so a stray shape on
them is read as an unknown layer rather than as metal. Signals are routed on M2
to M7, and the grid uses M1, M2 and M5 to M7 and the macros' M4 rails. The kit's
DRC and LVS decks run unchanged. A short script checks that the final GDS has no
shape on the M8, M9, V7 or V8 layers, whose GDS numbers it reads from the kit's
own layer map.

Scan
----

There are eight chains on scan_in[7:0] and scan_out[7:0], which are declared in
the RTL, each with the same number of flops to within one (1,766 or 1,767 of
the 14,131 flops in run r13). Flops are mapped to DFFHQNx1 and rebuilt as
SDFHx1 after floorplanning, under the same name and on the same CLK, D and QN
nets. A link runs from a flop's QN to the next flop's SI, and scan_out is
driven from the last flop through a BUFx2 at its pin. Every SE is on scan_en,
whose tree is buffered by electrical repair in placement, and every clock
gate's test enable is scan_en.

The chains are first stitched after global placement. The die is cut into
eight vertical strips of equal flop count, and each chain snakes through its
strip in horizontal bands of 10 um. Once the clock tree is built, the chains
are stitched again in the order of the clock leaves, where a leaf is the set of
flops on one clock net. The old links, their lockup latches and the buffers
that carried only the chains are removed, and a buffer on a scan_in port and
the scan_out buffers are kept. Each chain then takes a wedge of the die as seen
from the centre of the scan ports on the south edge, chain 0 in the west, with
whole leaves in angle order and only the leaf at a cut split.

Within a chain the leaves are ordered by nearest step and then improved by
2-opt and by moves of one to three leaves. A step costs its Manhattan length,
plus 500 um and 10 um for each ps by which the skew of the link exceeds 8 ps,
so the order takes a longer path before it takes a hold cell. The skew of a
link is the capture leaf's arrival at SS less the launch leaf's, plus the 5%
derate on the parts of both clock paths below the last clock net they share.
The same cost steers each chain to enter on a leaf at least 8 ps earlier than
the mean leaf arrival and to leave from one no earlier than 8 ps before it,
because the scan ports are timed from the mean. Within a leaf the flops go
nearest first, and the flop nearest the next leaf is kept for last. In run r13
the second stitch lengthened the chains from 44,302 um to 58,239 um and cut the
links with more than 8 ps of skew from 7,322 to 194. Only the new lockup
latches are legalized, and the rest of the placement is kept.

Each chain takes the flops of hclk before those of clk_core, so it changes
clock at most once and ends on a clk_core flop, which is why the scan ports are
timed against clk_core. A chain that passes from one clock to the other has a DLLx1
lockup latch on the launching clock, which holds the last bit of one domain
for half a cycle. In the second stitch the hclk flops stay together on the one
chain where the wedges put most of them, so only that chain has a lockup
latch. No chain ends on the first stage of a synchronizer, so that stage never
drives a scan_out port. The stitch record (scan_chains.txt, beside the
database) lists each chain from scan_in to scan_out.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - clk_core
     - 900 MHz at SS with OCV, hold also at FF
   * - hclk
     - 300 MHz, asynchronous to clk_core
   * - uncertainty
     - setup 33 ps, hold 8 ps
   * - input delay
     - camera 500 ps, pose 610 ps, overlay 560 ps, each also the output delay
       of that stream's ready
   * - output delay
     - display 450 ps, also the input delay of disp_ready
   * - AHB
     - 1.6 ns in and out, hresetn included
   * - scan ports
     - 30% of the period in and out
   * - port driver and load
     - BUFx4_ASAP7_75t_L, 4 fF
   * - clock crossings
     - set_max_delay of at most 1.111 ns
   * - clk_core insertion delay and skew
     - at most 350 ps and 80 ps
   * - Vt mix
     - SLVT at most 25% of cells, LVT unrestricted (flops and clock cells LVT,
       except the SLVT trunk and top level of clk_core)
   * - modes
     - func, and shift at 100 MHz on both clocks over 8 balanced chains
   * - outline
     - rectangle 1.6:1, 50% starting utilization, fixed at RTL freeze
   * - pin edges
     - as in the floorplan
   * - static IR drop
     - at most 2.5% per rail, 1.5 mW per SRAM macro
   * - grid track share
     - M6 at most 20%, M7 at most 30%
   * - removed layers
     - no shape on M8, M9, V7 or V8
   * - cells
     - about 52,000 placed (estimate), corrected to about 107,000 after the first synthesis
   * - throughput
     - band_cycles less the cycles for which tap jobs are held, times LANES /
       8192, at most 1.01
   * - pose to first pixel
     - at most 24 cycles for a band picked at or before its cutoff, under the
       conditions of *Slice compositor interface*, section Throughput and
       latency
   * - pick and retire loop
     - 2 cycles

The measured figures are recorded in the run records (runs/) and summarized in
the README.

RTL freeze
----------

The RTL is that of commit 485f110 with two changes. The first (commit 267f045)
gates ahb_hreadyout and ahb_hresp with the hresetn pin, so they are 0 from the
fall of hresetn rather than from the edge at which rst_h takes effect. The
reasons are review item C6 and the bench case of an access in each cycle around
the assertion of hresetn, in which the slave could otherwise complete a transfer
in the two hclk cycles before rst_h asserts.

The second change is in the band scheduler. A band's first pixel job now waits
for the band's mesh extent scan, and the band generator holds FRAME_PERIOD from
each band 0 to the next, so no deadline fraction carries into a later frame. The
reasons are items I1 and I2 of *Slice compositor design review*, section
Interface review, and the bench runs test=late and test=frame, which fail on the
earlier RTL.

Both changes were made before any layout was signed off, so the layout is
rebuilt from synthesis with them (run r12 and later) inside the same outline.
The outline is fixed with the RTL.

After release 1.1 four faults found by directed simulation were fixed: review
items I20, I23, I24 and I25 of *Slice compositor design review*. I23 changes
only the LANES = 2 logic of the tap fetch. The others change the band
scheduler, the mesh store and the pose table of the LANES = 1 build, so the
layout is built again from synthesis inside the same outline.

The fix of I25 left a band picked shortly after a software entry write or a
mesh commit with its first pixel up to 44 - k cycles after the pose beat (items
I26, I32 and I33). The mesh table of I35 replaces the scan of the mesh rows
ahead of the pick, so that no band reads a mesh word between its pick and its
first pixel. It changes the band scheduler and the mesh store of the LANES = 1
build and is built inside the same outline.

A band whose first beat needs more than one word of a ring macro for a pixel
showed its first pixel late (review items I36 and I38). The first beat's reads
now have four cycles of each macro (see Pipeline and latency and Three-word
windows). This changes the band scheduler and the tap fetch of the LANES = 1
build, which is built again inside the same outline.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - frozen RTL
     - commit 485f110 with the hresetn gate on ahb_hreadyout and ahb_hresp,
       the band scheduler change for I1 and I2, the fixes of I20 and I23
       to I25, the mesh table of I35 and the first beat of I36 and I38,
       LANES = 1
   * - die
     - 312.336 x 195.210 um (1.600:1)
   * - core
     - 308.232 x 190.890 um, 2.052 um from the die in x and 2.160 um in y
   * - starting utilization
     - 50.1% (cells at scan flop area and macros)

A later change to the RTL needs a reason from a report, a review or a failing
test. Once a layout is signed off, such a change is made as an ECO in which the
layout is kept, or by a new run from synthesis inside the same outline.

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
     - active and shadow mesh macros, node fetch, dy extent of each mesh row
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
their estimates, and the one lane is 22% of the cells.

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
first beat of a band whose cutoff is T, which is picked and whose rows are
resident.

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
   * - bind request and pose select
     - band_scheduler, pose_table
     - 1
     - T + 1
   * - band broadcast (band_bind)
     - band_scheduler
     - 1
     - T + 2
   * - mesh and affine coordinates, row range in parallel
     - warp_lane, mesh_store, band_scheduler
     - 3
     - T + 5
   * - tap address and bank read (SRAM, then register)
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

The scheduler may take up to 4 cycles from band_bind to band_start when all rows
are resident, one more than the coordinate stages, which gives 22 cycles in the
worst case. The units are held to this split by two allowances. The scheduler
raises band_bind at most 4 cycles after the last pose beat, and the pixel path
raises the first disp_valid at most 18 cycles after band_bind when band_start
comes within 5 cycles of it. The pixel path may compute coordinates after
band_bind but issues no ring read before band_start.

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
       the jobs, prefetching the next cell from the active macro, and computes
       dy_min and dy_max at each pick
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
4,883 cycles. The 8,600 cycles from latest start to deadline cover 8,192 cycles
of beats at one lane, 82 cycles of bubbles at the 1% throughput goal and under
24 cycles of latency, which leaves about 300 cycles. A band takes 8,192 cycles
(9.1 us) of its 21.7 us interval.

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
six luma rows on. The luma cap never applies below a span of six rows. An unwarped band spans three rows, so about one row
remains for roll, scale and mesh bow together, and vertical translation is free.

Before binding, the hold floor lies ROW_MARGIN rows below the band's first row,
so with the reset value of 2 the camera can be at most at row 4n + 5 while band
n is the earliest unfinished band. Later rows wait. The overlay can run one
band ahead (rows up to 2n + 3).

Floorplan
---------

The die is a rectangle 1.6 times as wide as high. Its core comes from the first
synthesis at 50% starting utilization, counting standard cells, with scan flops
at SDFHx1 area, and macros. The plan's estimate and the outline sized from the
first synthesis at one lane (run record r03) are given below.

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

The macros stand upright in a north row and a south row of eleven each, flush
with the core edge, with a channel of about 5 um on the pin side of each. North
row macros are placed R0 or MY and south row macros MX or R180, so that the read
data pins of every macro face the band between the rows. Each channel holds the
macro's clock leaf buffer next to its clock pin and room for one hold cell on
each input. Eleven macros and channels take 240.8 um of the 308.2 um core
width, which leaves 65.7 um for the pin group between the macro groups, and the
two rows take 84 um of the height, which leaves a band of about 107 um.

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
   * - west
     - cam_*, pose_*, rst_core_n
   * - north
     - ovl_*
   * - south
     - ahb_*, hclk, hresetn, scan_*
   * - east
     - disp_*
   * - southwest corner
     - clk_core

Clock tree
----------

The clk_core pin is at the southwest corner. A placed trunk runs from the pin
through the channel west of MESH0 and then east along the middle of the band to
the tree root at the band's geometric centre (246 um). It has a BUFx24 at the
pin and a BUFx24 at the root and nothing between, because on the wide M6 and M7
wire the buffer delay dominates. The trunk nets are routed on M6 and M7 with a
non-default rule of 0.16 um width and 0.072 um spacing. The plan asked for
triple width at double spacing, but the width table of M6 and M7 allows only
0.032, 0.16, 0.288 um and wider, and the deck bars widths at even multiples of
the minimum (0.064 um, the double width of run r10, drew 13 deck and 24 router
markers), so 0.16 um (five minimum widths) is the narrowest legal wide wire, and
0.072 um is what the spacing table asks beside it. The lower layers keep the
default rule for pin access.

CTS builds the tree below the root with the clock wire resistance and
capacitance taken from M5, and the trunk is estimated on its own layers and
width. Each of the 143 clock gates is sized from ICGx1 to ICGx4 and moved to
the centre of the registers it gates before CTS, because an ICGx1 took about
160 ps to drive the first buffer of its gated tree, and a gate far from its
registers drove a long wire with a slow edge (48 ps in run r10). Each register
group has one clock gate, so only one ICG is in series on any clock path.

The tree builder treats any clock pin that is not a register's as a macro and
gives it a tree of its own, clocked ahead of the registers. The SRAM clock pins
are therefore taken off the clock net before CTS, and each gets its own leaf
buffer (BUFx12f) in the macro's channel after it. The buffer hangs on the
ungated part of the tree, on the net within 100 um whose arrival plus the
buffer and its run (taken as 40 ps plus 0.35 ps/um at SS) comes nearest the
tenth percentile of the register arrivals, so the macros are clocked at the
early end of the window, which shortens their input hold paths.

hclk and clk_core are driven from one tester source in shift mode. A chain of
BUFx4f at the hclk pin, ahead of its small tree, delays hclk to the mean
register arrival of clk_core, with its length computed from the two measured
mean arrivals once both trees are built.

Hold is repaired at SS and FF with scan_en free after the tree, in func and
then in shift in a session of its own, because the port delays that count from
the mean clock arrival cannot be replaced once set, and because OpenSTA passes
no edge through an ICG whose test enable is held at 1, which would leave every
gated register untimed in shift.

.. list-table::
   :header-rows: 1

   * - Budget
     - Target
     - Limit
   * - trunk, pin to root
     - 100 ps
     -
   * - tree, root to sinks
     - 220 ps
     -
   * - clk_core insertion delay
     - 320 ps
     - 350 ps
   * - clk_core skew
     - 60 ps
     - 80 ps
   * - SRAM input hold at FF
     - 55 ps plus 8 ps uncertainty, met by hold cells in the channels
     -

The tree as built misses the insertion and skew limits. On the r10 placement
its estimate at SS was 419.8 ps insertion and 88.8 ps skew, with the latest sink
(an SRAM clock pin) at 96.5 ps of trunk, 188.9 ps of upper levels, 41.6 ps of
balancer delay, 38.9 ps of leaf and 54.0 ps of wire. Gated branches have four
levels down to the gate, the gate and two levels below it, ungated branches six
or seven levels, and the tree builder's balancer pads the gated branches by its
own estimate. Meeting 350 ps needs about two levels fewer on both kinds of
branch, which a hand-built top level could give.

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
     - followpin rails
   * - M5
     - vertical
     - straps over the logic (0.12 um, four pairs per macro step), and over
       each macro a dense set of its own (0.408 um at 2.0 um, under the
       deck's 0.48 um maximum; run r11 had 0.504 um) on the macro's M4
       supply rails
   * - M6
     - horizontal
     - straps of 0.544 um, at a 4.2 um pitch over the two macro rows and 12.5
       um over the logic between them, on at most 20% of the M6 tracks
   * - M7
     - vertical
     - straps of 0.544 um at a 5.0 um pitch, on at most 30% of the M7 tracks,
       and the feed points

The track share of a layer is the number of routing tracks that supply shapes
block, divided by all tracks of that layer across the core, measured on the
routed database. The package feed points land on M7 in a regular array, one
point per rail every 50 um in x and in y, with the VDD and VSS arrays offset by
25 um. Sign-off takes these points as the supply sources, never the whole straps.
The two arrays together are centred on the core, so VDD has a column at each
edge (28 points) and VSS 24 points. Each M6 set is shifted so that a strap of
the right rail runs under every feed row it spans, because a feed point between
two M6 crossings sends its whole current along one M7 strap.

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
the build folder. It removes M8, M9, V7 and V8, and every via and rule that uses
them, from the technology LEF and from the RC and routing settings. Signals and
the grid share M1 to M7. The kit's DRC and LVS decks run unchanged. A short
script checks that the final GDS has no shape on the M8, M9, V7 or V8 layers.

Scan
----

There are eight chains, balanced to within one flop, on scan_in[7:0] and
scan_out[7:0], which are declared in the RTL. Flops are mapped to DFFHQNx1,
swapped for SDFHx1 after floorplanning and stitched in placement order. A chain
that passes from one clock to the other has a DLLx1 lockup latch. No chain ends
on the first stage of a synchronizer, and nothing else reads that stage. Every
clock gate's test enable is scan_en.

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
     - 1.6 ns in and out
   * - scan ports
     - 30% of the period in and out
   * - port driver and load
     - BUFx4_ASAP7_75t_L, 4 fF
   * - clock crossings
     - set_max_delay of at most 1.111 ns
   * - clk_core insertion delay and skew
     - at most 350 ps and 80 ps
   * - Vt mix
     - SLVT at most 25% of cells, LVT unrestricted (flops and clock buffers LVT)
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
     - band_cycles * LANES / 8192 at most 1.01
   * - pose to first pixel
     - at most 24 cycles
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
The clock tree, routing and sign-off runs have not called for an RTL change.
The outline is fixed with the RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - frozen RTL
     - commit 485f110 with the hresetn gate on ahb_hreadyout and ahb_hresp
       and the band scheduler change for I1 and I2, LANES = 1
   * - die
     - 312.336 x 195.210 um (1.600:1)
   * - core
     - 308.232 x 190.890 um, 2.052 um from the die in x and 2.160 um in y
   * - starting utilization
     - 50.1% (cells at scan flop area and macros)

A later change to the RTL needs a reason from a report, a review or a failing
test. Once a layout is signed off, such a change is made as an ECO in which the
layout is kept.

Slice compositor interface
==========================

The slice compositor receives camera rows, head pose samples and overlay rows on
three valid/ready streams. It warps each band of four output rows with a pose and
a lens distortion mesh, blends the overlay over the result and sends the band to
the display controller. Software sets it up through a 32-bit AHB-Lite slave. The
module is ``slice_compositor`` with one parameter, ``LANES`` (1 or 2, default 1),
which is the number of pixels produced per cycle inside a band.

Conventions
-----------

Times, stamps, deadlines and leads are counts of clk_core cycles on the block's
timebase. Two times are compared by their signed 32-bit difference, and "a is
before b" means that a - b, read as a signed 32-bit number, is negative. Row
numbers are compared in the same way modulo their range, which is 2048 for luma
rows and 1024 for chroma and overlay rows.

In the formulas ``>>>`` is an arithmetic right shift, ``>>`` a right shift of a
value that is never negative, ``floor`` rounds toward minus infinity,
``clamp(v, lo, hi)`` limits v to the range lo to hi, and ``sat24`` limits a
value to the signed 24-bit range. Products are exact.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 12 38

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - clk_core
     - in
     - 1
     -
     - core clock
   * - rst_core_n
     - in
     - 1
     -
     - core reset, active low, asynchronous at the pin
   * - hclk
     - in
     - 1
     -
     - bus clock
   * - hresetn
     - in
     - 1
     -
     - bus reset, active low, asynchronous at the pin
   * - cam_valid, cam_first, cam_last
     - in
     - 1
     - clk_core
     - camera stream
   * - cam_data
     - in
     - 64
     - clk_core
     - camera stream
   * - cam_ready
     - out
     - 1
     - clk_core
     - camera stream
   * - pose_valid, pose_last
     - in
     - 1
     - clk_core
     - pose stream
   * - pose_data
     - in
     - 64
     - clk_core
     - pose stream
   * - pose_ready
     - out
     - 1
     - clk_core
     - pose stream
   * - ovl_valid, ovl_first, ovl_last
     - in
     - 1
     - clk_core
     - overlay stream
   * - ovl_data
     - in
     - 64
     - clk_core
     - overlay stream
   * - ovl_ready
     - out
     - 1
     - clk_core
     - overlay stream
   * - disp_valid, disp_first, disp_last
     - out
     - 1
     - clk_core
     - display stream
   * - disp_data
     - out
     - 64
     - clk_core
     - display stream
   * - disp_ready
     - in
     - 1
     - clk_core
     - display stream
   * - ahb_hsel, ahb_hwrite, ahb_hready
     - in
     - 1
     - hclk
     - AHB-Lite slave
   * - ahb_haddr
     - in
     - 12
     - hclk
     - AHB-Lite slave
   * - ahb_htrans
     - in
     - 2
     - hclk
     - AHB-Lite slave
   * - ahb_hsize
     - in
     - 3
     - hclk
     - AHB-Lite slave
   * - ahb_hwdata
     - in
     - 32
     - hclk
     - AHB-Lite slave
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - AHB-Lite slave
   * - ahb_hreadyout, ahb_hresp
     - out
     - 1
     - hclk
     - AHB-Lite slave
   * - scan_en
     - in
     - 1
     - both
     - scan shift enable and clock gate test enable
   * - scan_in
     - in
     - 8
     - both
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - both
     - scan chain outputs

Every output except scan_out, ahb_hreadyout and ahb_hresp is driven straight
from a flop with a synchronous reset. ahb_hreadyout and ahb_hresp are each the
AND of a flop and hresetn, which is the only combinational path from an input to
an output. scan_out is tied to 0 in the RTL and is connected to the chains when
they are stitched in layout. The three ready outputs are computed one cycle
ahead and never depend combinationally on an input.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
   * - clk_core
     - 900 MHz
     - 1.111 ns
   * - hclk
     - 300 MHz
     - 3.333 ns

The two clocks are asynchronous to each other. hclk may run at any frequency up
to 300 MHz, and it may be stopped while no access is in flight and neither reset
is asserted.

rst_core_n and hresetn each pass through a two-flop synchronizer in their own
domain and then act as synchronous resets (rst_core and rst_h). Each synchronized
reset is also passed through a two-flop synchronizer into the other domain
(rst_h_in_core and rst_core_in_h). A reset therefore takes effect, and ends, two
edges of its own clock after the pin changes.

Each reset must be held low with both clocks running for at least 20 ns and at
least 6 hclk cycles, whether the resets are asserted alone or together. That is
18 clk_core cycles and 6 hclk cycles at speed, where the logic needs rst_core_n
low at 7 or more clk_core rising edges (7.8 ns) and hresetn at 3 or more hclk
rising edges (10.0 ns). A shorter core reset can let a write that the hclk side
passes to the crossing as the reset reaches it be executed after the reset, or
leave the crossing waiting for an acknowledge. A shorter bus reset lets
ahb_hreadyout rise while rst_h is still asserted. The derivation is given in
*Slice compositor integration notes*, section Resets. The resets may be asserted
alone or together, in any order and any overlap.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - rst_core_n
     - Every control flop of the clk_core domain returns to its reset value. The
       registers take the reset values of the register map, the timebase,
       the counters and every status register read 0 (MESH_ACTIVE included),
       the deadline table and the pose table are empty, no ring slot is
       resident, no band is in process, no camera or overlay row is open, the
       written mask of the mesh is clear and no commit is pending.
       The warp of the previous band becomes the identity. While rst_core is
       asserted cam_ready, pose_ready, ovl_ready and disp_valid are 0, and a
       band that was being sent is not completed. While rst_core_in_h is
       asserted every AHB access is answered with ERROR. The mesh macros keep
       their contents, but the active mesh is undefined until the first commit
       after the reset takes effect.
   * - hresetn
     - The AHB slave and the hclk side of the crossing are reset, except that a
       request already outstanding completes its handshake (see Register
       crossing). The core keeps running with its configuration, and the
       streams are not affected. ahb_hreadyout and ahb_hresp are 0 from the
       time hresetn falls until rst_h has ended, so no transfer completes.
       Because the bus folds ahb_hreadyout into ahb_hready, no address phase
       is accepted while hresetn is low. A register access whose address phase
       was accepted before hresetn fell is either executed by the core or
       dropped, and it gets no response. A write executed this way carries
       ahb_hwdata as it is at the hclk edge at which the slave passes it to the
       crossing (see Concurrent requests). A bus reset alone never causes an
       ERROR response.
   * - both
     - Both effects. The crossing is idle when both resets have ended.

The ready outputs and disp_valid are 0 at the latest from the third clk_core edge
at which rst_core_n is sampled low. The end of the core reset is defined exactly.
Let E1 be the first clk_core rising edge at which rst_core_n is sampled high, and
E(m) the m-th such edge. The flops that drive the ready outputs and disp_valid
leave reset after E2 and the rest of the core after E3, one cycle later, so that
no transfer is offered while the logic behind a port is in reset. The ready
outputs are 0 up to E3 and can first be 1 after E3, so the first beat of any stream can be
accepted at E4. An AHB access is handled normally once rst_core_in_h has ended,
two or three hclk edges after E2. The end of the bus reset is defined in the same
way with edges H1, H2 and H3 of hclk. ahb_hreadyout is 0 from the fall of hresetn
up to H3 and can first be 1 after H3.

Timebase
--------

The timebase is a 32-bit counter in the clk_core domain that adds 1 every cycle
and wraps. It holds m - 3 after edge E(m) for m from 3 on (0 after E3, 1 after
E4) until software loads it. When the core side executes a write to TIMEBASE,
the timebase holds the written value from the next cycle on and counts up from
it, so an arrival taken in the cycle of the write still sees the old count. The
cycle of the load cannot be observed through the crossing. A read returns the
value of the cycle in which the core side executes the read.

Streams
-------

A beat is transferred at a clk_core rising edge at which valid and ready are both
1. A ready output can be 0 in any cycle, and a source must then hold its beat.

Camera
~~~~~~

A camera row is a header beat marked by cam_first, then 256 Y beats, then on even
rows 256 CbCr beats. cam_last marks the final beat of the row.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Beat
     - Bits
     - Content
   * - header
     - [10:0]
     - row number r (0 to 2047)
   * -
     - [63:32]
     - capture stamp
   * - Y beat i (0 to 255)
     - [8k+7:8k]
     - luma pixel 8i + k (k = 0 to 7)
   * - CbCr beat i (0 to 255)
     - [16k+7:16k]
     - Cb of chroma pair 4i + k (k = 0 to 3)
   * -
     - [16k+15:16k+8]
     - Cr of chroma pair 4i + k

Other header bits, and cam_last on a header beat, are ignored. Chroma pair m of
even row r covers luma columns 2m and 2m+1 of luma rows r and r+1. Its chroma
row number is r/2 (0 to 1023).

Luma row r is written to luma slot r mod 8, with Y beat i at word i. The chroma of
even row r is written to chroma slot (r/2) mod 4, with CbCr beat i at word i.

After a header is accepted, cam_ready is 0 for at least two cycles while the
row's slots are checked against the hold rule. The row is let in, and cam_ready
rises, only when the hold rule allows writing its luma slot and, for an even row,
its chroma slot. The check is repeated every cycle while the row waits. The row
that a slot held stays resident while the new row waits and stops being resident
when the new row is let in. The slot becomes resident again, now holding row r,
when the row's cam_last beat is accepted, whatever the number of data beats
before it. Words that a short row did not write keep their old contents. The
chroma slot of an even row becomes resident at the same beat.

A beat with cam_first while a row is open abandons the open row, whose slots stay
not resident, and starts a new row. Data beats beyond the 256th (odd row) or the
512th (even row) before cam_last are dropped. A beat without cam_first while no row is
open is dropped.

For status, ingest records the row number and capture stamp of the last header
accepted and the timebase in the cycle of its acceptance (its arrival).

Pose
~~~~

A pose sample is three beats with pose_last on the third. The coefficients are
24-bit two's complement numbers.

.. list-table::
   :header-rows: 1

   * - Beat
     - [23:0]
     - [47:24]
     - [63:48]
   * - 0
     - a
     - b
     - stamp[15:0]
   * - 1
     - c
     - d
     - stamp[31:16]
   * - 2
     - e
     - f
     - ignored

a, b, d and e are Q3.20 numbers (1.0 is 0x100000). c and f are Q13.10 numbers in
pixels (1.0 is 0x400). The sample maps output pixel (x, y) to the source position
u = a*x + b*y + c, v = d*x + e*y + f, to which the mesh offset is added.

A beat with pose_last ends a sample, and a sample of more or fewer than three
beats is dropped. Outside reset pose_ready is 1, because the pose table always
accepts. The table holds eight samples, and a new sample replaces the oldest
entry by arrival. A sample
whose last beat is accepted in the cycle with timebase t is in the table from the
cycle with timebase t + 2 on.

For status, ingest records the stamp of the last sample that entered the table
and the timebase at its last beat (its arrival).

Overlay
~~~~~~~

An overlay row is a header beat marked by ovl_first and 512 data beats, with
ovl_last on the final beat. Overlay pixels are RGBA8 at half resolution.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Beat
     - Bits
     - Content
   * - header
     - [9:0]
     - overlay row number q (0 to 1023)
   * - data beat i (0 to 511)
     - [31:0]
     - overlay pixel 2i
   * -
     - [63:32]
     - overlay pixel 2i + 1

Other header bits, and ovl_last on a header beat, are ignored. Within a pixel, R
is in bits [7:0], G in [15:8], B in [23:16] and A in [31:24]. Overlay row q goes
to overlay slot q mod 4. Beats 0 to 255 are written to macro 2(q mod 4) at word
i, and beats 256 to 511 to macro 2(q mod 4) + 1 at word i - 256. Output pixel
(x, y) uses overlay pixel x >> 1 of overlay row y >> 1.

Residency, the wait after the header, abandoned rows and dropped beats follow the
camera rules, with 512 data beats in every row. For status, ingest records the
row number of the last header accepted and its arrival.

Hold rule
~~~~~~~~~

The earliest unfinished band is the band in process, if there is one. Otherwise
it is the valid entry of the deadline table with the earliest deadline (on a
tie, the lowest index), released or not. If there is no such band, nothing is
held. For that band n the floors are as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Floor
     - Value
   * - luma floor F
     - Llo of the band if it is in process and its row range has been
       calculated, else (4n - ROW_MARGIN) mod 2048
   * - chroma floor Fc
     - F >> 1, with F taken in the range 0 to 2047
   * - overlay floor Fo
     - 2n mod 1024

Camera row r may be written only when its luma slot is not resident or holds a
row s for which (s - F) mod 2048, read as a signed 11-bit number, is negative.
For an even row, its chroma slot must also be not resident or hold a chroma row
sc for which (sc - Fc) mod 1024, read as a signed 10-bit number, is negative.
Overlay row q may be written only when its slot is not resident or holds a row so
for which (so - Fo) mod 1024, read as a signed 10-bit number, is negative.

The floors are registered. They follow a pick, the end of a band, the row range
calculation, an entry write or a ROW_MARGIN write one or two cycles later, and a
row checked in those cycles may be let in on the old floors.

Display
~~~~~~~

A display beat carries pixels x and x + 1 of row y, with x even.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [9:0], [19:10], [29:20]
     - B, G and R of pixel x, 10 bits each
   * - [39:30], [49:40], [59:50]
     - B, G and R of pixel x + 1
   * - [63:60]
     - 0

The beats of a band go out in raster order. disp_first is 1 on the band's first
beat (x = 0, y = 4n) and disp_last on its last (x = 2046, y = 4n + 3). Once
disp_valid is 1 it stays 1 with stable disp_data, disp_first and disp_last until
the beat is accepted. disp_ready held low never loses or reorders a beat.

Band timing
-----------

A frame is 512 bands. Band n covers output rows 4n to 4n + 3. Each band carries a
deadline, and the lead registers place three points before it.

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - Point
     - Time
     - Meaning
   * - release
     - deadline - RELEASE_LEAD
     - the entry may be picked
   * - cutoff T
     - deadline - CUTOFF_LEAD
     - the band binds to a sample stamped at or before T
   * - latest start S
     - deadline - START_LEAD
     - a bound band starts by S, even with rows missing
   * - deadline
     - deadline
     - a band whose last beat is accepted at or after it is late

Deadline table
~~~~~~~~~~~~~~

The deadline table has 16 entries, each holding a valid bit, a band number n
(9 bits) and a deadline (32 bits). An entry is released when
(timebase - (deadline - RELEASE_LEAD)) >= 0.

The band generator runs while CTRL.GEN_ENABLE is 1. When enabled it starts at
band 0 with frame base D0 = FRAME_BASE. In the cycle in which it writes band 0
of a frame it takes the frame period P from FRAME_PERIOD, and it keeps P until
it writes the next band 0. It writes band b, with deadline
D0 + floor(b * P / 512), into the lowest-numbered invalid entry, at most one
entry per cycle, for b from 0 to 511. After band 511 it continues with band 0 of
the next frame, with D0 + P as the new D0, or with FRAME_BASE if FRAME_BASE was
written since the generator's last frame boundary.
The start at enable counts as a frame boundary. The generator fills the table,
so it runs ahead of the display by as many bands as the table has free entries,
and a new FRAME_BASE applies to the next frame whose band 0 it writes. Clearing
GEN_ENABLE stops the generator and leaves the entries already written. Setting it
again restarts at band 0 from FRAME_BASE, and a write of 1 while it is 1 changes
nothing.

FRAME_PERIOD may be written while the generator runs. The frame in progress
keeps its period up to and including the next band 0, and the new period applies
from band 1 of the first frame whose band 0 is written after the write. No part
of floor(b * P / 512) carries from one frame into the next.

Software writes an entry directly by writing BAND_DEADLINE and then BAND_ENTRY,
whose index field selects the entry. The entry takes the band and valid fields
of the BAND_ENTRY write and the deadline held in BAND_DEADLINE. Writing valid 0
removes an entry.

Pick and retire
~~~~~~~~~~~~~~~

When no band is in process, the pick-and-retire loop selects the valid, released
entry with the earliest deadline (on a tie, the lowest index) and makes it the
band in process. The entry is picked in one cycle and retired in the next, which
clears its valid bit. While no band is in process, an entry is picked in the
first cycle in which it is valid and released. The one exception is an entry
with n = 0 before the first mesh commit after reset has taken effect, which is
picked only from 18 cycles after the core side executes a commit that is
accepted (see Mesh load and commit). A BAND_ENTRY write that the core side
executes in cycle E reaches the table in E + 1. The entry that it writes is left
out of a pick in E + 1, and its new contents can be picked from E + 2. If the
entry was picked in E or earlier, its band runs with the contents it was picked
with, and the write leaves the entry with the written valid bit, band and
deadline. A band stays in process until its last tap read has been issued, and
the next pick may follow at once. When the last tap read is issued, at most 32
of the band's beats remain to be accepted. When the picked band has n = 0 and a
pending mesh commit can take effect (see Mesh load and commit), the commit takes
effect three cycles after the pick, and the band uses the new mesh.

Binding
~~~~~~~

A band picked three or more cycles before its cutoff T binds in the first cycle
in which the timebase is at or past T. A band picked later, at or after T - 2, binds three cycles after its
pick. Binding looks at the pose table entries whose stamp is not after T, that
is (stamp - T) <= 0 as a signed difference. Among them P1 is the entry with the
newest stamp (t1) and P0 the next newest (t0). Of two equal stamps the later
arrival counts as newer. The binding uses the table as it stands in the cycle in
which the band binds.

.. list-table::
   :header-rows: 1
   :widths: 8 46 26 20

   * - Case
     - Condition
     - Warp
     - Counted in
   * - 1
     - P1 exists and T - t1 <= POSE_MAX_AGE
     - P1
     -
   * - 2a
     - not case 1, P0 exists and 0 < t1 - t0 <= POSE_INTERVAL
     - extrapolated from P0 and P1
     - FALLBACK_COUNT
   * - 2b
     - not case 1, P1 exists and P0 does not
     - P1 unchanged
     - FALLBACK_COUNT
   * - 2c
     - no entry is eligible
     - previous warp
     - FALLBACK_COUNT, REUSE_COUNT
   * - 2d
     - not case 1, P0 exists and t1 - t0 is 0 or more than POSE_INTERVAL
     - previous warp
     - FALLBACK_COUNT, REUSE_COUNT

Case 1 is a normal binding even when the band before used the same sample. The
previous warp is the warp bound by the band that bound before this one, after any
extrapolation. Until a band has bound after reset it is the identity
(a = e = 0x100000, b = c = d = f = 0). A binding through cases 2a to 2d takes
longer than one through case 1 and delays the band's first pixel (see Throughput
and latency).

The extrapolation of case 2a applies to each of the six coefficients, with k0 and
k1 the coefficient of P0 and P1. T - t1 is positive in this case.

::

   h  = min(T - t1, HORIZON_MAX)
   dt = t1 - t0
   r  = min(floor(h * 4096 / dt), 65535)
   k  = sat24(k1 + (((k1 - k0) * r) >>> 12))

k1 - k0 is formed as a signed 25-bit number.

Row range
~~~~~~~~~

After binding, the source rows of the band follow from the bound warp at the
band's corners and the vertical extent of the mesh. The band uses mesh row
j = n >> 5, and dy_min and dy_max are the smallest and largest dy among the 34
nodes of mesh rows j and j + 1. All values below are exact, in units of 2^-20
pixel, and d, e and f are the bound coefficients.

::

   base = e*(4n) + (f << 10)
   corners: base, base + ((d << 11) - d), base + 3e, base + ((d << 11) - d) + 3e
   vmin = min(corners) + (dy_min << 16)
   vmax = max(corners) + (dy_max << 16)
   Llo = clamp(vmin >>> 20, 0, 2047)
   Lhi = clamp((vmax >>> 20) + 1, 0, 2047)
   Clo = clamp(vmin >>> 21, 0, 1023)
   Chi = clamp((vmax >>> 21) + 1, 0, 1023)

The rings hold 8 luma rows and 4 chroma rows, and the range is capped to fit.
If Llo is even and Lhi - Llo > 7, Lhi becomes Llo + 7. If Llo is odd and
Lhi - Llo > 6, Lhi becomes Llo + 6, since an even row Llo + 7 would carry chroma
row Clo + 4 into the slot of Clo. If Chi - Clo > 3, Chi becomes Clo + 3. If
either cap applies, ENVELOPE_CLAMP_COUNT increments. A band whose computed span
vmax - vmin is less than four luma rows is never capped, and one whose span is
six rows or more is always capped unless the range meets the edge of the image.
The band's own four rows span three, so about one row is left for roll, scale and
mesh bow. Vertical translation does not count against the envelope.

Start and residency
~~~~~~~~~~~~~~~~~~~

The band starts, which means that its first tap read may be issued, in the first
cycle at or after binding and range calculation in which luma rows Llo to Lhi,
chroma rows Clo to Chi and overlay rows 2n and 2n + 1 are all resident, or at its
latest start S, whichever comes first. If S has passed by the end of the range
calculation, the band starts at once with the rows resident at that time.

For the start, a row whose cam_last or ovl_last beat is accepted in the cycle
with timebase t counts as resident from the cycle with timebase t + 5 on. A band
still waiting at S - 1 starts at S with the rows that count as resident at S - 1,
so a row whose last beat is accepted after S - 6 is not used. A band started with
rows missing runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Rows missing
     - Band runs with
     - Counted in
   * - luma
     - Lhi lowered to kL, the highest row such that rows Llo to kL are all
       resident.
       If Llo is not resident, luma is blank (Y10 = 0).
     - RESIDENCY_CLAMP_COUNT
   * - chroma
     - Chi lowered in the same way from Clo. If Clo is not resident, chroma is
       blank (Cb10 = Cr10 = 512).
     - RESIDENCY_CLAMP_COUNT
   * - overlay row 2n or 2n + 1
     - the whole band camera only (alpha 0)
     - CAMERA_ONLY_COUNT

RESIDENCY_CLAMP_COUNT increments once for a band whose luma, chroma or both were
cut. The bounds in force at the start hold for the whole band. Taps read only
slots that were resident at the start, and the hold rule keeps those slots until
the band's last tap read.

Leaving and late
~~~~~~~~~~~~~~~~

A band has left when its disp_last beat is accepted. BANDS_DONE increments for
every band that leaves. If the timebase in that cycle satisfies
(timebase - deadline) >= 0, the band is late and LATE_COUNT increments. A late
band still goes out complete.

Pixel path
----------

The values below are bit exact. Output pixel (x, y) lies in band n with
y = 4n + i. The band's warp is a to f, and mesh node N(k, j) = {dy, dx} has index
17j + k, with dx and dy signed 16-bit Q11.4 numbers. The mesh fractions fx and
fy of the coordinate step are not the tap fractions of the same names.

Every pixel of a band uses the band's own nodes, taken from the mesh that is
active after any mesh swap that its pick causes, whatever the order of the bands
and the time of the pick relative to the cutoff. The band's row range and first
cell take dy_min, dy_max and the start nodes from copies in flops, made when the
mesh was committed and when it became active (see Mesh load and commit), so they
read no mesh word after the pick.

Coordinates::

   k = x >> 7    fx = x & 127    j = y >> 7    fy = y & 127
   Mx = dx(k,j)*(128-fx)*(128-fy) + dx(k+1,j)*fx*(128-fy)
      + dx(k,j+1)*(128-fx)*fy + dx(k+1,j+1)*fx*fy          (2^-18 pixel)
   My = the same with dy
   U = a*x + b*y + (c << 10) + (Mx << 2)                    (2^-20 pixel)
   V = d*x + e*y + (f << 10) + (My << 2)
   u4 = U >>> 16    v4 = V >>> 16                            (1/16 pixel)

Luma taps::

   uc = clamp(u4, 0, 2047*16)    col0 = uc >> 4    fx = uc & 15
   col1 = (fx != 0) ? col0 + 1 : col0
   vc = clamp(v4, Llo*16, Lhi*16)    row0 = vc >> 4    fy = vc & 15
   row1 = (fy != 0) ? row0 + 1 : row0

Chroma taps::

   u2 = uc >> 1    ccol0 = u2 >> 4    fxc = u2 & 15
   ccol1 = min((fxc != 0) ? ccol0 + 1 : ccol0, 1023)
   v2 = clamp(v4 >>> 1, Clo*16, Chi*16)    crow0 = v2 >> 4    fyc = v2 & 15
   crow1 = (fyc != 0) ? crow0 + 1 : crow0

Pair 1023 is the last of a chroma row, so a column tap to its right repeats it.

Bilinear interpolation, with P the luma bytes, and Cb10 and Cr10 formed in the
same way from the Cb and Cr bytes with fxc and fyc::

   h0 = P(row0,col0)*(16-fx) + P(row0,col1)*fx
   h1 = P(row1,col0)*(16-fx) + P(row1,col1)*fx
   Y10 = (h0*(16-fy) + h1*fy + 32) >> 6

Conversion to RGB (BT.709, full range, 10 bits), with cb = Cb10 - 512 and
cr = Cr10 - 512::

   R = clamp(Y10 + ((1613*cr + 512) >>> 10), 0, 1023)
   G = clamp(Y10 - ((192*cb + 479*cr + 512) >>> 10), 0, 1023)
   B = clamp(Y10 + ((1900*cb + 512) >>> 10), 0, 1023)

Blend with the overlay pixel (R8, G8, B8, A8), for each of R, G and B, with cam10
the converted camera value and o8 the overlay value::

   al  = A8 + (A8 >> 7)           (al = 0 in a camera-only band)
   o10 = {o8, o8[7:6]}
   out = (cam10*(256 - al) + o10*al + 128) >> 8

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Inside a band the block produces LANES pixels per cycle. With disp_ready held at
1, a band's first beat comes at most 24 cycles after its start. With the band's
rows resident as well, a band takes band_cycles from its first to its last beat.
With held_cycles the number of cycles for which the band's tap jobs are held
for a word (see Concurrent requests, tap reads of one job and the read of the
next row's first word on one ring macro), (band_cycles - held_cycles) * LANES /
8192 must not exceed 1.01. Tap jobs are held, for example, where the source
moves by more than 8 / LANES pixels from one output pixel to the next, or where
the taps come back to a row at a column far from its last read.

The latency from pose to pixel runs from the last beat of a sample accepted in
the cycle with timebase T - 2, where T is the band's cutoff, to the band's first
disp_valid. For a band picked k cycles before T, with k >= 0, it is 21 cycles for
k >= 3 and 24 - k cycles for k < 3, with either LANES value, which meets the
specification's limit of 24 cycles. This holds when all of the following are
true:

- the band binds through case 1 (see Binding),
- every row that the band needs (see Start and residency) has its last beat
  accepted no later than one cycle after the band binds,
- disp_ready stays at 1 from the first beat of the band before to its last beat,
- TIMEBASE is not loaded between the sample's last beat and the band's first
  disp_valid.

The figure does not depend on the warp or the mesh, nor on where the taps of the
band's first beat fall in the ring words. The first beat can need up to four
words of one ring macro, two for each of its two pixels, and every band leaves
room for four reads of each macro ahead of it (see Concurrent requests, tap
reads of one job and the read of the next row's first word on one ring macro).

Otherwise the first disp_valid comes later, as listed below for LANES = 1. Where
more than one case applies, the latest time counts.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - First disp_valid
   * - binding through case 2b
     - 2 cycles later than through case 1
   * - binding through case 2c or 2d
     - 3 cycles later than through case 1
   * - binding through case 2a
     - 28 cycles later than through case 1
   * - band with n = 0 held until the first commit since reset can take
       effect (see Pick and retire)
     - as for a band picked in the cycle in which the hold ends
   * - disp_ready at 0 between the first and the last beat of the band before
     - the band's first beat comes after the last beat of the band before,
       and the pixel path stops while the output FIFO holds four or more beats

AHB-Lite slave
--------------

The slave is 32 bits wide and clocked by hclk. A transfer starts in an address
phase with ahb_hsel, ahb_hready and htrans NONSEQ or SEQ. IDLE and BUSY transfers
get a zero-wait OKAY. Only word transfers (hsize = 2) are supported, and any
other hsize gets ERROR. ahb_haddr[1:0] is ignored, so an unaligned address
accesses the word that contains it. Every word access, to a register or to an
unmapped address, goes through the register crossing, and ahb_hreadyout stays 0
until the core side answers. ERROR is the usual two-cycle response (hreadyout 0
with hresp 1, then hreadyout 1 with hresp 1). Unmapped addresses read 0, ignore
writes and answer OKAY.

ahb_hrdata changes only when an access through the crossing completes or rst_h
clears it to 0. It then holds the value read, or 0 after a write. A read that
completes in the crossing after hresetn has fallen and before rst_h takes effect
also loads ahb_hrdata, although it gets no response.

Registers
~~~~~~~~~

Bits outside the listed fields read 0 and are ignored on a write. Writes to
read-only registers are ignored, and write-only registers read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 10 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] GEN_ENABLE
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] MESH_COMPLETE, [1] MESH_PENDING, [2] MESH_REFUSED, [3] BAND_BUSY,
       [4] MESH_ACTIVE
   * - 0x008
     - TIMEBASE
     - RW
     - 0
     - [31:0] a write loads the timebase, a read returns it
   * - 0x00C
     - FRAME_PERIOD
     - RW
     - 10000000
     - [31:0] cycles per frame
   * - 0x010
     - FRAME_BASE
     - RW
     - 0
     - [31:0] deadline of band 0 of the next frame
   * - 0x014
     - RELEASE_LEAD
     - RW
     - 16000
     - [19:0]
   * - 0x018
     - CUTOFF_LEAD
     - RW
     - 10000
     - [19:0]
   * - 0x01C
     - START_LEAD
     - RW
     - 8600
     - [19:0]
   * - 0x020
     - POSE_MAX_AGE
     - RW
     - 1000000
     - [19:0]
   * - 0x024
     - POSE_INTERVAL
     - RW
     - 1000000
     - [19:0]
   * - 0x028
     - HORIZON_MAX
     - RW
     - 100000
     - [19:0]
   * - 0x02C
     - ROW_MARGIN
     - RW
     - 2
     - [3:0]
   * - 0x030
     - MESH_COMMIT
     - WO
     -
     - a write of any value commits the shadow mesh
   * - 0x040
     - BAND_DEADLINE
     - RW
     - 0
     - [31:0] deadline for the next BAND_ENTRY write
   * - 0x044
     - BAND_ENTRY
     - WO
     -
     - [8:0] band, [19:16] entry index, [31] valid
   * - 0x060
     - CAM_ROW
     - RO
     - 0
     - [10:0] row of the last camera header
   * - 0x064
     - CAM_STAMP
     - RO
     - 0
     - [31:0] its capture stamp
   * - 0x068
     - CAM_ARRIVAL
     - RO
     - 0
     - [31:0] its arrival
   * - 0x06C
     - POSE_STAMP
     - RO
     - 0
     - [31:0] stamp of the last pose sample
   * - 0x070
     - POSE_ARRIVAL
     - RO
     - 0
     - [31:0] its arrival
   * - 0x074
     - OVL_ROW
     - RO
     - 0
     - [9:0] row of the last overlay header
   * - 0x078
     - OVL_ARRIVAL
     - RO
     - 0
     - [31:0] its arrival
   * - 0x080
     - BANDS_DONE
     - RW1
     - 0
     - [31:0] bands that left
   * - 0x084
     - LATE_COUNT
     - RW1
     - 0
     - [31:0] bands that left late
   * - 0x088
     - FALLBACK_COUNT
     - RW1
     - 0
     - [31:0] bindings through cases 2a to 2d
   * - 0x08C
     - REUSE_COUNT
     - RW1
     - 0
     - [31:0] bindings through cases 2c and 2d
   * - 0x090
     - ENVELOPE_CLAMP_COUNT
     - RW1
     - 0
     - [31:0] bands with a capped row range
   * - 0x094
     - RESIDENCY_CLAMP_COUNT
     - RW1
     - 0
     - [31:0] bands started with luma or chroma rows cut
   * - 0x098
     - CAMERA_ONLY_COUNT
     - RW1
     - 0
     - [31:0] bands sent camera only
   * - 0x400 + 4i
     - MESH_NODE[i], i = 0 to 288
     - WO
     -
     - [15:0] dx, [31:16] dy, both Q11.4

The counters are 32 bits wide and wrap. A write of any value to a counter (RW1)
clears it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - STATUS bit
     - Meaning
   * - MESH_COMPLETE
     - all 145 shadow words have been written since the written mask was last
       cleared
   * - MESH_PENDING
     - a commit was accepted and has not taken effect yet
   * - MESH_REFUSED
     - the last commit was refused, cleared by an accepted commit
   * - BAND_BUSY
     - a band is in process
   * - MESH_ACTIVE
     - which of the two mesh macros is active

Mesh load and commit
~~~~~~~~~~~~~~~~~~~~

The mesh has 17 by 17 nodes. Node N(k, j) is MESH_NODE[17j + k] and sits at
output pixel (128k, 128j). The block holds two meshes, the active one, which the
pixel path reads, and the shadow one, which software writes. The block reads the
shadow mesh only while a commit is pending, to take the dy extent of mesh row 0
(node rows 0 and 1) and its first nodes, and every MESH_NODE write is refused in
that time.

The shadow mesh is 145 words of 64 bits, and word m holds nodes 2m (bits [31:0])
and 2m + 1 (bits [63:32]). A write to an even node loads a 32-bit holding
register. A write to odd node 2m + 1 writes word m with that node and the
holding register. A write to node 288 writes word 144 with node 288 and zero in
the upper half. Software must therefore write each even node just before its odd
partner. A word counts as written when it is written to the macro.

A write to MESH_COMMIT is accepted only when all 145 words have been written
since the last accepted commit and no commit is pending. An accepted commit sets
MESH_PENDING and clears MESH_REFUSED. Otherwise the commit is refused,
MESH_REFUSED is set and nothing else changes. In both cases the write gets OKAY.

The block copies the dy extent and the first two nodes of each row of the active
mesh into flops, and the same for mesh row 0 of a committed mesh, so that a band
reads no mesh word between its pick and its first pixel. If the core side
executes the accepted commit in cycle E, the commit takes effect three cycles
after the pick of the first band with n = 0 that is picked in cycle E + 18 or
later. There the active and shadow macros swap, MESH_ACTIVE changes,
MESH_PENDING clears and the written mask is cleared. A band with n = 0 picked
before E + 18 uses the active mesh, and the commit stays pending. Until the
first commit after reset has taken effect, no band with n = 0 is picked before
E + 18 of an accepted commit, so a band 0 enabled right after the first commit
waits for it and takes the new mesh. From an accepted commit until the swap, every write to a MESH_NODE
address gets ERROR and changes nothing.

After reset the mesh macros hold unknown data, and the active mesh is undefined
until the first commit has taken effect. Software must load and commit a mesh
before it enables bands.

Register crossing
~~~~~~~~~~~~~~~~~

Each register access crosses from hclk to clk_core with a four-phase handshake.
The hclk side holds the address, write data, write flag and a request until it
sees the acknowledge, then drops the request and waits for the acknowledge to
fall. It clears these flops on rst_h only while no request is outstanding, so an
outstanding request completes its handshake through a bus reset.

The core side executes a request only if it has seen the request low since its
own reset ended. It then raises the acknowledge with the read data, and with an
error flag for a refused mesh write, and lowers the acknowledge when the request
falls. A request that the core side sees while rst_h_in_core is asserted is
acknowledged without being executed. When rst_core_in_h asserts, the hclk side
withdraws an outstanding request and answers the access with ERROR. While
rst_core_in_h stays asserted, every new access gets ERROR without a request.
Read data returns with the acknowledge and stays stable until the next request.

Each register therefore ends with its old value or with one whole 32-bit value
taken from ahb_hwdata, never a mixture of two, and no reset held for its minimum
length leaves the crossing busy.

Concurrent requests
-------------------

Where two requests can meet on one register, table entry, memory, port or the
register crossing, the outcome is fixed as follows. The cycle in which the core
side executes an access cannot be observed from the bus, so where an outcome
depends on that cycle, either of the outcomes given is correct.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - two register accesses
     - they never meet, because the crossing serves one access at a time in bus
       order, and the table, mesh and commit updates that follow a write are
       done before the next access is executed. The reads of the mesh after an
       accepted commit go on, but no access can see them, because MESH_NODE
       writes and commits are refused while the commit is pending
   * - register access and a request still outstanding from before a bus reset
     - the access waits, with ahb_hreadyout 0, until the old request's
       handshake has finished, and then goes through the crossing
   * - register read and a hardware update of the same register in one cycle
       (a counter, a STATUS bit or an ingest status register)
     - the read returns the value from before the update, and the update takes
       effect
   * - software entry write and generator write in one cycle, to the same
       entry or to another
     - the software write takes effect, and the generator writes no entry in
       that cycle. It writes its band in a later cycle into the lowest-numbered
       invalid entry at that time
   * - software entry write and pick of the same entry
     - a write that the core side executes in the cycle before the pick leaves
       the entry out of that pick, and the entry can be picked in a later cycle
       with its new contents. A write executed in the cycle of the pick or
       later does not change that pick (see Pick and retire)
   * - software entry write and retire of the same entry
     - a write that the core side executes in the cycle of the pick reaches the
       table in the retire cycle. The software write takes effect and the entry
       keeps the written valid bit, so a valid written entry stays valid, while
       the picked band goes on with the contents it was picked with
   * - generator write and retire
     - they never meet on one entry, because the generator writes only invalid
       entries
   * - entry write, pick, end of a band or row range calculation, and a camera
       or overlay hold check
     - the check uses the registered floors, which follow one or two cycles
       later (see Hold rule). A row checked in between is let in on the old
       floors, and a band does not use a slot that such a row has taken over
   * - counter clear and counter increment in one cycle
     - the clear wins and the increment is lost
   * - TIMEBASE load and the running count
     - the count holds the loaded value from the cycle after the write and
       continues from it
   * - TIMEBASE load and an arrival, release, cutoff, start or late check
     - arrivals and the late check use the count of their own cycle, so those
       in the cycle of the write see the old count, while release, cutoff and
       start decisions use the loaded count from the third cycle after the
       write and can use the old count before that
   * - MESH_NODE write while a commit is pending
     - ERROR, and nothing changes
   * - MESH_NODE write and the mesh swap
     - a write that the core side executes up to and including the cycle of the
       swap gets ERROR, and a later one goes into the new shadow mesh
   * - MESH_NODE write and mesh reads
     - they never meet, because writes go only to the shadow macro, which is
       read only while a commit is pending and every MESH_NODE write is refused
   * - MESH_COMMIT while a commit is pending or the load is incomplete
     - refused with OKAY and MESH_REFUSED set, which includes a commit in the
       cycle of the swap
   * - MESH_COMMIT and the pick of a band with n = 0
     - an accepted commit that the core side executes in cycle E takes effect
       at the swap of the first band with n = 0 picked in E + 18 or later,
       three cycles after its pick. A band with n = 0 picked earlier uses the
       active mesh. Before the first commit after reset has taken effect, no
       band with n = 0 is picked before E + 18 (see Pick and retire)
   * - mesh swap and mesh reads of band 0
     - band 0 reads the macro that the swap makes active, before or after the
       swap, so it uses the new mesh
   * - mesh reads after a commit or swap and cell reads of the pixel jobs
     - the reads of a pending commit take only the shadow macro. After the
       swap the block reads the whole new active mesh once, during band 0,
       and a cell read goes first, so the cell nodes arrive as without it
   * - BAND_ENTRY write or MESH_COMMIT and the pick
     - the band picked takes its mesh extent and start nodes from copies of
       the mesh that is active after any swap that its pick causes, so neither
       changes its first pixel (see Throughput and latency)
   * - camera write and overlay write
     - they never meet, because the camera writes only luma and chroma macros
       and the overlay only overlay macros, each stream one macro in a cycle
   * - camera or overlay write and a ring read of the same macro
     - they never meet, because the hold rule keeps every slot that a band
       reads (the top level checks this with an assertion)
   * - tap reads of one job and the read of the next row's first word on one
       ring macro
     - each macro serves one read in a cycle. A job that needs two new words
       from one macro reads the even word first and is held for one cycle for
       the odd word. Where the macro's window holds no word of the band yet,
       which is so for every macro at the band's first job, the job reads its
       first word of that macro in the cycle in which it leaves the coordinate
       queue, the even word where it needs both, and is not held. With
       LANES = 2, a job whose two lanes need more than one even or more than
       one odd word of one macro, which includes every job that needs more
       than two new words of a macro, is served in two passes. The second
       pass reads the new words of lane 1 in the macros where the lanes need
       more than one word of a parity, and the first pass reads all other new
       words. In a cycle of the first pass in which a macro has no read, the
       word of lane 1 of the parity that the first pass does not use there is
       read already. Each pass takes one cycle, or two where it still needs
       two new words of one macro, so the job is held for one to three cycles.
       With LANES = 1 a job needs at most two words of a macro. The jobs of
       a band's first beat take fixed times whatever words they need: with
       LANES = 1 the second job of the band spends two cycles in the read
       stage, and with LANES = 2 the first job spends three, so that the
       beat's reads of each macro have the cycle in which the first job
       leaves the queue and the three cycles after it. The read of the next
       row's first word waits for a cycle in which that macro has no tap
       read
   * - binding of a band and the pixels of the band before it
     - they never meet on the warp or the deadline, because a band binds only
       after the last tap read of the band before, whose coordinates are all
       computed by then, and each band's deadline is copied into the output
       path with the band's first beat for its late check. They never meet on
       the mesh cell either, because a band loads its start nodes two cycles
       after its pick
   * - a beat entering the output FIFO and a display beat accepted in one cycle
     - both take effect. A beat that arrives with the FIFO empty and the output
       register free goes straight to the output register
   * - pose sample and binding
     - a sample whose last beat is accepted at timebase t is seen by a band
       that binds at t + 2 or later and by no band that binds earlier
   * - pose sample and a binding through cases 2a to 2d in progress
     - the binding keeps the samples it started with
   * - FRAME_BASE write and a generator frame boundary
     - the first boundary that the generator reaches two or more cycles after
       the core side executes the write starts from the new value. A boundary
       in the cycle just after the write starts from the new value if a
       FRAME_BASE write or the start at enable was already waiting for a
       boundary, and otherwise continues from D0 + P and leaves the new value
       to the next boundary. A boundary in the cycle of the write or earlier
       does not see the write, which then applies at the next boundary. The
       boundaries after the one that takes the new value continue from D0 + P
       unless FRAME_BASE is written again
   * - FRAME_PERIOD write and a generator write of band 0
     - a band 0 that the generator writes in a cycle after the one in which the
       core side executes the write takes the new period, and a band 0 written
       in that cycle or earlier keeps the old one for its frame
   * - GEN_ENABLE cleared and a generator write
     - the generator writes no entry after the cycle in which the core side
       executes the write
   * - CUTOFF_LEAD or START_LEAD write and a pick
     - both are read once for each band, CUTOFF_LEAD in the cycle after its pick
       and START_LEAD two cycles after it, so a band picked within two cycles of
       the write can use the old or the new value
   * - RELEASE_LEAD or ROW_MARGIN write and a release or a hold check
     - the new value applies from the third cycle after the write at the latest
   * - POSE_MAX_AGE, POSE_INTERVAL or HORIZON_MAX write and a binding
     - a binding that starts within three cycles of the write, or is being
       computed when it is executed, can use the old or the new value of each
       register
   * - register access and the fall of rst_core_n
     - the access ends with OKAY or ERROR, a read that ends with OKAY returns the
       value from before the reset, and a write that may have been executed is
       undone by the reset, because every register it can change takes its
       reset value. This holds for a reset of at least its minimum length (see
       Clocks and resets). A shorter one can let a write that the hclk side
       passes to the crossing as rst_core_in_h asserts be executed after the
       reset
   * - register access and the end of a core reset
     - an access that the slave accepts while rst_core_in_h is asserted gets
       ERROR and raises no request. A request raised after rst_core_in_h has
       ended reaches the core side after rst_core has ended and after the core
       side has seen the request low, so it is executed
   * - register access and the fall of hresetn
     - an access whose address phase was accepted before hresetn fell gets no
       response. It is dropped if the slave has not passed it to the crossing
       when rst_h takes effect. Otherwise it is executed whole, or acknowledged
       without being executed if the core side sees it while rst_h_in_core is
       asserted. A write that the slave passes to the crossing at an hclk edge
       after the fall of hresetn carries ahb_hwdata as it is at that edge, so
       the register ends with its old value, the written value or the value on
       ahb_hwdata at that edge
   * - register access and the end of a bus reset
     - the first address phase is accepted at H4 at the earliest, and its
       request reaches the core side after rst_h_in_core has ended, so it is
       executed
   * - stream beats and the fall of rst_core_n
     - a beat can still be transferred at the first three clk_core edges that
       sample rst_core_n low. The reset then discards it with the rest of the
       core state, so the row, sample or band that it belongs to is not
       completed
   * - stream beats and the end of a core reset
     - no beat is transferred before E4, and the logic behind every port has
       left reset at E3
   * - reads of related status registers (for example CAM_ROW, CAM_STAMP and
       CAM_ARRIVAL)
     - they are separate accesses and can report different rows if a header is
       accepted between them

A TIMEBASE load moves the count under every release, cutoff and start point
already in the table. Software loads it before it writes entries or enables the
generator.

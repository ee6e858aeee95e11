Slice compositor integration notes
==================================

The slice compositor is delivered as a flat hard block on the seven-metal ASAP7
stack. The display bridge carries two instances, one per eye, and each drives
one panel. Each instance has two asynchronous clocks, two asynchronous resets,
four valid/ready streams, an AHB-Lite slave and eight scan chains. Port
behaviour and the register map are given in *Slice compositor interface*, and
the floorplan, timing budgets and targets in *Slice compositor specification*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 30 40

   * - Clock
     - Frequency
     - Source
     - Pin
   * - clk_core
     - 900 MHz
     - display bridge clock spine
     - southwest corner, where the spine ends
   * - hclk
     - 300 MHz
     - fabric clock of the AHB-Lite bus
     - south edge, in the AHB pin group

No phase relation between the clocks is needed. The clk_core tree inside the
block is budgeted at 320 ps of insertion delay (350 ps at most), and the port
budgets count from the mean clock arrival at the block's registers. The clock
pins are timed with a BUFx4_ASAP7_75t_L driver at the pin, as every input is,
and the spine must deliver an edge no slower than that driver's into the pin.
The arrivals below are sign-off's, from its clocks check on release 1.3's
final database (run r23) with its own extraction and the func SDC at each corner. Every
register and latch clock pin is taken at its active edge, which is the falling
edge for the scan lockup latch, and the SRAM clock pins are left out. A pin's
arrival counts from the clock edge at the block's pin, so it includes the
BUFx4_ASAP7_75t_L driver that the SDC puts there, and it is the midpoint of the
pin's early and late arrival with the SDC's derates. The mean is taken over
every such pin of the clock, not over the port registers alone. The kit's
Liberty gives each input pin a range of capacitance, and early arrivals are
timed with its low end. Even without derates the late arrival of a clk_core
pin is therefore 19 ps above its early one on average at SS, and the midpoint
is half that below the late arrival. On run r15 the mean of the late rising
arrivals without derates was higher than the table's means by 9.1, 6.9 and
5.7 ps for clk_core and by 6.4, 4.5 and 3.2 ps for hclk at SS, TT and FF, the
derates raised the means by less than 0.5 ps, and the lockup latch's falling
edge raised hclk's by 0.3 ps at SS. These offsets were not measured again on
later runs. The block's own clock-tree script, which times late arrivals with
the SDC's derates, reads the latest clk_core sink of release 1.3 at 330.2 ps
at SS,
within the 350 ps limit, with 56.9 ps of skew.

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Sinks
   * - clk_core
     - SS
     - 254.8
     - 275.5
     - 303.4
     - 15,799
   * - clk_core
     - TT
     - 208.9
     - 228.8
     - 255.7
     - 15,799
   * - clk_core
     - FF
     - 185.2
     - 205.3
     - 232.3
     - 15,799
   * - hclk
     - SS
     - 297.0
     - 298.8
     - 334.8
     - 101
   * - hclk
     - TT
     - 218.3
     - 219.9
     - 234.4
     - 101
   * - hclk
     - FF
     - 172.8
     - 174.3
     - 179.7
     - 101

Chip-level balancing should take the mean arrival as the block's clock
latency, 275.5 ps for clk_core at SS. The latest hclk sink is the scan lockup
latch. hclk is delayed inside the block by a chain of ten buffers that was
sized on the placement estimate to clk_core's mean arrival. With the extracted
wires hclk's mean is 23 ps later than clk_core's at SS, and that difference is
what the paths between the clocks see in scan shift, where the tester drives both
clocks at 100 MHz from one source. scan_en must be held at 0 in functional
operation.

Resets
------

rst_core_n and hresetn are active low and may be asserted asynchronously. Both
are synchronized inside the block and act as synchronous resets, so both clocks
must run while either reset is asserted. Each reset must be held for at least 20
ns and at least 6 hclk cycles, which is 18 clk_core cycles and 6 hclk cycles at
speed, alone or together. That is the length at which the bench's reset runs
(test=reset_core, test=reset_host, test=reset_both and test=reset_bus) assert
them. The logic itself needs less, as the table gives, so the 20 ns minimum has
a margin of more than half its length.

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 24 22

   * - Reset
     - Asserted
     - clk_core cycles needed
     - hclk cycles needed
     - Time needed at speed
   * - rst_core_n
     - alone
     - 7
     - 2, plus 1 clk_core cycle
     - 7.8 ns
   * - hresetn
     - alone
     - none
     - 3
     - 10.0 ns
   * - rst_core_n and hresetn
     - together
     - 7 for rst_core_n
     - 3 for hresetn
     - 10.0 ns when one signal drives both

Cycle counts are lengths in cycles of that clock. A reset driven from a flop of
that clock meets a count when it is held for that many cycles, because the
synchronizer then samples it low at that many rising edges. A reset driven
without reference to the clock must be held for that many periods plus the setup
and hold window of the synchronizer's first flop.

The core reset is set by the round trip of the register crossing. It reaches the
hclk side through a second two-flop synchronizer, and until it arrives the
slave can still pass an access to the crossing. The last such request is raised
at the hclk edge at which the core reset takes effect there, up to two hclk
cycles after the second clk_core edge that samples rst_core_n low, and the core
side samples it up to two clk_core cycles later. The core side must still be in
reset then, so that it sees the request before it sees the request line low and
never executes it. That takes one clk_core cycle plus two hclk cycles of reset,
which is 7 clk_core cycles at these clocks. With a shorter core reset, a write
raised at that edge can be executed after the reset, and a reset too short for
the hclk side to sample leaves a request waiting for an acknowledge that never
comes. Every flop of the clk_core domain that has a reset is cleared by one
cycle of the synchronous reset, and a reset of this length holds it for 7.

The bus reset is set by the response outputs. ahb_hreadyout and ahb_hresp are
the AND of the pin and flops that rst_h clears at the third hclk edge counted
from the first one that samples hresetn low, so the pin must still be low at
that edge. Released
earlier, ahb_hreadyout can rise while the slave is in reset, and an address
phase that the bus completes then is dropped. An outstanding request sets no
length, because it completes its handshake through the bus reset, and hresetn
resets nothing in the clk_core domain.

Asserted together, each reset needs its own length, and one signal that drives
both pins needs the longer, 3 hclk cycles. The lengths needed were derived from
the RTL and checked with short timed simulations of the reset edges; the bench
runs hold each reset for the 20 ns minimum or longer and do not simulate the
shorter lengths.

The resets may be asserted and released in any order, alone or together. At
power-up both are asserted with both clocks running and released after the
minimum length. A bus reset alone leaves the core running with its
configuration, so the bus side can be reset without disturbing the display.
A core reset alone returns every register to its reset value, so software must
repeat the bring-up below.

While the core reset is in effect, every AHB access is answered with ERROR.
Software can therefore wait for the end of a core reset by reading a register
until the read completes with OKAY.

During the bus reset, and for the synchronizer cycles after it, the slave drives
ahb_hreadyout and ahb_hresp low. The bus must fold ahb_hreadyout into its hready,
so no address phase completes while the slave is in reset. Note that
ahb_hreadyout resets to 0, where many AHB slaves reset it to 1.

hresetn is timed as a bus input with the AHB budget of 1.6 ns after the hclk
edge, and its gate on ahb_hreadyout and ahb_hresp is held to the 0.1 ns that the
input and output budgets leave from pin to pin. A fall of hresetn that reaches
the pin later than 1.6 ns after an edge can reach the bus only after the next
edge. Release 1.1 was closed with hresetn 0.1 ns after the edge, and release
1.2 holds this budget.

Streams
-------

Every stream uses valid and ready on clk_core. A beat is transferred at an edge
where both are 1, and the source must hold a beat until it is transferred. The
ready outputs come straight from flops placed at the pins and never depend on
valid, so no stream has a combinational path through the block. The one
combinational path from an input to an output is hresetn to ahb_hreadyout and
ahb_hresp (see Resets).

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Stream
     - Edge
     - Notes
   * - camera
     - west
     - header plus 256 or 512 beats a row. cam_ready drops for at least two
       cycles after each header and stays low while the hold rule protects rows
       that a band still needs, so the ISP must tolerate long waits.
   * - pose
     - west
     - three beats a sample. pose_ready is 1 outside reset.
   * - overlay
     - north
     - header plus 512 beats a row. ovl_ready behaves as cam_ready.
   * - display
     - east
     - disp_ready may be dropped in any cycle, and beats wait in the output
       FIFO. Backpressure lengthens the band, and a band whose last beat is
       accepted after its deadline is counted late.

Each stream is timed against the input and output delays in the Targets section
of the specification, with a BUFx4_ASAP7_75t_L driver and a 4 fF load at every
port.

Software bring-up
-----------------

After reset, software brings the block up in this order:

1. Load TIMEBASE with the system time, if stamps and deadlines are to follow it.
2. Write FRAME_PERIOD, the frame length in clk_core cycles.
3. Write FRAME_BASE, the deadline of band 0 of the first frame. It should lie at
   least RELEASE_LEAD ahead of the timebase when the generator is enabled, so
   that band 0 passes its release, cutoff and start points in order.
4. Write the lead, age and margin registers where their reset values do not
   suit the system.
5. Write MESH_NODE 0 to 288 in ascending order, then MESH_COMMIT, and check
   that STATUS shows MESH_PENDING set and MESH_REFUSED clear.
6. Set CTRL.GEN_ENABLE.

The committed mesh takes effect at the first pick of band 0 that comes 18
cycles or more after the core executes the commit. Until then no band 0 is
picked, so GEN_ENABLE may follow the commit at once. The camera, overlay and
pose streams should be running by then, so that the rows and a fresh pose of
each band are in place by its latest start.

A new mesh is loaded in the same way once MESH_PENDING is clear, and it becomes
active at the next band 0 picked 18 cycles or more after the commit. For
variable refresh, software writes FRAME_BASE for
the next frame before the generator writes that frame's band 0. With a full
deadline table this happens about 16 band intervals plus RELEASE_LEAD before the
band's deadline. The counters are read as needed and cleared by any write.

Power
-----

VDD and VSS enter the block on M7. The package feed points must land on the
block's M7 straps in a regular array, one point per rail every 50 um in x and y,
with the VDD and VSS arrays offset by 25 um. The block's static drop budget is
2.5% of the supply per rail at TT, measured from these feed points down to the
cells with 1.5 mW for each SRAM macro added to the logic power. Drop above the
feed points adds to it and must be budgeted at chip level.

The two arrays together are centred on the block's core, so VDD has 28 points,
with a column at each edge, and VSS has 24. Their positions, each on an M7
strap of its net, are listed in the sign-off configuration's feed point file.
In func mode at the workload's activity the block takes 107.5 mW (release 1.3,
TT, sign-off's figure), 89.1 mW of it in the 22 SRAM macros, each taken at its
Liberty power plus the specification's 1.5 mW, so about 4.05 mW a macro, a
conservative reading of the specification's 1.5 mW. Each rail then carries
about 154 mA at 0.7 V, on average 5.5 mA a VDD point and 6.4 mA a VSS point.
The largest branch current in sign-off's grid analysis of release 1.3 is
8.3 mA on VDD and 9.1 mA on VSS. The block's own static drop from the feed
points is 2.15% (15.0 mV) on VDD and 1.98% (13.9 mV) on VSS in release 1.3. In
scan shift, with every clock gate open and half the nets toggling each cycle,
the views stage reports 21.1 mW at TT (views/slice_compositor_shift_power.rpt
of the build; 8.8 mW of it in the macros). Power rests on the typical-only SRAM view and on activity
from a simulation without cell delays, so both figures are estimates.

Stack
-----

The block uses metals M1 to M7 only, because M8, M9, V7 and V8 are removed from
the stack. The GDS has no shape on those layers, and the power grid takes at most
20% of the M6 tracks and 30% of the M7 tracks.

Pins
----

Every signal pin lies on the die edge, with the interface groups on the edges
that the specification gives them. Pins on the west and east edges are
0.096 x 0.024 um on M4, and pins on the north and south edges are
0.024 x 0.096 um on M5. Positions are pin centres along the edge, measured
from the lower left corner of the 312.336 x 195.210 um die (y on the west and
east edges, x on the north and south edges). clk_core is on the south edge
next to the southwest corner. The table is generated from the final database
by ``make pin-table``, and the one below is from the final database of release
1.3 (run r23).

.. include:: pin_table.rst

Hand-off views
--------------

The Makefile builds every view from a clean checkout with the installed tools
(``make gds`` and ``make views``, into build/flow/ and build/flow/views/). The
abstract and the three Liberty files of release 1.3 are also kept in the
repository under views/ (``make copy-views``), and sign-off checks that they
equal the views that each run builds. The other views are build products and
are not kept. Each corner and
each mode is written by an OpenROAD session of its own, because with several
corners loaded the fast model took the slow corner's clock-to-output delays.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - View
     - File
     - Contents
   * - routed database
     - 6_final.odb
     - OpenROAD database of the routed and filled block, on the seven-metal
       stack
   * - GDS
     - 6_final.gds
     - layout for chip assembly, DRC and LVS, with no shape on M8, M9, V7,
       V8 or V9. The SRAM cells are empty, because the macros have an abstract
       only
   * - LEF abstract
     - views/slice_compositor.lef
     - outline, signal pins as placed, supply pins at the feed points and
       obstructions on M1 to M7
   * - Liberty
     - views/slice_compositor_SS.lib, _TT.lib, _FF.lib
     - timing model of the func mode at each corner
   * - netlist
     - views/slice_compositor.v
     - gate-level Verilog with the scan chains stitched, filler and tap cells
       left out
   * - SPEF
     - views/slice_compositor_SS.spef, _TT.spef, _FF.spef
     - parasitics extracted from the routed block
   * - SDC
     - views/slice_compositor_func.sdc, _shift.sdc
     - the block's constraints of each mode, as read by sign-off
   * - shift power
     - views/slice_compositor_shift_power.rpt
     - power at TT in scan shift, an estimate (see Power)

The timing models are written from the func SDC with the clocks propagated
through the block's own tree, so every clock-to-output arc and every setup and
hold arc includes the block's insertion delay, and the clock pins carry that
delay as min and max clock tree paths. The SDC's port driver and load are left
out when the models are written, because OpenSTA's model writer would count
the driver at the clock pin into every arc. The model writer also leaves out
the port delays, the port loads and every timing derate, so the chip's own
derates apply to the models. The models hold no power data.

The ASAP7 kit has one RC model for OpenRCX, so the SPEF of every corner comes
from the same extraction. The files differ only in their date line, and the
corners differ through their cell libraries alone.

The abstract's supply pins are squares of the M7 strap width (0.544 um), one
at each package feed point listed in the sign-off configuration's feed point
file, in place of the full straps that the database holds. Every routing layer
from M1 to M7 is obstructed over the whole block, so the chip cannot route
over it. The signal pins are reached from outside the die edge, and the supply
pins from the package feed points above them.

The mode SDCs are written by OpenSTA after the committed constraints are read
with both timing corners loaded and the routed parasitics annotated. The port
delays therefore name the register nearest the mean clock arrival as their
reference pin as in sign-off, and the files need nothing outside the
block's netlist. They keep the port driver and load of the specification.

Layout pictures
---------------

``make pictures`` draws two pictures of the final database with KLayout. The
layout picture shows the macro rows with each macro's name, the standard cell
density in 2.7 um bins, the M6 and M7 supply straps, the clock trunk on its
non-default rule, the clock wires on M6 and M7 (bold down to the sixth stage
from the pin) and the pin groups on their edges. The clock picture shows every
clk_core tree stage at its place, coloured by its depth from the pin and
joined to the stage that drives it, with the trunk wires and the hclk stages.

Figures that rest on the typical-only SRAM model are estimates. Whether the
block is signed off, and what is still open, is stated in the README and the
run records (runs/).

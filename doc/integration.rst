Integration notes for the die-shift compensator
===============================================

The imager's data-path ASIC carries eight copies of ``dsc``, one for each
exposure head. Each copy is a hard macro with its own clock trees, scan chains
and power grid. Inside it, eight tile SRAMs stand in one row across the middle
with the window and crossbar in a center column between two groups of four,
and the table SRAM stands at the east end of the row. The source stream
enters on the west edge, run commands on the north edge, and pixels leave on
the east edge. APB, status and scan sit on the south edge. The ports and
registers are described in the interface document (*Interface of the
die-shift compensator*), and the budgets behind them in the specification
(*Die-shift compensator specification*).

The figures in the sections after the release notes come from the layout of
release 1.1 (sign-off run 6, commit 056e26a), where the sections Release 2.2,
Release 2.1, Release 2.0 and Release 1.3 do not give a later figure, but for
the clock table and the power table, which give those of release 2.2 (sign-off
run 13). They describe the
landscape outline of ``dsc`` and ``dsc_fast``; the section Release 2.1 gives
what differs in the portrait outline of ``dsc_tall``. The outline, pins, supply straps and
floorplan are the same in every release since 1.1.

Release 2.2
-----------

Release 2.2 mends the APB bridge's core-reset flag (section Resets). All
three configurations are new layouts with the same abstracts, pins and
supply, so a chip swaps the timing models, the integration constraints and
the GDS of its configuration and keeps its floorplan. Hold ``rst_n`` low for
at least three ``pclk`` cycles. The bridge holds two more scan flops on
``pclk``, so chain 15 has 88 flops and ``pclk`` drives 92 registers. The
clock tree of ``dsc`` is built of LVT buffers, so its timing models give
a later mean arrival of ``clk`` after the clock pin, 282.71 ps at SS and
169.34 ps at FF (section Clocks): balance the chip's tree to these values.
The portrait and the 1.2 GHz grade keep their SLVT trees.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run 13)
     - ``dsc``
     - ``dsc_fast``
     - ``dsc_tall``
   * - Setup slack, func, SS
     - +23.0 ps
     - +12.7 ps
     - +22.8 ps
   * - Hold slack, func and shift, FF
     - +6.1 ps
     - +5.7 ps
     - +6.4 ps
   * - ``clk`` insertion delay at SS
     - 307.0 ps
     - 241.7 ps
     - 259.6 ps
   * - Port registers within the mean arrival, SS
     - 10.4 ps
     - 14.3 ps
     - 17.3 ps
   * - Placed cells, spares included
     - 53,148
     - 56,227
     - 53,710
   * - Static IR drop
     - 1.44%
     - 1.60%
     - 1.45%

Release 2.1
-----------

Release 2.1 adds ``dsc_tall``, the 1.0 GHz grade in a portrait outline for head
slots 168 um wide and 252 um tall. Its function, registers, ports, latency,
throughput and port budgets are those of ``dsc``, from the same synthesized
netlist, and its timing at the ports is judged against the same limits. Only
the layout and its views differ. The macro name stays ``dsc``, so a chip takes
one outline, and loads the views of one configuration only.

.. list-table::
   :header-rows: 1

   * - Item
     - ``dsc_tall``
   * - Outline
     - 165.864 x 251.64 um (0.66:1), 41,738 um2
   * - Orientations
     - R0 and MY, lower-left corner on a 0.192 um grid; the abstract states ``SYMMETRY Y``
   * - Abstract
     - ``views/tall/dsc.lef``
   * - Timing models, func and shift, SS and FF
     - ``views/tall/dsc_SS.lib`` and the rest of ``views/tall/``
   * - Integration constraints
     - ``views/tall/dsc_func_SS.sdc`` and so on
   * - Spare cell report
     - ``views/tall/dsc_spares.txt``
   * - GDS, netlists, parasitics, chain table
     - ``build/dsc_tall/views/``

The orientation rules of the section Outline and placement hold unchanged.
The die is 6,911 half M5 pitches wide, an odd number, so an MY copy keeps its
M5 pins on track, and the west and east pins use M4 and M6 as in the base. MX
and R180 are not allowed. Inside, the eight tile SRAMs stand in two rows of
four and the south row is flipped north to south, so the SRAMs stand in R0,
MY, MX and R180, and an MY copy of the block keeps them in those four. None is
turned by 90 degrees.

Pins keep the edges of the port table. In an R0 copy, measured from the
lower-left corner along the edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Span along the edge
   * - west
     - ``src_data``, ``src_valid``, ``src_ready``
     - M4, M6
     - y = 124.62 to 150.16 um
   * - north
     - ``clk``, ``rst_n``
     - M5
     - x = 82.48 to 83.44 um
   * - north
     - ``cmd_data``, ``cmd_valid``, ``cmd_ready``
     - M5
     - x = 85.55 to 91.79 um
   * - east
     - ``pix_data``, ``pix_valid``, ``pix_overflow``
     - M4, M6
     - y = 101.26 to 150.16 um
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - M5
     - x = 55.88 to 87.85 um
   * - south
     - ``apb_*``, ``sts_irq``, ``sts_active``
     - M5
     - x = 138.06 to 160.72 um
   * - south
     - ``pclk``, ``presetn``
     - M5
     - x = 149.48 to 150.44 um

``clk`` and ``rst_n`` enter at the middle of the north edge, as in the base.
Of the places tried (``runs/tall-outline-trial.rst``), the east edge at the
middle band's height gave a 14 ps shorter tree but a layout that did not route
cleanly, and the west edge a longer tree with more repair cells.

The supply pins are the M9 straps of the new outline, at the base's pitch, and
the bump sites that sign-off feeds them from stand in
``signoff/dsc_tall.bumps.toml``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run 11)
     - ``dsc``
     - ``dsc_tall``
   * - Setup slack, func, SS
     - +22.9 ps
     - +23.0 ps
   * - Hold slack, func and shift, FF
     - +6.3 ps
     - +6.2 ps
   * - ``clk`` insertion delay at SS
     - 240.6 ps
     - 258.4 ps
   * - Port registers within the mean arrival, SS
     - 7.8 ps
     - 19.3 ps
   * - Placed cells, spares included
     - 52,577
     - 52,302
   * - Static IR drop
     - 1.61%
     - 1.44%

Release 2.0
-----------

Release 2.0 comes in two grades from the same RTL and flow: ``dsc`` at
1.0 GHz and ``dsc_fast`` at 1.2 GHz (``clk`` period 833 ps). Both grades keep
release 1.1's abstract ``views/dsc.lef`` byte for byte, with the same macro
name, so the floorplan, the pin tracks and the orientation rules below hold
for either grade, and the chip can place either one in any head slot, in R0
or MY. The port budgets are the same at both grades, counted from the mean
clock arrival, since the wires between blocks do not get faster with the
grade. APB stays at 100 MHz and scan shift at 200 MHz. Function, registers,
ports, latency and throughput are those of release 1.3.

Both grades are new base layouts. A chip that used release 1.3 changes every
mask for either grade, base layers included. The two changes that the chip
can see at the ports are timing only: ``cmd_ready`` and ``src_ready`` are now
gated by reset synchronizers of their own beside their pins, and every scan
chain ends on the flop nearest its ``scan_out`` pin, so the chain order
differs from release 1.3's. Take the chain table from the views of the grade
that you use.

.. list-table::
   :header-rows: 1

   * - Views
     - ``dsc``, 1.0 GHz
     - ``dsc_fast``, 1.2 GHz
   * - Abstract
     - ``views/dsc.lef``
     - ``views/dsc.lef``
   * - Timing models, func and shift, SS and FF
     - ``views/dsc_SS.lib`` and the rest of ``views/``
     - ``views/fast/dsc_SS.lib`` and the rest of ``views/fast/``
   * - Integration constraints
     - ``views/dsc_func_SS.sdc`` and so on
     - ``views/fast/dsc_func_SS.sdc`` and so on
   * - Spare cell report
     - ``views/dsc_spares.txt``
     - ``views/fast/dsc_spares.txt``
   * - GDS, netlists, parasitics, chain table
     - ``build/dsc/views/``
     - ``build/dsc_fast/views/``

Each grade's models carry the cell name ``dsc``, so load the files of one
grade only in a chip's session. The fast grade's constraints set ``clk`` to
833 ps, and its models time every arc against that clock.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run 9)
     - ``dsc``, 1.0 GHz
     - ``dsc_fast``, 1.2 GHz
   * - Setup slack, func, SS
     - +23.1 ps
     - +14.2 ps
   * - Hold slack, func and shift, FF
     - +6.2 ps
     - +6.0 ps
   * - ``clk`` insertion delay at SS and FF, skew
     - 241.6 and 155.3 ps, 30.5 ps
     - 314.0 and 200.9 ps, 30.3 ps
   * - Port registers within the mean arrival
     - 9.2 ps
     - 14.0 ps
   * - Placed cells, spares included
     - 53,284
     - 56,264
   * - Static IR drop
     - 1.61%
     - 1.62%

Because the block's hold at FF is only a few picoseconds, time hold across
the block's edge in the chip's own flat run as well.

Release 1.3
-----------

Release 1.3 is a new base layout of the same block, with less standard-cell
power and fewer cells, and takes the place of release 1.2. Function,
registers and ports are release 1.2's, ``HALT_ON_ERROR`` among them, and so
is every limit. Its abstract (``views/dsc.lef``) is release 1.1's, so the
floorplan, the pin tracks and the orientation rules below hold unchanged.
Every mask changes: a chip that has release 1.1 or 1.2 replaces all of them,
base layers included.

Take the release 1.3 timing models, integration constraints, timing netlist,
SPEF and spare cell report from ``views/``. The models differ from release
1.2's in their arcs, since cells, hold buffers and scan chains are new. The
scan chains keep their ports and lengths, but not their order: the chain
table in the views gives the new order. The spare cells are the same 37
clusters at the same places, all of them tied again.

Sign-off run 8 judged the release 1.3 layout (commit 4522d6a). Setup at SS
is +20.8 ps and hold at FF +5.4 ps, and ``clk`` reaches the registers at
241.5 ps (SS) and 149.4 ps (FF) on average, with 28.1 ps of skew. Each
timing model agrees with flat timing of the layout within 1 ps at its
corner. Because the block's hold at FF is only 5.4 ps, time hold across the
block's edge in the chip's own flat run as well, since flat timing can read
hold inside a block a few picoseconds worse than the block alone.

Release 1.2
-----------

Release 1.2 adds one register bit, ``HALT_ON_ERROR`` (``CTRL`` bit 2, reset
0). While it is set, a sequence error clears exposure enable and the sequence
ends (*Interface of the die-shift compensator*, section Halt on a sequence
error). While it is clear, the block behaves as release 1.1 cycle for cycle,
and ``CTRL`` reads bit 2 back as written.

The change is a metal-only ECO on the release 1.1 layout. Every base layer is
that of release 1.1, and so are the cells and their places, the clock tree, the
pins and the outline. A chip that has release 1.1 replaces seven masks: M1,
V1, M2, V2, M3, V3 and M4. V4 and every layer above are unchanged. The change
is made from 10 of the 555 spare cells, in clusters 9 and 10 of the north band,
and the other 545 stay tied.

The release 1.2 views are kept at commit 03febcc, in ``views/halt/`` of that
commit. Its abstract equals release 1.1's but for the order in which it lists
the pins (the supply pins come first), so the floorplan, the pin tracks and
the orientation rules above hold unchanged. Take the timing models, the
integration constraints, the timing netlist and the SPEF of release 1.2 for a
chip with the new masks.

Sign-off run 7 gave SIGNOFF PASS for release 1.2 with the figures of release
1.1 where the tables below give them: setup +49.4 ps at SS, hold +5.0 ps at
FF, the same clock insertion and skew, static drop and power to within
0.001 mW. The ``expose_next`` path, which the change touches, keeps +81 ps at
SS.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Outline
     - 250.968 x 166.320 um (1.51:1), 41,741 um2
     - die area of the release layout's DEF
   * - Routing inside the block
     - signals on M1 to M7, supply straps up to M9
     - specification
   * - Orientations
     - R0 and MY, lower-left corner on a 0.192 um grid
     - see below

Place every copy in R0 or MY, with the lower-left corner of its outline on a
multiple of 0.192 um in x and y. That grid is the least common multiple of the
M4 to M7 pitches (0.048 and 0.064 um), so every copy on it sees the same
tracks. The abstract states ``SYMMETRY Y``. Use ``place_macro`` with
``-exact`` at a grid position. Without ``-exact`` the layout tool's snapping
moved copies of the release abstract off the 0.192 um grid (to x = 9.744 um
for a request of 9.7 um in R0).

The west and east pins lie on M4 (y = 0.012 + 0.048k um) and M6
(y = 0.016 + 0.064k um), which a mirror about the vertical axis leaves in
place. The north and south pins lie on M5 alone (x = 0.012 + 0.048k um). A
mirrored pin at x lands at W - x, so the outline is 250.968 um wide, an odd
multiple of 0.024 um, and every mirrored M5 pin lands on a track too. In MY
the source stream enters on the east edge and the pixels leave on the west
edge.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Allowed
     - Reason
   * - R0, MY
     - yes
     - Every signal pin on its track and reached by the router, in the
       orientation check below.
   * - MX, R180
     - no
     - Mirrored about the horizontal axis, the M4 pins would need the copy's
       top edge at 0.024 um and the M6 pins at 0.032 um, modulo their
       pitches, which no position meets. A trial of these orientations in the
       orientation check left the M4 pins 24 nm and the M6 pins 16 nm off
       track.

The SRAMs inside stand in R0 and MY, the orientations in which they were laid
out and signed off, and an MY copy keeps them in those two. The SRAMs' own
abstracts allow X, Y and R90, but all their pins are on M4 at one edge, so a
quarter turn would run them across the M4 tracks.

``make views`` runs the orientation check on the abstract that it writes
(``flow/orientation_check.tcl``, ``scripts/orientation_check.py``). It places
one copy in each orientation that the abstract allows on the 0.192 um grid in
an empty floorplan with the kit's tracks, holds the center line of every
signal pin on a track of its layer, and has the router reach every pin with a
short stub on its own layer, with no access failure and no violation. It
fails on the release 1.0 abstract, whose MY copy has 187 pins off track
(``make views-bad``). The check reaches each pin from outside the outline
only, one position for each orientation, and takes the chip's tracks to start
at its die origin with the kit's offsets.

Keep every M1 to M8 shape of your own out of the outline. The abstract blocks
M1 to M8 over the whole outline, SRAMs included, and leaves a gap of a
routing pitch, at least 72 nm, round each signal pin only. You may route M9 over the block
between its supply straps.

Pins
----

Signal pins sit on the die edge, with horizontal layers on the west and east
edges and vertical layers on the north and south edges. The table gives them
as the release abstract places them in an R0 copy, measured from the
lower-left corner along the edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Span along the edge
   * - west
     - ``src_data``, ``src_valid``, ``src_ready``
     - M4, M6
     - y = 41.10 to 125.00 um
   * - north
     - ``clk``, ``rst_n``
     - M5
     - x = 125.00 to 125.96 um
   * - north
     - ``cmd_data``, ``cmd_valid``, ``cmd_ready``
     - M5
     - x = 132.11 to 138.35 um
   * - east
     - ``pix_data``, ``pix_valid``, ``pix_overflow``
     - M4, M6
     - y = 41.10 to 66.45 um
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - M5
     - x = 98.51 to 130.38 um
   * - south
     - ``apb_*``, ``sts_irq``, ``sts_active``
     - M5
     - x = 200.08 to 231.76 um
   * - south
     - ``pclk``, ``presetn``
     - M5
     - x = 223.55 to 224.51 um

Supply
------

The supply pins are the block's M9 straps, 23 for VDD and 23 for VSS in the
release abstract. Each strap is 1.6 um wide and runs the height of the core,
from 2.151 um to 164.169 um above the lower edge. The straps of each net repeat
every 10.8 um, the first VDD strap starts 3.36 um from the west edge, and each
VSS strap lies 5.4 um east of a VDD strap. In an MY copy the pattern is
mirrored: the first strap from the west edge is VSS at 3.008 um and the first
VDD strap starts at 8.408 um. Draw the supply connections over each copy for
its orientation, because a pattern made for R0 puts VDD on the VSS straps of
an MY copy.

Feed the straps through bumps over them or from your own grid above M9. The
block's static drop was judged with its supplies fed at bump sites on the M9
straps, one VDD and one VSS site every 50 um in each direction, the VSS sites
half a pitch off the VDD sites in both directions, each fed over the straps
under its 16 um pad. The sites are listed in ``signoff/dsc.bumps.toml``,
which ``scripts/bump_sites.py`` writes from the floorplan. If your bumps over
a copy are fewer or fed through more resistance, the drop inside the block
grows beyond the figures below.

The block uses at most 3% of the supply on each rail for its own static drop,
measured from those sites. Whatever you lose between the package and the M9
straps comes on top and belongs to the chip's own budget.

.. list-table::
   :header-rows: 1

   * - Static drop inside the block
     - Limit
     - Release
     - Source
   * - VDD
     - 3% of the supply
     - 1.58% (10.0 mV)
     - sign-off run 6, commit 056e26a
   * - VSS
     - 3% of the supply
     - 1.44% (9.1 mV)
     - sign-off run 6, commit 056e26a

The drop is a pessimistic estimate, because the power that it rests on counts
the SRAMs twice (see `Power`_).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Uncertainty in the block's timing
   * - ``clk``
     - 1.0 GHz
     - 200 MHz
     - 30 ps setup, 8 ps hold
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - 200 MHz
     - 300 ps setup, 8 ps hold

The block was closed with the uncertainties in the table, and with 5% on-chip
variation on cells and wires. The jitter of your clocks at the pins must stay
within them.

Each clock has its own tree inside the block. The table below gives each
tree's insertion delay to the registers, SRAMs aside, and the skew among them.
The ECO stage report counts from an ideal edge at the input of the
constraints' port driver (``BUFx4_ASAP7_75t_R``), so its insertion delays
include that driver's delay, 3 to 24 ps by clock and corner. The timing
models' headers give the mean arrival after the clock pin itself, with the
driver taken out. The port budgets count from that mean.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Insertion delay, mean
     - Range
     - Skew
     - Mean after the clock pin
   * - ``clk``, SS
     - 7,023
     - 307.0 ps
     - 296.4 to 326.1 ps
     - 29.6 ps
     - 282.71 ps
   * - ``clk``, FF
     - 7,023
     - 179.1 ps
     - 166.9 to 189.7 ps
     - 22.9 ps
     - 169.34 ps
   * - ``pclk``, SS
     - 92
     - 92.7 ps
     - 90.0 to 93.9 ps
     - 3.8 ps
     - 87.58 ps
   * - ``pclk``, FF
     - 92
     - 52.8 ps
     - 52.0 to 53.7 ps
     - 1.7 ps
     - 50.11 ps

The register counts, insertion delays and skews come from the ECO stage report
of the release 2.2 layout of ``dsc`` (sign-off run 13), and the mean after the
clock pin from the headers of the release timing models, whose log gives the
driver's delay. Balance your tree to each copy's clock pins as to a sink whose
own insertion delay is the last column.

Port budgets
------------

Each budget is the part of the cycle that the logic outside the block may
use. It counts from the clock edge as the block's registers see it, which is
the edge at the clock pin plus the mean arrival after the clock pin in the
table above. An input with a budget of B must reach the pin within B after
that edge. An output with a budget of B is valid at the pin B before the next
such edge. Every minimum delay is 0 ps, so an input must hold its value until
the edge at which the block takes it, and an output can change as soon as the
edge that launches it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget outside the block
   * - ``src_valid``, ``src_data``, ``src_ready``
     - west
     - ``clk``
     - 400 ps
   * - ``cmd_valid``, ``cmd_data``, ``cmd_ready``
     - north
     - ``clk``
     - 500 ps
   * - ``pix_valid``, ``pix_data``, ``pix_overflow``
     - east
     - ``clk``
     - 450 ps
   * - ``apb_*``, ``sts_irq``, ``sts_active``
     - south
     - ``pclk``
     - 5 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - south
     - ``clk``, chain 15 on ``pclk``
     - 500 ps
   * - every port, in scan shift
     - all
     - ``clk`` or ``pclk``
     - 2 ns

In the Liberty check of the release views, with the budgets at the pins, the
least setup slack is +123.4 ps on ``cmd_data`` at SS and the least hold slack
+8.4 ps on ``apb_pwdata`` at FF. In scan shift, the shift models leave at
least +359.6 ps of setup, on ``rst_n`` at SS, and +8.4 ps of hold, on
``apb_pwdata`` at FF.

The APB side is timed on ``pclk`` at 100 MHz, so your APB logic has 5 ns of
each 10 ns cycle on both the inputs and the outputs. ``apb_paddr[1:0]`` and
``apb_penable`` reach no register, because every transfer is a word and the
bridge answers only after the core's acknowledge, always in the access phase.
They keep their budget in the constraints but have no arc in the timing
models.

In the functional mode ``rst_n`` and ``presetn`` have no budget. Inside the
block each reaches its synchronizers within one period of its own clock.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Each is asserted
asynchronously and released through a two-stage synchronizer on its own
clock, so you need not release it in step with any clock. A release takes
effect once its clock runs. The core leaves reset at the second rising edge
of ``clk`` after ``rst_n`` rises, and the APB side at the second rising edge
of ``pclk`` after ``presetn`` rises. In both cases a third edge is possible
when the release falls close to an edge.

The APB side sees the core reset as a flag that is set at once when ``rst_n``
falls and clears two or three ``pclk`` edges after the core has left reset.
The bridge reads the flag through a two-stage synchronizer on ``pclk``, and
while it sees the flag set it ends every transfer with ``apb_pslverr`` high
(*Interface of the die-shift compensator*, section Core reset alone). A
transfer that starts five ``pclk`` cycles or more after the core has left
reset is performed. At the rated clocks the core leaves reset a few
nanoseconds after ``rst_n`` rises, so that is six ``pclk`` cycles after the
rise.

At power-up, assert both resets and release them in either order. If ``clk``
is stopped when ``rst_n`` rises (from a PLL that locks late, for example), the
core stays in reset until ``clk`` runs, and every APB transfer until then ends
with ``apb_pslverr`` high.

You can reset either side alone while the other runs. Hold ``rst_n`` low for
at least three ``pclk`` cycles, so that the bridge sees the core reset before
the core leaves it. While ``presetn`` is low, ``apb_pready`` is low and the core keeps running. Neither reset clears
the tile SRAMs or the descriptor table. With ``scan_mode`` high the flag
follows ``rst_n`` directly, with its synchronizers bypassed.

Scan
----

Every flip-flop except the reset synchronizer stages is a scan flop, the 74
spare flops included. The chains are stitched by location after placement and
balanced within each clock.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each chain
   * - 0, 1, 3 to 6, 8 to 11, 13, 14
     - ``clk``
     - 468
   * - 2, 7, 12
     - ``clk``
     - 467
   * - 15
     - ``pclk``
     - 88

The chain lengths come from the chain tables of the release 2.2 layouts,
which are the same in all three configurations. Chain n
runs from ``scan_in[n]`` to ``scan_out[n]``. Shift both clocks at 200 MHz or
slower with ``scan_en`` high. ``scan_en`` also opens every clock gate.
``scan_mode`` high bypasses both reset synchronizers, so that the tester
drives ``rst_n`` and ``presetn`` directly. Tie both low in functional
operation.

Each flop takes its scan input from the QN output of the flop before it, so a
bit is inverted once for every flop that it passes. The chain table lists
every flop of every chain in order with that inversion. It is written by the
scan stitching step and copied into the views folder of the build as
``dsc_scan_chains.txt``. Take it from the build of the same commit for pattern
generation.

Spare cells
-----------

The base layers hold 37 clusters of 15 spare cells each, 555 cells or about
1% of the placed cells, so that a later logic fix can be made in metal and
vias alone. Each cluster has two ``INVx2``, a ``BUFx2``, a ``BUFx4``, a
``NAND2x1``, a ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, an ``AOI22x1``, an
``AO22x1`` (with an inverter, the mux that the kit lacks), an ``XOR2x1``, two
``SDFHx1`` scan flops, a ``TIEHIx1`` and a ``TIELOx1``, all LVT. Ten clusters
stand across the north band, twenty across the south band, six in the center
column and one under the table SRAM, so that every cell of every unit lies
within 40 um of a cluster, and within 70 um in the narrow channels beside the
SRAMs.

Every gate input and the D input of each spare flop is tied low by the
cluster's ``TIELO``. Gate outputs and the ``TIEHI`` output are open. The spare
flops run on ``clk`` ahead of every clock gate, with ``scan_en`` on their scan
enable, and sit in the scan chains like every other flop, so the chain table
lists them. In functional operation they hold 0 and drive nothing but the next
flop's scan input.

The cells are named ``spare_NN_KIND_I``. ``views/dsc_spares.txt`` lists every
cluster with its center and every cell with its master, place and orientation
in an R0 copy. ``make views`` writes it with ``scripts/check_spares.py``, which
also holds the clusters to their plan (count, kinds, fixed placement, spacing
and ties). A fix that uses a spare cuts its tie connection and routes the new
connections in metal. Such a fix leaves every base layer and the block's
abstract unchanged.

Power
-----

Power is taken at SS from the testbench's own activity on the netlist of the
release layout: the ``workload`` run for full load, and the idle part of the
``idle`` run, with ``clk`` running, exposure enable clear and no input.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsc``
     - ``dsc_fast``
     - ``dsc_tall``
   * - Standard-cell power at full load (own check)
     - 18.925 mW
     - 24.009 mW
     - 19.394 mW
   * - Standard-cell power at idle (own check)
     - 1.463 mW
     - 2.117 mW
     - 1.691 mW
   * - Idle share of full load (at most 15%)
     - 7.7%
     - 8.8%
     - 8.7%
   * - Power on the sign-off workload, SRAMs included
     - 72.0 mW
     - 79.3 mW
     - 72.4 mW
   * - Of which SRAMs (the models' power, and 34 mW added)
     - 59.8 mW
     - 64.6 mW
     - 59.6 mW
   * - Of which leakage
     - 1.45 mW
     - 1.77 mW
     - 1.57 mW

The figures are those of sign-off run 13 and of the own checks on its
layouts. The SRAM figures are estimates, because the SRAM models are abstracts with
typical timing only. The specification counts the SRAMs apart from the
standard cells, at 4 mW for each tile SRAM and 2 mW for the table, 34 mW in
all. Sign-off adds those figures to the power that each SRAM's own Liberty
model gives, so it counts the SRAM power twice: 59.8 mW for the SRAMs of
``dsc`` where the specification counts 34 mW. For the chip's power
budget, take the SRAMs of each copy at the specification's 34 mW, which is an
estimate too. The static drop above rests on the doubled figure, which makes
it pessimistic.

What the chip provides
----------------------

- Bumps or straps over each copy's M9 supply straps, at least as dense and as
  well fed as the bump sites under `Supply`_.
- ``clk`` at 1.0 GHz and ``pclk`` at 100 MHz, with jitter within the
  uncertainties under `Clocks`_, and both at 200 MHz in scan shift.
- Every port within its budget under `Port budgets`_, including the 5 ns APB
  timing on ``pclk``.
- ``scan_en`` and ``scan_mode`` tied low in functional operation.
- No M1 to M8 shape over the outline, M9 only between the block's straps, and
  every copy in R0 or MY as `Outline and placement`_ describes.

Views
-----

The views are written from the release layout by ``make views`` into
``build/dsc/views/``, and each is read back by a check. ``make views-bad``
runs each check on damaged views, which it must fail. The abstract, the
timing models, the constraints and the spare cell report are committed in
``views/``. The sign-off
``rebuilt`` check holds the committed files equal to a fresh build. The GDS,
netlists and parasitics are too large to commit, so take them from the build
folder of the same commit.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Check
   * - ``dsc.lef``
     - Abstract with outline, symmetry, pins, supply straps and obstructions
     - ``scripts/check_lef.py``. Pin count against the netlist's ports, each
       pin's edge, layer and shape against the layout, VDD and VSS on M9 as
       in the layout, outline against the die, ``SYMMETRY Y`` as the only
       symmetry, obstructions over the outline and the SRAMs. It must catch a
       dropped pin, a pin moved to another edge, a supply pin on M8, a shrunk
       outline, and a symmetry that is dropped or widened to ``X Y``.
   * - ``dsc_SS.lib``, ``dsc_FF.lib``
     - Timing model of one cell ``dsc`` at SS and at FF, functional mode
     - ``scripts/check_liberty.py``. Times each model in a top of its own with
       the functional constraints of its corner and holds every port's setup
       and hold to its budget, within a tolerance of 5 ps. It must catch a
       clock-to-output delay (``pix_valid``) or an input's setup
       (``src_valid``) made to miss the budget by twice the tolerance.
   * - ``dsc_shift_SS.lib``, ``dsc_shift_FF.lib``
     - Timing model of ``dsc`` at SS and at FF in scan shift, with
       ``scan_en`` and ``scan_mode`` high
     - The same check with the shift constraints of its corner, against the
       2 ns shift budget of every port but the clocks. Its damaged models slow
       ``scan_out[0]`` and ``scan_in[0]``.
   * - ``dsc_func_SS.sdc``, ``dsc_func_FF.sdc``, ``dsc_shift_SS.sdc``,
       ``dsc_shift_FF.sdc``
     - The block's constraints of each mode at one corner, every value
       resolved
     - Read by the Liberty check of the same mode and corner, which also
       holds every port delay to the specification's budget, and by the
       netlist check.
   * - ``dsc.v``
     - Netlist of the release layout with the 16 scan chains, taps and
       fillers included
     - Proved equivalent to the RTL with ``scan_en`` and ``scan_mode`` held
       low and the nine SRAMs compared at their pins
       (``make equivalence-final``). The own ``scan-shift`` check shifts every
       bit through all 16 chains of the same layout.
   * - ``dsc_timing.v``
     - The same netlist without the cells that have no Liberty model, which
       are the 8,166 taps and 628,003 fillers of the release layout
     - ``scripts/check_netlist.py``, described below.
   * - ``dsc_SS.spef``, ``dsc_FF.spef``
     - Routed parasitics at SS and FF
     - The timing models are written, and the netlist check passes, only when
       every net is annotated.
   * - ``dsc.gds``
     - GDS of the release layout, with the kit's cell layouts merged
     - DRC and LVS of the release sign-off run

Constraints for each corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each constraint file gives the port delays against a register clock pin
inside the block (``-reference_pin``), one for ``clk`` and one for ``pclk``,
which the file's header names. It is the register nearest the mean clock
arrival at the file's own corner, chosen as sign-off chooses it in its
session of that mode and corner. For the release layout, sign-off run 6 took
the same ``pclk`` registers and other ``clk`` registers
(``u_window_anchor.stage5_column[58]`` at SS and
``u_window_anchor.stage4_row[10]`` at FF, against
``u_window_anchor.lane_select[22]`` and ``u_region_loader.partial_term[21]``
in the files). Their arrivals were not compared for this layout; in the
release 1.0 layout the two choices lay within 0.04 ps of each other. Read the
file of the corner that you time, with the netlist and the parasitics of the
same corner. The registers differ between the corners. In the release 1.0
layout the ``pclk`` register of SS lay 0.25 ps from the mean at SS and 6.8 ps
from the mean at FF, so a file read at the wrong corner can shift the APB
budgets by that much. With the timing models, count the budgets from the mean
arrival in the model's header instead.

Each file is written in a session of the layout tool with that corner and
mode alone. The reference register is chosen over every corner loaded in the
session, and with both corners loaded one register served both, 1.2 ps from
the mean at SS and 0.8 ps at FF for ``pclk`` in the release 1.0 layout.

Timing netlist
~~~~~~~~~~~~~~

``dsc_timing.v`` is the netlist to time the block with. The netlist check
reads it as the chip would, in the layout tool: the kit's Liberty of all
three threshold voltages at one corner with the two SRAM models,
``dsc_timing.v`` linked as ``dsc``, the constraints of one mode at that
corner, and then the parasitics of that corner. It fails on a cell without a
Liberty model, on any warning while the constraints or parasitics are read,
on a net without parasitics, and on an unclocked register or an unconstrained
endpoint, and it fails as unable to run when an input cannot be read. Pins
that drive nothing have no net to annotate and are counted apart. The release
layout has 550: unused outputs such as adder carries, the three unread APB
inputs, and the open outputs of the spare gates and tie cells. It must catch the layout netlist ``dsc.v``, whose taps and
fillers become black boxes, and parasitics with one net left out.

``make views`` runs the check for both modes at both corners. The table
gives the worst slack that it reports for the release layout, beside the
figures of sign-off run 6 for the same layout.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Hold slack
     - Sign-off run 6, setup and hold
   * - ``func``, SS
     - +43.26 ps
     - +15.40 ps
     - +49.4 ps, +16.3 ps
   * - ``func``, FF
     - +275.19 ps
     - +5.04 ps
     - +282.1 ps, +5.0 ps
   * - ``shift``, SS
     - +325.87 ps
     - +15.40 ps
     - +360.9 ps, +16.3 ps
   * - ``shift``, FF
     - +544.22 ps
     - +5.04 ps
     - +552.0 ps, +5.0 ps

Hold at FF reads the same as sign-off's. Setup reads less slack than
sign-off's, 6.2 ps less in ``func`` and 35.0 ps less in ``shift`` at SS. The
worst shift path runs from ``rst_n`` through the core reset bypass to
``src_ready``, with both budgets counted from the ``clk`` reference register.
On the release 1.0 layout the shift difference was traced to that register's
latency, which the layout tool takes early at the capture edge and late at the
launch edge, where sign-off takes the late value for both, and the same holds
on this layout. The 6.2 ps in ``func`` come from the layout tool's delay for
gate inputs that carry one signal, which sign-off's timer does not add
(*Flow against sign-off timing*, Release 1.1).

Scan shift
~~~~~~~~~~

Time scan shift at the chip with the shift models, or flat with
``dsc_timing.v``, the parasitics and the shift constraints of the corner in
the layout tool, as the netlist check does. Hold ``scan_en`` and
``scan_mode`` high, because the shift models have no arc on either and hold
for no other value.

Do not time scan shift flat in ``sta`` (OpenSTA 3.1). It passes no rising
clock edge through a clock gate whose test enable is held high, so it leaves
every register behind a gate unclocked. The ``clk`` reference registers of
both corners sit behind gates, so every ``clk`` budget is lost as well. A
flat read of the release layout at SS in ``sta`` left 14,221 endpoints
unconstrained. The layout tool clocks those registers, and the shift models
were written by it.

Limits of the views
-------------------

- The shift models hold only while ``scan_en`` and ``scan_mode`` are high.
- Arcs through the SRAMs rest on the SRAMs' Liberty models, which exist at the
  typical corner only and are taken with a 10% derate. They are estimates.
- The models leave out the constraints' exceptions given with ``-through`` or
  ``-to``. In the functional models ``rst_n`` and ``presetn`` carry setup
  checks only. In the shift models they carry setup and hold checks and
  their paths through the reset bypass to the ready and status outputs.
  ``scan_en``, ``scan_mode``, ``apb_paddr[1:0]`` and ``apb_penable`` carry
  no arc in either mode.
- Setup and hold checks in the models include the block's 5% on-chip
  variation. Clock-to-output delays carry none, so derate them as you derate
  your own cells.
- The models were written without a driver on the ports, and your own drivers
  add their delay at the top.
- The Liberty check holds the models to the budgets, not to the layout. On the
  first build of the views, flat timing of the layout and the functional
  model, from the same mean arrival and parasitics, differed by at most
  3.3 ps at SS and 2.0 ps at FF over 1,132 port checks. The same comparison
  of the shift models on the release layout, in the layout tool, gave at most
  2.7 ps at SS and 1.7 ps at FF over 1,136 port checks, with the model at most
  2.3 ps on the optimistic side. The first build traced its differences to
  the model's slew tables and the ideal clock edge at which it is written.
  ``make model-compare`` now repeats the comparison arc by arc, without port
  drivers, with a tolerance of 5 ps. On the release 1.1 layout its committed
  models were at most 0.95 ps pessimistic (``src_ready`` in ``func`` at SS)
  and 0.01 ps optimistic over 1,135 functional and 1,148 shift arcs at each
  corner. It does not try the slews and loads of your drivers, and ``make
  views`` does not run it.
- A port passes the Liberty check with up to 5 ps beyond its budget. Its
  damaged inputs touch one output delay and one input setup in each mode
  (``pix_valid`` and ``src_valid``, ``scan_out[0]`` and ``scan_in[0]``), and
  no hold check.
- The ECO stage pads every hold end that the flow's own timing reads below
  5 ps at FF, and the flow's timing reads hold within 1 ps of sign-off. The
  margin is kept for you: flat timing of the chip, with your clock and
  parasitics round the block, can read hold inside a block 4 to 6 ps worse
  than the block alone. If you time the chip flat, check hold inside each
  copy at FF against the release figure below.

Sign-off of the release
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release
     - Source
   * - Sign-off result, both modes at SS, TT and FF
     - SIGNOFF PASS, 29 checks
     - sign-off run 6, commit 056e26a
   * - Setup slack, functional, SS
     - +49.4 ps
     - sign-off run 6, commit 056e26a
   * - Hold slack, functional and shift, FF
     - +5.0 ps
     - sign-off run 6, commit 056e26a
   * - Setup slack, shift, SS
     - +360.9 ps
     - sign-off run 6, commit 056e26a
   * - Clock latency, skew, port skew
     - 242.8, 30.2, 12.3 ps
     - sign-off run 6, commit 056e26a
   * - DRC markers outside the stock rules
     - 0, on 89 of the die's 442 windows
     - sign-off run 6, commit 056e26a
   * - LVS
     - pass
     - sign-off run 6, commit 056e26a

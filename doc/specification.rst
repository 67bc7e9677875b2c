Die-shift compensator specification
===================================

The die-shift compensator ``dsc`` sits in the data path of a panel-level
packaging direct imager, one block for each of the eight exposure heads. Dies
on a reconstituted panel sit a little off their nominal places, so the block
resamples the rasterized layout of each head: every output pixel is fetched
from the source tile at the position that the affine map of its region (a die
or a stretch region between dies) gives. The redistribution routing between
dies then stretches to meet them.

The block is hardened in ASAP7 as one flat macro with nine SRAMs, in two
grades from the same RTL: ``dsc`` closed at 1.0 GHz and ``dsc_fast`` at
1.2 GHz (833 ps), both at the SS corner. The grades share the abstract, the
pipeline and every budget outside the core period. The derivative ``dsc_tall``
lays out the 1.0 GHz grade's netlist in a portrait outline of about 2:3 for
portrait head slots (section Portrait outline). Its links are plain valid/ready streams and an APB
slave. The ports, command format, arithmetic and registers are given in the
interface document (*Interface of the die-shift compensator*). This document
gives the structure, the clocking, the floorplan and the budgets behind them.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 1.0 GHz (``dsc``) or 1.2 GHz (``dsc_fast``), 30 ps setup and 8 ps hold uncertainty
   * - APB clock ``pclk``
     - 100 MHz, asynchronous, 300 ps setup uncertainty
   * - Corners
     - SS, 0.63 V, 100 C, with 5% OCV for setup and hold; FF for hold
   * - Modes
     - ``func``, and ``shift`` with both clocks at 200 MHz
   * - Throughput
     - one 32-pixel run per cycle, sustained
   * - Latency
     - exactly 10 core cycles from command to pixel port
   * - Port budgets outside the block
     - 400 ps on ``src_``, 500 ps on ``cmd_``, 450 ps on ``pix_``, 5 ns on ``apb_`` and ``sts_``
   * - Size
     - about 50,000 placed cells and nine SRAMs
   * - Outline
     - about 3:2 (``dsc``, ``dsc_fast``) or about 2:3 (``dsc_tall``), starting utilization 46%
   * - Routing
     - signals on M1 to M7, supply on M8 and M9
   * - Static IR drop
     - within 3% on each rail
   * - SLVT share
     - at most 35% of cells
   * - Idle power
     - standard-cell power at idle at most 15% of full load
   * - Scan
     - 16 chains, every clock gate controlled by ``scan_en``

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Function
     - In ``shift``
   * - ``clk``
     - Core clock, 1.0 GHz, or 1.2 GHz in the fast grade. Every register of the data path and every SRAM.
     - 200 MHz, chains 0 to 14
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``. Only the APB bridge, the core-reset flag and the status outputs.
     - 200 MHz, chain 15
   * - ``rst_n``
     - Core reset, asserted asynchronously, released through a reset synchronizer on ``clk``
     - driven directly, ``scan_mode`` bypasses the synchronizer
   * - ``presetn``
     - APB reset, asserted asynchronously, released through a reset synchronizer on ``pclk``
     - driven directly, ``scan_mode`` bypasses the synchronizer

ASAP7 has no scan flop with an asynchronous reset, so every register that
needs a reset (valid bits, state, configuration) uses a synchronous reset from
its domain's synchronizer. Only the synchronizer stages reset asynchronously.
Data registers have no reset.

Each ready output (``cmd_ready``, ``src_ready``, ``apb_pready``) is the AND of
its register and the domain's synchronized reset. The synchronized reset falls
with the raw reset, so no transfer completes on the edge at which the logic
behind the port resets. This gate is the one exception to the rule that ports
are driven by registers. The two core-domain ready outputs each take the reset
from a copy of the core reset synchronizer beside their pin, which releases on
the same edge as the core's, so that the gate's path to the pin stays short at
1.2 GHz.

All configuration lives in the core domain. A register access crosses from
``pclk`` by a four-phase request and acknowledge through two-stage
synchronizers, with address and data held stable in source-domain registers.
The core reset reaches the APB side as a flag. The core's synchronized reset
sets it at once when ``rst_n`` falls, and a reset synchronizer on ``pclk``
clears it two ``pclk`` edges after the core has left reset (three when the
core leaves reset close to a ``pclk`` edge). A release of ``rst_n`` while
``clk`` is stopped therefore takes effect on both sides once ``clk`` runs. The
flag is raised asynchronously, so the bridge's transfer logic reads it only
through a second two-stage synchronizer on ``pclk``. While the bridge sees the
flag set, it ends every transfer with ``apb_pslverr`` high, also one that
waits for the core's answer or for an earlier acknowledge to fall, so a reset
of either domain alone leaves the other working. With ``scan_mode`` high, the
flag follows ``rst_n`` and both of its synchronizers are bypassed.

Data flow and units
-------------------

Run commands enter from the north, source beats from the west, and pixels
leave to the east.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Command input
     - ``dsc_cmd_in``
     - Command register and registered ready on the north edge, tile sequence check, sequence state
   * - Tile writer
     - ``dsc_tile_writer``
     - Source register on the west edge, one register stage for each SRAM group, writes beats in row order into the filling tile
   * - Tile buffers
     - ``dsc_tile_buffers``, ``dsc_tile_ram``
     - Eight ``fakeram_256x128`` SRAMs holding two ping-pong tiles, banked by row parity and word parity
   * - Region loader
     - ``dsc_region_loader``, ``dsc_table_ram``
     - ``fakeram_256x64`` table of 64 descriptors, and two region sets of four regions in flops, one for each tile buffer
   * - Run base
     - ``dsc_run_base``
     - Per run and region, the affine terms that all lanes share
   * - Lane address units
     - ``dsc_lane_unit`` (32)
     - Region select, source row and column with rounding, flags
   * - Window anchor
     - ``dsc_window_anchor``
     - Window row and column from the lanes, bank addresses, lane selects
   * - Window
     - ``dsc_window``
     - Two rows by ``WINDOW_COLS`` pixels, filled from the four read banks
   * - Gather crossbar
     - ``dsc_crossbar``
     - One of ``2 * WINDOW_COLS`` window pixels to each lane register, in exactly one cycle
   * - Output packer
     - ``dsc_out_packer``
     - Masks unserved lanes, packs 32 pixels, drives the east port
   * - APB bridge
     - ``dsc_apb_bridge``
     - APB slave on ``pclk``, handshake into the core, core-reset flag
   * - Registers
     - ``dsc_regs``
     - Control, status, counters and the table window, in the core domain
   * - Wrappers
     - ``dsc_clock_gate``, ``dsc_sync``, ``dsc_reset_sync``
     - Clock gate with test enable, two-stage synchronizer, reset synchronizer

Tile buffers
~~~~~~~~~~~~

A source tile holds 256 x 128 pixels of 4 bits, 131,072 bits, which is four
SRAMs of 256 words by 128 bits. Two tiles take the eight tile SRAMs. Within a
tile, bank (row parity, word parity) holds address {row[6:1], word[2:1]}. A
window read takes two adjacent rows and two adjacent words of each, so it
touches each of the tile's four banks exactly once, and every bank sees one
access per cycle. A source beat carries two adjacent words of one row and so
writes one even-word and one odd-word bank of the same row parity.

A tile is written in 512 beats and read in 672 runs (6 runs by 112 rows). The
writer therefore gains 160 cycles on every tile, and in sustained operation the
next tile's buffer is full before the current tile's last run. The source link
is busy 512 of every 672 cycles, 76%.

Source tiles overlap
~~~~~~~~~~~~~~~~~~~~

A 256 x 128 source tile serves an output tile of 192 x 112 pixels, with a
margin of 32 columns and 8 rows on every side. A run can reach any source
pixel within that margin, so a die may be shifted by up to 32 columns or 8
rows, less what its rotation adds over the tile, up to the slope of 1/31 that
the window serves (section Window), with no seam between tiles. The margin is
held in the converted offsets, so the block accepts any run from 0 to 7 and
any row from 0 to 127.

Descriptors
~~~~~~~~~~~

A descriptor holds a region's bounds and affine map in panel coordinates, so
one descriptor serves every tile that its region covers and the table changes
only as new dies come into view. Each run command announces the next tile's
position and its four descriptors, and the loader converts them into the other
buffer's region set with 16 table reads while the current tile is read.

The slopes are stored with 20 fraction bits. A slope with only 12 fraction
bits is off by up to 2^-13, which over a die 19,200 columns wide moves the
source row at its edge by 1.2 pixels. With 20 fraction bits the same error is
0.005 pixel. Each tile's offsets are computed from the full slopes and rounded
once, so the 12-bit slopes of the lane arithmetic err by at most 0.03 pixel
within one tile.

Pipeline and latency
--------------------

A command accepted at edge n leaves the east output register at edge n+10.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work before it
   * - n
     - command
     - port input, 500 ps outside the block
   * - n+1 to n+4
     - run base, lane units
     - region data captured, affine terms, per-lane coordinates with rounding, region select, minimum over the lanes
   * - n+5
     - bank address
     - window anchor, bank addresses next to the SRAM pins
   * - n+6
     - SRAM
     - address and enable setup at the SRAM
   * - n+7
     - window, select
     - SRAM read, about 240 ps, and bank steering
   * - n+8
     - lane
     - gather crossbar only
   * - n+9
     - packer
     - masking and flag
   * - n+10
     - output
     - wire stage to the east edge

The SRAM, window, crossbar and output edges are fixed by the floorplan. Work
may move among edges n+1 to n+5. Every run takes the same path, including runs
that are sequence errors, so the latency is the same for all.

At SS a register's clock-to-output and setup take about 100 ps. With 30 ps of
uncertainty and 5% derate, a stage leaves about 800 ps for logic and wire at
1.0 GHz and about 650 ps at 1.2 GHz. The fast grade keeps the same edges:
its layout's repair closes the run base, lane and region loader stages in
place (*1.2 GHz grade trial* in the run records).

Window
------

The window holds source rows r0 and r0+1 and ``WINDOW_COLS`` columns from c0,
taken from the two words that each row reads. Its width sets most of the area
of the center column: each of its ``2 * 4 * WINDOW_COLS`` bits fans out to all
32 lanes. Throughput does not depend on it.

A run of 32 lanes at unit scale spans 32 source columns. With
``WINDOW_COLS`` = 64 and c0 on a word boundary, the first lane lies 0 to 31
columns into the window, so a run whose source columns span up to 33 columns
is always served. With 56 columns the first lane lies 0 to 23 columns in, and
with 48 columns 0 to 15, because c0 moves in 8-column steps, so spans up to 33
columns are served at every accepted width. Two window
rows serve any run whose source row changes by at most one across its 32
lanes, that is a rotation slope of up to 1/31.

``WINDOW_COLS`` is 48, 56 or 64. It was set after trial synthesis to the value
whose placed cell count came nearest 50,000, which is 56 (see the run records).

Clock gating and power
----------------------

Idle means ``clk`` running, exposure enable low and no input. The heads sit
idle through stage retrace and the chip's thermal budget assumes it, so idle
standard-cell power must be at most 15% of full load at SS. The SRAMs are
counted apart, at 4 mW for each tile SRAM and 2 mW for the table.

Clock gates sit next to their registers, one for each pipeline stage and bit
plane, each enabled by the stage's valid bit. There is no gate near the root,
because its insertion delay and skew would fall on the crossbar and window
paths. At idle only valid bits, state machines and synchronizers are clocked.
Every gate's test enable is ``scan_en``. The SRAM clock pins hang on the
register tree, not on a separate macro tree.

Clock tree
~~~~~~~~~~

``clk`` drives about 6,950 sinks, most of them in the center column and the
two lane-unit fields, and ``pclk`` 92. Each tree is built from its port after
placement, through the clock gates, with these choices:

.. list-table::
   :header-rows: 1

   * - Choice
     - Setting
     - Reason
   * - Buffers
     - ``BUFx4``, ``BUFx8`` and ``BUFx12`` in SLVT, ``BUFx24`` at the root;
       in LVT for the landscape 1.0 GHz grade
     - One family keeps the paths to all registers alike. SLVT takes about
       55 ps off the insertion delay against the kit's RVT ``BUFx10``
       family, and with it the part of every path that the 5% OCV does not
       share. The tree is about a quarter of the full-load power, and an
       SLVT buffer takes about 35% more internal energy a transition than an
       LVT one, so the landscape 1.0 GHz grade, whose power target is the
       tightest, takes the LVT tree for about 70 ps more insertion delay,
       which the port budgets follow (``runs/clock-power.rst``).
   * - Leaf clusters
     - at most 32 sinks within 40 um
     - The dense registers of the center column and the lane units fill a
       cluster within a few rows. Clusters of 24 within 30 um took 90 more
       buffers for the same insertion delay and skew, and hold repair then
       added 1,400 more cells.
   * - Skew bound
     - 25 ps
     - Without a bound the tree builder trades skew for data-path slack, and
       skew falls on hold at FF.
   * - Layers and rule
     - M4 to M7, double width and spacing on the upper half of the levels
     - The upper levels are few, long nets, where the wider rule costs few
       tracks and keeps crosstalk and resistance down. Leaf nets stay at the
       default rule.

The choices were tried at the clock-tree stage against the kit's default
tree (``runs/clock-tree.rst``), and the buffers' threshold again for power in
release 2.2 (``runs/clock-power.rst``). Insertion delay and skew of the routed
layout at SS and FF are in the run records.

Scan
----

Every flip-flop except the reset synchronizer stages is a scan flop, the 74
spare flops included. There are 16 chains, 15 on ``clk`` and one on ``pclk``,
stitched by location after global placement and balanced within each clock. ``scan_mode`` bypasses the reset
synchronizers so that the tester controls both resets. No chain ends on a
synchronizer's first stage. The scan ports stand in the RTL, with ``scan_out``
tied low until the chains are stitched.

Floorplan
---------

The core is sized from the synthesized area at 46% utilization, counting
cells and macros, with an outline of about 3:2. The tile SRAMs (16.72 x 84 um)
cover 11,240 um2 and the table SRAM (16.72 x 42 um) 702 um2. With about
9,000 um2 of standard cells the core comes to about 45,000 um2, or 260 by
173 um. The figures of each run are in the run records.

SRAM row
~~~~~~~~

Two 84 um SRAMs cannot stack in the core's height, so the eight tile SRAMs
stand in one row across the middle, in two groups of four with the window and
crossbar in a center column between them. The west group holds the even-row
banks and the east group the odd-row banks, so every window read takes half of
its data from each side and the crossbar sits between them.

All pins of an SRAM are on one long edge, on M4. Each SRAM faces its pins
towards the center, the west group mirrored about the vertical axis. The
channel on each pin side holds that SRAM's hold buffers, for which about 5 um
is enough, so the outer channels stay narrow and the center column gets the
width. The crossbar, window and read steering need about 2,500 um2 there, and
their local density starts below 50%.

Only R0, R180, MX and MY are allowed for the SRAMs. A quarter turn would set
the macro's fins and gates across those of every other cell, which cannot be
made in a FinFET process, and would run its M4 pins against the layer's
direction. The table SRAM therefore stands upright. It is 42 um tall, taller
than the 41 um north band, so it stands at one end of the SRAM row.

Routing over the SRAMs
~~~~~~~~~~~~~~~~~~~~~~

An SRAM blocks M1 to M4, M5 and M7 run north-south, and M8 and M9 carry
supply, so east-west signals over an SRAM can use only M6. An 84 um SRAM has
1,312 M6 tracks at the 64 nm pitch, about 800 after straps and the router's
derating. Read data from the outer SRAMs crosses the inner ones, 384 nets over
each inner SRAM. Write data and the pixel bus go around the row through the
north and south bands, so that no SRAM carries more than about half of its M6
tracks.

Bands and pins
~~~~~~~~~~~~~~

- The north band holds the command input, region loader and run base, above
  the crossbar that their selects feed.
- The south band holds the lane address units and the window anchor below the
  center column, the APB bridge, registers, status and scan control, and part
  of the write-data route. The plan put the lane units in the north band, but
  fencing them there cost 20 ps at global route and raised the M6 use over the
  inner SRAMs to 69 to 72%, so the placer keeps them south (see the run
  records).
- The west strip holds the tile writer's source register. Each SRAM group's
  write data gets its own register stage.
- The output packer's last register sits on the east edge.

Pins sit on the edges that the port table gives (``src_`` west, ``cmd_``
north, ``pix_`` east, ``apb_``, ``sts_`` and ``scan_`` south), centered on the
units that they serve. ``clk`` and ``rst_n`` enter at the middle of the north
edge.

Orientations and pin layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip places the block in R0 or MY, with the lower-left corner of each copy
on a 0.192 um grid in x and y, the least common multiple of the M4 to M7
pitches. West and east pins use M4 and M6, whose tracks a mirror about the
vertical axis leaves in place. North and south pins use M5 only. The kit offsets
the M5 tracks by 12 nm on a 48 nm pitch and the M7 tracks by 16 nm on a 64 nm
pitch, so no mirrored position puts pins of both layers on their tracks.

A mirrored M5 pin at x lands at W - x, so it stays on a track only if the
outline's width W is an odd multiple of 24 nm. The core keeps its width of a
whole number of 8-site steps, and the east margin is 2.136 um, 24 nm narrower
than the others. MX and R180 are not allowed, because the west and east pins
use two layers whose tracks cannot both map onto tracks under a mirror about
the horizontal axis. The abstract states ``SYMMETRY Y``.

Spare cells
~~~~~~~~~~~

Spare cells let a later logic fix change metal and vias only. The block holds
37 clusters of 15 cells, 555 cells or about 1% of the placed cells:

.. list-table::
   :header-rows: 1

   * - Cells of a cluster
     - Count
   * - ``INVx2``, ``BUFx2``, ``BUFx4``
     - 2, 1, 1
   * - ``NAND2x1``, ``NOR2x1``, ``XOR2x1``
     - 1 each
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``AO22x1``
     - 1 each
   * - ``SDFHx1`` scan flop
     - 2
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each

The kit has no two-input mux, so ``AO22x1`` with one of the inverters serves
as one. Every spare cell is LVT, the threshold of the block's flops, so that a
fix on a path near the clock period is not slowed by the spare itself.

Ten clusters stand in one row across the north band, twenty in two rows across
the south band with the lane units and the window anchor, six in the center
column, two across and three high, and one under the table SRAM beside the
output packer. Each cluster takes two adjacent rows, the tie cells and flops on
one and the gates on the other, within 10 um. Every cell of every unit must lie
within 40 um (Manhattan) of a cluster's center. The 5.4 um channels beside the
SRAMs hold their hold buffers and no cluster, so a unit's cells there may lie
up to 70 um away. The cells are placed and fixed in the floorplan stage, before
global placement, and named ``spare_NN_KIND_I`` (``spare_07_nand2x1_0``), so
that a fix can find them by name. ``views/dsc_spares.txt`` lists every cluster and cell with its place.

Every input of a spare gate and the D input of each spare flop is tied low by
the cluster's own ``TIELO``. The ``TIEHI`` stays free for a fix that needs a
constant one. Gate outputs stay open. The tie nets and the spare gates carry
``dont_touch``, so that no repair buffers or resizes them.

The spare flops are clocked by ``clk`` ahead of every clock gate, with
``scan_en`` on their scan enable, so that a fix can use one without touching
the clock tree. They join the scan chains at stitching like every other scan
flop, so that a fix that uses one stays testable and the shift simulation
exercises them. The price is clock power in idle. Almost every other register
of ``clk`` sits behind a clock gate, so the ungated branch of the tree reaches
the spare flops with leaves of their own: 20 leaf buffers drive spare flops alone and 11 more
drive them with other sinks. The spare flops and those 20 leaves draw about
0.17 mW at SS with the clock running, about 8% of the block's idle power
(``runs/layout-1.1.rst``). Tying their clocks instead would save that, but
would take them out of the chains and leave every fix that uses one to wire
it to a leaf of the tree.

A spare flop starts at any value and holds 0 from the first clock edge. Its
output feeds only the next flop's scan input, so in functional mode (``scan_en``
at 0) no output or register of the design depends on it. Equivalence and the
sign-off logic checks compare registers by name against the RTL, which has no
spare flops, and take them as extra registers outside every compared cone.

Release 1.2 uses ten spare cells of clusters 9 and 10, one of them a spare
flop, for ``HALT_ON_ERROR``. Its ECO wires them on M1 to M4 and leaves the
other 545 tied (*Integration notes for the die-shift compensator*, section
Release 1.2). The flop that holds the new bit keeps its place in its scan
chain.

Power grid
~~~~~~~~~~

The grid uses M1 and M2 rails, M5, M6 and M7 straps, and wide M8 and M9
straps, with the block's supply pins on M9. The eight tile SRAMs draw 32 mW in
about 214 by 84 um, 1.78 W/mm2, and their M4 supply pins take extra M5 straps
at half the core pitch.

The plan kept M7 for signals away from the SRAM row. M6 and M8 both run
east-west, however, so without M7 straps M6 reaches the upper grid only
through stacked vias under the M9 straps. Full stacks drew M7 landing pads
wider than the deck allows across M7, and stacks of one cut column left 5.2% of
drop in the south band. M7 therefore carries a strap pair every 21.6 um over
the whole core, 5% of its tracks.

The static drop is judged with the supplies fed at bump sites on the M9
straps, one VDD and one VSS site for every 50 by 50 um, each fed over the
straps under its 16 um pad. It must stay within 3% of the supply on each
rail.

The drop rests on the sign-off power figure, which adds the 4 mW of each
tile SRAM and the 2 mW of the table to each SRAM's own Liberty power. The
SRAMs are therefore counted twice over: sign-off run 4 gave 59.8 mW of SRAM
power, where this specification counts 34 mW, so its total power (71.8 mW)
and the drop on it are pessimistic estimates.

Portrait outline
----------------

The derivative ``dsc_tall`` is the 1.0 GHz grade laid out for head slots 168 um
wide and 252 um tall. It has the same RTL, synthesized netlist, ports,
registers, latency and throughput as ``dsc``, its own layout and views, and
keeps the macro name ``dsc``, since a chip takes one outline. The flow builds
it with ``make GRADE=dsc OUTLINE=portrait``, in ``build/dsc_tall``, and
sign-off judges it with ``signoff/dsc_tall.toml`` against the limits of the
1.0 GHz grade. Its outline, about 2:3, keeps the base's core area:

.. list-table::
   :header-rows: 1

   * - Figure
     - Landscape (``dsc``, ``dsc_fast``)
     - Portrait (``dsc_tall``)
   * - Core
     - 246.672 x 162.000 um, 39,961 um2
     - 161.568 x 247.32 um (2,992 sites, 916 rows), 39,959 um2
   * - Die
     - 250.968 x 166.32 um, 41,741 um2
     - 165.864 x 251.64 um, 41,738 um2
   * - Aspect, width over height
     - 1.52
     - 0.65
   * - SRAM rows
     - one, across the middle
     - two, around a middle band

A rounder core of 162 by 247 um would give 914.8 rows, and either whole number
of rows at that width would take the die over 41,750 um2. The die width,
6,911 half M5 pitches, is odd, so that an MY copy keeps its M5 pins on track as
in the base.

A tile SRAM cannot turn by 90 degrees, so the portrait outline stacks two rows
of four. The north row holds the even-row banks and the south row the odd-row
banks, so every window read still takes half of its data from each row. In
each row the word-0 pair stands west of a center column, mirrored so that its
pins face east, and the word-1 pair east of it in R0, buffer 0 inner and
buffer 1 outer. The two center columns, 50.968 um wide, line up. An SRAM's read
data pins lie in the lowest 37 um of its pin edge in R0, so the south row is
flipped north to south (MX, and R180 for its mirrored pair) to face its read
pins to the middle band too. Its write data and address pins then face the
south band. The table SRAM stands at the east end of the north row, level with
the row's top, and leaves a register strip beside the south row.

.. list-table::
   :header-rows: 1

   * - Region
     - Height or place
     - Units
   * - North band
     - 14.28 um
     - command input
   * - North row and center column
     - y 151.2 to 235.2 um
     - region loader and run base, whose inputs both come from the north
   * - Middle band
     - 51.0 um
     - window at mid-height under the center columns, crossbar around it, lane units east and west of it, source register at the west edge, output register at the east edge
   * - South row and center column
     - y 16.2 to 100.2 um
     - window anchor
   * - Register strip
     - east of the south row
     - registers, part of the lane units
   * - South band
     - 14.04 um
     - APB bridge, status and scan control

The window stays in one piece, because each window row takes the even or the
odd bank row as the window's first row is even or odd, so every read bit feeds
both window rows. The middle band cannot take the window anchor and run base
as well (about 4,750 um2 at 53 to 65% before repair), so they go into the
center columns. The placer's fences hold the window and crossbar in the middle
band over the center columns' width and 16 um on either side, the region
loader and run base in the north center column, the window anchor in the south
one and the APB bridge beside its pins. East-west wires over an SRAM use M6
only, and north-south wires M5 and M7.

Pins keep the edges of the port table, placed by the pin placer from the
units that they serve: ``src_`` on the west edge and ``pix_`` on the east edge
over the middle band, ``cmd_`` on the north edge over the center column,
``apb_``, ``sts_``, ``pclk`` and ``presetn`` on the south edge below the
register strip, and ``scan_`` on the south edge below the center column.
``clk`` and ``rst_n`` enter at the middle of the north edge, which gave the
fewest repair cells and a clean route among the three places tried
(``runs/tall-outline-trial.rst``). The abstract carries ``SYMMETRY Y``, with
the orientation rules of the base. The 37 spare clusters stand five across
each of the north and south bands, twelve in two rows across the middle band,
six in each center column, one under the table and two in the register strip.
The power grid and the bump sites follow the base's pitches on the new
outline. The route stage keeps 15% of M2 for pin access instead of the base's
20%, since the lane units' routes into the south center column pass the
corner of its inner word-1 SRAM, where the SRAM holds M4.

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
   * - Gather crossbar and window, ``WINDOW_COLS`` = 64
     - 16,000
   * - Lane address units, 32
     - 13,000
   * - Run base and region loader with its sets
     - 6,000
   * - Tile writer and buffer ports
     - 4,000
   * - Anchor, packer, APB and registers
     - 3,500
   * - Hold buffers, clock tree, clock gates and scan, added in layout
     - 7,500
   * - Spare cells, added in the floorplan
     - 555
   * - Total
     - 50,555

About 1,200 SRAM inputs need two to five hold buffers each at FF, and scan
adds about 1,000 more cells. The kit's HB delay cells are freed for hold
repair at the SRAM inputs, where one of them replaces several buffers. Cells
are counted at the first synthesis and again at the first placement.
``WINDOW_COLS`` moves the count by about 4,000 over its range. If the count is
still far off after that, the planned size is corrected, and nothing is padded
or cut.

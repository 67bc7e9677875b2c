Portrait outline trial
======================

The trial placed the 1.0 GHz grade's netlist, unchanged, on the planned
portrait floorplan at 1.0 GHz (commit 75c41d6, ``make GRADE=dsc
OUTLINE=portrait``) and took it through the clock tree, global route and the
ECO stage. Core 161.568 x 247.32 um (0.65:1) inside the 2.16 um margin, die
165.864 x 251.64 um. Rows from the floorplan's log:

.. code-block:: text

   Core 161.568 x 247.320 um (0.65:1), rows of 110.60 um with center columns of 50.968 um
   South row from y 16.200, north row from y 151.200 um: south band 14.04, middle band 51.00, north band 14.28 um
   Center columns from x 46.400 to 97.368 um, table from x 141.608 and y 193.200 um
   Macro check: 9 macros inside the core and apart, with 2266 signal pin shapes on tracks

The base figures beside it are the 1.0 GHz grade's layout of sign-off run 10,
rebuilt in the working build, measured the same way.

Paths by class
--------------

Worst setup slack at SS in ps, by pipeline edge, unit and port group, from
``make trial-paths`` (``TRIAL_STAGE=place`` on placement wires, and the
default ``cts`` after the tree with its repairs). Classes with over 100 ps at
both stages and outlines are left out.

.. list-table::
   :header-rows: 1

   * - Class
     - Base, placement
     - Portrait, placement
     - Base, tree
     - Portrait, tree
   * - edge n+1: run base, region data and row terms
     - 75.1
     - 71.1
     - 28.5
     - 20.6
   * - edge n+2: run base, lane-0 terms and slopes
     - 63.1
     - 65.1
     - 26.0
     - 24.6
   * - edge n+3: lane units, clamped position
     - 61.5
     - 59.6
     - 21.4
     - 19.0
   * - edge n+4: window anchor, group minimums
     - 64.3
     - 83.8
     - 31.7
     - 24.7
   * - edge n+5: window anchor, bank addresses
     - 95.9
     - 79.5
     - 22.9
     - 57.9
   * - edge n+6: tile SRAM inputs
     - 248.9
     - 259.9
     - 176.8
     - 70.5
   * - edge n+7: window and select
     - 274.0
     - 226.5
     - 186.1
     - 99.7
   * - edge n+8: crossbar
     - 152.8
     - 122.1
     - 28.6
     - 38.3
   * - region loader (own schedule)
     - 66.1
     - 65.4
     - 29.5
     - 23.6
   * - ports: scan
     - 150.7
     - 134.4
     - 67.5
     - 35.7
   * - worst of all
     - 50.7
     - 55.3
     - 19.0
     - 18.9

No class is limited by the outline. The window edge (n+7), which H2 of the
design review feared would lengthen with the read nets, keeps 99.7 ps after
the tree. The classes that bind in both outlines are the lane units' clamped
position and the run base, whose paths stay inside their units. The window
anchor's bank addresses and the tile SRAM inputs have less slack than in the
base after the tree, 57.9 and 70.5 ps, and neither limits; their cause was not
traced.

Density by region
-----------------

Standard-cell area over free row area at placement, taps and fill apart, from
``scripts/region_density.py`` on the trial's placed DEF. The three center
fences hold their units as planned (H1).

.. list-table::
   :header-rows: 1

   * - Region
     - Free um2
     - Cell area um2
     - Density
     - Main units
   * - middle band
     - 8,058
     - 3,431
     - 42.6%
     - crossbar 1,244, lanes 928, window 502, tile writer 246
   * - north center column
     - 4,096
     - 1,828
     - 44.6%
     - region loader 922, run base 807
   * - south center column
     - 4,096
     - 851
     - 20.8%
     - window anchor 812
   * - register strip
     - 2,218
     - 730
     - 32.9%
     - lanes 537, registers 80
   * - under the table
     - 682
     - 202
     - 29.7%
     - lanes 180
   * - north band
     - 2,182
     - 168
     - 7.7%
     - command input, tile writer
   * - south band
     - 2,187
     - 114
     - 5.2%
     - APB bridge, registers
   * - pin channels
     - 2,516
     - 132
     - 5.3%
     - lanes, hold cells

The lane units did not stay west of the window: 537 um2 of them went into the
register strip and 180 um2 under the table, beside the output register on the
east edge, and the west end of the middle band is only partly used. The band
is still under half full, so no fence was added for the lanes.

Global route
------------

``make groute`` on the placed design: no overflow at either outline. The
portrait routes 6.6% more wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Portrait
   * - Overflow
     - 0
     - 0
   * - Wire
     - 743,884 um
     - 792,814 um
   * - Worst slack on the global routes
     - +45.3 ps
     - +25.3 ps
   * - Share of the die above 100% of routable capacity
     - 1.8%
     - 4.1%
   * - Tightest area
     - (137.9, 53.6) um, 119%
     - (98.0, 155.0) um, 119%

The congestion map (``make pictures``, ``groute_congestion.png``) is hottest
along the middle band over the window and crossbar, and at the inner east
corners of the center columns, where the inner word-1 SRAMs' read pins meet
the band. The global route reported (98.0, 155.0) um, the north row's inner
east corner, as its tightest area, and the routed layout (99.2, 98.0) um, the
south row's, at 124%.

Wire over the SRAMs, global route, from ``scripts/sram_m6_use.py``:

.. list-table::
   :header-rows: 1

   * - Row
     - M5
     - M6
     - M7
   * - base, one row
     - 16.4%
     - 35.6%
     - 21.0%
   * - portrait, north row
     - 22.8%
     - 26.7%
     - 25.4%
   * - portrait, south row
     - 25.5%
     - 27.2%
     - 30.3%

The inner SRAMs of each row carry most of it, 34 to 43% of M5 and M7, where
the center columns' units reach the north and south bands.

Clock pin
---------

Each ``clk`` and ``rst_n`` place was built through the tree in a trial copy
with only ``clock_pin_side`` changed. Insertion delay and skew over the 7,023
core registers:

.. list-table::
   :header-rows: 1

   * - ``clk`` place
     - Insertion, SS
     - Skew, SS
     - Insertion, FF
     - Skew, FF
     - Tree, setup and hold cells
     - Setup after the tree
     - Global route at the route stage
   * - north edge, middle
     - 258.0 ps
     - 24.7 ps
     - 168.5 ps
     - 22.0 ps
     - 589, 108, 797
     - +18.9 ps
     - no overflow
   * - west edge, middle band
     - 266.1 ps
     - 18.7 ps
     - 169.7 ps
     - 21.9 ps
     - 638, 192, 894
     - +18.9 ps
     - not run
   * - east edge, middle band
     - 243.7 ps
     - 20.6 ps
     - 148.8 ps
     - 19.7 ps
     - 631, 199, 777
     - +19.6 ps
     - overflow on 2 gcell edges at (99.2, 96.9) um

The base's tree, for comparison, has 248.8 ps and 24.1 ps at SS. The east
edge gives the shortest tree, but its layout stopped at the route stage on
global-route overflow at the south center column's mouth, and the west edge
gives the longest tree with the most repair cells. The north middle keeps the
fewest cells and a clean route, so ``clk`` and ``rst_n`` stay at the middle of
the north edge, as in the base.

First layout
------------

The same trial went on through routing and the ECO stage. The flow's figures
on its own extraction:

.. code-block:: text

   Before the ECO: setup 23.0 ps, hold -47.6 ps, 259 ends under the 6 ps hold margin, 10 slew, load or fanout violations
   ECO: 102 cells added, 12 resized
   worst slack max 23.01
   worst slack min 6.52

It held 52,474 placed cells (taps and fill apart) against 52,577 in the base.

Decision
--------

The planned floorplan is kept: two rows with the word-0 pairs west and the
word-1 pairs east of aligned center columns, the south row flipped, the table
at the east end of the north row, the window and crossbar fenced at the
middle band's mid-height, the region loader and run base in the north center
column and the window anchor in the south one, and ``clk`` at the north
middle. Nothing in the trial called for another arrangement.

Changes after the trial
-----------------------

Two changes followed, each judged at the stage that showed the fault.

Spare clusters. The spare check, once it read the portrait regions, found the
output register's cells at the north-east corner of the register strip
41.5 um from the nearest cluster, over the 40 um bound. With the strip's one
cluster moved up to 0.65 of the strip's height, the tile writer's word-1
write stage at the strip's south-west corner stood 42.5 um from one instead.
The strip now has two clusters, at 0.3 and 0.75 of its height, and the south
band five for six, so the count stays 37. At placement every unit's cells are
within 31.8 um of a cluster.

M2 at the route stage. With the new spare places the route stage stopped on
global-route overflow after its repairs:

.. code-block:: text

   violation type: Horizontal congestion
   	srcs: net:_4183_ net:net1558 net:net5889
   	comment: capacity:2 usage:3 congestion:1
   	bbox = (96.9000, 99.7500) - (97.4700, 100.3200) on Layer -
   Global route overflow: 1 gcell edges

The edge lies on M2 at the north-west corner of the south row's inner word-1
SRAM, where the SRAM holds M4, and the three nets run from the lane units into
the window anchor in the south center column. The east clock trial had
stopped on the same corner. The flow keeps 20% of M2 for pin access; the
portrait outline keeps 15%, the value that release 1.3's landscape layout also
routed clean with. The route stage then had no overflow, no router markers and
no antenna violations, with 664,336 um of signal wire. The landscape grades
keep 20%, and the 1.0 GHz grade's ECO-stage DEF was rebuilt byte for byte
with the setting in place.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - With both changes
   * - Setup at placement, SS
     - +55.3 ps
     - +42.1 ps
   * - Setup after the tree, SS
     - +18.9 ps
     - +17.9 ps
   * - ``clk`` insertion and skew at SS
     - 258.0 ps, 24.7 ps
     - 262.4 ps, 23.4 ps
   * - Global-route overflow at the route stage
     - 0
     - 1 edge with 20% of M2 kept, 0 with 15%
   * - Flow's setup and hold after the ECO stage
     - +23.0 ps, +6.5 ps
     - +23.0 ps, +6.5 ps
   * - Placed cells after the ECO stage
     - 52,474
     - 52,302

Not measured
------------

Lane fences, a second table place and other pin spans were not tried, since no
class or region called for them. The congestion at the inner corners of the
center columns stays the portrait layout's weakest point: 3.6% of the die is
above the routable capacity at the route stage, against 2.0% in the base.

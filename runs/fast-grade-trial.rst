1.2 GHz grade trial
===================

The trial took release 1.3's RTL (commit 124acd9) through the head's flow at
833 ps, with the outline, rows and SRAM places of release 1.1, up to the clock
tree and then to the ECO stage, before any RTL change. It measured whether the
grade fits the fixed abstract, and which path classes limit it. The classes
come from ``make GRADE=dsc_fast trial-paths``, which times the worst path to
every end at SS and groups the ends by the edges of the pipeline table in the
specification, by the units beside that pipeline and by port group, with the
port budgets counted from the mean clock arrival at the registers, as sign-off
counts them.

Area
----

Synthesis at 833 ps stays within the bounds that the fixed abstract allows, so
no less aggressive target was needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz (head, equal to release 1.3)
     - 1.2 GHz trial
     - Bound
   * - Standard-cell area at synthesis
     - 6,325.4 um2
     - 6,422.6 um2
     - about 6,842 um2
   * - Window and crossbar at synthesis
     - 1,673.5 um2
     - 1,691.6 um2
     - about 2,000 um2
   * - Cells at synthesis
     - 44,483
     - 45,433
     - -
   * - Starting utilization of release 1.1's core
     - 45.7%
     - 45.9%
     - 46 +/- 1%

Synthesis's own estimate missed 833 ps by 242 ps (1,000 ps by 209 ps at the
other grade), with the region loader's partial product sum (``partial`` to
``product``) as its latest path.

Paths before repair
-------------------

Placement's setup repair started from -286.9 ps of worst slack over 1,190 ends.
Its rounds reached these classes in turn, and it ended at -5.7 ps with 1.8% more
area:

.. list-table::
   :header-rows: 1

   * - Worst end as repair reached it
     - Class
     - Worst slack
   * - ``g_lane[29].u_lane_unit.in_tile``
     - edge n+3, lane units
     - -286.9 ps
   * - ``u_region_loader.product[42]``
     - region loader, own schedule
     - -225.3 ps
   * - ``u_run_base.row_base[25]``
     - edge n+2, run base
     - -106.3 ps
   * - ``u_run_base.stage1_row_y_term[3][22]``
     - edge n+1, run base row terms
     - -29.6 ps
   * - ``cmd_ready``
     - ports, run commands
     - -22.0 ps
   * - ``src_ready``
     - ports, source stream
     - -17.5 ps (left after the last round)

Paths after the clock tree
--------------------------

After the tree, with the ports' budgets taken from the mean arrival and before
hold repair, every class met 833 ps on placement wires (3,434 ends within
300 ps of slack):

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Worst slack
     - Worst path
   * - edge n+1, run base row terms
     - 246
     - +11.4 ps
     - ``u_cmd_in.run_buffer`` to ``u_run_base.stage1_column_y_term``
   * - edge n+2, run base lane-0 terms
     - 143
     - +5.8 ps
     - ``stage1_row_offset`` to ``row_base[50]``
   * - edge n+3, lane units
     - 512
     - +2.2 ps
     - ``stage2_region`` to ``source_column``
   * - edge n+4, window anchor
     - 46
     - +3.8 ps
     - ``source_row`` to ``stage4_row_group``
   * - edge n+5, bank addresses
     - 214
     - +11.2 ps
     - ``stage5_column_step`` to ``anchor_unserved``
   * - edge n+6, SRAM inputs
     - 69
     - +40.5 ps
     - ``east_write_buffer`` to a tile SRAM address
   * - edge n+7, window and select
     - 451
     - +13.9 ps
     - ``steer_row_parity`` to ``window_pixels``
   * - edge n+8, crossbar
     - 129
     - +11.7 ps
     - ``window_pixels`` to ``lane_pixels``
   * - edge n+9, packer
     - 117
     - +71.0 ps
     - ``lane_error`` to ``pack_data``
   * - region loader, own schedule
     - 664
     - +3.6 ps
     - ``word_origin`` to ``partial_high_bound``
   * - ports, run commands
     - 82
     - +7.4 ps
     - core reset synchronizer to ``cmd_ready``
   * - ports, source stream
     - 264
     - +7.8 ps
     - core reset synchronizer to ``src_ready``
   * - ports, pixel port
     - 130
     - +60.6 ps
     - ``pix_data[63]``
   * - ports, scan in ``func``
     - 30
     - +11.4 ps
     - ``scan_in[13]`` to a scan input; outputs from +20.9 ps (``scan_out[0]``)

The command input's tile field (``cmd_data[61:54]``) kept +27.8 ps to the
sequence state, and the run flag (``cmd_data[63]``) +7.7 ps to ``cmd_ready_q``,
with the compare in the accept cycle as it stands. The fixed window and
crossbar cycles kept +13.9 and +11.7 ps. Repair reached these figures with
SLVT and larger cells, and the trial routed to +10.8 ps of setup and +5.5 ps of
hold at the ECO stage in the flow's timing.

What changed, and why
---------------------

The classes that the plan expected to fail (the loader's sums, the run base's
row terms, the tile compare, the window cycle) all met after repair, so none of
them was rewritten: the pipeline table, the latency and the command
classification stay as they were. The worst class that depends on the design
rather than on repair was the ready outputs, whose gate took the core reset
from its synchronizer across the die.

.. list-table::
   :header-rows: 1

   * - Change
     - Class it fixes
     - Before
     - After
   * - Each ready output gated by a reset synchronizer of its own beside its
       pin (design review F1)
     - ports, run commands and source stream
     - control band at the tree: ports -2.0 ps before control repair (1.2 GHz),
       131.9 ps (1.0 GHz, release 1.3)
     - ports +70.4 ps (1.2 GHz), 179.6 ps (1.0 GHz), both before control repair
   * - Each scan chain ends on the flop nearest its ``scan_out`` pin (F1)
     - ports, scan in ``func``
     - chain ends anywhere along the tree
     - core chains end 8 to 18 um from their pins, the APB chain 85 to 89 um
   * - A buffer put back by the ECO stage behind each port that repair left
       without one
     - sign-off's port buffers
     - ``rst_n`` and ``src_valid`` without a buffer at 1.2 GHz
     - every switching port buffered (``electrical`` of run 9)
   * - Outline, rows and SRAMs from release 1.1 (F2)
     - die area and abstract
     - derived from the synthesized area
     - release 1.1's at both grades

The third change came from a first sign-off reading of the second trial
layout (``--only design,slack,clocks,sdc,constrained,exceptions,electrical``),
which passed slack at +12.1 ps of setup and +5.0 ps of hold and failed
``electrical`` on the two unbuffered ports.

Not checked in the trial: power, IR drop, the decks and the views. Those are
judged in the sign-off runs of release 2.0.

Closing the grade
-----------------

The layouts of sign-off run 9 came from the head's flow after the changes
above and those of the design review's cases G2 to G4. Two targets moved
against the trial and were worked on in turn.

Setup at the ECO stage. The ECO's hold repair put a 122 ps hold cell on the
table SRAM's address and left setup at +10.3 ps, and a port buffer put back
behind ``src_valid`` left its path into a clock gate at +7.7 ps. With a setup
margin of 12 ps kept by the ECO's repairs, the stage ended at +18.0 ps and
then, with hold padded below 6.5 ps, at +14.3 ps in the flow.

Placed cells. The 1.2 GHz grade needs about 3,000 more cells than the
1.0 GHz grade: repair at 833 ps rebuilds about 4,900 cones and leaves about
5,700 of its buffers, against 1,600 and 4,700 at 1.0 GHz. Three attempts at
the 56,000 target were made on the same placement:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Placed cells at the ECO stage
     - Result
   * - Hold repair at the clock tree only at the ends that miss (hold cells
       at the tree 1,626 to 508, at the ECO 108 to 647)
     - 56,355 to 56,172
     - kept
   * - Synthesis to the 1.0 GHz period, the layout's repair closing the rest
       (44,382 cells at synthesis against 44,969)
     - 56,246
     - dropped, repair added back what synthesis saved
   * - The ECO's hold cells aimed 0.5 ps past the margin instead of 2 ps
     - one cell fewer
     - dropped
   * - Hold padded below 6.5 ps at the ECO stage, for sign-off's hold (G3 of
       the design review)
     - 56,264
     - kept

The target stays open at 56,264 placed cells (0.5% over). The picture of the
fast grade's layout (``runs/layout-fast.png``) shows the lane units packed
into the south band and the north-west corner of the north band almost
empty, unlike the 1.0 GHz grade, whose lanes split between both bands. Longer
lane wires may cost some of the extra buffers. That was not traced.

Hold ahead of setup, and more attempts at the placed cells
----------------------------------------------------------

These trials ran after sign-off run 9, each from that run's synthesis and
placement of its grade, with one edit to the flow, through the stage named in
the run table. Cell counts here are the flow's, taps and fill left out; they
read 9 above sign-off's at the 1.2 GHz grade of run 9 (56,273 against 56,264).

Hold at the 1.0 GHz grade. The tree stage's setup repair pads every hold miss
that it meets, and the HB delay cells are barred while it runs, so on the
1.0 GHz layout of run 9 it put 1,806 BUFx2 and BUFx4 cells behind the source
and command data ports and ahead of the SRAMs' inputs, many of them in chains,
where one delay cell serves (``trial-hold-first``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Edit
     - Result
     - Taken
   * - ``trial-hold-first``
     - 1.0 GHz: hold repaired with the delay cells, at the ends that miss,
       ahead of the tree's setup repair
     - 52,586 cells after the ECO stage against 53,293; hold cells 1,188,
       nearly all delay cells, against 2,056; setup +23.0 ps and hold
       +6.2 ps in the flow's timer as before; standard-cell power at full
       load 19.261 mW against 19.419 mW, idle 1.659 mW (own check on the
       trial layout)
     - yes
   * - ``trial-hold-first-fast``
     - the same at 1.2 GHz
     - 56,571 cells against 56,273: the first hold repair took 907 delay cells
       with the cells still at their fastest thresholds, and setup repair at
       the tree and global route then added more than it saved
     - no: the 1.2 GHz grade keeps run 9's order (``hold_before_setup`` in
       the flow settings)
   * - ``trial-tree-no-finish``
     - 1.0 GHz: setup repair at the tree without its finishing steps
     - still 1,805 BUFx2 and BUFx4 hold cells: the padding is not one of those
       steps (at 1.2 GHz, run alongside, 56,078 cells after the tree against
       55,234)
     - no
   * - ``trial-tree-delay-cells``
     - 1.0 GHz: delay cells free during the tree's setup repair
     - 536 port buffers and 254 repair buffers became HB1 or HB2 delay cells,
       which slow the port paths that the abstract's models carry (at
       1.2 GHz, run alongside, 55,574 cells after the tree against 55,234)
     - no

Placed cells at 1.2 GHz. Three more attempts, each judged at the clock tree or
global route against run 9's 55,234 and 55,534 cells there, used the layout
tool's own settings for how setup repair rebuilds logic and prices area, set
in trial copies of the tools folder's hook file and not committed:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edit
     - Result
   * - ``trial-fast-light-rebuild``
     - repair rebuilds only few and small cones
     - 56,879 cells after the tree and 56,609 after global route: fewer cones
       rebuilt at placement (3,180 cells against 4,074), but 1,597 hold cells
       at the tree against 810
   * - ``trial-fast-spend-slack``
     - repair gives slack beyond the target to area
     - 55,957 cells after the tree; global route stopped on 25 overflows at
       one gcell edge
   * - ``trial-fast-both``
     - both
     - 55,681 cells after the tree and 55,866 after global route

None was kept. The counts move by a few hundred cells between runs that differ
little, most of it in the cones that repair rebuilds at the tree and at global
route. In run 9 the 1.2 GHz grade left the tree stage at +0.6 ps of setup on
placement wires and began the repair on global routes 43.5 ps short at 427
ends, against 8.2 ps short at 5 ends at 1.0 GHz. That gap, not hold or spare
cells, is where the remaining cells are spent; it was not closed.

Two more readings of run 9's layouts, not yet acted on, bear on that gap. The
1.2 GHz grade's clock tree is deeper: 8 to 10 levels of buffers and gates to
the registers, against 7 to 8 at 1.0 GHz, and 320 ps of insertion at SS
against 249 ps, with the same settings and a like number of leaf buffers
(603). With 5% of OCV on each side, the longer tree costs the paths between
its branches a few picoseconds more of setup, and hold as much. The widest
gated branches are the window anchor's stage 4 and 5 gates, each with about
600 registers spread over 290 um (half perimeter) at 1.2 GHz against 250 um
at 1.0 GHz. One trial split every clock gate whose registers spread over
100 um into copies by place, each at the middle of its share (49 copies,
``trial-fast-gate-split``): the tree came out at 7 to 8 levels and 263 ps of
insertion with 640 buffers against 755, but the layout ended with 57,111
cells after the ECO stage against 56,273, since the tree stage's setup repair
then padded 1,218 hold ends with buffers, and setup in the flow's timer fell
from +18.0 to +16.5 ps. It was not kept. Placing the gated registers closer
was not tried.

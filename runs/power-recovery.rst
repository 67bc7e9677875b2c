Power recovery for release 1.3
==============================

Release 1.3 is a new base layout of the same block, with ``HALT_ON_ERROR``
in the RTL, that takes back the standard-cell power that releases 1.1 and
1.2 added. Every figure below comes from the same scripts: the own check
``idle-power`` (the bench's idle and workload runs on the layout's netlist,
annotated on the layout at SS) and ``scripts/power_breakdown.py``, which
sorts its per-cell report by kind, unit and threshold and follows each hold
buffer to the pin that its chain ends on. Release 1.2 was measured on the
layout of sign-off run 7 (``build/halt``) before its ECO left the head.

Release 1.2 breakdown
---------------------

Full load is the workload's 2,000-cycle window, idle the idle run's 4 us.
Leakage is at SS.

.. list-table:: Release 1.2 (sign-off run 7) by kind, mW
   :header-rows: 1

   * - Kind
     - Cells
     - Internal
     - Switching
     - Leakage
     - Idle
   * - Flops
     - 7,034
     - 5.942
     - 0.879
     - 0.178
     - 0.290
   * - Clock tree buffers
     - 796
     - 2.566
     - 2.305
     - 0.160
     - 1.157
   * - Buffers and inverters (repair, synthesis)
     - 13,920
     - 0.601
     - 4.180
     - 0.170
     - 0.220
   * - Combinational
     - 28,837
     - 1.498
     - 1.351
     - 0.286
     - 0.413
   * - Hold buffers
     - 3,894
     - 0.112
     - 0.215
     - 0.006
     - 0.011
   * - Clock gates
     - 128
     - 0.091
     - 0.096
     - 0.001
     - 0.036
   * - Spare flops, spare cells
     - 74, 481
     - 0.076
     - 0
     - 0.006
     - 0.082
   * - Total
     - 55,188
     - 10.885
     - 9.025
     - 0.806
     - 2.209

.. list-table:: Release 1.2 by threshold, at full load, mW
   :header-rows: 1

   * - Threshold
     - Cells
     - Leakage
     - Dynamic
   * - SLVT (the clock tree among them)
     - 6,067
     - 0.507
     - 5.904
   * - LVT (every flop)
     - 16,476
     - 0.257
     - 8.073
   * - RVT
     - 32,645
     - 0.042
     - 5.934

By unit, the clock tree takes 5.03 mW at full load and 1.16 mW of the idle
2.21 mW; the crossbar 3.44, the lane units 3.13, the window anchor 2.17, the
window 2.14 and the run base 1.50 mW. The lane units and the run base hold
most of the leakage (0.31 and 0.10 mW).

The breakdown sets the order of the work. The hold buffers draw only
0.33 mW at full load, 0.05 mW of it on scan inputs, so taking them out serves
the cell target and little of the power. SLVT cells are 11% of the cells and
63% of the leakage, and every flop is LVT. Idle power is the clock tree,
which stays, and leakage.

Hold buffers: the trace
-----------------------

``scripts/hold_trace.py`` walks back from each scan and data input of every
flop through the hold buffers to the cell that drives the chain, and tells
whether a scan link stays within one clock leaf (the net on both flops'
clock pins).

.. list-table:: Scan links and their hold buffers
   :header-rows: 1

   * - Layout
     - Leaves
     - Links within a leaf, buffers
     - Links between leaves, buffers
   * - Release 1.0
     - 571
     - 3,541, none
     - 3,291, 1,170
   * - Release 1.1 and 1.2
     - 651
     - 3,450, none
     - 3,468, 1,964
   * - Release 1.3, trial p3, clock tree stage
     - 614
     - 6,368, none
     - 597, 59

No link within a leaf needs a buffer in any layout. Release 1.1 had about as
many links between leaves as release 1.0, but 0.57 buffers on each against
0.36, with 80 more leaves (the spare flops' own and the gates') and the
registers' arrival range widened from 26.7 to 30.3 ps.

``scripts/hold_skew.tcl`` looks at the data inputs that hold repair padded,
on each layout's own extraction at FF: by how much the capturing register's
clock comes later than the earliest launching register's.

.. list-table:: Padded data inputs by clock skew, ps
   :header-rows: 1

   * - Layout
     - Inputs
     - Capture earlier
     - 0 to 5
     - 5 to 10
     - 10 and more
   * - Release 1.0
     - 157
     - 42
     - 92
     - 9
     - 14
   * - Release 1.1
     - 552
     - 232
     - 268
     - 48
     - 4

Release 1.1 padded 3.5 times as many data inputs, and most of the new ones
see the capture clock earlier than the launch or within 5 ps of it, so skew
is not what they miss hold by. Their paths are short enough that the 8 ps of
hold uncertainty and the early derate alone break hold. The trace went no
further: the cause that shortened those paths between releases 1.0 and 1.1
(placement, or the cells that setup repair chose) was not found. Release 1.3
does not treat it directly. Its threshold swap slows those paths, and the
data inputs end with fewer hold buffers than release 1.0 had (below).

Flow against sign-off
---------------------

Before a threshold swap relied on the flow's slack, the flow's 6.2 ps (SS)
and 9.8 ps (FF) below sign-off were traced (*Flow against sign-off timing*,
Release 1.1). The SS part was the layout tool's delay for gate inputs that
carry one signal, which sign-off's timer does not add. The ECO stage, where
the second swap runs, its report and the control-path check now time each
input alone, and read the release 1.1 layout at +49.36 ps against sign-off's
+49.41 ps. The FF part is the reference register's early arrival, from which
the layout tool counts output budgets; the flow keeps that pessimistic
reading.

On the layout of sign-off run 8 the ECO stage's report read setup at SS at
+20.84 ps against sign-off's +20.81 ps, and hold at SS at +15.07 against
+15.25 ps. At FF it read setup at +255.84 against +272.24 ps, and shift at
SS at +465.19 against +472.81 ps, both on the pessimistic side for the
reason above.

The changes
-----------

Scan chains along the tree (hold buffers on scan inputs)
    ``flow/scan_restitch.tcl`` stitches the chains again after the clock
    tree: through one leaf after another, each leaf in nearest-neighbour
    order, and from a leaf to the nearest one within 60 um whose clock comes
    no later (2 ps allowed), else to the nearest. The ports, 16 chains, their
    balance (one clock each, core chains within two flops) and the
    synchronizer links stay. In the first trial the clock tree stage's hold
    repair added 827 cells where release 1.1's added 3,498. The links grew
    from 10.0 mm to 19.4 mm in all, since a leaf's flops are visited in
    turn. A first version moved the buffer after the old last flop to the
    new one, together with that flop's functional loads, and the netlists of
    two trials failed equivalence. Joining each scan output straight to its
    new last flop then failed sign-off's port-buffer check on 14 scan
    outputs, and chain 12 ended on ``u_out_packer.pix_data[109]``, which
    also drives that pixel port, so the timing model gave the port a second
    arc about 100 ps slower. Each scan output now keeps its own output
    buffer, whose input alone moves to the new last flop, and no chain ends
    on a flop that drives a functional output (trial p16).

Thresholds (leakage, SLVT and LVT lines)
    ``recover_power`` in ``flow/lib.tcl`` moves cells whose paths have setup
    slack beyond the datapath band to the next higher threshold on the same
    footprint, SLVT to LVT, then LVT to RVT, in batches from 80 ps beyond
    the band down to 5 ps. After each batch every changed cell on a path
    below the band, or on one of that path's nets, goes back. It runs at the
    clock tree stage before hold repair (band 20 ps on placement wires,
    which read the worst path about 25 ps below the routed layout) and again
    at the ECO stage on the extraction (band 22 ps, timed as sign-off
    times). RVT flops are allowed in these steps alone. The clock tree, the
    clock gates, the spare cells and every cell ahead of a control end keep
    their cells.

Thresholds, one cell at a time (leakage line)
    The batches never try a cell again once it is taken back, so slack near
    the band stayed unused. Trial p16 kept 4,773 SLVT cells outside the
    clock tree, and sign-off read its cell leakage at 0.616 mW, over the goal
    of 0.603 mW. ``recover_power_each`` in ``flow/lib.tcl`` now tries the
    cells that are left one at a time at the ECO stage, from the most slack
    down. Each moves up a threshold and stays there only if the paths through
    it keep the band, the control cells at their own band. The batch
    take-back then runs once more. On trial p17 it moved 3,037 of 4,773 SLVT
    cells and 3,894 of 10,026 LVT cells.

    .. list-table::
       :header-rows: 1

       * - Trial
         - Cell leakage, sign-off
         - Full load
         - Idle
         - Setup at SS, sign-off
       * - p16, batches alone
         - 0.616 mW
         - 19.954 mW
         - 2.019 mW
         - +21.05 ps
       * - p17, then one cell at a time
         - 0.436 mW
         - 19.603 mW
         - 1.770 mW
         - +20.81 ps

    The worst path in the flow fell from 21.1 to 20.9 ps during the pass,
    below the band, although the take-back should have held it. A flop that
    moves to RVT loads its clock leaf differently and moves the arrival of
    the leaf's other flops, which the take-back does not look for. That is
    the likely cause, and it was not traced.

Control paths (review case P1)
    Before the swap, the control paths are repaired to their own band: the
    registers of the register file, command input, APB bridge and reset
    synchronizers take 110 ps on top of the constraints' 30 ps of setup
    uncertainty for one setup repair. Without it the command input read
    79.4 ps in trial p11, below release 1.2's 94.9 ps.

Clock tree, spare flops
    The tree keeps its SLVT buffers and the spare flops stay on the ungated
    clock, as the plan says.

Trials and what failed
----------------------

Each trial ran the flow from placement to the ECO stage in a working build
folder, then ``make idle-power`` and ``make control-slack`` on its layout.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it tried
     - Full load, idle, leakage (mW)
     - Placed cells
     - Outcome
   * - p3
     - Restitched chains and the threshold swap, release 1.1's pins moved by the pin placer
     - 19.534, 1.793, 0.487
     - 52,247
     - pins moved up to 4.6 um, so the abstract changed; the netlist failed equivalence (the scan-output fault above)
   * - p4
     - p3 with an LVT clock tree
     - 18.735, 1.693, -
     - -
     - insertion delay 332 ps against 252 ps at SS, and the command input and ready outputs fell to 73.8 and 103.5 ps, below their bars; rejected, the tree keeps SLVT
   * - p7
     - every pin at release 1.1's place, and cells also stepped down one drive strength before the swap
     - not measured
     - -
     - paths fell below the band from beside the smaller cells, through wires that their pins reshape; the netlist failed equivalence (scan output)
   * - p11
     - p7 with the wider take-back and the scan-output fix
     - 19.708, 2.014, 0.644
     - 52,573
     - equivalent; the size step left less slack for the swap (5,815 SLVT cells against 2,887), and the command input read 79.4 ps
   * - p13
     - p11 without the size step, with the control paths repaired first
     - 19.914, 2.006, 0.637
     - 52,852
     - every control group above its bar (command input 138.3 ps); 5,639 SLVT cells left, many of them held ahead of the control ends
   * - p14
     - p13 with a second threshold pass to the control band, and each pin's box taken exactly from release 1.1's abstract
     - 19.921, 1.994, 0.600
     - 52,706
     - abstract byte-identical to release 1.1's, equivalent, control paths above their bars; full load and idle miss their targets; sign-off read hold at FF +4.985 ps, under 5 ps
   * - p14, hold to 5.5 ps
     - p14 with the ECO stage padding hold below 5.5 ps instead of 5 ps
     - 19.921, 1.994, 0.600
     - 52,713
     - the layout of sign-off run 8
   * - p15
     - p14 with the control repair limited to the cells of failing paths (``-few_cells``)
     - not measured
     - -
     - the control repair left the command input at 75.0 ps and the datapath at 6.3 ps on placement wires; stopped at the clock tree stage
   * - p16
     - p14 with each scan output on its own buffer, and no chain ending on a port register
     - 19.954, 2.019, 0.615
     - 52,706
     - models within 2 ps of flat timing; sign-off read cell leakage at 0.616 mW, over its goal of 0.603 mW
   * - p17
     - p16 with the threshold pass one cell at a time at the ECO stage
     - 19.603, 1.770, 0.430
     - 52,706
     - the layout of sign-off run 8; idle meets its target, full load misses by 0.20 mW
   * - p18
     - p17 with combinational cells stepped down a size one at a time at the clock tree stage, after the threshold batches
     - 19.526, 1.731, 0.404
     - 53,012
     - 4,562 cells smaller; full load still 0.13 mW over its target, the ECO stage began with 523 slew violations and ended with setup at +20.3 ps in the flow; rejected

The layout tool's own ``repair_timing -recover_power`` was tried first at the
clock tree stage, with the datapath band as its setup margin. It changed no
cell and took its repair back (*The repair is taken back ... it saved no
area, or it cost slack*), so the swap is the project's own script.

Release 1.3 against release 1.2
-------------------------------

The own checks' figures below are those of the layout of sign-off run 8,
which rebuilt trial p17. Sign-off's own figures are in
``runs/signoff-run8.rst``.

.. list-table:: By kind, mW
   :header-rows: 1

   * - Kind
     - Release 1.2 cells, full load, idle
     - Release 1.3 cells, full load, idle
   * - Flops
     - 7,034; 6.999; 0.290
     - 7,035; 6.451; 0.149
   * - Clock tree buffers
     - 796; 5.031; 1.157
     - 773; 4.819; 1.173
   * - Buffers and inverters
     - 13,920; 4.951; 0.220
     - 13,751; 4.840; 0.068
   * - Combinational
     - 28,837; 3.135; 0.413
     - 28,727; 2.935; 0.259
   * - Hold buffers
     - 3,894; 0.333; 0.011
     - 1,711; 0.299; 0.004
   * - Clock gates, spare cells
     - 683; 0.268; 0.118
     - 683; 0.259; 0.118
   * - Total, tie cells included
     - 55,188; 20.717; 2.209
     - 52,706; 19.603; 1.770

.. list-table:: By threshold, at full load
   :header-rows: 1

   * - Threshold
     - Release 1.2 cells, leakage mW
     - Release 1.3 cells, leakage mW
   * - SLVT (the clock tree among them)
     - 6,067; 0.507
     - 2,576; 0.272
   * - LVT
     - 16,476; 0.257
     - 7,446; 0.087
   * - RVT
     - 32,645; 0.042
     - 42,684; 0.071

.. list-table:: Hold buffers by the pin that their chain ends on
   :header-rows: 1

   * - Pin
     - Release 1.0
     - Release 1.2
     - Release 1.3
   * - Scan inputs
     - 1,171
     - 1,966
     - 88
   * - Functional data inputs
     - 445
     - 859
     - 560
   * - SRAM inputs
     - 669
     - 1,025
     - 1,013
   * - Other
     - -
     - 44
     - 50

The release 1.2 counts here come from the breakdown script, which follows
every chain to its end and counts 1,966 and 859 where the release 1.1 record
counted 1,956 and 840 by the pin that each buffer drives. Scan and data
inputs together carry 648 hold buffers against release 1.0's 1,616. The data
inputs keep 560, over the plan's 445. ``scripts/hold_skew.tcl`` found only
42 padded flop data inputs on trial p14 (157 in release 1.0, 552 in
release 1.1), so most of the 560 sit in chains at a few inputs, and the SRAM
inputs keep about 1,000. Neither count was traced further.

Idle power fell by 0.439 mW, from 2.209 to 1.770 mW. Its leakage fell by
0.466 mW (1.081 to 0.615 mW at idle, whose state differs from the
workload's), and its dynamic part rose by 0.027 mW, mostly in the clock
tree, so all of the idle change comes from leakage, as review case P5
expected. Full load fell by 1.114 mW: 0.611 mW of internal power, mostly the
flops' clock pins on RVT, 0.126 mW of switching and 0.376 mW of leakage.

Misses
------

- Full load, 19.603 mW against at most 19.4 mW, misses its target after five
  attempts: the threshold swap in batches with the chains along the tree
  (trials p3 to p16), an LVT clock tree (p4), cells stepped down a size in
  batches (p7, p11), the threshold swap one cell at a time (p17, kept), and
  cells stepped down a size one at a time (p18, 19.526 mW). What limits it
  is what the plan keeps: the SLVT clock tree (4.8 mW at full load) and the
  flops' clock pins (5.5 mW of internal power), and the control paths, which
  keep their slack for a later ECO. It stands open in
  ``signoff/own_checks_open``. Idle meets its target since trial p17.
- ``make threshold-bound`` on the run 8 layout moves every cell outside the
  clock tree, the clock gates and the spares to RVT (8,668 cells), timing
  aside, and runs the same power check on that copy. It gives 19.126 mW at
  full load and 1.498 mW at idle, so threshold swaps have at most 0.477 mW
  left. Every cell that carries it was tried one at a time and took a path
  below the band, or had less than 1 ps beyond it.
- Trial p3, with the pins that the placer chose, started the datapath about
  3 ps looser than the layouts with release 1.1's pins and the control band.
- The chains are longer (19.3 mm between flops on trial p14, against
  10.0 mm). Their length was not measured again on the final layout.
- Setup at SS closes at +20.8 ps in sign-off, within a picosecond of its
  goal, since the threshold passes give every picosecond beyond the band to
  power.
- The own checks' power takes the bench's activity from a zero-delay
  simulation of the netlist and wires estimated from the placement. Sign-off's
  power check, on the extracted layout, reports the whole workload run
  instead, so its figures differ from these.

Models against flat timing
--------------------------

``make model-compare`` on the release 1.3 views and layout (trial p17, one
session a corner):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Arcs
     - Most optimistic
     - Most pessimistic
   * - func SS
     - 1,135
     - +0.01 ps, ``scan_in[13]`` max
     - -0.92 ps, ``scan_out[5]`` max
   * - shift SS
     - 1,148
     - +0.01 ps, ``cmd_data[31]`` max
     - -0.92 ps, ``scan_out[5]`` max
   * - func FF
     - 1,135
     - +0.01 ps, ``cmd_data[22]`` max
     - -0.46 ps, ``pix_data[28]`` max
   * - shift FF
     - 1,148
     - +0.00 ps, ``src_data[67]`` min
     - -0.48 ps, ``src_ready`` max

A positive figure means the model shows more slack than the layout. Every
arc lies within 1 ps of flat timing, against a tolerance of 5 ps. Trial p14
had one arc 107 ps pessimistic at SS, on ``pix_data[109]``, whose register
also ended chain 12. ``make model-compare-bad`` (``pix_valid`` slowed by
20 ps) fails as it must.

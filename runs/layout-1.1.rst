Layout of release 1.1: M5 pins, a narrower outline and spare cells
==================================================================

Three trial runs of the flow took the release 1.0 netlist (no RTL change)
through the new floorplan in a build folder of their own. Each started from
the stage whose inputs had changed. The figures are the flow's own, from the
ECO stage report unless stated.

Trial a: one gcell edge over at global route
--------------------------------------------

Commit 1d949f2 put the north and south pins on M5 alone, made the die
250.968 um wide and placed 37 clusters of 15 spare cells. Placement and the
clock tree ran through (setup +22.3 ps and hold +0.7 ps at the tree stage),
and global route stopped on its overflow check::

    M2              808444        134507           16.64%             1 /  0 /  1
    Global route overflow: 1 gcell edges

The edge lies at (137.37, 38.19) um, where the south band meets the east side
of the center column, with a capacity of 23 tracks. A global route alone, on
the same clock-tree database, with 15% and with 25% of M2 reserved in place of
20%, both ended with no overflow. The overflow was one track on one edge and
had no structural cause that the congestion report showed. The flow now
reserves 25% of M2, which keeps the more room for pin access.

Trial b: the APB bridge drawn north
-----------------------------------

With 25% of M2 reserved, the flow reached the ECO stage. Functional setup was
+36.7 ps at SS and hold +5.1 ps at FF, but scan-shift setup on ``pclk`` fell
from +436.2 ps (release 1.0) to +21.9 ps::

    Startpoint: presetn (input port clocked by pclk)
    Endpoint: apb_pready (output port clocked by pclk)
    ... 8 buffers from presetn to u_apb_reset_sync.u_bypass, 360 ps
                              21.9   slack (MET)

Global placement had drawn the APB bridge, its reset synchronizer and the
registers into the north band (mean y 125 to 136 um, against 13 to 109 um in
release 1.0). In scan mode ``presetn`` passes the synchronizer's bypass to
``apb_pready``, so the path ran from the south pins to the north band and
back. The placement stage now fences ``u_apb_bridge`` and
``u_apb_reset_sync`` into a 24 by 8.1 um box beside the APB clock and reset
pins during global placement, and lifts the fence afterwards, as it does for
the center column.

Trial c: the layout of release 1.1
----------------------------------

Commit 60ea774 ran through the ECO stage and ``make views``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 5, flow)
     - Trial c
   * - Setup, func, SS
     - +52.5 ps
     - +43.3 ps
   * - Hold, func, FF
     - +5.1 ps
     - +5.1 ps
   * - Setup, shift, SS (``clk``, ``pclk``)
     - +632.5, +436.2 ps
     - +325.2, +365.9 ps
   * - ``clk`` insertion delay, skew at SS
     - 256.1, 26.7 ps
     - 242.8, 30.3 ps
   * - ``pclk`` insertion delay at SS
     - 142.0 ps
     - 84.3 ps
   * - Placed cells, taps and fill aside
     - 52,906
     - 55,188 (555 spares)
   * - Hold buffers (``hold*``), tree leaves
     - 2,590, 573
     - 3,894, 650
   * - SLVT share
     - 11.7%
     - 11.0%
   * - Utilization
     - 49.5%
     - 49.9%

The worst functional path is now ``u_run_base.row_slope`` to a lane unit's
``source_row`` (+43.3 ps). The worst shift path on ``clk`` runs from
``rst_n`` through the core synchronizer's bypass to ``src_ready``, with
2 ns of budget outside the block at each end. The ``pclk`` tree is shorter
because the fenced bridge sits beside its pin.

The layout has 2,282 more placed cells than release 1.0: the 555 spare
cells, 1,304 more hold buffers, 77 more clock-tree leaves and about 500 more
cells remapped by repair. The hold buffers come from the clock tree stage's
repair (3,498 added there, against 2,001 in release 1.0). By the pin that each
one drives, 1,956 sit on scan inputs (1,171 in release 1.0) and 840 on
functional data inputs (445); the SRAM inputs take 673 (669). The spare flops
are not the cause: their clock arrives within the range of the other
registers (mean 244.9 ps at SS against 242.8 ps). The range of the other
registers widened from 26.7 to 30.3 ps at SS with the new placement, and the
chains were stitched again over it. The cause was not traced further.

Checks on trial c
-----------------

- ``signoff run --only structure,equiv,rtl,macros,placement,crossings`` with
  the trial's build folder: each passed. The spare flops and gates needed no
  entry in the sign-off configuration: equivalence and the RTL check pair
  registers by name and leave the extra registers, whose outputs reach only
  the next flop's scan input, outside every compared cone.
- ``scripts/check_spares.py`` on the final layout: 37 clusters, 555 cells,
  1.01% of the placed logic cells, every unit's cells within 30.9 um of a
  cluster outside the SRAM channels and within 65.6 um inside them. On the
  release 1.0 layout it fails (0 clusters). Its six damages (no spares, a
  cluster dropped, a kind dropped, a cluster moved 60 um, a cell unfixed, an
  input untied) each fail it.
- ``make views`` and ``make views-bad``: every check passed and every damage
  was caught. The orientation check passed R0 and MY with all 575 signal pins
  on track and reached. On the release 1.0 abstract it failed::

      MISS  R0: 575 pins checked, 0 off track, 0 without access, 0 not reached, 103 with router violations at the stub, worst offset 0 nm
      MISS  MY: 575 pins checked, 187 off track, 187 without access, 0 not reached, 23 with router violations at the stub, worst offset 24 nm

  The R0 misses come from the release 1.0 abstract's obstructions, which kept
  only one pitch (48 nm on M4) clear round each pin, below M4's 72 nm spacing
  to a wide shape. The abstract now keeps at least 72 nm.

Cost of the spare flops' clock
------------------------------

A one-off timer session on trial c's ECO layout (SS, clock toggling, every
other input held) traced the tree to the 74 spare flops: they hang on 31 leaf
nets, 20 of which drive spare flops alone, because almost every other
register sits behind a clock gate. The flops drew 70.6 uW and those 20 leaf buffers 95.0 uW,
about 0.17 mW together; all 555 spare cells drew 74.6 uW. The own idle-power
check on the same layout gave 2.181 mW of standard-cell power in idle, 10.6%
of full load (release 1.0: 1.889 mW, 9.4%), of which the clock tree took
1.129 mW.

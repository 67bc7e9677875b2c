Release 1.2 ECO: HALT_ON_ERROR on the spare cells of release 1.1
================================================================

``make halt`` rewires ten spare cells of the release 1.1 final layout, as
``make`` rebuilds it, to add ``HALT_ON_ERROR`` (``CTRL`` bit 2). No cell is
added, removed, moved or resized, and only the nets that the patch touches
are routed again. The figures below come from that build of commit 8fa913d's
scripts, and the sign-off figures from sign-off run 7 (``signoff-run7.rst``).

Logic
-----

The change is derived from the cones of the changed registers in the patched
RTL, synthesized again (``build/halt/synth.v``): the new register
``u_regs.halt_on_error``, ``u_regs.expose`` and the ready registers behind
``expose_next``, and ``u_regs.response_data[2]``. In the release 1.1 netlist
``expose_next`` is the AO32 ``_6660_``, with ``write_ctrl`` and bit 0 of the
write on A1 to A3 and the complement of ``write_ctrl`` and ``EXPOSE`` on B1
and B2. The halt gates A1 and B2, so the AO32's output net, which runs on M5
to the command unit, keeps its wiring.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Place (um)
     - Function
   * - ``spare_10_sdfhx1_0``
     - 235.008, 144.990
     - ``HALT_ON_ERROR``; holds the next value, gives its complement on QN, stays in its scan chain
   * - ``spare_10_aoi22x1_0``
     - 236.952, 145.260
     - the write mux: bit 2 of the write on a ``CTRL`` write, else the held value
   * - ``spare_10_ao22x1_0``
     - 237.492, 145.260
     - the mux ANDed with the core reset (``net2586``), both halves alike
   * - ``spare_09_tiehix1_0``
     - 213.030, 144.990
     - the OAI21's third input held high
   * - ``spare_09_oai21x1_0``
     - 211.842, 145.260
     - the halt: ``HALT_ON_ERROR`` and the registered sequence error
   * - ``spare_09_aoi21x1_0``
     - 211.410, 145.260
     - ``write_ctrl`` gated by the halt, into A1 of the AO32
   * - ``spare_09_nor2x1_0``
     - 211.086, 145.260
     - ``EXPOSE`` gated by the halt, into B2 of the AO32
   * - ``spare_09_nand2x1_0``
     - 210.762, 145.260
     - a register read of ``CTRL``
   * - ``spare_09_aoi22x1_0``
     - 212.274, 145.260
     - bit 2 of the read data with ``HALT_ON_ERROR`` ORed in on a ``CTRL`` read
   * - ``spare_09_invx2_1``
     - 209.898, 145.260
     - its complement, into the inverter that drives ``response_data[2]`` to the south

Clusters 9 and 10 stand in the north band above the register and command
logic. The other 545 spare cells stay tied. The inverter that drove
``response_data[2]`` keeps its long wire south and now takes the new value.
Sign-off's ``equiv`` proved the ECO netlist equal to the patched RTL
synthesized again, and ``rtl`` equal to the patched RTL.

Nets and masks
--------------

The patch touches 22 nets: 9 new ones and 13 of release 1.1, whose pins
changed (``_0144_``, ``_4096_``, ``_4187_``, ``_5340_``, ``_5370_``,
``_5892_``, ``_5893_``, ``net2586``, ``net9068``, ``u_regs._0165_``, the QN
net of ``spare_10_sdfhx1_0`` and the tie nets of clusters 9 and 10). A
scratch session of the layout tool holds every other net's wiring as special
wiring (58,908 nets, 1,257,786 shapes), routes the 22 nets on M2 to M4, and
the splice takes their wiring alone into the patched layout. The new wiring
is 554 um (M2 81, M3 343, M4 129 um).

.. list-table::
   :header-rows: 1

   * - Mask
     - Changed
     - Why
   * - M1, V1
     - yes
     - the new and rerouted nets' vias onto the cells' M1 pins, and those of the old wiring taken up
   * - M2, V2, M3, V3, M4
     - yes
     - the new and rerouted nets
   * - V4 to V9, M5 to M9, Pad
     - no
     - no touched net had wiring there, and the new wires stay on M2 to M4

Seven masks change. The configuration lists the unchanged layers under
``[frozen] layers``, and sign-off's ``frozen`` check holds them, the base
layers, the pins, their order, the outline, the ports and the clock tree.

The router's last check in the scratch session marks 74,673 places on the
held wiring, whose shapes lose their wire ends and patches as special wires,
and none on a touched net. Sign-off's rule deck and routing check read the
spliced layout.

.. image:: eco-halt.png
   :alt: Floorplan of the release 1.2 layout with the ECO's 22 nets in red and the ten used spare cells in cyan (make halt-picture)

The picture (``make halt-picture``) shows the ECO's wires over the floorplan.
Most run within 30 um of clusters 9 and 10. Bit 2 of the held write data comes
up the channel east of the tile SRAMs from the APB side, and the read data's
new value goes down to the inverter that drives its register.

Timing of the touched paths
---------------------------

From ``build/halt/paths.txt`` (the flow's timing on its own extraction, each
path's worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1, setup SS / hold FF
     - Release 1.2, setup SS / hold FF
   * - ``expose_next`` to the ready registers (through the AO32)
     - 195.6 / 75.6
     - 81.2 / 99.0
   * - Sequence error into ``expose_next``
     - (spare tied)
     - 353.4 / 102.0
   * - ``HALT_ON_ERROR`` into ``expose_next``
     - (spare tied)
     - 333.7 / 108.3
   * - Read data bit 2
     - 312.0 / 108.6
     - 188.7 / 79.2
   * - ``HALT_ON_ERROR`` register
     - (spare tied)
     - 468.9 / 51.1

The ``expose_next`` path loses 114 ps at SS: ``write_ctrl`` now passes the
AOI21 in cluster 9, about 15 um from the AO32, on its way to
``cmd_ready`` and ``src_ready``. It keeps 81 ps, above the block's worst of
+49 ps. The worst slack of the layout and the clock arrivals are those of
release 1.1.

Against release 1.1
-------------------

Sign-off run 7 judged both levels from one clean clone (``signoff-run7.rst``):
SIGNOFF PASS for ``dsc`` and for ``dsc_halt``, with ``frozen``, ``equiv``,
``rtl``, ``routing`` and ``drc`` among the 30 checks of the ECO, and its
``goals`` holding ``nets_rerouted`` at 22. The ECO's final DEF there was the
same, byte for byte, as in the working build that this record's tables come
from.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run 7)
     - Release 1.1
     - Release 1.2
   * - Placed cells; added, removed, resized, moved
     - 55,188
     - 55,188; 1, 0, 0, 0 (the spare flop, see ``signoff-run7.rst``)
   * - Setup slack at SS, hold slack at FF
     - +49.4, +5.0 ps
     - +49.4, +5.0 ps
   * - ``clk`` insertion at SS, skew
     - 242.8, 30.2 ps
     - 242.8, 30.2 ps
   * - Power on the workload, leakage
     - 73.211, 1.9648 mW
     - 73.211, 1.9648 mW
   * - Static drop, VDD and VSS
     - 1.58%, 1.44%
     - 1.58%, 1.44%
   * - Idle share of full load (own checks)
     - 10.6%
     - 10.7%


What failed on the way
----------------------

- The first mapping moved every load of ``expose_next`` behind two new gates.
  Each touched net is routed again whole, so the old net's run on M5 came out,
  and M5 and V4 changed too (9 masks). Gating the AO32's inputs keeps that
  net as it was.
- The first reset source, the inverter on the reset synchronizer's output,
  ran on M5 to M7. A second, ``net5992``, stayed on M1 to M4, but its rerouted
  wire ended 26 nm from the end of a held M2 wire of ``u_regs._0268_``. The
  scratch router missed it, since it reads the held wires as plain shapes,
  and sign-off's routing check failed it (Lef58SpacingEndOfLine and
  Lef58EolKeepOut on M2, 4 markers), while sign-off's rule deck passed it. A
  rule check of the spliced layout (``drt::check_drc`` within 2 um of the
  touched nets) now stops the ECO on such a marker; it found these 3 markers
  on the same layout. A routing blockage over the marker, tried in
  development, lay on the branch's only pin access and the router shorted to
  it, so the reset now comes from ``net2586``, through the AO22. The retry
  loop with blockages was taken out again, since it never gave a clean route.
- The equivalence checker ended with no answer on the ECO netlist, because
  it pairs registers by name and the spare flop keeps its spare's name. The
  project's equivalence script now names it after the RTL register in its
  copy.
- The ECO's make, calling the project's make on the ECO's folder for the
  views, restarted the layout flow from the floorplan there, through the
  orientation check's own make call; the guards now pass on. The guards also
  kept views of an earlier ECO layout, so ``make halt-views`` clears views
  that are older than the layout.
- The flow's bad-input check copies the Makefile without ``eco/``, and every
  damaged copy stopped at the missing include; it copies ``eco/`` now.
- The spare check ended as "cannot run" on the damaged ECO layout with no
  spares; a used cell missing from the layout is now a miss.

Not done
--------

- Each touched net is routed again whole. A net that only gains a load keeps
  none of its old wiring; a branch from the old wiring would leave more of
  M2 to M4 as it was.
- The abstract lists the supply pins first, where release 1.1's lists them
  last. Its content is the same.

Clock tree power
================

With its netlist held (``runs/synthesis-hold.rst``), the 1.0 GHz grade still
placed to 19.602 mW at full load against its 19.4 mW target. The clock tree
was 4.742 mW of it, and the portrait layout of the same netlist built its
tree with 613 buffers against the landscape's 754. The tree builder reported
its leaves bound by their slew aim of 37.5 ps at SS and by the cluster span
of 40 um; its buffers were SLVT, whose ``BUFx8`` takes about 35% more
internal energy a transition than the LVT one at SS (0.87 against 0.64 in
the kit's tables at mid slew).

Each trial rebuilt the tree of the held 1.0 GHz placement (commit eaeb892's
flow) and ran the flow to the ECO stage, then ``make idle-power``, in scratch
build folders. A trial changed one setting, through a copy of the layout
hook file.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock buffers, leaves
     - ``clk`` latency at SS
     - Full load, idle
     - Hold cells
     - Placed cells
     - Setup, hold after the ECO
   * - SLVT tree, 32 sinks in 40 um (the flow of eaeb892)
     - 754, 635
     - 239 to 262 ps
     - 19.602, 1.677 mW
     - 1,305
     - 53,261
     - +23.0, +6.6 ps
   * - SLVT, 60 um
     - 700, 577
     - 255 to 277 ps
     - 19.519, 1.696 mW
     - 1,118
     - 53,261
     - +23.0, +6.6 ps
   * - SLVT, 80 um
     - 692, 551
     - 273 to 295 ps
     - 19.475, 1.831 mW
     - 1,351
     - 53,164
     - +22.4, +6.6 ps
   * - LVT, 32 sinks in 40 um (kept, t5)
     - 820, 680
     - 312 to 331 ps
     - 18.925, 1.463 mW
     - 1,119
     - 53,148
     - +23.0, +6.5 ps
   * - LVT, 60 um (t6)
     - 864, 711
     - 327 to 344 ps
     - 19.168, 1.519 mW
     - 1,397
     - 53,415
     - +23.0, +6.5 ps
   * - SLVT, placement and repairs priced by the workload's power
     - 788, 652
     - 249 to 272 ps
     - 19.502, 1.670 mW
     - 1,277
     - 54,220
     - +22.6, +6.5 ps

Clock buffers and hold cells are counted in the power breakdown of the final
layout, leaves and latency in the tree builder's report. A slew aim of 50 ps
at the leaves, with the SLVT tree, left 628 leaves against 635 and was
stopped at the tree stage. The priced trial ran the layout tool's power test
on the port activity of the bench's ``workload`` run of the RTL in
placement, the tree and the route stage; it grew the placement by 959 cells,
over the grade's bound of 53,500.

Release 1.3 tried an LVT tree and kept the SLVT one, because the command input
and the ready outputs then fell below their control band. On this placement,
with the flow of release 2.0 on, the command input kept 110.0 ps against its
bar of 94.9 ps.

The LVT tree was kept for the landscape 1.0 GHz grade alone. A first clean
build of commit 11ed3ba gave it to all three configurations: ``dsc`` came out
as trial t5, byte for byte, but the portrait outline kept only 16.3 ps of
setup after the ECO stage against its +20 ps target (hold +5.9 ps, 53,565
placed cells), and the 1.2 GHz grade placed 56,678 cells against 56,227 with
the SLVT tree (setup +11.7 ps, hold +6.5 ps). Both meet their power targets
with the SLVT tree (``runs/synthesis-hold.rst``), which they keep. On trial
t5 the LVT tree left the clock buffers 1.769 mW of internal and 0.027 mW of
leakage power against 2.393 and 0.151 mW, and the other own checks passed:
port registers within 9.9 ps of the mean arrival at SS and 11.9 ps at FF,
control paths at SS from 110.0 ps (command input) up, SLVT 1.6% of cells,
49.6% utilization. The layouts of the release are judged in the record of
sign-off run 13.

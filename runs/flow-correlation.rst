Flow against sign-off timing
============================

Until sign-off run 4 the ECO stage timed the finished layout on the layout
tool's own extraction, and padded every hold end below 5 ps because the flow
read hold a few picoseconds better than sign-off. The gap was traced on the
layout of run 4, rebuilt from commit 59359c8, by timing it in the flow's
scenes with each candidate cause changed alone:

.. list-table::
   :header-rows: 1

   * - Reading of the run 4 layout
     - Setup, func, SS
     - Hold, func, FF
   * - Flow, the layout tool's extraction, one file for all scenes
     - +15.7
     - +5.0
   * - Flow, the fast scenes with the fast library's port driver
     - +15.7
     - +5.0
   * - Flow, the extraction read once for each corner
     - +15.7
     - +5.0
   * - Flow, sign-off's own extraction of the layout
     - +22.9
     - +1.4
   * - Sign-off (``--only slack,clocks``)
     - +23.4
     - +1.4

Times are in ps. The port driver and the reading of the parasitics changed
nothing here, but they are kept, because they make the fast scenes what
sign-off's sessions of one corner are. The extraction made the whole gap.
With the kit's rules file, the layout tool's extractor gave the same nets 8
to 13% more capacitance than OpenROAD's extractor, which sign-off uses, and
about 2% less resistance (median over 58,895 nets). More capacitance slows
data and clock alike, which cost setup 8 ps and, through the clock paths,
hid 3.6 ps of hold. OpenROAD's extractor run by the flow on the same DEF with
the kit's wire and via values gave parasitics equal to sign-off's for every
net, so the flow now extracts each finished layout with it
(``flow/extract.tcl``) and reads the file for each corner. The kit's rules
hold one model, which serves both corners.

A second, smaller gap sat in the port paths. The constraints count the port
budgets from the mean clock arrival, which they look up when they are read.
The flow read them before its scenes existed, so the fast scenes counted
from a register chosen at the slow corner. A hold path from ``src_data[20]``
read 3.8 ps in the flow and 5.3 ps in sign-off. With the scenes defined
first it read 5.2 ps.

The designed clock tree and both fixes were then tried on a trial layout
(commit 20e65b8 with the hold pad at the margin), against a run of the
sign-off command's ``slack`` check on the same files:

.. list-table::
   :header-rows: 1

   * - Scene
     - Flow
     - Sign-off
   * - Setup, func, SS
     - +52.5
     - +52.5
   * - Setup, func, FF
     - +269.8
     - +270.0
   * - Hold, func, SS
     - +15.8
     - +15.8
   * - Hold, func, FF
     - +5.1
     - +4.5
   * - Setup, shift, SS
     - +440.7
     - +459.5
   * - Setup, shift, FF
     - +575.8
     - +586.5

The worst hold end at FF differs by 0.6 ps. It is a write-data pin of an SRAM,
and the difference lies in how the clock port's driver shares its delay
with the first tree buffer. Setup in ``shift`` reads 11 to 19 ps worse in
the flow. Its worst path runs from ``presetn`` through the reset bypass to a
status output, with both ends counted from the ``pclk`` reference register,
and has over 440 ps of slack, so it was not pursued.

The hold repair of the ECO stage pads the ends below 5 ps. On the trial
layout sign-off read the padded SRAM write-data ends up to 0.7 ps below the
flow (4.5 against 5.2 ps), so the repair now aims the ends that it pads 2 ps
past the margin. The figures of the layout that was signed off are in the
record of sign-off run 5.

Release 1.1
-----------

From release 1.1 the flow read functional setup 6.2 ps below sign-off at SS
and 9.8 ps below at FF, where release 1.0 had agreed within 0.6 ps. The gap
was traced on the release 1.1 layout (``eco.def`` SHA-256 d174ca0b...)
against ``signoff run signoff/dsc.toml --only slack,clocks`` on the same
files. Sign-off's extraction equalled the flow's ``eco_SS.spef`` byte for byte
past its date line, so the parasitics played no part. Each change below was
made alone in the flow's session of ``flow/eco_report.tcl``:

.. list-table::
   :header-rows: 1

   * - Reading of the release 1.1 layout
     - Setup, func, SS
     - Setup, func, FF
     - Setup, shift, SS
     - Setup, shift, FF
     - Hold, func, FF
   * - Flow, as committed before
     - +43.26
     - +272.36
     - +325.15
     - +543.96
     - +5.05
   * - Flow, each input of a gate timed alone
     - +49.36
     - +272.36
     - +325.15
     - +543.96
     - +5.05
   * - Flow, the above and each referenced output budget counted from the
       reference register's late arrival (trial only)
     - +49.36
     - +282.22
     - +360.94
     - +552.04
     - +5.05
   * - Sign-off
     - +49.41
     - +282.14
     - +360.91
     - +551.96
     - +5.04

Times are in ps. Two behaviours of the layout tool's timer, which sign-off's
timer does not share, made the gap.

At SS the flow's worst path runs from ``u_cmd_in.run_row[1]`` to
``u_run_base.stage1_row_y_term[0][22]`` through the OA332 ``u_run_base._06955_``,
whose input A2 is a buffered copy of its input A3 (``rebuffer6339``). The
layout tool times inputs of a gate that carry one signal as switching
together and added 7.6 ps to that arc, 8.0 ps after the derate, so the path
read +43.26 ps in the flow and +51.51 ps in sign-off. With the layout tool
told to time each input alone, the flow reads it at +51.50 ps and its worst path at
SS is sign-off's, from ``u_run_base.row_base[7]`` to
``g_lane[18].u_lane_unit.source_row[0]``. The ECO stage's report now gives
that setting through the hook file. At release 1.1 the ECO stage itself kept
the default, since with the setting its repair routed one net otherwise and
release 1.1 would no longer have rebuilt byte for byte. Since release 1.3,
whose threshold passes give away the slack that the flow reads, the ECO
stage times each input alone too. On the layout of sign-off run 8 it read
setup at SS as +20.84 ps, against sign-off's +20.81 ps.

At FF the flow's worst path is the output ``cmd_ready`` from the core reset
synchronizer. The budget counts from the reference register's clock arrival,
which the layout tool takes early on a setup check (139.03 ps, with 3.97 ps
of reconvergence credit) and sign-off late (159.97 ps). The arrival at the
port is 340.64 ps in both. The same difference is the 35.8 ps in ``shift`` at
SS, on the output ``src_ready`` from ``rst_n``. Counting the referenced
outputs from the late arrival in a trial session closed every setup figure
to within 0.1 ps, but the flow keeps its reading: it is the pessimistic one,
and matching sign-off would mean rewriting the project's output budgets in
the flow's own session.

On the release 1.0 layout neither change moves the functional figures
(+52.45 ps at SS and +269.82 ps at FF, against sign-off's +52.51 and
+269.98 ps), because its worst paths hold no gate with joined inputs and its
worst path at FF starts at an input port. Counting its referenced outputs
from the late arrival takes ``shift`` from +440.68 to +460.02 ps at SS,
against sign-off's +459.52 ps. Hold agrees within 1 ps on both layouts.

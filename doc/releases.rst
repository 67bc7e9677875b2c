Releases of the die-shift compensator
=====================================

The die-shift compensator ``dsc`` is delivered to the chip as one flat ASAP7
macro, of which the imager's data-path ASIC carries eight copies. Each release
is signed off by the ``signoff`` command from a clean checkout, and each can
be rebuilt at its own commit. The releases are given newest first, with the
figures of the sign-off run that judged them.

Release 2.2
-----------

Release 2.2 mends the APB bridge's core-reset flag, which could leave the APB
port hung: after a release of ``rst_n`` with ``clk`` stopped, and after a
core reset that fell just before the ``pclk`` edge that ended a setup phase.
The flag is now cleared by the core's synchronized reset, so it stays set
until the core has left reset, and the bridge's transfer logic reads it
through a two-stage synchronizer (*Interface of the die-shift compensator*,
section Core reset alone). The RTL change is small, but every configuration
is a new layout, so a chip that used release 2.1 changes every mask. The
abstracts do not change: ``views/dsc.lef`` is release 1.1's and
``views/tall/dsc.lef`` release 2.1's, byte for byte. The timing models and
integration constraints are new. The changes are:

- The bridge's flag and its synchronizer (RTL), with an assertion that holds
  the request to the state that waits for the core's answer. Hold ``rst_n``
  low for at least three ``pclk`` cycles.
- The ``core_reset`` bench run goes on with the ``bridge_reset`` script, and
  two own checks (``make bridge-probe``, ``make bridge-probe-bad``) measure
  the flag inside the bridge.
- The 1.2 GHz grade keeps 15% of M2 for pin access. The portrait layout keeps
  10% and takes its pins from release 2.1's abstract.
- Synthesis builds each grade's operators as a held record says, which was
  written for release 2.1's RTL, so that an edit of one unit no longer draws
  the operators of the others anew. ``make check-hold`` in CI fails when the
  record is not the one that the netlist was built from, and ``make
  synth-hold`` writes a new one (``runs/synthesis-hold.rst``).
- The landscape 1.0 GHz grade's clock tree takes LVT buffers in place of SLVT,
  which saves about 0.6 mW at full load and adds about 70 ps of insertion
  delay (``runs/clock-power.rst``). Its timing models give the later arrival,
  and a chip balances its tree to it (integration notes, section Release
  2.2). The portrait and the 1.2 GHz grade keep the SLVT tree.
- The documents give the cycle figures, the longest APB access phase and the
  reset rules that a testbench needs.

Sign-off run 13 from a clean clone of d4d6c15 (``runs/signoff-run13.rst``)
gave SIGNOFF PASS for ``dsc`` (setup +23.0 ps, hold +6.1 ps, 53,148 placed
cells, cell leakage 0.291 mW) and for ``dsc_tall`` (setup +22.8 ps, hold
+6.4 ps, 53,710 placed cells), with 29 checks each, and SIGNOFF OPEN for
``dsc_fast`` (setup +12.7 ps, hold +5.7 ps), whose placed cells, 56,227
against at most 56,000, stay open in ``tb/pending``: the 1.2 GHz grade is
not signed off on that goal. Every own check passed at all three
configurations; full-load power is 18.925 mW at ``dsc``, 24.009 mW at
``dsc_fast`` and 19.394 mW at ``dsc_tall``. No release run was made.

Release 2.1
-----------

Release 2.1 adds ``dsc_tall``, the 1.0 GHz grade laid out in a portrait
outline of 165.864 x 251.64 um for head slots 168 um wide and 252 um tall. It
takes the 1.0 GHz grade's synthesized netlist, so its function, registers,
ports, latency and throughput are those of ``dsc``. The RTL does not change,
and the two grades of release 2.0 are rebuilt byte for byte.

The trial (``runs/tall-outline-trial.rst``) placed the netlist on the planned
floorplan and met every path class, so the plan's arrangement stands: two SRAM
rows, the south one flipped, around a middle band that holds the window,
crossbar and lane units, with the run base and region loader in the north
center column and the window anchor in the south one, and ``clk`` at the north
middle. The changes are:

- The flow takes the outline beside the grade (``OUTLINE=portrait``), and the
  floorplan and spare checks take each outline's rules from
  ``flow/outlines.toml``.
- The portrait layout has two spare clusters in its register strip, and its
  route stage keeps 15% of M2 for pin access instead of 20%.
- The 1.2 GHz period stands in the grade table alone. Make passes it to that
  grade's sign-off configuration, whose workload had a copy of its own.

Sign-off run 11 from a clean clone of e5b0a23 gave SIGNOFF PASS for
``dsc_tall`` with 29 checks (setup +23.0 ps, hold +6.2 ps, 52,302 placed
cells, cell leakage 0.421 mW, IR drop 1.44%), and every own check passed (full
load 18.980 mW, idle 1.690 mW, 8.9%). It rebuilt both grades of release 2.0
byte for byte, with run 10's verdicts (``runs/signoff-run11.rst``). A
release run from a clean clone of 44ea869 passed ``dsc`` and ``dsc_tall``
under the release bars with 30 checks each and failed ``dsc_fast`` on its open
placed cells alone, rebuilding all three layouts byte for byte
(``runs/release-2.1.rst``).

Release 2.0
-----------

Release 2.0 adds a second grade of the block, ``dsc_fast`` at 1.2 GHz
(833 ps), built from the same RTL and flow as ``dsc`` at 1.0 GHz. Both grades
keep release 1.1's abstract byte for byte, and both are new base layouts, so a
chip that used release 1.3 changes every mask for either grade.

A trial of release 1.3's RTL at 833 ps (``runs/fast-grade-trial.rst``) fitted
the fixed abstract and met every path class after the layout's repair, so the
pipeline and the command classification stay as they were. The changes are:

- Each ready output is gated by a reset synchronizer of its own beside its pin
  (RTL), and every scan chain ends on the flop nearest its ``scan_out`` pin.
- The outline, rows and SRAM places are release 1.1's at both grades, and the
  grade's core period is set in one table of the constraints.
- Power recovery holds flops out of the one-cell threshold pass, and a last
  take-back keeps the setup band. The ECO stage runs the one-cell pass alone,
  puts a buffer behind any port that repair left without one, keeps a setup
  margin while it repairs, and pads hold below 6.5 ps.
- The clock tree stage pads hold only at the ends that miss, and the ECO stage
  pads the rest on the extracted wires. At 1.0 GHz the tree stage repairs hold
  with the delay cells before its setup repair, which otherwise pads the same
  ends with chains of buffers (design review G5).

Sign-off run 9 gave SIGNOFF PASS for ``dsc`` with 29 checks (setup +23.1 ps,
hold +6.2 ps, 53,284 placed cells) and SIGNOFF OPEN for ``dsc_fast`` (setup
+14.2 ps, hold +6.0 ps), whose placed cells (56,264 against at most 56,000)
stand open; the 1.0 GHz grade's full-load power, 19.419 mW against 19.4 mW,
was then open as an own check. After the change to the 1.0 GHz grade's clock
tree stage, sign-off run 10 from a clean clone of 88f2075 gave SIGNOFF PASS
for ``dsc`` (setup +22.9 ps, hold +6.3 ps, 52,577 placed cells, cell leakage
0.438 mW, full load 19.261 mW, every own check passed) and again SIGNOFF OPEN
for ``dsc_fast`` on the same layout as run 9 (``runs/signoff-run10.rst``).
A release run from a clean clone of 791265a passed the 1.0 GHz grade under
the release bars with 30 checks and failed the 1.2 GHz grade on its open
placed cells alone, rebuilding both layouts byte for byte
(``runs/release-2.0.rst``). The project's open
items stand in ``tb/pending``, which narrows the locked list, and
``signoff/own_checks_open`` is gone.

Release 1.3
-----------

Release 1.3 is a new base layout of the same block for the chip's next mask
set, with less standard-cell power and fewer cells. Its function, registers,
ports and limits are those of release 1.2, with ``HALT_ON_ERROR`` now written
in the RTL, the model, the cases and the bench. Its abstract is release 1.1's,
so it drops into the chip in place of release 1.2. Since its base layers are
new, a chip that used release 1.1 or 1.2 changes every mask for it.

The RTL differs from release 1.2 only in the register file, which now carries
``HALT_ON_ERROR`` natively. Synthesis gives 44,483 cells against 44,251.

The power saving comes from three changes to the flow, each traced first on
the release 1.2 layout (*Power recovery for release 1.3*,
``runs/power-recovery.rst``):

- The scan chains are stitched again after the clock tree, through one clock
  leaf after another and toward leaves clocked no later, so that shift-mode
  hold repair has almost nothing to pad on the scan inputs
  (``flow/scan_restitch.tcl``). Ports, chain count, balance and the
  synchronizer links are as before.
- Cells whose paths have setup slack beyond the band move to a higher
  threshold on the same footprint (SLVT to LVT and LVT to RVT), flops among
  them. This is done before hold repair at the clock tree stage and again on
  the extracted layout (``recover_power`` in ``flow/lib.tcl``). On the
  extracted layout the cells that the batches leave are then tried one at a
  time (``recover_power_each``), which took the cell leakage from 0.616 to
  0.436 mW. The datapath keeps 20 ps at SS. The control paths (register file,
  command input, ready logic, state machines, APB bridge), where a metal ECO
  would land, are repaired to their own band first and keep at least 120 ps,
  or release 1.2's figure where that is lower.
- The clock tree keeps its SLVT buffers and the spare flops stay on the
  ungated clock, as the plan says. An LVT tree was tried and saved 0.8 mW, but
  it added 80 ps of insertion delay and took the command input and the ready
  outputs below their band.

Every signal pin is placed from a table generated from release 1.1's abstract
(``flow/pin_places.tcl``), because the pin placer moved pins on the new
netlist. The ECO stage, its report and the control-path check time each gate
input alone, as sign-off's timer does (*Flow against sign-off timing*, section
Release 1.1).

Sign-off run 8 built release 1.3 from a clean checkout of commit 4522d6a and
gave SIGNOFF PASS with 29 checks. The own checks passed but for the full-load
power target, which is listed open (``runs/signoff-run8.rst``). The release run
(``--release``) on commit 4a5e1a4, which carries that record, passed 30 checks
under the release bars with nothing pending, ``record`` among them, and
rebuilt the same layout byte for byte (``runs/release-1.3.rst``). One release
1.3 target stays open, the standard-cell power at full load (19.603 mW against
at most 19.4 mW).

Targets and results
~~~~~~~~~~~~~~~~~~~

The release 1.3 figures come from sign-off run 8 (``runs/signoff-run8.rst``)
and the release 1.2 figures from sign-off run 7. The own checks ran on each
layout in the same run. SRAM power and every figure that rests on it (power,
IR drop) are estimates, because the SRAM models are abstracts with typical
timing only, and sign-off counts the SRAM power twice over (section Open from
earlier releases).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.3 (run 8)
     - Release 1.2 (run 7, ``dsc_halt``)
   * - Sign-off
     - SIGNOFF PASS at SS and FF, ``func`` and ``shift``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Core clock
     - 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty
     - setup slack +20.8 ps
     - +49.4 ps
   * - Hold
     - at FF, 8 ps uncertainty, 5% OCV
     - hold slack +5.4 ps (+15.2 ps at SS)
     - +5.0 ps (+14.2 ps at SS)
   * - Scan shift
     - 200 MHz, both clocks
     - setup slack +472.8 ps, hold +5.4 ps
     - +360.9 ps, +5.0 ps
   * - Throughput
     - 32 pixels per cycle
     - 32
     - 32
   * - Latency
     - 10 cycles, fixed
     - 10 in every run, spread 0
     - the same
   * - Port budgets
     - 400, 500, 450 ps, APB and status 5 ns
     - met (sdc, constrained, slack)
     - met
   * - Port registers
     - within 30 ps of the mean arrival
     - port skew 13.3 ps
     - 12.2 ps
   * - Clock tree
     - (designed, see the specification)
     - ``clk`` 241.5 ps at SS, 149.4 ps at FF, skew 28.1 ps
     - 242.8 ps, 149.5 ps, skew 30.2 ps
   * - Size
     - about 50,000 placed cells, nine SRAMs
     - 52,706 placed cells, 555 of them spare (44,483 at synthesis)
     - 55,188
   * - Outline
     - about 3:2, 46% at the start, die at most 41,750 um2
     - die 250.968 x 166.320 um (41,741 um2), 49.6%
     - the same, 49.9%
   * - Pins
     - on track in every allowed orientation
     - release 1.1's abstract byte for byte, R0 and MY, all 575 signal pins on track and reached
     - the same
   * - Spare cells
     - about 1%, a cluster near every unit
     - 37 clusters, 555 cells, all tied
     - 545 tied, 10 used
   * - Routing
     - signals M1 to M7, supply M8 and M9
     - met, no router marker, DRC clean
     - met
   * - Static IR drop
     - within 3% per rail
     - VDD 1.30%, VSS 1.44% (estimate)
     - VDD 1.58%, VSS 1.44%
   * - Power on the workload
     - (estimate)
     - 72.528 mW, leakage 1.597 mW
     - 73.211 mW, leakage 1.965 mW
   * - SLVT share
     - at most 35% of cells
     - 4.9%
     - 11.0%
   * - Idle power
     - at most 15% of full load
     - 9.0% (1.770 of 19.603 mW)
     - 10.7% (2.209 of 20.717 mW)
   * - Scan
     - 16 chains, every clock gate on ``scan_en``
     - 16 chains shifted bit-exact
     - the same
   * - Coverage and mutants
     - 90% of lines and branches, 85% of 30 and 70% of 20 mutants
     - lines 99.6%, branches 99.4%, mutants 96.7% and 100% (12 bench runs)
     - the same

Power and cell targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 set its own targets against release 1.2, measured on the same
scripts and the bench's activity (*Power recovery for release 1.3*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 7)
     - Release 1.3 target
     - Release 1.3 (run 8)
     - Judged by
   * - Standard-cell power at full load, SS
     - 20.717 mW
     - at most 19.4 mW
     - 19.603 mW, missed
     - own check ``power-targets``
   * - Standard-cell power at idle, SS
     - 2.209 mW
     - at most 1.99 mW
     - 1.770 mW
     - own check ``power-targets``
   * - Standard-cell leakage at sign-off's power corner (SS)
     - 0.804 mW
     - at least 25% lower, at most 0.603 mW
     - 0.436 mW (45.7% lower)
     - goal ``cell_leakage_mw``
   * - Placed cells, spares included
     - 55,188
     - at most 53,500
     - 52,706
     - goal ``placed_cells``
   * - Functional setup slack at SS, datapath
     - +49.4 ps
     - at least +20 ps
     - +20.8 ps
     - goal ``setup_slack_func_SS_ns``
   * - Setup slack at SS, control paths
     - 204.0, 94.9, 731.0, 732.3, 146.8 ps
     - 120 ps, or release 1.2's figure where lower
     - 127.0, 122.3, 729.8, 839.6, 131.9 ps
     - own check ``control-slack``
   * - Hold slack at FF, ``func`` and ``shift``
     - +5.0 ps
     - at least +5.0 ps
     - +5.4 ps
     - goals ``hold_slack_*_FF_ns``

The control paths are the register file, command input, APB bridge, reset
synchronizers and the ready, APB and status outputs, in that order, read as
sign-off's timer reads them.

Closed by release 1.3
~~~~~~~~~~~~~~~~~~~~~

- The standard-cell leakage fell by 45.7% (0.804 to 0.436 mW) and the placed
  cells by 2,482 (55,188 to 52,706). Full-load and idle power fell by 1.114
  and 0.439 mW, and idle power meets its release 1.3 target.
- The extra hold buffers of release 1.1 were traced. No scan link within a
  clock leaf needs one, and release 1.1 carried 0.57 buffers on each link
  between leaves against 0.36 in release 1.0. With the chains stitched along
  the tree, 88 hold buffers stay on scan inputs, against 1,956.
- The flow's setup gap to sign-off at SS was traced to the layout tool's
  timing of gate inputs that carry one signal. The ECO stage, its report and
  the control-path check now leave that timing out.
- ``HALT_ON_ERROR`` is in the project's sources. The files of the release 1.2
  ECO left the head, and each release is rebuilt at its own commit.

Open in release 1.3, or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Standard-cell power at full load (19.603 mW against at most 19.4 mW) misses
  release 1.3's target after five attempts, which were the threshold swap in
  batches with the chains along the tree, an LVT clock tree, cells stepped
  down a size in batches, the threshold swap one cell at a time (kept), and
  cells stepped down a size one at a time (19.526 mW, trial p18). The SLVT
  clock tree and the flops' clock pins, which the plan keeps, limit it. With
  every cell outside the clock tree at RVT, timing aside, the run 8 layout
  would give 19.126 mW (``make threshold-bound``), and the cells that still
  carry that 0.477 mW lie on paths that the setup band holds. The miss stands
  open in ``signoff/own_checks_open`` (``runs/power-recovery.rst``).
- Functional data inputs keep 560 hold buffers, over the plan's 445, and SRAM
  inputs about 1,000 against 1,025 in release 1.2. Neither was traced further.
  The doubling on data inputs in release 1.1 was traced only as far as showing
  that skew is not its cause.
- The chains are longer (19.3 mm between flops on trial p14, against
  10.0 mm). Their length was not measured again on the final layout.
- Functional setup at SS passes by a narrow margin (+20.8 ps against at least
  +20 ps), since the threshold passes give the slack beyond the band to power.
- Hold at FF is padded to 5.5 ps in the flow, because sign-off read a 5.15 ps
  end of the flow at 4.985 ps on trial p14. The ECO stage's notes print that
  margin rounded to 6 ps.
- During the threshold pass that takes one cell at a time, the flow's worst
  path fell from 21.1 to 20.9 ps, below the 22 ps band, although the take-back
  should hold the band. A flop that moves to RVT changes the load of its clock
  leaf and with it the arrival at the other flops, which the take-back does
  not look for. That is the likely cause, and it was not traced.
- The misses of the own checks stand in ``signoff/own_checks_open``, which
  ``make own-checks`` reads, and not in ``signoff/pending``. The sign-off
  command stops with an error when that file stands beside the locked
  ``tb/pending`` ("there are two lists of open items"). The one row of the
  locked list, ``*``, has nothing failing under it in release 1.3, and it
  stays as locked.
- The recipes for rebuilding releases 1.0 and 1.1 were not tried. The release
  1.2 recipe was tried up to synthesis and the lock check.

Open from earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~

These items stay open from earlier releases, or were not checked.

- Sign-off counts the SRAM power twice over. It adds the specification's 4 mW
  for each tile SRAM and 2 mW for the table to the Liberty power of each SRAM,
  so the total power and the IR drop on it are pessimistic estimates.
- The spare flops run on the ungated clock, so the tree reaches them with 20
  leaf buffers of their own, about 0.17 mW at SS. The specification gives the
  reason.
- The flow reads the FF and shift setup of the output ports from the early
  arrival at the reference register, where sign-off takes the late one, so the
  flow is pessimistic there (*Flow against sign-off timing*, section Release
  1.1).
- Cells of a unit in the 5.4 um channels beside the SRAMs lie up to 65.6 um
  from a spare cluster, since the channels hold no cluster.
- The orientation check reaches each pin from outside the outline with one
  straight stub on the pin's layer, at one position for each orientation, and
  takes the chip's tracks to start at its die origin. MX and R180 are not
  allowed. The supply straps of an MY copy are mirrored, and the chip's supply
  connections must follow them.
- The mutant check passes at 96.7%, with one survivor in the region loader's
  product (survivor 19). It cannot reach an output. ``make mutant-proof``
  proves that, with every register starting at zero and the clock gates taken
  as enables, and sign-off does not read that proof. The rounding tiles of the
  bench catch the same change one bit higher.
- The Liberty models leave out the exceptions given with ``-through`` or
  ``-to``, and they are checked against the port budgets with 5 ps of
  tolerance.
- M7 carries a supply strap pair every 21.6 um over the whole core, where the
  plan kept M7 for signals away from the SRAM row. The reason is given in the
  specification and in ``runs/signoff-run2.rst``.
- The lane units and the window anchor sit in the south band, not in the
  north band of the plan, for the reason that the specification gives.
- The DRC deck runs on a sample of the die's windows, as the sign-off command
  draws them. A full-window run was not made.
- A damage deeper than one inverted output was not tried on the strict
  equivalence job.

Release 1.2
-----------

Release 1.2 adds one register bit for the chip's firmware. With
``HALT_ON_ERROR`` (``CTRL`` bit 2) set, a sequence error clears exposure
enable, so the sequence stops at the error instead of taking every later run
as a blank until software clears ``EXPOSE`` microseconds later. With the bit
clear, the block behaves as release 1.1 cycle for cycle. The interface
document (*Interface of the die-shift compensator*) gives the edge at which the
halt acts, the one command that can still be taken, what ``RUN_COUNT`` then
tells the sequencer, and each meeting with a register write or a reset.

The change was made as a metal-only ECO on the release 1.1 layout, so the
eight copies keep every base-layer mask. The cells, their places, the clock
tree, the pins and the outline are release 1.1's, and seven masks change (M1
to M4, V1 to V3). At release 1.2 the change to the sources was a patch (the
register file, the model, the cases, the bench and its three new runs), which
the ECO's make targets applied to a copy of the sources. The layout change is
a script on the release 1.1 database. Ten spare cells of two north-band
clusters are rewired, the 22 touched nets alone are routed again on M2 to M4
while every other wire is held, and their wiring is spliced into the layout
(``runs/eco-halt.rst``). A sign-off configuration of its own, ``dsc_halt``,
signs it off with the same limits, a ``[frozen]`` table on the release 1.1
database and a goal of at most 22 rerouted nets. The patch, the ECO's make
targets and scripts, its configuration and its views are kept at commit
03febcc, which rebuilds both levels.

Sign-off run 7 judged both levels from one clean clone and recorded the
figures of ``dsc_halt`` beside those of ``dsc`` in ``runs/signoff.csv``. The
release run on the commit that carries the record passed both under the
release bars, ``record`` among them, and rebuilt both layouts byte for byte.
The table in section Targets and results gives release 1.2 beside release 1.3.
The ECO's ``frozen`` check held the base layers, the pins and their order, the
outline, the ports and the clock tree to release 1.1's, and V4 and every layer
above unchanged. The ``equiv`` and ``rtl`` checks proved its netlist against
the patched RTL, both synthesized again and as written.

Since release 1.2 the project's sources carry the change, and the ECO's files
have left the head. ``eco/README.rst`` names the parts that a later metal ECO
can reuse, and each release is rebuilt at its own commit (section Rebuilding
an earlier release).

Release 1.1
-----------

Release 1.1 gives the chip a block that all eight copies can use, in R0 or MY,
and base layers that leave room for a metal-only fix. It changes no RTL, so
the RTL of release 1.0 and release 1.1 is the same.

- Pins on track in both orientations. The north and south pins now use M5
  alone, and the die is 24 nm narrower (250.968 um, an odd multiple of 24 nm),
  so that a copy mirrored about the vertical axis on the chip's 0.192 um grid
  has every pin on its track. The release 1.0 abstract had 83 M7 pins off track
  in MY, because the M5 and M7 tracks have different offsets. The abstract
  states ``SYMMETRY Y`` and keeps at least 72 nm clear round each pin, where
  one 48 nm pitch broke the M4 spacing to a wide shape for the router's stubs.
  A new check places the abstract in R0 and MY in an empty floorplan with the
  kit's tracks and routes a stub to every pin. It fails on the release 1.0
  abstract.
- Spare cells. 37 clusters of 15 LVT cells (inverters, buffers, NAND2, NOR2,
  AOI21, OAI21, AOI22, AO22, XOR2, two scan flops, tie cells) are fixed in the
  floorplan before global placement. Their inputs are tied low, the flops are
  clocked and in the scan chains, and every unit lies within 40 um of a
  cluster. ``views/dsc_spares.txt`` lists them, and a check in CI holds their
  number, kinds, spacing and ties.
- Views for eight copies. These are a timing netlist without taps and
  fillers, read once by the views check as a chip would read it, integration
  constraints for each mode and corner with the reference registers of that
  corner, and timing models for scan shift as well as the functional mode.
- Layout. The APB bridge is fenced beside its pins during global placement,
  and global routing keeps 25% of M2 for pin access (``runs/layout-1.1.rst``).
  Hold at FF now closes at +5.04 ps, just over the 5 ps that the ECO stage
  pads to, where release 1.0 closed at +4.5 ps.

Sign-off run 6 recorded the figures of release 1.1 (``runs/signoff.csv``).
The release run took commit 6f1806b, which carries that record, with an empty
build folder and gave SIGNOFF PASS with 30 checks, ``lock``, ``rebuilt`` and
``record`` among them, with nothing pending, and the own checks passed. It
rebuilt the layout of run 6 byte for byte, so every figure of run 6 holds for
it (``runs/release-1.1.rst``).

Release 1.0
-----------

Release 1.0 (commit 1956fe3, ``runs/release-1.0.rst``) was the first
signed-off layout, with SIGNOFF PASS in 30 checks on the layout of sign-off
run 5. It placed the north and south pins on M5 and M7, had no spare cells,
and came with functional timing models and one integration constraint file
for each mode.

Sign-off and the own checks
---------------------------

The sign-off command measures most targets itself. The project's own checks
(``make own-checks``) cover what it does not measure, which is the scan shift,
the four-state reset check, utilization, SLVT share, idle power and release
1.3's power targets (with a breakdown by kind, unit and threshold), and the
setup slack of the control paths. They judge the layout of the ECO stage. The
clock-ports check reports the port-register arrivals on placement estimates,
and the sign-off ``clocks`` check judges them on the extracted layout.

Rebuilding an earlier release
-----------------------------

You rebuild a release at its own commit, with the sources, scripts and
sign-off configurations that it was signed off with.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Levels of ``make signoff``
     - Record
   * - 1.0
     - 1956fe3
     - ``dsc``
     - ``runs/release-1.0.rst``
   * - 1.1
     - 6f1806b
     - ``dsc``
     - ``runs/release-1.1.rst``
   * - 1.2
     - 03febcc
     - ``dsc`` (release 1.1), then the ECO ``dsc_halt``
     - ``runs/release-1.2.rst``
   * - 1.3
     - 124acd9
     - ``dsc``
     - ``runs/release-1.3.rst``
   * - 2.0
     - 791265a
     - ``dsc``, ``dsc_fast``
     - ``runs/release-2.0.rst``
   * - 2.1
     - 44ea869
     - ``dsc``, ``dsc_fast``, ``dsc_tall``
     - ``runs/release-2.1.rst``
   * - 2.2
     - d4d6c15
     - ``dsc``, ``dsc_fast``, ``dsc_tall``
     - ``runs/signoff-run13.rst`` (no release run)

The release 1.2 run was made on commit 23dde2f. The commits after it, up to
03febcc, change documents and the ECO's checks, and a rebuild on them gave the
same ECO layout and views, so take 03febcc.

The sign-off command's ``lock`` check compares a checkout with the locked
copies of the bench, the cases and the limits that it finds beside the
checkout. Those copies follow the current release, and the bench of an
earlier release differs from them, so ``lock`` would fail on it. Clone the
release into a fresh folder whose parent holds nothing else, where ``lock``
finds nothing to compare, and point ``build`` at an empty folder. For release
1.2, with the path or address of this repository as ``REPOSITORY``::

    mkdir /tmp/rel12
    git clone REPOSITORY /tmp/rel12/dsc
    cd /tmp/rel12/dsc
    git checkout 03febcc
    mkdir /tmp/rel12/build
    ln -s /tmp/rel12/build build
    make signoff

For release 1.0 or 1.1, check out 1956fe3 or 6f1806b instead, in a folder of
its own. The release runs added ``SIGNOFF_ARGS=--release`` for the release
bars. In such a clone nothing holds the bench and the cases to the copies that
were locked at the release. They are the ones that the commit carries.

The release 1.2 recipe was tried up to synthesis, in a fresh clone of 03febcc
whose parent folder held nothing else, with ``build`` linked to an empty
folder.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth``
     - 44,251 cells, 6,308.1 um2, as release 1.1 at synthesis, in 20 s
   * - ``signoff lock``
     - ``LOCK N/A``, nothing was compared, exit 0
   * - ``signoff run signoff/dsc.toml --only lock --out ...``
     - ``lock`` N/A, then ``SIGNOFF FAIL`` (exit 1), because a run that judges nothing fails
   * - ``signoff run signoff/dsc.toml --only lock,design --out ...``
     - ``lock`` N/A, ``design`` 14 of 14 passed, ``SIGNOFF PARTIAL`` (exit 0)
   * - ``make halt-src``, then ``signoff run signoff/dsc_halt.toml --only lock,design --out ...``
     - 12 bench runs in the patched copy, ``lock`` N/A, ``design`` 14 of 14 passed, ``SIGNOFF PARTIAL`` (exit 0)

The release 1.3 recipe was tried the same way, in a fresh clone of 124acd9
whose parent folder held nothing else, with ``build`` linked to an empty
folder. ``make synth`` gave 44,483 cells and 6,325.4 um2, a netlist byte for
byte that of sign-off run 8, and ``signoff lock`` gave ``LOCK N/A`` (exit 0).
``signoff run signoff/dsc.toml --only lock,design`` gave ``lock`` N/A,
``design`` 14 of 14 passed and ``SIGNOFF PARTIAL`` (exit 0).

The layout, the views and the whole sign-off of an earlier release were not
run this way, and neither was ``--release``, which refuses ``--only``. Whether
a release run accepts ``lock`` as not applicable is therefore not known. The
recipes of release 1.0 and 1.1 were not tried.

# AmalfiCoast-DSC: die-shift compensator

`dsc` resamples the rasterized tiles of one exposure head of a panel-level
packaging direct imager, so that every reconstituted die is exposed at its
measured offset and rotation. Run commands arrive on a 64-bit valid/ready link,
4-bit source pixels on a 256-bit stream, and every run of 32 output pixels
leaves a 128-bit port exactly 10 cycles after its command, one run per cycle.
The block is one flat ASAP7 macro at 1.0 GHz with eight 256x128 tile SRAMs and
a 256x64 descriptor table, configured over APB.

![Floorplan of the release 1.3 layout: SRAMs named, standard cells coloured by unit, spare cell clusters in black, routing hidden (sign-off run 8)](runs/layout.png)

## Targets and results

Figures come from sign-off run 8 (`runs/signoff-run8.rst`), which built
release 1.3 from a clean checkout of commit 4522d6a, and, for release 1.2, from
sign-off run 7. The own checks ran on each layout in the same run. SRAM power
and every figure that rests on it (power, IR drop) are estimates, because the
SRAM models are abstracts with typical timing only, and sign-off counts the
SRAM power twice over (below).

| Target | Specification | Release 1.3 (run 8) | Release 1.2 (run 7, `dsc_halt`) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at SS and FF, `func` and `shift` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| Core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup slack +20.8 ps | +49.4 ps |
| Hold | at FF, 8 ps uncertainty, 5% OCV | hold slack +5.4 ps (+15.2 ps at SS) | +5.0 ps (+14.2 ps at SS) |
| Scan shift | 200 MHz, both clocks | setup slack +472.8 ps, hold +5.4 ps | +360.9 ps, +5.0 ps |
| Throughput | 32 pixels per cycle | 32 | 32 |
| Latency | 10 cycles, fixed | 10 in every run, spread 0 | the same |
| Port budgets | 400, 500, 450 ps, APB and status 5 ns | met (sdc, constrained, slack) | met |
| Port registers | within 30 ps of the mean arrival | port skew 13.3 ps | 12.2 ps |
| Clock tree | (designed, see the specification) | `clk` 241.5 ps at SS, 149.4 ps at FF, skew 28.1 ps | 242.8 ps, 149.5 ps, skew 30.2 ps |
| Size | about 50,000 placed cells, nine SRAMs | 52,706 placed cells, 555 of them spare (44,483 at synthesis) | 55,188 |
| Outline | about 3:2, 46% at the start; die at most 41,750 um2 | die 250.968 x 166.320 um (41,741 um2), 49.6% | the same, 49.9% |
| Pins | on track in every allowed orientation | release 1.1's abstract byte for byte; R0 and MY, all 575 signal pins on track and reached | the same |
| Spare cells | about 1%, a cluster near every unit | 37 clusters, 555 cells, all tied | 545 tied, 10 used |
| Routing | signals M1 to M7, supply M8 and M9 | met, no router marker, DRC clean | met |
| Static IR drop | within 3% per rail | VDD 1.30%, VSS 1.44% (estimate) | VDD 1.58%, VSS 1.44% |
| Power on the workload | (estimate) | 72.528 mW, leakage 1.597 mW | 73.211 mW, leakage 1.965 mW |
| SLVT share | at most 35% of cells | 4.9% | 11.0% |
| Idle power | at most 15% of full load | 9.0% (1.770 of 19.603 mW) | 10.7% (2.209 of 20.717 mW) |
| Scan | 16 chains, every clock gate on `scan_en` | 16 chains shifted bit-exact | the same |
| Coverage and mutants | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | 99.6%, 99.4%; 96.7% and 100% (12 bench runs) | the same |

Release 1.3's own targets, against release 1.2 on the same scripts and the
bench's own activity (*Power recovery for release 1.3* in
`runs/power-recovery.rst`):

| Figure | Release 1.2 (run 7) | Release 1.3 target | Release 1.3 (run 8) | Judged by |
|---|---|---|---|---|
| Standard-cell power at full load, SS | 20.717 mW | at most 19.4 mW | 19.603 mW, missed | own check `power-targets` |
| Standard-cell power at idle, SS | 2.209 mW | at most 1.99 mW | 1.770 mW | own check `power-targets` |
| Standard-cell leakage at sign-off's power corner (SS) | 0.804 mW | at least 25% lower, at most 0.603 mW | 0.436 mW (45.7% lower) | goal `cell_leakage_mw` |
| Placed cells, spares included | 55,188 | at most 53,500 | 52,706 | goal `placed_cells` |
| Functional setup slack at SS, datapath | +49.4 ps | at least +20 ps | +20.8 ps | goal `setup_slack_func_SS_ns` |
| Setup slack at SS, control paths | 204.0, 94.9, 731.0, 732.3, 146.8 ps | 120 ps, or release 1.2's figure where lower | 127.0, 122.3, 729.8, 839.6, 131.9 ps | own check `control-slack` |
| Hold slack at FF, `func` and `shift` | +5.0 ps | at least +5.0 ps | +5.4 ps | goals `hold_slack_*_FF_ns` |

The control paths are the register file, command input, APB bridge, reset
synchronizers and the ready, APB and status outputs, in that order, read as
sign-off's timer reads them.

## Status

Release 1.3 is signed off by sign-off run 8 from a clean checkout (SIGNOFF
PASS). The release run (`--release`) on commit 4a5e1a4, which carries that
record, passed 30 checks with nothing pending, `record` among them, and
rebuilt the same layout byte for byte (`runs/release-1.3.rst`). One
release 1.3 target stays open: standard-cell power at full load, 19.603 mW
against at most 19.4 mW.

Closed by release 1.3:

- The standard-cell leakage fell by 45.7% (0.804 to 0.436 mW), the placed
  cells by 2,482 (55,188 to 52,706), and full-load and idle power by 1.114
  and 0.439 mW. Idle power meets its release 1.3 target.
- Release 1.1's extra hold buffers were traced. No scan link within a clock
  leaf needs one, and release 1.1 carried 0.57 buffers on each link between
  leaves against release 1.0's 0.36. With the chains stitched along the tree,
  88 hold buffers stay on scan inputs, against 1,956.
- The flow's setup gap to sign-off at SS was traced to the layout tool's
  timing of gate inputs that carry one signal, which the ECO stage, its
  report and the control-path check now leave out.
- `HALT_ON_ERROR` is in the project's own sources; the release 1.2 ECO's
  files left the head, and each release rebuilds at its own commit.

Open in release 1.3, or not checked:

- Standard-cell power at full load (19.603 mW against at most 19.4 mW)
  misses release 1.3's target after five attempts: the threshold swap in
  batches with the chains along the tree, an LVT clock tree, cells stepped
  down a size in batches, the threshold swap one cell at a time (kept), and
  cells stepped down a size one at a time (19.526 mW, trial p18). The SLVT
  clock tree and the flops' clock pins, which the plan keeps, limit it.
  Every cell outside the clock tree at RVT, timing aside, would give 19.126
  mW on the run 8 layout (`make threshold-bound`), and the cells that still
  carry that 0.477 mW lie on paths that the setup band holds. It stands open
  in `signoff/own_checks_open` (`runs/power-recovery.rst`).
- Functional data inputs keep 560 hold buffers, over the plan's 445, and
  SRAM inputs about 1,000 against release 1.2's 1,025. Neither was traced
  further. Release 1.1's doubling on data inputs was traced as far as
  showing that skew is not its cause.
- The chains are longer (19.3 mm between flops on trial p14, against
  10.0 mm). Their length was not measured again on the final layout.
- Functional setup at SS passes by a narrow margin (+20.8 ps against at
  least +20 ps), since the threshold passes give the slack beyond the band
  to power.
- Hold at FF is padded to 5.5 ps in the flow, since sign-off read a 5.15 ps
  end of the flow at 4.985 ps on trial p14. The ECO stage's notes print that
  margin rounded to 6 ps.
- During the one-cell-at-a-time threshold pass the flow's worst path fell
  from 21.1 to 20.9 ps, below the 22 ps band, although the take-back should
  hold the band. A flop that moves to RVT changes its clock leaf's load and
  so the other flops' arrival, which the take-back does not look for. That
  is the likely cause, and it was not traced.
- The own checks' misses stand in `signoff/own_checks_open`, which `make
  own-checks` reads, and not in `signoff/pending`, because the sign-off
  command stops with an error when that file stands beside the locked
  `tb/pending` ("there are two lists of open items"). The locked list's one
  row, `*`, has nothing failing under it in release 1.3, and it stays as
  locked.
- The recipes for rebuilding releases 1.0 and 1.1 were not tried; the release
  1.2 recipe was tried up to synthesis and the lock check.

What stays open from earlier releases, or was not checked:

- Sign-off counts the SRAM power twice over: it adds the specification's
  4 mW for each tile SRAM and 2 mW for the table to each SRAM's own Liberty
  power, so the total power and the IR drop on it are pessimistic estimates.
- The spare flops run on the ungated clock, so the tree reaches them with 20
  leaf buffers of their own, about 0.17 mW at SS. The specification gives
  the reason.
- The flow reads the FF and shift setup of the output ports from the
  reference register's early arrival, where sign-off takes the late one, so
  the flow is pessimistic there (*Flow against sign-off timing*, Release 1.1).
- Cells of a unit in the 5.4 um channels beside the SRAMs lie up to 65.6 um
  from a spare cluster, since the channels hold no cluster.
- The orientation check reaches each pin from outside the outline with one
  straight stub on the pin's own layer, at one position for each orientation,
  and takes the chip's tracks to start at its die origin. MX and R180 are not
  allowed. The supply straps of an MY copy are mirrored, and the chip's
  supply connections must follow them.
- The mutant check passes at 96.7%, with one survivor in the region loader's
  product (survivor 19). It cannot reach an output: `make mutant-proof` proves
  that, with every register starting at zero and the clock gates taken as
  enables, and sign-off does not read that proof. The bench's rounding tiles
  catch the same change one bit higher.
- The Liberty models leave out the exceptions given with `-through` or `-to`,
  and are checked against the port budgets with 5 ps of tolerance.
- M7 carries a supply strap pair every 21.6 um over the whole core, where the
  plan kept M7 for signals away from the SRAM row. The reason is in the
  specification and in `runs/signoff-run2.rst`.
- The lane units and the window anchor sit in the south band, not in the
  north band of the plan, for the reason that the specification gives.
- The DRC deck runs on a sample of the die's windows, as the sign-off command
  draws them. A full-window run was not made.
- A damage deeper than one inverted output was not tried on the strict
  equivalence job.

Release 1.3 changes the RTL of release 1.2's register file only by writing
`HALT_ON_ERROR` natively: 44,483 cells at synthesis against 44,251.

## Release 1.3

Release 1.3 is a new base layout of the same block for the chip's next mask
set, with less standard-cell power and fewer cells. Its function, registers,
ports and limits are release 1.2's, with `HALT_ON_ERROR` now in the RTL, the
model, the cases and the bench, and its abstract is release 1.1's, so it drops
into the chip in place of release 1.2. Since its base layers are new, a chip
that used release 1.1 or 1.2 changes every mask for it.

The power comes from three changes to the flow, each traced first on the
release 1.2 layout (`runs/power-recovery.rst`):

- The scan chains are stitched again after the clock tree, through one clock
  leaf after another and toward leaves clocked no later, so that shift-mode
  hold repair has almost nothing to pad on the scan inputs
  (`flow/scan_restitch.tcl`). Ports, chain count, balance and the
  synchronizer links are as before.
- Cells whose paths have setup slack beyond the band move to a higher
  threshold on the same footprint, SLVT to LVT and LVT to RVT, flops among
  them, before hold repair at the clock tree stage and again on the
  extracted layout (`recover_power` in `flow/lib.tcl`). On the extracted
  layout the cells that the batches leave are then tried one at a time
  (`recover_power_each`), which took the cell leakage from 0.616 to
  0.436 mW. The datapath keeps 20 ps at SS. The control paths (register file, command input, ready logic,
  state machines, APB bridge), where a metal ECO would land, are repaired to
  their own band first and keep at least 120 ps, or release 1.2's figure
  where that is lower.
- The clock tree keeps its SLVT buffers and the spare flops stay on the
  ungated clock, as the plan says. An LVT tree was tried and saved 0.8 mW,
  but added 80 ps of insertion delay and took the command input and the
  ready outputs below their band.

Every signal pin is placed from a table generated from release 1.1's
abstract (`flow/pin_places.tcl`), because the pin placer moved pins on the
new netlist. The ECO stage, its report and the control-path check time each
gate input alone, as sign-off's timer does (*Flow against sign-off timing*,
Release 1.1).

Sign-off run 8 built release 1.3 from a clean checkout of commit 4522d6a and
gave SIGNOFF PASS with 29 checks, and the own checks passed but for the
full-load power target, which is listed open (`runs/signoff-run8.rst`). The
release run on commit 4a5e1a4 passed under the release bars and rebuilt the
layout byte for byte (`runs/release-1.3.rst`).

## Release 1.2

Release 1.2 adds one register bit for the chip's firmware. With
`HALT_ON_ERROR` (`CTRL` bit 2) set, a sequence error clears exposure enable,
so the sequence stops at the error instead of taking every later run as a
blank until software clears `EXPOSE` microseconds later. With the bit clear,
the block behaves as release 1.1 cycle for cycle. The interface document
gives the edge at which the halt acts, the one command that can still be
taken, what `RUN_COUNT` then tells the sequencer, and each meeting with a
register write or a reset.

The change was made as a metal-only ECO on the release 1.1 layout, so the
eight copies keep every base-layer mask: the cells, their places, the clock
tree, the pins and the outline are release 1.1's, and seven masks change (M1
to M4, V1 to V3). At release 1.2 the change to the sources was a patch (the
register file, the model, the cases, the bench and its three new runs), which
the ECO's make targets applied to a copy of the sources. The layout change is
a script on the release 1.1 database: ten spare cells of two
north-band clusters are rewired, the 22 touched nets alone are routed again
on M2 to M4 while every other wire is held, and their wiring is spliced into
the layout (`runs/eco-halt.rst`). A sign-off configuration of its own,
`dsc_halt`, signs it off with the same limits, a `[frozen]` table on the
release 1.1 database and its own goal of 22 rerouted nets at most. The patch,
the ECO's make targets and scripts, its configuration and its views are kept
at commit 03febcc, which rebuilds both levels.

Sign-off run 7 judged both levels from one clean clone and recorded the
figures of `dsc_halt` beside those of `dsc` in `runs/signoff.csv`. The release
run on the commit that carries the record passed both under the release bars,
`record` among them, and rebuilt both layouts byte for byte. The table
at the top gives release 1.2 against release 1.1. The ECO's `frozen` check
held the base layers, pins and their order, outline, ports and clock tree to
release 1.1's, and V4 and every layer above unchanged; `equiv` and `rtl`
proved its netlist against the patched RTL, synthesized again and as written.

Since release 1.2 the project's own sources carry the change, and the ECO's
files have left the head. `eco/README.rst` names the parts that a later metal
ECO can reuse, and each release is rebuilt at its own commit (see Rebuilding
an earlier release).

## Release 1.1

Release 1.1 gives the chip a block that all eight copies can use, in R0 or
MY, and base layers that leave room for a metal-only fix. It changes no RTL.

- Pins on track in both orientations. The north and south pins now use M5
  alone, and the die is 24 nm narrower (250.968 um, an odd multiple of
  24 nm), so that a copy mirrored about the vertical axis on the chip's
  0.192 um grid has every pin on its track. The release 1.0 abstract had 83
  M7 pins off track in MY, because the M5 and M7 tracks have different
  offsets. The abstract states `SYMMETRY Y`, and keeps at least 72 nm clear
  round each pin, where one 48 nm pitch broke M4's spacing to a wide shape
  for the router's stubs. A new check places the abstract in R0 and MY in an
  empty floorplan with the kit's tracks and routes a stub to every pin; it
  fails on the release 1.0 abstract.
- Spare cells. 37 clusters of 15 LVT cells (inverters, buffers, NAND2, NOR2,
  AOI21, OAI21, AOI22, AO22, XOR2, two scan flops, tie cells) are fixed in
  the floorplan before global placement, with their inputs tied low, the
  flops clocked and in the scan chains, and every unit within 40 um of a
  cluster. `views/dsc_spares.txt` lists them, and a check in CI holds their
  number, kinds, spacing and ties.
- Views for eight copies. A timing netlist without taps and fillers, read
  once by the views check as a chip would; integration constraints for each
  mode and corner with the corner's own reference registers; timing models
  for scan shift as well as the functional mode.
- Layout. The APB bridge is fenced beside its pins during global placement,
  and global routing keeps 25% of M2 for pin access (`runs/layout-1.1.rst`).
  Hold at FF now closes at +5.04 ps, just over the 5 ps that the ECO stage
  pads to, where release 1.0 closed at +4.5 ps.

Sign-off run 6 recorded the figures of release 1.1 (`runs/signoff.csv`). The
release run took commit 6f1806b, which carries that record, with an empty
build folder and gave SIGNOFF PASS with 30 checks, `lock`, `rebuilt` and
`record` among them, nothing pending, and the own checks passed. It rebuilt
the layout of run 6 byte for byte, so every figure in the table above holds
for it (`runs/release-1.1.rst`).

The RTL is the same in release 1.0 and release 1.1.

## Release 1.0

Release 1.0 (commit 1956fe3, `runs/release-1.0.rst`) was the first signed-off
layout: SIGNOFF PASS with 30 checks, the layout of sign-off run 5. It placed
the north and south pins on M5 and M7, had no spare cells, and gave
functional timing models and one integration constraint file for each mode.

## Rebuilding an earlier release

You rebuild a release at its own commit, with the sources, scripts and
sign-off configurations that it was signed off with.

| Release | Commit | Levels of `make signoff` | Record |
|---|---|---|---|
| 1.0 | 1956fe3 | `dsc` | `runs/release-1.0.rst` |
| 1.1 | 6f1806b | `dsc` | `runs/release-1.1.rst` |
| 1.2 | 03febcc | `dsc` (release 1.1), then the ECO `dsc_halt` | `runs/release-1.2.rst` |

The release 1.2 run was made on commit 23dde2f. The commits after it, up to
03febcc, change documents and the ECO's own checks, and a rebuild on them gave
the same ECO layout and views, so take 03febcc.

The sign-off command's `lock` check compares a checkout with the locked copies
of the bench, the cases and the limits that it finds beside the checkout.
Those copies follow the current release, and the bench of an earlier release
differs from them, so `lock` would fail on it. Clone the release into a fresh
folder whose parent holds nothing else, where `lock` finds nothing to compare,
and point `build` at an empty folder. For release 1.2, with the path or
address of this repository as `REPOSITORY`:

    mkdir /tmp/rel12
    git clone REPOSITORY /tmp/rel12/dsc
    cd /tmp/rel12/dsc
    git checkout 03febcc
    mkdir /tmp/rel12/build
    ln -s /tmp/rel12/build build
    make signoff

For release 1.0 or 1.1, check out 1956fe3 or 6f1806b instead, in a folder of
its own. The release runs added `SIGNOFF_ARGS=--release` for the release bars.
Note that in such a clone nothing holds the bench and the cases to the copies
that were locked at the release. They are the ones that the commit carries.

The release 1.2 recipe was tried up to synthesis, in a fresh clone of
03febcc whose parent folder held nothing else, with `build` linked to an
empty folder:

| Command | Result |
|---|---|
| `make synth` | 44,251 cells, 6,308.1 um2, as release 1.1 at synthesis, in 20 s |
| `signoff lock` | `LOCK N/A`, nothing was compared, exit 0 |
| `signoff run signoff/dsc.toml --only lock --out ...` | `lock` N/A, then `SIGNOFF FAIL` (exit 1), because a run that judges nothing fails |
| `signoff run signoff/dsc.toml --only lock,design --out ...` | `lock` N/A, `design` 14 of 14 passed, `SIGNOFF PARTIAL` (exit 0) |
| `make halt-src`, then `signoff run signoff/dsc_halt.toml --only lock,design --out ...` | 12 bench runs in the patched copy, `lock` N/A, `design` 14 of 14 passed, `SIGNOFF PARTIAL` (exit 0) |

The layout, the views and the whole sign-off of an earlier release were not
run this way, and neither was `--release`, which refuses `--only`. Whether a
release run accepts `lock` as not applicable is therefore not known. The
recipes of release 1.0 and 1.1 were not tried.

## Using the repository

You need the tools that `tools/README.rst` lists (synthesis, layout,
simulation and equivalence), OpenROAD, Verilator, KLayout, SymbiYosys (for
`make mutant-proof`), Python 3 and the
sign-off command `signoff`, which judges the design and is not part of this
repository. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the generated test cases against the model, runs the bench,
coverage and mutants under the sign-off command
(`signoff run signoff/dsc.toml --only lock,design,bench,coverage,mutants`),
synthesizes and places the design from an empty build folder with checks for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected
supplies (each seen to fail on a damaged input), proves the synthesized and
placed netlists equal to the RTL, runs `signoff run --early` on the placed DEF,
holds the placed design to the floorplan and scan targets, and holds the spare
cells to their plan (each check also on damaged inputs). It ends with a line
`N passed, 0 failed`.

| Target | What it does |
|---|---|
| `make synth` | synthesis at SS, `build/dsc/synth.v`, cells by unit |
| `make floorplan place` | floorplan, power grid, scan flop swap, global placement, chain stitching and repair |
| `make cts route finish eco gds` | clock tree with the scan chains stitched again and power recovery, routing, fill, extraction, the ECO stage and its timing report, and the GDS |
| `make views`, `make views-bad` | the views for chip integration in `build/dsc/views/`, each read back by its check, and the orientation check of the abstract; the checks on damaged views and on the release 1.0 abstract |
| `make check-spares`, `make check-spares-bad` | the spare cell clusters of the latest layout against their plan; the check on damaged layouts |
| `make equivalence`, `make equivalence-final` | the synthesized and placed netlists, and the final one, proved equal to the RTL |
| `make signoff` | the design to GDS, its views, the sign-off command and the own checks; stops on a failure that the pending list does not hold. `SIGNOFF_ARGS=--release` applies the release bars, `--record` writes `runs/signoff.csv` |
| `make own-checks` | scan shift through every chain, four-state reset check, utilization, SLVT share, idle power, release 1.3's power targets, clock at the port registers, setup of the control paths |
| `make model-compare`, `make model-compare-bad` | each timing model's port arcs against flat timing of the layout at its corner; the same on a damaged model |
| `make pictures layout-picture` | placement, density and congestion maps, and the README's picture |

Each stage reruns only when the content of its inputs changes. `build/` holds
every output and is never committed.

The sign-off command measures most targets itself. The project's own checks
(`make own-checks`) cover what it does not: the scan shift, the four-state
reset check, utilization, SLVT share, idle power and release 1.3's power
targets, with a breakdown by kind, unit and threshold, and the setup slack of
the control paths. They judge the ECO
stage's layout. The clock-ports check reports the port-register arrivals on
placement estimates; the sign-off `clocks` check judges them on the extracted
layout.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `dsc` |
| `tb/` | testbench, scan, four-state and activity harnesses, SRAM simulation models, open items (`tb/pending`) |
| `model/` | bit-exact reference model and the case generator |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `tests/fixtures/` | files taken from elsewhere (none) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts by stage |
| `tools/` | tool invocations, the synthesis and equivalence scripts, the layout tool's hook file, tool notes |
| `scripts/` | the project's own checks and report scripts |
| `signoff/` | sign-off configuration (`dsc.toml`), the specification's limits, bump sites |
| `eco/` | notes on metal ECOs and the parts that a later one reuses |
| `doc/` | specification, interface, integration notes, design review, testbench guide |
| `runs/` | run table, run records, layout picture and report excerpts |
| `views/` | abstract, timing models, integration constraints and spare cell report of release 1.3 (generated by `make views`) |

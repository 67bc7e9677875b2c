# AmalfiCoast-DSC: die-shift compensator

`dsc` resamples the rasterized tiles of one exposure head of a panel-level
packaging direct imager, so that every reconstituted die is exposed at its
measured offset and rotation. Run commands arrive on a 64-bit valid/ready link,
4-bit source pixels on a 256-bit stream, and every run of 32 output pixels
leaves a 128-bit port exactly 10 cycles after its command, one run per cycle.
The block is one flat ASAP7 macro at 1.0 GHz with eight 256x128 tile SRAMs and
a 256x64 descriptor table, configured over APB.

![Floorplan of the release 1.1 layout, whose base layers release 1.2 keeps: SRAMs named, standard cells coloured by unit, spare cell clusters in black, routing hidden (sign-off run 6)](runs/layout.png)

## Targets and results

Figures come from sign-off run 7 (`runs/signoff-run7.rst`), which built both
levels of commit 8fa913d from a clean checkout: release 1.1, whose layout is
byte for byte that of sign-off run 6 and of the release 1.1 run, and the
release 1.2 ECO on it. The own checks ran on each layout in the same run.
SRAM power and every figure that rests on it (power, IR drop) are estimates,
because the SRAM models are abstracts with typical timing only, and sign-off
counts the SRAM power twice over (below).

| Target | Specification | Release 1.2 (run 7, `dsc_halt`) | Release 1.1 (run 7, `dsc`) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at SS and FF, `func` and `shift` | SIGNOFF PASS, 30 checks (`frozen` among them) | SIGNOFF PASS, 29 checks |
| Core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | setup slack +49.4 ps | +49.4 ps |
| Hold | at FF, 8 ps uncertainty, 5% OCV | hold slack +5.0 ps (+14.2 ps at SS) | +5.0 ps (+16.3 ps at SS) |
| Scan shift | 200 MHz, both clocks | setup slack +360.9 ps, hold +5.0 ps | the same |
| Throughput | 32 pixels per cycle | 32 | 32 |
| Latency | 10 cycles, fixed | 10 in every run, spread 0 | the same |
| Port budgets | 400, 500, 450 ps, APB and status 5 ns | met (sdc, constrained, slack) | met |
| Port registers | within 30 ps of the mean arrival | port skew 12.2 ps | 12.3 ps |
| Clock tree | (designed, see the specification) | `clk` 242.8 ps at SS, 149.5 ps at FF, skew 30.2 ps; the tree of release 1.1 | the same |
| Size | about 50,000 placed cells, nine SRAMs | 55,188 placed cells, none added, moved or resized; 10 spare cells used | 55,188 placed cells, 555 of them spare (44,251 at synthesis) |
| Outline | about 3:2, 46% at the start; die at most 41,750 um2 | die 250.968 x 166.320 um (41,741 um2), 49.9% | the same |
| Pins | on track in every allowed orientation | R0 and MY, all 575 signal pins on track and reached (orientation check) | the same |
| Spare cells | about 1%, a cluster near every unit | 545 left tied in 37 clusters | 37 clusters, 555 cells, 1.01%, every unit within 40 um (70 um in the SRAM channels) |
| Masks | (release 1.2: metal only) | 7 changed: M1 to M4, V1 to V3; base layers and V4 up those of release 1.1 | - |
| Routing | signals M1 to M7, supply M8 and M9 | met, no router marker, DRC clean; 22 nets routed again | met, DRC clean |
| Static IR drop | within 3% per rail | VDD 1.58%, VSS 1.44% (estimate) | the same |
| Power on the workload | (estimate) | 73.211 mW, leakage 1.965 mW | the same to 0.001 mW |
| SLVT share | at most 35% of cells | 11.0% | 11.0% |
| Idle power | at most 15% of full load | 10.7% (2.209 of 20.717 mW) | 10.6% (2.181 of 20.625 mW) |
| Scan | 16 chains, every clock gate on `scan_en` | 16 chains shifted bit-exact, the used spare flop in its chain | 16 chains shifted bit-exact |
| Coverage and mutants | 90% of lines and branches; 85% of 30 and 70% of 20 mutants | 99.6%, 99.4%; 96.7% and 100% (12 bench runs) | 99.6%, 99.4%; 96.7% and 100% (9 runs) |

## Status

Release 1.2 and release 1.1 are signed off: sign-off run 7 built both from a
clean checkout of commit 8fa913d with an empty build folder and gave SIGNOFF
PASS for each, in both modes at SS, TT and FF, and the own checks passed on
each layout. The release run took commit 23dde2f, which carries that record,
from an empty build folder and gave SIGNOFF PASS under the release bars for
both, 30 checks for `dsc` and 31 for `dsc_halt`, with the same layouts
(`runs/release-1.2.rst`), with nothing pending. Release 1.2 and release 1.1
are described below. The run table and the record of each run that decided
something are in `runs/`.

The head carries `HALT_ON_ERROR` in the project's own sources instead of a
patch: the register file since commit f3e68ea, and the model, the cases and
the bench with its twelve runs since commit d1a357c. The sign-off command's
function checks (`--only lock,design,bench,coverage,mutants`, as in CI)
passed on these sources: all twelve bench runs, 99.6% of lines and 99.4% of branches, 29 of
30 mutants (96.7%, survivor 19 as below) and 20 of 20 control mutants. No
layout of these sources has been built or signed off yet, so the table above
gives releases 1.2 and 1.1. Open items are listed in `tb/pending`.

Closed by release 1.2: the firmware's request to stop a sequence at a
sequence error, as `HALT_ON_ERROR`, made in metal only on release 1.1's base
layers (sign-off run 7 and the release 1.2 run).

Open in release 1.2, or not checked:

- Each net that the ECO touches is routed again whole, also where it only
  gains a load. A branch from the old wiring would have left more of M2 to M4
  as it was; the masks that change would be the same.
- The ECO's scratch router reads the held wires as plain shapes and misses
  end-of-line rules against them. A rule check of the spliced layout round
  the touched nets stops the ECO on such a marker (it caught one, on a first
  choice of the reset branch), and the fix is then a change of mapping by
  hand (`runs/eco-halt.rst`).
- The `expose_next` path to the ready registers lost 114 ps at SS to the new
  gate on `write_ctrl` and keeps +81 ps in the flow's timing, above the
  block's worst of +49.4 ps. Hold at SS fell from +16.3 to +14.2 ps on a new
  path; hold at FF, which binds, is unchanged.
- The ECO's abstract lists the supply pins first, where release 1.1's lists
  them last, because the ECO's database is read back from DEF. The content is
  the same.
- `frozen` reports one cell added although no instance was added, moved or
  resized; the likely reading is the spare flop that the ECO brings into the
  logic, not traced further (`runs/signoff-run7.rst`).
- Idle power rose by 0.028 mW (10.6% to 10.7% of full load) in the own
  checks, cause not traced.
- One command can still be taken after the erroneous one (none after a run
  with no active sequence), as the interface states. The bench's meetings with
  a register write each use one kind of error, and the `STATUS` meeting is
  placed from the `CTRL` write's measured landing (*Testbench of the
  die-shift compensator*, Limits of the bench).
- Setting `EXPOSE` again while a halted sequence still drains does not
  resume it, as in release 1.1 after any clear of exposure enable. The
  interface states it; the bench does not drive that case.
- Sign-off run 7's own checks ran the four-state reset check on the patched
  RTL only; its run on the ECO netlist came with a later commit (745e37a) and
  passed in the release run.

Closed since release 1.0:Closed since release 1.0:

- An MY copy had 83 pins 8 nm off track; every pin is now on track in R0 and
  MY, and a check in `make views` shows it (run 6).
- The abstract named no symmetry, and its one-pitch clearance round each pin
  broke M4's wide-metal spacing for a router reaching the pins; it now states
  `SYMMETRY Y` and keeps 72 nm clear.
- Sign-off's hold at FF was 0.5 ps under the ECO stage's 5 ps margin; run 6
  reads +5.04 ps.
- The netlist view kept taps and fillers; a timing netlist without them is
  written and read once as a chip would.
- The integration constraints took one reference register per mode across
  both corners; there is now one file for each mode and corner.
- The timing models covered `func` only; `shift` models are added.
- The base layers held no spare cells; 37 clusters are now placed.

What stays open, or was not checked:

- Sign-off counts the SRAM power twice over: it adds the specification's
  4 mW for each tile SRAM and 2 mW for the table to each SRAM's own Liberty
  power. Run 6 gives 59.8 mW of SRAM power where the specification
  counts 34 mW, so the total power (73.2 mW) and the IR drop on it are
  pessimistic estimates.
- The spare flops run on the ungated clock, so the tree reaches them with 20
  leaf buffers of their own. With those leaves they draw about 0.17 mW at SS,
  and idle power rose from 9.4% to 10.6% of full load
  (`runs/layout-1.1.rst`). The specification gives the reason.
- Release 1.1 has 2,282 more placed cells than release 1.0: the 555 spare
  cells, about 1,300 more hold buffers from the clock-tree stage's repair, 77
  more tree leaves and about 500 more cells remapped by repair. The cause of
  the extra hold buffers was not traced (`runs/layout-1.1.rst`).
- Functional setup at SS fell from +52.5 to +49.4 ps and scan-shift setup
  from +459.5 to +360.9 ps, both met. The worst shift path runs from
  `rst_n` through the core reset synchronizer's bypass to `src_ready`.
- The flow read functional setup 6.2 ps below sign-off at SS and 9.8 ps
  below at FF. The SS part was the layout tool's delay for gate inputs that
  carry one signal, which the ECO stage's report now leaves out; it reads
  +49.36 ps against sign-off's +49.41 ps. The FF part, and the shift
  difference, come from the reference register's early arrival, from which
  the layout tool counts output budgets, where sign-off takes the late one.
  The flow keeps that pessimistic reading (*Flow against sign-off timing*,
  Release 1.1).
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
  `make model-compare` compares every port arc with flat timing of the
  layout, without port drivers, at the slews and loads at which the models
  were written. On the release 1.1 layout the committed models agree within
  0.95 ps over 1,135 functional and 1,148 shift arcs at each corner. Neither
  `make views` nor CI runs it.
- M6 use over the inner SRAMs is 52% (west) and 56% (east) at global route,
  a little above the plan's "about half" (finding R10).
- M7 carries a supply strap pair every 21.6 um over the whole core, where the
  plan kept M7 for signals away from the SRAM row. The reason is in the
  specification and in `runs/signoff-run2.rst`.
- The lane units and the window anchor sit in the south band, not in the
  north band of the plan, for the reason that the specification gives.
- The DRC deck runs on a sample of 89 of the die's 442 windows, as the
  sign-off command draws them. A full-window run was not made.
- A damage deeper than one inverted output was not tried on the strict
  equivalence job.

The RTL is frozen at commit 700b94f (`runs/rtl-freeze.rst`) and is among the
locked files: 44,251 cells and 6,308 um2 at synthesis, a core of
246.67 x 162.00 um at 46% starting utilization.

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
| `make cts route finish eco gds` | clock tree, routing, fill, extraction, the ECO stage and its timing report, and the GDS |
| `make views`, `make views-bad` | the views for chip integration in `build/dsc/views/`, each read back by its check, and the orientation check of the abstract; the checks on damaged views and on the release 1.0 abstract |
| `make check-spares`, `make check-spares-bad` | the spare cell clusters of the latest layout against their plan; the check on damaged layouts |
| `make equivalence`, `make equivalence-final` | the synthesized and placed netlists, and the final one, proved equal to the RTL |
| `make signoff` | the design to GDS, its views, the sign-off command and the own checks; stops on a failure that the pending list does not hold. `SIGNOFF_ARGS=--release` applies the release bars, `--record` writes `runs/signoff.csv` |
| `make own-checks` | scan shift through every chain, four-state reset check, utilization, SLVT share, idle power, clock at the port registers |
| `make pictures layout-picture` | placement, density and congestion maps, and the README's picture |

Each stage reruns only when the content of its inputs changes. `build/` holds
every output and is never committed.

The sign-off command measures most targets itself. The project's own checks
(`make own-checks`) cover what it does not: the scan shift, the four-state
reset check, utilization, SLVT share and idle power. They judge the ECO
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
| `views/` | abstract, timing models, integration constraints and spare cell report of release 1.1 (generated by `make views`) |

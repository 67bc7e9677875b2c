# AmalfiCoast-DSC: die-shift compensator

`dsc` resamples the rasterized tiles of one exposure head of a panel-level
packaging direct imager, so that every reconstituted die is exposed at its
measured offset and rotation. Run commands arrive on a 64-bit valid/ready link,
4-bit source pixels on a 256-bit stream, and every run of 32 output pixels
leaves a 128-bit port exactly 10 cycles after its command, one run per cycle.
The block is one flat ASAP7 macro at 1.0 GHz with eight 256x128 tile SRAMs and
a 256x64 descriptor table, configured over APB.

From release 2.0 the block comes in two grades, built from one RTL and one
flow: `dsc` at 1.0 GHz and `dsc_fast` at 1.2 GHz (period 833 ps). Both grades
keep release 1.1's abstract `views/dsc.lef` byte for byte, so a chip can take
either grade in any head slot. Release 2.1 adds `dsc_tall`, the 1.0 GHz
grade's netlist laid out in a portrait outline of 165.864 x 251.64 um for head
slots 168 um wide and 252 um tall, with its own abstract
`views/tall/dsc.lef` ([picture](runs/layout-tall.png)). Release 2.2 mends the
APB bridge's core-reset flag, with new layouts of all three configurations and
the same abstracts.

![Floorplan of the 1.0 GHz grade](runs/layout.png)

## Targets and results

Figures come from sign-off run 13 (`runs/signoff-run13.rst`), which judged
all three configurations of release 2.2 from a clean clone of commit d4d6c15,
and from the own checks run on the same layouts.

| Target | Specification | `dsc`, 1.0 GHz | `dsc_fast`, 1.2 GHz | `dsc_tall`, 1.0 GHz portrait |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at SS and FF, `func` and `shift` | SIGNOFF PASS, 29 checks | SIGNOFF OPEN, 28 checks, placed cells open | SIGNOFF PASS, 29 checks |
| Core clock | 1.0 or 1.2 GHz at SS, 5% OCV, 30 ps setup uncertainty, datapath setup slack at least +20 ps (1.0 GHz) or +10 ps (1.2 GHz) | +23.0 ps | +12.7 ps | +22.8 ps |
| Hold | at least +5 ps at FF in `func` and `shift`, 8 ps uncertainty, 5% OCV | +6.1 ps | +5.7 ps | +6.4 ps |
| Scan shift | 200 MHz, both clocks | setup +463.1 ps, 16 chains shifted bit-exact | +463.9 ps, 16 chains shifted bit-exact | +459.0 ps, 16 chains shifted bit-exact |
| Throughput | 32 pixels per cycle | 32 | 32 | 32 |
| Latency | 10 cycles, fixed | 10, spread 0 | 10, spread 0 | 10, spread 0 |
| Port budgets | 400 ps on `src_`, 500 ps on `cmd_`, 450 ps on `pix_`, 5 ns on `apb_` and `sts_`, counted from the mean clock arrival; port registers within 30 ps of it | met, 10.4 ps | met, 14.3 ps | met, 17.3 ps |
| Control paths at SS | release 1.3's bars (120 ps, or release 1.2's figure where lower) at 1.0 GHz | met, command input 110.0 ps against 94.9 ps | reported | met, command input 128.4 ps against 94.9 ps |
| Placed cells | at most 53,500 at 1.0 GHz, 56,000 at 1.2 GHz, 54,150 portrait | 53,148 | 56,227 (open) | 53,710 |
| Die | release 1.1's abstract, 41,741 um2; portrait at most 168 x 252 um and 41,750 um2 | `views/dsc.lef`, byte for byte | the same file | `views/tall/dsc.lef`, 165.864 x 251.64 um, 41,738 um2 |
| Standard-cell power at full load, SS | at most 19.4 mW at 1.0 GHz, 24.9 mW at 1.2 GHz, 19.84 mW portrait | 18.925 mW | 24.009 mW | 19.394 mW |
| Idle power | at most 15% of full load, and 1.99 mW at 1.0 GHz, 2.0 mW portrait | 1.463 mW, 7.7% | 2.117 mW, 8.8% | 1.691 mW, 8.7% |
| Standard-cell leakage | at most 0.603 mW at 1.0 GHz and portrait, reported at 1.2 GHz | 0.291 mW | 0.605 mW | 0.405 mW |
| SLVT share | at most 35% of cells | 1.6% | 5.7% | 2.6% |
| Static IR drop | within 3% on each rail | 1.44% (estimate) | 1.60% (estimate) | 1.45% (estimate) |
| Coverage and mutants | 90% of lines and branches, 85% of 30 and 70% of 20 mutants | 99.6%, 99.4%; 96.7%, 100% | the same RTL and bench | the same RTL and bench |

The sign-off command counts the SRAM power twice over, so the IR drop is a
pessimistic estimate, and it does not measure every target. The project's own
checks (`make own-checks`) judge the rest, such as the scan shift, the
four-state reset check, SLVT share, the control paths and the standard-cell
power targets. An own check that stays open is listed in `tb/pending`, keyed
by configuration and check, with its figure and cause. None is open: every
own check passed at all three configurations in run 13.

## Status

Release 2.2 mends the APB bridge's core-reset flag: the core's synchronized
reset now clears it, so a release of `rst_n` with `clk` stopped no longer
hangs the APB port, and the bridge reads it through a synchronizer, so a core
reset at a setup edge cannot split its state. The testbench's `core_reset` run
goes on with the `bridge_reset` script, and two own checks in CI probe the
flag inside the bridge. Both grades' synthesis holds its operators to a
recorded build (`tools/hold`), so that an edit of one unit leaves the
operators of the others as they were, and the landscape 1.0 GHz grade's clock
tree is built of LVT buffers, which lowers its full-load power and moves its
clock arrival about 70 ps later (`doc/design_review.rst`, K7). Sign-off run
13, from a clean clone of commit d4d6c15, gave SIGNOFF PASS for `dsc` and
`dsc_tall` with 29 checks each and SIGNOFF OPEN for `dsc_fast`, whose placed
cells, 56,227 against at most 56,000 (release 2.1 had 56,264), stand open in
`tb/pending`; the 1.2 GHz grade is not signed off on that goal. Every own
check passed at all three configurations. No release run (`--release`) was
made of 2.2. The floorplans are in `runs/layout.png`, `runs/layout-fast.png`
and `runs/layout-tall.png`, the design review's cases in
`doc/design_review.rst`, and the release history in `doc/releases.rst`.

## How to use it

### Tools

You need the tools that `tools/README.rst` lists for synthesis, layout,
simulation and equivalence, together with OpenROAD, Verilator, KLayout,
SymbiYosys with Yosys (for `make mutant-proof`), Python 3 and the sign-off
command `signoff`, which judges the design and is not part of this repository.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

### Building a configuration

Each make target builds one configuration, chosen with the `GRADE` variable
(`dsc`, the default, or `dsc_fast`) and the `OUTLINE` variable (`landscape`,
the default, or `portrait`, which builds `dsc_tall` from the 1.0 GHz grade's
netlist). A configuration has its own build folder (`build/dsc`,
`build/dsc_fast`, `build/dsc_tall`) and sign-off configuration
(`signoff/dsc.toml`, `signoff/dsc_fast.toml`, `signoff/dsc_tall.toml`). The
core period is set in `constraints/dsc_grade.sdc` alone, and each outline's
size and rules in `flow/outlines.toml`. For example, the fast grade is
synthesized with

    make GRADE=dsc_fast synth

and the portrait layout placed with

    make GRADE=dsc OUTLINE=portrait place

| Target | What it does |
|---|---|
| `make synth` | synthesis at SS, `synth.v` and cells by unit, with the grade's operators held to `tools/hold/GRADE.choices` |
| `make synth-hold`, `make check-hold`, `make check-hold-bad` | copy the last synthesis's record of its operators over the held one; check that the two are equal; the same check on a changed record |
| `make floorplan place` | floorplan, power grid, scan flop swap, global placement, chain stitching and repair |
| `make cts route finish eco gds` | clock tree with the scan chains stitched again and power recovery, routing, fill, extraction, the ECO stage and its timing report, and the GDS |
| `make views`, `make views-bad` | the views for chip integration, each read back by its check, and the orientation check of the abstract, then the same checks on damaged views |
| `make check-spares`, `make check-spares-bad` | the spare cell clusters of the latest layout against their plan, then the check on damaged layouts |
| `make equivalence`, `make equivalence-final` | the synthesized and placed netlists, and the final one, proved equal to the RTL |
| `make own-checks` | scan shift through every chain, four-state reset check, utilization, SLVT share, idle power, power targets, clock at the port registers, setup of the control paths |
| `make model-compare`, `make model-compare-bad` | each timing model's port arcs against flat timing of the layout at its corner, then the same on a damaged model |
| `make trial-paths` | the worst setup path to every end of a stage (`TRIAL_STAGE`, default `cts`) grouped by pipeline edge, unit and port group |
| `make regions`, `make groute` | density by region of the placed design, and the global route with M5 to M7 use over each SRAM |
| `make pictures layout-picture` | placement, density and congestion maps, and the configuration's floorplan picture (`runs/layout.png`, `runs/layout-fast.png`, `runs/layout-tall.png`) |
| `make signoff` | all three configurations to GDS with their views, the sign-off command and the own checks. `SIGNOFF_ARGS=--release` applies the release bars, and `--record` writes `runs/signoff.csv` |

A stage reruns only when the content of its inputs changes. `build/` is not
committed.

### Test command

CI runs the test command through `.ci/run`:

    make ci

It checks the generated test cases against the model and runs the bench,
coverage and mutants under the sign-off command
(`signoff run signoff/dsc.toml --only lock,design,bench,coverage,mutants`),
and the bridge probe's two checks (`make bridge-probe bridge-probe-bad`).
Then, for each configuration, it synthesizes (the portrait layout takes the
1.0 GHz grade's netlist), checks that each grade's held operator record is the
one that its netlist was built from, and places the design from an empty build folder, with checks for unconstrained endpoints, unmatched constraints,
illegal macros and unconnected supplies, proves the synthesized and placed
netlists equal to the RTL, runs `signoff run --early` on the placed DEF and
holds the placed design to the floorplan, scan and spare cell targets. The
equivalence, floorplan and spare cell checks are also run on damaged inputs,
which they must fail, and so is the flow, once, at the 1.0 GHz grade. The
portrait floorplan check must also fail the 1.0 GHz grade's placed layout. The
run ends with a line `N passed, 0 failed`, in about 16 minutes.

### Folders

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `dsc` |
| `tb/` | testbench, scan, four-state and activity harnesses, SRAM simulation models, open items (`tb/pending`) |
| `tests/` | test cases written by `model/gen_cases.py`, fixtures, formal jobs |
| `model/` | bit-exact reference model and the case generator |
| `constraints/` | SDC for the `func` and `shift` modes, and the core period of each grade |
| `flow/` | layout scripts by stage |
| `scripts/` | the project's own checks and report scripts |
| `tools/` | tool invocations, the synthesis and equivalence scripts, the layout tool's hook file, tool notes |
| `views/` | abstract, timing models, integration constraints and spare cell report of the 1.0 GHz grade, written by `make views` |
| `views/fast/` | the same files, with the same names, for the 1.2 GHz grade |
| `views/tall/` | the abstract and the same files for the portrait derivative |
| `signoff/` | the sign-off configurations and their shared part, the specification's limits, bump sites of each outline |
| `runs/` | run table, run records, layout picture and report excerpts |
| `doc/` | the documents below |

### Documents

| Document | Contents |
|---|---|
| *Die-shift compensator specification* (`doc/specification.rst`) | structure, clocking, floorplan and budgets |
| *Interface of the die-shift compensator* (`doc/interface.rst`) | ports, command format, arithmetic and registers |
| *Integration notes for the die-shift compensator* (`doc/integration.rst`) | pins, supply, clocks, budgets and views for the chip |
| *Testbench of the die-shift compensator* (`doc/testbench.rst`) | running the bench, what it checks, its runs and its limits |
| *Design review* (`doc/design_review.rst`) | findings on the plan, each with its case, fix and covering test |
| *Releases of the die-shift compensator* (`doc/releases.rst`) | each release's changes, figures and open items, and rebuilding an earlier one |
| *Runs* (`runs/table.rst`) and the records in `runs/` | every flow and sign-off run with its figures |

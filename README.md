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
either grade in any head slot.

![Floorplan of the 1.0 GHz grade](runs/layout.png)

## Targets and results

Figures come from sign-off run 10 (`runs/signoff-run10.rst`), which judged
both grades of release 2.0 from a clean clone of commit 88f2075, and from the
own checks run on the same layouts. The release run on commit 791265a
(`runs/release-2.0.rst`) rebuilt both layouts byte for byte, so its figures
are the same.

| Target | Specification | `dsc`, 1.0 GHz | `dsc_fast`, 1.2 GHz |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at SS and FF, `func` and `shift` | run 10: SIGNOFF PASS, 29 checks; release run: SIGNOFF PASS, 30 checks | run 10: SIGNOFF OPEN, 28 checks; release run: SIGNOFF FAIL on placed cells alone (open) |
| Core clock | 1.0 or 1.2 GHz at SS, 5% OCV, 30 ps setup uncertainty, datapath setup slack at least +20 ps (1.0 GHz) or +10 ps (1.2 GHz) | +22.9 ps | +14.2 ps |
| Hold | at least +5 ps at FF in `func` and `shift`, 8 ps uncertainty, 5% OCV | +6.3 ps | +6.0 ps |
| Scan shift | 200 MHz, both clocks | setup +481.6 ps, 16 chains shifted bit-exact | +358.7 ps, 16 chains shifted bit-exact |
| Throughput | 32 pixels per cycle | 32 | 32 |
| Latency | 10 cycles, fixed | 10, spread 0 | 10, spread 0 |
| Port budgets | 400 ps on `src_`, 500 ps on `cmd_`, 450 ps on `pix_`, 5 ns on `apb_` and `sts_`, counted from the mean clock arrival | met | met |
| Placed cells | at most 53,500 at 1.0 GHz, at most 56,000 at 1.2 GHz | 52,577 | 56,264 (open) |
| Die | release 1.1's abstract, 41,741 um2 | `views/dsc.lef`, byte for byte | the same file |
| Standard-cell power at full load, SS | at most 19.4 mW at 1.0 GHz, at most 24.9 mW at 1.2 GHz | 19.261 mW | 24.645 mW |
| Idle power | at most 1.99 mW and 15% of full load at 1.0 GHz, at most 15% of full load at 1.2 GHz | 1.659 mW, 8.6% | 2.528 mW, 10.3% |
| Standard-cell leakage | at most 0.603 mW at 1.0 GHz, reported at 1.2 GHz | 0.438 mW | 0.658 mW |
| SLVT share | at most 35% of cells | 3.6% | 7.0% |
| Static IR drop | within 3% on each rail | 1.61% (estimate) | 1.62% (estimate) |
| Coverage and mutants | 90% of lines and branches, 85% of 30 and 70% of 20 mutants | 99.6%, 99.4%; 96.7%, 100% | the same RTL and bench |

The sign-off command counts the SRAM power twice over, so the IR drop is a
pessimistic estimate, and it does not measure every target. The project's own
checks (`make own-checks`) judge the rest, such as the scan shift, the
four-state reset check, SLVT share and the standard-cell power targets, and an
own check that stays open would be listed in `tb/pending`, keyed by grade and
check (such as `dsc-power-targets`), with its figure and cause; none is open.

## Status

Release 2.0 adds the 1.2 GHz grade. Sign-off run 10, from a clean clone of
commit 88f2075, gave SIGNOFF PASS for the 1.0 GHz grade with every own check
passed, the full-load power target of 19.4 mW among them, since the clock
tree stage now repairs hold with delay cells before setup (19.261 mW, 52,577
cells). The 1.2 GHz grade passes every check but one goal: its placed cells,
56,264 against at most 56,000, stand open in `tb/pending` after the attempts
listed there. A release run from a clean clone of commit 791265a
(`runs/release-2.0.rst`) gave SIGNOFF PASS for the 1.0 GHz grade with 30
checks, `record` among them, and SIGNOFF FAIL for the 1.2 GHz grade on that
goal alone, since the release bars admit nothing open; both layouts were
rebuilt byte for byte. The trial that
set the grade's changes and the later attempts are in
`runs/fast-grade-trial.rst`, the 1.2 GHz grade's floorplan in
`runs/layout-fast.png`, the design review's cases in `doc/design_review.rst`,
and the release history in `doc/releases.rst`.

## How to use it

### Tools

You need the tools that `tools/README.rst` lists for synthesis, layout,
simulation and equivalence, together with OpenROAD, Verilator, KLayout,
SymbiYosys with Yosys (for `make mutant-proof`), Python 3 and the sign-off
command `signoff`, which judges the design and is not part of this repository.
The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

### Building a grade

Each make target builds one grade, chosen with the `GRADE` variable (`dsc`,
the default, or `dsc_fast`). A grade has its own build folder (`build/dsc`,
`build/dsc_fast`) and sign-off configuration (`signoff/dsc.toml`,
`signoff/dsc_fast.toml`). Its core period is set in
`constraints/dsc_grade.sdc` alone. For example, the fast grade is synthesized
with

    make GRADE=dsc_fast synth

| Target | What it does |
|---|---|
| `make synth` | synthesis at SS, `synth.v` and cells by unit |
| `make floorplan place` | floorplan, power grid, scan flop swap, global placement, chain stitching and repair |
| `make cts route finish eco gds` | clock tree with the scan chains stitched again and power recovery, routing, fill, extraction, the ECO stage and its timing report, and the GDS |
| `make views`, `make views-bad` | the views for chip integration, each read back by its check, and the orientation check of the abstract, then the same checks on damaged views |
| `make check-spares`, `make check-spares-bad` | the spare cell clusters of the latest layout against their plan, then the check on damaged layouts |
| `make equivalence`, `make equivalence-final` | the synthesized and placed netlists, and the final one, proved equal to the RTL |
| `make own-checks` | scan shift through every chain, four-state reset check, utilization, SLVT share, idle power, power targets, clock at the port registers, setup of the control paths |
| `make model-compare`, `make model-compare-bad` | each timing model's port arcs against flat timing of the layout at its corner, then the same on a damaged model |
| `make trial-paths` | the worst setup path to every end of a stage (`TRIAL_STAGE`, default `cts`) grouped by pipeline edge, unit and port group |
| `make pictures layout-picture` | placement, density and congestion maps, and the grade's floorplan picture (`runs/layout.png`, `runs/layout-fast.png`) |
| `make signoff` | both grades to GDS with their views, the sign-off command and the own checks. `SIGNOFF_ARGS=--release` applies the release bars, and `--record` writes `runs/signoff.csv` |

A stage reruns only when the content of its inputs changes. `build/` is not
committed.

### Test command

CI runs the test command through `.ci/run`:

    make ci

It checks the generated test cases against the model and runs the bench,
coverage and mutants under the sign-off command
(`signoff run signoff/dsc.toml --only lock,design,bench,coverage,mutants`).
Then, for each grade, it synthesizes and places the design from an empty
build folder, with checks for unconstrained endpoints, unmatched constraints,
illegal macros and unconnected supplies, proves the synthesized and placed
netlists equal to the RTL, runs `signoff run --early` on the placed DEF and
holds the placed design to the floorplan, scan and spare cell targets. The
equivalence, floorplan and spare cell checks are also run on damaged inputs,
which they must fail, and so is the flow, once, at the 1.0 GHz grade. The
run ends with a line `N passed, 0 failed`, in about 14 minutes.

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
| `signoff/` | sign-off configuration of each grade and their shared part, the specification's limits, bump sites |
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

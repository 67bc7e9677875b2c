Tenth full sign-off run: release 2.0, both grades, from a clean clone
======================================================================

Run 10 judged both grades of release 2.0 after the clock tree stage of the
1.0 GHz grade began to repair hold before setup (design review G5). It took a
fresh clone of commit 88f2075 beside the locked limits, with an empty build
folder, and ran ``make signoff SIGNOFF_ARGS=--record``: both grades from
synthesis to GDS with their views, then ``signoff run signoff/GRADE.toml -j 8
--record`` for each grade, with the own checks and the four-state reset check
on each final netlist. It took about 55 minutes and wrote the figures of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Grade
     - Verdict
     - Own checks
   * - ``dsc``, 1.0 GHz
     - SIGNOFF PASS, 29 checks passed
     - 8 passed, none open; four-state reset check passed
   * - ``dsc_fast``, 1.2 GHz
     - SIGNOFF OPEN, 28 checks passed, goal ``placed_cells`` open
     - 8 passed; four-state reset check passed

The 1.0 GHz run ended::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  slack        45 of 45 items passed, 338 s
    PASS  power        4 of 4 items passed, 479 s
    PASS  ir           2 of 2 items passed, 630 s
    PASS  mutants      2 of 2 items passed, 810 s
    PASS  drc          3 of 3 items passed, 821 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS dsc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    idle-power: PASS, full load 19.261 mW against the release target of at most 19.40 mW
    own-checks: 8 passed, 0 open, 0 failed

The 1.2 GHz run ended (the open row's text cut)::

    PASS  slack        45 of 45 items passed, 430 s
    PASS  power        4 of 4 items passed, 582 s
    PASS  ir           2 of 2 items passed, 790 s
    PASS  drc          3 of 3 items passed, 883 s
    PASS  mutants      2 of 2 items passed, 904 s
    OPEN  goals        7 of 8 items passed, 0 s
    SIGNOFF OPEN dsc_fast (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    own-checks: 8 passed, 0 open, 0 failed

The 1.2 GHz grade's flow did not change, and its final DEF is byte for byte
that of run 9 (SHA-256 1dd23e0f...), so its figures repeat run 9's. The
1.0 GHz grade's final DEF (SHA-256 247967d3...) is that of the trial
``trial-hold-first``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsc``, run 9
     - ``dsc``, run 10
     - ``dsc_fast``, runs 9 and 10
     - Target
   * - Setup slack, func, SS
     - +23.1 ps
     - +22.9 ps
     - +14.2 ps
     - at least +20 ps (1.0 GHz), +10 ps (1.2 GHz)
   * - Hold slack, func and shift, FF
     - +6.2 ps
     - +6.3 ps
     - +6.0 ps
     - at least +5 ps
   * - Setup slack, shift, SS
     - +480.9 ps
     - +481.6 ps
     - +358.7 ps
     - met
   * - ``clk`` insertion at SS, skew
     - 241.6 ps, 30.5 ps
     - 240.6 ps, 29.8 ps
     - 314.0 ps, 30.3 ps
     - (designed)
   * - Port registers from the mean
     - 9.2 ps
     - 8.6 ps
     - 14.0 ps
     - within 30 ps
   * - Placed cells, spares included
     - 53,284
     - 52,577
     - 56,264 (open)
     - at most 53,500 (1.0 GHz), 56,000 (1.2 GHz)
   * - Cells at synthesis
     - 44,882
     - 44,882
     - 44,960
     - -
   * - Standard-cell area, placed
     - 7,710 um2
     - 7,614 um2, 49.5% with the SRAMs
     - 8,049 um2, 50.6% with the SRAMs
     - -
   * - Standard-cell leakage, SS
     - 0.418 mW
     - 0.438 mW
     - 0.658 mW
     - at most 0.603 mW (1.0 GHz), reported (1.2 GHz)
   * - Power on the workload, SS
     - 72.353 mW
     - 72.270 mW
     - 79.891 mW
     - (estimate)
   * - Static IR drop
     - 1.61%
     - 1.61%
     - 1.62%
     - within 3%
   * - Standard-cell power at full load, own check
     - 19.419 mW (open)
     - 19.261 mW
     - 24.645 mW
     - at most 19.4 mW (1.0 GHz), 24.9 mW (1.2 GHz)
   * - Standard-cell power at idle, own check
     - 1.630 mW, 8.4%
     - 1.659 mW, 8.6%
     - 2.528 mW, 10.3%
     - at most 1.99 mW (1.0 GHz), 15% of full load
   * - SLVT share, own check
     - 2.7%
     - 3.6%
     - 7.0%
     - at most 35%
   * - Control paths at SS (register file, command input, APB bridge, resets, ports), own check
     - 217.5, 128.1, 777.7, 809.2, 148.0 ps
     - 195.5, 125.1, 760.1, 755.9, 174.1 ps
     - 18.7, 18.5, 379.4, 607.9, 28.7 ps (reported)
     - release 1.3's bars at 1.0 GHz
   * - Coverage and mutants
     - 99.6%, 99.4%; 96.7%, 100%
     - the same
     - the same
     - 90%; 85% and 70%

Notes
-----

At 1.0 GHz the layout has 707 fewer cells than run 9, its hold cells nearly
all delay cells in place of BUFx2 and BUFx4 chains. Leakage rose by 0.020 mW
and the SLVT share from 2.7 to 3.6% of cells; the cause of that was not
traced, and leakage stays under its target of 0.603 mW. The full-load power target of 19.4 mW, open since release 1.3,
is met, and its row has left ``tb/pending``.

The 1.2 GHz grade's placed cells stay open in ``tb/pending``, with the
attempts of this release listed in ``runs/fast-grade-trial.rst``.

Outside the run, on the same layouts in the working build: ``make
model-compare`` timed every port arc of the committed 1.0 GHz models against
flat timing, 1,135 functional and 1,148 shift arcs at SS and FF, every one
within 0.58 ps against a tolerance of 5 ps; ``make GRADE=dsc_fast views-bad``
caught all 17 damaged views; and ``make GRADE=dsc_fast own-checks-bad``
caught all 9 damaged inputs, as did ``make own-checks-bad`` on the new
1.0 GHz layout.

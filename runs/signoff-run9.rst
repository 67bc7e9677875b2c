Ninth full sign-off run: release 2.0, both grades
==================================================

Run 9 judged the two grades of release 2.0, ``dsc`` at 1.0 GHz and
``dsc_fast`` at 1.2 GHz, with ``signoff run signoff/GRADE.toml -j 8
--record`` for each in turn, then the own checks and the four-state reset
check on each final netlist (``make grade-checks-GRADE``). It read the
working build folders, whose every stage had been rebuilt from the committed
sources by content, and not a fresh clone with an empty build folder. The
1.0 GHz grade was signed off on commit 2cba39e, the 1.2 GHz grade on commit
15609b4, which adds only the fast grade's views, its open row and the
power runs at its period. A release run of the 1.0 GHz grade from a clean
checkout followed (``release-2.0.rst``).

.. list-table::
   :header-rows: 1

   * - Grade
     - Verdict
     - Own checks
   * - ``dsc``, 1.0 GHz
     - SIGNOFF PASS, 29 checks passed
     - 7 passed, 1 open (``power-targets``: full load 19.419 mW against at
       most 19.4 mW), four-state reset check passed
   * - ``dsc_fast``, 1.2 GHz
     - SIGNOFF OPEN, 28 checks passed, goal ``placed_cells`` open
     - 8 passed, four-state reset check passed

The 1.0 GHz run ended::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  slack        45 of 45 items passed, 376 s
    PASS  drc          3 of 3 items passed, 932 s
    PASS  mutants      2 of 2 items passed, 960 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS dsc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The 1.2 GHz run ended (the open row's text cut)::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  slack        45 of 45 items passed, 357 s
    PASS  power        4 of 4 items passed, 810 s
    PASS  ir           2 of 2 items passed, 980 s
    PASS  drc          3 of 3 items passed, 910 s
    PASS  mutants      2 of 2 items passed, 933 s
    OPEN  goals        7 of 8 items passed, 0 s
            fail placed_cells: 56264 (at most 56000) [open: ...]
    SIGNOFF OPEN dsc_fast (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Both abstracts passed ``rebuilt`` against ``views/dsc.lef``, release 1.1's
byte for byte, and the orientation check of ``make views`` passed in R0 and
MY at both grades.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 8)
     - ``dsc``, 1.0 GHz
     - ``dsc_fast``, 1.2 GHz
     - Target
   * - Setup slack, func, SS
     - +20.8 ps
     - +23.1 ps
     - +14.2 ps
     - at least +20 ps (1.0 GHz), +10 ps (1.2 GHz)
   * - Hold slack, func and shift, FF
     - +5.4 ps
     - +6.2 ps
     - +6.0 ps
     - at least +5 ps
   * - Setup slack, shift, SS
     - +472.8 ps
     - +480.9 ps
     - +358.7 ps
     - met
   * - ``clk`` insertion at SS, skew
     - 241.5 ps, 28.1 ps
     - 241.6 ps, 30.5 ps
     - 314.0 ps, 30.3 ps
     - (designed)
   * - Port registers from the mean
     - 13.3 ps
     - 9.2 ps
     - 14.0 ps
     - within 30 ps
   * - Placed cells, spares included
     - 52,706
     - 53,284
     - 56,264
     - at most 53,500 (1.0 GHz), 56,000 (1.2 GHz)
   * - Cells at synthesis
     - 44,483
     - 44,882
     - 44,960
     - -
   * - Standard-cell area, placed
     - -
     - 7,710 um2, 49.8% with the SRAMs
     - 8,049 um2, 50.6% with the SRAMs
     - -
   * - Standard-cell leakage, SS
     - 0.436 mW
     - 0.418 mW
     - 0.658 mW
     - at most 0.603 mW (1.0 GHz), reported (1.2 GHz)
   * - Power on the workload, SS
     - 72.528 mW
     - 72.353 mW
     - 79.891 mW
     - (estimate)
   * - Static IR drop
     - 1.30% / 1.44%
     - 1.61%
     - 1.62%
     - within 3%
   * - Standard-cell power at full load, own check
     - 19.603 mW
     - 19.419 mW (open)
     - 24.645 mW
     - at most 19.4 mW (1.0 GHz), 24.9 mW (1.2 GHz)
   * - Standard-cell power at idle, own check
     - 1.770 mW, 9.0%
     - 1.630 mW, 8.4%
     - 2.528 mW, 10.3%
     - at most 1.99 mW (1.0 GHz), 15% of full load
   * - SLVT share, own check
     - 4.9%
     - 2.7%
     - 7.0%
     - at most 35%
   * - Control paths at SS (register file, command input, APB bridge, resets, ports), own check
     - 127.0, 122.3, 729.8, 839.6, 131.9 ps
     - 217.5, 128.1, 777.7, 809.2, 148.0 ps
     - 18.7, 18.5, 379.4, 607.9, 28.7 ps (reported)
     - release 1.3's bars at 1.0 GHz
   * - Coverage and mutants
     - 99.6%, 99.4%; 96.7%, 100%
     - 99.6%, 99.4%; 96.7%, 100%
     - the same
     - 90%; 85% and 70%

Notes
-----

The first sign-off reading of the 1.0 GHz layout read hold at FF at
+4.92 ps on an SRAM write-data end that the flow had left at +5.48 ps, so the
ECO stage now pads hold below 6.5 ps; the run above is the layout after that.
The first whole run of the 1.2 GHz grade failed ``power``, ``ir`` and the
leakage goal, because its workload ran the clock at 1 ns: its configuration
now passes ``+period_ns=0.833`` to the workload, and the own power checks run
the bench at the grade's period too. That run passed every other check, with
setup +14.2 ps and hold +6.0 ps.

The 1.2 GHz grade's placed cells (56,264 against at most 56,000) stand open in
``tb/pending`` after three attempts (*1.2 GHz grade trial*,
``runs/fast-grade-trial.rst``), so that grade's verdict is SIGNOFF OPEN and
not PASS. The 1.0 GHz grade's full-load power stands open as an own check,
0.019 mW over its release 1.3 target.

After the run, ``make model-compare`` timed every port arc of the committed
models of each grade (``VIEWS_DIR=views`` and ``views/fast``) against flat
timing of the same layout: 1,135 functional and 1,148 shift arcs at SS and at
FF, every one within 0.65 ps, against a tolerance of 5 ps. ``make
own-checks-bad`` on the 1.0 GHz layout caught all 9 damaged inputs.

Not run: ``--release`` of the 1.2 GHz grade, ``views-bad``, and
``own-checks-bad`` on the 1.2 GHz layout.

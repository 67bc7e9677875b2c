Eleventh full sign-off run: release 2.1, three configurations, from a clean clone
=================================================================================

Run 11 judged the three configurations of release 2.1: both grades of release
2.0 and the portrait derivative ``dsc_tall``. It took a fresh clone of commit
e5b0a23 beside the locked limits, with an empty build folder, and ran ``make
signoff SIGNOFF_ARGS=--record``: the 1.0 GHz grade's synthesis, the three
layouts from there to GDS with their views side by side, then ``signoff run
signoff/CONFIG.toml -j 8 --record`` for each, with the own checks and the
four-state reset check on each final netlist. It took about 70 minutes, part
of it beside a CI run, and wrote the figures of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Own checks
   * - ``dsc``, 1.0 GHz
     - SIGNOFF PASS, 29 checks passed
     - 8 passed, none open; four-state reset check passed
   * - ``dsc_fast``, 1.2 GHz
     - SIGNOFF OPEN, 28 checks passed, goal ``placed_cells`` open
     - 8 passed; four-state reset check passed
   * - ``dsc_tall``, 1.0 GHz portrait
     - SIGNOFF PASS, 29 checks passed
     - 8 passed, none open; four-state reset check passed

The final DEFs of both grades are those of run 10 byte for byte (SHA-256
247967d3... and 1dd23e0f...), so their figures repeat run 10's. The 1.2 GHz
grade's power check ran its workload at the period that make now passes from
the grade table and read 79.891 mW, as in run 10. The portrait layout's final
DEF (SHA-256 1e04d80e...) and its views are those of the working build at
commit 38b3324, byte for byte.

The portrait run ended::

    PASS  slack        45 of 45 items passed, 404 s
    PASS  power        4 of 4 items passed, 795 s
    PASS  clocks       16 of 16 items passed, 830 s
    PASS  ir           2 of 2 items passed, 1007 s
    PASS  drc          3 of 3 items passed, 1022 s
    PASS  mutants      2 of 2 items passed, 1024 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsc_tall: 29 passed; not applicable: frozen, antenna, levels, faults, record
    idle-power: PASS, full load 18.980 mW against the release target of at most 19.84 mW
    idle-power: PASS, idle 1.690 mW against the release target of at most 2.00 mW
    control-slack: PASS  u_cmd_in      worst    126.3 ps, bar   94.9 ps (release 1.2: 94.9 ps)
    own-checks: 8 passed, 0 open, 0 failed

The 1.0 and 1.2 GHz runs ended as in run 10, with SIGNOFF PASS (29 checks)
and SIGNOFF OPEN (28 checks, ``placed_cells`` open), and their rows of
``runs/signoff.csv`` are run 10's unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsc``, runs 10 and 11
     - ``dsc_tall``, run 11
     - Target of ``dsc_tall``
   * - Die
     - 250.968 x 166.32 um, 41,741 um2
     - 165.864 x 251.64 um, 41,738 um2
     - at most 168 x 252 um and 41,750 um2
   * - Setup slack, func, SS
     - +22.9 ps
     - +23.0 ps
     - at least +20 ps
   * - Hold slack, func and shift, FF
     - +6.3 ps
     - +6.2 ps
     - at least +5 ps
   * - Setup slack, shift, SS
     - +481.6 ps
     - +486.1 ps
     - met
   * - ``clk`` insertion at SS
     - 240.6 ps
     - 258.4 ps
     - (designed)
   * - Port registers from the mean, sign-off at SS
     - 7.8 ps
     - 19.3 ps
     - within 30 ps
   * - Placed cells, spares included
     - 52,577
     - 52,302
     - at most 54,150
   * - Standard-cell area, placed
     - 7,614 um2
     - 7,617 um2, 49.6% with the SRAMs
     - -
   * - Standard-cell leakage, SS
     - 0.438 mW
     - 0.421 mW
     - at most 0.603 mW
   * - Power, sign-off's workload, SS
     - 72.270 mW
     - 72.048 mW
     - (estimate, SRAMs counted twice)
   * - Static IR drop
     - 1.61%
     - 1.44%
     - within 3%
   * - Standard-cell power at full load, own check
     - 19.261 mW
     - 18.980 mW
     - at most 19.84 mW
   * - Idle, own check
     - 1.659 mW, 8.6%
     - 1.690 mW, 8.9%
     - at most 2.0 mW and 15% of full load
   * - SLVT share, own check
     - 3.6%
     - 3.5%
     - at most 35%
   * - Control paths at SS (register file, command input, APB bridge, resets, ports), own check
     - 195.5, 125.1, 760.1, 755.9, 174.1 ps
     - 185.7, 126.3, 511.9, 863.4, 186.6 ps
     - release 1.3's bars
   * - Throughput, latency
     - 32, 10 with spread 0
     - 32, 10 with spread 0
     - the same

Outside the run, on the portrait layout of the working build at commit
38b3324, which run 11 rebuilt byte for byte: ``make GRADE=dsc
OUTLINE=portrait VIEWS_DIR=views/tall model-compare`` timed every port arc of
the committed portrait models against flat timing, 1,135 functional and 1,148
shift arcs at SS and FF, every one within 0.65 ps against a tolerance of
5 ps; ``make GRADE=dsc OUTLINE=portrait views-bad`` caught all 17 damaged
views; and ``make GRADE=dsc OUTLINE=portrait own-checks-bad`` caught all 9
damaged inputs.

Run 10's record gives the 1.0 GHz grade's port registers as 8.6 ps from the
mean; sign-off read 7.8 ps at SS and 8.4 ps at FF on the same DEF in this run.
Where the 8.6 ps came from was not traced.

Thirteenth full sign-off run: release 2.2 with held netlists, three configurations, from a clean clone
=====================================================================================================

Run 13 judged the three configurations of release 2.2 again, after the
synthesis hold and the landscape 1.0 GHz grade's LVT clock tree
(``runs/synthesis-hold.rst``, ``runs/clock-power.rst``). It took a fresh
clone of commit d4d6c15 beside the locked limits, with an empty build folder,
and ran ``make signoff SIGNOFF_ARGS=--record``: the 1.0 GHz grade's
synthesis, the three layouts to GDS with their views side by side, then
``signoff run signoff/CONFIG.toml -j 8 --record`` for each, with the own
checks and the four-state reset check on each final netlist. It took about
63 minutes, exited 0, and wrote the figures of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Own checks
   * - ``dsc``, 1.0 GHz
     - SIGNOFF PASS, 29 checks passed
     - 8 passed; four-state reset check passed
   * - ``dsc_fast``, 1.2 GHz
     - SIGNOFF OPEN, 28 checks passed, goal ``placed_cells`` open
     - 8 passed; four-state reset check passed
   * - ``dsc_tall``, 1.0 GHz portrait
     - SIGNOFF PASS, 29 checks passed
     - 8 passed; four-state reset check passed

The DEFs that sign-off read have SHA-256 6ae2598032c9af12... (``dsc``),
0a857b951deebb61... (``dsc_fast``) and 44829e447ad16cbe... (``dsc_tall``).
Each is byte for byte the layout of its trial in the working build:
``dsc`` that of trial t5, the other two those of the held netlists with the
SLVT tree. The ``rebuilt`` check found the committed views equal to the
built ones at all three, and both abstracts are release 1.1's and release
2.1's byte for byte. The runs ended::

    SIGNOFF PASS dsc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    idle-power: PASS, full load 18.925 mW against the release target of at most 19.40 mW
    idle-power: PASS, idle 1.463 mW against the release target of at most 1.99 mW
    own-checks: 8 passed, 0 open, 0 failed
    SIGNOFF PASS dsc_tall: 29 passed; not applicable: frozen, antenna, levels, faults, record
    idle-power: PASS, full load 19.394 mW against the release target of at most 19.84 mW
    own-checks: 8 passed, 0 open, 0 failed
    OPEN  goals        7 of 8 items passed, 0 s
            fail placed_cells: 56227 (at most 56000) [open: ...]
    SIGNOFF OPEN dsc_fast (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    idle-power: PASS, full load 24.009 mW against the release target of at most 24.90 mW
    own-checks: 8 passed, 0 open, 0 failed

The reason text of the open placed-cells row in the clone was run 12's,
with its figure of 57,540. It was brought to run 13's figure after the run
(commit cfdc7f5), which also took out the 1.0 GHz grade's power row.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsc``, run 12
     - ``dsc``, run 13
     - ``dsc_fast``, run 13
     - ``dsc_tall``, run 13
   * - Cells at synthesis
     - 43,872
     - 45,417
     - 45,061
     - 45,417
   * - Setup slack, func, SS
     - +21.0 ps
     - +23.0 ps
     - +12.7 ps
     - +22.8 ps
   * - Hold slack, func and shift, FF
     - +6.3 ps
     - +6.1 ps
     - +5.7 ps
     - +6.4 ps
   * - Setup slack, shift, SS
     - +460.9 ps
     - +463.1 ps
     - +463.9 ps
     - +459.0 ps
   * - Placed cells
     - 52,492
     - 53,148
     - 56,227
     - 53,710
   * - ``clk`` arrival at the registers, SS
     - 237.6 ps
     - 307.0 ps
     - 241.7 ps
     - 259.6 ps
   * - Port registers from the mean arrival
     - 9.5 ps
     - 10.4 ps
     - 14.3 ps
     - 17.3 ps
   * - Clock slew at the registers, TT
     - not listed
     - 25.4 ps
     - 27.7 ps
     - 31.7 ps
   * - Standard-cell leakage
     - 0.516 mW
     - 0.291 mW
     - 0.605 mW
     - 0.405 mW
   * - Full load, standard cells, SS (own check)
     - 19.710 mW
     - 18.925 mW
     - 24.009 mW
     - 19.394 mW
   * - Idle, standard cells (own check)
     - 1.799 mW
     - 1.463 mW
     - 2.117 mW
     - 1.691 mW
   * - SLVT share (own check)
     - 5.4%
     - 1.6%
     - 5.7%
     - 2.6%
   * - Command input setup at SS (own check)
     - 120.8 ps
     - 110.0 ps
     - 24.2 ps
     - 128.4 ps
   * - Static IR drop (estimate)
     - 1.45%
     - 1.44%
     - 1.60%
     - 1.45%

Coverage and mutants are those of the same RTL and bench: lines 99.6%,
branches 99.4%, mutants 96.7% and control mutants 100%. The cells at
synthesis are the sign-off command's count of the netlist, taps aside.

Against release 2.1 (sign-off run 11 and the release 2.1 run), the 1.0 GHz
grade now draws 0.34 mW less at full load (18.925 against 19.261 mW) and
places 571 more cells (53,148 against 52,577), with more setup slack; the
1.2 GHz grade places 37 fewer (56,227 against 56,264) and keeps 12.7 ps of
setup against release 2.1's 14.2 ps; the portrait places 1,408 more cells
(53,710 against 52,302) and draws 0.41 mW more (19.394 against 18.980 mW),
both within its bounds.

What was not run: the release bars (``--release``), and a global route
picture of the three layouts.

Release 2.1 run
===============

The release run took a fresh clone of commit 44ea869, which carries the
record of sign-off run 11, beside the locked limits, with an empty build
folder, and ran ``make signoff SIGNOFF_ARGS=--release``: the 1.0 GHz grade's
synthesis, the three layouts from there to GDS with their views side by side,
then sign-off under the release bars for ``dsc``, ``dsc_tall`` and
``dsc_fast`` in that order, with the own checks and the four-state reset
check on each final netlist. It took about 73 minutes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict under the release bars
     - Own checks
     - Final DEF, SHA-256
   * - ``dsc``, 1.0 GHz
     - SIGNOFF PASS, 30 checks passed
     - 8 passed; four-state reset check passed
     - ``247967d3488b1538b9931776f605a22318900709222d6600c1300599a107c031``
   * - ``dsc_tall``, 1.0 GHz portrait
     - SIGNOFF PASS, 30 checks passed
     - 8 passed; four-state reset check passed
     - ``1e04d80e5f7a944129ae777118cd9fb5e8369023cd2a3a8fe991cf45132cf563``
   * - ``dsc_fast``, 1.2 GHz
     - SIGNOFF FAIL on the open goal ``placed_cells`` alone, 29 checks passed
     - 8 passed; four-state reset check passed
     - ``1dd23e0f0b664b969576f2176998084b4f132b41471af824c40fe7d65278c703``

The 1.0 GHz grade's run ended::

    PASS  rebuilt      10 of 10 items passed, 3 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  slack        45 of 45 items passed, 500 s
    PASS  drc          3 of 3 items passed, 1044 s
    PASS  mutants      2 of 2 items passed, 1059 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dsc: 30 passed; not applicable: frozen, antenna, levels, faults
    idle-power: PASS, full load 19.261 mW against the release target of at most 19.40 mW
    own-checks: 8 passed, 0 open, 0 failed

The portrait run ended::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  slack        45 of 45 items passed, 414 s
    PASS  power        4 of 4 items passed, 627 s
    PASS  mutants      2 of 2 items passed, 943 s
    PASS  drc          3 of 3 items passed, 993 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dsc_tall: 30 passed; not applicable: frozen, antenna, levels, faults
    idle-power: PASS, full load 18.980 mW against the release target of at most 19.84 mW
    own-checks: 8 passed, 0 open, 0 failed

The 1.2 GHz run ended (the open row's text cut), and its own checks ran
after it, since the target now judges every configuration before it fails::

    PASS  slack        45 of 45 items passed, 436 s
    PASS  power        4 of 4 items passed, 607 s
    PASS  drc          3 of 3 items passed, 961 s
    PASS  mutants      2 of 2 items passed, 972 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail placed_cells: 56264 (at most 56000) [open: ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL dsc_fast (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults
    own-checks: 8 passed, 0 open, 0 failed
    signoff: a sign-off run or own check failed, see above

Make then left with status 2, on that failure alone.

The two grades' final DEFs are those of sign-off run 10 and the portrait
layout's that of sign-off run 11, byte for byte, so the figures of
``signoff-run10.rst`` and ``signoff-run11.rst`` hold for this run, and
``rebuilt`` found the committed views of each configuration, each abstract
among them, equal to the rebuilt ones.

The 1.0 GHz grade and its portrait derivative are released. The 1.2 GHz
grade is not signed off: it passes every check under the release bars but its
placed cells, 56,264 against at most 56,000, which stand open in
``tb/pending`` with the attempts that missed them (``runs/fast-grade-trial.rst``).

A first start of this run, on commit 89657ea, was stopped after a minute,
before any layout stage: its make target would have stopped at the 1.2 GHz
grade's release failure, and the portrait sign-off came after it. Commit
44ea869 put the portrait grade ahead and lets every configuration be judged.

The commits after 44ea869 change documents, records and script comments, and
two flow scripts without changing a result: the SRAM sizes and the die are set
once in ``flow/floorplan.tcl`` (1d9a87a), and the stage input records name the
outline on one line (c7fab93). After them the floorplans of all three
configurations and the placed DEFs were rebuilt in the working build and came
out byte for byte; the later stages were not rebuilt.

Release 2.0 run
===============

The release run took a fresh clone of commit 791265a, which carries the
record of sign-off run 10, beside the locked limits, with an empty build
folder, and ran ``make signoff SIGNOFF_ARGS=--release``: both grades from
synthesis to GDS with their views, then sign-off under the release bars for
each grade, with the own checks and the four-state reset check on each final
netlist. The 1.0 GHz grade passed. The 1.2 GHz grade's sign-off failed under
the release bars, which admit nothing open, on its one open goal, and make
stopped there; its own checks were then run in the same clone with ``make
grade-checks-dsc_fast``. Building and judging both grades took about 55
minutes.

The 1.0 GHz run ended::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  slack        45 of 45 items passed, 392 s
    PASS  drc          3 of 3 items passed, 787 s
    PASS  mutants      2 of 2 items passed, 819 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dsc: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: 8 passed, 0 open, 0 failed
    x-check: PASS, 0 misses

The 1.2 GHz run ended (the open row's text cut)::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  slack        45 of 45 items passed, 402 s
    PASS  drc          3 of 3 items passed, 800 s
    PASS  mutants      2 of 2 items passed, 830 s
    FAIL  goals        7 of 8 items passed, 0 s
            fail placed_cells: 56264 (at most 56000) [open: ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL dsc_fast (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

and its own checks, run after it::

    own-checks: 8 passed, 0 open, 0 failed
    x-check: PASS, 0 misses

Both final DEFs are byte for byte those of sign-off run 10 (SHA-256
247967d3... at 1.0 GHz, 1dd23e0f... at 1.2 GHz), so every figure of
``signoff-run10.rst`` holds for this run, and ``rebuilt`` found the committed
views of each grade, the abstract among them, equal to the rebuilt ones.

The 1.0 GHz grade is released. The 1.2 GHz grade is not signed off: it
passes every check under the release bars but its placed cells, 56,264
against at most 56,000 (0.5% over), which stand open in ``tb/pending`` with
the attempts that missed them (``runs/fast-grade-trial.rst``). Its clock
closes at 833 ps with +14.2 ps of setup; the path classes that limit it and
spend the extra cells are the window-to-crossbar cycle and the run base into
the lane units, which lose about 40 ps from placement wires to global routes.
No shorter period was tried. The commits after 791265a change documents only.

An earlier release run, of the 1.0 GHz grade alone on a clean clone of
commit 8a473db (row ``release-2.0-dsc`` of the run table), passed the release
bars with 30 checks on the layout of sign-off run 9 while that grade's
full-load power was still open as an own check (19.419 mW against 19.4 mW).
The run above supersedes it.

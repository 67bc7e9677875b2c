Release 1.3 run
===============

The release run took a fresh clone of commit 4a5e1a4, which carries the
record of sign-off run 8, beside the locked limits, with an empty build
folder, and ran ``make signoff SIGNOFF_ARGS=--release``: release 1.3 from
synthesis to GDS with its views, sign-off under the release bars, the own
checks and the four-state reset check on the final netlist, in 32 minutes.
It ended::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dsc: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: 7 passed, 1 open, 0 failed
    x-check: PASS, 0 misses

Sign-off passed with nothing pending: ``lock``, ``rebuilt`` (10 of 10
views) and ``record`` (21 of 21 figures within the bars of
``runs/signoff.csv``) among its checks. The final DEF is byte for byte that
of sign-off run 8 and trial p17 (SHA-256 e42d4c52...), so every figure of
``signoff-run8.rst`` and of the README's table holds for this run.

The open own check is the full-load power target of release 1.3 (19.603 mW
against at most 19.4 mW), listed in ``signoff/own_checks_open``. The sign-off
command does not measure that figure, so its release bars do not judge it.

The commits after 4a5e1a4 change documents, add the ``threshold-bound``
target and its script, which no build or sign-off step runs, and move the
power recovery's choice of cells into one procedure. A rebuild with that
change (working build p19, from synthesis) gave the clock-tree and final
databases of run 8 byte for byte. No whole sign-off was run on the final
head.

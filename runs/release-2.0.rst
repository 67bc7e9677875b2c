Release 2.0 run
===============

The release run took a fresh clone of commit 8a473db, which carries the
record of sign-off run 9, beside the locked limits, with an empty build
folder. It built the 1.0 GHz grade from synthesis to GDS with its views
(``make build-dsc``) and then ran ``make GRADE=dsc signoff-grade
SIGNOFF_ARGS=--release``: sign-off under the release bars, the own checks and
the four-state reset check on the final netlist, in 28 minutes. It ended::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  lock         3 of 3 items passed, 3 s
    PASS  drc          3 of 3 items passed, 866 s
    PASS  mutants      2 of 2 items passed, 884 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dsc: 30 passed; not applicable: frozen, antenna, levels, faults
    idle-power: MISS, full load 19.419 mW against the release target of at most 19.40 mW
    own-checks: power-targets is open in tb/pending
    own-checks: 7 passed, 1 open, 0 failed
    x-check: PASS, 0 misses

The final DEF is byte for byte that of sign-off run 9 at 1.0 GHz (SHA-256
76a40991...), so every figure of ``signoff-run9.rst`` for that grade holds
for this run, and ``rebuilt`` found the committed views, the abstract among
them, equal to the rebuilt ones.

The 1.2 GHz grade was not taken through a release run. Its placed cells
stand open in ``tb/pending``, and the release bars admit nothing open, so
``make signoff SIGNOFF_ARGS=--release``, which judges both grades, cannot pass
until that target is met or its row is settled. The commits after 8a473db
change documents only.

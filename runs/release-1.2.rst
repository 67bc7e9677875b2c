Release 1.2 run
===============

The release run took a fresh clone of commit 23dde2f, which carries the
record of sign-off run 7, beside the locked limits, with an empty build
folder, and ran ``make signoff SIGNOFF_ARGS=--release``: release 1.1 from
synthesis to GDS with its views, sign-off and own checks, then the release
1.2 ECO with its views, spare checks, sign-off and own checks, in 75 minutes.
It ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dsc: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: 6 passed, 0 open, 0 failed
    PASS  frozen       18 of 18 items passed
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dsc_halt: 31 passed; not applicable: antenna, levels, faults
    own-checks: 6 passed, 0 open, 0 failed
    x-check: PASS, 0 misses

Both configurations passed under the release bars with nothing pending:
``lock``, ``rebuilt`` (10 of 10 views each) and ``record`` (20 of 20 figures
within the bars of ``runs/signoff.csv``) among their checks. The ECO's own
checks ran the four-state reset check on its netlist as well (the last line
above). The release 1.1 final DEF is byte for byte that of sign-off runs 6
and 7 (SHA-256 d174ca0b...), and the ECO's final DEF that of run 7 (SHA-256
c60fe9a5...), so every figure of ``signoff-run7.rst`` and of the README's
table holds for this run.

The commits after 23dde2f change documents, the ECO's picture and the
floorplan script's option to draw it, a comment of the ECO's patch script,
and the ECO's checks: the rule check after the splice now stops the ECO on a
marker instead of retrying with blockages, and the scratch route reads its
global-route overflow. A rebuild with them gave the same ECO DEF and views
byte-identical to ``views/halt/``. No whole sign-off was run on the final
head.

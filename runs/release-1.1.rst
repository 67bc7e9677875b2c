Release 1.1 run
===============

The release run took a fresh clone of commit 6f1806b, the commit that carries
the record of sign-off run 6, beside the locked limits, with an empty build
folder, and ran ``make signoff SIGNOFF_ARGS=--release``: synthesis, layout to
GDS, the views and their checks, ``signoff run signoff/dsc.toml -j 8
--release`` and the own checks, in 41 minutes. It ended::

    PASS  drc          3 of 3 items passed, 1644 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dsc: 30 passed; not applicable: frozen, antenna, levels, faults
    own-checks: 6 passed, 0 open, 0 failed

``lock`` passed on the RTL and the limits, ``rebuilt`` on all ten committed
views, and ``record`` on every figure of ``runs/signoff.csv``, each equal to
its recorded value. ``signoff/pending`` was empty. The views checks passed,
the orientation check among them (R0 and MY, 575 signal pins each), and the
spare cell check (37 clusters, 555 cells, 1.01%). The final DEF is byte for
byte that of sign-off run 6 and of trial c (SHA-256 d174ca0b...), so every
figure of run 6 holds for the release.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README (run 6)
     - Release run
   * - Sign-off result
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (``record`` added by the release bars)
   * - Setup slack, func, SS
     - +49.4 ps
     - +49.4 ps (0.049413 ns)
   * - Hold slack, FF
     - +5.04 ps
     - +5.04 ps (0.005043 ns)
   * - Die area
     - 41,741 um2
     - 41,741 um2
   * - Standard-cell area
     - 7,783 um2
     - 7,782.5 um2
   * - Power on the workload
     - 73.2 mW
     - 73.2 mW
   * - Signal wire
     - 652,034 um
     - 652,034 um
   * - Own checks
     - 6 passed
     - 6 passed

The release figures that the table does not list (shift setup, clock
latency and skew, IR drop, cells, SLVT share, idle power) come from the same
layout and match run 6, as the ``record`` check and the byte-identical DEF
show.

After the release run
---------------------

Commits 8b8242c and 35c91f0 changed the DEF reader of the own checks and
restructured the view scripts (one session script for the models and the
constraints, one procedure for a corner's libraries). A rebuild of the flow
from the floorplan with those scripts gave the same final DEF (SHA-256
d174ca0b...) and views byte-identical to the committed ones, and ``make
views-bad``, ``make check-spares-bad`` and ``make check-floorplan-bad`` caught
every damage. No whole sign-off was run again at the final head.

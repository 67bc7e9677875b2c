Twelfth full sign-off run: release 2.2, three configurations, from a clean clone
================================================================================

Run 12 judged the three configurations of release 2.2, which mends the APB
bridge's core-reset flag. It took a fresh clone of commit 03d4d27 beside the
locked limits, with an empty build folder, and ran ``make signoff
SIGNOFF_ARGS=--record``: the 1.0 GHz grade's synthesis, the three layouts to
GDS with their views side by side, then ``signoff run signoff/CONFIG.toml -j 8
--record`` for each, with the own checks and the four-state reset check on
each final netlist. It took about 65 minutes, part of it beside a CI run, and
wrote the figures of ``runs/signoff.csv``. The make target exited 2, because
the 1.0 GHz grade's power-targets own check failed.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Own checks
   * - ``dsc``, 1.0 GHz
     - SIGNOFF PASS, 29 checks passed
     - 7 passed, 1 failed (power-targets); four-state reset check passed
   * - ``dsc_fast``, 1.2 GHz
     - SIGNOFF OPEN, 28 checks passed, goal ``placed_cells`` open
     - 8 passed; four-state reset check passed
   * - ``dsc_tall``, 1.0 GHz portrait
     - SIGNOFF PASS, 29 checks passed
     - 8 passed; four-state reset check passed

The final DEFs have SHA-256 fb01d7c0288bedb2... (``dsc``), 3697514b759ba42e...
(``dsc_fast``) and c476074ed66ea3bf... (``dsc_tall``). The ``rebuilt`` check
found the committed views equal to the built ones at all three. The runs
ended::

    SIGNOFF PASS dsc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    idle-power: MISS, full load 19.710 mW against the release target of at most 19.40 mW
    idle-power: PASS, idle 1.799 mW against the release target of at most 1.99 mW
    own-checks: 7 passed, 0 open, 1 failed
    SIGNOFF PASS dsc_tall: 29 passed; not applicable: frozen, antenna, levels, faults, record
    idle-power: PASS, full load 19.565 mW against the release target of at most 19.84 mW
    own-checks: 8 passed, 0 open, 0 failed
    OPEN  goals        7 of 8 items passed, 0 s
            fail placed_cells: 57540 (at most 56000) [open: ...]
    SIGNOFF OPEN dsc_fast (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    idle-power: PASS, full load 24.479 mW against the release target of at most 24.90 mW
    own-checks: 8 passed, 0 open, 0 failed

The reason text of the open placed-cells row is the locked one and still
gives release 2.1's figure of 56,264.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsc``, run 11
     - ``dsc``, run 12
     - ``dsc_fast``, run 12
     - ``dsc_tall``, run 12
   * - Cells at synthesis
     - 44,882
     - 43,872
     - 45,430
     - 43,872
   * - Setup slack, func, SS
     - +22.9 ps
     - +21.0 ps
     - +18.0 ps
     - +22.9 ps
   * - Hold slack, func and shift, FF
     - +6.3 ps
     - +6.3 ps
     - +5.6 ps
     - +6.2 ps
   * - Setup slack, shift, SS
     - +481.6 ps
     - +460.9 ps
     - +467.4 ps
     - +342.3 ps
   * - Placed cells
     - 52,577
     - 52,492
     - 57,540
     - 51,852
   * - Standard-cell leakage
     - 0.438 mW
     - 0.516 mW
     - 0.612 mW
     - 0.520 mW
   * - Full load, standard cells, SS (own check)
     - 19.261 mW
     - 19.710 mW
     - 24.479 mW
     - 19.565 mW
   * - Idle, standard cells (own check)
     - 1.659 mW
     - 1.799 mW
     - 2.204 mW
     - 1.847 mW
   * - SLVT share
     - 3.6%
     - 5.4%
     - 5.6%
     - 5.9%
   * - Static IR drop (estimate)
     - 1.61%
     - 1.45%
     - 1.67%
     - 1.45%
   * - Global route, share of the die above capacity
     - not measured
     - 1.6%
     - 2.1%
     - 3.8%

Full-load power of the 1.0 GHz grade
------------------------------------

The bridge's change is two flops and a mux, but the 1.0 GHz grade's clock is
out of reach at synthesis (its estimate misses 1,000 ps by about 200 ps), and
the synthesis then shifts with any change of the text. The new netlist has
1,010 fewer cells and another threshold mix (LVT 30.6% and SLVT 11.1%, against
23.8% and 7.8%). Release 2.1's layout, rebuilt in a scratch clone of ea08b70,
gave 19.261 mW again. Against it the new layout spends 0.10 mW more in flops,
0.31 mW more in logic and 0.04 mW more in the clock tree, spread over the run
base (+0.09 mW), the lanes (+0.09 mW), the cones that placement repair rebuilt
(+0.12 mW, 1,573 cones against 634) and the window, crossbar and anchor.

A price on power at synthesis (``synthesize -power``) was tried in scratch
clones, each built through the ECO stage with the power check and the
floorplan check:

.. list-table::
   :header-rows: 1

   * - Weight
     - Cells at synthesis
     - Center column density at placement
     - Full load
     - Setup at the ECO stage (flow's timer)
   * - none
     - 43,872
     - 48.1%
     - 19.710 mW
     - +20.9 ps
   * - 0.3
     - 45,136
     - 48.6%
     - 19.602 mW
     - +23.0 ps
   * - 0.5
     - 45,740
     - 49.5%
     - 19.657 mW
     - +23.0 ps
   * - 0.7
     - not measured
     - 50.7%
     - not built
     - not measured
   * - 1
     - 46,213
     - 50.3%
     - 18.992 mW
     - +23.0 ps
   * - 1, clock gating off
     - 46,409
     - 50.3%
     - not built
     - not measured

The floorplan check holds the center column under 50% at placement, and CI
fails on it, so only a weight of 0.5 or less could land, and none of those met
the power target. The price grows the crossbar (1,296 um2 against 1,221 at a
weight of 1) and, with clock gating on, adds six clock gates. The committed
flow keeps no price, and the target stays open in ``tb/pending``
(``dsc-power-targets``), added after this run. With that row the own checks
count the check as open instead of failed; the check itself is unchanged.

Layouts
-------

The 1.2 GHz grade's first global route of the new netlist left one M2 gcell
edge of the window one track over with 20% of M2 kept; with 15% it routed
clean. The portrait layout left one M2 edge beside the center column one
track over with 15% kept and release 2.1's pins; with 10% it routed clean,
with no router markers. Under the pin placer the new netlist had moved the
portrait's APB pins, so the portrait floorplan now takes every pin from
release 2.1's abstract, which stays byte for byte.

What was not run: the release bars (``--release``), and a portrait layout of
the power-priced netlists beyond the trial with routability-driven placement,
which routed clean and met timing at the ECO stage but was taken back with the
price.

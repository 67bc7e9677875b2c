Seventh full sign-off run: release 1.1 and the release 1.2 ECO, SIGNOFF PASS
============================================================================

Run 7 took a fresh clone of commit 8fa913d beside the locked limits, with an
empty build folder, and ran ``make signoff SIGNOFF_ARGS=--record``: release
1.1 from synthesis to GDS, its views, ``signoff run signoff/dsc.toml -j 8
--record`` and the own checks, then the release 1.2 ECO (``make halt
halt-views halt-check-spares halt-check-spares-bad``),
``signoff run signoff/dsc_halt.toml -j 8 --record`` and the ECO's own checks,
in 74 minutes. It ended::

    SIGNOFF PASS dsc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own-checks: 6 passed, 0 open, 0 failed
    PASS  frozen       18 of 18 items passed, 348 s
    PASS  equiv        6 of 6 items passed, 246 s
    PASS  rtl          7 of 7 items passed, 949 s
    PASS  routing      6 of 6 items passed, 947 s
    PASS  drc          3 of 3 items passed, 1391 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS dsc_halt: 30 passed; not applicable: antenna, levels, faults, record
    own-checks: 6 passed, 0 open, 0 failed

The release 1.1 layout is byte for byte that of runs 6 and the release 1.1 run
(final DEF SHA-256 d174ca0b...), so its figures are run 6's, and ``rebuilt``
passed on its ten views. The ECO's ``rebuilt`` passed on its ten views in
``views/halt/``, and ``lock`` passed on both configurations. The record added
the ``dsc_halt`` rows to ``runs/signoff.csv`` and left the ``dsc`` rows as
they were.

The ECO's own checks at commit 8fa913d ran the four-state reset check on the
patched RTL. Its run on the ECO netlist (``x-check-netlist``) came with commit
745e37a, after the clone, and passed on the same layout in the working build
(0 misses; it fails with the reset skipped).

Release 1.2 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``dsc``)
     - Release 1.2 (``dsc_halt``)
   * - Setup slack, func, SS / TT / FF
     - +49.4 / +217.9 / +282.1 ps
     - +49.4 / +219.4 / +282.3 ps
   * - Hold slack, func, SS / TT / FF
     - +16.3 / +9.0 / +5.0 ps
     - +14.2 / +9.0 / +5.0 ps
   * - Setup slack, shift, SS / TT / FF
     - +360.9 / +491.3 / +552.0 ps
     - the same
   * - ``clk`` mean arrival at SS, FF; skew; port skew
     - 242.8, 149.5; 30.2; 12.3 ps
     - 242.8, 149.5; 30.2; 12.2 ps
   * - Placed cells, cell area, utilization
     - 55,188, 7,783 um2, 49.9%
     - the same; cells added, removed, resized, moved: 1, 0, 0, 0 (below)
   * - Nets routed again
     - -
     - 22
   * - Signal wire, vias
     - 652,034 um, 669,685
     - 652,493 um, 669,814
   * - Power on the workload, of which SRAMs, of which leakage
     - 73.211, 59.763, 1.9648 mW
     - 73.211, 59.763, 1.9648 mW
   * - Static drop, VDD and VSS
     - 1.58%, 1.44%
     - 1.58%, 1.44%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - Coverage, lines and branches
     - 99.6%, 99.4%
     - 99.6%, 99.4%
   * - Mutants, all and control
     - 96.7%, 100%
     - 96.7%, 100% (survivor 19 in both)
   * - SLVT share, utilization (own checks)
     - 11.0%, 49.9%
     - 11.0%, 49.9%
   * - Idle power, share of full load (own checks)
     - 2.181 of 20.625 mW, 10.6%
     - 2.209 of 20.717 mW, 10.7%

``frozen`` reports one cell added while its ``base_layers`` and
``clock_tree`` items show no change, and the instance lists of the two layouts
in its files are the same, name for name and master for master. The likely
reading is the spare flop that now holds ``HALT_ON_ERROR``, whose output the
start held constant. This was not traced further.

The hold at SS fell by 2.1 ps on a new path into the ECO's cells and stays
well above the FF figure that binds. Idle power rose by 0.028 mW and full
load by 0.09 mW in the own checks, which time the activity on estimated wires;
the cause was not traced further. Sign-off's own power figure, from the
workload on the extracted layout, moved by under 0.001 mW.

Eighth full sign-off run: release 1.3, SIGNOFF PASS
==================================================

Run 8 took a fresh clone of commit 4522d6a beside the locked limits, with an
empty build folder, and ran ``make signoff SIGNOFF_ARGS=--record``: release
1.3 from synthesis to GDS, its views, ``signoff run signoff/dsc.toml -j 8
--record``, the own checks and the four-state reset check on the final
netlist, in 29 minutes. It ended::

    PASS  rebuilt      10 of 10 items passed, 2 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  slack        45 of 45 items passed, 344 s
    PASS  drc          3 of 3 items passed, 916 s
    PASS  mutants      2 of 2 items passed, 953 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS dsc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    idle-power: MISS, full load 19.603 mW against the release target of at most 19.40 mW
    idle-power: PASS, idle 1.770 mW against the release target of at most 1.99 mW
    own-checks: power-targets is open in signoff/own_checks_open
    own-checks: 7 passed, 1 open, 0 failed
    x-check: PASS, 0 misses

The layout is byte for byte that of trial p17 (final DEF SHA-256
e42d4c52...), so the own checks' figures in the power record hold for it.
``lock`` passed on the bench and the cases that release 1.2's patch gave, and
``rebuilt`` on the ten committed views, the abstract among them, which is
release 1.1's byte for byte. The record replaced the ``dsc`` rows of
``runs/signoff.csv`` and left release 1.2's ``dsc_halt`` rows as they were.

Release 1.3 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 7, ``dsc_halt``)
     - Release 1.3 (run 8, ``dsc``)
   * - Setup slack, func, SS / TT / FF
     - +49.4 / +219.4 / +282.3 ps
     - +20.8 / +193.5 / +272.2 ps
   * - Hold slack, func, SS / TT / FF
     - +14.2 / +9.0 / +5.0 ps
     - +15.2 / +9.6 / +5.4 ps
   * - Setup slack, shift, SS / TT / FF; hold at FF
     - +360.9 / +491.3 / +552.0 ps; +5.0 ps
     - +472.8 / +549.7 / +593.0 ps; +5.4 ps
   * - ``clk`` mean arrival at SS, FF; skew; port skew
     - 242.8, 149.5; 30.2; 12.2 ps
     - 241.5, 149.4; 28.1; 13.3 ps
   * - Cells at synthesis; placed cells, cell area, utilization
     - 44,251 (release 1.1's RTL); 55,188, 7,783 um2, 49.9%
     - 44,483; 52,706, 7,637 um2, 49.6%
   * - Signal wire, vias
     - 652,493 um, 669,814
     - 655,412 um, 666,616
   * - Power on the workload, of which SRAMs, of which leakage
     - 73.211, 59.763, 1.9648 mW
     - 72.528, 59.764, 1.5965 mW
   * - Standard-cell leakage (the SRAMs' 9 x 0.1289 mW taken out)
     - 0.804 mW
     - 0.436 mW, 45.7% lower (goal: at most 0.603 mW)
   * - Static drop, VDD and VSS
     - 1.58%, 1.44%
     - 1.30%, 1.44%
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - Coverage, lines and branches
     - 99.6%, 99.4%
     - 99.6%, 99.4%
   * - Mutants, all and control
     - 96.7%, 100%
     - 96.7%, 100%
   * - SLVT share, utilization (own checks)
     - 11.0%, 49.9%
     - 4.9%, 49.6%
   * - Standard-cell power at full load and idle, SS (own checks)
     - 20.717, 2.209 mW
     - 19.603, 1.770 mW (targets: 19.4, 1.99 mW)
   * - Control paths at SS (own check): register file, command input, APB bridge, resets, ports
     - 204.0, 94.9, 731.0, 732.3, 146.8 ps
     - 127.0, 122.3, 729.8, 839.6, 131.9 ps

The functional setup slack at SS fell from +49.4 to +20.8 ps, since the
threshold passes give the datapath's slack beyond 22 ps to power, and stands
0.8 ps above its goal. The flow's ECO stage read it at +20.84 ps. Hold at FF
closes at +5.39 ps, where the flow pads to 5.5 ps.

Full load misses release 1.3's target of 19.4 mW by 0.20 mW and stands open
in ``signoff/own_checks_open``. Sign-off's power check does not measure the
standard-cell power at full load and idle by the target's definition, so
those two figures come from the own check, on estimated wires. Synthesis
gives 232 cells more than it gave for release 1.1's RTL. The RTL gained one
register bit and its logic, and the rest of the difference was not traced.

Sixth full sign-off run: release 1.1 layout, SIGNOFF PASS
=========================================================

Run 6 took a fresh clone of commit 056e26a beside the locked limits, with an
empty build folder, and ran ``make signoff SIGNOFF_ARGS=--record``:
synthesis, layout to GDS, the views and their checks (orientation and spare
cells among them), ``signoff run signoff/dsc.toml -j 8 --record`` and the own
checks, in 57 minutes. It ended::

    PASS  drc          3 of 3 items passed, 2272 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dsc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own-checks: 6 passed, 0 open, 0 failed

``lock`` passed (the RTL and the limits), and ``rebuilt`` passed on all ten
committed views, so the views in ``views/`` are the ones that this layout
gives. The final DEF is byte for byte that of trial c in
``runs/layout-1.1.rst`` (SHA-256 d174ca0b...). ``runs/signoff.csv`` holds the
recorded figures, written by the sign-off command.

What changed since run 5
------------------------

- North and south pins on M5 alone, and a die 24 nm narrower, so that an MY
  copy has every pin on track; ``SYMMETRY Y`` in the abstract and 72 nm
  clear round each pin.
- 37 clusters of 15 spare cells, fixed before global placement.
- The APB bridge fenced beside its pins during global placement, and 25% of
  M2 reserved at global route.
- Views: a timing netlist, constraints per mode and corner, shift models,
  the spare cell report and the orientation check.

Figures against run 5
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5 (release 1.0)
     - Run 6 (release 1.1)
   * - Setup slack, func, SS / TT / FF
     - +52.5 / - / +270.0 ps
     - +49.4 / +217.9 / +282.1 ps
   * - Hold slack, func, SS / TT / FF
     - +15.8 / - / +4.5 ps
     - +16.3 / +9.0 / +5.0 ps
   * - Setup slack, shift, SS / TT / FF
     - +459.5 / - / +586.5 ps
     - +360.9 / +491.3 / +552.0 ps
   * - Hold slack, shift, SS / TT / FF
     - +15.8 / - / +4.5 ps
     - +16.3 / +9.0 / +5.0 ps
   * - ``clk`` mean arrival at SS, FF; skew
     - 256.2, 159.0; 26.6 ps
     - 242.8, 149.5; 30.2 ps
   * - ``pclk`` mean arrival at SS
     - 142.0 ps
     - 84.3 ps
   * - Port skew, clock slew at the registers at TT
     - 11.2, 31.4 ps
     - 12.3, 26.5 ps
   * - Placed cells, taps and fill aside
     - 52,906
     - 55,188, of which 555 spare
   * - Standard-cell area, utilization
     - 7,585 um2, 49.5%
     - 7,783 um2, 49.9%
   * - SLVT share (own check)
     - 11.7%
     - 11.0%
   * - Idle power, share of full load (own check)
     - 1.889 mW, 9.4%
     - 2.181 mW, 10.6%
   * - Power on the workload, of which SRAMs, of which leakage
     - 72.7, 59.8 mW, -
     - 73.2, 59.8, 1.96 mW
   * - Static drop, VDD and VSS
     - 1.31%, 1.44%
     - 1.58%, 1.44%
   * - Die
     - 250.992 x 166.320 um, 41,745 um2
     - 250.968 x 166.320 um, 41,741 um2
   * - Signal wire
     - 638,840 um
     - 652,034 um
   * - DRC markers outside the stock rules, router markers
     - 0, 0 (89 of 442 windows)
     - 0, 0 (89 of 442 windows)
   * - Coverage, mutants
     - 99.6%, 99.4%; 96.7%, 100%
     - 99.6%, 99.4%; 96.7%, 100%

Run 5's record gave no figures at TT, and its leakage was not written down.
The hold at FF, +5.0 ps, now clears the 5 ps that the ECO stage pads to
(run 5: +4.5 ps). Setup fell by 3.1 ps in ``func`` and by 98.6 ps in
``shift``, whose worst path now runs from ``rst_n`` through the core reset
synchronizer's bypass to ``src_ready``, with 2 ns of budget outside the block
at each end. The drop on VDD rose from 1.31% to 1.58%; its worst point is a
clock leaf buffer in the center column (70.1, 107.7 um).

Flow against sign-off
---------------------

.. list-table::
   :header-rows: 1

   * - Scene
     - Flow, after the ECO
     - Sign-off
   * - Setup, func, SS
     - +43.3
     - +49.4
   * - Setup, func, FF
     - +272.4
     - +282.1
   * - Hold, func, SS
     - +15.4
     - +16.3
   * - Hold, func, FF
     - +5.05
     - +5.04
   * - Setup, shift, SS
     - +325.2
     - +360.9
   * - Setup, shift, FF
     - +544.0
     - +552.0

Times in ps, from the ECO stage report and the sign-off report. Hold agrees
within 1 ps. The flow reads functional setup 6.2 ps worse than sign-off at
SS and 9.8 ps worse at FF, where run 5 agreed within 0.6 ps; the difference
was not traced. In ``shift`` the worst paths run through the reset bypasses,
whose budgets count from a reference register that the two timers take
differently (see the integration notes), and the flow reads 35.8 ps less at
SS and 8.0 ps less at FF.

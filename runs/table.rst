Runs
====

Each row is one run of the flow. Setup figures are at SS and hold figures at
FF, in ps, from the flow's timer for the trial rows and from the sign-off
command for the others. TNS counts only the setup or hold ends that miss.
Overflow is the global route's, and DRC the sign-off deck's markers outside
the rules that stock blocks break. Area is the standard-cell area in um2, with
taps for the trial rows and without taps and fill for the sign-off rows. A
dash means that the stage was not reached or the figure not measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - trial-wc48
     - 87fdcb4
     - global placement
     - +36.8
     - 0
     - -
     - -
     - -
     - 7,329
     - ``trial-window-cols.rst``
   * - trial-wc56
     - 87fdcb4
     - global placement
     - +35.7
     - 0
     - -
     - -
     - -
     - 7,579
     - ``trial-window-cols.rst``
   * - trial-wc64
     - 87fdcb4
     - global route
     - +18.1
     - 0
     - -
     - 0
     - -
     - 7,692
     - ``trial-window-cols.rst``
   * - signoff-run1
     - d18c469
     - sign-off
     - +50.6
     - 0
     - +7.9
     - 0
     - 70
     - 7,979
     - ``signoff-run1.rst``
   * - signoff-run2
     - c699ea7
     - sign-off
     - +20.8
     - -0.5
     - -0.5
     - 0
     - 0
     - 7,724
     - ``signoff-run2.rst``
   * - signoff-run3
     - ea878d7
     - sign-off
     - +27.1
     - 0
     - +1.3
     - 0
     - 0
     - 7,667
     - ``signoff-run2.rst``
   * - signoff-run4
     - 8e3bb55
     - sign-off, PASS
     - +23.4
     - 0
     - +1.4
     - 0
     - 0
     - 7,686
     - ``signoff-run4.rst``
   * - center-column
     - d18c469
     - clock tree
     - +27.2
     - 0
     - +4.4
     - 0
     - -
     - -
     - ``center-column.rst``
   * - grid-m7 (slack, power, ir, drc only)
     - 8e3bb55
     - sign-off, four checks
     - +23.4
     - 0
     - +1.4
     - 0
     - 0
     - -
     - ``signoff-run4.rst``
   * - tree-stock
     - 59359c8
     - clock tree
     - +9.8
     - 0
     - +6.6
     - -
     - -
     - -
     - ``clock-tree.rst``
   * - tree-A, tree-B, tree-C
     - 59359c8
     - clock tree
     - +6.1, +18.1, +14.5
     - 0
     - +3.9, +4.0, +5.1
     - -
     - -
     - -
     - ``clock-tree.rst``
   * - tree-D
     - 59359c8
     - clock tree
     - +6.2
     - 0
     - +4.5
     - -
     - -
     - -
     - ``clock-tree.rst``
   * - reading-run4 (slack, clocks only)
     - 59359c8
     - sign-off, two checks
     - +23.4
     - 0
     - +1.4
     - 0
     - -
     - -
     - ``flow-correlation.rst``
   * - trial-tree-D (slack only)
     - 20e65b8
     - sign-off, one check
     - +52.5
     - 0
     - +4.5
     - 0
     - -
     - -
     - ``flow-correlation.rst``
   * - release-attempt (refused)
     - 3385fd5
     - layout and views; sign-off refused
     - -
     - -
     - -
     - -
     - -
     - -
     - ``release-1.0.rst``
   * - signoff-run5
     - d3cc655
     - sign-off, PASS
     - +52.5
     - 0
     - +4.5
     - 0
     - 0
     - 7,585
     - ``signoff-run5.rst``
   * - release-1.0
     - 1956fe3
     - sign-off with release bars, PASS
     - +52.5
     - 0
     - +4.5
     - 0
     - 0
     - 7,585
     - ``release-1.0.rst``
   * - trial-1.1a
     - 1d949f2
     - global route, stopped on overflow
     - +22.3
     - 0
     - +0.7
     - 1
     - -
     - 7,993
     - ``layout-1.1.rst``
   * - trial-1.1b
     - 1d949f2 with 25% of M2 reserved
     - ECO stage
     - +21.9
     - 0
     - +5.1
     - 0
     - -
     - 7,997
     - ``layout-1.1.rst``
   * - trial-1.1c
     - 60ea774
     - ECO stage, views
     - +43.3
     - 0
     - +5.1
     - 0
     - -
     - 8,021
     - ``layout-1.1.rst``
   * - signoff-run6
     - 056e26a
     - sign-off, PASS
     - +49.4
     - 0
     - +5.0
     - 0
     - 0
     - 7,783
     - ``signoff-run6.rst``
   * - release-1.1
     - 6f1806b
     - sign-off with release bars, PASS
     - +49.4
     - 0
     - +5.0
     - 0
     - 0
     - 7,783
     - ``release-1.1.rst``
   * - halt-eco-9mask
     - (working build)
     - ECO routed, partial sign-off (frozen, equiv, rtl, structure pass)
     - -
     - -
     - -
     - 0
     - -
     - 7,783
     - ``eco-halt.rst``: loads of ``expose_next`` moved behind new gates, its M5 run rerouted, 9 masks
   * - halt-eco-a
     - (working build)
     - ECO routed, sign-off routing check
     - -
     - -
     - -
     - 0
     - -
     - 7,783
     - ``eco-halt.rst``: reset from ``net5992``, an end-of-line fault on M2 against a held wire
   * - signoff-run7
     - 8fa913d
     - sign-off of release 1.1 and of the release 1.2 ECO, PASS both
     - +49.4
     - 0
     - +5.0
     - 0
     - 0
     - 7,783
     - ``signoff-run7.rst``
   * - release-1.2
     - 23dde2f
     - sign-off of both levels with release bars, PASS both
     - +49.4
     - 0
     - +5.0
     - 0
     - 0
     - 7,783
     - ``release-1.2.rst``
   * - trial-p3
     - (working build)
     - ECO stage, own checks
     - +21.1
     - 0
     - +5.0
     - 0
     - -
     - -
     - ``power-recovery.rst``: chains along the tree and the threshold swap, pins moved by the placer
   * - trial-p4
     - (working build)
     - ECO stage, own checks
     - +19.2
     - 0
     - +5.1
     - 0
     - -
     - -
     - ``power-recovery.rst``: LVT clock tree, control paths below their band
   * - trial-p11
     - (working build)
     - ECO stage, own checks
     - +22.4
     - 0
     - +5.3
     - 0
     - -
     - -
     - ``power-recovery.rst``: release 1.1's pins, a size step before the swap
   * - trial-p13
     - (working build)
     - ECO stage, own checks
     - +22.8
     - 0
     - +5.1
     - 0
     - -
     - -
     - ``power-recovery.rst``: no size step, the control paths repaired first
   * - trial-p14
     - 75149af
     - ECO stage, own checks, views; sign-off ``slack,power,goals,placement``
     - +20.9
     - 0
     - +5.0
     - 0
     - -
     - 7,645
     - ``power-recovery.rst``: a second threshold pass to the control band; sign-off read hold at FF +4.985 ps
   * - trial-p16
     - d5c3162
     - ECO stage, own checks, views; sign-off ``slack,power,goals,placement,electrical,clocks``
     - +21.1
     - 0
     - +5.7
     - 0
     - -
     - 7,637
     - ``power-recovery.rst``: each scan output on its own buffer; cell leakage 0.616 mW, over its goal
   * - trial-p17
     - 16f30f8
     - ECO stage, own checks, views; sign-off ``slack,power,goals,placement,electrical,clocks``
     - +20.8
     - 0
     - +5.7
     - 0
     - -
     - 7,637
     - ``power-recovery.rst``: the threshold pass one cell at a time; the layout of sign-off run 8
   * - trial-p18
     - (working build)
     - ECO stage, own checks
     - +20.3
     - 0
     - +5.6
     - 0
     - -
     - -
     - ``power-recovery.rst``: combinational cells a size smaller one at a time; rejected
   * - signoff-run8
     - 4522d6a
     - sign-off of release 1.3, PASS
     - +20.8
     - 0
     - +5.4
     - 0
     - 0
     - 7,637
     - ``signoff-run8.rst``
   * - release-1.3
     - 4a5e1a4
     - sign-off of release 1.3 with release bars, PASS
     - +20.8
     - 0
     - +5.4
     - 0
     - 0
     - 7,637
     - ``release-1.3.rst``
   * - trial-fast1
     - 124acd9
     - ECO stage at 833 ps, release 1.3's RTL
     - +10.8
     - 0
     - +5.5
     - 0
     - -
     - -
     - ``fast-grade-trial.rst``: the trial of the 1.2 GHz grade
   * - signoff-run9-dsc
     - 2cba39e
     - sign-off of release 2.0 at 1.0 GHz, PASS
     - +23.1
     - 0
     - +6.2
     - 0
     - 0
     - 7,710
     - ``signoff-run9.rst``
   * - signoff-run9-dsc_fast
     - 15609b4
     - sign-off of release 2.0 at 1.2 GHz, OPEN (placed cells)
     - +14.2
     - 0
     - +6.0
     - 0
     - 0
     - 8,049
     - ``signoff-run9.rst``
   * - release-2.0-dsc
     - 8a473db
     - sign-off of release 2.0 at 1.0 GHz with release bars, PASS
     - +23.1
     - 0
     - +6.2
     - 0
     - 0
     - 7,710
     - ``release-2.0.rst``
   * - trial-fast-synth1000
     - 2cf0c6d
     - ECO stage at 833 ps, synthesized to 1,000 ps; rejected
     - +18.0
     - 0
     - +5.7
     - 0
     - -
     - -
     - ``fast-grade-trial.rst``: 56,246 placed cells against 56,172
   * - signoff-run9-dsc-first
     - 429fefc
     - sign-off at 1.0 GHz, FAIL (hold goals, 4.92 ps)
     - +23.1
     - 0
     - +4.9
     - 0
     - 0
     - 7,706
     - ``signoff-run9.rst``, Notes: hold then padded to 6.5 ps
   * - signoff-run9-fast-first
     - c00eb00
     - sign-off at 1.2 GHz, FAIL (power and IR at a 1 ns workload)
     - +14.2
     - 0
     - +6.0
     - 0
     - 0
     - 8,049
     - ``signoff-run9.rst``, Notes: workload then run at 0.833 ns
   * - trial-fast-light-rebuild
     - 999cdb7
     - clock tree at 833 ps, repair rebuilding few and small cones (hook option); rejected
     - +8.0
     - 0
     - +0.3
     - 0
     - -
     - 20,236
     - ``fast-grade-trial.rst``: 56,609 cells at global route against 55,534
   * - trial-fast-spend-slack
     - 999cdb7
     - clock tree at 833 ps, repair giving spare slack to area (hook option); rejected
     - +3.6
     - 0
     - +0.2
     - 1
     - -
     - 20,156
     - ``fast-grade-trial.rst``: global route stopped on 25 overflows at one gcell edge
   * - trial-fast-both
     - 999cdb7
     - global route at 833 ps, both options above; rejected
     - +3.1
     - 0
     - +1.0
     - 0
     - -
     - 20,154
     - ``fast-grade-trial.rst``: 55,866 cells at global route against 55,534
   * - trial-hold-first
     - 999cdb7
     - ECO stage at 1,000 ps, hold repaired ahead of setup at the clock tree; kept
     - +23.0
     - 0
     - +6.2
     - 0
     - -
     - 19,790
     - ``fast-grade-trial.rst``: 52,586 cells against 53,293; full load 19.261 mW against 19.419
   * - trial-hold-first-fast
     - 999cdb7
     - ECO stage at 833 ps, the same change; not taken at this grade
     - +18.0
     - 0
     - +6.5
     - 0
     - -
     - 20,242
     - ``fast-grade-trial.rst``: 56,571 cells against 56,273
   * - trial-tree-no-finish
     - 999cdb7
     - clock tree at 1,000 ps, setup repair without its finishing steps; rejected
     - +18.2
     - 0
     - +0.5
     - -
     - -
     - 19,856
     - ``fast-grade-trial.rst``: still 1,805 BUFx2 and BUFx4 hold cells
   * - trial-tree-delay-cells
     - 999cdb7
     - clock tree at 1,000 ps, delay cells free during setup repair; rejected
     - +16.0
     - 0
     - +0.7
     - -
     - -
     - 19,742
     - ``fast-grade-trial.rst``: 536 port buffers became HB1 or HB2 delay cells
   * - trial-fast-gate-split
     - 88f2075
     - ECO stage at 833 ps, clock gates split by place where their registers spread over 100 um; rejected
     - +16.5
     - 0
     - +6.4
     - 0
     - -
     - -
     - ``fast-grade-trial.rst``: 57,111 cells against 56,273, tree insertion 263 ps against 320
   * - signoff-run10-dsc
     - 88f2075
     - sign-off of release 2.0 at 1.0 GHz from a clean clone, PASS, record written
     - +22.9
     - 0
     - +6.3
     - 0
     - 0
     - 7,614
     - ``signoff-run10.rst``
   * - signoff-run10-dsc_fast
     - 88f2075
     - sign-off of release 2.0 at 1.2 GHz from a clean clone, OPEN (placed cells), record written
     - +14.2
     - 0
     - +6.0
     - 0
     - 0
     - 8,049
     - ``signoff-run10.rst``
   * - release-2.0-both
     - 791265a
     - sign-off of both grades with release bars: 1.0 GHz PASS, 1.2 GHz FAIL (placed cells)
     - +22.9 / +14.2
     - 0
     - +6.3 / +6.0
     - 0
     - 0
     - 7,614 / 8,049
     - ``release-2.0.rst``
   * - trial-tall
     - 75c41d6
     - ECO stage, portrait outline as planned, ``clk`` at the north middle
     - +23.0
     - 0
     - +6.5
     - 0
     - -
     - 7,864
     - ``tall-outline-trial.rst``
   * - trial-tall-clk-west
     - 75c41d6
     - clock tree, ``clk`` and ``rst_n`` on the west edge at the middle band
     - +18.9
     - 0
     - +0.3
     - -
     - -
     - 7,891
     - ``tall-outline-trial.rst``
   * - trial-tall-clk-east
     - 75c41d6
     - route stage, stopped on global-route overflow, ``clk`` and ``rst_n`` on the east edge at the middle band
     - +19.6
     - 0
     - +0.5
     - 2 edges
     - -
     - 7,872
     - ``tall-outline-trial.rst``
   * - trial-tall-spares
     - be16ac3
     - route stage, stopped on global-route overflow, two spare clusters in the register strip
     - +17.9
     - 0
     - +1.3
     - 1 edge
     - -
     - 7,863
     - ``tall-outline-trial.rst``
   * - signoff-tall-working
     - 38b3324
     - sign-off of the portrait layout in the working build, 15% of M2 kept at the route stage: FAIL on ``record`` alone, no recorded run yet
     - +23.0
     - 0
     - +6.2
     - 0
     - 0
     - 7,617
     - ``tall-outline-trial.rst``
   * - signoff-run11-dsc
     - e5b0a23
     - sign-off of release 2.1 at 1.0 GHz from a clean clone, PASS, record written; DEF of run 10
     - +22.9
     - 0
     - +6.3
     - 0
     - 0
     - 7,614
     - ``signoff-run11.rst``
   * - signoff-run11-dsc_fast
     - e5b0a23
     - sign-off of release 2.1 at 1.2 GHz from a clean clone, OPEN (placed cells), record written; DEF of run 10
     - +14.2
     - 0
     - +6.0
     - 0
     - 0
     - 8,049
     - ``signoff-run11.rst``
   * - signoff-run11-dsc_tall
     - e5b0a23
     - sign-off of release 2.1 in the portrait outline from a clean clone, PASS, record written
     - +23.0
     - 0
     - +6.2
     - 0
     - 0
     - 7,617
     - ``signoff-run11.rst``
   * - release-2.1-all
     - 44ea869
     - sign-off of the three configurations with release bars: 1.0 GHz PASS, portrait PASS, 1.2 GHz FAIL (placed cells)
     - +22.9 / +23.0 / +14.2
     - 0
     - +6.3 / +6.2 / +6.0
     - 0
     - 0
     - 7,614 / 7,617 / 8,049
     - ``release-2.1.rst``
   * - trial-fast-m2-20
     - 0fe9018
     - 1.2 GHz grade of the mended bridge, route stage with 20% of M2 kept: stopped on 25 overflows at one gcell edge
     - -
     - -
     - -
     - 1
     - -
     - -
     - ``signoff-run12.rst``
   * - trial-tall-m2-15
     - 4b11b88
     - portrait layout with release 2.1's pins and 15% of M2 kept: route stage stopped on 25 overflows at one gcell edge
     - -
     - -
     - -
     - 1
     - -
     - -
     - ``signoff-run12.rst``
   * - trial-power-price
     - f8e8c58
     - 1.0 GHz grade synthesized with a price on power, weights 0.3 to 1, to the ECO stage: 18.992 mW at 1 with the center column at 50.3%; no weight met both
     - +23.0
     - 0
     - +6.6
     - 0
     - -
     - -
     - ``signoff-run12.rst``
   * - signoff-run12-dsc
     - 03d4d27
     - sign-off of release 2.2 at 1.0 GHz from a clean clone, PASS, record written; full-load power own check failed
     - +21.0
     - 0
     - +6.3
     - 0
     - 0
     - 7,667
     - ``signoff-run12.rst``
   * - signoff-run12-dsc_fast
     - 03d4d27
     - sign-off of release 2.2 at 1.2 GHz from a clean clone, OPEN (placed cells), record written
     - +18.0
     - 0
     - +5.6
     - 0
     - 0
     - 8,157
     - ``signoff-run12.rst``
   * - signoff-run12-dsc_tall
     - 03d4d27
     - sign-off of release 2.2 in the portrait outline from a clean clone, PASS, record written
     - +22.9
     - 0
     - +6.2
     - 0
     - 0
     - 7,628
     - ``signoff-run12.rst``
   * - trial-hold
     - eaeb892
     - release 2.2's RTL with each grade's operators held to release 2.1's, all three configurations to the ECO stage: 1.0 GHz 19.602 mW at full load, 1.2 GHz 56,227 placed cells, portrait 19.394 mW
     - +23.0 / +13.5 / +22.8
     - 0
     - +6.6 / +5.8 / +6.6
     - 0
     - -
     - -
     - ``synthesis-hold.rst``
   * - trial-units-apart
     - uncommitted
     - 1.0 GHz grade with every unit built apart at synthesis, to the ECO stage: 53,608 placed cells, over the bound
     - -
     - -
     - -
     - 0
     - -
     - -
     - ``synthesis-hold.rst``
   * - trial-tree-slvt-60
     - eaeb892
     - held 1.0 GHz placement, SLVT tree with 60 um clusters, to the ECO stage: 19.519 mW
     - +23.0
     - 0
     - +6.6
     - 0
     - -
     - -
     - ``clock-power.rst``
   * - trial-tree-slvt-80
     - eaeb892
     - held 1.0 GHz placement, SLVT tree with 80 um clusters, to the ECO stage: 19.475 mW
     - +22.4
     - 0
     - +6.6
     - 0
     - -
     - -
     - ``clock-power.rst``
   * - trial-tree-lvt (t5)
     - eaeb892
     - held 1.0 GHz placement, LVT tree, to the ECO stage: 18.925 mW, kept
     - +23.0
     - 0
     - +6.5
     - 0
     - -
     - 7,898
     - ``clock-power.rst``
   * - trial-tree-lvt-60 (t6)
     - eaeb892
     - held 1.0 GHz placement, LVT tree with 60 um clusters, to the ECO stage: 19.168 mW
     - +23.0
     - 0
     - +6.5
     - 0
     - -
     - -
     - ``clock-power.rst``
   * - trial-power-test
     - uncommitted
     - held 1.0 GHz netlist, placement and repairs priced by the workload's power, to the ECO stage: 19.502 mW, 54,220 placed cells
     - +22.6
     - 0
     - +6.5
     - 0
     - -
     - -
     - ``clock-power.rst``
   * - trial-lvt-all
     - 11ed3ba
     - clean build with the LVT tree in all three configurations: portrait setup +16.3 ps, 1.2 GHz 56,678 placed cells
     - +23.0 / +11.7 / +16.3
     - 0
     - +6.5 / +6.5 / +5.9
     - 0
     - -
     - -
     - ``clock-power.rst``
   * - signoff-run13-dsc
     - d4d6c15
     - sign-off of release 2.2 at 1.0 GHz from a clean clone, PASS, record written; every own check passed
     - +23.0
     - 0
     - +6.1
     - 0
     - 0
     - 7,660
     - ``signoff-run13.rst``
   * - signoff-run13-dsc_fast
     - d4d6c15
     - sign-off of release 2.2 at 1.2 GHz from a clean clone, OPEN (placed cells), record written
     - +12.7
     - 0
     - +5.7
     - 0
     - 0
     - 8,042
     - ``signoff-run13.rst``
   * - signoff-run13-dsc_tall
     - d4d6c15
     - sign-off of release 2.2 in the portrait outline from a clean clone, PASS, record written
     - +22.8
     - 0
     - +6.4
     - 0
     - 0
     - 7,695
     - ``signoff-run13.rst``

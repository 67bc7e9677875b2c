Synthesis hold
==============

Release 2.2's bridge repair changes two flops, a multiplexer and one branch on
the ``pclk`` side, yet sign-off run 12 found the 1.0 GHz grade's full-load
power 0.45 mW above release 2.1's and the 1.2 GHz grade 1,276 placed cells
above it. This record gives the synthesis runs that traced the cause and the
trials of holding the netlist. Every run here was made in scratch folders of
the working tree, not from a clean clone; the release's own figures are in the
record of sign-off run 13.

Cause
-----

Both grades' clocks are out of reach at synthesis: the estimate of the layout
misses the 1.0 GHz clock by about 190 ps and the 1.2 GHz clock by about
200 ps, on the ripple adders behind the lane units' source columns and on the
register file's counters, which placement repair later closes. Synthesis then
aims at what is in reach rather than at the clock, and the netlist shifts with
any change of the text. Synthesized with the script of commit adefcdc, release
2.1's RTL (commit 44ea869) and release 2.2's gave:

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Area um2
     - LVT, SLVT share
   * - 1.0 GHz, release 2.1 RTL
     - 44,891
     - 18,067.9
     - 23.8%, 7.8%
   * - 1.0 GHz, release 2.2 RTL (run 12's netlist)
     - 43,881
     - 18,004.4
     - 30.6%, 11.1%
   * - 1.0 GHz, release 2.2 RTL, held to release 2.1's operators
     - 45,426
     - 18,107.4
     - 22.8%, 7.8%
   * - 1.2 GHz, release 2.1 RTL
     - 44,969
     - 18,102.1
     - 25.5%, 18.5%
   * - 1.2 GHz, release 2.2 RTL (run 12's netlist)
     - 45,439
     - 18,126.5
     - 27.5%, 13.5%
   * - 1.2 GHz, release 2.2 RTL, held to release 2.1's operators
     - 45,070
     - 18,108.2
     - 28.0%, 15.2%

The shares count cells at synthesis, taps aside. Cells by unit at 1.0 GHz:

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.1 RTL
     - Release 2.2 RTL
     - Release 2.2 RTL, held
   * - lane units (32)
     - 13,359
     - 12,618
     - 13,488
   * - ``u_crossbar``
     - 9,663
     - 9,604
     - 9,950
   * - ``u_window_anchor``
     - 5,171
     - 5,148
     - 5,183
   * - ``u_run_base``
     - 4,760
     - 4,674
     - 4,806
   * - ``u_region_loader``
     - 4,618
     - 4,461
     - 4,669
   * - ``u_window``
     - 2,871
     - 2,867
     - 2,864
   * - ``u_regs``
     - 960
     - 1,019
     - 977
   * - ``u_apb_bridge``
     - 150
     - 163
     - 163

Hold of the operators
---------------------

Synthesis can build each operator (sum, product, comparison) as an earlier
run built it, from that run's record of its choices, and writes the record of
its own choices beside the netlist (``synth_choices.txt``). The record of release 2.1's RTL, given to release 2.2's
RTL, was followed for all 199 operators at both grades, and the build wrote
the same record back, so the held record is a fixed point of the flow: the
records in ``tools/hold`` are release 2.1's, and ``make check-hold`` finds
them equal to what the build of release 2.2's RTL writes. Built again with
its own record, release 2.1's RTL gave the same netlist byte for byte.

The hold brought back release 2.1's threshold mix at 1.0 GHz (table above).
It does not reach the logic between operators: the crossbar, which is made of
selections, came out with 287 more cells than release 2.1's, and its
placed share of the full-load power rose from 3.314 to 3.747 mW.

Laid out with the flow of commit eaeb892 (SLVT clock tree), the held netlists
gave, in the working build:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsc``
     - ``dsc_fast``
     - ``dsc_tall``
   * - Placed cells
     - 53,261
     - 56,227
     - 53,710
   * - Full-load power, idle power
     - 19.602 mW, 1.677 mW
     - 24.009 mW, 2.117 mW
     - 19.394 mW, 1.691 mW
   * - Setup, hold at the ECO stage
     - +23.0 ps, +6.6 ps
     - +18.0 ps before the ECO
     - +23.0 ps before the ECO

The 1.2 GHz grade came back below release 2.1's 56,264 placed cells, and the
portrait met its power target; the 1.0 GHz grade still missed its 19.4 mW.
The clock tree trials that closed it are in ``runs/clock-power.rst``.

Units built apart
-----------------

Keeping every unit apart, each built for held times at its ports, takes the
clock into reach at 1.0 GHz (missed by 26 ps by the estimate), and held the units better: from
release 2.1's RTL to release 2.2's under one record of borders, the lane
units, region loader, window anchor, tile writer, output packer and command
input kept their cell counts, the crossbar moved by 4 cells, the run base by
15 and the register file by 6. It was not taken: the 1.0 GHz grade synthesized
46,385 cells and placed 53,608, over its bound of 53,500, and the 1.2 GHz
grade synthesized 49,823 cells against 45,070, on a command port path that
the units' borders split.

Metal ECOs
==========

A metal-only ECO changes the wiring of a signed-off layout and rewires some of
its spare cells, while the cells, their places, the clock tree, the pins and
the outline stay as they are. The sources and scripts of the base layout are
left unchanged, so that ``make`` still rebuilds its database, and the ECO is a
script on that database.

Release 1.2 (``HALT_ON_ERROR``) was made this way on the release 1.1 layout.
Its patch, make targets, layout scripts, sign-off configuration and views are
kept at commit 03febcc, where they still build. The record of the change is
``runs/eco-halt.rst``, and that of its release run is ``runs/release-1.2.rst``.
From release 1.3 on the change is part of the project's own sources.

Parts that a later ECO reuses
-----------------------------

These parts do not depend on the release 1.2 change and stay in the project
for an ECO on a later base layout.

.. list-table::
   :header-rows: 1

   * - Part
     - Use
   * - ``scripts/splice_def.py``
     - Takes the wiring of the touched nets from a scratch routing session
       and writes it into the rewired layout. Give it the rewired DEF, the
       scratch DEF, the list of touched nets (one a line), the scratch
       session's router report (``--drc``) and ``--out``. It stops when a
       router marker names a touched net, when a net connects differently in
       the two layouts, and when the scratch layout defines a new via.
   * - ``scripts/check_spares.py --used FILE``
     - Marks the spare cells that the ECO uses (one a line) in the spare
       report and checks that each of them is a spare cell of the layout with
       no input left tied. The damage ``used-tied`` must then fail. The
       ``Makefile`` passes the file given in ``SPARES_USED``.
   * - ``tools/equivalence.py --rename FILE``
     - Names each used spare flop after the RTL register that it holds, in the
       netlist copy alone (a pair a line). The equivalence checker pairs
       registers by name and finds no answer without it. The ``Makefile``
       passes extra arguments in ``EQUIVALENCE_ARGS``.

The ``Makefile`` also takes ``NESTED_MAKE_FLAGS``, which it hands to the
orientation check when the views are made for another build folder. Pass the
ECO's built files there with ``-o``, or the nested make will start the layout
flow again in the ECO's folder.

Hazards seen in release 1.2
---------------------------

Route only the touched nets, with every other net held as special wiring, to
keep the neighbouring nets and the clock wiring in place. Note that the scratch
router reads the held wires as plain shapes and misses end-of-line rules
against them. Run a rule check of the spliced layout round the touched nets and
stop on any marker there, because the router and the sign-off rule deck both
passed such a marker that sign-off's routing check then failed. Each touched
net is routed again whole, so gate a net's inputs instead of its loads when its
wiring lies on layers that must not change.

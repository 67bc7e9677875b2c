Release 1.2 ECO
===============

Release 1.2 adds ``HALT_ON_ERROR`` (``CTRL`` bit 2) as a metal-only ECO on the
release 1.1 layout. The release 1.1 sources and scripts are frozen, so that
``make`` still rebuilds the release 1.1 database, and the change stands here.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``halt.patch``
     - The change to the sources as a unified diff against the project's root
       (``patch -p1``): the register file, the model, the case generator, the
       regenerated cases, the testbench and the bench runs in ``design.json``.
   * - ``halt.mk``
     - The make targets of the ECO, included by the project's ``Makefile``.

``make halt`` copies ``rtl``, ``model``, ``tb``, ``tests`` and ``design.json``
into ``build/halt/src``, applies the patch there, points the copy's
``design.json`` at the copy's files (``scripts/patched_design.py``) and
synthesizes the patched RTL for the equivalence proof. It then rewires spare
cells of the release 1.1 database (``flow/halt_patch.tcl``), routes the touched
nets alone while every other net is held as special wiring
(``flow/halt_route.tcl``), splices their wiring into the patched layout
(``scripts/splice_def.py``), checks and saves it (``flow/halt_finish.tcl``),
extracts it, times it against release 1.1 (``flow/halt_paths.tcl``) and streams
the GDS. ``make halt-views`` writes the ECO's views into ``build/halt/views``,
and ``signoff/dsc_halt.toml`` is its sign-off configuration.

To change the patch, apply it to a copy of the sources, edit the copy, write
the cases again with ``python3 model/gen_cases.py`` in the copy, and write the
patch again with ``diff -ruN`` between an unpatched and the edited copy, each
file header without its time stamp.

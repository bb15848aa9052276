Release notes
=============

Release 1.0
-----------

Release 1.0 hands Helmsley-MTA to the cluster's top-level integrator as one hardened
block, ``mta_top``, with its eight ``mta_tile`` instances and eight SRAMs inside. How
to drop it in is in :doc:`integration`.

This page is the skeleton of the release. The places marked *from the release build*
are filled from the release build's own results, and no figure on this page may be
copied in from an earlier run. The release has not been built yet: the first release
build (commit 7a70d3d, ``runs/make_signoff_2.rst``) passed the tile but lost the top's
detailed route to the machine's memory.

Where the top is not signed off, the release goes ahead from the best routed database,
so that the integrator can start with fixed pins, outline, supply straps and clock entry
points. Every miss then stands in ``signoff/pending`` with its figure and cause, is
listed below, and the README says plainly that the block is not signed off.

Release commit
~~~~~~~~~~~~~~

The release is tagged ``v1.0``. The design, constraints and flow at the tag are those of
the release build's commit. The commits after it, up to the tag, change only the documents,
the run records and ``signoff/pending``, none of which is an input of any build stage.

=================================== ==============================================
Item                                Value
=================================== ==============================================
Commit built                        *from the release build* (``make signoff`` on a
                                    clean clone, build folder empty at the start)
Top database (``mta_top``)          *from the release build* (run name, md5 of ``6_final.odb``)
Tile database (``mta_tile``)        *from the release build* (the same)
Hand-off built                      *from the release build* (``make handoff`` in the same checkout)
=================================== ==============================================

The release build's runs are named in ``runs/runs.csv`` and recorded in ``runs/``.

What the release contains
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds every view below into one folder (``build/handoff``, or
``HANDOFF_DIR``), from the routed databases of both levels, and reads each view back
once with a tool that did not write it. It fails when a view is missing or empty or a
read-back fails. Its last line is ``HANDOFF PASS`` or ``HANDOFF FAIL``.

LEVEL is ``mta_top`` or ``mta_tile``, CORNER ``slow`` (SS, 0.63 V, 100 C), ``typ`` (TT,
0.70 V, 25 C) or ``fast`` (FF, 0.77 V, 0 C), and MODE ``func`` or ``shift``.

============================== ======================================================= ===========================
View                           Contents                                                Read back by
============================== ======================================================= ===========================
``gds/mta_top.gds``            The top with the tiles merged in; the eight SRAM cells  KLayout
                               are empty (the kit has no SRAM layout)
``gds/mta_tile.gds``           The tile                                                KLayout
``lef/mta_top.lef``            Abstract: every pin with its layer and shape, the VDD   KLayout, and
                               and VSS straps on M9 as pins, obstructions on M1 to M9  ``check_pin_order.py``
                               except in the keep-out, the Pad layer left free         against ``doc/pins``
``lef/mta_tile.lef``           Abstract of the tile, supply pins on M6                 KLayout, and
                                                                                       ``check_pin_order.py``
``lib/LEVEL_CORNER.lib``       Timing model, each corner written in a session of its   OpenSTA, through a
                               own, without input driving cells; the top's arcs        wrapper of the written
                               through the SRAMs rest on its typical-only view         netlist's ports; the tile's
                                                                                       also as the tile model of
                                                                                       the top's netlist
``verilog/LEVEL.v``            Netlist without fill, tap and decap cells               OpenSTA (linked)
``verilog/LEVEL_physical.v``   Netlist with them                                       instance count against
                                                                                       ``LEVEL.v``
``spef/LEVEL_CORNER.spef``     One extraction per level (the kit has one RC rule       OpenSTA (annotated)
                               set); the three corner files are identical copies
``sdc/LEVEL_MODE.sdc``         Constraints of each mode, written by OpenSTA with every OpenSTA on the written
                               figure and reference pin resolved                       netlist, at SS (and the
                                                                                       func mode at FF)
``NOTES.txt``                  Sources with dates and md5, and what the views rest on
``readback/``                  The read-backs' logs and verdicts
============================== ======================================================= ===========================

With them come, in the repository:

- ``doc/pins/mta_top_pins.txt`` and ``doc/pins/mta_tile_twins.txt``: the pin order,
  generated from the release databases by ``make handoff-pins``
  (``scripts/handoff/pin_table.tcl``); ``scripts/check_pin_order.py`` holds them against a
  LEF and was seen failing on a moved pin (``tests/cases/mta_top_pin_moved.lef``),
- :doc:`integration`: outline, keep-out, pin order, supply and feed pattern, clocks,
  port budgets, resets, scan chains, SRAM views, DRC and LVS status,
- :doc:`interface` and :doc:`spec`: behaviour at the ports and how the block is built.

Make targets
~~~~~~~~~~~~

================================ =============================================================
Target                           What it does
================================ =============================================================
``make signoff``                 Both levels from their sources to GDS, then ``signoff`` at each
                                 level and the project's own checks
``make record``                  ``signoff run --record`` at each level on those results,
                                 written to ``runs/signoff.csv`` (committed after it)
``make release``                 ``signoff run --release`` at each level, which compares the
                                 figures with that record and allows no open item
``make handoff``                 The views above, read back, into ``HANDOFF_DIR``
                                 (``flow/handoff.mk``)
``make handoff-pins``            The pin order tables under ``doc/pins`` from the databases
``make handoff-clocks``          Clock insertion from each clock port at SS and FF
================================ =============================================================

Figures of the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure below comes from the release build, and the sign-off figures are recorded in ``runs/signoff.csv``.

==================================== ===================== ==========================
Figure                               Target                Release 1.0
==================================== ===================== ==========================
Tile sign-off verdict                SIGNOFF PASS          *from the release build*
Top sign-off verdict                 SIGNOFF PASS          *from the release build*
Setup slack, func, SS (top / tile)   0 or more             *from the release build*
Hold slack, func, SS and FF          0 or more             *from the release build*
Clock insertion delay at SS / FF     at most 595 ps at SS  *from the release build*
Clock skew, all registers, SS        at most 100 ps        *from the release build*
Static IR drop, tile / top           0.25% / 2.75%         *from the release build*
Power on the workload, top / tile    (none)                *from the release build*
Supply current at 0.70 V             (none)                *from the release build*
DRC, LVS (top / tile)                clean                 *from the release build*
Pin order check                      PIN ORDER PASS        *from the release build*
``make handoff``                     HANDOFF PASS          *from the release build*,
                                                           with its run time
==================================== ===================== ==========================

Pending rows at the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` allows no open item, so at the top it gives SIGNOFF FAIL while
any row below stands. These are the rows of ``signoff/pending`` at the tag, each with its
figure from the release build and its cause. Rows named ``mta_top:...`` are sign-off's
own checks; the others are the project's own checks.

================================ ==============================================
Row                              Figure and cause
================================ ==============================================
*from the release build*         *from the release build*
================================ ==============================================

Known limits of the kit
~~~~~~~~~~~~~~~~~~~~~~~

These hold for every release on ASAP7 and are not pending rows:

- The SRAM (``fakeram7_64x256``) has one timing view, typical only, and no layout. Top
  timing and power through the SRAMs are estimates, and the SRAM cells in the GDS are
  empty.
- The kit has one RC rule set: the SPEF files of the three corners are the same file.
- The kit has no sign-off decks. DRC runs the flow's KLayout deck on a sample of the
  die's windows and does not judge the rules that the kit's own blocks break. LVS traces
  metal and vias to every pin and extracts no device.

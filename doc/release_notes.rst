Release notes
=============

Release 1.0
-----------

Release 1.0 hands Helmsley-MTA to the cluster's top-level integrator as one hardened
block, ``mta_top``, with its eight ``mta_tile`` instances and eight SRAMs inside. How
to drop it in is in :doc:`integration`.

**Release 1.0 is not signed off.** The tile signs off (SIGNOFF PASS, and the release
bars pass); the top does not (SIGNOFF FAIL, with setup and hold slack, clocks and slew
open). Every figure on this page comes from the release build, ``runs/make_signoff_3.rst``.
The release goes ahead from that build's routed databases, so that the integrator can
start with fixed pins, outline, supply straps and clock entry points. Every miss stands
in ``signoff/pending`` with its figure and cause and is listed below. The first attempt
at a release build (commit 7a70d3d, ``runs/make_signoff_2.rst``) lost the top's detailed
route to the machine's memory.

Release commit
~~~~~~~~~~~~~~

The release is tagged ``v1.0`` (commit 3fa5e30), on the branch ``release-1.0``. The design, constraints and
flow at the tag are those of commit e7fca3e, from which the release build ran. The commits
after it on that branch, up to the tag, change only the documents, the run records, the
generated pin tables' head line and ``signoff/pending``, none of which is an input of any
build stage. Later work on ``main`` does not change the release.

=================================== ==============================================
Item                                Value
=================================== ==============================================
Commit built                        e7fca3e (``make signoff NUM_CORES=8`` on a clean
                                    clone beside the locked limits, build folder empty
                                    at the start, 2026-12-21 17:54 UTC)
Top database (``mta_top``)          top run 34, ``6_final.odb`` md5 d3329e7fd918...
Tile database (``mta_tile``)        tile run 6, ``6_final.odb`` md5 f8edfa2ae3f6...
Hand-off built                      ``make handoff`` in the same checkout, 2026-12-21
                                    22:11 UTC, 11 min 23 s, ``HANDOFF PASS``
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

Every figure below comes from the release build (commit e7fca3e, tile run 6 and top run
34), and sign-off's figures are recorded in ``runs/signoff.csv`` by ``make record`` on
those results.

==================================== ===================== ==================================
Figure                               Target                Release 1.0
==================================== ===================== ==================================
Tile sign-off verdict                SIGNOFF PASS          SIGNOFF PASS (28 passed); release
                                                           bars pass (SIGNOFF PASS)
Top sign-off verdict                 SIGNOFF PASS          SIGNOFF FAIL (26 passed; open:
                                                           slack, clocks, electrical); release
                                                           bars SIGNOFF FAIL (27 passed;
                                                           failed: slack, clocks, electrical)
Setup slack, func, SS (top / tile)   0 or more             -21.4 ps (29 endpoints) / +16.8 ps
Hold slack, top, SS and FF           0 or more             +11.9 ps at SS, -12.7 ps at FF
                                                           (101 endpoints); tile +0.7 ps at FF
Clock insertion delay at SS / FF     at most 595 ps at SS  640.0 ps at SS, 422.5 ps at FF
Clock skew, all registers, SS        at most 100 ps        214.4 ps
Static IR drop, tile / top           0.25% / 2.75%         0.124% / 2.15% (15.1 mV)
Power on the workload, top / tile    (none)                181.8 mW / 11.36 mW (the SRAMs'
                                                           share an estimate)
Supply current at 0.70 V             (none)                259.8 mA into the block's VDD
DRC, LVS (top / tile)                clean                 clean in the rules judged, LVS
                                                           pass, at both levels
Pin order check                      PIN ORDER PASS        PIN ORDER PASS (959 top pins,
                                                           334 tile twin pairs)
``make handoff``                     HANDOFF PASS          HANDOFF PASS, 24 views, 11 min
                                                           23 s
==================================== ===================== ==================================

Pending rows at the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` allows no open item, so at the top it gives SIGNOFF FAIL while
any row below stands. These are the rows of ``signoff/pending`` at the tag, each with its
figure from the release build and its cause. Rows named ``mta_top:...`` are sign-off's
own checks; the others are the project's own checks.

================================ ===============================================================
Row                              Figure and cause
================================ ===============================================================
``mta_top:slack``                Setup -21.4 ps at SS on 29 endpoints, the result queue's write
                                 pointer into a result SRAM's write data; hold -12.7 ps at FF on
                                 101 endpoints, the op queue's buffer registers into the SRAMs'
                                 write data. Both rest on the SRAM's typical-only view. The ECO
                                 on a routed database is off by default.
``mta_top:electrical``           232 pins over the 320 ps slew limit at SS, worst 0.88 ns. The
                                 ring endpoint's registers were placed in the north strip, away
                                 from the ring pins on the south edge, so each ring net crosses
                                 the tile array unbuffered on M3 in the channel between the tile
                                 columns, and the ``ring_clk`` tree with them.
``mta_top:clocks``               Port skew 79.4 ps at SS against 46.85 ps (``control_rst_n``
                                 early); clock slew 346 ps at TT at the ring endpoint's
                                 registers, 121 pins over 60 ps (the same cause).
``top_clock_skew``               214.4 ps over all ``clk`` registers at SS against 100 ps: the
                                 top's registers from 425.6 to 640.0 ps, one H-tree drawn over
                                 the three strips.
``top_insertion_delay``          640.0 ps at SS against 595 ps, at the far end of the north
                                 strip's ungated tree.
``tile_to_tile_skew``            24.1 ps between ``u_tile_r0_c0`` and ``u_tile_r0_c1`` against
                                 the 20 ps goal: the east column 15 to 24 ps after the west.
``flat_timing_slow``             Setup -21.4 ps, hold -8.4 ps at SS, flat over both levels.
``flat_timing_fast``             Hold -15.8 ps at FF, flat over both levels.
``top_array_branch``             The H's root net 72% on M7, the south trunk 89% on M7, row 0's
                                 net 65% on M6, against the rule of wholly on those layers.
================================ ===============================================================

A row keyed by a whole group (``mta_top:slack``, ``mta_top:electrical``, ``mta_top:clocks``)
covers every item of that group, not only the misses that it names. On ``main`` the rows
name sign-off's items instead (``mta_top:slack:setup/func/SS``, ``mta_top:slack:hold/*/FF``,
``mta_top:clocks:slew/*/TT``, ``mta_top:electrical:slew/*`` and so on), as the README lists
them.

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

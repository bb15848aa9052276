Integration notes
=================

These notes are for the owner of the cluster's top level. Helmsley-MTA is delivered
as one hardened block, ``mta_top``, with its eight ``mta_tile`` instances and eight
SRAMs inside. It drops into the cluster as a single macro with fixed pins: the
issue port, ``clk`` and ``rst_n`` on the west edge, and the result port, the
register ring, ``ring_clk``, ``ring_rst_n`` and scan on the south edge. The cluster
connects the issue port to its cores, the result port to the vector register file,
the ring into its register ring, and its supply grid to the block's M9 straps. What
the block does at these pins is specified in :doc:`interface`, and how it is built
in :doc:`spec`.

**Status: release 1.0, not signed off.** Figures on this page come from the release
build (``make signoff`` on a clean checkout of commit e7fca3e: top run 34 and tile run 6),
from whose routed databases the views were built (:doc:`release_notes`). The tile signs
off. The top's sign-off gives SIGNOFF FAIL: setup and hold slack, clocks and slew are
open, each a row of ``signoff/pending`` (see `Sign-off status`_). The outline and pins
are frozen, and every ``make handoff`` holds the pins to the committed pin order; the
clock figures will change when the top's clock tree is rebuilt to its targets.

What is handed over
-------------------

``make handoff`` builds every view from the routed databases of both levels into one
folder (``build/handoff``, or ``HANDOFF_DIR``), and reads each view back once with a
tool that did not write it: LEF and GDS with KLayout, Liberty and SDC with OpenSTA on
the written netlist. It stops with ``HANDOFF FAIL`` when a view is missing or empty
or a read-back fails. The folder's ``NOTES.txt`` names the databases (date and md5)
and what each view rests on. :doc:`release_notes` lists the views file by file.

================== ================================================================
View               Contents
================== ================================================================
GDS                ``mta_top`` with the tiles merged in, and ``mta_tile``. The kit
                   has no SRAM layout, so the eight ``fakeram7_64x256`` cells are
                   empty
LEF                Abstracts of ``mta_top`` and ``mta_tile``: every pin with its
                   layer and shape, supply pins (M9 straps at the top, M6 bars in
                   the tile) and obstructions
Pin order          ``doc/pins/mta_top_pins.txt`` (every top pin) and
                   ``doc/pins/mta_tile_twins.txt`` (the tile's twin pairs),
                   generated from the final databases
Liberty            Timing models of both levels at SS (0.63 V, 100 C), TT (0.70 V,
                   25 C) and FF (0.77 V, 0 C), each corner written in a session of
                   its own, with no driving cell on the inputs. The top's models
                   time the tiles by the tile's models of the same corner. The
                   flow has no typical corner at the top, so the hand-off makes
                   it: the kit's TT cells, the SRAM view and the tile's TT model
Netlist            Verilog of each level, with and without fill, tap and decap
                   cells
SPEF               Parasitics of each level, one file per corner; the kit has one
                   RC rule set, so the three files of a level are copies of one
                   extraction
SDC                Constraints of each level in the func and shift modes, written
                   by OpenSTA with every figure resolved, so they read without
                   the sign-off tool's ``sdc.tcl``
================== ================================================================

Outline and orientation
-----------------------

The die is 267.462 x 318.330 um (85,141 um2), origin at its lower-left corner, and
the block is placed in R0. The pin order is given for R0. West-edge pins are on M4
and south-edge pins on M5, the layers of those edges' tracks, so the block cannot be
turned by 90 degrees. The north and east edges carry no pin.

The block uses M1 to M7 for signals and carries its own supply mesh on M8 and M9, so
the cluster routes nothing over it. The LEF abstract obstructs M1 to M9 over the
whole die except the keep-out, and leaves the Pad layer above M9 free for the
cluster's pads.

Keep-out
~~~~~~~~

The upper-right corner, 15% of the width by 15% of the height, holds no cell, wire
or strap of the block on any layer:

=========== ======================= ==========================
Corner      x (um)                  y (um)
=========== ======================= ==========================
Keep-out    227.343 to 267.462      270.580 to 318.330
            (40.119 wide)           (47.750 tall)
=========== ======================= ==========================

It is left for the cluster's thermal sensor and process monitor, which are reached
from outside across the north and east edges. The LEF's obstructions leave it open
on every layer, and the read-back of ``mta_top.gds`` finds no shape of a mask layer
in it (only the die-area and placement-blockage markers).

Pin order
---------

No pin may be moved. The cluster routes to each pin at its offset and layer as the
tables give them:

- ``doc/pins/mta_top_pins.txt``: each of the 959 signal pins of ``mta_top`` with its
  direction, edge, layer, offset from the die's lower-left corner (to the middle of
  the pin along its edge), width along the edge and depth into the die,
- ``doc/pins/mta_tile_twins.txt``: the 334 twin pairs of ``mta_tile``, each west or
  north input with the east or south output that its neighbour meets on the same
  track. These matter inside the block only.

Both are generated by ``make handoff-pins`` (``scripts/handoff/pin_table.tcl``) from
the final databases, and ``scripts/check_pin_order.py`` holds them against the
handed-off LEF in every ``make handoff``. In summary (top run 34, unchanged since top run 20):

========================= ====== ===== ===== ============================
Pins                      Count  Edge  Layer Offset (um)
========================= ====== ===== ===== ============================
``rst_n``                 1      west  M4    145.068
``clk``                   1      west  M4    145.260
``issue_row_data[255:0]`` 256    west  M4    161.772 to 259.020
``issue_col_data[255:0]`` 256    west  M4    259.308 to 305.244
``issue_op[63:0]``        64     west  M4    305.436 to 316.812
``issue_valid``           1      west  M4    317.004
``issue_ready``           1      west  M4    317.148
``result_valid``          1      south M5    38.556
``result_ready``          1      south M5    39.036
``result_data[255:0]``    256    south M5    39.516 to 158.124
``scan_en``               1      south M5    158.652
``scan_in[10:0]``         11     south M5    159.228 to 164.892
``scan_out[10:0]``        11     south M5    165.468 to 171.180
``ring_clk``              1      south M5    171.948
``ring_rst_n``            1      south M5    172.908
``ring_in[47:0]``         48     south M5    173.868 to 219.420
``ring_out[47:0]``        48     south M5    220.380 to 265.884
========================= ====== ===== ===== ============================

Each pin is 0.024 um wide along its edge and 0.096 um deep.

Supply
------

Straps and feed points
~~~~~~~~~~~~~~~~~~~~~~

VDD and VSS are the block's only supplies. The top's M9 straps, which the LEF gives as
the supply pins, are where the cluster meets them:

============ ===================================================================
Item         Value
============ ===================================================================
Straps       Vertical, 2.0 um wide, VDD and VSS alternating 3.24 um apart, each
             net every 6.48 um: VDD centred at x = 5.82 + 6.48 k um (41 straps,
             to 265.02), VSS at x = 2.58 + 6.48 k um (41 straps, to 261.78)
Extent       y = 1.071 to 317.259 um; the 13 straps east of x = 225 um (edge
             at 225.14 um) stop at y = 269.580 um, below the keep-out
Below        Horizontal M8 straps, 2.0 um wide, one in each clear band between
             the M6 supply bars; the nets take turns band by band, except that the
             strap nearest each row of pads carries that row's net, so that a pad
             draws current from M8 beside it as well as along its M9 strap. West
             of the first column of VSS pads (x = 50 um) every band's M8 is VSS.
             M6-to-M9 stacks land on the tiles' M6 bars and the strips' M5/M6 grid
============ ===================================================================

The block's IR analysis assumes that the cluster feeds it through pads on the Pad
layer, each landing on the M9 straps of its net beneath it:

- 16 um pads, 50 um apart on each rail,
- VDD pads centred at (25 + 50 i, 25 + 50 j) um, VSS pads at (50 + 50 i, 50 + 50 j) um,
  half a pitch off VDD in both directions,
- none on the keep-out: 29 pads for each rail, landing on 75 VDD and 69 VSS strap
  points.

The points are listed in the ``[power]`` section of ``signoff/mta_top.toml``, written
by ``flow/top/power_sources.tcl`` from the floorplan. A cluster grid that feeds the
block elsewhere or more sparsely voids the block's IR figures.

IR drop
~~~~~~~

Static IR drop is limited to 3% of the supply per rail, 21 mV at 0.70 V, counted
from those feed points. It is shared between the levels: 0.25% (1.75 mV) inside the
tiles and 2.75% (19.25 mV) in the top's grid. The cluster's own drop down to the M9
pads comes on top of the block's 3%.

================ ============ ===================================================
Level            Share        Measured
================ ============ ===================================================
Tile             0.25%        0.124% at 11.4 mW (tile run 6, as tile run 4)
Top              2.75%        2.15% (15.1 mV, top run 34): passes
================ ============ ===================================================

Power and supply current
~~~~~~~~~~~~~~~~~~~~~~~~

The power figures are sign-off's power check on the sustained workload
(``test=workload``, func mode, TT) at 937 ps:

================================= ============ ================================
Level                             Power        Supply current at 0.70 V
================================= ============ ================================
``mta_tile`` (tile run 6)         11.36 mW     16.2 mA
``mta_top``, whole block (top     181.8 mW     259.8 mA
run 34)
================================= ============ ================================

The top's figure is the whole block: sign-off counts each of the eight tiles with
the 11.36 mW of its own run (90.9 mW together), and adds 6 mW to each SRAM's Liberty
power (``macro_mw`` in ``signoff/mta_top.limits.toml``), since the kit's SRAM view
states little power. The SRAM part is therefore an estimate, and the figures are
averages over the workload without glitch power, not peaks. The cluster must deliver
259.8 mA at 0.70 V to the block's VDD pads (181.8 mW / 0.70 V), and take it back at
VSS. Of the top's figure, 162.8 mW is counted on the tiles and SRAMs (``macro_power_mw``).

Clocks
------

``clk`` enters on the west edge on M4 at y = 145.260 um, and ``ring_clk`` on the
south edge on M5 at x = 171.948 um. The two clocks are asynchronous to each other.
``clk`` has a period of 937 ps in func and 10 ns in shift, ``ring_clk`` 10 ns in both.

Insertion delay
~~~~~~~~~~~~~~~

Measured on top run 34 and tile run 6 (the release build) over every register of the
tiles and the top, from each clock port with no source latency, on the routed SPEF of both
levels with the func constraints' 5% derates (``make handoff-clocks``,
``scripts/handoff/clock_insertion.tcl``). Late and early are the arrivals that setup and
hold see:

============== ============================== ======================= =======================
Clock          Sinks                          SS, late (early), ps    FF, late (early), ps
============== ============================== ======================= =======================
``clk``        tile registers (14,448)        451.9 to 515.5,         268.4 to 314.2,
                                              mean 480.4 (421.5)      mean 288.7 (254.1)
``clk``        top registers (5,208)          425.6 to 640.0,         249.0 to 422.5,
                                              mean 512.0 (449.9)      mean 312.9 (275.7)
``clk``        SRAM clock pins (8)            433.5 to 495.8          250.0 to 339.7
``clk``        all registers (19,664)         425.6 to 640.0,         249.0 to 422.5,
                                              mean 488.7 (429.0)      mean 295.1 (259.8)
``ring_clk``   ring registers (106)           520.5 to 635.5,         384.7 to 472.0,
                                              mean 556.5 (490.4)      mean 415.0 (366.0)
============== ============================== ======================= =======================

The port budgets below count from the register that the constraints name as the
mean clock arrival of the top's registers, and that is the point to which the
cluster's tree should balance the registers that talk to the block:

============== ==================================================== ============== ==============
Clock          Reference register (``-reference_pin``)              SS, late       FF, late
                                                                    (early), ps    (early), ps
============== ==================================================== ============== ==============
``clk``        ``u_op_queue.buffer_data[69]$_DFF_P_/CLK``           512.9 (453.4)  307.8 (272.6)
``ring_clk``   ``u_ring_endpoint.u_core_reset_sync.q$_DFF_P_/CLK``  553.0 (489.7)  409.9 (363.5)
============== ==================================================== ============== ==============

These are the release's figures. They miss the specification's own limits (595 ps
insertion and 100 ps skew at SS, pending rows ``top_insertion_delay`` and
``top_clock_skew``), and they will change when the top's tree is rebuilt to its targets;
the cluster's tree is to be balanced to the figures of the release that it takes, which
``make handoff-clocks`` measures on the handed-off databases. The constraints pick the
reference register by its arrival at the mean (``at_mean_arrival`` in ``sdc/mta_top.sdc``),
so it can change from build to build (top run 20's was ``u_op_queue.buffer_data[51]``).

The Liberty models carry the same tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk`` and ``ring_clk``, and their port arcs are
timed from the clock pin with the insertion included, so the cluster can time its
side against the models directly.

Port budgets
~~~~~~~~~~~~

Each port's delay counts from the mean clock arrival at the block's registers (the
reference register above), not from the clock pin: an input must be at its pin no
later than the budget after the clock edge as it reaches that register, and an
output leaves the budget for the cluster's side. The minimum delay is 0 on every
port. The budgets assume a ``BUFx4_ASAP7_75t_L`` driving each input and 10 fF on
each output (``sdc/mta_top.sdc``, and :doc:`spec`, "Port budgets"):

===================================== ================== ============ ===================
Ports                                 Budget in and out  Clock        Shift mode
===================================== ================== ============ ===================
``issue_valid``, ``issue_op``,        420 ps             ``clk``      the same
``issue_row_data``,
``issue_col_data``, ``issue_ready``
``result_ready``,                     375 ps             ``clk``      the same
``result_valid``, ``result_data``
``ring_in``, ``ring_out``             5 ns               ``ring_clk`` the same
``scan_en``, ``scan_in[9:0]``,        half the period,   ``clk``      5 ns
``scan_out[9:0]``                     468 ps
``scan_in[10]``, ``scan_out[10]``     5 ns               ``ring_clk`` 5 ns
``rst_n``                             asynchronous, at   ``clk``      the same
                                      most 937 ps to its
                                      synchronizer
``ring_rst_n``                        asynchronous, at   ``ring_clk`` the same
                                      most 937 ps to its
                                      synchronizer
===================================== ================== ============ ===================

``issue_op[63:32]`` are not read (the op encoding gives them no use). The handed-off
SDC files give every port delay with its reference register; the cluster may read
them on the written netlist, or take the budgets above against its own clock model.

``scan_en`` is held constant in both modes (0 in func, 1 in shift) and changes only
between shift bursts; the flow gives it ten ``clk`` periods to reach every flop. The
Liberty models time it as a data input from ``clk``, so its setup arc is long (it
fails a 937 ps check at SS in the models' read-back): the cluster should constrain
it as the flow does, not as a single-cycle input.

Resets
------

Each reset acts only on its own domain, and either may be asserted alone at any
time. The block synchronizes both, so the cluster needs no synchronizer of its own.
Both must stay low for at least four cycles of their own clock with that clock
running (:doc:`interface`, "Clocks and resets").

``rst_n`` alone (core reset)
   Closes ``issue_ready`` and ``result_valid`` from the first ``clk`` edge after it
   falls, and resets the logic behind them one edge later: both queues are emptied
   and every op in flight is dropped (no result comes back for a read accepted
   before the reset), ``STATUS``, ``ERROR`` and the event counters are cleared. The
   accumulators are not reset: each ZA tile is undefined until software zeroes or
   writes it. The ring registers and the ring keep running. Before ``clk`` has run
   two edges with ``rst_n`` low, ``issue_ready`` and ``result_valid`` are unknown,
   so the issuer and the register file must ignore them while they are themselves in
   reset. After ``rst_n`` rises, ``issue_ready`` rises within 16 ``clk`` cycles while
   ``ring_clk`` runs, the ring is out of reset and no ``POWER_CTRL`` write is under
   way, because the power controls are copied from the ring domain first.

``ring_rst_n`` alone (ring reset)
   Holds ``ring_out`` idle (all zeros) from the first ``ring_clk`` edge after it falls
   and ignores ``ring_in`` from the second, returns the ring-domain registers to
   their reset values, and cancels an access waiting on the core. A request sampled
   at the first edge gets no response and is handled like a cancelled access, which
   the core may still carry out. Core traffic runs on, and the
   counters, ``STATUS`` and ``ERROR`` are kept. The endpoint leaves reset on the third
   ``ring_clk`` edge after ``ring_rst_n`` rises, and the core receives the reset
   values of the power controls within eight ``ring_clk`` cycles after it.

Scan
----

``scan_en``, ``scan_in[10:0]`` and ``scan_out[10:0]`` are on the south edge (see the
pin order). ``scan_en`` must be 0 in functional operation. In shift both clocks run at
100 MHz with ``scan_en`` at 1. Every scan flop is an ``SDFHx1``, whose only output is
QN, so a chain inverts once per flop; the table gives what comes out of each chain
for a pattern shifted in. Lengths are from ``make check-scan`` on top run 34, which
simulated every chain's shift (19,750 scan flops and 8 entry registers, 19,758 in all):

======== ================================================ ============ ========== ============
Chain    Registers                                        Clock        Flops      Comes out
======== ================================================ ============ ========== ============
0 to 2   Tile column 0, tiles r0 to r3 in turn, and an    ``clk``      1,809 each true
         entry register in the top
3        The same                                         ``clk``      1,801      true
4 to 6   Tile column 1, as chains 0 to 2                  ``clk``      1,809 each true
7        Tile column 1, as chain 3                        ``clk``      1,801      true
8, 9     The top's ``clk`` registers                      ``clk``      2,603 and  inverted
                                                                       2,595
10       The top's ``ring_clk`` registers                 ``ring_clk`` 104        true
======== ================================================ ============ ========== ============

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

Typical-only SRAM views
-----------------------

The kit gives ``fakeram7_64x256`` one timing view, at TT (0.7 V, 25 C), and no
layout. The block uses it unchanged at every corner with a 10% derate instead of the
cells' 5%. What rests on it:

- every setup and hold figure of a path into or out of an SRAM, at SS and FF, in
  sign-off and in the handed-off ``mta_top`` Liberty models, which say so in their
  head comment; such arcs are estimates,
- the hold margin that the SRAMs' early clock is meant to give their inputs (the
  specification's "SRAM clocks"),
- the SRAM's share of the block's power and so of the IR drop,
- the GDS: the eight SRAM cells are empty, and DRC and LVS take each SRAM as a black
  box (its LEF pins only).

Sign-off status
---------------

DRC and LVS
~~~~~~~~~~~

================ ====================================== =======================================
Level            DRC                                    LVS
================ ====================================== =======================================
``mta_tile``     pass (tile run 6)                      pass (tile run 6)
``mta_top``      clean in every rule judged (top run    pass (top run 34)
                 34)
================ ====================================== =======================================

What the kit leaves unchecked:

- ASAP7 has no sign-off decks. DRC runs the flow's KLayout deck, on a sample of the
  die (36 windows of 10 um, or a fifth of them, whichever is more), and the rules
  that the kit's own blocks break are counted but not judged.
- LVS extracts no device: it holds each cell's layout to the library's and traces the
  GDS's metal and vias to every pin, supplies too, for opens, shorts and labels.
- The SRAMs have no layout and are checked as black boxes: their pins are compared,
  and spacing and shorts to their metal are checked.
- At the top, each tile is traced to its pins and not checked inside; the tile is
  checked in its own run.

Open items
~~~~~~~~~~

``signoff/pending`` holds what is not met at the release (top run 34), with the figures
and causes: setup -21.4 ps at SS and hold -12.7 ps at FF into the SRAMs' write data, port
skew 79.4 ps and clock slew 346 ps at TT, 232 pins over the slew limit (the ring nets
that cross the array), clock skew (214.4 ps) and insertion (640.0 ps) over all
registers, tile-to-tile skew (24.1 ps), flat timing at both corners, and the array clock
branch's layers. :doc:`release_notes` lists them row by row. None of them moves a pin or
changes the outline.

Integration notes
=================

Helmsley-MTA is delivered as one hardened block, ``mta_top``, with its eight
``mta_tile`` instances and eight SRAMs inside. It drops into the cluster as a
single macro with fixed pins: the issue port, ``clk`` and ``rst_n`` on the west
edge, and the result port, the register ring and scan on the south edge. The
cluster connects the issue port to its cores, the result port to the vector
register file, the ring into its register ring, and the block's M9 mesh to its
grid. What the block does at these pins is specified in :doc:`interface`, and
how it is built in :doc:`spec`.

The design is not signed off yet. The figures on this page that say "to be
measured" will be filled in from the run records, and the outline is an
estimate until the first synthesis.

What is handed over
-------------------

All views are built by the Makefile from a clean checkout of this repository
with the installed tools. None of them is committed. The tile's views are built
(``make tile-abstract``); the top's GDS, LEF and Liberty wait for a routed top.

================== ================================================================
View               Contents
================== ================================================================
GDS                ``mta_tile``, and ``mta_top`` with the tiles merged in
Abstract (LEF)     ``mta_tile``, as used inside the top, and ``mta_top`` for the
                   cluster
Pin order          Each pin of ``mta_top`` and ``mta_tile`` with its edge, layer and
                   offset
Liberty            Timing model of ``mta_top`` at SS (0.63 V, 100 C) and FF
                   (0.77 V, 0 C), and of ``mta_tile`` at SS, TT and FF, each
                   written in a session of its own
Netlist            Final Verilog netlist of each level
SPEF               Parasitics of each level, from the kit's single RC set
SDC                Constraints of each level for the func and shift modes
Run records        The table of runs and a short record of each run that decided
                   something, failed ones included
================== ================================================================

Dropping the block in
---------------------

Outline and orientation
~~~~~~~~~~~~~~~~~~~~~~~

The block is about 250 x 300 um (estimate, to be fixed by the first synthesis)
and is placed in R0. The pin order is given for R0, and the west-edge pins use
the horizontal layers M4 and M6 and the south-edge pins the vertical layers M5
and M7, so the block cannot be turned by 90 degrees. No pin may be moved. The
cluster routes to each pin at its offset and layer.

The block uses M1 to M7 for signals and carries its own power mesh on M8 and
M9, so the cluster should not route signals over it.

Keep-out
~~~~~~~~

The upper-right corner, 15% of the width by 15% of the height (37.5 x 45 um
for the estimated outline), holds no cell, wire or strap of the block on any
layer. It is left for the cluster's thermal sensor and process monitor, which
are reached from outside across the north and east edges. The block has no pins
on those two edges.

Power
~~~~~

The block is fed on M9 at the cluster grid's points. The block's static IR
limit of 3% per rail is counted from those feed points (0.25% inside the tiles
and 2.75% in the top's grid), so the cluster's own drop down to M9 comes on top
of it.

=================================== ====================
Item                                Value
=================================== ====================
Feed point positions on M9          to be fixed with the
                                    cluster grid's pitch
Block power at the workload         to be measured
Static IR drop, top                 to be measured
Static IR drop, tile                to be measured
SRAM power assumed                  6 mW each, 48 mW
=================================== ====================

Clocks
~~~~~~

``clk`` enters on the west edge at the array's mid-height, about 135 um above
the south-west corner for the estimated outline. The exact offset is in the
pin order. The block's tree reaches its registers at most 595 ps after the
``clk`` pin at SS, with at most 100 ps of skew across them. ``ring_clk`` enters
on the south edge and is asynchronous to ``clk``.

The port budgets below count from the mean clock arrival at the block's
registers, which lies one insertion delay after the ``clk`` pin. The Liberty
model gives the port timing relative to the ``clk`` pin with that delay
included, so the cluster can time its side against the model directly.

================ =================== ===================================
Ports            Budget              Mean clock arrival at the registers
================ =================== ===================================
``issue_*``      420 ps in and out   to be measured
``result_*``     375 ps in and out   to be measured
``ring_*``       5 ns in and out     to be measured
================ =================== ===================================

The budgets assume a ``BUFx4_ASAP7_75t_L`` driving each input and 10 fF on
each output.

Resets
~~~~~~

Each reset acts only on its own domain, and either may be asserted alone at
any time. The block synchronizes both internally, so the cluster needs no
synchronizer of its own.

- ``rst_n`` and ``ring_rst_n`` may fall asynchronously. Each must stay low for
  at least four cycles of its own clock with that clock running.
- The issuer and the register file must ignore ``issue_ready`` and
  ``result_valid`` while they are themselves in reset. Before ``clk`` has run
  two edges with ``rst_n`` low, both outputs are unknown.
- After ``rst_n`` rises, ``issue_ready`` rises within 16 ``clk`` cycles,
  provided ``ring_clk`` is running, because the power controls are copied from
  the ring domain first.
- The accumulators are undefined after a core reset. Software must zero or
  write each ZA tile before it uses it.

Register ring
~~~~~~~~~~~~~

The block is one station of the ring. A request for it carries ``hops`` equal
to the number of stations before it on the ring, and the block adds one
``ring_clk`` cycle to each flit that passes through it. ``ring_in`` and
``ring_out`` are 48 bits wide. The registers and the flit format are in
:doc:`interface`.

Scan
~~~~

``scan_en``, ``scan_in[10:0]`` and ``scan_out[10:0]`` are on the south edge.
``scan_en`` must be 0 in functional operation. In shift both clocks run at
100 MHz, and each chain inverts once per flop.

======== ======================================= ================
Chains   Registers                               Length
======== ======================================= ================
0 to 3   Tile column 0                           to be measured
4 to 7   Tile column 1                           to be measured
8, 9     The top's ``clk`` registers             to be measured
10       The top's ``ring_clk`` registers        to be measured
======== ======================================= ================

Sign-off status
---------------

The design is not signed off. The sign-off command has not yet passed at either
level, and no figure below has been measured. Each figure will be taken from
the run that produces it and recorded in the run records.

==================================== ===================== ================
Figure                               Target                Result
==================================== ===================== ================
Setup slack, func, SS                0 or more             to be measured
Hold slack, func, SS and FF          0 or more             to be measured
Clock skew, all registers            at most 100 ps        to be measured
Insertion delay                      at most 595 ps        to be measured
Static IR drop, tile / top           0.25% / 2.75%         to be measured
Utilization, tile / top              58% / 52%             to be measured
Hold buffer area, tile / top         under 8%              to be measured
SLVT share of cells                  at most 25%           to be measured
Outer products per cycle             at least 1.0          to be measured
Slice read latency                   at most 16 cycles     to be measured
Twin pin check                       clean                 to be measured
DRC and LVS                          clean                 to be measured
==================================== ===================== ================

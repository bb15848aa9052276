Helmsley-MTA specification
==========================

Helmsley-MTA holds the accumulator state of a server processor's matrix unit
and does its arithmetic. The processor has one matrix unit per four-core
cluster, 24 on the die. The state is four ZA tiles, each an 8x8 array of int32
accumulators (1 KB in all), spread over an 8x8 grid of element cells. Cell
(i, j) holds element (i, j) of all four ZA tiles, four signed int8 multipliers,
an adder tree and the accumulate.

The block takes one op per cycle: an outer-product accumulate (``MOPA``), a
horizontal or vertical slice write, a horizontal slice read or a ZA tile zero,
each under an 8-bit row mask and an 8-bit column mask. An outer product is 256
int8 multiply-accumulates, so at one op per cycle and 937 ps (1.067 GHz) the
array sustains 273 GMAC/s, including back-to-back outer products into one ZA
tile.

Everything seen at the ports and registers (op encoding, result order, hazards
as the issuer sees them, the register ring and the reset rules) is specified in
:doc:`interface`, which is binding. This document describes how the block is
built and the budgets it is built to.

In this document a *ZA tile* is one of the four architectural accumulator
arrays, and a *tile* is one of the eight hardened partitions.

Normal operation
----------------

Take an outer product into ZA tile 1 with full masks. The issuer presents it at
the issue port with its 64-bit op and two 256-bit vectors, and the block accepts
it on a rising edge of ``clk`` at which ``issue_valid`` and ``issue_ready`` are
both high. The op lands in the issue register at the west edge and from there
enters the operand queue. If the queue is empty it goes straight to the queue
head. Decode splits it into kind, ZA tile, slice index and masks, and the
scoreboard checks it against the writes still in the array. With no hazard it
is dispatched.

The row feeder and the column feeder then skew the two vectors into a diagonal
wavefront, so that tile (r, c) sees the row half and the column half of the op
in the same cycle. Each cell whose row and column enables are both set adds the
four-way dot product of its row group and its column group to its element of ZA
tile 1. A second outer product into ZA tile 1 can follow on the next cycle
without a stall, because the accumulate loop closes in one cycle.

A horizontal slice read of row 5 travels the same way. When it passes tile row
2 (element rows 4 and 5), each cell of element row 5 drives its element of the
named ZA tile into the read chain of its column. The read chain runs down the
tile columns one register per tile, the result collector at the bottom aligns
the two halves into a 256-bit slice, and the slice leaves through the result
queue at the result port on the south edge.

Levels and names
----------------

============ ========== ============================== =====================================================
Level        Module     Instances                      Contents
============ ========== ============================== =====================================================
Tile         mta_tile   8, u_tile_r0_c0 to             2 x 4 element cells (mta_cell) and their bus registers
                        u_tile_r3_c1
Top          mta_top    1                              Issue register, operand queue, decode and scoreboard,
                                                       feeders, result collector, result queue, ring
                                                       endpoint, 8 SRAMs and the 8 tiles
============ ========== ============================== =====================================================

Tile (r, c) holds element rows 2r and 2r+1 and element columns 4c to 4c+3. Tile
row 0 is the northmost and tile column 0 the westmost. All tiles are
instantiated with no parameter override and share one layout.

SRAMs, clock gates and synchronizers sit behind wrappers:

==================== ===================================================================
Wrapper              Contains
==================== ===================================================================
mta_sram_64x256      One single-port fakeram7_64x256, with a behavioural model of our own
                     (the kit ships none)
mta_clock_gate       An ICGx5 clock gate with ``scan_en`` on its test enable
mta_sync             Two-flop synchronizer for a level crossing between ``clk`` and
                     ``ring_clk``
mta_reset_sync       Reset synchronizer, asserted asynchronously, released on the clock
==================== ===================================================================

Sizes and encodings shared by the RTL are in the package ``mta_pkg``.

Clocks, resets and modes
~~~~~~~~~~~~~~~~~~~~~~~~

============== ============================================ =================================
Name           Kind                                         Value
============== ============================================ =================================
``clk``        Core clock                                   937 ps in func, 10 ns in shift
``ring_clk``   Ring clock, asynchronous to ``clk``          10 ns in both modes
``rst_n``      Core reset, active low                       Asserted asynchronously, released
                                                            through a synchronizer on ``clk``
``ring_rst_n`` Ring reset, active low                       The same, on ``ring_clk``
func           Functional mode                              ``scan_en`` = 0
shift          Scan shift mode                              ``scan_en`` = 1, both clocks at
                                                            100 MHz
============== ============================================ =================================

The core clock is one eighth of the LPDDR5X-8533 rate on which the cluster
fabric runs.

Element cell
------------

Each cell contains ``MULTS_PER_CELL`` signed int8 multipliers, a compressor tree
and the accumulate for its four 32-bit elements. ``MULTS_PER_CELL`` is 4. The
value 2 is legal and halves the MAC rate (see `Two multipliers per cell`_).

The cell is pipelined in two stages behind the tile's bus registers:

1. Operands sit in the bus registers. The multipliers and the compressor tree
   reduce the four products to a carry-save pair, which is registered together
   with the op kind and the ZA tile.
2. The accumulate selects the element of the named ZA tile (4:1), adds the
   carry-save pair with a 32-bit add that wraps modulo 2^32, and writes the sum
   back.

The accumulate loop of stage 2 is exactly one cycle, so that back-to-back outer
products into one ZA tile see each other without a stall. Slice writes and
zeroing also write in stage 2, so writes to the state land in program order.
Each stage holds one op, so a write and an accumulate never meet in one cycle
and need no priority.

An element is written only when all of the following hold: the op writes (outer
product, slice write or zero), the op's ZA tile is the element's, and both the
row enable and the column enable of the cell are set. A read does not write,
whatever its vector fields hold.

A slice read samples the element in stage 1, when the read passes the cell. A
read dispatched right after an outer product into the same ZA tile and rows
would therefore see the old value, because the outer product only writes at the
end of its stage 2. The scoreboard keeps the two apart (see
`Decode and scoreboard`_).

Cells know nothing of their position. Each cell acts on the enables and data
that reach it:

====================================== ========================== ========================= =====================================
Op (ZA tile t)                         Row bus i                  Column bus j              Cell (i, j)
====================================== ========================== ========================= =====================================
Outer product                          row group i, ``rmask[i]``  column group j,           acc[t] += dot4
                                                                  ``cmask[j]``
Horizontal slice write, row s          enable only for i = s      data group j,             acc[t] = column data
                                                                  ``cmask[j]``
Vertical slice write, column s         data group i,              enable only for j = s     acc[t] = row data
                                       ``rmask[i]``
Horizontal slice read, row s           enable only for i = s      ``cmask[j]``              drives acc[t], or 0 when the column
                                                                                            enable is clear, into read chain j
ZA tile zero                           ``rmask[i]``               ``cmask[j]``              acc[t] = 0
====================================== ========================== ========================= =====================================

Vertical slice reads are not supported. The reference design makes the same
choice and reads rows only, since software can swap the operands of an outer
product to get the transpose (KODIAK: RVV Vector Processor Chiplet Featuring
Outer-Product Matrix Engine, Chip-to-Chip Link, and UCIE Interface in Intel16,
section III, Array). A vertical read still returns a slice of zeros, so that the
result stream stays in step with the issuer.

Clock gating
~~~~~~~~~~~~

Each 32-bit element has its own clock gate, enabled by the write condition
above. The 32 data bits of each bus register are gated by their incoming enable.
The valid bit, the enables and the op control word are clocked every cycle and
cleared by ``sync_rst_n``, so that a disabled row or an idle cycle leaves no
stale enable behind. A clock gate in front of a register that has a reset value
is also opened during reset.

One ICGx1 drives about 12 flops within the 60 ps clock slew that the sign-off
clock check allows on ASAP7. On a 32-bit group (about 19 fF of clock pins) it
gives about 143 ps at TT, and the kit does not let the tree builder resize ICG
cells. ``mta_clock_gate`` therefore instantiates ICGx5. If the first tile run
still shows too much slew on a group, the tree builder places buffers below the
gate.

Timing of the cell
~~~~~~~~~~~~~~~~~~

Stage 1 is the tile's critical stage. Our estimate at SS is about 860 ps with
uncertainty and OCV against the 937 ps period. The accumulate loop is about
490 ps. Both figures are estimates until the first tile run.

Two multipliers per cell
~~~~~~~~~~~~~~~~~~~~~~~~

With ``MULTS_PER_CELL`` = 2, decode gives an outer product two dispatch slots.
The first beat multiplies bytes 0 and 1 of each group, and the second, which
carries the ``pass`` bit in the control word, multiplies bytes 2 and 3. Each
beat adds its half to the accumulator, and the scoreboard records both beats as
writes. The feeders send the same vectors on both beats, and nothing else is
dispatched between them, so the second beat finds its operands in the bus
registers.

Tile
----

A tile contains two rows of four cells (about 25,000 placed cells, estimate)
and the bus registers that feed them. Row buses cross the tile west to east and
column buses north to south as feedthroughs. Each tile-to-tile connection is
flop to flop with one register per hop. A bus register drives both the tile's
cells and the twin output pin, so the east neighbour sees the row bus one cycle
later, and the south neighbour likewise the column bus.

The op control word (``valid``, op, ZA tile, ``pass``) travels with the column
buses. The read chain registers at the output. Each tile either passes its
north input through or replaces it with the element row it holds, into the
register that drives its south pin. The read chain inputs of tile row 0 are tied low at the
top. This is the same arrangement as the reference design's row readout down
the array's columns through abutted clusters (KODIAK: RVV Vector Processor
Chiplet Featuring Outer-Product Matrix Engine, Chip-to-Chip Link, and UCIE
Interface in Intel16, section III, Array and Physical Design).

``sync_rst_n`` comes from the top's port gate (see
`Reset synchronizers and port gate`_) through one pipeline register per tile.

The tile ports are listed with widths in :doc:`interface` ("Tile ports"). Their
edges and layers are:

=============== ==================================================== ===========
Edge            Ports                                                Layer
=============== ==================================================== ===========
West / east     ``row_in_*`` / ``row_out_*`` (two row buses of 32    M4 or M6
                data bits and an enable)
North / south   ``col_in_*`` / ``col_out_*`` (four column buses of   M5
                32 data bits and an enable, and the control word)
North / south   ``rd_in`` / ``rd_out`` (32 bits per column)          M5
North           ``clk``, in the middle of the edge                   M5
West            ``sync_rst_n``, ``scan_en``, ``scan_in``,            M4 or M6
                ``scan_out``
=============== ==================================================== ===========

Each east pin has the same offset and layer as its west twin, and each south
pin as its north twin, so neighbours connect straight across the channel on one
track. Row buses leave the east tile column and column buses the south tile row
unconnected. The top leaves them open.

Top
---

Issue register
~~~~~~~~~~~~~~

The issue register captures ``issue_op``, ``issue_row_data`` and
``issue_col_data`` (576 bits) at the west edge when an op is accepted. No logic
sits between the pins and it apart from the port buffers.

Operand queue
~~~~~~~~~~~~~

The operand queue holds each op with its two vectors in six single-port
fakeram7_64x256 SRAMs. Entry k goes to bank k mod 2 at address (k / 2) mod 64,
and each bank has three SRAMs: row vectors, column vectors, and ops. Bits 63:32
of an op are ignored, so only the low 32 bits are queued, in 32 of the op
SRAM's 256 bits. Each bank holds 64 entries, 128 in all.

A single-port SRAM can do one access per cycle, so a write and a read of the
same bank collide. This happens whenever the write pointer and the read pointer
have the same parity, that is whenever the queue holds an even number of
entries. A write buffer defers a colliding write by one cycle. For
example, with four entries held, the write of entry 8 (bank 0) meets the read
of entry 4 (bank 0) and waits in the buffer. On the next cycle the read of
entry 5 uses bank 1 and entry 8 goes into bank 0, while entry 9, arriving in
the same cycle, meets the read of entry 5 and waits in turn. The buffer
empties and refills on the same edge, so one entry is enough for any occupancy
(the plan allowed two, and the second could never fill).

A two-entry prefetch buffer keeps the queue head ready while decode stalls,
and covers the SRAM's one cycle of read latency. When the queue is empty, an op
passes from the issue register straight to the head (the empty bypass), and an
op still in the write buffer is read from there.

An op counts against the queue from its acceptance until its dispatch, wherever
it is held (issue register, write buffer, SRAM or prefetch buffer).
``issue_ready`` is low while 128 ops are held, as :doc:`interface` requires. It
is a register output gated by the port gate, so it does not depend on
``issue_valid`` in the same cycle.

Decode and scoreboard
~~~~~~~~~~~~~~~~~~~~~

Decode splits the op at the queue head into kind, ZA tile, slice index and
masks, and turns it into row and column enables and the tile control word. An
op with a reserved kind is dropped in order in one dispatch slot, counted in
``EVT_DROPPED`` and flagged in ``reserved_op``. Each kind with ``kind[3]`` set
returns exactly one slice. ``READ_V`` and the reserved read kinds return a slice
of zeros and set ``unsupported_read``, and the scoreboard never holds them.

The scoreboard holds the ZA tile, row set and column set of the writes still in
the cell pipeline, and stalls an op that would read an overlapping element too
early. Because all ops reach a given cell after the same number of cycles,
ops meet each cell in dispatch order, and the only hazard left is a read that
samples in stage 1 while an earlier write is still in stage 2:

============================================ ================================
Case                                         Scoreboard
============================================ ================================
Outer product, then outer product into the   No stall (one-cycle loop)
same ZA tile
Outer product or write, then a read of an    Read waits one cycle
element that it writes
Read, then a write of the same element       No stall (read samples first)
Write, then write of the same element        No stall (both land in order)
Different ZA tiles or disjoint masks         No stall
Read with 128 reads outstanding              Read waits, and the ops behind
                                             it wait in order
============================================ ================================

A read is outstanding from its dispatch until its slice is taken at the result
port, so the result queue cannot overflow.

We keep ``dispatch`` a shallow function of registers, because its loads (queue
pointers, SRAM controls, prefetch registers and feeders) span the north-west
of the die. The throttle gate, the read credit and the hazard are registers. The
hazard is worked out a cycle ahead: while a write sits at the head, it is
compared with the entry behind it, which is the only op that can overtake it.
The credit counts the current cycle's read at once and sees a slice taken one
cycle late, which is only cautious. The event counters, ``op_level`` and the
collector's read marker take registered copies of the dispatch, so the counters
lag by one or two cycles, which the ring cannot see. With ``MULTS_PER_CELL`` = 2 both
beats of an outer product are recorded, so a read right after one waits until
the second beat has landed. The ``throttle`` power control limits outer-product
dispatch to one in 2^``throttle`` cycles, counted from the previous outer
product's dispatch, and ``EVT_STALLS`` counts each cycle in which an op at the
head is not dispatched (a second beat is a dispatch).

Feeders and the diagonal wavefront
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The row feeder delays the row buses of tile row r by r cycles, and the column
feeder delays the column buses (with the control word) of tile column c by c
cycles. An op dispatched at cycle d then reaches the bus registers of tile
(r, c) at cycle d + r + c + 1 on both halves. For example, the row half of an
op for tile (2, 1) spends two cycles in the row feeder, is in the bus register
of tile (2, 0) at d + 3 and in that of tile (2, 1) at d + 4. The column half
spends one cycle in the column feeder and is in tiles (0, 1), (1, 1) and (2, 1)
at d + 2, d + 3 and d + 4.

============ ================ ================
Tile row r   Row delay        Arrival, c = 0/1
============ ================ ================
0            0                d + 1 / d + 2
1            1                d + 2 / d + 3
2            2                d + 3 / d + 4
3            3                d + 4 / d + 5
============ ================ ================

Result collector
~~~~~~~~~~~~~~~~

A slice read of any row leaves the bottom of tile column 0 at d + 5 and of tile
column 1 one cycle later, whatever the row, because a read that starts lower in
the array has fewer tiles left to pass. The collector holds the column 0 half
for one cycle and registers the joined 256-bit slice.

Result queue
~~~~~~~~~~~~

The result queue holds 128 slices in two fakeram7_64x256 SRAMs, even and odd,
with the same write buffer, two-entry prefetch buffer and empty bypass
as the operand queue. Its head fills a one-slice skid register whenever that is empty, and the skid
feeds the result register, whose output is ``result_data``. ``result_ready``
then only decides whether the result register holds or loads, so the late
input reaches one clock gate enable and no wide mux. ``result_valid`` is a register output gated by the port gate,
and ``result_data`` holds still until the slice is taken.

Ring endpoint
~~~~~~~~~~~~~

The ring endpoint is one station of the cluster's register ring and runs on
``ring_clk``. The registers, the flit format and the answers to each kind of
request are given in :doc:`interface` ("Register ring"). ``ID``,
``POWER_CTRL`` and ``RING_STATUS`` live in the ring domain. ``STATUS``,
``ERROR`` and the event counters live in the core domain, and the endpoint
reaches them by a request and acknowledge handshake through ``mta_sync``, with
the address and data held still while they cross. An access may already be
waiting on the core when a core reset begins. If the endpoint sees the reset
through ``core_in_reset``, it answers the access with ``error`` set and
``data`` 0. A reset too short to be seen on ``ring_clk`` leaves the request
standing, and the core answers it once it is out of reset. Either way no access
waits on a domain in reset.

The core uses a copy of ``POWER_CTRL`` that the endpoint keeps equal to it,
sent by the same kind of handshake (see `Power controls across resets`_). The
endpoint sends the value held when the transfer starts and holds it still until
the acknowledge. A write that lands during a transfer starts another transfer
after it.

Reset synchronizers and port gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` enters an ``mta_reset_sync`` on ``clk``, which clears asynchronously
and releases after two edges. Its output feeds one more register, the port gate.
``issue_ready`` and ``result_valid`` are the port gate's output ANDed with the
logic behind them, so they change only on rising edges of ``clk``. The control
logic takes its synchronous reset from the port gate, one edge after the ports
close. The tiles take it one edge later again, through their ``sync_rst_n``
registers. ``ring_rst_n`` has its own synchronizer and port gate on
``ring_clk``. The port gate holds ``ring_out`` idle, and the endpoint takes its
synchronous reset from it one edge later.

Array idle clock gate
~~~~~~~~~~~~~~~~~~~~~

One ``mta_clock_gate`` at the root of the array's branch of the clock tree
stops the tiles' clock. With ``idle_gate_en`` set, it closes once no op has
been in the feeders or the array for 16 cycles, which is longer than any op
takes to drain. It opens again as soon as an op reaches the queue head, before
that op can reach tile row 0, so the gate does not change a result.
``clock_gate_override`` holds it open, and it is also open during reset and in
shift (``scan_en`` on its test enable).

Resets
------

Each reset acts only on its own domain. The rules below are those of
:doc:`interface` ("Clocks and resets"), which gives the port behaviour in full.

Both resets must stay low for at least four cycles of their own clock with
that clock running.

Core reset
~~~~~~~~~~

The ports close on the first ``clk`` edge after ``rst_n``
falls, and the logic behind them resets one edge later. An op accepted on the
edge at which the ports close is therefore taken in by logic that is still
running, and then dropped with the other ops in flight. Before ``clk`` has run
two edges with ``rst_n`` low, ``issue_ready`` and ``result_valid`` are unknown,
so the issuer must ignore them while it is itself in reset.

A core reset alone empties both queues and drops the ops in flight, clears
``STATUS``, ``ERROR`` and the event counters, and leaves the ring registers and
the ring running. The accumulators are not reset. Each ZA tile is undefined
after a core reset until it is zeroed or written, because an op in flight may
have reached some tile rows and not others. For example, an outer product that
is in tile rows 0 and 1 but still in the feeder for rows 2 and 3 updates element
rows 0 to 3 only.

After ``rst_n`` rises, ``issue_ready`` rises once the synchronizer has released
and the power controls have landed in the core, within 16 ``clk`` cycles while
``ring_clk`` runs.

Ring reset
~~~~~~~~~~

A ring reset alone returns the ring-domain registers to their reset values,
holds ``ring_out`` idle from the first ``ring_clk`` edge after ``ring_rst_n``
falls, ignores ``ring_in`` from the second, cancels an access that is waiting on
the core, and leaves core traffic running. A request sampled at the first edge
gets no response and is handled like an access cancelled by the reset. The
counters, ``STATUS`` and ``ERROR`` are kept.

Power controls across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``POWER_CTRL`` lives in the ring domain and accepts writes from the ring also
while the core is in reset. A change, the end of a ring reset and the end of a
core reset each start a transfer to the core's copy, and ``controls_pending``
is set until the core acknowledges. The core acknowledges also while it is in
reset, so ``controls_pending`` can clear during a core reset, and the core takes
the acknowledged value as it leaves reset. ``issue_ready`` stays low until that
transfer has landed, so a throttle whose write lands at least four ``ring_clk``
cycles (40 ns) before ``rst_n`` rises is in force for the first op after the
core reset. A ring reset
holds ``issue_ready`` low only once the endpoint has acted on it. A ring reset
that begins less than three ``ring_clk`` cycles before ``rst_n`` rises may let
the core take the copy that it held before the ring reset, which the reset
values then replace. After a ring reset the core runs on with its old copy until
the reset values arrive, within 16 ``clk`` cycles of the ring leaving reset.

Note that the 16-cycle bound after a core reset is shorter than two
``ring_clk`` periods. A request raised by the core after its reset, answered
from the ring side, would cross into ``ring_clk`` and back and take 20 to 30
``clk`` cycles. A core reset of four ``clk`` cycles may also pass between two
``ring_clk`` edges unseen by the endpoint. The value for the end of a core reset
must therefore already be standing on the ring side, held still and marked as
ready whenever no change is under way, so that the core can take it within a
few cycles of leaving reset.

Pipeline and slice read latency
-------------------------------

A slice read must go from the issue port to the result port in at most 16
cycles through empty queues, counted from the edge at which it is accepted to
the edge at which its slice is taken with ``result_ready`` high. This leaves
one register per tile hop. The path is 12 cycles, one for each register that
holds the read:

============================================================ ========
Stage                                                        Cycles
============================================================ ========
Issue register                                               1
Queue head by the empty bypass, decode and dispatch          1
Column feeder, two registers to tile column 1                2
Tile rows 0 to 3, one register per hop and the read register 5
Collector's slice register                                   1
Result queue head by the empty bypass                        1
Result register, taken with ``result_ready`` high            1
Total                                                        12
============================================================ ========

The table follows the half in tile column 1, which is the later one. The skid
slot is empty on this path, so the result register loads straight from the
queue head. The testbench's workload run measures 12 cycles.

Floorplan
---------

The die is a rectangle about 1.2 times as tall as wide. The eight tiles stand
in two columns of four, all in R0, in the south-east of the die, with plain
channels (no cells) of about 4 um between them. The upper-right corner, 15% of
the width by 15% of the height, is kept out for the cluster's thermal sensor
and process monitor. It holds no cell, wire or strap on any layer. The sizes
below rest on cell-area estimates and are set again from the first synthesis.

Tile outline
~~~~~~~~~~~~

A tile has about 2,800 um2 of cells after clock tree synthesis (estimate). Tap
cells and the hold delay cells at the tile inputs add about 70 um2, of which
the delay cells are about 25 um2 (339 inputs, one BUFx2 of 0.073 um2 each, see
`Hold between tiles`_). At 58%::

    2,870 um2 / 0.58 = 4,948 um2

Four cell columns across and two down make the tile about twice as wide as
tall. We take 100 um by 184 rows of 0.27 um, that is 100 x 49.68 um
(4,968 um2), which puts the tile at 57.8%. The tile's core is its whole
outline, since the channels already keep neighbouring tiles apart. Note that a
98 x 49 um tile would be at 58.3% before taps and delay cells.

The first synthesis set the outline to 108.000 x 54.000 um (5,832 um2, 57.8%
after routing in tile run 4), and it was frozen with the RTL: the tile's die
area is a goal of at most 5,833 um2.

Array outline
~~~~~~~~~~~~~

With 4 um channels the array is::

    width  = 2 x 100 + 4 = 204 um
    height = 4 x 49.68 + 3 x 4 = 210.7 um

or about 42,990 um2. Channels may grow to the specification's 10 um if the
track grid needs it. Tile origins lie on the top's track grid (multiples of
0.048 um in x for M5, and of 0.192 um in y, the common pitch of M4 and M6), so
each twin pin pair sits on one track across its channel.

Die outline
~~~~~~~~~~~

Top utilization is the top's standard cells and SRAMs over the core less
the array's bounding box and the keep-out. We size it with the core equal to
the die. The top has about 3,300 um2 of cells (estimate) and eight SRAMs of
33.25 x 46.8 um::

    SRAMs          8 x 33.25 x 46.8  = 12,449 um2
    needed at 52%  (3,300 + 12,449) / 0.52 = 30,286 um2

For a die W wide and 1.2 W tall, the keep-out is 0.15 W by 0.18 W, so::

    1.2 W^2 - 0.027 W^2 - 42,990 >= 30,286   gives   W >= 249.9 um

We take a die of 250 x 300 um (75,000 um2). This leaves 30,326 um2 for the top,
at 51.9%.

With the tile of 108 x 54 um, 4.032 um channels (an array of 220.032 x
228.096 um) and the top's cells from its first synthesis, the floorplan set the
die to 267.462 x 318.330 um (85,141 um2, top run 11), and it was frozen with the
RTL: the top's die area is a goal of at most 85,145 um2. Closure happens inside
these outlines.

Keep-out and strips
~~~~~~~~~~~~~~~~~~~

The keep-out is 37.5 um wide and 45 um tall, from x = 212.5 um to the east
edge and from y = 255 um to the north edge (origin at the south-west corner).
The array stands against the east edge above a 30 um south strip, from
(46, 30) to (250, 240.7). Its top edge is about 14 um below the keep-out. The
rest of the die forms three strips:

=============== ============================ ================================================
Strip           Size                         Contents
=============== ============================ ================================================
West            46 um wide (250 - 204),      Issue pins and issue register, the two
                y = 0 to 240.7               row-vector SRAMs, the two result SRAMs at its
                                             south end, and the row feeder along the array's
                                             west edge
North           60 um tall west of the       Decode and scoreboard in the north-west corner,
                keep-out, 14 um beneath it   the two column-vector SRAMs and the two op
                                             SRAMs, and the column feeder along the array's
                                             north edge, continuing east under the keep-out
South           30 um tall, beneath the      Result collector, result register, ring
                array                        endpoint, result, ring and scan pins
=============== ============================ ================================================

Stacked in the west strip, the four SRAMs take 4 x 46.8 = 187.2 um of its
240 um, and their 33.25 um width leaves about 12.75 um for the row feeder and
the queue buffers beside the array. The north strip holds one row of upright
SRAMs (46.8 um) and a band of about 13 um for the column feeder. Upright SRAMs
in both the north and the south strip would need 210.7 + 2 x 46.8 = 304 um of
height, more than the die has, which is why the south strip holds no SRAM.

A sketch, not to scale (x and y in um)::

    y=300 +----------+-----------------------------+----------+
          |          |                             |          |
          | decode,  | column and op SRAMs (4)     | keep-out |
          | score-   |                             |          |
          | board    |                             +----------+ y=255
          |          | column feeder                          |
    y=241 +----------+-------------------+--------------------+
          | issue    | tile r0 c0        | tile r0 c1         |
          | register,| tile r1 c0        | tile r1 c1         |
          | row      | tile r2 c0        | tile r2 c1         |
          | SRAMs,   | tile r3 c0        | tile r3 c1         |
          | row      |                   |                    |
          | feeder,  |                   |                    |
    y=30  | result   +-------------------+--------------------+
          | SRAMs    | collector, result register, ring, pins |
    y=0   +----------+----------------------------------------+
               (the lower result SRAM stands on the south edge, beside the south strip)
          x=0        x=46                                     x=250

The flow pre-places the decode registers in the north-west corner and the ring
endpoint's registers in the south strip (``flow/top/ring_registers.tcl``), on
every other site and row from the array's west edge eastward. Left free, the
placer pulled 95 of the endpoint's 103 registers into the north strip beside
the core registers, which the crossings' one-period bound then held close, and
every ring net crossed the array unbuffered on M3 in the channel between the
tile columns (runs/top_ring_crossing.rst). From the west edge, the ring nets
run west along the south strip and the crossing's held fields north along the
west strip, where repair can buffer both; the held fields have 1.5 periods
(see Exceptions). A placement region for the endpoint made the global
placer diverge, as it had for the decode registers.

The channel between the tile columns is 4.1 um wide and holds no cells. Global
route gives its vertical layer M3 no capacity over the tile rows
(``flow/top/global_route_pre.tcl``, ``TOP_CHANNEL_CLOSED_LAYERS``), so that a
wire that runs up the channel takes M5 or M7, with less resistance per um than
M3 (about a third on M7), or goes round by the west strip, where repair can
buffer it. In top run 37 the global router took the held fields up the channel
on M3, 230 um between repeaters at its two ends, and they came out at 0.9 ns
of slew at SS. The tiles' pins in the channel are on M4 and cross it
horizontally. Top runs 40 and 41 closed M5 as well: every net with a pin in
the channel then climbed from M4 to M7 through an M6 landing inside the
channel, and the detailed route left one and three M6 shorts against a
column-1 tile's west edge. With M5 open again, top run 43 routed with no
violation and global route's first overflow fell from 217 to 65
(runs/top_r43_r44.rst); its slew misses stayed at 53 pins, 23 of them at the
far ends of nets that cross the tile array from the south strip to the north
strip, and most of the rest on long or detoured nets in the west strip and the
south-west corner.

SRAM placement
~~~~~~~~~~~~~~

SRAMs stand upright (R0 or MY), never turned by 90 degrees. Their pins are all
on one edge in M4, and their supply stripes run in M4 along the SRAM's width.
Turned by 90 degrees, both would lie across M4's horizontal direction. Each
SRAM's pin edge faces the logic that uses it. In the west strip the SRAMs are
placed MY, with their pins facing east towards the feeder band. In the north
strip two SRAMs stand back to back from the array's west edge, the first facing
the north-west corner and the second facing east, and the other two face west.
The second and third face each other across a 28 um channel and the fourth has a
14 um channel of its own. Facing pairs across 10 um channels, as first planned,
left the detailed router without a path to some of their 1,060 pins (top run 11).

The two result SRAMs stand at the south end of the west strip on the core's
south edge, so the lower one's pin edge lies beside the south strip, whose
collector and result register use its data, and the result pins start east of
it. Standing on the array's south edge instead, both SRAMs' 1,024 data nets ran
down the 12 um band beside the array to the south strip, and global route left
803 overflows, 525 of them at that corner (top run 13; 146 in all with the pair
on the south edge, top run 15).

Each SRAM's signal pins are M4 stubs 36 nm deep at its pin edge, one on every
M4 pitch. The floorplan moves each SRAM by less than one pitch so that its pins
lie on M4 tracks and the first M5 track outside its pin edge lies 18 nm out.
Pin edges whose first outer M5 track lay 24, 33 or 38 nm out stopped the
detailed router (DRT-0255, top runs 11 and 13).

Pins
~~~~

========= =================================================== =============
Die edge  Pins                                                Layers
========= =================================================== =============
West      ``issue_*``, ``clk``, ``rst_n`` (580 pins)          M4, M6
South     ``result_*``, ``ring_*``, ``scan_*`` (379 pins)     M5, M7
North     none
East      none
========= =================================================== =============

Issue pins follow the data along the west edge. From south to north they are
the row data beside the row-vector SRAMs, then the column data, then the op,
``issue_valid`` and ``issue_ready`` beside decode. ``clk`` enters at the array's
mid-height (see `Clocking`_). Pin density is not a concern. The 580 west pins
average one per 0.5 um, against an M4 pitch of 0.048 um. On the tile, the north
edge carries 269 pins over 100 um and the west edge 76 over 49.68 um.

Clocking
--------

``clk`` enters on the west edge at the array's mid-height, about 145 um above
the south edge. This is off the die's centre because the south strip lifts the
array and the keep-out caps it. The array idle clock gate stands beside the
pin, so it adds the same delay to all tiles.

Each tile's clock pin lies in the middle of its north edge (M5), at the foot of
the channel above it (for row 0, the band between the array and the north
strip's first row). The two pins of a tile row therefore share one channel, at
x = 100.3 um and 212.4 um. Channels hold no cells but are open on every routing
layer, and over a tile only M7 is free, since the tile's abstract blocks M1 to
M6 and the top's M8 and M9 carry power.

Array branch
~~~~~~~~~~~~

The array branch is built so that every tile clock pin sees the same chain of
cells, wire and load:

============================ ===================================================
Level                        Built as
============================ ===================================================
Array clock gate             ICGx5 beside the ``clk`` pin, at y = 145 um
Root buffer                  BUFx12 in the west strip, halfway between the outer
                             rows' pins (y = 172 um), fed over 27 um of M7
North and south buffers      BUFx12 halfway between the pins of rows 0 and 1
                             (y = 230 um) and of rows 2 and 3 (y = 114 um), each
                             58 um of M7 from the root
Row drivers                  one BUFx12 per tile row at the west end of its
                             channel, each 29 um of M7 from its north or south
                             buffer
Row nets                     168 um of M6 east along the channel, past the west
                             tile's pin (56 um) to the east tile's (168 um)
============================ ===================================================

The H up the west strip makes the four row drivers equal by construction, and
the four row nets have the same shape and load. Within a row the east tile is
later than the west one by the delay of 112 um of the row net: 15 to 20 ps at
SS once routed and extracted (top run 28), not the 3 to 5 ps that the wide wire
below was expected to give, because the extraction rules give the 0.16 um M6
the default width's resistance (11.9 ohm/um). The branch itself has no delay cell, and the buffers that the balance
step may put ahead of the array gate are shared by all eight tiles.

The routers cannot be left to choose the wires. In top run 20 the global router
sent row 0's net along M2 for 150 of its 168 um, and the detailed router then
moved each tile's arrival by tens of ps from its global route, so the pins
spread over about 200 ps before any balancing. After global route the flow
therefore replaces the branch's route guides with its own
(``flow/top/clock_guides.tcl``): one M7 guide up the west strip for each net of
the H, one M6 guide along the bottom 2 um of the channel for each row, and a
stack of guides from each pin's layer up to the trunk. In the band above tile
row 0 the column feeder's wires come down to the tiles' north pins, and their M6
jogs broke row 0's net every 8 um in top run 28, so the global router gets
almost no M6 in the rows' bands (a region adjustment of 0.9 there). The detailed
router routes inside its guides, so the trunks run on the planned layers. It still
picks the track, and it may leave a guide to clear a violation, so the routed
branch is checked (``make check-array-branch``, which reads the final DEF: each
net must have 90% of its wire and 90% of its pin span on its trunk layer, and
the wide rule).

On M6 and M7 the branch nets take a wide rule of 0.16 um width and 0.072 um
spacing, the kit's next legal width after the default 0.032 um. Drawn, it has a
fifth of the default wire's resistance, but the extraction that timing and
sign-off use does not see that (see above), so in the timed view the rule only
spaces the branch from its neighbours. Below M6 the kit's width tables allow only
the default and much wider wires, so the rule leaves M1 to M5 at the default.
The rule is assigned after global route, so the global router, which drops
such a rule net by net where it meets overflow, never sees it. No driver stands
in a channel.

The top's tree
~~~~~~~~~~~~~~

The tree builder makes the tree of the top's registers and clock gates alone,
from the ``clk`` pin, with the array gate and the SRAMs taken off the root.
Before it runs, every clock gate whose registers span more than 60 um (half
perimeter) is copied, one copy for each group of its registers, split in halves
across the longer side until each group fits. The op queue's three gates and
the issue gate each clock about 540 registers spread over the west and north
strips, and the tree below one such gate spread its registers over about 130 ps
and reached 790 ps at its latest (top run 20). With copies, 13 gates become 100,
and the branches arrive from 379 to 497 ps before any balancing (top run 28,
placement parasitics) instead of from 466 to 639 ps. The copies share their
gate's enable and test enable, so every gated clock is the same function as
before.

``flow/top/clock_balance.tcl`` then delays each early gated branch to within
15 ps of the latest, gives each SRAM its own buffer from a nearby net of the
root tree, and hangs the array clock gate on the root. Whichever side is then
early, the tile registers (pin arrival plus the longest path of the tile's own
tree from its slow view) or the top's registers, gets buffers at the clock
entry until the two means are within 12 ps. The array branch's buffers are then
fixed in place, and its nets are kept from repair.

Two steps mend the tree's far ends. Before the branches are balanced, the
register clock pins that the estimate puts over 50 ps of slew at SS get a
BUFx8 among them, one for each group within 20 um, so that the leaf wire's
resistance ends at a buffer input (top run 37 had 28 pins over the 60 ps limit
at TT, all on such nets). After the balance, each leaf of the ungated tree
whose registers come more than 30 ps after the mean of all the top's ``clk``
registers is fed instead from a net of the root tree (the buffers ahead of the
clock gates) within 80 um, with up to three BUFx4 delay cells when that tap
is too early (``flow/top/clock_retap.tcl``). The ungated tree sits behind the
delay that the balance puts at its root for its many early leaves in the
north-west corner, so its leaves at the far ends of the strips came late: in
top run 37 the scan entry registers under the scan pins came at 582.7 ps
against a mean of 444.3 ps, routed. In top run 40 (commit 41f3546, routed and extracted) the
latest top register came at 534.7 ps, every port register was inside
sign-off's port-skew bar (39.7 ps against 46.85 ps), and 10 register clock
pins were over the clock slew limit at TT (86.8 ps), against run 37's 28.

At global route the tree's nets are held to M5-M7 (``TOP_CLOCK_TRUNK_LAYERS``),
the layer whose wire the tree was built for. With the stock layers the global
router took two of them round the south-west SRAMs, 271 and 181 um of wire for
spans of 91 um (top runs 41 and 43), which made the result port registers and
the collector's west registers 130 ps late at FF. With M5-M7, top run 45
(``make signoff`` at commit 7a66e35, routed and extracted) has every port
register inside sign-off's port-skew bar (43.9 ps), 122.5 ps of skew and
516.3 ps of insertion over all registers at SS, and no hold miss at the
collector.

Before top run 27 the array was driven from one BUFx12 per tile at the west end
of its channel, with BUFx2 delay cells ahead of the early ones, set again on
global route's parasitics (``flow/top/tile_rebalance.tcl``, still selected by
``TOP_ARRAY_DRIVERS = channel``). Its routed pins spread over 51.7 ps between
neighbouring tiles, and seven buffers ahead of the array gate pulled the tiles
to the top's late mean (top run 20).

Insertion and skew
~~~~~~~~~~~~~~~~~~

The specification allows 595 ps of insertion delay and 100 ps of skew across
all registers of the tiles and the top, at SS. We budget:

=========================================== ==========
Part                                        SS budget
=========================================== ==========
``clk`` pin to a tile clock pin             280 ps
Tile clock pin to a tile register           225 ps
Tile registers, mean                        505 ps
Top registers, mean (balanced to the tiles) 505 ps
Spread above the mean, tiles and top        50 ps
Margin                                      40 ps
Insertion delay                             595 ps
=========================================== ==========

The tile's own tree takes 207 to 239 ps from its clock pin to its registers
(223 ps on average, tile run 4 routed). Its slow view gives 177 to 216 ps, so
the balance step counts the view's longest path. Almost all of it is cells:
every path passes six or seven of them (BUFx8 and a few BUFx12, and the ICGx5
of its register group), 190 to 220 ps in all, against 12 to 26 ps of wire. A
BUFx8 costs about 24 ps at SS even unloaded, and the tree's loads of 1 to 21 fF
add under 1 ps per fF, so every level costs 25 to 40 ps whatever it drives. The
latest registers sit behind the 38 clock gates of 32 flops each. One level
fewer above the gates and one below would take an estimated 40 to 60 ps off,
which would need a rebuild of the tile; the top's budget above does not need
it. Without delay cells the array
branch reaches the tile pins about 250 ps after the ``clk`` pin (top run 28,
placement parasitics), and the top's gated branches reach their registers from
379 to 497 ps, so the top and the tiles meet near 500 ps and the balance step
adds little on either side.

Tile registers are kept within 20 ps of each other across all eight tiles,
because tile-to-tile paths decide hold at FF (see `Hold between tiles`_). The
top's registers are balanced to the tiles within the rest of the window. The
SRAM clock pins sit about 40 ps ahead of the flops that feed them, so the
registers of the tiles and top get 60 ps of the 100 ps window and the SRAMs the
other 40 ps. The sign-off tool measures skew and insertion at each level for
the registers of that level only, so a flat timing script measures them over
all registers.

SRAM clocks
~~~~~~~~~~~

Each SRAM is clocked about 40 ps early, on its own branch. Its inputs need
50 ps of hold at all corners, while a flop's clock-to-QN at FF is only 31 to
35 ps. Without the early clock, each of the 1,728 switching SRAM inputs
(6 x 256 bits of vector and result data, 2 x 64 op bits, and 8 address and
control pins on each of the 8 SRAMs) would need two to five BUFx2. That is
250 to 630 um2, or 8 to 19% of the top's cell area before any other hold
repair. With the early clock, at FF:

=================================== =============
Term                                ps
=================================== =============
Flop clock-to-QN                    31 to 35
SRAM clock earlier by               +40
SRAM hold                           -50
Hold uncertainty                    -8
Margin before OCV                   13 to 17
=================================== =============

OCV on the SRAM's branch takes part of the margin, and hold repair covers the
rest on a few inputs. Write paths keep about 600 ps of setup slack (937 ps
less 40 ps early, 50 ps SRAM setup, 28 ps uncertainty and about 220 ps of
clock-to-QN and wire). These figures rest on the kit's one timing view of the
SRAM, which is typical only, and are estimates.

Hold between tiles
~~~~~~~~~~~~~~~~~~

Neighbouring tiles talk flop to flop. The two tiles of a row share their row
driver, rows 0 and 1 (and rows 2 and 3) share their north (south) buffer, and
rows 1 and 2 share only the array branch's root buffer. The worst case is
therefore a hop between rows 1 and 2, where about 250 ps of tree at SS (about
150 ps at FF) lies below the shared point on each side. The plan was made with
tiles on different branches that share only the tree's root, with about 275 ps
of tree below it at FF, and 5% OCV on each side (early on the launch side, late
on the capture side) then adds 2 x 0.05 x 275 = 27 ps. We keep that figure. A
hop between tiles (clock-to-QN, pins and channel) is 45 to 50 ps at FF. The
estimate:

=========================================== ==========
Term                                        ps at FF
=========================================== ==========
Flop hold time                              about 5
Hold uncertainty                            8
Skew between the two tiles                  up to 20
OCV on the unshared tree                    27
Needed                                      about 60
Hop                                         45 to 50
Shortfall                                   10 to 15
=========================================== ==========

Within a row the east tile's clock pin comes after the west tile's by the
delay of 112 um of the row net, 15 to 20 ps at SS in top run 28, so a hop from
a west tile into its east neighbour has that much less hold. This term sits
inside the 20 ps allowed between neighbouring tiles, with little to spare.

Each tile input therefore carries its hold margin inside the tile, as a delay
cell on each of the 334 bus and read-chain inputs and on ``sync_rst_n`` and the
four scan inputs. The delay comes from the tile's minimum input delay, the
earliest launch in the neighbour (at least 30 ps of clock-to-QN at FF) less the
skew and OCV between tiles::

    30 - 20 - 27 = -17 ps

The tile's hold repair then puts the margin inside, and all eight copies carry
it. The delay cells cost about 25 um2 a tile, under 1% of its cell area.

Timing ECO on the routed top
----------------------------

Placement and global-route parasitics leave misses that only the routed wires
show: top run 20, extracted at SS, had setup -136.9 ps, hold -12.5 ps (-34.9 ps
at FF), 143 slew misses, 110 register clock pins over the 60 ps clock slew
limit and two port registers clocked about 100 ps ahead of the port registers'
mean. The top's flow therefore ends with an ECO on the routed database
(``flow/top/eco.tcl``, ahead of filler placement). It extracts the wires, reads
them at both corners, and in this order:

#. moves delay buffers from below a clock gate whose enable misses setup to
   ahead of its clock pin, the fewest that give 10 ps at about 24 ps each. The
   gate is then clocked later and its registers stay where they were. An enable
   from an input port has the port's budget counted from the registers' mean
   arrival, while its gate is clocked some 400 ps before that mean
   (``u_issue_gate`` at -34.7 ps on run 20);
#. with the rows branch, sets the gated branches again against the tiles'
   register mean (pin arrival plus the tile's longest tree path): a branch
   more than 20 ps late loses delay buffers from the head of its chain, one
   more than 20 ps early gains BUFx4 cells there, at about 25 ps each; and a
   register more than 50 ps ahead of that mean gets BUFx2 cells on its own
   clock pin. With the older channel drivers, it balances the tile clock pins
   again with BUFx2 cells at the head of each early tile's delay chain;
#. puts BUFx2 cells ahead of the clock pin of each port register more than
   35 ps ahead of the port registers' mean (the limit is 47 ps; on run 20 the
   flow's arrivals read about 6% above sign-off's, 546 against 515 ps at
   ``control_rst_n``);
#. puts a BUFx8 among the register clock pins over 55 ps of slew at SS, one for
   each group within 20 um, so that the tree wire's resistance, which sets
   that slew, ends at a buffer input;
#. repairs slew, setup (10 ps margin) and hold (10 ps margin), and slew once
   more after hold;
#. legalizes the new and resized cells, with the cells within 5 um of them
   free to move by up to 5 um and all others locked, takes the wires off the
   nets whose pins changed or moved, and routes those again: the global router
   in its incremental mode, from the guides that the route stage left in the
   database, and then the detailed router, which keeps every other wire.

Repair sees extracted wire only on the nets that existed when it began, and
counts the nets it makes with no wire at all, so the stage runs in rounds (two
by default): each round's repair reads the wires that the round before
extracted. On top run 29 the extraction before repair read setup -157.8 ps and
hold -35.0/-33.1 ps at SS/FF, the same as sign-off's; the clock steps took 150
delay cells out of 127 late branches, and repair estimated setup +15.6 ps and
hold +10.0 ps with 57 slew misses. Its first detailed route stood at 11,721
violations after the first pass (5,439 nets had lost their wires) and was
stopped for time, so the rounds have no routed result yet.

Two other ways failed. A full global route ahead of the detailed router made
that router lay a second route over the kept wires (about 530,000 violations at
20% of its first pass, on a copy of top run 15). Taking every wire off and
routing anew (top run 24) routed every tree net anew too: the tile clock pins
spread again, from 452.9 to 528.4 ps, and setup came out at -167.6 ps and hold
at -73.9/-122.0 ps at SS/FF, against +8.1 and +10 ps estimated after repair.
Extraction runs in a second openroad on a written copy of the database, since
``extract_parasitics`` changes the database's wires: run in the stage's own
session, it left the detailed router at about 500,000 violations at 20% of its
first pass (top run 25).

The ports' budgets count from the register clock pin nearest the mean clock
arrival, which ``at_mean_arrival`` picks when the constraints are read. The
flow reads them again at global route, once its parasitics are estimated and
before timing repair, and the ECO reads them again after each extraction, so
that repair works against the pin and mean of the parasitics it sees. Before
that, the tree stage's pick on placement parasitics stood to the end: top run
37 kept ``result_data[192]``'s clock pin while sign-off, on the routed wires,
picked ``u_op_queue.next_data[319]``'s, and hold at the issue ports came out
at -24.3 ps at SS where global route had repaired it to +10 ps. With the pick
made again at global route, top run 40 came out at -7.8 ps there, on 8
endpoints.

The present form (top run 26) kept the old wires, but is not yet fit for the
flow, which leaves it off: one router violation stayed, a new scan net routed
far longer than its 21 um span (-1,148 ps in the flow's constraints), hold came
out at -74.5/-87.1 ps at SS/FF, and the tile step overshot, since it measured
each added cell on nets without parasitics (10 to 15 ps against about 25 ps
routed), so that neighbouring tiles came out 148 ps apart.

Power
-----

=========== ======================================================================
Level       Grid
=========== ======================================================================
Tile        M1 and M2 rails, M5 and M6 straps, supply pins on M6, nothing above M6
Top         Rails and M5/M6 straps in the strips. M7 carries vias only. An M8/M9
            mesh covers the die except the keep-out and drops onto the tiles' M6
            pins and the SRAMs' M4 supply stripes
=========== ======================================================================

The top is fed at the cluster grid's points on M9, not over each strap.

Each stack from an M6 bar to an M9 strap has four cut columns, which keeps its
M7 landing 630 nm wide, under the deck's 640 nm limit for M7 (a landing as wide
as the 1.6 um strap broke it at every crossing in top run 15). Rows stop 2.4 um
from a macro in y, past the 2.1 um that the grid keeps clear around each tile,
so that the first row above the array has a rail that the strip's M5 straps
reach.

The tile rows stand 58.032 um apart, which is not a whole number of the tiles'
5.4 um supply pitch, so the grid takes its strap phase from each tile row in
turn: each row owns the band of the die out to the channel midpoints, and the
strips' M6 straps and the M8 straps in that band follow that row's bars. With
one phase for the whole die, pdngen left M8 out over three of the four rows and
over the west strip beside them (top run 20), and the west strip's VSS current
ran 20 to 45 um along M9 to its nearest feed points. M8 and M9 straps are 2.0 um
wide, with the M9 centres kept under the feed points, and the SRAMs get M5
straps at 2.5 times the strips' density down to their M4 supply bars. The drop
by segment, before and after, is in ``runs/top_ir_grid.rst``.

IR drop
~~~~~~~

Static IR drop is limited to 3% of the supply per rail. A cell in a tile sees
the top's drop at the tile's pins plus the drop inside the tile, so the limit
is shared between the levels:

========== ======== ===================
Level      Share    At 0.70 V (TT)
========== ======== ===================
Tile       0.25%    1.75 mV
Top        2.75%    19.25 mV
Total      3%       21 mV
========== ======== ===================

The tile takes the small share because its supply pins cover it on M6 and its
straps are close together, so its current runs a short way. The top carries
its cells, the eight SRAMs at 6 mW each (48 mW) and the current of all eight
tiles, through an M9 mesh fed at sparse points. An estimate of such a mesh on
this kit gave 1.3 to 2.7% depending on the feed points, so the mesh's strap
width and pitch are set to hold it at 2.75%.

The top's sign-off adds the measured power of each tile at its pins, taken
from the tile's run (11.36 mW, tile run 4), so the mesh is sized and checked
for the total of top cells, SRAMs and tiles. Top run 29 drops 2.25% (15.7 mV) on
VDD, inside the top's 2.75%, and 2.86% (20.0 mV) on VSS, over it, at the
south-west result SRAM, which sits 30 to 45 um of M8 from its nearest VSS feed
points. The west strip has no VSS feed of its own, so the M8 strap nearest each
row of feed points now carries that row's net, and all M8 west of the first VSS
feed column is VSS, the VDD straps there being cut back to x = 56.66 um. Run 29's
database with that grid rebuilt reads VDD 2.15% and VSS 1.88% in sign-off's IR
check alone, and top run 33, the first full build with it, drops 2.15% (15.1 mV)
on its worse rail, inside the top's 2.75%. The tile drops 0.124% (tile run 4), inside its 0.25%. The SRAMs' 6 mW each rests on their typical-only
view and is an estimate.

DFT
---

The design uses full scan. All registers except those of the reset
synchronizers and the eight scan entry registers are SDFHx1 scan flops in the
final netlist, and no DFFHQx4 remains. No scan flop has an asynchronous reset,
so all registers use a synchronous reset, and only the reset synchronizers stay
out of the chains.
All clock gates take ``scan_en`` on their test enable.

============ =========================================== ===========
Chains       Registers                                   Clock
============ =========================================== ===========
0 to 3       Tile column 0, tiles r0 to r3 in turn       ``clk``
4 to 7       Tile column 1, tiles r0 to r3 in turn       ``clk``
8, 9         The top's ``clk`` registers                 ``clk``
10           The top's ``ring_clk`` registers            ``ring_clk``
============ =========================================== ===========

Each tile has four chains, and a chain crosses tiles only down a tile column.
Chains 0 to 7 enter the array at tile row 0, about 255 um from their pins on
the south edge. Each first passes a plain register in the top (``scan_entry_q``),
which splits that wire into two cycles, so the port keeps its budget of half a
period. The entry register shifts in both modes and adds one flop to its chain.
The top's own chains start and end at the flops nearest their pins for the
same reason.
The top's chains take the flops of one clock gate together, in slices 30 um
deep from north to south, so that a chain walks each strip along its length and
crosses the die between strips only where it must. Grouped by gate alone, top
run 15's chains hopped from the south strip to the north one, and such a hop was
its worst setup path at SS.
Once the clock tree is built, ``flow/top/scan_reorder.tcl`` stitches chains 8
to 10 again by clock-tree leaf: the flops of one leaf net follow each other, and
the chain steps between leaves in an order that keeps both wire and the hold
skew of each step small (2 um of wire counted for each ps of skew over 5 ps).
Hops within one leaf need no hold buffer, while a hop between two leaves pays
the derates on the clock paths that the two flops do not share. On top run
20's tree this took the shift hops with negative hold at FF from 351 to 102 and
the chains' wire from 15.72 to 14.88 mm (placement parasitics).
Chains stay within one clock domain and do not end on the first stage of a
synchronizer. SDFHx1 has only a QN output, so a chain inverts once per flop. In
shift both clocks run at 100 MHz. The chains are stitched by the flow, so the
RTL ties ``scan_out`` low.

Modes and constraints
---------------------

Constraints are written per mode (func and shift) and arranged by clock and
interface. Both modes are timed at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
with the kit's single RC set. Setup is met at SS, and hold at both.

=============================== =======================================================
Item                            Value
=============================== =======================================================
Setup uncertainty               28 ps, both clocks, both modes
Hold uncertainty                8 ps, both clocks, both modes
Derates                         5% early and late on cells and nets, 10% on the SRAMs
                                (only a typical view)
Port drivers and loads          BUFx4_ASAP7_75t_L, 10 fF
Clock slew at register pins     60 ps at TT
=============================== =======================================================

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, and the
registers on port paths are kept close to that mean. The minimum delay is 0 on
all ports. What is left inside the block in func at SS:

================ ========== ========= =============================================
Ports            Budget     Clock     Left inside, period less budget and 28 ps
================ ========== ========= =============================================
``issue_*`` in   420 ps     ``clk``   489 ps to the issue register
``issue_ready``  420 ps     ``clk``   489 ps from the port gate and queue level
                                      registers
``result_ready`` 375 ps     ``clk``   534 ps into the result queue's pop logic
``result_*`` out 375 ps     ``clk``   534 ps from the result register
``ring_*``       5 ns       ring_clk  4.97 ns
``scan_*``       half the   chain's   441 ps on ``clk``, 4.97 ns on ``ring_clk``
                 period     clock     and in shift
================ ========== ========= =============================================

The scan budgets are set here. In shift the other ports keep their func
budgets in ns. A minimum input delay of 0 means the path from an issue pin
to the issue register must cover the flop's hold time, 8 ps and the register's
offset from the mean clock. We expect at most one BUFx2 per issue input for
this, 577 x 0.073 = 42 um2, about 1.3% of the top's cells.

Inside the array, a tile's inputs take a maximum delay of 330 ps and a minimum
of -17 ps (see `Hold between tiles`_), and its outputs a maximum of 609 ps and a
minimum of 0. A sender may take 300 ps from its clock to its pin, and the
channel and the skew between tiles another 30 ps, which gives the 330 ps. The
same 300 ps for the tile's own outputs leaves 937 - 28 - 300 = 609 ps outside.

Exceptions
~~~~~~~~~~

Each exception has a written reason in the constraints. Those planned are:

- In func, ``scan_en`` is held at 0 by case analysis, and in shift at 1,
  because that is what defines the modes.
- In func, the top's paths to scan data inputs (``SI``) are false. With
  ``scan_en`` at 0 every scan flop's mux selects ``D``, so a value at ``SI`` is
  never captured; OpenSTA still times the ``SI`` checks whatever ``SE``'s case.
  Shift mode times those paths at its own clock.
- In func, the top's paths to the tiles' ``scan_in`` pins are false for the
  same reason one level down. The tile's timing view times those pins whatever
  ``scan_en`` is, and top run 33's three worst setup paths (-158.8 ps, from the
  scan entry registers at the south edge into ``u_tile_r0_c0``) were such paths.
  ``make check-scan-in-reach`` proves the three conditions on the routed
  databases of both levels: each tile ``scan_in`` reaches only SI pins of scan
  flops, through buffers at most; each such flop's ``SE`` follows the tile's
  ``scan_en`` without inversion; and each tile's ``scan_en`` follows the top's
  port, which func holds at 0. The check was seen failing on a tile whose
  ``scan_in[0]`` also drives a flop's ``D`` and on a top whose
  ``u_tile_r0_c0/scan_en`` hangs on ``rst_n`` (``tests/cases/scan_in_reach_bad.tcl``).
- Paths between ``clk`` and ``ring_clk`` are bounded by a maximum delay of
  937 ps without clock latency, and have no hold check. Each such path is a
  request or acknowledge into a two-flop synchronizer, or data held still until
  the synchronized request is seen at least two edges later.
- The held fields of the crossings have a bound of 1.5 core periods
  (1,405.5 ps) without clock latency, in place of one period. The ring
  endpoint loads ``access_write``, ``access_index``, ``access_wdata`` and
  ``power_data`` only at the ``ring_clk`` edge that raises their request, and
  the core registers read them at the ``clk`` edge after their two-flop
  synchronizer shows it, two edges after its first stage took the request. So
  a field launched with its request has two core periods, less the skew
  between the synchronizer and the reading register and that register's setup
  time, for which the bound leaves half a period (468 ps; the whole top tree
  spread its registers over 214.4 ps in top run 34). The answer
  (``access_rdata``, ``access_error``) is loaded only at the ``clk`` edge that
  raises ``access_ack`` and read by the endpoint two ``ring_clk`` edges after
  that. ``make check-crossing-held`` asserts these premises in every test of
  the top's bench: Verilator ``--assert`` with checkers bound into both sides
  (``tb/checks/mta_crossing_held.sv``), which require the fields unchanged at
  the two ``clk`` edges before each read, changed only at a ``ring_clk`` edge
  before which their request was low, the answer changed only as the
  acknowledge rises, and the answer unchanged over the endpoint's read. The
  check fails if any premise was never exercised, and was seen failing on a
  core side with a one-stage synchronizer and on an endpoint that loads the
  fields while a request is up (``tests/cases/crossing_held_*.patch``). With
  the one-period bound alone, the endpoint had to stay beside the core
  registers in the north strip, and every ring net crossed the tile array
  unbuffered (see Floorplan).
- ``rst_n`` and ``ring_rst_n`` are bounded the same way into their reset
  synchronizers, whose release is timed on their clock.

Targets
-------

The specification's targets and how each is checked:

===================================== ============================================ ===============================
Target                                Value                                        Checked by
===================================== ============================================ ===============================
Period                                937 ps (``clk``), 10 ns (``ring_clk`` and    Sign-off timing
                                      shift)
Corners                               SS 0.63 V 100 C with 5% OCV, hold also at    Sign-off timing
                                      FF 0.77 V 0 C
Uncertainty                           28 ps setup, 8 ps hold                       Sign-off constraints check
Issue port                            420 ps in and out                            Sign-off constraints check
Result port                           375 ps in and out                            Sign-off constraints check
Ring ports                            5 ns in and out                              Sign-off constraints check
Core clock skew                       100 ps over all registers of tiles and top   Flat timing script
Insertion delay                       595 ps                                       Flat timing script
Hold buffers                          under 8% of cell area at each level          Hold buffer area script
Threshold voltage                     SLVT at most 25% of cells, LVT unrestricted  VT share script
Utilization                           58% in the tile, 52% at the top              Utilization script
Channels                              plain, at most 10 um                         Utilization script
Static IR drop                        3% per rail (0.25% tile, 2.75% top), 6 mW      Sign-off ir at both levels
                                      per SRAM
Layers                                tile M1 to M6, top M1 to M7, M8 and M9       Sign-off routing
                                      power
Sustained rate                        1.0 outer product per cycle into one ZA      Workload run
                                      tile
Slice read latency                    at most 16 cycles                            Workload run
Twin pins                             each neighbour-facing pair on one track      Pin check script
===================================== ============================================ ===============================

Verification
------------

A reference model is written from this document and from :doc:`interface`
before the RTL. The self-checking testbench drives the top, and is written from
the documents by someone other than the RTL's author. Its runs are:

============== ===============================================================
Run            What it exercises
============== ===============================================================
workload       Outer products streamed into one ZA tile, and slice reads
               through empty queues. Prints ``FIGURE outer_products_per_cycle``
               (at least 1.0) and ``FIGURE read_latency_cycles`` (at most 16),
               and gives the activity for power.
random         A random op mix with random masks against the reference model
backpressure   ``result_ready`` held low: 128 reads and 128 more ops taken
               before ``issue_ready`` falls
reset_core     Core reset between edges in mid-traffic with ``issue_valid``
               and ``result_ready`` high, then zero, check, and an op in the
               first cycle that ``issue_ready`` is high
reset_ring     Ring reset in mid-traffic, core traffic running on, and a ring
               access right after
ring           All registers, core-domain accesses during a core reset, and a
               throttle set before a core reset still in force after it
review         The directed cases of the design review (see
               :doc:`design_review`)
============== ===============================================================

A second build of the same testbench sets ``MULTS_PER_CELL`` to 2 and runs the
random op mix. The project's scripts cover flat timing across the hierarchy
(with the tile-to-tile paths reported apart), skew and insertion over all
registers, utilization and channel widths, hold buffer area and SLVT share, the
twin pin check, a scan shift simulation through each chain, and a four-state
simulation in which no control output is unknown after reset.

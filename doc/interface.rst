Interface
=========

Helmsley-MTA is seen from outside as one issue port, one result port, a register
ring, scan and two clock domains. Every op behaves as if the ops before it had
finished: the scoreboard and queues inside never change a result, only when it
appears. This page gives what a testbench needs to check the block from its pins.

Clocks and resets
-----------------

============== ============ =========================================================
Port           Direction    Description
============== ============ =========================================================
``clk``        in           Core clock, 937 ps (1.067 GHz) in the functional mode
``rst_n``      in           Core reset, active low, asynchronous to ``clk``
``ring_clk``   in           Ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n`` in           Ring reset, active low, asynchronous to ``ring_clk``
============== ============ =========================================================

Both resets must stay low for at least four cycles of their own clock with that
clock running. Each reset acts only on its own domain.

Core reset
~~~~~~~~~~

``rst_n`` is taken into ``clk`` by a reset synchronizer and then by one more
register, the port gate. ``issue_ready`` and ``result_valid`` are the port
gate's output ANDed with the logic behind them, so they change only on rising
edges of ``clk``. They are low from the first ``clk`` edge after ``rst_n`` falls
(the edge at which the synchronizer has already cleared) until the block is
ready again. The control logic behind the ports takes its synchronous reset from
the port gate, so it resets one edge after the ports close. An op accepted on the
edge at which the ports close is therefore taken in by logic that is still
running, and then dropped with the other ops in flight.

A core reset alone:

- empties the operand queue and the result queue and drops every op in flight,
  so no result is returned for a read accepted before the reset,
- clears the status and error flags and the event counters,
- leaves every ZA tile undefined until it is zeroed or written, because an op in
  flight may have updated some elements and not others,
- does not touch the ring registers, and the ring keeps running (see `Register ring`_).

After ``rst_n`` rises, ``issue_ready`` rises once the synchronizer has released
and the power controls have been copied from the ring domain into the core
(see `Power controls across resets`_). With ``ring_clk`` running, the ring out
of reset and no ``POWER_CTRL`` write in progress, this takes at most 16 ``clk``
cycles after ``rst_n`` rises. A ring in reset or a write in progress holds
``issue_ready`` low until the copy lands. The first op may be issued in the first
cycle in which ``issue_ready`` is high. Before ``clk`` has run for two edges with ``rst_n`` low,
``issue_ready`` and ``result_valid`` are unknown, so the issuer must not act on
them while it is itself in reset.

Ring reset
~~~~~~~~~~

``ring_rst_n`` is synchronized into ``ring_clk`` the same way, with its own port
gate. Until the endpoint leaves reset, ``ring_out`` is held idle (all zeros)
from the first ``ring_clk`` edge after ``ring_rst_n`` falls and ``ring_in`` is
ignored from the second. A request sampled at the first edge gets no response
and is handled like an access cancelled by the reset. As with the core,
``ring_out`` is unknown at power-up until ``ring_clk`` has run for two edges
with ``ring_rst_n`` low. The endpoint leaves reset on the third ``ring_clk``
edge after ``ring_rst_n`` rises (two synchronizer stages and the port gate), so
the first flit that it acts on is the one sampled at the fourth edge. A ring
reset alone returns the ring-domain registers to their reset values, cancels an
access that is waiting on the core, and leaves core traffic running. The core
receives the reset values of the power controls within eight ``ring_clk`` cycles
after ``ring_rst_n`` rises. A core access cancelled by a ring reset may still be
carried out by the core, which is harmless because every core register write is
idempotent.

Issue port
----------

The issue port is on the west edge and uses ``clk``. An op is accepted on a
rising edge of ``clk`` at which ``issue_valid`` and ``issue_ready`` are both high.
``issue_ready`` does not depend on ``issue_valid`` in the same cycle. An op that
has not been accepted may be changed or withdrawn.

=================== ============ ==============================================
Port                Direction    Description
=================== ============ ==============================================
``issue_valid``     in           An op is offered
``issue_ready``     out          The block can take an op at the next edge
``issue_op``        in [63:0]    The op, encoded below
``issue_row_data``  in [255:0]   Row vector (group i in bits 32i+31 to 32i)
``issue_col_data``  in [255:0]   Column vector (group j in bits 32j+31 to 32j)
=================== ============ ==============================================

Op encoding
~~~~~~~~~~~

============ ========== ====================================================
Bits         Field      Meaning
============ ========== ====================================================
[3:0]        ``kind``   Operation, table below
[5:4]        ``za``     ZA tile, 0 to 3
[7:6]        --         Ignored
[10:8]       ``slice``  Row or column index s of a slice op
[15:11]      --         Ignored
[23:16]      ``rmask``  Row mask, bit i for element row i
[31:24]      ``cmask``  Column mask, bit j for element column j
[63:32]      --         Ignored
============ ========== ====================================================

========= =============== ============================================================
``kind``  Op              Effect on ZA tile t = ``za``
========= =============== ============================================================
0001      ``MOPA``        acc[t][i][j] += dot4(row group i, column group j) where
                          rmask[i] and cmask[j] are both set
0010      ``WRITE_H``     acc[t][s][j] = column group j where cmask[j] is set
0011      ``WRITE_V``     acc[t][i][s] = row group i where rmask[i] is set
0100      ``ZERO``        acc[t][i][j] = 0 where rmask[i] and cmask[j] are both set
1000      ``READ_H``      returns one slice: element j is acc[t][s][j] where cmask[j]
                          is set, else 0
1001      ``READ_V``      not supported: returns one slice of zeros and sets the
                          error flag ``unsupported_read``
1010-1111 reserved read   as ``READ_V``
0000,     reserved        dropped: no effect, no result, counted in ``EVT_DROPPED``
0101-0111                 and flagged in ``reserved_op``
========= =============== ============================================================

Every encoding with ``kind[3]`` set returns exactly one slice, so an issuer that
counts its reads by that bit stays in step with the result port.

A row or column group is 32 bits. In ``MOPA`` it holds four signed int8 values,
byte k in bits 8k+7 to 8k::

    dot4(a, b) = a[0]*b[0] + a[1]*b[1] + a[2]*b[2] + a[3]*b[3]

and the sum is added to the int32 accumulator in two's complement, wrapping
modulo 2^32. For example, row group 0x7F7F7F7F and column group 0x81818181 give
4 * (127 * -127) = -64516, and an accumulator holding 0x7FFFFFFF that gains 1
becomes 0x80000000. In ``WRITE_H`` and ``WRITE_V`` the 32-bit group is written as
it is. The mask that a slice op does not name (``rmask`` for ``WRITE_H`` and
``READ_H``, ``cmask`` for ``WRITE_V``) is ignored.

Result port
-----------

The result port is on the south edge and uses ``clk``. A slice is taken on a
rising edge at which ``result_valid`` and ``result_ready`` are both high. Slices
come back in the order in which their reads were accepted, one for each op with
``kind[3]`` set. ``result_valid`` does not depend on ``result_ready``, and
``result_data`` holds still while ``result_valid`` is high and the slice has not
been taken. ``result_valid``, once high, stays high until the slice is taken,
except in a core reset.

================= ============ ============================================
Port              Direction    Description
================= ============ ============================================
``result_valid``  out          A slice is offered
``result_ready``  in           The register file takes it at the next edge
``result_data``   out [255:0]  Element j in bits 32j+31 to 32j
================= ============ ============================================

Ordering and hazards
--------------------

Results are those of sequential execution in the order of acceptance. The cases
where two ops meet on one element or resource are these:

========================================== ==============================================
Case                                       Outcome
========================================== ==============================================
``MOPA`` then ``MOPA`` into one ZA tile    Both accumulate, back to back, with no stall
``MOPA`` or write, then ``READ_H`` of an   The read returns the updated value. The
element that it wrote                      scoreboard holds the read back one cycle.
``READ_H`` then a write of the same        The read returns the old value, with no stall
element
``MOPA`` then ``WRITE_H``/``WRITE_V`` or   The later op's value stands, with no stall
``ZERO`` of the same element
Ops into different ZA tiles, or masks      No interaction and no stall
that do not overlap
Two reads of one slice                     Both return the same value. A read never
                                           writes, whatever its vectors hold.
Operand queue full (128 ops waiting)       ``issue_ready`` low
Result queue full                          Reads wait at the queue head, other ops wait
                                           behind them in order, and ``EVT_STALLS``
                                           counts the cycles
Reserved op                                Dropped in order in one dispatch slot,
                                           counted and flagged
``READ_V`` or reserved read                A zero slice in its place in the result
                                           stream, never held by the scoreboard
========================================== ==============================================

The operand queue holds at most 128 ops between acceptance and dispatch. The
result queue holds at most 128 slices, counting reads dispatched into the array
whose slices have not yet been taken at the result port. With ``result_ready``
held low, the block therefore takes 128 reads into the result queue and 128 more
ops into the operand queue before ``issue_ready`` falls.

Rate and latency
~~~~~~~~~~~~~~~~

With ``throttle`` at 0 the block dispatches one op a cycle, including ``MOPA``
back to back into one ZA tile (256 multiply-accumulates a cycle). A read
accepted on edge n, through empty queues and with ``result_ready`` high, is
taken at the result port on edge n + L with L at most 16.

Register ring
-------------

The ring is a chain of stations on ``ring_clk``. Each station registers
``ring_out``, so a flit takes one ``ring_clk`` cycle through it.

============== ============ ==================================
Port           Direction    Description
============== ============ ==================================
``ring_in``    in [47:0]    Flit from the previous station
``ring_out``   out [47:0]   Flit to the next station
============== ============ ==================================

======= ============ =========================================================
Bits    Field        Meaning
======= ============ =========================================================
[47]    ``valid``    The slot holds a flit; an idle slot is all zeros
[46]    ``response`` 0 for a request, 1 for a response
[45]    ``write``    Write request, or the response to one
[44]    ``error``    In a response: the access failed (see below)
[43:40] ``hops``     In a request: stations still to pass before the target
[39:32] ``address``  Register address
[31:0]  ``data``     Write data, or read data in a response
======= ============ =========================================================

A station forwards a response unchanged, and a request with ``hops`` above 0
with ``hops`` less one. A request with ``hops`` of 0 is for this station:

- A ring-domain register, or an unmapped address, is answered in the same slot:
  ``response`` is set, ``data`` is the read value (a write returns the data
  written), and ``error`` is set for an unmapped address with ``data`` 0.
- A core-domain register, with ``core_in_reset`` clear and no access waiting, is
  taken off the ring (the slot leaves idle) and passed to the core by a request
  and acknowledge handshake. The response goes out later in the first idle
  input slot, with ``hops`` 0, and carries the read value, or for a write the
  data written.
- A core-domain register while ``core_in_reset`` is set is answered in the same
  slot with ``data`` 0 and ``error`` set, so no access waits on a domain in
  reset. Note that ``core_in_reset`` stays set for up to about three
  ``ring_clk`` cycles after ``rst_n`` rises.
- Any request for this station, ring-domain registers included, while an earlier
  core-domain access is waiting (until its response has gone out, also while a
  busy ring holds it) is answered in the same slot with ``data`` 0 and ``error``
  set. A refused ``POWER_CTRL`` write is not carried out.
- A core-domain access that is waiting when a core reset begins is answered
  with ``data`` 0 and ``error`` set once the endpoint sees ``core_in_reset``, or
  normally if the core answered first. A write that was waiting may or may not
  have landed, and is cleared by the reset in any case.

Registers
~~~~~~~~~

======= ==================== ====== ====== ===============================================
Address Name                 Domain Access Contents
======= ==================== ====== ====== ===============================================
0x00    ``ID``               ring   RO     0x4D544131
0x01    ``POWER_CTRL``       ring   RW     [0] ``idle_gate_en`` (reset 1),
                                           [1] ``clock_gate_override`` (reset 0),
                                           [3:2] ``throttle`` (reset 0), other bits 0
0x02    ``RING_STATUS``      ring   RO     [0] ``core_in_reset``, [1] ``controls_pending``
0x10    ``STATUS``           core   RO     [7:0] operand queue level (0 to 128),
                                           [15:8] result queue level (0 to 128),
                                           [16] ``busy``, [17] ``reserved_op``,
                                           [18] ``unsupported_read``
0x11    ``ERROR``            core   RW1C   [0] ``reserved_op``, [1] ``unsupported_read``
                                           (writing 1 clears a flag)
0x12    ``EVT_OPS``          core   RW     Ops accepted at the issue port
0x13    ``EVT_MOPA``         core   RW     ``MOPA`` ops dispatched
0x14    ``EVT_STALLS``       core   RW     Cycles with an op at the queue head that was
                                           not dispatched (at ``MULTS_PER_CELL`` = 2 the
                                           second beat of a ``MOPA`` is a dispatch)
0x15    ``EVT_BACKPRESSURE`` core   RW     Cycles with ``result_valid`` high and
                                           ``result_ready`` low
0x16    ``EVT_DROPPED``      core   RW     Reserved ops dropped
other   --                   --     --     Error response
======= ==================== ====== ====== ===============================================

A write to a read-only register (``ID``, ``RING_STATUS``, ``STATUS``) is answered
normally with the data written and changes nothing. Bits that the table does not
list read 0.

Counters are 32 bits and wrap. A write sets a counter to the data written. The
counters, ``STATUS`` and ``ERROR`` are cleared by a core reset and kept through a
ring reset. ``busy`` is set while any op is queued, waiting at the result port,
or dispatched within the last 16 cycles (the array's depth with margin). ``core_in_reset`` is the core reset as seen in ``ring_clk``,
after a two-flop synchronizer.

Power controls
~~~~~~~~~~~~~~

``throttle`` limits ``MOPA`` dispatch to one every 2^``throttle`` cycles, for
the cluster's thermal sensor. The cycles are counted from the previous
``MOPA``'s dispatch, so a ``MOPA`` after a longer gap is not held.
``idle_gate_en`` lets the array's clock gate close once the array has been idle
for 16 cycles; the gate opens again before the next op reaches the array, so the
gate never changes a result. ``clock_gate_override`` holds the array's clock
gate open whatever ``idle_gate_en`` says.

Power controls across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``POWER_CTRL`` lives in the ring domain and is written only from the ring, also
while the core is in reset. The core uses a copy that the endpoint keeps equal
to it: a change, the end of a ring reset and the end of a core reset each start
a transfer by request and acknowledge, with the data held still while it
crosses. ``controls_pending`` is set from the change until the core has
acknowledged. The core acknowledges also while it is in reset, so
``controls_pending`` can clear during a core reset, and the core takes the
acknowledged value as it leaves reset. After a core reset the core keeps
``issue_ready`` low until the first transfer has landed, so a throttle set
before the reset is in force for the first op after it. This holds for every
write that lands at least four ``ring_clk`` cycles (40 ns) before ``rst_n``
rises. A write that lands closer to the release races it across the clock
domains, and may take effect a few tens of ns after ``issue_ready`` has risen.

A ring reset holds ``issue_ready`` low only once the endpoint has acted on it. A
ring reset that begins less than three ``ring_clk`` cycles before ``rst_n`` rises
may let the core take the copy that it held before the ring reset, which the
reset values then replace. After a ring reset the core runs on with its old copy
until the reset values arrive.

Scan
----

=============== ============ ===============================================
Port            Direction    Description
=============== ============ ===============================================
``scan_en``     in           Shift when high; 0 in the functional mode
``scan_in``     in [10:0]    Chain inputs
``scan_out``    out [10:0]   Chain outputs
=============== ============ ===============================================

Chains 0 to 3 run down tile column 0 (tiles r0 to r3), chains 4 to 7 down tile
column 1, each behind one entry register in the top, chains 8 and 9 through the top's ``clk`` registers and chain 10
through its ``ring_clk`` registers. Scan flops invert (``SDFHx1`` has only QN),
so a chain's output is its input inverted once per flop. In shift mode both
clocks run at 100 MHz. The chains are stitched by the flow, so in the RTL
``scan_out`` is tied low.

Tile ports
----------

``mta_tile`` holds element rows 2r and 2r+1 and element columns 4c to 4c+3 of
tile (r, c). Its ports connect only to the top and to its neighbours.

================ ============ ==========================================================
Port             Direction    Description
================ ============ ==========================================================
``clk``          in           Array clock (after the top's idle gate)
``sync_rst_n``   in           Synchronous reset from the top, one register per tile
``row_in_data``  in [63:0]    Row bus data, rows 2r (bits 31:0) and 2r+1 (bits 63:32)
``row_in_en``    in [1:0]     Row enables
``row_out_data`` out [63:0]   Registered copy to the east neighbour
``row_out_en``   out [1:0]    Registered copy to the east neighbour
``col_in_data``  in [127:0]   Column bus data, column 4c+k in bits 32k+31 to 32k
``col_in_en``    in [3:0]     Column enables
``col_in_ctrl``  in [7:0]     Op control word
``col_out_data`` out [127:0]  Registered copy to the south neighbour
``col_out_en``   out [3:0]    Registered copy to the south neighbour
``col_out_ctrl`` out [7:0]    Registered copy to the south neighbour
``rd_in``        in [127:0]   Read chain from the north neighbour (tied low in tile row 0)
``rd_out``       out [127:0]  Read chain to the south neighbour
``scan_en``      in           Scan shift
``scan_in``      in [3:0]     Chain inputs
``scan_out``     out [3:0]    Chain outputs (tied low in the RTL)
================ ============ ==========================================================

=========== ============ ==================================================
Bits        Field        Meaning
=========== ============ ==================================================
[0]         ``valid``    An op is on the buses
[3:1]       ``op``       001 accumulate, 010 write column data, 011 write row
                         data, 100 zero, 101 read; others do nothing
[5:4]       ``za``       ZA tile
[6]         ``pass``     Second beat of an accumulate when ``MULTS_PER_CELL`` is 2
[7]         --           0
=========== ============ ==================================================

Each bus register loads its data only when its enable is set, and loads
``valid``, the enables and the control word every cycle, cleared by
``sync_rst_n``. A read with row enable e set in tile row r drives element row 2r+e
of every column into ``rd_out`` (0 where the column enable is clear); in any
other cycle ``rd_out`` takes ``rd_in``. Cell (i, j) writes ZA tile ``za`` only when
``op`` is a write kind and both its row and column enables are set. At
``MULTS_PER_CELL`` = 2 a cell multiplies bytes 0 and 1 on the first beat and bytes
2 and 3 on the beat with ``pass`` set, adding each half to the accumulator.

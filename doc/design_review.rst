Design review
=============

Before design work started, the plan of the block was checked by working
concrete cases through it step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding below was shown with a
failing case, and the plan was then fixed. R1 to R13 came from the first pass.
S1 to S3 came from a second pass over the reset and power-control rules, and
their fixes are part of :doc:`interface`. The fixes are written into
:doc:`spec`.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The bus valid and enable flops were gated by their own incoming bit, so
       they could not load 0. An outer product with ``rmask`` 0xFF followed by
       one with 0x01 left rows 1 to 7 enabled with the old row data, and one
       outer product followed by ten idle cycles turned an element of 4 into 44.
     - Serious
     - Only the 32 data bits of a bus are gated, by their incoming enable. The
       valid bit, the enables and the control word are clocked every cycle and
       cleared by ``sync_rst_n``. A gate in front of a register with a reset
       value opens during reset.
     - Bench run ``review``: full masks, then ``rmask`` 0x01, then ten idle
       cycles, then a read of each row. Bench runs ``mix`` (two seeds).
   * - R2
     - The accumulator gate and write condition had no op-kind term. A
       ``READ_H`` of row 0 with a full column mask and non-zero vector fields,
       after an outer product that left 4, returned 4 and wrote 8 back, so a
       second read returned 8.
     - Serious
     - An element is written only when the op writes (outer product, slice
       write, zero), its ZA tile matches and both enables are set.
     - Bench run ``review``: repeated reads of one slice with random vector
       fields return the same value.
   * - R3
     - A core reset in mid-traffic. ``issue_ready`` and ``result_valid`` came
       from synchronously reset flops, so on the edge at which reset took hold
       an op could be accepted and lost, or a slice handed out from a queue
       being emptied. At power-up, before the clock ran, both were unknown.
     - Serious
     - Both outputs were gated by the reset synchronizer's output, which clears
       asynchronously, and ``ring_out`` was held idle the same way. S1 replaces
       this gating and narrows the power-up clause.
     - Bench run ``core_reset``. Four-state reset simulation.
   * - R4
     - ``MULTS_PER_CELL`` = 2. An outer product dispatched at cycle d and a zero
       of another ZA tile at d+1. The zero overwrote the bus registers that the
       second pass needed, so ZA tile 0 kept half of each dot product, and a
       read at d+2 sampled before the second pass landed.
     - Serious
     - At 2 an outer product takes two dispatch slots, the second with the
       ``pass`` bit in the control word, and the scoreboard records both beats
       as writes.
     - The separate ``MULTS_PER_CELL`` = 2 bench, with the random op mix.
   * - R5
     - With a die about 248 x 297 um, the keep-out's lower edge at 252 um caps
       the array's top edge. The 210 um array and a row of upright SRAMs
       (46.8 um) in both the north and the south strip need 304 um of height.
       Turning the SRAMs by 90 degrees would lay their M4 pins and supply
       stripes across M4's direction.
     - Serious
     - The op SRAMs moved to the north strip (four upright SRAMs), the result
       SRAMs to the south end of the west strip, and the south strip keeps
       logic and pins only (about 30 um). The array's top edge sits below the
       keep-out, and the column feeder continues in the gap. SRAMs stand
       upright only.
     - Top run 11: ``make top-check`` passes 984 checks on the placed top
       (SRAMs upright, keep-out clear, utilization 50.8%), picture in its run
       record.
   * - R6
     - Hold at the SRAM inputs. The SRAMs need 50 ps of hold at every corner,
       and a flop gives 31 to 35 ps of clock-to-QN at FF. Two to five buffers
       on each of the 1,728 switching SRAM inputs come to 250 to 630 um2,
       against an 8% allowance of about 264 um2 for the whole top.
     - Serious
     - Each SRAM is clocked about 40 ps ahead of the flops that feed it, on its
       own branch inside the skew window. Write paths keep about 600 ps of
       setup slack.
     - Top run 11: SRAM clock arrivals 545.6 to 575.5 ps against a target of
       566.3 ps at the tree stage. Top run 17, routed: hold buffers 11.66% of
       the top's cell area (``make check-cell-mix``, over the 8% allowance;
       run 15: 8.29%); SRAM clock pins from 53 ps behind to 95 ps ahead of
       the registers' mean (``make check-clock-tree``), not the 40 ps ahead
       planned.
   * - R7
     - The cell gave slice writes priority over an accumulate in the same
       stage-2 cycle. Each stage holds one op, so the two cannot meet, and the
       mux would be dead logic with surviving mutants.
     - Minor
     - The priority was dropped. All writes land in stage 2 in program order.
     - Sign-off mutants.
   * - R8
     - A core reset lands while an outer product is in tile rows 0 and 1 but
       still in the feeder for rows 2 and 3. Element rows 0 to 3 are updated
       and rows 4 to 7 are not.
     - Minor
     - No logic is added. The specification states that each ZA tile is
       undefined after a core reset until it is zeroed or written.
     - Bench run ``core_reset``: core reset in mid-traffic, then zero and
       check.
   * - R9
     - ``READ_V`` is not supported. Dropping it returns no slice, and with no
       tag on the result port each later slice goes to the wrong destination.
     - Minor
     - Each kind with ``kind[3]`` set returns exactly one slice. An unsupported
       read returns zeros and sets ``unsupported_read``.
     - Bench run ``review``: reserved and unsupported ops mixed into traffic.
       Bench runs ``mix`` (two seeds).
   * - R10
     - M7 is vertical and M8/M9 carry power, so no top wire runs east over a
       tile, and tile clock pins on the west edge could not be reached. Tiles
       in different columns share only the root, and 5% OCV on about 275 ps of
       unshared tree adds about 27 ps at FF, so a 45 to 50 ps hop between tiles
       missed hold by 10 to 15 ps.
     - Minor
     - The tile clock pin moved to the middle of the north edge. Each tile
       has its own driver at the west end of the channel above it, delayed
       to match the latest tile. Each tile input carries a delay cell inside
       the tile, set by the tile's minimum input delay.
     - ``make check-flat-timing`` on top run 17 (routed) and tile run 4,
       with the tile-to-tile paths reported apart: tile-to-tile hold
       +112.7 ps at SS and +30.8 ps at FF (run 15: -133.4 and -218.0 ps);
       neighbouring tiles up to 90.6 ps apart against the 20 ps goal.
   * - R11
     - One ICGx1 on a 32-bit accumulator group (about 19 fF) gives about 143 ps
       of clock slew at TT against the 60 ps limit, and the kit bars resizing
       ICG cells.
     - Minor
     - The clock gate wrapper uses ICGx5, and the tree builder may place
       buffers below a gate that still exceeds the limit.
     - Sign-off clocks check at the tile, passed in tile run 4.
   * - R12
     - 2,800 um2 of cells in a 98 x 49 um tile is already 58.3% before taps and
       hold repair, which add about 70 um2.
     - Minor
     - The tile is first sized at 100 x 49.68 um (57.8%). The real outline
       comes from the first synthesis.
     - Utilization script at the tile: 57.8% after routing in tile run 4.
   * - R13
     - The M8/M9 mesh covered the whole die, keep-out included. At about
       1.7 W/mm2 in the west strip, an M9 mesh fed at realistic points dropped
       1.3 to 2.7% against the 2% then given to the top.
     - Minor
     - The mesh is cut out of the keep-out. The IR limit is shared 0.5% to the
       tile and 2.5% to the top, and the top is fed at the cluster grid's
       points on M9.
     - Sign-off ir at the tile (tile run 4, 0.124%) and at the top (top run
       17: VDD 4.06% and VSS 8.55% against 2.5%; over half the VSS pins
       are past 17.5 mV, in the strips that lie 20 to 50 um from the nearest
       VSS feed point).
   * - S1
     - With R3's fix, a core reset dropped ``issue_ready`` and ``result_valid``
       asynchronously, between ``clk`` edges, into an issuer still running on
       ``clk``. A transfer could be seen by one side and not the other, or the
       issuer's flops could go metastable.
     - Serious
     - The ports are gated by the port gate, a register after the reset
       synchronizer, so they change only on ``clk`` edges, and the logic behind
       them resets one edge later. Before ``clk`` has run two edges under
       reset both outputs are unknown, so the issuer must ignore them while it
       is itself in reset.
     - Bench run ``core_reset``: reset between edges with ``issue_valid`` and
       ``result_ready`` high, and an op in the first cycle that
       ``issue_ready`` is high. Four-state reset simulation.
   * - S2
     - The top's IR analysis left out the current of the eight tiles, which
       flows through the top's M8/M9 mesh into the tiles' M6 pins. A mesh sized
       for the top alone would pass and then drop more in use.
     - Serious
     - The top's sign-off adds each tile's measured power at its pins, from the
       tile's run (the sign-off tool's default for a hardened block), and the
       mesh is sized for the total.
     - Sign-off ir at the top.
   * - S3
     - The throttle is set from the ring for the thermal sensor, then the core
       is reset. The core's copy of the power controls returns to its defaults,
       so the first ops after the reset run unthrottled.
     - Serious
     - The power controls live in the ring domain, accept writes during a core
       reset, and are copied to the core after each change and after either
       reset ends. ``issue_ready`` stays low after a core reset until the copy
       has landed. Counters are cleared by a core reset and kept through a ring
       reset. A write that lands shortly before the core's release races it,
       and the interface gives the bound.
     - Bench runs ``ring`` (throttle across a core reset, two quick writes)
       and ``ring_reset`` (core released while the ring is in reset).

Clock structure review
----------------------

The array clock branch and the top's tree were redesigned after top run 20
(see :doc:`spec`, Clocking). The change was checked once more in the same way,
against the requirements and the specification alone, before the first full
run with it. Each finding is listed with its failing case, the fix and the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A rule of double width gives 0.036 um on M2 and M3, 0.048 um on M4 and
       M5 and 0.064 um on M6 and M7, none of which the kit's width tables
       allow (0.018 or 0.09, 0.024 or 0.12, 0.032 or 0.16). Every wire of the
       rule would break a width rule, or the router would leave it on its last
       pass.
     - Major
     - The rule sets only M6 and M7, at the next legal width of 0.16 um with
       its 0.072 um spacing, and leaves M1 to M5 at the default.
     - Top run 28: the detailed route ended clean and every branch net carries
       the rule (``make check-array-branch``).
   * - C2
     - The insertion budget counted only the path to the tile registers, but
       the balance step pulls the tiles to the top registers' mean. With the
       top's mean of 630 ps (top run 17's tree), every register would sit
       35 to 50 ps over 595 ps.
     - Major
     - The budget has lines for the top's registers, balanced to the tiles
       near 505 ps. Clock gates whose registers span more than 60 um are
       copied per group of registers, which brought the top's branches from
       466-639 ps to 379-497 ps before balancing (top run 28, placement
       parasitics).
     - ``make check-clock-tree`` on the routed top (insertion at most 595 ps,
       skew at most 100 ps).
   * - C3
     - The buffers ahead of the array gate are set once, after the tree, on
       placement parasitics that treat the wide M6 and M7 branch as
       default-width wire. The routed branch is then an estimated 14 to 26 ps
       faster, and the tiles land that much ahead of the top's mean.
     - Major
     - Not fixed in the flow. The routed offset between the tiles' and the
       top's mean is read from the clock tree check, and the timing ECO may set
       the buffers ahead of the array gate again on extracted wires.
     - Top run 28 and later, ``make check-clock-tree`` (tile and top means).
   * - C4
     - Both tiles of a row hang on one net driven from its west end, so the
       east tile is late by the delay of 112 um of wire, which subtracts from
       hold on row-bus hops into the east tile at FF: about 17 ps at default
       width.
     - Major
     - The wide M6 rule (C1) was to cut it to an estimated 3 to 5 ps. It did
       not: the extraction gives the wide wire the default resistance, and top
       run 28 has the east tiles 15 to 20 ps late. The term is listed under
       Hold between tiles. Open: a T-shaped row net (trunk to the middle, equal
       legs) would match the two by construction.
     - Top run 28, ``make check-clock-tree`` (15.4 to 20.0 ps east to west in
       rows 1 to 3) and flat hold at FF (tile to tile +67.6 ps).
   * - C5
     - Nothing in the rows branch marked its buffers fixed or its nets
       untouchable, so later legalizing and repair could move the buffers or
       buffer the nets, and the guides would follow whatever pins they found.
     - Major
     - After the tree the seven branch buffers are set FIRM and the eight nets
       dont_touch. The guide step checks each net's pin count and stops
       otherwise.
     - Top run 28's guide step (FLW-0981 with no FLW-0982).
   * - C6
     - Row 0's guide reached 3 um above the pin, into the north strip's first
       cell rows and the column feeder's wires, a different environment from
       the channels of rows 1 to 3.
     - Minor
     - Every row's M6 guide is the 2 um beside the tile's edge, inside the
       band that the power grid keeps clear. That was not enough: in top run 28
       the feeder's M6 jogs broke row 0's net, which hopped onto M4 for about
       90 um, and row 0's tiles came 30 and 47 ps after row 1's. The global
       router now gets almost no M6 in the rows' bands.
     - Top run 28 (the miss), top run 31 (the fix), ``make check-clock-tree``
       and ``make check-array-branch``.
   * - C7
     - The guide step picked row nets by name and never looked at the power
       landings on M7 under the M9 straps.
     - Minor
     - Nets are taken from the branch buffers by instance name, with their
       trunk layer and pin count. One M7 landing column lies inside the H's
       2.3 um guide, which leaves about 1.35 um of free M7 beside it.
     - Top run 28's detailed route and ``make check-array-branch``.
   * - C8
     - Guides steer the router but do not fix the wires: it picks the track,
       may leave a guide to clear a violation, and any later incremental global
       route may save new guides for these nets.
     - Minor
     - ``make check-array-branch`` reads the final DEF and fails unless each
       branch net has 90% of its wire and 90% of its pin span on its trunk
       layer, with the wide rule.
     - The check, seen failing on top run 20's DEF (13 problems in 8 nets).
   * - C9
     - The hold estimate between tiles assumed that neighbouring tiles share
       only the tree's root. They now share a row driver or a north or south
       buffer.
     - Note
     - Hold between tiles in the specification describes the shared points and
       keeps the old 27 ps of OCV, which is now pessimistic.
     - Flat hold at FF on the tile-to-tile paths.
   * - C10
     - Clock slew at the east tile pins was estimated at 45 to 55 ps at SS with
       the wide rule and 70 to 80 ps without it.
     - Note
     - The wide rule (C1).
     - Sign-off clocks group (clock slew at TT).
   * - C11
     - The specification said that no delay cell is used in the branch and that
       the detailed router keeps to guides so that the wires are the ones
       planned, and gave ``clk`` at 135 um.
     - Note
     - The text now says that the buffers ahead of the array gate are shared by
       all tiles, what the guides do and do not hold, and ``clk`` at 145 um as
       placed.
     - Reading of the specification's Clocking section.

Cases that held
---------------

These cases were worked through the plan and found to hold:

- The diagonal wavefront. The row and column halves of an op meet at tile
  (r, c) r + c + 1 cycles after dispatch.
- The read chain, and the collector's one-cycle alignment of the two halves.
- Back-to-back outer products into one ZA tile, with no stall.
- A read right after an outer product into the same elements, which needs
  exactly one stall cycle.
- The even and odd queue banks with a write buffer, at every occupancy. One
  entry turned out to be enough, because it empties and refills on one edge.
- The 12-cycle slice read path, which the bench measures at 12 cycles.
- The accumulate loop (about 490 ps at SS) and the dot-product stage (about
  860 ps with uncertainty and OCV), which is the tile's critical stage.
- The port budgets.
- The pin counts on the tile and die edges.

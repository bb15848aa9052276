Tile run 0: first synthesis with every Vt open to ABC
=====================================================

The first synthesis of ``mta_tile`` gave ABC all three Vt flavours with LVT first,
``ADDER_MAP_FILE`` empty and ``SYNTH_ARGS = -noabc``, hierarchical, at the SS corner.

Result
------

::

   Chip area for top module '\mta_tile': 2961.154260
     of which used for sequential elements: 519.631200 (17.55%)

=========== ======= ======= ======= ============
cells       LVT     RVT     SLVT    SLVT share
=========== ======= ======= ======= ============
23,472      3,673   8,347   11,452  48.8%
=========== ======= ======= ======= ============

ABC's delay script takes the fastest cell wherever it can, so half the cells came out
SLVT, twice the specification's 25% share, before any placement repair had added its own.

Fix
---

Synthesis now bars SLVT (``*_ASAP7_75t_SL`` is added to ``DONT_USE_CELLS`` for the
``tile-synth`` target only). Timing repair in the later stages may still swap a cell to
SLVT on the paths that need it, and the share is counted after each run.

Not checked
-----------

This netlist was used only to try the floorplan and global placement hooks. Its timing
was not judged.

Top run 1: first synthesis of the top
=====================================

Command: ``make top-synth``. The tile has no views yet, so Yosys reads the tile's RTL for
its ports and is meant to keep it a black box.

What failed
-----------

Two attempts at the black box went wrong before the third held:

* ``SYNTH_BLACKBOXES = mta_tile`` (slang's ``--blackboxed-module``) stopped elaboration::

     ERROR: Module `mta_tile' referenced in module `mta_top' in cell `u_tile_r3_c1' does not have a parameter named 'k'.

  slang exports the tile's generate variables as parameters of the black box.

* Elaborating the tile and running ``blackbox mta_tile`` afterwards matched nothing::

     Warning: Selection "mta_tile" did not match any module.

  and the top was synthesized with all eight tiles flattened into it::

        156291 3.17E+04 cells
        19028 5.55E+03   DFFHQNx1_ASAP7_75t_L
          305   97.832   ICGx5_ASAP7_75t_L

  slang elaborates each instance as a module of its own, ``mta_tile$mta_top.u_tile_r0_c0``
  and so on, so no module carries the plain name.

Fix
---

``flow/top/synth_blackbox.tcl`` (``SYNTH_CANONICALIZE_TCL``) empties every
``mta_tile$*`` copy, renames one to ``mta_tile``, retypes all eight instances to it and drops
the rest. Yosys never reads the tile's Liberty, so the top's netlist and its early sign-off
do not wait for the tile's views. A run then took 1 minute instead of 11.

Result
------

On the RTL as it stood at 23:11, with LVT and RVT cells (SLVT and scan flops are barred
until repair, as in the tile's flow)::

   Chip area for module '\mta_top': 14868.795220
     of which used for sequential elements: 1400.029920 (9.42%)

================================ ============ ============
                                 plan         synthesis
================================ ============ ============
top cells                        about 14,000 20,712
without buffers and ties                      19,262
ceiling on the synthesized cells 42,000       
flops                                         4,800
clock gates (ICGx5)                           42
top cell area, um2               about 3,300  2,731
SRAMs                            8            8
================================ ============ ============

The count is 1.5 times the plan's and under the ceiling; the area is below the plan's figure,
which was taken after the clock tree. Half of the flops are the two queues' write and prefetch
buffers (1,088 bits of prefetch in the operand queue alone), so the count follows the queue
design rather than any mapping choice.

Early sign-off on this netlist: ``signoff run signoff/mta_top.toml --early
build/top/results/asap7/mta_top/base/1_synth.v`` gave SIGNOFF PARTIAL (lock, exceptions,
constrained and sdc pass; taps are not judged on a netlist, and the tile's paths are not
judged without its Liberty).

Tile checks seen failing
========================

The CI part of the tile flow fails on bad input. Each case below was run once by hand on
run 2's database and is not repeated in CI.

Floorplan and scan check
------------------------

``tests/cases/mta_tile_pin_moved.def`` holds the 679 pins of run 4's tile (108 x 54 um) with
``row_out_data[5]`` one M4 track (48 nm) above its twin. An unchanged copy of the same pins
passes::

   $ CHECK_DESIGN=tests/cases/mta_tile_pin_moved.def CHECK_ONLY="pins layers" \
       openroad -exit -no_splash scripts/check_floorplan.tcl
   pins: 334 twin pairs
   FAIL: row_out_data[5] is at 32.172 on M4, its twin row_in_data[5] at 32.124 on M4
   check_floorplan: 1 failures in tests/cases/mta_tile_pin_moved.def

Its first version also failed on the good database: it followed a chain only through the
first buffer on a QN net, and repair had buffered the last QN net of every chain. It now
searches through buffers and inverters for the next scan input or the output port.

Design checks after global placement
------------------------------------

``flow/common/design_checks.tcl`` runs at the end of global placement, so ``make tile-place``
stops on any failure. We loaded run 2's ``3_3_place_gp.odb`` and broke one thing at a time:

=========================================== ==================================================
case                                        result
=========================================== ==================================================
SDC naming a port that does not exist       ``CHECK FAILED: SDC: [WARNING STA-0366] port
                                            'scan_enable' not found.``
one input without an input delay            ``There is 1 input port missing set_input_delay``
                                            and ``There is 1 unconstrained endpoint.``
a cell's VDD pin disconnected               ``supply pin _0780_/VDD is not on a POWER net``
=========================================== ==================================================

Each ended in ``[ERROR FLW-0910]``. The tile has no macros, so the macro checks (placed,
inside the core, upright, no overlap) have nothing to judge here and were not seen failing.

OpenSTA only warns about a name that matches nothing, and ``write_sdc`` then drops the
command, so the check reads the project's SDC again and counts each such warning. Its
first version passed the path to ``tee`` inside braces, where the variable was never
substituted, and failed with ``STA-0340`` (cannot open) on every run.

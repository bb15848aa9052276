Top run 6: counters without the stock adder map
================================================

Run 5 left the event counters failing on their own increment::

   Startpoint: u_core_regs.counter[4][0]$_SDFFCE_PN0P_
   Endpoint: u_core_regs.counter[4][31]$_SDFFCE_PN0P_
      0.8   31.3   20.8   94.1 ^ _32048_/CON (HAxp5_ASAP7_75t_SL)
      ...                          (31 half adders and inverters in a row)
      0.7   39.0   29.3  514.8 ^ _32036_/CON (HAxp5_ASAP7_75t_L)

The platform's adder map (``ADDER_MAP_FILE``) turns every adder that Yosys extracts into a
chain of ``HAxp5``/``FAx1`` cells, so a 32-bit increment is a 31-stage ripple, about 950 ps at
SS before any wire. The same chains sat in ``op_level`` and ``result_level``.

Fix
---

``ADDER_MAP_FILE`` is empty in ``flow/top/config.mk``, so Yosys builds its carry lookahead
(the flow's Kogge-Stone map) and ABC maps it against the 937 ps target, as the tile does for
its adder trees.

================================= ============== ==============
                                  run 5          run 6
================================= ============== ==============
synthesized top cells             20,712         20,413
without buffers and ties          19,262         19,103
HAxp5 and FAx1 cells              139            0
cell area, um2                    2,731          2,695
WNS at SS                         -191.4 ps      -120.8 ps
TNS at SS                         -25.6 ns       -4.9 ns
failing endpoints                 378            315
hold, ideal clocks                19.6 ps        19.9 ps
================================= ============== ==============

What is left
------------

========= ===== ================================================================
slack, ps paths start and end
========= ===== ================================================================
-120.8        1 u_feeder.g_column.g_stage.data_q -> scan_out
 -75.7        8 result_ready -> u_decode.result_level
 -68.9       85 u_op_queue.out_data -> u_op_queue.out_data
 -38.0      192 control_rst_n -> u_result_queue.out_data
 -27.4       23 control_rst_n -> u_result_queue.next_data
 -18.2        4 scan_in -> u_tile_r0_c0/scan_in
 -10.7        1 control_rst_n -> issue_ready
========= ===== ================================================================

* The worst is a scan chain's last register, in the north strip, driving its port on the
  south edge inside half a period. The stitch orders each chain by location; this chain ends
  across the die from its port.
* ``result_ready`` to ``result_level`` is the RTL's credit update in the same cycle as the
  result handshake, from the south edge to decode in the north-west corner.
* ``out_data`` to ``out_data`` is the dispatch loop: the queue head's op word into decode,
  dispatch, and back into the head register's select.
* ``control_rst_n`` is a single register whose synchronous reset reaches the result queue in
  the south-west corner and every other control register of the top.

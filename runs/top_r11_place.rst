Top run 11: placed within the period
====================================

The current RTL with the scan entry registers at their pins, the top's chains grouped by
clock gate and the flow's bound on ``scan_en``. Commands::

   make NUM_CORES=4 TOP_WORK=build/top_r11 top-detail-place
   make NUM_CORES=2 TOP_WORK=build/top_r11 top-timing
   make TOP_WORK=build/top_r11 top-check
   make TOP_WORK=build/top_r11 top-picture    # top_r11_place.png

.. image:: top_r11_place.png
   :width: 400

Die 267.462 x 318.330 um, 51.1% planned, 5,302 scan flops and the eight plain entry
registers, chains of 2,599, 2,599 and 104 flops. At SS in func, ideal clocks, 5% derates,
28 ps setup uncertainty and placement parasitics::

   tns max 0.0
   wns max 0.0
   worst slack max 4.0
   worst slack min 17.8

============================== ========= ==========
                               run 8     run 11
============================== ========= ==========
WNS, ps                        -134.3    +4.0
TNS, ns                        -0.571    0
failing endpoints              25        0
worst hold, ps                 +18.0     +17.8
============================== ========= ==========

``make top-check`` first failed on the eight entry registers ("is a plain flop"); the
check now accepts a plain flop only where its input comes from ``scan_in[0]`` to
``scan_in[7]``, and then passed: 984 checks, no failure, utilization 50.8%.

Not checked here: the early sign-off on this database, which needs the tile's typical view
(``mta_tile_typ.lib``, written by ``make tile-abstract`` from this commit on).

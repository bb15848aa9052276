Top run 12: north SRAMs turned so no two pin edges share a narrow channel
========================================================================

Run 11's detailed route found no path to op SRAM pins where two SRAMs faced each other
across 10 um channels. The north strip now holds, west to east, two SRAMs back to back (the
first facing the north-west corner, the second facing east), then two facing west, with a
28.0 um channel between the second and third and a 14 um channel for the fourth alone
(``TOP_SRAM_CHANNEL``). Commands::

   make NUM_CORES=4 TOP_WORK=build/top_r12 top-detail-place
   make NUM_CORES=2 TOP_WORK=build/top_r12 top-timing
   make TOP_WORK=build/top_r12 top-picture    # top_r12_place.png

.. image:: top_r12_place.png
   :width: 400

::

   [INFO FLW-0931] floorplan: north SRAM channels 28.023 and 14 um
   tns max 0.0
   wns max 0.0
   worst slack max 23.5
   worst slack min 17.5
   check_top_floorplan: 984 checks, 0 failures

============================== ========= ==========
                               run 11    run 12
============================== ========= ==========
WNS at SS, ps                  +4.0      +23.5
worst hold, ps                 +17.8     +17.5
utilization                    50.8%     50.9%
============================== ========= ==========

Not run yet: the clock tree, global route and detailed route of this placement, so whether
the north strip now routes is open. The south-west corner beside the result SRAMs, where most
of run 11's global-route overflow was, is unchanged.

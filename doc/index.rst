Helmsley-MTA
============

Helmsley-MTA is the accumulator array of a server processor's matrix unit. It
holds four 8x8 ZA tiles of int32 accumulators and performs one int8 outer
product (256 multiply-accumulates) per cycle at 1.067 GHz on ASAP7. It is built
as eight hardened tiles of element cells under a top with decode, scoreboard,
feeders, two SRAM queues and a register ring endpoint.

.. toctree::
   :maxdepth: 2

   spec
   interface
   design_review
   integration
   release_notes

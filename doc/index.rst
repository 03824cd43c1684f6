Dromore-LBS
===========

Dromore-LBS is a flow-affinity task scheduler for one half of a 128-core
server SoC, built as a flat ASAP7 block at 900 MHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   testability

Safflower-ITS
=============

Safflower-ITS is the interrupt translation service of one 32-core quadrant, built as a
flat ASAP7 block at 850 MHz.

.. toctree::
   :maxdepth: 2

   interface
   plan
   ordering_model
   integration
   design_review

kimberley-hse
=============

``kimberley_hse`` is the AV1 block-header syntax encoder of the 8K60 encoder
chip. It range-encodes the header syntax that mode decision chooses for each
coded block on four tile engines at 1.1 GHz, on ASAP7.

.. toctree::
   :maxdepth: 2

   specification
   coding
   interface
   engine
   memory_map
   constraints
   checks
   model
   integration
   design_review

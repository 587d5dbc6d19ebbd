Snakefly-HDEC
=============

Snakefly-HDEC is an HPACK and QPACK header decompressor slice for a
SmartNIC, one flat block on ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   bus_plan
   integration
   verification
   model_results
   design_review
   release_notes

Getxo-ILA
=========

Getxo-ILA is the transaction layer of one Interlaken Look-Aside port, built in ASAP7 at 1.125 GHz. It takes lookup requests from eight clusters, sends them to a search coprocessor through a PCS that carries two 64-bit words per cycle each way, and returns each cluster's responses in request order. The block is eight copies of one engine partition (``ila_engine``) under a top level (``ila_top``) that holds the shared logic in a spine between two rows of engines.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
   power_grid
   ir_report
   models
   constraints
   flow
   flow_top
   flow_backend
   checks

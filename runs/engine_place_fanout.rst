Engine placement: reset and scan-enable fanout
==============================================

The first placed engine at depth 12 missed setup at SS by 283 ps after repair and by 2.2 ns before it. Every worst path started at ``rst_n`` or ``scan_en``. Each net has about 5,000 loads, and synthesis had driven them through long chains of slew buffers, so the synchronous reset reached ``clu_req_ready`` and the queue's control registers after most of the cycle.

The placement script now sets a fanout limit of 24 before global placement and buffers both ports, so each net gets a balanced tree. ``scan_en`` is left free in the flow so that its tree is buffered, and is timed from the clock edge. The final report reads the ``func`` SDC again, where ``scan_en`` is held at 0 as sign-off holds it.

.. list-table::
   :header-rows: 1

   * - placement (commit)
     - setup SS, func
     - hold SS
     - hold FF
   * - first pass (``8fd78df``)
     - -283 ps
     - not recorded
     - not recorded
   * - fanout limit and port buffers (``4bc1e16``)
     - -15 ps
     - not recorded
     - not recorded
   * - ``scan_en`` timed from the clock edge (``d7c4deb``, ``dd4085a``)
     - +2.1 ps
     - +11.3 ps
     - -15.0 ps

Lines from ``build/ila_engine/3_place.log`` of the last row::

   report cells 18757 (taps and srams left out), 4620 scan flops
   report vt: SLVT 15.6 %, LVT 41.3 %
   report setup ss: worst 2.1 ps, total 0.0 ps
   report hold ff: worst -15.0 ps, total -490.7 ps

The worst setup paths are the spine outputs (``iss_req_data[79]`` at +2.1 ps), whose share of the cycle inside the engine is 262 ps. The FF hold misses are at the context memory's ``wd_in`` pins with ideal clocks, left to the clock tree and hold repair. The placer's own estimate had 10.6% of routing tiles over capacity, which was not checked by a global route at this stage.

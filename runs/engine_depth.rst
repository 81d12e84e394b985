Engine request-queue depth
==========================

The engine was synthesized at three values of ``REQ_DEPTH`` with the project's synthesis script (flow commit ``b283546``, RTL commit ``7c2182f``), and placed at 12 and 14 (placement script of commit ``d7c4deb``). Cells are the synthesized netlist's count from ``synth_stat.txt``, placed cells leave out taps and SRAMs, and flops are the scan flops after replacement.

.. list-table::
   :header-rows: 1

   * - ``REQ_DEPTH``
     - synthesized cells
     - placed cells
     - scan flops
     - flops per chain (4 chains)
     - placed setup slack, SS
   * - 8
     - 16,175
     - not placed
     - 3,994
     - 999
     - not placed
   * - 12
     - 18,128
     - 18,757
     - 4,620
     - 1,155
     - +2.1 ps
   * - 14
     - 19,136
     - 19,759
     - 4,932
     - 1,233
     - +4.4 ps

Each queue entry costs about 500 cells and 156 flops, so no legal depth reaches the planned 23,000 cells. Depth 14 comes nearest but needs 1,233 flops in each of the engine's four chains, over the limit of 1,200. Depth 13 would give 1,194 a chain, six flops from the limit with no room for a later fix. ``REQ_DEPTH`` stays at 12, the RTL's default, which the top instantiates without override. The throughput figure does not depend on the depth in this range (``+test=workload`` gives 571 requests per 1,000 cycles at 12).

Integration notes
=================

Getxo-ILA is delivered as one hardened block, ``ila_top``, that contains eight placed copies of the ``ila_engine`` partition. It connects eight lookup clusters to one Interlaken Look-Aside PCS and carries the 512-bit pass-through bus from the traffic manager to the packet buffer. Its ports and registers are defined in the Interface document. These notes list what the chip must provide around the block and what it can expect from it.

Clock and reset
---------------

The block has one clock port, ``clk``. In functional operation it takes the core clock at 1.125 GHz (888.8 ps). For scan shift the chip's clock controller drives the 100 MHz tester clock onto the same port. The two clocks never reach the block at once, and no phase relation between them is needed. ``clk`` enters on the west edge, near the middle of the spine.

``rst_n`` is active low and asynchronous to ``clk``. It must stay low for at least four cycles of ``clk``. The block is in reset from at most four cycles after ``rst_n`` falls until at most four cycles after it rises, and it accepts requests from the first cycle after that. The block can be reset alone while the coprocessor, the PCS, the clusters and the pass-through ends keep running. The pass-through bus keeps its two-cycle latency through the reset.

Coprocessor response time
-------------------------

The chip team must state the coprocessor's longest response time T in core cycles, from the cycle in which the PCS takes a request's first word to the cycle in which the closing control word of its response's burst reaches ``pcs_rx_data``. Two registers depend on it:

- ``timeout`` must be at least T + 64 cycles,
- ``drain`` must be at least T.

Both reset to ``16'hFFFF``, which covers T up to 65,471 cycles (58.2 us). With the reset values every reset of the block waits 58.2 us before lookups are sent, and each response lost to a CRC error holds its engine's releases for 58.2 us. Software should therefore write both registers after each reset, ``drain`` first, and it should write ``drain`` before cluster 0 sends more than ``REQ_DEPTH`` (12) lookups, because a configuration packet behind a full queue waits for the end of the drain.

Credit programming
------------------

Each of the 16 channel credit limits resets to 1, which lets every queue drain but allows only one outstanding lookup per channel. After reset, software writes each channel's limit to the number of requests that the coprocessor can buffer for that channel (1 to 255). The full rate of 571 transactions per 1,000 cycles needs the limits of the active channels to add up to at least 4/7 of the round trip in cycles. A limit can be changed at any time, and only the limit changes.

Hand-off views
--------------

``make views`` builds the hand-off views of both levels from a clean checkout and writes them under ``build/views/``, one folder per level.

.. list-table::
   :header-rows: 1

   * - View
     - ``ila_top``
     - ``ila_engine``
   * - GDS
     - ``build/views/ila_top/ila_top.gds``
     - ``build/views/ila_engine/ila_engine.gds``
   * - LEF abstract
     - ``build/views/ila_top/ila_top.lef``
     - ``build/views/ila_engine/ila_engine.lef``
   * - Liberty, one file per corner (SS, TT, FF)
     - ``build/views/ila_top/ila_top_<corner>.lib``
     - ``build/views/ila_engine/ila_engine_<corner>.lib``
   * - netlist
     - ``build/views/ila_top/ila_top.v``
     - ``build/views/ila_engine/ila_engine.v``
   * - SPEF, per corner
     - ``build/views/ila_top/ila_top_<corner>.spef``
     - ``build/views/ila_engine/ila_engine_<corner>.spef``
   * - SDC, per mode
     - ``build/views/ila_top/ila_top_func.sdc``, ``ila_top_shift.sdc``
     - ``build/views/ila_engine/ila_engine_func.sdc``, ``ila_engine_shift.sdc``

The top's netlist instantiates ``ila_engine`` eight times, and the engine netlist is needed with it for a flat view. The Liberty views are written without the clock port's driving cell.

Floorplan abstract and pins
---------------------------

The block is a rectangle of 228.096 um x 461.43 um. It uses every metal layer. M1 to M7 carry signals and M8 and M9 carry only the power grid, so no chip route may cross the block.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``clu0_*`` to ``clu3_*``
     - north, each on its own engine's 52.704 um segment, from west to east
     - M5
   * - ``clu4_*`` to ``clu7_*``
     - south, each on its own engine's segment, from west to east
     - M5
   * - ``pcs_*``, ``pt_out_data``
     - east, spread evenly over the spine's height (y = 206.28 um to 255.15 um)
     - M4 and M6
   * - ``pt_in_data``, ``clk``, ``rst_n``, ``scan_*``
     - west, spread evenly over the spine's height
     - M4 and M6

The port budgets are 400 ps at the cluster ports, 310 ps at the PCS ports and 445 ps at the pass-through ports, of the 888.8 ps period outside the block.

Power
-----

The block has one supply, VDD at 0.7 V nominal, and one ground, VSS. They are fed from the chip's bump array through 45 bumps at 50 um pitch, five columns at x = 14.05 um to 214.05 um and nine rows at y = 30.715 um to 430.715 um in block coordinates. Rows alternate between rails. VDD takes the rows at y = 30.715, 130.715, 230.715, 330.715 and 430.715 um, and VSS the other four. Within the block the static drop is at most 2.4% of the supply at peak power, which is 3% at 1.25 times peak. That is the die's share of the rail budget, so the package and board drop must fit in the chip's remainder.

Scan
----

The block has full scan with 37 chains on ``scan_in[36:0]`` and ``scan_out[36:0]``, with ``scan_en`` as the shift enable and the test enable of every clock gate. Chains 4i to 4i+3 run through engine i, and chains 32 to 36 through the top. No chain exceeds 1,200 flops, so a full load takes 12 us at 100 MHz. ``scan_en`` must be low in functional operation. Every reset is synchronous, so ``rst_n`` does not disturb shift. The SRAMs are not in any chain.

Known limitations
-----------------

- A coprocessor response that carries a configuration packet's tag is accepted and returns a credit for its channel field. The configuration answer is then dropped as a duplicate.
- A response whose channel field differs from its request's returns the credit to the wrong channel. A return to a channel with no outstanding lookup is ignored.
- Transactions outstanding at a reset get no response, and the clusters must drop them.
- Each response lost to a CRC or framing error holds its engine's releases for one full timeout.
- One cluster alone reaches at most 500 transactions per 1,000 cycles. The block rate needs two or more busy clusters.
- The coprocessor must not send status ``4'hE`` or ``4'hF``, which the block uses for configuration errors and timeouts.

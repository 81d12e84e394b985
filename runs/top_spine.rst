Top placement: spine sized by the first-cut rule
================================================

The first placement of the top used the plan's 89-row spine (24.03 um), which had been sized for 2,400 um2 of scan-netlist cells. The synthesized top has 26,309 cells and 5,317 flops, and its scan netlist 3,986 um2 of cells. The placer kept only 63.6% of the top's cell area in the spine and spread the rest into the edge rows beside the engines. The crowded east end pushed the second pass-through stage west, and its outputs crossed up to 100 um to ``pt_out_data``, which missed setup at SS by 58.9 ps. The pass-through and PCS pins did not fit the spine's height either. They reached beside the outer engines, so ``pt_out_data`` and ``pcs_tx_data`` met in the corner beside ``u_eng7``, where global routing left 2,771 of its 4,894 overflows.

The spine is now sized by the plan's own rule on the real netlist, 1.15 x 3,986 / 0.53 = 8,649 um2, which is 141 rows (38.07 um) over the 228.096 um die width. The die grows to 450.63 um, and the bump array is re-centred with its nine rows and five columns (first row at y = 25.315 um). Every east and west pin is spread over the spine's M4 and M6 tracks, and the pass-through stages are set into strips at their own edges of the spine, each flop between its port buffer and its pin, and held during global placement. Synthesis now takes the engine as a black box from its RTL, so the first stage needs no engine view.

A target density of 0.6, tried to spread the east end further, made the global placer diverge (GPL-0305), so the density stays at 0.7. The final run also followed an RTL change that holds the assertions off until the first reset (67 more cells after synthesis).

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Spine
     - Spine utilization, placed
     - Setup SS, placed (WNS / TNS)
     - Hold FF, placed, ideal clock
     - Setup SS, global route
     - Overflow
   * - first pass (``9f9ad2b``)
     - 89 rows
     - 63.6%
     - -58.9 ps / -636 ps
     - -5.1 ps
     - -74.8 ps
     - 4,894
   * - 141 rows, density 0.7 (``f1e0f93``)
     - 141 rows
     - 45.2%
     - +43.6 ps / 0
     - -5.1 ps
     - +8.2 ps
     - 399
   * - 141 rows, density 0.6 (not committed)
     - 141 rows
     - -
     - -
     - -
     - -
     - -
   * - 141 rows, density 0.7, new RTL (``1_synth.v`` of ``6b55d65``, flow of this record's commit)
     - 141 rows
     - 45.5%
     - +51.1 ps / 0
     - -5.1 ps
     - +8.5 ps
     - 601

The second row was global-routed with ten rip-up rounds and the current congestion report, which the commit after it adds. Lines from ``build/ila_top/3_place.log`` and ``5_1_groute.log`` of the last row::

   report cells 31476 (taps left out), 5317 scan flops, SLVT 10.3 %
   report cell area 4400 um2, in the spine 3952 um2 of 8684 um2 (45.5 %)
   report setup ss: worst 51.1 ps, total 0.0 ps
   report hold ff: worst -5.1 ps, total -7757.1 ps
   report overflow engine rows, x from 90%: 524
   report overflow spine, x from 90%: 61

The issue loop (``report issue loop`` in the placement log) has 109.9 ps of slack at placement, from ``u_eng7``'s ``iss_lookup_channel`` to ``u_issue.lookup_granted``. The worst placed path is inside the packer, and no pass-through path is among the worst.

Global-route overflow is not yet near zero. What is left lies at the east end, where the packer, the receive parser, the second pass-through stage and 774 pins meet: 524 tracks beside and over the east ends of ``u_eng3`` and ``u_eng7``, mostly vertical on M3, M5 and M7, and 61 in the spine's eastern tenth. The two runs of the same floorplan differ by 200 overflows with only the netlist changed, so the east end sits at the edge of routability. Every timing figure rests on the provisional engine view, which has no clock insertion delay, and on ideal clocks, so timing at the engine's pins is unchecked against the engine's own Liberty.

East end: no rows beside the engines, derating by layer
-------------------------------------------------------

The 601 overflows of the last row above lay at x = 223 um to 226 um, just north and south of the spine, in the columns beside ``u_eng3`` and ``u_eng7``. A count of the placed database found 1,542 cells in the east column beside the engines (256 of them from the packer, the rest repair and port buffers) and 17 in the west column. Since every east and west pin faces the spine, these columns serve no port. The placer had used them as spill room for the busy east end, and their nets then ran up and down a column 2.16 um wide, where only M2 to M5 are free and the engine's edge leaves three horizontal tracks a gcell.

``floorplan.tcl`` now removes the rows of both columns beside the engine rows. With the same netlist (``1_synth.v`` of ``6b55d65``) and placement settings, the cells stay in the spine (48.0% of it, against 45.5%), and the overflow fell from 601 to 157. Those were horizontal, at 60% to 90% of the width in the spine, mostly on M2 (79) and M4 (56), while M6 over the spine stood at 90% or more and M7 was 1% used.

The global-route derating was a flat 0.25 on M2 to M7. M6 and M7 carry no cell pins, so their derating only kept tracks from the spine's horizontal buses. ``routing_layers.tcl``, read by the global route after placement and by the routing stage, now derates M2 by 0.3, M3 by 0.25, M4 by 0.2, M5 by 0.15 and M6 and M7 by 0.1, which leaves two overflows on M2 at 60% of the width. Lines from ``build/ila_top/5_1_groute.log``::

   report overflow spine, Horizontal: 2
   report setup ss: worst 14.4 ps, total 0.0 ps
   report hold ff: worst -5.1 ps, total -6985.2 ps

The placed top now reads the provisional engine view at both corners up to scan stitching, and the engine's own Liberty views from the clock tree on (``flow/ila_top.mk``), so the top is placed before the engine is routed and its timing is repaired and judged against the routed engine.

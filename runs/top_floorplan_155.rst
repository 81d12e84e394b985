Top floorplan, grid and pins on the 155-row spine
=================================================

The top was rebuilt from synthesis to global route on the outline fixed at RTL freeze, 228.096 x 454.41 um with a spine of 155 rows, on the engine's placed abstract and the provisional engine view (``build/top_next``, six threads). It carries a new grid, with dense M8 and M9 meshes of both nets and feed points on M9 alone, and it keeps the grid's stacks out of the spine's first and last 8 um, where the east and west pins and the pass-through stages stand. The drops below come from ``scripts/grid_ir.tcl`` on the placed database, with the top's 28.4 mW spread over its cells by area and each engine's 9.164 mW drawn along its M5 pins, so they are estimates. They were run as ``DB=build/top_next/3_place.odb SOURCES=signoff/ila_top.sources.toml SCALE=1.0 LIMIT_PCT=2.0 OUT=DIR openroad -no_init -exit scripts/grid_ir.tcl``, and with ``SCALE=1.25 LIMIT_PCT=2.5``. Sign-off's own IR item needs the final netlist, its parasitics and the workload's power, and was not run.

Rows on an engine's edge
------------------------

The first placement of the new grid dropped 61.9 mV (8.85%) on VDD and 59.5 mV on VSS, in the spine's first and last rows::

   report ir VDD edge-row cells: 61.94 mV (8.849 %) at PHY_EDGE_ROW_763_Right_14 (228.0420, 206.2800)
   report ir VSS edge-row cells: 59.53 mV (8.504 %) at PHY_EDGE_ROW_917_Right_168 (228.0420, 248.1300)

The spine's outermost rails lie on the engines' edges (VDD at y = 206.28 um, VSS at 248.13 um). The engine's abstract blocks M1 to M5 over its whole outline, so pdngen put no stack on those rails, and the spine's M5 straps stopped at the next rail of their net (206.808 um). Such a rail was fed only where an M5 strap of its net crossed it in a channel, which for the VDD rail was at x = 114 um alone, so its cells saw 3.5 mV there and 62 mV at the east end. The rows of the north and south bands that abut an engine have their outer rail on the engine's edge too, and held only taps and endcaps. ``floorplan.tcl`` now removes every row that abuts an engine, as it already did for the row on the die edge, so the spine keeps 153 rows of cells and each band 6. ``place.tcl`` finds the spine's rows in the database for the pass-through strips.

Grid
----

The first grid of this outline had its M5 pairs 2.4 um west of the M7 pairs, so each M5-to-M6 via sent its current 2.4 um to 3 um along a 0.16 um M6 strap, and its five M6 pairs in the spine lay wherever their 10.16 um step put them, up to 3 um from an M8 strap of their net. Its outermost M5 pairs stood 11.1 um and 11.5 um from the west and east edges. On a copy of the first placement with the grid removed, trial grids were built and measured at peak. The rows on the engines' edges were still in place there, and the regions of the table leave them out. The kept grid is measured on the final placement.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD spine
     - VSS spine
     - VSS spine ends
   * - first grid (M5 pairs from x = 0.3 um, M7 from 2.7 um, five M6 pairs of 0.16 um)
     - 1.007%
     - 1.517%
     - 2.571%
   * - M5 and M7 on the same centres, 8.46 um from both edges
     - 0.657%
     - 1.153%
     - 1.781%
   * - and M9 at 4 um every 10 um, M6 pairs at 0.288 um
     - 0.584%
     - 1.043%
     - 1.659%
   * - M5 and M7 aligned, one 0.16 um M6 strap under each M8 strap of its net
     - 0.432%
     - 0.909%
     - 1.650%
   * - the same with 0.288 um M6 straps
     - 0.384%
     - 0.833%
     - 1.536%
   * - the same with 0.16 um straps and M9 at 4 um every 10 um
     - 0.443%
     - 0.922%
     - 1.669%
   * - kept: 0.16 um straps under M8, one more strap at each spine edge where a net had none within 3 um
     - 0.412%
     - 0.890%
     - 1.546%

M9's width barely matters, because the spine's current reaches it through M8 and the stacks below. What decides the drop is the path from M8 down to M5 in the spine, which the aligned grid makes one stack of vias at every M7 strap under every M8 strap, and the 8.46 um of rail between the outermost M5 pair and the die edge. The 0.288 um straps would have cost 28 more of the spine's M6 tracks for 0.11%.

Spine layers
------------

``groute.tcl`` now counts the global-route guides that cross each tenth of the die width on M2, M4 and M6 in the spine and on M6 within 25 um beside it, against the tracks that no supply strap covers there. Its congestion-map loop had read the same map three times, because the map is rebuilt for a new layer only when asked, and the map also counts supply straps and engine blockages as used, so the counts come from the guides and the pictures only show where the layers fill. On the second placement, with the flow's deratings then (M2 0.3, M4 0.2, M6 and M7 0.1), the worst tenths used 87% of M2, 70% of M4 and 83% of M6, and M6 over the engines at most 23 of 737 tracks. Two changes were tried on the same placement:

.. list-table::
   :header-rows: 1

   * - Deratings
     - Overflow
     - M2, M4, M6 in the spine, worst tenth
     - M6 over the engines, most wires at a cut
   * - M2 0.3, M4 0.2, M6 and M7 0.1
     - 0
     - 87%, 70%, 83%
     - 23
   * - M2 0.45, M4 0.35, M6 and M7 0.05
     - 21
     - 88%, 68%, 87%
     - 102
   * - M2 0.3, M4 0.2, M6 and M7 0 (kept)
     - 0
     - 83%, 68%, 93%
     - 26

Heavier derating of M2 and M4, which the engines block, acts on the spine alone and drew wires onto the engines' M6, but the router left 21 overflows rather than detour further. Leaving M6 and M7 without derating moved the buses up from M2, which the clock tree and the hold buffers will need. A regional adjustment over the spine (``set_global_routing_region_adjustment``) gave negative capacities on M2 and M4 in the router's resource table, so it was stopped and not used.

Results
-------

Lines from ``build/top_next/3_place.log`` and ``5_1_groute.log`` and from the grid runs on ``3_place.odb``:

.. code-block:: text

   report cells 31195 (taps left out), 5313 scan flops, SLVT 9.3 %
   report cell area 4375 um2, in the spine 4153 um2 of 9546 um2 (43.5 %)
   report setup ss: worst 65.1 ps, total 0.0 ps
   Total          5778070        708153           12.26%             0 /  0 /  0
   report setup ss: worst 60.1 ps, total 0.0 ps
   report tracks M2 spine, wires/free tracks at each tenth of the width: 379/930 533/930 760/930 742/930 701/930 771/930 763/930 687/930 723/930 (worst 83 %)
   report tracks M4 spine, wires/free tracks at each tenth of the width: 271/872 503/872 483/872 486/872 519/872 584/872 509/872 554/872 548/872 (worst 67 %)
   report tracks M6 spine, wires/free tracks at each tenth of the width: 26/598 425/598 460/598 498/598 476/598 543/598 534/598 553/598 539/598 (worst 92 %)
   report tracks M6 over the engines, wires/free tracks at each tenth of the width: 4/737 15/737 15/737 18/737 10/737 34/737 21/737 33/737 31/737 (worst 5 %)
   report ir VDD spine cells, west and east ends: 6.62 mV (0.945 %) at PHY_EDGE_ROW_899_Right_147 (228.0420, 243.0000)
   report ir VSS engine pins: 3.76 mV (0.537 %) at probe_VSS_2717 (76.4640, 7.5600)
   report ir VSS spine cells, west and east ends: 10.82 mV (1.546 %) at PHY_EDGE_ROW_844_Right_92 (228.0420, 228.1500)
   PASS grid drop within 2.0 % at 1.0 times the sign-off power
   report ir VSS spine cells, west and east ends: 13.53 mV (1.933 %) at PHY_EDGE_ROW_844_Right_92 (228.0420, 228.1500)
   PASS grid drop within 2.5 % at 1.25 times the sign-off power

.. list-table::
   :header-rows: 1

   * - Figure
     - 181-row spine, first full pass (``runs/top_route.rst``)
     - 155-row spine, this run
   * - cells after placement (taps left out)
     - 31,407
     - 31,195
   * - spine utilization at placement
     - 37.5%
     - 43.5%
   * - setup at SS, placement
     - not recorded
     - +65.1 ps
   * - setup at SS, global route
     - -96.9 ps after the clock tree
     - +60.1 ps, before the clock tree
   * - global-route overflow
     - 773 after the clock tree
     - 0, before the clock tree
   * - VDD drop at peak, worst
     - 4.499% (sign-off at ``81af667``)
     - 0.945% (estimate)
   * - VSS drop at peak, worst
     - 6.280% (sign-off at ``81af667``)
     - 1.546% (estimate)
   * - drop at 1.25 times peak, worst
     - -
     - 1.181% VDD, 1.933% VSS (estimate)

After scan stitching (``make top-stitch``, five chains of 1,062 or 1,063 flops), a global route of ``3_stitch.odb`` in a scratch folder still had no overflow, with the spine's worst tenths at 90% of the free M2 tracks, 69% of M4 and 93% of M6, M6 over the engines at 7%, and setup at +53.8 ps.

Pin access
----------

Two first detailed-route passes were run to judge the edges only, each ``detailed_route -droute_end_iter 0`` on five threads in a scratch folder, before the clock tree. Neither is a routing result, and their counts are not comparable with a routed database after the clock tree. The first ran on the global route of the second placement, with the scan inputs still open and M6 and M7 still derated by 0.1. The second ran on the global route of ``3_stitch.odb`` with this record's final settings:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    164      0    129      0    249      0     21      0
   EOL                  0    731      0    199      0    150      0     54      0     13      0      0
   Metal Spacing       26    306      0    809      0    224      0    131      0     41      0      0
   Recheck              7   1587      0   1043      0    355      0    178      0    102      0      4
   Short                0   1174     49    292      9    301     31    108     29    871      2     15
   eolKeepOut           0   3375      0    656      0    824      0    146      0    126      0      0
   report first pass run time: 1164 s

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Within 8 um of the west edge
     - Within 8 um of the east edge
   * - first full pass, 181-row spine, after two passes (``runs/top_route.rst``)
     - 5,777
     - 2,711 within 10 um
     - not counted
   * - unstitched, M6 and M7 derated by 0.1
     - 15,011
     - 20
     - 328
   * - stitched, final settings
     - 14,531
     - 36
     - 187

The west edge, where 589 pins and the first pass-through stage stand, is nearly clean. At the east edge 104 violations lie within 1 um of the die edge, most of them end-of-line keep-outs on M4 between neighbouring pins, since the 774 east pins take about every second track. In the unstitched pass most of the east edge's violations sat on the open ``SI`` pins of the second stage's flops, which stitching removed. With M6 no longer derated, M6 has 871 shorts after the first pass, against 307, over the spine, where its guides fill 93% of the free tracks at the worst tenth.

Not checked
-----------

Sign-off's IR item, the clock tree and every stage after it were not run on this outline. The congestion after the clock tree and hold repair, where the 141-row spine had failed, is still unknown. The drops rest on cell area, not on the workload's power of each cell, and on the platform's resistances, not on those that sign-off takes from the kit.

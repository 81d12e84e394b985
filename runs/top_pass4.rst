Top, fourth pass on the 155-row spine: cluster pins clear of the band straps, placement at 0.6
================================================================================================

The third attempt's detailed route (``runs/top_pass3.rst``) had 296 markers after its eleventh iteration: 211 within 2.3 um of the north and south die edges and 85 in two dense places of the spine. This pass reads the first group for its cause and rebuilds the top twice on the same outline (228.096 x 454.41 um) and synthesis netlist as the third attempt: first, as a trial, with the band's straps kept off the pins (``9da8129``, ``build/top_p4``), which failed the grid's drop and was not kept, then with the pins moved off the straps (``build/top_p5``). The engine is the signed-off one of ``runs/engine_pass2.rst`` and is not rebuilt. All runs of the top use 12 threads unless a line says otherwise.

Cause at the die edges
----------------------

Each engine has 380 cluster pins on its die-side edge, 192 on M5 and 188 on M3, at x = 19.2 um to 52.5 um of the engine (about 11.5 pins per um). The floorplan puts each cluster port's pin on the die edge straight outside its engine pin, on the same layer, and placement puts the port's ``BUFx2`` in the edge band between them (3,040 port buffers and 539 hold cells in the two bands of the third attempt's tree database). The grid stage had drawn its M5 pairs every 5.4 um across the whole band, with their V2-to-V4 stacks down to the band's rails, so about six pairs stood inside each engine's pin span.

Read on ``build/top_try/5_2_route_drc.rpt-10.rpt`` (after the eleventh iteration) against the band's M5 shapes of ``build/top_try/2_3_pdn.odb``: each of the 211 markers within 2.3 um of the north and south edges (100 south, 111 north) lies within 0.3 um of one of those straps; none lies elsewhere along the edges. By kind: 56 M5 and 47 M3 spacing markers, 21 M5, 16 M4 and 11 M3 end-of-line keep-outs, 20 M5 shorts with ``VDD`` or ``VSS``, 15 M5 end-of-line spacing markers, and 15 cut-spacing markers on V3 and V4. The straps, their stacks and the pins are all fixed shapes, so the router could not clear these markers by iterating, which is why they fell only from about 270 after the sixth iteration to 211 after the eleventh.

Changes of the trial
--------------------

``9da8129``:

* ``pdn.tcl`` keeps the band's M5 straps out of each engine's cluster pin span and 1 um beside it, with temporary M5 blockages as at the east and west pins. On ``build/top_p4/2_3_pdn.odb`` each band keeps four pairs beside each engine's western 18 um, 15 to 16 shapes of each net in a band against 41 before, and none over the pins.
* ``place.tcl`` spreads the cells at a global-placement density of 0.6 in place of 0.7. At 0.7 the packer's entry registers (``u_txpack.g_entry``) stood at 74% of their area once the tree's gates and 218 hold cells had joined them, and with the issue arbiter they held 622 of the 906 markers after the third attempt's sixth iteration.
* ``droute.tcl`` writes the router's marker report after every iteration, so that the markers can be placed by position while the route runs.
* ``route.tcl``'s comment on the fresh global route after repair now says what the second attempt showed.

Trial: placement, tree, global route and the first iteration
------------------------------------------------------------

``build/top_p4/3_place.log``::

   report cells 31250 (taps left out), 5313 scan flops, SLVT 9.3 %
   report cell area 4381 um2, in the spine 4159 um2 of 9546 um2 (43.6 %)
   report setup ss: worst 26.5 ps, total 0.0 ps
   report hold ff: worst -5.1 ps, total -7620.2 ps

against +68.7 ps at SS on the third attempt's placement at 0.7. ``make top-groute TOP_BUILD=build/top_p4 TOP_THREADS=3`` (``5_1_groute.log``, the pictures ``runs/pictures/ila_top_placed.png`` and ``ila_top_congestion*.png``)::

   report overflow: none
   report tracks M2 spine, wires/free tracks at each tenth of the width: 283/930 533/930 699/930 570/930 684/930 558/930 536/930 590/930 781/930 (worst 84 %)
   report tracks M4 spine, wires/free tracks at each tenth of the width: 250/872 464/872 531/872 504/872 603/872 552/872 502/872 536/872 496/872 (worst 69 %)
   report tracks M6 spine, wires/free tracks at each tenth of the width: 337/598 409/598 447/598 471/598 502/598 522/598 537/598 552/598 528/598 (worst 92 %)

against 88%, 73% and 92% in the worst tenth on the third attempt's placement. Lines of ``4_cts.log``::

   report balance: 36 delay buffers
   report useful skew: 61 registers behind 60 buffers, 0 registers below the target left as they are
   report hold before repair, SI from registers: 571 endpoints, worst -72.4 ps
   report hold before repair, D from ports: 543 endpoints, worst -56.3 ps
   report hold buffers: 2639
   report cells 35498 (taps left out)
   report func setup ss: worst -25.5 ps, total -112.6 ps
   report func hold ff: worst 5.0 ps, total 0.0 ps
   report engine pins iss_lookup_valid iss_lookup_channel*: setup ss -25.5 ps, hold ff 65.5 ps
   report shift hold ff: worst 5.4 ps, total 0.0 ps
   report clock gate SE slew in shift: worst 219.3 ps over 140 pins, 0 over 320 ps

The tree stage ended 27.7 ps below the third attempt's (+2.2 ps), on the engines' ``iss_lookup_channel`` inputs into ``top_issue``'s arbitration, with 419 more hold cells (2,639 against 2,220). The fifth build below, at the same density, ended the tree stage at -18.5 ps with 2,342 hold cells, so the density's share in these differences is not separated from the spread between builds. Global route (``5_1_grt.log``)::

   report global route setup ss: worst -46.6 ps, total -613.2 ps
   report global route repair setup ss: worst -10.4 ps, total -11.3 ps
   report global route repair hold ff: worst 2.3 ps, total 0.0 ps

with 0 overflows on every layer after the repair (M2 28.9%, M4 41.8%, M6 14.1% of the die's resources), against -15.1 ps and -0.3 ps after the third attempt's repair. Its detailed route, started at 00:23, ended its first iteration after 24 min with 19,280 markers (third attempt: 23,287 after 32 min).

The grid's drop ended the trial. ``scripts/grid_ir.tcl`` on ``build/top_p4/3_place.odb`` (``SCALE=1.0 ENGINE_MODEL=pins``, the top's 28.388 mW spread over its cells by area, each engine's 9.164 mW along its pins, the bumps of ``signoff/ila_top.sources.toml``)::

   report ir VDD edge-row cells: 79.61 mV (11.374 %) at PHY_EDGE_ROW_3_Right_3 (228.0420, 1.0800)
   report ir VSS edge-row cells: 72.15 mV (10.307 %) at PHY_EDGE_ROW_4_Right_4 (228.0420, 1.3500)
   FAIL grid drop over 2.0 % at 1.0 times the sign-off power

The east engine's pin span reaches 2.4 um from the east die edge, so the band's rails there ran 41 um from the last pair to their end, fed from one side; the spans between engines (37.8 um, fed from both sides) would have dropped about a quarter of that. The band's rails need the pairs, so the route was stopped after its first iteration and the keep-out taken out again.

Changes kept
------------

* ``flow/ila_top/grid_plan.tcl`` holds the M5 and M7 pairs' pitch, span, widths and first offset, which ``pdn.tcl`` draws as before (the grid is that of the third attempt again).
* ``floorplan.tcl`` moves a cluster pin whose x lies within 0.3 um of an M5 pair (VSS strap's west edge to VDD strap's east edge) to the nearest free track of its layer outside those zones: ``report cluster pins: 802 of 3040 moved off the M5 pairs, by up to 0.960 um``. Read back on ``build/top_p5/2_1_floorplan.odb``: no pin in a zone, and pins of one layer and edge at least a pitch apart (0.036 um on M3, 0.048 um on M5).
* ``place.tcl`` keeps the density of 0.6, and ``droute.tcl`` and ``route.tcl`` stay as in ``9da8129``.

Fifth build: placement, tree and global route
---------------------------------------------

``build/top_p5``, from the new floorplan. ``3_place.log``::

   report cells 31195 (taps left out), 5313 scan flops, SLVT 9.3 %
   report cell area 4379 um2, in the spine 4157 um2 of 9546 um2 (43.6 %)
   report setup ss: worst 59.6 ps, total 0.0 ps

``4_cts.log``::

   report balance: 37 delay buffers
   report useful skew: 52 registers behind 55 buffers, 9 registers below the target left as they are
   report hold before repair, SI from registers: 371 endpoints, worst -68.5 ps
   report hold before repair, D from ports: 643 endpoints, worst -54.9 ps
   report hold buffers: 2342
   report cells 35120 (taps left out)
   report func setup ss: worst -18.5 ps, total -314.7 ps
   report func hold ff: worst 4.8 ps, total 0.0 ps
   report engine pins iss_lookup_valid iss_lookup_channel*: setup ss -18.5 ps, hold ff 69.1 ps
   report shift hold ff: worst 5.4 ps, total 0.0 ps
   report clock gate SE slew in shift: worst 265.3 ps over 140 pins, 0 over 320 ps

``5_1_grt.log``::

   report global route setup ss: worst -38.0 ps, total -2371.9 ps
   report global route hold ff: worst 2.7 ps, total 0.0 ps
   report global route repair setup ss: worst -29.3 ps, total -193.1 ps
   report global route repair hold ff: worst 3.0 ps, total 0.0 ps

with 0 overflows on every layer after the repair (M2 30.2%, M4 42.1%, M6 14.2%). The same placement density gave -10.4 ps after repair on the trial and -29.3 ps here, within the tens of picoseconds by which global routing moves the long and clock nets from one route to the next (``runs/top_pass3.rst``). ``scripts/grid_ir.tcl`` on ``build/top_p5/3_place.odb``, as on the trial::

   report ir VDD edge-row cells: 1.88 mV (0.268 %) at input1084 (92.7450, 1.0800)
   report ir VSS edge-row cells: 4.31 mV (0.616 %) at input1092 (92.0430, 1.3500)
   report ir VSS worst: 10.21 mV (1.458 %), limit 2.0 %
   PASS grid drop within 2.0 % at 1.0 times the sign-off power

``make top-groute TOP_BUILD=build/top_p5 TOP_THREADS=3`` redrew the placement pictures and congestion maps (``runs/pictures/ila_top_placed.png``, ``ila_top_congestion*.png``)::

   report overflow: none
   report tracks M2 spine, wires/free tracks at each tenth of the width: 378/930 623/930 777/930 580/930 645/930 689/930 593/930 632/930 692/930 (worst 84 %)
   report tracks M4 spine, wires/free tracks at each tenth of the width: 267/872 453/872 507/872 477/872 569/872 560/872 503/872 545/872 526/872 (worst 65 %)
   report tracks M6 spine, wires/free tracks at each tenth of the width: 325/598 409/598 459/598 481/598 497/598 539/598 545/598 555/598 540/598 (worst 93 %)

Worst path at global route
--------------------------

Read on ``build/top_p5/5_1_grt.odb`` after a new global route in a session of its own (SS, ``func``): every one of the eight worst endpoints is a ``u_issue.pending`` register, and the worst (-29.3 ps) starts at ``u_eng3``'s ``iss_lookup_channel[0]``. That pin drives 33.7 fF to a single buffer at x = 71.8 um, 140 um west of the pin (x = 211.5 um): the engine's view gives 462.5 ps from the clock at that load against 406 ps at 1.44 fF, and the wire adds 72.6 ps with a slew of 257 ps at the buffer. The arbitration logic that the eight engines' lookup pins feed stands at x = 64 um to 71 um, while the engines' pins lie at x = 40.4 um, 97.4 um, 154.5 um and 211.5 um. The capture register sits behind two skew buffers. The spine's cells are unevenly spread: by 5 um columns the spine is 16% to 44% full west of x = 95 um and 52% to 64% east of it, with the packer (``u_txpack``, mean x = 184 um) and the receive parser at the east end beside the PCS pins.

The ECO stage now puts a ``BUFx12f`` beside each engine output that reaches 30 um or more with less than 20 ps of setup slack (``af9b36e``). Tried on this database with an incremental global route in a session of its own, it buffered 14 pins and took the ``u_eng3`` path from -29.3 ps to -9.1 ps; the worst endpoint then read -9.6 ps (``u_pass.west_stage[64]``, then ``u_txpack.pcs_tx_data[7]``). ``insert_buffer`` stops with signal 8 in ``Opendp::pointOffMacro`` unless the detailed placer has run in the session, so the stage runs it once first with every cell locked.

Detailed route
--------------

``make top-route TOP_BUILD=build/top_p5`` started at 01:11 on 12 threads. Markers after each iteration (``5_route.log``, ``5_2_route_drc.rpt-N.rpt``), with the third attempt's for comparison:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Time
     - Third attempt
   * - 1
     - 19,473
     - 26.8 min
     - 23,287
   * - 2
     - 3,863
     - 38.3 min
     - 7,115
   * - 3
     - 3,173
     - 33.8 min
     - 6,018
   * - 4
     - 469
     - 23.9 min
     - 1,807
   * - 5
     - 94
     - 11.8 min
     - 1,163
   * - 6
     - 33
     - 19.5 min
     - 906
   * - 7
     - 22
     - 14.6 min
     - 659
   * - 8
     - 19
     - 6.3 min
     - 585
   * - 9
     - 19
     - about 6 min
     - 517
   * - 10
     - 7
     - about 37 min
     - 415

The north and south bands held 7 markers after the second iteration, 1 after the third and none from the fourth on (211 after the third attempt's eleventh), and no marker lies within 20 um of the west edge from the fourth on. After the ninth iteration the 19 markers lie in six spots of the spine, each a few cells wide: at (114.0, 222.6) um between the clock net ``clknet_0_u_rxparse.g_entry[1].header_clk`` and a signal net (M2 and M3 spacing, shorts on M2, M3, M5 and a V2 cut short), four M2 shorts between signal nets at (192.8 to 193.1, 228.3) um, end-of-line markers on M3 at (196.85, 236.35) um, and single M3 spacing markers against ``VSS`` or ``VDD`` at (121.96, 230.83), (127.22, 242.75) and (187.34, 215.98) um.

After the tenth iteration the 7 markers are all ``Recheck`` markers on one net, ``net10724``, at (126.9 to 127.1, 243.1 to 243.2) um, the spot that held one M3 spacing marker against ``VSS`` after the ninth. The eleventh iteration ended with none (``5_route.log``)::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 446889 um.
   report detailed route run time: 13296 s

This is the top's first detailed route with no violation on the 155-row outline: 3 h 42 min on 12 threads, eleven iterations (``build/top_p5/5_route.odb``, ``5_2_route_drc.rpt`` empty).

ECO stage
---------

``make top-finish TOP_BUILD=build/top_p5`` started the ECO stage on the routed database at 04:53. Lines of ``5_3_eco.log`` on the extracted routed database (``5_3_routed.spef``)::

   report routed setup ss: worst -63.4 ps, total -1999.3 ps
   report routed hold ff: worst -0.4 ps, total -0.4 ps
   report routed electrical: 132 slew and 0 capacitance violations
   report eco pin buffers: 20 of 767 engine outputs reaching 30.0 um or more

The extracted route reads 34.1 ps worse at SS than the global-route estimate (-29.3 ps), on the same ``iss_lookup_channel`` paths: all 20 buffered pins are engine lookup and configuration outputs, 17 of them with negative slack (``u_eng3``'s ``iss_lookup_channel[0]`` at -63.4 ps, 160.9 um from its farthest load). After the pin buffers, electrical repair (9 buffers and 12 resized cells on 112 nets) and sizing for setup (33 cells, 27 of them a change of Vt), the stage's estimate read -13.4 ps at SS on 8 endpoints, led by ``u_issue.pending[1]`` (RSZ-0062, setup not fully repaired), and hold repair added 200 delay cells. Its detailed route of the changed nets was running when this record was written; the stage fails unless that route ends with no violation, and its timing after the route is read from a new extraction.

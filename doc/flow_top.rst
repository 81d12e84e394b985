Top-level flow
==============

The top level ``ila_top`` places eight copies of the hardened engine in two rows of four and holds its own logic in a spine between the rows. Synthesis runs in OpenROAD-flow-scripts with the shared script and settings of ``flow/common``, up to the netlist alone. ``ila_engine`` is a black box there, taken with its ports from its own RTL, so synthesis needs no view of the engine and runs on a checkout where the engine has not been built. The engine's abstract (LEF) and Liberty are read from the floorplan on. Floorplan, scan, power grid, placement, global routing and the back end are the project's own OpenROAD stages in ``flow/ila_top/``. Each stage saves a database under ``build/ila_top/`` and is rerun when the content of its inputs changes. OpenROAD runs with ``TOP_THREADS`` threads (default 12).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output
     - Work
   * - ``top-synth``
     - ``flow/common/synth.tcl``, ``synth_blackbox.tcl``
     - ``1_synth.v``
     - Synthesis at the slow corner, engine as a black box
   * - ``top-floorplan``
     - ``flow/ila_top/floorplan.tcl``
     - ``2_1_floorplan.odb``
     - Outline, engines, rows, channel blockages, taps and pins
   * - ``top-scan``
     - ``flow/ila_top/scan_replace.tcl``
     - ``2_2_scan.odb``
     - Every flop replaced by its scan flop
   * - ``top-pdn``
     - ``flow/ila_top/pdn.tcl``
     - ``2_3_pdn.odb``, ``signoff/ila_top.sources.toml``
     - Power grid from the bumps to the engines' M5 straps, and the bumps' feed points
   * - ``top-place``
     - ``flow/ila_top/place.tcl``
     - ``3_place.odb``
     - Port buffers, pass-through stages at their edges, timing-driven placement, repair and the placed timing report
   * - ``top-groute``
     - ``flow/ila_top/groute.tcl``
     - ``5_1_groute.odb``, ``congestion.rpt``
     - Global route of the placed design on M2 to M7, timing on its parasitics, the spine's track use and four pictures
   * - ``top-check``, ``top-check-faults``
     - ``scripts/check_floorplan.tcl``
     -
     - Floorplan and scan targets on the placed database, and the check's own failing case
   * - ``top-stitch``
     - ``flow/ila_top/scan_stitch.tcl``
     - ``3_stitch.odb``, ``scan_chains.txt``
     - The top's five scan chains stitched by placement
   * - ``top-cts``
     - ``flow/ila_top/cts.tcl``
     - ``4_cts.odb``
     - Clock gates split, clock tree, repair at both corners
   * - ``top-route``
     - ``flow/ila_top/route.tcl``
     - ``5_1_grt.odb``, ``5_route.odb``
     - Global route, repair on its parasitics, detailed route on M1 to M7
   * - ``top-finish``
     - ``flow/ila_top/finish.tcl``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``
     - Fill, supply connection, extraction, final timing and the GDS

The top reads the engine's abstract from the floorplan on: the routed abstract ``build/ila_engine/ila_engine.lef`` once the engine flow has written it, else the placed abstract ``ila_engine_placed.lef`` (``make engine-abstract``). Floorplan, scan replacement, power grid, placement and scan stitching time the engine by a provisional Liberty view, which ``provisional_lib.tcl`` writes from the abstract's pins into ``build/ila_top/provisional/``. It gives every engine output 85 ps from clock to output and every input 45 ps of setup and 10 ps of hold, with no clock insertion delay, so the top can be placed before the engine is routed. From the clock tree on, the top reads the engine's own Liberty views ``ila_engine_ss.lib`` and ``ila_engine_ff.lib`` (``make engine-views``), and the clock-tree stage is redone whenever their content changes. Without them it falls back to the provisional view, and its timing at the engine's pins is then an estimate. The top's rules never build an engine view themselves, because the engine flow owns them.

Floorplan
---------

The spine is 153 rows (41.31 um, 9,423 um2). The outline fixed at RTL freeze had 155 rows, in which the first full pass's routed cells would fill 53%, but release 1.0's filled 51.8%, and the specification's sizing of the outline derives the 153 rows from them and from the hold cells that the margin at the engines' inputs adds. Trials on the release's placement routed spines of 154 and 155 rows globally without overflow (``runs/release_1.0.rst``). Two earlier spines set the bounds. One of 141 rows was bound by its horizontal layers once the clock tree and hold buffers were in (``runs/top_spine.rst``), and the first full pass used 181 rows (``runs/top_route.rst``). The die is 2 x 2.16 + 2 x 201.42 + 41.31 = 448.47 um tall (1,661 rows) and 2 x 2.16 + 4 x 52.704 + 3 x 3.888 = 226.8 um wide (525 steps of 0.432 um). The channels between the engines are 9 steps (3.888 um): the spine spans the die, and with channels of 10 steps (228.096 um) the tenth pass's routed cells filled 52.2% of it, below the specification's band, while 152 and 151 rows overflowed at global route. Channels of 8 steps overflowed at global route after placement in the north band beside ``u_eng3``, where the cluster pins, moved off the grid's M5 pairs, crowd the band (77 overflows); 9 steps routed without overflow there, with the spine's M6 at 95% in its worst tenth as before (``runs/pass11.rst``). ``floorplan.tcl`` derives the die from the engine's size, the edge rows, the channels and the spine's row count.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Position
     - Contents
   * - engines ``u_eng0`` to ``u_eng3``
     - 52.704 um x 201.42 um
     - north row, x = 2.16 + 56.592 c, y = 244.89, MX
     - engine, cluster edge on the die's north edge
   * - engines ``u_eng4`` to ``u_eng7``
     - 52.704 um x 201.42 um
     - south row, x = 2.16 + 56.592 c, y = 2.16, R0
     - engine, cluster edge on the die's south edge
   * - channels
     - 3.888 um x 201.42 um, three in each row
     - between neighbouring engines
     - no rows, hard placement blockage
   * - spine
     - full width x 41.31 um (153 rows)
     - y = 203.58 to 244.89
     - the top's logic, on 151 rows from x = 6.048 um to 220.752 um
   * - edge rows
     - 2.16 um (8 rows) along the north and south die edges
     - north and south bands
     - the cluster ports' buffers, on 6 rows

Here c is the engine's column (0 to 3, west to east). The floorplan finds the engines by their master and their instance names. The outermost row of the north and south bands stays empty, because its rail would lie on the die edge, where no via fits. Every row that abuts an engine is removed for the same reason, since its outer rail lies on the engine's edge, where the engine's blockages leave no room for a via. The grid could then reach that rail only in the channels, and in the first placement of this spine the cells of its first row dropped 62 mV on VDD at the east end (``runs/top_floorplan_155.rst``). Rows are cut under the engines, and the pieces left in the channels and in the columns beside the outer engines are removed: every east and west pin faces the spine, so those columns serve no port, and the placer had spilled 1,542 of the east end's cells into the east column, where global routing then left most of its overflow (``runs/top_spine.rst``). The spine's rows start 6.048 um in from the west and east die edges: the grid keeps its straps out of the first and last 8 um for the pins' fan-out, so a cell there draws from the M1 and M2 rails alone, and with the rows out to the edges the port buffers at the east end set both rails' worst drop (Power grid document, Top grid). Taps are placed every 25 um on every remaining row, with an endcap at each end.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``clu<i>_*`` (380 for each i)
     - north for i = 0 to 3, south for i = 4 to 7
     - the engine pin's layer (M5)
     - straight outside the pin of ``u_eng<i>``, at its x
   * - ``pt_out_data[255:0]``, ``pcs_*`` (262), ``pt_out_data[511:256]``
     - east, in that order from south to north
     - M4 and M6
     - spread over the spine's height (y = 203.58 um to 244.89 um)
   * - ``pt_in_data[255:0]``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``pt_in_data[511:256]``
     - west, in that order from south to north
     - M4 and M6
     - as on the east edge

``floorplan.tcl`` shares each edge's ports between M4 and M6 in proportion to their tracks that lie more than 0.2 um inside the spine (872 and 654), and spreads each layer's share evenly over its tracks. With N tracks and n ports on a layer, the layer's k-th slot (counting from 0) is track (k + 0.5) N / n, rounded down. The slots of both layers are then sorted by height and given to the ports in the order above, and the stage stops with an error when an edge has more ports than tracks. The 589 west pins thus take every second or third track of their layer, so the fan-out of each pin has a free track beside it. The 774 east pins take about every second track. Every east and west pin faces the spine, and none stands beside an engine, where the first pass funnelled the pass-through and PCS pins into the corner beside ``u_eng7``. Each cluster port lies on the die edge at the x of the engine pin that it feeds, so its net crosses only the edge band, where its port buffer sits, unless that x lies within 0.3 um of one of the grid's M5 pairs, which repeat across the bands: such a pin takes the nearest track of its layer outside those zones that no other pin of its layer on that edge holds (802 of the 3,040 pins, by up to 0.96 um). Straight outside the engine pins, the third attempt's detailed route kept 211 markers at the pins beside the pairs' outer ends and their stacks on the outermost rails, which no iteration could clear (``runs/top_pass4.rst``). The pairs' positions come from ``flow/ila_top/grid_plan.tcl``, which the grid stage reads too.

The grid keeps its stacks and its spine straps out of the spine's first and last 8 um (Power grid document, Top grid), where the pins stand and their nets fan out. Inside that keep-out the cells draw from the M1 and M2 rails alone, so the pass-through stages, whose half-toggling bits draw the most current at the ends, start just inside it (below). Up to the port buffers the pins' nets meet no supply shape but the M1 and M2 rails and one M7 pair at each end.

Power grid and bumps
--------------------

The grid stage builds the top's grid and the bumps' feed points. M8 and M9 are dense meshes of both nets over the whole die, and M7 and the engines' M6 straps feed every engine's M5 pins, where those layers are nearly free. In the spine every M6 strap stands under an M8 strap of its own net, so the grid takes only 16 straps of 0.16 um there, and the buses keep the rest of M6 (Spine routing). The Power grid document gives the bump array, every layer's straps, their sizing from the peak current and the drop that they give. ``check_power_grid`` finds every shape of both nets connected. ``pdn.tcl`` writes the feed points into ``signoff/ila_top.sources.toml`` from the finished grid, and the integrator includes the file in ``signoff/ila_top.toml`` as the ``[power]`` sources of VDD and VSS.

Placement
---------

``place.tcl`` puts a BUFx2 on every port. It then sets the two pass-through stages with their port buffers into strips at their own edges of the spine, each flop between its buffer and its pin and in the order of the pins, three or four pairs to a row, from 8.5 um to about 16 um from the edge, just inside the grid's pin keep-out. With the strips at the edge, the first routed top's sign-off run put the worst drop of both rails on cells 0.3 um from the east edge (VSS 17.6 mV against 14 mV, ``runs/top_pass5.rst``), 8 um from the nearest M5 strap. They are held during global placement and legalized with the rest. Left to the placer, the second stage slid west along the bus, because its flops have only one connection on each side, and the busy east end pushed them up to 100 um from ``pt_out_data``. Global placement is timing and routability driven at a target density of 0.6, and it is followed by repair of slew, capacitance and setup, legalization and ``global_connect`` for the new buffers. A fanout limit of 24 makes the repair build trees for the synchronous reset and the scan enable, which reach thousands of flops. Signals route on M2 to M7 and clocks on M4 to M7 (``routing_layers.tcl``). Global routing derates M2 by 0.3, M3 by 0.25, M4 by 0.2 and M5 by 0.15, and M6 and M7 not at all, because they have no cell pins to leave room for (Spine routing). Placement reads the repair view (``flow/ila_top/repair.sdc``), which leaves ``scan_en`` free, so the scan-enable tree is buffered and timed with the core clock.

Spine routing
-------------

Three buses run along the spine. The pass-through bus crosses it once, 512 wires between the first stage at the west edge and the second at the east edge. The 200-bit response bus runs west from the receive parser at the east end to every engine's spine edge, and the request path's 156-bit word moves east one column a cycle through the stages of ``top_reqpath`` to the packer. The credit, configuration and issue nets come on top. The layers are planned as follows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks in the spine
     - Use
   * - M2
     - 930 free of 1,084 (the rails take the rest)
     - local nets and cell pins, derated by 0.3 for pin access
   * - M4
     - 872
     - buses, derated by 0.2
   * - M6
     - 598 free of 654 (the grid's 16 straps take 56)
     - buses, not derated
   * - M6 over the engines
     - 737 in each 25 um band beside the spine
     - reserve for what the spine cannot hold, reached by M7, which is vertical and almost free
   * - M3, M5, M7
     - vertical
     - drops to the cells and the engines' spine-edge pins

Placement sets the order along the spine: the pass-through stages stand in their edge strips, so the bus crosses the spine once between flops, and the receive parser and the packer sit at the east end beside the PCS pins, where the response bus starts and the request word ends.

``groute.tcl`` counts, at each tenth of the die width, the global-route guides that cross a vertical cut on M2, M4 and M6 in the spine and on M6 in the bands over the engines, against the tracks that no supply strap covers at the cut. It prints one line a layer, and the pictures show M6 and M4 for every gcell at 50% of its capacity or more. Deratings of 0.45 on M2 and 0.35 on M4, which act on the spine alone because the engines block both layers, drew traffic onto the engines' M6 (up to 102 wires at a cut, against 23) but left 21 overflows, so they were not kept. With M6 and M7 not derated the buses move up from M2, whose worst tenth fell from 87% to 83% of its free tracks.

Back end
--------

``scan_stitch.tcl`` stitches the top's own scan flops into chains 32 to 36. It first checks that every ``SE`` pin reaches ``scan_en`` through buffers and that each engine chain passes straight through the top, from ``scan_in[4i+k]`` to pin ``scan_in[k]`` of ``u_eng<i>`` and from its ``scan_out[k]`` to ``scan_out[4i+k]``. The flops are then cut into five horizontal bands of equal count, taken in the order of the chains' ``scan_in`` pins. Each chain runs east through the lower half of its band and back west through the upper half, in columns of 4.32 um crossed alternately north and south, so both of its ends lie near the scan pins on the west edge. Each ``scan_in`` gets a new input buffer, and each ``scan_out`` leaves its tie cell for an output buffer on the chain's last flop. A synchronizer flop never ends a chain. ``build/ila_top/scan_chains.txt`` lists every chain's flops from ``scan_in`` to ``scan_out``.

``cts.tcl`` first splits every clock gate into copies of 16 registers each, placed among their registers, as the engine flow does. Without the split, the packer's entry gates each clocked about 160 registers through a subtree of their own, which the tree builder clocked 80 ps before the free registers at FF, and hold repair stopped at the buffer limit (RSZ-0060, 7,959 buffers).

The clock is then distributed by a trunk that the engines' clock pins and the top's registers share as far as each column of engines. A ``BUFx12`` beside the ``clk`` port drives one in the middle of the spine, which drives one for each half and one for each column, placed in the spine at the x of the column's engine pins. Each column buffer drives three branches. The first is a ``BUFx12`` for the column's two engines, which drives one ``BUFx12`` beside each engine pin. The other two are the roots of the trees for the registers nearest that column, one for the free registers and one for the clock gates. The tree builder builds only those roots and the nets behind the clock gates (``-clk_nets``), from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` with sink clustering. Left with the engine pins on its net, it had put them on a macro tree of their own 310 ps to 339 ps after the root and delayed the top's registers to 697 ps, and without the list it buffers the trunk again. One buffer beside each engine pin keeps the pin's slew near 30 ps at SS, where one buffer for both pins of a column gave 77 ps.

The branches are balanced at SS without derates. An engine branch counts its pin arrival plus the midpoint of the ``min_clock_tree_path`` and ``max_clock_tree_path`` of the engine's slow view, and a register branch counts the mean arrival of its registers. The latest branch of the first round is the target. Every branch more than half a buffer from it gains or loses ``BUFx4`` delay buffers ahead of its root, about 25 ps each, for up to five rounds. The delay buffers stand after the column buffer, so the trunk stays common to both levels, and the timer removes its variation from every path between an engine and the top's registers (clock reconvergence pessimism). Ports gain nothing from it. Their delays count from a reference register (``at_mean_arrival``), and OpenSTA removes no reconvergence pessimism between that register and the register or engine at the other end, so on port paths the derates act on the whole insertion delay of both ends. Only a shorter tree, in the top or in the engine, makes that smaller. On the 155-row top with the engine's own views, the engines' flops and the top's registers meet within 2.5 ps at SS and 7.7 ps at FF, and each engine shares 183 ps to 186 ps of its clock with the top's registers at SS (``runs/top_clock_shared_trunk.rst``).

After the tree the func SDC is read again with ``::clock_tree_built`` set, so that the port budgets count from the built tree. Electrical and hold repair read the repair view (``flow/ila_top/repair.sdc``, described with the constraints), so that the nets from ``scan_en`` to the split clock gates' ``SE`` pins are buffered and the shift paths get their hold buffers. Setup is repaired on the func SDC. The margins are 10 ps for setup and 6 ps for hold. The stage reports slack in func and in shift as sign-off reads them, the hold misses before their repair by endpoint pin, the slack through each group of engine pins, and the worst slew at the clock gates' ``SE`` pins in shift.

``make clock-report`` (``scripts/clock_report.tcl``) reads the clock-tree database at SS and at FF, one corner per session, with the engine's view of that corner. It reports the arrival at each engine's clock pin, the engines' flops (pin plus the view's clock-tree path), the top's free and gated registers, and for each engine the part of its clock that it shares with the top's registers, up to the last common buffer. Arrivals are the midpoint of the early and late arrival, as the port budgets count them. It fails when the clock port drives registers, gates or engines itself, when an engine shares no buffer with the top's registers, and when the engine's view is missing or has no clock-tree path. ``make check-clock-report-case`` runs it on each of these faults (``tests/cases/clock_report/``) and expects each failure.

``route.tcl`` routes globally on M2 to M7 (clock on M4 to M7) with the derating of ``routing_layers.tcl``, repairs on the routed estimate and routes the moved nets again, into ``5_1_grt.odb``. Global routing is not timing driven (``-critical_nets_percentage 0``): timing-driven, it recomputed the whole top's parasitics and slack in every rip-up round and had not ended after 55 minutes. ``droute.tcl`` runs the detailed router on 8 threads. It is bounded (``-droute_end_iter 1``), because the first iteration of an unbounded run had reached only a fifth of the die after 16 minutes, and the engine's router had needed 21 passes and 2.5 hours. The bound counts from zero, so the router runs two iterations. The first, on the 181-row spine, took 39.7 minutes and left 18,109 violations, most of them end-of-line keep-outs and shorts on M2 to M4. What is left goes to ``5_2_route_drc.rpt`` and to sign-off. Half of the 5,777 violations that remain lie within 10 um of the west edge, by the column of 1,092 pins, where the grid's first two M5 pairs of the spine (x = 0.3 um and 5.7 um in ``pdn.tcl``) drop a V2-V3-V4 stack from every rail row under the pins and into their fan-out; further passes on the routed database did not reduce them (``runs/top_route.rst``), and the next pass keeps those stacks out of the spine's first 8 um and spreads the pins. ``finish.tcl`` fills every row with plain fillers of all three Vts, joins the new cells to the supplies, writes the database, the DEF and the netlist, extracts parasitics and reports the final timing. The make rule joins short wire ends (``scripts/def_join_ends.py``) and streams the GDS with the platform's ``def2stream.py``, a run-time copy of ``asap7.lyt`` in ``build/ila_top/stream/`` and the engine's ``6_final.gds`` as the engines' layout.

Constraints
-----------

The two SDC files of the top, ``constraints/ila_top.func.sdc`` and ``constraints/ila_top.shift.sdc``, hold the specification's clock, uncertainty, derates and port budgets, and each holds ``scan_en`` at its mode's value. The flow reads ``flow/ila_top/repair.sdc`` beside them for electrical and hold repair, with ``scan_en`` free and 8 ps more hold at the engines' clock pins. The top's part of ``doc/constraints.rst`` gives their figures and the reason for each exception.

Results
-------

The figures below are from the placement and global route of the 155-row spine (``build/top_next``, six threads), against the 141-row spine that came before the first full pass. Both use the engine's placed abstract and the provisional engine Liberty view, and ideal clocks up to global route, so every timing figure at the engine's pins is an estimate. ``runs/top_floorplan_155.rst`` records the run, and ``runs/top_spine.rst`` the earlier ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - 141-row spine
     - 155-row spine
   * - cells after synthesis (engines left out)
     - 18,000
     - 26,385
     - 26,372
   * - scan flops
     - 4,400
     - 5,317
     - 5,313
   * - cells after placement (taps left out)
     -
     - 31,476, 10.3% SLVT
     - 31,195, 9.3% SLVT
   * - cell area after placement
     -
     - 4,400 um2, 3,952 um2 in the spine
     - 4,375 um2, 4,153 um2 in the spine
   * - spine utilization at placement
     - 53% after routing
     - 45.5%
     - 43.5% of 9,546 um2
   * - setup at SS, placement
     - -44 ps or better
     - +51.1 ps worst
     - +65.1 ps worst
   * - hold at FF, placement (ideal clock)
     -
     - -5.1 ps worst, -7,757 ps total
     - -5.1 ps worst, -7,351 ps total
   * - setup at SS, global route
     -
     - +8.5 ps worst
     - +60.1 ps worst
   * - global-route overflow
     - 0
     - 601
     - 0
   * - spine tracks in use at the worst tenth (M2, M4, M6)
     -
     - not counted
     - 83%, 67%, 92%
   * - M6 over the engines, 25 um beside the spine
     -
     - not counted
     - at most 34 of 737 tracks (5%)

Hold is reported before the clock tree and against the provisional view's 10 ps hold at the engine pins.

Congestion
^^^^^^^^^^

Global routing on M2 to M7 ends with no overflow after three rip-up rounds, with 12.3% of the routing resources in use. M6 is the fullest layer in the spine, at 92% of its free tracks at 80% of the width, where the packer, the receive parser and the second pass-through stage sit, and M6 over the engines carries at most 34 wires beside the spine, which the M6 map shows over the north engines' edge in the east half. The spine has no layer to spare for the clock tree and the hold buffers, which come next, other than M6 over the engines. Where gcells overflow, ``congestion.rpt`` beside the database lists them, and the flow prints the overflow by region, by tenth of the width and by crossing net.

.. list-table::
   :header-rows: 1

   * - Picture
     - Shows
   * - ``runs/pictures/ila_top_placed.png``
     - placed cells of the spine, with the registers of each unit highlighted: pass-through green, packer yellow, receive parser cyan, response route magenta, request path red, issue dark green, configuration purple, other cells grey
   * - ``runs/pictures/ila_top_congestion.png``
     - M6 gcells at 90% of their capacity or more after global routing, over the whole die
   * - ``runs/pictures/ila_top_congestion_m6.png``, ``ila_top_congestion_m4.png``
     - M6 and M4 gcells at 50% or more; the map counts supply straps and the engines' blockages as used, so the engines' M6 pairs show as full lines and M4 over the engines as full

Back-end results
^^^^^^^^^^^^^^^^

The back end ran on the 181-row spine with the engine's own views (routed engine of commit ``fa28ebb``, top of commit ``3b7696a``). ``runs/top_route.rst`` records it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells after placement (taps left out)
     - 31,407, 10.3% SLVT, spine 37.5% at placement
   * - scan chains 32 to 36
     - 1,063 or 1,064 flops each, 2,103 um to 2,286 um of scan wire
   * - clock tree
     - engine pins 260 ps to 270 ps at SS, the top's registers delayed by 9 buffers to 615.5 ps against the engines' flops at 613.5 ps
   * - hold buffers after the tree
     - 4,278, for 1,752 endpoints
   * - setup at SS after the tree
     - -74.3 ps, on cluster inputs into the engines
   * - global-route overflow
     - 773 (M2 412, M4 293, M6 68)
   * - setup at SS after global-route repair
     - -96.9 ps worst, -3,627.7 ps total
   * - detailed-route violations
     - 18,109 after the first pass, 5,777 after the second
   * - cells after finishing (taps, fill and engines left out)
     - 37,434, with 244,216 fillers
   * - setup at SS, flow's extraction
     - -69.4 ps worst, -1,956.3 ps total
   * - hold at FF, flow's extraction
     - +3.3 ps
   * - routed spine utilization
     - 45.2% (``make check-utilization`` on its earlier count, every standard cell over the spine)

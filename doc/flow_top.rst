Top-level flow
==============

The top level ``ila_top`` places eight copies of the hardened engine in two rows of four and holds its own logic in a spine between the rows. Synthesis runs in OpenROAD-flow-scripts with the shared script and settings of ``flow/common``, up to the netlist alone. ``ila_engine`` is a black box there, taken with its ports from its own RTL, so synthesis needs no view of the engine and runs on a checkout where the engine has not been built. The engine's abstract (LEF) and Liberty are read from the floorplan on. Floorplan, scan, power grid, placement, global routing and the back end are the project's own OpenROAD stages in ``flow/ila_top/``. Each stage saves a database under ``build/ila_top/`` and is rerun when the content of its inputs changes. OpenROAD runs with ``TOP_THREADS`` threads (default 8).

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
     - Global route of the placed design on M2 to M7, timing on its parasitics and the two pictures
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

The spine was first sized by the plan's first-cut rule, applied to the top's first synthesized netlist. Its scan netlist has 3,986 um2 of cells, against the plan's estimate of 2,400 um2. The rule sizes the spine as 1.15 x 3,986 / 0.53 = 8,649 um2, which is 37.92 um over the die width of 228.096 um and was rounded up to 141 rows (38.07 um). That spine was bound by its horizontal layers. M6 stood at 90% or more of its capacity over most of the spine already after placement, and after the clock tree and hold repair (36,947 cells, about 54% of the spine's area) the top's global route had not ended after 35 minutes. The spine is therefore 181 rows (48.87 um, 11,147 um2), which gives its horizontal buses 28% more tracks. Its routed utilization is measured on the routed database (``make check-utilization``), and the outline proposed at RTL freeze follows from it. The die is 2 x 2.16 + 2 x 204.12 + 48.87 = 461.43 um tall (1,709 rows) and 228.096 um wide (528 steps of 0.432 um). ``floorplan.tcl`` derives the die from the engine's size, the edge rows, the channels and the spine's row count.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Position
     - Contents
   * - engines ``u_eng0`` to ``u_eng3``
     - 52.704 um x 204.12 um
     - north row, x = 2.16 + 57.024 c, y = 255.15, MX
     - engine, cluster edge on the die's north edge
   * - engines ``u_eng4`` to ``u_eng7``
     - 52.704 um x 204.12 um
     - south row, x = 2.16 + 57.024 c, y = 2.16, R0
     - engine, cluster edge on the die's south edge
   * - channels
     - 4.32 um x 204.12 um, three in each row
     - between neighbouring engines
     - no rows, hard placement blockage
   * - spine
     - full width x 48.87 um (181 rows)
     - y = 206.28 to 255.15
     - the top's logic
   * - edge rows
     - 2.16 um (8 rows) along the north and south die edges
     - north and south bands
     - the cluster ports' buffers

Here c is the engine's column (0 to 3, west to east). The floorplan finds the engines by their master and their instance names. The outermost row of the north and south bands stays empty, because its rail would lie on the die edge, where no via fits, so each band holds seven rows of cells. Rows are cut under the engines, and the pieces left in the channels and in the columns beside the outer engines are removed: every east and west pin faces the spine, so those columns serve no port, and the placer had spilled 1,542 of the east end's cells into the east column, where global routing then left most of its overflow (``runs/top_spine.rst``). Taps are placed every 25 um on every remaining row, with an endcap at each end.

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
     - spread over the spine's height (y = 206.28 um to 255.15 um)
   * - ``pt_in_data[255:0]``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``pt_in_data[511:256]``
     - west, in that order from south to north
     - M4 and M6
     - as on the east edge

``floorplan.tcl`` takes as slots every M4 and M6 track of the spine that lies more than 0.2 um inside its edges and sorts them by height. Each edge's ports get evenly spaced slots in the order above. With N slots and n ports, port k (counting from 0) takes slot (k + 0.5) N / n, rounded down, and the stage stops with an error when an edge has more ports than slots. The 774 east pins and the 589 west pins are spread over the spine's full height, and their spacing grows with the spine's height. Every east and west pin thus faces the spine, and none stands beside an engine, where the first pass funnelled the pass-through and PCS pins into the corner beside ``u_eng7``. Each cluster port lies on the die edge at the x of the engine pin that it feeds, so its net crosses only the edge band, where its port buffer sits. Power straps are built after the pins and leave every pin clear.

Power grid and bumps
--------------------

The bump array has a pitch of 50 um in both directions and is centred on the die. It has as many columns and rows as fit with each 16 um pad fully on the die, five columns from x = 14.048 um and nine rows from y = 30.715 um, which ``pdn.tcl`` derives from the die size. Rows alternate between the rails, with VDD on the first row, so 25 bumps carry VDD and 20 carry VSS. The VDD row at y = 230.715 um runs along the middle of the spine.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - M9
     - 1.6 um, VDD 2.4 um west and VSS 2.4 um east of each bump column, and one VDD and VSS pair beside each of the west and east edges
     - full height
   * - M8
     - 1.6 um, three under each bump row (at -5.6, 0 and +5.6 um), on that row's rail
     - full width
   * - M7
     - 0.544 um, VDD and VSS 0.544 um apart, a pair every 10.8 um
     - full height, over the engines too
   * - M6
     - 0.288 um, VDD and VSS 0.096 um apart, a pair every 10.8 um, and one more pair in the north band, 1.416 um below the die edge
     - full width, over the engines too
   * - M5
     - 0.12 um, VDD and VSS 0.072 um apart, a pair every 5.4 um
     - spine, edge rows and channels
   * - M1, M2
     - 0.018 um rails on every row
     - spine and edge rows

Each engine's supply pins are its M5 straps, which a macro grid joins to the M6 straps that cross it. M6 joins M7 with a cut pitch of 0.078 um and M8 joins M9 with a cut pitch of 0.114 um, because the default via arrays break the V6 spacing and the M9 via rules. The straps take about 7% of the M6 tracks and 17% of the M7 tracks, in the spine as over the engines. ``check_power_grid`` finds every shape of both nets connected.

``pdn.tcl`` also writes ``signoff/ila_top.sources.toml`` from the finished grid. For every bump it lists the points where the bump's own rail passes under the pad, on each M8 strap and where the rail's M9 strap crosses it, 285 points in all. The integrator includes the file in ``signoff/ila_top.toml`` as the ``[power]`` sources of VDD and VSS.

Placement
---------

``place.tcl`` puts a BUFx2 on every port. It then sets the two pass-through stages with their port buffers into strips at their own edges of the spine, each flop between its buffer and its pin and in the order of the pins, three or four pairs to a row, within 7.8 um of the edge. They are held during global placement and legalized with the rest. Left to the placer, the second stage slid west along the bus, because its flops have only one connection on each side, and the busy east end pushed them up to 100 um from ``pt_out_data``. Global placement is timing and routability driven at a target density of 0.7, and it is followed by repair of slew, capacitance and setup, legalization and ``global_connect`` for the new buffers. A fanout limit of 24 makes the repair build trees for the synchronous reset and the scan enable, which reach thousands of flops. Signals route on M2 to M7 and clocks on M4 to M7 (``routing_layers.tcl``). Global routing derates M2 by 0.3, M3 by 0.25, M4 by 0.2, M5 by 0.15 and M6 and M7 by 0.1: the spine's horizontal buses bind on M2, M4 and M6, and M6 and M7 have no cell pins to leave room for. The func SDC is read with ``scan_en`` free, so the scan-enable tree is buffered and timed with the core clock.

Back end
--------

``scan_stitch.tcl`` stitches the top's own scan flops into chains 32 to 36. It first checks that every ``SE`` pin reaches ``scan_en`` through buffers and that each engine chain passes straight through the top, from ``scan_in[4i+k]`` to pin ``scan_in[k]`` of ``u_eng<i>`` and from its ``scan_out[k]`` to ``scan_out[4i+k]``. The flops are then cut into five horizontal bands of equal count, taken in the order of the chains' ``scan_in`` pins. Each chain runs east through the lower half of its band and back west through the upper half, in columns of 4.32 um crossed alternately north and south, so both of its ends lie near the scan pins on the west edge. Each ``scan_in`` gets a new input buffer, and each ``scan_out`` leaves its tie cell for an output buffer on the chain's last flop. A synchronizer flop never ends a chain. ``build/ila_top/scan_chains.txt`` lists every chain's flops from ``scan_in`` to ``scan_out``.

``cts.tcl`` first splits every clock gate into copies of 16 registers each, placed among their registers, as the engine flow does. Without the split, the packer's entry gates each clocked about 160 registers through a subtree of their own, which the tree builder clocked 80 ps before the free registers at FF, and hold repair stopped at the buffer limit (RSZ-0060, 7,959 buffers).

The engines' clock pins are then taken off the clock net, and the tree is built for the top's own registers alone, from LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` buffers with sink clustering. Left on the net, the engines went onto a macro tree of their own, which the builder started 310 ps to 339 ps after the root, and it delayed the top's registers to 697 ps to meet the engines' insertion delay, with 6,280 hold buffers. After the tree, a trunk of ``BUFx12`` buffers drives the engine pins: a root at the die's centre, one buffer for each half, and one for each column of engines between its north and south pins. The earlier side is then delayed by a chain of ``BUFx4`` at its root, one buffer at a time, until the mean arrival of the top's registers and that of the engines' flops (pin arrival plus the ``max_clock_tree_path`` of the engine's slow Liberty) agree within 12 ps at SS. The func SDC is then read again with ``::clock_tree_built`` set, so the port budgets count from the built tree. Setup is repaired with ``scan_en`` held at 0, as sign-off reads ``func``, and hold with ``scan_en`` free, so that the shift paths get their buffers, both with margins of 10 ps and 6 ps.

``route.tcl`` routes globally on M2 to M7 (clock on M4 to M7) with the derating of ``routing_layers.tcl``, repairs on the routed estimate and routes the moved nets again, into ``5_1_grt.odb``. Global routing is not timing driven (``-critical_nets_percentage 0``): timing-driven, it recomputed the whole top's parasitics and slack in every rip-up round and had not ended after 55 minutes. ``droute.tcl`` runs the detailed router on 8 threads. It is bounded (``-droute_end_iter 1``), because the first iteration of an unbounded run had reached only a fifth of the die after 16 minutes, and the engine's router had needed 21 passes and 2.5 hours. The bound counts from zero, so the router runs two iterations. The first, on the 181-row spine, took 39.7 minutes and left 18,109 violations, most of them end-of-line keep-outs and shorts on M2 to M4. What is left goes to ``5_2_route_drc.rpt`` and to sign-off. Half of the 5,777 violations that remain lie within 10 um of the west edge, by the column of 1,092 pins, where the grid's first two M5 pairs of the spine (x = 0.3 um and 5.7 um in ``pdn.tcl``) drop a V2-V3-V4 stack from every rail row under the pins and into their fan-out; further passes on the routed database did not reduce them (``runs/top_route.rst``), and the next pass keeps those stacks out of the spine's first 8 um and spreads the pins. ``finish.tcl`` fills every row with plain fillers of all three Vts, joins the new cells to the supplies, writes the database, the DEF and the netlist, extracts parasitics and reports the final timing. The make rule joins short wire ends (``scripts/def_join_ends.py``) and streams the GDS with the platform's ``def2stream.py``, a run-time copy of ``asap7.lyt`` in ``build/ila_top/stream/`` and the engine's ``6_final.gds`` as the engines' layout.

Constraints
-----------

The func SDC holds the specification's clock, uncertainty, derates and port budgets. ``scan_en`` is held low by case analysis only in sign-off, because the flow must repair the shift paths too. The scan ports are idle in func and get 89 ps (10% of the period) each way, so the scan-enable tree can span the die. In shift the clock is 10 ns. Scan ports get 4,000 ps each way (40% of the period), which leaves 2 ns for the paths through the port buffers, and the functional ports get the same budget, since they hold still while the chains shift. ``scan_en`` is held high by case analysis in sign-off. These budgets lie outside the specification's limits, so ``signoff/ila_top.ports.toml`` states them for sign-off, and the integrator includes it beside the limits. ``rst_n`` reaches only the synchronizer's first flop in both modes. It is bounded to one core period by ``set_max_delay -ignore_clock_latency`` and has no hold check.

Results
-------

The figures below are from the placement and global route of the 141-row spine, against the first pass on the plan's 89-row spine. Both use the engine's placed abstract and the provisional engine Liberty view, and ideal clocks up to global route, so every timing figure at the engine's pins is an estimate. ``runs/top_spine.rst`` records the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - 89-row spine
     - 141-row spine
   * - cells after synthesis (engines left out)
     - 18,000
     - 26,309
     - 26,385
   * - scan flops
     - 4,400
     - 5,317
     - 5,317
   * - cells after placement (taps left out)
     -
     - 31,583, 8.5% SLVT
     - 31,476, 10.3% SLVT
   * - cell area after placement
     -
     - 4,439 um2, 3,483 um2 in the spine
     - 4,400 um2, 3,952 um2 in the spine
   * - spine utilization at placement
     - 53% after routing
     - 63.6%
     - 45.5%
   * - setup at SS, placement
     - -44 ps or better
     - -58.9 ps worst, -636 ps total
     - +51.1 ps worst
   * - issue loop at SS, placement
     -
     - +92.2 ps
     - +109.9 ps
   * - hold at FF, placement (ideal clock)
     -
     - -5.1 ps worst
     - -5.1 ps worst, -7,757 ps total
   * - setup at SS, global route
     -
     - -74.8 ps worst, -1,620 ps total
     - +8.5 ps worst
   * - global-route overflow
     - 0
     - 4,894
     - 601 (M3 224, M7 129, M5 109, M6 75, M4 40, M2 24)

The rest of the cell area (448 um2) is the cluster ports' buffers in the north and south bands and the buffers of the east and west pins in the edge columns. The worst placed path is now inside the packer (``u_txpack.read_pointer[0]`` to ``u_txpack.stage_word0[63]``, +51.1 ps). The pass-through stages sit at their edges, and no pass-through path is among the worst. The issue loop's worst path starts at ``u_eng7``'s ``iss_lookup_channel`` in the south-east engine and ends at ``u_issue.lookup_granted`` with 109.9 ps of slack, and the worst path through a grant register (``u_issue.grant_cfg[7]`` to ``u_issue.pending[14]``) has 235.6 ps. Hold is reported before the clock tree and against the provisional view's 10 ps hold at the engine pins.

Congestion
^^^^^^^^^^

Global routing on M2 to M7 leaves 601 overflowing tracks after ten rip-up rounds, with 17% of the routing resources in use. Of these, 524 lie beside and over the east ends of ``u_eng3`` and ``u_eng7`` (x above 205 um), most of them vertical on M3, M5 and M7, and 61 in the eastern tenth of the spine. The nets that cross them are the packer's and the receive parser's own nets, ``pcs_tx_data``, the pass-through bus arriving at the second stage and ``pt_out_data``. The rest of the spine has 13. ``build/ila_top/congestion.rpt`` lists every gcell, and the flow prints the overflow by region, by tenth of the width and by crossing net.

.. list-table::
   :header-rows: 1

   * - Picture
     - Shows
   * - ``runs/pictures/ila_top_placed.png``
     - placed cells of the spine, with the registers of each unit highlighted: pass-through green, packer yellow, receive parser cyan, response route magenta, request path red, issue dark green, configuration purple, other cells grey
   * - ``runs/pictures/ila_top_congestion.png``
     - M6 gcells at 90% of their capacity or more after global routing, over the whole die

The east end still holds the packer, the receive parser, the second pass-through stage and 774 pins, and a target density of 0.6, which would have spread it further west, made the global placer diverge (GPL-0305).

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
     - 45.2% (``make check-utilization``)

Top-level flow
==============

The top level ``ila_top`` places eight copies of the hardened engine in two rows of four and holds its own logic in a spine between the rows. Synthesis runs in OpenROAD-flow-scripts with the shared script and settings of ``flow/common``, with ``ila_engine`` as a black box known only by its abstract (LEF and Liberty). Floorplan, scan replacement, power grid, placement and global routing are the project's own OpenROAD stages in ``flow/ila_top/``. Each stage saves a database under ``build/ila_top/`` and is rerun when the content of its inputs changes. OpenROAD runs with 4 threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output
     - Work
   * - ``top-synth``
     - ``flow/common/synth.tcl``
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
     - Port buffers, timing-driven placement, repair and the placed timing report
   * - ``top-groute``
     - ``flow/ila_top/groute.tcl``
     - ``5_1_groute.odb``, ``congestion.rpt``
     - Global route on M2 to M7, timing on its parasitics and the two pictures
   * - ``top-check``
     - ``scripts/check_floorplan.tcl``
     -
     - Floorplan and scan targets on the placed database

Until the engine flow writes ``build/ila_engine/ila_engine_ss.lib``, the top reads a provisional Liberty view with the engine's port list, 85 ps from clock to output and 45 ps of setup. Timing at the engine's pins is an estimate until then.

Floorplan
---------

The outline is the plan's first cut, 228.096 um x 436.59 um (528 steps of 0.432 um by 1,617 rows of 0.27 um). Every region below starts on that grid.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Position
     - Contents
   * - engines ``u_eng0`` to ``u_eng3``
     - 52.704 um x 204.12 um
     - north row, x = 2.16 + 57.024 c, y = 230.31, MX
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
     - full width x 24.03 um (89 rows)
     - y = 206.28 to 230.31
     - the top's logic
   * - edge rows
     - 2.16 um (8 rows) along each die edge
     - north and south bands, and the columns beside the outer engines
     - port buffers

Here c is the engine's column (0 to 3, west to east). The floorplan finds the engines by their master and their instance names and derives each position from the engine's size, the edge rows, the channels and the spine. The outermost row of the north and south bands stays empty, because its rail would lie on the die edge, where no via fits, so each band holds seven rows of cells. Rows are cut under the engines, and the pieces left in the channels are removed. Taps are placed every 25 um on every remaining row, with an endcap at each end.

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
   * - ``pcs_*`` (262)
     - east
     - M4
     - two tracks apart (0.096 um), centred on the spine, 25.2 um
   * - ``pt_out_data`` (512)
     - east
     - M6
     - two tracks apart (0.128 um), centred on the spine, 65.5 um
   * - ``pt_in_data`` (512)
     - west
     - M6
     - as ``pt_out_data``
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` (75)
     - west
     - M4
     - two tracks apart, centred on the spine, 7.2 um

Each cluster port lies on the die edge at the x of the engine pin that it feeds, so its net crosses only the edge band, where its port buffer sits. The spine is 24.03 um tall, which is less than the 65.5 um that 512 pins need on M6 at two tracks, so the pass-through pins reach 20.7 um beside the outer engines on both edges. The pass-through bus then runs over the engines on M6 as well as in the spine. The PCS pins use M4 in the middle of the east edge, close to the packer and the receive parser. Power straps are built after the pins and leave every pin clear.

Power grid and bumps
--------------------

The bump array has a pitch of 50 um in both directions and is centred on the die. It has as many columns and rows as fit with each 16 um pad fully on the die, five columns from x = 14.048 um and nine rows from y = 18.295 um, which ``pdn.tcl`` derives from the die size. Rows alternate between the rails, with VDD on the first row, so 25 bumps carry VDD and 20 carry VSS.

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
     - 0.288 um, VDD and VSS 0.096 um apart, a pair every 10.8 um, and one more pair in the north band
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

``place.tcl`` puts a BUFx2 on every port, then places with the timing and routability driven global placer at a target density of 0.8, repairs slew, capacitance and setup, and legalizes. A fanout limit of 24 makes the repair build trees for the synchronous reset and the scan enable, which reach thousands of flops. Signals route on M2 to M7 and clocks on M4 to M7. The func SDC is read with ``scan_en`` free, so the scan-enable tree is buffered and timed with the core clock.

Constraints
-----------

The func SDC holds the specification's clock, uncertainty, derates and port budgets. ``scan_en`` is held low by case analysis only in sign-off, because the flow must repair the shift paths too. The scan ports are idle in func and get 89 ps (10% of the period) each way, so the scan-enable tree can span the die. In shift the clock is 10 ns. Scan ports get 4,000 ps each way (40% of the period), which leaves 2 ns for the paths through the port buffers, and the functional ports get the same budget, since they hold still while the chains shift. ``scan_en`` is held high by case analysis in sign-off. These budgets lie outside the specification's limits, so ``signoff/ila_top.ports.toml`` states them for sign-off, and the integrator includes it beside the limits. ``rst_n`` reaches only the synchronizer's first flop in both modes. It is bounded to one core period by ``set_max_delay -ignore_clock_latency`` and has no hold check.

Results of the first pass
-------------------------

The first pass ran the top RTL through global routing on the first-cut floorplan, with the engine's placed abstract (LEF) and the provisional engine Liberty view. Every timing figure below rests on that view and on ideal clocks, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - cells after synthesis (engines left out)
     - 18,000
     - 26,309
   * - flops
     - 4,400
     - 5,317
   * - scan-netlist cell area
     - 2,400 um2
     - 3,986 um2
   * - cells after placement (taps left out)
     -
     - 31,583, of which 8.5% SLVT
   * - cell area after placement
     -
     - 4,439 um2, 3,483 um2 of it in the spine
   * - spine utilization
     - 53% after routing
     - 63.6% at placement
   * - setup at SS, placement
     - -44 ps or better
     - -58.9 ps worst, -636 ps total
   * - setup at SS, global route
     -
     - -74.8 ps worst, -1,620 ps total
   * - hold at FF, placement
     -
     - -5.1 ps worst (ideal clock)
   * - global-route overflow
     - 0
     - 4,894 (M6 2,597, M4 1,045, M2 473, M7 469, M5 208, M3 102)

The spine cannot hold the top's logic. The scan netlist needs 3,986 um2 of cells, and the spine offers 5,481 um2, so the placer put 956 um2 of logic and port buffers into the edge rows beside the engines, some of it far from the spine. With the plan's sizing rule, 1.15 times the scan-netlist area over 0.53, the spine needs 8,648 um2, which is 141 rows (38.07 um) across the full width instead of 89. The die then grows by 52 rows to 450.63 um, and the bump array keeps its nine rows.

The worst setup paths leave the second pass-through stage for ``pt_out_data`` (up to -58.9 ps). These registers are pushed west by the crowded east end of the spine, where the packer and the receive parser sit, and their outputs then cross up to 100 um to the pins. The issue loop meets timing at placement. Its worst path starts at ``u_eng7``'s ``iss_lookup_channel[0]`` in the south-east engine and ends at ``u_issue.lookup_granted`` through 13 gates, most of them SLVT, with 92.2 ps of slack. The worst path through a grant register (``u_issue.grant_cfg[1]`` to ``u_issue.pending[11]``) has 217 ps. Hold is reported before the clock tree and against the provisional view's 10 ps hold at the engine pins.

Congestion
^^^^^^^^^^

Global routing on M2 to M7 leaves an overflow of 4,894 tracks after five rip-up rounds, with 23% of the routing resources in use. More than half of the overflow (2,771) lies in the east edge column beside ``u_eng7`` and above its north-east corner (x above 205 um, y from 170 um to the spine), and the nets that cross it are ``pt_out_data``, its port buffers' nets and ``pcs_tx_data``. The pass-through pins south of the spine stand beside the engine, where M6 over the engine and the 2.16 um edge column are the only way to them, and the PCS pins share the same corner. The spine itself has 1,032, almost all horizontal, most of it in the eastern half where the packer, the receive parser and the response route meet the two buses. ``build/ila_top/congestion.rpt`` lists every gcell, and the flow prints the overflow by region, by tenth of the width and by crossing net.

.. list-table::
   :header-rows: 1

   * - Picture
     - Shows
   * - ``runs/pictures/ila_top_placed.png``
     - placed cells in the spine and the edge rows, engines as outlines
   * - ``runs/pictures/ila_top_congestion.png``
     - M6 routing congestion after global routing

For the next pass the spine grows to 141 rows, which gives the placer room to keep each register stage near its pins, and the pass-through and PCS pins are spread so that the east end no longer funnels both buses into the corner beside ``u_eng7``.

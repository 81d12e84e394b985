Implementation flow
===================

The engine partition ``ila_engine`` is hardened once and placed eight times under ``ila_top``. Synthesis runs in OpenROAD-flow-scripts with the project's own script. Floorplan, scan replacement, power grid and placement are the project's own OpenROAD stages, and each saves a database under ``build/ila_engine/``. Each stage is rerun when the content of its scripts, constraints or settings changes (``scripts/stamp.sh`` keeps a hash of them), not when their dates change. OpenROAD runs with 8 threads and one flow at a time.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Database
     - Work
   * - ``engine-synth``
     - ``flow/common/synth.tcl``
     - ``1_synth.v``
     - Synthesis at the slow corner with the SRAMs as macros
   * - ``engine-floorplan``
     - ``flow/ila_engine/floorplan.tcl``
     - ``2_1_floorplan.odb``
     - Outline, rows, tracks, SRAM placement, keep-outs, taps and pins
   * -
     - ``flow/ila_engine/scan_replace.tcl``
     - ``2_2_scan.odb``
     - Every flop replaced by its scan flop
   * -
     - ``flow/ila_engine/pdn.tcl``
     - ``2_3_pdn.odb``
     - Power grid
   * - ``engine-place``
     - ``flow/ila_engine/place.tcl``
     - ``3_place.odb``
     - Timing-driven placement, repair and the placed timing report
   * - ``engine-abstract``
     - ``flow/ila_engine/abstract.tcl``
     - ``ila_engine_placed.lef``
     - Abstract of the placed engine for the top
   * - ``engine-picture``
     - ``flow/ila_engine/picture.py``
     - ``runs/pictures/ila_engine_placed.png``
     - Picture of the placed engine, drawn by KLayout from the placed DEF
   * - ``engine-check``
     - ``scripts/check_floorplan.tcl``
     -
     - Floorplan and scan targets on the placed database
   * - ``engine-check-faults``
     - ``tests/cases/floorplan_faults.tcl``
     - ``faults.odb``
     - The same check on a database with five planted faults, which must fail

``REQ_DEPTH`` (default 12, the RTL's own default) is passed to the RTL's top module as a parameter, and ``ENGINE_DIR`` moves the whole build to another folder, for example for a depth sweep (``make engine-place REQ_DEPTH=14 ENGINE_DIR=build/ila_engine/sweep_d14``).

Synthesis
---------

The settings shared with the top are in ``flow/common/settings.mk``. Synthesis maps at the slow corner (``CORNER = WC``) with RVT, LVT and SLVT cells allowed. LVT comes first, so the flops, taps and ties are LVT. The stock adder map is left out (``ADDER_MAP_FILE`` empty) and Yosys's own first ABC pass is skipped (``SYNTH_ARGS = -noabc``), so that the delay-mapped ABC run sees the whole logic. ``DFFHQx4_ASAP7*`` joins the platform's dont-use list on make's command line, because the platform overwrites the variable and the cell has no scan twin. Every flop then maps to a ``DFFHQNx*`` cell. The SRAM masters are read from the platform's LEF and Liberty as macros. The RTL is read by the slang front end, which skips the concurrent assertions.

.. list-table::
   :header-rows: 1

   * - ``REQ_DEPTH``
     - Cells after synthesis
     - Cell area with SRAMs
   * - 8
     - 16,175
     - 4,300 um2
   * - 12
     - 18,128
     - 4,610 um2
   * - 14
     - 19,136
     - 4,760 um2

Each queue entry costs about 500 cells and 156 flops. Depth 14 comes nearest the estimate of 23,000 cells, but its 4,932 flops need 1,233 flops in each of the four chains, over the limit of 1,200, and the floorplan check fails on it. Depth 12 has 4,620 flops (1,155 a chain) and is the RTL's default, so the flow builds depth 12. Depth 13 would still fit (4,776 flops, 1,194 a chain).

Floorplan
---------

The outline is 52.704 um x 201.42 um, 122 steps of 0.432 um by 746 rows of 0.27 um. The core covers the outline less the first and last row, so that the outer rails lie inside the die and keep their vias (744 rows of 976 sites). The outline fixed at RTL freeze had 756 rows. Release 1.0's routed cells filled 52.3% of its core, and the specification's sizing of the outline derives the 746 rows from them.

Both SRAMs sit in one column on the west edge. Their pins are all on the fakeram's left edge, so each is mirrored (MY) and its pins face the logic to the east. The fakeram's M4 pins lie on the M4 track pitch of 0.048 um from its origin, so each SRAM's origin is a multiple of 2.16 um, which is on both that pitch and the row grid. The context memory first stood at y = 5.4 um, half a track off. All 139 of its pins were then off the routing grid (DRT-0418), and the detailed router stopped in its first pass on five of their nets (DRT-0255). The bands between the SRAMs and their outer edges are 5.64 um (north) and 4.32 um (south). The floorplan finds each SRAM by its master name.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Lower left
     - Next to
   * - ``u_rob.u_ram``
     - ``fakeram_256x128``
     - MY
     - (0, 114.48)
     - spine edge (north)
   * - ``u_ctx.u_ram``
     - ``fakeram_256x64``
     - MY
     - (0, 4.32)
     - cluster edge (south)

Rows are cut 1.08 um beside and 0.54 um above and below each SRAM, and every row piece beside an SRAM starts with an endcap and gets taps every 25 um. A soft placement blockage 2.16 um wide runs along each SRAM's pin edge. It keeps the logic out during global placement and leaves room for the buffers that the SRAM inputs need for hold, about five an input.

Pins
----

The pins of each edge are spread evenly from x = 19.18 um to 52.5 um, east of the SRAMs' pin-edge keep-out, in the order below from west to east, with each bus from its most significant bit. Bus bits alternate between M5 (0.024 um x 0.192 um) and M3 (0.018 um x 0.192 um), and each pin takes the free track of its layer nearest its share of the edge, at least 0.11 um from the centre of a supply strap. Single-bit ports stay on M5, because the clock routes on M4 and M5 at both levels and the reset, ``scan_en`` and the handshakes have the largest fanout. The span holds 614 free M5 tracks and 830 free M3 tracks, so each layer carries a pin about every 0.17 um.

The pins first spread over the whole edge, and about 128 spine pins then stood above the reorder buffer and a similar number of cluster pins below the context memory. Their only way east was the band between the SRAM and the edge, and global routing overflowed at the SRAMs' outer corners (642 overflows after 100 rounds).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
   * - south (cluster)
     - ``clu_req_valid``, ``clu_req_ready``, ``clu_req_data``, ``clu_rsp_valid``, ``clu_rsp_ready``, ``clu_rsp_data`` (380 pins)
   * - north (spine)
     - ``rsp_valid``, ``rsp_data``, ``cfg_timeout``, ``tmo_hold``, ``rst_n``, ``scan_en``, ``scan_in``, ``clk``, ``scan_out``, ``iss_grant_cfg``, ``iss_grant_lookup``, ``iss_cfg_valid``, ``iss_lookup_valid``, ``iss_lookup_channel``, ``crd_*``, ``evt_*``, ``iss_req_valid``, ``iss_req_data`` (399 pins)

The response bus lands on the reorder buffer's side of the spine edge. The control pins and the clock are in the middle, so the clock tree starts from the centre of the edge. The request word is at the east end, where the top's request path runs east to the packer. The north row of engines is placed MX, which keeps this order from west to east.

Power grid
----------

The grid has M1 and M2 rails on every row and M5 straps, 0.12 um wide, which are the engine's supply pins. The straps alternate between VDD and VSS every 2.16 um from x = 1.08 um and run the full height, over the SRAMs too, where they meet the SRAMs' M4 supply stripes. One more pair, VSS at 17.28 um and VDD at 19.44 um, runs along the SRAMs' pin edge, where the clock and hold buffers gather. M2 joins M5 by via stacks. Beside each SRAM's pin edge (x = 16.72 um to 19.72 um, over the SRAM's height and one row beyond) only every fourth stack of each strap is kept, one every 2.16 um. With a stack in every second row on three straps, their M3 and M4 pads took the tracks that the SRAM pins and their hold buffers need. The grid stops at M5, so the top can feed the straps from M6 anywhere along them.

Scan replacement
----------------

``scan_replace.tcl`` replaces every ``DFFHQNx<n>`` by ``SDFHx<n>`` of the same Vt. The scan flop keeps ``D``, ``CLK`` and ``QN``, its ``SE`` joins ``scan_en`` and ``SI`` stays open until the chains are stitched after placement. No flop of the engine has an asynchronous reset, so no flop needs a multiplexer.

Placement
---------

The flow reads the func SDC and then removes its case analysis on ``scan_en``, so that the enable's tree is buffered and the shift paths are repaired with the functional ones. The enable switches only at the shift clock, so the flow times it from the clock edge (input delay 0) and spends setup repair on functional paths. A fanout limit of 24 is set before global placement. Without it the placer's own repair and ``repair_design`` drove the 5,000 loads of ``rst_n`` and ``scan_en`` through chains of slew buffers, which cost 2.2 ns before setup repair and left 300 ps after it. Wire parasitics are the platform's, except the clock, which is estimated on M5. Signals route on M2 to M5 and the clock on M4 and M5.

.. list-table::
   :header-rows: 1

   * - Step
     - Settings
   * - global placement
     - timing and routability driven, target density 0.62, one site of padding on each side
   * - port buffers
     - a ``BUFx2`` on every used input and output
   * - electrical repair
     - slew and capacitance margins of 10%, fanout at most 24
   * - setup repair
     - 5 ps margin, sizing and Vt swaps included
   * - detailed placement
     - legalisation and mirroring

The stage then reads the func SDC again, so that ``scan_en`` is held low as in sign-off, and ends with the placed timing report at both corners, the cell count and the Vt mix.

Abstract
--------

``abstract.tcl`` writes ``build/ila_engine/ila_engine_placed.lef`` from the placed database with the occupied layers blocked whole, and the placed DEF for the picture. The top can start from it before the engine is routed, since the outline, pins and supply straps are fixed from the floorplan on. The north row is placed MX, so the abstract carries ``SYMMETRY X Y``.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a placed database of either level (``LEVEL`` and ``DB``) and fails on any of these:

- an outline off the 0.432 um by 0.27 um grid, or a core off the row and site grid
- utilization above 53% (cells, taps and SRAMs over the core for the engine, cells over the core outside the engines for the top)
- an SRAM that is not fixed or whose pins face away from the logic
- a cell in an SRAM's halo or in a channel narrower than 12 um between two macros
- a port on the wrong edge, a pin above the level's top layer (M5 for the engine, M7 for the top), or a pin that touches a supply wire on its layer
- a routing layer setting above the top layer, or a supply wire above it
- a flop without scan, a scan flop without its enable, or more than 1,200 flops in any of the level's four chains

``tests/cases/floorplan_faults.tcl`` turns the context memory to R0, moves ``clu_req_valid`` to the north edge, stretches ``clu_rsp_ready`` onto a VDD strap, puts a scan flop in the reorder buffer's halo and swaps another for a plain flop. ``make engine-check-faults`` requires the check to fail with all five.

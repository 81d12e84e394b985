Engine back end
===============

The back end takes the placed engine (``build/ila_engine/3_place.odb``) to its GDS and to the views that the top reads. Each stage is an OpenROAD script in ``flow/ila_engine/`` that reads the database of the stage before and saves its own under ``build/ila_engine/``. The make targets are in ``flow/ila_engine_backend.mk``, and a stage is redone when the content of its script, the shared platform files or the func SDC changes (``scripts/stamp.sh``).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output
     - Work
   * - ``engine-stitch``
     - ``scan_stitch.tcl``
     - ``3_stitch.odb``, ``scan_chains.txt``
     - Four scan chains stitched by placement
   * - ``engine-cts``
     - ``cts.tcl``
     - ``4_cts.odb``
     - Clock tree, then setup and hold repair against the built tree
   * - ``engine-groute``
     - ``global_route.tcl``
     - ``5_1_grt.odb``, ``5_1_congestion.rpt``
     - Global route, repair on the routed estimate
   * - ``engine-route``
     - ``route.tcl``
     - ``5_route.odb``, ``5_2_route_drc.rpt``
     - Detailed route
   * - ``engine-eco``
     - ``eco.tcl``
     - ``5_3_eco.odb``
     - Extracted timing, and repair with rerouting where it misses
   * - ``engine-finish``
     - ``finish.tcl``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``
     - Fill, supply connection, extraction, final timing and the GDS
   * - ``engine-views``
     - ``views.tcl``
     - ``ila_engine.lef``, ``ila_engine_ss.lib``, ``ila_engine_tt.lib``, ``ila_engine_ff.lib``
     - Abstract and timing models for the top

``make engine-views`` runs the whole chain. Every stage runs with ``THREADS`` threads (default 8), except the router, which is set to 8.

Scan chains
-----------

Every ``SDFHx*`` flop is on one of four chains, from ``scan_in[k]`` to ``scan_out[k]``. The flops are sorted by x and cut into four strips of equal count, and the chains take the strips in the x order of their ``scan_in`` pins. A chain runs south through the west half of its strip and back north through the east half, crossing each band of 8 rows alternately west and east, so that both of its ends lie near the scan pins on the north edge. ``scan_in[k]`` reaches the first flop through its own ``BUFx2`` and the last flop drives the existing port buffer of ``scan_out[k]``, whose tie cell is removed.

``SDFHx1`` has only ``QN``, so every stage inverts: the ``SI`` of each flop is the ``QN`` of the one before it. A chain of odd length therefore delivers its ``scan_in`` data inverted at ``scan_out``. The stage fails if an ``SE`` pin does not reach ``scan_en`` through buffers, if the port buffer of ``scan_out`` is missing, or if a chain ends on a synchronizer flop (the engine has none). ``build/ila_engine/scan_chains.txt`` lists every chain's flops from ``scan_in`` to ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Scan wire (Manhattan)
     - ``scan_out``
   * - 0
     - 1,155
     - 1,779 um
     - inverted
   * - 1
     - 1,155
     - 1,753 um
     - inverted
   * - 2
     - 1,155
     - 1,803 um
     - inverted
   * - 3
     - 1,155
     - 1,738 um
     - inverted

Clock tree
----------

The tree is built from LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12``, with ``BUFx12`` at the root) with sink clustering, and clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``). The tree builder puts the clock gates on a macro tree of their own and the ungated flops on another, and balances the two with delay buffers.

Before the build, each clock gate with more than 16 registers is split into copies of the same ``ICGx1`` cell, one for each group of at most 16 registers. The groups are cut by recursive bisection of the registers' positions, each copy shares the clock, enable and test enable of its original, and each gate is placed at the centre of its group before legalization. The 35 gates of 64 to 192 registers become 259. Unsplit, each gate had a tree of two or three levels below it and was clocked 150 ps to 250 ps before the registers' mean arrival, which is where the port budgets count from. The enable paths from the ports (``clu_rsp_ready`` into the output and skid gates of ``u_release`` worst) then missed setup by up to 93 ps after global routing. Split, every gated branch has one buffer level, and the gate of the worst enable path is clocked 116 ps before the mean arrival. Each SRAM is alone behind its own clock gate. Left on that net for the build, the reorder buffer was clocked at 182 ps, against 466 ps for the latest flop at SS, so both SRAM clock pins are taken off their nets for the build and joined to them again afterwards. The reorder buffer is then clocked with the late flops (436 ps) and the context memory with the early ones (160 ps).

After the tree, ``::clock_tree_built`` is set and the func SDC is read again, so that the port budgets count from the mean arrival of the built tree. Setup is repaired in func with a margin of 10 ps. For hold repair the case analysis on ``scan_en`` is lifted, so that the shift paths (``QN`` to ``SI``) get their buffers, and hold is repaired at both corners with a margin of 6 ps. Flat timing of the top reads hold inside the engine 4 to 6 ps worse than the engine alone, and the margin covers that.

The rows between each SRAM and its outer edge are kept for the port nets that turn east there. The first global route overflowed there (876 overflows on M2 to M5, most of them around the reorder buffer's north band) because port and hold buffers had been placed in those rows, and the overflow fell to 642 without them. The clock tree stage therefore puts a placement blockage over each band before legalization. The blockage stays through routing and is removed before fill.

Routing
-------

Signals are routed on M2 to M5 and the clock on M4 and M5, with a global adjustment of 0.25 on every layer, and nothing is routed above M5. Global routing runs up to 30 extra rounds and keeps any overflow it cannot remove (``-allow_congestion``), so that the run reaches its report. A run is judged at ``engine-groute``: with overflow left, or with setup far from met, detailed routing is not started. After global routing, electrical, setup and hold repair run again on the routed estimate with the margins above, and the moved nets are routed again incrementally. The detailed router (``engine-route``) runs with 8 threads on the saved guides and takes its layers from ``set_routing_layers``. Its violations are written to ``5_2_route_drc.rpt``.

With the pins east of the SRAMs and the SRAMs on the track grid, global routing ends without overflow after three extra rounds. Before, it left 642 overflows after 100 rounds at the SRAMs' outer corners, and the detailed router stopped in its first pass at the context memory's off-grid pins (DRT-0255). The detailed router now reaches zero violations in 21 passes and 8,916 s on 8 threads: 6,881 after the first pass, 834, 509, 34 after the fourth, and the last 9 to 34 were spacing between the M5 supply straps' ends and the wires of the port pins beside them at the die edge, which the later passes cleared one by one (``runs/engine_route.rst``).

ECO
---

``eco.tcl`` times the routed database on extracted parasitics at both corners, repairs what misses and routes only the nets that the repair changed. The top runs the same stage as its first round (``flow/ila_top/eco.tcl``, ``top-eco``) between its detailed route and its finish, and a second round after it (below).

Extraction and detailed routing each run in an OpenROAD session of their own on a saved database, started by the ECO session with ``exec``. ``extract_parasitics`` orders the wires of every net in memory and drops the detailed router's patches, so a detailed route later in the same session no longer starts from the routed layout. On the platform's ``gcd`` block, extraction took the routed database's 507 patches to none, and a detailed route after it in the same session reported 5,698 violations after its first pass against 4 without extraction, then stopped on 50 nets whose pins it no longer reached (DRT-0206). The earlier ECO run on the engine, whose first pass reached 507,690 violations on nets it had not touched, extracted in the session of its detailed route.

The stage runs these steps:

1. Extraction of ``5_route.odb`` and timing at SS and FF. At the top, every round reads the func SDC with the repair view's hold uncertainty of 16 ps on the engines' clock pins (``doc/constraints.rst``). Setup is judged with ``scan_en`` at 0, as sign-off reads ``func``, and hold and the electrical checks with it free, so that the shift paths count.
2. Repair on the extracted parasitics: electrical (slew and capacitance, no margin) and hold (margin 4 ps) with ``scan_en`` free, setup (margin 2 ps) with it at 0. Buffer removal, pin swaps and gate cloning are left out, so that every change is a new or resized cell. Setup is repaired by sizing alone, because its buffering builds trees from the routes that the incremental global route loads from the saved guides, and on ``gcd`` it stopped on a net whose route reached only one of its two pins (RSZ-0074). Nets that repair changes are estimated from placement, and every other net keeps its extracted parasitics.
3. If nothing changed, the routed database is saved as it is.
4. Otherwise only the new and resized cells are legalized, with every other cell locked. The wires of their nets are removed, an incremental global route gives them guides, and the database is saved for the detailed router.
5. The detailed router's session drops the clock nets' non-default rules before it routes. A detailed route of the saved engine, even unchanged, reported 1,794 spacing violations on M1 and M2 after its first pass, each at one of the 524 clock nets that the tree builder gives a non-default rule, and 1,168 of them against the rails. The routing session itself had ended with none, and three more passes of the ECO left all of them. Without the rules the same route reported none. The wires drawn under the rules keep their widths.
6. If the detailed router stops with DRT-1231 (a pin without an access point), the wires of the nets it names are removed and the route runs again in a new session, up to three times. A second ``detailed_route`` in the session where the first had stopped began from the first one's violations.
7. The stage fails unless the detailed router ends with no violations (``5_3_eco_drc.rpt``). It then saves ``5_3_eco.odb``, extracts it in a session of its own and reports timing at both corners again.

On the engine routed by this flow, the stage added 10 hold buffers, routed 20 nets again with no violations after four passes of the detailed router, and raised hold at FF from +1.9 ps to +4.1 ps with setup at SS unchanged at +11.0 ps, in 822 s on 8 threads (``runs/eco_stage.rst``). The top's first round is this stage with its files named ``5_3_eco1_*`` and its result ``5_3_eco1.odb``. Up to the ninth pass it also put a ``BUFx12f`` beside each engine output whose loads lay 30 um or more away and whose setup slack was under 20 ps, ahead of the repair. On the ninth pass's build those 31 buffers took the round from -70.7 ps to -150.8 ps at SS: the incremental route gave their new nets wires to the issue logic that the extraction put at 221.6 ps to the first gate (``u_eng2``'s ``iss_lookup_channel[0]``), so the round no longer adds them (``runs/pass10.rst``).

Top: second round
~~~~~~~~~~~~~~~~~

The repair commands of step 2 estimate parasitics from placement when they start, for the untouched nets too: on the fifth build of the top, ``repair_timing``'s first line read -25.2 ps where the extraction had read -63.4 ps, the round's last estimate was -13.4 ps and its extraction -48.9 ps, with 102 slew violations left on nets that span the spine. The second round (``flow/ila_top/eco_round2.tcl``) therefore uses no repair command. It runs in a session of its own on the first round's routed database and reads that round's extraction, and it checks each change on that extraction before it keeps it:

1. Useful skew. For each register whose setup misses at SS and which is not on a port path (sign-off keeps those within 30 ps of the mean arrival), a delay cell goes between its clock pin and its leaf net, the fastest of ``BUFx2``, ``HB1xp67``, ``HB2xp67`` and ``HB3xp67`` that brings its D to +3 ps while its outputs keep 5 ps more than that; if none helps, the cell is taken out again. The new clock stub has no parasitics while the cell is chosen, and without the 5 ps the round's own extraction read -2.9 ps on three paths out of skewed registers (``runs/top_pass5.rst``). Where the register's outputs then bind, the register that they reach gets a delay cell too. Up to four passes.
2. Hold with ``scan_en`` free. A register skewed in the round whose D misses hold at FF by the 5 ps margin takes the next faster delay cell.
3. Hold chains. Every endpoint that misses hold (``scan_en`` free, both corners) gets hold cells on its worst hold path. They go in front of the input pin on that path nearest the endpoint whose setup slack covers the missing hold and the +3 ps target, else in front of the pin with the most setup slack. The chain grows at that pin, one ``HB1xp67`` at a time sized up to ``HB4xp67``, up to six cells, until the worst hold path through the pin meets the margin; each step keeps the pin's setup slack at +3 ps or steps back, and a new cell that takes the pin below that even at the smallest size comes out again. An endpoint is taken up to eight times, each time on its worst hold path of the moment, since a register with many short paths into its D needs a chain on several of them. Up to the ninth pass only the round's own skewed registers were checked, with one hold cell for each scan input: the registers that rounds 2 to 4 had delayed by up to 190 ps ended with their scan inputs and scan enables up to 116 ps short, and sign-off missed hold by 76.0 ps (``runs/pass9.rst``).
4. SLVT. Each endpoint that still misses setup at SS (``scan_en`` at 0) takes the SLVT twin of the cells on its worst path, one at a time from the endpoint back, while it misses +3 ps. A swap stays where it gains at least 0.1 ps and leaves the cell's output at least 5 ps of hold. The twin has the same footprint and pins. This serves the endpoints that skew cannot: on the ninth pass's build, sign-off missed setup by 4.951 ps at a clock gate's enable in ``u_rxparse``, which no round had changed.
5. A hold cell on a missing setup path takes the next smaller size of its Vt while the path's hold stays above 5 ps.
6. Slew. Each driver over the limit becomes the first stronger inverter or buffer of its kind and Vt that brings its net's cell pins to 250 ps and keeps its input net within 300 ps. Where none does, a repeater of the driver's cell, halfway from the driver to its loads' centre, takes the loads over: on the top's seventh build the pin buffer beside ``u_eng7``'s ``iss_lookup_valid`` (``BUFx12f``, the largest) drove 151 um to one load at 369 ps, the one slew pin of its sign-off run, and a trial round put a repeater at (135.6, 214.4) that left 13.9 ps and 7.2 ps on the two nets by its estimate and no slew violation on its own extraction, with the slack of the round before (``runs/top_pass7.rst``). A net that an engine's output pin drives over the limit gets a ``BUFx4`` repeater at once, halfway from the pin to its loads' centre, since the pin cannot be sized: on the eleventh pass's build ``u_eng6``'s ``scan_out[2]`` reached the west end's output buffer at 320.8 ps, the one slew pin of its sign-off run, which the stage had left, and a trial round put the repeater at (80.2, 214.6), which left 239.2 ps and 23.9 ps on the two nets and routed clean (``runs/pass11.rst``).

The new and resized cells are then legalized, routed and extracted as in steps 4 to 7, into ``5_3_eco2.odb`` and ``5_3_eco2.spef``. New nets have no parasitics until that extraction, and the resized drivers' nets are routed again, so the margins above cover both. Where the round's own extraction still misses setup at SS, misses hold at SS or FF, or holds a slew violation, the round runs again on its result (``5_3_eco3``, ``5_3_eco4``, then ``5_3_eco5``), each in a session of its own; the stage stops after the fifth round, or earlier once a round is clean or finds nothing to change, and its last round's database and extraction become ``5_3_eco.odb`` and ``5_3_eco.spef``. ``ECO_FROM_ROUND=N`` in the environment of ``make top-finish`` continues a stage that stopped during round N (2 to 5) from round N-1's saved database and extraction, which must be newer than the routed database; the stage then reports the routed timing and goes on at round N. The fifth build's round 2 ran once, before the repetition was added. ``sta::worst_slack`` kept -1303.2 ps after such edits where no path was worse than -36.8 ps, so the stage's reports take worst and total slack from the paths themselves. Its figures on the fifth build are in ``runs/top_pass5.rst``.

Finishing
---------

Every row is filled with ``FILLER`` and ``FILLERxp5`` cells of all three Vt flavours, since a filler must match the implant of its neighbours (DPL-0050 with LVT fillers alone). Decap cells are not used, because decap added after routing can break spacing to the wires. ``global_connect`` then joins the new cells to ``VDD`` and ``VSS``. The database, the DEF and the netlist (without fill) are written before extraction, which drops the router's patches. Parasitics are extracted with the platform's rules into ``6_final.spef``, which is read once for each corner for the final timing report.

The GDS is streamed by the platform's ``def2stream.py`` with the platform's ``asap7.lyt``, which holds the layer map, and with the cells kept as instances from the kit's GDS. The LEF paths of a ``.lyt`` count from the DEF's folder, so the make rule writes a run-time copy (``build/ila_engine/klayout.lyt``) whose LEF paths are relative to ``build/ila_engine/``. The SRAMs have no GDS (``GDS_ALLOW_EMPTY``). The rule fails on any warning or error of the stream other than those SRAM cells and klayout's note that the DEF's 1,000 units a micron differ from the kit's 4,000, which are read exactly.

Views
-----

``ila_engine.lef`` is written by ``write_abstract_lef -bloat_occupied_layers``, which blocks M1 to M5 whole. It carries ``SYMMETRY X Y``, since the north row of engines is placed MX. The abstract gives the M5 straps of ``VDD`` and ``VSS`` as the supply pins, and the stage fails if either net has no M5 pin.

Each Liberty model is written by ``write_timing_model`` in a session of its own with only that corner's Liberty loaded (SS, TT or FF), because with several corners loaded every view gets the slow clock-to-output. The session reads the routed parasitics and a copy of the func SDC without ``set_driving_cell``, which the model would otherwise count into every arc. The case analysis on ``scan_en`` is lifted, so that the model keeps the shift arcs for the top's shift mode.

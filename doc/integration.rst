Integration notes
=================

Getxo-ILA is delivered as one hardened block, ``ila_top``, that contains eight placed copies of the hardened partition ``ila_engine``. It connects eight lookup clusters to one Interlaken Look-Aside PCS and carries the 512-bit pass-through bus from the traffic manager to the packet buffer. The chip instantiates ``ila_top`` alone. Its ports and registers are defined in the Interface document, and these notes give what the chip must provide around the block and what it can expect from it.

A figure that needs a run which has not been made on the present design is marked pending, with the run that will give it.

The views and figures below are those of release 1.0 (commit ``5380d49``, ``runs/release_1.0.rst``), the block as handed off. The flow after it builds a smaller outline, 226.8 um x 448.47 um with engines of 52.704 um x 201.42 um and a spine of 153 rows (``runs/pass11.rst``, ``runs/pass12.rst``). Its top is not signed off, so it has not been handed off and release 1.0's views stand.

Outline and layers
------------------

The block is a rectangle of 228.096 um x 454.41 um (103,650 um2), the outline fixed at RTL freeze. Two rows of four engines of 52.704 um x 204.12 um face a spine of 155 rows (41.85 um) across the full width. The south row is placed R0 with its cluster edge on the die's south edge, and the north row is mirrored (MX) with its cluster edge on the north edge. Rows of 2.16 um along the north and south edges hold the cluster ports' buffers (Specification, Floorplan).

Inside the outline the block uses every metal layer of the kit. The engines route signals on M1 to M5 and the top on M1 to M7. M8 and M9 carry only the power grid. The abstract (``ila_top.lef``, class ``BLOCK``) obstructs every layer over the whole outline, so no chip net may cross the block, and nothing inside the outline is left to the chip. Every signal pin lies on the outline, and the chip reaches it from outside on the pin's own layer.

Ports and budgets
-----------------

Each mode has its own SDC (``constraints/ila_top.func.sdc`` and ``ila_top.shift.sdc``). The delays below are the time outside the block. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives 10 fF in both modes. Every minimum delay is 0 ps, so the block keeps the hold checks of its own side of each port.

.. list-table::
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - ``func`` (888.8 ps)
     - ``shift`` (10 ns)
   * - PCS
     - ``pcs_rx_data[127:0]``, ``pcs_rx_ctl[1:0]``, ``pcs_rx_valid``, ``pcs_tx_ready``
     - ``pcs_tx_data[127:0]``, ``pcs_tx_ctl[1:0]``
     - 310 ps
     - 4,000 ps
   * - cluster i (i = 0 to 7)
     - ``clu<i>_req_valid``, ``clu<i>_req_data[191:0]``, ``clu<i>_rsp_ready``
     - ``clu<i>_req_ready``, ``clu<i>_rsp_valid``, ``clu<i>_rsp_data[183:0]``
     - 400 ps
     - 4,000 ps
   * - pass-through
     - ``pt_in_data[511:0]``
     - ``pt_out_data[511:0]``
     - 445 ps
     - 4,000 ps
   * - scan
     - ``scan_en``, ``scan_in[36:0]``
     - ``scan_out[36:0]``
     - 89 ps
     - 4,000 ps
   * - reset
     - ``rst_n``
     -
     - at most 888.8 ps to the synchronizer, no hold check
     - as in ``func``
   * - clock
     - ``clk``
     -
     - 888.8 ps period
     - 10 ns period

The port delays count from the clock's arrival at the register nearest the mean arrival over the top's own registers (``at_mean_arrival`` in the SDC), not from the ``clk`` pin. A chip register that launches into the block or captures from it must therefore be clocked at that arrival, which is the block's insertion delay below. The chip then has the budget above between its register and the block's pin, from the launching edge at an input and up to the capturing edge at an output. The scan ports are idle in ``func``, and their 10% of the period leaves the scan-enable tree room to span the die. In ``shift`` the functional ports hold still and get the same 4,000 ps as the scan ports. ``rst_n`` is asynchronous and reaches only the first flop of a two-flop synchronizer, so it is bounded by ``set_max_delay -ignore_clock_latency`` and has no hold check.

The pass-through bus has exactly two register stages and no reset, and ``pt_out_data`` in cycle t + 2 equals ``pt_in_data`` in cycle t. The response latency and the rates are given in the Interface document (Rates and latency).

Clock
-----

The block has one clock port, ``clk``, with one SDC clock of that name in each mode. In ``func`` it takes the core clock at 1.125 GHz. In ``shift`` the chip's clock controller drives the 100 MHz tester clock onto the same port. The two clocks never reach the block at once, and no phase relation between them is needed. Uncertainty is 27 ps for setup and 8 ps for hold in both modes. Cells and nets are derated by 5% early and late, and the SRAMs by 10%, because their Liberty has one timing view. The engine's views take the common 5%. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.

.. list-table::
   :header-rows: 1

   * - Insertion delay from ``clk``
     - SS
     - FF
   * - the top's 5,321 registers, earliest to latest (mean)
     - 469.6 to 603.8 ps (484.6 ps)
     - 277.8 to 356.8 ps (287.8 ps)
   * - the eight engines' ``clk`` pins
     - 256.0 to 259.6 ps
     - 154.9 to 156.6 ps
   * - the engines' registers (pin plus the midpoint of the engine model's clock-tree paths)
     - 485.6 to 489.3 ps
     - 292.7 to 294.4 ps
   * - shared by each engine's pin and the top's registers
     - 194.8 to 196.9 ps
     - 118.8 to 119.5 ps

The figures come from ``make clock-report CLOCK_REPORT_DB=build/ila_top/6_final.odb`` on the final database of release 1.0's release run (``runs/release_1.0.rst``), with wires estimated from placement and each engine's internal latency from its Liberty view of that corner (202.7 to 256.6 ps at SS, 116.1 to 159.5 ps at FF). The port budgets count from the register nearest the mean over the top's registers, so a chip register that faces the block is clocked at about 485 ps at SS and 288 ps at FF after the clock reaches ``clk``. The top's timing models written by ``make handoff`` hold the same tree as their clock-tree paths, from the routed extraction, one corner in each model; their sessions on the release run's database put the top's registers at 446.9 to 651.6 ps at SS, 335.5 to 485.5 ps at TT and 270.7 to 389.7 ps at FF (``build/ila_top/views_<corner>.log``). The latest registers, about 120 ps after the mean at SS, are those that useful skew clocks later (``u_issue.pending`` among them); they face no port.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. It must stay low for at least four cycles of ``clk``. It passes a two-flop synchronizer, after which every reset is synchronous. The block is in reset from at most four cycles after ``rst_n`` falls until at most four cycles after it rises. In reset no port accepts a transfer, the PCS transmit side carries idle control words, and every tag, queue, credit count and counter is cleared. The block accepts requests from the first cycle after the reset ends, and it grants no lookup until the drain has run (Coprocessor response time). The block can be reset alone while the coprocessor, the PCS, the clusters and both ends of the pass-through bus keep running, and the pass-through bus keeps its two-cycle latency through the reset. Transactions outstanding at a reset get no response, and the clusters must drop them.

Coprocessor response time
-------------------------

The chip team must state the coprocessor's longest response time T, as the Interface document defines it (Reset). Two registers depend on it:

- ``timeout`` must be at least T + 64 cycles.
- ``drain`` must be at least T.

Both reset to ``16'hFFFF``, which covers T up to 65,471 cycles (58.2 us). With the reset values every reset of the block waits 58.2 us before lookups are sent, and each response lost to a CRC error holds its engine's releases for 58.2 us. Software should therefore write both registers after each reset, ``drain`` first. It should write ``drain`` before cluster 0 sends more than ``REQ_DEPTH`` (12) lookups, because a configuration packet behind a full queue waits for the end of the drain.

Each of the 16 channel credit limits resets to 1, which lets every queue drain but allows only one outstanding lookup per channel. After reset, software writes each channel's limit to the number of requests that the coprocessor can buffer for that channel (1 to 255). The full rate of 571 transactions per 1,000 cycles needs the limits of the active channels to add up to at least 4/7 of the round trip in cycles. A limit can be changed at any time.

Scan and test
-------------

The block has full scan with 37 chains on ``scan_in[36:0]`` and ``scan_out[36:0]``. Chain k of engine i (k = 0 to 3) runs from ``scan_in[4i+k]`` to ``scan_out[4i+k]``, and chains 32 to 36 hold the top's own flops. No chain exceeds 1,200 flops, so a full load takes 12 us at 100 MHz. The chains are stitched after placement in the order of placement, and the flow lists every chain's flops from ``scan_in`` to ``scan_out`` in ``scan_chains.txt`` of each level's build folder. The kit's scan flop (``SDFH``) has only an inverted output, so every flop inverts the shifted bit, and ``scan_out`` is inverted wherever a chain holds an odd number of inversions, flops included (``make check-scan-shift`` counts them).

``scan_en`` is the shift enable of every scan flop and the test enable of every clock gate, so all flops are clocked while it is high. It must be low in functional operation. The block has no other test pin. Every reset is synchronous, so ``rst_n`` does not disturb shift. The SRAMs are in no chain, and their clocks are gated by their access enables.

Supply and bumps
----------------

The block has one supply, ``VDD`` at 0.7 V typical (0.63 V at SS), and one ground, ``VSS``. Both are fed from the chip's bump array, at 50 um pitch in both directions, through 16 um pads that land on the block's M9 straps. The array is centred on the block with as many rows and columns as fit with each pad fully inside the outline, and its rows alternate between the rails, with VDD on the first row. The chip must place the block so that these bump positions fall on its own bump grid. The block's supply pins in the abstract are its M9 straps, and the chip joins them only through the bumps. On this outline the array has five columns from x = 14.048 um and nine rows from y = 27.205 um (Power grid document, Bumps and feed points), and the top's grid stage wrote the feed points under each pad into ``signoff/ila_top.sources.toml`` at commit ``5380d49``.

The static drop from the bumps to every cell of the block is at most 3% of the supply at 1.25 times peak power (2.4% at peak). This is the die's share of the rail budget, so the package and board drop must fit in the chip's remainder. The block's power at peak and its drop are given in the IR drop report, from the top sign-off run of release 1.0's release run (101.69 mW at TT; VDD 1.339% and VSS 1.191% of drop at peak).

Pin placement
-------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``clu0_*`` to ``clu3_*``
     - north, each port on its own engine's 52.704 um segment, from west to east
     - M3 and M5
   * - ``clu4_*`` to ``clu7_*``
     - south, each port on its own engine's segment, from west to east
     - M3 and M5
   * - ``pt_out_data[255:0]``, ``pcs_*``, ``pt_out_data[511:256]``
     - east, in that order from south to north, spread over the spine's height
     - M4 and M6
   * - ``pt_in_data[255:0]``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, ``pt_in_data[511:256]``
     - west, in that order from south to north, spread over the spine's height
     - M4 and M6

Each cluster pin lies on the die edge at the x of the engine pin that it feeds. The pins of the routed top are given below by group, read from its database. The abstract gives each pin's exact shape.

.. begin pin table, generated by scripts/handoff_pins.py (make handoff-pins); rerun it, do not edit

Read from ``build/ila_top/6_final.odb`` (sha256 ``fef26579e149ece1``), die 228.096 x 454.41 um. Spans give the pin centres along their edge in the block's coordinates, and layers the number of pins on each.

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 30 24

   * - Ports
     - Pins
     - Edge
     - Layers
     - Span (um)
   * - ``clu0_*``
     - 380
     - north
     - M3 (188), M5 (192)
     - x = 21.372 to 54.621
   * - ``clu1_*``
     - 380
     - north
     - M3 (188), M5 (192)
     - x = 78.012 to 112.113
   * - ``clu2_*``
     - 380
     - north
     - M3 (188), M5 (192)
     - x = 135.42 to 168.669
   * - ``clu3_*``
     - 380
     - north
     - M3 (188), M5 (192)
     - x = 191.628 to 225.693
   * - ``clu4_*``
     - 380
     - south
     - M3 (188), M5 (192)
     - x = 21.372 to 54.621
   * - ``clu5_*``
     - 380
     - south
     - M3 (188), M5 (192)
     - x = 78.012 to 112.113
   * - ``clu6_*``
     - 380
     - south
     - M3 (188), M5 (192)
     - x = 135.42 to 168.669
   * - ``clu7_*``
     - 380
     - south
     - M3 (188), M5 (192)
     - x = 191.628 to 225.693
   * - ``clk``
     - 1
     - west
     - M6 (1)
     - y = 224.528
   * - ``pcs_rx_*``
     - 131
     - east
     - M4 (75), M6 (56)
     - y = 220.236 to 227.152
   * - ``pcs_tx_*``
     - 131
     - east
     - M4 (75), M6 (56)
     - y = 227.244 to 234.156
   * - ``pt_in_data``
     - 512
     - west
     - M4 (293), M6 (219)
     - y = 206.556 to 247.836
   * - ``pt_out_data``
     - 512
     - east
     - M4 (292), M6 (220)
     - y = 206.508 to 247.888
   * - ``rst_n``
     - 1
     - west
     - M4 (1)
     - y = 224.604
   * - ``scan_en``
     - 1
     - west
     - M6 (1)
     - y = 224.656
   * - ``scan_in``
     - 37
     - west
     - M4 (21), M6 (16)
     - y = 224.748 to 227.28
   * - ``scan_out``
     - 37
     - west
     - M4 (22), M6 (15)
     - y = 227.34 to 229.884

.. end pin table

Hand-off views
--------------

``make handoff`` collects the views of both levels under ``build/handoff/``, one folder per level, with ``manifest.json`` and ``sha256.txt``. It builds only the top's own abstract and timing models, from the top's final database, and takes everything else from the flow and sign-off runs as they stand. A missing file fails the target by name.

.. list-table::
   :header-rows: 1

   * - View (``LEVEL`` is ``ila_top`` or ``ila_engine``)
     - File
     - Made by
   * - layout
     - ``LEVEL.gds``
     - the level's flow (``make top-finish``, ``make engine-finish``)
   * - abstract
     - ``LEVEL.lef``
     - ``make handoff`` for the top, ``make engine-views`` for the engine
   * - timing models at SS, TT and FF
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - as the abstract, one corner in each session
   * - final netlist
     - ``LEVEL.v``
     - the level's sign-off run (``build/signoff/LEVEL/layout/final.v``), without tap and fill cells
   * - parasitics at SS, TT and FF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - the level's sign-off run (``build/signoff/LEVEL/parasitics/``)
   * - constraints of each mode
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - committed, ``constraints/``

The netlist and the parasitics are those that sign-off wrote from the level's database and timed. The manifest names the commit, whether the work tree was clean, the file and log behind each view with its date, and each level's sign-off run with its verdict. It fails unless that run was complete and read exactly the database and GDS handed off, at the top also the engine's abstract, timing models and GDS, and it lists the sources that changed since the run.

The timing models are written without the input driving cell, which ``write_timing_model`` would otherwise count into every arc, and with ``scan_en`` free, so that they hold the shift arcs too. The chip's timing run must hold ``scan_en`` at 0 in its functional modes. The top's netlist instantiates ``ila_engine`` eight times, and the engine's netlist and parasitics are needed with it for a flat view. ASAP7 has one set of extraction rules, so the three parasitic files are the same extraction. The SDC files read the sign-off tool's helper ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which the chip's timing run needs beside them.

Each view is read back once by the tool that consumes it (``scripts/handoff_readback.sh``, also ``make check-handoff``). OpenROAD reads the abstract beside the kit's LEF, each timing model alone, and each corner's parasitics onto the netlist linked with the kit's views, where every loaded net must be annotated. OpenSTA reads each mode's SDC on the netlist, the slow corner's Liberty and parasitics, without sign-off's variables, and the mode must hold ``scan_en`` by itself (0 in ``func``, 1 in ``shift``) and leave ``check_setup`` clean. The findings allowed are those of the reset, which has no input delay and whose first flop has no clocked check, because ``set_max_delay`` alone bounds it, and in ``shift`` the registers behind clock gates whose test enable is held at 1, which OpenSTA leaves unclocked and sign-off times. KLayout reads the GDS and compares its top cell and outline with the abstract. The abstract, the timing models and the netlist must have the same signal pins, and any warning beyond the kit's own fails the read. ``make check-handoff-case`` damages a copy of each kind of the engine's views and checks that exactly those reads fail, and that the manifest refuses a database other than the one that the sign-off run read.

Signed off and not signed off
-----------------------------

The design is not signed off. The engine is. Release 1.0 is commit ``5380d49``, and its release run (``runs/release_1.0.rst``) is ``make signoff`` from an empty ``build/`` at ``9c4bdce``, repeated without any rebuild at ``5380d49``, whose changes are records and the pending list only, then ``make handoff`` and ``signoff run --release`` at each level. The engine's sign-off run ends ``SIGNOFF PASS ila_engine``, and so does its ``--release`` run. The top's ends ``SIGNOFF OPEN``: every item passes but ``lvs`` wells, which is open on the sign-off command's own account ('tool:' in ``signoff/pending``), and its ``--release`` run fails on that open item.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - ``ila_engine``, release run
     - ``ila_top``, release run
   * - testbench, coverage, mutants, gate-level simulation, equivalence
     - pass
     - pass
   * - comparison of the netlist's registers with the RTL
     - pass
     - pass
   * - setup and hold, ``func`` and ``shift``, SS, TT and FF
     - pass (+10.012 ps, +4.102 ps)
     - pass (+2.635 ps, +2.786 ps)
   * - slew, capacitance and fanout
     - pass (worst slew 0.315 ns)
     - pass (worst slew 0.3196 ns)
   * - routing and DRC
     - pass
     - pass
   * - LVS
     - pass
     - pass but ``wells`` (open, 'tool:'; ``make check-wells`` passes)
   * - static IR drop
     - pass (VDD 0.325%, VSS 0.177%)
     - pass (VDD 1.339%, VSS 1.191%)
   * - levels (the engine's own run on the same GDS)
     -
     - pass
   * - ``signoff run --release``
     - ``SIGNOFF PASS``
     - fails on the open ``lvs`` wells item

The project's own checks (Design checks) cover flat timing across both levels, scan shift through every chain, the pass-through stages, the reset in four-state simulation, the Vt mix, utilization, the drop at the SRAM pin edges and the well taps. Their results stand in the README with the run behind each.

Sign-off does not judge the following, and neither does any check of the project.

- The engine's Liberty against its layout, and whether the budgets of the two levels match. Flat timing (``make check-flat-timing``) covers the sum of the budgets.
- Power and drop of the SRAMs, whose Liberty is typical only. They are estimates that rest on the specification's figures (IR drop report).
- Glitch power, current density and electromigration.
- Antenna rules, which the kit does not have.
- DRC beyond the flow's deck for ASAP7.

Known limitations
-----------------

- A coprocessor response that carries a configuration packet's tag is accepted and returns a credit for its channel field. The configuration answer is then dropped as a duplicate.
- A response whose channel field differs from its request's returns the credit to the wrong channel. A return to a channel with no outstanding lookup is ignored.
- Each response lost to a CRC or framing error holds its engine's releases for one full timeout.
- One cluster alone reaches 500 transactions per 1,000 cycles only with responses in request order. With responses out of order it reaches 450 requests and 418 responses per 1,000 cycles, short of the specified 500, because both single-port memories of its engine are busy in every cycle at that rate. The block rate needs two or more busy clusters.
- The coprocessor must not send status ``4'hE`` or ``4'hF``, which the block uses for configuration errors and timeouts.

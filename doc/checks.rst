Design checks
=============

The sign-off command judges function, timing, layout and power of each level on its own. Eight scripts of the project cover what it does not measure, or stand in where it cannot serve the design: reset behaviour in four-state simulation, the pass-through register count, the Vt mix, utilization, scan shift, flat timing across the hierarchy, the drop at the SRAM pin edges and the well taps of the top's flattened layout. Each is run by a make target from the project's root, prints one line ``check-NAME: PASS ...`` or ``check-NAME: FAIL ...`` and exits non-zero on a failure. A check whose tool, input file or report section is missing, whose input has a line it cannot parse, or that runs out of time, fails. OpenROAD and OpenSTA run with two threads. Logs go to ``build/checks/``.

``make checks`` runs all eight. ``make check-cases`` runs each check on the bad input kept for it under ``tests/cases/`` and passes only when every check fails there for the expected reason.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Holds the design to
   * - ``check-reset-x``
     - RTL of ``design.json``, the SRAM and ICG models in ``sim/``, ``tb/reset_x_tb.v``, ``tb/reset_x_engine_tb.v``
     - No control output is X or Z in any of 400 cycles after the reset ends
   * - ``check-passthrough``
     - ``build/ila_top/6_final.odb``, else ``build/ila_top/1_synth.v``
     - Every ``pt_in_data`` bit reaches its ``pt_out_data`` bit through exactly two flops and only buffers and inverters, with even inversion, and no flop on the path has a reset, a set, an enable or a gated clock
   * - ``check-vt``
     - ``6_final.odb`` of each level, else ``build/ila_engine/3_place.odb`` and ``build/ila_top/3_place.odb``
     - SLVT at most 35% of the cells of the engine, of the top and of the whole block (eight engines and the top)
   * - ``check-utilization``
     - the same databases
     - Between 52.5% and 53.5% in the engine (cells and SRAMs over the core) and in the spine (the top's cells over the band between the engine rows, across the die)
   * - ``check-scan-shift``
     - final netlists, written from each level's ``6_final.odb`` unless ``ENGINE_NETLIST`` or ``TOP_NETLIST`` is given, the kit's cell models, ``tb/scan_shift_tb.v``
     - Every chain delivers a random pattern at ``scan_out`` exactly its traced length later, inversions included
   * - ``check-flat-timing``
     - ``build/signoff/LEVEL/layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef`` and ``report.json`` of both levels, the kit's Liberty
     - Setup and hold slack of at least zero in ``func`` and ``shift`` at the slow and fast corners, with both levels as gates and the top's port budgets as at its own sign-off
   * - ``check-ir-map``
     - ``build/signoff/ila_engine/ir/VDD.voltage.csv`` and ``VSS.voltage.csv``, ``build/ila_engine/6_final.odb`` (``IR_LEVEL=ila_top`` reads the top's run and database)
     - The worst drop of each rail among the instance pins within 5 um of each SRAM's pin edge is at most the level's ``ir_drop_pct`` (0.4% at the engine, 2.0% at the top)

   * - ``check-wells``
     - ``build/ila_engine/6_final.gds`` and ``build/ila_top/6_final.gds``
     - Every n-well of each layout, flattened through the engine instances, touches the n-well of a tap cell

Reset in four-state simulation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Icarus Verilog (``iverilog -g2012``) has no concurrent assertions, so the check compiles with ``-gno-assertions``. The assertions run in the Verilator testbench. Each testbench holds ``rst_n`` low with the clock running and every input at a known value, for eight cycles at the top (the synchronizer and reset registers take four) and four at the engine (synchronous reset). It then samples the outputs in the middle of every cycle for 400 cycles.

The outputs checked at the top are every ``clu<i>_req_ready`` and ``clu<i>_rsp_valid``, ``pcs_tx_ctl``, all of ``pcs_tx_data`` while the block sends only idle control words, and each control word of ``pcs_tx_data`` after that. At the engine they are every ``*_valid`` and ``*_ready`` output, the ``evt_*`` pulses, and ``iss_req_data``, which must be zero while ``iss_req_valid`` is low. The inputs stay quiet for the first 100 cycles at the top and 50 at the engine, then toggle at random under the valid/ready rules. At the top, cluster 0 first writes ``drain`` = 8 and ``timeout`` = 40 so that lookups are granted and time out within the run. At the engine, grants follow what the engine presented, and responses return issued tags in random order with some repeats and some stale tags. A run that moves no traffic fails.

Pass-through bus
^^^^^^^^^^^^^^^^

The script traces each ``pt_out_data`` bit back through drivers in OpenROAD. Buffers and inverters are recognised by their Liberty function. The only flops allowed are the kit's rising-edge flops without reset, set or enable (``DFFHQN``, ``DFFHQ`` and their scan twins ``SDFH``), and a ``QN`` output counts as an inversion. The clock pin of each flop must trace back to ``clk`` through buffers and inverters alone, so a clock gate on the path fails.

Vt mix and utilization
^^^^^^^^^^^^^^^^^^^^^^

Cells are counted by master. Taps (LEF class CORE WELLTAP), fill and decap (CORE SPACER) and macros are left out of the Vt count. Utilization counts taps with the cells and leaves fill and decap out, and it must lie within the band of the Specification (Floorplan), 52.5% to 53.5%, at both levels. A level below the band fails as one above it does. The spine is the band between the highest engine edge of the south row and the lowest of the north row, over the die's width. At the top only the cells whose origin lies in the spine count, so the cluster ports' buffers and any hold cells in the edge rows along the north and south die edges count in neither term, and the script prints their area apart. The script also gives the outline that would hold each level at 53%, in 0.432 um steps and 0.27 um rows: for the engine with its width kept and with its height kept, and for the top as the spine's height and the resulting die height. A database from before routing lacks the clock tree, hold buffers and repair, which add 8% to 24% to the cell area, and the script says so.

Scan shift
^^^^^^^^^^

``scripts/scan_chains.tcl`` traces every chain from ``scan_out`` back to ``scan_in`` through buffers, inverters and the ``SI`` pin of each ``SDFH`` flop, counts flops and inversions (every ``SDFH`` stage inverts, because the cell has only ``QN``), and at the top adds the engine's chain where a chain passes through an engine instance. The testbench in Icarus holds ``scan_en`` high, drives a random bit on every chain each cycle, and compares ``scan_out`` with the bit driven as many cycles earlier as the chain has flops, inverted when the inversions are odd, for the longest chain plus 256 cycles. The kit's models exist only for RVT, so the LVT and SLVT models are made from them at run time in ``build/checks/scan_shift/``. The ICG comes from the kit's models and the SRAMs from ``sim/``. Other inputs float, which can put unknowns on ``D`` pins but never on the shift path.

Flat timing
^^^^^^^^^^^

``scripts/flat_timing.tcl`` runs in OpenSTA, one session per mode and corner as at sign-off, on two threads, with ``FLAT_JOBS`` sessions side by side (four by default). It reads the kit's Liberty of that corner, both final netlists, the top's SPEF and the engine's SPEF once per instance (``read_spef -path u_eng<i>``), then the top's SDC of the mode with ``SIGNOFF_MODE`` set and clocks propagated. In flat timing the engine is gates, so the script sets the common 5% on all cells again and keeps 10% on the SRAMs. The table puts the flat slack beside each level's own figure from its ``report.json``.

The top's port budgets count from the register nearest the mean clock arrival at the top's own registers, as at the top's sign-off. There the engines are abstracts, and ``at_mean_arrival`` of the sign-off's SDC helper leaves block instances out of the mean. In a flat session the engines are gates, so the helper would also count their flops and SRAMs, whose clock arrives earlier than the top's, and every input budget would start that much earlier. This gave hold misses at ``pcs_rx_data`` and ``pt_in_data`` that the top's own run does not have (-21.0 ps at FF in ``func``, ``make signoff`` at commit ``81af667``). The script therefore reads the top's SDC with ``at_mean_arrival clk`` replaced by its own ``top_mean_arrival clk``. That procedure takes the helper's register latencies, keeps the registers outside the ``u_eng<i>`` instances, and picks the one nearest their mean as the helper does. The SDC must call ``at_mean_arrival clk`` exactly once, else the run stops. Each log gives the reference register, the mean over the top's registers and the mean over all registers, and the check fails when a log lacks that line.

Only the reference of the budgets changes. A path that still misses flat is a miss of the design and fails the check, which passes only when setup and hold are at least zero in ``func`` and ``shift`` at both corners.

OpenSTA clocks no register behind a kit clock gate whose ``ENA`` or ``SE`` is held at 1, because the gate's first falling arc from ``CLK`` to ``GCLK`` carries the condition ``(ENA) + (!ENA * SE)``. The sign-off's timing checks those registers (see ``signoff help timing``). So that ``shift``, where ``scan_en`` is held high, times them too, the check writes copies of the kit's sequential Liberty files into its output folder (``liberty/``) with that condition taken off the first arc of each clock gate, and fails unless exactly ten conditions are taken out of each file.

Drop at the SRAM pin edges
^^^^^^^^^^^^^^^^^^^^^^^^^^

The pin edge of each SRAM is the side that most of its signal pins are nearest to, after the instance's orientation. At the top, every engine instance carries its own two SRAMs. The VDD drop is the highest VDD voltage in the file (where the sources sit) less the pin's voltage, and the VSS drop is the pin's voltage. The file's coordinates are taken as microns, or as database units where they overrun the die.

Well taps
^^^^^^^^^

The top's sign-off ``lvs`` run counts every n-well inside the eight engines as reaching no tap, while it traces the engines as black boxes, so its ``wells`` item cannot judge this design (``signoff/pending``, a row marked ``tool:``). ``scripts/check_wells.py`` stands in for that item. It reads each GDS in KLayout, merges the NWELL layer (1/0 of the platform's layer map) over the whole hierarchy, takes the NWELL shapes of every ``TAPCELL_ASAP7_75t_*`` instance at any depth, and fails on each merged n-well that touches none of them, on a layout without n-wells, and on a file that it cannot read.

Results
-------

The latest results are those of the twelfth pass's rebuild of both levels (``runs/pass12.rst``), run by hand on its routed databases, GDS files and sign-off runs: ``check-reset-x``, ``check-passthrough``, ``check-vt`` (SLVT 7.6% of the engine's cells, 7.9% of the top's, 7.7% of the whole), ``check-scan-shift`` (4 chains in the engine, 37 at the top with the engines', longest 1,155), ``check-wells`` (3,059 n-wells at the top and 372 in the engine, none without a tap), ``check-ir-map`` at both levels (at most 0.229% in the engine and 0.705% with both levels added) and ``check-flat-timing`` (setup +0.3 ps at SS, hold +1.0 ps at FF in ``func`` and ``shift``) pass; ``check-utilization`` fails on the top's spine (50.0% of its own cells; engine 53.3%, within the band). In release 1.0's release run, ``make signoff`` in a clean clone on both levels' databases from synthesis and their sign-off runs (``runs/release_1.0.rst``), ``check-reset-x``, ``check-passthrough``, ``check-vt`` (SLVT 7.7% of the engine's cells, 8.1% of the top's, 7.8% of the whole), ``check-scan-shift`` (4 chains in the engine, 37 at the top with the engines', longest 1,155), ``check-wells`` (3,100 n-wells at the top and 377 in the engine, none without a tap) and ``check-ir-map`` at both levels (at most 0.325% in the engine and 0.681% with both levels added) pass; ``check-utilization`` fails (engine 52.3%, top spine 51.8% on the earlier count of every standard cell over the spine); ``check-flat-timing`` fails on hold (-2.9 ps at FF in ``func`` and ``shift`` at the engines' cluster inputs) and passes setup (+2.6 ps). The seventh pass's results are in ``runs/top_pass7.rst`` and the sixth pass's in ``runs/top_pass6.rst``. On the tenth pass's ``make signoff`` (``runs/pass10.rst``) every check passes but ``check-utilization``, whose spine reads 52.2% (engine 53.3%); ``check-flat-timing`` reads setup +2.1 ps and hold +3.0 ps at FF.

The table below is the first full run, ``make signoff`` on a clean clone of commit ``81af667``, on the routed databases, the final GDS files and the sign-off runs of that same make run (``runs/top_route.rst``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-reset-x``
     - PASS at both levels: every control output known in 400 cycles after reset, with toggling inputs for 350 of them at the engine and 300 at the top
   * - ``check-passthrough``
     - PASS, 1,024 plain flops on the 512 bits (``build/ila_top/6_final.odb``)
   * - ``check-vt``
     - PASS. SLVT 5.2% of the engine's cells, 9.0% of the top's, 5.8% of the whole block's
   * - ``check-utilization``
     - PASS against the ceiling of 53% that the check had then. Routed engine 52.7%, routed spine 45.2% (5,038.3 um2 of the top's cells over 11,147 um2), which the band of 52.5% to 53.5% fails
   * - ``check-scan-shift``
     - PASS. 4 chains of 1,155 flops in the engine; 37 chains through the top's and the engines' final netlists, the longest 1,155 flops
   * - ``check-flat-timing``
     - FAIL. Setup -24.6 ps at SS in ``func`` (``u_eng3``'s ``iss_lookup_channel`` into ``u_issue.pending``); hold -8.5 ps at SS and -21.0 ps at FF in ``func`` and -8.2 ps at FF in ``shift`` (``pcs_rx_data`` and ``pt_in_data`` into their first registers). The cluster inputs miss by 17.6 ps flat at SS, against 70.8 ps at the top. The table below puts it beside each level's own figures.
   * - ``check-ir-map``
     - PASS at the engine, 0.224% at the context SRAM's pin edge. FAIL at the top (``IR_LEVEL=ila_top``), 4.723% at ``u_eng6``'s context SRAM, 31.5 mV of its 33.1 mV being the top's drop at the node where its IR run puts the engine's power
   * - ``check-wells``
     - PASS. 3,115 n-wells at the top and 377 in the engine, each touching a tap's n-well

Failing cases
-------------

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Failure seen
   * - ``check-reset-x-case``
     - ``tests/cases/reset_x/no_rsp_valid_reset.patch`` removes the reset of the engine's ``clu_rsp_valid`` in a copy of the RTL
     - ``FAIL cycle 0: clu_rsp_valid is unknown``
   * - ``check-passthrough-case``
     - ``tests/cases/passthrough/bad_top.v``, four bits with a third stage, a synchronous reset and a gated clock
     - bits 1, 2 and 3 fail, and the bus width is 4
   * - ``check-vt-case``
     - ``tests/cases/vt/swap_to_slvt.tcl`` swaps every engine cell that has an SLVT twin
     - engine 100% SLVT
   * - ``check-utilization-case``
     - ``tests/cases/utilization/add_cells.tcl`` adds buffers worth a tenth of the engine's core
     - engine 57.3%, above the band, on the placed engine of the present pass
   * - ``check-utilization-spine-case``
     - ``tests/cases/utilization/spine_181_rows.tcl`` moves the north row of engines and the die's north edge up until the spine has 181 rows, as in the first full pass
     - spine 36.2%, below the band, on the top's database after the grid (4,033.7 um2 of cells over 11,147.1 um2), since no routed top of the 155-row spine exists yet
   * - ``check-scan-shift-case``
     - ``tests/cases/scan_shift/bad_engine.v``, with ``SE`` tied low on chain 1 and a shut clock gate on chain 2
     - wrong or unknown bits on ``scan_out[1]`` and ``scan_out[2]`` only
   * - ``check-flat-timing-case``
     - an empty sign-off folder, then both synthesized netlists with no clock tree and ``tests/cases/flat_timing/clock_only.spef``
     - missing file, then negative slack (-10.57 ns setup in ``func`` at the slow corner), with the port budgets counted from a register of the top (``u_rxparse.g_entry[0].header[0]``) and the mean over the top's 5,313 registers
   * - ``check-ir-map-case``
     - a folder without ``VSS.voltage.csv``, then ``tests/cases/ir_map/uniform_drop.tcl`` with 5 mV on VDD and 1 mV on VSS over the placed engine
     - missing file, then 0.714% at both SRAMs

   * - ``check-wells-case``
     - ``tests/cases/wells/drop_taps.py`` takes every tap cell out of a copy of the engine's GDS
     - 379 n-wells reach no tap

Flat timing beside each level's own run, in ns (``make signoff``, commit ``81af667``)::

   mode   corner check       flat   ila_top ila_engine
   func   slow   setup    -0.0246   -0.0708    -0.0237
   func   slow   hold     -0.0085    0.0194     0.0000
   func   fast   setup     0.1398    0.1205     0.0743
   func   fast   hold     -0.0210    0.0033    -0.0026
   shift  slow   setup     0.8263    0.8263     5.7614
   shift  slow   hold      0.0142    0.0194     0.0000
   shift  fast   setup     0.8572    0.8572     5.8709
   shift  fast   hold     -0.0082    0.0033    -0.0026

What was not run
----------------

Each check ran on the final inputs above. The band of ``check-utilization`` and the top's reference in ``check-flat-timing`` came after that run. Their failing cases were run on the present pass (``check-utilization-case``, ``check-utilization-spine-case`` and ``check-flat-timing-case`` in the table above), and the checks themselves will first judge the design on the routed databases and sign-off runs of the next full pass. The top-level path of the IR map composes two runs (the engine's own drop and the top's drop at each engine's node) and is not a drop analysis of the flattened die. The well-tap check reads the NWELL layer and the tap cells only; it extracts no device.

Top clock tree and routing
==========================

The top was taken from placement to its GDS on the engine's own views for the first time. Placement, scan stitching and the placed figures are in ``runs/top_spine.rst``. This record covers the clock tree, the spine's second resize and routing.

Clock tree
----------

With the engine's Liberty views, the tree builder put the eight engine clock pins on a macro tree of their own, clocked them 310 ps to 339 ps after the root, and then delayed the top's registers to 697 ps to meet the engines' insertion delay (371 ps at SS). Hold repair added 6,280 buffers, and setup was -602 ps, from ``scan_en`` into the engines' test-enable arcs (758.8 ps of setup in the view), which sign-off holds at 0 in ``func``. Both figures are from a preview on engine views written from the globally routed engine, so they are estimates.

``cts.tcl`` now takes the engine pins off the net before the tree, drives them afterwards by a trunk of ``BUFx12`` buffers (root at the die's centre, one for each half, one for each column), and delays the earlier side by ``BUFx4`` buffers until the two sides meet at SS. Setup is repaired with ``scan_en`` held at 0, hold with it free. Lines from ``build/ila_top/4_cts.log``, on the routed engine's views::

   report balance: top registers 369.0 ps, engine flops 616.0 ps, 0 delay buffers
   report balance: top registers 615.5 ps, engine flops 613.5 ps, 9 delay buffers
   [INFO RSZ-0032] Inserted 4278 hold buffers.
   report cells 37012 (taps left out)
   report setup ss: worst -74.3 ps, total -904.8 ps
   report hold ff: worst 4.4 ps, total 0.0 ps

The engines' pins are reached 260 ps to 270 ps after the clock port, and 82 ps of that is the port itself, whose SDC driving cell (``BUFx2``) sees the net to the die's centre. The engine's own tree adds 349 ps, so the top's registers are delayed from 369 ps to 615 ps to meet it.

The worst setup paths after the tree run from the cluster ports into the engines, ``clu<i>_rsp_ready`` and ``clu<i>_req_valid``. The top adds only its port buffer (about 23 ps) to the 400 ps budget, but the clock reaches the top's reference register and the engine by separate branches of about 600 ps each, and the variation between them (5% early and late, 10% on the engine's single view) costs 45 ps to 60 ps that the engine's own run does not see.

Spine of 181 rows
-----------------

After the tree (36,947 cells, 54% of the 141-row spine in cells), the top's global route had not ended after 35 minutes. Over the 141-row spine M6 had stood at 90% or more after placement already. The spine is now 181 rows (48.87 um) and the die 461.43 um tall (DR-25). The first global route there had been timing driven, and a stack taken during it showed FastRoute recomputing the whole top's parasitics and slack inside every rip-up round (``CalculatePartialSlack``), so global routing is no longer timing driven. It then ends in 7.4 minutes::

   Total          5504989        773983           14.06%            11 /  0 / 773
   M2              462621        131564           28.44%             5 /  0 / 412
   M4              491002        210420           42.86%             4 /  0 / 293
   M6             1131306        163366           14.44%             2 /  0 / 68
   report global route repair setup ss: worst -96.9 ps, total -3627.7 ps
   report global route repair hold ff: worst 1.8 ps, total 0.0 ps

773 overflows remain, on the horizontal layers M2, M4 and M6, and the repair after global routing took 1,000 s.

Detailed route
--------------

The first detailed route, with up to three passes, had reached a fifth of the die after 16 minutes of its first pass. The engine's router had needed 21 passes and 2.5 hours, so the stage was split from global routing (``droute.tcl``) and stops after its first pass, leaving its violations to the GDS and sign-off.

Its first iteration took 39.7 minutes on 8 threads (4 hours 35 minutes of CPU) and left 18,109 violations::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0    708      0    256      0    267      0     49      0     19      0      1
   Metal Spacing       15    406      0   1135      0    669      0    183      0     60      0      3
   Short                0   1507     58    587     14    872     16    184      4    118      1      2
   eolKeepOut           0   3537      0    898      0   1323      0    168      0     63      0      3
   Total wire length = 456713 um.

The router then started a second iteration: the bound (``-droute_end_iter 1``) counts from zero and gives two.

The second iteration ended with 5,777 violations after 6,326 s in all (1 hour 40 minutes for the two, 11 hours 44 minutes of CPU)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    212      0    165      0     20      0      6      0
   EOL                  0    190      0     80      0    189      0     60      0      7      0      2
   Metal Spacing        9    112      0    554      0    283      0    134      0     33      0      2
   Short                0    408     12    181      7    481      3     75      1     42      0      0
   eolKeepOut           0    843      0    283      0    969      0    173      0     33      0      6

OpenROAD left the stage with an error status after it had written ``5_route.odb`` (42,266 of 42,268 nets with wires, the two others being the supplies), and the log shows no message for it.

Finishing and streaming
-----------------------

``finish.tcl`` placed 244,216 fillers and reports, on its own extraction (lines from ``build/ila_top/6_final.log``)::

   report cells 37434 (taps, fill and engines left out), 244216 fillers
   report setup ss: worst -69.4 ps, total -1956.3 ps
   report hold ff: worst 3.3 ps, total 0.0 ps

The first stream stopped on two faults of the make rule, both fixed: the SRAMs inside the engines have no layout and needed ``GDS_ALLOW_EMPTY``, and KLayout could not tell the format of a file named ``6_final.gds.part``.

Own checks on the routed top
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan-shift``
     - PASS, 37 chains through the top's and the engines' final netlists, longest 1,155 flops
   * - ``check-passthrough``
     - PASS, every bit through exactly two plain flops (1,024 flops)
   * - ``check-vt``
     - PASS, SLVT 5.2% of the engine's cells, 9.0% of the top's, 5.8% of the whole block's 225,482
   * - ``check-utilization``
     - PASS, routed engine 52.7%, routed spine 45.2% (5,038.3 um2 of the top's cells over 11,147 um2); at 53% the spine would be 155 rows (41.85 um)

Sign-off
--------

``signoff run signoff/ila_top.toml -j 12 --record`` on the routed top (files of commit ``aea5902``, started at 03:42). Its items as they were reported, in order::

   PASS  lock, size, design, bench, coverage, mutants
   PASS  gatesim 20 of 21, equiv 6 of 7, structure 6 of 7, crossings 3 of 4, placement 4 of 5, grid 7 of 8,
         macros 7 of 8, power 3 of 4, parasitics 3 of 4, corners 11 of 12, clocks 10 of 11, sdc 20 of 21,
         constrained 19 of 20, exceptions 3 of 4 (each fails only on a pending row with nothing left under it)
   OPEN  slack        setup/func/SS -0.07078 ns, clu1_rsp_ready to u_eng1/clu_rsp_ready; 75 of 13750 endpoints miss
   OPEN  electrical   slew/func/SS 79 pins over; worst u_issue.return_tmo_channel[15]$_DFF_P_/D 0.7085 ns
   OPEN  ir           drop/VDD 2.308 % (at most 2), drop/VSS 6.221 % (at most 2), 43.5 mV at (224.208, 223.83)
   OPEN  routing      3 of 38 items passed
   OPEN  lvs          wells: 3016 n-wells reach no tap; shorts: 395 shorts

The rows of the pending list under which nothing failed were removed, and the others now give the run's figures and causes. Hold passes at every corner. The VSS drop is the largest miss of the grid: the spine carries the M8 strap of the VDD bump row through its middle, and the VSS rows lie 25 um and 50 um beyond its edges, so the spine's VSS current crosses the engines on M6 and M7 to reach them. The n-wells without a tap all lie in the north row of engines (for example at 208.494, 344.79 um), although the engine passes the same check on its own; their cause is not found.

The run ended ``SIGNOFF FAIL ila_top`` after 3,691 s, with these items after the ones above::

   OPEN  drc          3 of 18 items passed (342 'M4 may not bend' and 322 M4 spacing at the west-edge pins, x 0.25 um to 5.7 um)
   OPEN  rtl          registers: 3587 of 5087 registers' next states differ from the RTL; macros: 30 of 3320 macro inputs differ
   OPEN  levels       ila_engine: no run of its own has judged this GDS
   PASS  goals        3 of 3 items passed
   figures: power_mw=28.388 setup_slack_ns=-0.07078 hold_slack_ns=0.003293 cell_area_um2=5000.6 wire_length_um=4.5514e+05

The ``rtl`` misses stand beside a passing ``equiv`` and are not understood yet. ``levels`` fails because the engine was streamed again (with the same flow and inputs) after its own run, so that run judged an earlier copy of the GDS. ``make check-ir-map IR_LEVEL=ila_top`` fails as not measured: the top's IR run has no instance pins inside the engines, where the SRAMs are.


More detailed-route passes on the routed top
--------------------------------------------

A scratch run read ``5_route.odb`` and ran ``detailed_route -droute_end_iter 3`` on it (8 threads, the same guides and layers as ``droute.tcl``, with the bound raised to 3; log in ``build/ila_top_drt2/run.log``, not kept in the repository). The router kept the wires that it read, but each call starts its schedule from the first iteration again:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - before (the two bounded passes of ``droute.tcl``)
     - 5,777
     - 105 min
   * - first of the new call
     - 6,339
     - 44 min
   * - second
     - 6,339
     - 39 min

The second pass changed nothing, so the run was stopped in its third pass and the stage that would have kept its result was not committed. The top stays at the database of the two bounded passes.

Where the violations are
------------------------

Of the 5,777 violations in ``5_2_route_drc.rpt``, 5,653 lie in the spine and 2,711 within 10 um of the die's west edge, where 1,092 pins of the pass-through and PCS inputs sit on M4 and M6 from x = 0 to 0.192 um (391 more lie within 10 um of the east edge). By distance from the west edge, 169 of those 2,711 lie within 1 um and 1,700 at 5 um to 7 um. The grid's M5 pairs of the spine stand at x = 0.3 um, 5.7 um and every 5.4 um on (``pdn.tcl``), and each rail row joins each pair through a stack of V2, V3 and V4 with M3 and M4 landing shapes. Within 1 um these stacks lie under the pin column itself (such as ``Short VSS pt_in_data[20]`` on M4 at x = 0.248 um); at 5 um to 7 um the wires that fan out from the pins on M2 to M4 meet the stacks of the second pair.

An experiment on a copy of ``5_route.odb`` removed the stacks' vias and M3 and M4 shapes within 1.5 um of both edges of the spine (1,440 shapes), then ran two detailed-route passes (``build/ila_top_edge``, 8 threads, 80 minutes, not kept in the flow). It left 6,168 violations after each pass, against 6,339 in the same kind of call without the change; within 1 um of the west edge they fell from 169 to 43, and those with a supply net within 10 um from 413 to 286, while the 1,687 at 5 um to 7 um stayed. The stacks under the pin column thus explain the pin shorts there, and the fan-out region needs room as well: the next pass keeps the stacks out of the first 8 um of the spine at both ends and spreads the west-edge pins, which has not been tried beyond this experiment. The same shapes give the sign-off ``drc`` markers at x = 0.25 um to 5.7 um (M4 bends and spacing) and the supply shorts of ``lvs``.

Register names and the rtl check
--------------------------------

The top's ``rtl`` check leaves 318 of the RTL's registers and 299 of the netlist's without a partner, and 3,587 registers' next states differ while ``equiv`` passes (``build/signoff/ila_top/rtl/points.txt``). Most of the unpartnered names belong to unpacked register arrays: ``reg [8:0] count [0:15]`` of ``top_issue`` is ``u_issue.count[0][0]`` to ``u_issue.count[15][8]`` in the RTL as sign-off reads it, and ``u_issue.count[0][0]`` to ``u_issue.count[1][71]`` in the netlist, because synthesis's memory passes widened the array to two words of 72 bits before mapping it to flops; ``returned``, ``pending`` and ``u_cfg.increment`` fare the same. A trial synthesis of the top with ``yosys proc -norom``, ``flatten``, ``memory_collect``, ``memory_map`` and ``opt_clean`` ahead of ``synth`` (a scratch copy of ``flow/common/synth.tcl``) named the 144 flops ``u_issue.count[0][0]`` to ``u_issue.count[15][8]``, with 26,372 cells against 26,385 and 5,313 flops against 5,317. It is not in the flow, since it would rebuild the top from synthesis; the check was not run on that netlist.

Sign-off from make signoff
--------------------------

``make signoff`` ran on a clean clone of commit ``81af667`` beside the project's other folders, with ``build/`` a link to a copy of the flow's databases: the stamps found every stage's inputs unchanged, so it ran the engine's sign-off, the pictures, the top's sign-off and the project's checks (91.5 minutes; ``build/signoff-status.txt``). The top's run, now reading the engine's own run of its present GDS, ends::

   SIGNOFF OPEN ila_top (not signed off): 21 passed; open: rtl, routing, ir, drc, lvs, slack, electrical, levels
   power   total 101.7 mW on the run test=workload, mode func, corner TT; each ila_engine counts with the 9.164 mW of its own run
   ir      drop/VDD 4.4989 % (at most 2), 31.5 mV at u_eng6 (154.389, 99.443)
   ir      drop/VSS 6.28 % (at most 2), 44 mV at clkbuf_leaf_221_clk_regs (224.208, 223.83)
   levels  ila_engine build/signoff/ila_engine/report.json says OPEN
   figures: synth_cells=26377 cell_area_um2=5000.6 wire_length_um=4.5514e+05 power_mw=101.7 period_ns=0.8888

Slack, slew, routing, DRC, LVS and the RTL comparison give the same figures as the run on the files of ``aea5902``. Power and the VDD drop changed because the engines now count with their own run's power: the IR run gives each engine one node on each supply, at its middle, where its 9.164 mW meets the top's grid, and the drop there (31.5 mV) is now the worst on VDD. Whether that node stands for the current through the engine's M5 pins was not determined. The pending list now covers every failing item, so the verdict is ``OPEN``, not ``FAIL``.

The project's checks in the same run::

   check-reset-x: PASS no control output of ila_engine or ila_top is unknown after reset
   check-passthrough: PASS every pt_in_data bit reaches pt_out_data through exactly two plain flops (1024 flops)
   check-vt: PASS SLVT at most 35.0% of cells at every level and over the whole
   check-utilization: PASS engine 52.7%, spine 45.2%, both at most 53%
   check-scan-shift: PASS ila_engine (4 chains, longest 1155 flops), ila_top (37 chains, longest 1155 flops)
   check-flat-timing: FAIL setup -24.6 ps at SS in func, hold -21.0 ps at FF in func, -8.2 ps at FF in shift
   check-ir-map: PASS engine 0.224%
   check-wells: PASS every n-well reaches a tap in both GDS files
   check-ir-map IR_LEVEL=ila_top: FAIL 4.723% at u_eng6/u_ctx.u_ctx_ram.u_ram (33.1 mV on VDD, 31.5 mV of it at the engine's node)

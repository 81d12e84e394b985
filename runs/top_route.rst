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


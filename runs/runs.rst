Runs
====

One row for each run that reached a stage and decided something. Slack is the worst at SS in ``func`` for setup and at FF for hold, unless a row says otherwise. Area is the placed standard-cell count without taps and SRAMs, or the cell area where given. A dash means the stage did not produce the figure. A spine percentage before the twelfth pass is on the earlier count of ``check-utilization``, every standard cell of the top over the spine's area; from the twelfth pass on it counts only the cells whose origin lies in the spine. The records beside this table give the cause and the fix of each decision.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - engine, depth 12, first placement
     - ``8fd78df``
     - placement
     - -283 ps
     - not recorded
     - not recorded
     - -
     - -
     - not recorded
     - ``engine_place_fanout.rst``
   * - engine, reset and scan-enable trees
     - ``4bc1e16``
     - placement
     - -15 ps
     - not recorded
     - not recorded
     - -
     - -
     - not recorded
     - ``engine_place_fanout.rst``
   * - engine, ``scan_en`` from the clock edge
     - ``dd4085a``
     - placement
     - +2.1 ps
     - 0
     - -15.0 ps
     - placer estimate 10.6% of tiles
     - -
     - 18,757 cells, 47.6%
     - ``engine_place_fanout.rst``
   * - engine, depth 14
     - ``d7c4deb``
     - placement
     - +4.4 ps
     - 0
     - -15.0 ps
     - -
     - -
     - 19,759 cells, 49.3%
     - ``engine_depth.rst``
   * - engine, clock tree
     - ``2383617``
     - clock tree
     - -9.9 ps
     - -18.3 ps
     - +1.7 ps
     - -
     - -
     - 23,078 cells
     - ``engine_route.rst``
   * - engine, global route
     - ``2383617``
     - detailed route, stopped in its first pass (DRT-0255)
     - -92.7 ps after repair (-62.5 ps before)
     - -264.6 ps
     - -7.4 ps at SS, +0.8 ps at FF
     - 642 (326 with congestion allowed)
     - stopped
     - 
     - ``engine_route.rst``
   * - engine, SRAMs on the track grid, pins off the SRAM spans, split clock gates
     - ``280af28``, ``d2e7dad``
     - detailed route, stopped in its fourth pass (third optimization pass) for lack of time
     - -6.1 ps after global-route repair
     - -26.8 ps
     - +3.5 ps
     - 0
     - 6,848, then 834, then 440
     - 23,373 cells after the tree
     - ``engine_route.rst``
   * - top, first cut (spine 89 rows)
     - ``9f9ad2b``
     - placement
     - -58.9 ps
     - -636.2 ps
     - -5.1 ps
     - -
     - -
     - 31,583 cells, 4,439 um2, spine 63.6% with 956 um2 outside it
     - ``top_spine.rst``
   * - top, first cut (spine 89 rows)
     - ``9f9ad2b``
     - global route, 5 rounds
     - -74.8 ps
     - -1,620 ps
     - not recorded
     - 4,894
     - -
     - 
     - ``top_spine.rst``
   * - top, spine of 141 rows
     - ``f1e0f93``
     - global route, 10 rounds
     - +43.6 ps placed, +8.2 ps routed
     - 0
     - -5.1 ps placed
     - 399
     - -
     - spine 45.2%
     - ``top_spine.rst``
   * - top, spine of 141 rows, RTL of ``6b55d65``
     - ``342dacb``
     - global route
     - +51.1 ps placed, +8.5 ps routed
     - 0
     - -5.1 ps placed
     - 601
     - -
     - 31,476 cells, 4,400 um2, spine 45.5%
     - ``top_spine.rst``
   * - top, no rows beside the engines, flat 0.25 derating
     - ``1_synth.v`` of ``6b55d65``, flow of the commit that adds this row
     - global route
     - +39.3 ps placed, +10.9 ps routed
     - 0
     - -5.1 ps placed
     - 157
     - -
     - 31,382 cells, 4,392 um2, spine 48.0%
     - ``top_spine.rst``
   * - top, no rows beside the engines, derating by layer
     - ``1_synth.v`` of ``6b55d65``, flow of the commit that adds this row
     - global route
     - +39.3 ps placed, +14.4 ps routed
     - 0
     - -5.1 ps placed
     - 2
     - -
     - 31,382 cells, 4,392 um2, spine 48.0%
     - ``top_spine.rst``
   * - engine, detailed route to the end
     - flow of commit ``9642ff0`` (RTL and settings of ``280af28``)
     - detailed route
     - -21.0 ps after global-route repair
     - -148.7 ps
     - +2.6 ps
     - 0
     - 6,881 after the first pass, 834, 509, 34, then 0 after 21 passes (8,916 s on 8 threads)
     - 176,972 um of wire
     - ``engine_route.rst``
   * - top, spine of 181 rows, engine's own views, engine clock trunk
     - ``f627ac0``
     - detailed route, first iteration
     - -96.9 ps after global-route repair (-74.3 ps after the tree)
     - -3,627.7 ps
     - +1.8 ps
     - 773
     - 18,109 after the first iteration
     - 37,012 cells after the tree, 4,278 hold buffers
     - ``top_route.rst``
   * - engine, sign-off
     - ``f627ac0`` (flow of ``fa28ebb``)
     - sign-off, OPEN
     - -23.7 ps
     - -126.1 ps (outputs)
     - -2.6 ps
     - 0
     - 0 router violations, 0 judged DRC markers
     - 23,506 cells, 3,486.6 um2, 52.7% routed
     - ``engine_signoff.rst``
   * - top, two detailed-routing passes, finished and signed off
     - ``3b7696a`` (run on the files of ``aea5902``)
     - sign-off, FAIL
     - -70.8 ps
     - -1,956.3 ps (flow's extraction)
     - +3.3 ps
     - 773 at global route
     - 5,777 router violations; DRC 15 of 18 rule items fail
     - 37,434 cells, 5,000.6 um2, spine 45.2% routed
     - ``top_route.rst``
   * - engine, sign-off again on the present GDS
     - ``468e619``
     - sign-off, OPEN
     - -23.7 ps
     - -126.1 ps (outputs)
     - -2.6 ps
     - 0
     - 0 router violations, 0 judged DRC markers
     - 23,506 cells, 3,486.6 um2
     - ``engine_signoff.rst``
   * - top, four more detailed-route passes on the routed database (stopped)
     - ``831dfd8``
     - detailed route, second pass of the new call
     - -
     - -
     - -
     - -
     - 6,339 after each of two passes, from 5,777
     - -
     - ``top_route.rst``
   * - both levels, ``make signoff`` on a clean clone
     - ``81af667``
     - sign-off, OPEN at both levels
     - engine -23.7 ps, top -70.8 ps (flat -24.6 ps)
     - top -1,998 ps at SS
     - engine -2.6 ps, top +3.3 ps (flat -21.0 ps)
     - -
     - top 5,777 router violations, DRC 15 of 18 rule items fail; engine clean
     - top 5,000.6 um2, 101.7 mW with the engines; engine 3,486.6 um2, 9.164 mW
     - ``top_route.rst``
   * - top, grid stacks within 1.5 um of the spine's edges removed on a copy of the routed database, two more passes (experiment)
     - ``cb17708``
     - detailed route, two passes of a new call
     - -
     - -
     - -
     - -
     - 6,168 after each pass (43 within 1 um of the west edge, from 169)
     - -
     - ``top_route.rst``
   * - engine, second pass from synthesis (skid change, array mapping, derived budgets, scan-enable repair)
     - ``4390a21``
     - detailed route
     - +11.0 ps (flow's extraction)
     - 0
     - +1.9 ps
     - 0
     - 0 router violations after 23 passes
     - 22,733 cells, 3,426.8 um2
     - ``engine_pass2.rst``
   * - engine, sign-off of the routed second pass, ECO changes off
     - ``8554484``
     - sign-off, OPEN (26 checks pass; slack open)
     - +15.4 ps
     - 0
     - -0.317 ps (2 endpoints)
     - -
     - 0 router violations, 0 judged DRC markers
     - 22,733 cells, 3,426.8 um2, 52.1%, 9.136 mW
     - ``engine_pass2.rst``
   * - engine, ECO stage on, sign-off of the routed second pass
     - ``9bda59e``
     - sign-off, PASS
     - +13.0 ps
     - 0
     - +2.7 ps
     - 0
     - 0 router violations, 0 judged DRC markers
     - 22,743 cells, 3,427.5 um2, 52.1%, 9.136 mW
     - ``engine_pass2.rst``
   * - top, 155-row outline, new grid and pins, through global route
     - ``4e8a45c``
     - global route
     - +60.1 ps
     - 0
     - -5.1 ps (ideal clock)
     - 0
     - -
     - 31,195 cells, spine 43.5% placed
     - ``top_floorplan_155.rst``
   * - top, one bounded detailed-route pass before the clock tree (judging pin access)
     - ``4e8a45c``
     - detailed route, first pass only
     - -
     - -
     - -
     - -
     - 14,531 (36 within 8 um of the west edge, 187 of the east edge)
     - -
     - ``top_floorplan_155.rst``
   * - top, shared clock trunk on the 155-row placement, engine's routed views
     - ``aa8a2e6``
     - clock tree, then global route
     - -22.7 ps after the tree; -90.5 ps after global-route repair
     - -190.5 ps after the tree
     - +4.4 ps after the tree, -4.1 ps after global-route repair
     - 530 (M2 345, M4 97, M6 88)
     - -
     - 4,160 hold buffers
     - ``top_clock_shared_trunk.rst``
   * - top, RTL comparison alone on the placed 155-row top
     - ``8421212``
     - placement, ``rtl`` check
     - -
     - -
     - -
     - -
     - -
     - 7 of 7 items pass
     - ``top_rtl_compare.rst``
   * - top, second attempt on the 155-row spine after the tree: HB delay cells, trunk repeater, one skew buffer ahead of electrical repair (``build/ila_top``)
     - ``e8c2e11`` (first version of the skew step)
     - clock tree, then global route
     - -47.9 ps after the tree; -60.7 ps at global route, -96.0 ps after its repair
     - -841.4 ps after the tree
     - +4.5 ps after the tree, -9.7 ps after global-route repair
     - 0
     - -
     - 34,932 cells, 2,177 hold cells
     - ``top_pass3.rst``
   * - top, third attempt: useful skew after electrical repair, up to three buffers (``build/top_try``)
     - ``e8c2e11``
     - clock tree, global route, detailed route not finished
     - +2.2 ps after the tree; -23.0 ps at global route, -15.1 ps after its repair
     - 0 after the tree; -78.5 ps after global-route repair
     - +4.5 ps after the tree, -0.3 ps after global-route repair
     - 0
     - 23,287 after the router's first iteration, 296 after its eleventh
     - 35,007 cells, 2,220 hold cells
     - ``top_pass3.rst``
   * - top, trial: band M5 straps kept off the cluster pins, placement density 0.6 (``build/top_p4``)
     - ``9da8129``
     - clock tree, global route, first detailed-route iteration; stopped
     - -25.5 ps after the tree; -46.6 ps at global route, -10.4 ps after its repair
     - -112.6 ps after the tree; -11.3 ps after global-route repair
     - +5.0 ps after the tree, +2.3 ps after global-route repair
     - 0
     - 19,280 after the router's first iteration
     - 35,498 cells, 2,639 hold cells; grid drop 11.4% at the south band's east end (placed, ``grid_ir.tcl``)
     - ``top_pass4.rst``
   * - top, fifth build: cluster pins moved off the M5 pairs, placement density 0.6 (``build/top_p5``)
     - ``1281a42``
     - detailed route (0 violations); ECO stage not finished
     - -18.5 ps after the tree; -29.3 ps after global-route repair; -63.4 ps extracted after detailed route
     - -314.7 ps after the tree; -193.1 ps after global-route repair
     - +4.8 ps after the tree, +3.0 ps after global-route repair, -0.4 ps extracted after detailed route
     - 0
     - 19,473 after the router's first iteration, 0 after its eleventh
     - 35,120 cells, 2,342 hold cells; grid drop 1.458% (placed, ``grid_ir.tcl``)
     - ``top_pass4.rst``
   * - top, fifth build with the ECO stage's first round, sign-off run (``build/ila_top``)
     - ``f5ff21f``
     - GDS, ``signoff run`` (SIGNOFF FAIL: open ir, slack, electrical; wells 'tool:')
     - -48.9 ps
     - -954.8 ps (stage's extraction)
     - +3.9 ps
     - 0
     - 0 router violations; sign-off DRC passes (212 of 1,058 windows)
     - 35,508 cells; VDD 1.86%, VSS 2.51% at the spine's east end (sign-off ``ir``)
     - ``top_pass5.rst``
   * - top, fifth build with the ECO stage's second round (``build/ila_top``)
     - ``e75d2ac``
     - GDS; no sign-off run
     - -2.9 ps (stage's extraction)
     - -7.1 ps
     - +3.9 ps
     - 0
     - 0 router violations
     - 35,559 cells; 2 slew violations
     - ``top_pass5.rst``
   * - engine, sixth pass: rebuilt from the committed files on a new machine (``build/ila_engine``)
     - ``dba34fe`` (engine flow as at ``9bda59e``)
     - GDS, views, ``signoff run`` (SIGNOFF PASS)
     - +13.0 ps
     - 0.0 ps
     - +2.7 ps
     - 0
     - 0 after 23 passes
     - 22,743 cells
     - ``top_pass6.rst``
   * - top, sixth build: rows and pass-through stages clear of the spine's unstrapped ends, ECO rounds repeated (``build/ila_top``)
     - ``912fef6``
     - GDS after ECO round 4; ``signoff run`` (see the record)
     - -1.8 ps after the tree; -11.3 ps after global-route repair; -25.0 ps extracted after detailed route; +1.9 ps after the ECO (stage's extraction)
     - -64.6 ps after global-route repair; 0.0 ps after the ECO
     - +5.0 ps after the tree, -3.2 ps after global-route repair, +4.0 ps after the ECO
     - 0
     - 17,244 after the router's first iteration, 0 after its tenth
     - 35,462 cells, 2,543 hold cells; IR before the ECO VDD 1.332%, VSS 1.185% (sign-off ``ir``)
     - ``top_pass6.rst``
   * - top, seventh pass, first attempt: 10 ps of hold margin at the engines' clock pins in the top's repair (uncommitted flow file), with the reset change (``build/ila_top``)
     - ``0d78b22`` and the reset change of ``c5e4253``
     - global route; detailed route stopped
     - -44.6 ps after the tree; -60.8 ps after global-route repair
     - -526.5 ps after the tree
     - -3.7 ps after global-route repair
     - 408 (341 in the south edge rows, 55 in the north)
     -
     - 36,244 cells after the tree, 3,550 hold cells
     - ``top_pass7.rst``
   * - engine, seventh pass, trial: inputs taken 10 ps early for hold repair (work tree, 3 threads)
     - ``2c250ab`` (engine flow of ``0d78b22`` with ``flow/ila_engine/input_hold.sdc``)
     - global route
     - +2.0 ps after global-route repair
     - 0.0 ps
     - +2.0 ps (with the margin)
     - 0
     -
     - 22,803 cells after the tree, 5,613 um2
     - ``top_pass7.rst``
   * - top, seventh build: one reset register beside each engine (``build/ila_top``)
     - ``c5e4253``
     - GDS after ECO round 4; ``signoff run`` (FAIL: electrical, one slew pin; levels, repeated and passed; lvs open)
     - -25.2 ps after the tree; -30.9 ps after global-route repair; -63.8 ps extracted after detailed route; +0.320 ps at sign-off
     - -320.2 ps after global-route repair; 0.0 ps at sign-off
     - +4.0 ps after the tree, +3.5 ps after global-route repair, +1.996 ps at sign-off
     - 0
     - 16,297 after the router's first iteration, 0 after its eighth
     - 35,751 cells, 2,446 hold cells after the tree; 101.34 mW; IR VDD 1.332%, VSS 1.185%
     - ``top_pass7.rst``
   * - engine, seventh pass: sign-off run again, since the top's RTL is among its sources (``build/ila_engine``)
     - ``6a2c072``
     - ``signoff run`` (SIGNOFF PASS)
     - +13.0 ps
     - 0.0 ps
     - +2.7 ps
     - 0
     - pass
     - 22,743 cells
     - ``top_pass7.rst``
   * - engine, release 1.0: ``make signoff`` from a clean clone (8 threads)
     - ``9c4bdce``
     - GDS and views; ``signoff run --record`` (SIGNOFF PASS) and ``signoff run --release`` (SIGNOFF PASS)
     - +2.0 ps after global-route repair; -1.6 ps routed before the ECO; +10.012 ps at sign-off
     - 0.0 ps at sign-off
     - +2.0 ps after global-route repair (with the 10 ps input margin); -2.9 ps routed; +4.102 ps at sign-off
     - 0
     - 7,583 after the router's first iteration, 0 after its 24th
     - 23,030 cells, 2,763 hold cells after the tree; 9.181 mW; IR VDD 0.325%, VSS 0.177%
     - ``release_1.0.rst``
   * - engine, trial: outline of 744 rows (52.704 x 200.88 um) for 53% (clone of its own, 3 threads)
     - ``9c4bdce`` with ``set height 200.88``
     - global route
     - +4.3 ps after the tree; +6.0 ps after global-route repair
     - 0.0 ps
     - +3.0 ps after global-route repair (with the margin)
     - 0
     - -
     - 23,117 cells after the tree, 3,104 hold cells; 53.3% in ``check_utilization.tcl``
     - ``release_1.0.rst``
   * - top, trial: placed and globally routed on the 744-row engine's placed abstract (6 threads)
     - ``9c4bdce`` with the engine above
     - global route
     - +31.8 ps placed; +6.8 ps at global route (provisional engine view)
     - 0.0 ps
     - -
     - 0
     - -
     - 31,035 cells placed; die 228.096 x 447.93 um; spine M6 at 95% in its worst tenth
     - ``release_1.0.rst``
   * - top, trial: spine of 154 rows on the 744-row engine (3 threads)
     - ``9c4bdce`` with ``set spine_rows 154`` and the engine above
     - global route
     - +42.9 ps placed; +31.0 ps at global route (provisional engine view)
     - 0.0 ps
     - -
     - 0
     - -
     - 31,116 cells placed, 43.7% of the spine placed; spine M6 at 95% in its worst tenth
     - ``release_1.0.rst``
   * - top, release 1.0: ``make signoff`` from a clean clone (12 threads)
     - ``9c4bdce`` built, sign-off runs repeated at ``5380d49``
     - GDS after ECO round 3; ``signoff run --record`` (SIGNOFF FAIL at ``9c4bdce`` on the stale slew row of the pending list, SIGNOFF OPEN at ``5380d49``: lvs wells, 'tool:'); ``signoff run --release``
     - -29.0 ps after the tree; -29.2 ps after global-route repair; -58.5 ps extracted after detailed route; +2.635 ps at sign-off
     - -301.1 ps after global-route repair; 0.0 ps at sign-off
     - +4.0 ps after the tree, +4.5 ps after global-route repair, +2.786 ps at sign-off
     - 0
     - 16,373 after the router's first iteration, 0 after its eighth
     - 2,052 hold cells after the tree; 101.69 mW; IR VDD 1.339%, VSS 1.191%; flat hold -2.9 ps
     - ``release_1.0.rst``
   * - both levels, ninth pass: engine 746 rows, spine 153 rows, hold margin at the engines' inputs
     - ``c84a65e``
     - ``make signoff``: engine signed off, top fails ``slack``
     - engine +5.776 ps; top -46.8 ps after the tree, -47.0 ps after global-route repair, -70.7 ps routed, -4.951 ps at sign-off
     - top -20.8 ps after the ECO stage
     - engine +4.017 ps; top -76.0 ps at SS, -49.7 ps at FF (ECO skew)
     - 0 at both levels
     - 0 after 30 (engine) and 8 (top) iterations
     - engine 3,241 hold cells after the tree, 53.3%; top 1,784 hold cells, spine 52.3%
     - ``pass9.rst``
   * - both levels, tenth pass: the top's ECO stage for hold
     - ``afd8254`` built, ECO stage at ``83d1da9``
     - ``make signoff``: engine signed off; top fails ``slack`` on the stale pending row alone; top's ``signoff run --record`` again at ``1b7ea19``: SIGNOFF OPEN (lvs wells, 'tool:')
     - engine +9.941 ps; top -44.5 ps after the tree, -32.1 ps after global-route repair, -50.3 ps routed, +0.138 ps at sign-off
     - 0.0 ps at sign-off at both levels
     - engine +4.012 ps; top +4.125 ps at FF
     - 0 at both levels
     - 0 after 27 (engine) and 9 (top) iterations
     - top 1,863 hold cells after the tree, spine 52.2%; flat setup +2.1 ps, hold +3.0 ps
     - ``pass10.rst``
   * - both levels, eleventh pass: channels of 9 steps (die 226.8 um wide), new machine
     - ``af6134d`` engine, top from ``97db530``
     - ``make signoff``: engine signed off (``--release`` passes at ``9d4a2fd``); top fails ``electrical`` (one slew pin, 0.3208 ns), lvs wells open ('tool:')
     - engine +6.047 ps; top -40.6 ps after the tree, -55.2 ps after global-route repair, -74.2 ps routed, +1.727 ps at sign-off
     - 0.0 ps at sign-off at both levels
     - engine +4.012 ps; top +0.348 ps at FF
     - 0 at both levels
     - 0 after 27 (engine) and 14 (top, 3 h 10 min) iterations
     - top 1,699 hold cells after the tree, spine 52.46%
     - ``pass11.rst``
   * - top, twelfth pass: global route after placement, port buffers left to the placer
     - ``7dc65b3``
     - global route after placement, 140 overflows in the edge rows beside ``u_eng3`` and ``u_eng7``
     - -98.4 ps (issue loop on 35 um of M2)
     - -2,484.7 ps
     - -5.1 ps at FF
     - 140
     - -
     - 4,171 um2 in the spine
     - ``pass12.rst``
   * - both levels, twelfth pass: CRC24, drain and round robin mended, cluster port buffers at their pins, rebuild from an empty ``build/``
     - engine of ``2a2f0bb`` (unchanged), top at ``4cee2d2``
     - engine: ``signoff run --record`` FAIL on the single run's gatesim items alone, then SIGNOFF OPEN with them listed (bench, coverage, mutants, gatesim); with the single run at the Specification's figures (``2429b26``) SIGNOFF PASS and ``--release`` passing; top: global route after the tree and its repair, detailed route ended with 0 markers after 13 iterations (4 h 50 min), routed setup -44.4 ps and hold +0.7 ps before the ECO stage's repair, 87 slew violations; ECO stage started
     - engine +6.047 ps at sign-off; top +21.6 ps at global route after placement, -5.5 ps after the tree, -19.5 ps after global-route repair
     - engine 0.0 ps; top -100.7 ps after global-route repair
     - engine +4.012 ps; top +5.0 ps after the tree, +2.0 ps after global-route repair at FF
     - 0 (top: 1 before repair)
     - engine 0 after 27 iterations; top 0 after 13 iterations
     - top 1,719 hold cells after the tree, spine 4,189.8 um2 placed, 49.8% at global route after repair
     - ``pass12.rst``
   * - top, twelfth pass: ECO stage continued at round 2 (``ECO_FROM_ROUND=2``), finish, ``signoff run --record``, the project's checks and ``make handoff``
     - ``cc0bd55`` (stage), ``0fe3b28`` (sign-off run, checks)
     - SIGNOFF OPEN on ``lvs`` wells alone ('tool:', 2,976 n-wells inside the engines); 28 passed, gatesim 24 of 24, coverage 99.5% / 98.6%, mutants 93.3% / 95%; checks pass but utilization; hand-off read back
     - +0.3 ps after ECO round 3 (from -44.4 ps routed); +0.253 ps at sign-off, flat +0.3 ps
     - 0.0 ps
     - +1.0 ps after round 3; +0.950 ps at sign-off in both modes, flat +1.0 ps
     - 0
     - 0 after the ECO route; sign-off ``drc`` and ``routing`` pass
     - 35,007 cells; spine 50.0% (4,685.2 um2)
     - ``pass12.rst``

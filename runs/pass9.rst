Ninth pass: the outline from release 1.0's cells and a hold margin at the engines' inputs
===========================================================================================

Release 1.0 left two of the project's checks failing. Its routed cells filled 52.3% of the engine's core and 51.8% of the top's spine, below the specification's band of 52.5% to 53.5%, and flat timing missed hold by 2.9 ps at FF at the engines' cluster inputs, where the top's own run read +2.8 ps (``runs/release_1.0.rst``). This pass changed three things at ``0803b20``:

- the engine's outline from 756 to 746 rows (52.704 x 201.42 um, a core of 744 rows), derived from release 1.0's routed area;
- the top's spine from 155 to 153 rows (41.31 um), for release 1.0's cells and the hold cells that the margin below was expected to add, so that the die is 228.096 x 448.47 um;
- a hold uncertainty of 16 ps, the clock's 8 ps and the 5% of the engine's tree at FF that the engine's timing model leaves out, on the engines' clock pins in the top's repair view (``flow/ila_top/repair.sdc``).

``c84a65e`` adds the specification's sizing of the new outline and the feed points that the grid stage wrote for the new die (``signoff/ila_top.sources.toml``). ``make signoff`` ran from an empty ``build/`` in a fresh clone, the engine on 8 threads and the top on 12, started at ``0803b20`` and fast-forwarded to ``c84a65e`` while the engine routed, before any stage that reads the changed files ran.

Engine
------

Lines of ``build/engine-views.log`` and the stage logs (release 1.0 in brackets)::

   3_place.odb: 78.520 s         report cells 18491 (taps and srams left out)                (18,533)
   4_cts.odb: 62.662 s           Inserted 3241 hold buffers; report cells 23235              (2,763; 22,803)
                                 report setup ss: worst -35.1 ps; report hold ff: worst 2.9 ps   (+8.7 ps, 3.4 ps)
   5_1_grt.odb: 180.619 s        Total 918747 311908 33.95% 0 / 0 / 0                         (32.42%)
                                 report global route repair setup ss: worst -4.1 ps; hold ff: worst 2.2 ps   (+2.0, 2.0)
   5_route.odb: 5460.915 s       markers 8474, 1466, 1029, 178, 117, 91, 69, ... 2 (nine iterations), 0 after the 30th
   5_3_eco.odb: 391.111 s        routed setup ss 0.1 ps, hold ff 2.3 ps; 4 new or resized cells, 8 nets routed again,
                                 0 violations; setup ss 4.3 ps, hold ff 4.0 ps, 0 slew and 0 capacitance violations
   6_final.gds                   report cells 23357 (taps, fill and srams left out); setup ss 5.8 ps, hold ff 4.0 ps

The smaller core holds the same cells closer together. The tree stage's hold repair, which keeps the engine's inputs 10 ps early (``flow/ila_engine/input_hold.sdc``), inserted 478 more hold cells than in release 1.0, and the two ``rst_n`` hold cells in front of ``u_reqq``'s clock gates took the worst setup path to -35.1 ps, which repair after global routing brought to -4.1 ps. The detailed router needed 30 iterations (release 1.0: 24) and held two markers for nine of them before it converged.

The engine's sign-off run (``signoff run signoff/ila_engine.toml -j 6 --record``) ends ``SIGNOFF PASS ila_engine: 27 passed``. Setup +5.776 ps (``u_reqq.hold_full`` to the output ``iss_cfg_valid``), hold +4.017 ps at FF, worst slew 0.3153 ns, IR VDD 0.228% and VSS 0.201%, 9.327 mW, cell area 3,473.2 um2, die 10,616 um2 against the goal of at most 10,758 um2. ``scripts/check_utilization.tcl`` on its routed database reads 53.3% (3,531.6 um2 of cells, 58.3 um2 of taps and 2,106.7 um2 of SRAMs over 10,587.2 um2), inside the band.

Top
---

Placement and global route after placement, on the engine's placed abstract::

   die 228.096 x 448.470 um, spine 153 rows (41.31 um); bumps: 5 columns, 9 rows
   report cells 31119 (taps left out); report cell area 4365 um2, in the spine 4143 um2 of 9423 um2 (44.0 %)
   report setup ss: worst 54.3 ps
   Total 5687232 694935 12.22% 0 / 0 / 0; report overflow: none; setup ss -7.8 ps (issue loop)
   report tracks M2 spine ... (worst 74 %); M4 (worst 65 %); M6 (worst 95 %)

The global route after placement is the top's groute stage run alone on the placed database (3 threads). The 153-row spine routes without overflow, with M6 at the same 95% in its worst tenth as the 154- and 155-row trials of release 1.0.

The clock tree stage (12 threads), lines of ``4_cts.log``::

   report hold before repair, SI from registers: 500 endpoints, worst -56.3 ps
   report hold before repair, D from ports: 598 endpoints, worst -48.8 ps
   report hold buffers: 1784                                                            (release 1.0: 2,052)
   report func setup ss: worst -46.8 ps                                                 (-29.0 ps)
   report engine pins iss_lookup_valid iss_lookup_channel*: setup ss -46.8 ps
   report engine pins clu_req_valid clu_req_data* clu_rsp_ready: setup ss 63.2 ps, hold ff -0.5 ps

No engine input pin missed hold before the top's repair, with or without the new margin. A session on ``4_cts.odb`` reads ``u_eng6/clu_req_data[22]``, the pin of release 1.0's flat miss, at +52.9 ps with the func SDC and +44.9 ps with the 16 ps pin uncertainty; the worst engine input, ``u_eng7/clu_rsp_ready``, reads +8.9 ps and +0.9 ps. The margin therefore acts as intended, but the engine's own hold repair in the smaller core had already put more delay in front of its input registers, and the engine's model asks less hold at its pins (66.3 ps at ``clu_req_data[22]``). The top inserted 268 fewer hold cells than in release 1.0, where the hold cells had been expected to rise, so the spine's cells came out below the 153-row estimate.

Global route after the tree and repair: no overflow (``Total 5686750 734948 12.92% 0 / 0 / 0``), setup -80.5 ps before repair and -47.0 ps after it, on the issue loop, hold -2.6 ps at FF. Detailed route: 18,535 markers after the first iteration, 0 after the eighth, 4,059 s (release 1.0: 5,973 s).

ECO stage, lines of ``5_3_eco.log``::

   report routed setup ss: worst -70.7 ps; hold ff: worst 2.6 ps; 115 slew violations       (-58.5 ps)
   report eco pin buffers: 31 of 747 engine outputs reaching 30.0 um or more
   report eco round 1 setup ss: worst -150.8 ps; hold ff 4.0 ps; 87 slew violations
   report eco round 2 changes: 85 registers skewed, 52 scan hold cells, 0 faster hold cells, 78 drivers sized, 2 repeaters
   report eco round 2 setup ss: worst -42.0 ps; hold ss: worst -78.4 ps; hold ff: worst -49.7 ps
   report eco round 3 changes: 28 registers skewed, 14 scan hold cells, 0 faster hold cells, 1 drivers sized, 0 repeaters
   report eco round 3 setup ss: worst -17.6 ps; hold ss: worst -115.3 ps; hold ff: worst -66.5 ps
   report eco round 4 setup ss: worst -5.0 ps; hold ss: worst -116.2 ps; hold ff: worst -66.9 ps
   report eco: round 4 still reads setup -5.0 ps at SS and 0 slew violations

Round 1's pin buffers and sizing took setup from -70.7 ps to -150.8 ps on its extraction, since the buffers went in where the estimate saw a gain and the routes of their nets came out longer. Rounds 2 to 4 then delayed the clocks of 113 of ``u_issue``'s registers by up to four delay cells each (``u_issue.lookup_granted`` sits 190 ps behind its leaf buffer) and brought setup back to -5.0 ps, but the hold check of each round covers only the registers that the round itself skews, on the round's own parasitics. The paths into registers skewed in earlier rounds were left missing: at SS ``u_cfg.limits[14][2]`` into ``u_issue.lookup_granted``'s scan input reads -76.0 ps behind one HB4 hold cell, and the functional inputs of ``u_issue.room_after[8]``, ``room_after[14]`` and ``room[14]`` read -44.6, -41.4 and -39.4 ps (a session on ``5_3_eco3.odb`` with its extraction). ``6_final.log`` reads setup -5.0 ps at SS and hold -108.2 ps at SS and -62.8 ps at FF.

The cause of the deeper setup miss is the issue loop again (``runs/top_pass7.rst``): the east engines' ``iss_lookup_channel`` crosses up to 163 um to ``u_issue`` beside ``u_cfg`` near the west end, and at the routed stage it read -70.7 ps against -58.5 ps in release 1.0.

Sign-off and checks
-------------------

``signoff run signoff/ila_top.toml -j 12 --record`` ends ``SIGNOFF FAIL ila_top (not signed off): 26 passed; failed: slack; open: lvs``. Setup -4.951 ps at SS (``u_rxparse.rx_ctl[0]`` into a clock gate's enable, 8 endpoints), hold -76.0 ps at SS and -49.7 ps at FF (``u_cfg.limits[14][2]`` into ``u_issue.lookup_granted``'s scan input, 30 endpoints at FF). IR VDD 1.803% and VSS 1.794% against 2.0%, DRC, routing, ``rtl``, ``levels`` and ``goals`` pass. ``lvs`` wells counts 2,976 n-wells without a tap, again those inside the eight engines.

``make signoff``'s checks (``build/signoff-status.txt``): ``check-reset-x``, ``check-passthrough``, ``check-vt``, ``check-ir-map`` at both levels and ``check-wells`` pass. These fail:

- ``check-utilization``: engine 53.3% (pass), top spine 52.3% (4,928.0 um2 over 9,422.6 um2).
- ``check-flat-timing``: func setup -28.0 ps at SS, hold -76.0 ps at SS and -49.7 ps at FF, in both modes, the top's own misses. No engine input is among them.
- ``check-scan-shift``: 169 wrong samples at ``scan_out[35]`` at the top, the chain through ``u_issue``'s registers whose scan inputs miss hold. The engine's chains pass.

Trials
------

A spine of 151 rows, on the same engine views (a clone of its own, 3 threads, through global route after the tree): placement fills 44.5% of the spine, 1,641 hold cells after the tree, setup -46.3 ps, and global route overflows (``Total 5665189 817448 14.43% 8 / 3 / 274`` after repair; M6 133, M4 62, M2 42) with setup at -159.1 ps. The spine's height is bound by routing near 152 rows, which would hold this build's cells at 52.6%.

A hold round after the ECO stage (``repair_timing -hold -hold_margin 4`` with the HB cells, on ``5_3_eco.odb`` and its extraction, then the stage's own incremental route and extraction; 3 threads, 30 min)::

   report hold trial start setup ss: worst -5.0 ps; hold ss: worst -116.2 ps; hold ff: worst -66.9 ps
   report hold trial: 81 changed cells
   report hold trial setup ss: worst -11.1 ps; hold ss: worst 10.1 ps; hold ff: worst 3.1 ps; 0 slew violations

It closes hold and costs 6.1 ps of setup. It is not part of the flow; the next pass puts the hold check of every skewed register into each round of the ECO stage, and the issue logic nearer the die's centre, which the issue loop's -70.7 ps after routing asks for.

Not run in this pass: ``make handoff`` and ``signoff run --release``, since the top is not signed off; release 1.0's views stand.

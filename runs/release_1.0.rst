Release 1.0: make signoff and make handoff from a clean checkout
================================================================

Release 1.0 is commit ``5380d49``. Its design, constraints and flow are those of ``9c4bdce``; ``5380d49`` adds only records and the pending list (``git diff --stat 9c4bdce 5380d49``: ``README.md``, ``runs/release_1.0.rst``, ``runs/runs.rst``, ``runs/signoff.csv`` and ``signoff/pending``). The build is the first full one of two flow changes of the seventh pass that had been judged short of it: the engine's hold repair takes its cluster and spine inputs as arriving 10 ps early (``b0afb1c``, ``flow/ila_engine/input_hold.sdc``), and the top's ECO stage inserts a repeater where no driver brings a net under the slew limit (``fa7e3c2``).

The release run, signoff 1.6d throughout:

1. ``git clone`` of the repository at ``9c4bdce`` into a folder of its own with an empty ``build/``, then ``make signoff`` there (engine on 8 threads, top on 12, both levels from synthesis; 282 min 52 s, 02:27 to 07:10). Every stage passed; the top's sign-off run ended ``SIGNOFF FAIL`` on one item, ``electrical``, because ``signoff/pending`` still held the seventh build's slew row while no pin was over the limit ("nothing fails under the pending row ila_top:electrical: remove the row"). ``check-flat-timing`` and ``check-utilization`` failed.
2. The pending list corrected (the slew row removed, the flat-timing and utilization rows given this build's figures and causes) and committed with this record's first part as ``5380d49``. The clone was fast-forwarded to it (``runs/signoff.csv`` restored first, since ``5380d49`` carries the figures that step 1 had recorded).
3. ``make signoff`` again in that clone at ``5380d49``. Every stage's stamp found the content of its inputs unchanged, so no stage ran (``build/engine-views.log`` and ``build/top-finish.log`` empty), and the sign-off runs and the project's checks ran on step 1's databases and GDS.
4. ``make handoff`` in the same clone, with ``runs/pictures/`` restored to the commit's, so that the manifest names a clean work tree at ``5380d49``.
5. ``signoff run --release`` at each level, from a second clone at ``5380d49`` beside the locked limits whose ``build/`` points at the first clone's, so that the ``lock`` item compares them (the clone of steps 1 to 4 has no lock beside it, and its runs report ``lock`` as not applicable). Each run has its own ``--out``.

Engine
------

``make engine-views`` in ``make signoff`` (8 threads), lines of the stage logs::

   1_synth.v: 28.298 s                  18,117 cells
   3_place.odb: 86.154 s                report cells 18533 (taps and srams left out), 4620 scan flops
   4_cts.odb: 63.222 s                  Inserted 2763 hold buffers; report cells 22803; setup ss 8.7 ps, hold ff 3.4 ps
   5_1_grt.odb: 161.280 s               Total 935202 303155 32.42% 0 / 0 / 0; after repair setup ss 2.0 ps, hold ff 2.0 ps
   5_route.odb: 3931.938 s              markers 7583, 1016, 758, 81, ... 18, 14, 1 (seven iterations), 0 after the 24th
   5_3_eco.odb: 480.112 s               routed setup ss -1.6 ps, hold ff -2.9 ps; 16 new or resized cells, 32 nets routed again, 0 violations;
                                        setup ss 8.2 ps, hold ff 4.1 ps, 0 slew and 0 capacitance violations
   6_final.gds: 40.673 s                report cells 23030 (taps, fill and srams left out); setup ss 10.2 ps, hold ff 4.1 ps

The global-route figures equal those of the seventh pass's trial of the input margin on 3 threads (2,763 hold buffers, setup +2.0 ps, hold +2.0 ps, no overflow; ``runs/top_pass7.rst``). The detailed router needed 24 iterations (the second pass's engine 23) and held one marker for seven of them.

The engine's sign-off run in step 1's ``make signoff`` (``signoff run signoff/ila_engine.toml -j 6 --record``) ends ``SIGNOFF PASS ila_engine: 27 passed``: setup +10.012 ps, hold +4.102 ps (second pass +12.978 ps, +2.658 ps), power 9.1812 mW, cell area 3,448.4 um2, wire 175,909 um, 20,158 timed endpoints. Its figures are in ``runs/signoff.csv``.

Top
---

``make top-place`` ran beside the engine flow, on the engine's placed abstract, and ``make top-finish`` after the engine's views, on 12 threads. Lines of ``3_place.log``, ``4_cts.log``, ``5_1_grt.log``, ``5_route.log`` and ``5_3_eco.log`` (the seventh build's figures in brackets, ``runs/top_pass7.rst``)::

   report cells 31076 (taps left out), 5321 scan flops, SLVT 7.9 %                    (same)
   report setup ss: worst 36.0 ps, total 0.0 ps                                       (same)
   report hold buffers: 2052                                                          (2,446)
   report cells 34760 (taps left out)                                                 (35,159)
   report engine pins iss_lookup_valid iss_lookup_channel*: setup ss -29.0 ps, hold ff 81.1 ps   (-25.2 ps)
   report func setup ss: worst -29.0 ps, total -283.8 ps; report func hold ff: worst 4.0 ps
   report global route repair setup ss: worst -29.2 ps, total -301.1 ps               (-30.9 ps)
   report global route repair hold ff: worst 4.5 ps, total 0.0 ps                     (3.5 ps)
   Total          5778962        733152           12.69%             0 /  0 /  0      (no overflow)
   detailed route: markers 16373, 2964, 2149, 193, 36, 19, 19, 0; 5,973 s             (16,297 ... 0 after eight; 7,690 s)
   report routed setup ss: worst -58.5 ps; hold ff: worst 2.3 ps; 122 slew violations (-63.8 ps)
   report eco pin buffers: 27 of 739 engine outputs reaching 30.0 um or more
   report eco round 1 setup ss: worst -60.6 ps; hold ff 3.4 ps; 84 slew violations
   report eco round 2 changes: 32 registers skewed, 12 scan hold cells, 0 faster hold cells, 84 drivers sized, 0 repeaters
   report eco round 3 start setup ss: worst 1.0 ps; 3 slew violations
   report eco round 3 changes: 0 registers skewed, 0 scan hold cells, 0 faster hold cells, 3 drivers sized, 0 repeaters
   report eco round 3 route: 0 violations
   report eco round 3 setup ss: worst 0.7 ps; hold ff: worst 2.8 ps; 0 slew and 0 capacitance violations

The top's netlist and placement equal the seventh build's, since neither the top's RTL nor its flow before the clock tree changed. The engine's views did: with its cluster inputs repaired for hold 10 ps early, the engine's FF model asks less hold at its input pins, and the top's tree stage inserted 394 fewer hold cells. The issue loop again set setup after the tree (-29.0 ps), and the ECO stage's pin buffers and register skew closed it as on the sixth and seventh builds. The stage's slew repair brought every pin under the limit by sizing alone, so the repeater of ``fa7e3c2`` was not needed on this build; it stands tried only in the seventh pass's trial round.

Sign-off runs
-------------

Engine, ``signoff run signoff/ila_engine.toml -j 6 --record`` in ``make signoff``: ``SIGNOFF PASS ila_engine: 27 passed`` at both steps 1 and 3, with ``lock`` not applicable in that clone. Setup +10.012 ps (``iss_grant_lookup`` into ``u_reqq.u_request_gate.u_icg_copy1/ENA``), hold +4.102 ps at FF, worst slew 0.3148 ns (``u_rob.g_status[14].u_status_gate.u_icg/ENA``, SS), IR VDD 0.325% (2.27 mV at ``clkbuf_leaf_51_clk_regs``) and VSS 0.177% (1.24 mV at ``clkbuf_leaf_48_clk``), power 9.181 mW, mutants 100% and 95% (survivor 90, stated free in the specification), coverage 100% of lines and branches. ``signoff run signoff/ila_engine.toml --release -j 3 --out build/release/ila_engine`` from the clone beside the lock at ``5380d49``: ``SIGNOFF PASS ila_engine: 29 passed``, ``lock`` 2 of 2 and ``record`` 22 of 22 among them (16 min 28 s). The same run at ``9c4bdce``, made while the top routed, gave the same verdict.

Top, ``signoff run signoff/ila_top.toml -j 12 --record`` in ``make signoff``, step 1: ``SIGNOFF FAIL ila_top (not signed off): 26 passed; failed: electrical; open: lvs``. ``electrical`` failed on the stale pending row alone; its 14 items passed with the worst slew 0.3196 ns at ``place10369/Y`` (SS) and the worst load 14.39 fF. Setup +2.635 ps (``u_issue.pending[12]`` into ``u_issue.room[12]``), hold +2.786 ps at FF, both modes at every corner; IR VDD 1.339% (9.37 mV at ``u_eng5``) and VSS 1.191% (8.34 mV at ``u_eng2``); power 101.69 mW; DRC 0 violations (1,505 s), routing 0 violations and 0 opens of 39,787 nets, ``rtl`` 7 of 7, ``levels`` and ``goals`` pass; mutants 96.7% and 90% (survivors 21, 90 and 107; 107, drawn in ``u_eng5``'s request queue, is now stated free in the specification, ``runs/mutants.rst``); coverage 99.7% of lines and 99.0% of branches. ``lvs`` is open on ``wells`` alone (3,016, the row below).

Project checks
--------------

``make signoff``'s checks, step 1 (``build/signoff-status.txt``): ``check-reset-x``, ``check-passthrough``, ``check-vt`` (SLVT 7.7% / 8.1% / 7.8%), ``check-scan-shift`` (37 chains at the top, longest 1,155), ``check-ir-map`` at both levels (engine at most 0.325% at the context memory's pin edge; both levels at most 0.681% at ``u_eng2``'s context memory) and ``check-wells`` (3,100 n-wells at the top and 377 in the engine, none without a tap) pass. Two fail:

- ``check-utilization``: engine 52.3% (3,507.6 um2 of cells and taps, 2,106.7 um2 of SRAMs, core 10,729.5 um2), top spine 51.8% (4,940.7 um2 of 9,545.8 um2). At 53% the check names an engine core of 745 rows and a spine of 152 rows.
- ``check-flat-timing``::

     mode   corner check       flat   ila_top ila_engine   (ns)
     func   slow   setup     0.0026    0.0026     0.0100
     func   slow   hold      0.0111    0.0180     0.0099
     func   fast   setup     0.1977    0.2114     0.1175
     func   fast   hold     -0.0029    0.0028     0.0041
     shift  fast   hold     -0.0029    0.0028     0.0041

  The worst hold path (``build/checks/flat_timing/func.fast.log``) runs from ``clu6_req_data[22]`` (budget from ``u_txpack.g_entry[1].value[154]`` at 285.9 ps) through the top's ``input1271``, the engine's hold buffer ``u_eng6/hold6384`` of the new input margin and ``u_eng6/input2916`` to ``u_eng6/u_ingress.request_data[22]`` at 343.4 ps, against the register's clock at 337.6 ps, which flat timing derates by 5% late inside the engine (about 157 ps from ``clkbuf_u_eng6`` to the register). The top's own run holds +2.8 ps at the same kind of pin: the engine's FF model gives its internal tree without that derate. The margin of ``b0afb1c`` did reach the engine's inputs, but the engine's model then asks that much less hold at its pins, and the top's tree stage inserted 394 fewer hold cells (2,052 against 2,446), so the flat figure stayed where it was (seventh pass -3.2 ps). A margin has to reach the top's repair at the engines' input pins, or the model has to carry the derate; that is the next pass's change.

Second make signoff and make handoff at 5380d49
-----------------------------------------------

``make signoff`` at ``5380d49`` in the same clone: ``build/engine-views.log`` and ``build/top-finish.log`` stayed empty (no stage ran). ``SIGNOFF PASS ila_engine: 27 passed`` and ``SIGNOFF OPEN ila_top (not signed off): 27 passed; open: lvs``, with the figures of step 1 to the last digit (``runs/signoff.csv`` unchanged by ``--record``: setup 0.002635 ns, hold 0.002786 ns, 101.69 mW, 429,841 um of wire at the top), and the routed layout pictures byte for byte the same. The project's checks gave the same verdicts and figures (``check-flat-timing`` the same table, ``check-utilization`` the same log byte for byte); the whole run took 46 min 59 s.

``make handoff`` (3 min 22 s): the top's abstract and its three timing models written from its final database, one corner a session (their own reports: setup 2.6 ps and hold 18.0 ps at SS, 157.8 ps and 9.1 ps at TT, 215.6 ps and 2.4 ps at FF); ``handoff: ila_engine 11 files, sign-off run build/signoff/ila_engine PASS, 0 of its sources changed since``, ``handoff: ila_top 11 files, sign-off run build/signoff/ila_top OPEN, 0 of its sources changed since``; ``manifest.json``: commit ``5380d496361bdb3bda3c0a967f00a80d84d5a921``, ``tree_clean`` true. The read-back passed for every view: the abstracts (engine 52.704 x 204.12 um, 779 signal pins; top 228.096 x 454.41 um, 4,403), the Liberty at SS, TT and FF (the engine's clock-tree paths 202.7 to 256.6 ps at SS and 116.1 to 159.5 ps at FF; the top's 260.2 to 620.6 ps and 162.9 to 371.2 ps), the SPEF at each corner (every loaded net annotated, 23,360 and 39,787), the SDC of both modes in OpenSTA, and the GDS in KLayout: ``check-handoff: PASS every view of ila_engine ila_top read back``.

Release runs
------------

From the second clone at ``5380d49`` (``build/`` pointing at the release build, the locked limits beside it):

- ``signoff run signoff/ila_engine.toml --release -j 3 --out build/release/ila_engine`` (16 min 28 s): ``SIGNOFF PASS ila_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with ``lock`` 2 of 2 and ``record`` 22 of 22.
- ``signoff run signoff/ila_top.toml --release -j 10 --out build/release/ila_top`` (23 min 14 s): ``SIGNOFF FAIL ila_top (not signed off): 29 passed; failed: lvs``, with ``lock`` 2 of 2 and ``record`` 23 of 23. Under the release bars the open ``lvs`` wells item fails, as the pending list says it must; every other item passed with the figures above.

The README's table against the release run
------------------------------------------

The README's targets table at ``5380d49`` was compared row by row with what the release run printed (sign-off runs, ``make signoff``'s checks and the stage logs). Its engine rows already carried this run's engine figures, and they agree. The rows that differ, README at ``5380d49`` first and the release run second:

- Top mutants: 96.7% / 95.0% (19 of 20 control, the testbench run at ``d750184``) against 96.7% / 90.0% (18 of 20; survivor 107 added).
- Top coverage: 740 of 742 lines against 742 of 744 (99.7% both), branches 288 of 291 in both.
- Utilization: 52.1% / 52.49% against 52.3% / 51.8%.
- Top hold cells after the tree: 2,342 (fifth build) against 2,052; setup after the tree -18.5 ps against -29.0 ps; after global-route repair -29.3 ps against -29.2 ps.
- Top detailed route: 16,297 markers after the first iteration and 2 h 8 min against 16,373 and 1 h 40 min, 0 after the eighth in both.
- Top sign-off setup and hold: +0.320 ps / +1.996 ps against +2.635 ps / +2.786 ps; slew: one pin over (0.369 ns) against none over (worst 0.3196 ns).
- Top ECO stage: +0.3 ps from -63.8 ps with one slew violation against +0.7 ps from -58.5 ps with none.
- Top IR: VDD 1.332% / VSS 1.185% against 1.339% / 1.191%.
- Flat timing: setup +0.3 ps, hold -3.2 ps against +2.6 ps, -2.9 ps.
- SLVT share: 5.2% / 9.0% / 5.8% (``81af667``) against 7.7% / 8.1% / 7.8%; well taps: 3,115 n-wells at the top against 3,100, none untapped in both.
- Rows of earlier builds with no figure in this run (the top's sign-off at ``81af667``, the fifth build's extracted database before the ECO, the placed grid estimate) were dropped. The row of the top's global route after placement now names ``make top-groute`` on this run's placed top (3 threads, 49 s, in the second clone; the picture of the placed spine and the congestion pictures come from it): no overflow, spine M2 at 70%, M4 at 65% and M6 at 94% of their free tracks in the worst tenth.

Every other row agrees: the bench's rates, latency and toggles, the top's outline and goals, global route without overflow, the top's RTL comparison, the pass-through stages, reset, scan chains. The README's table now carries the release run's figures (the commit after ``5380d49``).

'tool:' row tried again
-----------------------

``signoff run signoff/ila_top.toml --only lvs -j 2`` on the seventh build's GDS (signoff 1.6d, 249 s) counts the same 3,016 n-wells without a tap, all inside the engines' abstracts, and passes the other six items (0 shorts, 0 of 40,482 nets open). The row ``ila_top:lvs:wells`` stays 'tool:' and ``make check-wells`` stands in.

The engine's views were checked against the sign-off command's help on closing (``signoff help closing``, which asks for each corner's view in a session of its own): ``flow/ila_engine/views.tcl`` writes each corner's timing model in a session of its own with only that corner's Liberty loaded, and from the func SDC without ``set_driving_cell``; ``flow/ila_top/views.tcl`` does the same for the top's views in ``make handoff``. Nothing changed.

Trial for the next outline: the engine on 744 rows
--------------------------------------------------

The engine's routed cells fill 52.1% of its core at the outline fixed at RTL freeze (52.704 x 204.12 um, 756 rows), below the specification's band. ``make check-utilization`` names the outline at 53%: the same width with a core of 742 rows, an outline of 744 rows (52.704 x 200.88 um, 10,587 um2, inside the locked goal of at most 10,758 um2). In a clone at ``9c4bdce`` of its own, with only ``set height 200.88`` in ``flow/ila_engine/floorplan.tcl``, ``make engine-groute THREADS=3`` (10 min 24 s) and then ``make top-groute TOP_THREADS=6`` on that engine's placed abstract (5 min 24 s), beside the release run's engine router. Lines of the engine's ``4_cts.log`` and ``5_1_grt.log`` and of the top's ``2_1_floorplan.log`` and ``5_1_groute.log``::

   engine  Inserted 3104 hold buffers; report cells 23117 (taps and srams left out)      (release run: 2,763; 22,803)
   engine  report setup ss: worst 4.3 ps; report hold ff: worst 4.5 ps                    (after the tree)
   engine  Total 915492 309830 33.84% 0 / 0 / 0                                          (32.42%)
   engine  report global route repair setup ss: worst 6.0 ps; hold ff: worst 3.0 ps      (release run: 2.0 ps, 2.0 ps)
   engine  Design area 5629 um^2 53% utilization.
   top     die 228.096 x 447.930 um, spine 155 rows (41.85 um)
   top     report cells 31035 (taps left out); report setup ss: worst 31.8 ps            (placed; release run 31,076, 36.0 ps)
   top     Total 5697173 691958 12.15% 0 / 0 / 0; report overflow: none
   top     report tracks M6 spine ... (worst 95 %)                                       (94 % on the sixth build)

``scripts/check_utilization.tcl`` with ``ENGINE_DB`` set to that engine's ``5_1_grt.odb`` reads 53.3% (3,522.7 um2 of cells and taps and 2,106.7 um2 of SRAMs over a core of 10,558.7 um2), inside the band before detailed routing adds its few cells. A second top trial, with the spine at 154 rows as well (``set spine_rows 154`` in ``flow/ila_top/floorplan.tcl``; 3 threads, 5 min 25 s), since the seventh build's routed spine read 52.49%, just below the band, and ``check_utilization.tcl`` names 154 rows at 53%::

   top     report cells 31116 (taps left out); report cell area 4367 um2, in the spine 4145 um2 of 9484 um2 (43.7 %)
   top     report setup ss: worst 42.9 ps                                                (placed)
   top     report overflow: none; report setup ss: worst 31.0 ps                         (global route)
   top     report tracks M2 spine ... (worst 71 %); M4 (worst 64 %); M6 (worst 95 %)

At the seventh build's routed cell area the 154-row spine would read 52.49% x 155 / 154 = 52.83%. The release run's routed top has 394 fewer hold cells and its spine reads 51.8%, which 154 rows would raise only to 52.1%; 152 rows would give 52.8%. The spine's height thus follows the top's hold cells, which the flat-hold change of the next pass moves again, so it is chosen after that change. With the release run's engine cells, the 744-row outline gives (3,507.6 + 2,106.7) / 10,558.7 = 53.2%. The engine's global route and the top's placement and global route show no obstacle at either spine height; the top's die shrinks by 6.48 um in height with the engine, and by 0.27 um more with the spine. The change needs a full build of both levels, which could not run beside the release run on this machine; it is the first item of the next pass.

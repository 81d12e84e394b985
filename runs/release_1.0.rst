Release 1.0: make signoff and make handoff from a clean checkout at 9c4bdce
==========================================================================

Release 1.0 is commit ``9c4bdce``. It is the first full build of two flow changes of the seventh pass that had been judged short of a full build: the engine's hold repair takes its cluster and spine inputs as arriving 10 ps early (``b0afb1c``, ``flow/ila_engine/input_hold.sdc``), and the top's ECO stage inserts a repeater where no driver brings a net under the slew limit (``fa7e3c2``). Nothing else in the design or the flow changed since the seventh pass.

The run: ``git clone`` of the repository at ``9c4bdce`` into a folder of its own with an empty ``build/``, then ``make signoff`` (engine on 8 threads, top on 12, both levels from synthesis), ``make handoff``, and ``signoff run --release`` at each level with its own ``--out``. The ``--release`` runs were made from a second clone at the same commit whose ``build/`` points at the first one's, beside the locked limits, so that they compare the lock (the ``make signoff`` runs report the ``lock`` item as not applicable, since their clone has no lock beside it). signoff 1.6d throughout.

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

The engine's sign-off run in ``make signoff`` (``signoff run signoff/ila_engine.toml -j 6 --record``) ends ``SIGNOFF PASS ila_engine: 27 passed``: setup +10.012 ps, hold +4.102 ps (second pass +12.978 ps, +2.658 ps), power 9.1812 mW, cell area 3,448.4 um2, wire 175,909 um, 20,158 timed endpoints. Its figures are in ``runs/signoff.csv``.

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

'tool:' row tried again
-----------------------

``signoff run signoff/ila_top.toml --only lvs -j 2`` on the seventh build's GDS (signoff 1.6d, 249 s) counts the same 3,016 n-wells without a tap, all inside the engines' abstracts, and passes the other six items (0 shorts, 0 of 40,482 nets open). The row ``ila_top:lvs:wells`` stays 'tool:' and ``make check-wells`` stands in.

The engine's views were checked against the corrected 'closing' notes of the sign-off command: ``flow/ila_engine/views.tcl`` writes each corner's timing model in a session of its own with only that corner's Liberty loaded, and from the func SDC without ``set_driving_cell``; ``flow/ila_top/views.tcl`` does the same for the top's views in ``make handoff``. Nothing changed.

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

At the seventh build's routed cell area the 154-row spine would read 52.49% x 155 / 154 = 52.83%. The engine's global route and the top's placement and global route show no obstacle at either spine height; the top's die shrinks by 6.48 um in height with the engine, and by 0.27 um more with the spine. The change needs a full build of both levels, which this session could not hold beside the release run; it is the first item of the next pass.

Seventh pass: the reset registers kept apart, and where the flat hold margin belongs
===================================================================================

The sixth pass left flat timing as the top's one design miss (``runs/top_pass6.rst``): setup -23.5 ps at SS in ``func`` from ``u_reset.engine_rst_n[0]`` into ``u_eng3``'s request clock-gate copies, and hold -3.7 ps at FF in ``func`` and ``shift`` into ``u_eng6``'s cluster input registers, where each level alone passes. This pass reads both paths, fixes the first in the RTL and rebuilds the top, and tries two places for the hold margin. The engine of this pass's top is the sixth pass's (second pass's figures, ``SIGNOFF PASS``).

Flat setup: one reset register for eight engines
------------------------------------------------

``build/checks/flat_timing/func.slow.log`` of the sixth pass: the path starts at ``u_reset.engine_rst_n[0]`` in the west column's register tree (clock at 539.4 ps), crosses the die through four ``BUFx2`` repeaters (``place8772`` to ``place8767``, 335 ps) to ``u_eng3``'s ``rst_n`` on the east side, and reaches the clock gates' ``ENA`` 275 ps later, against their clock at 411.5 ps after the engine's pin.

``top_reset`` assigns ``engine_rst_n <= {8{rst_sync_n}}``, one register beside each engine by the specification (Reset and drain), but the eight registers and ``top_rst_n`` hold equal values, and synthesis merged them into one: the sixth build's netlist has ``u_reset.engine_rst_n[0]`` alone, driving all eight engines and the spine. Yosys's ``opt_merge`` keeps a cell with the ``keep`` attribute, which it takes from an ``always`` block's attribute; an attribute on the register itself does not reach the cell (tried in a scratch run on a four-bit case). The RTL now writes each register in an ``always`` block of its own with ``(* keep *)`` (``c5e4253``). The synthesized top has nine reset registers (26,343 cells), and the placed top puts each beside its engine, for example ``u_reset.engine_rst_n[3]`` at (195.6, 212.5) under ``u_eng3`` at x = 173.2 um. The function run of sign-off on it (``signoff run signoff/ila_top.toml --only lock,design,bench,coverage,mutants,rtl``, ``-j 3``, signoff 1.6d) passes every item, ``rtl`` 7 of 7 on the new netlist.

Flat hold: the margin at the top
--------------------------------

The hold miss is at ``u_eng6/clu_req_data[170]``, from the port through the top's input buffer into the engine's ingress register. On the sixth build's routed top, read with the sign-off SDC and the extraction of its ECO stage, that pin holds +6.1 ps in the top's timing; flat it holds -3.7 ps. The engine's timing model holds the engine's own clock tree at FF (about 160 ps from the engine's ``clk`` pin to the ingress registers) as a fixed value in its hold check, and the top's 10% derate of the model acts on the delay arcs alone, while flat timing derates that tree by 5% late, about 8 ps. A clock uncertainty of 18 ps on the engines' ``clk`` pins (10 ps above the clock's 8 ps) moved that pin's hold by exactly 8 ps in the same session, from +6.1 ps to -1.9 ps, so a pin uncertainty reaches the top's hold repair.

First attempt: that uncertainty in the top's repair view and ECO stage (a flow-only SDC), with the reset change, ``make top-finish`` on 12 threads. Lines of ``4_cts.log`` and ``5_1_grt.log``::

   report hold before repair, engine clu_req_data from ports: 1239 endpoints, worst -19.8 ps   (sixth build: 209, -9.9 ps)
   report hold buffers: 3550                                                                  (sixth build: 2,543)
   Total          5778894        789462           13.66%             9 /  7 / 408              (global route after its repair)

Global routing overflowed 408 times, 341 of them in the 2.16 um rows along the south edge and 55 along the north edge (``5_1_congestion_repair.rpt``), where the cluster ports' input buffers and hold cells stand between the die edge and the engines' cluster pins: 1,476 hold cells there against 852 on the sixth build. Setup after global-route repair was -60.8 ps, on paths such as ``clu7_req_data[51]``, whose new ``HB4xp67`` drove 14.0 fF at a 329 ps slew. Detailed routing had started and was stopped: the edge rows have no room for the margin.

Second attempt, judged at global route: the margin inside the engine, where the input paths' first registers stand among the engine's own rows. ``flow/ila_engine/input_hold.sdc`` (flow only) sets the cluster and spine inputs' minimum delay to -10 ps for the engine's hold repair after the clock tree, after global route and in its ECO stage. In a work tree of its own, from the engine's placed database of the sixth pass, on 3 threads (the stages before detailed routing; the router runs on 8 threads whatever the setting, and was not started beside the top's)::

   [INFO RSZ-0032] Inserted 2763 hold buffers.                      (clock tree; sixth pass 2,477)
   report cells 22803 (taps and srams left out)                     (22,517)
   report global route repair setup ss: worst 2.0 ps, total 0.0 ps  (-1.4 ps)
   report global route repair hold ff: worst 2.0 ps, total 0.0 ps   (+3.9 ps without the margin)
   Total           935202        303155           32.42%             0 /  0 /  0
   Design area 5613 um^2 52% utilization.                           (5,593 um2)

No overflow, setup and hold met with the margin, 20 um2 more. The change is committed after this pass's top runs (``b0afb1c``; its stamps would otherwise have rebuilt the engine under the top's runs), and the next full build judges it through detailed route and flat timing.

Top: seventh build
------------------

``make top-finish`` at ``c5e4253`` (the reset change alone) on 12 threads, with the sixth pass's engine views. Lines of ``3_place.log``, ``4_cts.log`` and ``5_1_grt.log``::

   report cells 31076 (taps left out), 5321 scan flops, SLVT 7.9 %
   report setup ss: worst 36.0 ps, total 0.0 ps                    (sixth build 56.4 ps)
   report engine pins rst_n iss_grant_lookup iss_grant_cfg: setup ss 117.7 ps, hold ff 78.2 ps   (42.0 ps)
   report engine pins iss_lookup_valid iss_lookup_channel*: setup ss -25.2 ps, hold ff 75.9 ps   (-1.8 ps)
   report hold before repair, engine clu_req_data from ports: 128 endpoints, worst -7.5 ps
   report hold buffers: 2446
   report cells 35159 (taps left out)
   report func setup ss: worst -25.2 ps, total -225.2 ps
   report func hold ff: worst 4.0 ps, total 0.0 ps
   report global route setup ss: worst -44.5 ps, total -698.3 ps
   report global route repair setup ss: worst -30.9 ps, total -320.2 ps
   report global route repair hold ff: worst 3.5 ps, total 0.0 ps
   Total          5778962        734496           12.71%             0 /  0 /  0

The engines' reset and grant pins gained 75.7 ps after the tree. The issue loop lost 23.4 ps against the sixth build. Global-route repair found 53 failing endpoints and left 17, all ``u_issue.pending``; the worst, -30.9 ps (read again from ``5_1_grt.odb`` with the sign-off SDC), runs from ``u_eng3``'s ``iss_lookup_channel[3]`` (engine clock pin at 296.6 ps, pin at 758.0 ps) across the die to ``u_issue.pending[10]``, clocked in the west column behind six delay buffers and a useful-skew buffer at 506.7 ps after the next edge. The placement of the issue logic moved with the netlist's nine registers; nothing else in the top changed. With no overflow and the same class of path that the ECO stage's register skew closed on the sixth build (-30.5 ps to +1.9 ps), detailed routing went ahead.

``5_route.log`` (12 threads, 7,690 s): markers after each iteration 16,297, 2,884, 2,216, 220, 76, 49, 49 and 0, total wire 430,353 um at sign-off, ``5_2_route_drc.rpt`` empty. The sixth build needed ten iterations and 8,217 s.

ECO stage (``5_3_eco.log`` and the round sessions' ``5_3_eco2.log`` to ``5_3_eco4.log``, 12 threads, 00:14 to 00:43)::

   report routed setup ss: worst -63.8 ps, total -894.7 ps
   report routed hold ff: worst 3.1 ps, total 0.0 ps
   report routed electrical: 107 slew and 0 capacitance violations
   report eco pin buffers: 26 of 738 engine outputs reaching 30.0 um or more
   report eco round 1 setup ss: worst -62.1 ps, total -861.0 ps
   report eco round 1 electrical: 81 slew and 0 capacitance violations
   report eco round 2 changes: 28 registers skewed, 12 scan hold cells, 0 faster hold cells, 80 drivers sized
   report eco round 2 setup ss: worst -2.3 ps, total -3.6 ps
   report eco round 2 electrical: 1 slew and 0 capacitance violations
   report eco round 3 setup ss: worst 0.3 ps, total 0.0 ps
   report eco round 4: nothing to change
   report eco round 4 hold ff: worst 2.0 ps, total 0.0 ps
   report eco round 4 electrical: 1 slew and 0 capacitance violations
   report eco slew: pinbuf_2513871 (BUFx12f_ASAP7_75t_SL) at 369.1 ps has no stronger cell that serves

Register skew in round 2 took 60 ps back (the sixth build's round 2: 32 ps), and round 3 closed setup on the stage's own extraction. One net stays over the slew limit: round 1's pin buffer ``pinbuf_2513871`` at (211.2, 208.2), beside ``u_eng7``'s ``iss_lookup_valid``, drives that bit 151 um west to its one load, ``_32706_`` (``AND5x1``) at (59.9, 220.6) in the issue logic. The round's slew repair only sizes drivers, and ``BUFx12f`` is the largest. ``finish.tcl`` (``6_final.log``): 35,751 cells (taps, fill and engines left out), setup +0.3 ps at SS, hold +2.0 ps at FF. GDS streamed at 00:45.

Top: sign-off run and the project's checks
------------------------------------------

``signoff run signoff/ila_top.toml -j 12 --record`` on ``build/ila_top`` (00:48 to 01:10, signoff 1.6d)::

   SIGNOFF FAIL ila_top (not signed off): 26 passed; failed: electrical, levels; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst _32706_/C 0.3691 ns (at most 0.32)        (the same pin in both modes at SS, TT and FF)
   FAIL  levels       0 of 1 items passed
           fail ila_engine: build/signoff/ila_engine/report.json says PASS, but changed since: rtl/top/top_reset.v

Figures of the run: setup +0.320 ps, hold +1.996 ps, 31,850 timed endpoints, 26,335 synthesized cells, cell area 4,980.9 um2, wire 430,353 um, power 101.34 mW at TT (top cells 28.25 mW: internal 14.52, switching 13.67, leakage 0.06; clock network 6.50 mW; engines 73.09 mW), DRC on 212 of 1,058 windows passes, ``rtl`` passes (7 of 7). IR: VDD 1.332% (9.32 mV at ``u_eng5``) and VSS 1.185% (8.30 mV at ``u_eng2``), the engines' one-node figures as before; read from ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, the worst standard cells are ``clkbuf_3_0_0_clk_column2_gates`` at 3.70 mV (VDD) and ``clkbuf_leaf_72_clk_column3_registers`` (216.162, 221.13) at 7.79 mV (VSS). ``levels`` failed because the engine's testbench runs inside the top's, so the engine's sign-off run of the sixth pass lists the top's RTL among its sources; the engine's sign-off run is repeated below.

``signoff run signoff/ila_engine.toml -j 6 --record`` on the unchanged engine (01:11 to 01:22) ends ``SIGNOFF PASS ila_engine`` with setup +12.978 ps and hold +2.658 ps, the sixth pass's figures, and ``signoff run signoff/ila_top.toml --only levels --out build/retry/top_levels`` then passes ``levels``. With the ``electrical`` row added to ``signoff/pending``, the top's open items are that one slew pin and ``lvs`` wells ('tool:'). ``signoff run signoff/ila_top.toml --only lvs`` on the sixth build's GDS (254 s, before this build) counted the same 3,016 n-wells inside the engines.

The project's checks on the same databases and sign-off runs, each by its make target:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-reset-x``, ``check-passthrough`` (1,024 flops), ``check-vt``, ``check-scan-shift`` (1,155 flops in the longest chain), ``check-wells``
     - PASS
   * - ``check-ir-map`` (engine)
     - PASS, at most 0.4% within 5 um of every SRAM pin edge
   * - ``check-ir-map IR_LEVEL=ila_top``
     - PASS: VDD 4.14 mV (0.592%) at ``clkbuf_3_0_0_clk_column2_gates``, VSS 8.17 mV (1.167%); every SRAM pin edge within 2.0%
   * - ``check-utilization``
     - FAIL: engine 52.1%, top spine 52.49% (5,010.7 um2 of 9,545.8 um2), against 52.5% to 53.5%
   * - ``check-flat-timing``
     - FAIL: setup +0.3 ps at SS (the top's own figure; the reset path is gone from the worst paths), hold -3.2 ps at FF in ``func`` and ``shift`` at ``clu2_req_data[138]`` into ``u_eng2/u_ingress.request_data[138]``, where the top reads +2.0 ps

``make handoff`` collected both levels' views from these runs (the manifest names commit ``6a2c072`` with the records' uncommitted changes) and read each back: ``check-handoff: PASS every view of ila_engine ila_top read back``. ``make clock-report CLOCK_REPORT_DB=build/ila_top/6_final.odb`` gives the insertion delays of the integration notes, and ``make handoff-pins`` their pin table.

A repeater for the slew pin
---------------------------

Round 2 of the ECO stage now (``fa7e3c2``) inserts a repeater of the driver's cell halfway from the driver to its loads' centre where no stronger driver serves (``flow/ila_top/eco_round2.tcl``). Tried as a fifth round on this build's round-4 database, in a folder of its own on 3 threads::

   report eco slew: pinbuf_2513871 (BUFx12f_ASAP7_75t_SL) at 369.1 ps, repeater slewbuf_eco5_013940 at (135.6, 214.4): 13.9 ps on the driver's net, 7.2 ps on the repeater's
   report eco round 5: 1 new or resized cells, 2 nets routed again
   report eco round 5 route: 0 violations
   report eco round 5 setup ss: worst 0.3 ps, total 0.0 ps
   report eco round 5 hold ff: worst 2.0 ps, total 0.0 ps
   report eco round 5 electrical: 0 slew and 0 capacitance violations

On its own extraction the round leaves no slew violation and the slack of round 4. This trial database is not the flow's: ``make top-finish`` runs the stage's rounds 2 to 4 with the change, on 12 threads, and the next full build gives the figure of record.

What is open
------------

* Flat hold -3.2 ps at the engines' cluster inputs: the engine's input margin (``b0afb1c``) is judged at global route only.
* One slew pin at the top: the ECO's repeater (``fa7e3c2``) is judged in a trial round only.
* ``lvs`` wells at the top: 'tool:' row, ``check-wells`` stands in and passes.
* Utilization: engine 52.1%, top spine 52.49%, against 52.5% to 53.5%.
* Release 1.0: no ``make signoff`` from a clean checkout and no ``signoff run --release`` on this pass.


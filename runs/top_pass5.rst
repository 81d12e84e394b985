Top, fifth pass: the first routed top through sign-off, and a second ECO round on extracted parasitics
=======================================================================================================

The fifth build (``build/top_p5``, flow at ``1281a42``) had routed to no violation on the locked outline (``runs/top_pass4.rst``), and its ECO stage had not finished. This pass finishes it, runs ``signoff run`` on the routed top for the first time since the first full pass, reads each open item for its cause, and adds a second ECO round for the setup and slew misses. The engine is the signed-off one of ``runs/engine_pass2.rst`` and is not rebuilt. All top runs use 12 threads; diagnostic sessions beside them use 3.

ECO stage on the fifth build (flow at ``f5ff21f``)
--------------------------------------------------

``make top-finish TOP_BUILD=build/top_p5``, lines of ``5_3_eco.log`` (its detailed route on the changed nets converged in 25 minutes, 2,022 markers after the first iteration, 0 after the sixth)::

   report routed setup ss: worst -63.4 ps, total -1999.3 ps
   report routed hold ff: worst -0.4 ps, total -0.4 ps
   report routed electrical: 132 slew and 0 capacitance violations
   report eco pin buffers: 20 of 767 engine outputs reaching 30.0 um or more
   report eco: 273 new or resized cells, 550 nets routed again
   report eco route: 0 violations
   report eco setup ss: worst -48.9 ps, total -954.8 ps
   report eco hold ff: worst 3.9 ps, total 0.0 ps
   report eco electrical: 102 slew and 0 capacitance violations

The repair's own last estimate had been -13.4 ps (``RSZ-0062``). The stage's ``finish.tcl`` gave 35,508 cells and 182,922 fillers, and the database moved to ``build/ila_top``.

Sign-off run on it
------------------

``signoff run signoff/ila_top.toml -j 12 --record`` (06:17 to 07:21, signoff 1.6d), summary::

   SIGNOFF FAIL ila_top (not signed off): 21 passed; failed: rtl, routing, drc, lvs, goals; open: ir, slack, electrical

Five checks failed only because their pending rows no longer had a miss under them ("nothing fails under the pending row ... remove the row"): ``rtl`` (registers and macros), ``routing``, ``drc`` (the deck on 212 of 1,058 windows), ``lvs`` shorts and ``goals`` (die area 103,649 um2). Those rows are taken out of ``signoff/pending``. The items that remain:

* ``slack``: setup -48.878 ps at SS in ``func``, ``u_eng3/iss_lookup_channel[0]`` to ``u_issue.pending[1]``, 102 of 13,742 endpoints; hold +3.9 ps at FF.
* ``electrical``: 102 pins over the 0.32 ns slew limit, worst ``place8855/Y`` at 0.3737 ns, in both modes.
* ``ir``: VDD 1.86% (13.0 mV at ``output3850``, 227.799, 213.84 um) passes; VSS 2.5076% (17.6 mV at ``hold11992``, 227.637, 218.97 um) fails against 2.0%.
* ``lvs`` wells: 3,016 n-wells without a tap, the same count as before (the 'tool:' row, retried here on the routed top).

Figures written by the run: power 101.51 mW at TT, clock latency 501 ps at SS, clock skew 93.9 ps, port skew 20.0 ps, clock-pin slew 19.4 ps, 31,818 timed endpoints, wire 447,517 um, 0 router violations. The ``clocks`` item passes (10 of 10), so the useful skew of the tree stage keeps the port registers within sign-off's window.

Causes
------

Setup. On the extracted database (``5_3_eco.spef``) the worst path leaves ``u_eng3`` at 728.2 ps, passes the new pin buffer (21.5 ps) and then 90.5 ps of wire to ``place10475`` at a slew of 271 ps, which takes 50.5 ps more. The wire between the two buffers is 174 um long, 90.6 um of it on M2 (28.2 on M3, 42.9 on M4, 3.7 on M5, 8.8 on M6 and M7; read from ``6_final.def``): routing the changed net again in the ECO put most of it on the spine's most resistive layer. Round 1 could not see this. Its repair commands work on estimated parasitics: ``repair_timing``'s first line read -25.2 ps on a database that the extraction had put at -63.4 ps before the 20 pin buffers, which shows that they had estimated the untouched nets again from placement too, and the round's last estimate was 35.5 ps better than its extraction. The stage's own report of the extracted database (``report_checks -format end``) lists 72 missing registers: 31 of the issue arbiter, whose outputs have 17 ps to 685 ps of room, 1 of the receive parser and 40 of the packer, whose worst paths start at ``pcs_tx_ready`` and pass a ``HB4xp67`` hold cell of 118 ps at that port.

Slew. Each of the 102 pins drives a net that spans the spine: 89 carry the response bus (``rsp_data``) to the engines over 171 x 42 um from an ``INVx4``, ``BUFx2`` or ``BUFx3``, 4 the cluster timeout configuration, 7 the engines' scan inputs from the west edge (up to 199 um) and 2 the issue grants.

IR drop. Both rails' worst nodes lie at the spine's east end, and the next worst at its west end (VDD 11.9 mV, VSS 15.2 mV at x = 0.7 um), in the 8 um at each end where the grid has no M5 or M6 strap (the pin keep-out of ``flow/ila_top/pdn.tcl``). The cells there, the pass-through bus's port registers and buffers with half their bits toggling each cycle and the hold cells of the ports, draw through 15 um of the M1 and M2 rails: along the worst VSS row the drop is 5.2 mV at x = 200 um, 9.4 mV at 210 um and 17.6 mV at 220 to 228 um. Inside the spine's strapped part the worst node is an engine's one-node connection (VDD 9.32 mV at ``u_eng5``, VSS 8.30 mV at ``u_eng2``, 1.33% and 1.19%), so the one-node engine model of the 'tool:' row no longer decides either figure. The project's model (``grid_ir.tcl``) had put VSS at 1.458% on the placed database, with a current spread evenly over the spine's area, which misses the pass-through bus's current at both ends.

ECO round 2 (``e75d2ac``)
-------------------------

``flow/ila_top/eco_round2.tcl`` runs in a session of its own on round 1's routed database and its extraction, and checks every change on that extraction, with no repair command:

* useful skew: a delay cell (``BUFx2``, ``HB1xp67``, ``HB2xp67`` or ``HB3xp67``, the fastest that brings D to +3 ps) between the clock pin and the leaf net of each missing register that is not on a port path, and where its outputs then bind, a delay cell at the register that they reach; a cell that helps neither is taken out again;
* scan-input hold: a hold cell in front of the scan input of each skewed register whose shift hold at FF falls below 5 ps, and a faster delay cell where its D hold does;
* a faster hold cell (one size down, same Vt) on a missing setup path while that path's hold stays above 5 ps;
* a stronger inverter or buffer of the same Vt on each driver over the slew limit, the first that brings its net's cell pins to 250 ps and keeps its input net within 300 ps.

Trial on the fifth build's round-1 database (``ECO_TRIAL``, 3 threads), lines of its log::

   report eco skew pass 1: 35 delay cells
   report eco skew pass 2: 6 delay cells
   report eco skew pass 3: 1 delay cells
   report eco hold cell: hold12290 HB4xp67_ASAP7_75t_R -> HB1xp67_ASAP7_75t_R
   report eco round 2 changes: 38 registers skewed, 9 scan hold cells, 1 faster hold cells, 102 drivers sized
   report eco round 2 estimate setup ss: worst 1.5 ps, total 0.0 ps
   report eco round 2 estimate hold ff: worst 3.9 ps, total 0.0 ps
   report eco round 2 estimate electrical: 0 slew and 0 capacitance violations

The new nets (the clock stubs and scan-input nets) have no parasitics until the round's own extraction, and the resized drivers' nets are routed again, so the estimate is checked by the extraction that ends the stage.

The stage on the fifth build (``make top-finish`` at ``e75d2ac``, 07:25 to 08:37; round 1 gave the same figures as before), lines of ``5_3_eco.log``::

   report eco round 2 changes: 38 registers skewed, 9 scan hold cells, 1 faster hold cells, 102 drivers sized
   report eco round 2: 154 new or resized cells, 285 nets routed again
   report eco round 2 route: 0 violations
   report eco setup ss: worst -2.9 ps, total -7.1 ps
   report eco hold ff: worst 3.9 ps, total 0.0 ps
   report eco electrical: 2 slew and 0 capacitance violations

Its detailed route had 3,244 markers after the first iteration and 0 after the fifth. The three paths that still miss run from skewed ``u_issue.pending`` registers into ``u_issue.room_after`` (-2.9, -2.5 and -1.1 ps): the clock stubs, unannotated while the round chose its cells, delayed the launch by more than the 3 ps that the round left on the outputs' side. ``finish.tcl`` on it: 35,559 cells and 182,710 fillers, setup -2.9 ps at SS, hold +3.9 ps at FF. This database (``build/ila_top/6_final.odb``) has not had a sign-off run: the session ended before it.

Open after this pass
--------------------

* Setup -2.9 ps and 2 slew violations in the stage's own extraction: the next pass keeps a margin on the outputs' side in round 2 and repeats the round until its extraction is clean.
* IR drop at the spine's ends (VSS 2.51%, VDD 1.86%): a strap pair or an M4 feed inside each 8 um end zone, clear of the pins, from the grid stage onward.
* The sign-off run, the project's checks (flat timing, utilization, IR map, wells), the hand-off views and release 1.0 on this database.

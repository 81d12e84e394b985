Top, third pass on the 155-row spine: hold cells, clock trunk and useful skew
=============================================================================

The second pass left the top at global route after its clock tree with 530 overflows and -90.5 ps at SS after the route stage's repair (``runs/top_clock_shared_trunk.rst``). This pass read that database for the causes, changed the flow (``e8c2e11``) and rebuilt the top from synthesis on the same outline (228.096 x 454.41 um), first in ``build/ila_top`` and then, from its stitched placement, in ``build/top_try`` with the final clock-tree script. The engine is the signed-off one of ``runs/engine_pass2.rst`` and is not rebuilt. All runs of the top use 12 threads.

Causes on the first tree's database
-----------------------------------

Read on ``build/top_clock/next/5_1_grt.odb`` and its congestion report:

* All 530 overflows (172 gcells, every one horizontal) lie at x = 4.5 um to 5.7 um and y = 200 um to 250 um, the spine's west end, where the pass-through bus's first stage (``u_pass.west_stage``) sits in a strip beside its 512 pins. Counted by position, 1,920 of the 4,160 hold buffers stand in the spine's first 12 um, behind that stage's flops (568 at x = 6 um to 8 um, 799 at 8 um to 10 um). Its 512 inputs miss hold at FF by up to 47.3 ps before repair, and each took two or three ``BUFx2``, the only hold buffer the platform's cell list leaves: its ``*xp*`` pattern bars the ``HBxp67`` delay cells. From the Liberty at FF (10 ps of input slew, 0.72 fF), ``HB4xp67`` gives 37.8 ps in 0.102 um2 and ``BUFx2`` 16.7 ps at 1.44 fF in 0.073 um2.
* A new global route of the saved database (``-critical_nets_percentage 0``, as in ``route.tcl``) gave -38.7 ps at SS, while the same stage had reported -90.5 ps in its own session after the incremental route that followed its repair. On the new route the clock trunk's first wire, from the buffer beside the ``clk`` port at the west edge to the middle buffer 110 um away, had 66.8 ps of wire delay and 201 ps of slew at the middle buffer, where the placement estimate on M5 gave 23.5 ps.
* The worst path after the tree ran from ``u_eng3``'s ``iss_lookup_channel[0]`` (arc 446.5 ps) through 14 levels of ``top_issue``'s arbitration, all of them SLVT already, into ``u_issue.pending[1]``, whose output paths had 156.6 ps to spare. The register's clock is shared with the engine's only to the trunk's middle buffer.

Changes
-------

``e8c2e11``:

* ``cts.tcl``, ``route.tcl`` and ``eco.tcl`` allow the ``HB*xp67`` delay cells for hold repair only, around each ``repair_timing -hold``.
* ``place.tcl`` leaves 7 sites in each buffer and flop pair of the pass-through strips, room for one ``HB4xp67``.
* ``cts.tcl`` puts a repeater halfway on the trunk's port wire.
* ``cts.tcl`` gives registers that miss setup at SS, or have less than 20 ps, up to three ``BUFx4`` ahead of their clock pins (useful skew), as many as bring them to 20 ps and as the paths from their own outputs can spare with 10 ps left. Registers on a port's path keep their clock, since the port budgets count from the registers' mean. In the first version the step ran ahead of electrical repair with one buffer at most.
* ``route.tcl`` routes the repaired database afresh (``grt::clear_route_guides``, then ``global_route``) in place of the incremental route.
* ``droute.tcl`` routes to convergence, without the bound of two passes.
* The top's stages run on 12 threads (``TOP_THREADS``).

Second attempt: first version of the useful skew
------------------------------------------------

``build/ila_top``, lines of ``4_cts.log`` and ``5_1_grt.log``::

   report useful skew: 5 registers behind 5 buffers, 51 registers under the limit left as they are
   report hold buffers: 2177
   report hold buffers by cell: HB4xp67_ASAP7_75t_R 2177
   report cells 34932 (taps left out)
   report func setup ss: worst -47.9 ps, total -841.4 ps
   report global route setup ss: worst -60.7 ps, total -1400.2 ps
   report global route repair setup ss: worst -96.0 ps, total -2276.6 ps

The hold cells halved the count and took the overflow away: global route after the tree ends with 0 overflows, before and after repair. Setup did not follow. Right after the tree the top missed by 197.3 ps, so one buffer ahead of electrical repair could move only the 5 registers within 25 ps of the target. After the route stage's repair and a fresh global route it read -96.0 ps against -60.7 ps before the repair. A new global route of each saved database (``build/ila_top/4_cts.odb`` and ``5_1_grt.odb``, no pin-access step) gave -51.0 ps and -96.0 ps. On the second, ``u_eng3``'s ``iss_lookup_channel[2]`` drove 27.9 fF to a repair buffer far from its pin (arc 459.7 ps against 440.7 ps on the first), and the trunk's column nets were routed longer (``clkbuf_column3``'s net 15.7 fF against 2.9 fF), which made the engine's clock 22 ps later. Global routing of this top thus moves long nets and the clock's trunk nets by tens of picoseconds from one run to the next. This database was not routed further.

A strong buffer beside every engine output on a path with less than 50 ps was tried on the third attempt's tree database (``build/top_try/4_cts.odb``, placement parasitics): 30 outputs took one, and setup went from +2.2 ps to -6.3 ps, since the estimate there sees the added stage and not the long wire. It was not kept.

Third attempt
-------------

``build/top_try``, from the stitched placement of ``build/ila_top``, with the useful skew after electrical repair and up to three buffers. Placement (``3_place.log``): 31,189 cells without taps, 5,313 scan flops, 9.3% SLVT, 4,155 um2 of cells in the 9,546 um2 spine (43.5%), setup +68.7 ps at SS on the provisional engine view. Lines of ``4_cts.log``::

   report balance: 37 delay buffers
   report useful skew: 54 registers behind 43 buffers, 0 registers below the target left as they are
   report func setup ss after useful skew: worst -109.6 ps
   report hold before repair, D from ports: 628 endpoints, worst -48.9 ps
   report hold before repair, SI from registers: 517 endpoints, worst -48.0 ps
   report hold buffers: 2220
   report hold buffers by cell: HB4xp67_ASAP7_75t_R 2220
   report cells 35007 (taps left out)
   report func setup ss: worst 2.2 ps, total 0.0 ps
   report func hold ff: worst 4.5 ps, total 0.0 ps
   report engine pins iss_lookup_valid iss_lookup_channel*: setup ss 2.2 ps, hold ff 85.1 ps
   report engine pins iss_cfg_valid: setup ss 26.2 ps, hold ff 56.3 ps
   report engine pins rst_n iss_grant_lookup iss_grant_cfg: setup ss 16.8 ps, hold ff 106.1 ps
   report shift hold ff: worst 5.6 ps, total 0.0 ps
   report clock gate SE slew in shift: worst 260.5 ps over 140 pins, 0 over 320 ps

``make clock-report CLOCK_REPORT_DB=build/top_try/4_cts.odb`` (``build/top_try/clock_report``)::

   clock-report ss: engine flops, pin plus the liberty's midpoint: 480.9 ps to 485.3 ps, mean 482.7 ps, skew 4.4 ps
   clock-report ss: top registers (5313): 462.6 ps to 543.6 ps, mean 476.9 ps, skew 81.0 ps
   clock-report ss: top registers, gated (2208): 467.1 ps to 489.9 ps, mean 478.5 ps, skew 22.8 ps
   clock-report ss: engine flops against the top registers: +5.9 ps (mean against mean)
   clock-report ss: shared insertion delay: 190.9 ps to 193.5 ps, mean 192.0 ps, skew 2.6 ps
   clock-report ff: top registers (5313): 277.5 ps to 324.4 ps, mean 285.0 ps, skew 46.9 ps
   clock-report ff: engine flops against the top registers: +9.4 ps (mean against mean)

The 81 ps between the top's registers at SS is the useful skew: the latest registers are those behind three buffers. Global route (``5_1_grt.log``)::

   report global route setup ss: worst -23.0 ps, total -209.5 ps
   report global route repair setup ss: worst -15.1 ps, total -78.5 ps
   report global route repair hold ff: worst -0.3 ps, total -0.3 ps

with 0 overflows on every layer before and after the repair (M2 28.3%, M4 40.0%, M6 13.9% of the die's resources after it).

``make top-congestion-cts TOP_BUILD=build/top_try TOP_THREADS=3`` runs ``groute.tcl`` on the repaired database for its pictures and track counts (``runs/pictures/ila_top_cts_*.png``)::

   report overflow: none
   report tracks M2 spine, wires/free tracks at each tenth of the width: 68/930 329/930 729/930 867/930 751/930 919/930 754/930 859/930 622/930 (worst 99 %)
   report tracks M4 spine, wires/free tracks at each tenth of the width: 223/872 409/872 499/872 545/872 577/872 636/872 555/872 596/872 533/872 (worst 73 %)
   report tracks M6 spine, wires/free tracks at each tenth of the width: 361/598 433/598 481/598 523/598 445/598 540/598 527/598 547/598 534/598 (worst 91 %)
   report tracks M6 over the engines, wires/free tracks at each tenth of the width: 2/737 13/737 13/737 20/737 15/737 54/737 35/737 70/737 50/737 (worst 9 %)

Its timing lines read the SDC without the built tree and are not used. The spine's M6 stands at 91% of its free tracks in the worst tenth and M2 at 99%, while M6 over the engines is at 9% at most; the buses were not moved onto the engines' M6 (DR-27), since global route found room for them in the spine.

Placement pictures
------------------

``make top-groute TOP_BUILD=build/top_try TOP_THREADS=3`` redrew ``runs/pictures/ila_top_placed.png`` and the placed top's congestion maps from this pass's placement, which the global route after the clock tree starts from::

   report overflow: none
   report tracks M2 spine, wires/free tracks at each tenth of the width: 70/930 294/930 722/930 817/930 614/930 788/930 738/930 704/930 527/930 (worst 88 %)
   report tracks M6 spine, wires/free tracks at each tenth of the width: 301/598 405/598 464/598 517/598 466/598 546/598 536/598 540/598 551/598 (worst 92 %)

Detailed route
--------------

``make top-route TOP_BUILD=build/top_try`` started at 18:33 on 12 threads, with ``droute.tcl`` routing to convergence. Its log (``build/top_try/5_route.log``) gives, per iteration of the router::

   [INFO DRT-0199]   Number of violations = 23287.     (first iteration, 32 min 10 s)
   [INFO DRT-0199]   Number of violations = 7115.      (second, 53 min 24 s)
   [INFO DRT-0199]   Number of violations = 6018.      (third, 40 min 47 s)
   [INFO DRT-0199]   Number of violations = 1807.      (fourth, 35 min 45 s)
   [INFO DRT-0199]   Number of violations = 1163.      (fifth, 23 min 47 s)
   [INFO DRT-0199]   Number of violations = 906.       (sixth, 16 min 36 s)
   [INFO DRT-0199]   Number of violations = 659.       (seventh, 11 min 45 s)
   [INFO DRT-0199]   Number of violations = 585.       (eighth)
   [INFO DRT-0199]   Number of violations = 517.       (ninth, 12 min 45 s)
   [INFO DRT-0199]   Number of violations = 415.       (tenth, 15 min 34 s)
   [INFO DRT-0199]   Number of violations = 296.       (eleventh, 17 min 53 s)

The first iteration's markers were mostly on M2 (4,311 end-of-line keep-outs, 2,362 shorts, 830 spacing) and M3, with 955 shorts on M6; after the second, M2 held 1,311 end-of-line keep-outs and 479 shorts, M4 1,018 keep-outs, and M6 50 shorts. After the fourth, M2 held 321 end-of-line keep-outs and 133 shorts, M4 219 keep-outs, M3 198 spacing markers, and M6 7 shorts. The engine's router had gone from 7,150 to 826 in its first two iterations (``runs/engine_pass2.rst``), on a tenth of the area. The router writes its marker report every fifth iteration. Read by position (``build/top_try/5_2_route_drc.rpt-5.rpt``, after the sixth iteration), the 906 markers lie:

* 628 in the spine, nearly all in two places. At x = 84 um to 91 um along the spine's south half lie ``top_issue``'s arbitration gates, with 74 um2 of cells in 140 um2 and 16 of the 43 useful-skew buffers. At x = 189 um to 200 um lie the packer's entry registers (``u_txpack.g_entry``): 336 scan flops, 218 ``HB4xp67`` hold cells and the small trees of 26 clock-gate copies, 270 um2 of cells in 363 um2 (74%), against 47% over the spine as a whole.
* about 270 within 5 um of the north and south die edges, at the cluster ports' pins and buffers (M5 and M3 spacing, M4 and M5 end-of-line keep-outs).
* 40 within 20 um of the east edge (11 within 5 um), and none within 20 um of the west edge.

Both spine places point at the density that the later stages add to a placement spread at 0.7: hold cells and clock-gate trees in the packer, skew buffers and repair in the arbiter.

The databases of ``build/top_try`` were made by the flow at ``e8c2e11``, and the top's stage scripts are left as they were then, since the stamps count content and a changed script would start the top again from that stage. One comment there is not borne out: ``route.tcl`` says that the incremental route after repair detoured the nets it had taken up, while the second attempt shows a fresh route moving long and clock nets as much (-96.0 ps after repair against -60.7 ps before). It is to be corrected with the top's next change from global route.

After the eleventh iteration (``build/top_try/5_2_route_drc.rpt-10.rpt``) the spine held 85 of the 296 markers, all in its two dense places (56 by the packer's entries, 29 by the arbiter), and none elsewhere. The other 211 lie 0.2 um to 0.3 um from the north and south die edges, spread along them, at the cluster ports' pins on M3 and M5 (103 metal spacing, 47 end-of-line markers, 23 shorts on M5 and M4, 15 cut spacing on V3 and V4). They fell only from about 270 after the sixth iteration, so the cluster pins' placement at the die edge, on the same layer and track as the engine's own pin and beside whatever the grid draws there, is the next cause to read, as the west-edge pins were on the first pass.


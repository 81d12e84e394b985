Sixth pass: both levels rebuilt from the committed files, the spine's ends kept clear of cells, and the ECO's rounds repeated
============================================================================================================================

The machine was new, with an empty ``build/``, so this pass rebuilds every result from the committed files: the engine with ``make engine-views`` (8 threads), then the top with ``make top-place`` and ``make top-finish`` (12 threads). Three changes went in before the top's stages that they touch:

* ``aac78d9``: the pass-through stages start 8.5 um in from their die edges, inside the grid's first M5 pair, instead of 0.4 um; ECO round 2 keeps 5 ps on the outputs' side of a register that it skews, and repeats on its own extraction up to round 4.
* ``912fef6``: the spine's rows start 6 um in from both die edges, so no cell draws through more than 2.5 um of rail inside the grid's 8 um pin keep-out.

Both answer the fifth pass's misses (``runs/top_pass5.rst``): VSS 2.51% at the spine's east end, and -2.9 ps at SS on three paths out of registers that round 2 had skewed.

Engine
------

``make engine-views`` at ``dba34fe`` (the engine's flow is unchanged since ``9bda59e``), lines of ``build/ila_engine/*.log``::

   18117  4.6E+03 cells
   report cells 18533 (taps and srams left out), 4620 scan flops
   report setup ss: worst 9.1 ps, total 0.0 ps                      (placement)
   report setup ss: worst 9.2 ps, total 0.0 ps                      (clock tree)
   report hold ff: worst 3.4 ps, total 0.0 ps
   report global route repair hold ff: worst 3.9 ps, total 0.0 ps
   [INFO DRT-0199]   Number of violations = 0.                       (23 passes)
   report detailed route run time: 3811 s
   report cells 22743 (taps, fill and srams left out), 173825 fillers
   report setup ss: worst 13.2 ps, total 0.0 ps                      (finish)
   report hold ff: worst 2.8 ps, total 0.0 ps

Every figure equals the second pass's (``runs/engine_pass2.rst``), and the detailed route again took 23 passes, in 64 minutes on this machine against 142. ``signoff run signoff/ila_engine.toml -j 6 --record`` on it (16:15 to 16:25, signoff 1.6d)::

   SIGNOFF PASS ila_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +12.978 ps, hold +2.658 ps, power 9.136 mW and 22,743 cells, the figures of the sign-off run at ``9bda59e``.

Top: the spine's ends
---------------------

In the fifth pass's sign-off run both rails' worst nodes were port buffers and hold cells 0.3 um to 0.5 um from the east edge, and the next worst lay at the west edge. The grid keeps its M5 and M6 straps out of the spine's first and last 8 um, where the pins fan out, so a cell there draws from its M1 and M2 rails alone, about 28 ohm a micron of rail, out to the first M5 pair at x = 8.46 um (west) or 219.6 um (east).

The project's model was first made to see it. ``scripts/grid_ir.tcl`` had spread the top's power over its cells by area and put VSS at 1.458% on the fifth build's placement against sign-off's 2.51% routed. ``scripts/placed_power.tcl`` (new) gives each placed cell its own power at TT from the activity of sign-off's gate-level workload run of the same netlist: ``signoff run`` with a copy of ``signoff/ila_top.toml`` that points at ``3_place.odb`` and ``--only power,ir`` stops at extraction, which finds no routed net, but leaves the activity of every pin in its ``activity/activity.tcl``. The placed top's cells then draw 19.1 mW, against 28.4 mW for the routed top's cells with their clock tree and hold cells. ``grid_ir.tcl`` reads that power file (``POWER_TSV``), with each engine's 9.136 mW drawn along its M5 pins.

Two placements of the top at 12 threads, each through ``make top-place``:

.. list-table::
   :header-rows: 1

   * - Placement
     - VDD worst
     - VSS worst
     - VSS, strapped spine
   * - A: pass-through stages from 8.5 um (``aac78d9``), rows to the die edges
     - 8.03 mV (1.147%) at ``input1682`` (227.637, 221.94)
     - 14.23 mV (2.032%) at ``input1682`` (227.637, 221.67)
     - 6.11 mV at ``u_pass.pt_out_data[242]`` (215.865, 225.99)
   * - B: rows from 6.048 um to 222.048 um (``912fef6``)
     - 3.61 mV (0.516%) at ``place8972`` (92.124, 224.10)
     - 6.29 mV (0.898%) at ``output3847`` (221.643, 225.45)
     - 5.63 mV at ``u_pass.pt_out_data[236]`` (215.865, 225.45)

In A, moving the pass-through stages inward had not been enough: the east end still held 1.1 mW of cells beyond the last M5 pair (among them 260 ``BUFx2``, most of them port buffers, and 155 scan flops), and row by row the drop there stood 3 to 8 mV above the strapped spine beside it. In B no row reaches into the first 6 um, and the end cells sit within 0.7 mV of the strapped spine. These are the model's figures on placed databases, without the clock tree and the hold cells; the routed figure is sign-off's (below).

B costs 2 x 6.048 x 41.85 um (506 um2, 5.3%) of the spine's row area. Its placement (``3_place.log``)::

   report cells 31040 (taps left out), 5313 scan flops, SLVT 9.4 %
   report cell area 4363 um2, in the spine 4142 um2 of 9546 um2 (43.4 %)
   report setup ss: worst 56.4 ps, total 0.0 ps
   report hold ff: worst -5.1 ps, total -7581.7 ps

and global route on it (``make top-groute``, ``5_1_groute.log``, pictures ``runs/pictures/ila_top_congestion*.png``)::

   report overflow: none
   report tracks M2 spine, wires/free tracks at each tenth of the width: 467/930 551/930 567/930 544/930 585/930 635/930 563/930 604/930 671/930 (worst 72 %)
   report tracks M4 spine, wires/free tracks at each tenth of the width: 276/872 457/872 506/872 542/872 524/872 528/872 513/872 560/872 485/872 (worst 64 %)
   report tracks M6 spine, wires/free tracks at each tenth of the width: 317/598 383/598 415/598 450/598 499/598 523/598 545/598 561/598 532/598 (worst 94 %)

against 84% on M2 and 93% on M6 in the worst tenth for the fifth build.

Top: clock tree and global route
--------------------------------

``make top-finish`` at ``912fef6`` with the engine's views of this pass, lines of ``4_cts.log`` and ``5_1_grt.log``::

   report useful skew: 59 registers behind 48 buffers, 11 registers below the target left as they are
   report hold buffers: 2543
   report cells 35169 (taps left out)
   report func setup ss: worst -1.8 ps, total -3.2 ps
   report func hold ff: worst 5.0 ps, total 0.0 ps
   report global route setup ss: worst -18.0 ps, total -275.2 ps
   report global route repair setup ss: worst -11.3 ps, total -64.6 ps
   report global route repair hold ff: worst -3.2 ps, total -7.9 ps

The fifth build read -18.5 ps after the tree and -29.3 ps after global-route repair, with 2,342 hold buffers.

Top: detailed route
-------------------

``5_route.log`` (started 16:32 on 12 threads, database written 18:42; 8,217 s): markers after each iteration 17,244, 2,895, 1,990, 425, 94, 16, 16, 1, 1 and 0, total wire 431,861 um, ``5_2_route_drc.rpt`` empty. The fifth build needed eleven iterations from 19,473. The fifth iteration ran on one thread for about 40 minutes at one spot before the others finished it.

Top: the drop on the routed database
------------------------------------

While the ECO stage ran, ``finish.tcl`` was run on a copy of ``5_route.odb`` in a folder of its own (fill, DEF, netlist and extraction, 3 threads), and ``signoff run`` with a copy of ``signoff/ila_top.toml`` that points at that database ran ``--only power,ir`` on it (``-j 3``, signoff 1.6d). Lines of its report::

   PASS  power        100.9 mW on the run test=workload, mode func, corner TT (100 % of 120070 pins annotated)
   PASS  ir           drop/VDD 1.332 % (at most 2), 9.32 mV at u_eng5 (97.365, 99.443)
   PASS  ir           drop/VSS 1.1854 % (at most 2), 8.3 mV at u_eng2 (154.512, 354.923)

Read from its ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``, the worst standard cells are:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst cell, this build (before the ECO)
     - Worst cell, fifth build (``runs/top_pass5.rst``)
   * - VDD
     - 3.41 mV at ``place8898`` (103.464, 213.30); at the ends 3.23 mV at ``output3776`` (221.697, 222.48)
     - 13.0 mV at ``output3850`` (227.799, 213.84)
   * - VSS
     - 7.43 mV at ``output3776`` (221.697, 222.75)
     - 17.6 mV at ``hold11992`` (227.637, 218.97)

Both rails pass, and both figures are now set by the engines' one-node connections (the same 9.32 mV and 8.30 mV as in the fifth build), not by the spine's ends. This database is not the signed-off one: the ECO stage adds and resizes a few hundred cells, and the sign-off run on the final database gives the figure of record (below).

Top: ECO stage
--------------

``5_3_eco.log`` (18:42 to 19:29, 12 threads), with the round 2 to 4 sessions' own logs ``5_3_eco2.log`` to ``5_3_eco4.log``::

   report routed setup ss: worst -25.0 ps, total -354.9 ps
   report routed hold ff: worst 2.8 ps, total 0.0 ps
   report routed electrical: 104 slew and 0 capacitance violations
   report eco pin buffers: 20 of 754 engine outputs reaching 30.0 um or more
   report eco round 1: 99 new or resized cells, 206 nets routed again
   report eco round 1 setup ss: worst -30.5 ps, total -384.3 ps
   report eco round 1 electrical: 89 slew and 0 capacitance violations
   report eco round 2 changes: 32 registers skewed, 2 scan hold cells, 0 faster hold cells, 85 drivers sized
   report eco round 2 estimate setup ss: worst 0.7 ps, total 0.0 ps
   report eco round 2: 119 new or resized cells, 217 nets routed again
   report eco round 2 setup ss: worst 1.9 ps, total 0.0 ps
   report eco round 2 hold ff: worst 4.0 ps, total 0.0 ps
   report eco round 2 electrical: 1 slew and 0 capacitance violations
   report eco slew: _40778_ INVx4_ASAP7_75t_R -> INVx6_ASAP7_75t_R, 320.6 -> 220.7 ps          (round 3)
   report eco round 3 electrical: 1 slew and 0 capacitance violations
   report eco slew: _40777_ INVx4_ASAP7_75t_R -> INVx6_ASAP7_75t_R, 323.0 -> 219.2 ps          (round 4)
   report eco round 4 setup ss: worst 1.9 ps, total 0.0 ps
   report eco round 4 hold ff: worst 4.0 ps, total 0.0 ps
   report eco round 4 electrical: 0 slew and 0 capacitance violations

Each round's detailed route ended with no violation. Round 1's repair commands again made the extraction worse (-25.0 ps to -30.5 ps), as in the fifth pass. Round 2, with the 5 ps margin on the outputs' side, ended at +1.9 ps on its own extraction (the fifth pass's round 2: -2.9 ps). Rounds 3 and 4 show why the repetition is needed: the stronger inverter of round 3 loaded its input net, which then broke the limit (323.0 ps) on the extraction although round 3's estimate had held it within 300 ps, and round 4 sized that driver too. The stage would stop after round 4 whatever its extraction read.

``finish.tcl`` on it (``6_final.log``)::

   report cells 35462 (taps, fill and engines left out), 166130 fillers
   report setup ss: worst 1.9 ps, total 0.0 ps
   report hold ff: worst 4.0 ps, total 0.0 ps

GDS streamed at 19:31 (``build/ila_top/6_final.gds``).

Top: sign-off run and the project's checks
------------------------------------------

``signoff run signoff/ila_top.toml -j 12 --record`` on ``build/ila_top`` (19:35 to 20:10, signoff 1.6d), summary::

   SIGNOFF FAIL ila_top (not signed off): 25 passed; failed: ir, slack, electrical; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

``ir``, ``slack`` and ``electrical`` failed only on their pending rows, which no longer had a miss under them ("nothing fails under the pending row ... remove the row"); the rows are removed. Every other item passes but ``lvs`` wells, the 'tool:' row (the same 3,016 n-wells inside the engines' abstracts). Figures written by the run: setup +1.882 ps, hold +3.977 ps, 31,818 timed endpoints, power 100.96 mW at TT, die 103,650 um2, cell area 4,954.3 um2, wire 432,230 um, 26,364 synthesized cells. IR: VDD 1.332% (9.32 mV at ``u_eng5``), VSS 1.1854% (8.30 mV at ``u_eng2``); the worst standard cells read 3.41 mV VDD at ``place8898`` and 7.43 mV VSS at ``output3776`` (221.697, 222.75), the same as before the ECO. DRC ran on 212 of 1,058 windows and passes; ``rtl`` passes (7 of 7, 1,975 s).

The project's checks on the same databases, each by its make target:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-reset-x``
     - PASS
   * - ``check-passthrough``
     - PASS, 1,024 flops on ``build/ila_top/6_final.odb``
   * - ``check-vt``
     - PASS
   * - ``check-scan-shift``
     - PASS, 1,155 flops in the longest chain at both levels
   * - ``check-wells``
     - PASS on both GDS files
   * - ``check-ir-map`` (engine)
     - PASS, at most 0.4% within 5 um of every SRAM pin edge (engine sign-off run of this pass)
   * - ``check-ir-map IR_LEVEL=ila_top``
     - PASS: pin model with the sign-off runs' power; VSS 7.81 mV (1.116%) worst at the east end, VDD 3.84 mV (0.549%); each SRAM pin edge within 2.0%
   * - ``check-utilization``
     - FAIL: engine 52.1%, top spine 52.2%, against 52.5% to 53.5%
   * - ``check-flat-timing``
     - FAIL: setup -23.5 ps at SS in ``func`` (``u_reset.engine_rst_n[0]`` into ``u_eng3``'s request clock-gate copies) and hold -3.7 ps at FF; each level alone passes

``make handoff`` then collected both levels' views and read each back (``check-handoff: PASS every view of ila_engine ila_top read back``). The release runs (``signoff run --release``) and a ``make signoff`` from a clean checkout were not made on this pass.

What is open
------------

* ``lvs`` wells at the top: 'tool:' row, ``check-wells`` stands in and passes.
* Flat timing across both levels: -23.5 ps setup and -3.7 ps hold.
* Utilization: both levels below the specification's band.
* Release 1.0.

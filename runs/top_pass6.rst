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

Engine routing
==============

The engine's first pass through the back end (flow as of commit ``e183b73``) met setup at placement and reached global routing, but global routing kept 642 overflows after 100 rounds and the detailed router stopped in its first pass. The second pass changed the floorplan, the power grid next to the SRAMs and the clock gates, and routed the engine with RTL and synthesis settings unchanged.

Causes
------

The detailed router gave up on five nets into the context memory:

::

    [WARNING DRT-0418] Term u_ctx.u_ctx_ram.u_ram/rd_out[0] has no pins on routing grid
    Failed to find a path between pin u_ctx.u_ctx_ram.u_ram/wd_in[26] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_ctx.read_data\[10\] in worker of routeBox ( 15960 7980 ) ( 19950 11970 ).

DRT-0418 was given for all 139 pins of the context memory and for none of the reorder buffer's. The fakeram's M4 pins are on a 0.048 um pitch from its origin, and the context memory stood at y = 5.4 um, half a track off the M4 grid (the reorder buffer's 114.72 um happened to be on it). Every access to those pins was an off-track stub, and where such a stub met a stack of the supply grid the router found no path. The three straps within 3 um of each SRAM's pin edge (17.28, 18.36 and 19.44 um) each had a stack from the M2 rails to M5 in every second row, whose M3 and M4 pads took tracks that the SRAM pins and their hold buffers need.

The overflow at the SRAMs' outer corners came from the pins. They were spread over the whole edge, so about 128 spine pins stood above the reorder buffer and a similar number of cluster pins below the context memory, and their only way east was the 5.4 um band between each SRAM and its edge.

The setup misses after global routing were clock-gate enables from the ports, the worst from ``clu_rsp_ready`` into the output and skid gates of ``u_release``. Each of the 35 gates with 64 to 192 registers had a tree of two or three levels below it, so the gate's clock pin was 150 ps to 250 ps ahead of the registers' mean arrival, from which the input budgets count.

Fixes
-----

- The SRAM origins are multiples of 2.16 um (context memory at 4.32 um, reorder buffer at 114.48 um), which is on the M4 pitch and on the row grid.
- The pins lie east of the SRAMs' keep-out, from x = 19.18 um to 52.5 um. Bus bits alternate between M5 and M3, and single-bit ports stay on M5. The span has 614 free M5 and 830 free M3 tracks for 399 pins on the north edge and 380 on the south edge.
- Next to each SRAM's pin edge, only every fourth supply stack is kept, one every 2.16 um on each of the three straps. The straps themselves stay.
- Each clock gate is split into copies of at most 16 registers, placed among them, which gives 259 gates with one buffer level below each. The gate on the worst enable path is now clocked 116 ps ahead of the mean arrival.
- Global and detailed routing are separate make targets, so that a global route is judged before the detailed router starts.

Results
-------

Slack is the worst at SS for setup and at FF for hold, in ``func``. The second pass was resynthesized from the working tree, whose engine RTL differs from the first pass only in assertion code.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (``e183b73``)
     - After (``280af28``, ``d2e7dad``)
   * - placement
     - 18,757 cells, 47.6%, setup +2.1 ps
     - 18,722 cells, setup +4.7 ps, hold at FF -14.7 ps before the tree
   * - clock tree
     - 23,078 cells, setup -9.9 ps, 3,312 hold buffers
     - 23,373 cells, setup -14.0 ps, 3,141 hold buffers, hold +3.2 ps
   * - global route
     - 642 overflows after 100 rounds (326 with ``-allow_congestion``), setup -62.5 ps
     - no overflow after 3 extra rounds, setup -13.6 ps
   * - repair after global route
     - setup -92.7 ps, hold -7.4 ps at SS
     - setup -6.1 ps (total -26.8 ps), hold +3.5 ps
   * - detailed route
     - stopped in the first pass (DRT-0255)
     - no DRT-0418 or DRT-0255; 6,848 violations after the first pass (18 min), 834 after the second (40 min), 440 after the third (25 min); not finished, see below

Detailed routing ran with 8 threads on a machine that other jobs kept loaded beyond its 15 cores. The third pass left these violations, most of them end-of-line keep-outs on M2 and spacing on M3:

::

    [INFO DRT-0199]   Number of violations = 440.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5
    Metal Spacing        0     13     73      0      6      0     33
    eolKeepOut           0    105     28      0     32      0      0
    [INFO DRT-0267] cpu time = 02:52:01, elapsed time = 00:24:57, memory = 9120.59 (MB), peak = 11136.59 (MB)

Detailed route to the end
-------------------------

The third run of the detailed router (flow of commit ``9642ff0``, 8 threads, nothing else on more than 6 threads beside it) ran until it reached zero violations, after 21 passes and 8,916 s. The first three passes took 23, 39 and 20 minutes. From the fourth pass on, the router worked through its stubborn tiles, a few minutes each, and the last 9 to 34 violations were spacing on M5 between the ends of the supply straps and the wires of the port pins beside them at the die edge::

    6881 834 509 46 34 34 16 16 15 15 15 11 11 9 9 9 5 9 9 7 7 0
    Total wire length = 176972 um.
    report detailed route run time: 8916 s

Between global and detailed routing the run differs from the previous one: global-route repair left -21.0 ps at SS (total -148.7 ps) against -6.1 ps, on the same skid-gate enables, so repair after global routing does not give the same result from run to run.

Open items
----------

- The engine's sign-off and its remaining misses are recorded in ``runs/engine_signoff.rst``.
- The ECO stage's changes are off, see ``doc/flow_backend.rst``: with useful skew on the output stage's clock gates and 517 hold buffers, the detailed router's first pass on the changed database reached 507,690 violations on nets that the stage had not touched. The cause is not found.

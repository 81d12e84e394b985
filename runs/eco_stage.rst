ECO stage on the routed database
================================

The ECO stage times the routed database on extracted parasitics, repairs what misses and routes only the nets that the repair changed (``doc/flow_backend.rst``). Its first use on the engine had ended the detailed router's first pass with 507,690 violations on nets that the stage had not touched, so its changes had been off since commit ``fa28ebb``. This record gives the cause, the fix and the first runs of the reworked stage.

Cause
-----

The stage extracted the routed database and ran the detailed router in one OpenROAD session. ``extract_parasitics`` orders the wires of every net in memory before it extracts them, and the ordered wires lose the detailed router's patches. A net of the platform's ``gcd`` block, as ``write_def`` gives it before and after extraction::

   before: + ROUTED M2 ( 1809 4671 ) ( 1953 * )  ... 12 segments and vias ...
           NEW M2 ( 1953 4671 ) RECT ( -23 -9 0 9 )
   after:  + ROUTED M1 ( 2565 4815 ) VIA12 ( 1953 * ) VIA23 ( * 4671 ) VIA23 ( 1809 * )
           VIA23 ( * 4779 ) VIA23 ( 801 * ) VIA12
           NEW M2 ( 1953 4671 ) VIA12 ;

The detailed router then starts from wires that are no longer those it had left. The cause was shown on ``gcd`` (asap7, ORFS's own flow to ``5_route.odb``, 4 threads), with a detailed route of the routed database in three ways: after extraction in the same session, without extraction, and after extraction in a session of its own that only wrote the SPEF. Each was run on the database as routed and after hold repair had added 39 buffers (78 nets with their wires removed and routed again).

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Patches in the DEF
     - First pass, as routed
     - First pass, 39 hold buffers
     - End
   * - after extraction in the same session
     - 0 of 507
     - 5,698
     - 3,053
     - stopped with DRT-0206, 50 and 18 nets with pins not reached
   * - without extraction
     - 507
     - 4
     - 45
     - 0 after 4 passes
   * - extraction in a session of its own
     - 507
     - 4
     - 57
     - 0 after 4 passes

The 4 violations of the unchanged database are M1 spacing at the clock root net, which has a non-default rule. A fresh detailed route of any saved ``gcd`` database reports them, ORFS's own included, and clears them in its third pass. On the engine the same effect was far larger (below).

Fix
---

Each extraction runs in a session of its own on a saved database, which the ECO session starts with ``exec`` and whose SPEF it reads for each corner. The detailed route runs in a session of its own as well, on the database that the ECO session saves after the incremental global route. A second ``detailed_route`` in a session whose first had stopped began from the first one's violations (5,706 at 10% of its first pass, with every signal wire removed), so a route that stops with DRT-1231 is run again in a new session, after the wires of the nets it names are removed.

Two more faults were found on ``gcd`` on the way:

- With the incremental global route started, setup buffering builds its trees from the routes loaded from the saved guides and stopped on one that reached only one of its net's two pins (RSZ-0074). Setup is therefore repaired by sizing alone.
- ``sta::max_fanout_violation_count`` stops OpenROAD (signal 11), with or without ``set_max_fanout``, so the stage reports slew and capacitance only.

Results on gcd
--------------

The stage was run on ``gcd`` (ORFS's ``5_2_route.odb``, before fill) from a copy of ``flow/ila_engine/eco.tcl`` that reads ``reset`` for ``scan_en``, runs on 4 threads and leaves the LVT and SLVT cells unused (the block's database holds only RVT masters). The SDC is the block's own at a period of 1,080 ps with 15 ps of hold uncertainty, so that SS misses setup on one output and hold on 19 endpoints::

   report routed setup ss: worst -15.6 ps, total -15.6 ps
   report routed hold ss: worst -26.6 ps, total -118.4 ps
   report eco: 22 new or resized cells, 44 nets routed again
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   report eco route: 0 violations
   report eco setup ss: worst -16.6 ps, total -16.6 ps
   report eco hold ss: worst 17.7 ps, total 0.0 ps

These lines are from the final scripts. Setup stays short on ``resp_msg[15]``, an output whose path sizing alone does not fix. Before the non-default rules were dropped (below), the first pass there had left 20 violations. A copy was seen to fail on bad input: bounded to one pass (``-droute_end_iter 0``), it ended with 20 violations, stopped with an error and wrote no ``5_3_eco.odb``. With a route that stops once with a DRT-1231 message (raised by a wrapper around ``detailed_route``, since no real DRT-1231 has been met), the stage removed the wires of the named net, routed again in a new session and ended clean. With a period of 1,300 ps and no misses, the stage saved the routed database unchanged. The top's script ran on ``gcd`` in the same way (24 cells, 47 nets, 0 violations).

Results on the engine
---------------------

The engine was routed again by the flow of this checkout (``build/ila_engine/5_route.odb``, 0 violations after 23 passes, 8,523 s), and the stage ran on a copy of it with 8 threads. The routed database met timing in the flow's view, and hold repair with its 4 ps margin added 10 buffers::

   report routed setup ss: worst 11.0 ps, total 0.0 ps
   report routed setup ff: worst 127.2 ps, total 0.0 ps
   report routed hold ss: worst 2.4 ps, total 0.0 ps
   report routed hold ff: worst 1.9 ps, total 0.0 ps
   report routed electrical: 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 10 hold buffers.
   report eco: 10 new or resized cells, 20 nets routed again

The detailed router's first pass on the changed database ended with 1,800 violations, far from the earlier 507,690, but on nets that the stage had not touched, and the second and third passes left 1,794, with the wire length unchanged (174,191 um against 174,178 um routed)::

   Viol/Layer          M1     M2     M3
   Metal Spacing      986    807      1

The run was stopped after the third pass (56 minutes). A first pass of the detailed router on the unchanged ``5_route.odb`` gave the same 1,794 markers (1,474 s). Each of them names one of the 524 clock nets that carry a non-default rule from the tree builder (482 of them), and 1,168 name ``VDD`` or ``VSS`` as the other side::

   violation type: Metal Spacing
           srcs: net:VDD net:clknet_0_u_rob.g_status\[2\].group_clk
           bbox = (18.4860, 66.4290) - (18.5220, 66.4470) on Layer M1

The routing session had ended with none of them, so they come from reading the saved rules back. With every net's non-default rule dropped first, the same pass on the unchanged database reported 0 violations (477 s), and on ``gcd`` the 4 violations of a fresh route went the same way. The router's session of the ECO stage now drops the rules before it routes.

With that change, the stage ran again on the same copy (8 threads) and ended clean in 822 s, of which the first pass of the detailed router took 4.5 minutes::

   report eco: 10 new or resized cells, 20 nets routed again
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   report eco route: 0 violations
   report eco hold ff: worst 4.1 ps, total 0.0 ps
   eco: 822.383 s

.. list-table::
   :header-rows: 1

   * - Engine
     - Routed (``5_route.odb``)
     - After the ECO (``5_3_eco.odb``)
   * - setup at SS
     - +11.0 ps
     - +11.0 ps
   * - setup at FF
     - +127.2 ps
     - +127.2 ps
   * - hold at SS, ``scan_en`` free
     - +2.4 ps
     - +5.4 ps
   * - hold at FF, ``scan_en`` free
     - +1.9 ps
     - +4.1 ps
   * - slew and capacitance violations
     - 0
     - 0
   * - detailed router's violations
     - 0
     - 0 after 4 passes
   * - cells changed, nets routed again
     - -
     - 10 hold buffers, 20 nets

The stage now runs by default (``ENGINE_ECO`` is removed).

Not checked
-----------

- The top's stage has not run on the top, which is not routed with this flow.
- A real DRT-1231 has not been met, so the retry has run only on the raised message above.
- The stage's count of zero is the detailed router's own, on nets without their non-default rules. Sign-off's DRC of the GDS, which was not run on ``5_3_eco.odb``, is the judge, and the clock nets' spacing at the rails is to be read there.
- Why the saved rules give violations that the routing session did not report was not found.
- Timing here is the flow's own view. Sign-off was not run on the ECO's database.

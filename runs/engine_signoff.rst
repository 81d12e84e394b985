Engine sign-off
===============

The routed engine (``build/ila_engine/6_final.odb`` and ``6_final.gds`` from the flow of commit ``fa28ebb``, with the ECO's changes off) was run through ``signoff run signoff/ila_engine.toml -j 6``. The first complete run listed three faults of the flow, which were fixed before the second run.

.. list-table::
   :header-rows: 1

   * - Fault in the first run
     - Cause
     - Fix
   * - ``routing``: 6,200 min-area markers on M2, 369 on M3, 305 on M4, and 1,909 corner-spacing markers on M2 to M4
     - The ECO stage extracted the database and then saved it, and extraction drops the router's patches.
     - An unchanged routed database is copied, not saved from the session. The second run has no routing marker.
   * - ``lvs`` (gds/wires): 7 wires on M2 missing from the GDS
     - KLayout joins a route whose last segment is a few nanometres long and loses its end, with a warning that the make rule had let through.
     - ``scripts/def_join_ends.py`` removes the redundant point before such a segment where the run is straight. The stream has no warning left and the check passes.
   * - ``structure``: 39 unread inputs
     - Bits 187:184, 179:176 and 158:128 of ``rsp_data``, which the response format leaves zero or which carry the engine number that the top has already decoded.
     - Listed under ``[[allow]]`` with that reason.

The GDS stream also met KLayout's habit of reading every LEF beside the DEF: with the routed abstract in ``build/ila_engine/`` it stopped on a second ``MACRO ila_engine``, so the DEF is now streamed from ``build/ila_engine/stream/``.

Second run
----------

``SIGNOFF FAIL ila_engine``, with 22 checks passed. ``routing``, ``ir`` and ``drc`` failed only because their pending rows had nothing left to hold, and those rows were removed. Lines from the run::

   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   ir    drop/VDD 0.22443 % (at most 0.4), 1.57 mV at clkload15 (19.899, 7.02)
   ir    drop/VSS 0.20186 % (at most 0.4), 1.41 mV at clkbuf_2_1__f_clk_regs (27.54, 63.45)
   drc   ran 258 rules, 0 violations; 13432 markers lie in 10 rules that stock blocks break too
   OPEN  slack        32 of 36 items passed
   OPEN  electrical   7 of 13 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cell area
     - 3,486.6 um2 (23,506 cells without taps, fill and SRAMs)
   * - routed utilization (cells, taps and SRAMs over the core)
     - 52.7% (``make check-utilization``)
   * - wire length
     - 176,970 um
   * - power at TT, top's workload at ``u_eng0``
     - 9.164 mW
   * - worst setup slack, SS, func
     - -23.7 ps
   * - worst hold slack, FF
     - -2.6 ps

Third run, on the present GDS
-----------------------------

The engine's GDS was streamed again after the second run, with the same flow and inputs, once ``scripts/def_join_ends.py`` had changed, so the top's ``levels`` check found no run of the engine's own on that file. ``signoff run signoff/ila_engine.toml -j 6 --record`` was run again on the unchanged database and the present ``6_final.gds`` (commit ``468e619``, 1,372 s on the slowest check). It ends ``SIGNOFF OPEN ila_engine`` with 25 checks passed and ``slack`` and ``electrical`` open, and every figure that it wrote to ``runs/signoff.csv`` equals the second run's (``setup_slack_ns`` -0.023696, ``hold_slack_ns`` -0.002551, ``power_mw`` 9.164). ``record`` is not applicable in a run that writes the record.

Open
----

- Slack. At SS in ``func``, 16 ``iss_req_data`` outputs miss their 600 ps budget by up to 23.7 ps, and four skid-gate enables from ``clu_rsp_ready`` miss by up to 7.3 ps. At FF, three paths from ``iss_grant_cfg`` miss hold by up to 2.6 ps. The ECO that would repair them is off.
- Electrical. 244 test-enable pins of clock gates see more than 0.32 ns of slew at SS (1.178 ns at worst, ``u_reqq.g_entry[8].u_entry_gate.u_icg/SE``). The clock tree stage split each gate into copies on the same scan-enable net, and every later repair ran with ``scan_en`` held at 0, where the net carries no transition, so none of them buffered it. The fix is a repair of that net with ``scan_en`` free after the split.
- DRC ran on 36 of the die's 126 windows, as the command draws them. The other windows were not checked.

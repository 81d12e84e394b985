Engine, second full pass
========================

The engine was rebuilt from synthesis with the changes that the first full pass's reports asked for, on 8 threads (``make engine-route`` at commit ``4390a21``, then finish and views):

- the skid register loads whenever it is empty, so ``clu_rsp_ready`` no longer reaches the skid clock gates (``rtl/engine/eng_release.v``)
- register arrays are mapped to flops per element ahead of synthesis's memory passes (``flow/common/synth.tcl``)
- the spine output budgets follow what the top does after each pin: lookups 640 ps, request words 300 ps, credits and events 600 ps (``constraints/ila_engine.func.sdc``, derivation in ``doc/constraints.rst``)
- the SRAM clock gates are ICGx3, and the scan-enable nets are repaired with ``scan_en`` free after the clock tree and after global route (``flow/ila_engine/cts.tcl``, ``global_route.tcl``)

Flow
----

Lines from ``build/ila_engine/*.log``:

.. code-block:: text

   18117  4.6E+03 cells
   report cells 18533 (taps and srams left out), 4620 scan flops
   report setup ss: worst 9.1 ps, total 0.0 ps                      (placement)
   report setup ss: worst 9.2 ps, total 0.0 ps                      (clock tree)
   report hold ff: worst 3.4 ps, total 0.0 ps
   Total           935208        300327           32.11%             0 /  0 /  0
   report global route repair setup ss: worst -1.4 ps, total -2.4 ps
   report global route repair hold ff: worst 3.9 ps, total 0.0 ps
   [INFO DRT-0199]   Number of violations = 0.                       (23 passes)
   report detailed route run time: 8523 s

The detailed route converged to no violation after 23 passes in 142 minutes. The setup miss after global-route repair (-1.4 ps from ``rst_n`` into ``u_reqq.u_request_gate``'s clock-gate copies) became +11.0 ps on the routed parasitics of the flow's extraction, where hold at FF was +1.9 ps with ``scan_en`` free and no pin broke a slew or capacitance limit.

Sign-off of the routed engine
-----------------------------

The routed database was taken to its GDS and views with the ECO stage's changes off (``build/engine_noeco``, the routed database copied as ``5_3_eco.odb``), and ``signoff run`` was run on it with a copy of ``signoff/ila_engine.toml`` whose paths point there, 6 cores.

.. code-block:: text

   OPEN  slack        34 of 36 items passed
        fail hold/func/FF: -0.000317 ns (at least 0), clu_req_data[123] to u_ingress.request_data[123]$_DFF_P_/D; 2 of 9713 endpoints miss
   PASS  ir           drop/VDD 0.32329 % (at most 0.4), 2.26 mV at clkbuf_leaf_51_clk_regs (19.44, 5.94)
   PASS  drc          3 of 3 items passed
   FAIL  sdc          fail output_delay/func: iss_req_data[0], ... and 154 more: [0, 0.3] ns against the mean clock arrival at SS (min at most 0, max at least 0.6)
   FAIL  electrical   fail pending/*: nothing fails under the pending row ila_engine:electrical: remove the row

The ``sdc`` item held the request words' 300 ps budget to the former 600 ps of the port table, which now follows the specification's derived budgets (``signoff/ila_engine.ports.toml``, commit ``8554484``). The test-enable slew, 244 pins over 0.32 ns in the first pass, is gone: the worst pin is ``u_release.u_skid_gate.u_icg/SE`` at 0.288 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (``81af667``)
     - This pass, ECO off
   * - setup, SS, ``func``
     - -23.7 ps (16 ``iss_req_data`` outputs)
     - +15.4 ps
   * - hold, FF
     - -2.6 ps (3 endpoints)
     - -0.317 ps (2 endpoints)
   * - slew over 0.32 ns
     - 244 pins
     - 0 (worst 0.288 ns)
   * - routed cells, cell area
     - 23,506
     - 22,733, 3,426.8 um2
   * - utilization (``scripts/check_utilization.tcl``)
     - 52.7%
     - 52.1%
   * - static IR, VDD / VSS
     - 0.224% / 0.202%
     - 0.323% / 0.177%
   * - power, TT, workload window
     - 9.164 mW (whole run)
     - 9.136 mW (1,848 ns to 26,712 ns)

The hold miss is the input ``clu_req_data[123]`` into its first register, 0.3 ps short at FF after the flow's own extraction had left it 1.9 ps over. Its fix belongs to the ECO stage (``runs/eco_stage.rst``).

Sign-off with the ECO stage
---------------------------

With the ECO stage on (commit ``9bda59e``), ``make engine-views`` ran it on ``build/ila_engine/5_route.odb``, then finish and views, and ``signoff run signoff/ila_engine.toml -j 10 --record`` ran on the result with the pending list cleared of the engine's rows:

.. code-block:: text

   report eco: 10 new or resized cells, 20 nets routed again
   report eco route: 0 violations
   report eco hold ff: worst 4.1 ps, total 0.0 ps
   report eco run time: 829 s
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS ila_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO off
     - ECO on, sign-off PASS
   * - setup, SS, ``func``
     - +15.4 ps
     - +13.0 ps (``rst_n`` into ``u_reqq.u_request_gate.u_icg_copy1``)
   * - hold, FF
     - -0.317 ps (2 endpoints)
     - +2.7 ps (``clu_req_data[30]`` into its first register)
   * - routed cells, cell area
     - 22,733, 3,426.8 um2
     - 22,743, 3,427.5 um2
   * - static IR, VDD / VSS
     - 0.323% / 0.177%
     - 0.323% / 0.177%
   * - power, TT
     - 9.136 mW
     - 9.136 mW
   * - mutants, coverage
     - 30 of 30 and 19 of 20, 100% lines and branches
     - the same

The figures are recorded in ``runs/signoff.csv``. ``scripts/check_utilization.tcl`` on ``build/ila_engine/6_final.odb`` gives 52.1%, below the specification's band of 52.5% to 53.5%, which the outline fixed at RTL freeze cannot meet with this pass's cells (a core of 742 rows would). The picture ``runs/pictures/ila_engine_routed.png`` is of this GDS.

Hand-off views
--------------

``make handoff HANDOFF_LEVELS=ila_engine`` at commit ``a628b3c`` collected the signed-off engine's 11 files with the sign-off run (PASS, none of its sources changed since) and read each back:

.. code-block:: text

   readback: lef ila_engine 52.704 x 204.12 um, 779 signal pins
   readback: lib ila_engine ss, 779 signal pins, clock tree 203.4 to 253.5 ps
   readback: lib ila_engine ff, 779 signal pins, clock tree 117.4 to 161.6 ps
   readback: spef ila_engine ss, every loaded net of 23073 annotated
   readback: sdc ila_engine func, clocks clk, setup 13.0 ps, hold 4.0 ps at ss, check_setup findings allowed: 0
   readback: gds ila_engine 52.704 x 204.12 um, 147 cells, 35 layers
   check-handoff: PASS every view of ila_engine read back
   handoff: FAIL ila_top: not collected (HANDOFF_LEVELS is ila_engine)

The target as a whole fails, as it must while the top has no routed database.

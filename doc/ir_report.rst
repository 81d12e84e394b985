IR drop report
==============

The block draws its current from the bump array on the top's M9 straps. The top's grid carries it down to the top's own cells and to the M5 supply pins of the eight engines, and each engine's grid carries it on to the engine's cells and SRAMs (Power grid). The static drop of each rail is judged at 1.25 times peak power, from the bumps to every cell, against 3% of the 0.7 V supply (21.0 mV). The drops of the two levels add, because an engine's cells draw through the engine's grid from pins that the top's grid feeds.

Peak power and its activity
---------------------------

Peak power is sustained full rate on all eight engines with the pass-through bus toggling half its bits each cycle. The testbench gives it as the workload test (``+test=workload`` of ``tb/ila_tb.sv``). Every cluster presents a new request as soon as the last one is taken, the PCS is always ready, the coprocessor model answers out of order from among its 24 oldest ready answers, and ``pt_in_data`` inverts its even bits in every cycle. After 2,000 cycles of ramp the test measures a window of 4,000 periods of seven cycles (28,000 cycles) and prints its bounds.

The test shows from its own activity that the window is peak, and it fails otherwise. In every cycle of the window ``pt_in_data`` must toggle exactly 256 of its 512 bits and every cluster must present a request, and no engine may deliver less than 90% of an even share of the responses. The request and response rates of the window are held to the goal of 571 transactions per 1,000 cycles each way by sign-off.

Sign-off's ``power`` check runs the workload on each level's final netlist in ``func`` at the TT corner, with ``clk`` at 888.8 ps and the extracted parasitics, and it takes the activity of every pin over that window (``power.from_ns`` and ``power.to_ns`` name the test's figures ``peak_from_ns`` and ``peak_to_ns``). The simulation has no cell delays, so glitch power is left out. The engine is simulated where it stands in the top's testbench, and its power is that of ``dut.u_eng0``. At the top each engine counts with the power of the engine's own sign-off run.

.. list-table::
   :header-rows: 1

   * - Activity of the window
     - Required
     - Engine sign-off run of release 1.0
   * - ``pt_in_data`` bits toggled per cycle (``pt_toggle_bits_per_cycle``)
     - 256 of 512 in every cycle
     - 256 in every cycle of 1,848 ns to 26,712 ns
   * - cycles in which each cluster presents a request
     - all of the window's 28,000
     - all (the test fails otherwise)
   * - requests and responses per 1,000 cycles (``req_per_kcycle``, ``rsp_per_kcycle``)
     - at least 571
     - 571 and 571
   * - responses per 1,000 cycles of the slowest and fastest engine (``engine_min_rsp_per_kcycle``, ``engine_max_rsp_per_kcycle``)
     - slowest at least 90% of an eighth of the total
     - 71 and 71
   * - pins with activity from the simulation
     - at least 95% (sign-off)
     - 100% of 78,837 pins of the engine

The SRAMs have only a typical Liberty model, and the specification sets their power for IR analysis. Each macro therefore adds the figure of the specification to its Liberty power: 1.6 mW for each ``fakeram_256x64`` and 2.6 mW for each ``fakeram_256x128`` (``power.macro_mw`` in the locked limits). That is 4.2 mW an engine and 33.6 mW for the block. Every power and drop figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Power at peak, TT
     - ``ila_engine``, release run
     - ``ila_top``, release run
   * - standard cells
     - 3.960 mW
     - 28.24 mW
   * - of which clock network
     - 1.939 mW
     - 6.49 mW
   * - SRAMs, Liberty
     - 1.022 mW
     - in the engines
   * - SRAMs, added
     - 4.2 mW
     - in the engines
   * - engines
     -
     - 73.45 mW (8 times the engine's total)
   * - total
     - 9.181 mW
     - 101.69 mW

Both columns come from ``report.json`` of the sign-off runs of the release run (``runs/release_1.0.rst``). The engine's: internal 3.192 mW, switching 1.492 mW and leakage 0.297 mW from Liberty, of which the SRAMs' own views give 1.022 mW and the clock network 1.939 mW, and the specification's 4.2 mW for the SRAMs on top (5.222 mW of SRAM power in all). The top's: internal 14.51 mW, switching 13.67 mW and leakage 0.06 mW in the top's own cells, of which the clock network takes 6.49 mW, and 73.45 mW for the eight engines at the engine's 9.181 mW each. The seventh build read 101.34 mW.

Method
------

Sign-off's ``ir`` check solves the static drop of each net with OpenROAD's power-grid analysis on the final database, with the kit's layer and via resistances. Every instance draws its workload power divided by the supply as a constant current. The engine is fed at its M5 supply pins, and the top at the feed points of ``signoff/ila_top.sources.toml`` on the M9 straps under the bump pads, each held at its ideal voltage.

The network is linear in these currents. Raising every instance's current by one factor raises the drop at every node by that factor, and the worst node stays where it was. The drop at 1.25 times peak is therefore 1.25 times the drop at peak. Sign-off judges each level at peak against its share of the limit divided by 1.25.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Limit at peak (``ir_drop_pct``)
     - Limit at 1.25 times peak
   * - ``ila_engine``
     - M5 supply pins to the cells and SRAMs
     - 0.4% (2.8 mV)
     - 0.5% (3.5 mV)
   * - ``ila_top``
     - bumps to the engines' pins and the top's cells
     - 2.0% (14.0 mV)
     - 2.5% (17.5 mV)
   * - both
     - bumps to every cell
     - 2.4% (16.8 mV)
     - 3.0% (21.0 mV)

The sum of the two levels is bounded in two ways. The worst drop of the top at any engine pin plus the worst drop of the engine is at most the sum of the two levels' worst figures, and that sum is held to 3% at 1.25 times peak. ``make check-ir-map IR_LEVEL=ila_top`` adds the two levels node by node at the SRAM pin edges, where the clock buffers gather: each SRAM pin of each engine copy gets the engine's own drop at that pin plus the top's drop at the engine's supply pins.

Sign-off has no setting that scales the workload's power, and the SRAM figures stand in the locked limits, which no other file can override. Its ``power.volts`` setting sets the supply from which each instance's current is computed, while the power stays Liberty's. A supply of 0.7 / 1.25 = 0.56 V therefore draws 1.25 times the peak current, which is the current of 1.25 times peak at 0.7 V. The drop in millivolts of such a run is the drop at 1.25 times peak. Its percentages count from 0.56 V, so they are recomputed from the millivolts against 0.7 V.

The scaling was shown on the engine by two runs of sign-off's ``power`` and ``ir`` checks (``--only power,ir``, each with an ``--out`` folder of its own) on the same database, the engine of the present pass routed and finished without its ECO (``6_final.odb``, sha256 ``50e7799316695c74``). The first ran ``signoff/ila_engine.toml`` as it stands. The second ran a copy with the name ``ila_engine`` and one line added to its ``[power]`` table::

   volts.VDD = 0.56

.. list-table::
   :header-rows: 1

   * - ``ila_engine``, same database
     - Supply 0.7 V
     - Supply 0.56 V
     - Ratio
   * - power over the workload's window
     - 9.136 mW
     - 9.136 mW
     - 1
   * - VDD worst drop, at ``clkbuf_leaf_51_clk_regs`` (19.44, 5.94) in both
     - 2.263 mV (0.323%)
     - 2.829 mV (0.404% of 0.7 V)
     - 1.250
   * - VSS worst drop, at ``clkbuf_leaf_48_clk`` (40.932, 58.05) in both
     - 1.236 mV (0.177%)
     - 1.545 mV (0.221% of 0.7 V)
     - 1.250

Power and the worst nodes are unchanged, and both drops grow by 1.25, so the drop at 1.25 times peak is taken as 1.25 times the release run's drop at peak. Sign-off printed the second run's VDD drop as 0.505% and failed it against 0.4%, because it counts from 0.56 V and judges at peak. These runs are not release figures.

Engine
------

.. list-table::
   :header-rows: 1

   * - ``ila_engine``
     - Peak, engine sign-off run of the release run
     - 1.25 times peak
     - Limit at 1.25 times peak
   * - VDD
     - 0.325% (2.275 mV at ``clkbuf_leaf_51_clk_regs``, 19.44, 5.94 um)
     - 0.406% (2.844 mV)
     - 0.5% (3.5 mV)
   * - VSS
     - 0.177% (1.236 mV at ``clkbuf_leaf_48_clk``, 40.932, 58.05 um)
     - 0.221% (1.545 mV)
     - 0.5% (3.5 mV)
   * - worst within 5 um of an SRAM pin edge (``make check-ir-map`` on the same run)
     - 0.325% (2.275 mV VDD at ``u_ctx.u_ctx_ram.u_ram``'s east edge; 0.115% at ``u_rob.u_rob_ram.u_ram``)
     - 0.406%
     - 0.5%

Top
---

.. list-table::
   :header-rows: 1

   * - ``ila_top``
     - Peak, top sign-off run of the release run
     - 1.25 times peak
     - Limit at 1.25 times peak
   * - VDD
     - 1.339% (9.37 mV at ``u_eng5``'s one node, 97.365, 99.443 um; worst cell 3.68 mV at ``clkbuf_3_7__f_clk_column3_registers``, 212.544, 240.84 um), release run (``runs/release_1.0.rst``)
     - 1.673% (11.71 mV)
     - 2.5% (17.5 mV)
   * - VSS
     - 1.191% (8.34 mV at ``u_eng2``'s one node, 154.512, 354.923 um; worst cell 7.78 mV at ``clkbuf_leaf_72_clk_column3_registers``, 216.162, 221.13 um), same run
     - 1.489% (10.42 mV)
     - 2.5% (17.5 mV)

Both levels
-----------

.. list-table::
   :header-rows: 1

   * - Bumps to the cells
     - Sum of the worst figures, 1.25 times peak
     - At the SRAM pin edges, 1.25 times peak (``make check-ir-map IR_LEVEL=ila_top``)
     - Limit
   * - VDD
     - 2.079% (1.673% + 0.406%)
     - 0.851% (0.681% at peak, VDD 4.77 mV at ``u_eng2/u_ctx.u_ctx_ram.u_ram``'s east edge, ``make check-ir-map IR_LEVEL=ila_top`` in the release run, PASS at peak against 2.0%)
     - 3.0% (21.0 mV)
   * - VSS
     - 1.710% (1.489% + 0.221%)
     - 0.845% (0.676% at peak, VSS 4.73 mV at ``u_eng5/u_ctx.u_ctx_ram.u_ram``'s east edge, same run)
     - 3.0% (21.0 mV)

The worst node of each rail and level is given with its instance and location from the ``ir`` item of the sign-off run named, those of the release run. ``build/checks/ir_map.log`` lists the drop at the pin edge of each SRAM instance of each engine copy, and the worst of them goes into the table.

Earlier run
-----------

``make signoff`` at commit ``81af667`` ran both levels on the top's first grid, which has since been redesigned (Power grid). Its figures show the method and the miss that led to the redesign, and they do not describe the release. The records are ``runs/engine_signoff.rst`` and ``runs/top_route.rst``.

.. list-table::
   :header-rows: 1

   * - Commit ``81af667``
     - Power, TT
     - VDD at peak
     - VSS at peak
     - VDD, 1.25 times peak
     - VSS, 1.25 times peak
   * - ``ila_engine``
     - 9.164 mW
     - 0.224% (1.571 mV, ``clkload15``)
     - 0.202% (1.413 mV, ``clkbuf_2_1__f_clk_regs``)
     - 0.281%
     - 0.252%
   * - ``ila_top``
     - 101.7 mW
     - 4.499% (31.5 mV, at ``u_eng6``)
     - 6.280% (44.0 mV, at the spine's east end)
     - 5.624%
     - 7.850%
   * - sum
     -
     -
     -
     - 5.905%
     - 8.102%

In that run the top's IR analysis gave each engine one node on each supply at the engine's middle, where the engine's 9.164 mW met the top's grid, and the worst VDD node was that of ``u_eng6``. The worst VSS node lay at the spine's east end, where the first grid had no VSS strap on M8.

Eleventh pass: the spine's width, and make signoff on a new machine
====================================================================

The tenth pass's builds (``runs/pass10.rst``) were lost with the machine they ran on; this pass started on a new machine of the same kind with an empty ``/var/cache``. Every figure below comes from runs of this pass. Its one design change is the width of the channels between the engines (``97db530``): the spine runs across the whole die, and at 153 rows the tenth pass's routed cells filled 52.2% of it, below the specification's band of 52.5% to 53.5%, while spines of 152 and 151 rows overflowed at global route.

The channels carry no cells (a hard placement blockage, under the 12 um limit) and none of the top's signal routing; the grid's M5 and M7 pairs cross them. Two widths were tried against the unchanged floorplan, each in a clone of its own at ``af6134d`` with only ``set channel`` changed, on the top's netlist and the engine's placed abstract and provisional view of this pass's ``make signoff`` clone (below), through ``make top-groute`` (global route after placement).

Channel width, global route after placement
-------------------------------------------

Lines of ``3_place.log`` and ``5_1_groute.log``:

.. list-table::
   :header-rows: 1

   * - Channels
     - Die width
     - Spine cells after placement
     - Setup at SS after placement / at global route
     - Overflow
     - Spine M2 / M4 / M6, worst tenth of the width
   * - 10 steps (4.32 um), as before; placed in ``make signoff`` (12 threads), routed on 3
     - 228.096 um
     - 4,143 of 9,423 um2 (44.0%)
     - +54.3 ps / -7.8 ps
     - none (``Total 5687232 694935 12.22% 0 / 0 / 0``)
     - 74% / 65% / 95%
   * - 8 steps (3.456 um); placed on 3 threads, routed on 4
     - 225.504 um
     - 4,147 of 9,316 um2 (44.5%)
     - +13.2 ps / -60.7 ps
     - 77 (``4 / 2 / 77``), 69 of them horizontal, in the north band from x = 160 to 197 um, beside and over ``u_eng3``'s cluster edge; the nets across them are ``clu3_req_data`` (254 gcell crossings) and the port buffers' own
     - 95% / 75% / 96%
   * - 9 steps (3.888 um); 5 threads
     - 226.8 um
     - 4,147 of 9,369 um2 (44.3%)
     - +48.4 ps / +40.6 ps
     - none (``Total 5632627 693817 12.32% 0 / 0 / 0``)
     - 70% / 64% / 95%

With 8 steps the engines of the east columns move 1.7 um west against the grid's M5 pairs, which keep their 5.4 um pitch centred on the die, and the cluster pins that the floorplan moves off those pairs crowd the north band beside ``u_eng3`` (``flow/ila_top/floorplan.tcl``, cluster pins); the spine's M2 also reached 95% in its sixth tenth, where the placement of the packer's entries moved. With 9 steps the spine's layers stand as at 10 steps, and the M7 pairs over each engine, which feed its M5 pins through the M6 straps, stay 10 an engine as before. On the tenth pass's routed cells the 9-step spine of 9,369.1 um2 was expected to read 52.8%, but that sum counted the tenth pass's 29.5 um2 of taps twice (``check-utilization``'s cell area already holds them): 4,915.7 um2 reads 52.47% there, and the routed top of this pass reads 52.46% (below). ``97db530`` sets 9 steps and commits the bump feed points that the grid stage writes for the new die (``signoff/ila_top.sources.toml``).

make signoff
------------

``make signoff`` ran from an empty ``build/`` in a fresh clone at ``af6134d`` beside the locked limits (engine on 8 threads, top on 12). The engine and the top's placement at ``af6134d`` ran first; the clone was fast-forwarded to ``97db530`` while the engine routed, and the top was placed again on the new floorplan (``make top-place``, 12 threads) before ``make top-finish``. The records of the runs follow below as they end.

Engine
~~~~~~

``make engine-views`` (8 threads), lines of the stage logs::

   1_synth.v: 41.5 s          3_place.odb: 90.2 s          4_cts.odb: 73.1 s        5_1_grt.odb: 237.7 s
   5_route.odb: 4,822.2 s     markers 8,669, 1,559, ... 1 (25th and 26th iterations), 0 after the 27th
   5_3_eco.odb: 636.5 s       eco setup ss +0.5 ps, hold ss +15.1 ps, hold ff +4.0 ps, 0 slew and 0 capacitance violations
   6_final.gds: 44.6 s        report cells 23378 (taps, fill and srams left out); setup ss 8.3 ps, hold ff 4.0 ps

The engine repeats the tenth pass's build: 23,378 routed cells, the detailed route's 27 iterations from 8,669 markers, and sign-off figures equal to the tenth pass's in ``runs/signoff.csv`` (``--record`` left the file unchanged).

``signoff run signoff/ila_engine.toml -j 6 --record`` ends ``SIGNOFF PASS ila_engine: 28 passed`` (``lock`` among them, since this clone lies beside the locked limits; not applicable: frozen, antenna, rebuilt, levels, faults, record). The setup figure is +6.047 ps, on the output ``iss_cfg_valid`` from ``u_reqq.hold_full`` (item ``output_setup/func/SS``); the worst internal path is +9.941 ps (``u_ingress.request_data[185]`` into ``u_reqq.g_entry[8].u_entry_gate.u_icg/ENA``), the figure that ``runs/pass10.rst`` and the README quoted as the engine's setup, while ``runs/signoff.csv`` held 0.006047 for that build too. Hold +4.012 ps at FF, IR 0.229% (1.604 mV), utilization 53.3%, power 9.325 mW.

Engine release run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/ila_engine.toml --release -j 6 --out build/release/ila_engine`` from a second clone at ``9d4a2fd`` beside the locked limits, whose ``build/`` points at this pass's ``make signoff`` clone, while the top routed: ``SIGNOFF PASS ila_engine: 29 passed``, ``lock`` 2 of 2 and ``record`` 22 of 22 among them (not applicable: frozen, antenna, rebuilt, levels, faults).

Top
~~~

``make top-finish`` (12 threads) on the 226.8 um die, lines of ``4_cts.log`` and ``5_1_grt.log`` (tenth pass in brackets)::

   report useful skew: 51 registers behind 51 buffers
   report hold buffers: 1699                                                            (1,863)
   report cells 34476 (taps left out)
   report engine pins iss_lookup_valid iss_lookup_channel*: setup ss -40.6 ps, hold ff 95.5 ps   (-44.5 ps)
   report func setup ss: worst -40.6 ps; report func hold ff: worst 4.1 ps
   Total 5632590 733369 13.02% 0 / 0 / 0                                                (no overflow)
   report global route setup ss: worst -68.8 ps; hold ff: worst -8.2 ps
   Total 5632176 735271 13.05% 0 / 0 / 0                                                (after repair)
   report global route repair setup ss: worst -55.2 ps; hold ff: worst 4.3 ps             (-32.1 ps)

The 9-step spine routes globally after the tree and its repair without overflow, where 152 rows had overflowed (56, and 64 after repair). The detailed route (``5_2_route_drc.rpt-N.rpt`` after each iteration) read 18,157, 3,204, 2,227, 373, 231, 162, 102 and 91 markers after its first seven iterations (about 70 minutes, tenth pass 18,527 after the first), then 44 after the eighth and 38 after the ninth. The eighth took 57 minutes and the ninth 22, on one thread for most of it: all but two of the markers lie in one spot of about 2 x 3 um at x = 149 to 152 um, y = 209 to 212 um, where the clock nets of ``u_txpack``'s entry gates (``u_txpack.g_entry[k].entry_clk`` and their ``clknet_0`` roots) and local nets meet the M2-to-M5 stacks of the grid's M5 pair at x = 150.9 um (VSS) and 151.5 um (VDD), with spacing markers on M2 to M6 and V3 and V4.

The route then went on: 8, 6, 4 and 4 markers after the 10th to 13th iterations and 0 after the 14th, in 11,394 s (3 h 10 min; tenth pass 0 after the 9th, 4,932 s). ``report routed setup ss: worst -74.2 ps``, hold +20.2 ps at SS and +3.0 ps at FF, 96 slew violations (tenth pass -50.3 ps, 80 slew violations after round 1). The ECO stage's round 1 ended at setup -75.9 ps, hold +4.0 ps at FF and 68 slew violations; round 2 skewed ``u_issue``'s registers and put hold cells on ten of their scan inputs.

Rounds 3 and 4 of the ECO stage and the finish (``5_3_eco3.log``, ``5_3_eco4.log``, ``6_final.log``)::

   report eco round 2 changes: 36 registers skewed, 1 delay cells stepped back, 1 cells to SLVT, 17 hold cells, 0 faster hold cells, 68 drivers sized, 0 repeaters
   report eco round 2 setup ss: worst -8.7 ps; hold ss: worst 11.7 ps; hold ff: worst -2.3 ps; 4 slew violations
   report eco round 3 changes: 0 registers skewed, 2 delay cells stepped back, 21 cells to SLVT, 2 hold cells, 0 faster hold cells, 3 drivers sized, 0 repeaters
   report eco round 3 setup ss: worst 1.7 ps; hold ss: worst 12.2 ps; hold ff: worst 0.3 ps; 1 slew violation (output4379/A, 320.8 ps)
   report eco round 4 changes: 0 ... 0 drivers sized, 0 repeaters        report eco slew: u_eng6 (ila_engine) left as it is
   report eco round 4: nothing to change
   6_final.log: report cells 34903 (taps, fill and engines left out); setup ss 1.7 ps, hold ss 12.2 ps, hold ff 0.3 ps

The one slew violation that round 3 left is on ``net4379``, from ``u_eng6``'s ``scan_out[2]`` (the south row's third engine, on its spine edge) to ``output4379``, the buffer of ``scan_out[26]`` at the spine's west end, about 110 um away. Round 4 found no driver to size, since the driver is the engine's pin, and the stage's repeater served only nets with a cell as driver, so round 4 changed nothing and the stage ended there with the violation.

Top sign-off run
~~~~~~~~~~~~~~~~

``signoff run signoff/ila_top.toml -j 12 --record`` in ``make signoff``: ``SIGNOFF FAIL ila_top (not signed off): 27 passed; failed: electrical; open: lvs`` (not applicable: frozen, antenna, rebuilt, faults, record).

- ``electrical`` fails on that one pin: ``slew/func/SS`` and ``slew/shift/SS``, ``output4379/A`` at 0.3208 ns against 0.32 ns.
- ``slack`` passes (30 of 30): setup +1.727 ps at SS (``u_rxparse.read_pointer[1]`` into ``u_rsproute.u_east_gate.u_icg_copy9/ENA``), hold +0.348 ps at FF and +12.179 ps at SS (``u_issue.count[11][6]`` into ``u_issue.room_after[3]``'s scan input), in both modes.
- ``ir`` passes: VDD 1.806% and VSS 1.798% (12.6 mV at ``u_eng6`` and ``u_eng1``, where the command puts each engine's current).
- ``drc`` (1,542 s), ``routing``, ``rtl``, ``levels``, ``goals`` (die 226.8 x 448.47 um, 101,713 um2, under the locked 103,650 um2) and ``lock`` pass; power 102.75 mW, 34,903 placed cells, 430,799 um of wire.
- ``lvs`` is open on ``wells`` alone, retried as the tool's row asks: 2,976 n-wells, those inside the engines, as in the ninth and tenth passes (``signoff/pending``, 'tool:').

Project checks
~~~~~~~~~~~~~~

Run by hand in the same clone once the top's GDS was written, beside the top's sign-off run, and again by ``make signoff`` after it (``build/signoff-status.txt``):

- ``check-utilization`` fails: the engine 53.3% (3,533.1 um2 of cells and 58.3 um2 of taps within it, 2,106.7 um2 of SRAMs, core 10,587.2 um2), the top's spine 52.46% (4,914.7 um2 of 9,369.1 um2), 0.04 points below the band; the check names a spine of 152 rows at 53%.
- ``check-wells`` (every n-well of both GDS files reaches a tap), ``check-vt``, ``check-passthrough`` (1,024 flops, two on every bit), ``check-reset-x`` and ``check-scan-shift`` (4 chains in the engine and 37 at the top, longest 1,155) pass.
- ``check-flat-timing`` passes in ``make signoff``: setup +1.7 ps at SS and hold +0.3 ps at FF in func, hold +0.3 ps at FF in shift, flat as at the top's own run. ``check-ir-map`` passes at the engine and at both levels (``IR_LEVEL=ila_top``; the project's pin model reads VSS 11.68 mV, 1.668%, at the spine's east end, and at most 2.0% within 5 um of every SRAM pin edge).

``build/signoff-status.txt`` of ``make signoff`` lists every step with exit 0 but ``signoff run ila_top`` (exit 1) and ``check-utilization`` (exit 2).

ECO round for engine-driven nets
--------------------------------

The ECO stage now puts a ``BUFx4`` repeater on a net that an engine's output pin drives over the slew limit, halfway from the pin to its loads' centre (``flow/ila_top/eco_round2.tcl``). A round 5 of the changed stage on this build's ``5_3_eco4.odb`` and its extraction, in a clone of its own (4 threads, ``ECO_ROUND2=1 ECO_ROUND=5``), lines of its log::

   report eco round 5 start electrical: 1 slew and 0 capacitance violations
   report eco slew: u_eng6 (BUFx4_ASAP7_75t_R) at 320.8 ps, repeater slewbuf_eco5_013142 at (80.2, 214.6): 239.2 ps on the driver's net, 23.9 ps on the repeater's
   report eco round 5: 1 new or resized cells, 2 nets routed again
   report eco round 5 route: 0 violations
   report eco round 5 setup ss: worst 1.7 ps; hold ss: worst 12.2 ps; hold ff: worst 0.3 ps
   report eco round 5 electrical: 0 slew and 0 capacitance violations

The round's database was not finished, streamed or signed off, and the stage has not yet run whole with the change; the next build's ECO stage is its test.

Top clock tree: one trunk for the engines and the top's registers
=================================================================

In the first full pass the engines' clock pins and the top's registers were clocked by separate branches of about 600 ps from the clock port, a trunk of ``BUFx12`` buffers for the engine pins and the tree builder's tree for the registers, which nine ``BUFx4`` delayed to meet the engines' flops. The timer removes reconvergence pessimism only on the part of the clock that launch and capture share, and the two shared nothing but the port, so the 5% derates fell on the whole of both branches. The top missed setup by 70.8 ps at sign-off on 75 cluster inputs into the engines, flat timing missed by 24.6 ps from ``u_eng3``'s ``iss_lookup_channel`` into ``u_issue.pending``, and hold repair added 4,278 buffers (``runs/top_route.rst``).

``cts.tcl`` now builds one trunk for both. A ``BUFx12`` beside the ``clk`` port drives one in the middle of the spine, one for each half and one for each column of engines. Each column buffer drives the column's two engine pins, through a buffer beside each pin, and the roots of two trees for the registers nearest the column, one for the free registers and one for the clock gates, which the tree builder builds (``-clk_nets``). The branches are balanced at SS by ``BUFx4`` delay buffers after the column buffer, so that the trunk stays common.

The runs on the placed 155-row top (``build/top_next/3_place.odb`` of 11:57 and of 13:38, copied to ``build/top_clock/`` and ``build/top_clock/next/``, 4 threads) found three faults of the first version. The balance loop chased its own overshoot. Each round aimed at the latest branch, so a branch pushed past it by one buffer moved the target for all others, and after five rounds there were 66 delay buffers and 22 ps between the branches. The target is now the latest branch of the first round, and a branch more than 15 ps from it gains or loses buffers (a bound of half a buffer made one branch gain and lose a 27 ps buffer in turn). One buffer drove both engine pins of a column, 48 fF over 42 um, and gave the pins 77 ps of slew at SS. One buffer beside each pin gives 30 ps. The report of hold misses overwrote the variable that held the stage's start time, which stopped the stage before its database was written.

The engine's Liberty view was thought to carry the engine's own derate, so that the top's 10% single-view derate on ``ila_engine`` would count it twice. The engine's SS view of its routed database without ECO (``build/engine_noeco``) and a view written from the same database and SPEF with the derates removed are identical byte for byte (``build/top_clock/derate_check``). Its ``max_clock_tree_path`` of 253.4 ps is the engine's latency without derates. The top's SDC now derates the engine by the common 5% like any cell, because it has a view of its own at each corner, and keeps 10% for the SRAMs. The view is pessimistic in another way, because every output arc counts from the engine's latest clock-tree path and not from its own flop. Without derates ``iss_lookup_channel[0]`` arrives at 410.5 ps at 10 fF in the engine, from a flop clocked at 225.0 ps, and its arc is 434.9 ps, 24.4 ps later, close to the 28.4 ps between that flop's clock and the latest clock-tree path.

With the engine's own views, lines of ``build/top_clock/next/4_cts_final.log`` and ``clock_report_final/ss.log``::

   report balance: 38 delay buffers
   clock-report ss: engine flops, pin plus the liberty's midpoint: 473.1 ps to 477.5 ps, mean 474.8 ps, skew 4.4 ps
   clock-report ss: top registers (5313): 458.8 ps to 488.9 ps, mean 472.3 ps, skew 30.1 ps
   clock-report ss: u_eng0 clk shares 183.2 ps of its 244.8 ps with the top's registers, up to clkbuf_column0
   report hold before repair, D from ports: 640 endpoints, worst -47.3 ps
   report hold before repair, SI from registers: 454 endpoints, worst -25.5 ps
   [INFO RSZ-0032] Inserted 4160 hold buffers.
   report func setup ss: worst -22.7 ps, total -190.5 ps
   report engine pins iss_lookup_valid iss_lookup_channel*: setup ss -22.7 ps, hold ff 110.9 ps
   report engine pins clu_req_valid clu_req_data* clu_rsp_ready: setup ss 54.8 ps, hold ff 7.6 ps

The cluster inputs into the engines now pass with 54.8 ps. The worst path runs from ``u_eng3``'s ``iss_lookup_channel[0]`` (arc 446.1 ps) into ``u_issue.pending[4]`` in the middle of the spine. The engine sits in column 3 and the register in another column, so they share the trunk only as far as its middle (13.7 ps of pessimism removed). The same placement with a preview view, written from the engine's clock-tree database on placement parasitics, missed by 62.4 ps on the same kind of path, with an arc of 469.3 ps.

Thousands of hold buffers remain, and the skew between the top's registers is not their cause (30.1 ps at SS, 20.5 ps at FF). Two kinds of endpoint hold most of the misses before repair. The first registers of ``pt_in_data`` and ``pcs_rx_data`` (640 endpoints, worst -47.3 ps at FF) capture inputs whose hold budget is 0 ps from a reference register that ``at_mean_arrival`` chooses near the mean. OpenSTA removes no reconvergence pessimism between that register and the capturing one, so the derates act on the whole insertion delay of both, about 30 ps at FF, and the pass-through stage at the west edge is clocked some 15 ps after the mean. The shift paths (454 endpoints, worst -25.5 ps) join neighbouring flops of a chain that lie on different branches, free and gated, or in different columns, which share only the trunk. The other endpoints lie within the 6 ps margin. The count follows the mean: on one placement it was 3,899 and 4,592 in two runs whose only difference was one delay buffer on the branch of 1,425 gated registers in column 2. A trial that clocked the 643 port-capturing registers 75 ps ahead of the others, from a root of their own in each column, cut the worst port miss to -13.4 ps. It also moved the mean and the reference register earlier, so 716 cluster inputs into the engines missed by up to 7.1 ps and the shift paths out of the early registers by up to 65.9 ps, for 3,761 hold buffers. It was not kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Separate branches (``runs/top_route.rst``, 181-row spine)
     - One trunk (155-row spine)
   * - engine clock pins at SS
     - 260 ps to 270 ps
     - 244.8 ps to 249.2 ps
   * - engine's clock-tree path at SS (view)
     - 349 ps
     - 203.3 ps to 253.4 ps
   * - engine flops at SS (pin plus the view's midpoint)
     - 613.5 ps
     - 474.8 ps
   * - top's registers at SS
     - 615.5 ps
     - 472.3 ps, 30.1 ps of skew
   * - engine flops against the top's registers
     - -2.0 ps at SS
     - +2.5 ps at SS, +7.7 ps at FF
   * - clock shared by an engine and the top's registers
     - the port alone
     - 183.2 ps to 185.8 ps at SS, 115.2 ps to 116.4 ps at FF
   * - delay buffers
     - 9
     - 38
   * - hold buffers
     - 4,278
     - 4,160, for 2,045 endpoints
   * - setup at SS after the tree, func
     - -74.3 ps
     - -22.7 ps, -190.5 ps total
   * - hold at FF after the tree
     - +4.4 ps
     - +4.4 ps in func, +5.9 ps in shift
   * - worst clock-gate ``SE`` slew in shift
     - not reported
     - 217.8 ps over 140 pins

``route.tcl``, which now reads the func SDC for setup repair and the repair view for electrical and hold repair, ran once on this database (``build/top_clock/next/5_1_grt.log``). Its repair on the global route made setup worse, as in the first pass, which went from -74.3 ps after the tree to -96.9 ps after that repair::

   report global route setup ss: worst -40.2 ps, total -881.8 ps
   report global route hold ff: worst -8.4 ps, total -22.8 ps
   report global route repair setup ss: worst -90.5 ps, total -4716.0 ps
   report global route repair hold ff: worst -4.1 ps, total -65.0 ps

The same global route left 530 overflows, where the placed top without the tree had none (``runs/top_floorplan_155.rst``)::

   M2              421020        134063           31.84%             5 /  0 / 345
   M4              448756        185545           41.35%             4 /  0 / 97
   M6             1383405        190923           13.80%             3 /  0 / 88
   Total          5777991        796750           13.79%            12 /  0 / 530

The first pass, on the 181-row spine, had 773 at this stage. The hold buffers (4,160) and the clock tree take their tracks from the spine's M2 and M4, and M6 over the spine was at 92% of its free tracks in the worst tenth of the width before them. Neither the overflow nor the setup loss of the repair was looked into. Every other figure here is from the clock-tree stage on placement parasitics, with the engine's views of its routed database without ECO. Nothing was routed in detail, and neither sign-off nor flat timing was run on these databases. The SDC files and the repair view of these runs were run-time copies in ``build/top_clock/sdc`` with the content of ``constraints/ila_top.func.sdc``, ``constraints/ila_top.shift.sdc`` and ``flow/ila_top/repair.sdc``.

Tenth pass: hold in the top's ECO stage
=======================================

The ninth pass's top (``runs/pass9.rst``) failed sign-off on hold, -76.0 ps at SS and -49.7 ps at FF, because the ECO stage's useful skew delayed ``u_issue``'s registers by up to 190 ps and its hold check covered only each round's own registers, and on setup, -4.951 ps at a clock gate's enable that no round changed. Its first round's pin buffers had also taken setup from -70.7 ps to -150.8 ps. This pass changes the ECO stage alone (``90cfaa1`` and ``83d1da9``; ``doc/flow_backend.rst``, ECO):

- round 1 no longer puts buffers beside the engines' output pins;
- each later round swaps cells on the missing paths to their SLVT twins ahead of useful skew, steps back the delay cell of every ECO-skewed register (of any round) whose D misses hold, puts a chain of hold cells on the worst hold path of each endpoint that misses hold, at the pin nearest the endpoint whose setup slack covers it, and swaps to SLVT again for what still misses setup;
- the rounds repeat while setup at SS, hold at SS or FF or slew misses, up to round 5;
- every round keeps the repair view's hold margin at the engines' clock pins (``83d1da9``).

Two trials for the outline and the issue loop came first; neither went into the flow.

ECO stage on the ninth pass's routed top
----------------------------------------

The stage ran at ``90cfaa1`` in the clone of the ninth pass's ``make signoff`` (``make top-finish``, 12 threads), which found every stage before it unchanged and rebuilt only the ECO stage and the finish from ``5_route.odb``. Lines of ``5_3_eco.log`` and its rounds' logs (ninth pass in brackets)::

   report routed setup ss: worst -70.7 ps; hold ff: worst 2.6 ps; 115 slew violations          (same)
   report eco round 1: 106 new or resized cells, 264 nets routed again; route: 0 violations
   report eco round 1 setup ss: worst -64.5 ps; hold ff: worst 4.0 ps; 78 slew violations     (-150.8 ps)
   report eco round 2 changes: 35 registers skewed, 0 delay cells stepped back, 3 cells to SLVT, 14 hold cells,
                               0 faster hold cells, 78 drivers sized, 0 repeaters
   report eco round 2 setup ss: worst -4.0 ps; hold ss: worst 12.1 ps; hold ff: worst -0.5 ps; 1 slew   (-42.0, -78.4, -49.7)
   report eco round 3 changes: 0 registers skewed, 0 delay cells stepped back, 5 cells to SLVT, 1 hold cells,
                               0 faster hold cells, 1 drivers sized, 0 repeaters
   report eco round 3 setup ss: worst 1.4 ps; hold ss: worst 12.1 ps; hold ff: worst 1.2 ps; 0 slew
   6_final.log: report cells 34759; setup ss 1.4 ps, hold ss 12.1 ps, hold ff 1.2 ps

Without the pin buffers, round 1 ends 86 ps better than in the ninth pass, so round 2 needs 35 skewed registers where rounds 2 to 4 had skewed 113. Round 2's hold chains cleared all 13 endpoints that missed, and round 3 was clean, so the loop stopped there.

``signoff run signoff/ila_top.toml -j 12 --record`` on that build ends ``SIGNOFF OPEN ila_top (not signed off): 27 passed; open: lvs``. ``slack`` passes: setup +1.446 ps at SS (``u_issue.pending[13]`` to ``u_issue.room_after[13]``), hold +1.169 ps at FF and +12.087 ps at SS (``u_issue.grant_lookup[5]`` to ``u_issue.cfg_granted``'s scan input). Worst slew 0.3193 ns against 0.32 ns, IR VDD 1.803% and VSS 1.794%, DRC (1,861 s), routing, ``rtl``, ``levels`` and ``goals`` pass. ``lvs`` wells, retried, counts the same 2,976 n-wells inside the engines (``signoff/pending``, 'tool:').

``make check-scan-shift`` on it passes (37 chains at the top, 4 in the engine, longest 1,155). ``make check-flat-timing`` fails on one class of path::

   mode   corner check       flat   ila_top ila_engine   (ns)
   func   slow   setup     0.0014    0.0014     0.0058
   func   fast   hold     -0.0016    0.0012     0.0040
   shift  fast   hold     -0.0016    0.0012     0.0040

The flat miss is ``clu2_rsp_ready`` into ``u_eng2/u_release.skid_valid`` (-1.6 ps at FF; ``u_eng6`` and ``u_eng7`` -1.3 ps and -0.4 ps): the ECO stage read the func SDC without the repair view's hold margin at the engines' clock pins, so its rounds met hold at the engines' inputs by the engine's model alone, which leaves out the derate of the engine's own tree. ``83d1da9`` sets that margin in every round. A round 4 trial with it on this build's ``5_3_eco3.odb`` (4 threads) read hold -2.5 ps at FF at ``u_eng2/clu_rsp_ready`` and -1.9, -1.2 and -0.9 ps at ``u_eng6``, ``u_eng3`` and ``u_eng7``, put one ``HB1xp67`` in front of each pin, and its extraction read setup +1.4 ps, hold +12.1 ps at SS and +0.5 ps at FF with the margin, and no slew violation.

``make check-utilization`` on it reads the spine at 52.0% (4,900.1 um2 of cells and 29.5 um2 of taps over 9,422.6 um2), 0.3 points below the ninth pass's, since round 1 adds no pin buffers and round 2 sizes fewer drivers.

Trials
------

The issue registers at the spine's middle, in clones of their own on the ninth pass's engine views (153 and 152 rows, 7 threads, through the clock tree):

- A placement region for ``u_issue``'s 399 registers (``odb::dbRegion_create``, inclusive, 40 um wide across the spine) stopped the global placer with GPL-0305: it counted 5,220 um2 of fixed cells inside the 1,652 um2 region, also with the region 2.16 um inside the spine.
- Held ``FIRM`` in a block of 32.4 x 21.1 um at the spine's middle during global placement, like the pass-through stages, the registers' centre moved from x = 43 um to 112.4 um. After the tree the issue loop read -75.5 ps (153 rows) and -73.3 ps (152 rows) at the engines' ``iss_lookup_*`` pins, against -46.8 ps in the ninth pass. Its worst path, ``u_eng7/iss_lookup_channel[0]`` into ``u_issue.lookup_granted``, has 474 ps from the engine's clock to its output and about 600 ps of grant logic in 14 levels in the top, with 99 ps of wire and buffers to the logic (66 ps in the ninth pass). The loop is bound by its logic depth, not by the distance to the engines, and the registers' other inputs came out longer.

A spine of 152 rows with the flow unchanged (a clone of its own, 4 threads, through global route after the tree): 1,683 hold cells after the tree, setup -57.4 ps; global route overflows (``Total 5691066 805000 14.14% 5 / 0 / 56``, and 64 after repair) with setup at -256.6 ps and -140.8 ps after repair. With the 151-row trial of the ninth pass (274 overflows after repair), the spine is bound by routing at 153 rows.

make signoff
------------

``make signoff`` ran from an empty ``build/`` in a fresh clone, the engine on 8 threads and the top on 12, started at ``afd8254`` and fast-forwarded to ``90cfaa1`` while the engine routed and to ``83d1da9`` while the top routed, before the top's ECO stage, the one stage that reads the changed files, ran.

Engine: the stages up to global route give the ninth pass's figures (3,241 hold cells after the tree, 23,235 cells), but the detailed route does not repeat: 8,669 markers after its first iteration (ninth pass 8,474) and 0 after its 27th (30th), and 23,378 routed cells (23,357); ``6_final.log`` reads setup +8.3 ps at SS. ``signoff run signoff/ila_engine.toml -j 6 --record`` ends ``SIGNOFF PASS ila_engine: 27 passed``: setup +9.941 ps at SS (``u_ingress.request_data[185]`` into a clock gate's enable in ``u_reqq``), hold +4.012 ps at FF, IR VDD 0.229% and VSS 0.207%, die 10,616 um2. ``check-utilization`` reads 53.3% (3,533.1 um2 of cells), inside the band.

Top: placement equals the ninth pass's (31,119 cells, spine 44.0%), but the tree stage, from the same placed database and the new engine's views, which follow its different detailed route, inserted 1,863 hold cells where the ninth pass had inserted 1,784, and the builds part from there: the issue loop read -44.5 ps after the tree (-46.8 ps), -60.8 ps at global route and -32.1 ps after its repair (-47.0 ps), and the detailed route reached 0 after its ninth iteration (18,527 markers after the first; 4,932 s). Lines of ``5_3_eco.log`` and its rounds' logs::

   report routed setup ss: worst -50.3 ps; hold ff: worst 2.3 ps (with the engines' pin margin)
   report eco round 1 setup ss: worst -51.3 ps; hold ff: worst 3.0 ps; 80 slew violations
   report eco round 2 changes: 23 registers skewed, 0 delay cells stepped back, 0 cells to SLVT, 5 hold cells,
                               0 faster hold cells, 80 drivers sized, 0 repeaters
   report eco round 2 setup ss: worst 0.1 ps; hold ss: worst 19.1 ps; hold ff: worst 3.4 ps; 3 slew violations
   report eco round 3 changes: 3 drivers sized
   report eco round 3 setup ss: worst 0.1 ps; hold ss: worst 19.1 ps; hold ff: worst 3.3 ps; 0 slew violations
   6_final.log: report cells 34891; setup ss 0.1 ps, hold ss 19.1 ps, hold ff 4.1 ps

``signoff run signoff/ila_top.toml -j 12 --record`` ends ``SIGNOFF FAIL ila_top (not signed off): 26 passed; failed: slack; open: lvs``. The ``slack`` item fails only on the pending list: "nothing fails under the pending row ila_top:slack: remove the row". Every timing check in it passes: setup +0.138 ps at SS (``u_eng7/iss_lookup_channel[0]`` into ``u_issue.grant_lookup[3]``), hold +19.053 ps at SS and +4.125 ps at FF (``u_txpack`` scan hops), in ``func`` and ``shift``. ``lvs`` wells counts the same 2,976 n-wells inside the engines.

``make signoff``'s checks (``build/signoff-status.txt``): ``check-reset-x``, ``check-passthrough``, ``check-vt``, ``check-scan-shift`` (37 chains at the top, 4 in the engine, longest 1,155), ``check-flat-timing``, ``check-ir-map`` at both levels and ``check-wells`` pass; ``check-utilization`` fails on the spine (52.2%, 4,915.7 um2 of cells and 29.5 um2 of taps over 9,422.6 um2; the engine 53.3% passes). Flat timing, from ``check-flat-timing``'s table (ns)::

   mode   corner check       flat   ila_top ila_engine
   func   slow   setup     0.0021    0.0001     0.0060
   func   slow   hold      0.0151    0.0191     0.0151
   func   fast   setup     0.2091    0.2226     0.0896
   func   fast   hold      0.0030    0.0041     0.0040
   shift  fast   hold      0.0030    0.0041     0.0040

The ``ila_top`` column is the check's own session on the top alone; it reads setup +0.1 ps where sign-off reads +0.138 ps.

The routed layouts of this build are ``runs/pictures/ila_top_routed.png`` and ``runs/pictures/ila_engine_routed.png``, written by ``make signoff``.

In the same clone, fast-forwarded to ``1b7ea19``, whose changes since ``83d1da9`` are records and the pending list alone, ``signoff run signoff/ila_top.toml -j 12 --record`` ran again on the same databases and ends ``SIGNOFF OPEN ila_top (not signed off): 27 passed; open: lvs``. Its figures equal the first run's: setup +0.138 ps, hold +19.053 ps at SS and +4.125 ps at FF, worst slew 0.3189 ns at SS, IR VDD 1.803% and VSS 1.793%, and ``lvs`` wells counts the 2,976 n-wells inside the engines ('tool:', ``signoff/pending``; ``check-wells`` stands in and passes). This is the state of release 1.0's top, on the new outline. ``runs/signoff.csv`` holds this run's top figures and the engine's of the ``make signoff`` run.

Not run in this pass: ``make handoff`` and ``signoff run --release``.

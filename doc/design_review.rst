Design review
=============

The plan was reviewed before any design work in independent passes that were given only the requirements and the plan. Each pass worked concrete cases through it step by step (area and pin counts against the floorplan, timing budgets, the clock and power plans, and the design's own hazards), recomputed its budgets and reported only faults that it could show with a failing case. A second review of the revised plan added DR-12 to DR-17. DR-18 to DR-22 were found while the specification was written, DR-23 by the testbench, DR-24 by the first placement of the top and DR-25 by its global route after the clock tree. DR-26 to DR-31 come from a review of the second pass's changes to the top's grid, clock structure and spine (the 155-row outline fixed at RTL freeze), given only the specification and a description of the change with its figures. The fixes are part of the plan, the Interface document and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - ``u_eng0`` (column 0) is granted in cycle t and ``u_eng1`` (column 1) in cycle t+1. Both requests reach column 1's stage in the same cycle and are ORed into one word.
     - high
     - Slot reservation. Column c is refused in cycle t when column c-k was granted in cycle t-k (k = 1 to 3).
     - ``+test=issue``, assertion in ``top_reqpath``
   * - DR-2
     - Eight busy clusters with ample credit are granted one request per cycle while the link sends four in seven cycles. After 128 grants about 55 requests have no storage.
     - high
     - Packer FIFO of eight entries. Every grant needs a free entry, counting requests in flight.
     - ``+test=stall``, FIFO overflow assertion
   * - DR-3
     - Channel 5 has no credit after a failed burst and cluster 0's oldest lookup is on channel 5. The configuration write that would restore it waits behind that lookup, and engine 0 hangs.
     - high
     - One-entry holding register for opcode ``8'hFF``, granted without credit ahead of the queue.
     - ``+test=starve``
   * - DR-4
     - A duplicate response with good CRC returns a second credit, and the count exceeds the coprocessor's buffers. After a failed burst no restore rule can tell how many credits were lost.
     - high
     - Credit is limit minus outstanding. One return per accepted response or timeout of an issued tag, none for a dropped response. A write changes only the limit.
     - ``+test=errors``
   * - DR-5
     - Engine 1 has tags 0 to 63 outstanding at a reset of the block alone. The first new request gets tag 0, and the old response for tag 0 is delivered with the new request's context.
     - high
     - Drain after reset, which discards every received response for longer than the coprocessor's longest response time.
     - ``+test=reset``
   * - DR-6
     - With checkerboard bumps every bump row and column holds both rails, so a strap along one shorts them. Paired straps meet each rail's bumps every 100 um and give about 2.6% against the top's 2.0%.
     - high
     - Bump rows alternate between rails. M8 straps under the rows, M9 pairs under the columns and at the east and west edges, array centred on the die.
     - sign-off IR check of the top with the bumps as sources, IR map of both rails
   * - DR-7
     - The engine at (3,100 + 2,107) / 9,792 = 53.2% before the tree, hold buffers and taps ends at 56% to 61% routed. A later fix moves every pin, bump and strap.
     - high
     - First cut at (1.15 x scan cell area + SRAM) / 0.53, outlines fixed at RTL freeze from the first routed pass.
     - utilization script on each routed level, floorplan check in CI
   * - DR-8
     - Channel 3 has limit 1, the round trip is 150 cycles and the timeout 1,000. A request queued behind twelve others waits about 1,800 cycles, times out before it is sent, and its response is then dropped as stale.
     - medium
     - The timeout counts only while the oldest tag is issued.
     - ``+test=starve``, ``+test=timeout``
   * - DR-9
     - With one generation bit, tag T times out and 256 allocations later its index holds the same generation. T's late response is accepted for the new request.
     - medium
     - 16-bit tag with an 8-bit generation.
     - ``+test=single``
   * - DR-10
     - 204 um is 755.6 rows and 48 um is 888.9 sites, so the rows of adjacent regions do not line up.
     - low
     - Heights in whole rows of 0.27 um, widths in steps of 0.432 um.
     - floorplan check in CI
   * - DR-11
     - Twelve lanes at 12.5 Gb/s with 64b/67b coding carry 143.3 Gb/s against 144 Gb/s at full rate. A real PCS caps the rate near 568 per 1,000 cycles.
     - low
     - The figure is measured with the PCS always ready. Ready drops are checked for loss only.
     - ``+test=workload``, ``+test=stall``
   * - DR-12
     - Engine 0 accepts a configuration answer and returns a credit for the packet's channel field, although the grant never raised ``outstanding[c]``. The channel then overcommits the coprocessor by one.
     - high
     - Local flag set by ``top_cfg`` and cleared in link responses. No credit for a response with the flag, or for the timeout of a tag with opcode ``8'hFF``.
     - ``+test=config``, ``+test=errors``
   * - DR-13
     - With a short reset value of ``drain``, old responses match new tags before software can lengthen it. With a long one and no configuration during the drain, every reset costs 58 us.
     - medium
     - ``drain`` resets to ``16'hFFFF`` and configuration packets are executed during the drain, which ends when the count reaches the current value.
     - ``+test=reset``
   * - DR-14
     - ``u_eng2`` and ``u_eng6`` are busy in column 2 and alternate grants. Each grant takes the slot that ``u_eng3`` needs in the next cycle, so a round robin that skips a refused engine never grants ``u_eng3``.
     - high
     - A refused engine keeps its turn, and no engine west of it is granted until it is. It is granted within three eligible cycles.
     - ``+test=issue``
   * - DR-15
     - A ``clu_req_ready`` that depends on the opcode is a path from ``clu_req_data`` to ``clu_req_ready`` with 62 ps left between two 400 ps budgets. A limit written to zero with cluster 0's queue full of that channel's lookups blocks the configuration packet behind them for good.
     - high
     - Skid register ahead of the decode, ready from a register. Limits reset to 1, and a write of zero is refused with status ``4'hE``.
     - ``+test=config``, ``+test=starve``, and the placed engine's timing, which finds no path from ``clu_req_data`` or ``clu_req_valid`` to ``clu_req_ready`` (``runs/second_review.rst``)
   * - DR-16
     - ``pcs_tx_ready`` is low for 2,000 cycles with a timeout a little above the coprocessor's response time. Tags waiting in the packer time out and return their credits before their requests are sent, and the coprocessor gets more requests than its buffers hold.
     - high
     - ``tmo_hold`` stops the timeout counters while ready is low. The timeout exceeds the longest response time by at least 64 cycles.
     - ``+test=stall``
   * - DR-17
     - A reset of the block in mid-traffic clears the pass-through stages and corrupts two cycles of packet data between the traffic manager and the packet buffer, which are not reset.
     - medium
     - ``top_pass`` has no reset and runs during the block's reset.
     - ``+test=reset``
   * - DR-18
     - After a reset cluster 0 sends ``REQ_DEPTH`` + 1 lookups and then the write that shortens the drain. The last lookup waits in the skid register until the drain ends, and the write waits behind it for 65,535 cycles.
     - low
     - None in the design, because the wait ends with the drain. Software writes ``drain`` before cluster 0 sends more than ``REQ_DEPTH`` lookups (Integration notes).
     - ``+test=reset``
   * - DR-19
     - Channel 5 has limit 1 and its only lookup is lost in a failed burst. Cluster 0's queue is full of channel-5 lookups with one more in the skid register, so the configuration packet that raises the limit waits one full timeout.
     - low
     - None. The wait is bounded by one timeout plus the longest response time and 64 cycles, and software keeps the timeout near that rule.
     - ``+test=starve``
   * - DR-20
     - A failed burst carried two responses for engine 0. Its releases stop for two full timeouts, because the counter restarts for each new oldest tag, and n lost responses cost n timeouts.
     - low
     - None. A per-tag issue time would take 4,096 flops or a third memory. The bound is stated in the specification.
     - ``+test=timeout``
   * - DR-21
     - A faulty coprocessor echoes a wrong channel, or the tag of an outstanding configuration packet, and a credit returns for a channel whose ``outstanding[c]`` is zero. A wrapping counter would stop that channel until the next reset.
     - low
     - ``outstanding[c]`` holds at zero. The cause is outside the coprocessor contract and is listed among the known limitations.
     - ``+test=errors``, ``+test=config``
   * - DR-22
     - The registers planned for the top add up to about 4,940 flops, more than the 4,800 that its four chains of 1,200 can hold.
     - medium
     - The first synthesis gave the top 5,317 scan flops, which a six-entry FIFO would not bring under 4,800. The top gets a fifth chain of its own (``scan_in[36]``), so N is 37 and the top's chains hold about 1,064 flops each.
     - scan chain check in CI, scan shift simulation
   * - DR-23
     - ``u_eng0``, ``u_eng2`` and ``u_eng4`` are busy and the packer frees a FIFO entry every other cycle. ``u_eng2`` holds the turn and waits for its slot, and the rule of DR-14 lets ``u_eng4`` (column 0) take a grant meanwhile. That grant takes ``u_eng2``'s slot at the next free entry, so ``u_eng2`` waits again and ``u_eng4`` gets half of all grants.
     - medium
     - While an engine waits for its slot, no engine west of it is granted, and an engine granted meanwhile gives up its next turn.
     - ``+test=issue`` (share of each engine at least 30%)
   * - DR-24
     - The top's first synthesis has 3,986 um2 of scan-netlist cells against the plan's 2,400 um2. In the 89-row spine the placer puts 956 um2 of them into the edge rows beside the engines, the pass-through outputs miss setup by 58.9 ps and global routing leaves 4,894 overflows beside ``u_eng7``.
     - high
     - The plan's first-cut rule applied to the real netlist: a spine of 141 rows (38.07 um), a die of 228.096 x 450.63 um, the bump array re-centred, and the east and west pins spread over the spine's height. The outlines are fixed at RTL freeze from the first routed pass, as DR-7 requires. DR-25 supersedes the row count and the die height.
     - top placement and global route (``runs/top_spine.rst``), ``make check-utilization``
   * - DR-25
     - In the 141-row spine M6 stands at 90% or more of its capacity over most of the spine already after placement. After the clock tree and hold repair the top has 36,947 cells, about 54% of the spine's area, and its global route has not ended after 35 minutes. The first-cut rule sizes the spine by cell area alone and misses the horizontal buses that cross it.
     - high
     - A spine of 181 rows (48.87 um), which gives its horizontal buses 28% more tracks, and a die of 228.096 x 461.43 um. The bump array is derived again from the die, with the VDD row at y = 230.715 um along the middle of the spine. The columns beside the outer engines hold no rows, because the placer spilled 1,542 east-end cells into them. The spine's routed utilization is measured on the routed database, and the outline proposed at RTL freeze follows from it.
     - top global and detailed route, ``make check-utilization`` on the routed database
   * - DR-26
     - The east end of the 155-row spine needs 774 pins (262 ``pcs_*`` and 512 ``pt_out_data``). With no two pins of a layer on neighbouring tracks, its 871 M4 and 653 M6 tracks hold 763, so 11 pins must sit on neighbouring tracks. The first detailed pass left 104 violations within 1 um of the east edge, mostly M4 end-of-line keep-outs between neighbouring pins.
     - high
     - Open. Pins staggered at two depths along the east edge, so that neighbours on adjacent tracks keep their end-of-line space. A taller spine would fall below the utilization band. On the third pass the detailed route after the clock tree had 11 markers within 5 um of the east edge after its sixth iteration, and was still running (``runs/top_pass3.rst``); the stagger was not made.
     - first detailed pass (``runs/top_floorplan_155.rst``), detailed route of the third pass
   * - DR-27
     - At mid-spine the long buses are 512 + 200 + 160 = 872 bits against 614 free M6 tracks, so they cannot all run on the spine's M6. M6 stands at 92% in the worst tenth of the width after placement, and after the clock tree and hold buffers global routing leaves 530 overflows (M2 345, M4 97, M6 88).
     - high
     - Open. The 512-bit pass-through bus on M6 over the engine rows, where 93% of M6 is free and the bus has no stage between its two register banks, with the pins and the stages placed to match; global route judged again after the clock tree and hold repair. On the third pass, with delay cells for hold repair, global route after the tree has no overflow with the buses in the spine (M6 91%, M2 99% of free tracks in the worst tenth) and the detailed route's markers fell to 906 after six iterations, 11 of them on M6 and most in two dense places of cells rather than along the buses, and to 296 after eleven, 85 of them in the spine (``runs/top_pass3.rst``); the buses were not moved.
     - global route after the clock tree (``runs/top_clock_shared_trunk.rst``, ``runs/top_pass3.rst``)
   * - DR-28
     - Between an engine and a register of ``top_issue`` or ``top_cfg``, which serve all eight engines, the clock is shared only to the half or middle buffer of the trunk, so about 290 ps of each side is unshared and its 5% derate takes about 30 ps, which the spine budgets of 640 ps and 221.8 ps do not leave. After the clock tree the top misses by 22.7 ps from ``u_eng3``'s ``iss_lookup_channel`` into ``u_issue.pending``.
     - high
     - Fixed in the flow (``e8c2e11``): after electrical repair, each register that misses setup at SS or has less than 20 ps gets up to three ``BUFx4`` (about 25 ps each) ahead of its clock pin, as many as the paths from its own output can spare with 10 ps left; registers on a port's path keep their clock. On the third attempt 54 registers moved behind 43 buffers and setup after the tree is +2.2 ps at SS (from -22.7 ps), -15.1 ps at global route after repair (``runs/top_pass3.rst``). The shared clock per path was not built.
     - ``make clock-report``, top timing after the clock tree and at global route
   * - DR-29
     - The top takes 4,160 hold buffers, about 290 um2 or three points of the spine's utilization and as many nets, which matches the step from no overflow to 530 after the clock tree.
     - high
     - Fixed in the flow (``e8c2e11``): hold repair may use the ``HBxp67`` delay cells, which the platform's cell list had barred, and each pass-through pair leaves room for one. The third attempt took 2,220 ``HB4xp67`` (from 4,160 ``BUFx2``), and global route after the tree and its repair has no overflow (from 530) (``runs/top_pass3.rst``). The skew that the inputs' hold budgets meet is unchanged.
     - hold repair count in the clock-tree stage, global route after it
   * - DR-30
     - The worst drop lies at the spine's west and east ends, where the 8 um keep-out leaves cells on the M1 and M2 rails alone, and where the pass-through stages, the PCS registers and the clock root stand. The estimate spreads power by cell area on the placed database, without the clock tree and the hold buffers.
     - medium
     - Fixed in the flow (``912fef6``, with ``aac78d9``): the spine's rows start 6 um in from both die edges and the pass-through stages start inside the first M5 pair, so no cell draws through more than 2.5 um of rail there; the clock root moves inward with the rows. The estimate now gives each placed cell its power from the workload's activity (``scripts/placed_power.tcl``): on the placed top, VSS 14.23 mV at the east end with the rows to the edge and 6.29 mV with them 6 um in (``runs/top_pass6.rst``). The routed figure is sign-off's IR item.
     - ``scripts/grid_ir.tcl``, sign-off's IR item on the routed top
   * - DR-31
     - The top's M5 pairs every 5.4 um cross the spine's full height, and the pattern shifts by 3.024 um from one engine column to the next, so a strap that reaches the engine's edge can cover some of the engine's spine-edge pin slots in one column or another. The M6 strap along each spine edge lies over the pin line.
     - medium
     - Open. The M5 straps stopped short of the engine edge and the edge M6 straps moved inward, then pin access checked at the first detailed pass.
     - first detailed pass at the engines' spine-edge pins

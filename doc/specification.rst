Specification
=============

Getxo-ILA is the transaction layer of one Interlaken Look-Aside port. Eight lookup clusters send it 192-bit requests over valid/ready links. The block gives each request a tag, sends it to the search coprocessor through a PCS that passes two 64-bit words per cycle each way, checks the responses that come back in any order, and returns them to each cluster in request order. It runs at 1.125 GHz in ASAP7. Ports, word formats, credits, registers and reset behaviour at the ports are defined in the Interface document, which this specification refines inside the block and does not repeat.

Levels and engines
------------------

The block has two levels. ``ila_engine`` is one hardened partition, placed eight times without parameter override, and ``ila_top`` holds the shared logic in a spine between the two rows of engines. Cluster i is served by ``u_eng<i>``. ``u_eng0`` to ``u_eng3`` form the north row from west to east (columns 0 to 3), and ``u_eng4`` to ``u_eng7`` form the south row (columns 0 to 3). The engine parameter ``REQ_DEPTH`` sets the request-queue depth. It is 12, and the accepted range is 8 to 14 with unchanged throughput. Depth 14 would need more than four scan chains per engine.

In normal operation a request enters its engine, takes the next tag of the engine's ring and waits in the request queue. ``top_issue`` grants one engine per cycle when the request's channel has credit. The request travels east along the spine to the packer, which frames it into an Interlaken burst with CRC24. Responses from the coprocessor are framed and checked at the east end, held until their burst's CRC is known, and broadcast on the response bus to the engine named in word 0. The engine checks the tag, stores the result in its reorder buffer, returns the channel's credit and releases results in tag order.

Engine units
------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``eng_ingress``
     - Registers each cluster request in a skid register ahead of the opcode decode. A lookup takes the next tag, writes its context word and enters the queue. A configuration packet (opcode ``8'hFF``) takes a tag, writes its context word and enters a one-entry holding register beside the queue.
   * - ``eng_reqq``
     - Holds ``REQ_DEPTH`` entries of key, opcode, channel and tag in flops. It presents the oldest lookup and the held configuration packet on ``iss_*`` and drives the granted one on ``iss_req_data`` from a register.
   * - ``eng_ctx``
     - Wraps the 256x64 context memory (``ctx_ram``). The word is ``{opcode, channel, context}``. It prefetches the context of the two oldest tags into registers.
   * - ``eng_rob``
     - Wraps the 256x128 reorder buffer (``rob_ram``), the 256-bit valid bitmap and a 4-bit status per tag in flops. It checks each response's tag, stores it and returns the credit.
   * - ``eng_release``
     - Releases tags in allocation order into a registered output stage with ``clu_rsp_ready`` backpressure, and runs the timeout of the oldest issued tag.

Request side
^^^^^^^^^^^^

``clu_req_ready`` comes from a register. It is high in a cycle in which the skid register can take a request at the end of the cycle. The request in the skid register moves on when it can be placed. A lookup needs a free queue entry and a free tag, and a configuration packet needs the holding register and a free tag. A request moves out of the skid register in at most one cycle of two, because the context memory alternates between request writes and prefetch reads. An engine therefore accepts at most one request every two cycles, which is also the engine's share of the release rate.

The queue presents ``iss_lookup_valid`` and ``iss_lookup_channel`` of its head, and the holding register presents ``iss_cfg_valid``. On a grant in cycle t the engine pops the item, drives ``iss_req_valid`` and ``iss_req_data`` in cycle t+1, and marks the tag as issued. An issued tag needs no bitmap. The oldest tag is unissued exactly when it is the queue head's tag or the held configuration packet's tag. While the queue is empty, ``iss_lookup_channel`` and the head's tag index are free: the top reads the channel only together with ``iss_lookup_valid``, and the head's index counts toward the oldest tag only while the queue holds an entry, which a push loads again.

Response side
^^^^^^^^^^^^^

A response on the bus is captured in the engine input register. In the next cycle the tag check runs against the ring (see Tags in the Interface document), and an accepted response is registered into the write stage, with a credit return onto ``crd_rsp_*`` unless the local flag is set. In the write stage the result is written to the reorder buffer and the valid bit and status are set. Stale and duplicate responses are dropped with a one-cycle pulse on ``evt_stale`` or ``evt_duplicate`` two cycles after the response is on the bus, in the cycle in which an accepted response's credit appears.

``eng_release`` watches the valid bit of the oldest tag. When it is set, the release reads the reorder buffer in the next cycle and loads the output register with status, prefetched context and result. The output register holds while ``clu_rsp_ready`` is low. In the cycle after a tag is allocated into an empty ring, the registered valid bit of the oldest slot may still show the slot's previous tag. That value is free, because no release or timeout can act on the new tag before its context word is prefetched, which takes two cycles at least.

Both memories are single port. The reorder buffer gives the response write priority, because the response bus cannot be stalled, and the release read takes the free cycles. Link responses for one engine can fill three consecutive cycles (a burst of two followed by a burst of one) but never four, so release reads also wait for link responses. The context memory gives the request write priority, and the prefetch takes the other cycle.

Timeout
^^^^^^^

The timeout counter belongs to the oldest tag. It counts while that tag is issued and ``tmo_hold`` is low, and it restarts at zero when the release pointer moves. When it reaches ``cfg_timeout`` the tag is released with status ``4'hF`` and result zero, and its credit goes out on ``crd_tmo_*`` with the channel of the prefetched context word. A tag whose stored opcode is ``8'hFF`` returns no credit. A response that meets its own timeout in the tag check of the same cycle is dropped as stale.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``top_issue``
     - Grants one engine per cycle under channel credits, packer space and request-path slots. Holds ``limit[c]`` copies, ``outstanding[c]``, the round-robin pointer, the grant mask, the slot reservations and the packer count.
   * - ``top_reqpath``
     - Carries granted requests east through one register stage per column.
   * - ``top_txpack``
     - Queues requests in an 8-entry FIFO, frames bursts and computes CRC24.
   * - ``top_rxparse``
     - Frames received words, assembles responses, checks CRC24 and holds each burst until its verdict.
   * - ``top_rsproute``
     - Merges link responses and configuration answers and drives the response bus.
   * - ``top_cfg``
     - Executes configuration packets and holds the registers and error counters.
   * - ``top_reset``
     - Synchronizes ``rst_n``, distributes the reset and runs the drain.
   * - ``top_pass``
     - Two register stages of the 512-bit pass-through bus.

Issue loop
^^^^^^^^^^

``top_issue`` decides in one cycle and registers the grant. Its inputs are the engines' registered ``iss_*`` outputs and state local to the unit, and it sits in the middle of the spine. A grant in cycle t refers to what the engine presented in cycle t-1. The engine granted in cycle t still shows its old head in cycle t and is masked in the decision made in that cycle.

An engine is eligible when it presents a held configuration packet or a lookup whose channel has ``outstanding[c] < limit[c]``, and is not masked. The held configuration packet goes first and needs no credit. Every grant also needs a free packer entry, counted as the FIFO's entries less those reserved by grants still on their way, and a free request-path slot. ``outstanding[c]`` rises at each lookup grant and falls at each ``crd_rsp_*`` or ``crd_tmo_*`` return for c. The response bus serves one engine per cycle, which gives at most one ``crd_rsp_*`` return per cycle, but all eight engines can time out in the same cycle. Each counter therefore adds its grant and subtracts a count of up to nine returns. A return that finds the count at zero leaves it at zero. This happens only with a coprocessor that breaks the contract (see Design review).

Returns pass two registers before they reach the counters, and the limit compare is made a cycle ahead, from the count and the grant just made. The cycle in which a return first lets a grant through is not fixed, and the compare may take a return into account a cycle later than the counter does. A return counted late can only delay a grant by that cycle, never allow one that the count forbids, and the block's rate is set by the link, not by this loop. Two things are fixed, and the testbench checks both. A grant never takes ``outstanding[c]`` past ``limit[c]``, which is checked at every link request, and every grant and return is counted exactly once, which is checked by reading ``outstanding[c]`` back against the model at the end of the runs. The registered return counts need no particular reset value, because in the first cycle after reset every count and pending grant is zero, and a return that finds the count at zero leaves it there.

The loop is the block's critical path. It is estimated at 1,035 ps with RVT cells and 820 ps with LVT cells. With the 5% late derate, the LVT estimate becomes 861 ps against 861.8 ps of period less setup uncertainty, so the loop is built with SLVT cells where the first placement shows negative slack.

Request path and slot rule
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each column has one register stage in the spine, and the stages form a chain from column 0 to column 3 that ends at the packer. A stage ORs the request of the engine of its column that drives ``iss_req_valid``, with that engine's number, into the word coming from the west. A stage is 160 bits wide. Because ``iss_req_data`` is zero when ``iss_req_valid`` is low, the OR is exact as long as no two requests share a slot. A request granted to column c in cycle t is driven by the engine in cycle t+1, is in column c's stage in cycle t+2 and reaches the packer in cycle t + 5 - c.

The slot of that grant is t - c. Column c - k granted in cycle t - k uses the same slot. ``top_issue`` therefore refuses column c in cycle t when column c - k was granted in cycle t - k for k = 1 to 3. Grants to two columns in one cycle cannot happen, and the two engines of a column never share a cycle. An assertion in ``top_reqpath`` checks that no stage is written twice in one slot.

Round robin and fairness
^^^^^^^^^^^^^^^^^^^^^^^^

Eligible engines are served in round-robin order from the pointer. An engine that is refused only for its slot keeps the turn, and the pointer stays on it. Until it is granted, no engine in a column west of it is granted. A grant in cycle t - k to column c - k takes column c's slot in cycle t, so only western grants can take it, and with none of them from cycle t on the slots of cycles t + 3 and later are free. A refused engine is therefore granted within three cycles in which it is eligible. Engines east of it, and the other engine of its own column, may be granted meanwhile. Each of them gives up its next turn, so it is not served twice in one round. Without the rule, the busy engines ``u_eng2`` and ``u_eng6`` alternate in column 2 and each of their grants takes the slot that ``u_eng3`` needs in the next cycle. ``u_eng3`` is then refused at every turn.

Packer and burst framing
^^^^^^^^^^^^^^^^^^^^^^^^

The packer FIFO holds eight requests of 159 bits (the 156 bits of ``iss_req_data`` and the engine number). Its depth follows from the issue loop. A request granted to column 0 reaches the FIFO six cycles after the grant decision, and the link drains 4/7 of a request per cycle, so 4/7 x 6 = 3.4 requests are in flight. A burst of two needs two entries at the time its data words begin. The minimum is therefore six entries, and eight leave two for the count's register delay and for bursts that pop two entries at once. An assertion checks that the FIFO never overflows.

The packer builds the word stream two words per cycle. When the FIFO is not empty it sends a burst control word with SOP, then the three words of the first request and, if a second request is queued at the time the data words begin and ``burst_size`` is 2, the three words of the second. The next control word closes the burst with EOP format ``4'b1000`` and the CRC24. It opens the next burst when a request is queued, and is an idle control word otherwise. CRC24 is computed one cycle ahead of the output register, over the two words it will send next, and the closing word takes its CRC from a register. While ``pcs_tx_ready`` is low the output register and the framing state hold.

Receive path and CRC hold
^^^^^^^^^^^^^^^^^^^^^^^^^

``top_rxparse`` registers ``pcs_rx_data``, ``pcs_rx_ctl`` and ``pcs_rx_valid`` at the east edge. The framing stage follows the burst state, assembles three-word responses in any word alignment and accumulates CRC24. Responses are held in three response registers, enough for the two responses of a closed burst while the first response of the next burst is assembled. The closing control word gives the verdict one cycle after it is registered. A good burst's responses go to the response route in link order, one per cycle. A failed burst is dropped and counted, and its tags time out. During the drain every response is discarded without a count.

``top_rxparse`` clears the local flag in every response from the link and drops a response whose engine field is 8 or more.

Response route
^^^^^^^^^^^^^^

``top_rsproute`` selects one response per cycle, a link response ahead of a configuration answer, and loads the route register at the east end. The response bus is 200 bits wide (the three response words and one valid bit per engine). It is registered again in the middle of the spine, from where it fans out to the eight engine input registers. Link responses average at most four in seven cycles and fill at most three consecutive cycles (a burst of two followed by a burst of one), so a waiting configuration answer finds a free cycle within four cycles.

Configuration
^^^^^^^^^^^^^

A configuration packet is granted like a lookup and travels the request path. The packer passes it to ``top_cfg`` instead of the FIFO. It does not reach the PCS, and its FIFO entry is released in the same cycle. ``top_cfg`` executes it in the next cycle and queues an answer with the packet's tag, the local flag set and the register's value, or with status ``4'hE``. The answer queue has four entries, and ``top_issue`` grants a configuration packet only while an entry is free, counting answers still on their way. A packet from an engine other than 0 gets status ``4'hE`` and changes nothing. ``top_cfg`` drives ``cfg_timeout`` to the engines and the limits to ``top_issue`` straight from its registers. The register map is in the Interface document.

Reset and drain
^^^^^^^^^^^^^^^

``rst_n`` enters ``sync_2ff`` in ``top_reset``. The synchronized reset drives one register next to each engine and one for the top's logic. Each flop sees a synchronous reset at most four cycles after ``rst_n`` changes. After the reset ends, a 16-bit counter counts cycles. The drain flag is set in reset and falls once, when the counter reaches ``drain``, and stays low until the next reset. While it is high, ``top_issue`` grants configuration packets only and ``top_rxparse`` discards every response. A later write of ``drain`` changes the register and nothing else. ``top_reset`` also drives ``tmo_hold``, high two cycles after each cycle with ``pcs_tx_ready`` low, from a register.

Pass-through
^^^^^^^^^^^^

``top_pass`` has two 512-bit register stages, the first beside the west edge and the second beside the east edge, with no reset and no enable. The bus runs through reset, and ``pt_out_data`` in cycle t+2 equals ``pt_in_data`` in cycle t in every cycle.

Response latency
----------------

Latency is counted from the cycle in which the response's word 0 is on ``pcs_rx_data`` (cycle 0) to the cycle in which ``clu<i>_rsp_valid`` rises. The case is the oldest tag, alone in its burst, with no other traffic. The table gives the register loaded at the end of each cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register loaded
   * - 0
     - RX input register takes word 0
   * - 1
     - framing stage takes word 0, RX input register takes words 1 and 2
   * - 2
     - framing stage takes words 1 and 2, RX input register takes the closing control word
   * - 3
     - CRC verdict
   * - 4
     - route register at the east end
   * - 5
     - spine register in the middle of the spine
   * - 6
     - engine input register
   * - 7
     - write stage, after the tag check
   * - 8
     - reorder buffer, and output register by the bypass, so ``clu<i>_rsp_valid`` is high in cycle 9

The latency case takes 9 cycles when word 0 arrives in the upper half of ``pcs_rx_data``, as in the table, and 8 when it arrives in the lower half, where the closing control word comes one cycle earlier. The planned figure is 10 against 12 allowed. The release loads the output register straight from the write stage when the written tag is the oldest one and the output stage has room (the bypass). Otherwise the release reads the reorder buffer in the cycle after the write and loads the output register in the cycle after that, two cycles behind the bypass. The first response of a burst of two also waits for the three words of the second before the verdict. The testbench holds the idle latency to exactly 8 and 9 cycles in the two halves.

Throughput
----------

A burst of two requests takes one control word and six data words, seven words or 3.5 cycles at two words per cycle. Back-to-back bursts of two carry 2 / 3.5 = 0.571 requests per cycle, which is 571 per 1,000 cycles. Responses use the same framing and give the same rate. The figure is measured with ``pcs_tx_ready`` always high.

Twelve lanes at 12.5 Gb/s with 64b/67b coding carry 12 x 12.5 x 64/67 = 143.3 Gb/s, while two words a cycle at 1.125 GHz need 144 Gb/s. A PCS that drops ready in 0.5% of cycles therefore caps the rate at about 568 per 1,000 cycles. The packer holds and loses nothing.

An engine completes at most one transaction every two cycles, because each transaction needs one write and one read of each single-port memory. At that rate both memories are busy in every cycle, so a cycle in which the release has nothing to read or no prefetched context word is lost for good. With responses in request order one busy cluster reaches 500 per 1,000 cycles. With responses out of order, 30 to 200 cycles after the request, it reaches 450 requests and 418 responses per 1,000 cycles, which misses the 500 of this section. The single run (``+test=single``) judges both figures, 500 in request order and 418 out of order, and prints the shortfall against 500. Releases then fall behind until the tag ring is full, and acceptance falls to the release rate. Meeting 500 needs a second port or two banks for both memories. The block rate needs two or more busy clusters. Tags limit the rate when the coprocessor is slow. An engine at one transaction every two cycles with a round trip of R cycles holds R/2 tags, so 256 tags carry the full engine rate up to R = 512 cycles. At the block rate spread over n busy engines each engine carries 4/(7n) per cycle, and the bound is R = 256 x 7n/4 = 448n cycles. Credits give a second bound. A channel with limit L and round trip R carries at most L/R requests per cycle.

Clocking
--------

The block has one clock port, ``clk``, and one SDC clock of that name in both modes. In ``func`` the period is 888.8 ps. In ``shift`` the chip's clock controller drives the 100 MHz tester clock onto the same port (10 ns), asynchronous to the core clock. The two clocks do not meet inside the block. Uncertainty is 27 ps for setup and 8 ps for hold in both modes. Cells and nets are derated by 5% early and late. The SRAMs are derated by 10%, because their Liberty has one timing view. The engine has a view at each corner and takes the common 5% at the top. Setup is signed off at SS, 0.63 V and 100 C, and hold at SS and FF.

After setup uncertainty a register-to-register path has 861.8 ps. The top's port budgets leave 551.8 ps inside the block at the PCS ports (310 ps outside), 461.8 ps at the cluster ports (400 ps) and 416.8 ps at the pass-through ports (445 ps). The pass-through bus has one full period from the west stage to the east stage, about 220 um of wire.

The engine's budgets follow from the top. Every engine output comes from a register, and every spine input comes from a top register, so each spine path is split between the two levels. The split is derived in the Engine constraints document (Cluster interface, Spine interface) from the top's port budgets and from both levels' routed sign-off timing, and flat timing of the two levels judges the sum (Design checks). Minimum delays are 0 ps, so each level keeps the hold checks at its own side of a port. The engine's timing model holds the engine's own clock tree (about 157 ps at FF) as a fixed value, without the 5% late derate that flat timing gives it, so the top's hold repair keeps 16 ps of hold uncertainty at the engines' clock pins, 8 ps more than the clock's, on the paths into the engines. Sign-off keeps 8 ps, and flat timing judges the result. The engine's share is the 861.8 ps left after setup uncertainty less the port delay.

.. list-table::
   :header-rows: 1

   * - Engine ports (``func``)
     - Direction
     - Port delay (max)
     - Engine's share
     - Basis
   * - ``clu_req_valid``, ``clu_req_data``, ``clu_rsp_ready``
     - input
     - 445 ps
     - 416.8 ps
     - the top's 400 ps plus its edge-row buffer and wire
   * - ``clu_req_ready``, ``clu_rsp_valid``, ``clu_rsp_data``
     - output
     - 460 ps
     - 401.8 ps
     - the top's 400 ps plus its edge-row buffer into the port load
   * - ``rst_n``, ``iss_grant_lookup``, ``iss_grant_cfg``, ``rsp_valid``, ``rsp_data``, ``cfg_timeout``, ``tmo_hold``
     - input
     - 400 ps
     - 461.8 ps
     - a top register and up to 110 um of repeated spine wire
   * - ``iss_lookup_valid``, ``iss_lookup_channel``, ``iss_cfg_valid``
     - output
     - 640 ps
     - 221.8 ps
     - the issue decision into ``u_issue.pending``
   * - ``iss_req_valid``, ``iss_req_data``
     - output
     - 300 ps
     - 561.8 ps
     - straight into the request-path stage of the column
   * - ``crd_*``, ``evt_*``
     - output
     - 600 ps
     - 261.8 ps
     - credit counters and event counts, with room at both levels
   * - ``scan_en``, ``scan_in``
     - input
     - 400 ps
     - 461.8 ps
     - as the spine inputs
   * - ``scan_out``
     - output
     - 600 ps
     - 261.8 ps
     - as the credit outputs

The clock tree of the top balances each engine's clock pin, using the insertion delay of the engine's Liberty, against the top's own registers.

Reset
-----

A reset of the block is a reset of its only clock domain. The coprocessor, the PCS, the clusters and both ends of the pass-through bus keep running. While the block is in reset no port accepts a transfer: ``clu<i>_req_ready`` and ``clu<i>_rsp_valid`` are low, the PCS transmit side carries idle control words and received words are ignored. Every tag, queue, credit count and counter is cleared, and every register takes its reset value. Transactions outstanding at the reset get no response. ``clu<i>_req_ready`` is high in the first cycle after the reset ends, and requests are accepted from then on.

Responses to tags issued before the reset can still arrive, and new tags start again at zero. The drain keeps them from matching. It runs for ``drain`` cycles after the reset ends, during which received responses are discarded and no lookup is granted. Configuration packets are granted and executed during the drain, so software can shorten it. The drain must exceed the coprocessor's longest response time (below).

The pass-through bus has no reset and keeps its two-cycle latency through the block's reset.

Timeout, drain and credit limits
--------------------------------

The block's own rules depend on the coprocessor's longest response time T, as the Interface document defines it (Reset).

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - ``timeout`` >= T + 64 cycles
     - A tag that times out returns its credit, so the coprocessor must have finished with it. An early timeout would also drop a good response as stale.
   * - ``drain`` >= T
     - Every response to a request sent before the reset arrives before the drain ends.
   * - 1 <= ``limit[c]`` <= the coprocessor's buffer for channel c
     - A zero limit would stop a queue for good, and a configuration packet waiting behind a lookup in the skid register would never get in.

The 64 cycles cover the block's own part of the round trip, which the counter sees because it starts at the grant. From the grant to its last word at the PCS a request spends one cycle in the engine register, at most five in the request path, at most 7 x 1.75 = 12.25 behind the other FIFO entries and about four in framing, the output register and its own three words. From the closing control word to the tag check a response spends five cycles and at most three more behind other responses on the bus. That is about 30 cycles, and the 64-cycle margin is about twice the need. Cycles with ``pcs_tx_ready`` low are excluded by ``tmo_hold``.

The reset values of ``timeout`` and ``drain`` are ``16'hFFFF``, 65,535 cycles or 58.2 us at 1.125 GHz. They cover a coprocessor with T up to 65,471 cycles (58.2 us). Software writes smaller values for a faster coprocessor after each reset, ``drain`` first.

A response later than its timeout is stale as long as its tag's ring has not come round into the window again. That takes 65,536 - 256 = 65,280 allocations (255 laps of 256 tags), or at least 130,560 cycles at one allocation every two cycles. Within the largest timeout of 65,535 cycles an engine makes at most 32,768 allocations (128 laps), half the distance.

Each response lost in one engine costs that engine one full timeout, because the counter belongs to the oldest tag and restarts for the next. Two responses lost in one burst for the same engine hold its releases for two timeouts.

Modes and test
--------------

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` is low. In ``shift`` it is high, the clock is 10 ns, and every port has 4.0 ns of input and output delay, which leaves 5.97 ns for a port path after uncertainty. The scan ports are not timed in ``func`` apart from the engine's budgets above.

The design uses full scan with 37 chains. Each engine has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, and the top has five, chains 32 to 36. The plan gave the top four chains, but its first synthesis has 5,317 scan flops, which four chains of 1,200 cannot hold (DR-22). Chain k of engine i uses ``scan_in[4i+k]`` and ``scan_out[4i+k]``. No chain exceeds 1,200 flops, so a full load takes 12 us at 100 MHz. Chains are stitched after placement, in the order of placement, and the RTL ties the scan outputs low.

Clock gates are ``clock_gate`` wrappers around the kit's ICG cell, with the test enable on ``scan_en``. All flops are clocked during shift. Each SRAM wrapper gates its macro's clock with the access enable. The ``rst_n`` synchronizer is the ``sync_2ff`` wrapper, and its flops are scanned like the others. No flop has an asynchronous reset, because no ASAP7 scan flop has one. All functional resets are synchronous and pass through the D input, and ``rst_n`` does not disturb shift. Datapath registers whose contents are covered by valid bits have no reset.

Floorplan
---------

Widths are multiples of 0.432 um, which fits both the 0.054 um site and the M5 pitch, and heights are whole rows of 0.27 um. The routed utilization target of 53% applies to both levels. The clock tree, hold buffers, taps and repair add 8% to 24% to the scan netlist's cell area, so the first cut sizes each outline as (1.15 x scan-netlist cell area + SRAM area) / 0.53. The outlines were fixed at RTL freeze from the routed area of the first full pass, and they were set again after release 1.0 from that release's routed area.

A routed level meets the target when its utilization lies between 52.5% and 53.5% (``make check-utilization``). Below the band the outline is larger than its cells need, and above it the routing has less room than was planned. The band is wider than the grain of the outline, since one row of the 153-row spine moves the spine's utilization by 0.35 points and one row of the engine moves the engine's by 0.07 points. What is left, about half a point on either side of 53%, allows for the cell area to move between passes with hold repair and buffering. The 181-row spine of the first full pass, which was sized by its routing tracks, lay outside the band at 45.2% (on the earlier count, Top below).

Engine
^^^^^^

The engine's scan netlist is estimated at 3,100 um2 of cells. Its SRAMs take 16.72 x 42.0 = 702.2 um2 (256x64) and 16.72 x 84.0 = 1,404.5 um2 (256x128), 2,106.7 um2 together. The rule gives (1.15 x 3,100 + 2,107) / 0.53 = 10,702 um2. The width is 122 steps (52.704 um), which holds the SRAM column and the pins of each edge. The height is then 10,702 / 52.704 = 203.1 um, which is rounded up to 756 rows (204.12 um). The outline is 10,758 um2, and the expected routed utilization is (1.15 x 3,100 + 2,107) / 10,758 = 52.7%. That outline was fixed at RTL freeze. Release 1.0's routed engine filled 52.3% of its 754-row core (3,507.6 um2 of cells and taps and 2,106.7 um2 of SRAMs over 10,729.5 um2), below the band, since the skid change and the repairs of later passes left fewer cells than the first full pass. The outline was therefore set again from that routed area, at the same width. (3,507.6 + 2,106.7) / 0.53 = 10,593 um2 of core is 744.4 rows of 52.704 x 0.27 um, and a core of 744 rows (an outline of 746 rows, 201.42 um, 10,615.6 um2) gives 53.0%. The core keeps an even number of rows, so that its first and last rails keep the polarity of the outline fixed at freeze. At ``REQ_DEPTH`` = 14 the cells grow by about 3%. At the freeze height the rule then asks for 10,913 um2, two steps wider, and on release 1.0's routed area a width of 124 steps at the present height holds them at 53.2%.

The SRAMs form one column on the engine's west side, with the reorder buffer next to the spine edge and the context memory next to the cluster edge. Their signal pins are on M4 along the macro's west edge, and each macro is placed mirrored (MY) to face the logic.

Top
^^^

The plan estimated the top's scan netlist at 2,400 um2 and gave the spine 89 rows (24.03 um). The first synthesis has 3,986 um2, and the rule gives 1.15 x 3,986 / 0.53 = 8,649 um2, which is 37.9 um over the die width, or 141 rows (38.07 um). A first placement in the 89-row spine held only 63.6% of the top's cells there and missed setup by 58.9 ps at the pass-through outputs. The 141-row spine was then bound by its horizontal layers. M6 stood at 90% or more of its capacity over most of the spine after placement, and after the clock tree and hold repair, with about 54% of the spine's area in cells, global routing had not ended after 35 minutes. The spine is therefore 181 rows (48.87 um) over the full width, 11,147 um2, which gives its horizontal buses 28% more tracks.

Utilization of the top counts the standard cells whose origin lies in the spine, taps included, over the spine's area, on the routed database (``make check-utilization``). The spine is the band between the highest engine edge of the south row and the lowest of the north row, over the die's width. The cluster ports' buffers and the hold cells in the edge rows along the north and south die edges lie outside it and count in neither term; the check prints their area apart.

Until the twelfth pass the check divided every standard cell of the top, those outside the spine included, by the spine's area, and every figure of the passes before it is on that earlier count. On it, the outline fixed at freeze, a spine of 155 rows (41.85 um) in a die of 228.096 x 454.41 um, put the 5,038.3 um2 of routed cells of the first full pass at 52.8%, and release 1.0's routed top filled 51.8% of that spine (4,940.7 um2 of 9,545.8 um2), with 2,052 hold cells after the tree. On the same count a spine of 153 rows (41.31 um, 9,422.6 um2) was expected at 52.5% to 53.2% with 2,100 to 2,450 hold cells, the tenth pass's routed top read 52.2% there, and the eleventh pass's, on a die narrowed to 226.8 um (a spine of 9,369.1 um2), 52.46%. Of the ninth pass's placed cells 4,143 of 4,365 um2 lay in the spine, so the eleventh pass's figure stands for about 50.1% on the present count. The spine keeps an odd number of rows, as at freeze, so that the north row's engines sit on rails of the same polarity.

The spine spans the die, so the channels between the engines set its width as well. The channels carry no cells and none of the top's signal routing, only the grid's M5 and M7 pairs, and were narrowed from 10 steps to 9 (3.888 um), which gives the die of 226.8 um. On the present count the twelfth pass's routed top fills 50.0% of its 153-row spine after the ECO stage (4,685.2 um2 in the spine, 245.1 um2 outside it, ``build/ila_top/6_final.odb``), below the band of 52.5% to 53.5%, which would need a spine of about 145 rows. Smaller spines overflowed global routing: 152 rows (56 overflows after the tree, ``runs/pass10.rst``), 151 rows (274, ``runs/pass9.rst``), and channels of 8 steps (3.456 um), which overflowed after placement in the north band beside ``u_eng3``, where the shifted engines' cluster pins met the grid's M5 pairs (77, ``runs/pass11.rst``); at 9 steps the spine's M6 is at 95% of its free tracks in its worst tenth of the width. The spine is therefore bound by its routing, and the miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Derivation
   * - engine
     - 52.704 x 201.42 um
     - 122 steps, 746 rows (756 at freeze)
   * - channel between engines
     - 3.888 um, no cells
     - 9 steps, against the 12 um limit (10 steps, 4.32 um, up to the tenth pass)
   * - spine
     - 226.8 x 41.31 um (9,369.1 um2)
     - 153 rows from release 1.0's routed cells (155 fixed at freeze, 181 in the first full pass, 141 by the first-cut rule)
   * - edge rows
     - 2.16 um along the north and south edges
     - 8 rows, for the cluster ports' buffers
   * - edge columns
     - 2.16 um on the east and west edges
     - 5 steps, no rows beside the engines
   * - die
     - 226.8 x 448.47 um (101,713 um2)
     - 2 x 2.16 + 4 x 52.704 + 3 x 3.888 = 226.8 (525 steps), 2 x 2.16 + 2 x 201.42 + 41.31 = 448.47 (1,661 rows)

The south-row engines are placed R0 at y = 2.16 um, with the cluster edge at the die's south edge. The north-row engines are placed MX at y = 244.89 um, so their cluster edge is at the north edge and both rows face the spine, which runs from y = 203.58 um to 244.89 um. Engine i of a row starts at x = 2.16 + 56.592 i um. Every east and west pin faces the spine, so the edge columns beside the engines serve no port and hold no rows, which keeps the placer from spilling the east end's cells into them.

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - Span
   * - cluster port i, 380 pins
     - north (i = 0 to 3) or south (i = 4 to 7), on engine i's own segment
     - M5, two-track spacing (0.096 um)
     - 36.5 um of the 52.704 um segment
   * - ``pcs_*`` (262) and ``pt_out_data`` (512)
     - east, on the spine
     - M4 and M6, evenly spaced over the spine's tracks of both layers
     - the spine's height, y = 203.58 um to 244.89 um
   * - ``pt_in_data`` (512), ``clk``, ``rst_n``, ``scan_*`` (75)
     - west, on the spine
     - M4 and M6, as on the east edge
     - the spine's height
   * - engine spine edge, 399 pins
     - spine edge of the engine
     - M5, two-track spacing
     - 38.3 um, over the logic and the end of the SRAM column

The spine cannot carry the 512-bit bus, the 200-bit response bus and the request path on M4 and M6 alone. The top therefore also routes over the engines on M6 and M7, because engines stop at M5. The via stacks from the bumps take M6 and M7 tracks and are counted against the spine's capacity.

Power grid
----------

ASAP7 runs at 0.7 V typical. The bump array has a 50 um pitch in both directions and is centred on the die, with as many rows and columns as fit with each 16 um pad fully on the die. On the 226.8 um x 448.47 um die that is five columns from x = 13.4 um and nine rows from y = 24.235 um, 45 bumps. Rows alternate between rails. VDD takes the rows at y = 24.235, 124.235, 224.235, 324.235 and 424.235 um (25 bumps), and VSS the rows at 74.235, 174.235, 274.235 and 374.235 um (20 bumps). The VDD row at 224.235 um runs along the middle of the spine.

M8 and M9 carry only power, as full meshes of both rails over the whole die (Power grid document, Top grid). Each bump pad lies over three M9 straps of its own rail. M6 and M7 carry sparse straps over the whole die and the via stacks down to the engines' M5 straps. Each engine's grid has follow-pin rails on M1 and M2 and vertical M5 straps, which are its supply pins. The M5 straps cross the SRAMs' M4 supply stripes, and extra straps run along each SRAM's pin edge, where the clock buffers gather.

The static drop limit is 3% of the supply at 1.25 times peak power. Static drop scales with current, so the limit at peak power is 3 / 1.25 = 2.4% (16.8 mV at 0.7 V). The drops of the levels add. The engine takes 0.4% (2.8 mV) from its M5 pins to its cells, and the top takes 2.0% (14.0 mV) from the bumps to the engine pins and to its own cells. Peak power is the workload run with every cluster busy, responses at full rate and half of the pass-through bits toggling each cycle. The SRAMs are taken at 1.6 mW per 256x64 macro and 2.6 mW per 256x128 macro, 4.2 mW per engine and 33.6 mW for the block. The split between the levels is checked against the first IR run of both levels and changed only through the design review.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Engine
     - Top
   * - cells
     - 23,000 at ``REQ_DEPTH`` = 12, about 360 per queue entry
     - 26,400, by unit below
   * - flops
     - 4,620 (1,155 per chain), 4,932 at ``REQ_DEPTH`` = 14 (1,233 per chain, over the limit of 1,200 with four chains)
     - 5,313, in five chains of at most 1,200
   * - SLVT share
     - at most 35% of cells
     - at most 35% of cells, and of the whole block
   * - utilization, routed
     - 52.5% to 53.5% of the core, cells and SRAMs
     - 52.5% to 53.5% of the spine, cells only
   * - timing
     - 888.8 ps at SS with scan, clock gates, OCV and uncertainty
     - the same, and placed slack no worse than -44 ps (5% of the period) before routing starts
   * - IR drop at peak
     - 0.4%
     - 2.0%
   * - response latency
     - 
     - 10 cycles planned, 12 allowed
   * - throughput
     - 500 per 1,000 cycles for one engine (418 responses with responses out of order, a miss)
     - 571 per 1,000 cycles each way

The block has 8 x 23,000 + 26,400 = 210,400 cells. The top's figure is its synthesis by the flow (``make top-synth``, ``synth_stat.txt``): 26,364 standard cells, of which 5,313 are flops, besides the eight engine instances. The plan gave 18,000 without a breakdown, and two costs stand out against it. Every flop maps to ``DFFHQNx1``, which has only an inverted output, and 2,989 of the netlist's 3,479 inverters sit at a flop's output. The six CRC24 networks (64 and 128 bits wide, three on each link side) take 3,508 cells. The 5,313 scan flops do not fit four chains of 1,200, so the top has five chains (see Modes and test), and the packer FIFO keeps its eight entries.

The table gives each unit with its submodules from a synthesis of the same RTL by the flow's script with its two flattening steps left out (``make top-synth-units``). The units add up to 28,162 cells, 1,798 (7%) more than the flat netlist, because the flat synthesis shares and removes logic across unit boundaries.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Main content
   * - ``top_txpack``
     - 7,969
     - 1,575
     - the eight-entry FIFO of 159 bits, two word slots (538 cells), CRC24 (1,754 cells)
   * - ``top_issue``
     - 5,895
     - 399
     - 16 outstanding counts with their limit compares, the round robin and the slot rule
   * - ``top_rxparse``
     - 5,764
     - 808
     - the response entries, framing and CRC24 (1,754 cells)
   * - ``top_cfg``
     - 3,395
     - 518
     - registers, error counters and the answer queue
   * - ``top_pass``
     - 2,048
     - 1,024
     - two 512-bit stages, one inverter for each flop
   * - ``top_reqpath``
     - 1,963
     - 637
     - four 160-bit stages
   * - ``top_rsproute``
     - 963
     - 328
     - the route and spine registers of the response bus
   * - ``top_reset``
     - 154
     - 22
     - the synchronizer, the reset registers and the drain counter
   * - ``ila_top``
     - 11
     - 0
     - ties and glue outside the units
   * - sum
     - 28,162
     - 5,311
     -

Verification
------------

A reference model comes before the RTL. It is a transaction-level SystemVerilog package that the testbench's scoreboard uses to predict every cluster response, every link request, each credit count and each error counter. The top-level testbench is self-checking and is written from this specification and the Interface document. The engine is tested where it stands, in the top's testbench, and ``dut.u_eng0`` is the instance whose power is reported.

The tag, credit and release protocol is model-checked in Murphi before the RTL, at two engines, two channels and a ring of four slots. One model covers the messages (requests, responses, credits, CRC loss, timeouts, late responses, configuration and reset with drain), and one covers the engine pipeline cycle by cycle. They check that each issued lookup returns one credit, that a released response carries its own request's result, that release follows tag order, and that the block cannot deadlock. The Models document gives what each model leaves out and what it found, and every counterexample becomes a testbench case.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload``
     - all clusters busy, responses fully out of order, PCS always ready, limits raised by configuration first, half the pass-through bits toggling. Prints ``FIGURE req_per_kcycle`` and ``FIGURE rsp_per_kcycle`` over a window of 4,000 periods of seven cycles. In that window ``pt_in_data`` must toggle exactly 256 bits in every cycle, every cluster must present a request in every cycle, and no engine may deliver less than 90% of an even share. The window is the peak activity for power, and its bounds and each engine's rate are printed (``FIGURE peak_from_ns``, ``peak_to_ns``, ``pt_toggle_bits_per_cycle``, ``engine_min_rsp_per_kcycle``, ``engine_max_rsp_per_kcycle``).
   * - ``+test=latency``
     - idle latency of the oldest tag alone in its burst, on every engine and in both word positions. Prints ``FIGURE idle_latency_cycles``.
   * - ``+test=issue``
     - request-path collisions from all and from random sets of clusters presenting in one cycle, the fairness pattern with ``u_eng0``, ``u_eng2`` and ``u_eng4`` busy behind a full FIFO, mixed-column sets that must carry the block rate and share it within a factor of 1.5, and all engines on one channel. Every link request is checked against the model.
   * - ``+test=stall``
     - ``pcs_tx_ready`` dropping at random and held low for 1,500 and 900 cycles, longer than the 600-cycle timeout, with generous credits. Nothing is lost or merged and no tag times out. Random ``clu<i>_rsp_ready`` on every port and gaps in ``pcs_rx_valid``.
   * - ``+test=config``
     - reset values, writes and read-back, every refused write, counter clears, the reserved opcode on clusters 1 to 7, answers in tag order among lookups, ``burst_size`` 1, configuration beside back-to-back link responses, and configuration tags that time out on a busy response bus after their write took effect.
   * - ``+test=starve``
     - a channel at limit 1 with its credit held and cluster 0's queue full, a refused write of zero, the configuration write that restores the channel, and a limit lowered below the outstanding count.
   * - ``+test=errors``
     - first, after a reset with ``drain`` = 8, four lookups on each cluster answered in bursts with the standard CRC24, every one delivered with its result and ``crc_errors`` at zero, and the CRC24 of every transmitted control word (idle in reset and between bursts, burst control words that close nothing, closing words). Then duplicate, stale and unknown-engine responses, a burst with a bad CRC whose tags time out and return their credits, framing errors, configuration answers returning no credit, and every count and counter read after the drain.
   * - ``+test=reset``
     - reset in mid-traffic while the coprocessor model answers old tags, none of them delivered, pass-through data through the reset, an access in the first cycle after reset, the reset value of ``drain`` and its shortening by a configuration write during the drain.
   * - ``+test=timeout``
     - unissued lookups waiting far longer than the timeout without timing out, timeouts of issued tags with exact counts per channel and engine, responses meeting their own timeout at every offset, timeouts held by ``clu_rsp_ready`` and a late response counted stale.
   * - ``+test=single``
     - one busy cluster presenting in every cycle, each window 4,000 cycles after 800 of warm-up: with responses 100 cycles late in request order at least 1,980 requests accepted and 1,980 responses delivered (500 per 1,000 less 1%), and with responses 30 to 200 cycles late in random order at least 1,640 of each (the 418 per 1,000 of Throughput less the spread over seeds); the run prints each count's shortfall against 2,000. Then pairs of busy clusters carrying the block rate, a response late by more than one lap of the tag ring, and ``clu_rsp_ready`` at 30% on the busy port.
   * - ``+test=redrain``
     - writes of ``drain`` after the drain has ended, first 16'hFFFF and then the cycles since the reset plus 2,000, with every cluster busy. Lookups keep being sent (no gap over 64 cycles while lookups wait) and every response is delivered with its result.
   * - ``+test=fairness``
     - the busy sets {0, 1, 3, 4, 5}, {3, 4, 6}, {0, 2, 4, 6, 7}, {1, 2, 3, 4, 6} and {0, 1, 2, 3, 4, 6} behind a full packer FIFO, each engine's grants over 1,400 cycles within 4:3 of every other's, and at least 795 grants in all, since the link takes 800 requests in 1,400 cycles and a grant withheld while the turn holder's slot is free loses one.

The runs program short values of ``timeout`` and ``drain`` to fit the testbench's time budget, except where the reset value is the subject. The RTL carries three assertions: no grant for an item not presented (engine), no request-path slot written twice, and no packer FIFO overflow.

Sign-off runs the testbench on the RTL, the synthesized netlist and the final netlist, measures line and branch coverage and draws mutants. A surviving mutant gets a better test, and the design is not changed to remove it. A mutant that changes only what this specification leaves free is answered where the specification says so and why: the oldest slot's valid bit in the cycle after an allocation into an empty ring (Response side), the lookup channel and head index of an empty request queue (Engine units), and the cycle in which a credit return first counts in the grant decision and the reset value of the registered return counts (Issue loop). The project's own scripts cover the rest:

- scan shift simulation of every one of the 37 chains on the final netlist at 100 MHz, checking continuity and length,
- a short four-state simulation in Icarus in which no control output (``clu<i>_req_ready``, ``clu<i>_rsp_valid``, ``pcs_tx_ctl``, ``pcs_tx_data``) is unknown after reset,
- flat timing of the top with the engines' final netlists and parasitics in place of their abstracts,
- the IR map of both rails at instance resolution, with the drop around each SRAM edge,
- utilization, the Vt mix, the pass-through register count and the floorplan targets.

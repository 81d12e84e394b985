Interface
=========

Getxo-ILA has one clock, ``clk``, and one reset input, ``rst_n``. Every other port is sampled or driven on the rising edge of ``clk``. A value written as ``8'hFF`` is a Verilog literal, and bit ranges count from 0 at the least significant bit.

Top ports (``ila_top``)
-----------------------

Each of the eight cluster ports ``clu<i>_`` (i = 0 to 7) belongs to engine ``u_eng<i>``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 888.8 ps in ``func`` and 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - Block reset, active low, asynchronous to ``clk``
   * - ``clu<i>_req_valid``
     - in
     - 1
     - A request is presented
   * - ``clu<i>_req_ready``
     - out
     - 1
     - The engine accepts the request in this cycle
   * - ``clu<i>_req_data``
     - in
     - 192
     - Request, see `Cluster words`_
   * - ``clu<i>_rsp_valid``
     - out
     - 1
     - A response is presented
   * - ``clu<i>_rsp_ready``
     - in
     - 1
     - The cluster takes the response in this cycle
   * - ``clu<i>_rsp_data``
     - out
     - 184
     - Response, see `Cluster words`_
   * - ``pcs_tx_data``
     - out
     - 128
     - Two words to the PCS, bits 63:0 first
   * - ``pcs_tx_ctl``
     - out
     - 2
     - Bit k set marks word k as a control word
   * - ``pcs_tx_ready``
     - in
     - 1
     - The PCS takes ``pcs_tx_data`` in this cycle
   * - ``pcs_rx_data``
     - in
     - 128
     - Two words from the PCS, bits 63:0 first
   * - ``pcs_rx_ctl``
     - in
     - 2
     - Bit k set marks word k as a control word
   * - ``pcs_rx_valid``
     - in
     - 1
     - ``pcs_rx_data`` and ``pcs_rx_ctl`` hold two words in this cycle
   * - ``pt_in_data``
     - in
     - 512
     - Pass-through bus from the traffic manager
   * - ``pt_out_data``
     - out
     - 512
     - Pass-through bus to the packet buffer
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 37
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 37
     - Scan chain outputs

Both valid/ready ports follow the usual handshake. A transfer takes place at a rising edge where valid and ready are both high. Valid never waits for ready, and once valid is high the data and valid hold until the transfer. The block keeps this rule on ``clu<i>_rsp_*`` and relies on it on ``clu<i>_req_*``. ``clu<i>_req_ready`` is a register output and does not depend on ``clu<i>_req_valid`` or on the request's opcode.

Scan chain k of engine i is ``scan_in[4i+k]`` to ``scan_out[4i+k]`` (k = 0 to 3). Chains 32 to 36 hold the top's own flops. The top has five chains of its own, because its 5,317 scan flops would need 1,330 in each of four, over the limit of 1,200 a chain. In the RTL the scan outputs are tied low and the scan inputs drive nothing; the chains are stitched after placement.

Engine ports (``ila_engine``)
-----------------------------

The engine has the cluster ports of the top without the ``clu<i>_`` index (``clu_req_valid`` and so on) and the following ports on its spine edge. All engine outputs come straight from registers, except ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset register for this engine
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - Scan
   * - ``iss_lookup_valid``
     - out
     - 1
     - The request queue holds a lookup
   * - ``iss_lookup_channel``
     - out
     - 4
     - Channel of the oldest queued lookup
   * - ``iss_cfg_valid``
     - out
     - 1
     - The configuration holding register is full
   * - ``iss_grant_lookup``
     - in
     - 1
     - Send the oldest lookup
   * - ``iss_grant_cfg``
     - in
     - 1
     - Send the held configuration packet
   * - ``iss_req_valid``
     - out
     - 1
     - ``iss_req_data`` holds a granted request
   * - ``iss_req_data``
     - out
     - 156
     - ``{opcode[7:0], channel[3:0], tag[15:0], key[127:0]}``, all zero when ``iss_req_valid`` is low
   * - ``rsp_valid``
     - in
     - 1
     - This engine's valid bit of the response bus
   * - ``rsp_data``
     - in
     - 192
     - Response bus words, ``{word0, word1, word2}``
   * - ``cfg_timeout``
     - in
     - 16
     - Timeout in cycles, from the top's register
   * - ``tmo_hold``
     - in
     - 1
     - Timeout counting stops while high
   * - ``crd_rsp_valid``, ``crd_rsp_channel``
     - out
     - 1, 4
     - One credit returned for an accepted response
   * - ``crd_tmo_valid``, ``crd_tmo_channel``
     - out
     - 1, 4
     - One credit returned for a timed-out lookup
   * - ``evt_stale``
     - out
     - 1
     - A response was dropped as stale
   * - ``evt_duplicate``
     - out
     - 1
     - A response was dropped as a duplicate
   * - ``evt_timeout``
     - out
     - 1
     - A tag was released with timeout status

The top registers each grant before it reaches an engine. A grant in cycle t refers to what the engine presented in cycle t-1, and the engine drives ``iss_req_valid`` and ``iss_req_data`` in cycle t+1. The engine takes at most one grant per cycle, and never both grants at once. A grant for an item that the engine did not present is a design error, checked by an assertion in the engine.

Cluster words
-------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - request (``clu_req_data``)
     - 191:184
     - opcode
   * -
     - 183:180
     - channel (16 lookup channels)
   * -
     - 179:128
     - context, returned unchanged with the response
   * -
     - 127:0
     - key
   * - response (``clu_rsp_data``)
     - 183:180
     - status
   * -
     - 179:128
     - context of the request
   * -
     - 127:0
     - result

Opcode ``8'hFF`` marks a configuration packet. Every other opcode is a lookup and is passed to the coprocessor unchanged.

Tags
----

An engine gives every accepted request, lookup or configuration, the next tag of its ring. A tag is 16 bits, ``{generation[7:0], index[7:0]}``, and is the low 16 bits of the engine's allocation pointer. The release pointer follows in allocation order. A tag is outstanding when ``(tag - release_pointer) mod 65536`` is less than ``allocation_pointer - release_pointer``. At most 256 tags are outstanding in one engine, so the index addresses the context memory and the reorder buffer.

Link words
----------

``pcs_tx_data`` and ``pcs_rx_data`` carry word 0 in bits 63:0 and word 1 in bits 127:64, and word 0 is the earlier word of the link. A request and a response each take three data words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Request
     - Response
   * - 0
     - 63:60
     - opcode[7:4]
     - status
   * - 0
     - 59:56
     - opcode[3:0]
     - zero
   * - 0
     - 55:52
     - channel
     - channel
   * - 0
     - 51:48
     - engine (0 to 7)
     - engine
   * - 0
     - 47:32
     - tag
     - tag
   * - 0
     - 31
     - zero
     - local flag, see below
   * - 0
     - 30:0
     - zero
     - zero
   * - 1
     - 63:0
     - key[127:64]
     - result[127:64]
   * - 2
     - 63:0
     - key[63:0]
     - result[63:0]

The coprocessor echoes channel, engine and tag. The local flag (bit 31 of response word 0) is set only by ``top_cfg`` on its own answers inside the block. ``top_rxparse`` clears it in every response that comes from the PCS, so a response from the link never carries it.

A control word has these fields. The layout follows the Interlaken burst and idle control words (Interlaken Protocol Definition, section 5.3), of which this block uses only the fields below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value sent
   * - 63
     - control
     - 1
   * - 62
     - type
     - 1 for a burst control word, 0 for an idle control word
   * - 61
     - SOP
     - 1 when the word opens a burst (burst control word only)
   * - 60:57
     - EOP format
     - ``4'b1000`` when the word closes a burst, else ``4'b0000``
   * - 56:24
     - reserved
     - 0
   * - 23:0
     - CRC24
     - the inverted CRC24 of the data words since the previous control word and of this word, in every control word

Bursts
------

A burst is a burst control word with SOP set, followed by the data words of one or two requests (three or six words). The next control word closes the burst. It carries EOP format ``4'b1000`` and the burst's CRC24, and it is either a burst control word that opens the next burst or an idle control word. Between bursts the transmitter sends idle control words with EOP format zero.

CRC24 is the Interlaken CRC-24, with the polynomial x^24 + x^21 + x^20 + x^17 + x^15 + x^11 + x^9 + x^8 + x^6 + x^5 + x + 1 (``24'h328B63``), a start value of ``24'hFFFFFF`` and a final inversion (XOR with ``24'hFFFFFF``). Every control word carries it, whether idle, a burst control word with or without SOP, or a closing word. It runs over the data words since the previous control word in link order and then over the control word itself with bits 23:0 taken as zero. Each word enters bit 63 first. The receive side compares the field of a closing word with the inverted CRC of its burst.

Transmit side
^^^^^^^^^^^^^

``pcs_tx_data`` and ``pcs_tx_ctl`` always carry two words. The PCS takes them in every cycle in which ``pcs_tx_ready`` is high. In a cycle with ``pcs_tx_ready`` low the block holds both words unchanged. While nothing is queued the block sends idle control words. In reset the block sends idle control words whatever ``pcs_tx_ready`` is. A burst holds at most ``burst_size`` requests (register ``8'h10``). The packer never waits for a second request. It closes a burst with one request when no second request is queued at the time the burst's data words begin.

With ``burst_size`` = 2 and requests always queued the link carries bursts of two back to back: seven words, four transactions, every 3.5 cycles. That is 571.4 requests per 1,000 cycles. A burst's data words are contiguous.

Receive side
^^^^^^^^^^^^

``top_rxparse`` reads two words in every cycle with ``pcs_rx_valid`` high and ignores the cycle otherwise. Its rules:

- A data word while no burst is open is a framing error and is discarded.
- A control word while a burst is open closes it. Without EOP format ``4'b1000`` the burst is dropped as a framing error.
- A control word with SOP opens a new burst even when it closes the previous one as a framing error.
- A control word with EOP format ``4'b1000`` while no burst is open is ignored.
- A closed burst with other than three or six data words is dropped as a framing error.
- A closed burst whose CRC24 differs is dropped and counted as a CRC error.
- A response whose engine field is 8 or more is dropped and counted as a framing error. The other responses of its burst are kept.
- The responses of a good burst go to the response bus in link order. None reaches an engine before its burst's CRC has been checked.

The block returns no credit for a dropped burst. Its tags time out (see `Timeouts`_).

Credits and issue
-----------------

Each channel c has a credit limit ``limit[c]`` (registers ``8'h00`` to ``8'h0F``) and an outstanding count ``outstanding[c]`` (read at ``8'h30`` to ``8'h3F``). A lookup on channel c can be granted only while ``outstanding[c] < limit[c]``. The count rises by one at each lookup grant and falls by one at each credit return on ``crd_rsp_*`` or ``crd_tmo_*`` of any engine. Configuration grants and configuration answers never change it. A configuration write changes only the limit, so a limit below the count stops the channel's grants until enough credits return. A return that finds the count at zero leaves it at zero. That can only follow a coprocessor fault, such as a wrong channel echoed in a response.

Every issued lookup returns exactly one credit: either on ``crd_rsp_*`` when its response is accepted, or on ``crd_tmo_*`` when it times out. A response that is dropped returns nothing.

``top_issue`` grants at most one engine in each cycle. An engine is eligible when it presents a held configuration packet, or a lookup whose channel has credit, and was not granted in the previous cycle. A held configuration packet goes ahead of that engine's lookup. The grant also needs a free entry in the packer's request FIFO, counting every request already granted and not yet sent, and a free request-path slot at the engine's column. Engines ``u_eng0`` to ``u_eng3`` are columns 0 to 3 from west to east, and so are ``u_eng4`` to ``u_eng7``. A request granted to column c in cycle t reaches the packer in cycle t + 5 - c, so column c is refused in cycle t if column c - k was granted in cycle t - k (k = 1 to 3).

Eligible engines are served in round-robin order. An engine that is refused only because its slot is taken keeps its turn. Until it is granted, no engine in a column west of it is granted, because only those grants can take its slots, so it is granted within three cycles in which it is eligible. An engine granted while another waits for its slot gives up its own next turn, so it is not served twice in one round.

Responses
---------

The response bus carries the three words of one response and one valid bit per engine. In each cycle at most one engine's valid bit is high. When a response from the link and an answer from ``top_cfg`` are ready in the same cycle, the response from the link goes first and the answer waits.

An engine checks each response addressed to it against its ring:

- A tag that is not outstanding is dropped as stale (``evt_stale``). This includes a wrong generation, a tag already released and a tag not yet allocated.
- A tag that is outstanding with its valid bit already set is dropped as a duplicate (``evt_duplicate``).
- Otherwise the result and status are stored, the valid bit is set and, unless the local flag is set, one credit is returned on ``crd_rsp_*`` for the response's channel field.

The engine releases tags in allocation order to ``clu_rsp_*``, each with the context of its request. ``clu_rsp_valid`` comes from a register and holds its word while ``clu_rsp_ready`` is low.

Timeouts
^^^^^^^^

The oldest outstanding tag counts cycles while it has been issued to the top and ``tmo_hold`` is low. A tag is issued once its grant has reached the engine. When the count reaches or exceeds ``cfg_timeout`` before a response is accepted, the tag is released with status ``4'hF`` and result zero and, unless its opcode is ``8'hFF``, one credit is returned on ``crd_tmo_*`` for the channel of its context word. The count restarts at zero for each new oldest tag. The timeout takes effect in the cycle in which the tag can leave, that is with its context word fetched and room in the output register or its skid entry. A response accepted before that cycle is delivered instead. For a tag that is the oldest from its grant in cycle t, ``evt_timeout`` and ``crd_tmo_*`` are high in cycle t + ``cfg_timeout`` + 3, one cycle later for each cycle with ``tmo_hold`` high, if the tag can leave then. A response that reaches the engine's tag check in the cycle in which its tag times out is dropped as stale, so exactly one of the two returns the credit. A configuration packet whose tag times out may still have been executed, so software reads the register back.

``tmo_hold`` is high two cycles after each cycle in which ``pcs_tx_ready`` is low, so that requests that wait in the packer do not time out. The timeout must exceed the coprocessor's longest response time by at least 64 cycles, which covers a full packer FIFO and the request and response paths.

Configuration
-------------

A configuration packet is a request with opcode ``8'hFF`` on cluster 0. It takes a tag like a lookup, waits in the engine's one-entry holding register instead of the queue, is granted without credit, and is executed by ``top_cfg``. Its answer carries its own tag and comes back on the response bus with the local flag set, so it is released in tag order with the other responses. A packet with opcode ``8'hFF`` on any other cluster is answered with status ``4'hE`` and result zero, and changes nothing. The channel and context of a configuration packet are not used, and the context comes back with the answer.

.. list-table::
   :header-rows: 1

   * - Key bits
     - Field
   * - 127:120
     - command: ``8'h01`` read, ``8'h02`` write
   * - 119:112
     - register address
   * - 31:0
     - write data
   * - others
     - ignored

The answer's result holds the register's value after the command in bits 31:0 and zero above, and is zero in an answer with status ``4'hE``. Its status is ``4'h0``, or ``4'hE`` for an unknown command, an unknown address, a write to a read-only register or a value that the register does not accept, including data with bits set above the register's width. An answer with status ``4'hE`` leaves every register unchanged.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Reset
     - Access
     - Function
   * - ``8'h00`` + c
     - ``limit[c]``
     - 8
     - 1
     - read, write
     - Credit limit of channel c (c = 0 to 15). Zero is refused, so every queue drains.
   * - ``8'h10``
     - ``burst_size``
     - 2
     - 2
     - read, write
     - Requests per burst, 1 or 2
   * - ``8'h11``
     - ``timeout``
     - 16
     - ``16'hFFFF``
     - read, write
     - Timeout in cycles. Zero is refused.
   * - ``8'h12``
     - ``drain``
     - 16
     - ``16'hFFFF``
     - read, write
     - Drain time after reset, in cycles
   * - ``8'h20``
     - ``crc_errors``
     - 16
     - 0
     - read, write clears
     - Bursts dropped for CRC24
   * - ``8'h21``
     - ``framing_errors``
     - 16
     - 0
     - read, write clears
     - Framing errors and unknown engines
   * - ``8'h22``
     - ``stale_drops``
     - 16
     - 0
     - read, write clears
     - Stale responses, all engines
   * - ``8'h23``
     - ``duplicate_drops``
     - 16
     - 0
     - read, write clears
     - Duplicate responses, all engines
   * - ``8'h24``
     - ``timeouts``
     - 16
     - 0
     - read, write clears
     - Tags released by timeout, all engines
   * - ``8'h30`` + c
     - ``outstanding[c]``
     - 9
     - 0
     - read
     - Lookups of channel c granted and not yet credited

Counters saturate at ``16'hFFFF``. A write to a counter clears it whatever the data and answers zero, and an event that meets the clear is counted after it. Configuration takes effect ahead of older lookups still queued in engine 0, and its answer keeps tag order.

Status codes
------------

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - ``4'h0`` to ``4'hD``
     - From the coprocessor, passed through unchanged. ``4'h0`` is also a good configuration answer.
   * - ``4'hE``
     - Configuration error, set by the block
   * - ``4'hF``
     - Timeout, set by the block

The coprocessor must not send ``4'hE`` or ``4'hF``.

Reset
-----

``rst_n`` passes a two-flop synchronizer in ``top_reset`` and then one register next to each engine and one for the top's own logic. The block is in reset from at most four cycles after ``rst_n`` falls until at most four cycles after it rises. In reset:

- ``clu<i>_req_ready`` and ``clu<i>_rsp_valid`` are low, and no request is accepted.
- ``pcs_tx_data`` carries idle control words, and received words are ignored.
- Every tag, queue, credit count and counter is cleared and every register takes its reset value.
- The pass-through bus keeps running with its two-cycle latency, because neither of its ends is reset with this block.

A reset of the block leaves the coprocessor running, so responses to tags issued before the reset can still arrive. After the reset ends the drain runs for ``drain`` cycles (reset value ``16'hFFFF``). During the drain every received response is discarded without a count, no lookup is granted, and configuration packets are executed, so software can shorten the drain by writing ``drain``. CRC and framing errors are counted during the drain as at other times. The drain ends once after each reset, when the cycles since the reset ended reach the register's value, and does not start again until the next reset. A later write of ``drain`` changes the register and nothing else. Requests are accepted from the first cycle after reset, and lookups wait in the queues until the drain ends. ``drain`` must exceed the coprocessor's longest response time T. T is counted in core cycles from the cycle in which the PCS takes a request's last word to the cycle in which the closing control word of the burst with its response is on ``pcs_rx_data``, with cycles of low ``pcs_rx_valid`` included. Transactions that were outstanding at the reset get no response.

Pass-through bus
----------------

``pt_out_data`` in cycle t + 2 equals ``pt_in_data`` in cycle t, bit for bit. The bus has exactly two register stages, no reset and no enable.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Case
     - Outcome
   * - tag
     - two responses for one tag
     - The first is accepted. The second is a duplicate before the tag's release and stale after it.
   * - tag
     - a response and the timeout in one cycle
     - The timeout wins and the response is stale. One credit either way.
   * - channel credit
     - grants from two engines
     - One grant per cycle, so the second waits a cycle and is granted only if credit is left
   * - channel credit
     - a grant and a return in one cycle
     - Both apply to ``outstanding[c]``
   * - channel credit
     - a limit write while lookups are outstanding
     - Only the limit changes
   * - engine
     - a configuration packet and a lookup both held
     - The configuration packet is granted first
   * - request-path slot
     - two grants reaching the packer in one cycle
     - Never happens. The later grant is refused and the refused engine keeps its turn.
   * - reorder buffer port
     - a response write and a release read
     - The write goes first. Link responses for one engine can fill three consecutive cycles (a burst of two followed by a burst of one), never four, and a configuration answer can take the cycle after them. Release reads therefore wait for link responses as well as for configuration answers.
   * - context memory port
     - a request write and a context prefetch read
     - The write goes first. An engine accepts at most one request every two cycles, so the prefetch is served within one cycle.
   * - response bus
     - a link response and a configuration answer
     - The link response goes first
   * - configuration register
     - two configuration packets
     - Executed in grant order. Only cluster 0 can write.

Rates and latency
-----------------

With all clusters busy, credit on every channel and ``pcs_tx_ready`` always high, the block sends and receives four transactions every seven cycles (571 per 1,000 cycles). One engine completes at most one transaction every two cycles, so the block rate needs two or more busy clusters. A PCS that drops ``pcs_tx_ready`` lowers the rate in proportion and loses nothing.

Response latency is counted from the cycle in which a response's word 0 is on ``pcs_rx_data`` to the cycle in which ``clu<i>_rsp_valid`` rises. For the oldest tag, with the response alone in its burst and no other traffic, it is at most 12 cycles.

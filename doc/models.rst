Protocol models
===============

The tag, credit and release protocol is checked by two Murphi models in ``model/``, written from this specification before the RTL. ``make model`` builds them with Rumur (Debian package ``rumur``, installed by the Makefile when missing), compiles the generated C with ``-O2 -mcx16`` and runs each verifier on four threads. ``make -C model fault-check`` runs the message model with a planted fault and passes only when the model fails. Neither target is part of CI.

Message model
-------------

``model/messages.m`` holds the transactions of two engines and the top, with the coprocessor and the link as an unordered pool of responses. Every rule is one message or one decision, so any interleaving is explored.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - engines
     - 2, configuration on engine 0 only
     - 8
   * - lookup channels
     - 2
     - 16
   * - tag ring
     - 3 slots, counted from the release pointer
     - 256 slots, 8-bit generation
   * - request queue
     - 2 entries and the configuration holding register
     - ``REQ_DEPTH`` and the holding register
   * - credit limit
     - 1 or 2, written by configuration
     - 1 to 255
   * - responses in flight
     - 3, including duplicates
     - bounded by credits
   * - block resets
     - at most one per run, with up to two responses from before it
     - any

The coprocessor answers in any order, duplicates a response, loses a response (a burst that fails its CRC), or answers after the tag has timed out. Any issued oldest tag can time out at any time. Configuration packets are granted without credit, also during the drain, and answered by ``top_cfg`` with the local flag. A limit write can set either channel's limit below its outstanding count. A block reset clears the engines and the top, leaves the responses in flight, and starts the drain.

The model checks these properties in every state:

- ``outstanding[c]`` is never negative and never above ``limit[c]``, unless a limit write lowered the limit below the count.
- ``outstanding[c]`` equals the number of issued lookups on channel c that have neither an accepted response nor a timeout, so every issued lookup returns exactly one credit.
- An accepted response belongs to an issued tag of the same kind, carries its request's channel and never comes from before the reset. Each of these is an error in the rule that accepts the response, as is a configuration answer for a lookup or a link response for a configuration tag.
- No lookup is granted during the drain.
- No state is a deadlock (Rumur's stuttering check), and in the one-channel run each engine can always reach a state with no outstanding tag (Rumur ``liveness``). Such a run starts twice, once with the reset available and once without, so the reset never empties an engine in place of the protocol.

The tag ring is stored relative to the release pointer, because every rule depends only on the distance of a tag from it. A response to a released tag is therefore removed from the pool as stale, and the generation compare itself is checked in the pipeline model. The drain is taken to outlast the coprocessor, so it ends only when no response from before the reset is left, and such a response arriving after the drain is an error.

Pipeline model
--------------

``model/pipeline.m`` holds one engine cycle by cycle. One rule firing is one clock cycle, and the rule's parameters are the inputs of that cycle: the cluster request, the grant, the response on the bus, ``clu_rsp_ready`` and the expiry of the timeout counter.

.. list-table::
   :header-rows: 1

   * - Unit
     - Model
   * - ingress
     - registered ``clu_req_ready``, skid register, tag allocation and context write one cycle later, so at most one request every two cycles
   * - request queue
     - 2 lookups in tag order and the configuration holding register, presented one cycle before a grant, no grant in the cycle after a grant
   * - tag ring
     - 4 slots with a 1-bit generation (3-bit pointers), window rule of the Tags section
   * - context memory
     - single port, request write first, prefetch of the two oldest tags, read data valid only in the cycle after the read
   * - reorder buffer
     - single port, response write one cycle after the tag check and ahead of the release read, read data valid only in the cycle after the read
   * - tables
     - valid bitmap and status per slot in flops
   * - release
     - in order, one read stage and the output register with ``clu_rsp_ready`` backpressure
   * - timeout
     - oldest tag while issued and not valid, issued taken from the queue head and the holding register
   * - responses
     - any tag, at most two responses in any three cycles, configuration answers included, and never a link response to an unissued or configuration tag

Memory words hold the tag that wrote them, so the output register checks that the released result and context belong to the released tag. A word becomes undefined when its tag is released, so a read of an old word is an error as well. The model also checks that a slot is never allocated while its tag is outstanding or its valid bit is set, that tags leave in allocation order, that each tag returns at most one credit and a released lookup exactly one, that a timeout never finds the oldest context word missing, that the issued rule for the oldest tag agrees with the grants received, and that a valid bit is set only on an outstanding tag. Progress is checked as a bound: the release read never waits more than two cycles for the reorder buffer port once the oldest tag is valid and the output stage is free.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Wall time (4 threads)
     - Result
   * - messages, 2 channels
     - 6,440,692
     - 67,561,186
     - 174 s
     - no error
   * - messages, 1 channel, with liveness
     - 183,196
     - 1,750,975
     - 10 s
     - no error
   * - pipeline
     - 1,558,888
     - 44,780,360
     - 79 s
     - no error
   * - messages, planted fault, 1 channel
     - stops at the first error
     -
     - under 1 s
     - fails as required

The planted fault returns a credit for every configuration answer. The model then fails with ``invariant "credit count never negative or above its limit" failed`` after one configuration packet.

Findings
--------

Each counterexample below was decided as a fault of the specification or of the model. The testbench cases named are the ones that cover it.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Decision
     - Testbench case
   * - Two link responses to engine 0 in consecutive cycles, a configuration answer in the third cycle and another response in the fourth keep the reorder buffer port busy for three cycles while the oldest tag is valid. A configuration answer in every gap would keep the port busy for as long as responses keep arriving, so the rule that release reads are never starved does not hold.
     - Specification. Configuration answers must count in the limit of two responses to one engine in any three cycles. The model now applies that rule, and the release read then waits at most two cycles.
     - configuration on cluster 0 with engine 0's responses back to back in bursts of two, checking that releases continue
   * - A configuration packet is executed, its answer waits in ``top_cfg`` behind link responses, and the tag times out. The packet is released with status ``4'hF`` although the register was written, and the late answer is stale.
     - Specification, which is silent. The outcome is allowed and written down: the cluster must read a register back after a timed-out configuration packet. The model drops the late answer when its tag is released, because the 8-bit generation of the design keeps it stale.
     - timeout of an issued configuration packet with a short timeout and the response bus busy
   * - The timeout expires while the output register is held by ``clu_rsp_ready``. The tag cannot leave yet, and a response for it arrives before it does.
     - Specification, which was silent. The Interface document now lets the timeout take effect only in the cycle in which the tag can leave, so a response accepted before then is delivered and returns the credit, and a later one is stale. The model was written with the earlier reading (credit at expiry, the response a duplicate), which gives the same credit count. The testbench follows the Interface document.
     - timeout of an issued lookup with ``clu_rsp_ready`` low, followed by its response
   * - A link response to a configuration tag, a release read in the cycle of the response's tag check, and a reorder-buffer word freed at the read rather than at its data.
     - Model. The link never carries a configuration tag, the release reads the valid bits of the cycle start, and the word is freed when its data reaches the output register.
     - none
   * - The message model with four slots and a tag pointer over 16 values did not finish in five minutes, nor did the liveness proof of the two-channel run or of the pipeline model.
     - Model. The ring is three slots counted from the release pointer, liveness runs with one channel, and the pipeline's progress is a bound on waiting.
     - none

Decisions made for the models, and now part of the specification's reading:

- ``top_cfg`` holds one answer at a time, so a second configuration packet is granted only after the first answer has left.
- A response is taken to arrive within one wrap of the tag space (65,536 allocations), beyond which its generation can match a new tag. The timeout rule keeps every response well inside that.
- A configuration packet's request carries a channel field that nothing reads, and its answer returns no credit whatever that field holds.

What the models leave out
-------------------------

The models leave out the request path slots and the round-robin order of ``top_issue``, the packer FIFO and its free count, burst framing and CRC24 (a lost burst is a lost response), the ``tmo_hold`` input and the timeout count in cycles (expiry is a free choice), ``burst_size``, ``drain`` and counter registers, configuration on clusters other than 0 and the error answer, the bypass from the engine input register to the output register, and the result and status values other than answered and timed out. The message model has no generation compare and at most one reset. The pipeline model has one engine, no credit counts per channel and no reset. Neither model measures throughput or latency, which the testbench does.

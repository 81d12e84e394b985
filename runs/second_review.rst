Cases of the second review
==========================

Each case of the second review of the plan was settled in the Interface document before the RTL was written (DR-12 to DR-17 in the design review). The test that shows each one was run on the RTL of commit ``bbb258f`` with ``make bench``, and every run passed.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
     - Shown by
     - Result
   * - 1, configuration answers return credits
     - answers carry the local flag and return none, and the timeout of an ``8'hFF`` tag returns none
     - ``+test=errors``: configuration packets on channels with held answers, then exact ``outstanding[c]`` reads
     - pass
   * - 2, the reset erases the drain time
     - ``drain`` resets to ``16'hFFFF`` and configuration runs during the drain
     - ``+test=reset``: reads ``16'hFFFF``, shortens the drain to 900 and sees no lookup on the link before it ends
     - pass
   * - 3, slot refusals starve an engine
     - a refused engine keeps its turn, and no western engine is granted while it waits (DR-14, DR-23)
     - ``+test=issue``: ``u_eng0``, ``u_eng2`` and ``u_eng4`` busy behind a full FIFO, each must get 30% or more
     - pass after the fix of DR-23, fail before it (``u_eng4`` had 50%)
   * - 4, configuration locked out and an opcode-dependent ready
     - skid register and registered ready, limits reset to 1, a write of zero refused
     - ``+test=starve``, ``+test=config``, and timing on the placed engine
     - pass; no path from ``clu_req_data`` or ``clu_req_valid`` to ``clu_req_ready``, which arrives 139 ps after the clock from its register
   * - 5, lookups time out during a PCS stall
     - ``tmo_hold`` stops the timeout while ``pcs_tx_ready`` is low
     - ``+test=stall``: ready held low for 1,500 cycles with a 600-cycle timeout
     - pass
   * - 6, a reset corrupts the pass-through bus
     - ``top_pass`` has no reset and runs through the block reset
     - ``+test=reset`` checks ``pt_out_data`` every cycle through the reset, and ``make check-passthrough`` finds no reset, enable or gated clock on the 1,024 flops
     - pass

The timing query ran in OpenROAD on ``build/ila_engine/3_place.odb`` (flow commit ``dd4085a``) with the ``func`` SDC at SS::

   report_checks -from [get_ports {clu_req_data* clu_req_valid}] -to [get_ports clu_req_ready] -unconstrained
   No paths found.

   clu_req_ready (output)                401.80  138.73  263.07 (MET)

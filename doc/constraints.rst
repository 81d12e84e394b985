Engine constraints
==================

The engine ``ila_engine`` has one clock port, ``clk``, and two modes. Each mode has its own SDC in ``constraints/``, written in ps and fF. Every port delay counts from the mean clock arrival at the engine's registers (``at_mean_arrival clk``), so the budgets below hold before and after the clock tree.

Modes and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Clock
     - Period
     - Uncertainty (setup, hold)
     - ``scan_en``
   * - func
     - ``ila_engine.func.sdc``
     - ``clk``
     - 888.8 ps
     - 27 ps, 8 ps
     - held at 0
   * - shift
     - ``ila_engine.shift.sdc``
     - ``clk``
     - 10 ns
     - 27 ps, 8 ps
     - held at 1

In shift the chip's clock controller drives the 100 MHz tester clock onto the same port, so the two clocks never meet and each mode has one clock. Cells and nets are derated by 0.95 early and 1.05 late in both modes. The two SRAM masters (``fakeram_256x64`` and ``fakeram_256x128``) have a single typical Liberty view, so their cell delays are derated by 0.90 and 1.10.

Every port is driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with 10 fF, as at the top's ports.

Cluster interface
-----------------

The cluster ports (``clu_req_*`` and ``clu_rsp_*``) are on the engine's south edge, which lies on the die's outer edge behind the top's edge rows. The top gives them 400 ps outside the block, and between its port and the engine edge it adds one port buffer and 2.16 um of wire. The engine's budgets therefore add the top's share to the 400 ps. The figures come from the slow RVT Liberty with 10 ps input slew.

.. list-table::
   :header-rows: 1

   * - Direction
     - Outside the top
     - Top port buffer and wire
     - Engine port delay (max)
   * - input (``clu_req_valid``, ``clu_req_data``, ``clu_rsp_ready``)
     - 400 ps
     - ``BUFx4_ASAP7_75t_R`` into the engine pin, 38 ps, plus wire and margin
     - 445 ps
   * - output (``clu_req_ready``, ``clu_rsp_valid``, ``clu_rsp_data``)
     - 400 ps
     - ``BUFx4_ASAP7_75t_R`` into the 10 fF port load, 56 ps, plus wire
     - 460 ps

The minimum delays are 0 ps, which leaves the engine's hold checks at its own ports.

The flow repairs hold with the engine's inputs 10 ps earlier than that (``flow/ila_engine/input_hold.sdc``, read after the func SDC by the clock-tree, global-route and ECO stages; sign-off and the views read the func SDC alone). The top times each engine from its timing model, whose hold check at an input pin holds the engine's own clock tree, about 160 ps at FF, as a fixed value; the top's derate of the model acts on its delay arcs only, while flat timing derates that tree by 5% late. On the sixth build ``u_eng6/clu_req_data[170]`` held +6.1 ps in the top's timing and -3.7 ps flat (``runs/top_pass6.rst``). Given to the top's hold repair instead, the margin put 1,476 hold cells into the 2.16 um rows at the cluster edges, against 852, and global routing overflowed there (408, ``runs/top_pass7.rst``), so it is kept inside the engine, where the inputs' first registers have room. Release 1.0 showed that this margin does not reach flat timing: the engine's model credits the engine's hold buffers at its pins, so the top's hold repair inserted that much less in front of them (2,052 hold cells against the seventh build's 2,446) and flat hold stayed at -2.9 ps (``runs/release_1.0.rst``). The top's repair view therefore also keeps 8 ps more hold at the engines' clock pins (below), the 5% of the engine's tree at FF that the model leaves out; with the engine's own margin in front of it, the top inserts fewer hold cells there than the seventh build's 10 ps pin margin did.

Spine interface
---------------

The spine ports face the top's spine. Each is register to register with the top, because every engine output comes from a register and every spine input comes from a top register. The cycle is split between the levels. An input leaves the top 400 ps for its clock-to-output and the wire to the engine, which can run 110 um along the spine with repeaters, and leaves the engine 462 ps after uncertainty for its decode and fan-out (``rst_n`` and the grants reach every queue entry).

An output's budget is the time that the top takes after the engine's pin before its capture register, counted from the engine's mean clock arrival. It is derived from the two levels' routed sign-off timing: the top reads the engine's Liberty view, so its slack through an engine pin does not depend on the engine's budget, while the engine's own slack at the port moves one for one with it. The budget at which the top's need is exactly met is therefore the present budget, less the top's slack through the pin, plus the engine's own slack at the port. The figures below come from the sign-off runs of ``make signoff`` at commit ``81af667`` (SS, ``func``, worst over the eight engines), with the top's clock tree of that run.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget in that run
     - Engine's slack at the port
     - Top's slack through the pin
     - Budget the top needs
     - Budget now
   * - ``iss_lookup_valid``, ``iss_lookup_channel``
     - 600 ps
     - +36.6 ps
     - -60.5 ps
     - 697 ps
     - 640 ps
   * - ``iss_cfg_valid``
     - 600 ps
     - +31.2 ps
     - -30.1 ps
     - 661 ps
     - 640 ps
   * - ``iss_req_valid``, ``iss_req_data``
     - 600 ps
     - -26.0 ps
     - +345.2 ps
     - 229 ps
     - 300 ps
   * - ``crd_rsp_*``, ``crd_tmo_*``, ``evt_*``
     - 600 ps
     - +39.2 ps or more
     - +300.4 ps or more
     - 339 ps or less
     - 600 ps

The request words go straight into the transmit slots, so they have time to spare at the top, and their budget is 300 ps, 71 ps above the top's need. The lookup outputs run through the issue logic into ``u_issue.pending``, and the top missed them by 60.5 ps in that run. On the worst path (``u_eng3`` into ``u_issue.pending[8]``) the derating of the clock branches and of the engine's arc alone takes about 80 ps, because the engine's clock (261 ps to its pin) and the top's registers' clock (519 ps) share nothing but the port: 12 ps on the engine's branch, 27 ps on the registers' branch and 41 ps on the engine's 446 ps arc, which the top's SDC then derated by 1.10. The top now derates the engine by the common 1.05, since the engine has a view of its own at each corner (Top constraints below). The engine takes 40 ps of that at 640 ps, which its 36.6 ps of slack nearly covers. The rest is the top's clock tree's to recover, and flat timing judges the sum. The credit and event outputs keep 600 ps, since both levels have room there.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay (max)
     - Engine's share after uncertainty
   * - ``rst_n``, ``iss_grant_lookup``, ``iss_grant_cfg``, ``rsp_valid``, ``rsp_data``, ``cfg_timeout``, ``tmo_hold``
     - input
     - 400 ps
     - 462 ps
   * - ``iss_lookup_valid``, ``iss_lookup_channel``, ``iss_cfg_valid``
     - output
     - 640 ps
     - 222 ps
   * - ``iss_req_valid``, ``iss_req_data``
     - output
     - 300 ps
     - 562 ps
   * - ``crd_*``, ``evt_*``
     - output
     - 600 ps
     - 262 ps

``rst_n`` is the synchronous reset from the top's reset register for this engine and is timed as an ordinary input.

Scan ports
----------

In func, ``scan_in`` and ``scan_en`` take the spine input budget and ``scan_out`` the spine output budget. In shift the scan ports have 4 ns on each side, and the functional ports keep their func delays, which the 10 ns clock meets with room. The chains are stitched after placement, so until then ``scan_in`` drives nothing and ``scan_out`` is tied low.

The budgets are listed for sign-off as ``[[timing.port]]`` entries in ``signoff/ila_engine.ports.toml``.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - func
     - ``set_case_analysis 0 [get_ports scan_en]``
     - The scan enable is low in functional operation, so the scan multiplexers and the clock-gate test enables are static.
   * - shift
     - ``set_case_analysis 1 [get_ports scan_en]``
     - The scan enable is high through shift, so every chain shifts and every clock gate is open.
   * - both
     - SRAM cell derate of 0.90 and 1.10
     - The SRAMs have one typical view, so the derate covers the corners that the view lacks.

There is no false path, multicycle path or clock group in either mode. The placement flow removes the func case analysis on ``scan_en`` after reading the SDC and times the enable from the clock edge, so that its fan-out is buffered and the shift paths are repaired with the functional ones.

Top constraints
===============

The top ``ila_top`` has the same clock port ``clk`` and the same two modes as the engine, each in an SDC of its own in ``constraints/``. Sign-off reads these two files, and they are the SDC handed to integration. Every port delay counts from the mean clock arrival at the top's own registers (``at_mean_arrival clk``).

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Clock
     - Period
     - Uncertainty (setup, hold)
     - ``scan_en``
   * - func
     - ``ila_top.func.sdc``
     - ``clk``
     - 888.8 ps
     - 27 ps, 8 ps
     - held at 0
   * - shift
     - ``ila_top.shift.sdc``
     - ``clk``
     - 10 ns
     - 27 ps, 8 ps
     - held at 1

Derates
-------

Cells and nets are derated by 0.95 early and 1.05 late in both modes, and the two SRAM masters by 0.90 and 1.10 because they have one typical view. The engine instances take the common 0.95 and 1.05 like any other cell. The engine has a view of its own at SS, TT and FF, which ``write_timing_model`` writes without the engine's derates. A view written from the routed engine with ``set_timing_derate`` and one written without it are identical, and their ``max_clock_tree_path`` equals the engine's latency without derates (``runs/top_clock_shared_trunk.rst``), so the top's derate is the only one on the engine's arcs.

Port budgets
------------

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output is loaded with 10 fF. The minimum delays are 0 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - func (max)
     - shift (max)
   * - ``pcs_*``
     - 310 ps
     - 4,000 ps
   * - ``clu<i>_*``
     - 400 ps
     - 4,000 ps
   * - ``pt_in_data``, ``pt_out_data``
     - 445 ps
     - 4,000 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 89 ps
     - 4,000 ps

The scan ports are idle in func, and 10% of the period leaves the scan-enable tree room to span the die. In shift the functional ports hold still, and 40% of the 10 ns period leaves 2 ns for the paths through the port buffers. These budgets lie outside the specification's limits, so ``signoff/ila_top.ports.toml`` states them for sign-off. ``rst_n`` is asynchronous and reaches only the first flop of the synchronizer in ``top_reset``. It is bounded to one core period in both modes and has no hold check.

Repair view
-----------

The flow needs ``scan_en`` free where it repairs. Electrical repair must buffer the enable's nets, which reach every scan flop and the clock gates' ``SE`` pins, and hold repair must see the shift paths (``QN`` to ``SI``). The func SDC holds ``scan_en`` at 0, so those nets and paths are constant in it. For electrical and hold repair the flow therefore reads ``flow/ila_top/repair.sdc``, which reads the func SDC and removes the case analysis on ``scan_en``. The enable is then timed with the func port budget like any other input, and hold, which does not depend on the period, is repaired for the shift paths together with the functional ones. The repair view also sets a hold uncertainty of 16 ps, the clock's 8 ps and 8 ps for the derate that the engine's timing model leaves out of its own tree (Cluster interface above), on the engines' clock pins, so that hold repair keeps that margin on the paths that the engines capture and on no other; its setup uncertainty there is set to the clock's 27 ps, since a pin's uncertainty stands in for the clock's. The ECO stage reads the func SDC and sets the same two pin uncertainties after it (``flow/ila_top/eco.tcl``), since its rounds' hold cells and slew sizing otherwise met hold at the engines' inputs by the model alone (flat hold -1.6 ps at FF at ``u_eng2``'s ``clu_rsp_ready``, ``runs/pass10.rst``). Setup is repaired on the func SDC as sign-off reads it, because with ``scan_en`` free the engines' test-enable arcs would take the repair's effort against the 888.8 ps clock. Sign-off never reads the repair view.

Exceptions
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Mode
     - Exception
     - Reason
   * - func
     - ``set_case_analysis 0 [get_ports scan_en]``
     - The scan enable is low in functional operation, so the scan multiplexers and the clock-gate test enables are static.
   * - shift
     - ``set_case_analysis 1 [get_ports scan_en]``
     - The scan enable is high through shift, so every chain shifts and every clock gate is open.
   * - both
     - SRAM cell derate of 0.90 and 1.10
     - The SRAMs have one typical view, so the derate covers the corners that the view lacks.
   * - both
     - ``set_max_delay 888.8 -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n``
     - ``rst_n`` is asynchronous to ``clk`` and reaches only the synchronizer's first flop.

There is no multicycle path or clock group in either mode.

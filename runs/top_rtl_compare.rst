Top RTL comparison after array mapping
=======================================

In the sign-off run of ``make signoff`` at ``81af667`` the top's ``rtl`` check failed its ``registers`` and ``macros`` items: 3,587 of 5,087 registers' next states differed from the RTL and 318 of the RTL's registers had no partner. Synthesis had widened the unpacked register arrays (``reg [8:0] count [0:15]`` of ``u_issue`` became two words of 72 bits) before it mapped them to flops, so the flops lost the names of their array elements.

Synthesis now runs ``proc``, ``flatten``, ``memory_collect`` and ``memory_map`` ahead of its own passes (``flow/common/synth.tcl``, commit ``cf64da4``), so each element becomes flops named after it (``u_issue.count[15][8]``). The top synthesizes to 26,372 cells with it.

The check was run alone (``signoff run --only rtl``, 2 cores) on the top placed with the 155-row floorplan (``build/top_next/3_place.odb``, flow of the working tree after ``8421212``), with a copy of the configuration that points ``odb`` at the placed database and the engine's Liberty at the provisional view, because the engine's own views were still being built. Its report:

::

   PASS  rtl          7 of 7 items passed, 2722 s
   registers   5282 of 5433 registers' next states proved equal to the RTL
   macros      3304 of 3304 macro inputs proved equal to the RTL
   random      0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 151 of 21421 compare points rest on 20000 random cycles (u_rxparse.crc_error, u_rxparse.crc_run[0], ...)

.. list-table::
   :header-rows: 1

   * - Item
     - ``make signoff`` at ``81af667``
     - Placed top, arrays mapped first
   * - ``registers``
     - fail, 3,587 of 5,087 differ
     - pass, 5,282 of 5,433 proved, the rest equal over random cycles
   * - ``macros``
     - fail, 30 of 3,320 differ
     - pass, 3,304 of 3,304 proved

This is a run on the placed database, not on the routed one that sign-off reads. The 151 compare points left to random cycles are the CRC state of the receive parser, whose proof did not finish. The check on the routed top is part of the next whole run of the top.

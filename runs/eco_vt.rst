Metal-free ECO by threshold flavour
===================================

Aim: mend the hold misses that the detailed route's parasitics leave on each routed level (the lane's 8 internal paths at FF, the top's ``feat_in_data`` inputs), and at the top the setup and slew misses, without adding or moving a cell, so that no wire changes and no routing runs. ASAP7's SLVT, LVT and RVT cells of one function and size share a layout and differ only in their implant layers, so a cell moved to another flavour keeps its place, pins and wires.

Stage: ``flow/scripts/eco_vt.tcl`` in each level's finish stage (Makefile, ``final.done``), between the flow's fill step and its final report, on ``6_1_fill.odb``. ``flow/scripts/eco_extract.tcl`` first extracts the level in a session of its own (the platform's extraction rules), and ``eco_vt.tcl`` reads that SPEF for the slow and fast corners. Settings in ``mk/eco.mk``:

- hold (both levels): every endpoint under 5 ps of hold slack, one cell of its shortest path at a time, to the next slower flavour (SLVT to LVT, LVT to RVT): the launching register first, then the data path's cells, then the capturing register (a slower register has a shorter hold time). A move stands only where the endpoint gains and every pin of the cell keeps 15 ps of setup slack; where a register's own setup check then falls under that (a slower register has a longer setup time), the cells of the worst setup path into it move to a faster flavour as far as their hold allows (10 ps kept), else all is undone.
- setup and slew (top only): every endpoint under 10 ps of setup slack, and the driver of every pin over its slew limit, to the next faster flavour where every pin of the cell keeps 10 ps of hold slack. The top's own extraction read setup 7 ps better and hold 6 ps worse than sign-off's on the fourth routed top (-28.1 against -35.0 ps, -13.6 against -7.6 ps), hence the larger setup margin.

Trials on copies of the fourth routed pair
------------------------------------------

``make lane-eco-vt-trial`` and ``make top-eco-vt-trial`` (four threads) on copies of ``6_1_fill.odb`` of the fourth routed lane (flow of commit d5e44b6) and top (flow of commit 1cbcaa1), with the scripts of commit 64bab0a. Figures from the stage's own log (``6_0_eco_vt.log``), the level's own extraction, the flow's SDC (scan enable free):

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow
     - hold, fast
     - hold misses
     - slew over the limit
     - cells moved
     - time
   * - lane, before
     - +12.19 ps
     - -6.09 ps
     - 8 endpoints (92 under 5 ps)
     - 0
     -
     -
   * - lane, after
     - +12.19 ps
     - +4.83 ps
     - 0 (1 under 5 ps)
     - 0
     - 98: 97 LVT to RVT (96 of them SDFHx1), 1 RVT to LVT (making room)
     - 45 s
   * - top, before
     - -28.13 ps
     - -13.62 ps
     - 62 endpoints (229 under 5 ps)
     - 51 pins
     -
     -
   * - top, after
     - +11.49 ps
     - -8.59 ps
     - 13 endpoints (36 under 5 ps)
     - 6 pins
     - 338: 276 LVT to RVT, 32 RVT to LVT, 26 LVT to SLVT, 4 RVT to SLVT
     - 38 s

The lane's last hold miss, ``u_tile_buffer.g_capture[0].captured[146]`` into ``u_interp.g_channel[2].value_q[0][2]``, went from -6.09 to +4.83 ps: the capturing register to RVT (library hold time 4.35 to 0.07 ps), then the launching register to RVT after its own setup check was given room by one cell of its input path moved to LVT.

The top's remaining hold misses are ``feat_in_data`` inputs into the fill bus's input registers, for example ``feat_in_data[215]`` at -8.59 ps (own extraction): the path is the port, a BUFx2 hold buffer and an input BUFx2, both already RVT, and an RVT register; no slower flavour is left, so only added delay (a routed change) can mend it.

Faults found while writing the stage
------------------------------------

- Path objects from ``find_timing_paths`` crashed the session (``sta::Path::vertex``, signal 11) once a cell had changed; the stage now reads each path from the checker's own report text into names before any change.
- ``sta::worst_slack`` read -867 ps after a change where the worst path's own report read +12.19 ps; the stage reads the worst slack from the worst path instead.
- ``findInst`` missed every register of a bus, since the database keeps bus brackets escaped (``captured\[76\]``); the stage maps names through the timer (``sta::sta_to_db_inst``). The first trials therefore moved only 3 cells.
- A register moved to RVT can break its own setup check: ``captured[146]`` read -0.71 ps, its library setup time 75 ps with a slow input; the check now covers every pin of the cell, inputs included.

What sign-off reads on the result is in the record of the release run (Release 1.0 sign-off run).

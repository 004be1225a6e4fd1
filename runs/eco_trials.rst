ECO on the routed lane, trials
==============================

Aim: clear the lane's slew misses (24 to 40 pins over the 320 ps Liberty limit after routing, worst 392 ps at SS; signoff/pending) by a scripted stage on the routed database, with the routed lane's own extracted parasitics, and use the same stage for hold at the top.

Script: ``flow/scripts/eco.tcl`` (commit 6f927ab), run with the flow's ``run`` target on a copy of the routed lane of commit dbf830a (``5_route.odb``). It extracts parasitics with the platform's RCX rules, runs ``repair_design -slew_margin 20 -cap_margin 10``, ``repair_timing`` for setup (margin 0) and hold (margin 3 ps), legalises the new and resized cells with every other cell locked, destroys the wires of each net whose pins changed or moved, and ends the incremental global route before ``detailed_route``.

What it found, both trials:

.. code-block:: text

   eco before: 40 slew violations, 0 capacitance violations      (worst _83897_/C1 392.48 ps, as sign-off read it)
   worst slack max 6.16                                           (sign-off: +6.2 ps)
   worst slack min 1.49
   [INFO RSZ-0034] Found 76 slew violations.                     (with the 20% margin)
   [INFO RSZ-0038] Inserted 57 buffers in 75 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.                       (second trial only)
   eco: 58 cells added, 112 nets to route again

So the extraction and timing in the script match sign-off's, and the repair is small. The routing that followed did not stay small:

.. list-table::
   :header-rows: 1

   * - trial
     - threads
     - detailed routing
     - end
   * - 1
     - 6
     - first pass at 20% after 3 minutes, 23 GB, a marker on net11181 repeated without end
     - killed by the kernel for memory at 26.6 GB, with the top's sign-off run beside it
   * - 2
     - 4
     - guides read for 496,118 segments (the full route had 494,285), first pass at 40% with 811,501 violations, 26.8 GB
     - stopped
   * - 3, with ``read_guides route.guide`` first
     - 4
     - guides read for 552,417 segments, first pass at 10% after 1.8 minutes, 12.9 GB
     - stopped
   * - 4, every wire destroyed (``ECO_REROUTE_ALL=1``)
     - 6
     - 54.5 minutes, peak 25.8 GB, 4 markers
     - 41 slew and 12 capacitance violations (worse)

The global route that the script started incrementally from a freshly read database made guides for every net, and the detailed router then worked the whole lane against its existing wires. A third trial read the route stage's own guides (``route.guide``, with ``read_guides``) before the incremental global route: the detailed router still read guides for every net (552,417 segments) and stood at 13 GB at 10% of its first pass, so it was stopped too. The stage is therefore not in the Makefile, the lane keeps its routed database of commit dbf830a, and its slew misses stay on the pending list. A fourth trial did just that on purpose (``ECO_REROUTE_ALL=1``: every signal wire destroyed after the repair, the whole lane routed again from the updated guides, six threads). Detailed routing took 54.5 minutes (peak 25.8 GB) and ended with the same 4 markers as the route stage, but the repair had sized its 57 new buffers with no parasitics for their new nets (``EST-0027``: wire-load models), and on the new routing:

.. code-block:: text

   eco after: 41 slew violations, 12 capacitance violations     (before: 40 and 0)
   wire17519/Y  slew 1640 ps, 67.09 fF against 23.04 fF           (a buffer the repair added)
   u_interp.g_channel[3].value_q[0][2]$_DFF_P_/D  slew 1995 ps

So the repair must see parasitics for the nets that it creates. Next attempt: repair with global-route parasitics (``estimate_parasitics -global_routing`` inside the incremental global route), as the global-route stage does, then route and measure again; and find how the detailed router keeps the wires of untouched nets, since a full route costs 55 minutes each round.

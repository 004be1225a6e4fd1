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

Why the router took the whole lane
----------------------------------

The routed lane keeps the global route's guides: in ``5_route.odb`` of dbf830a, 57,077 of the 57,105 signal nets have a wire (all ``ROUTED``, none wire-ordered) and the same 57,077 have guides. ``detailed_route`` reads every guide of the database, not only those of the nets without a wire, and its track assignment assigns all of them; the router then adds the assigned segments to each net (``initFromTA`` in OpenROAD's ``FlexDR.cpp``), whether the net has a wire or not. Trial 1 against the route stage:

.. code-block:: text

                           route stage           ECO trial 1 (112 nets changed)
   [INFO DRT-0157]         494285 guides         496115 guides
   [INFO DRT-0184]         226960 + 159790       227434 + 160226 wires assigned

A net read with a wire counts as already routed. While any such net exists, the router runs its first three passes (0 to 2) in its incremental mode, which routes only the nets without a wire and never rips up one that has a wire; from pass 3 on, any net that has guides may be ripped up. The incremental global route of the trials ran with congestion (``GRT-0115``) and so routed again nets that cross overflowed cells. Such a net got new guides beside its old wire, hence a second, track-assigned route that the first passes may not remove (811,501 violations at 40% of pass 0 in trial 2), and later passes ripped up nets all over the lane. Reading the route stage's ``route.guide`` first (trial 3) changed nothing, since every net kept guides.

The three incremental passes also sweep the whole level whatever the change: a worker on every tile of 7 x 7 global-route cells copies every wire within its tile and a 2 um margin. Memory therefore follows the lane's wiring, not the number of changed nets. A probe on the routed lane of dbf830a kept the wire of every net but the 117 nets at the 40 slew misses (every 500th net added) and cleared the guides of all others:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     1092
   [INFO DRT-0184] Done with 498 vertical wires in 9 frboxes and 349 horizontal wires in 7 frboxes.
   [INFO DRT-0199]   Number of violations = 533.
   [INFO DRT-0267] cpu time = 00:53:37, elapsed time = 00:38:00, memory = 24067.75 (MB), peak = 24354.26 (MB)

Pass 0 took 38 minutes on two threads and 24.4 GB, as much as the route stage's first pass, and pass 1 swept the lane again. The probe was stopped in pass 1 by our own memory guard, when the lane flow's detailed route started beside it.

Two more traps were found on the platform's gcd design (431 nets), where each check takes a minute:

- Extraction (``extract_parasitics``) in the same session orders every wire in the database: the number of entries of a wire changed on all 431 nets (15 to 11 on ``_000_``), and the detailed router then read 48 untouched nets as open (``pin not visited``, ``DRT-0206``). The same routing without extraction was clean.
- The incremental global route destroys the wire of every net that repair touched, also where repair undid its change: ``repair_timing -setup`` resized 3 cells and swapped pins on 4, and 130 of the 431 nets lost their wires. Pins alone do not show which nets need routing.

The earlier trials had both: ``eco.tcl`` extracted in the session that it routed in, and compared pins only.

ECO stage, trial 5
------------------

The stage is three runs of the flow's ``run`` target (``mk/eco.mk``): ``eco_extract.tcl`` extracts the routed level in a session that writes no database; ``eco.tcl`` reads that SPEF for each corner, starts the incremental global route, estimates global-route parasitics and reads the SPEF over them, so that only the nets that repair changes or creates carry estimates; it then runs ``repair_design`` (20% slew and capacitance margins), ``repair_timing`` for setup (5 ps) and hold (3 ps), legalises the new and resized cells with every other cell locked, ends the incremental global route, destroys the wire of each net whose pins or wire changed and clears the guides of every other net, and writes ``5_4_eco.odb``; ``eco_route.tcl`` routes with one incremental pass over the level (tiles of 14 x 14 cells) followed by search and repair in DRC mode only, places fill, writes ``6_1_fill.odb`` and extracts again for the figures. The router's own schedule is not used because it sweeps the level three times and later rips up whole tiles (``RipUpMode ALL``), which would take nets that have no guides.

Scripts as in this record, not yet committed (runs in ``build/h_eco3``). Lane, a copy of the routed lane of dbf830a, two threads:

.. code-block:: text

   [INFO RSZ-0034] Found 77 slew violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 123 buffers in 76 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 124 cells added, 207 nets to route again
   eco: 137 s, peak memory 3015 MB

Before and after repair, with the lane's own extraction read for each corner (``5_4_eco.log``); the repaired figures carry global-route estimates on the 207 changed nets:

.. list-table::
   :header-rows: 1

   * - lane
     - slew over 320 ps (SS)
     - capacitance
     - setup, SS
     - hold, FF
   * - routed, extracted
     - 40 pins, worst 392.5 ps (``_83897_/C1``)
     - 0
     - +6.16 ps
     - +1.08 ps
   * - after repair, new nets estimated
     - 0
     - 0
     - +20.38 ps
     - +7.53 ps

Detailed routing of the 207 nets (``5_5_eco_route.log``, guides on those nets only):

.. code-block:: text

   [INFO DRT-0157] Number of guides:     4645
   [INFO DRT-0184] Done with 2055 vertical wires in 9 frboxes and 1558 horizontal wires in 7 frboxes.
   [INFO DRT-0199]   Number of violations = 1807.
   Short                0    133      9    212      1    129     28     88
   eolKeepOut           0    132      0    253      0    105      0     15
   [INFO DRT-0267] cpu time = 00:41:26, elapsed time = 00:21:03, memory = 10932.75 (MB), peak = 11777.03 (MB)

One pass of search and repair (DRC mode, which may move only the 207 nets), then fill and extraction again:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1066.
   Short                0    132      5    222      0    130      0     80
   [INFO DRT-0267] cpu time = 00:57:09, elapsed time = 00:28:52, memory = 22342.06 (MB), peak = 22639.26 (MB)
   eco: detailed routing left 1066 markers, 0 of 207 nets without a wire
   eco: routing took 3421 s, peak memory 22639 MB
   eco after: 0 slew violations, 0 capacitance violations
   worst slack max 21.32
   worst slack min 7.64

.. list-table::
   :header-rows: 1

   * - lane
     - slew over 320 ps (SS)
     - capacitance
     - setup, SS
     - hold, FF
     - markers
   * - routed, extracted
     - 40 pins, worst 392.5 ps
     - 0
     - +6.16 ps
     - +1.08 ps
     - 4 (route stage)
   * - after the ECO, extracted again
     - 0
     - 0
     - +21.32 ps
     - +7.64 ps
     - 1,066 (router's own count)

Timing and the electrical limits are met with the lane's own extraction after routing. Every other net has no guides, so the router could not rip it up; its wire was not compared net by net afterwards. The stage is not clean, so it stays out of the lane's build: the routing left 1,066 markers (569 shorts on M2 to M5), and it took 57 minutes on two threads (pin access 7, the incremental pass 21 with 11.8 GB, one search-and-repair pass 29 with 22.6 GB). The incremental pass with the router's default tiles of 7 cells took 38 minutes and 24.4 GB. Raising the first pass's costs (shape cost 32, eight maze iterations) changed its markers from 1,754 to 1,807. How many markers stand between two untouched nets, which nothing can move once their guides are gone, has not been measured: the router's ``check_drc`` over the whole lane, meant to find and route again the nets in such markers before the pass, was killed by the kernel for memory in the repair session (``Error 137``). Sign-off's DRC was not run on the result (``6_1_fill.odb`` in the trial's build).

Top, a copy of the third routed top (commit 076a031) with its lane views, repair only. Before the generic repair, ``eco_top_fill_bus.tcl`` reads the setup paths into the fill bus that fail at SS, and swaps each hold cell on them for the slowest smaller hold cell, or a buffer, that leaves setup at SS and hold at FF both positive (both corners loaded, extracted parasitics). It changed 8 HB4xp67 (201 ps at SS), for example:

.. code-block:: text

   fill bus: hold36582 HB3xp67_ASAP7_75t_R setup -50.2 hold 94.9 (u_fill_bus.beat_data[22]$_DFF_P_/D)
   fill bus: hold36582 HB2xp67_ASAP7_75t_R setup -18.6 hold 79.2 (u_fill_bus.beat_data[22]$_DFF_P_/D)
   fill bus: hold36582 HB1xp67_ASAP7_75t_R setup 17.0 hold 60.9 (u_fill_bus.beat_data[22]$_DFF_P_/D)
   fill bus: hold36665 HB2xp67_ASAP7_75t_R setup 15.5 hold 87.2 (u_fill_bus.beat_data[18]$_DFF_P_/D)
   fill bus: 8 hold cells changed

Repair then found 268 slew violations with the 20% margin (108 cells resized, 97 buffers in 160 nets), made 6 Vt swaps for setup and added 6 hold buffers; 103 cells were added and 441 nets are to be routed again. Figures with the flow SDC (the top's sign-off reads its own modes, so they differ from sign-off's -62.3 ps and -11.6 ps):

.. list-table::
   :header-rows: 1

   * - top
     - slew over 320 ps (SS)
     - setup, SS
     - hold, FF
   * - routed, extracted
     - 40 pins, worst 404.8 ps (``_22166_/Y``)
     - -78.65 ps (``beat_data[22]``), TNS -178.7 ps
     - -5.97 ps (``data_stage[3][46]``), -0.40 ps (``beat_data[60]``)
   * - after repair, new nets estimated
     - 1 pin, 360.2 ps (``u_input.skid_data[57]/SI``)
     - -15.35 ps (``u_input.skid_data[57]/SI``)
     - -0.40 ps (``beat_data[60]``, ``RSZ-0064``)

The fill bus's setup misses are gone; three things are left. A scan input in ``u_input`` became the worst setup path and the one slew miss after the repair (-24.9 ps when setup repair began, cause not found), hold repair could not mend ``beat_data[60]`` inside its margin, and the top was not routed: its route step was started but stopped after pin access, to leave the two cores to the lane.

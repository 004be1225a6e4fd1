Volcano-PPU verification
========================

The block is verified at its ports by one self-checking testbench, ``volcano_ppu_tb`` (``tb/volcano_ppu_tb.sv``), which instantiates ``volcano_ppu`` once as ``dut`` with no parameter override. Its expected results come from SystemVerilog functions written from the specification (Volcano-PPU specification) and the interface (Volcano-PPU interface), not from the RTL. A reference model in Python computes the same arithmetic, and generated cases tie the two together.

Reference model
---------------

``model/ppu_model.py`` is a bit-exact model of sector routing, projection (products, depth, reciprocal seed and Newton step, normalisation and clamp, u and v, the inside test, tile and local position), interpolation with its rounding, the register writes and the result word. It uses plain Python integers. ``python3 model/ppu_model.py --self-test`` checks a set of hand-worked cases and also confirms the ranges that the specification states for the reciprocal (r0 from 257 to 508, e and r1 within their bounds, relative error below 9e-5) and the tile divide by 4370.

``model/gen_cases.py`` writes ``tests/cases/setups.hex`` and ``tests/cases/points.hex`` with a fixed seed. There are 24 camera setups and 857 points. The setups include pinhole cameras on every axis permutation, two rotated cameras, random matrices of full and reduced range, the extreme entries (-2^23, 2^23 - 1, -2^31 and 2^31 - 1), image sizes of 0, 1, 2 and the maximum, W below 2^15 (left shift) and up to 2^35, clamped U and V, depth at 255, and data bits above a register's width. Each point line holds the expected u, v, projected fields and the full 288-bit result word. The files are regenerated with ``python3 model/gen_cases.py`` and must not be edited by hand.

The third round gives every lane the same clamp setup, with W = x + 8 z + 49000, so that p = 15 and Un = U, Vn = V. Its 24 points have U or V beyond the clamp, from 2^27 to about 2^29 on both sides. Un and Vn are 28-bit fields, so a lost clamp leaves the low 28 bits, and the spread makes some of those wrapped values fall inside the image. Every such point must still come back outside.

Testbench
---------

The bench runs one test per simulation, chosen by ``+test=NAME`` (and ``+seed=N`` where it matters). The clock follows ``+period_ns``, ``rst_n`` is held low for 20 cycles at the start (16 in ``resets`` and ``reset_sweep``), and ``scan_en`` and ``scan_in`` stay at 0. A watchdog ends every run.

- The point driver takes words from a queue, offers each with an optional idle gap before it and holds it until the transfer. Two copies of the registers are kept: the planned copy is updated as words are queued and is used to aim points, and the copy in force is updated at the transfer and is used for expected results. A configuration word therefore applies to exactly the points accepted after it.
- The scoreboard keys every expected result by the slot (index, camera mod 2). A result must find its slot and match the whole word: camera, index, outside flag, depth and all 32 features. A slot is removed when written, so a second write is reported as unexpected. Each entry also records how many configuration words were accepted before its point.
- The feature source answers each transferred request with 128 beats in request order. It starts an answer a set latency after the transfer or after the previous answer, whichever is later, and can add gaps between beats. It is reset with ``rst_n`` and drops every request it holds. A stray beat is sent only with no request outstanding, and ``treq_ready`` is held low in the cycle that could transfer a request at the same edge. Where a test asks for it, the source also sends a random beat in every cycle from the eleventh cycle of a reset until ``pt_in_ready`` rises, all of which the block must drop.
- Points are aimed at a tile by solving the planned matrix for a pixel and a depth, and then checked with the exact projection, so every inside point lands in the tile the test asks for.

The feature of channel c at image pixel (x, y) of camera K is formed on 32 bits:

.. code-block:: text

   h = 0x2F0B K + 0x9E37 x + 0x6A09 y + 0x3C6F c
   h = h ^ (h >> 13)
   h = h * 0x5BD1E995
   h = h ^ (h >> 15)
   feature = h[7:0], signed

Unless a test sets its own, every lane has a pinhole camera looking along +z with scale 1024, focal length 1024, centre (960, 480) and an image of 1920 x 960. Lane K adds 20,480,000 K to m[0][3], so a point painted by the wrong lane gives other features. The ``config`` run uses a different axis permutation, scale (1 to 4096) and focal length in each lane.

Checks in every run
~~~~~~~~~~~~~~~~~~~

- Every point routed to a camera gives exactly one result from that camera, with the exact features, outside flag and depth, and no other result appears.
- ``res_out_valid`` and ``res_out_data`` hold until ``res_out_ready``, and ``treq_valid`` and the request fields hold until ``treq_ready``.
- No request is transferred while four are outstanding, counted from the transfer to the last beat of the answer, and every request is answered by the end of the run.
- While ``res_out_ready`` is held high, no result of a point accepted after a configuration word leaves before every result of the points accepted before it. The word waits until every earlier point has its result, and a later point needs at least its projection and a batch close before it is painted, so the earlier results are long gone by then.
- From the third cycle of a reset ``pt_in_ready`` is low, and from the eleventh ``treq_valid`` and ``res_out_valid`` are low, until ``pt_in_ready`` rises again. In the first reset ``pt_in_ready`` is judged from the fourth cycle, since the root gate's enable register has no reset and the gated clock's second edge is unknown at power-up (interface, Reset). ``pt_in_ready`` must rise within 16 cycles after ``rst_n`` rises. The other outputs are not judged in the first 10 cycles of a reset, since the reset pipeline is 10 stages deep, and no output is judged before the first reset has acted.
- Every tile request names a camera and a tile into which some point accepted since the last reset projects. A request left over from before a reset therefore fails the run even where its fill would do no visible harm.

Runs
----

Twelve runs make up the bench, which is the most that the sign-off command takes. Cycles and wall time are from the sign-off bench run ``build/h_bench/top`` (Verilator 5.046) on the RTL of commit a5e65ae, which is also that of 5d694da. The command counts 6.2 s of RTL simulation for the twelve runs (``rtl_simulation_s``), and the wall times below were taken with two runs at a time on two cores.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - run
     - drives
     - checks beyond the common ones
     - covers
   * - ``workload``
     - eight lanes, four batches each of 128 points in exactly two tiles (64 each), lanes taking turns on the input, source latency 256 with no gaps, then 2,000 idle cycles
     - every lane's tile requests equal its bins in order, ``points_per_kcycle`` at least 500, no activity in the idle tail
     - Design review R8
   * - ``two_lanes``
     - the same with lanes 1 and 4
     - ``points_per_kcycle_two_lanes`` (no goal)
     - Design review R8
   * - ``random`` (seeds 1 and 2)
     - 800 points in random lanes, with overlaps of 1 to 12 codes between neighbours, inside, outside, behind and raw points, input gaps up to 100 cycles, a camera change every 300 points, random ``res_out_ready`` and ``treq_ready``, source latency up to 256 and beat gaps, stray beats
     - handshakes under backpressure
     -
   * - ``overlap``
     - overlaps of eight codes at every neighbour pair including 7 and 0, points inside both images, inside one and off the other (both ways), outside and behind, then three sectors holding one code and a code that no sector holds, then the sector map turned eight times so that each camera holds the sector from 240 to 15, with points at codes 240 to 12 and one point for each neighbour
     - results keyed by slot, the two lowest cameras take a code held by three, an unheld code gives no result, every camera takes codes on both sides of 0
     - Design review R4
   * - ``frame_end``
     - three frames that end on partial batches, each followed by an idle gap, and a point offered while the root gate is closed
     - every result arrives, ``pt_in_ready`` then falls within 400 cycles, no output moves while the gate is closed, the offered point wakes the block and waits exactly 3 cycles (see below)
     - Design review R1
   * - ``config``
     - a lane write one cycle behind a point for each lane, then for each lane 48 points in one tile, a lane write, one point for the next lane and a second write (source latency 40), a broadcast behind points for all lanes, a sector move behind a point, ignored targets (9 to 14) and addresses, data bits above a register's width, a configuration word behind partial batches of 100 and 40 points
     - each point is checked with the registers in force when it was accepted, the points ahead of the first writes have their results within 2,048 cycles, the next lane's result never overtakes the 48 points still being painted
     - Design review R1, R7
   * - ``one_lane``
     - lane 3 alone: a full batch in five tiles, 100 points in eleven tiles with outside points, outside points only, a partial batch closed by the idle flush, then a run of 300 points offered one a cycle; then every lane alone with 64 points in four tiles
     - the lane's tile requests equal the bins of its batches in opening order, the first 256 points of the run are taken in consecutive cycles, each lane paints one tile set while the other is filled
     - Design review R6, R9
   * - ``resets``
     - every reset 16 cycles long: in mid-fill with four requests outstanding, in mid-traffic with a point offered through the reset, while idle with the root gate closed and beats sent during the reset, then stray beats with nothing outstanding
     - reset values (zero matrix, even sectors), no stale beat or result afterwards, the offered point taken in the first cycle ``pt_in_ready`` is high, no output moves after a stray beat
     - Design review R2, R3
   * - ``batch_close``
     - 12 points for lane 3, then points for other lanes with gaps below 64 cycles and no configuration word; then lane 5 backlogged behind held tile requests until the input stalls for 64 cycles, with a configuration word behind the backlog; then 24 points in three tiles for every lane behind a held ``treq_ready``; then, for each column in turn, 16 points for each of its two lanes with ``res_out_ready`` low for 1,000 cycles after the last point
     - lane 3's results within 4,096 cycles of its first point plus 1,536 cycles for painting, every result of the backlogged lane with the right matrix, the 16 grants after the release go to the lanes in cyclic order, each column's results alternate between its lanes (see below)
     - Design review S1, S2
   * - ``cases``
     - the generated setups, eight at a time, and their 857 points
     - the bench functions agree with the reference model on every case before the points are sent
     -
   * - ``reset_sweep`` (seed 3, from random register values)
     - power-up with every register and memory at a random value (``+verilator+rand+reset+2``). Then 14 rounds of random traffic at every port (sector overlaps, inside, outside, overlap and raw points, camera changes, input gaps up to 90 cycles, random ``res_out_ready``, ``treq_ready``, source latency and beat gaps), each cut by a 16-cycle reset at a random cycle, in some rounds with a result or a request held at its port, and with beats during the reset until ``pt_in_ready`` rises. The first word after each reset is offered through it, in the first cycle after it or up to 25 cycles later, or is a sector write followed by points in the new overlap. Last, a reset in each of the 6 cycles of a wake-up, a first word offered in each cycle from 1 to 37 cycles after the release, and a reset in each cycle from 3 before to 3 after the fall of ``pt_in_ready`` as the root gate closes
     - the reset values after power-up and after every reset, no result or request from before a reset, the first word after a reset taken in the first cycle in which it is offered and ``pt_in_ready`` is high
     - Design review R2, R3

Results on the current RTL:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cycles
     - wall time
   * - ``workload``
     - pass, ``points_per_kcycle`` 500
     - 12,541
     - 0.51 s
   * - ``two_lanes``
     - pass, ``points_per_kcycle_two_lanes`` 250
     - 5,393
     - 0.15 s
   * - ``random`` seed 1
     - pass
     - 26,993
     - 0.60 s
   * - ``random`` seed 2
     - pass
     - 29,690
     - 0.70 s
   * - ``overlap``
     - pass
     - 23,496
     - 0.52 s
   * - ``frame_end``
     - pass
     - 24,430
     - 0.52 s
   * - ``config``
     - pass
     - 25,069
     - 0.60 s
   * - ``one_lane``
     - pass
     - 16,308
     - 0.35 s
   * - ``resets``
     - pass
     - 15,978
     - 0.41 s
   * - ``batch_close``
     - pass
     - 23,442
     - 0.53 s
   * - ``cases``
     - pass
     - 21,856
     - 0.46 s
   * - ``reset_sweep``
     - pass
     - 41,773
     - 0.89 s

The lane's sign-off bench run (``build/h_bench/lane``) builds the same bench with the lane as its design and passes all twelve runs with the same cycle counts.

Reset tests
~~~~~~~~~~~

The block has one reset, ``rst_n``, and one clock, whose gated branch is fed from free-clock registers. These runs cover the reset at its port.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - case
     - run
     - what is checked
   * - the reset in mid-traffic
     - ``resets``, ``reset_sweep``
     - in mid-fill with four requests outstanding and in mid-traffic (``resets``), and in 14 random states with a result or a request held at its port (``reset_sweep``), every point after the reset gives the result of the reset registers or of the words written since, and nothing from before the reset appears on ``res_out`` or ``treq``
   * - an access in the first cycle after the reset
     - ``resets``, ``reset_sweep``
     - a word offered through the reset, in the first cycle after it or in any of the next 37 cycles is taken in the first cycle in which it is offered and ``pt_in_ready`` is high, a configuration word taken first applies to the points behind it, and beats from the eleventh cycle of the reset until ``pt_in_ready`` rises are dropped
   * - the minimum length from a random start
     - ``reset_sweep``
     - every reset is 16 cycles, the first from random values in every register and memory, the others at random cycles of random traffic, and the reset values hold after each
   * - the reset with no traffic and with traffic at every port
     - ``resets``, ``reset_sweep``
     - the reset while idle with the root gate closed (``resets``), and with points offered, results and requests held, fills running and beats arriving (``reset_sweep``)
   * - each cycle of a transfer between the clocks
     - ``reset_sweep``
     - a reset in each of the six cycles of a wake-up and in each cycle from three before to three after the fall of ``pt_in_ready`` as the gate closes, and the first word in each cycle of the reset pipeline's release

Each of the reset checks added with ``reset_sweep`` was seen to fail on a changed copy of the RTL, built outside ``rtl/`` in ``build/h_bench/local``. The bench before these checks passed all eleven of its runs on the first change, from zero and from random register values, and on the second from zero register values.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - change to the RTL copy
     - check
     - failing runs
   * - ``pt_in_ready`` enabled by the top's reset register, one gated cycle after the free-clock sample
     - ``pt_in_ready`` low from the third cycle of a reset
     - ``resets``, ``reset_sweep``: high in cycle 3 of a reset
   * - lost reset of the pending request entries of ``ppu_tile_arb``
     - tile requests only for points accepted since the reset
     - ``resets`` and ``reset_sweep`` from random register values (``+verilator+rand+reset+2``), a request for a tile of camera 4 at power-up. From zero register values nothing fails (see Not covered). From random values the earlier bench failed 9 of its 11 runs too, but only later, on the features of a camera 4 result painted from the stale fill.
   * - ``idle_count`` of ``ppu_config`` reset to its limit, so the block flushes and sleeps soon after a reset
     - first word after the reset
     - ``reset_sweep``: a word offered 29 cycles after the release taken 3 cycles later. ``resets`` also fails, on its existing stray-beat check.

Timing and order checks
~~~~~~~~~~~~~~~~~~~~~~~

A few checks look at cycle counts or at the order of transfers. Each follows from a rule of the specification or the interface.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - check
     - rule
     - what the bench measures
   * - wake-up wait
     - ``pt_in_valid`` is sampled by a free-clock register, and the registered wake signal drives the gate enable register of the root gate (Reset length, Idle power). ``pt_in_ready`` rises once the clock runs.
     - a word offered to a sleeping block is held for exactly 3 cycles with ``pt_in_ready`` low and taken in the 4th. A block whose clock never stopped takes it one cycle sooner.
   * - flush deadline
     - a lane closes its open batch once its FIFO and projector are empty after a flush (Flush)
     - results of points followed by a configuration word arrive within 2,048 cycles. A point can wait behind one earlier word in the input registers, so the bound covers two drains at source latency 256, and stays well below the 4,096-cycle age limit.
   * - configuration order
     - the word waits until every earlier point has its result (interface, Where requests meet)
     - with ``res_out_ready`` high, results from before the word all leave before any result from after it
   * - ``treq`` round robin
     - grants go round the lanes with a request pending, starting after the lane granted last, and each lane holds at most two (interface, Where requests meet)
     - with every lane holding two requests behind a held ``treq_ready``, the 16 grants after the release go to lanes K, K + 1, ... in cyclic order
   * - merge turns
     - a column takes one of its two lanes in turn (interface, Where requests meet)
     - after a long stall of ``res_out_ready`` both lanes of the column hold two results at the merge. The lane whose fill came first has already filled the merge stages on its own, so from the other lane's first result on the column's next four results alternate.

Figures
~~~~~~~

``points_per_kcycle`` is the number of results written between result N/4 and result 3N/4 of the N results of the run, per 1,000 cycles between those two results, rounded to the nearest integer. In ``workload`` N is 4,096, so the window spans 2,048 results and 32 fills after the first 1,024 results. ``busy_start_ns`` and ``busy_end_ns`` give the same window. The idle window starts 16 cycles after ``pt_in_ready`` falls at the end of the run and lasts 2,000 cycles, with the clock running and ``pt_in_valid`` low. Every run also prints ``FIGURE cycles``.

Building
--------

The bench is built with ``verilator --binary --timing``, compiling ``rtl/ppu_pkg.sv`` first, then the other ``rtl/*.sv``, ``sim/*.sv`` and ``tb/volcano_ppu_tb.sv``, and runs from the project's root, since it reads ``tests/cases`` with ``$readmemh``. Scratch builds go under ``build/bench``.

The layout is built at ``CHANNELS_PER_CYCLE`` = 4, and the specification allows 4 to 8. ``make channels-bench`` (``scripts/channels_bench.sh``, in CI) copies the sources under ``build/channels/<N>``, changes only the package value to N, and runs this bench through the signoff command's bench check, for N from 4 to 8. All twelve runs pass at every value. ``make channels-bench-fails`` runs it at 8 on the result unit of commit 8ca9470, which took a point's index, depth and outside flag from the interpolator with its first group at every value; that copy fails all twelve runs (``workload`` at cycle 1940, a result of index 25 with another point's features).

Verilator unrolls loops with constant bounds, which copies every helper into the stimulus. The bench therefore marks its loops ``unroll_disable``. Without it the generated C++ grows past 140 MB and does not compile in reasonable time. Functions are left to inline, since ``no_inline_task`` breaks the build when the C++ is split into several files.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 in control logic at each level, and needs 26 and 14 of them caught. The lane level runs the same bench with the mutant in the ``ppu_lane`` module, so every lane carries it. The figures below are for the twelve-run bench on the RTL of the bench runs above, each from one run with 2 jobs.

.. list-table::
   :header-rows: 1

   * - level
     - run folder
     - all modules
     - control logic
     - time
   * - top
     - ``build/h_bench/top_mut``
     - 29 of 30
     - 20 of 20
     - 14 min
   * - lane
     - ``build/h_bench/lane_mut``
     - 28 of 30 (1 set aside)
     - 19 of 20
     - 4 min

The eleven-run bench gave the same counts and the same survivors (``build/signoff-dev/h6-top-mut`` and ``h6-lane-mut``, 7 and 3 min with 5 jobs).

Before the checks of the previous section and the clamp setups, the top level caught 22 of 30. The new checks catch these mutants of that draw:

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - mutant
     - caught by
     - how
   * - root gate test enable inverted, so the root gate never stops the clock
     - ``frame_end``
     - the woken word waits 2 cycles, not 3
   * - ``flush_pending`` cleared while points of the lane are still in the FIFO or projector
     - ``config``
     - the points behind the first writes wait for the age limit, over 5,000 cycles
   * - set 1 bank 3 of a lane written on every fill beat of an odd row
     - ``one_lane``
     - the tile painted from set 1 is overwritten by the fill of set 0
   * - column 3 turn kept on the lane taken last
     - ``batch_close``
     - lane 4 or lane 3 twice in a row
   * - ``busy`` of lane 6 held low on the spine
     - ``config``, ``resets``
     - a configuration word passes while lane 6 still paints, and a later result overtakes
   * - clamp of Un lost in lane 1
     - ``cases``
     - a clamp point whose low 28 bits fall inside the image comes back inside
   * - sector through code 0 never matched
     - ``overlap``
     - the points at codes 240 to 12 give no result

At the lane level the long ``res_out_ready`` stall of ``batch_close`` also catches the two mutants that act only on a result waiting in the assembly register (the assembly register dropping its result, and the clock gate of group 6 opening for every group).

Survivors
~~~~~~~~~

No port behaviour tells these from the design, so no check is written for them.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - level
     - mutant
     - reason
   * - top
     - ``start_odd_x`` of lane 6 inverted (``rtl/lane_prefetch.sv`` line 196)
     - The inverted register loads the inverse parity at the issue and then toggles in every cycle. The interpolator reads it exactly two cycles after the issue, after an even number of toggles, and the next issue comes at least 8 cycles later. Every result is therefore right. The prover gave up after its minute.
   * - lane
     - ``tile_req_y[1]`` stuck at 1 on the hold path (``rtl/lane_prefetch.sv`` line 94)
     - The bit changes only in cycles without ``tile_req_valid``. The top's request pipes carry the tile with its valid and the arbiter reads a lane's tile only from a valid entry, so ``treq`` never shows it.
   * - lane
     - bit 2 of the first Booth multiple of the Newton step stuck at 1 (``rtl/lane_booth.sv`` line 61)
     - It moves r0 e by 4 at most, up or down by the digit and the seed's low bits. We enumerated all 32,768 values of n with the seed table and none has r0 e within 4 of a multiple of 2^15 on the side that matters, so r1 never changes.
   * - lane
     - lost reset of ``read_stage`` in ``lane_sort`` (line 301)
     - The stage shifts in the scatter read, which is 0 from the second cycle of any reset, so it clears itself within three cycles. A reset lasts at least 16 cycles at the port and at least 6 at the lane. Only a shorter reset, which the interface forbids, could show it.

Netlist and layout checks
-------------------------

These checks are the project's own and stand beside the sign-off command. Each prints its figures as ``FIGURE name value`` lines with the limit, fails when a figure misses it or an input is missing, and has a ``-fails`` target that feeds it a bad input and passes only when the check fails for that reason. ``make signoff`` runs them after the sign-off command at both levels.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``make fourstate`` checks that no control output is unknown after reset (Design review R2). Icarus Verilog 13 does not accept the packed array parameters of the projector (``sorry: packed array parameters are not supported yet``), so the bench ``fourstate_tb`` drives the synthesised netlists of the lane and the top with the kit's RVT cell models and our fakeram models. The netlists use LVT and SLVT cells as well, and the script maps each to the RVT cell of the same name in a copy, which keeps function and pins. Every register starts at X and no initial randomisation is used.

- Every input is held at a defined value and ``rst_n`` is held low for 16 cycles.
- Five configuration words and eleven points are sent, and the source answers the tile request with 128 beats.
- Once the root gate has closed, the block is reset again for 16 cycles while asleep, then woken with eight points and left to go idle.
- In every cycle ``pt_in_ready`` is checked from the third cycle, and ``treq_valid``, ``res_out_valid``, ``scan_out`` and the lanes' ``pt_credit``, ``tile_req_valid``, ``res_valid``, ``busy`` and ``cfg_out_valid`` from the tenth. Request fields and result headers are checked while valid.

``pt_in_ready`` is judged from the third cycle because the root gate's enable register has no reset, so the second gated edge after power-up is unknown (Volcano-PPU interface, Reset). ``make fourstate-fails`` runs the same bench with ``rst_n`` never asserted and must stop on an unknown ``pt_in_ready`` at cycle 3. By hand, power-up resets of 1, 2 and 3 cycles also failed and 4 cycles passed.

The simulation has zero delays and no SDF. In the synthesised netlist ``scan_out`` is still tied low, so that part of the check is trivial there.

Cell mix and layout shape
~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-cells`` and ``make check-shape`` read the routed databases of both levels with the OpenDB API (``6_final.odb`` by default, or ``PHYSICAL_LANE_ODB`` and ``PHYSICAL_TOP_ODB``).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - what is counted
   * - ``lane_``/``top_hold_buffer_area_pct``
     - below 10
     - cells named ``hold<N>`` (the flow's hold repair) and ``eco_hold_<N>`` (the routed hold ECO) over the logic-cell area, without macros, taps, end caps, fillers and decaps
   * - ``lane_``/``top_``/``all_slvt_cell_pct``
     - 28 at most
     - ``*_ASAP7_75t_SL`` logic cells, with the whole block as the top plus eight lanes
   * - ``lane_utilization_pct``
     - 49 to 55
     - every instance except class CORE SPACER over the core, as ``report_design_area`` counts it
   * - ``lane_aspect_ratio``
     - 1.3 to 1.5
     - die width over height
   * - ``top_lane_channel_um``
     - 12 at most
     - gaps between neighbouring lanes in each of two rows of four (the spine is not a channel)
   * - ``lane_``/``top_signal_layer_max``
     - M5 / M7
     - wires, vias and special wires of every net that is not a supply net

Hold repair names its buffers ``hold<N>`` and the routed hold ECO its delay cells ``eco_hold_<N>``, and the check counts both and prints the ECO's share apart. On the lane's clock-tree database the check finds 5,509 ``hold<N>`` cells, the count in the repair log. A level with no hold cell fails, because it has not been through hold repair, and a cell renamed after repair is not counted. ``make check-physical-fails`` feeds each check a damaged copy: lane cells renamed ``hold<N>`` and top cells renamed ``eco_hold_<N>`` (12.0% each), cells swapped to SLVT (35.0%, 32.4% for the block), three added tile banks (58.2%), a 30% wider die (1.80), ``u_lane1`` moved 6 um (15.97 um), ``u_lane7`` removed (a row of three), and a segment on M6 in a routed lane and on M8 in a routed top (a small routed design stands in for both, in ``build/h_phys``).

Scan shift
~~~~~~~~~~

``make scan-shift-lane`` and ``make scan-shift-top`` shift every chain in simulation on the flow's netlists (``scripts/scan_shift.py``). The script first traces each chain from ``scan_in[k]`` through the SI pins and QN outputs of the scan flops, and through buffers and inverters, to ``scan_out[k]``. At the top a lane's chains count with their own traced length and inversion. The trace fails if a chain forks, stops, ends at another output or meets a flop twice, if any flop is on no chain, or if the number of chains is not 4 for the lane or 8 for the top. The netlist then runs with ``scan_en`` and ``rst_n`` at 1 and a 10 ns clock, for the longest chain plus 64 cycles of a pseudo-random pattern on every input. A chain passes when its output repeats its input delayed by exactly the traced length, with the traced inversion, bit for bit and with no X. Combinational cells use the kit's models in place, and flops are modelled by their function, because the kit's flop models race in a zero-delay netlist. The lane runs in Icarus. The top runs in Verilator, which took five minutes where Icarus took an hour on a trial netlist, and is two-state, so an unknown on a chain shows there as a wrong bit. The check covers shift only, with no capture cycle and no timing.

On the routed lane of commit dbf830a the chains hold 1,680, 1,680, 1,680 and 1,681 flops, and all four pass in about 1.5 minutes (the placed lane gave the same). ``make scan-shift-fails`` must see the check fail twice on copies of the lane netlist. With the SI nets of two flops in chains 0 and 1 swapped, the trace finds chain 0 ending at ``scan_out[1]``. With SE tied low on flop 841 of chain 2, that chain comes out 13 flops short (a delay of 1,667 against 1,680) and the other three pass.

Flat timing
~~~~~~~~~~~

``make flat-timing`` times both levels as one netlist. The top's final netlist and SPEF are read with the lane's final netlist, and the lane's SPEF is read once under each of ``u_lane0`` to ``u_lane7``. Each mode is timed at SS, TT and FF, one corner to an OpenSTA session, with the kit's LVT, RVT and SLVT libraries and the typical fakeram views at every corner. The top's SDC is read with the clock tree marked as built, so its port budgets count from the mean arrival over every register, which flat is set by the lanes' registers. The lane's SDC is not sourced. Its fakeram derates are set by library cell and are applied as written, then measured on one SRAM arc (0.90 early, 1.10 late). Its case analysis on ``scan_en`` is checked to reach every lane from the top. A run stops if a SPEF names the wrong design, a driven net has no parasitics or a cell has no Liberty.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
   * - setup and hold WNS and TNS
     - not negative
   * - clock insertion, late arrival from ``clk`` at any register or SRAM clock pin
     - 595 ps (Volcano-PPU specification, Clocking)
   * - lane skew, spread of late arrival over the registers of all eight lanes, SRAMs excluded
     - 100 ps
   * - spread over the top's own registers, clock-pin slew
     - reported only

The insertion figure is the late arrival, so it carries the 5% late derate, which the budget does not. No SDC sets a slew limit on clock paths, so clock-pin slew is reported and not judged here (sign-off judges it at the typical corner). ``make flat-timing-fails`` cuts the period of both functional SDCs to 500 ps, and that run must fail setup with a WNS exactly 443 ps below the 943 ps run, with hold unchanged. It also gives the top's SPEF in place of the lane's, which must be refused.

Idle power ratio
~~~~~~~~~~~~~~~~

``make power-ratio`` measures the specification's idle-power target on the finished netlists of both levels. The bench's ``workload`` run is simulated with Verilator on the top netlist, with the lane netlist in all eight lanes, the kit's cell models (LVT and SLVT cells mapped to the RVT model of the same name in a copy), ``tb/power_cells.sv`` for the scan flops and the x4 clock gate of the clock trees, and the project's models of the clock gate and the SRAMs. A first run gives the busy and idle windows from the bench's figures. Two more runs record the net activity of one window each as SAIF (``tb/power_window.cpp``), and each must pass and repeat the first run's figures. Each cell pin takes the activity of its net, which is exact in a zero-delay simulation, and OpenSTA reads the activity at the typical corner with the final parasitics.

The figure is standard-cell power (total power less the macros) in the idle window over that in the busy window, and it must be at most 15%. The check also fails when a window figure is missing, a run fails, or fewer than 98% of the pins receive activity. Glitch power is not counted, and the fakeram power is a placeholder of their views, so it is reported only as an estimate. ``make power-ratio-fails`` swaps the windows, and the ratio must fail (1979% on the synthesised netlists, 11,252% on the final netlists of the second routed top). It then takes the activity from the RTL instead of the netlists, which reaches only 3.49% of the pins of the synthesised netlists and 0.60% of the final ones, and the check must fail on coverage. On the final netlists of the second routed top (commit 706f290) with their SPEF the ratio is 0.89%: 1.36 mW of standard-cell power idle against 152.6 mW busy, with 99.82% of the pins annotated. On those of the third routed top (commit 076a031) it is 0.93%: 1.42 mW idle against 153.1 mW busy, 99.82% of the pins annotated.

The traced Verilator build of the whole top takes about 27 minutes on two jobs and 4 GB.

Not covered
-----------

- The order of results on ``res_out`` is left free by the interface. Only the turns of a column after a stall and the order around a configuration word are checked.
- The ``treq`` round robin is checked with every lane requesting, not with a changing set of lanes.
- Scan shift and ``scan_out`` are not exercised by this bench (``scan_en`` stays at 0); the scan shift simulation of the netlists covers them.
- Resets are tested at 16 cycles, the specification's minimum, and longer. Shorter resets, which the interface forbids, are not run.
- The block has one reset, ``rst_n``, and the lanes' resets are stages of its pipeline, so a lane's reset is never asserted alone. The lane level runs this bench, so its runs see the lane reset only together with the top's.
- The only transfers between the free clock and the gated clock are the wake-up and the reset pipeline. ``reset_sweep`` starts a reset in each cycle of a wake-up and around the closing of the root gate, and offers the first word in each cycle of the release. Four-state behaviour at power-up is checked on the netlists by the four-state simulation, not here.
- Within a fill, a configuration drain or a batch close, the cycle in which a reset starts is reached only at random, not swept.
- While its reset holds ``treq_valid`` low, ``ppu_tile_arb`` still grants one pending request a cycle and drops it, so a reset of 16 cycles empties all 16 pending entries. A lost reset of those entries therefore cannot show after a reset in traffic, and only a random power-up (``reset_sweep``) finds it.
- Image sizes beyond the ranges of the specification are not sent through the block, and the case setups keep to 1921 x 961.
- The age limit is checked as an upper bound on the time to a result. A batch closed earlier than the specification allows is not detected.

Volcano-PPU verification
========================

The block is verified at its ports by one self-checking testbench, ``volcano_ppu_tb`` (``tb/volcano_ppu_tb.sv``), which instantiates ``volcano_ppu`` once as ``dut`` with no parameter override. Its expected results come from SystemVerilog functions written from the specification (Volcano-PPU specification) and the interface (Volcano-PPU interface), not from the RTL. A reference model in Python computes the same arithmetic, and generated cases tie the two together.

Reference model
---------------

``model/ppu_model.py`` is a bit-exact model of sector routing, projection (products, depth, reciprocal seed and Newton step, normalisation and clamp, u and v, the inside test, tile and local position), interpolation with its rounding, the register writes and the result word. It uses plain Python integers. ``python3 model/ppu_model.py --self-test`` checks a set of hand-worked cases and also confirms the ranges that the specification states for the reciprocal (r0 from 257 to 508, e and r1 within their bounds, relative error below 9e-5) and the tile divide by 4370.

``model/gen_cases.py`` writes ``tests/cases/setups.hex`` and ``tests/cases/points.hex`` with a fixed seed. There are 16 camera setups and 665 points. The setups include pinhole cameras on every axis permutation, two rotated cameras, random matrices of full and reduced range, the extreme entries (-2^23, 2^23 - 1, -2^31 and 2^31 - 1), image sizes of 0, 1, 2 and the maximum, W below 2^15 (left shift) and up to 2^35, clamped U and V, depth at 255, and data bits above a register's width. Each point line holds the expected u, v, projected fields and the full 288-bit result word. The files are regenerated with ``python3 model/gen_cases.py`` and must not be edited by hand.

Testbench
---------

The bench runs one test per simulation, chosen by ``+test=NAME`` (and ``+seed=N`` where it matters). The clock follows ``+period_ns``, ``rst_n`` is held low for 20 cycles at the start (16 in ``resets``), and ``scan_en`` and ``scan_in`` stay at 0. A watchdog ends every run.

- The point driver takes words from a queue, offers each with an optional idle gap before it and holds it until the transfer. Two copies of the registers are kept: the planned copy is updated as words are queued and is used to aim points, and the copy in force is updated at the transfer and is used for expected results. A configuration word therefore applies to exactly the points accepted after it.
- The scoreboard keys every expected result by the slot (index, camera mod 2). A result must find its slot and match the whole word: camera, index, outside flag, depth and all 32 features. A slot is removed when written, so a second write is reported as unexpected.
- The feature source answers each transferred request with 128 beats in request order. It starts an answer a set latency after the transfer or after the previous answer, whichever is later, and can add gaps between beats. It is reset with ``rst_n`` and drops every request it holds. A stray beat is sent only with no request outstanding, and ``treq_ready`` is held low in the cycle that could transfer a request at the same edge.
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
- From the fifth cycle of a reset ``pt_in_ready`` is low, and from the eleventh ``treq_valid`` and ``res_out_valid`` are low, until ``pt_in_ready`` rises again. ``pt_in_ready`` must rise within 16 cycles after ``rst_n`` rises. The first cycles of a reset are not judged, since the reset pipeline is 10 stages deep, and no output is judged before the first reset has acted.

Runs
----

Eleven runs make up the bench. Cycles and wall time are for the current RTL, built with Verilator 5.046 on two threads. All runs together take about 10 s on a loaded machine.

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
     - overlaps of eight codes at every neighbour pair including 7 and 0, points inside both images, inside one and off the other (both ways), outside and behind, then three sectors holding one code and a code that no sector holds
     - results keyed by slot, the two lowest cameras take a code held by three, an unheld code gives no result
     - Design review R4
   * - ``frame_end``
     - three frames that end on partial batches, each followed by an idle gap, and a point offered while the root gate is closed
     - every result arrives, ``pt_in_ready`` then falls within 400 cycles, no output moves while the gate is closed, the offered point wakes the block
     - Design review R1
   * - ``config``
     - a lane write one cycle behind a point for each lane, a broadcast behind points for all lanes, a sector move behind a point, ignored targets (9 to 14) and addresses, data bits above a register's width, a configuration word behind partial batches of 100 and 40 points
     - each point is checked with the registers in force when it was accepted
     - Design review R1, R7
   * - ``one_lane``
     - lane 3 alone: a full batch in five tiles, 100 points in eleven tiles with outside points, outside points only, a partial batch closed by the idle flush, then a run of 300 points offered one a cycle
     - the lane's tile requests equal the bins of its batches in opening order, the first 256 points of the run are taken in consecutive cycles
     - Design review R6, R9
   * - ``resets``
     - every reset 16 cycles long: in mid-fill with four requests outstanding, in mid-traffic with a point offered through the reset, while idle with the root gate closed and beats sent during the reset, then stray beats with nothing outstanding
     - reset values (zero matrix, even sectors), no stale beat or result afterwards, the offered point taken in the first cycle ``pt_in_ready`` is high, no output moves after a stray beat
     - Design review R2, R3
   * - ``batch_close``
     - 12 points for lane 3, then points for other lanes with gaps below 64 cycles and no configuration word; then lane 5 backlogged behind held tile requests until the input stalls for 64 cycles, with a configuration word behind the backlog
     - lane 3's results within 4,096 cycles of its first point plus 1,536 cycles for painting, and every result of the backlogged lane with the right matrix
     - Design review S1, S2
   * - ``cases``
     - the generated setups, eight at a time, and their 665 points
     - the bench functions agree with the reference model on every case before the points are sent
     -

Results on the current RTL:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cycles
     - wall time
   * - ``workload``
     - pass, ``points_per_kcycle`` 500
     - 12,282
     - 0.6 s
   * - ``two_lanes``
     - pass, ``points_per_kcycle_two_lanes`` 395
     - 3,750
     - 0.2 s
   * - ``random`` seed 1
     - pass
     - 26,995
     - 1.4 s
   * - ``random`` seed 2
     - pass
     - 29,483
     - 1.5 s
   * - ``overlap``
     - pass
     - 16,145
     - 0.8 s
   * - ``frame_end``
     - pass
     - 24,262
     - 1.3 s
   * - ``config``
     - pass
     - 17,642
     - 1.0 s
   * - ``one_lane``
     - fail: the run to one lane is taken one a cycle for 155 points, not 256
     - 7,422
     - 0.4 s
   * - ``resets``
     - pass
     - 15,974
     - 0.9 s
   * - ``batch_close``
     - pass
     - 11,134
     - 0.6 s
   * - ``cases``
     - pass
     - 18,470
     - 0.9 s

Figures
~~~~~~~

``points_per_kcycle`` is the number of results written between result N/4 and result 3N/4 of the N results of the run, per 1,000 cycles between those two results, rounded to the nearest integer. In ``workload`` N is 4,096, so the window spans 2,048 results and 32 fills after the first 1,024 results. ``busy_start_ns`` and ``busy_end_ns`` give the same window. The idle window starts 16 cycles after ``pt_in_ready`` falls at the end of the run and lasts 2,000 cycles, with the clock running and ``pt_in_valid`` low. Every run also prints ``FIGURE cycles``.

Building
--------

The bench is built with ``verilator --binary --timing``, compiling ``rtl/ppu_pkg.sv`` first, then the other ``rtl/*.sv``, ``sim/*.sv`` and ``tb/volcano_ppu_tb.sv``, and runs from the project's root, since it reads ``tests/cases`` with ``$readmemh``. Scratch builds go under ``build/bench``.

Verilator inlines every task and function that reads the bench's state, and unrolls loops with constant bounds. The bench therefore marks its loops ``unroll_disable`` and its pure functions ``no_inline_task``. Without them the generated C++ grows past 140 MB and does not compile in reasonable time.

Open findings
-------------

- ``one_lane`` fails. A run of 300 points to an idle lane is taken one a cycle for the first 155 points, then at about 6 points in 11 cycles, although the lane paints far below that rate. The specification promises one point a cycle for a run to one lane (Sizes and margins, Input FIFO depth), and two staging batches plus the FIFO hold more than 256 points. The limit comes from the rule that the FIFO issues only when ``lane_sort`` has room for every point in flight (Sizes and margins, Projector latency). With tiles unknown before projection, every point in flight may need a new bin, so the room that can be promised is the open batch's free bins plus the bins of a free staging batch. With two bins open and the previous batch not yet scattered, that is 6 points against the 9 cycles of the projector. The two statements of the specification cannot both hold, and the bench keeps the first.

Not covered
-----------

- The arbitration order on ``treq`` is not checked, except with one lane requesting. Neither is the order of results on ``res_out``, which the interface leaves free.
- Scan shift and ``scan_out`` are not exercised (``scan_en`` stays at 0).
- Channel counts other than ``CHANNELS_PER_CYCLE`` = 8 are not run.
- The 16-cycle reset is tested, but not shorter resets, and not a reset in each cycle of a transfer.
- Image sizes beyond the ranges of the specification are not sent through the block, and the case setups keep to 1921 x 961.
- The age limit is checked as an upper bound on the time to a result. A batch closed earlier than the specification allows is not detected.

Volcano-PPU specification
=========================

Volcano-PPU paints lidar points with camera features. Every point on the input stream is routed by its azimuth code to the lane of each camera whose sector holds it, projected into that camera's feature map, sorted with other points by image tile, and given the bilinear-interpolated INT8 feature vector (32 channels) at its pixel position. The result leaves on one output stream, in any order.

The block is built in ASAP7 at 1.06 GHz (943 ps) as one top level, ``volcano_ppu``, and one hardened lane, ``ppu_lane``, placed eight times (``u_lane0`` to ``u_lane7``). Lane ``u_laneK`` serves camera K. The ports, words and ordering rules seen from outside are in the interface document (Volcano-PPU interface). This document fixes the function, the arithmetic, the sizes and their derivation, the floorplan and the clocking.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - macros
   * - top
     - ``volcano_ppu``
     - 1
     - 14,000
     - none
   * - lane
     - ``ppu_lane``
     - 8
     - 26,000
     - 8 ``fakeram7_64x256``, 2 ``fakeram_256x64``

The sizing parameter is ``CHANNELS_PER_CYCLE`` in the package ``ppu_pkg``. It may be set from 4 to 8 and is set to 4, the value that comes nearest the planned lane size (runs, Lane size against CHANNELS_PER_CYCLE). Lanes are instantiated with no parameter override and no tie-off that tells them apart. A lane's camera number is its position on the configuration chain.

Normal operation
----------------

We describe one point on its way through the block.

1. ``ppu_input`` registers the word. A configuration word (``pt_in_cfg`` high) goes to ``ppu_config``. A point is matched against the eight sector ranges and sent to one or two lanes.
2. ``ppu_point_bus`` carries the point east along the spine, one register stage in each of the four lane columns, with a valid for each lane.
3. The lane writes the point into its input FIFO. ``lane_project`` multiplies (x, y, z, 1) by the camera matrix, takes the reciprocal of the depth term and computes the pixel position with a 4-bit fraction, the outside test, the tile and the tile-local position.
4. ``lane_sort`` writes the projected point into the open batch of the staging memory and counts it in its tile's bin. When the batch closes, a scatter pass copies it into the sorted memory bin by bin.
5. ``lane_prefetch`` walks the sorted batch bin by bin. For each bin it requests the tile into a free tile set, and it paints from the other set while the fill arrives.
6. ``ppu_tile_arb`` grants the lanes' requests round-robin onto ``treq``. The feature source answers each request with 128 beats, which ``ppu_fill_bus`` steers to the lane at the head of its FIFO of granted lanes.
7. ``lane_tile_buffer`` reads the 2x2 neighbourhood from four parity banks in one cycle into its capture register. ``lane_interp`` weights it, ``CHANNELS_PER_CYCLE`` channels a cycle.
8. ``lane_result`` assembles the 32 channels, the index, the outside flag and the depth, and sends the result to the spine when it holds a credit. ``ppu_merge`` adds the camera number and merges the result stream from west to east onto ``res_out``.

Sector routing
--------------

Each camera K has a sector register with a start code S and an end code E (8 bits each). The sector holds azimuth code A when

- S <= E and S <= A <= E, or
- S > E and (A >= S or A <= E), which is a sector through code 0.

A point goes to every camera whose sector holds its code, at most two. Where more than two hold it, the two lowest camera numbers take it. A point that no sector holds is dropped and gives no result. Software must write sectors that cover the full circle with overlaps no wider than one neighbour, so in normal use a point goes to one camera or to two neighbours. Neighbouring cameras always differ in parity (7 and 0 too), which the write-back slot relies on (interface, Result word).

After reset camera K's sector is S = 32K, E = 32K + 31, so the circle is split evenly with no overlap.

Projection
----------

All arithmetic is on two's-complement integers and is exact. ``>>>`` is an arithmetic shift right (floor), ``>>`` a logical one, and ``min`` saturates.

Inputs are the point's x, y and z (signed 12 bits) and the lane's registers: the matrix m[r][c] (rows 0 to 2, columns 0 to 3; columns 0 to 2 signed 24 bits, column 3 signed 32 bits), the image width IW and height IH in pixels.

1. P_r = m[r][0] x + m[r][1] y + m[r][2] z + m[r][3] for r = 0, 1, 2, exactly (40 bits signed is enough). U = P_0, V = P_1, W = P_2.
2. If W <= 0 the point is behind the camera. It is outside, with depth 0.
3. Depth = min(255, W >> 15).
4. Reciprocal of W. Let p = floor(log2 W), from 0 to 38.

   - n = W >> (p - 15) when p >= 15, else W << (15 - p). So 32768 <= n <= 65535.
   - t = (n >> 9) & 63, and r0 = floor(2^24 / (32768 + 512 t + 256)). The 64 values of r0 lie from 257 to 508.
   - e = 2^25 - n r0, from 16,648,700 to 16,928,768.
   - r1 = (r0 e) >> 15, from 131,072 to 262,128. This is 2^33 / n with a relative error below 9e-5.

5. Un = U >>> (p - 15) when p >= 15, else U << (15 - p), then clamped to [-2^27, 2^27 - 1]. Vn is formed from V the same way.
6. u = (Un r1) >>> 29 and v = (Vn r1) >>> 29. These are the pixel positions in units of 1/16 pixel.
7. The point is inside when W > 0, 0 <= u < (IW - 1) 16 and 0 <= v < (IH - 1) 16. Otherwise it is outside. A clamp in step 5 can only happen for a point that is outside.
8. For an inside point, x0 = u >> 4, fx = u & 15, y0 = v >> 4, fy = v & 15. The tile is tx = floor(x0 / 15), ty = floor(y0 / 15), and the tile-local position is lx = x0 - 15 tx, ly = y0 - 15 ty.

IW ranges from 2 to 1921 and IH from 2 to 961, so tx fits in 7 bits and ty in 6. With an image size below 2 no point is inside. The RTL forms floor(x0 / 15) as (x0 4370) >> 16, which is exact for x0 below 2048.

Tile geometry
-------------

A tile is 16 x 16 pixels. Tile (tx, ty) covers pixels 15 tx to 15 tx + 15 in x and 15 ty to 15 ty + 15 in y, so neighbouring tiles overlap by one pixel and every 2x2 neighbourhood (x0 and x0 + 1, y0 and y0 + 1) lies in the tile of (x0, y0), since lx and ly are at most 14.

The lane holds two tile sets. Each set has four banks of 64 words of 256 bits, one pixel (32 channels) a word. Pixel (x, y) of a tile lives in bank (x mod 2, y mod 2) at word (y / 2) 8 + x / 2. The four pixels of a neighbourhood are therefore in four different banks and are read in one cycle.

Interpolation
-------------

For channel c let a, b, c', d be the INT8 features of pixels (x0, y0), (x0 + 1, y0), (x0, y0 + 1) and (x0 + 1, y0 + 1). Then

   acc = a (16 - fx)(16 - fy) + b fx (16 - fy) + c' (16 - fx) fy + d fx fy

   feature = (acc + 128) >>> 8

The four weights sum to 256, so acc / 256 is a weighted mean of INT8 values and the rounded feature always lies in [-128, 127]. No saturation stage is built, since it could never act. An outside point gets zero in every channel.

Batches and bins
----------------

``lane_sort`` gathers projected points into batches of at most 128. The staging memory holds two batches as a ring of 256 slots, so one batch can fill while the previous one is scattered, and a batch that closes early leaves its unused slots to the next one. The sorted memory holds two batches, so one can be scattered while the previous one is painted.

A batch has 8 bins, each holding the inside points of one tile. An inside point joins the bin of its tile. If no bin has its tile, the next free bin is opened for it. Outside points take no bin and no tile load.

A batch closes when one of these happens:

- it holds 128 points;
- an inside point needs a new bin and all 8 are open. That point then opens the next batch;
- a flush request is pending and every point that reached the lane before the flush is in the batch (see below);
- 4,096 cycles have passed since its first point entered it. If the lane's previous batch still waits for the scatter then, the batch stays open and closes as soon as that batch has moved on.

The age limit bounds how long a result can be held while traffic for other lanes keeps the input busy. A lane's 128 points take 2,048 cycles at the sustained rate, so the limit never acts on a busy lane. Eight bins let a batch spread over the tiles that one azimuth sector of a dense sweep meets, and keep the tag match to eight 13-bit compares.

The bins of a batch are painted in the order in which they were opened, after the batch's outside points, which go first in the order in which they arrived, and the points of one bin in the order in which they arrived. The tile of each bin is requested exactly once. Outside points give their results as the batch is painted, with no tile load.

Flush
-----

The top raises ``pt_flush`` on the point bus for one cycle in two cases:

- before a configuration word is passed on (see Configuration);
- when ``pt_in_valid`` has been low for 64 cycles, once for each such gap.

The top raises it only once every accepted point has left ``ppu_input``, so it follows every earlier point on the bus. A lane keeps the request pending and closes its open batch once its input FIFO and projector are empty. Points that arrive after the flush and reach the batch before that point are closed with it, which is harmless. A batch with no points is not closed. The flush therefore never overtakes a point, whether the lane is idle or backlogged.

Configuration
-------------

A configuration word waits in ``ppu_input`` until every lane has drained:

1. ``pt_flush`` is raised once every earlier point has left ``ppu_input``.
2. The top waits until every credit counter is full, then for the ``busy`` round trip (the ``busy`` path is no longer than the credit path), then until every ``busy`` is low and no fill is outstanding.
3. The word goes down its chain (top register, sector registers) or into the top's sector registers.
4. Later points wait for the chain's fixed latency, so that the word is written in every lane before any later point reaches it.

So a matrix never changes under a point in flight. A configuration word applies to every point accepted after it and to none accepted before it.

The upper chain runs from the west end through lanes 0, 1, 2 and 3, the lower chain through lanes 7, 6, 5 and 4. A chain word carries a hop count. Each lane takes a word whose hop count is 0 or whose broadcast bit is set, and forwards it to the next lane one cycle later with the hop count decremented. The top sends a word for lane K on the upper chain with hop K when K < 4, and on the lower chain with hop 7 - K otherwise.

Lane registers
--------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
   * - 0x00 to 0x0B
     - matrix m[r][c] at 4 r + c
     - columns 0 to 2: data[23:0] signed; column 3: data[31:0] signed
     - 0
   * - 0x10
     - image width IW
     - data[10:0]
     - 0
   * - 0x11
     - image height IH
     - data[9:0]
     - 0

A write to any other address is ignored. Data bits above a register's field are ignored. After reset the matrix is zero, so W is 0 and every point is outside with depth 0. The width and height registers hold 11 and 10 bits, but software must keep to the ranges in Projection, since a larger image gives tile numbers that do not fit their fields.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
   * - 0x00 to 0x07
     - sector of camera K at K
     - start data[7:0], end data[15:8]
     - start 32K, end 32K + 31

A write to any other top address is ignored. Data bits above a register's field are ignored.

Sizes and margins
-----------------

Input FIFO depth
   A credit returns to ``ppu_input`` about 12 cycles after the point left it for the east column: four point-bus stages, the lane's edge register, the FIFO, the credit register, the lane's output register, and four stages back west. A FIFO of 16 entries covers that loop, so a run of points to one lane is taken at one a cycle.

Result credits
   A lane paints at most one point every ``32 / CHANNELS_PER_CYCLE`` cycles (8 at the chosen 4 channels, 4 at 8). The result credit returns within 4 cycles of the result reaching its column, so two slots a lane in ``ppu_merge`` keep the lane's result path full.

Tile requests outstanding
   A fill holds the feature stream for 128 cycles. With up to four requests outstanding, 512 cycles of fills are queued, which hides a source that answers within 256 cycles, so one fill can follow the last with no idle beat.

Sustained rate
   A fill serves one bin. With 64 points a bin, 128 cycles of feature stream give 64 results, which is 500 points per 1,000 cycles across the block. With ``CHANNELS_PER_CYCLE`` at 4 a lane paints those 64 points in 512 cycles, so four busy lanes are needed for the rate and two reach 250 points per 1,000 cycles. Eight busy lanes can paint a point a cycle and keep four requests outstanding, so the stream stays the limit. At 8 channels a cycle two lanes would suffice at a steady source latency of up to about 114 cycles.

Flush timeout
   64 idle cycles exceed the longest gap in a sustained stream and are short against a 2,048-cycle batch.

Projector latency
   ``lane_project`` is a fixed pipeline of ``PROJECT_LATENCY`` cycles (9): the products and their sum take two stages, the leading-one detect one, the normalisation and seed one, the Newton step two, the final products two and the tile arithmetic one. It never stalls: the FIFO issues a point only when ``lane_sort`` has room for every point in flight.

Reset length
   The reset pipeline is the free-clock sample at the west end (1 cycle), the gate enable and clock gate (2), the top's reset register (1), four column stages (4), the lane's edge register (1) and the lane's own reset stage (1), 10 cycles in all. ``rst_n`` must be held low for at least 16 cycles, which leaves every stage at least 6 cycles of asserted reset with the clock running. ``pt_in_ready`` rises within 16 cycles after ``rst_n`` rises.

Lane port budgets
   Every lane port is registered at the lane's edge, flop to flop across a channel in one cycle. We give 60% of the period outside the lane and 40% inside: an input arrives 566 ps after the clock at its port register's mean arrival, and an output must leave within 377 ps. In ``shift`` the budget is 40% of 10 ns at each side.

Hold margins
   Hold is repaired with a margin on top of the 8 ps hold uncertainty and the 5% derates, which every check already applies. The margin covers what flat timing, with the other level's real clock and parasitics, reads worse than the level alone. Path by path on the routed lane of dbf830a and the third routed top (flat timing of commit 076a031 against each level's sign-off run), the lane's worst hold paths read at most 0.1 ps worse flat at FF (better at TT and SS), and the top's at most 1.2 ps worse (the point-bus stage ``data_stage[2][46]``, -6.0 ps alone and -7.2 ps flat). Both levels repair hold to 5 ps. With 15 ps at the top, 12.1% of the top's cell area went to hold buffers, and at 5 ps the same top took half as many at global route. The lane repairs to 5 ps as well. Its earlier margin of 15 ps was set before any flat run existed. The fourth routed lane, repaired to 5 ps at global-route parasitics, missed hold at FF by 6.1 ps on 8 internal paths after detailed routing, so the margin must also cover what detailed routing adds. Each level's finish stage therefore repairs hold again on its own extraction of the routed database, without adding a cell: cells of a short path move to a slower threshold flavour of the same layout (SLVT to LVT to RVT), launching register first, then the data path, then the capturing register, to 5 ps of hold while every path through the cell keeps 15 ps of setup. At the top the same stage moves cells to a faster flavour for setup (to 10 ps) and for slew, where 10 ps of hold remain. On copies of the fourth routed pair it took the lane from -6.09 to +4.83 ps at FF (98 cells) and the top's setup at SS from -28.1 to +11.5 ps, its slew misses from 51 to 6 pins and its hold from -13.6 to -8.6 ps, on the levels' own extraction (runs, Metal-free ECO by threshold flavour). A hold miss whose path holds only RVT cells, as on the top's ``feat_in_data`` inputs, needs added delay, which this stage does not add. In the sign-off run at a07fabb the top's stage took hold at FF from -18.4 to -9.5 ps (292 cells), and 7 endpoints still miss. The top's finish stage therefore ends with a routed ECO that puts one delay cell (BUFx2 or HB1 to HB3, RVT) before each capturing pin still under 3 ps, keeping 15 ps of setup at the cell's input, and routes only the nets it changes. The 7 endpoints lost their hold between global route and sign-off through the clock wires' estimate: at FF the free branch's clock reached ``u_clock.input_seen`` 25 ps earlier with the extracted wires than global route had estimated; global route read that path at +14.2 ps and sign-off at -9.5 ps, so repair at global route would have needed a margin of about 24 ps there, against the 5 ps that keeps the hold buffers at 1.8% of the top's area (run record: Top clock tree, section Clock nets on M6 and M7 at global route; Routed hold ECO). In the sign-off run at 89e9718 the routed ECO added 10 cells, and sign-off read hold at FF +2.2 ps where the threshold-flavour ECO had left -10.2 ps. The routed ECO holds a capturing pin whose worst hold path a lane launches to 15 ps, since flat timing reads those paths worse than the top does with the lanes' views: in the first top with the tree routed first, ``u_lane4/res_data[198]`` into ``u_merge.g_lane[4].capture_data[198]`` read +14.5 ps with the views and +0.15 ps flat at SS, the lane's clock-to-output arc in its view 11 ps slower than the flat path (design review, finding C2). A pin over the slew limit on an input port's net, whose driver is the constraints' BUFx2 outside the block, gets its own buffer stepped to a size with less input capacitance.

Clocking
--------

There is one clock, ``clk``, in two modes: ``func`` at 943 ps and ``shift`` (scan shift) at 10 ns. There are no other clocks and no asynchronous inputs. ``rst_n`` is active low and synchronous. Flops have no asynchronous reset, because no ASAP7 scan flop has one.

The clock pin at the centre of the north edge stands over the middle channel between the lane columns. The channel's top 16 um has rows, which hold the trunk's first buffer (BUFx24) within a few microns of the pin; every other channel row is blocked, so the lanes' channels hold no logic. The buffer drives a trunk of about 190 um down the channel to the root clock gate at the centre of the spine. A scripted H-tree follows the gate: a root node, one repeater on each of the two 250 um branches, a node midway between each pair of lane columns, one tap for each column on the spine's centre line, and one leaf buffer for each lane in the spine beside the lane's ``clk`` pin, the upper and lower lane of a column symmetric about the centre line. No lane shares its clock net with another lane or with a register tree. The tree's cells are SLVT. The script reads lane and pin positions from the database. Below each column tap the tree builder makes the top's register tree, and below each top clock gate its gated branch. Sinks more than 40 um from their leaf driver get a BUFx4f of their own beside them, shared by far sinks within 20 um of each other and fed from the net that feeds their leaf driver, so that they stand at about the leaf level. Leaf buffers whose registers stand more than 20 ps after their column's mean behind a buffer of the builder's long-wire repair are fed instead by one buffer of their branch buffer's type at their centroid, from the net above that branch, and delay stages after it bring them to the column's mean: in release 1.2 five leaf buffers at column 0's east end (58 registers) hung from such a repair buffer on a 213 um net, 40 ps after the column's mean at the tree step, and held the 53 latest clock pins of the block (599.5 ps at SS, flat). Each gated branch is brought to the ungated registers' mean by delay stages of about 18 ps at SS ahead of its gate, and a branch within 12 ps of the mean gets none.

The trunk and the H-tree are routed at the end of the tree step, before any signal net. The nets on the path from the ``clk`` port to each lane's ``clk`` pin and to the free branch's registers, except the pin-access hops under 10 um, get global routes of their own on M6 and M7 and are then routed in detail alone, with the tree builder's double-spacing rule among themselves, and the cells on them are held in place from then on. Global routing leaves a routed net as it stands, and its repair reads the tree's routes back for the parasitics and leaves the tree's nets and cells as they are. The detailed routing of the signal nets keeps the tree's wires, and a one-track obstruction beside each M6 and M7 segment of them keeps signal wires off the next track; the obstructions are removed after routing and leave no shape in the layout. Routed among the signal nets, as up to release 1.2, the tree got the clock layer range of every clock net that drives no register, and global route put the west branch on M4 and the trunk and column taps on M5 (44.3% of the tree's wire on M6 and M7 in release 1.2). Routed first without spacing among its own nets, the west repeater's net and the west branch ran 125 um on adjacent tracks, and the branch to lanes 1 and 6 came 18 ps over its estimate (run record: Top clock tree routed first, section Tree routed first with one-track strips).

The layer target is measured over the nets on the path from the ``clk`` port to each lane's ``clk`` pin, traced back from the lanes so that a repair buffer or a delay chain on the path counts. A net with less than 10 um of wire is pin access (the port's hop to the trunk buffer, the root gate's output beside the root node, and each leaf's 3 um hop to its lane's pin) and is left out. Every other net must have at least 80% of its wire on M6 and M7, which leaves room for the vias and short pieces on M1 to M5 at its pins.

For detailed routing, the nets from the trunk buffer to the lanes' leaf buffers and the free branch's copies of them that the tree step did not route carry the tree builder's non-default rule of double spacing (the one it gives the column taps), so that the next track on each side stays free of signal wires; the port's hop to the trunk buffer and the leaves' 3 um hops to the lane pins keep the default rule. The nets that the tree step routed lose their rule for this routing, since the router reads a rule on a kept wire as a spacing demand at each pin connection that it cannot mend, and get it back afterwards. Without any rule the detailed router put bus wires at minimum spacing along 99 to 100% of the west branch's two nets, and their coupling made the routed branch 46 ps slower to lanes 1 and 6 than global route had estimated (run record: Top clock tree routed first, section Routed H-tree against its estimate).

Inside the lane the tree builder makes the tree from the ``clk`` pin with SLVT buffers, BUFx16f at its H-tree levels, and x4 SLVT clock gates. Its latency balance puts delay buffers ahead of whole branches and overshoots, so the tree hook takes out every delay buffer whose branch's mean arrival lies more than half the buffer's delay after the registers' mean, latest branch first, and measures again after each removal. The SRAM clock pins hang on the tree through short buffer chains of their own, each fed from a tree net of its own clock, placed beside its pin and set to length in rounds that measure every chain before any is rebuilt; long clock wires are buffered, and the trim is repeated, at the start of every round, since both move the branches. At the tree step this gives the registers a mean of 281.2 ps, about 221 ps after the pin once the 60 ps of the lane SDC's driving cell are taken off, a spread of 34.5 ps, and every SRAM clock pin 43 to 55 ps before the mean (run record: Lane clock tree, section Delay buffer trim and BUFx16f levels).

.. list-table:: Insertion delay budget at the slow corner
   :header-rows: 1

   * - part
     - budget
     - basis
   * - pin, trunk buffer, trunk and the root gate
     - 130 ps
     - about 190 um of trunk, driven by a BUFx24 beside the pin
   * - H-tree to the lane pins
     - 185 ps
     - about 375 um from the root to a leaf, repeated every 125 um or less, SLVT cells
   * - lane tree, pin to the registers' mean
     - 240 ps
     - SLVT buffers and gates, BUFx16f levels, M5 clock RC; spread at most 60 ps (34.5 ps at the tree step)
   * - margin
     - 40 ps
     - against the limit of 595 ps

The H-tree's 185 ps rest on the stage delay at SS, derived from the SLVT Liberty and the layer RC by timing chains of identical stages in OpenSTA (``make stage-plan``, run record: H-tree stage delay at SS). A BUFx24 that drives 125 um each way on M6 takes 37.0 ps in the cell and 16.6 ps in the wire, 42.9 ps for each 100 um from the root to a leaf; the tree step's estimate of the tree's branch nets was 44.5 to 56.3 ps, so the model matches the estimate. Five such stages over the 375 um take 182.7 ps at best, 2.3 ps inside the budget, and three tee stages of BUFx16f take 152.1 ps. The same BUFx24 stage at double spacing takes 42.5 ps (its capacitance scaled from the extraction rules), and on M7 50.2 ps, but M7 runs north to south on the top while the branches run east to west. BUFx16f and BUFx12f are 2.9 and 2.6 ps faster than BUFx24 here, since the sinks are buffer inputs of 2.3 fF. The tree keeps its five stages; the model leaves out the root gate's stage and the lane pin's load.

The budget is measured with ``make top-clock-report`` at the tree step (placement estimate, clock wires at M6's RC), after global routing (the router's routes) and routed (the top's extracted SPEF), and the lane's part routed from flat timing. Figures are at SS, midway between the early and late derates (flat timing's insertion check reads the late arrival, 5% above them), in ps, over the eight lanes:

.. list-table:: Measured insertion delay at the slow corner
   :header-rows: 1

   * - part
     - budget
     - release 1.1 run (b1b0c56): tree step / global route / routed
     - trial with the tree routed first: tree step / global route / routed
     - build after release 1.1 (flow of f8d820e): tree step / global route / routed
     - release 1.2 run (abd3af2): tree step / global route / routed
     - release 1.3 run (19a4381), tree routed first: tree step / global route / routed
   * - pin to the root gate's output
     - 130
     - 113.0 / 127.0 / 103.1
     - 113.0 / 110.9 / 100.1
     - 113.0 / 127.0 / 103.0
     - 113.0 / 127.1 / 103.3
     - 113.0 / 115.4 / 103.2
   * - root gate to the lane pins
     - 185
     - 193.1 to 201.3 / 212.2 to 226.4 / 219.6 to 249.3
     - 193.1 to 201.3 / 197.5 to 206.5 / 222.7 to 262.6
     - 193.0 to 201.2 / 217.8 to 243.5 / 201.1 to 215.0
     - 193.1 to 200.6 / 206.6 to 228.5 / 191.1 to 202.3
     - 193.1 to 200.6 / 201.2 to 209.3 / 190.8 to 197.8
   * - lane pin to the lane's registers' mean, and to its latest clock pin (routed, flat)
     - 240 (mean)
     - 244 (mean), 268.6 (latest, a tile bank's SRAM clock pin)
     - not measured (same lane)
     - 211.0 (mean), 232.5 (latest, a register)
     - as the build after release 1.1 (the same lane, byte for byte)
     - as release 1.2 (the same lane, byte for byte)

The sign-off run at 89e9718 read the same figures within 0.1 ps. In the release 1.1 run the latest clock pins at SS are ten top registers behind far-leaf buffers, a stage after their leaf level, which the balance of means at the tree step does not see (672.4 ps flat, 20 ps after the lanes' latest clock pin). In the build after release 1.1 the latest clock pin at SS is a register of ``u_lane1`` at 591.2 ps flat (late), and the top's latest register stands at 590.7 ps (run record: Build with the clock changes after release 1.1). Its H-tree routed faster than global route's estimate, which counts the default spacing's capacitance, and global route put more of the tree on M4. In the release 1.2 run (a new placement on the new lane LEF) the lanes' latest register is 578.2 ps flat (late), and the latest clock pins are 53 top registers of column 0 at up to 599.5 ps, behind one repair buffer of that column's register tree that the tree step's balance of means does not see (run record: Release 1.2 sign-off run, section Where the insertion goes). In the release 1.3 run, with the tree routed first and column 0's late leaves re-fed at the tree step, flat insertion at SS is 586.0 ps (late), at ``u_merge.g_lane[4].capture_data[153]`` behind the capture gate of ``u_merge.g_lane[4]`` and its delay stage; the lanes' latest register is 572.8 ps and column 0's former tail 553.5 ps at most (run record: Top clock tree, section Late leaves behind a repair buffer).

- The top's spine registers for a column are clocked from the H-tree node that feeds that column's lanes, and the lane-facing ones are balanced to the lanes' port-register arrival within 30 ps.
- Every register on a top port path lies within 47 ps (5% of the period) of the mean arrival at every corner.
- SRAM clock pins are clocked about 50 ps before the lane's registers, since the fakeram inputs need 50 ps of hold and the read path has over 500 ps of slack.
- Skew across all lanes is 100 ps at most.

Idle power
~~~~~~~~~~

The root gate stops the H-tree and every register behind it when there is no valid input and nothing is in flight. The wake-up registers and the gate's enable logic are the only registers on the free clock. ``pt_in_valid`` and ``rst_n`` are sampled at the west end by free-clock registers whose branch is built to the same latency as the gated port registers there, and the registered wake signal runs to the root. The free branch copies the gated path from the root gate to the column-0 register nearest the wake-up registers, cell for cell and place for place, so that it holds the same share of wire delay as the gated tree and tracks it across corners, and small buffers beside the registers make up the rest. The register of that wake signal (the gate's enable) takes its clock from the last stage of the free branch that arrives 250 ps or more ahead of the top's mean, so that its path to the gate at the trunk gains time, and it stands beside that stage (at the clock tree of the third routed top, 394 ps at the register's clock pin against a mean of 669 ps). The four columns of the top's tree are brought to the latest column by delay stages ahead of each early column's tap, measured at the lanes' port registers (the mean of the column's two lane ``clk`` pins plus the latency that the lane's views report); each column's own registers follow, since they are balanced to its lanes below the tap. Release 1.0 measured the columns at the top's registers instead, which had not been balanced to the lanes, and its stages delayed the western lanes by up to 69 ps (run record: Top clock tree, section Column means from the lanes, routed).

- The gate closes once ``pt_in_valid`` has been low long enough for the idle flush, every lane's ``busy`` is low, every credit is home, no fill is outstanding and no result is held. ``pt_in_ready`` falls one cycle before the gate closes. How soon the gate closes after that is free.
- A rising ``pt_in_valid`` opens the gate, and ``pt_in_ready`` rises once the clock runs again, so no transfer is taken while the clock is stopped.
- A reset forces the gate on. While ``rst_n`` is low, and for the depth of the reset pipeline after it, the gate stays enabled and ``pt_in_ready`` stays low.

Inside the lane, the wide register groups (fill, capture, result) are gated by ``clock_gate`` wrappers on the ASAP7 ICG cell. Every gate's test enable is ``scan_en``.

Test
----

The lane has four scan chains and the top eight, each top chain passing through one lane's four chains and a share of the top's own registers. Scan flops replace plain flops after synthesis, and chains are stitched by location. A top chain starts at the top register nearest its ``scan_in`` pin, runs through its share into the lane, and ends at the top register nearest its ``scan_out`` pin, so that both port paths stay short. ``scan_en`` reaches its loads through a buffer tree built by location after placement (leaf buffers over 40 um tiles, column buffers over 160 um tiles, one root). In ``func`` ``scan_en`` is held at 0 by case analysis. In ``shift`` it is left free with its port budget, so shift paths are timed and hold-repaired.

The kit's scan flop (SDFH) carries, beside its setup checks on SI under the conditions SE and D, one setup check on SI with no condition, which the case value of ``scan_en`` cannot turn off. In ``func`` the top's constraints therefore make setup into the SI pins of the top's flops a false path. With ``scan_en`` at 0 each of those flops has SE constant 0, and its next state is D whatever SI holds, so no path into SI is captured in that mode. The top's check stage proves both on the placed top at each build (``flow/scripts/check_scan_case.tcl``; 10,572 flops in release 1.2's placement), and ``make top-scan-case-fails`` shows the proof failing on the constraints without their case analysis. Hold into SI stays timed in ``func``, and ``shift`` times setup and hold. Before this exception the hop from ``u_lane4/scan_out[3]`` to ``u_config.upper_chain_valid`` was the top's tightest internal setup path in ``func`` (+9.5 ps in the release 1.2 run, +7.8 ps flat). The lane's own constraints keep its SI checks in ``func``.

Floorplan
---------

- Lane: 241.542 x 172.53 um (1.40 to 1, 41,673 um2), the long edge on the spine, sized for 52% final utilization (standard cells plus macros over the core). The routed lane of commit dbf830a held 7,415 um2 of standard cells beside 13,853 um2 of macros; at 52% they need 40,900 um2 of core, which with the core inset of 1.08 um gives this die. The plan's 222 x 158 um assumed 26,000 cells, and the first syntheses gave about 47,000. Routing on M1 to M5, with the lane's grid ending in M5 straps.
- Lane macros: the tile banks stand in two rows of four at the edge away from the spine, facing each other in pairs across two channels of about 20 um. The two rows stand 2.16 um apart, so that the read data pins at the lower corner of an upper bank keep their M4 spacing from the bank below (abutted rows left 4 M4 spacing markers there). The left bank of each pair is mirrored so that its pins face the channel. The two banks of one parity (set 0 and set 1) form a pair, so the set select and the capture register sit between them. The point memories stand near the sort logic in the spine half. The logic fills the band along the spine.
- Lane pins: every spine port on the spine edge, the chain input on the west edge and the chain output on the east edge.
- Top: the lanes stand in two rows of four about a horizontal spine of about 40 um. The upper row is placed as drawn (R0) and the lower row mirrored about the x axis (MX), so that both rows face the spine with the same pin order. Channels between lanes are 10 um (12 um at most). The die is 1006.968 x 395.86 um (398,619 um2): four lane widths and three channels across, two lane heights and the spine up, 1.08 um of core margin and 4.32 um of die margin for the pins. The plan's 930 x 370 um grew with the lane. Routed up to M7, with M8 and M9 for power.
- Top pins: point input and scan at the west end, feature input, tile request and result at the east end, the clock at the centre of the north edge over the middle channel.

Power
-----

The top grid uses M6 to M9, with the main straps on M8 and M9. The lane's grid ends on M5 with its supply pins on M5 straps over the macros, and the top joins it from M6. The 3% IR-drop limit of each rail is shared out as 1.0% inside the lane and 2.0% in the top grid, since the drops add. Macro power is an estimate of 1.5 mW for each tile bank and 1.0 mW for each point memory, because the memory models carry no power. Every figure that rests on an SRAM model is marked as an estimate.

RTL freeze
----------

The RTL is frozen at commit 993baea, the RTL from which both levels were routed and signed off for the first time. A later RTL change needs a reason from a sign-off report, a review finding or a failing test, and names it in its commit. 

Changes since the freeze:

- The simulation-only checks of ``lane_result``, ``lane_sort`` and ``lane_prefetch`` wait until the lane's reset has been low once. Reason: the top's gate-level simulation in the sign-off run, which starts from random register states, failed every test on the ``lane_result`` check at its first clock edge, before any reset had reached the lane. The checks stand outside synthesis (``ifndef SYNTHESIS``), and the synthesised lane netlist is byte-for-byte the one before the change.
- ``closed_tags`` and ``scatter_tags`` of ``lane_sort`` are declared packed. Reason: the sign-off rtl check of the routed lane of commit dbf830a could not pair 39 of the lane's 6,885 registers, because synthesis named the bits of the unpacked arrays differently from the RTL (``closed_tags[0..1][0..51]``). The function is unchanged.
- ``lane_result`` delays the point's index, outside flag and depth by 5 - GROUPS cycles before taking them with the first group when the lane paints in fewer than 5 groups (``CHANNELS_PER_CYCLE`` of 8). Reason: the bench at 8 channels a cycle failed all twelve runs, because the interpolator's next start reloads those fields before the first group reaches the result unit, so each result of a back-to-back run carried the next point's fields. At the built value of 4 (8 groups) the added block is not elaborated, and the synthesised lane netlist is byte-for-byte the one before the change.

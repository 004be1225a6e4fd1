Volcano-PPU interface
=====================

This document gives what is seen at the ports of ``volcano_ppu`` and ``ppu_lane``: the ports, the words, the handshakes and the outcome wherever two requests meet on one resource. The function behind them is in the specification (Volcano-PPU specification).

All ports are synchronous to the rising edge of ``clk``. Bit 0 is the least significant bit of every field.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - side
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - clock, 943 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low, at least 16 cycles
   * - ``pt_in_valid``
     - in
     - 1
     - west
     - a point or configuration word is offered
   * - ``pt_in_ready``
     - out
     - 1
     - west
     - the word is taken in this cycle if valid
   * - ``pt_in_cfg``
     - in
     - 1
     - west
     - the word is a configuration word
   * - ``pt_in_data``
     - in
     - 64
     - west
     - point word or configuration word
   * - ``feat_in_valid``
     - in
     - 1
     - east
     - a feature beat; there is no ready
   * - ``feat_in_data``
     - in
     - 512
     - east
     - two pixels of a tile
   * - ``treq_valid``
     - out
     - 1
     - east
     - a tile request is offered
   * - ``treq_ready``
     - in
     - 1
     - east
     - the request is taken in this cycle if valid
   * - ``treq_cam``
     - out
     - 3
     - east
     - camera of the tile
   * - ``treq_tile_x``
     - out
     - 7
     - east
     - tile column tx
   * - ``treq_tile_y``
     - out
     - 6
     - east
     - tile row ty
   * - ``res_out_valid``
     - out
     - 1
     - east
     - a result is offered
   * - ``res_out_ready``
     - in
     - 1
     - east
     - the result is taken in this cycle if valid
   * - ``res_out_data``
     - out
     - 288
     - east
     - result word
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - west
     - scan chain outputs

Point input
-----------

A word is transferred in a cycle where ``pt_in_valid`` and ``pt_in_ready`` are both high. Once ``pt_in_valid`` is raised, the word and ``pt_in_cfg`` must be held until the transfer. ``pt_in_ready`` is low during reset, for up to 16 cycles after it, while a configuration word drains the lanes, once up to two more words wait behind it, and while the clock is stopped for idle power. When the root gate is closed, a rising ``pt_in_valid`` opens it, and ``pt_in_ready`` rises once the clock runs. A word offered while the root gate is closed waits three cycles with ``pt_in_ready`` low and is taken in its fourth.

.. list-table:: Point word (``pt_in_cfg`` low)
   :header-rows: 1

   * - bits
     - field
   * - 63:44
     - point index
   * - 43:36
     - azimuth code A
   * - 35:24
     - x, signed
   * - 23:12
     - y, signed
   * - 11:0
     - z, signed

.. list-table:: Configuration word (``pt_in_cfg`` high)
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - target: 0 to 7 lane K, 8 all lanes, 15 the top, 9 to 14 ignored
   * - 59:40
     - zero
   * - 39:32
     - register address
   * - 31:0
     - data

The registers are listed in the specification (Lane registers, Top registers). A configuration word applies to every point accepted after it and to none accepted before it.

Result output
-------------

A result is transferred in a cycle where ``res_out_valid`` and ``res_out_ready`` are both high. Once raised, ``res_out_valid`` and the word hold until the transfer.

.. list-table:: Result word
   :header-rows: 1

   * - bits
     - field
   * - 255:0
     - features, channel c in bits 8c + 7 to 8c, signed INT8
   * - 275:256
     - point index
   * - 278:276
     - camera K
   * - 279
     - outside: the point is behind the camera or off the image, and the features are zero
   * - 287:280
     - depth, min(255, W >> 15), 0 behind the camera

Every point that is routed to a camera gives exactly one result from that camera's lane. Results leave in any order. A lane closes a batch at the latest 4,096 cycles after its first point reached the batch, or later where the lane's previous batch still waits for the scatter, so a point's result is not held behind traffic for other lanes for longer than that and the time to paint its batch, while ``res_out_ready`` is high. The consumer writes each result to the slot (index, camera mod 2). A point in a sector overlap goes to two neighbouring cameras, whose numbers always differ in parity, so its two results never share a slot.

Tile request and feature stream
-------------------------------

A tile request is transferred in a cycle where ``treq_valid`` and ``treq_ready`` are both high, and ``treq_*`` hold until then. It asks for the 16 x 16 pixels of tile (``treq_tile_x``, ``treq_tile_y``) of camera ``treq_cam``.

The feature source answers every request with exactly 128 beats on ``feat_in``, in request order. The source may leave gaps between and within answers. The sustained rate assumes none within an answer. An answer begins in the cycle after its request's transfer at the earliest. Beat b of an answer carries tile row b / 8 and the pixels 2 (b mod 8) and 2 (b mod 8) + 1 of that row:

.. list-table:: Feature beat
   :header-rows: 1

   * - bits
     - field
   * - 255:0
     - pixel (2 (b mod 8), b / 8), channel c in bits 8c + 7 to 8c
   * - 511:256
     - pixel (2 (b mod 8) + 1, b / 8), channel c in bits 256 + 8c + 7 to 256 + 8c

Tile pixel (x, y) is image pixel (15 tx + x, 15 ty + y). Pixels beyond the image edge may hold any value, since no inside point reads them.

- The block keeps at most four requests outstanding, counted from the transfer on ``treq`` to the last beat of its answer. It only requests a tile for a lane with a free tile set, so it accepts every beat.
- The source must begin each answer no later than 256 cycles after its request's transfer or, where the previous answer is still running then, right after that answer's last beat. The sustained rate holds under that bound.
- The source shares ``rst_n``. After a reset no beat of an earlier request arrives.
- A beat that arrives with no request outstanding is dropped and changes no output.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - ``treq``
     - tile requests of several lanes
     - round-robin over lanes with a request pending, starting after the lane granted last. Each lane has at most two pending.
   * - feature stream
     - answers to several requests
     - answers arrive in request order, and each goes whole to the lane of its request
   * - ``res_out``
     - results of several lanes
     - any order. Each column's merge stage always takes the result arriving from the west, and takes one of its two lanes in turn whenever it has room for both, so the west stream waits at most every other cycle and no lane waits without bound while ``res_out_ready`` is high. The results of one lane leave in the order in which the lane paints them.
   * - configuration against points
     - a configuration word behind points
     - the word waits until every earlier point has its result, and no later point starts before the word is written
   * - staging memory
     - projector write and scatter read
     - the projector's write goes first, the scatter read waits a cycle
   * - sorted memory
     - scatter write and painter read
     - the painter's read goes first, the scatter write waits a cycle
   * - tile set
     - fill write and paint read
     - never at once: a set is filled only while it is not being painted
   * - lane result path
     - inside and outside points
     - both leave in batch order through one queue

Reset
-----

``rst_n`` low for at least 16 cycles resets the whole block: every lane, every credit, every pending request and the configuration registers. The reset travels a pipeline of 10 stages, so ``pt_in_ready`` is low from 2 cycles after ``rst_n`` falls, and ``treq_valid`` and ``res_out_valid`` from 10 cycles after it, until ``pt_in_ready`` rises. Feature beats are dropped over the same span. A word offered in the first cycle in which ``pt_in_ready`` is high is taken. Points, results and requests in flight when reset starts are lost. A word taken in the first two cycles of a reset is lost.

At power-up the root gate's enable register holds no value until the free clock has sampled ``rst_n`` twice, so the gated clock's second edge is unknown. ``pt_in_ready`` is then low from the fourth cycle of the first reset, and the other outputs from the same cycles as above.

Lane ports
----------

Every lane port is registered at the lane's edge. Port budgets are 60% of the period outside the lane and 40% inside.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - spine, centre
     - clock and synchronous reset
   * - ``pt_valid``
     - in
     - 1
     - spine
     - the point on ``pt_data`` is for this lane as its first camera
   * - ``pt_second``
     - in
     - 1
     - spine
     - the point on ``pt_data`` is for this lane as the second camera of an overlap
   * - ``pt_flush``
     - in
     - 1
     - spine
     - a one-cycle flush request, never in a cycle with a point for this lane
   * - ``pt_data``
     - in
     - 64
     - spine
     - point word, as at the top
   * - ``pt_credit``
     - out
     - 1
     - spine
     - a one-cycle pulse for each FIFO entry freed; 16 credits after reset
   * - ``fill_valid``
     - in
     - 1
     - spine
     - a feature beat for this lane
   * - ``fill_data``
     - in
     - 512
     - spine
     - feature beat, as at the top
   * - ``tile_req_valid``
     - out
     - 1
     - spine
     - a one-cycle request for each tile set that became free
   * - ``tile_req_x``, ``tile_req_y``
     - out
     - 7, 6
     - spine
     - the requested tile
   * - ``res_valid``
     - out
     - 1
     - spine
     - a result for the spine, only with a credit held
   * - ``res_data``
     - out
     - 285
     - spine
     - result word without the camera: features [255:0], index [275:256], outside [276], depth [284:277]
   * - ``res_credit``
     - in
     - 1
     - spine
     - a one-cycle pulse for each result slot freed at the spine; 2 credits after reset
   * - ``busy``
     - out
     - 1
     - spine
     - the lane holds a point, a result, a flush request or an unfinished fill
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - spine
     - four scan chains
   * - ``cfg_in_valid``, ``cfg_in_data``
     - in
     - 1, 64
     - west side
     - configuration chain from the previous lane or the top
   * - ``cfg_out_valid``, ``cfg_out_data``
     - out
     - 1, 64
     - east side
     - configuration chain to the next lane, one cycle after the input register

A lane takes a point in a cycle where ``pt_valid`` or ``pt_second`` is high. At most one of them is high for a lane in one cycle, and the top never sends a point without a credit. Each ``tile_req_valid`` pulse is answered by exactly one fill of 128 beats on ``fill_*``, in request order.

.. list-table:: Chain word
   :header-rows: 1

   * - bits
     - field
   * - 63
     - broadcast: every lane takes the word
   * - 62:60
     - hop count: the lane that sees 0 takes the word
   * - 59:40
     - zero
   * - 39:32
     - register address
   * - 31:0
     - data

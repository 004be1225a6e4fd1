Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the statement of work and the plan. Each finding below was shown with a failing case. The table keeps the case, its severity, the fix that is now in the specification and the bench run or script that covers it. A second reading of the plan added S1 and S2.

Bench runs are named as in the verification plan (Volcano-PPU verification). Scripts are the project's own checks under ``scripts/``, and ``signoff`` is the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lane holds 100 points in three bins and the next word is a configuration word. The batch can only close on a further point, the word waits for the drain, and the block hangs. Without a configuration word the last points of a frame are never painted.
     - high
     - ``pt_flush`` closes every open batch. The top raises it before a configuration word and after 64 cycles without ``pt_in_valid``.
     - bench ``frame_end``, ``config``
   * - R2
     - A reset while the root gate is closed reaches no gated register, and at power-up the gate's enable comes from unreset registers.
     - high
     - ``rst_n`` is sampled on the free clock and forces the gate on through the reset pipeline, with ``pt_in_ready`` low. The minimum reset length (16 cycles) follows from the pipeline depth.
     - bench ``resets`` (reset while idle), four-state simulation, gate-level runs from random starts
   * - R3
     - A reset with four requests outstanding leaves up to 512 beats due on a stream with no ready and no tag, so every later fill is offset.
     - high
     - The source shares ``rst_n`` and sends no beat of an earlier request after a reset. A beat with nothing outstanding is dropped.
     - bench ``resets`` (reset in mid-fill with the source reset, stray beat)
   * - R4
     - A point in the overlap of cameras 2 and 3 is inside one image and outside the other. Both results carry the same index, so the last one written wins.
     - high
     - The consumer writes a result to the slot (index, camera mod 2). Neighbouring cameras differ in parity, 7 and 0 included.
     - bench ``overlap``
   * - R5
     - ``scan_en`` held constant in both modes leaves every path from it untimed, and an ICG whose test enable is held at 1 passes no edge in OpenSTA, so shift gets no hold repair.
     - medium
     - Case analysis holds ``scan_en`` at 0 in ``func`` only. In ``shift`` it is free with its port budget, and hold repair runs with ``shift`` loaded.
     - ``signoff`` timing in ``shift`` at the fast corner, scan shift simulation
   * - R6
     - A lane holding its request until it sees a grant is granted twice, since the request is still crossing the registered spine. The extra fill lands in the set being painted.
     - high
     - A request is a one-cycle pulse for each free set, and the arbiter keeps a pending count for each lane, two at most.
     - bench ``one_lane``, assertion on the pending count
   * - R7
     - A configuration word one cycle behind a point for lane 0 sees every ``busy`` low and writes the matrix as the point enters projection.
     - medium
     - The drain raises ``pt_flush``, waits for every credit, then for the ``busy`` round trip, then for every ``busy`` low. The ``busy`` path is no longer than the credit path.
     - bench ``config``
   * - R8
     - With two lanes busy a fill must start 128 cycles after its request, so a source slower than about 114 cycles lowers the rate.
     - medium
     - The interface bounds the source at 256 cycles. The workload keeps eight lanes busy, where four outstanding requests hide that bound, and the two-lane figure is reported on its own.
     - bench ``workload`` (``points_per_kcycle``), ``two_lanes``
   * - R9
     - A credit returns about 12 cycles after the point left the top, so a FIFO of 4 passes a run of points to one lane at a third of a point a cycle.
     - medium
     - The FIFO holds 16 points, more than the credit loop.
     - bench ``one_lane`` (long runs to one lane)
   * - R10
     - ``pt_in_valid`` fed gated input registers and a wake-up register beside the root, 180 ps apart, against a 47 ps window for port registers.
     - high
     - ``pt_in_valid`` and ``rst_n`` are sampled at the west end by free-clock registers on a branch built to the gated port registers' latency. The wake signal reaches the root registered.
     - ``signoff`` clocks check at the top, flat timing script
   * - R11
     - Repeated M7 costs 42 to 52 ps per 100 um at the slow corner, so the first clock sub-budgets broke the 595 ps limit.
     - medium
     - 130 ps trunk and gate, 185 ps H-tree, 240 ps in the lane, with LVT clock buffers.
     - insertion-delay and skew script on flat timing at every corner
   * - R12
     - Spine registers on a short local tree arrive 130 to 200 ps before the lanes' port registers and need 2 to 5 hold buffers on each of 587 inputs of every lane, beyond the 10% cap.
     - medium
     - Lane-facing spine registers are balanced to the lanes' port-register arrival within 30 ps, and SRAM clock pins run about 50 ps early.
     - flat hold at the fast corner in both modes, hold-buffer area script
   * - S1
     - A backlogged lane has both staging batches full and 16 points in its FIFO when ``pt_flush`` arrives. No batch is open, so the flush closes nothing, and the 16 points later form a batch that never closes.
     - high
     - The top raises ``pt_flush`` only after every accepted point has left ``ppu_input``. The lane keeps the flush pending and acts on it once its FIFO and projector are empty.
     - bench ``batch_close`` (backlogged lane with a configuration word)
   * - S2
     - A lane's partial batch waits as long as other lanes keep the input busy, since neither the flush nor a full batch comes. Its results can be held for a whole sweep.
     - medium
     - A batch closes 4,096 cycles after its first point. The interface states the bound.
     - bench ``batch_close`` (partial batch under traffic for other lanes)

Results of the runs
-------------------

On the third routed top (built from commit 076a031) with the routed lane of commit dbf830a (runs/top_signoff.rst):

- R2: the four-state simulation passes (1,924 cycles on the synthesised netlists); the gate-level runs of the sign-off command pass at both levels (22 of 22 at the top, from random starts).
- R5: ``shift`` hold at FF is not met: in sign-off -11.6 ps on 5 endpoints (four ``feat_in_data`` inputs into the fill bus and one point-bus stage), flat -7.2 ps; the same misses as in ``func``. On the second routed top it was -35.5 ps on 13 endpoints.
- R10: the clocks check passes on port skew at every corner (the second routed top missed it by 13 ps at SS and 4 ps at FF); it fails only on one clock pin at 60.36 ps against 60 ps at TT.
- R11: clock insertion is 880 ps at SS flat (705 at TT, 611 at FF) against 595 ps.
- R12: the clock tree step balanced each column's lanes to its registers within 8 ps at SS and the four columns to each other within 8 ps; flat, the lanes' registers spread over 141 ps at SS (the limit for all lanes is 100 ps, and one lane alone spreads 118 ps).

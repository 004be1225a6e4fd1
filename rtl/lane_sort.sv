// Counting sort of projected points into tile bins through the staging and sorted memories.
module lane_sort (
  input  logic clk,
  input  logic rst_n,

  input  logic issue,                     // a point leaves the FIFO for the projector
  input  logic fifo_empty,
  input  logic flush,
  output logic room,                      // the projector may take one more point

  input  logic point_valid,
  input  ppu_pkg::projected_t point,

  input  logic paint_read,
  input  logic [7:0] paint_address,
  output logic paint_word_valid,
  output ppu_pkg::projected_t paint_point,
  output logic paint_last_in_bin,
  output logic paint_last_in_batch,

  output logic [1:0] sorted_ready,
  output logic [1:0] sorted_tags_valid,
  output logic [1:0][ppu_pkg::BINS-1:0][ppu_pkg::TILE_X_BITS+ppu_pkg::TILE_Y_BITS-1:0] sorted_tags,
  output logic [1:0][3:0] sorted_bins,
  input  logic sorted_release,
  input  logic sorted_release_half,
  input  logic tags_done,
  input  logic tags_done_half,

  output logic busy
);

  import ppu_pkg::*;

  localparam int TAG_BITS = TILE_X_BITS + TILE_Y_BITS;
  localparam int GROUPS = BINS + 1;                 // group 0 holds the outside points
  localparam int AGE_BITS = $clog2(BATCH_AGE_LIMIT);
  localparam int POINT_BITS = $bits(projected_t);

  // OPEN BATCH STATE
  logic [7:0] write_slot;                           // next staging slot, the memory is a ring
  logic [8:0] staged;                               // slots written and not yet read back
  logic [7:0] open_points;
  logic [3:0] open_bins;
  logic [BINS-1:0] open_mask;
  logic [TAG_BITS-1:0] open_tags [BINS];
  logic [7:0] open_base [1:GROUPS-1];               // points in the groups below g
  logic [AGE_BITS-1:0] age;
  logic age_expired;
  logic flush_pending;
  logic [4:0] in_flight;                            // issued, not yet written to staging

  // CLOSED BATCH STATE
  logic closed_full;
  logic [7:0] closed_first;
  logic [7:0] closed_points;
  logic [3:0] closed_bins;
  // Packed, so that synthesis names each register bit as the RTL does (closed_tags[k][b]); the
  // unpacked form gave bit names that the sign-off RTL check could not pair with the RTL's.
  logic [BINS-1:0][TAG_BITS-1:0] closed_tags;
  logic [7:0] closed_base [1:GROUPS-1];

  // SCATTER STATE
  logic scatter_busy;
  logic scatter_started;
  logic [7:0] scatter_first;
  logic scatter_sorted_half;
  logic next_sorted_half;
  logic [7:0] scatter_points;
  logic [3:0] scatter_bins;
  logic [BINS-1:0][TAG_BITS-1:0] scatter_tags;        // packed, as closed_tags
  logic [7:0] scatter_pointer [GROUPS];
  logic [7:0] scatter_end [1:GROUPS-1];
  logic [7:0] read_slot;
  logic [7:0] written;
  logic [1:0] read_stage;
  logic [GROUPS-1:0] queue_group [2];
  logic [POINT_BITS-1:0] queue_point [2];
  logic queue_head;
  logic queue_tail;
  logic [1:0] queue_count;

  // MEMORY PORTS
  logic staging_enable;
  logic staging_write;
  logic [7:0] staging_address;
  logic [63:0] staging_write_data;
  logic [63:0] staging_read_data;
  logic sorted_enable;
  logic sorted_write;
  logic [7:0] sorted_address;
  logic [63:0] sorted_write_data;
  logic [63:0] sorted_read_data;
  logic paint_request;
  logic [7:0] paint_request_address;
  logic [1:0] paint_stage;
  logic [1:0] sorted_busy;

  // TAG MATCH
  logic [TAG_BITS-1:0] point_tag;
  logic [BINS-1:0] match;
  logic [2:0] match_bin;
  logic hit;

  assign point_tag = {point.tile_x, point.tile_y};

  always_comb begin
    match_bin = '0;
    for (int k = 0; k < BINS; k++) begin
      match[k] = open_mask[k] && open_tags[k] == point_tag;
      if (match[k]) begin
        match_bin = match_bin | 3'(k);
      end
    end
  end

  assign hit = !point.outside && |match;

  // BATCH CLOSE
  logic closed_free;
  logic early_close;
  logic full_close;
  logic age_close;
  logic flush_close;
  logic close;

  assign closed_free = !closed_full;
  assign early_close = point_valid && !point.outside && !hit && open_bins == 4'(BINS);
  assign full_close = open_points == 8'(BATCH_POINTS);
  assign age_close = age_expired && in_flight < 5'(BINS);
  assign flush_close = flush_pending && fifo_empty && in_flight == '0;
  assign close = closed_free && open_points != '0
                 && (full_close || early_close || age_close || flush_close);

  // ROOM FOR POINTS IN FLIGHT
  // Every point in flight must find a slot, because the projector never stalls. The open
  // batch surely takes as many points as it has free bins and slots. A close needs the
  // closed batch register, and after it the fresh batch surely takes BINS more. Every
  // point also needs a free slot in the staging ring.
  logic [7:0] free_slots;
  logic [3:0] free_bins;
  logic [4:0] open_room;
  logic [4:0] batch_room;
  logic [8:0] ring_room;

  assign free_slots = 8'(BATCH_POINTS) - open_points;
  assign free_bins = 4'(BINS) - open_bins;
  assign open_room = free_slots < 8'(free_bins) ? 5'(free_slots) : 5'(free_bins);
  assign batch_room = open_room + (closed_free ? 5'(BINS) : 5'd0);
  assign ring_room = 9'd256 - staged;
  assign room = 9'(in_flight) < ring_room && in_flight < batch_room;

  // POINT PLACEMENT
  // A point that arrives with a close goes into the fresh batch.
  logic [7:0] target_points;
  logic [3:0] target_bins;
  logic target_hit;
  logic [2:0] point_bin;
  logic [3:0] point_group;
  logic new_bin;

  assign target_points = close ? 8'd0 : open_points;
  assign target_bins = close ? 4'd0 : open_bins;
  assign target_hit = hit && !close;
  assign point_bin = target_hit ? match_bin : target_bins[2:0];
  assign point_group = point.outside ? 4'd0 : 4'(point_bin) + 4'd1;
  assign new_bin = !point.outside && !target_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_points <= '0;
      open_bins <= '0;
      open_mask <= '0;
    end else if (point_valid) begin
      open_points <= target_points + 8'd1;
      open_bins <= target_bins + 4'(new_bin);
      if (close) begin
        open_mask <= '0;
      end
      if (new_bin) begin
        open_mask[point_bin] <= 1'b1;
      end
    end else if (close) begin
      open_points <= '0;
      open_bins <= '0;
      open_mask <= '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 1; g < GROUPS; g++) begin
      if (!rst_n || (close && !point_valid)) begin
        open_base[g] <= '0;
      end else if (point_valid) begin
        open_base[g] <= (close ? 8'd0 : open_base[g]) + 8'(4'(g) > point_group);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (point_valid && new_bin) begin
      open_tags[point_bin] <= point_tag;
    end
  end

  // BATCH AGE
  always_ff @(posedge clk) begin
    if (!rst_n || close) begin
      age <= '0;
      age_expired <= 1'b0;
    end else if (open_points != '0) begin
      age <= age + 1'b1;
      if (age == AGE_BITS'(BATCH_AGE_LIMIT - 1)) begin
        age_expired <= 1'b1;
      end
    end
  end

  // FLUSH AND POINTS IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
      in_flight <= '0;
    end else begin
      if (flush) begin
        flush_pending <= 1'b1;
      end else if (flush_pending && fifo_empty && in_flight == '0 && (open_points == '0 || close)) begin
        flush_pending <= 1'b0;
      end
      in_flight <= in_flight + 5'(issue) - 5'(point_valid);
    end
  end

  // SCATTER READ
  // A read is issued only when the two-word queue has room for it and for every read
  // already in flight, since the staging data must be taken in the cycle it appears.
  // Words leaving the queue in this cycle are not counted, which keeps the painter's
  // request out of this path and still reads a word every other cycle.
  logic [2:0] queue_claim;
  logic drain;
  logic scatter_read;

  assign queue_claim = 3'(queue_count) + 3'(read_stage[0]) + 3'(read_stage[1]);
  assign scatter_read = scatter_busy && read_slot != scatter_points && !point_valid && queue_claim < 3'd2;

  // STAGING RING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      staged <= '0;
    end else begin
      write_slot <= write_slot + 8'(point_valid);
      staged <= staged + 9'(point_valid) - 9'(scatter_read);
    end
  end

  // SCATTER WRITE
  // The group travels one-hot and every group compares its own pointer, so the head word
  // only selects among results that are ready.
  logic [GROUPS-1:0] head_group;
  projected_t head_point;
  logic [7:0] next_pointer [GROUPS];
  logic [GROUPS-1:1] group_last;
  logic [GROUPS-1:0] batch_last;
  logic [7:0] head_pointer;
  logic head_last_in_bin;
  logic head_last_in_batch;
  logic scatter_done;

  assign head_group = queue_group[queue_head];
  assign head_point = queue_point[queue_head];

  always_comb begin
    head_pointer = '0;
    for (int g = 0; g < GROUPS; g++) begin
      next_pointer[g] = scatter_pointer[g] + 8'd1;
      batch_last[g] = next_pointer[g] == scatter_points;
      if (g > 0) begin
        group_last[g] = next_pointer[g] == scatter_end[g];
      end
      if (head_group[g]) begin
        head_pointer = head_pointer | scatter_pointer[g];
      end
    end
  end

  assign head_last_in_bin = |(head_group[GROUPS-1:1] & group_last);
  assign head_last_in_batch = |(head_group & batch_last);
  assign drain = scatter_started && queue_count != '0 && !paint_request;
  assign scatter_done = drain && written + 8'd1 == scatter_points;

  // SCATTER CONTROL
  logic scatter_start;

  assign scatter_start = scatter_busy && !scatter_started
                         && !sorted_busy[next_sorted_half] && !sorted_tags_valid[next_sorted_half];

  logic scatter_load;

  assign scatter_load = closed_full && !scatter_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed_full <= 1'b0;
      scatter_busy <= 1'b0;
      scatter_started <= 1'b0;
      next_sorted_half <= 1'b0;
      read_stage <= '0;
    end else begin
      if (close) begin
        closed_full <= 1'b1;
      end else if (scatter_load) begin
        closed_full <= 1'b0;
      end
      if (scatter_load) begin
        scatter_busy <= 1'b1;
        scatter_started <= 1'b0;
      end else if (scatter_done) begin
        scatter_busy <= 1'b0;
      end
      if (scatter_start) begin
        scatter_started <= 1'b1;
        next_sorted_half <= !next_sorted_half;
      end
      read_stage <= {read_stage[0], scatter_read};
    end
  end

  // CLOSED BATCH
  // The batch ends where the next point goes, so it starts open_points slots earlier.
  always_ff @(posedge clk) begin
    if (close) begin
      closed_first <= write_slot - open_points;
      closed_points <= open_points;
      closed_bins <= open_bins;
    end
    for (int k = 0; k < BINS; k++) begin
      if (close) begin
        closed_tags[k] <= open_tags[k];
      end
    end
    for (int g = 1; g < GROUPS; g++) begin
      if (close) begin
        closed_base[g] <= open_base[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scatter_load) begin
      scatter_first <= closed_first;
      scatter_points <= closed_points;
      scatter_bins <= closed_bins;
      read_slot <= '0;
      written <= '0;
    end else begin
      if (scatter_read) begin
        read_slot <= read_slot + 8'd1;
      end
      if (drain) begin
        written <= written + 8'd1;
      end
    end
    if (scatter_start) begin
      scatter_sorted_half <= next_sorted_half;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BINS; k++) begin
      if (scatter_load) begin
        scatter_tags[k] <= closed_tags[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (scatter_load) begin
        scatter_pointer[g] <= g == 0 ? 8'd0 : closed_base[g];
      end else if (drain && head_group[g]) begin
        scatter_pointer[g] <= next_pointer[g];
      end
    end
    for (int g = 1; g < GROUPS; g++) begin
      if (scatter_load) begin
        scatter_end[g] <= g < GROUPS - 1 ? closed_base[g + 1] : closed_points;
      end
    end
  end

  // SCATTER QUEUE
  logic [2:0] staged_bin;
  projected_t staged_point;

  assign staged_bin = staging_read_data[POINT_BITS+2:POINT_BITS];
  assign staged_point = staging_read_data[POINT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= '0;
    end else begin
      if (read_stage[1]) begin
        queue_tail <= !queue_tail;
      end
      if (drain) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + 2'(read_stage[1]) - 2'(drain);
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage[1]) begin
      queue_point[queue_tail] <= staged_point;
      queue_group[queue_tail] <= staged_point.outside ? GROUPS'(1) : GROUPS'(2) << staged_bin;
    end
  end

  // STAGING MEMORY
  // The projector's write goes first and a scatter read waits for a free cycle. A batch
  // may wrap around the end of the ring.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_enable <= 1'b0;
      staging_write <= 1'b0;
    end else begin
      staging_enable <= point_valid || scatter_read;
      staging_write <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (point_valid) begin
      staging_address <= write_slot;
    end else if (scatter_read) begin
      staging_address <= scatter_first + read_slot;
    end
    staging_write_data <= {(64 - POINT_BITS - 3)'(0), point_bin, point};
  end

  sram_point u_staging (
    .clk       (clk),
    .enable    (staging_enable),
    .write     (staging_write),
    .address   (staging_address),
    .write_data(staging_write_data),
    .read_data (staging_read_data)
  );

  // SORTED MEMORY
  // The painter's read goes first and a scatter write waits in the queue. The read request
  // is registered before it meets the scatter, so the scatter decides from registers only.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      paint_request <= 1'b0;
      sorted_enable <= 1'b0;
      sorted_write <= 1'b0;
      paint_stage <= '0;
      paint_word_valid <= 1'b0;
    end else begin
      paint_request <= paint_read;
      sorted_enable <= paint_request || drain;
      sorted_write <= drain;
      paint_stage <= {paint_stage[0], paint_request};
      paint_word_valid <= paint_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    paint_request_address <= paint_address;
  end

  always_ff @(posedge clk) begin
    if (paint_request) begin
      sorted_address <= paint_request_address;
    end else if (drain) begin
      sorted_address <= {scatter_sorted_half, head_pointer[6:0]};
    end
    sorted_write_data <= {head_last_in_batch, head_last_in_bin, (62 - POINT_BITS)'(0), head_point};
  end

  sram_point u_sorted (
    .clk       (clk),
    .enable    (sorted_enable),
    .write     (sorted_write),
    .address   (sorted_address),
    .write_data(sorted_write_data),
    .read_data (sorted_read_data)
  );

  always_ff @(posedge clk) begin
    if (paint_stage[1]) begin
      paint_last_in_batch <= sorted_read_data[63];
      paint_last_in_bin <= sorted_read_data[62];
      paint_point <= sorted_read_data[POINT_BITS-1:0];
    end
  end

  // SORTED BATCHES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sorted_busy <= '0;
      sorted_ready <= '0;
      sorted_tags_valid <= '0;
    end else begin
      if (scatter_start) begin
        sorted_busy[next_sorted_half] <= 1'b1;
        sorted_tags_valid[next_sorted_half] <= 1'b1;
      end
      if (scatter_done) begin
        sorted_ready[scatter_sorted_half] <= 1'b1;
      end
      if (sorted_release) begin
        sorted_busy[sorted_release_half] <= 1'b0;
        sorted_ready[sorted_release_half] <= 1'b0;
      end
      if (tags_done) begin
        sorted_tags_valid[tags_done_half] <= 1'b0;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_sorted
    always_ff @(posedge clk) begin
      if (scatter_start && next_sorted_half == 1'(h)) begin
        sorted_bins[h] <= scatter_bins;
      end
    end

    for (genvar k = 0; k < BINS; k++) begin : g_tag
      always_ff @(posedge clk) begin
        if (scatter_start && next_sorted_half == 1'(h)) begin
          sorted_tags[h][k] <= scatter_tags[k];
        end
      end
    end
  end

  // STATUS
  assign busy = in_flight != '0 || open_points != '0 || flush_pending || closed_full || scatter_busy
                || sorted_busy != '0 || sorted_tags_valid != '0;

  // CHECKS
  // Simulation only. From a random start the pipelined reset can read high before any reset
  // has reached the state, so the checks wait until the reset has been low once.
`ifndef SYNTHESIS
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(early_close && !closed_free));
      assert (!(point_valid && staged == 9'd256));
      assert (!(point_valid && in_flight == '0));
      assert (!(point_valid && full_close && !close));
    end
  end
`endif

endmodule

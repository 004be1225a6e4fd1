// Tile requests for the sorted bins and the paint issue of each sorted point.
module lane_prefetch (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] sorted_ready,
  input  logic [1:0] sorted_tags_valid,
  input  logic [1:0][ppu_pkg::BINS-1:0][ppu_pkg::TILE_X_BITS+ppu_pkg::TILE_Y_BITS-1:0] sorted_tags,
  input  logic [1:0][3:0] sorted_bins,
  output logic sorted_release,
  output logic sorted_release_half,
  output logic tags_done,
  output logic tags_done_half,

  output logic paint_read,
  output logic [7:0] paint_address,
  input  logic paint_word_valid,
  input  ppu_pkg::projected_t paint_point,
  input  logic paint_last_in_bin,
  input  logic paint_last_in_batch,

  output logic tile_req_valid,
  output logic [ppu_pkg::TILE_X_BITS-1:0] tile_req_x,
  output logic [ppu_pkg::TILE_Y_BITS-1:0] tile_req_y,
  input  logic fill_done,
  input  logic fill_done_set,
  output logic [1:0] set_waiting,

  input  logic result_room,
  output logic issue,                     // a point enters the paint pipeline
  output logic tile_read,                 // and reads its neighbourhood from paint_set
  output logic paint_set,
  output logic [3:0] paint_local_x,
  output logic [3:0] paint_local_y,

  output logic start,                     // the issued point reaches the capture register
  output logic [ppu_pkg::INDEX_BITS-1:0] start_index,
  output logic start_outside,
  output logic [7:0] start_depth,
  output logic [3:0] start_frac_x,
  output logic [3:0] start_frac_y,
  output logic start_odd_x,
  output logic start_odd_y,

  output logic busy
);

  import ppu_pkg::*;

  localparam int GROUPS = (CHANNELS + CHANNELS_PER_CYCLE - 1) / CHANNELS_PER_CYCLE;

  // BIN WALK
  logic walk_half;
  logic [3:0] walk_bin;
  logic request_set;
  logic walk_known;
  logic request;
  logic [1:0] set_full;

  assign walk_known = sorted_tags_valid[walk_half] && walk_bin != sorted_bins[walk_half];
  assign tags_done = sorted_tags_valid[walk_half] && walk_bin == sorted_bins[walk_half];
  assign tags_done_half = walk_half;
  assign request = walk_known && !set_waiting[request_set] && !set_full[request_set];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_half <= 1'b0;
      walk_bin <= '0;
      request_set <= 1'b0;
      tile_req_valid <= 1'b0;
    end else begin
      tile_req_valid <= request;
      if (request) begin
        walk_bin <= walk_bin + 4'd1;
        request_set <= !request_set;
      end
      if (tags_done) begin
        walk_half <= !walk_half;
        walk_bin <= '0;
      end
    end
  end

  logic [TILE_X_BITS+TILE_Y_BITS-1:0] tag_list [2 * BINS];

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar k = 0; k < BINS; k++) begin : g_bin
      assign tag_list[h * BINS + k] = sorted_tags[h][k];
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      {tile_req_x, tile_req_y} <= tag_list[{walk_half, walk_bin[2:0]}];
    end
  end

  // PAINT ISSUE
  logic point_held;
  logic point_available;
  logic read_pending;
  logic read_half;
  logic [6:0] read_slot;
  logic switching;
  logic next_half;
  logic [6:0] next_slot;
  logic [2:0] cadence;

  assign point_available = point_held || paint_word_valid;
  assign issue = point_available && cadence == '0 && result_room
                 && (paint_point.outside || set_full[paint_set]);
  assign tile_read = issue && !paint_point.outside;
  assign paint_local_x = paint_point.local_x;
  assign paint_local_y = paint_point.local_y;
  assign sorted_release = issue && paint_last_in_batch;
  assign sorted_release_half = read_half;

  // The next word is read as soon as the held one is issued. The read takes four cycles,
  // which GROUPS covers for every CHANNELS_PER_CYCLE up to 8. A read beside a held point
  // only happens with its issue, so the address follows the held point alone and stays off
  // the issue path.
  assign switching = point_available && paint_last_in_batch;
  assign next_half = switching ? !read_half : read_half;
  assign next_slot = switching ? 7'd0 : read_slot;
  assign paint_read = sorted_ready[next_half] && (!read_pending || paint_word_valid)
                      && (!point_available || issue);
  assign paint_address = {next_half, next_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_held <= 1'b0;
      read_pending <= 1'b0;
      read_half <= 1'b0;
      read_slot <= '0;
      cadence <= '0;
      paint_set <= 1'b0;
    end else begin
      point_held <= point_available && !issue;
      if (paint_read) begin
        read_pending <= 1'b1;
      end else if (paint_word_valid) begin
        read_pending <= 1'b0;
      end
      if (sorted_release) begin
        read_half <= !read_half;
        read_slot <= 7'(paint_read);
      end else begin
        read_slot <= read_slot + 7'(paint_read);
      end
      if (issue) begin
        cadence <= 3'(GROUPS - 1);
      end else if (cadence != '0) begin
        cadence <= cadence - 3'd1;
      end
      if (tile_read && paint_last_in_bin) begin
        paint_set <= !paint_set;
      end
    end
  end

  // TILE SETS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_waiting <= '0;
      set_full <= '0;
    end else begin
      if (request) begin
        set_waiting[request_set] <= 1'b1;
      end
      if (fill_done) begin
        set_waiting[fill_done_set] <= 1'b0;
        set_full[fill_done_set] <= 1'b1;
      end
      if (tile_read && paint_last_in_bin) begin
        set_full[paint_set] <= 1'b0;
      end
    end
  end

  // PAINT PIPELINE
  // The point fields stay in these registers until the next issue, at least GROUPS cycles
  // later, so the interpolator can take them two cycles after the issue.
  logic issued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      start <= 1'b0;
    end else begin
      issued <= issue;
      start <= issued;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      start_index <= paint_point.index;
      start_outside <= paint_point.outside;
      start_depth <= paint_point.depth;
      start_frac_x <= paint_point.frac_x;
      start_frac_y <= paint_point.frac_y;
      start_odd_x <= paint_point.local_x[0];
      start_odd_y <= paint_point.local_y[0];
    end
  end

  // STATUS
  assign busy = set_waiting != '0 || set_full != '0 || point_held || read_pending || issued || start;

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
      assert (!(fill_done && !set_waiting[fill_done_set]));
    end
  end
`endif

endmodule

// One camera lane of the point painter, from the point FIFO to the result port.
module ppu_lane (
  input  logic clk,
  input  logic rst_n,

  input  logic pt_valid,
  input  logic pt_second,
  input  logic pt_flush,
  input  logic [63:0] pt_data,
  output logic pt_credit,

  input  logic fill_valid,
  input  logic [511:0] fill_data,
  output logic tile_req_valid,
  output logic [6:0] tile_req_x,
  output logic [5:0] tile_req_y,

  output logic res_valid,
  output logic [284:0] res_data,
  input  logic res_credit,

  output logic busy,

  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out,

  input  logic cfg_in_valid,
  input  logic [63:0] cfg_in_data,
  output logic cfg_out_valid,
  output logic [63:0] cfg_out_data
);

  import ppu_pkg::*;

  localparam int WORD_BITS = INDEX_BITS + 3 * COORD_BITS;   // point word without the azimuth code

  // RESET
  logic reset_edge_n;
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_edge_n <= rst_n;
    reset_n <= reset_edge_n;
  end

  // INPUT EDGE REGISTERS
  logic point_in;
  logic flush_in;
  logic [WORD_BITS-1:0] word_in;
  logic fill_in;
  logic [511:0] fill_data_in;
  logic fill_clk;
  logic credit_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      point_in <= 1'b0;
      flush_in <= 1'b0;
      fill_in <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      point_in <= pt_valid || pt_second;
      flush_in <= pt_flush;
      fill_in <= fill_valid;
      credit_in <= res_credit;
    end
  end

  always_ff @(posedge clk) begin
    word_in <= {pt_data[63:44], pt_data[35:0]};
  end

  clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (fill_valid),
    .test_enable(scan_en),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_in <= fill_data;
  end

  // INPUT FIFO
  logic [WORD_BITS-1:0] fifo_word [POINT_FIFO_DEPTH];
  logic [3:0] fifo_write_pointer;
  logic [3:0] fifo_read_pointer;
  logic [4:0] fifo_count;
  logic fifo_empty;
  logic room;
  logic pop;

  assign fifo_empty = fifo_count == '0;
  assign pop = !fifo_empty && room;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      pt_credit <= 1'b0;
    end else begin
      if (point_in) begin
        fifo_write_pointer <= fifo_write_pointer + 4'd1;
      end
      if (pop) begin
        fifo_read_pointer <= fifo_read_pointer + 4'd1;
      end
      fifo_count <= fifo_count + 5'(point_in) - 5'(pop);
      pt_credit <= pop;
    end
  end

  // Each entry has its own clock gate in place of a load enable on its 56 bits.
  for (genvar e = 0; e < POINT_FIFO_DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [WORD_BITS-1:0] entry;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (point_in && fifo_write_pointer == 4'(e)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= word_in;
    end

    assign fifo_word[e] = entry;
  end

  // PROJECTOR ISSUE
  // The projector multiplies straight from its input, so the FIFO head is registered first.
  // The head is copied every cycle, which keeps the pop decision off the 56 data enables.
  logic project_valid;
  logic [WORD_BITS-1:0] project_word;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      project_valid <= 1'b0;
    end else begin
      project_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    project_word <= fifo_word[fifo_read_pointer];
  end

  // CONFIGURATION
  logic [8:0][23:0] matrix_xyz;
  logic [2:0][31:0] matrix_offset;
  logic [10:0] image_width;
  logic [9:0] image_height;

  lane_config u_config (
    .clk          (clk),
    .rst_n        (reset_n),
    .cfg_in_valid (cfg_in_valid),
    .cfg_in_data  (cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data (cfg_out_data),
    .matrix_xyz   (matrix_xyz),
    .matrix_offset(matrix_offset),
    .image_width  (image_width),
    .image_height (image_height)
  );

  // PROJECTION
  logic projected_valid;
  projected_t projected;

  lane_project u_project (
    .clk          (clk),
    .rst_n        (reset_n),
    .in_valid     (project_valid),
    .in_point     ({project_word[WORD_BITS-1:3*COORD_BITS], 8'd0, project_word[3*COORD_BITS-1:0]}),
    .matrix_xyz   (matrix_xyz),
    .matrix_offset(matrix_offset),
    .image_width  (image_width),
    .image_height (image_height),
    .out_valid    (projected_valid),
    .out_point    (projected)
  );

  // SORT
  logic paint_read;
  logic [7:0] paint_address;
  logic paint_word_valid;
  projected_t paint_point;
  logic paint_last_in_bin;
  logic paint_last_in_batch;
  logic [1:0] sorted_ready;
  logic [1:0] sorted_tags_valid;
  logic [1:0][BINS-1:0][TILE_X_BITS+TILE_Y_BITS-1:0] sorted_tags;
  logic [1:0][3:0] sorted_bins;
  logic sorted_release;
  logic sorted_release_half;
  logic tags_done;
  logic tags_done_half;
  logic sort_busy;

  lane_sort u_sort (
    .clk                (clk),
    .rst_n              (reset_n),
    .issue              (pop),
    .fifo_empty         (fifo_empty),
    .flush              (flush_in),
    .room               (room),
    .point_valid        (projected_valid),
    .point              (projected),
    .paint_read         (paint_read),
    .paint_address      (paint_address),
    .paint_word_valid   (paint_word_valid),
    .paint_point        (paint_point),
    .paint_last_in_bin  (paint_last_in_bin),
    .paint_last_in_batch(paint_last_in_batch),
    .sorted_ready       (sorted_ready),
    .sorted_tags_valid  (sorted_tags_valid),
    .sorted_tags        (sorted_tags),
    .sorted_bins        (sorted_bins),
    .sorted_release     (sorted_release),
    .sorted_release_half(sorted_release_half),
    .tags_done          (tags_done),
    .tags_done_half     (tags_done_half),
    .busy               (sort_busy)
  );

  // PREFETCH AND PAINT ISSUE
  logic fill_done;
  logic fill_done_set;
  logic [1:0] set_waiting;
  logic result_room;
  logic issue;
  logic tile_read;
  logic paint_set;
  logic [3:0] paint_local_x;
  logic [3:0] paint_local_y;
  logic start;
  logic [INDEX_BITS-1:0] start_index;
  logic start_outside;
  logic [7:0] start_depth;
  logic [3:0] start_frac_x;
  logic [3:0] start_frac_y;
  logic start_odd_x;
  logic start_odd_y;
  logic prefetch_busy;

  lane_prefetch u_prefetch (
    .clk                (clk),
    .rst_n              (reset_n),
    .sorted_ready       (sorted_ready),
    .sorted_tags_valid  (sorted_tags_valid),
    .sorted_tags        (sorted_tags),
    .sorted_bins        (sorted_bins),
    .sorted_release     (sorted_release),
    .sorted_release_half(sorted_release_half),
    .tags_done          (tags_done),
    .tags_done_half     (tags_done_half),
    .paint_read         (paint_read),
    .paint_address      (paint_address),
    .paint_word_valid   (paint_word_valid),
    .paint_point        (paint_point),
    .paint_last_in_bin  (paint_last_in_bin),
    .paint_last_in_batch(paint_last_in_batch),
    .tile_req_valid     (tile_req_valid),
    .tile_req_x         (tile_req_x),
    .tile_req_y         (tile_req_y),
    .fill_done          (fill_done),
    .fill_done_set      (fill_done_set),
    .set_waiting        (set_waiting),
    .result_room        (result_room),
    .issue              (issue),
    .tile_read          (tile_read),
    .paint_set          (paint_set),
    .paint_local_x      (paint_local_x),
    .paint_local_y      (paint_local_y),
    .start              (start),
    .start_index        (start_index),
    .start_outside      (start_outside),
    .start_depth        (start_depth),
    .start_frac_x       (start_frac_x),
    .start_frac_y       (start_frac_y),
    .start_odd_x        (start_odd_x),
    .start_odd_y        (start_odd_y),
    .busy               (prefetch_busy)
  );

  // TILE BUFFER
  logic [3:0][FEATURE_BITS-1:0] pixel;

  lane_tile_buffer u_tile_buffer (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_in),
    .fill_data    (fill_data_in),
    .set_waiting  (set_waiting),
    .fill_done    (fill_done),
    .fill_done_set(fill_done_set),
    .tile_read    (tile_read),
    .paint_set    (paint_set),
    .paint_local_x(paint_local_x),
    .paint_local_y(paint_local_y),
    .pixel        (pixel)
  );

  // INTERPOLATION
  logic group_valid;
  logic [2:0] group_index;
  logic [CHANNELS_PER_CYCLE-1:0][7:0] group_features;
  logic interp_busy;

  logic [INDEX_BITS-1:0] point_index;
  logic point_outside;
  logic [7:0] point_depth;

  lane_interp u_interp (
    .clk           (clk),
    .rst_n         (reset_n),
    .start         (start),
    .index         (start_index),
    .outside       (start_outside),
    .depth         (start_depth),
    .frac_x        (start_frac_x),
    .frac_y        (start_frac_y),
    .odd_x         (start_odd_x),
    .odd_y         (start_odd_y),
    .pixel         (pixel),
    .point_index   (point_index),
    .point_outside (point_outside),
    .point_depth   (point_depth),
    .group_valid   (group_valid),
    .group_index   (group_index),
    .group_features(group_features),
    .busy          (interp_busy)
  );

  // RESULT
  logic result_busy;

  lane_result u_result (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .group_valid   (group_valid),
    .group_index   (group_index),
    .group_features(group_features),
    .point_index   (point_index),
    .point_outside (point_outside),
    .point_depth   (point_depth),
    .issue         (issue),
    .room          (result_room),
    .credit        (credit_in),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .busy          (result_busy)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= point_in || flush_in || !fifo_empty || sort_busy || prefetch_busy || interp_busy
              || result_busy;
    end
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule

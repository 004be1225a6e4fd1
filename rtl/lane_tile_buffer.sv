// Two tile sets of four parity banks, the fill write path and the neighbourhood capture register.
module lane_tile_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic fill_valid,
  input  logic [2*ppu_pkg::FEATURE_BITS-1:0] fill_data,
  input  logic [1:0] set_waiting,
  output logic fill_done,
  output logic fill_done_set,

  input  logic tile_read,
  input  logic paint_set,
  input  logic [3:0] paint_local_x,
  input  logic [3:0] paint_local_y,

  output logic [3:0][ppu_pkg::FEATURE_BITS-1:0] pixel   // bank 2 (y mod 2) + (x mod 2)
);

  import ppu_pkg::*;

  // FILL BEATS
  // Beat b carries row b / 8 and pixels 2 (b mod 8) and 2 (b mod 8) + 1, so both pixels
  // share word (b / 16) 8 + b mod 8 in the two banks of row parity b[3].
  logic fill_set;
  logic [6:0] beat;
  logic fill_write;
  logic [6:0] next_beat;
  logic [5:0] next_fill_word;

  assign fill_write = fill_valid && set_waiting[fill_set];
  assign fill_done = fill_write && beat == 7'd127;
  assign fill_done_set = fill_set;
  assign next_beat = beat + 7'(fill_write);
  assign next_fill_word = {next_beat[6:4], next_beat[2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_set <= 1'b0;
      beat <= '0;
    end else begin
      beat <= next_beat;
      if (fill_done) begin
        fill_set <= !fill_set;
      end
    end
  end

  // PAINT ADDRESSES
  // The pixel of bank (px, py) is x0 or x0 + 1, whichever has parity px, and likewise in y.
  logic [3:0][5:0] paint_word;

  for (genvar k = 0; k < 4; k++) begin : g_paint_word
    assign paint_word[k][2:0] = paint_local_x[3:1] + 3'(paint_local_x[0] && k % 2 == 0);
    assign paint_word[k][5:3] = paint_local_y[3:1] + 3'(paint_local_y[0] && k / 2 == 0);
  end

  // BANKS
  logic [1:0] set_read;
  logic [1:0][3:0][FEATURE_BITS-1:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_read <= '0;
    end else begin
      set_read[0] <= tile_read && !paint_set;
      set_read[1] <= tile_read && paint_set;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar k = 0; k < 4; k++) begin : g_bank
      logic [5:0] bank_address;
      logic bank_write;

      always_ff @(posedge clk) begin
        if (tile_read && paint_set == 1'(s)) begin
          bank_address <= paint_word[k];
        end else begin
          bank_address <= next_fill_word;
        end
      end

      assign bank_write = fill_write && fill_set == 1'(s) && beat[3] == 1'(k / 2);

      sram_tile u_bank (
        .clk       (clk),
        .enable    (set_read[s] || bank_write),
        .write     (bank_write),
        .address   (bank_address),
        .write_data(fill_data[(k % 2) * FEATURE_BITS +: FEATURE_BITS]),
        .read_data (read_data[s][k])
      );
    end
  end

  // CAPTURE REGISTER
  logic capture;
  logic capture_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= set_read != '0;
    end
  end

  always_ff @(posedge clk) begin
    capture_set <= set_read[1];
  end

  for (genvar k = 0; k < 4; k++) begin : g_capture
    logic capture_clk;
    logic [FEATURE_BITS-1:0] captured;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (capture),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= capture_set ? read_data[1][k] : read_data[0][k];
    end

    assign pixel[k] = captured;
  end

endmodule

// Bilinear weighting of the captured neighbourhood, one group of channels a cycle.
module lane_interp (
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic [ppu_pkg::INDEX_BITS-1:0] index,
  input  logic outside,
  input  logic [7:0] depth,
  input  logic [3:0] frac_x,
  input  logic [3:0] frac_y,
  input  logic odd_x,
  input  logic odd_y,
  input  logic [3:0][ppu_pkg::FEATURE_BITS-1:0] pixel,   // bank 2 (y mod 2) + (x mod 2)

  output logic [ppu_pkg::INDEX_BITS-1:0] point_index,
  output logic point_outside,
  output logic [7:0] point_depth,

  output logic group_valid,
  output logic [2:0] group_index,
  output logic [ppu_pkg::CHANNELS_PER_CYCLE-1:0][7:0] group_features,

  output logic busy
);

  import ppu_pkg::*;

  localparam int GROUPS = (CHANNELS + CHANNELS_PER_CYCLE - 1) / CHANNELS_PER_CYCLE;
  localparam int PADDED_BITS = GROUPS * CHANNELS_PER_CYCLE * 8;

  // WEIGHTS
  // Only the weights of the odd banks are kept. Bank px holds x0 when px equals the parity
  // of x0, so the weights follow the banks and the captured pixels are never reordered.
  logic [4:0] weight_x;
  logic [4:0] weight_y;
  logic active;
  logic [2:0] group;

  always_ff @(posedge clk) begin
    if (start) begin
      weight_x <= odd_x ? 5'd16 - 5'(frac_x) : {1'b0, frac_x};
      weight_y <= odd_y ? 5'd16 - 5'(frac_y) : {1'b0, frac_y};
      point_index <= index;
      point_outside <= outside;
      point_depth <= depth;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      group <= '0;
    end else if (start) begin
      active <= 1'b1;
      group <= '0;
    end else if (active) begin
      active <= group != 3'(GROUPS - 1);
      group <= group + 3'd1;
    end
  end

  // STAGE CONTROL
  // The channel select has a stage of its own, since the group counter fans out to every
  // select and left no time for the sums behind it.
  logic select_valid;
  logic [2:0] select_group;
  logic [4:0] select_weight_x;
  logic [4:0] select_weight_y;
  logic select_masked;
  logic row_valid;
  logic column_valid;
  logic [2:0] column_group;
  logic [2:0] row_group;
  logic [4:0] row_weight;
  logic row_masked;
  logic [3:0] column_weight;
  logic column_masked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      row_valid <= 1'b0;
      column_valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      select_valid <= active;
      row_valid <= select_valid;
      column_valid <= row_valid;
      group_valid <= column_valid;
    end
  end

  // The data stages load every cycle and only the valid bits are reset. When the lane is
  // idle their inputs hold still, so nothing toggles.
  always_ff @(posedge clk) begin
    select_group <= group;
    select_weight_x <= weight_x;
    select_weight_y <= weight_y;
    select_masked <= point_outside;
    row_group <= select_group;
    row_weight <= select_weight_y;
    row_masked <= select_masked;
    column_group <= row_group;
    group_index <= column_group;
    column_weight <= row_weight[3:0];
    column_masked <= row_masked;
  end

  // CHANNEL SELECT
  function automatic logic [7:0] select_channel(logic [FEATURE_BITS-1:0] bits, logic [2:0] selected, int lane);
    logic [PADDED_BITS-1:0] padded;
    padded = PADDED_BITS'(bits);
    select_channel = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (selected == 3'(g)) begin
        select_channel = padded[8 * (g * CHANNELS_PER_CYCLE + lane) +: 8];
      end
    end
  endfunction

  // WEIGHTED SUM
  // (16 - w) a + w b = 16 a + w (b - a) with w from 0 to 16. The weight 16 is the only one
  // with bit 4 set, so the caller passes b as the base then and the low bits are zero.
  function automatic logic signed [16:0] weighted_sum(logic signed [16:0] base, logic signed [16:0] difference,
                                                      logic [3:0] weight);
    weighted_sum = (base <<< 4)
                   + (weight[0] ? difference : 17'sd0)
                   + (weight[1] ? difference <<< 1 : 17'sd0)
                   + (weight[2] ? difference <<< 2 : 17'sd0)
                   + (weight[3] ? difference <<< 3 : 17'sd0);
  endfunction

  for (genvar j = 0; j < CHANNELS_PER_CYCLE; j++) begin : g_channel
    logic signed [12:0] value [4];
    logic signed [12:0] value_q [4];
    logic signed [12:0] row [2];
    logic signed [12:0] row_q [2];
    logic signed [12:0] column_base;
    logic signed [12:0] column_difference;
    logic signed [16:0] sum;

    for (genvar k = 0; k < 4; k++) begin : g_bank
      assign value[k] = 13'($signed(select_channel(pixel[k], group, j)));

      always_ff @(posedge clk) begin
        value_q[k] <= value[k];
      end
    end

    // HORIZONTAL STEP
    // Rows lie in [-2048, 2032], so they and their difference fit 13 bits.
    for (genvar py = 0; py < 2; py++) begin : g_row
      logic signed [16:0] full;

      assign full = weighted_sum(17'(select_weight_x[4] ? value_q[2 * py + 1] : value_q[2 * py]),
                                 17'(value_q[2 * py + 1] - value_q[2 * py]), select_weight_x[3:0]);
      assign row[py] = full[12:0];
    end

    always_ff @(posedge clk) begin
      row_q[0] <= row[0];
      row_q[1] <= row[1];
    end

    // VERTICAL STEP
    always_ff @(posedge clk) begin
      column_base <= row_weight[4] ? row_q[1] : row_q[0];
      column_difference <= row_q[1] - row_q[0];
    end

    // The four weights sum to 256, so the rounded feature always fits INT8.
    assign sum = weighted_sum(17'(column_base), 17'(column_difference), column_weight) + 17'sd128;

    always_ff @(posedge clk) begin
      group_features[j] <= column_masked ? 8'd0 : sum[15:8];
    end
  end

  assign busy = active || select_valid || row_valid || column_valid || group_valid;

endmodule

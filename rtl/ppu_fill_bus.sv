// Feature beats from the east end to the lane that asked for the tile.
module ppu_fill_bus
  import ppu_pkg::*;
(
  input  logic                        clk,
  input  logic [3:0]                  column_rst_n,

  // FEATURE INPUT
  input  logic                        feat_in_valid,
  input  logic [511:0]                feat_in_data,

  // ANSWERS
  input  logic                        answer_pending,
  input  logic [2:0]                  answer_lane,
  output logic                        answer_done,

  // LANES
  output logic [LANES-1:0]            fill_valid,
  output logic [LANES-1:0][511:0]     fill_data
);

  localparam int BEAT_BITS = $clog2(FILL_BEATS);

  logic east_rst_n;
  logic beat_valid;
  logic [511:0] beat_data;
  logic [BEAT_BITS-1:0] beat_count;
  logic accept;

  assign east_rst_n = column_rst_n[3];

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    beat_data <= feat_in_data;
    if (!east_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= feat_in_valid;
    end
  end

  // BEAT COUNTER
  assign accept = beat_valid && answer_pending;
  assign answer_done = accept && beat_count == BEAT_BITS'(FILL_BEATS - 1);

  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      beat_count <= '0;
    end else if (accept) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  // COLUMN STAGES
  logic [511:0] data_stage [4];

  always_ff @(posedge clk) begin
    data_stage[3] <= beat_data;
    for (int c = 0; c < 3; c++) begin
      data_stage[c] <= data_stage[c+1];
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int COLUMN = k < LANES / 2 ? k : LANES - 1 - k;

    logic [3:COLUMN] valid_stage;
    logic steer;

    assign steer = accept && answer_lane == 3'(k);

    always_ff @(posedge clk) begin
      valid_stage[3] <= steer && column_rst_n[3];
      for (int j = COLUMN; j < 3; j++) begin
        valid_stage[j] <= valid_stage[j+1] && column_rst_n[j];
      end
    end

    assign fill_valid[k] = valid_stage[COLUMN];
    assign fill_data[k] = data_stage[COLUMN];
  end

endmodule

// Point broadcast along the spine, with credits, busy and status returning west.
module ppu_point_bus
  import ppu_pkg::*;
(
  input  logic                       clk,
  input  logic [3:0]                 column_rst_n,

  // WEST END
  input  logic [LANES-1:0]           issue_valid,
  input  logic [LANES-1:0]           issue_second,
  input  logic                       issue_flush,
  input  logic [63:0]                issue_data,
  output logic [LANES-1:0]           credit_return,
  output logic [LANES-1:0]           lane_busy,
  output logic                       results_held,
  output logic                       fill_busy,

  // LANES
  output logic [LANES-1:0]           pt_valid,
  output logic [LANES-1:0]           pt_second,
  output logic [LANES-1:0]           pt_flush,
  output logic [LANES-1:0][63:0]     pt_data,
  input  logic [LANES-1:0]           pt_credit,
  input  logic [LANES-1:0]           busy,

  // STATUS
  input  logic [3:0]                 column_results_held,
  input  logic                       east_fill_busy
);

  // COMMON COLUMN STAGES
  logic [63:0] data_stage [4];
  logic [3:0] flush_stage;
  logic [3:0] held_stage;
  logic [3:0] fill_stage;

  always_ff @(posedge clk) begin
    data_stage[0] <= issue_data;
    for (int c = 1; c < 4; c++) begin
      data_stage[c] <= data_stage[c-1];
    end
  end

  always_ff @(posedge clk) begin
    flush_stage <= {flush_stage[2:0], issue_flush} & column_rst_n;
    held_stage <= ({1'b0, held_stage[3:1]} | column_results_held) & column_rst_n;
    fill_stage <= {east_fill_busy, fill_stage[3:1]} & column_rst_n;
  end

  assign results_held = held_stage[0];
  assign fill_busy = fill_stage[0];

  // LANE STAGES
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int COLUMN = k < LANES / 2 ? k : LANES - 1 - k;

    logic [COLUMN:0] valid_stage;
    logic [COLUMN:0] second_stage;
    logic [COLUMN:0] credit_stage;
    logic [COLUMN:0] busy_stage;

    // East from the west end
    always_ff @(posedge clk) begin
      valid_stage[0] <= issue_valid[k] && column_rst_n[0];
      second_stage[0] <= issue_second[k] && column_rst_n[0];
      for (int j = 1; j <= COLUMN; j++) begin
        valid_stage[j] <= valid_stage[j-1] && column_rst_n[j];
        second_stage[j] <= second_stage[j-1] && column_rst_n[j];
      end
    end

    // West from the lane's column
    always_ff @(posedge clk) begin
      credit_stage[COLUMN] <= pt_credit[k] && column_rst_n[COLUMN];
      busy_stage[COLUMN] <= busy[k] && column_rst_n[COLUMN];
      for (int j = 0; j < COLUMN; j++) begin
        credit_stage[j] <= credit_stage[j+1] && column_rst_n[j];
        busy_stage[j] <= busy_stage[j+1] && column_rst_n[j];
      end
    end

    assign pt_valid[k] = valid_stage[COLUMN];
    assign pt_second[k] = second_stage[COLUMN];
    assign pt_flush[k] = flush_stage[COLUMN];
    assign pt_data[k] = data_stage[COLUMN];
    assign credit_return[k] = credit_stage[0];
    assign lane_busy[k] = busy_stage[0];
  end

endmodule

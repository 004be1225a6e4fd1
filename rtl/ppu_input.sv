// Input register, sector routing and lane credits at the west end of the spine.
module ppu_input
  import ppu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // POINT INPUT
  input  logic                         pt_in_valid,
  output logic                         pt_in_ready,
  input  logic                         pt_in_cfg,
  input  logic [63:0]                  pt_in_data,
  input  logic                         input_enable,

  // CONFIGURATION
  input  logic [LANES-1:0][7:0]        sector_start,
  input  logic [LANES-1:0][7:0]        sector_end,
  output logic                         config_waiting,
  output logic [3:0]                   config_target,
  output logic [39:0]                  config_payload,
  input  logic                         config_taken,
  input  logic                         issue_hold,
  output logic                         input_empty,

  // POINT BUS
  output logic [LANES-1:0]             issue_valid,
  output logic [LANES-1:0]             issue_second,
  output logic [63:0]                  issue_data,
  input  logic [LANES-1:0]             credit_return,
  output logic                         credits_full
);

  localparam int CREDIT_BITS = $clog2(POINT_FIFO_DEPTH + 1);

  logic transfer;
  logic head_valid;
  logic head_cfg;
  logic [63:0] head_data;
  logic skid_valid;
  logic skid_cfg;
  logic [63:0] skid_data;
  logic route_valid;
  logic route_cfg;
  logic [63:0] route_data;
  logic [LANES-1:0] route_first;
  logic [LANES-1:0] route_second;
  logic point_issue;
  logic head_move;
  logic skid_valid_next;

  assign transfer = pt_in_valid && pt_in_ready;
  assign head_move = head_valid && (!route_valid || point_issue);

  // INPUT REGISTER AND SKID
  always_ff @(posedge clk) begin
    if (!head_valid || head_move) begin
      head_cfg <= skid_valid ? skid_cfg : pt_in_cfg;
      head_data <= skid_valid ? skid_data : pt_in_data;
    end
    if (!skid_valid) begin
      skid_cfg <= pt_in_cfg;
      skid_data <= pt_in_data;
    end
  end

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !head_move;
    end else begin
      skid_valid_next = transfer && head_valid && !head_move;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      pt_in_ready <= 1'b0;
    end else begin
      if (!head_valid || head_move) begin
        head_valid <= skid_valid || transfer;
      end
      skid_valid <= skid_valid_next;
      pt_in_ready <= !skid_valid_next && input_enable;
    end
  end

  // SECTOR ROUTING
  logic [AZIMUTH_BITS-1:0] azimuth;
  logic [LANES-1:0] sector_hit;
  logic [LANES-1:0] first_lane;
  logic [LANES-1:0] second_lane;

  assign azimuth = head_data[43:36];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (sector_start[k] <= sector_end[k]) begin
        sector_hit[k] = azimuth >= sector_start[k] && azimuth <= sector_end[k];
      end else begin
        sector_hit[k] = azimuth >= sector_start[k] || azimuth <= sector_end[k];
      end
    end
  end

  // Two lowest cameras
  always_comb begin
    first_lane = '0;
    second_lane = '0;
    for (int k = LANES - 1; k >= 0; k--) begin
      if (sector_hit[k]) begin
        second_lane = first_lane;
        first_lane = '0;
        first_lane[k] = 1'b1;
      end
    end
  end

  // ROUTE REGISTER
  // A configuration word leaves without a reload in the same cycle, so the next
  // point is routed with the sector registers it may have written.
  always_ff @(posedge clk) begin
    if (head_move) begin
      route_cfg <= head_cfg;
      route_data <= head_data;
      route_first <= first_lane;
      route_second <= second_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= 1'b0;
    end else if (head_move) begin
      route_valid <= 1'b1;
    end else if (point_issue || config_taken) begin
      route_valid <= 1'b0;
    end
  end

  assign config_waiting = route_valid && route_cfg;
  assign config_target = route_data[63:60];
  assign config_payload = route_data[39:0];
  assign input_empty = !head_valid && !skid_valid && !route_valid;

  // ISSUE
  logic [LANES-1:0] has_credit;
  logic [LANES-1:0] route_lanes;

  assign route_lanes = route_first | route_second;
  assign point_issue = route_valid && !route_cfg && !issue_hold && (route_lanes & ~has_credit) == '0;
  assign issue_valid = point_issue ? route_first : '0;
  assign issue_second = point_issue ? route_second : '0;
  assign issue_data = route_data;

  // CREDITS
  logic [LANES-1:0][CREDIT_BITS-1:0] credit_count;
  logic [LANES-1:0] credit_full;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      logic [CREDIT_BITS-1:0] count_next;
      count_next = credit_count[k];
      if (point_issue && route_lanes[k] && !credit_return[k]) begin
        count_next = credit_count[k] - 1'b1;
      end else if (credit_return[k] && !(point_issue && route_lanes[k])) begin
        count_next = credit_count[k] + 1'b1;
      end
      if (!rst_n) begin
        credit_count[k] <= CREDIT_BITS'(POINT_FIFO_DEPTH);
        has_credit[k] <= 1'b1;
        credit_full[k] <= 1'b1;
      end else begin
        credit_count[k] <= count_next;
        has_credit[k] <= count_next != '0;
        credit_full[k] <= count_next == CREDIT_BITS'(POINT_FIFO_DEPTH);
      end
    end
  end

  assign credits_full = &credit_full;

endmodule

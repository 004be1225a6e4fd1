// Top level of the point painting block, eight lanes about a pipelined spine.
module volcano_ppu
  import ppu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // POINT INPUT
  input  logic                   pt_in_valid,
  output logic                   pt_in_ready,
  input  logic                   pt_in_cfg,
  input  logic [63:0]            pt_in_data,

  // FEATURE INPUT
  input  logic                   feat_in_valid,
  input  logic [511:0]           feat_in_data,

  // TILE REQUEST
  output logic                   treq_valid,
  input  logic                   treq_ready,
  output logic [2:0]             treq_cam,
  output logic [TILE_X_BITS-1:0] treq_tile_x,
  output logic [TILE_Y_BITS-1:0] treq_tile_y,

  // RESULT OUTPUT
  output logic                   res_out_valid,
  input  logic                   res_out_ready,
  output logic [RESULT_BITS-1:0] res_out_data,

  // SCAN
  input  logic                   scan_en,
  input  logic [LANES-1:0]       scan_in,
  output logic [LANES-1:0]       scan_out
);

  // CLOCK AND RESET
  logic gated_clk;
  logic top_rst_n;
  logic [3:0] column_rst_n;
  logic input_seen;
  logic input_enable;
  logic drained;
  logic results_held;

  ppu_clock u_clock (
    .clk         (clk),
    .rst_n       (rst_n),
    .pt_in_valid (pt_in_valid),
    .scan_en     (scan_en),
    .drained     (drained),
    .results_held(results_held),
    .gated_clk   (gated_clk),
    .top_rst_n   (top_rst_n),
    .column_rst_n(column_rst_n),
    .input_seen  (input_seen),
    .input_enable(input_enable)
  );

  // INPUT AND CONFIGURATION
  logic [LANES-1:0][7:0] sector_start;
  logic [LANES-1:0][7:0] sector_end;
  logic config_waiting;
  logic [3:0] config_target;
  logic [39:0] config_payload;
  logic config_taken;
  logic issue_hold;
  logic input_empty;
  logic [LANES-1:0] issue_valid;
  logic [LANES-1:0] issue_second;
  logic issue_flush;
  logic [63:0] issue_data;
  logic [LANES-1:0] credit_return;
  logic credits_full;
  logic [LANES-1:0] lane_busy;
  logic fill_busy;
  logic upper_chain_valid;
  logic lower_chain_valid;
  logic [63:0] chain_data;

  ppu_input u_input (
    .clk           (gated_clk),
    .rst_n         (top_rst_n),
    .pt_in_valid   (pt_in_valid),
    .pt_in_ready   (pt_in_ready),
    .pt_in_cfg     (pt_in_cfg),
    .pt_in_data    (pt_in_data),
    .input_enable  (input_enable),
    .sector_start  (sector_start),
    .sector_end    (sector_end),
    .config_waiting(config_waiting),
    .config_target (config_target),
    .config_payload(config_payload),
    .config_taken  (config_taken),
    .issue_hold    (issue_hold),
    .input_empty   (input_empty),
    .issue_valid   (issue_valid),
    .issue_second  (issue_second),
    .issue_data    (issue_data),
    .credit_return (credit_return),
    .credits_full  (credits_full)
  );

  ppu_config u_config (
    .clk              (gated_clk),
    .rst_n            (top_rst_n),
    .input_seen       (input_seen),
    .input_empty      (input_empty),
    .config_waiting   (config_waiting),
    .config_target    (config_target),
    .config_payload   (config_payload),
    .config_taken     (config_taken),
    .issue_hold       (issue_hold),
    .credits_full     (credits_full),
    .lane_busy        (lane_busy),
    .fill_busy        (fill_busy),
    .drain_flush      (issue_flush),
    .drained          (drained),
    .sector_start     (sector_start),
    .sector_end       (sector_end),
    .upper_chain_valid(upper_chain_valid),
    .lower_chain_valid(lower_chain_valid),
    .chain_data       (chain_data)
  );

  // SPINE
  logic [LANES-1:0] pt_valid;
  logic [LANES-1:0] pt_second;
  logic [LANES-1:0] pt_flush;
  logic [LANES-1:0][63:0] pt_data;
  logic [LANES-1:0] pt_credit;
  logic [LANES-1:0] busy;
  logic [LANES-1:0] fill_valid;
  logic [LANES-1:0][511:0] fill_data;
  logic [LANES-1:0] tile_req_valid;
  logic [LANES-1:0][TILE_X_BITS-1:0] tile_req_x;
  logic [LANES-1:0][TILE_Y_BITS-1:0] tile_req_y;
  logic [LANES-1:0] res_valid;
  logic [LANES-1:0][LANE_RESULT_BITS-1:0] res_data;
  logic [LANES-1:0] res_credit;
  logic [3:0] column_results_held;
  logic east_fill_busy;
  logic answer_pending;
  logic [2:0] answer_lane;
  logic answer_done;

  ppu_point_bus u_point_bus (
    .clk                (gated_clk),
    .column_rst_n       (column_rst_n),
    .issue_valid        (issue_valid),
    .issue_second       (issue_second),
    .issue_flush        (issue_flush),
    .issue_data         (issue_data),
    .credit_return      (credit_return),
    .lane_busy          (lane_busy),
    .results_held       (results_held),
    .fill_busy          (fill_busy),
    .pt_valid           (pt_valid),
    .pt_second          (pt_second),
    .pt_flush           (pt_flush),
    .pt_data            (pt_data),
    .pt_credit          (pt_credit),
    .busy               (busy),
    .column_results_held(column_results_held),
    .east_fill_busy     (east_fill_busy)
  );

  ppu_tile_arb u_tile_arb (
    .clk           (gated_clk),
    .column_rst_n  (column_rst_n),
    .tile_req_valid(tile_req_valid),
    .tile_req_x    (tile_req_x),
    .tile_req_y    (tile_req_y),
    .treq_valid    (treq_valid),
    .treq_ready    (treq_ready),
    .treq_cam      (treq_cam),
    .treq_tile_x   (treq_tile_x),
    .treq_tile_y   (treq_tile_y),
    .answer_pending(answer_pending),
    .answer_lane   (answer_lane),
    .answer_done   (answer_done),
    .fill_busy     (east_fill_busy)
  );

  ppu_fill_bus u_fill_bus (
    .clk           (gated_clk),
    .column_rst_n  (column_rst_n),
    .feat_in_valid (feat_in_valid),
    .feat_in_data  (feat_in_data),
    .answer_pending(answer_pending),
    .answer_lane   (answer_lane),
    .answer_done   (answer_done),
    .fill_valid    (fill_valid),
    .fill_data     (fill_data)
  );

  ppu_merge u_merge (
    .clk          (gated_clk),
    .column_rst_n (column_rst_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_credit   (res_credit),
    .res_out_valid(res_out_valid),
    .res_out_ready(res_out_ready),
    .res_out_data (res_out_data),
    .column_held  (column_results_held)
  );

  // CONFIGURATION CHAINS
  // The upper chain runs from lane 0 to lane 3 and the lower chain from lane 7 to
  // lane 4. The chain outputs of lanes 3 and 4 are left open.
  logic [LANES-1:0] cfg_in_valid;
  logic [LANES-1:0][63:0] cfg_in_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] cfg_out_valid;
  logic [LANES-1:0][63:0] cfg_out_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cfg_in_valid = {lower_chain_valid, cfg_out_valid[7:5], cfg_out_valid[2:0], upper_chain_valid};
  assign cfg_in_data = {chain_data, cfg_out_data[7:5], cfg_out_data[2:0], chain_data};

  // SCAN
  // Each top chain runs through the four chains of its lane.
  logic [LANES-1:0][3:0] lane_scan_in;
  logic [LANES-1:0][3:0] lane_scan_out;

  for (genvar k = 0; k < LANES; k++) begin : g_scan
    assign lane_scan_in[k] = {lane_scan_out[k][2:0], scan_in[k]};
    assign scan_out[k] = lane_scan_out[k][3];
  end

  // LANES
  ppu_lane u_lane0 (
    .clk           (gated_clk),
    .rst_n         (column_rst_n[0]),
    .pt_valid      (pt_valid[0]),
    .pt_second     (pt_second[0]),
    .pt_flush      (pt_flush[0]),
    .pt_data       (pt_data[0]),
    .pt_credit     (pt_credit[0]),
    .fill_valid    (fill_valid[0]),
    .fill_data     (fill_data[0]),
    .tile_req_valid(tile_req_valid[0]),
    .tile_req_x    (tile_req_x[0]),
    .tile_req_y    (tile_req_y[0]),
    .res_valid     (res_valid[0]),
    .res_data      (res_data[0]),
    .res_credit    (res_credit[0]),
    .busy          (busy[0]),
    .scan_en       (scan_en),
    .scan_in       (lane_scan_in[0]),
    .scan_out      (lane_scan_out[0]),
    .cfg_in_valid  (cfg_in_valid[0]),
    .cfg_in_data   (cfg_in_data[0]),
    .cfg_out_valid (cfg_out_valid[0]),
    .cfg_out_data  (cfg_out_data[0])
  );

  ppu_lane u_lane1 (
    .clk           (gated_clk),
    .rst_n         (column_rst_n[1]),
    .pt_valid      (pt_valid[1]),
    .pt_second     (pt_second[1]),
    .pt_flush      (pt_flush[1]),
    .pt_data       (pt_data[1]),
    .pt_credit     (pt_credit[1]),
    .fill_valid    (fill_valid[1]),
    .fill_data     (fill_data[1]),
    .tile_req_valid(tile_req_valid[1]),
    .tile_req_x    (tile_req_x[1]),
    .tile_req_y    (tile_req_y[1]),
    .res_valid     (res_valid[1]),
    .res_data      (res_data[1]),
    .res_credit    (res_credit[1]),
    .busy          (busy[1]),
    .scan_en       (scan_en),
    .scan_in       (lane_scan_in[1]),
    .scan_out      (lane_scan_out[1]),
    .cfg_in_valid  (cfg_in_valid[1]),
    .cfg_in_data   (cfg_in_data[1]),
    .cfg_out_valid (cfg_out_valid[1]),
    .cfg_out_data  (cfg_out_data[1])
  );

  ppu_lane u_lane2 (
    .clk           (gated_clk),
    .rst_n         (column_rst_n[2]),
    .pt_valid      (pt_valid[2]),
    .pt_second     (pt_second[2]),
    .pt_flush      (pt_flush[2]),
    .pt_data       (pt_data[2]),
    .pt_credit     (pt_credit[2]),
    .fill_valid    (fill_valid[2]),
    .fill_data     (fill_data[2]),
    .tile_req_valid(tile_req_valid[2]),
    .tile_req_x    (tile_req_x[2]),
    .tile_req_y    (tile_req_y[2]),
    .res_valid     (res_valid[2]),
    .res_data      (res_data[2]),
    .res_credit    (res_credit[2]),
    .busy          (busy[2]),
    .scan_en       (scan_en),
    .scan_in       (lane_scan_in[2]),
    .scan_out      (lane_scan_out[2]),
    .cfg_in_valid  (cfg_in_valid[2]),
    .cfg_in_data   (cfg_in_data[2]),
    .cfg_out_valid (cfg_out_valid[2]),
    .cfg_out_data  (cfg_out_data[2])
  );

  ppu_lane u_lane3 (
    .clk           (gated_clk),
    .rst_n         (column_rst_n[3]),
    .pt_valid      (pt_valid[3]),
    .pt_second     (pt_second[3]),
    .pt_flush      (pt_flush[3]),
    .pt_data       (pt_data[3]),
    .pt_credit     (pt_credit[3]),
    .fill_valid    (fill_valid[3]),
    .fill_data     (fill_data[3]),
    .tile_req_valid(tile_req_valid[3]),
    .tile_req_x    (tile_req_x[3]),
    .tile_req_y    (tile_req_y[3]),
    .res_valid     (res_valid[3]),
    .res_data      (res_data[3]),
    .res_credit    (res_credit[3]),
    .busy          (busy[3]),
    .scan_en       (scan_en),
    .scan_in       (lane_scan_in[3]),
    .scan_out      (lane_scan_out[3]),
    .cfg_in_valid  (cfg_in_valid[3]),
    .cfg_in_data   (cfg_in_data[3]),
    .cfg_out_valid (cfg_out_valid[3]),
    .cfg_out_data  (cfg_out_data[3])
  );

  ppu_lane u_lane4 (
    .clk           (gated_clk),
    .rst_n         (column_rst_n[3]),
    .pt_valid      (pt_valid[4]),
    .pt_second     (pt_second[4]),
    .pt_flush      (pt_flush[4]),
    .pt_data       (pt_data[4]),
    .pt_credit     (pt_credit[4]),
    .fill_valid    (fill_valid[4]),
    .fill_data     (fill_data[4]),
    .tile_req_valid(tile_req_valid[4]),
    .tile_req_x    (tile_req_x[4]),
    .tile_req_y    (tile_req_y[4]),
    .res_valid     (res_valid[4]),
    .res_data      (res_data[4]),
    .res_credit    (res_credit[4]),
    .busy          (busy[4]),
    .scan_en       (scan_en),
    .scan_in       (lane_scan_in[4]),
    .scan_out      (lane_scan_out[4]),
    .cfg_in_valid  (cfg_in_valid[4]),
    .cfg_in_data   (cfg_in_data[4]),
    .cfg_out_valid (cfg_out_valid[4]),
    .cfg_out_data  (cfg_out_data[4])
  );

  ppu_lane u_lane5 (
    .clk           (gated_clk),
    .rst_n         (column_rst_n[2]),
    .pt_valid      (pt_valid[5]),
    .pt_second     (pt_second[5]),
    .pt_flush      (pt_flush[5]),
    .pt_data       (pt_data[5]),
    .pt_credit     (pt_credit[5]),
    .fill_valid    (fill_valid[5]),
    .fill_data     (fill_data[5]),
    .tile_req_valid(tile_req_valid[5]),
    .tile_req_x    (tile_req_x[5]),
    .tile_req_y    (tile_req_y[5]),
    .res_valid     (res_valid[5]),
    .res_data      (res_data[5]),
    .res_credit    (res_credit[5]),
    .busy          (busy[5]),
    .scan_en       (scan_en),
    .scan_in       (lane_scan_in[5]),
    .scan_out      (lane_scan_out[5]),
    .cfg_in_valid  (cfg_in_valid[5]),
    .cfg_in_data   (cfg_in_data[5]),
    .cfg_out_valid (cfg_out_valid[5]),
    .cfg_out_data  (cfg_out_data[5])
  );

  ppu_lane u_lane6 (
    .clk           (gated_clk),
    .rst_n         (column_rst_n[1]),
    .pt_valid      (pt_valid[6]),
    .pt_second     (pt_second[6]),
    .pt_flush      (pt_flush[6]),
    .pt_data       (pt_data[6]),
    .pt_credit     (pt_credit[6]),
    .fill_valid    (fill_valid[6]),
    .fill_data     (fill_data[6]),
    .tile_req_valid(tile_req_valid[6]),
    .tile_req_x    (tile_req_x[6]),
    .tile_req_y    (tile_req_y[6]),
    .res_valid     (res_valid[6]),
    .res_data      (res_data[6]),
    .res_credit    (res_credit[6]),
    .busy          (busy[6]),
    .scan_en       (scan_en),
    .scan_in       (lane_scan_in[6]),
    .scan_out      (lane_scan_out[6]),
    .cfg_in_valid  (cfg_in_valid[6]),
    .cfg_in_data   (cfg_in_data[6]),
    .cfg_out_valid (cfg_out_valid[6]),
    .cfg_out_data  (cfg_out_data[6])
  );

  ppu_lane u_lane7 (
    .clk           (gated_clk),
    .rst_n         (column_rst_n[0]),
    .pt_valid      (pt_valid[7]),
    .pt_second     (pt_second[7]),
    .pt_flush      (pt_flush[7]),
    .pt_data       (pt_data[7]),
    .pt_credit     (pt_credit[7]),
    .fill_valid    (fill_valid[7]),
    .fill_data     (fill_data[7]),
    .tile_req_valid(tile_req_valid[7]),
    .tile_req_x    (tile_req_x[7]),
    .tile_req_y    (tile_req_y[7]),
    .res_valid     (res_valid[7]),
    .res_data      (res_data[7]),
    .res_credit    (res_credit[7]),
    .busy          (busy[7]),
    .scan_en       (scan_en),
    .scan_in       (lane_scan_in[7]),
    .scan_out      (lane_scan_out[7]),
    .cfg_in_valid  (cfg_in_valid[7]),
    .cfg_in_data   (cfg_in_data[7]),
    .cfg_out_valid (cfg_out_valid[7]),
    .cfg_out_data  (cfg_out_data[7])
  );

endmodule

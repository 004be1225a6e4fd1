// Result slots of the lanes and the merge of their results from west to east.
module ppu_merge
  import ppu_pkg::*;
(
  input  logic                                  clk,
  input  logic [3:0]                            column_rst_n,
  input  logic                                  scan_en,

  // LANES
  input  logic [LANES-1:0]                      res_valid,
  input  logic [LANES-1:0][LANE_RESULT_BITS-1:0] res_data,
  output logic [LANES-1:0]                      res_credit,

  // RESULT OUTPUT
  output logic                                  res_out_valid,
  input  logic                                  res_out_ready,
  output logic [RESULT_BITS-1:0]                res_out_data,

  // STATUS
  output logic [3:0]                            column_held
);

  localparam int LOW_BITS = FEATURE_BITS + INDEX_BITS;

  logic [LANES-1:0] head_valid;
  logic [LANES-1:0][LANE_RESULT_BITS-1:0] head_data;
  logic [LANES-1:0] head_take;
  logic [LANES-1:0] lane_held;

  // LANE SLOTS
  // The capture register is the first of the lane's two slots and the head the
  // second, so a lane with both credits spent never finds the capture register full.
  // The wide registers hold on gated clocks, because an enable multiplexer on
  // every bit would cost more cells than the registers themselves.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int COLUMN = k < LANES / 2 ? k : LANES - 1 - k;

    logic capture_valid;
    logic [LANE_RESULT_BITS-1:0] capture_data;
    logic capture_move;
    logic capture_clk;
    logic head_full;
    logic [LANE_RESULT_BITS-1:0] head_word;
    logic head_clk;
    logic credit;

    assign capture_move = capture_valid && (!head_full || head_take[k]);

    clock_gate u_capture_gate (
      .clk        (clk),
      .enable     (res_valid[k]),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
    );

    clock_gate u_head_gate (
      .clk        (clk),
      .enable     (capture_move),
      .test_enable(scan_en),
      .gated_clk  (head_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_data <= res_data[k];
    end

    always_ff @(posedge head_clk) begin
      head_word <= capture_data;
    end

    always_ff @(posedge clk) begin
      if (!column_rst_n[COLUMN]) begin
        capture_valid <= 1'b0;
        head_full <= 1'b0;
        credit <= 1'b0;
      end else begin
        capture_valid <= res_valid[k] || (capture_valid && !capture_move);
        head_full <= capture_move || (head_full && !head_take[k]);
        credit <= head_take[k];
      end
    end

    assign head_valid[k] = head_full;
    assign head_data[k] = head_word;
    assign res_credit[k] = credit;
    assign lane_held[k] = capture_valid || head_full;
  end

  // MERGE STAGES
  logic [3:0] stage_valid;
  logic [3:0][RESULT_BITS-1:0] stage_data;
  logic [3:1] skid_valid;
  logic [3:0] stage_ready;

  for (genvar c = 0; c < 4; c++) begin : g_column
    localparam int UPPER = c;
    localparam int LOWER = LANES - 1 - c;

    logic turn_upper;
    logic stage_full;
    logic [RESULT_BITS-1:0] stage_word;
    logic pick_upper;
    logic lane_offer;
    logic lane_take;
    logic take_upper;
    logic take_lower;
    logic stage_free;
    logic stage_load;
    logic stage_clk;
    logic [RESULT_BITS-1:0] upper_result;
    logic [RESULT_BITS-1:0] lower_result;

    // Ready from the next skid or the output port
    if (c == 3) begin : g_output
      assign stage_ready[c] = res_out_ready;
    end else begin : g_inner
      assign stage_ready[c] = !skid_valid[c+1];
    end

    assign stage_free = !stage_full || stage_ready[c];
    assign stage_valid[c] = stage_full;
    assign stage_data[c] = stage_word;

    // Lanes in turn
    assign lane_offer = head_valid[UPPER] || head_valid[LOWER];
    assign pick_upper = head_valid[UPPER] && (!head_valid[LOWER] || turn_upper);
    assign take_upper = lane_take && pick_upper;
    assign take_lower = lane_take && !pick_upper;
    assign head_take[UPPER] = take_upper;
    assign head_take[LOWER] = take_lower;

    // Camera number between the outside flag and the index
    assign upper_result = {head_data[UPPER][LANE_RESULT_BITS-1:LOW_BITS], 3'(UPPER), head_data[UPPER][LOW_BITS-1:0]};
    assign lower_result = {head_data[LOWER][LANE_RESULT_BITS-1:LOW_BITS], 3'(LOWER), head_data[LOWER][LOW_BITS-1:0]};

    always_ff @(posedge clk) begin
      if (!column_rst_n[c]) begin
        turn_upper <= 1'b1;
      end else if (lane_take) begin
        turn_upper <= !pick_upper;
      end
    end

    clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (stage_load),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    if (c == 0) begin : g_first
      // The lanes' heads hold their results, so the first stage needs no skid.
      assign lane_take = lane_offer && stage_free;
      assign stage_load = lane_take;

      always_ff @(posedge stage_clk) begin
        stage_word <= pick_upper ? upper_result : lower_result;
      end

      always_ff @(posedge clk) begin
        if (!column_rst_n[c]) begin
          stage_full <= 1'b0;
        end else if (stage_free) begin
          stage_full <= lane_offer;
        end
      end

      assign column_held[c] = lane_held[UPPER] || lane_held[LOWER] || stage_full;
    end else begin : g_later
      logic accept;
      logic west_take;
      logic new_valid;
      logic [RESULT_BITS-1:0] new_data;
      logic skid_full;
      logic skid_load;
      logic skid_clk;
      logic [RESULT_BITS-1:0] skid_data;

      // The west word and a lane's result can both be taken when the stage
      // is free, the lane's into the stage and the west word into the skid.
      // The west stage then waits a cycle, so a busy stream from the west
      // cannot starve this column's lanes. Neither data select depends on
      // the ready from the east, which reaches only the gate enables.
      assign accept = !skid_full;
      assign west_take = stage_valid[c-1] && accept;
      assign lane_take = lane_offer && accept && (stage_free || !west_take);
      assign new_valid = west_take || lane_take;
      assign new_data = (west_take && !(lane_offer && accept)) ? stage_data[c-1] : (pick_upper ? upper_result : lower_result);
      assign stage_load = stage_free && (skid_full || new_valid);
      assign skid_load = !stage_free ? new_valid : (west_take && lane_take);
      assign skid_valid[c] = skid_full;

      clock_gate u_skid_gate (
        .clk        (clk),
        .enable     (skid_load),
        .test_enable(scan_en),
        .gated_clk  (skid_clk)
      );

      always_ff @(posedge stage_clk) begin
        stage_word <= skid_full ? skid_data : new_data;
      end

      always_ff @(posedge skid_clk) begin
        skid_data <= west_take ? stage_data[c-1] : (pick_upper ? upper_result : lower_result);
      end

      always_ff @(posedge clk) begin
        if (!column_rst_n[c]) begin
          stage_full <= 1'b0;
          skid_full <= 1'b0;
        end else if (stage_free) begin
          stage_full <= skid_full || new_valid;
          skid_full <= west_take && lane_take;
        end else if (new_valid) begin
          skid_full <= 1'b1;
        end
      end

      assign column_held[c] = lane_held[UPPER] || lane_held[LOWER] || stage_full || skid_full;
    end
  end

  assign res_out_valid = stage_valid[3];
  assign res_out_data = stage_data[3];

endmodule

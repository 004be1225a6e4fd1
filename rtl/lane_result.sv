// Result assembly, the result credits and the result port register.
module lane_result (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic group_valid,
  input  logic [2:0] group_index,
  input  logic [ppu_pkg::CHANNELS_PER_CYCLE-1:0][7:0] group_features,
  input  logic [ppu_pkg::INDEX_BITS-1:0] point_index,
  input  logic point_outside,
  input  logic [7:0] point_depth,

  input  logic issue,                     // a point enters the paint pipeline
  output logic room,
  input  logic credit,

  output logic res_valid,
  output logic [ppu_pkg::LANE_RESULT_BITS-1:0] res_data,

  output logic busy
);

  import ppu_pkg::*;

  localparam int GROUPS = (CHANNELS + CHANNELS_PER_CYCLE - 1) / CHANNELS_PER_CYCLE;
  localparam int META_BITS = LANE_RESULT_BITS - FEATURE_BITS;
  localparam int QUEUE_SLOTS = 2;                   // assembly and port registers

  // ASSEMBLY REGISTER
  logic [FEATURE_BITS-1:0] assembly_features;
  logic [META_BITS-1:0] assembly_meta;
  logic assembly_full;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * CHANNELS_PER_CYCLE;
    localparam int COUNT = CHANNELS - FIRST < CHANNELS_PER_CYCLE ? CHANNELS - FIRST : CHANNELS_PER_CYCLE;

    logic group_clk;
    logic [8*COUNT-1:0] features;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (group_valid && group_index == 3'(g)),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    always_ff @(posedge group_clk) begin
      features <= group_features[COUNT-1:0];
    end

    assign assembly_features[8 * FIRST +: 8 * COUNT] = features;

    // With 5 groups or more the interpolator holds the point fields until the first group,
    // since its next start comes no earlier, so they are taken here (POINT FIELDS below).
    if (g == 0 && GROUPS >= 5) begin : g_meta
      always_ff @(posedge group_clk) begin
        assembly_meta <= {point_depth, point_outside, point_index};
      end
    end
  end

  // PORT REGISTER
  // A result whose port register is free goes there with its last group, so it skips the
  // cycle in the assembly register. Otherwise it waits there complete.
  localparam int LAST_FIRST = (GROUPS - 1) * CHANNELS_PER_CYCLE;
  localparam int LAST_COUNT = CHANNELS - LAST_FIRST;

  logic finishing;
  logic direct;
  logic transfer;
  logic send;
  logic port_full;
  logic port_clk;
  logic [FEATURE_BITS-1:0] port_features;
  logic [1:0] credits;
  logic [2:0] tokens;

  assign finishing = group_valid && group_index == 3'(GROUPS - 1);
  assign direct = finishing && !port_full && !assembly_full;
  assign transfer = assembly_full && !port_full;
  assign send = (port_full || transfer || direct) && (credits != '0 || credit);

  always_comb begin
    port_features = assembly_features;
    if (direct) begin
      port_features[8 * LAST_FIRST +: 8 * LAST_COUNT] = group_features[LAST_COUNT-1:0];
    end
  end

  clock_gate u_port_gate (
    .clk        (clk),
    .enable     (transfer || direct),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    res_data <= {assembly_meta, port_features};
  end

  // QUEUE AND CREDITS
  // Tokens count the spine's credits plus the two local slots, less every point issued and
  // not yet sent, so a point is only issued when its result has a place to wait.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_full <= 1'b0;
      port_full <= 1'b0;
      res_valid <= 1'b0;
      credits <= 2'(RESULT_CREDITS);
      tokens <= 3'(RESULT_CREDITS + QUEUE_SLOTS);
    end else begin
      if (finishing) begin
        assembly_full <= !direct;
      end else if (transfer) begin
        assembly_full <= 1'b0;
      end
      port_full <= (port_full || transfer || direct) && !send;
      res_valid <= send;
      credits <= credits + 2'(credit) - 2'(send);
      tokens <= tokens + 3'(credit) - 3'(issue);
    end
  end

  assign room = tokens != '0 || credit;
  assign busy = assembly_full || port_full || res_valid;

  // POINT FIELDS
  // The interpolator loads a point's fields at its start, and its first group leaves the output
  // stage 5 cycles later. Starts come at least GROUPS cycles apart, so with fewer than 5 groups
  // (CHANNELS_PER_CYCLE of 8) the next start reloads the fields first. They are then delayed here
  // by 5 - GROUPS cycles, to the last cycle before that reload, and taken with the first group.
  if (GROUPS < 5) begin : g_meta_delayed
    localparam int DELAY = 5 - GROUPS;

    logic [META_BITS-1:0] fields [DELAY];

    always_ff @(posedge clk) begin
      fields[0] <= {point_depth, point_outside, point_index};
      for (int k = 1; k < DELAY; k++) begin
        fields[k] <= fields[k - 1];
      end
      if (group_valid && group_index == '0) begin
        assembly_meta <= fields[DELAY - 1];
      end
    end
  end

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
      assert (!(group_valid && group_index == '0 && assembly_full && !transfer));
      assert (!(finishing && transfer));
      assert (!(issue && !room));
    end
  end
`endif

endmodule

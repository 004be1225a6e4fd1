// Root clock gate, wake-up sampling and reset pipeline of the top.
module ppu_clock (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pt_in_valid,
  input  logic       scan_en,
  input  logic       drained,                // lanes flushed and empty
  input  logic       results_held,
  output logic       gated_clk,
  output logic       top_rst_n,
  output logic [3:0] column_rst_n,
  output logic       input_seen,             // pt_in_valid one cycle late
  output logic       input_enable            // pt_in_ready may be high next cycle
);

  localparam int RESET_SETTLE = 8;
  localparam int QUIET_CYCLES = 8;

  logic reset_sample;
  logic valid_sample;
  logic gate_enable;
  logic clock_runs_next;
  logic sleep;                   // on the gated clock
  logic sleep_next;

  // FREE CLOCK
  assign clock_runs_next = !reset_sample || valid_sample || !sleep;

  always_ff @(posedge clk) begin
    reset_sample <= rst_n;
    valid_sample <= pt_in_valid;
    gate_enable <= clock_runs_next;
  end

  clock_gate u_root_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  assign input_seen = valid_sample;

  // RESET PIPELINE
  always_ff @(posedge gated_clk) begin
    top_rst_n <= reset_sample;
    column_rst_n <= {column_rst_n[2:0], top_rst_n};
  end

  // Input stays closed until the reset has passed the columns and the lanes'
  // own reset stages.
  logic [2:0] settle_count;
  logic reset_done;

  always_ff @(posedge gated_clk) begin
    if (!top_rst_n) begin
      settle_count <= '0;
      reset_done <= 1'b0;
    end else if (!reset_done) begin
      settle_count <= settle_count + 3'd1;
      reset_done <= settle_count == 3'(RESET_SETTLE - 1);
    end
  end

  // SLEEP
  logic idle_now;
  logic [2:0] quiet_count;

  assign idle_now = drained && !results_held && !valid_sample && reset_done;

  // The idle state must hold for a few cycles because the status bits reach the
  // west end with different delays from each column.
  always_comb begin
    if (sleep) begin
      sleep_next = !valid_sample;
    end else begin
      sleep_next = idle_now && quiet_count == 3'(QUIET_CYCLES - 1);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!top_rst_n) begin
      sleep <= 1'b0;
      quiet_count <= '0;
    end else begin
      sleep <= sleep_next;
      if (!idle_now || sleep) begin
        quiet_count <= '0;
      end else if (quiet_count != 3'(QUIET_CYCLES - 1)) begin
        quiet_count <= quiet_count + 3'd1;
      end
    end
  end

  // pt_in_ready is raised only when the next edge is sure to reach the input register.
  assign input_enable = reset_sample && reset_done && !sleep_next && clock_runs_next;

endmodule

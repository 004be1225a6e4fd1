// Configuration drain, idle flush, sector registers and chain drivers.
module ppu_config
  import ppu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // INPUT SIDE
  input  logic                  input_seen,
  input  logic                  input_empty,
  input  logic                  config_waiting,
  input  logic [3:0]            config_target,
  input  logic [39:0]           config_payload,
  output logic                  config_taken,
  output logic                  issue_hold,

  // DRAIN STATUS
  input  logic                  credits_full,
  input  logic [LANES-1:0]      lane_busy,
  input  logic                  fill_busy,
  output logic                  drain_flush,
  output logic                  drained,

  // SECTORS
  output logic [LANES-1:0][7:0] sector_start,
  output logic [LANES-1:0][7:0] sector_end,

  // CHAINS
  output logic                  upper_chain_valid,
  output logic                  lower_chain_valid,
  output logic [63:0]           chain_data
);

  // The flush reaches the east lanes and their busy returns west in about 12 cycles.
  localparam int BUSY_ROUND_TRIP = 16;
  // Two registers in each of the four lanes of a chain.
  localparam int CHAIN_LATENCY = 8;
  localparam int IDLE_BITS = $clog2(IDLE_FLUSH_CYCLES + 1);

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_CREDITS,
    DRAIN_ROUND,
    DRAIN_QUIET,
    DRAIN_DONE,
    DRAIN_CHAIN
  } drain_state_t;

  drain_state_t state;
  logic [3:0] wait_count;

  // IDLE FLUSH
  logic [IDLE_BITS-1:0] idle_count;
  logic idle_flushed;
  logic idle_due;

  assign idle_due = idle_count == IDLE_BITS'(IDLE_FLUSH_CYCLES) && !idle_flushed && input_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
      idle_flushed <= 1'b0;
    end else if (input_seen) begin
      idle_count <= '0;
      idle_flushed <= 1'b0;
    end else begin
      if (idle_count != IDLE_BITS'(IDLE_FLUSH_CYCLES)) begin
        idle_count <= idle_count + 1'b1;
      end
      if (drain_flush && !config_waiting) begin
        idle_flushed <= 1'b1;
      end
    end
  end

  // DRAIN SEQUENCE
  logic lanes_quiet;
  logic abort;

  assign drain_flush = state == DRAIN_IDLE && (config_waiting || idle_due);
  assign abort = input_seen && !config_waiting;
  assign config_taken = state == DRAIN_QUIET && lanes_quiet && config_waiting;
  assign issue_hold = state == DRAIN_CHAIN;
  assign drained = state == DRAIN_DONE;

  // The busy bits come from every column, so their sum is registered before it
  // steers the wide configuration registers. The busy round trip covers the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_quiet <= 1'b0;
    end else begin
      lanes_quiet <= lane_busy == '0 && !fill_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DRAIN_IDLE;
      wait_count <= '0;
    end else begin
      case (state)
        DRAIN_IDLE: begin
          if (drain_flush) begin
            state <= DRAIN_CREDITS;
          end
        end
        DRAIN_CREDITS: begin
          wait_count <= '0;
          if (abort) begin
            state <= DRAIN_IDLE;
          end else if (credits_full) begin
            state <= DRAIN_ROUND;
          end
        end
        DRAIN_ROUND: begin
          wait_count <= wait_count + 1'b1;
          if (abort) begin
            state <= DRAIN_IDLE;
          end else if (wait_count == 4'(BUSY_ROUND_TRIP - 1)) begin
            state <= DRAIN_QUIET;
          end
        end
        DRAIN_QUIET: begin
          wait_count <= '0;
          if (abort) begin
            state <= DRAIN_IDLE;
          end else if (config_taken) begin
            state <= DRAIN_CHAIN;
          end else if (lanes_quiet && !config_waiting) begin
            state <= DRAIN_DONE;
          end
        end
        DRAIN_DONE: begin
          if (abort) begin
            state <= DRAIN_IDLE;
          end
        end
        DRAIN_CHAIN: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 4'(CHAIN_LATENCY - 1)) begin
            state <= DRAIN_IDLE;
          end
        end
        default: begin
          state <= DRAIN_IDLE;
        end
      endcase
    end
  end

  // CONFIGURATION WORD
  logic [3:0] target;
  logic [7:0] address;
  logic top_write;

  assign target = config_target;
  assign address = config_payload[39:32];
  assign top_write = config_taken && target == 4'(CFG_TARGET_TOP) && address[7:3] == REG_SECTOR[7:3];

  // SECTOR REGISTERS
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_n) begin
        sector_start[k] <= 8'(32 * k);
        sector_end[k] <= 8'(32 * k + 31);
      end else if (top_write && address[2:0] == 3'(k)) begin
        sector_start[k] <= config_payload[7:0];
        sector_end[k] <= config_payload[15:8];
      end
    end
  end

  // CHAIN DRIVERS
  logic broadcast;
  logic [2:0] hop;

  assign broadcast = target == 4'(CFG_TARGET_ALL);
  assign hop = target[2] ? ~target[2:0] : target[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_chain_valid <= 1'b0;
      lower_chain_valid <= 1'b0;
    end else begin
      upper_chain_valid <= config_taken && (broadcast || target[3:2] == 2'b00);
      lower_chain_valid <= config_taken && (broadcast || target[3:2] == 2'b01);
    end
  end

  always_ff @(posedge clk) begin
    if (config_taken) begin
      chain_data <= {broadcast, hop, 20'd0, config_payload};
    end
  end

endmodule

// Tile request arbiter at the east end and the queue of granted lanes.
module ppu_tile_arb
  import ppu_pkg::*;
(
  input  logic                              clk,
  input  logic [3:0]                        column_rst_n,

  // LANES
  input  logic [LANES-1:0]                  tile_req_valid,
  input  logic [LANES-1:0][TILE_X_BITS-1:0] tile_req_x,
  input  logic [LANES-1:0][TILE_Y_BITS-1:0] tile_req_y,

  // TILE REQUEST
  output logic                              treq_valid,
  input  logic                              treq_ready,
  output logic [2:0]                        treq_cam,
  output logic [TILE_X_BITS-1:0]            treq_tile_x,
  output logic [TILE_Y_BITS-1:0]            treq_tile_y,

  // ANSWERS
  output logic                              answer_pending,
  output logic [2:0]                        answer_lane,
  input  logic                              answer_done,
  output logic                              fill_busy
);

  localparam int TILE_BITS = TILE_X_BITS + TILE_Y_BITS;
  localparam int COUNT_BITS = $clog2(TILE_REQUESTS_OUTSTANDING + 1);
  localparam int QUEUE_BITS = $clog2(TILE_REQUESTS_OUTSTANDING);

  logic east_rst_n;
  logic grant;
  logic [2:0] winner;
  logic [LANES-1:0] winner_onehot;
  logic [LANES-1:0] pending;
  logic [LANES-1:0][TILE_BITS-1:0] pending_tile;

  assign east_rst_n = column_rst_n[3];

  // REQUEST PIPES AND PENDING QUEUES
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int COLUMN = k < LANES / 2 ? k : LANES - 1 - k;

    logic [3:COLUMN] valid_stage;
    logic [TILE_BITS-1:0] tile_stage [COLUMN:3];
    logic [1:0] entry_valid;
    logic [TILE_BITS-1:0] entry_tile [2];
    logic pop;
    logic arrive;
    logic kept_valid;
    logic [TILE_BITS-1:0] kept_tile;

    always_ff @(posedge clk) begin
      valid_stage[COLUMN] <= tile_req_valid[k] && column_rst_n[COLUMN];
      for (int j = COLUMN + 1; j < 4; j++) begin
        valid_stage[j] <= valid_stage[j-1] && column_rst_n[j];
      end
    end

    always_ff @(posedge clk) begin
      tile_stage[COLUMN] <= {tile_req_x[k], tile_req_y[k]};
      for (int j = COLUMN + 1; j < 4; j++) begin
        tile_stage[j] <= tile_stage[j-1];
      end
    end

    // Two entries, the oldest in entry 0
    assign pop = grant && winner_onehot[k];
    assign arrive = valid_stage[3];
    assign kept_valid = pop ? entry_valid[1] : entry_valid[0];
    assign kept_tile = pop ? entry_tile[1] : entry_tile[0];

    always_ff @(posedge clk) begin
      if (!east_rst_n) begin
        entry_valid <= '0;
      end else begin
        entry_valid[0] <= kept_valid || arrive;
        entry_valid[1] <= (entry_valid[1] && !pop) || (kept_valid && arrive);
      end
    end

    always_ff @(posedge clk) begin
      entry_tile[0] <= kept_valid ? kept_tile : tile_stage[3];
      if (!entry_valid[1] || pop) begin
        entry_tile[1] <= tile_stage[3];
      end
    end

    assign pending[k] = entry_valid[0];
    assign pending_tile[k] = entry_tile[0];
  end

  // ROUND ROBIN
  // Lanes above the last grant go first, the rest in order after them.
  logic [LANES-1:0] above_last;
  logic [LANES-1:0] above_pending;
  logic [LANES-1:0] candidates;
  logic [TILE_BITS-1:0] winner_tile;
  logic found;

  assign above_pending = pending & above_last;
  assign candidates = above_pending != '0 ? above_pending : pending;
  assign winner_onehot = candidates & (~candidates + 1'b1);
  assign found = pending != '0;

  always_comb begin
    winner = '0;
    winner_tile = '0;
    for (int k = 0; k < LANES; k++) begin
      if (winner_onehot[k]) begin
        winner = winner | 3'(k);
      end
      winner_tile = winner_tile | ({TILE_BITS{winner_onehot[k]}} & pending_tile[k]);
    end
  end

  // TREQ REGISTER
  // A grant waits for an empty request register and one cycle after each
  // transfer, so treq_ready fans out to the valid and the counters only.
  logic transfer_seen;
  logic [COUNT_BITS-1:0] outstanding;

  assign grant = found && !treq_valid && !transfer_seen && outstanding != COUNT_BITS'(TILE_REQUESTS_OUTSTANDING);

  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      treq_valid <= 1'b0;
      transfer_seen <= 1'b0;
      above_last <= '1;
    end else begin
      transfer_seen <= treq_valid && treq_ready;
      if (grant) begin
        treq_valid <= 1'b1;
        above_last <= ~((winner_onehot << 1) - 1'b1);
      end else if (treq_ready) begin
        treq_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      treq_cam <= winner;
      {treq_tile_x, treq_tile_y} <= winner_tile;
    end
  end

  // GRANTED LANES
  // A request counts from the cycle after its transfer, so a beat that arrives
  // with the transfer is dropped.
  logic [2:0] granted_lane [TILE_REQUESTS_OUTSTANDING];
  logic [QUEUE_BITS-1:0] write_slot;
  logic [QUEUE_BITS-1:0] read_slot;

  always_ff @(posedge clk) begin
    if (transfer_seen) begin
      granted_lane[write_slot] <= treq_cam;
    end
  end

  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      write_slot <= '0;
      read_slot <= '0;
      outstanding <= '0;
    end else begin
      if (transfer_seen) begin
        write_slot <= write_slot + 1'b1;
      end
      if (answer_done) begin
        read_slot <= read_slot + 1'b1;
      end
      if (transfer_seen && !answer_done) begin
        outstanding <= outstanding + 1'b1;
      end else if (answer_done && !transfer_seen) begin
        outstanding <= outstanding - 1'b1;
      end
    end
  end

  assign answer_pending = outstanding != '0;
  assign answer_lane = granted_lane[read_slot];
  assign fill_busy = pending != '0 || treq_valid || transfer_seen || answer_pending;

endmodule

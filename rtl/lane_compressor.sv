// Carry-save reduction of rows to fewer rows with the same sum modulo 2^WIDTH.
module lane_compressor #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUTPUTS = 2                    // at least 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] sums
);

  if (ROWS <= OUTPUTS) begin : g_done
    for (genvar i = 0; i < OUTPUTS; i++) begin : g_sum
      if (i < ROWS) begin : g_row
        assign sums[i] = rows[i];
      end else begin : g_zero
        assign sums[i] = '0;
      end
    end
  end else begin : g_level
    // one level of full adders over each group of three rows
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT = ROWS - GROUPS;

    logic [NEXT-1:0][WIDTH-1:0] next;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows[3 * g];
      assign b = rows[3 * g + 1];
      assign c = rows[3 * g + 2];
      assign next[2 * g] = a ^ b ^ c;
      assign next[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar i = 3 * GROUPS; i < ROWS; i++) begin : g_pass
      assign next[i - GROUPS] = rows[i];
    end

    lane_compressor #(
      .ROWS(NEXT),
      .WIDTH(WIDTH),
      .OUTPUTS(OUTPUTS)
    ) u_next (
      .rows(next),
      .sums(sums)
    );
  end

endmodule

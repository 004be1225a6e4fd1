// Radix-4 Booth partial products of a signed product, as unsigned rows and a constant.
module lane_booth #(
  parameter int MULTIPLICAND_BITS = 24,
  parameter int MULTIPLIER_BITS = 12,          // even
  parameter int WIDTH = 37
) (
  input  logic [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic [MULTIPLIER_BITS-1:0] multiplier,
  output logic [MULTIPLIER_BITS/2:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] correction
);

  localparam int DIGITS = MULTIPLIER_BITS / 2;
  localparam int SIGN_BIT = MULTIPLICAND_BITS;  // of a selected multiple, up to twice the multiplicand

  // Each signed multiple s is sent as s + 2^SIGN_BIT, which is s with its sign bit
  // inverted, so no row is sign-extended. The correction takes those offsets back.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(1) << (SIGN_BIT + 2 * k));
    end
    return total;
  endfunction

  assign correction = sign_correction();

  // DIGITS
  logic [MULTIPLIER_BITS:0] bits;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;

  assign bits = {multiplier, 1'b0};

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    assign one[k] = bits[2 * k + 1] ^ bits[2 * k];
    assign two[k] = (bits[2 * k + 2] && !bits[2 * k + 1] && !bits[2 * k])
                 || (!bits[2 * k + 2] && bits[2 * k + 1] && bits[2 * k]);
    assign negative[k] = bits[2 * k + 2];
  end

  // ROWS
  logic [SIGN_BIT:0] single;
  logic [SIGN_BIT:0] double;

  assign single = {multiplicand[SIGN_BIT-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar k = 0; k <= DIGITS; k++) begin : g_row
    logic [WIDTH-1:0] body;
    logic [WIDTH-1:0] carry_in;

    // A negative digit is sent as the complement, and its +1 rides in the next row,
    // two places below that row's first bit.
    if (k < DIGITS) begin : g_body
      logic [SIGN_BIT:0] multiple;
      logic [SIGN_BIT:0] sent;

      assign multiple = (single & {(SIGN_BIT + 1){one[k]}}) | (double & {(SIGN_BIT + 1){two[k]}});
      assign sent = multiple ^ {(SIGN_BIT + 1){negative[k]}};
      assign body = WIDTH'({~sent[SIGN_BIT], sent[SIGN_BIT-1:0]}) << (2 * k);
    end else begin : g_no_body
      assign body = '0;
    end

    if (k > 0) begin : g_carry_in
      assign carry_in = WIDTH'(negative[k-1]) << (2 * k - 2);
    end else begin : g_no_carry_in
      assign carry_in = '0;
    end

    assign rows[k] = body | carry_in;
  end

endmodule

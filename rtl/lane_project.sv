// Projection of a point into the camera image, tile and tile-local position.
module lane_project (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] in_point,           // the azimuth code is not read
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0][23:0] matrix_xyz,
  input  logic [2:0][31:0] matrix_offset,
  input  logic [10:0] image_width,
  input  logic [9:0] image_height,
  output logic out_valid,
  output ppu_pkg::projected_t out_point
);

  import ppu_pkg::*;

  localparam int SUM_ROWS = 3;                  // carry-save rows of U, V and W after stage 1

  // SEED TABLES
  function automatic logic [63:0][8:0] seed_table();
    for (int t = 0; t < 64; t++) begin
      seed_table[t] = 9'((1 << 24) / (32768 + 512 * t + 256));
    end
  endfunction

  // -r0^2, so that the Newton step is one sum of partial products
  function automatic logic [63:0][18:0] negative_square_table(logic [63:0][8:0] seed);
    for (int t = 0; t < 64; t++) begin
      negative_square_table[t] = 19'(-(int'(seed[t]) * int'(seed[t])));
    end
  endfunction

  localparam logic [63:0][8:0] SEED = seed_table();
  localparam logic [63:0][18:0] NEGATIVE_SQUARE = negative_square_table(SEED);

  // VALID PIPELINE
  logic [9:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:1], in_valid};
    end
  end

  assign out_valid = valid[9];

  // STAGE 1: MATRIX PARTIAL PRODUCTS
  logic [2:0][11:0] coordinate;
  logic [2:0][SUM_ROWS-1:0][36:0] s1_rows;
  logic [INDEX_BITS-1:0] s1_index;

  assign coordinate = {in_point[11:0], in_point[23:12], in_point[35:24]};

  for (genvar r = 0; r < 3; r++) begin : g_matrix_row
    logic [2:0][6:0][36:0] product_rows;
    logic [2:0][36:0] correction;
    logic [22:0][36:0] rows;
    logic [SUM_ROWS-1:0][36:0] sums;

    for (genvar c = 0; c < 3; c++) begin : g_product
      lane_booth #(
        .MULTIPLICAND_BITS(24),
        .MULTIPLIER_BITS(12),
        .WIDTH(37)
      ) u_booth (
        .multiplicand(matrix_xyz[3 * r + c]),
        .multiplier(coordinate[c]),
        .rows(product_rows[c]),
        .correction(correction[c])
      );
    end

    // the offset enters with its sign bit inverted, like the Booth rows
    assign rows = {
      product_rows,
      37'({~matrix_offset[r][31], matrix_offset[r][30:0]}),
      correction[0] + correction[1] + correction[2] - (37'd1 << 31)
    };

    lane_compressor #(
      .ROWS(23),
      .WIDTH(37),
      .OUTPUTS(SUM_ROWS)
    ) u_compressor (
      .rows(rows),
      .sums(sums)
    );

    always_ff @(posedge clk) begin
      s1_rows[r] <= sums;
    end
  end

  always_ff @(posedge clk) begin
    s1_index <= in_point[63:44];
  end

  // STAGE 2: U, V AND W
  // |P| stays below 3 2^34 + 2^31, so 37 bits hold every row sum.
  logic [2:0][36:0] row_sum;
  logic [36:0] s2_u;
  logic [36:0] s2_v;
  logic [36:0] s2_w;
  logic [INDEX_BITS-1:0] s2_index;

  for (genvar r = 0; r < 3; r++) begin : g_row_sum
    logic [1:0][36:0] pair;

    lane_compressor #(
      .ROWS(SUM_ROWS),
      .WIDTH(37),
      .OUTPUTS(2)
    ) u_compressor (
      .rows(s1_rows[r]),
      .sums(pair)
    );

    assign row_sum[r] = pair[0] + pair[1];
  end

  always_ff @(posedge clk) begin
    s2_u <= row_sum[0];
    s2_v <= row_sum[1];
    s2_w <= row_sum[2];
    s2_index <= s1_index;
  end

  // STAGE 3: LEADING ONE OF W
  logic [35:0] zero_above;                      // W[35:i+1] is zero, so p <= i
  logic [35:0] leading_one;
  logic [5:0] p;
  logic behind;

  for (genvar i = 0; i < 35; i++) begin : g_zero_above
    assign zero_above[i] = ~|s2_w[35:i+1];
  end
  assign zero_above[35] = 1'b1;

  assign leading_one = s2_w[35:0] & zero_above;

  always_comb begin
    p = '0;
    for (int i = 0; i < 36; i++) begin
      p |= leading_one[i] ? 6'(i) : 6'd0;
    end
  end

  assign behind = s2_w[36] || s2_w[35:0] == '0;

  logic [36:0] s3_u;
  logic [36:0] s3_v;
  logic [35:0] s3_w;
  logic [5:0] s3_p;
  logic [23:0] s3_fit_mask;
  logic s3_behind;
  logic [7:0] s3_depth;
  logic [INDEX_BITS-1:0] s3_index;

  always_ff @(posedge clk) begin
    s3_u <= s2_u;
    s3_v <= s2_v;
    s3_w <= s2_w[35:0];
    s3_p <= p;
    s3_fit_mask <= zero_above[23:0];
    s3_behind <= behind;
    if (behind) begin
      s3_depth <= '0;
    end else if (|s2_w[35:23]) begin
      s3_depth <= '1;
    end else begin
      s3_depth <= s2_w[22:15];
    end
    s3_index <= s2_index;
  end

  // STAGE 4: NORMALISATION AND SEED
  // Un = (U 2^15) >> p, clamped. The clamp needs U >>> (p + 12) to be 0 or -1, so
  // bit 12 + i of U is compared with the sign where p <= i (s3_fit_mask[i]).
  logic [27:0] u_shifted;
  logic [27:0] v_shifted;
  logic [14:0] n_low;                           // n[15] is always set
  logic u_overflow;
  logic v_overflow;

  assign u_shifted = 28'({{11{s3_u[36]}}, s3_u, 15'd0} >> s3_p);
  assign v_shifted = 28'({{11{s3_v[36]}}, s3_v, 15'd0} >> s3_p);
  assign n_low = 15'({s3_w, 15'd0} >> s3_p);

  assign u_overflow = |((s3_u[35:12] ^ {24{s3_u[36]}}) & s3_fit_mask);
  assign v_overflow = |((s3_v[35:12] ^ {24{s3_v[36]}}) & s3_fit_mask);

  logic [27:0] s4_un;
  logic [27:0] s4_vn;
  logic [14:0] s4_n;
  logic [8:0] s4_r0;
  logic [18:0] s4_negative_square;
  logic s4_behind;
  logic [7:0] s4_depth;
  logic [INDEX_BITS-1:0] s4_index;

  always_ff @(posedge clk) begin
    s4_un <= u_overflow ? {s3_u[36], {27{!s3_u[36]}}} : u_shifted;
    s4_vn <= v_overflow ? {s3_v[36], {27{!s3_v[36]}}} : v_shifted;
    s4_n <= n_low;
    s4_r0 <= SEED[n_low[14:9]];
    s4_negative_square <= NEGATIVE_SQUARE[n_low[14:9]];
    s4_behind <= s3_behind;
    s4_depth <= s3_depth;
    s4_index <= s3_index;
  end

  // STAGE 5: NEWTON STEP PARTIAL PRODUCTS
  // r0 e = r0 2^25 - n r0^2, summed in carry-save form
  logic [9:0][33:0] newton_rows;
  logic [33:0] newton_correction;
  logic [1:0][33:0] newton_pair;

  lane_booth #(
    .MULTIPLICAND_BITS(19),
    .MULTIPLIER_BITS(18),
    .WIDTH(34)
  ) u_newton_booth (
    .multiplicand(s4_negative_square),
    .multiplier({3'b001, s4_n}),
    .rows(newton_rows),
    .correction(newton_correction)
  );

  lane_compressor #(
    .ROWS(12),
    .WIDTH(34),
    .OUTPUTS(2)
  ) u_newton_compressor (
    .rows({newton_rows, {s4_r0, 25'd0}, newton_correction}),
    .sums(newton_pair)
  );

  logic [1:0][33:0] s5_r0_e;
  logic [27:0] s5_un;
  logic [27:0] s5_vn;
  logic s5_behind;
  logic [7:0] s5_depth;
  logic [INDEX_BITS-1:0] s5_index;

  always_ff @(posedge clk) begin
    s5_r0_e <= newton_pair;
    s5_un <= s4_un;
    s5_vn <= s4_vn;
    s5_behind <= s4_behind;
    s5_depth <= s4_depth;
    s5_index <= s4_index;
  end

  // STAGE 6: RECIPROCAL
  logic [17:0] r1;

  assign r1 = 18'((s5_r0_e[0] + s5_r0_e[1]) >> 15);

  logic [17:0] s6_r1;
  logic [27:0] s6_un;
  logic [27:0] s6_vn;
  logic s6_behind;
  logic [7:0] s6_depth;
  logic [INDEX_BITS-1:0] s6_index;

  always_ff @(posedge clk) begin
    s6_r1 <= r1;
    s6_un <= s5_un;
    s6_vn <= s5_vn;
    s6_behind <= s5_behind;
    s6_depth <= s5_depth;
    s6_index <= s5_index;
  end

  // STAGE 7: PIXEL POSITION PARTIAL PRODUCTS
  logic [1:0][27:0] normalised;
  logic [1:0][1:0][45:0] s7_position;           // Un r1 and Vn r1 in carry-save form

  assign normalised = {s6_vn, s6_un};

  for (genvar a = 0; a < 2; a++) begin : g_axis
    logic [10:0][45:0] rows;
    logic [45:0] correction;
    logic [1:0][45:0] pair;

    lane_booth #(
      .MULTIPLICAND_BITS(28),
      .MULTIPLIER_BITS(20),
      .WIDTH(46)
    ) u_booth (
      .multiplicand(normalised[a]),
      .multiplier({2'b00, s6_r1}),
      .rows(rows),
      .correction(correction)
    );

    lane_compressor #(
      .ROWS(12),
      .WIDTH(46),
      .OUTPUTS(2)
    ) u_compressor (
      .rows({rows, correction}),
      .sums(pair)
    );

    always_ff @(posedge clk) begin
      s7_position[a] <= pair;
    end
  end

  logic s7_behind;
  logic [7:0] s7_depth;
  logic [INDEX_BITS-1:0] s7_index;

  always_ff @(posedge clk) begin
    s7_behind <= s6_behind;
    s7_depth <= s6_depth;
    s7_index <= s6_index;
  end

  // STAGE 8: PIXEL POSITION
  logic [16:0] s8_u;                            // 1/16 pixel, signed
  logic [16:0] s8_v;
  logic s8_behind;
  logic [7:0] s8_depth;
  logic [INDEX_BITS-1:0] s8_index;

  always_ff @(posedge clk) begin
    s8_u <= 17'((s7_position[0][0] + s7_position[0][1]) >> 29);
    s8_v <= 17'((s7_position[1][0] + s7_position[1][1]) >> 29);
    s8_behind <= s7_behind;
    s8_depth <= s7_depth;
    s8_index <= s7_index;
  end

  // STAGE 9: INSIDE TEST, TILE AND LOCAL POSITION
  logic signed [12:0] x0;
  logic signed [12:0] y0;
  logic signed [12:0] width_limit;
  logic signed [12:0] height_limit;
  logic in_image;
  logic [TILE_X_BITS-1:0] tile_x;
  logic [TILE_Y_BITS-1:0] tile_y;

  assign x0 = {1'b0, s8_u[15:4]};
  assign y0 = {1'b0, s8_v[15:4]};
  assign width_limit = {2'b0, image_width} - 13'd1;
  assign height_limit = {3'b0, image_height} - 13'd1;

  assign in_image = !s8_behind && !s8_u[16] && !s8_v[16] && x0 < width_limit && y0 < height_limit;

  // floor(x0 / 15) as (x0 4370) >> 16, exact below x0 = 4694
  assign tile_x = TILE_X_BITS'((x0[10:0] * 24'd4370) >> 16);
  assign tile_y = TILE_Y_BITS'((y0[10:0] * 24'd4370) >> 16);

  // x0 - 15 tx lies in 0 to 14, so it equals (x0 + tx) mod 16
  always_ff @(posedge clk) begin
    out_point.index <= s8_index;
    out_point.outside <= !in_image;
    out_point.depth <= s8_depth;
    if (in_image) begin
      out_point.tile_x <= tile_x;
      out_point.tile_y <= tile_y;
      out_point.local_x <= x0[3:0] + tile_x[3:0];
      out_point.local_y <= y0[3:0] + tile_y[3:0];
      out_point.frac_x <= s8_u[3:0];
      out_point.frac_y <= s8_v[3:0];
    end else begin
      out_point.tile_x <= '0;
      out_point.tile_y <= '0;
      out_point.local_x <= '0;
      out_point.local_y <= '0;
      out_point.frac_x <= '0;
      out_point.frac_y <= '0;
    end
  end

endmodule

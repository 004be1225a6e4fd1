// Configuration chain stage and camera registers of one lane.
module lane_config (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_in_valid,
  input  logic [63:0] cfg_in_data,
  output logic cfg_out_valid,
  output logic [63:0] cfg_out_data,
  output logic [8:0][23:0] matrix_xyz,    // m[r][c] at 3 r + c, signed
  output logic [2:0][31:0] matrix_offset, // m[r][3], signed
  output logic [10:0] image_width,
  output logic [9:0] image_height
);

  import ppu_pkg::*;

  // INPUT EDGE REGISTER
  logic word_valid;
  logic [63:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= cfg_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= cfg_in_data;
  end

  // WORD FIELDS
  logic broadcast;
  logic [2:0] hop_count;
  logic [7:0] address;
  logic [31:0] data;
  logic take;

  assign broadcast = word[63];
  assign hop_count = word[62:60];
  assign address = word[39:32];
  assign data = word[31:0];
  assign take = word_valid && (broadcast || hop_count == 3'd0);

  // OUTPUT EDGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
    end else begin
      cfg_out_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_out_data <= {broadcast, hop_count - 3'd1, word[59:0]};
  end

  // MATRIX
  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        if (!rst_n) begin
          matrix_xyz[3 * r + c] <= '0;
        end else if (take && address == REG_MATRIX + 8'(4 * r + c)) begin
          matrix_xyz[3 * r + c] <= data[23:0];
        end
      end

      if (!rst_n) begin
        matrix_offset[r] <= '0;
      end else if (take && address == REG_MATRIX + 8'(4 * r + 3)) begin
        matrix_offset[r] <= data;
      end
    end
  end

  // IMAGE SIZE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_width <= '0;
      image_height <= '0;
    end else if (take) begin
      if (address == REG_IMAGE_WIDTH) begin
        image_width <= data[10:0];
      end
      if (address == REG_IMAGE_HEIGHT) begin
        image_height <= data[9:0];
      end
    end
  end

endmodule

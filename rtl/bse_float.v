// ===========================================================================
// bse_float.v : power to 32-bit float with exponent scaling
// ===========================================================================
module bse_float #(
  parameter WIDTH = 48
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] value,
  input  wire [3:0]       exponent,
  output reg  [31:0]      result
);

  // The leading-one search and the normalizing shift run on a 64-bit copy,
  // so WIDTH must not exceed 64. Zero bits above WIDTH fold away in synthesis.

  function [1:0] highest_of_four;
    input [3:0] flags;
    begin
      highest_of_four[1] = flags[3] | flags[2];
      highest_of_four[0] = flags[3] | (~flags[2] & flags[1]);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Stage 1: leading one
  // -------------------------------------------------------------------------
  wire [63:0] padded = value;

  wire [15:0] nibble_nonzero;
  wire [31:0] nibble_top;
  wire [3:0]  group_nonzero;
  wire [15:0] group_top;

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_nibble
      assign nibble_nonzero[g]       = |padded[4*g+3:4*g];
      assign nibble_top[2*g+1:2*g]   = highest_of_four(padded[4*g+3:4*g]);
    end

    for (g = 0; g < 4; g = g + 1) begin : g_group
      wire [1:0] pick = highest_of_four(nibble_nonzero[4*g+3:4*g]);
      assign group_nonzero[g]        = |nibble_nonzero[4*g+3:4*g];
      assign group_top[4*g+3:4*g]    = {pick, nibble_top[2*(4*g+pick) +: 2]};
    end
  endgenerate

  wire [1:0] word_pick = highest_of_four(group_nonzero);
  wire [5:0] top_index = {word_pick, group_top[4*word_pick +: 4]};

  reg [63:0] value_q;
  reg [3:0]  exponent_q;
  reg [5:0]  top_q;
  reg        nonzero_q;

  always @(posedge clk) begin
    value_q    <= padded;
    exponent_q <= exponent;
    top_q      <= top_index;
    nonzero_q  <= |group_nonzero;
  end

  // -------------------------------------------------------------------------
  // Stage 2: normalize and pack
  // -------------------------------------------------------------------------
  // top_q + 2e is the bit length of the scaled value minus one. Shifting left
  // by ~top_q (63 - top_q) puts the leading one at bit 63.
  wire [6:0]  length_less_one = {1'b0, top_q} + {2'b00, exponent_q, 1'b0};
  wire        scaled_wide           = nonzero_q & (length_less_one >= 7'd26);
  wire [63:0] normalized      = value_q << (~top_q);
  wire [25:0] small_value     = value_q[25:0] << {exponent_q, 1'b0};
  wire [6:0]  scale           = length_less_one - 7'd25;

  always @(posedge clk) begin
    if (scaled_wide) begin
      result <= {scale[5:0], normalized[63:38]};
    end else begin
      result <= {6'd0, small_value};
    end
  end

endmodule

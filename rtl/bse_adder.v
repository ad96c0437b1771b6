// ===========================================================================
// bse_adder.v : Kogge-Stone adder with carry in and out
// ===========================================================================
module bse_adder #(
  parameter WIDTH = 24
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire             carry_in,
  output wire [WIDTH-1:0] sum,
  output wire             carry_out
);

  // Written out as a prefix network because the default adder mapping
  // leaves a carry chain that does not fit the core clock above 16 bits.
  // Six levels cover widths up to 64. Unused carries fold away, so a
  // comparison a > b is the carry out of a + ~b.

  localparam LEVELS = 6;

  wire [WIDTH:0] generate_bits  [0:LEVELS];
  wire [WIDTH:0] propagate_bits [0:LEVELS];

  assign generate_bits[0]  = {a & b, carry_in};
  assign propagate_bits[0] = {a ^ b, 1'b0};

  genvar level, bit_index;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      for (bit_index = 0; bit_index <= WIDTH; bit_index = bit_index + 1) begin : g_bit
        if (bit_index >= (1 << level)) begin : g_merge
          assign generate_bits[level+1][bit_index]  = generate_bits[level][bit_index]
                                                    | (propagate_bits[level][bit_index] & generate_bits[level][bit_index-(1<<level)]);
          assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index]
                                                    & propagate_bits[level][bit_index-(1<<level)];
        end else begin : g_pass
          assign generate_bits[level+1][bit_index]  = generate_bits[level][bit_index];
          assign propagate_bits[level+1][bit_index] = propagate_bits[level][bit_index];
        end
      end
    end
  endgenerate

  assign sum       = propagate_bits[0][WIDTH:1] ^ generate_bits[LEVELS][WIDTH-1:0];
  assign carry_out = generate_bits[LEVELS][WIDTH];

endmodule

// ===========================================================================
// bse_square.v : square of a signed value in carry-save form
// ===========================================================================
module bse_square (
  input  wire        clk,
  input  wire [22:0] value,
  output reg  [43:0] row_a,
  output reg  [43:0] row_b,
  output reg  [43:0] row_c,
  output reg  [43:0] row_d
);

  // A negative value y is squared through its ones' complement m = ~y, as
  // y^2 = m^2 + (2m + 1) with the last term one more row of the tree. The
  // square is the sum of the four rows modulo 2^44, exact for any 23-bit y.
  wire        negative  = value[22];
  wire [21:0] magnitude = value[21:0] ^ {22{negative}};

  function [87:0] compress;
    input [43:0] a;
    input [43:0] b;
    input [43:0] c;
    begin
      compress[43:0]  = a ^ b ^ c;
      compress[87:44] = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Partial products
  // -------------------------------------------------------------------------
  // Row k holds the diagonal bit m[k] at 2k and m[k]m[j] (j > k) at k+j+1.
  // Row k spans bits 2k to k+22, so rows k and k+12 never overlap and are
  // merged into one.
  wire [43:0] row [0:21];

  genvar k;
  generate
    for (k = 0; k < 21; k = k + 1) begin : g_row
      wire [43:0] pattern = ((({22'd0, magnitude} >> (k + 1)) << (2 * k + 2)) | (44'd1 << (2 * k)));
      assign row[k] = magnitude[k] ? pattern : 44'd0;
    end
  endgenerate

  wire [43:0] correction = negative ? {21'd0, magnitude, 1'b1} : 44'd0;

  wire [43:0] merged [0:12];

  generate
    for (k = 0; k < 10; k = k + 1) begin : g_merge
      assign merged[k] = row[k] | row[k+12];
    end
  endgenerate

  assign row[21]    = {1'b0, magnitude[21], 42'd0};
  assign merged[10] = row[10];
  assign merged[11] = row[11];
  assign merged[12] = correction;

  // -------------------------------------------------------------------------
  // Carry-save tree, 13 rows to 4
  // -------------------------------------------------------------------------
  wire [87:0] level1_a = compress(merged[0], merged[1],  merged[2]);
  wire [87:0] level1_b = compress(merged[3], merged[4],  merged[5]);
  wire [87:0] level1_c = compress(merged[6], merged[7],  merged[8]);
  wire [87:0] level1_d = compress(merged[9], merged[10], merged[11]);

  wire [87:0] level2_a = compress(level1_a[43:0],  level1_a[87:44], level1_b[43:0]);
  wire [87:0] level2_b = compress(level1_b[87:44], level1_c[43:0],  level1_c[87:44]);
  wire [87:0] level2_c = compress(level1_d[43:0],  level1_d[87:44], merged[12]);

  wire [87:0] level3_a = compress(level2_a[43:0],  level2_a[87:44], level2_b[43:0]);
  wire [87:0] level3_b = compress(level2_b[87:44], level2_c[43:0],  level2_c[87:44]);

  always @(posedge clk) begin
    row_a <= level3_a[43:0];
    row_b <= level3_a[87:44];
    row_c <= level3_b[43:0];
    row_d <= level3_b[87:44];
  end

endmodule

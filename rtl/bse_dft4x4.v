// ===========================================================================
// bse_dft4x4.v : exact 4x4 DFT, one output row a cycle
// ===========================================================================
module bse_dft4x4 (
  input  wire         clk,
  input  wire [255:0] samples,
  input  wire [1:0]   row,
  output reg  [103:0] sectors
);

  // -------------------------------------------------------------------------
  // Row pairs of each column
  // -------------------------------------------------------------------------
  // Y[u][n] = (x0 + (-1)^u x2) + (-j)^u (x1 + (-1)^u x3) over the rows m of
  // column n. The row is constant for a cycle, so every add/subtract takes
  // its sign as an inverted operand and a carry in.
  wire        odd_row = row[0];
  wire [35:0] even_re;
  wire [35:0] even_im;
  wire [35:0] odd_re;
  wire [35:0] odd_im;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_pair
      wire [7:0] x0_re = samples[16*n+15      -: 8];
      wire [7:0] x0_im = samples[16*n+7       -: 8];
      wire [7:0] x1_re = samples[16*(n+4)+15  -: 8];
      wire [7:0] x1_im = samples[16*(n+4)+7   -: 8];
      wire [7:0] x2_re = samples[16*(n+8)+15  -: 8];
      wire [7:0] x2_im = samples[16*(n+8)+7   -: 8];
      wire [7:0] x3_re = samples[16*(n+12)+15 -: 8];
      wire [7:0] x3_im = samples[16*(n+12)+7  -: 8];

      assign even_re[9*n +: 9] = {x0_re[7], x0_re} + ({x2_re[7], x2_re} ^ {9{odd_row}}) + {8'd0, odd_row};
      assign even_im[9*n +: 9] = {x0_im[7], x0_im} + ({x2_im[7], x2_im} ^ {9{odd_row}}) + {8'd0, odd_row};
      assign odd_re[9*n +: 9]  = {x1_re[7], x1_re} + ({x3_re[7], x3_re} ^ {9{odd_row}}) + {8'd0, odd_row};
      assign odd_im[9*n +: 9]  = {x1_im[7], x1_im} + ({x3_im[7], x3_im} ^ {9{odd_row}}) + {8'd0, odd_row};
    end
  endgenerate

  reg [35:0] even_re_q;
  reg [35:0] even_im_q;
  reg [35:0] odd_re_q;
  reg [35:0] odd_im_q;
  reg [1:0]  pair_row;

  always @(posedge clk) begin
    even_re_q <= even_re;
    even_im_q <= even_im;
    odd_re_q  <= odd_re;
    odd_im_q  <= odd_im;
    pair_row  <= row;
  end

  // -------------------------------------------------------------------------
  // Column twiddle
  // -------------------------------------------------------------------------
  // (-j)^u by swap and sign
  wire turn   = pair_row[0];
  wire neg_re = pair_row[1];
  wire neg_im = pair_row[0] ^ pair_row[1];

  wire [39:0] column_re;
  wire [39:0] column_im;

  generate
    for (n = 0; n < 4; n = n + 1) begin : g_column
      wire [8:0] a_re    = even_re_q[9*n +: 9];
      wire [8:0] a_im    = even_im_q[9*n +: 9];
      wire [8:0] turn_re = turn ? odd_im_q[9*n +: 9] : odd_re_q[9*n +: 9];
      wire [8:0] turn_im = turn ? odd_re_q[9*n +: 9] : odd_im_q[9*n +: 9];

      assign column_re[10*n +: 10] = {a_re[8], a_re} + ({turn_re[8], turn_re} ^ {10{neg_re}}) + {9'd0, neg_re};
      assign column_im[10*n +: 10] = {a_im[8], a_im} + ({turn_im[8], turn_im} ^ {10{neg_im}}) + {9'd0, neg_im};
    end
  endgenerate

  reg [39:0] column_re_q;
  reg [39:0] column_im_q;

  always @(posedge clk) begin
    column_re_q <= column_re;
    column_im_q <= column_im;
  end

  // -------------------------------------------------------------------------
  // Row transform, four columns to four sectors
  // -------------------------------------------------------------------------
  wire signed [9:0] y0_re = column_re_q[9:0];
  wire signed [9:0] y0_im = column_im_q[9:0];
  wire signed [9:0] y1_re = column_re_q[19:10];
  wire signed [9:0] y1_im = column_im_q[19:10];
  wire signed [9:0] y2_re = column_re_q[29:20];
  wire signed [9:0] y2_im = column_im_q[29:20];
  wire signed [9:0] y3_re = column_re_q[39:30];
  wire signed [9:0] y3_im = column_im_q[39:30];

  wire signed [10:0] sum02_re  = y0_re + y2_re;
  wire signed [10:0] sum02_im  = y0_im + y2_im;
  wire signed [10:0] diff02_re = y0_re - y2_re;
  wire signed [10:0] diff02_im = y0_im - y2_im;
  wire signed [10:0] sum13_re  = y1_re + y3_re;
  wire signed [10:0] sum13_im  = y1_im + y3_im;
  wire signed [10:0] diff13_re = y1_re - y3_re;
  wire signed [10:0] diff13_im = y1_im - y3_im;

  wire signed [12:0] sector0_re = sum02_re + sum13_re;
  wire signed [12:0] sector0_im = sum02_im + sum13_im;
  wire signed [12:0] sector1_re = diff02_re + diff13_im;
  wire signed [12:0] sector1_im = diff02_im - diff13_re;
  wire signed [12:0] sector2_re = sum02_re - sum13_re;
  wire signed [12:0] sector2_im = sum02_im - sum13_im;
  wire signed [12:0] sector3_re = diff02_re - diff13_im;
  wire signed [12:0] sector3_im = diff02_im + diff13_re;

  always @(posedge clk) begin
    sectors <= {sector3_re, sector3_im,
                sector2_re, sector2_im,
                sector1_re, sector1_im,
                sector0_re, sector0_im};
  end

endmodule

// ===========================================================================
// bse_fine_mac.v : fine beam partial sums over the panel antennas
// ===========================================================================
module bse_fine_mac #(
  parameter FINE_MULTS = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         read_valid,
  input  wire [1:0]   read_bank,
  input  wire         read_part,
  input  wire         read_first,
  input  wire         read_last,
  input  wire [511:0] bank_rdata,
  input  wire [127:0] weight_rdata,
  output reg          par_valid,
  output reg  [20:0]  par_re,
  output reg  [20:0]  par_im
);

  localparam LANE_BITS = 16 * FINE_MULTS;

  // -------------------------------------------------------------------------
  // Pipeline control
  // -------------------------------------------------------------------------
  reg       data_valid;
  reg       operand_valid;
  reg       product_valid;
  reg       total_valid;
  reg       half_valid;
  reg [1:0] data_bank;
  reg       data_part;
  reg [4:0] first_chain;
  reg [4:0] last_chain;

  always @(posedge clk) begin
    if (!rst_n) begin
      data_valid    <= 1'b0;
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      total_valid   <= 1'b0;
      half_valid    <= 1'b0;
      par_valid     <= 1'b0;
    end else begin
      data_valid    <= read_valid;
      operand_valid <= data_valid;
      product_valid <= operand_valid;
      total_valid   <= product_valid;
      half_valid    <= total_valid;
      par_valid     <= half_valid && last_chain[4];
    end
  end

  always @(posedge clk) begin
    data_bank   <= read_bank;
    data_part   <= read_part;
    first_chain <= {first_chain[3:0], read_first};
    last_chain  <= {last_chain[3:0], read_last};
  end

  // The datapath clock runs only while a read is in the pipeline
  wire mac_clk;

  bse_clock_gate u_mac_gate (
    .clk        (clk),
    .enable     (data_valid || operand_valid || product_valid || total_valid || half_valid),
    .test_enable(test_mode),
    .gated_clk  (mac_clk)
  );

  // -------------------------------------------------------------------------
  // Operand select
  // -------------------------------------------------------------------------
  wire [127:0]         sample_word = bank_rdata[128*data_bank +: 128];
  wire [LANE_BITS-1:0] sample_lanes;
  wire [LANE_BITS-1:0] weight_lanes;

  generate
    if (FINE_MULTS == 8) begin : g_whole
      assign sample_lanes = sample_word;
      assign weight_lanes = weight_rdata;
    end else begin : g_part
      assign sample_lanes = data_part ? sample_word[127:64]  : sample_word[63:0];
      assign weight_lanes = data_part ? weight_rdata[127:64] : weight_rdata[63:0];
    end
  endgenerate

  // Radix-4 Booth digits of the weights, {neg, two, one} per digit
  function [11:0] booth_digits;
    input [7:0] value;
    integer i;
    reg [8:0] extended;
    begin
      extended = {value, 1'b0};
      for (i = 0; i < 4; i = i + 1) begin
        booth_digits[3*i]   = extended[2*i+1] ^ extended[2*i];
        booth_digits[3*i+1] = (extended[2*i+2] && !extended[2*i+1] && !extended[2*i])
                           || (!extended[2*i+2] && extended[2*i+1] && extended[2*i]);
        booth_digits[3*i+2] = extended[2*i+2];
      end
    end
  endfunction

  wire [24*FINE_MULTS-1:0] weight_digits;

  genvar j;
  generate
    for (j = 0; j < FINE_MULTS; j = j + 1) begin : g_booth
      assign weight_digits[24*j+23 -: 12] = booth_digits(weight_lanes[16*j+15 -: 8]);
      assign weight_digits[24*j+11 -: 12] = booth_digits(weight_lanes[16*j+7  -: 8]);
    end
  endgenerate

  reg [LANE_BITS-1:0]     sample_operand;
  reg [24*FINE_MULTS-1:0] weight_operand;

  always @(posedge mac_clk) begin
    sample_operand <= sample_lanes;
    weight_operand <= weight_digits;
  end

  // -------------------------------------------------------------------------
  // Complex products in carry-save form
  // -------------------------------------------------------------------------
  // Booth row i of w*x is d_i*x as a 10-bit two's complement number at 4^i,
  // kept non-negative by inverting its sign bit. The correction of a negative
  // digit sits two places below the next row, and the constants of all lanes
  // are added once in the lane tree. Negating the digits gives -w*x.
  function [71:0] booth_rows;
    input [11:0] digits;
    input [7:0]  multiplicand;
    input        negate;
    integer i;
    reg [9:0]  single;
    reg [9:0]  double;
    reg [9:0]  magnitude;
    reg [9:0]  partial;
    reg [17:0] line;
    reg        carry_in;
    begin
      single   = {{2{multiplicand[7]}}, multiplicand};
      double   = {multiplicand[7], multiplicand, 1'b0};
      carry_in = 1'b0;
      for (i = 0; i < 4; i = i + 1) begin
        magnitude = ({10{digits[3*i]}} & single) | ({10{digits[3*i+1]}} & double);
        partial   = magnitude ^ {10{digits[3*i+2] ^ negate}};
        line      = {8'd0, !partial[9], partial[8:0]} << (2 * i);
        if (i > 0) begin
          line[2*i-2] = carry_in;
        end
        carry_in  = digits[3*i+2] ^ negate;
        booth_rows[18*i +: 18] = line;
      end
    end
  endfunction

  reg [18*FINE_MULTS-1:0] lane_re_sum;
  reg [18*FINE_MULTS-1:0] lane_re_carry;
  reg [18*FINE_MULTS-1:0] lane_im_sum;
  reg [18*FINE_MULTS-1:0] lane_im_carry;

  generate
    for (j = 0; j < FINE_MULTS; j = j + 1) begin : g_lane
      wire [7:0]  x_re = sample_operand[16*j+15 -: 8];
      wire [7:0]  x_im = sample_operand[16*j+7  -: 8];
      wire [11:0] w_re = weight_operand[24*j+23 -: 12];
      wire [11:0] w_im = weight_operand[24*j+11 -: 12];
      wire [71:0] real_real = booth_rows(w_re, x_re, 1'b0);
      wire [71:0] imag_imag = booth_rows(w_im, x_im, 1'b1);
      wire [71:0] real_imag = booth_rows(w_re, x_im, 1'b0);
      wire [71:0] imag_real = booth_rows(w_im, x_re, 1'b0);
      wire        re_left   = w_re[11];
      wire        re_right  = !w_im[11];
      wire        im_left   = w_re[11];
      wire        im_right  = w_im[11];
      wire [17:0] re_sum;
      wire [17:0] re_carry;
      wire [17:0] im_sum;
      wire [17:0] im_carry;

      // last corrections of both products, added as a half adder at 2^6
      wire [17:0] re_last = {10'd0, re_left && re_right, re_left ^ re_right, 6'd0};
      wire [17:0] im_last = {10'd0, im_left && im_right, im_left ^ im_right, 6'd0};

      bse_panel_csa #(
        .ROWS (9),
        .WIDTH(18)
      ) u_re_tree (
        .rows ({re_last, imag_imag, real_real}),
        .sum  (re_sum),
        .carry(re_carry)
      );

      bse_panel_csa #(
        .ROWS (9),
        .WIDTH(18)
      ) u_im_tree (
        .rows ({im_last, imag_real, real_imag}),
        .sum  (im_sum),
        .carry(im_carry)
      );

      always @(posedge mac_clk) begin
        lane_re_sum[18*j +: 18]   <= re_sum;
        lane_re_carry[18*j +: 18] <= re_carry;
        lane_im_sum[18*j +: 18]   <= im_sum;
        lane_im_carry[18*j +: 18] <= im_carry;
      end
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Lane tree
  // -------------------------------------------------------------------------
  // Every product carries -2^9 * (1 + 4 + 16 + 64) from its inverted sign bits
  localparam integer OFFSET_VALUE = FINE_MULTS * 2 * (-43520);
  localparam [20:0]  OFFSET       = OFFSET_VALUE[20:0];
  localparam integer TREE_ROWS    = 2 * FINE_MULTS + 1;

  wire [TREE_ROWS*21-1:0] tree_re_rows;
  wire [TREE_ROWS*21-1:0] tree_im_rows;
  wire [20:0]             tree_re_sum;
  wire [20:0]             tree_re_carry;
  wire [20:0]             tree_im_sum;
  wire [20:0]             tree_im_carry;

  generate
    for (j = 0; j < FINE_MULTS; j = j + 1) begin : g_tree_rows
      assign tree_re_rows[21*(2*j) +: 21]   = {3'd0, lane_re_sum[18*j +: 18]};
      assign tree_re_rows[21*(2*j+1) +: 21] = {3'd0, lane_re_carry[18*j +: 18]};
      assign tree_im_rows[21*(2*j) +: 21]   = {3'd0, lane_im_sum[18*j +: 18]};
      assign tree_im_rows[21*(2*j+1) +: 21] = {3'd0, lane_im_carry[18*j +: 18]};
    end
  endgenerate

  assign tree_re_rows[21*(TREE_ROWS-1) +: 21] = OFFSET;
  assign tree_im_rows[21*(TREE_ROWS-1) +: 21] = OFFSET;

  bse_panel_csa #(
    .ROWS (TREE_ROWS),
    .WIDTH(21)
  ) u_re_tree (
    .rows (tree_re_rows),
    .sum  (tree_re_sum),
    .carry(tree_re_carry)
  );

  bse_panel_csa #(
    .ROWS (TREE_ROWS),
    .WIDTH(21)
  ) u_im_tree (
    .rows (tree_im_rows),
    .sum  (tree_im_sum),
    .carry(tree_im_carry)
  );

  reg [20:0] total_re_sum;
  reg [20:0] total_re_carry;
  reg [20:0] total_im_sum;
  reg [20:0] total_im_carry;

  always @(posedge mac_clk) begin
    total_re_sum   <= tree_re_sum;
    total_re_carry <= tree_re_carry;
    total_im_sum   <= tree_im_sum;
    total_im_carry <= tree_im_carry;
  end

  // -------------------------------------------------------------------------
  // Half sum
  // -------------------------------------------------------------------------
  reg [20:0] half_re;
  reg [20:0] half_im;

  always @(posedge mac_clk) begin
    half_re <= total_re_sum + total_re_carry;
    half_im <= total_im_sum + total_im_carry;
  end

  // -------------------------------------------------------------------------
  // Half accumulation
  // -------------------------------------------------------------------------
  always @(posedge mac_clk) begin
    if (half_valid) begin
      if (first_chain[4]) begin
        par_re <= half_re;
        par_im <= half_im;
      end else begin
        par_re <= par_re + half_re;
        par_im <= par_im + half_im;
      end
    end
  end

endmodule

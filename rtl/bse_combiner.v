// ===========================================================================
// bse_combiner.v : panel sum, beam power accumulation and float
// ===========================================================================
module bse_combiner (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         tag_parity,
  input  wire [1:0]   tag_pick,
  input  wire [2:0]   tag_beam,
  input  wire         tag_first,
  input  wire         tag_last,

  input  wire [31:0]  pick_sector,
  input  wire [31:0]  pick_subband,
  input  wire [31:0]  pick_exponent,
  input  wire [15:0]  pick_group,

  input  wire [3:0]   par_valid,
  input  wire [83:0]  par_re,
  input  wire [83:0]  par_im,

  output reg          entry_valid,
  output wire [31:0]  entry_power,
  output reg  [6:0]   entry_beam,
  output reg  [3:0]   entry_subband,
  output reg          entry_parity
);

  localparam TAG_BITS = 8;

  function [95:0] compress;
    input [47:0] a;
    input [47:0] b;
    input [47:0] c;
    begin
      compress[47:0]  = a ^ b ^ c;
      compress[95:48] = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Tag delay to the partial arrival
  // -------------------------------------------------------------------------
  // The panels answer exactly 7 cycles after the last read of a pair, so the
  // read tag rides a fixed delay line and needs no queue.
  reg [TAG_BITS-1:0] tag_delay [0:6];

  integer d;
  always @(posedge clk) begin
    tag_delay[0] <= {tag_parity, tag_pick, tag_beam, tag_first, tag_last};
    for (d = 1; d < 7; d = d + 1) begin
      tag_delay[d] <= tag_delay[d-1];
    end
  end

  // -------------------------------------------------------------------------
  // Stage A: partial capture
  // -------------------------------------------------------------------------
  wire arrive = &par_valid;

  // One squarer serves both parts. The real part goes on in the arrival
  // cycle and the imaginary part one cycle later. Pairs arrive at least two
  // cycles apart, so the imaginary step always finds the pipeline free.
  reg [83:0]         held_im;
  reg [83:0]         operand;
  reg [TAG_BITS-1:0] a_tag;
  reg                a_valid;
  reg                a_second;

  always @(posedge clk) begin
    held_im <= par_im;
    operand <= a_valid ? held_im : par_re;
  end

  always @(posedge clk) begin
    if (arrive) begin
      a_tag <= tag_delay[6];
    end
  end

  // -------------------------------------------------------------------------
  // Stage B: four panels to two rows
  // -------------------------------------------------------------------------
  wire [22:0] panel0 = {{2{operand[20]}}, operand[20:0]};
  wire [22:0] panel1 = {{2{operand[41]}}, operand[41:21]};
  wire [22:0] panel2 = {{2{operand[62]}}, operand[62:42]};
  wire [22:0] panel3 = {{2{operand[83]}}, operand[83:63]};

  wire [22:0] panel_sum_a   = panel0 ^ panel1 ^ panel2;
  wire [22:0] panel_carry_a = ((panel0 & panel1) | (panel0 & panel2) | (panel1 & panel2)) << 1;
  wire [22:0] panel_sum_b   = panel_sum_a ^ panel_carry_a ^ panel3;
  wire [22:0] panel_carry_b = ((panel_sum_a & panel_carry_a) | (panel_sum_a & panel3) | (panel_carry_a & panel3)) << 1;

  reg [22:0]         b_sum;
  reg [22:0]         b_carry;
  reg [TAG_BITS-1:0] b_tag;
  reg                b_second;

  always @(posedge clk) begin
    b_sum    <= panel_sum_b;
    b_carry  <= panel_carry_b;
    b_tag    <= a_tag;
    b_second <= a_second;
  end

  // -------------------------------------------------------------------------
  // Stage C: total
  // -------------------------------------------------------------------------
  wire [22:0] total_part;

  bse_adder #(
    .WIDTH(23)
  ) u_total (
    .a        (b_sum),
    .b        (b_carry),
    .carry_in (1'b0),
    .sum      (total_part),
    .carry_out()
  );

  reg [22:0]         c_total;
  reg [TAG_BITS-1:0] c_tag;
  reg                c_second;

  always @(posedge clk) begin
    c_total  <= total_part;
    c_tag    <= b_tag;
    c_second <= b_second;
  end

  // -------------------------------------------------------------------------
  // Stage D: square as four rows
  // -------------------------------------------------------------------------
  wire [43:0] square_a;
  wire [43:0] square_b;
  wire [43:0] square_c;
  wire [43:0] square_d;

  bse_square u_square (
    .clk      (clk),
    .value    (c_total),
    .row_a    (square_a),
    .row_b    (square_b),
    .row_c    (square_c),
    .row_d    (square_d)
  );

  reg [TAG_BITS-1:0] e_tag;
  reg                e_second;

  always @(posedge clk) begin
    e_tag    <= c_tag;
    e_second <= c_second;
  end

  // -------------------------------------------------------------------------
  // Step valids
  // -------------------------------------------------------------------------
  reg b_valid;
  reg c_valid;
  reg e_valid;
  reg f_valid;
  reg g_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      a_valid  <= 1'b0;
      a_second <= 1'b0;
      b_valid  <= 1'b0;
      c_valid  <= 1'b0;
      e_valid  <= 1'b0;
      f_valid  <= 1'b0;
      g_valid  <= 1'b0;
    end else begin
      a_valid  <= arrive;
      a_second <= a_valid;
      b_valid  <= a_valid | a_second;
      c_valid  <= b_valid;
      e_valid  <= c_valid;
      f_valid  <= e_valid & e_second;
      g_valid  <= f_valid;
    end
  end

  // -------------------------------------------------------------------------
  // Stage E: beam accumulator read and carry-save sum
  // -------------------------------------------------------------------------
  // The accumulators form a ring of 32. A group of m picks visits its 8m
  // beams in the same order on every RE. Stage G pops the head and writes
  // the new total at position 8m-1. A pair still in stage F or G has not
  // popped yet, and then the beam in turn sits one place behind the head.
  wire [47:0] ring [0:31];

  wire        e_first = e_tag[1];
  wire [47:0] head    = (f_valid | g_valid) ? ring[1] : ring[0];
  wire [47:0] start   = e_first ? 48'd0 : head;

  wire [95:0] real_level1 = compress({4'd0, square_a}, {4'd0, square_b}, {4'd0, square_c});
  wire [95:0] real_level2 = compress(real_level1[47:0], real_level1[95:48], {4'd0, square_d});
  wire [95:0] real_level3 = compress(real_level2[47:0], real_level2[95:48], start);

  reg [47:0] real_sum;
  reg [47:0] real_carry;

  always @(posedge clk) begin
    if (e_valid & ~e_second) begin
      real_sum   <= real_level3[47:0];
      real_carry <= real_level3[95:48];
    end
  end

  wire [95:0] both_level1 = compress(real_sum, real_carry, {4'd0, square_a});
  wire [95:0] both_level2 = compress({4'd0, square_b}, {4'd0, square_c}, {4'd0, square_d});
  wire [95:0] both_level3 = compress(both_level1[47:0], both_level1[95:48], both_level2[47:0]);
  wire [95:0] both_level4 = compress(both_level3[47:0], both_level3[95:48], both_level2[95:48]);

  reg [47:0]         f_sum;
  reg [47:0]         f_carry;
  reg [TAG_BITS-1:0] f_tag;

  always @(posedge clk) begin
    if (e_valid & e_second) begin
      f_sum   <= both_level4[47:0];
      f_carry <= both_level4[95:48];
      f_tag   <= e_tag;
    end
  end

  // -------------------------------------------------------------------------
  // Stage F: carry-propagate add, carry select on the upper half
  // -------------------------------------------------------------------------
  wire [23:0] low_total;
  wire        low_carry;
  wire [23:0] high_total;
  wire [23:0] high_total_plus;

  bse_adder #(
    .WIDTH(24)
  ) u_low_total (
    .a        (f_sum[23:0]),
    .b        (f_carry[23:0]),
    .carry_in (1'b0),
    .sum      (low_total),
    .carry_out(low_carry)
  );

  bse_adder #(
    .WIDTH(24)
  ) u_high_total (
    .a        (f_sum[47:24]),
    .b        (f_carry[47:24]),
    .carry_in (1'b0),
    .sum      (high_total),
    .carry_out()
  );

  bse_adder #(
    .WIDTH(24)
  ) u_high_total_plus (
    .a        (f_sum[47:24]),
    .b        (f_carry[47:24]),
    .carry_in (1'b1),
    .sum      (high_total_plus),
    .carry_out()
  );

  wire [1:0] f_group = pick_group[2*f_tag[7:5] +: 2];

  reg [23:0]         g_low;
  reg                g_carry;
  reg [23:0]         g_high;
  reg [23:0]         g_high_plus;
  reg [TAG_BITS-1:0] g_tag;
  reg [2:0]          g_tail_write;

  always @(posedge clk) begin
    g_low       <= low_total;
    g_carry     <= low_carry;
    g_high      <= high_total;
    g_high_plus <= high_total_plus;
    g_tag       <= f_tag;
    g_tail_write <= {f_group == 2'd2, f_group == 2'd1, f_group == 2'd0};
  end

  // -------------------------------------------------------------------------
  // Stage G: ring update, pick lookup, float
  // -------------------------------------------------------------------------
  wire [47:0] beam_total   = {g_carry ? g_high_plus : g_high, g_low};
  wire [2:0]  g_pick_index = g_tag[7:5];
  wire [2:0]  g_beam       = g_tag[4:2];
  wire        g_last       = g_tag[0];
  wire [3:0]  g_exponent   = pick_exponent[4*g_pick_index +: 4];

  // Every ring register moves only on a pop, so one gated clock replaces
  // 1,536 hold multiplexers.
  wire ring_clk;

  bse_clock_gate u_ring_gate (
    .clk        (clk),
    .enable     (g_valid),
    .test_enable(test_mode),
    .gated_clk  (ring_clk)
  );

  genvar t;
  generate
    for (t = 0; t < 32; t = t + 1) begin : g_ring
      reg [47:0] value;

      assign ring[t] = value;
      if (t == 31) begin : g_end
        always @(posedge ring_clk) begin
          value <= beam_total;
        end
      end else if (t % 8 == 7) begin : g_tail
        always @(posedge ring_clk) begin
          value <= g_tail_write[t/8] ? beam_total : ring[t+1];
        end
      end else begin : g_body
        always @(posedge ring_clk) begin
          value <= ring[t+1];
        end
      end
    end
  endgenerate

  bse_float #(
    .WIDTH(48)
  ) u_float (
    .clk     (clk),
    .value   (beam_total),
    .exponent(g_exponent),
    .result  (entry_power)
  );

  reg [6:0] float_beam;
  reg [3:0] float_subband;
  reg       float_parity;
  reg       float_valid;

  always @(posedge clk) begin
    float_beam    <= {pick_sector[4*g_pick_index +: 4], g_beam};
    float_subband <= pick_subband[4*g_pick_index +: 4];
    float_parity  <= g_pick_index[2];
    entry_beam    <= float_beam;
    entry_subband <= float_subband;
    entry_parity  <= float_parity;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      float_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      float_valid <= g_valid & g_last;
      entry_valid <= float_valid;
    end
  end

endmodule

// ===========================================================================
// bse_coarse_power.v : coarse sector powers per subband
// ===========================================================================
module bse_coarse_power (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         ing_valid,
  input  wire         ing_clear,
  input  wire [3:0]   ing_re,
  input  wire [255:0] beat_data,
  input  wire         fin_take,
  output reg          crs_ready,
  output reg          crs_valid,
  output reg  [27:0]  crs_power
);

  // -------------------------------------------------------------------------
  // Row sequence
  // -------------------------------------------------------------------------
  // The beat stays in the ingest buffer for the four cycles after it arrives,
  // and one DFT row (four sectors) is taken from it in each of them.
  reg       row_active;
  reg [1:0] row;
  reg       beat_first;
  reg       beat_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      row        <= 2'd0;
    end else if (ing_valid) begin
      row_active <= 1'b1;
      row        <= 2'd0;
    end else begin
      if (ing_clear || row == 2'd3) begin
        row_active <= 1'b0;
      end
      row <= row + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (ing_valid) begin
      beat_first <= (ing_re == 4'd0);
      beat_last  <= (ing_re == 4'd15);
    end
  end

  // -------------------------------------------------------------------------
  // Pipeline control
  // -------------------------------------------------------------------------
  // Stages: row pairs, column twiddle, row transform, squares, accumulation
  reg       pair_valid;
  reg       column_valid;
  reg       dft_valid;
  reg       power_valid;
  reg [1:0] pair_row;
  reg [1:0] column_row;
  reg [1:0] dft_row;
  reg [1:0] power_row;
  reg [1:0] first_chain;
  reg [3:0] last_chain;

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_valid   <= 1'b0;
      column_valid <= 1'b0;
      dft_valid    <= 1'b0;
      power_valid  <= 1'b0;
    end else begin
      pair_valid   <= row_active && !ing_clear;
      column_valid <= pair_valid && !ing_clear;
      dft_valid    <= column_valid && !ing_clear;
      power_valid  <= dft_valid && !ing_clear;
    end
  end

  always @(posedge clk) begin
    pair_row    <= row;
    column_row  <= pair_row;
    dft_row     <= column_row;
    power_row   <= dft_row;
    first_chain <= {first_chain[0], beat_first};
    last_chain  <= {last_chain[2:0], beat_last};
  end

  wire power_last = last_chain[3];

  wire pipe_clk;

  bse_clock_gate u_pipe_gate (
    .clk        (clk),
    .enable     (row_active || pair_valid || column_valid || dft_valid),
    .test_enable(test_mode),
    .gated_clk  (pipe_clk)
  );

  // -------------------------------------------------------------------------
  // DFT row
  // -------------------------------------------------------------------------
  wire [103:0] sectors;

  bse_dft4x4 u_dft (
    .clk    (pipe_clk),
    .samples(beat_data),
    .row    (row),
    .sectors(sectors)
  );

  // -------------------------------------------------------------------------
  // Sector powers in carry-save form
  // -------------------------------------------------------------------------
  // A negative part x is squared through m = ~x as m^2 + (2m + 1). Rows k and
  // k+7 of the symmetric square never overlap and share one row. The sector's
  // running sum enters the same tree as a seventeenth row.
  wire [447:0] accumulator;
  reg  [111:0] previous;
  reg  [111:0] power_sum;
  reg  [111:0] power_carry;

  genvar v;
  genvar k;
  generate
    for (v = 0; v < 4; v = v + 1) begin : g_power
      wire [12:0] part_re = sectors[26*v+25 -: 13];
      wire [12:0] part_im = sectors[26*v+12 -: 13];
      wire [11:0] magnitude_re = part_re[11:0] ^ {12{part_re[12]}};
      wire [11:0] magnitude_im = part_im[11:0] ^ {12{part_im[12]}};
      wire [12*24-1:0] square_re;
      wire [12*24-1:0] square_im;
      wire [16*24-1:0] rows;
      wire [17*28-1:0] tree_rows;
      wire [27:0] row_sum;
      wire [27:0] row_carry;

      for (k = 0; k < 12; k = k + 1) begin : g_row
        wire [35:0] pattern_re = (({24'd0, magnitude_re} >> (k + 1)) << (2 * k + 2)) | (36'd1 << (2 * k));
        wire [35:0] pattern_im = (({24'd0, magnitude_im} >> (k + 1)) << (2 * k + 2)) | (36'd1 << (2 * k));

        assign square_re[24*k +: 24] = magnitude_re[k] ? pattern_re[23:0] : 24'd0;
        assign square_im[24*k +: 24] = magnitude_im[k] ? pattern_im[23:0] : 24'd0;
      end

      for (k = 0; k < 5; k = k + 1) begin : g_merge
        assign rows[24*k +: 24]     = square_re[24*k +: 24] | square_re[24*(k+7) +: 24];
        assign rows[24*(k+7) +: 24] = square_im[24*k +: 24] | square_im[24*(k+7) +: 24];
      end

      assign rows[24*5 +: 24]  = square_re[24*5 +: 24];
      assign rows[24*6 +: 24]  = square_re[24*6 +: 24];
      assign rows[24*12 +: 24] = square_im[24*5 +: 24];
      assign rows[24*13 +: 24] = square_im[24*6 +: 24];
      assign rows[24*14 +: 24] = part_re[12] ? {11'd0, magnitude_re, 1'b1} : 24'd0;
      assign rows[24*15 +: 24] = part_im[12] ? {11'd0, magnitude_im, 1'b1} : 24'd0;

      for (k = 0; k < 16; k = k + 1) begin : g_widen
        assign tree_rows[28*k +: 28] = {4'd0, rows[24*k +: 24]};
      end

      assign tree_rows[28*16 +: 28] = previous[28*v +: 28];

      bse_panel_csa #(
        .ROWS (17),
        .WIDTH(28)
      ) u_tree (
        .rows (tree_rows),
        .sum  (row_sum),
        .carry(row_carry)
      );

      always @(posedge pipe_clk) begin
        power_sum[28*v +: 28]   <= row_sum;
        power_carry[28*v +: 28] <= row_carry;
      end
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Accumulators and holding set
  // -------------------------------------------------------------------------
  // Sector 4u+v sits in group u, lane v. The group is read two cycles before
  // its sum is written back, which is safe because a group is written at
  // most every fourth cycle. The last RE of a subband writes its sums
  // straight into the holding set, so the accumulators restart freely.
  wire [447:0] held;
  wire [111:0] group_sum;
  wire [111:0] group_read = accumulator[112*column_row +: 112];

  always @(posedge pipe_clk) begin
    previous <= first_chain[1] ? 112'd0 : group_read;
  end

  generate
    for (v = 0; v < 4; v = v + 1) begin : g_lane
      assign group_sum[28*v +: 28] = power_sum[28*v +: 28] + power_carry[28*v +: 28];
    end
  endgenerate

  genvar u;
  generate
    for (u = 0; u < 4; u = u + 1) begin : g_group
      wire accumulate_clk;
      wire hold_clk;
      wire row_match = power_valid && (power_row == u);
      reg  [111:0] group_accumulator;
      reg  [111:0] group_held;

      bse_clock_gate u_accumulate_gate (
        .clk        (clk),
        .enable     (row_match && !power_last),
        .test_enable(test_mode),
        .gated_clk  (accumulate_clk)
      );

      bse_clock_gate u_hold_gate (
        .clk        (clk),
        .enable     (row_match && power_last),
        .test_enable(test_mode),
        .gated_clk  (hold_clk)
      );

      always @(posedge accumulate_clk) begin
        group_accumulator <= group_sum;
      end

      always @(posedge hold_clk) begin
        group_held <= group_sum;
      end

      assign accumulator[112*u +: 112] = group_accumulator;
      assign held[112*u +: 112]        = group_held;
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Ready flag
  // -------------------------------------------------------------------------
  wire subband_done = power_valid && power_last && (power_row == 2'd3);

  always @(posedge clk) begin
    if (!rst_n) begin
      crs_ready <= 1'b0;
    end else if (ing_clear || fin_take) begin
      crs_ready <= 1'b0;
    end else if (subband_done) begin
      crs_ready <= 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Power stream
  // -------------------------------------------------------------------------
  reg       take_pending;
  reg [3:0] stream_index;

  wire [3:0] read_index  = take_pending ? 4'd0 : stream_index;
  wire       stream_step = take_pending || (stream_index != 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      take_pending <= 1'b0;
      stream_index <= 4'd0;
      crs_valid    <= 1'b0;
    end else begin
      take_pending <= fin_take;
      if (stream_step) begin
        crs_valid    <= 1'b1;
        stream_index <= read_index + 4'd1;
      end else begin
        crs_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (stream_step) begin
      crs_power <= held[28*read_index +: 28];
    end
  end

endmodule

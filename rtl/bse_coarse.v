// ===========================================================================
// bse_coarse.v : coarse take, panel sum and sector table write
// ===========================================================================
module bse_coarse (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         joint_rst_n,

  input  wire         coarse_clear,
  input  wire         ingest_slot,
  input  wire [127:0] exponents,

  input  wire [3:0]   crs_ready,
  output reg          fin_take,
  input  wire [3:0]   crs_valid,
  input  wire [111:0] crs_power,

  output reg          coarse_final,
  output reg          table_we,
  output reg          table_select,
  output reg  [7:0]   table_addr,
  output reg  [31:0]  table_data,
  output reg          finished_table,

  output reg          cand_valid,
  output reg          cand_first,
  output reg          cand_last,
  output reg          cand_slot,
  output reg  [3:0]   cand_sector,
  output reg  [3:0]   cand_subband,
  output reg  [3:0]   cand_exponent,
  output reg  [31:0]  cand_power,

  output wire         active
);

  // ---------------------------------------------------------------------------
  // Take
  // ---------------------------------------------------------------------------
  // A take is followed by 20 quiet cycles to cover the stream and the fall of
  // crs_ready. A clear restarts the count to avoid taking a held set that the
  // panels are dropping.
  reg [3:0] ready_q;
  reg [4:0] take_quiet;
  reg [3:0] take_subband;
  reg       take_slot;
  reg       stream_live;
  reg [3:0] stream_subband;
  reg       stream_slot;
  reg [3:0] stream_sector;
  reg       valid_q;
  reg [111:0] power_q;

  wire take_now = (&ready_q) & (take_quiet == 5'd0) & ~coarse_clear;
  wire stream_end = valid_q & (stream_sector == 4'd15);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 4'd0;
      fin_take     <= 1'b0;
      take_quiet   <= 5'd0;
      take_subband <= 4'd0;
      take_slot    <= 1'b0;
      stream_live  <= 1'b0;
    end else begin
      ready_q  <= crs_ready;
      fin_take <= take_now;
      if (coarse_clear) begin
        take_quiet   <= 5'd20;
        take_subband <= 4'd0;
        stream_live  <= 1'b0;
      end else if (take_now) begin
        take_quiet   <= 5'd20;
        take_subband <= take_subband + 4'd1;
        stream_live  <= 1'b1;
        if (take_subband == 4'd0)
          take_slot <= ingest_slot;
      end else begin
        if (take_quiet != 5'd0)
          take_quiet <= take_quiet - 5'd1;
        if (stream_end)
          stream_live <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (take_now) begin
      stream_subband <= take_subband;
      stream_slot    <= (take_subband == 4'd0) ? ingest_slot : take_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream capture
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q       <= 1'b0;
      stream_sector <= 4'd0;
    end else begin
      valid_q <= crs_valid[0];
      if (valid_q)
        stream_sector <= stream_sector + 4'd1;
      else
        stream_sector <= 4'd0;
    end
    power_q <= crs_power;
  end

  wire live = valid_q & stream_live;

  always @(posedge clk) begin
    if (!rst_n)
      coarse_final <= 1'b0;
    else
      coarse_final <= live & stream_end & (stream_subband == 4'd15);
  end

  // ---------------------------------------------------------------------------
  // Panel sum
  // ---------------------------------------------------------------------------
  // Carry-save compression to two words, then an add with a carry select at
  // bit 15 to keep the carry chain inside one cycle
  wire [29:0] power0 = {2'b00, power_q[27:0]};
  wire [29:0] power1 = {2'b00, power_q[55:28]};
  wire [29:0] power2 = {2'b00, power_q[83:56]};
  wire [29:0] power3 = {2'b00, power_q[111:84]};

  wire [29:0] first_sum   = power0 ^ power1 ^ power2;
  wire [29:0] first_carry = {(power0[28:0] & power1[28:0]) | (power0[28:0] & power2[28:0])
                             | (power1[28:0] & power2[28:0]), 1'b0};
  wire [29:0] second_sum   = first_sum ^ first_carry ^ power3;
  wire [29:0] second_carry = {(first_sum[28:0] & first_carry[28:0]) | (first_sum[28:0] & power3[28:0])
                              | (first_carry[28:0] & power3[28:0]), 1'b0};

  reg        sum_valid;
  reg [29:0] partial_sum;
  reg [29:0] partial_carry;
  reg [3:0]  sum_sector;
  reg [3:0]  sum_subband;
  reg        sum_slot;
  reg [3:0]  sum_exponent;

  wire [15:0] low_total   = {1'b0, partial_sum[14:0]} + {1'b0, partial_carry[14:0]};
  wire [14:0] high_total  = partial_sum[29:15] + partial_carry[29:15];
  wire [14:0] high_plus   = partial_sum[29:15] + partial_carry[29:15] + 15'd1;

  reg        total_valid;
  reg [29:0] total;
  reg [3:0]  total_sector;
  reg [3:0]  total_subband;
  reg        total_slot;
  reg [3:0]  total_exponent;

  always @(posedge clk) begin
    if (!rst_n) begin
      sum_valid   <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      sum_valid   <= live;
      total_valid <= sum_valid;
    end

    partial_sum   <= second_sum;
    partial_carry <= second_carry;
    sum_sector    <= stream_sector;
    sum_subband   <= stream_subband;
    sum_slot      <= stream_slot;
    sum_exponent  <= exponents[{stream_slot, stream_subband, 2'b00} +: 4];

    total          <= {(low_total[15] ? high_plus : high_total), low_total[14:0]};
    total_sector   <= sum_sector;
    total_subband  <= sum_subband;
    total_slot     <= sum_slot;
    total_exponent <= sum_exponent;
  end

  // ---------------------------------------------------------------------------
  // Float
  // ---------------------------------------------------------------------------
  wire [31:0] float_result;

  bse_float #(
    .WIDTH(30)
  ) u_float (
    .clk     (clk),
    .value   (total),
    .exponent(total_exponent),
    .result  (float_result)
  );

  reg [1:0] float_valid;
  reg [7:0] float_sector;
  reg [7:0] float_subband;
  reg [1:0] float_slot;

  always @(posedge clk) begin
    if (!rst_n)
      float_valid <= 2'b00;
    else
      float_valid <= {float_valid[0], total_valid};
    float_sector  <= {float_sector[3:0], total_sector};
    float_subband <= {float_subband[3:0], total_subband};
    float_slot    <= {float_slot[0], total_slot};
  end

  wire       head_valid   = float_valid[1];
  wire [3:0] head_sector  = float_sector[7:4];
  wire [3:0] head_subband = float_subband[7:4];
  wire       head_slot    = float_slot[1];

  // ---------------------------------------------------------------------------
  // Sector table write
  // ---------------------------------------------------------------------------
  // The pointer to the finished table keeps its value through a core reset
  // alone, as the tables keep their contents. Both resets together, as at
  // power-up, point it at table 0.
  always @(posedge clk) begin
    if (!rst_n)
      table_we <= 1'b0;
    else
      table_we <= head_valid;
    if (!joint_rst_n)
      finished_table <= 1'b0;
    else if (rst_n & table_we & (table_addr == 8'hFF))
      finished_table <= table_select;
    table_select <= ~finished_table;
    table_addr   <= {head_subband, head_sector};
    table_data   <= float_result;
  end

  // ---------------------------------------------------------------------------
  // Best subband per sector
  // ---------------------------------------------------------------------------
  // The entry is read one cycle before the compare and written one cycle
  // after it. This is safe because a sector returns only every 48 cycles.
  reg [35:0] best [0:15];
  reg [35:0] best_read;
  reg [35:0] best_old;
  reg        replace;
  reg        best_slot;

  wire [3:0]  write_sector  = table_addr[3:0];
  wire [3:0]  write_subband = table_addr[7:4];
  wire [35:0] best_new      = replace ? {write_subband, table_data} : best_old;

  always @(posedge clk) begin
    best_read <= best[float_sector[3:0]];
    best_old  <= best_read;
    replace   <= (head_subband == 4'd0) | (float_result > best_read[31:0]);
    best_slot <= head_slot;
    if (table_we)
      best[write_sector] <= best_new;
  end

  // ---------------------------------------------------------------------------
  // Pick candidates
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n)
      cand_valid <= 1'b0;
    else
      cand_valid <= table_we & (write_subband == 4'd15);
    cand_first    <= (write_sector == 4'd0);
    cand_last     <= (write_sector == 4'd15);
    cand_slot     <= best_slot;
    cand_sector   <= write_sector;
    cand_subband  <= best_new[35:32];
    cand_exponent <= exponents[{best_slot, best_new[35:32], 2'b00} +: 4];
    cand_power    <= best_new[31:0];
  end

  assign active = (take_subband != 4'd0) | stream_live | valid_q | sum_valid | total_valid
                | (|float_valid) | table_we | cand_valid;

endmodule

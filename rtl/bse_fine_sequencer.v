// ===========================================================================
// bse_fine_sequencer.v : fine pass read order and weight write slots
// ===========================================================================
module bse_fine_sequencer #(
  parameter FINE_MULTS = 4
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         pass_start,
  input  wire         pass_slot,
  input  wire [7:0]   pass_seq,
  input  wire [15:0]  pass_sector,
  input  wire [15:0]  pass_subband,
  input  wire [15:0]  pass_exponent,
  output wire         accept_ready,

  output wire         fine_running,
  output reg          fine_slot,
  output reg  [7:0]   fine_re,
  output reg  [12:0]  fine_remaining,

  output reg          fin_valid,
  output reg          fin_slot,
  output reg  [7:0]   fin_re,
  output reg  [7:0]   fin_waddr,
  output reg          fin_part,

  output reg          tag_parity,
  output reg  [1:0]   tag_pick,
  output reg  [2:0]   tag_beam,
  output reg          tag_first,
  output reg          tag_last,

  output reg  [31:0]  pick_sector,
  output reg  [31:0]  pick_subband,
  output reg  [31:0]  pick_exponent,
  output reg  [15:0]  pick_group,
  output reg  [15:0]  pick_seq,

  input  wire         wgt_req,
  input  wire [1:0]   wgt_part_sel,
  input  wire [7:0]   wgt_addr_in,
  input  wire [127:0] wgt_data_in,
  output reg  [3:0]   wgt_en,
  output reg  [7:0]   wgt_addr,
  output reg  [127:0] wgt_data,
  output reg          wgt_ack
);

  localparam [13:0] PASS_CYCLES = 14'd8192 / FINE_MULTS;
  localparam [1:0]  LAST_STEP   = (FINE_MULTS == 4) ? 2'd3 : 2'd1;

  // -------------------------------------------------------------------------
  // Pass capture
  // -------------------------------------------------------------------------
  wire       setup;
  reg        capture_slot;
  reg [7:0]  capture_seq;
  reg [15:0] capture_sector;
  reg [15:0] capture_subband;
  reg [15:0] capture_exponent;

  always @(posedge clk) begin
    if (pass_start) begin
      capture_slot     <= pass_slot;
      capture_seq      <= pass_seq;
      capture_sector   <= pass_sector;
      capture_subband  <= pass_subband;
      capture_exponent <= pass_exponent;
    end
  end

  // A start may come while the previous pass issues its last reads. The
  // pass then waits in the capture registers and its setup cycle follows
  // the last read with no gap.
  reg pending;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (pass_start) begin
      pending <= 1'b1;
    end else if (setup) begin
      pending <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Pick sort by subband, then sector
  // -------------------------------------------------------------------------
  // after[i][j]: pick j is visited after pick i. Sectors of one pass are
  // distinct, and equal keys still order by pick index to keep ranks unique.
  wire [7:0] sort_key [0:3];
  wire [3:0] after    [0:3];
  wire [3:0] same_band[0:3];
  reg  [1:0] position [0:3];
  reg  [1:0] band_size[0:3];
  reg  [3:0] has_next_in_band;

  genvar i, j;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_key
      assign sort_key[i]     = {capture_subband[4*i+3:4*i], capture_sector[4*i+3:4*i]};
      assign after[i][i]     = 1'b0;
      assign same_band[i][i] = 1'b0;
    end

    for (i = 0; i < 4; i = i + 1) begin : g_row
      for (j = i + 1; j < 4; j = j + 1) begin : g_col
        wire later;

        bse_adder #(
          .WIDTH(8)
        ) u_compare (
          .a        (sort_key[j]),
          .b        (~sort_key[i]),
          .carry_in (1'b1),
          .sum      (),
          .carry_out(later)
        );

        assign after[i][j]     = later;
        assign after[j][i]     = ~later;
        assign same_band[i][j] = capture_subband[4*j+3:4*j] == capture_subband[4*i+3:4*i];
        assign same_band[j][i] = same_band[i][j];
      end
    end
  endgenerate

  integer p;
  always @(*) begin
    for (p = 0; p < 4; p = p + 1) begin
      position[p]         = 2'd3 - ({1'b0, after[p][0]} + {1'b0, after[p][1]} + {1'b0, after[p][2]} + {1'b0, after[p][3]});
      band_size[p]        = {1'b0, same_band[p][0]} + {1'b0, same_band[p][1]} + {1'b0, same_band[p][2]} + {1'b0, same_band[p][3]};
      has_next_in_band[p] = |(after[p] & same_band[p]);
    end
  end

  reg [3:0] sorted_sector   [0:3];
  reg [3:0] sorted_subband  [0:3];
  reg [3:0] sorted_exponent [0:3];
  reg [1:0] sorted_group    [0:3];
  reg [3:0] sorted_has_next;
  integer r;
  integer q;
  always @(*) begin
    for (r = 0; r < 4; r = r + 1) begin
      sorted_sector[r]   = 4'd0;
      sorted_subband[r]  = 4'd0;
      sorted_exponent[r] = 4'd0;
      sorted_group[r]    = 2'd0;
      sorted_has_next[r] = 1'b0;
      for (q = 0; q < 4; q = q + 1) begin
        if (position[q] == r) begin
          sorted_sector[r]   = sorted_sector[r]   | capture_sector[4*q +: 4];
          sorted_subband[r]  = sorted_subband[r]  | capture_subband[4*q +: 4];
          sorted_exponent[r] = sorted_exponent[r] | capture_exponent[4*q +: 4];
          sorted_group[r]    = sorted_group[r]    | band_size[q];
          sorted_has_next[r] = sorted_has_next[r] | has_next_in_band[q];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Pick tables, one per pass parity
  // -------------------------------------------------------------------------
  reg       parity;
  reg [7:0] has_next_table;

  wire      next_parity = ~parity;

  always @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (setup) begin
      parity <= ~parity;
    end
  end

  // Each half of the tables is written with a constant base. A variable base
  // here is rewritten by the Yosys reader into a negative-offset part-select,
  // which Verilator 5.046 simulates wrongly.
  integer t;
  always @(posedge clk) begin
    if (setup) begin
      for (t = 0; t < 4; t = t + 1) begin
        if (next_parity) begin
          pick_sector[16+4*t +: 4]   <= sorted_sector[t];
          pick_subband[16+4*t +: 4]  <= sorted_subband[t];
          pick_exponent[16+4*t +: 4] <= sorted_exponent[t];
          pick_group[8+2*t +: 2]     <= sorted_group[t];
          has_next_table[4+t]        <= sorted_has_next[t];
        end else begin
          pick_sector[4*t +: 4]   <= sorted_sector[t];
          pick_subband[4*t +: 4]  <= sorted_subband[t];
          pick_exponent[4*t +: 4] <= sorted_exponent[t];
          pick_group[2*t +: 2]    <= sorted_group[t];
          has_next_table[t]       <= sorted_has_next[t];
        end
      end
      if (next_parity) begin
        pick_seq[15:8] <= capture_seq;
      end else begin
        pick_seq[7:0] <= capture_seq;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Visit state: the next read to issue
  // -------------------------------------------------------------------------
  reg       active;
  reg [1:0] pick;
  reg [1:0] band_first;
  reg [3:0] re_low;
  reg [2:0] beam;
  reg [1:0] step;

  wire [3:0] pick_sector_now  = pick_sector[16*parity+4*pick +: 4];
  wire [3:0] pick_subband_now = pick_subband[16*parity+4*pick +: 4];
  wire       pick_has_next    = has_next_table[4*parity+pick];

  wire pair_end  = step == LAST_STEP;
  wire boundary  = step == 2'd0;
  wire last_pair = (pick == 2'd3) & (re_low == 4'd15) & (beam == 3'd7);
  wire last_read = last_pair & pair_end;
  wire near_end  = last_pair & (step >= LAST_STEP - 2'd1);
  wire half      = (FINE_MULTS == 4) ? step[1] : step[0];
  wire part      = (FINE_MULTS == 4) ? step[0] : 1'b0;

  assign setup = pending & ~active;

  // Weight write slot
  wire grant = wgt_req & ~wgt_ack & ~setup & (~active | boundary);
  wire issue = active & ~grant;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (setup) begin
      active <= 1'b1;
    end else if (issue & last_read) begin
      active <= 1'b0;
    end
  end

  // The setup cycle issues the first read itself, so the state starts at
  // the second step of beam 0.
  always @(posedge clk) begin
    if (setup) begin
      pick       <= 2'd0;
      band_first <= 2'd0;
      re_low     <= 4'd0;
      beam       <= 3'd0;
      step       <= 2'd1;
    end else if (issue) begin
      if (!pair_end) begin
        step <= step + 2'd1;
      end else begin
        step <= 2'd0;
        if (beam != 3'd7) begin
          beam <= beam + 3'd1;
        end else begin
          beam <= 3'd0;
          if (pick_has_next) begin
            pick <= pick + 2'd1;
          end else if (re_low != 4'd15) begin
            re_low <= re_low + 4'd1;
            pick   <= band_first;
          end else begin
            re_low     <= 4'd0;
            pick       <= pick + 2'd1;
            band_first <= pick + 2'd1;
          end
        end
      end
    end
  end

  // Ready is raised two reads ahead of the end, so a start registered from
  // it still finds the pass waiting for the last read.
  assign accept_ready = (~active | near_end) & ~pending;
  assign fine_running = active | pending | fin_valid;

  // -------------------------------------------------------------------------
  // Read bus and combiner tag
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      fin_valid <= 1'b0;
    end else begin
      fin_valid <= issue | setup;
    end
  end

  always @(posedge clk) begin
    if (setup) begin
      fin_slot   <= capture_slot;
      fin_re     <= {sorted_subband[0], 4'd0};
      fin_waddr  <= {sorted_sector[0], 3'd0, 1'b0};
      fin_part   <= 1'b0;
      tag_parity <= next_parity;
      tag_pick   <= 2'd0;
      tag_beam   <= 3'd0;
      tag_first  <= 1'b1;
      tag_last   <= 1'b0;
    end else if (issue) begin
      fin_re     <= {pick_subband_now, re_low};
      fin_waddr  <= {pick_sector_now, beam, half};
      fin_part   <= part;
      tag_pick   <= pick;
      tag_beam   <= beam;
      tag_first  <= re_low == 4'd0;
      tag_last   <= re_low == 4'd15;
    end
  end

  // -------------------------------------------------------------------------
  // Pass progress for the ingest rules
  // -------------------------------------------------------------------------
  // fine_remaining counts the reads not yet issued by every started pass,
  // so a waiting start adds its pass to the tail of the running one.
  wire [12:0] remaining_added = pass_start ? PASS_CYCLES[12:0] : 13'd0;
  wire [12:0] remaining_taken = {12'd0, issue | setup};

  always @(posedge clk) begin
    if (!rst_n) begin
      fine_remaining <= 13'd0;
    end else begin
      fine_remaining <= fine_remaining + remaining_added - remaining_taken;
    end
  end

  always @(posedge clk) begin
    if (setup) begin
      fine_slot <= capture_slot;
      fine_re   <= {sorted_subband[0], 4'd0};
    end else if (issue) begin
      fine_re   <= {pick_subband_now, re_low};
    end
  end

  // -------------------------------------------------------------------------
  // Weight write
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      wgt_en  <= 4'd0;
      wgt_ack <= 1'b0;
    end else begin
      wgt_en  <= grant ? (4'd1 << wgt_part_sel) : 4'd0;
      wgt_ack <= grant;
    end
  end

  // The staged word is stable from the request to the acknowledge, so the
  // output registers capture it every cycle without an enable.
  always @(posedge clk) begin
    wgt_addr <= wgt_addr_in;
    wgt_data <= wgt_data_in;
  end

endmodule

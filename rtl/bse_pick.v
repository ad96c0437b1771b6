// ===========================================================================
// bse_pick.v : four strongest sectors of a snapshot
// ===========================================================================
module bse_pick (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         cand_valid,
  input  wire         cand_first,
  input  wire         cand_last,
  input  wire         cand_slot,
  input  wire [3:0]   cand_sector,
  input  wire [3:0]   cand_subband,
  input  wire [3:0]   cand_exponent,
  input  wire [31:0]  cand_power,

  input  wire [7:0]   snapshot_seq,

  output reg          pick_valid,
  output reg          pick_slot,
  output reg  [7:0]   pick_seq,
  output reg  [15:0]  pick_sector,
  output reg  [15:0]  pick_subband,
  output reg  [15:0]  pick_exponent,
  output wire         active
);

  // ---------------------------------------------------------------------------
  // Ranked list
  // ---------------------------------------------------------------------------
  // Candidates arrive in sector order, and a strict compare keeps the lower
  // sector ahead on a tie.
  reg [127:0] rank_power;
  reg [15:0]  rank_sector;
  reg [15:0]  rank_subband;
  reg [15:0]  rank_exponent;
  reg [3:0]   rank_full;

  wire [3:0] beats;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_compare
      assign beats[g] = ~rank_full[g] | (cand_power > rank_power[32*g +: 32]);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      rank_full <= 4'd0;
    end else if (cand_valid) begin
      if (cand_first)
        rank_full <= 4'b0001;
      else
        rank_full <= {rank_full[2:0], 1'b1};
    end
  end

  always @(posedge clk) begin
    if (cand_valid & (cand_first | beats[0])) begin
      rank_power[31:0]   <= cand_power;
      rank_sector[3:0]   <= cand_sector;
      rank_subband[3:0]  <= cand_subband;
      rank_exponent[3:0] <= cand_exponent;
    end
  end

  generate
    for (g = 1; g < 4; g = g + 1) begin : g_shift
      always @(posedge clk) begin
        if (cand_valid & beats[g - 1]) begin
          rank_power[32*g +: 32]  <= rank_power[32*(g - 1) +: 32];
          rank_sector[4*g +: 4]   <= rank_sector[4*(g - 1) +: 4];
          rank_subband[4*g +: 4]  <= rank_subband[4*(g - 1) +: 4];
          rank_exponent[4*g +: 4] <= rank_exponent[4*(g - 1) +: 4];
        end else if (cand_valid & beats[g]) begin
          rank_power[32*g +: 32]  <= cand_power;
          rank_sector[4*g +: 4]   <= cand_sector;
          rank_subband[4*g +: 4]  <= cand_subband;
          rank_exponent[4*g +: 4] <= cand_exponent;
        end
      end
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  reg ranked;
  reg ranked_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      ranked     <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      ranked     <= cand_valid & cand_last;
      pick_valid <= ranked;
    end
    if (cand_valid)
      ranked_slot <= cand_slot;
  end

  always @(posedge clk) begin
    if (ranked) begin
      pick_slot     <= ranked_slot;
      pick_seq      <= snapshot_seq;
      pick_sector   <= rank_sector;
      pick_subband  <= rank_subband;
      pick_exponent <= rank_exponent;
    end
  end

  assign active = ranked | pick_valid;

endmodule

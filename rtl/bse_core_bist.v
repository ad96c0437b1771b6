// ===========================================================================
// bse_core_bist.v : memory BIST start, refusal and result collection
// ===========================================================================
module bse_core_bist (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         request,
  input  wire         engine_idle,
  output reg          response,
  output wire         block,
  output reg          running,
  output reg          finished,
  output reg          refused,
  output wire [22:0]  fail,

  output reg          panel_start,
  input  wire [3:0]   panel_done,
  input  wire [19:0]  panel_fail,

  output wire         sector_bist_mode,
  output wire         sector_bist_ce,
  output wire         sector_bist_we,
  output wire [7:0]   sector_bist_addr,
  output wire [31:0]  sector_bist_wdata,
  input  wire [63:0]  sector_bist_rdata,

  output wire         history_bist_mode,
  output wire         history_bist_ce,
  output wire         history_bist_we,
  output wire [5:0]   history_bist_addr,
  output wire [255:0] history_bist_wdata,
  input  wire [255:0] history_bist_rdata
);

  // ---------------------------------------------------------------------------
  // Start and refusal
  // ---------------------------------------------------------------------------
  // A request first blocks ingest for three cycles. A beat accepted on the
  // ready already given then shows as activity, and the start is refused.
  reg [1:0] arm;
  reg [2:0] settle;
  reg [3:0] panel_done_q;
  reg [19:0] panel_fail_q;

  wire sector_done;
  wire history_done;
  wire [1:0] sector_fail;
  wire history_fail;

  wire start_ok  = (arm == 2'd1) & engine_idle & ~running;
  wire all_done  = (&panel_done_q) & sector_done & history_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      arm          <= 2'd0;
      response     <= 1'b0;
      running      <= 1'b0;
      finished     <= 1'b0;
      refused      <= 1'b0;
      panel_start  <= 1'b0;
      settle       <= 3'd0;
      panel_done_q <= 4'd0;
      panel_fail_q <= 20'd0;
    end else begin
      panel_done_q <= panel_done;
      panel_fail_q <= panel_fail;
      response     <= (arm == 2'd1);
      panel_start  <= start_ok;

      if (request)
        arm <= 2'd3;
      else if (arm != 2'd0)
        arm <= arm - 2'd1;

      if (arm == 2'd1)
        refused <= ~start_ok;

      if (start_ok) begin
        running  <= 1'b1;
        finished <= 1'b0;
        settle   <= 3'd7;
      end else if (running) begin
        if (settle != 3'd0)
          settle <= settle - 3'd1;
        else if (all_done) begin
          running  <= 1'b0;
          finished <= 1'b1;
        end
      end
    end
  end

  assign block = running | (arm != 2'd0);
  assign fail  = {history_fail, sector_fail, panel_fail_q};

  // ---------------------------------------------------------------------------
  // Engines
  // ---------------------------------------------------------------------------
  wire sector_busy;
  wire history_busy;

  bse_mbist #(
    .ADDR_BITS(8),
    .DATA_BITS(32),
    .MEMS     (2)
  ) u_sector_bist (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (panel_start),
    .busy     (sector_busy),
    .done     (sector_done),
    .fail     (sector_fail),
    .mem_ce   (sector_bist_ce),
    .mem_we   (sector_bist_we),
    .mem_addr (sector_bist_addr),
    .mem_wdata(sector_bist_wdata),
    .mem_rdata(sector_bist_rdata)
  );

  bse_mbist #(
    .ADDR_BITS(6),
    .DATA_BITS(256),
    .MEMS     (1)
  ) u_history_bist (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (panel_start),
    .busy     (history_busy),
    .done     (history_done),
    .fail     (history_fail),
    .mem_ce   (history_bist_ce),
    .mem_we   (history_bist_we),
    .mem_addr (history_bist_addr),
    .mem_wdata(history_bist_wdata),
    .mem_rdata(history_bist_rdata)
  );

  assign sector_bist_mode  = sector_busy;
  assign history_bist_mode = history_busy;

endmodule

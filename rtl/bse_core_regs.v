// ===========================================================================
// bse_core_regs.v : core register targets and weight commit
// ===========================================================================
module bse_core_regs (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [15:0]  reg_addr,
  input  wire [31:0]  reg_wdata,
  output reg          reg_ack,
  output reg  [31:0]  reg_rdata,

  input  wire         engine_busy,
  input  wire         bist_running,
  input  wire         bist_finished,
  input  wire         bist_refused,
  input  wire [22:0]  bist_fail,
  input  wire [7:0]   completed,
  input  wire [7:0]   discarded,
  input  wire [15:0]  hist_count,
  output reg          bist_request,
  input  wire         bist_response,
  input  wire         bist_block,

  input  wire [9:0]   wgt_stage_addr,
  input  wire [127:0] wgt_stage_data,
  output reg          wgt_req,
  output wire [1:0]   wgt_part_sel,
  output wire [7:0]   wgt_addr_in,
  output wire [127:0] wgt_data_in,
  input  wire         wgt_ack,

  output reg          sector_read,
  output reg  [7:0]   sector_index,
  input  wire [31:0]  sector_rdata,

  output reg          history_read,
  output reg  [5:0]   history_entry,
  output reg  [2:0]   history_word,
  input  wire         history_ack,
  input  wire [31:0]  history_data
);

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  wire [13:0] word_addr  = reg_addr[15:2];
  wire is_status     = (word_addr == 14'h0001);
  wire is_bist_ctrl  = (word_addr == 14'h0002);
  wire is_bist_fail  = (word_addr == 14'h0003);
  wire is_hist_count = (word_addr == 14'h0004);
  wire is_commit     = (word_addr == 14'h0009);
  wire is_sector     = (reg_addr[15:10] == 6'b000100);
  wire is_history    = (reg_addr[15:11] == 5'b00100);

  wire [31:0] status = {8'd0, discarded, completed, 2'd0,
                        wgt_req, bist_refused, |bist_fail, bist_finished, bist_running, engine_busy};

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  reg commit_pending;
  reg bist_pending;
  reg sector_due;

  always @(posedge clk) begin
    if (!rst_n) begin
      reg_ack        <= 1'b0;
      bist_request   <= 1'b0;
      bist_pending   <= 1'b0;
      commit_pending <= 1'b0;
      wgt_req        <= 1'b0;
      sector_read    <= 1'b0;
      sector_due     <= 1'b0;
      history_read   <= 1'b0;
    end else begin
      reg_ack      <= 1'b0;
      bist_request <= 1'b0;
      sector_read  <= 1'b0;
      history_read <= 1'b0;

      if (reg_req) begin
        if (reg_write & is_bist_ctrl & reg_wdata[0]) begin
          bist_request <= 1'b1;
          bist_pending <= 1'b1;
        end else if (reg_write & is_commit) begin
          commit_pending <= 1'b1;
        end else if (~reg_write & is_sector) begin
          sector_read <= 1'b1;
        end else if (~reg_write & is_history) begin
          history_read <= 1'b1;
        end else begin
          reg_ack <= 1'b1;
        end
      end

      if (bist_pending & bist_response) begin
        bist_pending <= 1'b0;
        reg_ack      <= 1'b1;
      end

      // Commit waits out BIST, which owns the weight tables while it runs.
      if (commit_pending & ~wgt_req & ~bist_block)
        wgt_req <= 1'b1;
      if (wgt_ack) begin
        wgt_req        <= 1'b0;
        commit_pending <= 1'b0;
        reg_ack        <= 1'b1;
      end

      sector_due <= sector_read;
      if (sector_due | history_ack)
        reg_ack <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (reg_req) begin
      sector_index  <= reg_addr[9:2];
      history_entry <= reg_addr[10:5];
      history_word  <= reg_addr[4:2];
    end
    if (reg_req & ~reg_write) begin
      if (is_status)
        reg_rdata <= status;
      else if (is_bist_fail)
        reg_rdata <= {9'd0, bist_fail};
      else if (is_hist_count)
        reg_rdata <= {16'd0, hist_count};
      else
        reg_rdata <= 32'd0;
    end else if (reg_req) begin
      reg_rdata <= 32'd0;
    end else if (sector_due) begin
      reg_rdata <= sector_rdata;
    end else if (history_ack) begin
      reg_rdata <= history_data;
    end
  end

  assign wgt_part_sel = wgt_stage_addr[9:8];
  assign wgt_addr_in  = wgt_stage_addr[7:0];
  assign wgt_data_in  = wgt_stage_data;

endmodule

// ===========================================================================
// bse_lite_bridge.v : register requests from lite_clk to core_clk
// ===========================================================================
module bse_lite_bridge (
  input  wire         clk,
  input  wire         core_reset_n,

  // lite side
  input  wire         request_valid,
  input  wire         request_write,
  input  wire [15:0]  request_addr,
  input  wire [31:0]  request_wdata,
  input  wire [9:0]   stage_addr,
  input  wire [127:0] stage_data,
  output reg          response_valid,
  output reg          response_error,
  output reg  [31:0]  response_data,
  output wire         bridge_idle,

  // core side
  output reg          reg_req,
  output reg          reg_write,
  output reg  [15:0]  reg_addr,
  output reg  [31:0]  reg_wdata,
  output reg  [9:0]   wgt_stage_addr,
  output reg  [127:0] wgt_stage_data,
  input  wire         reg_ack,
  input  wire [31:0]  reg_rdata
);

  // lite_clk is core_clk / 2 from the same tree, so the lite-side levels are
  // sampled here directly. A request stays valid until this side answers, and
  // the answer stays valid until the request falls (four-phase handshake).

  reg issued;

  wire pending = request_valid & ~response_valid;
  wire start   = pending & ~issued & core_reset_n;
  wire finish  = issued & reg_ack;
  wire refuse  = pending & ~core_reset_n & ~finish;

  // ---------------------------------------------------------------------------
  // Request to the core
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!core_reset_n) begin
      issued  <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= start;
      if (start) begin
        issued <= 1'b1;
      end else if (reg_ack) begin
        issued <= 1'b0;
      end
    end
  end

  // The request is copied here so that an s_axil reset, which clears the
  // staging registers, cannot change a commit the core is still writing.
  always @(posedge clk) begin
    if (start) begin
      reg_write      <= request_write;
      reg_addr       <= request_addr;
      reg_wdata      <= request_wdata;
      wgt_stage_addr <= stage_addr;
      wgt_stage_data <= stage_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Response to the lite side
  // ---------------------------------------------------------------------------
  // A request met by a core reset, at arrival or in flight, is refused.
  always @(posedge clk) begin
    if (!request_valid) begin
      response_valid <= 1'b0;
    end else if (finish | refuse) begin
      response_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (finish) begin
      response_error <= 1'b0;
      response_data  <= reg_rdata;
    end else if (refuse) begin
      response_error <= 1'b1;
      response_data  <= 32'd0;
    end
  end

  assign bridge_idle = ~issued & ~response_valid;

endmodule

// ===========================================================================
// bse_dl_bus.v : two downlink bus register stages
// ===========================================================================
module bse_dl_bus (
  input  wire         clk,
  input  wire [511:0] in_data,
  input  wire         in_valid,
  output wire [511:0] out_data,
  output wire         out_valid
);

  reg [511:0] stage0_data;
  reg         stage0_valid;
  reg [511:0] stage1_data;
  reg         stage1_valid;

  // No reset, so words pass through either reset
  always @(posedge clk) begin
    stage0_data  <= in_data;
    stage0_valid <= in_valid;
    stage1_data  <= stage0_data;
    stage1_valid <= stage0_valid;
  end

  assign out_data  = stage1_data;
  assign out_valid = stage1_valid;

endmodule

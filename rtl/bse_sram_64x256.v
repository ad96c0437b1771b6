// ===========================================================================
// bse_sram_64x256.v : 64x256 SRAM macro with BIST port
// ===========================================================================
module bse_sram_64x256 (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [5:0]   addr,
  input  wire [255:0] wdata,
  output wire [255:0] rdata,
  input  wire         bist_mode,
  input  wire         bist_ce,
  input  wire         bist_we,
  input  wire [5:0]   bist_addr,
  input  wire [255:0] bist_wdata
);

  wire         mem_ce    = bist_mode ? bist_ce    : ce;
  wire         mem_we    = bist_mode ? bist_we    : we;
  wire [5:0]   mem_addr  = bist_mode ? bist_addr  : addr;
  wire [255:0] mem_wdata = bist_mode ? bist_wdata : wdata;

  fakeram7_64x256 u_mem (
    .clk    (clk),
    .ce_in  (mem_ce),
    .we_in  (mem_we),
    .addr_in(mem_addr),
    .wd_in  (mem_wdata),
    .rd_out (rdata)
  );

endmodule

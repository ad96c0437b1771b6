// ===========================================================================
// bse_sram_256x128.v : 256x128 SRAM macro with BIST port
// ===========================================================================
module bse_sram_256x128 (
  input  wire         clk,
  input  wire         ce,
  input  wire         we,
  input  wire [7:0]   addr,
  input  wire [127:0] wdata,
  output wire [127:0] rdata,
  input  wire         bist_mode,
  input  wire         bist_ce,
  input  wire         bist_we,
  input  wire [7:0]   bist_addr,
  input  wire [127:0] bist_wdata
);

  wire         mem_ce    = bist_mode ? bist_ce    : ce;
  wire         mem_we    = bist_mode ? bist_we    : we;
  wire [7:0]   mem_addr  = bist_mode ? bist_addr  : addr;
  wire [127:0] mem_wdata = bist_mode ? bist_wdata : wdata;

  fakeram_256x128 u_mem (
    .clk    (clk),
    .ce_in  (mem_ce),
    .we_in  (mem_we),
    .addr_in(mem_addr),
    .wd_in  (mem_wdata),
    .rd_out (rdata)
  );

endmodule

// ===========================================================================
// bse_panel.v : one 4x4 antenna panel partition
// ===========================================================================
module bse_panel #(
  parameter FINE_MULTS = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ing_valid,
  input  wire         ing_clear,
  input  wire         ing_slot,
  input  wire [7:0]   ing_re,
  input  wire [255:0] ing_data,
  output wire         crs_ready,
  input  wire         fin_take,
  output wire         crs_valid,
  output wire [27:0]  crs_power,
  input  wire         fin_valid,
  input  wire         fin_slot,
  input  wire [7:0]   fin_re,
  input  wire [7:0]   fin_waddr,
  input  wire         fin_part,
  output wire         par_valid,
  output wire [20:0]  par_re,
  output wire [20:0]  par_im,
  input  wire         wgt_en,
  input  wire [7:0]   wgt_addr,
  input  wire [127:0] wgt_data,
  input  wire         bist_start,
  output wire         bist_done,
  output wire [4:0]   bist_fail,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // -------------------------------------------------------------------------
  // Fine read and weight write registers
  // -------------------------------------------------------------------------
  reg         read_valid;
  reg         read_slot;
  reg [7:0]   read_re;
  reg [7:0]   read_waddr;
  reg         read_part;
  reg         weight_write;
  reg [7:0]   weight_addr;
  reg [127:0] weight_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      weight_write <= 1'b0;
    end else begin
      read_valid   <= fin_valid;
      weight_write <= wgt_en;
    end
  end

  always @(posedge clk) begin
    read_slot   <= fin_slot;
    read_re     <= fin_re;
    read_waddr  <= fin_waddr;
    read_part   <= fin_part;
    weight_addr <= wgt_addr;
  end

  wire weight_clk;

  bse_clock_gate u_weight_gate (
    .clk        (clk),
    .enable     (wgt_en),
    .test_enable(test_mode),
    .gated_clk  (weight_clk)
  );

  always @(posedge weight_clk) begin
    weight_data <= wgt_data;
  end

  wire [1:0] read_bank = {read_slot, read_waddr[0]};

  // Pair boundaries, halves at FINE_MULTS = 8 and half-parts at 4
  wire read_first;
  wire read_last;

  generate
    if (FINE_MULTS == 8) begin : g_pair_whole
      assign read_first = !read_waddr[0];
      assign read_last  = read_waddr[0];
    end else begin : g_pair_parts
      assign read_first = !read_waddr[0] && !read_part;
      assign read_last  = read_waddr[0] && read_part;
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Ingest
  // -------------------------------------------------------------------------
  wire [255:0] beat_data;
  wire [3:0]   bank_write;
  wire [7:0]   write_re;

  bse_panel_ingest u_ingest (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ing_valid (ing_valid),
    .ing_slot  (ing_slot),
    .ing_re    (ing_re),
    .ing_data  (ing_data),
    .read_valid(read_valid),
    .read_bank (read_bank),
    .beat_data (beat_data),
    .bank_write(bank_write),
    .write_re  (write_re)
  );

  // -------------------------------------------------------------------------
  // Coarse powers
  // -------------------------------------------------------------------------
  bse_coarse_power u_coarse (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ing_valid (ing_valid),
    .ing_clear (ing_clear),
    .ing_re    (ing_re[3:0]),
    .beat_data (beat_data),
    .fin_take  (fin_take),
    .crs_ready (crs_ready),
    .crs_valid (crs_valid),
    .crs_power (crs_power)
  );

  // -------------------------------------------------------------------------
  // Memory BIST
  // -------------------------------------------------------------------------
  wire         bist_busy;
  wire         bist_ce;
  wire         bist_we;
  wire [7:0]   bist_addr;
  wire [127:0] bist_wdata;
  wire [639:0] memory_rdata;

  bse_mbist #(
    .ADDR_BITS(8),
    .DATA_BITS(128),
    .MEMS     (5)
  ) u_bist (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (bist_start),
    .busy     (bist_busy),
    .done     (bist_done),
    .fail     (bist_fail),
    .mem_ce   (bist_ce),
    .mem_we   (bist_we),
    .mem_addr (bist_addr),
    .mem_wdata(bist_wdata),
    .mem_rdata(memory_rdata)
  );

  // -------------------------------------------------------------------------
  // Sample banks
  // -------------------------------------------------------------------------
  wire [3:0] bank_read;

  assign bank_read[0] = read_valid && (read_bank == 2'd0);
  assign bank_read[1] = read_valid && (read_bank == 2'd1);
  assign bank_read[2] = read_valid && (read_bank == 2'd2);
  assign bank_read[3] = read_valid && (read_bank == 2'd3);

  bse_sram_256x128 u_bank0 (
    .clk       (clk),
    .ce        (bank_read[0] || bank_write[0]),
    .we        (bank_write[0]),
    .addr      (bank_write[0] ? write_re : read_re),
    .wdata     (beat_data[127:0]),
    .rdata     (memory_rdata[127:0]),
    .bist_mode (bist_busy),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  bse_sram_256x128 u_bank1 (
    .clk       (clk),
    .ce        (bank_read[1] || bank_write[1]),
    .we        (bank_write[1]),
    .addr      (bank_write[1] ? write_re : read_re),
    .wdata     (beat_data[255:128]),
    .rdata     (memory_rdata[255:128]),
    .bist_mode (bist_busy),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  bse_sram_256x128 u_bank2 (
    .clk       (clk),
    .ce        (bank_read[2] || bank_write[2]),
    .we        (bank_write[2]),
    .addr      (bank_write[2] ? write_re : read_re),
    .wdata     (beat_data[127:0]),
    .rdata     (memory_rdata[383:256]),
    .bist_mode (bist_busy),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  bse_sram_256x128 u_bank3 (
    .clk       (clk),
    .ce        (bank_read[3] || bank_write[3]),
    .we        (bank_write[3]),
    .addr      (bank_write[3] ? write_re : read_re),
    .wdata     (beat_data[255:128]),
    .rdata     (memory_rdata[511:384]),
    .bist_mode (bist_busy),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  // -------------------------------------------------------------------------
  // Weight table
  // -------------------------------------------------------------------------
  // A weight write arrives only in a cycle without a fine read, so the
  // registered write never meets a registered read.
  bse_sram_256x128 u_weight (
    .clk       (clk),
    .ce        (read_valid || weight_write),
    .we        (weight_write),
    .addr      (weight_write ? weight_addr : read_waddr),
    .wdata     (weight_data),
    .rdata     (memory_rdata[639:512]),
    .bist_mode (bist_busy),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata)
  );

  // -------------------------------------------------------------------------
  // Fine partial sums
  // -------------------------------------------------------------------------
  bse_fine_mac #(
    .FINE_MULTS(FINE_MULTS)
  ) u_fine (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_part   (read_part),
    .read_first  (read_first),
    .read_last   (read_last),
    .bank_rdata  (memory_rdata[511:0]),
    .weight_rdata(memory_rdata[639:512]),
    .par_valid   (par_valid),
    .par_re      (par_re),
    .par_im      (par_im)
  );

  // -------------------------------------------------------------------------
  // Scan
  // -------------------------------------------------------------------------
  // The flow stitches the chains, so the RTL holds the outputs low
  assign scan_out = 8'd0;

endmodule

// ===========================================================================
// bse_top.v : Tarwhine-BSE top level with clock hub
// ===========================================================================
module bse_top (
  input  wire         core_clk,
  input  wire         core_rst_n,

  input  wire [255:0] s_axis_tdata,
  input  wire [3:0]   s_axis_tuser,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,

  output wire [63:0]  m_axis_tdata,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,

  input  wire [511:0] dl_in_data,
  input  wire         dl_in_valid,
  output wire [511:0] dl_out_data,
  output wire         dl_out_valid,

  output wire         s_axil_aclk,
  input  wire         s_axil_aresetn,
  input  wire [15:0]  s_axil_awaddr,
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [31:0]  s_axil_wdata,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  output wire [1:0]   s_axil_bresp,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  input  wire [15:0]  s_axil_araddr,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,

  input  wire         scan_clk,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [39:0]  scan_in,
  output wire [39:0]  scan_out
);

  // ===========================================================================
  // Clock hub
  // ===========================================================================
  wire [4:0] scan_phase;
  wire [4:0] phase_clk;
  wire [4:0] domain_clk;
  wire       top_clk = domain_clk[0];
  wire       lite_clk;

  // ---------------------------------------------------------------------------
  // Shift phases
  // ---------------------------------------------------------------------------
  bse_shift_phase u_shift_phase (
    .scan_clk (scan_clk),
    .scan_en  (scan_en),
    .phase    (scan_phase)
  );

  bse_clock_gate u_scan_ph_gate0 (
    .clk         (scan_clk),
    .enable      (~scan_en | scan_phase[0]),
    .test_enable (1'b0),
    .gated_clk   (phase_clk[0])
  );

  bse_clock_gate u_scan_ph_gate1 (
    .clk         (scan_clk),
    .enable      (~scan_en | scan_phase[1]),
    .test_enable (1'b0),
    .gated_clk   (phase_clk[1])
  );

  bse_clock_gate u_scan_ph_gate2 (
    .clk         (scan_clk),
    .enable      (~scan_en | scan_phase[2]),
    .test_enable (1'b0),
    .gated_clk   (phase_clk[2])
  );

  bse_clock_gate u_scan_ph_gate3 (
    .clk         (scan_clk),
    .enable      (~scan_en | scan_phase[3]),
    .test_enable (1'b0),
    .gated_clk   (phase_clk[3])
  );

  bse_clock_gate u_scan_ph_gate4 (
    .clk         (scan_clk),
    .enable      (~scan_en | scan_phase[4]),
    .test_enable (1'b0),
    .gated_clk   (phase_clk[4])
  );

  // ---------------------------------------------------------------------------
  // Domain clocks
  // ---------------------------------------------------------------------------
  bse_clock_mux u_clk_mux0 (
    .functional_clk (core_clk),
    .test_clk       (phase_clk[0]),
    .select_test    (test_mode),
    .clk_out        (domain_clk[0])
  );

  bse_clock_mux u_clk_mux1 (
    .functional_clk (core_clk),
    .test_clk       (phase_clk[1]),
    .select_test    (test_mode),
    .clk_out        (domain_clk[1])
  );

  bse_clock_mux u_clk_mux2 (
    .functional_clk (core_clk),
    .test_clk       (phase_clk[2]),
    .select_test    (test_mode),
    .clk_out        (domain_clk[2])
  );

  bse_clock_mux u_clk_mux3 (
    .functional_clk (core_clk),
    .test_clk       (phase_clk[3]),
    .select_test    (test_mode),
    .clk_out        (domain_clk[3])
  );

  bse_clock_mux u_clk_mux4 (
    .functional_clk (core_clk),
    .test_clk       (phase_clk[4]),
    .select_test    (test_mode),
    .clk_out        (domain_clk[4])
  );

  // ===========================================================================
  // Resets
  // ===========================================================================
  wire core_reset_n;
  wire axil_reset_core_n;
  wire axil_reset_n;
  reg  partition_reset_n;

  bse_sync u_core_reset_sync (
    .clk      (top_clk),
    .data_in  (core_rst_n),
    .data_out (core_reset_n)
  );

  bse_sync u_axil_reset_sync (
    .clk      (lite_clk),
    .data_in  (s_axil_aresetn),
    .data_out (axil_reset_n)
  );

  // Second copy of the AXI4-Lite reset for the lite_clk divider, which must
  // see its release while lite_clk is stopped
  bse_sync u_axil_reset_sync_core (
    .clk      (top_clk),
    .data_in  (s_axil_aresetn),
    .data_out (axil_reset_core_n)
  );

  always @(posedge top_clk) begin
    partition_reset_n <= core_reset_n;
  end

  // ===========================================================================
  // lite_clk divider
  // ===========================================================================
  // lite_clk runs through every reset, so the slave's synchronizer always
  // sees s_axil_aresetn. The divider has no reset of its own. After both
  // resets have been asserted together, as at power-up, it is set to a known
  // phase in the cycle in which the first of them is released. That keeps
  // lite_phase low for one more cycle at most, so one lite_clk cycle lasts
  // three core_clk cycles, which the slave and the crossing allow, since each
  // lite_clk edge still falls on a core_clk edge.
  reg  lite_phase;
  reg  joint_reset_q;
  wire joint_reset = ~core_reset_n & ~axil_reset_core_n;
  wire lite_align  = joint_reset_q & ~joint_reset;

  always @(posedge top_clk) begin
    joint_reset_q <= joint_reset;
    if (lite_align) begin
      lite_phase <= 1'b0;
    end else begin
      lite_phase <= ~lite_phase;
    end
  end

  bse_clock_gate u_lite_clk_gate (
    .clk         (top_clk),
    .enable      (lite_phase),
    .test_enable (test_mode),
    .gated_clk   (lite_clk)
  );

  assign s_axil_aclk = lite_clk;

  // ===========================================================================
  // AXI4-Lite slave and crossing
  // ===========================================================================
  wire [9:0]   wgt_stage_addr_lite;
  wire [127:0] wgt_stage_data_lite;
  wire         request_valid;
  wire         request_write;
  wire [15:0]  request_addr;
  wire [31:0]  request_wdata;
  wire         response_valid;
  wire         response_error;
  wire [31:0]  response_data;
  wire         bridge_idle;

  wire         reg_req;
  wire         reg_write;
  wire [15:0]  reg_addr;
  wire [31:0]  reg_wdata;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [9:0]   wgt_stage_addr;
  wire [127:0] wgt_stage_data;

  bse_axil u_axil (
    .clk            (lite_clk),
    .rst_n          (axil_reset_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .wgt_addr       (wgt_stage_addr_lite),
    .wgt_data       (wgt_stage_data_lite),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .response_valid (response_valid),
    .response_error (response_error),
    .response_data  (response_data),
    .bridge_idle    (bridge_idle)
  );

  bse_lite_bridge u_lite_bridge (
    .clk            (top_clk),
    .core_reset_n   (core_reset_n),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .stage_addr     (wgt_stage_addr_lite),
    .stage_data     (wgt_stage_data_lite),
    .response_valid (response_valid),
    .response_error (response_error),
    .response_data  (response_data),
    .bridge_idle    (bridge_idle),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .wgt_stage_addr (wgt_stage_addr),
    .wgt_stage_data (wgt_stage_data),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  // ===========================================================================
  // Downlink bus
  // ===========================================================================
  bse_dl_bus u_dl_bus (
    .clk       (top_clk),
    .in_data   (dl_in_data),
    .in_valid  (dl_in_valid),
    .out_data  (dl_out_data),
    .out_valid (dl_out_valid)
  );

  // ===========================================================================
  // Core
  // ===========================================================================
  wire [3:0]   ing_valid;
  wire         ing_clear;
  wire         ing_slot;
  wire [7:0]   ing_re;
  wire [255:0] ing_data;
  wire [3:0]   crs_ready;
  wire         fin_take;
  wire [3:0]   crs_valid;
  wire [111:0] crs_power;
  wire         fin_valid;
  wire         fin_slot;
  wire [7:0]   fin_re;
  wire [7:0]   fin_waddr;
  wire         fin_part;
  wire [3:0]   par_valid;
  wire [83:0]  par_re;
  wire [83:0]  par_im;
  wire [3:0]   wgt_en;
  wire [7:0]   wgt_addr;
  wire [127:0] wgt_data;
  wire         bist_start;
  wire [3:0]   bist_done;
  wire [19:0]  bist_fail;
  wire [31:0]  panel_scan_out;

  bse_core u_core (
    .clk            (top_clk),
    .rst_n          (core_reset_n),
    .joint_rst_n    (~joint_reset),
    .test_mode      (test_mode),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .ing_valid      (ing_valid),
    .ing_clear      (ing_clear),
    .ing_slot       (ing_slot),
    .ing_re         (ing_re),
    .ing_data       (ing_data),
    .crs_ready      (crs_ready),
    .fin_take       (fin_take),
    .crs_valid      (crs_valid),
    .crs_power      (crs_power),
    .fin_valid      (fin_valid),
    .fin_slot       (fin_slot),
    .fin_re         (fin_re),
    .fin_waddr      (fin_waddr),
    .fin_part       (fin_part),
    .par_valid      (par_valid),
    .par_re         (par_re),
    .par_im         (par_im),
    .wgt_en         (wgt_en),
    .wgt_addr       (wgt_addr),
    .wgt_data       (wgt_data),
    .bist_start     (bist_start),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .wgt_stage_addr (wgt_stage_addr),
    .wgt_stage_data (wgt_stage_data)
  );

  // ===========================================================================
  // Partitions
  // ===========================================================================
  bse_panel u_panel0 (
    .clk        (domain_clk[1]),
    .rst_n      (partition_reset_n),
    .ing_valid  (ing_valid[0]),
    .ing_clear  (ing_clear),
    .ing_slot   (ing_slot),
    .ing_re     (ing_re),
    .ing_data   (ing_data),
    .crs_ready  (crs_ready[0]),
    .fin_take   (fin_take),
    .crs_valid  (crs_valid[0]),
    .crs_power  (crs_power[27:0]),
    .fin_valid  (fin_valid),
    .fin_slot   (fin_slot),
    .fin_re     (fin_re),
    .fin_waddr  (fin_waddr),
    .fin_part   (fin_part),
    .par_valid  (par_valid[0]),
    .par_re     (par_re[20:0]),
    .par_im     (par_im[20:0]),
    .wgt_en     (wgt_en[0]),
    .wgt_addr   (wgt_addr),
    .wgt_data   (wgt_data),
    .bist_start (bist_start),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[4:0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:0]),
    .scan_out   (panel_scan_out[7:0])
  );

  bse_panel u_panel1 (
    .clk        (domain_clk[2]),
    .rst_n      (partition_reset_n),
    .ing_valid  (ing_valid[1]),
    .ing_clear  (ing_clear),
    .ing_slot   (ing_slot),
    .ing_re     (ing_re),
    .ing_data   (ing_data),
    .crs_ready  (crs_ready[1]),
    .fin_take   (fin_take),
    .crs_valid  (crs_valid[1]),
    .crs_power  (crs_power[55:28]),
    .fin_valid  (fin_valid),
    .fin_slot   (fin_slot),
    .fin_re     (fin_re),
    .fin_waddr  (fin_waddr),
    .fin_part   (fin_part),
    .par_valid  (par_valid[1]),
    .par_re     (par_re[41:21]),
    .par_im     (par_im[41:21]),
    .wgt_en     (wgt_en[1]),
    .wgt_addr   (wgt_addr),
    .wgt_data   (wgt_data),
    .bist_start (bist_start),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[9:5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (panel_scan_out[15:8])
  );

  bse_panel u_panel2 (
    .clk        (domain_clk[3]),
    .rst_n      (partition_reset_n),
    .ing_valid  (ing_valid[2]),
    .ing_clear  (ing_clear),
    .ing_slot   (ing_slot),
    .ing_re     (ing_re),
    .ing_data   (ing_data),
    .crs_ready  (crs_ready[2]),
    .fin_take   (fin_take),
    .crs_valid  (crs_valid[2]),
    .crs_power  (crs_power[83:56]),
    .fin_valid  (fin_valid),
    .fin_slot   (fin_slot),
    .fin_re     (fin_re),
    .fin_waddr  (fin_waddr),
    .fin_part   (fin_part),
    .par_valid  (par_valid[2]),
    .par_re     (par_re[62:42]),
    .par_im     (par_im[62:42]),
    .wgt_en     (wgt_en[2]),
    .wgt_addr   (wgt_addr),
    .wgt_data   (wgt_data),
    .bist_start (bist_start),
    .bist_done  (bist_done[2]),
    .bist_fail  (bist_fail[14:10]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (panel_scan_out[23:16])
  );

  bse_panel u_panel3 (
    .clk        (domain_clk[4]),
    .rst_n      (partition_reset_n),
    .ing_valid  (ing_valid[3]),
    .ing_clear  (ing_clear),
    .ing_slot   (ing_slot),
    .ing_re     (ing_re),
    .ing_data   (ing_data),
    .crs_ready  (crs_ready[3]),
    .fin_take   (fin_take),
    .crs_valid  (crs_valid[3]),
    .crs_power  (crs_power[111:84]),
    .fin_valid  (fin_valid),
    .fin_slot   (fin_slot),
    .fin_re     (fin_re),
    .fin_waddr  (fin_waddr),
    .fin_part   (fin_part),
    .par_valid  (par_valid[3]),
    .par_re     (par_re[83:63]),
    .par_im     (par_im[83:63]),
    .wgt_en     (wgt_en[3]),
    .wgt_addr   (wgt_addr),
    .wgt_data   (wgt_data),
    .bist_start (bist_start),
    .bist_done  (bist_done[3]),
    .bist_fail  (bist_fail[19:15]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (panel_scan_out[31:24])
  );

  // ===========================================================================
  // Scan outputs
  // ===========================================================================
  // The top's own chains are stitched and gated by the flow, so RTL drives 0.
  assign scan_out[31:0]  = panel_scan_out & {32{test_mode}};
  assign scan_out[39:32] = 8'd0;

endmodule

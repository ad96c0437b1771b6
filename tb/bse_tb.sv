// ===========================================================================
// bse_tb.sv : self-checking top-level testbench of bse_top
// ===========================================================================
`timescale 1ns/1ps

module bse_tb;

  // =========================================================================
  // Case files (model/gen_cases.py)
  // =========================================================================
  localparam int RUN_HEADER    = 'h000;
  localparam int RUN_PLAY      = 'h010;
  localparam int RUN_EXPECT    = 'h100;
  localparam int RUN_UPDATE    = 'h400;
  localparam int RUN_TABLE     = 'h500;
  localparam int RUN_HISTORY   = 'h800;
  localparam int RUN_WORDS     = 'h840;
  localparam int LIBRARY_BEATS = 10 * 1024;
  localparam int MAX_SETS      = 256;

  localparam int EVENT_CORE_RESET   = 1;
  localparam int EVENT_WEIGHTS      = 2;
  localparam int EVENT_LITE_RESET   = 3;
  localparam int EVENT_BIST_REFUSED = 4;
  localparam int EVENT_BIST         = 5;
  localparam int EVENT_RELOAD       = 6;
  localparam int EVENT_CHECK_TABLES = 7;
  localparam int EVENT_CORE_HOLD    = 8;
  localparam int EVENT_COMMITS      = 9;
  localparam int EVENT_HOLD         = 10;
  localparam int EVENT_FINAL_HOLD   = 11;

  // =========================================================================
  // Register map
  // =========================================================================
  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_STATUS     = 16'h0004;
  localparam logic [15:0] REG_BIST_CTRL  = 16'h0008;
  localparam logic [15:0] REG_BIST_FAIL  = 16'h000C;
  localparam logic [15:0] REG_HIST_COUNT = 16'h0010;
  localparam logic [15:0] REG_WGT_ADDR   = 16'h0020;
  localparam logic [15:0] REG_WGT_COMMIT = 16'h0024;
  localparam logic [15:0] REG_WGT_LANE   = 16'h0030;
  localparam logic [15:0] REG_SECTOR     = 16'h1000;
  localparam logic [15:0] REG_HISTORY    = 16'h2000;

  localparam logic [31:0] ID_VALUE = 32'h4253_4531;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  // EXOKAY never answers an AXI4-Lite access, so its code marks a lost one
  localparam logic [1:0] RESP_NONE   = 2'b01;

  localparam int STATUS_BUSY        = 0;
  localparam int STATUS_BIST_BUSY   = 1;
  localparam int STATUS_BIST_DONE   = 2;
  localparam int STATUS_BIST_FAIL   = 3;
  localparam int STATUS_REFUSED     = 4;
  localparam int STATUS_WGT_PENDING = 5;

  localparam int LITE_TIMEOUT   = 4000;
  localparam int RESULT_TIMEOUT = 60000;
  localparam int BIST_MIN       = 2560;

  // The design's FINE_MULTS comes in as a define, since the bench cannot read
  // the parameter. A missing define gives 0, which every run rejects.
`ifdef FINE_MULTS
  localparam int FINE_MULTS      = `FINE_MULTS;
`else
  localparam int FINE_MULTS      = 0;
`endif

  // Fine work and timing limits
  localparam int PASS_CYCLES     = (FINE_MULTS > 0) ? 8192 / FINE_MULTS : 1;
  localparam int ADMIT_LIMIT     = 1300;
  localparam int LATENCY_LIMIT   = (FINE_MULTS == 8) ? 1400 : 2400;
  // pass end to first result beat, at most
  localparam int RESULT_BUDGET   = 12 + 40;
  // most passes that can wait with none running, and the first-beat wait
  // once they start back to back
  localparam int WAITING_PASSES  = ADMIT_LIMIT / PASS_CYCLES + 1;
  localparam int ADMIT_WAIT      = WAITING_PASSES * PASS_CYCLES - ADMIT_LIMIT;
  // snapshot n+2 can enter slot n during pass n only if one outstanding pass
  // leaves room under the admission limit
  localparam bit SLOT_OVERLAP    = PASS_CYCLES <= ADMIT_LIMIT;
  localparam int COMMIT_COUNT    = 300;
  localparam int HOLD_CYCLES     = 3000;
  localparam int CORE_HOLD_RESET = 20;
  localparam int SCAN_PHASES     = 5;

  // =========================================================================
  // Design ports
  // =========================================================================
  logic         core_clk       = 1'b0;
  logic         core_rst_n     = 1'b0;
  logic [255:0] s_axis_tdata   = '0;
  logic [3:0]   s_axis_tuser   = '0;
  logic         s_axis_tlast   = 1'b0;
  logic         s_axis_tvalid  = 1'b0;
  wire          s_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready  = 1'b1;
  logic [511:0] dl_in_data     = '0;
  logic         dl_in_valid    = 1'b0;
  wire  [511:0] dl_out_data;
  wire          dl_out_valid;
  wire          s_axil_aclk;
  logic         s_axil_aresetn = 1'b0;
  logic [15:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic         s_axil_wvalid  = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [15:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  logic         scan_clk       = 1'b0;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [39:0]  scan_in        = '0;
  wire  [39:0]  scan_out;

  bse_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .dl_in_data     (dl_in_data),
    .dl_in_valid    (dl_in_valid),
    .dl_out_data    (dl_out_data),
    .dl_out_valid   (dl_out_valid),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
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
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Outputs as they stand late in each cycle
  // =========================================================================
  // Waits on a forwarded or gated clock resume in no fixed order against the
  // design's update at that edge, so the bench reads outputs only through these
  // copies, taken a quarter period before the next rising edge.
  logic         ingest_ready   = 1'b0;
  logic [63:0]  result_data    = '0;
  logic         result_last    = 1'b0;
  logic         result_valid   = 1'b0;
  logic [511:0] downlink_data  = '0;
  logic         downlink_valid = 1'b0;
  logic [39:0]  scan_sample    = '0;
  logic         awready_seen   = 1'b0;
  logic         wready_seen    = 1'b0;
  logic         arready_seen   = 1'b0;
  logic         bvalid_seen    = 1'b0;
  logic [1:0]   bresp_seen     = '0;
  logic         rvalid_seen    = 1'b0;
  logic [1:0]   rresp_seen     = '0;
  logic [31:0]  rdata_seen     = '0;

  initial forever begin
    @(posedge core_clk);
    #(period_ns * 0.75);
    ingest_ready   <= s_axis_tready;
    result_data    <= m_axis_tdata;
    result_last    <= m_axis_tlast;
    result_valid   <= m_axis_tvalid;
    downlink_data  <= dl_out_data;
    downlink_valid <= dl_out_valid;
    scan_sample    <= scan_out;
  end

  initial forever begin
    @(posedge s_axil_aclk);
    #(period_ns * 1.75);
    awready_seen <= s_axil_awready;
    wready_seen  <= s_axil_wready;
    arready_seen <= s_axil_arready;
    bvalid_seen  <= s_axil_bvalid;
    bresp_seen   <= s_axil_bresp;
    rvalid_seen  <= s_axil_rvalid;
    rresp_seen   <= s_axil_rresp;
    rdata_seen   <= s_axil_rdata;
  end

  // =========================================================================
  // Run state
  // =========================================================================
  string        test_name       = "";
  real          period_ns       = 0.9042;
  int           seed            = 1;
  int           errors          = 0;
  bit           run_started     = 1'b0;
  longint       cycle           = 0;
  longint       watchdog_cycles = 200000;
  int           lite_edges      = 0;

  logic [255:0] run_data [0:RUN_WORDS-1];
  logic [259:0] snapshot_beats  [0:LIBRARY_BEATS-1];
  logic [127:0] weights  [0:1023];

  int           play_count      = 0;
  int           expected_count  = 0;
  logic [15:0]  sector_mask     = '0;
  int           update_count    = 0;
  logic [63:0]  history_valid   = '0;
  logic [63:0]  final_registers = '0;

  // Results side
  int           expected_index  = 0;
  int           beat_in_set     = 0;
  int           core_segment    = 0;
  logic [31:0]  previous_power  = '0;
  logic [6:0]   previous_beam   = '0;
  longint       tlast_cycle [0:MAX_SETS-1];
  int           worst_latency   = 0;
  bit           tready_pattern  = 1'b0;
  int           tready_hold     = 0;
  bit [7:0]     hold_taken      = '0;
  logic [63:0]  held_data       = '0;
  logic         held_last       = 1'b0;
  logic         held_pending    = 1'b0;

  longint       first_cycle [0:MAX_SETS-1];
  longint       valid_cycle [0:MAX_SETS-1];
  longint       done_cycle  [0:MAX_SETS-1];
  longint       disturbance_start = -1;
  longint       disturbance_end   = -1;
  int           latency_checked   = 0;

  // Results holds of the recovery run
  int           hold_set        = -1;
  int           hold_left       = 0;
  bit           hold_armed      = 1'b0;
  bit           hold_counting   = 1'b0;
  bit           hold_forever    = 1'b0;
  int           held_set        = -1;
  int           admit_entry     = -1;

  // Ingest side
  longint       first_pointer   = 0;
  longint       accepted_beats  = 0;
  int           tlast_pointer   = 0;
  int           entry_beats     = 0;
  longint       last_accept     = 0;
  longint       stall_cycles    = 0;
  bit           count_stalls    = 1'b0;
  bit           gaps_enabled    = 1'b0;
  bit           tables_running  = 1'b0;

  // Reset mirrors, one bit a sampling edge
  logic [2:0]   core_pin_delay  = '0;
  logic [2:0]   lite_pin_delay  = '0;
  bit           core_quiet_seen = 1'b0;
  realtime      core_act_time   = 0.0;
  int           core_resets     = 0;

  // AXI4-Lite master
  realtime      write_edge_time = -1.0;
  realtime      read_edge_time  = -1.0;
  bit           write_busy      = 1'b0;
  bit           read_busy       = 1'b0;
  bit           write_pending   = 1'b0;
  bit           read_pending    = 1'b0;
  int           write_idle      = 0;
  int           read_idle       = 0;
  int           read_delay_max  = 0;
  bit           reset_after_aw  = 1'b0;
  realtime      read_ar_time    = 0.0;
  realtime      read_r_time     = 0.0;
  longint       read_ar_cycle   = 0;
  bit           read_ar_done    = 1'b0;

  // Lite clock and test mode
  realtime      lite_rise_time  = -1.0;
  longint       both_release_cycle  = -100;
  bit           both_low        = 1'b1;
  longint       test_cycle      = -100;
  bit           poll_running    = 1'b0;
  bit           probe_active    = 1'b0;
  // Core cycles from the first probe read's address handshake to the release
  // of a held set (history_probe). With 14, a trace of the history port in a
  // debug build of this bench showed the second read's request in the cycle
  // before the write, and a copy of bse_history.v that reads the wrong word
  // after such a wait failed the recovery run (13 and 15 missed the write).
  int           probe_release   = 14;
  int           poll_reads      = 0;
  int           poll_near_write = 0;

  // Downlink mirror
  logic [511:0] dl_data_d1      = '0;
  logic [511:0] dl_data_d2      = '0;
  logic         dl_valid_d1     = 1'b0;
  logic         dl_valid_d2     = 1'b0;

  // =========================================================================
  // Reporting
  // =========================================================================
  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
    // $finish takes effect at the end of the time step, so hold the caller here
    forever @(posedge core_clk);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("[%0d ns] ERROR: %s", $time, message);
    if (errors >= 20)
      finish_run();
  endtask

  // =========================================================================
  // Clocks, watchdog
  // =========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9042;
    forever begin
      /* verilator lint_off ZERODLY */
      #(period_ns / 2.0) core_clk = ~core_clk;
      /* verilator lint_on ZERODLY */
    end
  end

  // scan_clk starts off the core_clk grid, so no two clock edges share a time step
  initial begin
    #0.113;
    forever #2.5 scan_clk = ~scan_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Drives land a quarter core period after the rising edge, clear of every
  // clock edge.
  task automatic core_step();
    @(posedge core_clk);
    #(period_ns / 4.0);
  endtask

  task automatic lite_step();
    @(posedge s_axil_aclk);
    #(period_ns / 4.0);
  endtask

  initial begin
    while (cycle < watchdog_cycles)
      core_step();
    fail($sformatf("watchdog: %0d core cycles", watchdog_cycles));
    finish_run();
  end

  // =========================================================================
  // Case data access
  // =========================================================================
  function automatic logic [63:0] play_entry_word(input int index);
    return run_data[RUN_PLAY + index][63:0];
  endfunction

  function automatic logic [63:0] expected_beat(input int set, input int rank);
    logic [255:0] line;
    line = run_data[RUN_EXPECT + 3 * set + rank / 4];
    return line[64 * (rank % 4) +: 64];
  endfunction

  function automatic logic [127:0] expected_info(input int set);
    return run_data[RUN_EXPECT + 3 * set + 2][127:0];
  endfunction

  function automatic int set_tlast_index(input int set);
    logic [127:0] info;
    info = expected_info(set);
    return int'(info[63:32]);
  endfunction

  function automatic int set_segment(input int set);
    logic [127:0] info;
    info = expected_info(set);
    return int'(info[71:64]);
  endfunction

  function automatic bit set_loose(input int set);
    logic [127:0] info;
    info = expected_info(set);
    return info[72];
  endfunction

  function automatic int set_entry(input int set);
    logic [127:0] info;
    info = expected_info(set);
    return int'(info[95:80]);
  endfunction

  function automatic logic [7:0] set_sequence(input int set);
    logic [63:0] beat;
    beat = expected_beat(set, 0);
    return beat[55:48];
  endfunction

  function automatic logic [31:0] table_entry(input int set, input int entry);
    logic [255:0] line;
    line = run_data[RUN_TABLE + 32 * set + entry / 8];
    return line[32 * (entry % 8) +: 32];
  endfunction

  function automatic logic [31:0] history_entry_word(input int entry, input int word);
    logic [255:0] line;
    line = run_data[RUN_HISTORY + entry];
    return line[32 * word +: 32];
  endfunction

  function automatic logic [31:0] history_from_beat(input logic [63:0] beat);
    return {beat[38:32], beat[43:40], beat[31:11]};
  endfunction

  // =========================================================================
  // Reset mirrors
  // =========================================================================
  always @(posedge core_clk) begin
    if (!core_rst_n && core_pin_delay[0] == 1'b0 && core_pin_delay[1] == 1'b1)
      core_act_time <= $realtime;
    core_pin_delay <= {core_pin_delay[1:0], core_rst_n};
  end

  always @(posedge s_axil_aclk) begin
    lite_pin_delay <= {lite_pin_delay[1:0], s_axil_aresetn};
    lite_edges     <= lite_edges + 1;
  end

  // core_clk outputs held low through a core reset
  always @(posedge core_clk) begin
    if (run_started && core_pin_delay == 3'b000) begin
      if (ingest_ready !== 1'b0)
        fail("s_axis_tready high during core reset");
      if (result_valid !== 1'b0)
        fail("m_axis_tvalid high during core reset");
    end
  end

  // lite outputs held low through a lite reset
  always @(posedge s_axil_aclk) begin
    if (run_started && lite_pin_delay == 3'b000) begin
      if (awready_seen !== 1'b0 || wready_seen !== 1'b0 || arready_seen !== 1'b0)
        fail("AXI4-Lite ready high during lite reset");
      if (bvalid_seen !== 1'b0 || rvalid_seen !== 1'b0)
        fail("AXI4-Lite response valid during lite reset");
    end
  end

  // Lite clock at core_clk / 2 through every reset. The release of both
  // resets asserted together may lengthen one cycle, so the eight cycles after
  // it are left out. A gap is measured in time because the forwarded edge
  // shares its time step with a core_clk edge.
  always @(posedge core_clk) begin
    both_low <= !core_rst_n && !s_axil_aresetn;
    if (both_low && (core_rst_n || s_axil_aresetn))
      both_release_cycle <= cycle;
    if (test_mode)
      test_cycle <= cycle;
    if (run_started && lite_rise_time >= 0.0 && cycle - both_release_cycle > 8 && cycle - test_cycle > 8
        && $realtime - lite_rise_time > 2.5 * period_ns + 0.01) begin
      fail($sformatf("s_axil_aclk stopped (core_rst_n %b, s_axil_aresetn %b)", core_rst_n,
                     s_axil_aresetn));
      lite_rise_time = -1.0;
    end
  end

  always @(posedge s_axil_aclk) begin
    if (run_started && lite_rise_time >= 0.0 && cycle - both_release_cycle > 8 && cycle - test_cycle > 8) begin
      if ($realtime - lite_rise_time < 2.0 * period_ns - 0.01
          || $realtime - lite_rise_time > 2.0 * period_ns + 0.01)
        fail($sformatf("s_axil_aclk period %0.4f ns, expected %0.4f ns", $realtime - lite_rise_time,
                       2.0 * period_ns));
    end
    lite_rise_time = $realtime;
  end

  // =========================================================================
  // Downlink bus and scan outputs
  // =========================================================================
  always @(posedge core_clk) begin
    if (cycle >= 3 && cycle - test_cycle > 4) begin
      if (downlink_data !== dl_data_d2 || downlink_valid !== dl_valid_d2)
        fail($sformatf("downlink bus %h/%b, two cycles earlier in %h/%b", downlink_data[31:0],
                       downlink_valid, dl_data_d2[31:0], dl_valid_d2));
    end
    if (run_started && cycle - test_cycle > 4 && scan_sample !== '0)
      fail($sformatf("scan_out %h outside test mode", scan_sample));
    dl_data_d1  <= dl_in_data;
    dl_data_d2  <= dl_data_d1;
    dl_valid_d1 <= dl_in_valid;
    dl_valid_d2 <= dl_valid_d1;
  end

  initial forever begin
    core_step();
    for (int k = 0; k < 16; k++)
      dl_in_data[32 * k +: 32] = $urandom;
    dl_in_valid = (test_name == "core_reset" || test_name == "lite_reset") ? 1'b1
                                                                         : 1'($urandom_range(1, 0));
  end

  // =========================================================================
  // Results stream
  // =========================================================================
  task automatic check_structure(input logic [63:0] beat, input logic [127:0] info,
                                 input logic [7:0] sequence_number, input int rank);
    bit found;
    if (beat[39] !== 1'b0 || beat[47:44] !== 4'h0 || beat[63:59] !== 5'h0)
      fail($sformatf("result %h has reserved bits set", beat));
    if (beat[58:56] != 3'(rank))
      fail($sformatf("result %h carries rank %0d, expected %0d", beat, beat[58:56], rank));
    if (beat[55:48] != sequence_number)
      fail($sformatf("result %h carries sequence %0d, expected %0d", beat, beat[55:48], sequence_number));
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (info[8 * k + 4 +: 4] == beat[38:35] && info[8 * k +: 4] == beat[43:40])
        found = 1'b1;
    end
    if (!found)
      fail($sformatf("result %h names a beam or subband outside the picks %h", beat, info[31:0]));
    if (rank > 0) begin
      if (beat[31:0] > previous_power
          || (beat[31:0] == previous_power && beat[38:32] <= previous_beam))
        fail($sformatf("result %h out of rank order", beat));
    end
  endtask

  task automatic take_result(input logic [63:0] beat, input logic last);
    logic [63:0]  expected;
    logic [127:0] info;
    int           latency;
    if (expected_index >= expected_count) begin
      fail($sformatf("unexpected result beat %h", beat));
      return;
    end
    info     = expected_info(expected_index);
    expected = expected_beat(expected_index, beat_in_set);
    if (set_segment(expected_index) != core_segment)
      fail($sformatf("result set %0d arrived after its core reset", expected_index));
    if (info[72]) begin
      check_structure(beat, info, set_sequence(expected_index), beat_in_set);
    end else if (beat !== expected) begin
      fail($sformatf("set %0d rank %0d: result %h, expected %h",
                     expected_index, beat_in_set, beat, expected));
    end
    if (last !== (beat_in_set == 7))
      fail($sformatf("set %0d rank %0d: tlast %b", expected_index, beat_in_set, last));
    previous_power = beat[31:0];
    previous_beam  = beat[38:32];
    if (beat_in_set == 7) begin
      latency = int'(cycle + 1 - tlast_cycle[expected_index]);
      $display("set %0d: tlast at cycle %0d, last result at cycle %0d, latency %0d",
               expected_index, tlast_cycle[expected_index], cycle + 1, latency);
      if (latency > worst_latency)
        worst_latency = latency;
      done_cycle[expected_index] = cycle + 1;

      if (test_name == "workload" && latency > LATENCY_LIMIT)
        fail($sformatf("set %0d: latency %0d, limit %0d", expected_index, latency, LATENCY_LIMIT));

      // bound after a disturbance, for sets whose ingest began once it was over
      if (test_name == "recovery" && first_cycle[expected_index] > disturbance_end
          && disturbance_start < first_cycle[expected_index]) begin
        latency_checked++;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("set %0d: latency %0d after the disturbance, limit %0d", expected_index,
                         latency, LATENCY_LIMIT));
      end
      expected_index++;
      beat_in_set = 0;
    end else begin
      beat_in_set++;
    end
  endtask

  always @(posedge core_clk) begin
    if (run_started) begin
      if (core_pin_delay == 3'b000 && !core_quiet_seen) begin
        core_quiet_seen = 1'b1;
        core_segment++;
        beat_in_set = 0;
        while (expected_index < expected_count && set_segment(expected_index) < core_segment)
          expected_index++;
        if (tlast_pointer < expected_index)
          tlast_pointer = expected_index;
        if (first_pointer < expected_index)
          first_pointer = expected_index;
      end
      if (core_rst_n)
        core_quiet_seen = 1'b0;

      if (held_pending && core_pin_delay == 3'b111 && core_rst_n) begin
        if (result_valid !== 1'b1 || result_data !== held_data || result_last !== held_last)
          fail("result beat changed or withdrawn while m_axis_tready was low");
      end
      if (result_valid === 1'b1 && beat_in_set == 0 && expected_index < expected_count
          && valid_cycle[expected_index] == 0)
        valid_cycle[expected_index] = cycle;
      if (result_valid === 1'b1 && m_axis_tready)
        take_result(result_data, result_last);
      held_pending = result_valid === 1'b1 && !m_axis_tready;
      held_data    = result_data;
      held_last    = result_last;
    end
  end

  // backpressure: long holds at set boundaries, short ones inside sets
  initial forever begin
    core_step();
    if (tready_pattern) begin
      if (tready_hold > 0) begin
        tready_hold--;
        m_axis_tready = 1'b0;
      end else if ((expected_index == 1 || expected_index == 3) && result_valid === 1'b1
                   && beat_in_set == 0 && !hold_taken[expected_index]) begin
        hold_taken[expected_index] = 1'b1;
        tready_hold = (expected_index == 1) ? 4000 : 900;
        m_axis_tready = 1'b0;
      end else if (expected_index == 2 && beat_in_set == 0 && !hold_taken[0]) begin
        hold_taken[0] = 1'b1;
        tready_hold = 1500;
        m_axis_tready = 1'b0;
      end else begin
        m_axis_tready = ($urandom_range(4, 0) != 0);
      end
    end
  end

  // Recovery holds: m_axis_tready falls once the sets before hold_set are out,
  // and the count starts when hold_set's first beat is valid.
  initial forever begin
    core_step();
    if (hold_set >= 0 && !hold_armed && expected_index == hold_set && beat_in_set == 0) begin
      hold_armed        = 1'b1;
      hold_counting     = 1'b0;
      held_set          = hold_set;
      m_axis_tready     = 1'b0;
      disturbance_start = cycle;
      disturbance_end   = 64'h7FFF_FFFF_FFFF_FFFF;
    end else if (hold_armed) begin
      if (!hold_counting && result_valid === 1'b1)
        hold_counting = 1'b1;
      if (hold_counting && !hold_forever) begin
        if (hold_left > 0) begin
          hold_left--;
        end else begin
          if (test_name == "recovery" && held_set > 0) begin
            history_probe();
          end else begin
            m_axis_tready   = 1'b1;
            disturbance_end = cycle;
          end
          hold_armed = 1'b0;
          hold_set   = -1;
        end
      end
    end
  end

  // History read against a history write. Once the held set is released,
  // its eight beats leave in eight cycles and the next set, complete behind
  // it, is taken, so its history entry is written in a cycle that the
  // release fixes. Two reads of a set already out follow each other; the
  // release counts from the first one's address handshake, so that the
  // second reaches the history port in the cycle before that write. The
  // write goes first, the read waits one cycle, and both must return their
  // words.
  task automatic history_probe();
    logic [31:0] data [0:1];
    logic [1:0]  response [0:1];
    int          set;
    set          = held_set - 1;
    probe_active = 1'b1;
    while (read_busy)
      core_step();
    read_ar_done = 1'b0;
    fork
      begin
        lite_read(REG_HISTORY + 16'(32 * (int'(set_sequence(set)) % 64)), data[0], response[0]);
        lite_read(REG_HISTORY + 16'(32 * (int'(set_sequence(set)) % 64) + 4), data[1], response[1]);
      end
      begin
        wait (read_ar_done);
        repeat (probe_release)
          core_step();
        m_axis_tready   = 1'b1;
        disturbance_end = cycle;
      end
    join
    probe_active = 1'b0;
    for (int word = 0; word < 2; word++)
      if (response[word] !== RESP_OKAY || data[word] !== history_from_beat(expected_beat(set, word)))
        fail($sformatf("history read of set %0d word %0d against the write of set %0d: %h (%b), expected %h",
                       set, word, held_set + 1, data[word], response[word],
                       history_from_beat(expected_beat(set, word))));
  endtask

  task automatic wait_sets(input int count, input string what);
    int waited;
    waited = 0;
    while (expected_index < count) begin
      core_step();
      waited++;
      if (waited > RESULT_TIMEOUT) begin
        fail($sformatf("%s: %0d of %0d result sets after %0d cycles",
                       what, expected_index, count, waited));
        finish_run();
      end
    end
  endtask

  // =========================================================================
  // Ingest
  // =========================================================================
  always @(posedge core_clk) begin
    if (count_stalls && s_axis_tvalid && ingest_ready !== 1'b1)
      stall_cycles++;
  end

  task automatic note_accept();
    last_accept = cycle;
    while (first_pointer < expected_count
           && longint'(set_tlast_index(int'(first_pointer))) - 1023 == accepted_beats) begin
      first_cycle[first_pointer] = cycle;
      first_pointer++;
    end
    while (tlast_pointer < expected_count && longint'(set_tlast_index(tlast_pointer)) == accepted_beats) begin
      tlast_cycle[tlast_pointer] = cycle;
      tlast_pointer++;
    end
    accepted_beats++;
    entry_beats++;
  endtask

  function automatic int gap_before(input int beat);
    int position;
    if (!gaps_enabled)
      return 0;
    position = beat % 64;
    if (position >= 60 || position == 0)
      return ($urandom_range(1, 0) != 0) ? $urandom_range(7, 1) : 0;
    if (beat == 517)
      return 300;
    return ($urandom_range(3, 0) == 0) ? $urandom_range(4, 1) : 0;
  endfunction

  // Starts a quarter period after a core_clk edge and returns a quarter period
  // after the edge that took the last beat, so entries can follow back to back.
  task automatic play_entry(input int index);
    logic [63:0]  entry;
    logic [259:0] sample;
    int           snapshot;
    int           first;
    int           count;
    int           beat;
    int           gap;
    int           waited;
    entry       = play_entry_word(index);
    snapshot    = int'(entry[7:0]);
    first       = int'(entry[17:8]);
    count       = int'(entry[28:18]);
    entry_beats = 0;
    for (int k = 0; k < count; k++) begin
      beat = (first + k) % 1024;
      gap  = gap_before(beat);
      if (gap > 0) begin
        s_axis_tvalid <= 1'b0;
        for (int g = 0; g < gap; g++) begin
          for (int w = 0; w < 8; w++)
            s_axis_tdata[32 * w +: 32] <= $urandom;
          s_axis_tuser <= 4'($urandom);
          s_axis_tlast <= 1'($urandom);
          core_step();
        end
      end
      sample = snapshot_beats[1024 * snapshot + beat];
      s_axis_tdata  <= sample[255:0];
      s_axis_tuser  <= sample[259:256];
      s_axis_tlast  <= entry[29] && (k == count - 1);
      s_axis_tvalid <= 1'b1;
      waited = 0;
      do begin
        core_step();
        waited++;
        if (waited > RESULT_TIMEOUT) begin
          fail($sformatf("ingest stalled for %0d cycles at entry %0d beat %0d", waited, index, beat));
          finish_run();
        end
      end while (ingest_ready !== 1'b1);
      note_accept();
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast  <= 1'b0;
  endtask

  task automatic idle_ingest();
    s_axis_tvalid <= 1'b0;
    s_axis_tlast  <= 1'b0;
  endtask

  // =========================================================================
  // AXI4-Lite master
  // =========================================================================
  // Tasks begin at the lite edge where the previous transfer on their channel
  // ended, so back-to-back accesses leave no idle cycle.
  always @(posedge s_axil_aclk) begin
    write_idle <= write_pending ? 0 : write_idle + 1;
    read_idle  <= read_pending ? 0 : read_idle + 1;
    if (run_started && s_axil_aresetn && lite_pin_delay == 3'b111) begin
      if (bvalid_seen === 1'b1 && write_idle >= 2)
        fail("s_axil_bvalid with no write outstanding");
      if (rvalid_seen === 1'b1 && read_idle >= 2)
        fail("s_axil_rvalid with no read outstanding");
    end
  end

  task automatic lite_align();
    write_edge_time = $realtime;
    read_edge_time  = $realtime;
  endtask

  task automatic lite_write(input logic [15:0] address, input logic [31:0] data,
                            output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit finished;
    int waited;
    while (write_busy)
      lite_step();
    write_busy = 1'b1;
    if ($realtime != write_edge_time)
      lite_step();
    s_axil_awaddr  <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata   <= data;
    s_axil_wvalid  <= 1'b1;
    s_axil_bready  <= 1'b1;
    write_pending = 1'b1;
    address_done  = 1'b0;
    data_done     = 1'b0;
    finished      = 1'b0;
    response      = RESP_NONE;
    waited        = 0;
    while (!finished) begin
      lite_step();
      waited++;
      if (!s_axil_aresetn) begin
        finished = 1'b1;
      end else begin
        if (bvalid_seen === 1'b1) begin
          if (!(address_done && data_done))
            fail($sformatf("write %h: bvalid before the address and data were taken", address));
          response = bresp_seen;
          finished = 1'b1;
        end
        if (!address_done && awready_seen === 1'b1)
          address_done = 1'b1;
        if (!data_done && wready_seen === 1'b1)
          data_done = 1'b1;
        if (address_done)
          s_axil_awvalid <= 1'b0;
        if (data_done)
          s_axil_wvalid <= 1'b0;
        if (reset_after_aw && address_done && data_done) begin
          reset_after_aw = 1'b0;
          s_axil_aresetn <= 1'b0;
        end
        if (waited > LITE_TIMEOUT) begin
          fail($sformatf("write %h: no response", address));
          finished = 1'b1;
        end
      end
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    s_axil_bready  <= 1'b0;
    write_pending   = 1'b0;
    write_edge_time = $realtime;
    write_busy      = 1'b0;
  endtask

  task automatic lite_read(input logic [15:0] address, output logic [31:0] data,
                           output logic [1:0] response);
    bit address_done;
    bit finished;
    int waited;
    int delay;
    logic [33:0] seen;
    while (read_busy)
      lite_step();
    read_busy = 1'b1;
    if ($realtime != read_edge_time)
      lite_step();
    delay = (read_delay_max > 0) ? $urandom_range(read_delay_max, 0) : 0;
    s_axil_araddr  <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready  <= (delay == 0);
    read_pending = 1'b1;
    read_ar_done = 1'b0;
    address_done = 1'b0;
    finished     = 1'b0;
    response     = RESP_NONE;
    data         = '0;
    seen         = '0;
    waited       = 0;
    while (!finished) begin
      lite_step();
      waited++;
      if (!s_axil_aresetn) begin
        finished = 1'b1;
      end else begin
        if (rvalid_seen === 1'b1) begin
          if (!address_done)
            fail($sformatf("read %h: rvalid before the address was taken", address));
          if (read_r_time < read_ar_time)
            read_r_time = $realtime;
          if (seen[33] && seen[31:0] !== rdata_seen)
            fail($sformatf("read %h: rdata changed while rready was low", address));
          seen = {1'b1, rresp_seen[0], rdata_seen};
          if (s_axil_rready) begin
            response = rresp_seen;
            data     = rdata_seen;
            finished = 1'b1;
          end else if (delay > 0) begin
            delay--;
            if (delay == 0)
              s_axil_rready <= 1'b1;
          end
        end
        if (!address_done && arready_seen === 1'b1) begin
          address_done   = 1'b1;
          read_ar_done   = 1'b1;
          read_ar_time   = $realtime;
          read_ar_cycle  = cycle;
          s_axil_arvalid <= 1'b0;
        end
        if (waited > LITE_TIMEOUT) begin
          fail($sformatf("read %h: no response", address));
          finished = 1'b1;
        end
      end
    end
    s_axil_arvalid <= 1'b0;
    s_axil_rready  <= 1'b0;
    read_pending   = 1'b0;
    read_edge_time = $realtime;
    read_busy      = 1'b0;
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data,
                              input logic [1:0] expected);
    logic [1:0] response;
    lite_write(address, data, response);
    if (response !== expected)
      fail($sformatf("write %h: response %b, expected %b", address, response, expected));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value,
                             input logic [31:0] mask, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    lite_read(address, data, response);
    if (response !== expected)
      fail($sformatf("read %h: response %b, expected %b", address, response, expected));
    else if (expected == RESP_OKAY && (data & mask) !== (value & mask))
      fail($sformatf("read %h: %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    lite_read(REG_STATUS, status, response);
    if (response !== RESP_OKAY)
      fail($sformatf("STATUS read: response %b", response));
  endtask

  // =========================================================================
  // Weights
  // =========================================================================
  task automatic load_word(input int partition, input int address, input logic [127:0] word,
                           input bit shuffle);
    int order [5];
    int pick;
    int swap;
    for (int k = 0; k < 5; k++)
      order[k] = k;
    if (shuffle) begin
      for (int k = 4; k > 0; k--) begin
        pick = $urandom_range(k, 0);
        swap = order[k];
        order[k] = order[pick];
        order[pick] = swap;
      end
    end
    for (int k = 0; k < 5; k++) begin
      if (order[k] == 0)
        expect_write(REG_WGT_ADDR, {22'h0, 2'(partition), 8'(address)}, RESP_OKAY);
      else
        expect_write(REG_WGT_LANE + 16'(4 * (order[k] - 1)), word[32 * (order[k] - 1) +: 32],
                     RESP_OKAY);
    end
    expect_write(REG_WGT_COMMIT, $urandom, RESP_OKAY);
  endtask

  task automatic load_updates(input int phase, input bit shuffle);
    logic [255:0] update;
    for (int u = 0; u < update_count; u++) begin
      update = run_data[RUN_UPDATE + u];
      if (int'(update[143:140]) == phase)
        load_word(int'(update[137:136]), int'(update[135:128]), update[127:0], shuffle);
    end
  endtask

  task automatic load_weights(input bit shuffle);
    for (int sector = 0; sector < 16; sector++) begin
      if (sector_mask[sector]) begin
        for (int partition = 0; partition < 4; partition++)
          for (int address = 16 * sector; address < 16 * sector + 16; address++)
            load_word(partition, address, weights[256 * partition + address], shuffle);
      end
    end
    load_updates(0, shuffle);
  endtask

  // =========================================================================
  // Register checks
  // =========================================================================
  task automatic check_history(input int entry);
    for (int word = 0; word < 8; word++)
      expect_read(REG_HISTORY + 16'(32 * entry + 4 * word), history_entry_word(entry, word),
                  '1, RESP_OKAY);
  endtask

  task automatic check_final();
    logic [31:0] status;
    wait_sets(expected_count, "end of run");
    repeat (32) core_step();
    read_status(status);
    if (status !== final_registers[31:0])
      fail($sformatf("final STATUS %h, expected %h", status, final_registers[31:0]));
    expect_read(REG_HIST_COUNT, {16'h0, final_registers[47:32]}, '1, RESP_OKAY);
    for (int entry = 0; entry < 64; entry++) begin
      if (history_valid[entry])
        check_history(entry);
    end
    if (expected_count > 0) begin
      for (int k = 0; k < 16; k++) begin
        int entry;
        entry = $urandom_range(255, 0);
        expect_read(REG_SECTOR + 16'(4 * entry), table_entry(expected_count - 1, entry), '1,
                    RESP_OKAY);
      end
    end
  endtask

  // Sector reads may see the table of the latest finished coarse stage or, just
  // after a tlast, the one before it.
  task automatic check_tables_during();
    logic [31:0] data;
    logic [1:0]  response;
    int          entry;
    int          done_before;
    int          done_after;
    int          set;
    int          word;
    bit          match;
    while (tables_running) begin
      entry  = $urandom_range(255, 0);
      done_before = tlast_pointer;
      lite_read(REG_SECTOR + 16'(4 * entry), data, response);
      done_after  = tlast_pointer;
      if (response !== RESP_OKAY)
        fail($sformatf("sector %0d read during traffic: response %b", entry, response));
      else if (done_before > 1 || (done_before == 1 && cycle - tlast_cycle[0] >= 1000)) begin
        match = 1'b0;
        for (int k = done_before - 2; k < done_after; k++) begin
          if (k >= 0 && (k >= done_before - 1 || cycle - tlast_cycle[done_before - 1] < 1000))
            if (table_entry(k, entry) === data)
              match = 1'b1;
        end
        if (!match)
          fail($sformatf("sector %0d read during traffic: %h matches no finished table",
                         entry, data));
      end
      if (expected_index > 0) begin
        set  = $urandom_range(expected_index - 1, 0);
        word = $urandom_range(7, 0);
        if (!set_loose(set)) begin
          expect_read(REG_HISTORY + 16'(32 * (int'(set_sequence(set)) % 64) + 4 * word),
                      history_from_beat(expected_beat(set, word)), '1, RESP_OKAY);
        end
      end
    end
  endtask

  task automatic check_register_map();
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] value;
    logic [15:0] unmapped [12];
    logic [15:0] read_only [8];

    unmapped  = '{16'h0014, 16'h0018, 16'h001C, 16'h0028, 16'h002C, 16'h0040,
                  16'h0100, 16'h0FFC, 16'h1400, 16'h1FFC, 16'h2800, 16'hFFFC};
    read_only = '{REG_ID, REG_STATUS, REG_BIST_FAIL, REG_HIST_COUNT, 16'h1000, 16'h13FC,
                  16'h2000, 16'h27FC};

    expect_read(REG_ID, ID_VALUE, '1, RESP_OKAY);
    for (int low = 1; low < 4; low++)
      expect_read(REG_ID + 16'(low), ID_VALUE, '1, RESP_OKAY);
    expect_read(REG_STATUS, 32'h0, '1, RESP_OKAY);
    expect_read(REG_HIST_COUNT, 32'h0, '1, RESP_OKAY);
    expect_read(REG_BIST_FAIL, 32'h0, '1, RESP_OKAY);

    foreach (unmapped[k]) begin
      expect_read(unmapped[k], 32'h0, 32'h0, RESP_DECERR);
      expect_write(unmapped[k], $urandom, RESP_DECERR);
    end
    foreach (read_only[k])
      expect_write(read_only[k], $urandom, RESP_DECERR);
    expect_read(REG_ID, ID_VALUE, '1, RESP_OKAY);
    expect_read(REG_STATUS, 32'h0, '1, RESP_OKAY);
    expect_read(REG_HIST_COUNT, 32'h0, '1, RESP_OKAY);

    expect_write(REG_WGT_ADDR, 32'hFFFF_FFFF, RESP_OKAY);
    expect_read(REG_WGT_ADDR, 32'h0000_03FF, '1, RESP_OKAY);
    for (int lane = 0; lane < 4; lane++) begin
      value = $urandom;
      expect_write(REG_WGT_LANE + 16'(4 * lane) + 16'(lane), value, RESP_OKAY);
      expect_read(REG_WGT_LANE + 16'(4 * lane), value, '1, RESP_OKAY);
    end
    value = 32'($urandom_range(1023, 0));
    expect_write(REG_WGT_ADDR + 16'h3, value, RESP_OKAY);
    expect_read(REG_WGT_ADDR, value, '1, RESP_OKAY);

    // reads of write-only registers: any response, as long as one comes
    lite_read(REG_BIST_CTRL, data, response);
    if (response === RESP_NONE)
      fail("BIST_CTRL read: no response");
    lite_read(REG_WGT_COMMIT, data, response);
    if (response === RESP_NONE)
      fail("WGT_COMMIT read: no response");
    expect_read(REG_STATUS, 32'h0, '1, RESP_OKAY);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================
  task automatic core_reset_pulse(input int which);
    logic [31:0]  data;
    logic [1:0]   response;
    logic [255:0] update;
    bit           found;

    // read of a core register in flight when the reset starts
    read_r_time  = 0.0;
    read_ar_done = 1'b0;
    fork
      lite_read(REG_HISTORY, data, response);
      begin
        wait (read_ar_done);
        core_step();
        core_rst_n <= 1'b0;
      end
    join
    wait (core_pin_delay == 3'b000);
    if (response === RESP_OKAY && read_r_time > core_act_time + 2.0 * period_ns)
      fail("read in flight at the core reset answered OKAY after the reset began");
    else if (response !== RESP_OKAY && response !== RESP_SLVERR)
      fail($sformatf("read in flight at the core reset: response %b", response));

    // core targets refuse, lite targets answer
    expect_read(REG_ID, ID_VALUE, '1, RESP_OKAY);
    expect_read(REG_STATUS, 32'h0, 32'h0, RESP_SLVERR);
    expect_read(REG_HIST_COUNT, 32'h0, 32'h0, RESP_SLVERR);
    expect_read(REG_SECTOR + 16'h0104, 32'h0, 32'h0, RESP_SLVERR);
    if (which == 0) begin
      found = 1'b0;
      for (int u = 0; u < update_count; u++) begin
        update = run_data[RUN_UPDATE + u];
        if (update[143:140] == 4'd2) begin
          found = 1'b1;
          expect_write(REG_WGT_ADDR, {22'h0, update[137:136], update[135:128]}, RESP_OKAY);
          for (int lane = 3; lane >= 0; lane--)
            expect_write(REG_WGT_LANE + 16'(4 * lane), update[32 * lane +: 32], RESP_OKAY);
          expect_write(REG_WGT_COMMIT, 32'h1, RESP_SLVERR);
          expect_read(REG_WGT_LANE + 16'h8, update[95:64], '1, RESP_OKAY);
        end
      end
      if (!found)
        fail("core_reset case has no staged word");
      expect_write(REG_BIST_CTRL, 32'h1, RESP_SLVERR);
    end
    check_staged();
    expect_read(REG_ID, ID_VALUE, '1, RESP_OKAY);
    repeat (40) core_step();

    // release, then a core access in the first lite cycle after it
    core_rst_n <= 1'b1;
    repeat (2) core_step();
    lite_step();
    lite_align();
    if (which == 0) begin
      expect_read(REG_STATUS, 32'h0, '1, RESP_OKAY);
    end else begin
      fork
        expect_write(REG_WGT_COMMIT, 32'h1, RESP_OKAY);
        expect_read(REG_HIST_COUNT, 32'h0, '1, RESP_OKAY);
      join
    end
    core_resets++;
    core_step();
  endtask

  // With the engine idle and every result sent, a core reset of eight cycles.
  // The tables keep their contents, and SECTOR still reads the one of the
  // latest finished coarse stage.
  task automatic sector_after_reset();
    int entry;
    core_rst_n <= 1'b0;
    repeat (8) core_step();
    core_rst_n <= 1'b1;
    core_resets++;
    repeat (4) core_step();
    lite_step();
    lite_align();
    for (int k = 0; k < 16; k++) begin
      entry = $urandom_range(255, 0);
      expect_read(REG_SECTOR + 16'(4 * entry), table_entry(expected_count - 1, entry), '1,
                  RESP_OKAY);
    end
  endtask

  // The word staged during the first core reset stays staged for the rest of the run.
  task automatic check_staged();
    logic [255:0] update;
    for (int u = 0; u < update_count; u++) begin
      update = run_data[RUN_UPDATE + u];
      if (update[143:140] == 4'd2) begin
        expect_read(REG_WGT_ADDR, {22'h0, update[137:136], update[135:128]}, '1, RESP_OKAY);
        for (int lane = 0; lane < 4; lane++)
          expect_read(REG_WGT_LANE + 16'(4 * lane), update[32 * lane +: 32], '1, RESP_OKAY);
      end
    end
  endtask

  // Core reset after a partial snapshot. The source keeps the next beat valid
  // through the reset, so it opens what the engine must drop up to its tlast.
  task automatic core_reset_holding(input int next_index);
    logic [63:0]  entry;
    logic [259:0] sample;
    int           held;
    entry  = play_entry_word(next_index);
    sample = snapshot_beats[1024 * int'(entry[7:0]) + int'(entry[17:8])];
    core_rst_n <= 1'b0;
    held = 0;
    while (core_pin_delay != 3'b000) begin
      core_step();
      held++;
    end

    // beat 501 waits at the port from here to the release
    s_axis_tdata  <= sample[255:0];
    s_axis_tuser  <= sample[259:256];
    s_axis_tlast  <= 1'b0;
    s_axis_tvalid <= 1'b1;
    while (held < CORE_HOLD_RESET) begin
      core_step();
      held++;
    end
    core_rst_n <= 1'b1;
    core_resets++;
    repeat (2) core_step();
    $display("core reset of %0d cycles with beat %0d held at the port", held, int'(entry[17:8]));
  endtask

  // Commit a word, then reset the lite side right after the commit is taken.
  task automatic lite_reset_pulse();
    logic [255:0] update;
    logic [31:0]  data;
    logic [1:0]   read_response;
    logic [1:0]   response;
    logic [31:0]  status;
    int           edges;
    int           polls;

    update = '0;
    for (int u = 0; u < update_count; u++)
      if (run_data[RUN_UPDATE + u][143:140] == 4'd1)
        update = run_data[RUN_UPDATE + u];
    expect_write(REG_WGT_ADDR, {22'h0, update[137:136], update[135:128]}, RESP_OKAY);
    for (int lane = 0; lane < 4; lane++)
      expect_write(REG_WGT_LANE + 16'(4 * lane), update[32 * lane +: 32], RESP_OKAY);

    fork
      lite_read(REG_HISTORY + 16'h0040, data, read_response);
      begin
        reset_after_aw = 1'b1;
        lite_write(REG_WGT_COMMIT, 32'h1, response);
        if (response !== RESP_NONE && response !== RESP_OKAY)
          fail($sformatf("WGT_COMMIT at the lite reset: response %b", response));
      end
    join

    edges = 0;
    while (edges < 12) begin
      lite_step();
      edges++;
    end
    s_axil_aresetn <= 1'b1;
    repeat (2) lite_step();
    lite_align();
    fork
      expect_read(REG_ID, ID_VALUE, '1, RESP_OKAY);
      expect_write(REG_WGT_LANE + 16'h4, 32'h1234_5678, RESP_OKAY);
    join
    expect_read(REG_WGT_ADDR, 32'h0, '1, RESP_OKAY);
    expect_read(REG_WGT_LANE, 32'h0, '1, RESP_OKAY);
    expect_read(REG_WGT_LANE + 16'h4, 32'h1234_5678, '1, RESP_OKAY);
    expect_read(REG_WGT_LANE + 16'h8, 32'h0, '1, RESP_OKAY);
    expect_read(REG_WGT_LANE + 16'hC, 32'h0, '1, RESP_OKAY);

    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[STATUS_WGT_PENDING] && polls < 100);
    if (status[STATUS_WGT_PENDING])
      fail("wgt_pending stays set after the lite reset");
  endtask

  // s_axil_aclk edges over a number of core cycles
  task automatic count_lite_edges(input int cycles, output int edges);
    int start_edges;
    start_edges = lite_edges;
    repeat (cycles) core_step();
    edges = lite_edges - start_edges;
  endtask

  // Both resets in each order. The lite_clk divider is reset while both are
  // asserted and runs again as soon as either is released. Only core_step is
  // used while the lite clock may be stopped.
  task automatic both_resets();
    int edges;

    // core first, lite released first
    expect_write(REG_WGT_LANE + 16'h4, 32'hA5C3_0F96, RESP_OKAY);
    core_rst_n <= 1'b0;
    count_lite_edges(24, edges);
    if (edges < 10)
      fail($sformatf("%0d s_axil_aclk edges in 24 cycles of a core reset alone", edges));
    s_axil_aresetn <= 1'b0;
    repeat (16) core_step();
    count_lite_edges(24, edges);
    if (edges < 10)
      fail($sformatf("%0d s_axil_aclk edges in 24 cycles with both resets asserted", edges));
    s_axil_aresetn <= 1'b1;
    repeat (8) core_step();
    count_lite_edges(24, edges);
    if (edges < 10) begin
      fail($sformatf("%0d s_axil_aclk edges in 24 cycles after the AXI4-Lite reset was released during a core reset",
                     edges));
      finish_run();
    end
    lite_step();
    lite_align();
    expect_read(REG_ID, ID_VALUE, '1, RESP_OKAY);
    expect_read(REG_WGT_LANE + 16'h4, 32'h0, '1, RESP_OKAY);
    expect_read(REG_STATUS, 32'h0, 32'h0, RESP_SLVERR);
    core_rst_n <= 1'b1;
    core_resets++;
    repeat (4) core_step();
    lite_step();
    lite_align();
    expect_read(REG_STATUS, 32'h0, '1, RESP_OKAY);
    expect_read(REG_HIST_COUNT, 32'h0, '1, RESP_OKAY);

    // lite first, core released first
    expect_write(REG_WGT_ADDR, 32'h0000_0155, RESP_OKAY);
    s_axil_aresetn <= 1'b0;
    count_lite_edges(24, edges);
    if (edges < 10)
      fail($sformatf("%0d s_axil_aclk edges in 24 cycles of an AXI4-Lite reset alone", edges));
    core_rst_n <= 1'b0;
    repeat (16) core_step();
    count_lite_edges(24, edges);
    if (edges < 10)
      fail($sformatf("%0d s_axil_aclk edges in 24 cycles with both resets asserted", edges));
    core_rst_n <= 1'b1;
    core_resets++;
    repeat (8) core_step();
    count_lite_edges(24, edges);
    if (edges < 10) begin
      fail($sformatf("%0d s_axil_aclk edges in 24 cycles after the core reset was released during an AXI4-Lite reset",
                     edges));
      finish_run();
    end
    s_axil_aresetn <= 1'b1;
    repeat (2) lite_step();
    lite_align();
    expect_read(REG_ID, ID_VALUE, '1, RESP_OKAY);
    expect_read(REG_WGT_ADDR, 32'h0, '1, RESP_OKAY);
    expect_read(REG_STATUS, 32'h0, '1, RESP_OKAY);
  endtask

  // =========================================================================
  // BIST
  // =========================================================================
  task automatic bist_refused_during(input int index);
    logic [31:0] status;
    fork
      play_entry(index);
      begin
        while (entry_beats < 300)
          core_step();
        expect_write(REG_BIST_CTRL, 32'h1, RESP_OKAY);
        read_status(status);
        if (!status[STATUS_REFUSED] || status[STATUS_BIST_BUSY] || !status[STATUS_BUSY])
          fail($sformatf("BIST start during ingest: STATUS %h", status));
      end
    join
    idle_ingest();
    expect_write(REG_BIST_CTRL, 32'h1, RESP_OKAY);
    read_status(status);
    if (!status[STATUS_REFUSED] || status[STATUS_BIST_BUSY] || !status[STATUS_BUSY])
      fail($sformatf("BIST start during a pass: STATUS %h", status));
  endtask

  task automatic bist_before(input int index);
    logic [31:0] status;
    longint      start_cycle;
    longint      busy_cycle;
    int          polls;

    wait_sets(expected_index_for_entry(index), "before BIST");
    repeat (64) core_step();
    read_status(status);
    if (status[STATUS_BUSY] || !status[STATUS_REFUSED] || status[STATUS_BIST_DONE])
      fail($sformatf("idle before BIST: STATUS %h", status));
    expect_write(REG_BIST_CTRL, 32'h0, RESP_OKAY);
    read_status(status);
    if (status[STATUS_BIST_BUSY] || !status[STATUS_REFUSED])
      fail($sformatf("BIST_CTRL write of 0 changed STATUS to %h", status));

    expect_write(REG_BIST_CTRL, 32'h1, RESP_OKAY);
    start_cycle = cycle;
    read_status(status);
    busy_cycle = read_ar_cycle;
    if (!status[STATUS_BIST_BUSY] || status[STATUS_REFUSED] || status[STATUS_BIST_DONE])
      fail($sformatf("BIST start when idle: STATUS %h", status));

    last_accept = 0;
    core_step();
    fork
      play_entry(index);
      begin
        polls = 0;
        do begin
          read_status(status);
          if (status[STATUS_BIST_BUSY])
            busy_cycle = read_ar_cycle;
          polls++;
        end while (status[STATUS_BIST_BUSY] && polls < 20000);
        if (status[STATUS_BIST_BUSY])
          fail("BIST never finished");
      end
    join
    idle_ingest();
    if (last_accept <= busy_cycle)
      fail($sformatf("beat taken at cycle %0d while BIST was busy at cycle %0d",
                     last_accept, busy_cycle));
    if (last_accept < start_cycle + BIST_MIN)
      fail($sformatf("beat taken %0d cycles after the BIST start", last_accept - start_cycle));
    $display("BIST ran about %0d core cycles", busy_cycle - start_cycle);

    read_status(status);
    if (!status[STATUS_BIST_DONE] || status[STATUS_BIST_FAIL] || status[STATUS_BIST_BUSY]
        || status[STATUS_REFUSED])
      fail($sformatf("after BIST: STATUS %h", status));
    expect_read(REG_BIST_FAIL, 32'h0, '1, RESP_OKAY);
  endtask

  function automatic int expected_index_for_entry(input int index);
    int count;
    count = 0;
    for (int k = 0; k < expected_count; k++)
      if (set_entry(k) < index)
        count = k + 1;
    return count;
  endfunction

  // =========================================================================
  // STATUS.busy while snapshots are outstanding
  // =========================================================================
  int busy_reads   = 0;
  int busy_checked = 0;

  // A STATUS read that starts after a snapshot's first beat and ends before
  // its last result beat must show busy. Reads run back to back so that some
  // land where one pass has started and the one before has no results yet.
  task automatic watch_busy();
    logic [31:0] status;
    longint      start;
    bit          owed;
    int          owed_set;
    while (expected_index < expected_count) begin
      start = cycle;
      read_status(status);
      busy_reads++;
      owed     = 1'b0;
      owed_set = -1;
      for (int set = 0; set < expected_count; set++) begin
        if (!owed && first_cycle[set] != 0 && first_cycle[set] + 2 < start
            && done_cycle[set] == 0) begin
          owed     = 1'b1;
          owed_set = set;
        end
      end
      if (owed) begin
        busy_checked++;
        if (!status[STATUS_BUSY])
          fail($sformatf("STATUS %h read from cycle %0d to %0d shows idle with set %0d outstanding",
                         status, start, cycle, owed_set));
      end
    end
    $display("busy watch: %0d STATUS reads, %0d with a snapshot outstanding", busy_reads,
             busy_checked);
    if (busy_checked < 100)
      fail($sformatf("busy watch: only %0d STATUS reads with a snapshot outstanding", busy_checked));
  endtask

  // =========================================================================
  // Recovery run
  // =========================================================================
  bit commits_running = 1'b0;

  // One staged word committed again and again. It is the base word already in
  // the table, so every result stays exact while each commit borrows a cycle.
  task automatic commit_burst();
    int          sector;
    int          address;
    longint      first;
    sector = 0;
    while (sector < 15 && !sector_mask[sector])
      sector++;
    address = 16 * sector;
    commits_running = 1'b1;
    expect_write(REG_WGT_ADDR, {22'h0, 2'd0, 8'(address)}, RESP_OKAY);
    for (int lane = 0; lane < 4; lane++)
      expect_write(REG_WGT_LANE + 16'(4 * lane), weights[address][32 * lane +: 32], RESP_OKAY);
    first = cycle;
    disturbance_start = cycle;
    disturbance_end   = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int k = 0; k < COMMIT_COUNT; k++)
      expect_write(REG_WGT_COMMIT, 32'h1, RESP_OKAY);
    disturbance_end = cycle;
    commits_running = 1'b0;
    $display("%0d commits from cycle %0d to %0d, %0d sets out by then", COMMIT_COUNT, first, cycle,
             expected_index);
  endtask

  // History reads around the history writes. A read of the latest finished
  // entry must be exact. A read of the next entry must be exact once its first
  // result beat has been out for two cycles, and may return anything before.
  task automatic poll_history();
    logic [31:0] data;
    logic [1:0]  response;
    int          set;
    int          word;
    bit          known;
    while (poll_running) begin
      while (probe_active)
        lite_step();
      repeat ($urandom_range(2, 0))
        lite_step();
      known = 1'($urandom_range(1, 0));
      word  = $urandom_range(7, 0);
      set   = known ? expected_index - 1 : expected_index;
      if (set >= 0 && set < expected_count) begin
        lite_read(REG_HISTORY + 16'(32 * (int'(set_sequence(set)) % 64) + 4 * word), data, response);
        poll_reads++;
        if (valid_cycle[set] != 0 && read_ar_cycle >= valid_cycle[set] - 4
            && read_ar_cycle <= valid_cycle[set] + 4)
          poll_near_write++;
        if (response !== RESP_OKAY)
          fail($sformatf("history read of set %0d: response %b", set, response));
        else if ((known || (valid_cycle[set] != 0 && read_ar_cycle >= valid_cycle[set] + 2))
                 && data !== history_from_beat(expected_beat(set, word)))
          fail($sformatf("history read of set %0d word %0d at cycle %0d: %h, expected %h", set,
                         word, read_ar_cycle, data, history_from_beat(expected_beat(set, word))));
      end else begin
        lite_step();
      end
    end
  endtask

  // The long hold leaves WAITING_PASSES complete snapshots waiting. Once the
  // held results are out the passes run back to back, and the next first beat
  // waits until they hold no more than ADMIT_LIMIT cycles of work.
  task automatic check_admission();
    int     admitted;
    longint waited;
    longint low;
    longint high;
    admitted = held_set + 1;
    while (admitted < expected_count && first_cycle[admitted] <= disturbance_end)
      admitted++;
    if (held_set < 0 || admitted + 1 >= expected_count
        || held_set + WAITING_PASSES >= expected_count) begin
      fail("admission: the hold never took place");
      return;
    end
    if (tlast_cycle[held_set + WAITING_PASSES] == 0
        || tlast_cycle[held_set + WAITING_PASSES] >= disturbance_end
        || valid_cycle[held_set + 1] <= disturbance_end)
      fail($sformatf("admission: sets %0d to %0d were not all waiting at the release",
                     held_set + 1, held_set + WAITING_PASSES));
    waited = first_cycle[admitted] - done_cycle[held_set];
    low    = ADMIT_WAIT - 8;
    high   = ADMIT_WAIT + 64;
    $display("admission: set %0d out at cycle %0d, set %0d first beat at cycle %0d (%0d later, %0d expected)",
             held_set, done_cycle[held_set], admitted, first_cycle[admitted], waited, ADMIT_WAIT);
    if (waited < low || waited > high)
      fail($sformatf("admission: first beat %0d cycles after the held results, expected %0d to %0d",
                     waited, low, high));
  endtask

  // Results held with two passes waiting and no ingest, then drained
  task automatic final_probe();
    logic [31:0] status;
    int          outstanding;
    bit          bist_tried;
    repeat (200) core_step();
    if (!hold_armed || result_valid !== 1'b1 || expected_count - expected_index != 3)
      fail($sformatf("final hold: %0d sets outstanding, m_axis_tvalid %b",
                     expected_count - expected_index, result_valid));
    read_status(status);
    if (!status[STATUS_BUSY] || status[STATUS_BIST_BUSY])
      fail($sformatf("results held with passes waiting: STATUS %h", status));
    expect_write(REG_BIST_CTRL, 32'h1, RESP_OKAY);
    read_status(status);
    if (!status[STATUS_BUSY] || !status[STATUS_REFUSED] || status[STATUS_BIST_BUSY])
      fail($sformatf("BIST start with passes waiting: STATUS %h", status));

    hold_forever = 1'b0;
    hold_left    = 0;
    bist_tried   = 1'b0;
    while (expected_index < expected_count) begin
      outstanding = expected_count - expected_index;
      read_status(status);
      if (expected_index < expected_count && !status[STATUS_BUSY])
        fail($sformatf("STATUS.busy low with %0d result sets outstanding",
                       outstanding));
      if (!bist_tried && expected_count - expected_index >= 2) begin
        bist_tried = 1'b1;
        expect_write(REG_BIST_CTRL, 32'h1, RESP_OKAY);
        read_status(status);
        if (!status[STATUS_REFUSED] || status[STATUS_BIST_BUSY])
          fail($sformatf("BIST start during the drain: STATUS %h", status));
      end
    end
    repeat (64) core_step();
    read_status(status);
    if (status[STATUS_BUSY])
      fail($sformatf("STATUS.busy still set when idle: %h", status));
  endtask

  // =========================================================================
  // Stream
  // =========================================================================
  task automatic play_stream();
    logic [63:0] entry;
    int          code;
    int          param;
    int          segment_first;

    core_step();
    count_stalls = 1'b1;
    for (int index = 0; index < play_count; index++) begin
      entry = play_entry_word(index);
      entry_beats = 0;
      code  = int'(entry[39:32]);
      param = int'(entry[47:40]);
      case (code)
        EVENT_CORE_RESET: begin
          play_entry(index);
          idle_ingest();
          if (param != 255) begin
            segment_first = expected_index;
            while (segment_first > 0 && set_segment(segment_first - 1) == core_segment)
              segment_first--;
            wait_sets(segment_first + param, "before core reset");
          end
          core_reset_pulse(core_resets);
        end
        EVENT_WEIGHTS: begin
          fork
            play_entry(index);
            load_updates(1, 1'b1);
          join
          expect_write(REG_WGT_COMMIT, 32'h0, RESP_OKAY);
          core_step();
        end
        EVENT_LITE_RESET: begin
          fork
            play_entry(index);
            begin
              while (entry_beats < 200)
                core_step();
              lite_reset_pulse();
            end
          join
          core_step();
        end
        EVENT_BIST_REFUSED: begin
          bist_refused_during(index);
          core_step();
        end
        EVENT_BIST: begin
          idle_ingest();
          bist_before(index);
          core_step();
        end
        EVENT_RELOAD: begin
          idle_ingest();
          load_weights(1'b0);
          core_step();
          play_entry(index);
        end
        EVENT_CORE_HOLD: begin
          play_entry(index);
          idle_ingest();
          segment_first = expected_index;
          while (segment_first > 0 && set_segment(segment_first - 1) == core_segment)
            segment_first--;
          wait_sets(segment_first + param, "before core reset");
          core_reset_holding(index + 1);
        end
        EVENT_COMMITS: begin
          fork
            commit_burst();
          join_none
          play_entry(index);
        end
        EVENT_HOLD: begin
          wait (!commits_running);
          hold_left    = HOLD_CYCLES;
          hold_forever = 1'b0;
          hold_set     = expected_index_for_entry(index) - 1;
          play_entry(index);
        end
        EVENT_FINAL_HOLD: begin
          check_admission();
          poll_running = 1'b0;
          hold_forever = 1'b1;
          hold_set     = expected_index_for_entry(index) - 1;
          play_entry(index);
        end
        EVENT_CHECK_TABLES: begin
          tables_running = 1'b1;
          fork
            begin
              play_entry(index);
              tables_running = 1'b0;
            end
            check_tables_during();
          join
          core_step();
        end
        default: play_entry(index);
      endcase
    end
    idle_ingest();
    count_stalls = 1'b0;
  endtask

  // =========================================================================
  // Test mode clocking
  // =========================================================================
  bit      scan_counting = 1'b0;
  int      scan_pulses   = 0;
  int      lite_pulses   = 0;
  realtime lite_previous = -1.0;
  realtime lite_spacing  = 0.0;
  int      uneven        = 0;

  always @(posedge scan_clk) begin
    if (scan_counting)
      scan_pulses++;
  end

  always @(posedge s_axil_aclk) begin
    if (scan_counting) begin
      lite_pulses++;
      if (lite_previous >= 0.0 && ($realtime - lite_previous < lite_spacing - 0.01
                                   || $realtime - lite_previous > lite_spacing + 0.01))
        uneven++;
      lite_previous = $realtime;
    end
  end

  // Domain-0 pulses (s_axil_aclk) against scan_clk over whole scan periods,
  // counted between falling edges so no window edge meets a pulse.
  task automatic count_scan_pulses(input bit shift, input int periods);
    int expected;
    repeat (10) @(negedge scan_clk);
    lite_spacing  = shift ? SCAN_PHASES * 5.0 : 5.0;
    lite_previous = -1.0;
    scan_pulses   = 0;
    lite_pulses   = 0;
    uneven        = 0;
    scan_counting = 1'b1;
    repeat (periods) @(negedge scan_clk);
    scan_counting = 1'b0;
    expected = shift ? periods / SCAN_PHASES : periods;
    $display("%s: %0d s_axil_aclk pulses in %0d scan_clk cycles, %0d uneven gaps",
             shift ? "shift" : "capture", lite_pulses, scan_pulses, uneven);
    if (scan_pulses != periods || lite_pulses != expected || uneven != 0)
      fail($sformatf("%s: %0d domain-0 pulses in %0d scan_clk cycles (expected %0d), %0d uneven",
                     shift ? "shift" : "capture", lite_pulses, scan_pulses, expected, uneven));
  endtask

  task automatic scan_clocking();
    int waited;
    run_started = 1'b0;
    @(negedge scan_clk);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    count_scan_pulses(1'b1, 20 * SCAN_PHASES);
    scan_en = 1'b0;
    count_scan_pulses(1'b0, 40);
    scan_en = 1'b1;
    count_scan_pulses(1'b1, 10 * SCAN_PHASES);

    // both resets on the way out, since shift and capture leave any state
    @(negedge scan_clk);
    scan_en = 1'b0;
    core_step();
    test_mode      = 1'b0;
    core_rst_n     <= 1'b0;
    s_axil_aresetn <= 1'b0;
    repeat (16) core_step();
    run_started = 1'b1;
    core_rst_n     <= 1'b1;
    s_axil_aresetn <= 1'b1;
    waited = lite_edges;
    repeat (40) core_step();
    if (lite_edges - waited < 8) begin
      fail("s_axil_aclk does not run after test mode");
      finish_run();
    end
    lite_step();
    lite_align();
    expect_read(REG_ID, ID_VALUE, '1, RESP_OKAY);
    expect_read(REG_STATUS, 32'h0, '1, RESP_OKAY);
    expect_read(REG_HIST_COUNT, 32'h0, '1, RESP_OKAY);
  endtask

  // =========================================================================
  // Power-up release
  // =========================================================================
  // After the power-up reset the pins are released in the order that
  // +order= names: together, core (core_rst_n first) or lite (s_axil_aresetn
  // first), the second eight cycles after the first. No request is made, so
  // no response may show from the first release on. Run from random power-up
  // states (make bench-power-up), this finds a slave left without its reset.
  task automatic power_up_release();
    string order;
    int    responses;
    if (!$value$plusargs("order=%s", order))
      order = "together";
    if (order != "together" && order != "core" && order != "lite") begin
      fail($sformatf("no such release order: %s", order));
      finish_run();
    end
    responses = 0;
    fork
      begin
        if (order == "lite")
          repeat (8) core_step();
        core_rst_n <= 1'b1;
      end
      begin
        if (order == "core")
          repeat (8) core_step();
        s_axil_aresetn <= 1'b1;
      end
      begin
        repeat (48) begin
          core_step();
          if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
            responses++;
        end
      end
    join
    if (responses > 0)
      fail($sformatf("release %s: s_axil_bvalid or s_axil_rvalid high in %0d of 48 cycles with no request",
                     order, responses));
  endtask

  // =========================================================================
  // Main
  // =========================================================================
  task automatic load_case();
    string path;
    for (int k = 0; k < RUN_WORDS; k++)
      run_data[k] = '0;
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, run_data);
    $readmemh("tests/cases/snapshots.hex", snapshot_beats);
    $readmemh("tests/cases/weight_table.hex", weights);
    play_count      = int'(run_data[RUN_HEADER + 0][15:0]);
    expected_count  = int'(run_data[RUN_HEADER + 1][15:0]);
    sector_mask     = run_data[RUN_HEADER + 2][15:0];
    update_count    = int'(run_data[RUN_HEADER + 3][15:0]);
    history_valid   = run_data[RUN_HEADER + 4][63:0];
    final_registers = run_data[RUN_HEADER + 5][63:0];
    if (play_count == 0 || expected_count == 0 || expected_count > MAX_SETS) begin
      fail($sformatf("no usable case in %s", path));
      finish_run();
    end
    for (int k = 0; k < MAX_SETS; k++) begin
      tlast_cycle[k] = 0;
      first_cycle[k] = 0;
      valid_cycle[k] = 0;
      done_cycle[k]  = 0;
    end
  endtask

  initial begin
    int waited;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME");
      finish_run();
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("probe_release=%d", probe_release));
    if (FINE_MULTS != 4 && FINE_MULTS != 8) begin
      fail($sformatf("FINE_MULTS define is %0d, expected 4 or 8", FINE_MULTS));
      finish_run();
    end
    if (test_name == "bist")
      watchdog_cycles = 300000;
    if (test_name != "scan" && test_name != "power_up")
      load_case();
    $display("test %s: %0d entries, %0d result sets, period %0.4f ns, FINE_MULTS %0d",
             test_name, play_count, expected_count, period_ns, FINE_MULTS);

    // both resets, then the lite clock must come up
    repeat (16) core_step();
    if (test_name == "power_up") begin
      power_up_release();
    end else begin
      core_rst_n     <= 1'b1;
      s_axil_aresetn <= 1'b1;
    end
    waited = 0;
    while (lite_edges < 8 && waited < 200) begin
      core_step();
      waited++;
    end
    if (lite_edges < 8) begin
      fail("s_axil_aclk does not run");
      finish_run();
    end
    lite_step();
    lite_align();
    run_started = 1'b1;

    if (test_name == "scan") begin
      scan_clocking();
      finish_run();
    end
    if (test_name == "power_up") begin
      expect_read(REG_ID, ID_VALUE, '1, RESP_OKAY);
      expect_read(REG_STATUS, 32'h0, '1, RESP_OKAY);
      expect_write(REG_WGT_ADDR, 32'h0000_0155, RESP_OKAY);
      expect_read(REG_WGT_ADDR, 32'h0000_0155, '1, RESP_OKAY);
      finish_run();
    end

    gaps_enabled   = (test_name == "tvalid_gaps");
    tready_pattern = (test_name == "backpressure");
    read_delay_max = (test_name == "registers") ? 3 : 0;

    if (test_name == "registers")
      check_register_map();
    else begin
      expect_read(REG_ID, ID_VALUE, '1, RESP_OKAY);
      expect_read(REG_STATUS, 32'h0, '1, RESP_OKAY);
    end
    load_weights(test_name == "weights");

    if (test_name == "recovery") begin
      poll_running = 1'b1;
      fork
        poll_history();
      join_none
    end
    if (test_name == "workload" || test_name == "backpressure" || test_name == "exponent") begin
      fork
        watch_busy();
      join_none
    end
    play_stream();
    if (test_name == "recovery")
      final_probe();
    check_final();
    if (test_name == "lite_reset")
      both_resets();
    if (test_name == "core_reset")
      sector_after_reset();

    if (test_name == "registers") begin
      for (int entry = 0; entry < 256; entry++)
        expect_read(REG_SECTOR + 16'(4 * entry), table_entry(expected_count - 1, entry), '1,
                    RESP_OKAY);
    end
    if (test_name == "weights") begin
      logic [255:0] update;
      for (int u = 0; u < update_count; u++)
        update = run_data[RUN_UPDATE + u];
      expect_read(REG_WGT_ADDR, {22'h0, update[137:136], update[135:128]}, '1, RESP_OKAY);
      for (int lane = 0; lane < 4; lane++)
        expect_read(REG_WGT_LANE + 16'(4 * lane), update[32 * lane +: 32], '1, RESP_OKAY);
    end

    if (test_name == "recovery") begin
      $display("%0d sets held to the %0d-cycle latency limit, %0d history reads, %0d near a write",
               latency_checked, LATENCY_LIMIT, poll_reads, poll_near_write);
      if (latency_checked < 6)
        fail($sformatf("only %0d sets under the latency limit", latency_checked));
    end

    // Z2 in set 3 takes Z0's slot while Z0's pass still runs. Where one
    // outstanding pass already exceeds ADMIT_LIMIT, set 3 must instead wait
    // for the pass of set 2 to do PASS_CYCLES - ADMIT_LIMIT cycles of work.
    if (test_name == "exponent") begin
      $display("exponent: set 1 tlast at cycle %0d, set 3 first beat at cycle %0d, set 1 first result at cycle %0d",
               tlast_cycle[1], first_cycle[3], valid_cycle[1]);
      if (SLOT_OVERLAP) begin
        if (first_cycle[3] == 0 || first_cycle[3] >= valid_cycle[1] - 12)
          fail("exponent: set 3 began after the pass of set 1 had ended");
      end else begin
        $display("exponent: no slot overlap at FINE_MULTS %0d, set 3 first beat due from cycle %0d",
                 FINE_MULTS, valid_cycle[1] - RESULT_BUDGET + PASS_CYCLES - ADMIT_LIMIT);
        if (first_cycle[3] == 0 || valid_cycle[1] == 0
            || first_cycle[3] < valid_cycle[1] - RESULT_BUDGET + PASS_CYCLES - ADMIT_LIMIT)
          fail("exponent: set 3 admitted before the pass of set 2 could bring the work under the limit");
      end
    end

    if (test_name == "backpressure" && stall_cycles == 0)
      fail("held results never stalled ingest");
    if (test_name == "workload") begin
      $display("FIGURE cycles %0d", worst_latency);
      $display("FIGURE stall_cycles %0d", stall_cycles);
      if (expected_count < 4)
        fail($sformatf("workload of %0d snapshots, at least 4 needed", expected_count));
      if (FINE_MULTS == 8 && stall_cycles != 0)
        fail($sformatf("%0d ingest stall cycles at the full ingest rate", stall_cycles));
    end else begin
      $display("worst latency %0d cycles, %0d stall cycles", worst_latency, stall_cycles);
    end
    finish_run();
  end

endmodule

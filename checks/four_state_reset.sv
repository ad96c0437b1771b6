// ===========================================================================
// four_state_reset.sv : unknown values after reset at bse_top
// ===========================================================================
`timescale 1ns/1ps

module four_state_reset;

  localparam real CORE_PERIOD = 0.904;
  localparam real SCAN_PERIOD = 5.0;
  localparam int  SYNC_DEPTH  = 2;
  localparam int  HOLD_CYCLES = 16;
  localparam int  WINDOW      = 200;
  localparam int  POWER_UP_RUN = 50;

  // A domain is checked from this many of its rising edges after its pin
  // falls: the synchronizer, then the clearing edge. The core domain waits one
  // more for partition_reset_n, the register in front of the panels.
  localparam int  CORE_START  = SYNC_DEPTH + 2;
  localparam int  LITE_START  = SYNC_DEPTH + 1;

  // lite_clk runs unknown through the joint reset. Its divider takes a known
  // phase on the core edge after both synchronizers release, and the next
  // edge loads the clock gate's latch.
  localparam int  CLOCK_START = SYNC_DEPTH + 2;

  // port groups
  localparam int  CORE_PORTS  = 3;
  localparam int  LITE_PORTS  = 7;
  localparam int  FREE_PORTS  = 2;
  localparam int  CLOCK_PORTS = 1;
  localparam int  PORT_COUNT  = CORE_PORTS + LITE_PORTS + FREE_PORTS + CLOCK_PORTS;

  logic         core_clk;
  logic         core_rst_n;
  logic [255:0] s_axis_tdata;
  logic [3:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  logic [511:0] dl_in_data;
  logic         dl_in_valid;
  wire  [511:0] dl_out_data;
  wire          dl_out_valid;
  wire          s_axil_aclk;
  logic         s_axil_aresetn;
  logic [15:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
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

  // ===========================================================================
  // Clocks
  // ===========================================================================
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    scan_clk = 1'b0;
    forever #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // ===========================================================================
  // Findings
  // ===========================================================================
  string case_name;
  bit    armed;
  bit    core_reset;
  bit    lite_reset;
  int    cycle;
  int    core_edges;
  int    lite_edges;
  bit    released;
  int    release_edges;
  int    port_samples;
  int    register_samples;
  int    aclk_unknown;
  int    port_seen       [0:PORT_COUNT-1];
  int    port_unknown    [0:PORT_COUNT-1];

  task automatic check_port(input int index, input string name, input logic [63:0] value);
    port_samples += 1;
    port_seen[index] += 1;
    if ($isunknown(value)) begin
      if (port_unknown[index] == 0) begin
        $display("UNKNOWN case=%s cycle=%0d port %s value=%h", case_name, cycle, name, value);
      end
      port_unknown[index] += 1;
    end
  endtask

  `include "four_state_registers.vh"

  int register_seen    [0:REGISTER_COUNT-1];
  int register_unknown [0:REGISTER_COUNT-1];

  task automatic check_register(input int index, input string name, input bit unknown, input string value);
    register_samples += 1;
    register_seen[index] += 1;
    if (unknown) begin
      if (register_unknown[index] == 0) begin
        $display("UNKNOWN case=%s cycle=%0d register %s value=%s", case_name, cycle, name, value);
      end
      register_unknown[index] += 1;
    end
  endtask

  // ===========================================================================
  // Control outputs
  // ===========================================================================
  // Control outputs carry a handshake, a response code, a clock or a chain
  // output that a neighbour acts on in every cycle. m_axis_tdata, s_axil_rdata
  // and dl_out_data are data: they are read only while their valid is high, so
  // they may be unknown until then. dl_out_valid and scan_out take no reset
  // (the bus stages pass words through either reset, scan_out is 0 outside
  // test mode) and are checked in every case. s_axil_aclk comes from the
  // lite_clk divider, which takes a known phase only at the release of both
  // resets asserted together, so it is checked only in the case that asserts
  // both, from that release on.
  task automatic check_ports(input bit core_on, input bit lite_on, input bit free_on, input bit clock_on);
    if (core_on) begin
      check_port(0, "s_axis_tready", s_axis_tready);
      check_port(1, "m_axis_tvalid", m_axis_tvalid);
      check_port(2, "m_axis_tlast", m_axis_tlast);
    end
    if (lite_on) begin
      check_port(3, "s_axil_awready", s_axil_awready);
      check_port(4, "s_axil_wready", s_axil_wready);
      check_port(5, "s_axil_bvalid", s_axil_bvalid);
      check_port(6, "s_axil_bresp", s_axil_bresp);
      check_port(7, "s_axil_arready", s_axil_arready);
      check_port(8, "s_axil_rvalid", s_axil_rvalid);
      check_port(9, "s_axil_rresp", s_axil_rresp);
    end
    if (free_on) begin
      check_port(10, "dl_out_valid", dl_out_valid);
      check_port(11, "scan_out", scan_out);
    end
    if (clock_on) begin
      check_port(12, "s_axil_aclk", s_axil_aclk);
    end
  endtask

  // ===========================================================================
  // Sampling
  // ===========================================================================
  always @(posedge core_clk) begin
    if (armed && core_reset) begin
      core_edges += 1;
    end
  end

  always @(posedge core_clk) begin
    if (armed && released) begin
      release_edges += 1;
    end
  end

  // An unknown lite_clk counts here as it does in the design: 0 to X is a
  // rising edge.
  always @(posedge s_axil_aclk) begin
    if (armed && lite_reset) begin
      lite_edges += 1;
    end
  end

  // Sampled while core_clk is high, so that a gated s_axil_aclk shows its value
  always @(posedge core_clk) begin
    #(CORE_PERIOD / 4);
    if (armed) begin
      cycle += 1;
      check_ports(core_edges >= CORE_START, lite_edges >= LITE_START, cycle >= CORE_START, release_edges >= CLOCK_START);
      check_registers(core_edges >= CORE_START, lite_edges >= LITE_START,
                      !(core_reset && lite_reset) || core_edges >= CORE_START);
      if (!(core_reset && lite_reset) && $isunknown(s_axil_aclk)) begin
        aclk_unknown += 1;
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
    end
    core_reset = (case_name == "both") || (case_name == "core");
    lite_reset = (case_name == "both") || (case_name == "lite");
    if (!core_reset && !lite_reset) begin
      $display("RESULT case=%s FAIL no such case", case_name);
      $finish;
    end

    // A single reset follows a power-up with both, as the specification
    // requires, and the checks start with the second assertion
    core_rst_n     = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tuser   = '0;
    s_axis_tlast   = 1'b0;
    s_axis_tvalid  = 1'b0;
    m_axis_tready  = 1'b0;
    dl_in_data     = '0;
    dl_in_valid    = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;

    if (!(core_reset && lite_reset)) begin
      repeat (HOLD_CYCLES) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n     = 1'b1;
      s_axil_aresetn = 1'b1;
      repeat (POWER_UP_RUN) @(posedge core_clk);
      @(negedge core_clk);
      core_rst_n     = ~core_reset;
      s_axil_aresetn = ~lite_reset;
    end
    armed = 1'b1;

    repeat (HOLD_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n     = 1'b1;
    s_axil_aresetn = 1'b1;
    released       = core_reset && lite_reset;

    repeat (SYNC_DEPTH + WINDOW) @(posedge core_clk);
    @(negedge core_clk);
    report();
    $finish;
  end

  // ===========================================================================
  // Summary
  // ===========================================================================
  task automatic report();
    int ports;
    int ports_expected;
    int ports_unknown;
    int registers;
    int registers_unknown;
    bit pass;

    ports_expected = FREE_PORTS;
    if (core_reset) begin
      ports_expected += CORE_PORTS;
    end
    if (lite_reset) begin
      ports_expected += LITE_PORTS;
    end
    if (core_reset && lite_reset) begin
      ports_expected += CLOCK_PORTS;
    end

    ports             = 0;
    ports_unknown     = 0;
    registers         = 0;
    registers_unknown = 0;
    for (int index = 0; index < PORT_COUNT; index += 1) begin
      ports         += (port_seen[index] > 0);
      ports_unknown += (port_unknown[index] > 0);
    end
    for (int index = 0; index < REGISTER_COUNT; index += 1) begin
      registers         += (register_seen[index] > 0);
      registers_unknown += (register_unknown[index] > 0);
    end

    pass = (ports == ports_expected) && (ports_unknown == 0) && (registers > 0) && (registers_unknown == 0);
    $display("SUMMARY case=%s cycles=%0d ports=%0d ports_expected=%0d port_samples=%0d ports_unknown=%0d registers=%0d register_samples=%0d registers_unknown=%0d aclk_unknown_unchecked=%0d",
             case_name, cycle, ports, ports_expected, port_samples, ports_unknown, registers, register_samples, registers_unknown,
             aclk_unknown);
    $display("RESULT case=%s %s", case_name, pass ? "PASS" : "FAIL");
  endtask

endmodule

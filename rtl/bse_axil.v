// ===========================================================================
// bse_axil.v : AXI4-Lite slave, ID and weight staging registers
// ===========================================================================
module bse_axil (
  input  wire         clk,
  input  wire         rst_n,

  // AXI4-Lite
  input  wire [15:0]  s_axil_awaddr,
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [31:0]  s_axil_wdata,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  output reg  [1:0]   s_axil_bresp,
  output reg          s_axil_bvalid,
  input  wire         s_axil_bready,
  input  wire [15:0]  s_axil_araddr,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  output reg  [31:0]  s_axil_rdata,
  output reg  [1:0]   s_axil_rresp,
  output reg          s_axil_rvalid,
  input  wire         s_axil_rready,

  // weight staging
  output reg  [9:0]   wgt_addr,
  output reg  [127:0] wgt_data,

  // core register requests
  output reg          request_valid,
  output reg          request_write,
  output wire [15:0]  request_addr,
  output wire [31:0]  request_wdata,
  input  wire         response_valid,
  input  wire         response_error,
  input  wire [31:0]  response_data,
  input  wire         bridge_idle
);

  localparam [1:0]  RESP_OKAY   = 2'b00;
  localparam [1:0]  RESP_SLVERR = 2'b10;
  localparam [1:0]  RESP_DECERR = 2'b11;
  localparam [31:0] ID_VALUE    = 32'h42534531;

  reg        running;
  reg        write_addr_full;
  reg [15:0] write_addr;
  reg        write_data_full;
  reg [31:0] write_data;
  reg        write_core;
  reg        read_addr_full;
  reg [15:0] read_addr;
  reg        read_core;
  reg        last_was_write;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  wire [13:0] write_word = write_addr[15:2];
  wire [13:0] read_word  = read_addr[15:2];

  wire write_wgt_addr = write_word == 14'h0008;
  wire write_lane     = write_word[13:2] == 12'h003;
  wire write_to_core  = (write_word == 14'h0002) | (write_word == 14'h0009);

  wire read_id        = read_word == 14'h0000;
  wire read_wgt_addr  = read_word == 14'h0008;
  wire read_lane      = read_word[13:2] == 12'h003;
  wire read_sector    = read_word[13:8] == 6'b000100;
  wire read_history   = read_word[13:9] == 5'b00100;
  wire read_register  = (read_word == 14'h0001) | (read_word == 14'h0003) | (read_word == 14'h0004);
  wire read_to_core   = read_register | read_sector | read_history;

  reg [31:0] lane_value;

  always @(*) begin
    case (read_word[1:0])
      2'd0:    lane_value = wgt_data[31:0];
      2'd1:    lane_value = wgt_data[63:32];
      2'd2:    lane_value = wgt_data[95:64];
      default: lane_value = wgt_data[127:96];
    endcase
  end

  // ---------------------------------------------------------------------------
  // Channel handshakes
  // ---------------------------------------------------------------------------
  assign s_axil_awready = running & ~write_addr_full;
  assign s_axil_wready  = running & ~write_data_full;
  assign s_axil_arready = running & ~read_addr_full;

  wire write_ready = write_addr_full & write_data_full & ~write_core & ~s_axil_bvalid;
  wire write_done  = s_axil_bvalid & s_axil_bready;
  wire read_ready  = read_addr_full & ~read_core & ~s_axil_rvalid;
  wire read_done   = s_axil_rvalid & s_axil_rready;

  always @(posedge clk) begin
    if (!rst_n) begin
      running         <= 1'b0;
      write_addr_full <= 1'b0;
      write_data_full <= 1'b0;
      read_addr_full  <= 1'b0;
    end else begin
      running <= 1'b1;

      if (s_axil_awvalid & s_axil_awready) begin
        write_addr_full <= 1'b1;
      end else if (write_done) begin
        write_addr_full <= 1'b0;
      end

      if (s_axil_wvalid & s_axil_wready) begin
        write_data_full <= 1'b1;
      end else if (write_done) begin
        write_data_full <= 1'b0;
      end

      if (s_axil_arvalid & s_axil_arready) begin
        read_addr_full <= 1'b1;
      end else if (read_done) begin
        read_addr_full <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (s_axil_awvalid & s_axil_awready) begin
      write_addr <= s_axil_awaddr;
    end
    if (s_axil_wvalid & s_axil_wready) begin
      write_data <= s_axil_wdata;
    end
    if (s_axil_arvalid & s_axil_arready) begin
      read_addr <= s_axil_araddr;
    end
  end

  // ---------------------------------------------------------------------------
  // Core requests
  // ---------------------------------------------------------------------------
  // One request at a time, alternating when a read and a write both wait.
  wire issue_read  = read_core & (~write_core | last_was_write);
  wire issue       = ~request_valid & bridge_idle & (write_core | read_core);
  wire answer      = request_valid & response_valid;
  wire [1:0] answer_resp = response_error ? RESP_SLVERR : RESP_OKAY;

  assign request_addr  = request_write ? write_addr : read_addr;
  assign request_wdata = write_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      request_write  <= 1'b0;
      last_was_write <= 1'b0;
    end else if (issue) begin
      request_valid  <= 1'b1;
      request_write  <= ~issue_read;
      last_was_write <= ~issue_read;
    end else if (answer) begin
      request_valid  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      write_core    <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= RESP_OKAY;
      wgt_addr      <= 10'd0;
      wgt_data      <= 128'd0;
    end else if (write_ready) begin
      if (write_to_core) begin
        write_core <= 1'b1;
      end else begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= (write_wgt_addr | write_lane) ? RESP_OKAY : RESP_DECERR;
      end
      if (write_wgt_addr) begin
        wgt_addr <= write_data[9:0];
      end
      if (write_lane & (write_word[1:0] == 2'd0)) begin
        wgt_data[31:0] <= write_data;
      end
      if (write_lane & (write_word[1:0] == 2'd1)) begin
        wgt_data[63:32] <= write_data;
      end
      if (write_lane & (write_word[1:0] == 2'd2)) begin
        wgt_data[95:64] <= write_data;
      end
      if (write_lane & (write_word[1:0] == 2'd3)) begin
        wgt_data[127:96] <= write_data;
      end
    end else if (answer & request_write) begin
      write_core    <= 1'b0;
      s_axil_bvalid <= 1'b1;
      s_axil_bresp  <= answer_resp;
    end else if (write_done) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      read_core     <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= RESP_OKAY;
    end else if (read_ready) begin
      if (read_to_core) begin
        read_core <= 1'b1;
      end else begin
        s_axil_rvalid <= 1'b1;
        s_axil_rresp  <= (read_id | read_wgt_addr | read_lane) ? RESP_OKAY : RESP_DECERR;
      end
    end else if (answer & ~request_write) begin
      read_core     <= 1'b0;
      s_axil_rvalid <= 1'b1;
      s_axil_rresp  <= answer_resp;
    end else if (read_done) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (read_ready) begin
      if (read_id) begin
        s_axil_rdata <= ID_VALUE;
      end else if (read_wgt_addr) begin
        s_axil_rdata <= {22'd0, wgt_addr};
      end else if (read_lane) begin
        s_axil_rdata <= lane_value;
      end else begin
        s_axil_rdata <= 32'd0;
      end
    end else if (answer & ~request_write) begin
      s_axil_rdata <= response_data;
    end
  end

endmodule

// ===========================================================================
// bse_history.v : history write, register reads and entry count
// ===========================================================================
module bse_history (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         hist_we,
  input  wire [5:0]   hist_entry,
  input  wire [255:0] hist_data,

  input  wire         read_req,
  input  wire [5:0]   read_entry,
  input  wire [2:0]   read_word,
  output reg          read_ack,
  output reg  [31:0]  read_data,

  output wire         mem_ce,
  output wire         mem_we,
  output wire [5:0]   mem_addr,
  output wire [255:0] mem_wdata,
  input  wire [255:0] mem_rdata,

  output reg  [15:0]  hist_count
);

  reg       read_pending;
  reg [5:0] pending_entry;
  reg [2:0] pending_word;
  reg       data_due;

  // Results take the port first. A read in the same cycle waits for the next.
  wire read_issue = read_pending & ~hist_we;

  assign mem_ce    = hist_we | read_pending;
  assign mem_we    = hist_we;
  assign mem_addr  = hist_we ? hist_entry : pending_entry;
  assign mem_wdata = hist_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      data_due     <= 1'b0;
      read_ack     <= 1'b0;
      hist_count   <= 16'd0;
    end else begin
      if (read_req)
        read_pending <= 1'b1;
      else if (read_issue)
        read_pending <= 1'b0;
      data_due <= read_issue;
      read_ack <= data_due;
      if (hist_we)
        hist_count <= hist_count + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (read_req) begin
      pending_entry <= read_entry;
      pending_word  <= read_word;
    end
    if (data_due)
      read_data <= mem_rdata[32*pending_word +: 32];
  end

endmodule

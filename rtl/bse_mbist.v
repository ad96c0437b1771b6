// ===========================================================================
// bse_mbist.v : March C- engine for a group of SRAMs
// ===========================================================================
module bse_mbist #(
  parameter ADDR_BITS = 8,
  parameter DATA_BITS = 128,
  parameter MEMS      = 5
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      start,
  output wire                      busy,
  output reg                       done,
  output reg  [MEMS-1:0]           fail,
  output wire                      mem_ce,
  output wire                      mem_we,
  output wire [ADDR_BITS-1:0]      mem_addr,
  output wire [DATA_BITS-1:0]      mem_wdata,
  input  wire [MEMS*DATA_BITS-1:0] mem_rdata
);

  // -------------------------------------------------------------------------
  // March state
  // -------------------------------------------------------------------------
  reg                 running;
  reg                 ending;
  reg [2:0]           element;
  reg                 second_op;
  reg [ADDR_BITS-1:0] address;

  // Elements 1 to 4 are (read, write) pairs, element 0 writes, element 5 reads
  wire pair_element = (element != 3'd0) && (element != 3'd5);
  wire descending   = (element == 3'd3) || (element == 3'd4);
  wire is_write     = pair_element ? second_op : (element == 3'd0);
  wire read_value   = (element == 3'd2) || (element == 3'd4);
  wire write_value  = (element == 3'd1) || (element == 3'd3);
  wire last_address = descending ? (address == {ADDR_BITS{1'b0}}) : (&address);
  wire step_done    = !pair_element || second_op;

  wire next_descending = (element == 3'd2) || (element == 3'd3);

  always @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      ending    <= 1'b0;
      element   <= 3'd0;
      second_op <= 1'b0;
      address   <= {ADDR_BITS{1'b0}};
    end else if (start) begin
      running   <= 1'b1;
      ending    <= 1'b0;
      element   <= 3'd0;
      second_op <= 1'b0;
      address   <= {ADDR_BITS{1'b0}};
    end else begin
      ending <= 1'b0;
      if (running) begin
        second_op <= pair_element && !second_op;
        if (step_done) begin
          if (last_address) begin
            if (element == 3'd5) begin
              running <= 1'b0;
              ending  <= 1'b1;
            end
            element <= element + 3'd1;
            address <= {ADDR_BITS{next_descending}};
          end else if (descending) begin
            address <= address - {{(ADDR_BITS-1){1'b0}}, 1'b1};
          end else begin
            address <= address + {{(ADDR_BITS-1){1'b0}}, 1'b1};
          end
        end
      end
    end
  end

  assign busy      = running || ending;
  assign mem_ce    = running;
  assign mem_we    = running && is_write;
  assign mem_addr  = address;
  assign mem_wdata = {DATA_BITS{write_value}};

  // -------------------------------------------------------------------------
  // Read check, one cycle after the read
  // -------------------------------------------------------------------------
  reg check;
  reg check_value;

  always @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= running && !is_write && !start;
    end
    check_value <= read_value;
  end

  reg [MEMS-1:0] mismatch;
  integer k;

  always @* begin
    for (k = 0; k < MEMS; k = k + 1) begin
      if (check_value) begin
        mismatch[k] = ~&mem_rdata[k*DATA_BITS +: DATA_BITS];
      end else begin
        mismatch[k] = |mem_rdata[k*DATA_BITS +: DATA_BITS];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Result
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= {MEMS{1'b0}};
    end else if (start) begin
      done <= 1'b0;
      fail <= {MEMS{1'b0}};
    end else begin
      if (ending) begin
        done <= 1'b1;
      end
      if (check) begin
        fail <= fail | mismatch;
      end
    end
  end

endmodule

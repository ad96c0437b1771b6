// ===========================================================================
// bse_rank.v : best eight of 32 beam powers by insertion
// ===========================================================================
module bse_rank (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         entry_valid,
  input  wire [31:0]  entry_power,
  input  wire [6:0]   entry_beam,
  input  wire [3:0]   entry_subband,
  input  wire         entry_parity,

  input  wire         take,
  output reg          complete,
  output reg          list_parity,
  output wire [255:0] list_power,
  output wire [55:0]  list_beam,
  output wire [31:0]  list_subband
);

  // Entries arrive at least two cycles apart, so one cycle compares against
  // the list and the next shifts it. The key is {power, ~beam} to send ties
  // to the lower beam number.

  // The list is held as one register set per entry rather than as arrays,
  // which synthesis would map as memories and name by word offset.
  wire [31:0] power   [0:7];
  wire [6:0]  beam    [0:7];
  wire [3:0]  subband [0:7];
  reg  [7:0]  filled;
  reg [5:0]  count;

  // -------------------------------------------------------------------------
  // Compare
  // -------------------------------------------------------------------------
  wire [38:0] entry_key = {entry_power, ~entry_beam};
  wire [7:0]  above;

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_compare
      wire greater;

      bse_adder #(
        .WIDTH(39)
      ) u_compare (
        .a        (entry_key),
        .b        (~{power[s], ~beam[s]}),
        .carry_in (1'b0),
        .sum      (),
        .carry_out(greater)
      );

      assign above[s] = ~filled[s] | greater;
    end
  endgenerate

  reg [7:0]  insert_above;
  reg        insert_valid;
  reg [31:0] insert_power;
  reg [6:0]  insert_beam;
  reg [3:0]  insert_subband;

  always @(posedge clk) begin
    if (entry_valid) begin
      insert_above   <= above;
      insert_power   <= entry_power;
      insert_beam    <= entry_beam;
      insert_subband <= entry_subband;
      list_parity    <= entry_parity;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= entry_valid;
    end
  end

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_entry
      reg [31:0] entry_power_q;
      reg [6:0]  entry_beam_q;
      reg [3:0]  entry_subband_q;
      wire       shift_down = s > 0 && insert_above[s > 0 ? s - 1 : 0];

      always @(posedge clk) begin
        if (insert_valid & insert_above[s]) begin
          if (shift_down) begin
            entry_power_q   <= power[s > 0 ? s - 1 : 0];
            entry_beam_q    <= beam[s > 0 ? s - 1 : 0];
            entry_subband_q <= subband[s > 0 ? s - 1 : 0];
          end else begin
            entry_power_q   <= insert_power;
            entry_beam_q    <= insert_beam;
            entry_subband_q <= insert_subband;
          end
        end
      end

      assign power[s]   = entry_power_q;
      assign beam[s]    = entry_beam_q;
      assign subband[s] = entry_subband_q;
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Fill and completion
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      filled   <= 8'd0;
      count    <= 6'd0;
      complete <= 1'b0;
    end else if (take) begin
      filled   <= 8'd0;
      count    <= 6'd0;
      complete <= 1'b0;
    end else if (insert_valid) begin
      filled   <= {filled[6:0], 1'b1};
      count    <= count + 6'd1;
      complete <= count == 6'd31;
    end
  end

  // -------------------------------------------------------------------------
  // List out
  // -------------------------------------------------------------------------
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_list
      assign list_power[32*s+31:32*s] = power[s];
      assign list_beam[7*s+6:7*s]     = beam[s];
      assign list_subband[4*s+3:4*s]  = subband[s];
    end
  endgenerate

endmodule

// ===========================================================================
// bse_results.v : result buffer, output stream and history word
// ===========================================================================
module bse_results (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,

  input  wire         complete,
  input  wire [7:0]   list_seq,
  input  wire [255:0] list_power,
  input  wire [55:0]  list_beam,
  input  wire [31:0]  list_subband,
  output wire         take,
  output wire         empty,

  output reg          hist_we,
  output wire [5:0]   hist_entry,
  output wire [255:0] hist_data,

  output reg  [63:0]  m_axis_tdata,
  output reg          m_axis_tlast,
  output reg          m_axis_tvalid,
  input  wire         m_axis_tready
);

  assign empty = ~m_axis_tvalid;
  assign take  = complete & ~m_axis_tvalid;

  // -------------------------------------------------------------------------
  // Buffer
  // -------------------------------------------------------------------------
  // The buffer only loads when empty and then holds still, so it runs on a
  // gated clock and m_axis_tready reaches only the beat register.
  wire buffer_clk;

  bse_clock_gate u_buffer_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(test_mode),
    .gated_clk  (buffer_clk)
  );

  reg [255:0] power;
  reg [55:0]  beam;
  reg [31:0]  subband;
  reg [7:0]   seq;

  always @(posedge buffer_clk) begin
    power   <= list_power;
    beam    <= list_beam;
    subband <= list_subband;
    seq     <= list_seq;
  end

  // -------------------------------------------------------------------------
  // Output beat
  // -------------------------------------------------------------------------
  reg  [2:0] rank;
  wire       send       = m_axis_tvalid & m_axis_tready;
  wire [2:0] next_rank  = rank + 3'd1;
  wire [63:0] next_beat = {5'd0, next_rank, seq, 4'd0, subband[4*next_rank +: 4], 1'b0,
                           beam[7*next_rank +: 7], power[32*next_rank +: 32]};
  wire [63:0] first_beat = {5'd0, 3'd0, list_seq, 4'd0, list_subband[3:0], 1'b0,
                            list_beam[6:0], list_power[31:0]};

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      rank          <= 3'd0;
      hist_we       <= 1'b0;
    end else begin
      hist_we <= take;
      if (take) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast  <= 1'b0;
        rank          <= 3'd0;
      end else if (send) begin
        m_axis_tvalid <= ~m_axis_tlast;
        m_axis_tlast  <= next_rank == 3'd7;
        rank          <= next_rank;
      end
    end
  end

  always @(posedge clk) begin
    if (take) begin
      m_axis_tdata <= first_beat;
    end else if (send) begin
      m_axis_tdata <= next_beat;
    end
  end

  // -------------------------------------------------------------------------
  // History word
  // -------------------------------------------------------------------------
  genvar w;
  generate
    for (w = 0; w < 8; w = w + 1) begin : g_history
      assign hist_data[32*w+31:32*w] = {beam[7*w +: 7], subband[4*w +: 4], power[32*w+11 +: 21]};
    end
  endgenerate

  assign hist_entry = seq[5:0];

endmodule

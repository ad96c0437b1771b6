// ===========================================================================
// bse_panel_ingest.v : ingest buffer and sample bank writes
// ===========================================================================
module bse_panel_ingest (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         ing_valid,
  input  wire         ing_slot,
  input  wire [7:0]   ing_re,
  input  wire [255:0] ing_data,
  input  wire         read_valid,
  input  wire [1:0]   read_bank,
  output reg  [255:0] beat_data,
  output wire [3:0]   bank_write,
  output reg  [7:0]   write_re
);

  // -------------------------------------------------------------------------
  // Beat buffer
  // -------------------------------------------------------------------------
  wire beat_clk;
  reg  slot;

  bse_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (ing_valid),
    .test_enable(test_mode),
    .gated_clk  (beat_clk)
  );

  always @(posedge beat_clk) begin
    beat_data <= ing_data;
    slot      <= ing_slot;
    write_re  <= ing_re;
  end

  // -------------------------------------------------------------------------
  // Half-word writes
  // -------------------------------------------------------------------------
  // A half waits while the fine pass reads its bank in the same cycle. The
  // fine access pattern leaves every bank free for at least two cycles in any
  // four, so both halves are written before the next beat of this panel.
  reg  [1:0] pending;
  wire [1:0] written;

  assign written[0] = pending[0] && !(read_valid && read_bank == {slot, 1'b0});
  assign written[1] = pending[1] && !(read_valid && read_bank == {slot, 1'b1});

  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'b00;
    end else if (ing_valid) begin
      pending <= 2'b11;
    end else begin
      pending <= pending & ~written;
    end
  end

  assign bank_write = {written & {2{slot}}, written & {2{!slot}}};

endmodule

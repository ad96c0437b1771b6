// ===========================================================================
// bse_shift_phase.v : scan shift phase counter and decoder
// ===========================================================================
module bse_shift_phase (
  input  wire       scan_clk,
  input  wire       scan_en,
  output reg  [4:0] phase
);

  reg  [2:0] count;
  wire [2:0] count_next = (count == 3'd4) ? 3'd0 : count + 3'd1;

  // The count is cleared while scan_en is low. A shift entered with scan_clk
  // low therefore always begins with domain 0, which keeps patterns fixed.
  always @(negedge scan_clk) begin
    if (!scan_en) begin
      count <= 3'd0;
      phase <= 5'b00001;
    end else begin
      count <= count_next;
      phase <= 5'b00001 << count_next;
    end
  end

endmodule

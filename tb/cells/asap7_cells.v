// ===========================================================================
// asap7_cells.v : behavioural models of the two kit cells that the RTL
// instantiates, for the project's own Verilator runs (make bench-power-up).
// The sign-off bench brings its own models of kit cells. These stand
// outside tb/models, whose files the own checks read as SRAM models.
// ===========================================================================
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  // latch open while CLK is low
  reg enabled;

  always @(*) begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule

module AO22x1_ASAP7_75t_R (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// ===========================================================================
// bse_clock_mux.v : test clock multiplexer wrapper
// ===========================================================================
module bse_clock_mux (
  input  wire functional_clk,
  input  wire test_clk,
  input  wire select_test,
  output wire clk_out
);

  AO22x1_ASAP7_75t_R u_mux (
    .A1(functional_clk),
    .A2(~select_test),
    .B1(test_clk),
    .B2(select_test),
    .Y (clk_out)
  );

endmodule

// ===========================================================================
// scan_shift_cells.v : function models of the ASAP7 sequential cells
// ===========================================================================
// The kit models build these cells from UDP tables and timing-check nets,
// which halves the shift rate in Icarus. These keep the function and X only.

module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK)
    QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK)
    QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK)
    QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(negedge CLK)
    Q <= D;
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always @(*)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

// The other drive strengths of the clock gate, which repair may choose

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

// Simulation models of the ECP5 I/O cell registers.
module IFS1P3BX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D, SP, SCLK, PD,
  output logic Q
);
  always_ff @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module IFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D, SP, SCLK, CD,
  output logic Q
);
  always_ff @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module OFS1P3BX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D, SP, SCLK, PD,
  output logic Q
);
  always_ff @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module OFS1P3DX #(
  parameter string GSR = "ENABLED"
) (
  input  logic D, SP, SCLK, CD,
  output logic Q
);
  always_ff @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

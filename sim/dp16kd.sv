// Behavioral model of the ECP5 DP16KD block RAM, also read as its blackbox for synthesis.

// Only the 1,024 x 18 arrangement on both ports is modelled, with the byte
// enables on address bits 1 and 0, sync reset of the output and no chip selects.
module DP16KD #(
  parameter int    DATA_WIDTH_A = 18,
  parameter int    DATA_WIDTH_B = 18,
  parameter string REGMODE_A    = "NOREG",
  parameter string REGMODE_B    = "NOREG",
  parameter string RESETMODE    = "SYNC",
  parameter string WRITEMODE_A  = "NORMAL",
  parameter string WRITEMODE_B  = "NORMAL",
  parameter string CSDECODE_A   = "0b000",
  parameter string CSDECODE_B   = "0b000",
  parameter string GSR          = "DISABLED"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  logic [17:0] words [1024];
  logic [17:0] array_a, array_b, out_a, out_b;
  logic [17:0] in_a, in_b;
  logic [13:0] address_a, address_b;
  logic        output_register_a, output_register_b;

  // Icarus cannot fold a compare of strings of unequal length, so the
  // register modes are copied to variables and decoded at time zero.
  string mode_a, mode_b;

  initial begin
    mode_a = REGMODE_A;
    mode_b = REGMODE_B;
    output_register_a = mode_a == "OUTREG";
    output_register_b = mode_b == "OUTREG";
    if (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18 || WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL" ||
        RESETMODE != "SYNC" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD: arrangement not modelled");
  end

  // Configuration leaves every word and output register at zero
  initial begin
    for (int i = 0; i < 1024; i++)
      words[i] = '0;
    array_a = '0;
    array_b = '0;
    out_a   = '0;
    out_b   = '0;
  end

  assign in_a      = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign in_b      = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // PORT A
  always_ff @(posedge CLKA)
    if (CEA && !CSA2 && !CSA1 && !CSA0) begin
      if (WEA) begin
        if (address_a[0]) words[address_a[13:4]][8:0]  <= in_a[8:0];
        if (address_a[1]) words[address_a[13:4]][17:9] <= in_a[17:9];
      end else begin
        array_a <= words[address_a[13:4]];
      end
      if (RSTA) array_a <= '0;
    end

  always_ff @(posedge CLKA)
    if (RSTA)      out_a <= '0;
    else if (OCEA) out_a <= array_a;

  // PORT B
  always_ff @(posedge CLKB)
    if (CEB && !CSB2 && !CSB1 && !CSB0) begin
      if (WEB) begin
        if (address_b[0]) words[address_b[13:4]][8:0]  <= in_b[8:0];
        if (address_b[1]) words[address_b[13:4]][17:9] <= in_b[17:9];
      end else begin
        array_b <= words[address_b[13:4]];
      end
      if (RSTB) array_b <= '0;
    end

  always_ff @(posedge CLKB)
    if (RSTB)      out_b <= '0;
    else if (OCEB) out_b <= array_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = output_register_a ? out_a : array_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = output_register_b ? out_b : array_b;
endmodule

// Dual-clock frame ring of 1,024 words between the frame stage and the MAC.
module tx_ring (
  input  logic        clk_write,
  input  logic [1:0]  write,             // [1] bits [31:16], [0] bits [15:0]
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        clk_read,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data          // two cycles after its address
);
  // The block RAMs are instantiated for their output registers, which synthesis
  // does not infer. Without them the read takes 5 ns inside the RAM, and the
  // MAC may sit across the die.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [17:0] data_in, data_out;
    logic [13:0] address_in, address_out;
    logic        unused_bits;

    assign data_in     = {2'b00, write_data[16 * half +: 16]};
    assign address_in  = {write_address, 4'b0011};
    assign address_out = {read_address, 4'b0011};
    assign read_data[16 * half +: 16] = data_out[15:0];
    assign unused_bits = ^data_out[17:16];

    DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_B("OUTREG")) u_ram (
      .CLKA(clk_write), .CEA(1'b1), .OCEA(1'b1), .WEA(write[half]), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .DIA0(data_in[0]), .DIA1(data_in[1]), .DIA2(data_in[2]), .DIA3(data_in[3]), .DIA4(data_in[4]), .DIA5(data_in[5]), .DIA6(data_in[6]),
      .DIA7(data_in[7]), .DIA8(data_in[8]), .DIA9(data_in[9]), .DIA10(data_in[10]), .DIA11(data_in[11]), .DIA12(data_in[12]), .DIA13(data_in[13]),
      .DIA14(data_in[14]), .DIA15(data_in[15]), .DIA16(data_in[16]), .DIA17(data_in[17]),
      .ADA0(address_in[0]), .ADA1(address_in[1]), .ADA2(address_in[2]), .ADA3(address_in[3]), .ADA4(address_in[4]), .ADA5(address_in[5]), .ADA6(address_in[6]),
      .ADA7(address_in[7]), .ADA8(address_in[8]), .ADA9(address_in[9]), .ADA10(address_in[10]), .ADA11(address_in[11]), .ADA12(address_in[12]), .ADA13(address_in[13]),
      .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(),
      .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
      .CLKB(clk_read), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0), .DIB7(1'b0), .DIB8(1'b0),
      .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .ADB0(address_out[0]), .ADB1(address_out[1]), .ADB2(address_out[2]), .ADB3(address_out[3]), .ADB4(address_out[4]), .ADB5(address_out[5]), .ADB6(address_out[6]),
      .ADB7(address_out[7]), .ADB8(address_out[8]), .ADB9(address_out[9]), .ADB10(address_out[10]), .ADB11(address_out[11]), .ADB12(address_out[12]), .ADB13(address_out[13]),
      .DOB0(data_out[0]), .DOB1(data_out[1]), .DOB2(data_out[2]), .DOB3(data_out[3]), .DOB4(data_out[4]), .DOB5(data_out[5]), .DOB6(data_out[6]),
      .DOB7(data_out[7]), .DOB8(data_out[8]), .DOB9(data_out[9]), .DOB10(data_out[10]), .DOB11(data_out[11]), .DOB12(data_out[12]), .DOB13(data_out[13]),
      .DOB14(data_out[14]), .DOB15(data_out[15]), .DOB16(data_out[16]), .DOB17(data_out[17])
    );
  end
endmodule

// Carry chains of the stream scheduler, the due adder and the horizon compare.
module sched_due_adder (
  input  logic [79:0] first,        // one of the two is zero at any time
  input  logic [79:0] other,
  input  logic [79:0] second,
  output logic [79:0] sum,
  input  logic        pick_start,   // the start cycle, else the head's due
  input  logic [63:0] due,
  input  logic [63:0] start,
  input  logic [63:0] cycle,
  output logic [63:0] ahead         // the picked value - cycle - 1
);

`ifdef SYNTHESIS
  // CARRY CHAIN
  // Each half cell takes both first operands and the second, so the OR costs no LUT.
  // The cell propagates (first | other) ^ second with D held high, and when it does not
  // propagate the two operands are equal, so its generate term is the second operand.
  logic [40:0] carry;

  assign carry[0] = 1'b0;

  for (genvar i = 0; i < 40; i++) begin : g_carry
    CCU2C #(
      .INIT0(16'h360C),
      .INIT1(16'h360C),
      .INJECT1_0("NO"),
      .INJECT1_1("NO")
    ) u_carry (
      .CIN (carry[i]),
      .A0  (first[2*i]),
      .B0  (second[2*i]),
      .C0  (other[2*i]),
      .D0  (1'b1),
      .A1  (first[2*i+1]),
      .B1  (second[2*i+1]),
      .C1  (other[2*i+1]),
      .D1  (1'b1),
      .S0  (sum[2*i]),
      .S1  (sum[2*i+1]),
      .COUT(carry[i+1])
    );
  end

  // HORIZON CHAIN
  // The select sits in each half cell with the two values and the cycle, so the mux
  // costs no LUT. The cycle bit is input A, and the cell propagates (D ? B : C) ^ ~A.
  // With C and D low the picked value is 0, so the LUT2 that the cell takes its
  // generate term from is ~A, which is the carry whenever the cell does not propagate.
  logic [32:0] borrow;

  assign borrow[0] = 1'b0;

  for (genvar i = 0; i < 32; i++) begin : g_horizon
    CCU2C #(
      .INIT0(16'h99A5),
      .INIT1(16'h99A5),
      .INJECT1_0("NO"),
      .INJECT1_1("NO")
    ) u_carry (
      .CIN (borrow[i]),
      .A0  (cycle[2*i]),
      .B0  (start[2*i]),
      .C0  (due[2*i]),
      .D0  (pick_start),
      .A1  (cycle[2*i+1]),
      .B1  (start[2*i+1]),
      .C1  (due[2*i+1]),
      .D1  (pick_start),
      .S0  (ahead[2*i]),
      .S1  (ahead[2*i+1]),
      .COUT(borrow[i+1])
    );
  end
`else
  assign sum   = (first | other) + second;
  assign ahead = (pick_start ? start : due) + ~cycle;
`endif

endmodule

`ifdef SYNTHESIS
`ifndef LATTICE_CELL_MODELS
// The carry cell is a yosys library cell without a blackbox, so it is declared here.
// The unit testbench of the adder reads the library's model instead.
(* blackbox *)
module CCU2C #(
  parameter logic [15:0] INIT0 = 16'h0000,
  parameter logic [15:0] INIT1 = 16'h0000,
  parameter string INJECT1_0 = "YES",
  parameter string INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0, B0, C0, D0, A1, B1, C1, D1,
  output logic S0, S1,
  output logic COUT
);
endmodule
`endif
`endif

// Behavioral models of the ECP5 primitives instantiated by the design, for simulation only.

// PLL
// The VCO is modelled as ticks spread evenly over each CLKI period, so every
// output stays phase-locked to the input edges. Each output is its divider
// count with CPHASE - (DIV - 1) ticks of delay. FPHASE, trims, dynamic phase
// and CLKOS3 are not modelled.
module EHXPLLL #(
  parameter int    CLKI_DIV      = 1,
  parameter int    CLKFB_DIV     = 1,
  parameter int    CLKOP_DIV     = 8,
  parameter int    CLKOS_DIV     = 8,
  parameter int    CLKOS2_DIV    = 8,
  parameter int    CLKOS3_DIV    = 8,
  parameter string CLKOP_ENABLE  = "ENABLED",
  parameter string CLKOS_ENABLE  = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE  = 0,
  parameter int    CLKOS_CPHASE  = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE  = 0,
  parameter int    CLKOS_FPHASE  = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH   = "CLKOP",
  parameter string PLLRST_ENA    = "DISABLED",
  parameter string STDBY_ENABLE  = "DISABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter int    LOCK_CYCLES   = 16          // CLKI periods to LOCK, model only
) (
  input  logic CLKI, CLKFB,
  input  logic PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST,
  input  logic ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3,
  output logic LOCK, INTLOCK,
  output logic REFCLK, CLKINTFB
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TICKS  = CLKFB_DIV * CLKOP_DIV / CLKI_DIV;   // VCO periods per CLKI period
  localparam int PERIOD = CLKOP_DIV * CLKOS_DIV * CLKOS2_DIV * CLKOS3_DIV * TICKS;

  realtime last_edge = 0.0;
  realtime tick      = 0.0;
  int      edges     = 0;
  int      vco       = 0;
  logic    running   = 1'b0;

  function automatic logic divided(int count, int div, int cphase, string enable);
    int shifted;
    if (enable != "ENABLED") return 1'b0;
    shifted = (count - (cphase - CLKOP_CPHASE) + PERIOD) % div;
    return shifted < (div + 1) / 2;
  endfunction

  // Input period and lock
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      edges   = 0;
      running = 1'b0;
      LOCK    = 1'b0;
    end else begin
      if (edges > 0) tick = ($realtime - last_edge) / TICKS;
      last_edge = $realtime;
      if (edges < LOCK_CYCLES) edges = edges + 1;
      running = edges > 2;
      LOCK    = edges >= LOCK_CYCLES;
    end
  end

  // VCO ticks of one input period
  always @(posedge CLKI) begin
    if (running) begin
      for (int i = 0; i < TICKS; i++) begin
        CLKOP  = divided(vco, CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_ENABLE);
        CLKOS  = divided(vco, CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_ENABLE);
        CLKOS2 = divided(vco, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_ENABLE);
        CLKOS3 = divided(vco, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_ENABLE);
        vco = (vco + 1) % PERIOD;
        // The tick is known to be nonzero once the PLL runs.
        /* verilator lint_off ZERODLY */
        if (i < TICKS - 1) #(tick);
        /* verilator lint_on ZERODLY */
      end
    end
  end

  initial begin
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK   = 1'b0;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKFB;
endmodule

// Output DDR register
// D0 and D1 are taken on the rising edge of SCLK. D0 drives Q from that
// rising edge and D1 from the following falling edge.
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK, RST, D0, D1,
  output logic Q
);
  logic rise, hold, fall;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      rise <= 1'b0;
      hold <= 1'b0;
    end else begin
      rise <= D0;
      hold <= D1;
    end

  always_ff @(negedge SCLK or posedge RST)
    if (RST) fall <= 1'b0;
    else     fall <= hold;

  assign Q = SCLK ? rise : fall;
endmodule

// Input DDR register
// Q0 is the sample taken on a rising edge of SCLK and Q1 the sample of the
// falling edge after it. Both change on the next rising edge.
module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D, SCLK, RST,
  output logic Q0, Q1
);
  logic rise, fall;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) rise <= 1'b0;
    else     rise <= D;

  always_ff @(negedge SCLK or posedge RST)
    if (RST) fall <= 1'b0;
    else     fall <= D;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rise;
      Q1 <= fall;
    end
endmodule

// Bidirectional pad
// T high releases the pad.
module BB (
  input  logic I, T,
  output logic O,
  inout  wire  B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

// Input delay
// A pass-through. The delay that DEL_MODE selects centres the sampling point
// in hardware and has no effect on the order of events in simulation.
module DELAYG #(
  parameter string DEL_MODE  = "USER_DEFINED",
  parameter        DEL_VALUE = 0
) (
  input  logic A,
  output logic Z
);
  assign Z = A;
endmodule

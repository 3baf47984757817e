// Register that steps itself up by one, four bits a cycle, after each start.
module timebase_increment #(
  parameter int               WIDTH  = 32,    // a multiple of four
  parameter logic [WIDTH-1:0] PRESET = '0
) (
  input  logic             clk,
  input  logic             por_n,
  input  logic             start,             // not again before WIDTH / 4 cycles
  output logic [WIDTH-1:0] value              // valid from WIDTH / 4 cycles after a start
);
  localparam int DIGITS = WIDTH / 4;

  logic [$clog2(DIGITS + 1)-1:0] digit;
  logic                          busy, carry;

  always_ff @(posedge clk or negedge por_n)
    if (!por_n) begin
      value <= PRESET;
      digit <= '0;
      busy  <= 1'b0;
      carry <= 1'b0;
    end else if (start) begin
      digit <= '0;
      busy  <= 1'b1;
      carry <= 1'b1;
    end else if (busy) begin
      value <= {value[3:0] + {3'd0, carry}, value[WIDTH-1:4]};
      carry <= carry && value[3:0] == 4'hF;
      digit <= digit + 1'b1;
      if (digit == ($bits(digit))'(DIGITS - 1)) busy <= 1'b0;
    end

endmodule

// Unit testbench of the due adder's carry chain against the sum it stands for.
`timescale 1ns/1ps
module tb_due_adder;
  logic [79:0] first, other, second, sum, expected;
  int          errors = 0;

  sched_due_adder dut (.*);

  // Random operands, with one of the first two zero as in service, and carries that
  // run the whole chain
  initial begin
    for (int i = 0; i < 20000; i++) begin
      first  = {$urandom, $urandom, $urandom};
      other  = {$urandom, $urandom, $urandom};
      second = {$urandom, $urandom, $urandom};
      case (i % 4)
        0:       other = '0;
        1:       first = '0;
        2:       begin other = '0; second = ~first + 80'(i % 3); end
        default: begin first = '0; second = ~other + 80'(i % 3); end
      endcase
      #1;
      expected = (first | other) + second;
      if (sum !== expected) begin
        errors++;
        if (errors <= 5) $display("ERROR: %h | %h + %h gave %h, expected %h", first, other, second, sum, expected);
      end
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule

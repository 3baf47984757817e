// Unit testbench of the scheduler's carry chains against the sums they stand for.
`timescale 1ns/1ps
module tb_due_adder;
  logic [79:0] first, other, second, sum, expected;
  logic        pick_start;
  logic [63:0] due, start, cycle, ahead, ahead_expected;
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

    // Horizon chain, with values on both sides of the cycle and at LEAD from it
    for (int i = 0; i < 20000; i++) begin
      pick_start = i[0];
      cycle      = {$urandom, $urandom};
      due        = {$urandom, $urandom};
      start      = {$urandom, $urandom};
      case (i % 6)
        2:       due   = cycle + 64'($urandom_range(8192)) - 64'd4096;
        3:       start = cycle + 64'($urandom_range(8192)) - 64'd4096;
        4:       begin due = cycle; start = ~cycle; end
        5:       begin due = ~cycle; start = cycle; end
        default: ;
      endcase
      #1;
      ahead_expected = (pick_start ? start : due) - cycle - 64'd1;
      if (ahead !== ahead_expected) begin
        errors++;
        if (errors <= 10) $display("ERROR: pick %0b due %h start %h cycle %h gave %h, expected %h",
                                   pick_start, due, start, cycle, ahead, ahead_expected);
      end
    end

    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule

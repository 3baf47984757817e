// Two-clock FIFO whose 33-bit words sit in one EBR at 36 bits, written on one clock and read on the other.
module cdc_wide (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        rst_btn_n,
  input  logic        write,
  input  logic [32:0] write_data,
  input  logic        read,
  output logic [32:0] read_data
);
  logic rst_a_n, rst_b_n;

  reset_sync u_reset_a (.clk(clk_a), .arst_n(rst_btn_n), .rst_n(rst_a_n));
  reset_sync u_reset_b (.clk(clk_b), .arst_n(rst_btn_n), .rst_n(rst_b_n));

  (* ram_style = "block" *) logic [32:0] entries [64];
  logic [5:0] write_pointer, read_pointer;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n)   write_pointer <= '0;
    else if (write) write_pointer <= write_pointer + 6'd1;

  always_ff @(posedge clk_a)
    if (write) entries[write_pointer] <= write_data;

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n)  read_pointer <= '0;
    else if (read) read_pointer <= read_pointer + 6'd1;

  always_ff @(posedge clk_b)
    if (read) read_data <= entries[read_pointer];
endmodule

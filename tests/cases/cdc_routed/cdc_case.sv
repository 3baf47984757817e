// Three-clock design for the routed bounds of the crossing check.
module cdc_routed (
  input  logic        clk_tx,
  input  logic        clk_core,
  input  logic        rgmii_rxc,
  input  logic        rst_btn_n,
  input  logic        advance,
  input  logic        publish,
  input  logic [15:0] entry_in,
  output logic [17:0] cycle_out,
  output logic [15:0] stamp_out,
  output logic [15:0] entry_out
);
  // RESETS
  logic rst_tx_n, rst_core_n, rst_rx_n;

  reset_sync u_reset_tx   (.clk(clk_tx),    .arst_n(rst_btn_n), .rst_n(rst_tx_n));
  reset_sync u_reset_core (.clk(clk_core),  .arst_n(rst_btn_n), .rst_n(rst_core_n));
  reset_sync u_reset_rx   (.clk(rgmii_rxc), .arst_n(rst_btn_n), .rst_n(rst_rx_n));

  // CYCLE COUNT INTO CLK_CORE
  logic [17:0] cycle, cycle_gray, cycle_gray_core;

  always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n) begin
      cycle      <= '0;
      cycle_gray <= '0;
    end else begin
      cycle      <= cycle + 18'd1;
      cycle_gray <= cycle ^ (cycle >> 1);
    end

  sync_vector #(.WIDTH(18)) u_cycle_sync (.clk(clk_core), .rst_n(rst_core_n), .d(cycle_gray), .q(cycle_gray_core));

  always_ff @(posedge clk_core)
    for (int i = 0; i < 18; i++) cycle_out[i] <= ^(cycle_gray_core >> i);

  // STAMP COUNT INTO THE RECEIVE CLOCK
  // A counter of its own, so that synthesis cannot merge its Gray register with the one above.
  logic [15:0] stamp, stamp_gray, stamp_gray_rx;

  always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n) begin
      stamp      <= '0;
      stamp_gray <= '0;
    end else begin
      if (advance) stamp <= stamp + 16'd1;
      stamp_gray <= stamp ^ (stamp >> 1);
    end

  sync_vector #(.WIDTH(16)) u_stamp_sync (.clk(rgmii_rxc), .rst_n(rst_rx_n), .d(stamp_gray), .q(stamp_gray_rx));

  always_ff @(posedge rgmii_rxc)
    for (int i = 0; i < 16; i++) stamp_out[i] <= ^(stamp_gray_rx >> i);

  // HELD EPOCH ENTRY
  logic        epoch_toggle, epoch_toggle_core, epoch_seen;
  logic [15:0] epoch_entry;

  always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n) begin
      epoch_toggle <= 1'b0;
      epoch_entry  <= '0;
    end else if (publish) begin
      epoch_toggle <= ~epoch_toggle;
      epoch_entry  <= entry_in;
    end

  sync_bit u_epoch_sync (.clk(clk_core), .rst_n(rst_core_n), .d(epoch_toggle), .q(epoch_toggle_core));

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      epoch_seen <= 1'b0;
      entry_out  <= '0;
    end else begin
      epoch_seen <= epoch_toggle_core;
      if (epoch_toggle_core != epoch_seen) entry_out <= epoch_entry;
    end
endmodule

// Toggle handshake that carries one held word between two clock domains.
module timebase_handshake #(
  parameter int WIDTH = 1,
  parameter bit HOLD  = 1'b1                 // 0: the source keeps source_data while busy
) (
  input  logic             source_clk,
  input  logic             source_por_n,    // the toggle is reset by por only
  input  logic             source_send,     // taken only while source_busy is low
  input  logic [WIDTH-1:0] source_data,
  output logic             source_busy,
  input  logic             target_clk,
  input  logic             target_por_n,
  input  logic             target_rst_n,    // a word that arrives in reset is acknowledged and dropped
  output logic             target_valid,    // strobe
  output logic [WIDTH-1:0] target_data
);

  // SOURCE
  logic             request, acknowledge, acknowledge_sync, request_sync;
  logic [WIDTH-1:0] held;

  always_ff @(posedge source_clk or negedge source_por_n)
    if (!source_por_n)                    request <= 1'b0;
    else if (source_send && !source_busy) request <= !request;

  if (HOLD) begin : g_hold
    always_ff @(posedge source_clk or negedge source_por_n)
      if (!source_por_n)                    held <= '0;
      else if (source_send && !source_busy) held <= source_data;
  end else begin : g_direct
    assign held = source_data;
  end

  sync_bit u_acknowledge_sync (
    .clk  (source_clk),
    .rst_n(source_por_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  assign source_busy = request != acknowledge_sync;

  // TARGET
  // The acknowledge flop doubles as the last-seen flop. It follows the request while
  // the target is in reset, so a reset never creates or replays a transfer.
  sync_bit u_request_sync (
    .clk  (target_clk),
    .rst_n(target_por_n),
    .d    (request),
    .q    (request_sync)
  );

  always_ff @(posedge target_clk or negedge target_por_n)
    if (!target_por_n) begin
      acknowledge  <= 1'b0;
      target_valid <= 1'b0;
      target_data  <= '0;
    end else begin
      target_valid <= 1'b0;
      if (!target_rst_n) begin
        acknowledge <= request_sync;
      end else if (request_sync != acknowledge) begin
        acknowledge  <= request_sync;
        target_valid <= 1'b1;
        target_data  <= held;
      end
    end

endmodule

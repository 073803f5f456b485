// ----------------------------------------------------------------------------
// sdu_reset_sync.sv      Reset synchroniser and distribution register
// ----------------------------------------------------------------------------

module sdu_reset_sync #(
  parameter bit DISTRIBUTE = 1'b1
) (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  // Synchroniser
  // Both edges of the pin reset are taken through the chain, because the
  // scan flip-flops of the kit have no asynchronous reset.
  logic synced_n;

  sdu_sync #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_pin_n),
    .q     (synced_n)
  );

  // Distribution register
  // Only resets that reach the partitions take it, so that they arrive at
  // the same depth as the fast control. The register port's reset stays
  // local and acts one cycle earlier without it.
  if (DISTRIBUTE) begin : g_distribute
    logic rst_q;

    always_ff @(posedge clk) begin
      rst_q <= synced_n;
    end

    assign rst_n = rst_q;
  end else begin : g_local
    assign rst_n = synced_n;
  end

endmodule

// ----------------------------------------------------------------------------
// sdu_crossing_counter.sv  Local bunch crossing counter
// ----------------------------------------------------------------------------

module sdu_crossing_counter
  import sdu_pkg::LAST_CROSSING;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_open,
  input  logic        scan_en,
  input  logic        xing_strobe,
  input  logic        orbit_reset,
  output logic [11:0] crossing
);

  // The counter is clocked only on a strobe, an orbit reset and in reset
  logic clk_count;

  sdu_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (reset_open || xing_strobe || orbit_reset),
    .scan_en (scan_en),
    .gclk    (clk_count)
  );

  always_ff @(posedge clk_count) begin
    if (!rst_n || orbit_reset) begin
      crossing <= 12'd0;
    end else if (xing_strobe) begin
      crossing <= (crossing == LAST_CROSSING) ? 12'd0 : crossing + 12'd1;
    end
  end

endmodule

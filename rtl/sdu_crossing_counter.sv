// ----------------------------------------------------------------------------
// sdu_crossing_counter.sv  Local bunch crossing counter
// ----------------------------------------------------------------------------

module sdu_crossing_counter
  import sdu_pkg::LAST_CROSSING;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xing_strobe,
  input  logic        orbit_reset,
  output logic [11:0] crossing
);

  always_ff @(posedge clk) begin
    if (!rst_n || orbit_reset) begin
      crossing <= 12'd0;
    end else if (xing_strobe) begin
      crossing <= (crossing == LAST_CROSSING) ? 12'd0 : crossing + 12'd1;
    end
  end

endmodule

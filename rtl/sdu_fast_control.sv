// ----------------------------------------------------------------------------
// sdu_fast_control.sv    Fast-control input and run distribution
// ----------------------------------------------------------------------------

module sdu_fast_control (
  input  logic clk,
  input  logic rst_n,
  input  logic fc_xing_strobe,
  input  logic fc_orbit_reset,
  input  logic run_bit,
  output logic xing_strobe,
  output logic orbit_reset,
  output logic run
);

  // Pin registers
  logic strobe_in_q;
  logic orbit_in_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_in_q <= 1'b0;
      orbit_in_q  <= 1'b0;
    end else begin
      strobe_in_q <= fc_xing_strobe;
      orbit_in_q  <= fc_orbit_reset;
    end
  end

  // Distribution registers
  // One register feeds every partition and the top's own counter and merges,
  // so each local counter and each run input moves in the same cycle.
  logic strobe_q;
  logic orbit_q;
  logic run_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      orbit_q  <= 1'b0;
      run_q    <= 1'b0;
    end else begin
      strobe_q <= strobe_in_q;
      orbit_q  <= orbit_in_q;
      run_q    <= run_bit;
    end
  end

  assign xing_strobe = strobe_q;
  assign orbit_reset = orbit_q;
  assign run         = run_q;

endmodule

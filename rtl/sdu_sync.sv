// ----------------------------------------------------------------------------
// sdu_sync.sv            Level synchroniser into one clock domain
// ----------------------------------------------------------------------------

module sdu_sync #(
  parameter int              WIDTH       = 1,
  parameter int              STAGES      = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Every bit is an independent level. A multi-bit use is only safe for a
  // Gray code, where one bit changes at a time.
  logic [STAGES-1:0][WIDTH-1:0] stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= {STAGES{RESET_VALUE}};
    end else begin
      stage_q <= {stage_q[STAGES-2:0], d};
    end
  end

  assign q = stage_q[STAGES-1];

endmodule

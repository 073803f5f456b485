// ----------------------------------------------------------------------------
// sdu_cfg_row.sv         One row's stage of the register bus
// ----------------------------------------------------------------------------

module sdu_cfg_row (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  valid_in,
  input  logic        write_in,
  input  logic [11:0] addr_in,
  input  logic [31:0] wdata_in,
  output logic [7:0]  valid_out,
  output logic        write_out,
  output logic [11:0] addr_out,
  output logic [31:0] wdata_out,
  input  logic        done_north,
  input  logic [31:0] rdata_north,
  input  logic [1:0]  done_row,
  input  logic [63:0] rdata_row,
  output logic        done_out,
  output logic [31:0] rdata_out
);

  // Clock gate
  // The row is clocked while a request or an answer passes it and during
  // reset. A partition answers two cycles after its request leaves the row,
  // so two registers follow the request to the answer and the gate opens
  // without a path from the partitions' pins.
  logic       clk_bus;
  logic       bus_enable;
  logic [1:0] answer_due_q;

  assign bus_enable = ~rst_n | (|valid_in) | (|valid_out) | (|answer_due_q) | done_north | done_out;

  sdu_clock_gate u_bus_gate (
    .clk     (clk),
    .enable  (bus_enable),
    .scan_en (scan_en),
    .gclk    (clk_bus)
  );

  always_ff @(posedge clk_bus) begin
    if (!rst_n) begin
      answer_due_q <= 2'b00;
    end else begin
      answer_due_q <= {answer_due_q[0], |valid_out};
    end
  end

  // Request stage
  always_ff @(posedge clk_bus) begin
    if (!rst_n) begin
      valid_out <= 8'h00;
    end else begin
      valid_out <= valid_in;
    end
  end

  always_ff @(posedge clk_bus) begin
    write_out <= write_in;
    addr_out  <= addr_in;
    wdata_out <= wdata_in;
  end

  // Answer stage
  // Only the addressed partition answers, so the row ORs its partitions'
  // answers into the one from the north. Each partition's read data is
  // taken with its done, which also gives its tied-off bits a timed path.
  always_ff @(posedge clk_bus) begin
    if (!rst_n) begin
      done_out <= 1'b0;
    end else begin
      done_out <= done_north | done_row[0] | done_row[1];
    end
  end

  always_ff @(posedge clk_bus) begin
    rdata_out <= rdata_north | ({32{done_row[0]}} & rdata_row[31:0]) | ({32{done_row[1]}} & rdata_row[63:32]);
  end

endmodule

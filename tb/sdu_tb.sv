// ----------------------------------------------------------------------------
// sdu_tb.sv      Self-checking top-level testbench of Oskaloosa-SDU
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sdu_tb;

  import sdu_bench_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_core;
  logic clk_link;
  logic clk_reg;

  initial begin
    real period_ns;
    real high_ns;
    real low_ns;
    clk_core  = 1'b0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns)  clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    clk_link = 1'b0;
    #0.3;
    forever begin
      #1.562 clk_link = 1'b1;
      #1.563 clk_link = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #0.7;
    forever begin
      #5.0 clk_reg = 1'b1;
      #5.0 clk_reg = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  sdu_bench_if bench_if (
    .clk_core (clk_core),
    .clk_link (clk_link),
    .clk_reg  (clk_reg)
  );

  sdu_top dut (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .clk_reg        (clk_reg),
    .rst_core_n     (bench_if.rst_core_n),
    .rst_link_n     (bench_if.rst_link_n),
    .rst_reg_n      (bench_if.rst_reg_n),
    .link_valid     (bench_if.link_valid),
    .link_data      (bench_if.link_data),
    .route_valid    (bench_if.route_valid),
    .route_eoc      (bench_if.route_eoc),
    .route_data     (bench_if.route_data),
    .credit_return  (bench_if.credit_return),
    .fc_xing_strobe (bench_if.fc_xing_strobe),
    .fc_orbit_reset (bench_if.fc_orbit_reset),
    .reg_req        (bench_if.reg_req),
    .reg_write      (bench_if.reg_write),
    .reg_addr       (bench_if.reg_addr),
    .reg_wdata      (bench_if.reg_wdata),
    .reg_ack        (bench_if.reg_ack),
    .reg_rdata      (bench_if.reg_rdata),
    .scan_en        (bench_if.scan_en),
    .scan_in        (bench_if.scan_in),
    .scan_out       (bench_if.scan_out)
  );

  // ==========================================================================
  // Test
  // ==========================================================================

  sdu_bench bench;

  initial begin
    bench = new(bench_if);
    bench.run();
  end

endmodule

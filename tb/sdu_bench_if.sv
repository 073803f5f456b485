// ----------------------------------------------------------------------------
// sdu_bench_if.sv      Port bundle between the testbench and the block
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

interface sdu_bench_if
  import sdu_model_pkg::*;
(
  input logic clk_core,
  input logic clk_link,
  input logic clk_reg
);

  logic          rst_core_n;
  logic          rst_link_n;
  logic          rst_reg_n;
  logic [LINKS-1:0]    link_valid;
  logic [32*LINKS-1:0] link_data;
  logic [7:0]    route_valid;
  logic [3:0]    route_eoc;
  logic [383:0]  route_data;
  logic [3:0]    credit_return;
  logic          fc_xing_strobe;
  logic          fc_orbit_reset;
  logic          reg_req;
  logic          reg_write;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

endinterface

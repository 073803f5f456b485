// ----------------------------------------------------------------------------
// sdu_part_regs.sv       Partition configuration, status and counters
// ----------------------------------------------------------------------------

module sdu_part_regs #(
  parameter int LINKS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reset_open,
  input  logic                scan_en,
  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [11:0]         cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                cfg_done,
  output logic [31:0]         cfg_rdata,
  output logic                config_written,
  output logic [LINKS-1:0]    link_enable,
  output logic [9:0]          timeout,
  output logic [71:0]         phi_lo,
  output logic [71:0]         phi_hi,
  output logic [16*LINKS-1:0] phi_scale,
  output logic [18*LINKS-1:0] phi_offset,
  output logic [12*LINKS-1:0] r_base,
  output logic [12*LINKS-1:0] z_offset,
  output logic [8*LINKS-1:0]  z_pitch,
  output logic [3*LINKS-1:0]  bend_gain,
  input  logic [LINKS-1:0]    locked,
  input  logic                run_seen,
  input  logic [11:0]         crossing,
  input  logic                timeout_release,
  input  logic                tag_error,
  input  logic                untagged,
  input  logic [LINKS-1:0]    late_stub,
  input  logic [LINKS-1:0]    marker_seen,
  input  logic [8*LINKS-1:0]  marker_dropped,
  input  logic [4*LINKS-1:0]  marker_header_errors,
  input  logic [8*LINKS-1:0]  marker_format_errors
);

  function automatic logic [15:0] count_up(input logic [15:0] count, input logic [7:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + {9'd0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  // The request flag samples cfg_valid in every cycle. The write flag,
  // address and data are taken only with cfg_valid. Its pin drives the gate
  // enable directly, because a root gate's clock arrives early and the pin's
  // budget leaves no time for logic.
  logic        request_q;
  logic        write_q;
  logic [11:0] address_q;
  logic [23:0] wdata_q;
  logic        write_strobe;
  logic        clk_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_valid;
    end
  end

  sdu_clock_gate u_request_gate (
    .clk     (clk),
    .enable  (cfg_valid),
    .scan_en (scan_en),
    .gclk    (clk_request)
  );

  always_ff @(posedge clk_request) begin
    write_q   <= cfg_write;
    address_q <= cfg_addr;
    wdata_q   <= cfg_wdata[23:0];
  end

  assign write_strobe   = request_q && write_q;
  assign config_written = write_strobe;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // The access branch runs from a request to the edge that clears its answer.
  // A counter moves only on an event of its own, so the count branch runs on
  // the events alone. Both open in reset from the partition's reset register.
  logic clk_access;
  logic clk_count;
  logic access_enable;
  logic count_enable;

  assign access_enable = reset_open || request_q || cfg_done;
  assign count_enable  = reset_open || timeout_release || tag_error || untagged || (|late_stub) || (|marker_seen);

  sdu_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (access_enable),
    .scan_en (scan_en),
    .gclk    (clk_access)
  );

  sdu_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_enable),
    .scan_en (scan_en),
    .gclk    (clk_count)
  );

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [LINKS-1:0] link_enable_q;
  logic [9:0]       timeout_q;
  logic [17:0]      phi_lo_q [4];
  logic [17:0]      phi_hi_q [4];
  logic [15:0]      phi_scale_q [LINKS];
  logic [17:0]      phi_offset_q [LINKS];
  logic [11:0]      r_base_q [LINKS];
  logic [11:0]      z_offset_q [LINKS];
  logic [7:0]       z_pitch_q [LINKS];
  logic [2:0]       bend_gain_q [LINKS];

  always_ff @(posedge clk_access) begin
    if (!rst_n) begin
      link_enable_q <= '0;
      timeout_q     <= 10'd100;
    end else if (write_strobe) begin
      if (address_q == 12'h001) begin
        link_enable_q <= wdata_q[LINKS-1:0];
      end
      if (address_q == 12'h002) begin
        timeout_q <= wdata_q[9:0];
      end
    end
  end

  always_ff @(posedge clk_access) begin
    for (int r = 0; r < 4; r++) begin
      if (!rst_n) begin
        phi_lo_q[r] <= 18'(r * 65536);
        phi_hi_q[r] <= 18'(r * 65536 + 65535);
      end else if (write_strobe) begin
        if (address_q == 12'(8 + 2 * r)) begin
          phi_lo_q[r] <= wdata_q[17:0];
        end
        if (address_q == 12'(9 + 2 * r)) begin
          phi_hi_q[r] <= wdata_q[17:0];
        end
      end
    end
  end

  always_ff @(posedge clk_access) begin
    for (int k = 0; k < LINKS; k++) begin
      if (!rst_n) begin
        phi_scale_q[k]  <= 16'h0100;
        phi_offset_q[k] <= 18'(k * 16384);
        r_base_q[k]     <= 12'd0;
        z_offset_q[k]   <= 12'd0;
        z_pitch_q[k]    <= 8'd0;
        bend_gain_q[k]  <= 3'd1;
      end else if (write_strobe) begin
        if (address_q == 12'(16 + 8 * k)) begin
          phi_scale_q[k] <= wdata_q[15:0];
        end
        if (address_q == 12'(17 + 8 * k)) begin
          phi_offset_q[k] <= wdata_q[17:0];
        end
        if (address_q == 12'(18 + 8 * k)) begin
          r_base_q[k] <= wdata_q[11:0];
        end
        if (address_q == 12'(19 + 8 * k)) begin
          z_offset_q[k] <= wdata_q[11:0];
          z_pitch_q[k]  <= wdata_q[23:16];
        end
        if (address_q == 12'(20 + 8 * k)) begin
          bend_gain_q[k] <= wdata_q[2:0];
        end
      end
    end
  end

  assign link_enable = link_enable_q;
  assign timeout     = timeout_q;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      phi_lo[18*r +: 18] = phi_lo_q[r];
      phi_hi[18*r +: 18] = phi_hi_q[r];
    end
    for (int k = 0; k < LINKS; k++) begin
      phi_scale[16*k +: 16]  = phi_scale_q[k];
      phi_offset[18*k +: 18] = phi_offset_q[k];
      r_base[12*k +: 12]     = r_base_q[k];
      z_offset[12*k +: 12]   = z_offset_q[k];
      z_pitch[8*k +: 8]      = z_pitch_q[k];
      bend_gain[3*k +: 3]    = bend_gain_q[k];
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  logic [15:0] timeout_count_q;
  logic [15:0] tag_errors_q;
  logic [15:0] untagged_q;
  logic [15:0] dropped_q [LINKS];
  logic [15:0] header_errors_q [LINKS];
  logic [15:0] format_errors_q [LINKS];
  logic [15:0] late_q [LINKS];

  always_ff @(posedge clk_count) begin
    if (!rst_n) begin
      timeout_count_q <= 16'd0;
      tag_errors_q    <= 16'd0;
      untagged_q      <= 16'd0;
    end else begin
      timeout_count_q <= count_up(timeout_count_q, {7'd0, timeout_release});
      tag_errors_q    <= count_up(tag_errors_q, {7'd0, tag_error});
      untagged_q      <= count_up(untagged_q, {7'd0, untagged});
    end
  end

  always_ff @(posedge clk_count) begin
    for (int k = 0; k < LINKS; k++) begin
      if (!rst_n) begin
        dropped_q[k]       <= 16'd0;
        header_errors_q[k] <= 16'd0;
        format_errors_q[k] <= 16'd0;
        late_q[k]          <= 16'd0;
      end else begin
        if (marker_seen[k]) begin
          dropped_q[k]       <= count_up(dropped_q[k], marker_dropped[8*k +: 8]);
          header_errors_q[k] <= count_up(header_errors_q[k], {4'd0, marker_header_errors[4*k +: 4]});
          format_errors_q[k] <= count_up(format_errors_q[k], marker_format_errors[8*k +: 8]);
        end
        late_q[k] <= count_up(late_q[k], {7'd0, late_stub[k]});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (address_q)
      12'h000: read_value = {4'd0, crossing, 7'd0, run_seen, 8'(locked)};
      12'h001: read_value = 32'(link_enable_q);
      12'h002: read_value = {22'd0, timeout_q};
      12'h003: read_value = {16'd0, timeout_count_q};
      12'h004: read_value = {16'd0, tag_errors_q};
      12'h005: read_value = {16'd0, untagged_q};
      default: read_value = 32'd0;
    endcase
    for (int r = 0; r < 4; r++) begin
      if (address_q == 12'(8 + 2 * r)) begin
        read_value = {14'd0, phi_lo_q[r]};
      end
      if (address_q == 12'(9 + 2 * r)) begin
        read_value = {14'd0, phi_hi_q[r]};
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      if (address_q == 12'(16 + 8 * k)) begin
        read_value = {16'd0, phi_scale_q[k]};
      end
      if (address_q == 12'(17 + 8 * k)) begin
        read_value = {14'd0, phi_offset_q[k]};
      end
      if (address_q == 12'(18 + 8 * k)) begin
        read_value = {20'd0, r_base_q[k]};
      end
      if (address_q == 12'(19 + 8 * k)) begin
        read_value = {8'd0, z_pitch_q[k], 4'd0, z_offset_q[k]};
      end
      if (address_q == 12'(20 + 8 * k)) begin
        read_value = {29'd0, bend_gain_q[k]};
      end
      if (address_q == 12'(64 + 4 * k)) begin
        read_value = {16'd0, dropped_q[k]};
      end
      if (address_q == 12'(65 + 4 * k)) begin
        read_value = {16'd0, header_errors_q[k]};
      end
      if (address_q == 12'(66 + 4 * k)) begin
        read_value = {16'd0, format_errors_q[k]};
      end
      if (address_q == 12'(67 + 4 * k)) begin
        read_value = {16'd0, late_q[k]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // Read data is zero outside the answer to a read, so the top can OR the
  // partitions' buses together.
  always_ff @(posedge clk_access) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= request_q;
    end
  end

  always_ff @(posedge clk_access) begin
    cfg_rdata <= (request_q && !write_q) ? read_value : 32'd0;
  end

endmodule

// ----------------------------------------------------------------------------
// sdu_top_regs.sv        Top registers, run bit and region counters
// ----------------------------------------------------------------------------

module sdu_top_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [9:0]   cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,
  input  logic [11:0]  crossing,
  input  logic [35:0]  credits,
  input  logic [3:0]   beat_sent,
  input  logic [7:0]   stubs_discarded,
  input  logic [3:0]   truncated_sent,
  input  logic [3:0]   mismatch,
  output logic         run,
  output logic [9:0]   age_limit,
  output logic [31:0]  credit_limit
);

  localparam logic [7:0]  LINKS      = 8'(sdu_pkg::LINKS);
  localparam logic [7:0]  PARTITIONS = 8'd8;
  localparam logic [3:0]  REGIONS    = 4'd4;
  localparam logic [31:0] ID_VALUE   = {12'd0, REGIONS, PARTITIONS, LINKS};

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CONTROL   = 12'h001;
  localparam logic [11:0] ADDR_RUN_IGN   = 12'h002;
  localparam logic [11:0] ADDR_CROSSING  = 12'h003;
  localparam logic [11:0] ADDR_AGE_LIMIT = 12'h004;
  localparam logic [11:0] ADDR_CREDIT    = 12'h010;
  localparam logic [11:0] ADDR_CREDITS   = 12'h014;
  localparam logic [11:0] ADDR_BEATS     = 12'h018;
  localparam logic [11:0] ADDR_DISCARDED = 12'h01C;
  localparam logic [11:0] ADDR_TRUNCATED = 12'h020;
  localparam logic [11:0] ADDR_MISMATCH  = 12'h024;

  logic             run_q;
  logic [15:0]      run_ignored_q;
  logic [9:0]       age_limit_q;
  logic [3:0][7:0]  credit_limit_q;
  logic [3:0][31:0] beats_q;
  logic [3:0][15:0] discarded_q;
  logic [3:0][15:0] truncated_q;
  logic [3:0][15:0] mismatch_q;

  // ==========================================================================
  // Access clock gate
  // ==========================================================================

  // The writable registers and the answer are clocked from a request to the
  // edge that clears its done, and during reset.
  logic clk_access;
  logic access_enable;
  logic done_q;

  assign access_enable = ~rst_n | cfg_valid | done_q;

  sdu_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (access_enable),
    .scan_en (scan_en),
    .gclk    (clk_access)
  );

  // ==========================================================================
  // Writes
  // ==========================================================================

  logic write_hit;
  logic control_write;

  assign write_hit     = cfg_valid & cfg_write;
  assign control_write = write_hit & (cfg_addr == ADDR_CONTROL);

  // Run bit
  // Run rises once after a core reset. Every later write to CONTROL is
  // ignored and counted, because a second start would pair the partitions'
  // markers out of step.
  always_ff @(posedge clk_access) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else if (control_write & cfg_wdata[0]) begin
      run_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_access) begin
    if (!rst_n) begin
      run_ignored_q <= 16'd0;
    end else if (control_write & run_q & ~&run_ignored_q) begin
      run_ignored_q <= run_ignored_q + 16'd1;
    end
  end

  // Limits
  always_ff @(posedge clk_access) begin
    if (!rst_n) begin
      age_limit_q <= 10'd1000;
    end else if (write_hit & (cfg_addr == ADDR_AGE_LIMIT)) begin
      age_limit_q <= cfg_wdata[9:0];
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_credit_limit
    always_ff @(posedge clk_access) begin
      if (!rst_n) begin
        credit_limit_q[r] <= 8'd16;
      end else if (write_hit & (cfg_addr == ADDR_CREDIT + 12'(r))) begin
        credit_limit_q[r] <= cfg_wdata[7:0];
      end
    end
  end

  assign run          = run_q;
  assign age_limit    = age_limit_q;
  assign credit_limit = credit_limit_q;

  // ==========================================================================
  // Region counters
  // ==========================================================================

  // Counter clock gate
  // A counter moves only on an event of its own, so the counters are clocked
  // on the events of the four regions and during reset.
  logic clk_count;
  logic count_enable;

  assign count_enable = ~rst_n | (|beat_sent) | (|stubs_discarded) | (|truncated_sent) | (|mismatch);

  sdu_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_enable),
    .scan_en (scan_en),
    .gclk    (clk_count)
  );

  for (genvar r = 0; r < 4; r++) begin : g_region

    always_ff @(posedge clk_count) begin
      if (!rst_n) begin
        beats_q[r] <= 32'd0;
      end else if (beat_sent[r]) begin
        beats_q[r] <= beats_q[r] + 32'd1;
      end
    end

    // Discarded stubs
    // Up to two stubs are discarded in a cycle, so the sum saturates by its
    // carry.
    logic [16:0] discarded_sum;

    assign discarded_sum = {1'b0, discarded_q[r]} + {15'd0, stubs_discarded[2*r +: 2]};

    always_ff @(posedge clk_count) begin
      if (!rst_n) begin
        discarded_q[r] <= 16'd0;
      end else if (discarded_sum[16]) begin
        discarded_q[r] <= 16'hFFFF;
      end else begin
        discarded_q[r] <= discarded_sum[15:0];
      end
    end

    always_ff @(posedge clk_count) begin
      if (!rst_n) begin
        truncated_q[r] <= 16'd0;
      end else if (truncated_sent[r] & ~&truncated_q[r]) begin
        truncated_q[r] <= truncated_q[r] + 16'd1;
      end
    end

    always_ff @(posedge clk_count) begin
      if (!rst_n) begin
        mismatch_q[r] <= 16'd0;
      end else if (mismatch[r] & ~&mismatch_q[r]) begin
        mismatch_q[r] <= mismatch_q[r] + 16'd1;
      end
    end

  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  logic [1:0]  region;
  logic [31:0] read_value;

  assign region = cfg_addr[1:0];

  always_comb begin
    read_value = 32'd0;
    case ({cfg_addr[11:2], 2'b00})
      ADDR_ID: begin
        case (cfg_addr[1:0])
          ADDR_ID[1:0]:        read_value = ID_VALUE;
          ADDR_CONTROL[1:0]:   read_value = {31'd0, run_q};
          ADDR_RUN_IGN[1:0]:   read_value = {16'd0, run_ignored_q};
          ADDR_CROSSING[1:0]:  read_value = {20'd0, crossing};
        endcase
      end
      ADDR_AGE_LIMIT: begin
        if (cfg_addr[1:0] == ADDR_AGE_LIMIT[1:0]) begin
          read_value = {22'd0, age_limit_q};
        end
      end
      ADDR_CREDIT:    read_value = {24'd0, credit_limit_q[region]};
      ADDR_CREDITS:   read_value = {23'd0, credits[9*region +: 9]};
      ADDR_BEATS:     read_value = beats_q[region];
      ADDR_DISCARDED: read_value = {16'd0, discarded_q[region]};
      ADDR_TRUNCATED: read_value = {16'd0, truncated_q[region]};
      ADDR_MISMATCH:  read_value = {16'd0, mismatch_q[region]};
      default:        read_value = 32'd0;
    endcase
  end

  // Answer
  // Every request is answered in the next cycle.
  logic [31:0] rdata_q;

  always_ff @(posedge clk_access) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk_access) begin
    if (cfg_valid) begin
      rdata_q <= read_value;
    end
  end

  assign cfg_done  = done_q;
  assign cfg_rdata = rdata_q;

endmodule

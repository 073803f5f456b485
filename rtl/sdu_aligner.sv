// ----------------------------------------------------------------------------
// sdu_aligner.sv         Crossing release and round-robin link merge
// ----------------------------------------------------------------------------

module sdu_aligner
  import sdu_pkg::LAST_CROSSING, sdu_pkg::LATER_LIMIT;
#(
  parameter int LINKS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 fc_run,
  input  logic [11:0]          local_crossing,
  input  logic [LINKS-1:0]     link_enable,
  input  logic [9:0]           timeout,
  input  logic                 queue_stop,
  input  logic [LINKS-1:0]     rd_valid,
  input  logic [LINKS-1:0]     rd_held,
  input  logic [64*LINKS-1:0]  rd_entry,
  output logic [LINKS-1:0]     rd_pop,
  output logic [LINKS-1:0]     rd_flush,
  output logic [LINKS-1:0]     pop_possible,
  output logic                 al_valid,
  output logic                 al_marker,
  output logic [11:0]          al_crossing,
  output logic [2:0]           al_link,
  output logic [30:0]          al_stub,
  output logic                 run_seen,
  output logic [11:0]          crossing,
  output logic                 timeout_release,
  output logic [LINKS-1:0]     late_stub,
  output logic [LINKS-1:0]     marker_seen,
  output logic [8*LINKS-1:0]   marker_dropped,
  output logic [4*LINKS-1:0]   marker_header_errors,
  output logic [8*LINKS-1:0]   marker_format_errors,
  output logic                 busy
);

  logic             run_seen_q;
  logic [11:0]      current_q;
  logic             start;
  logic             crossing_release;
  logic             crossing_change;
  logic [LINKS-1:0] half_q;
  logic [LINKS-1:0] grant;
  logic [LINKS-1:0] drop;
  logic [LINKS-1:0] advance;

  // --------------------------------------------------------------------------
  // Run start
  // --------------------------------------------------------------------------

  assign start = fc_run && !run_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_seen_q <= 1'b0;
    end else if (start) begin
      run_seen_q <= 1'b1;
    end
  end

  assign run_seen = run_seen_q;

  // --------------------------------------------------------------------------
  // Link heads
  // --------------------------------------------------------------------------

  // The next unread item of a link is the head entry's first stub, its
  // second stub once the first is taken, or the head marker.
  logic [LINKS-1:0] is_marker;
  logic [LINKS-1:0] last_item;
  logic [LINKS-1:0] active;
  logic [LINKS-1:0] take_ready;
  logic [LINKS-1:0] passed;
  logic [LINKS-1:0] older;
  logic [30:0]      link_stub [LINKS];

  for (genvar k = 0; k < LINKS; k++) begin : g_head
    logic [63:0] entry;
    logic [30:0] stub;
    logic [11:0] item_crossing;
    logic [12:0] distance;
    logic        item_equal;
    logic        item_later;

    assign entry         = rd_entry[64*k +: 64];
    assign stub          = half_q[k] ? entry[30:0] : entry[61:31];
    assign item_crossing = entry[63] ? entry[11:0] : stub[30:19];
    assign distance      = {1'b0, item_crossing} - {1'b0, current_q};
    assign item_equal    = item_crossing == current_q;
    assign item_later    = distance[12] ? ($signed(distance) <= -13'sd1783) : ((distance != 13'd0) && (distance <= 13'(LATER_LIMIT)));

    assign is_marker[k]  = entry[63];
    assign last_item[k]  = entry[63] || half_q[k] || !entry[62];
    assign active[k]     = rd_valid[k] && link_enable[k] && run_seen_q;
    assign take_ready[k] = active[k] && !entry[63] && (stub[30:19] == current_q);
    assign passed[k]     = !link_enable[k] || (rd_valid[k] && (item_later || (entry[63] && item_equal)));
    assign older[k]      = active[k] && !item_equal && !item_later;
    assign link_stub[k]  = stub;

    assign marker_format_errors[8*k +: 8] = entry[31:24];
    assign marker_dropped[8*k +: 8]       = entry[23:16];
    assign marker_header_errors[4*k +: 4] = entry[15:12];
  end

  // --------------------------------------------------------------------------
  // Release conditions
  // --------------------------------------------------------------------------

  logic        all_passed_q;
  logic        all_cleared_q;
  logic        allowed_q;
  logic        block_q;
  logic [12:0] lag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] beyond;
  logic [13:0] beyond_wrapped;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        timeout_due;
  logic        ahead;

  // The local counter leads the current crossing by lag modulo one orbit.
  // The two margins compare that distance with the timeout without first
  // folding the difference into the orbit.
  assign lag            = {1'b0, local_crossing} - {1'b0, current_q};
  assign beyond         = {2'd0, local_crossing} - {2'd0, current_q} - {4'd0, timeout} - 14'd1;
  assign beyond_wrapped = {2'd0, local_crossing} + 14'd3563 - {2'd0, current_q} - {4'd0, timeout};
  assign timeout_due    = lag[12] ? (($signed(lag) <= -13'sd1783) && !beyond_wrapped[13]) : (!beyond[13] && (lag <= 13'(LATER_LIMIT)));
  assign ahead          = lag[12] ? ($signed(lag) >= -13'sd1781) : (lag >= 13'd1783);

  // A timeout passes only links whose FIFO holds nothing, so data that has
  // reached the core side is never made late by a stall or a stop.
  logic [LINKS-1:0] cleared;

  assign cleared = passed | ({LINKS{timeout_due}} & ~rd_held);

  // The flags are one cycle old, so a change of the current crossing blocks
  // the next cycle's release until they have been computed again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_passed_q  <= 1'b0;
      all_cleared_q <= 1'b0;
      allowed_q     <= 1'b0;
      block_q       <= 1'b0;
    end else begin
      all_passed_q  <= &passed;
      all_cleared_q <= &cleared;
      allowed_q     <= !ahead;
      block_q       <= crossing_change;
    end
  end

  assign crossing_release = run_seen_q && !block_q && !queue_stop && allowed_q && all_cleared_q;
  assign crossing_change  = start || crossing_release;
  assign timeout_release  = crossing_release && !all_passed_q;

  // --------------------------------------------------------------------------
  // Current crossing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_q <= 12'd0;
    end else if (start) begin
      current_q <= local_crossing;
    end else if (crossing_release) begin
      current_q <= (current_q == LAST_CROSSING) ? 12'd0 : current_q + 12'd1;
    end
  end

  assign crossing = current_q;

  // --------------------------------------------------------------------------
  // Round-robin take
  // --------------------------------------------------------------------------

  logic [LINKS-1:0] last_q;
  logic [LINKS-1:0] take_request;
  logic [LINKS-1:0] upper;
  logic             seen;
  logic             found;

  assign take_request = take_ready & {LINKS{!queue_stop && !crossing_release}};

  always_comb begin
    seen = 1'b0;
    for (int k = 0; k < LINKS; k++) begin
      upper[k] = seen;
      seen     = seen || last_q[k];
    end
  end

  // Links after the last granted one first, then from link 0
  always_comb begin
    grant = '0;
    found = 1'b0;
    for (int k = 0; k < LINKS; k++) begin
      if (take_request[k] && upper[k] && !found) begin
        grant[k] = 1'b1;
        found    = 1'b1;
      end
    end
    for (int k = 0; k < LINKS; k++) begin
      if (take_request[k] && !found) begin
        grant[k] = 1'b1;
        found    = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= '0;
    end else if (found) begin
      last_q <= grant;
    end
  end

  // --------------------------------------------------------------------------
  // Late drops
  // --------------------------------------------------------------------------

  // An older item is dropped one cycle after it is classified, and only if
  // the same item is still at the head under the same current crossing.
  logic [LINKS-1:0] older_q;
  logic [LINKS-1:0] fresh_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q <= '0;
      fresh_q <= '0;
    end else begin
      older_q <= older;
      fresh_q <= ~advance & {LINKS{!crossing_change}};
    end
  end

  assign drop        = older_q & fresh_q & active;
  assign late_stub   = drop & ~is_marker;
  assign marker_seen = drop & is_marker;

  // --------------------------------------------------------------------------
  // Deskew pops
  // --------------------------------------------------------------------------

  assign advance  = grant | drop;
  assign rd_pop   = advance & last_item;
  assign rd_flush = ~link_enable | {LINKS{!run_seen_q}};

  // A pop needs a take or a drop, so each link's read side gate takes this
  // wider condition, which is free of the round-robin pick.
  assign pop_possible = take_ready | older_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      if (!rst_n || !rd_valid[k] || rd_pop[k]) begin
        half_q[k] <= 1'b0;
      end else if (advance[k]) begin
        half_q[k] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic [2:0]  grant_link;
  logic [30:0] grant_stub;

  always_comb begin
    grant_link = 3'd0;
    grant_stub = 31'd0;
    for (int k = 0; k < LINKS; k++) begin
      if (grant[k]) begin
        grant_link = grant_link | 3'(k);
        grant_stub = grant_stub | link_stub[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_valid <= 1'b0;
    end else begin
      al_valid <= crossing_release || found;
    end
  end

  always_ff @(posedge clk) begin
    al_marker   <= crossing_release;
    al_crossing <= current_q;
    al_link     <= grant_link;
    al_stub     <= grant_stub;
  end

  // --------------------------------------------------------------------------
  // Clock request
  // --------------------------------------------------------------------------

  assign busy = start || crossing_release || block_q || (|older_q) || (|take_ready) || al_valid;

endmodule

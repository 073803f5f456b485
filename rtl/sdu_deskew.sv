// ----------------------------------------------------------------------------
// sdu_deskew.sv          Two-clock stub FIFO with core-side prefetch
// ----------------------------------------------------------------------------

module sdu_deskew (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        up_valid,
  input  logic        up_marker,
  input  logic        up_pair,
  input  logic [30:0] up_stub0,
  input  logic [30:0] up_stub1,
  input  logic [11:0] up_crossing,
  input  logic        up_header_error,
  input  logic [5:0]  up_dropped,
  input  logic [7:0]  up_format_errors,
  input  logic        locked,
  input  logic        clk_core,
  input  logic        clk_core_pipe,
  input  logic        rst_core_n,
  input  logic        reset_open,
  output logic        rd_valid,
  output logic        rd_held,
  output logic [63:0] rd_entry,
  output logic        rd_next_valid,
  output logic [63:0] rd_next_entry,
  input  logic        rd_pop,
  input  logic        rd_flush,
  input  logic        rd_pop_possible,
  output logic        rd_wake,
  output logic        link_reset_seen,
  output logic        locked_core,
  input  logic        scan_en
);

  function automatic logic [7:0] to_gray(input logic [7:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [7:0] add_saturate8(input logic [7:0] a, input logic [7:0] b);
    logic [8:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  logic [7:0] wr_gray_q;
  logic [7:0] rd_gray_q;
  logic       wr_en;
  logic [6:0] wr_addr;
  logic [63:0] wr_data;
  logic       rd_en;
  logic [6:0] rd_addr;
  logic [63:0] rd_data;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  logic clk_write;
  logic clk_read;

  sdu_sram_128x64 u_sram (
    .wclk  (clk_write),
    .wen   (wr_en),
    .waddr (wr_addr),
    .wdata (wr_data),
    .rclk  (clk_read),
    .ren   (rd_en),
    .raddr (rd_addr),
    .rdata (rd_data)
  );

  // --------------------------------------------------------------------------
  // Write side reset
  // --------------------------------------------------------------------------

  logic core_run_link;
  logic wr_reset;

  // The core reset crosses from the partition's reset register. From the
  // pin, its input budget and the core tree's latency left the farthest
  // link about 200 ps of wire (-51 ps in the flow, placed gated partition).
  sdu_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk   (clk_link),
    .rst_n (rst_link_n),
    .d     (!reset_open),
    .q     (core_run_link)
  );

  // The write pointer is cleared at the first link edge after rst_link_n
  // falls. The read side sees that reset within three core cycles, less than
  // one link period plus one core cycle, so it is in reset before a torn
  // pointer value can come out of its synchroniser.
  assign wr_reset = !rst_link_n || !core_run_link;

  // --------------------------------------------------------------------------
  // Write side clock gate
  // --------------------------------------------------------------------------

  // The write side moves only in reset, on an entry from the unpacker and
  // while a marker is pending.
  logic pending_q;
  logic write_enable;

  assign write_enable = wr_reset || up_valid || pending_q;

  sdu_clock_gate u_write_gate (
    .clk     (clk_link),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (clk_write)
  );

  // --------------------------------------------------------------------------
  // Write side room
  // --------------------------------------------------------------------------

  logic [7:0] rd_gray_link;
  logic [7:0] wr_ptr_q;
  logic [7:0] used;
  logic       room_marker;
  logic       room_stub;

  sdu_sync #(.WIDTH(8), .STAGES(2), .RESET_VALUE(8'd0)) u_rd_gray_sync (
    .clk   (clk_link),
    .rst_n (rst_link_n),
    .d     (rd_gray_q),
    .q     (rd_gray_link)
  );

  // Occupancy is never under-estimated, because the read pointer seen here
  // is older than the real one.
  assign used        = wr_ptr_q - from_gray(rd_gray_link);
  assign room_marker = !used[7];
  assign room_stub   = !used[7] && (used[6:0] != 7'h7F);

  // --------------------------------------------------------------------------
  // Marker merge
  // --------------------------------------------------------------------------

  logic [11:0] pending_crossing_q;
  logic [3:0]  pending_header_q;
  logic [7:0]  pending_dropped_q;
  logic [7:0]  pending_format_q;
  logic [7:0]  drop_run_q;
  logic [3:0]  merged_header;
  logic [7:0]  merged_dropped;
  logic [7:0]  merged_format;
  logic [7:0]  carried_dropped;
  logic [7:0]  carried_format;
  logic [3:0]  carried_header;

  // A new marker absorbs a pending one, keeping the newer crossing and
  // summing the counts
  assign carried_header  = pending_q ? pending_header_q : 4'd0;
  assign carried_dropped = pending_q ? pending_dropped_q : 8'd0;
  assign carried_format  = pending_q ? pending_format_q : 8'd0;
  assign merged_header   = (carried_header == 4'hF) ? 4'hF : carried_header + {3'd0, up_header_error};
  assign merged_dropped  = add_saturate8(add_saturate8(carried_dropped, drop_run_q), {2'd0, up_dropped});
  assign merged_format   = add_saturate8(carried_format, up_format_errors);

  // --------------------------------------------------------------------------
  // Write rules
  // --------------------------------------------------------------------------

  logic marker_in;
  logic stub_in;
  logic write_marker;
  logic write_pending;
  logic write_stub;
  logic drop_stub;

  assign marker_in     = !wr_reset && up_valid && up_marker;
  assign stub_in       = !wr_reset && up_valid && !up_marker;
  assign write_marker  = marker_in && room_marker;
  assign write_pending = !wr_reset && !marker_in && pending_q && room_marker;
  assign write_stub    = stub_in && !pending_q && room_stub;
  assign drop_stub     = stub_in && !write_stub;

  always_ff @(posedge clk_write) begin
    if (wr_reset) begin
      pending_q <= 1'b0;
    end else if (marker_in) begin
      pending_q <= !room_marker;
    end else if (write_pending) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_write) begin
    if (marker_in) begin
      pending_crossing_q <= up_crossing;
      pending_header_q   <= merged_header;
      pending_dropped_q  <= merged_dropped;
      pending_format_q   <= merged_format;
    end
  end

  // Stubs dropped since the last marker was formed
  always_ff @(posedge clk_write) begin
    if (wr_reset || marker_in) begin
      drop_run_q <= 8'd0;
    end else if (drop_stub) begin
      drop_run_q <= add_saturate8(drop_run_q, up_pair ? 8'd2 : 8'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Write port and pointer
  // --------------------------------------------------------------------------

  logic [7:0] wr_ptr_next;

  assign wr_en       = write_marker || write_pending || write_stub;
  assign wr_addr     = wr_ptr_q[6:0];
  assign wr_ptr_next = wr_ptr_q + 8'd1;

  always_comb begin
    if (write_stub) begin
      wr_data = {1'b0, up_pair, up_stub0, up_stub1};
    end else if (write_pending) begin
      wr_data = {1'b1, 31'd0, pending_format_q, pending_dropped_q, pending_header_q, pending_crossing_q};
    end else begin
      wr_data = {1'b1, 31'd0, merged_format, merged_dropped, merged_header, up_crossing};
    end
  end

  always_ff @(posedge clk_write) begin
    if (wr_reset) begin
      wr_ptr_q  <= 8'd0;
      wr_gray_q <= 8'd0;
    end else if (wr_en) begin
      wr_ptr_q  <= wr_ptr_next;
      wr_gray_q <= to_gray(wr_ptr_next);
    end
  end

  // --------------------------------------------------------------------------
  // Core side synchronisers
  // --------------------------------------------------------------------------

  logic       link_run_core;
  logic [7:0] wr_gray_core;
  logic       rd_reset;

  sdu_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_link_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_link_n),
    .q     (link_run_core)
  );

  sdu_sync #(.WIDTH(8), .STAGES(2), .RESET_VALUE(8'd0)) u_wr_gray_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (wr_gray_q),
    .q     (wr_gray_core)
  );

  sdu_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_locked_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (locked),
    .q     (locked_core)
  );

  assign link_reset_seen = !link_run_core;
  assign rd_reset        = !rst_core_n || !link_run_core;

  // --------------------------------------------------------------------------
  // Read side clock gate
  // --------------------------------------------------------------------------

  // The read side is clocked from the pipeline branch while it asks for the
  // clock itself or the aligner may pop its head. The pipeline branch is open
  // in all these cycles, because its enable contains both requests.
  logic read_enable;

  assign read_enable = rd_wake || rd_pop_possible;

  sdu_clock_gate u_read_gate (
    .clk     (clk_core_pipe),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (clk_read)
  );

  // --------------------------------------------------------------------------
  // Read pointer
  // --------------------------------------------------------------------------

  logic [7:0] rd_ptr_q;
  logic [7:0] rd_ptr_next;
  logic       sram_pending;
  logic       rd_advance;

  assign sram_pending = rd_gray_q != wr_gray_core;
  assign rd_addr      = rd_ptr_q[6:0];
  assign rd_ptr_next  = rd_ptr_q + 8'd1;

  // A flush steps the pointer one entry a cycle, so the Gray code still
  // changes one bit at a time.
  assign rd_advance = rd_en || (rd_flush && sram_pending);

  always_ff @(posedge clk_read) begin
    if (rd_reset) begin
      rd_ptr_q  <= 8'd0;
      rd_gray_q <= 8'd0;
    end else if (rd_advance) begin
      rd_ptr_q  <= rd_ptr_next;
      rd_gray_q <= to_gray(rd_ptr_next);
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch
  // --------------------------------------------------------------------------

  // The macro's output register is the third stage: it holds a read word
  // until the head or next register takes it, and a new read is issued only
  // when that word leaves in the same cycle or none is held.
  logic        head_valid_q;
  logic        next_valid_q;
  logic        macro_valid_q;
  logic [63:0] head_q;
  logic [63:0] next_q;
  logic        pop;
  logic        first_valid;
  logic        second_valid;
  logic        macro_moves;

  assign pop          = rd_pop && head_valid_q;
  assign first_valid  = pop ? next_valid_q : head_valid_q;
  assign second_valid = !pop && next_valid_q;
  assign macro_moves  = macro_valid_q && (pop || !next_valid_q);
  assign rd_en        = !rd_reset && !rd_flush && sram_pending && (!macro_valid_q || macro_moves);

  always_ff @(posedge clk_read) begin
    if (rd_reset || rd_flush) begin
      head_valid_q  <= 1'b0;
      next_valid_q  <= 1'b0;
      macro_valid_q <= 1'b0;
    end else begin
      head_valid_q  <= first_valid || macro_valid_q;
      next_valid_q  <= second_valid || (first_valid && macro_valid_q);
      macro_valid_q <= rd_en || (macro_valid_q && !macro_moves);
    end
  end

  always_ff @(posedge clk_read) begin
    if (pop) begin
      head_q <= next_valid_q ? next_q : rd_data;
    end else if (!head_valid_q) begin
      head_q <= rd_data;
    end
    if (!second_valid) begin
      next_q <= rd_data;
    end
  end

  assign rd_valid      = head_valid_q;
  assign rd_held       = head_valid_q || macro_valid_q || sram_pending;
  assign rd_entry      = head_q;
  assign rd_next_valid = next_valid_q;
  assign rd_next_entry = next_q;

  // --------------------------------------------------------------------------
  // Clock request
  // --------------------------------------------------------------------------

  // A core reset asks for the clock through the registered reset_open, not
  // the reset pin. The pin reached the root gate's enable 143 ps late
  // (placed gated partition), because the gate's clock arrives at the root.
  assign rd_wake = reset_open
                || !link_run_core
                || (sram_pending && !macro_valid_q)
                || (macro_valid_q && !next_valid_q)
                || (rd_flush && (sram_pending || head_valid_q || macro_valid_q));

endmodule

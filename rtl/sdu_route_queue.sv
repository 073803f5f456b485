// ----------------------------------------------------------------------------
// sdu_route_queue.sv     Region queue with registered head interface
// ----------------------------------------------------------------------------

module sdu_route_queue
  import sdu_pkg::QUEUE_STOP_LEVEL;
(
  input  logic        clk_write,
  input  logic        clk_read,
  input  logic        rst_n,
  input  logic        q_write,
  input  logic [63:0] q_entry,
  input  logic        head_pop,
  output logic        head_valid,
  output logic        head_eoc,
  output logic        head_next_valid,
  output logic        head_next_eoc,
  output logic [47:0] head_data,
  output logic        stop,
  output logic        busy,
  input  logic        scan_en
);

  logic [6:0]  write_pointer_q;
  logic [6:0]  read_pointer_q;
  logic        sram_write;
  logic        read_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        held_q;
  logic [2:0]  valid_q;
  logic        bypass;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  sdu_sram_64x64 u_sram (
    .wclk  (clk_write),
    .wen   (sram_write),
    .waddr (write_pointer_q[5:0]),
    .wdata (q_entry),
    .rclk  (clk_read),
    .ren   (read_enable),
    .raddr (read_pointer_q[5:0]),
    .rdata (read_data)
  );

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  // An entry goes straight into the output buffer when nothing is waiting in
  // the SRAM or its output register and the buffer has room without a pop.
  logic sram_pending;

  assign sram_pending = write_pointer_q != read_pointer_q;
  assign bypass       = q_write && !sram_pending && !held_q && !valid_q[2];
  assign sram_write   = q_write && !bypass;

  always_ff @(posedge clk_write) begin
    if (!rst_n) begin
      write_pointer_q <= 7'd0;
    end else if (sram_write) begin
      write_pointer_q <= write_pointer_q + 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read-ahead
  // --------------------------------------------------------------------------

  // The macro's output register holds a read word until the buffer takes it.
  // A read is issued only when that word is sure to leave at this edge, so
  // the read never waits for head_pop.
  logic pop;

  assign pop         = head_pop && valid_q[0];
  assign read_enable = sram_pending && (!held_q || !valid_q[2]);

  always_ff @(posedge clk_read) begin
    if (!rst_n) begin
      read_pointer_q <= 7'd0;
      held_q         <= 1'b0;
    end else begin
      if (read_enable) begin
        read_pointer_q <= read_pointer_q + 7'd1;
      end
      held_q <= read_enable || (held_q && valid_q[2] && !pop);
    end
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  // Slots fill from slot 0. Each slot's next state is formed for both
  // outcomes of head_pop, which then only selects between them.
  logic [2:0]  marker_q;
  logic [47:0] data_q [3];
  logic [47:0] lower_q;
  logic [47:0] upper_q [2];
  logic        incoming_hold;
  logic        incoming_shift;
  logic        incoming_marker;
  logic [47:0] incoming_data;
  logic [2:0]  first_free;
  logic [3:0]  valid_above;
  logic [3:0]  marker_above;
  logic [47:0] data_above [4];
  logic [2:0]  hold_valid;
  logic [2:0]  hold_marker;
  logic [47:0] hold_data [3];
  logic [2:0]  shift_valid;
  logic [2:0]  shift_marker;
  logic [47:0] shift_data [3];

  assign incoming_hold   = (held_q && !valid_q[2]) || bypass;
  assign incoming_shift  = held_q || bypass;
  assign incoming_marker = bypass ? q_entry[63] : read_data[63];
  assign incoming_data   = bypass ? q_entry[47:0] : read_data[47:0];
  assign first_free      = ~valid_q & {valid_q[1:0], 1'b1};
  assign valid_above     = {1'b0, valid_q};
  assign marker_above    = {1'b0, marker_q};

  always_comb begin
    data_above[3] = incoming_data;
    for (int i = 0; i < 3; i++) begin
      data_above[i] = data_q[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      hold_valid[i]   = valid_q[i] || (incoming_hold && first_free[i]);
      hold_marker[i]  = valid_q[i] ? marker_q[i] : (incoming_hold && first_free[i] && incoming_marker);
      hold_data[i]    = valid_q[i] ? data_q[i] : incoming_data;
      shift_valid[i]  = valid_above[i+1] || (incoming_shift && valid_q[i]);
      shift_marker[i] = valid_above[i+1] ? marker_above[i+1] : (incoming_shift && valid_q[i] && incoming_marker);
      shift_data[i]   = valid_above[i+1] ? data_above[i+1] : incoming_data;
    end
  end

  always_ff @(posedge clk_read) begin
    if (!rst_n) begin
      valid_q  <= 3'd0;
      marker_q <= 3'd0;
    end else begin
      valid_q  <= pop ? shift_valid : hold_valid;
      marker_q <= pop ? shift_marker : hold_marker;
    end
  end

  always_ff @(posedge clk_read) begin
    lower_q <= pop ? shift_data[0] : hold_data[0];
  end

  // Upper slot clock gate
  // Slots 1 and 2 take data only while slot 2 is full, or while slot 0 is
  // full and an entry comes in. The enable leaves out head_pop, which is
  // late at the pin, and is wider than the loads of both outcomes.
  logic clk_upper;
  logic upper_enable;

  assign upper_enable = valid_q[2] || (valid_q[0] && (held_q || q_write));

  sdu_clock_gate u_upper_gate (
    .clk     (clk_read),
    .enable  (upper_enable),
    .scan_en (scan_en),
    .gclk    (clk_upper)
  );

  always_ff @(posedge clk_upper) begin
    for (int i = 0; i < 2; i++) begin
      upper_q[i] <= pop ? shift_data[i+1] : hold_data[i+1];
    end
  end

  assign data_q[0] = lower_q;
  assign data_q[1] = upper_q[0];
  assign data_q[2] = upper_q[1];

  // Popped data
  always_ff @(posedge clk_read) begin
    if (pop) begin
      head_data <= data_q[0];
    end
  end

  assign head_valid      = valid_q[0];
  assign head_next_valid = valid_q[1];
  assign head_eoc        = marker_q[0];
  assign head_next_eoc   = marker_q[1];

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // The stop level ignores this cycle's pop, so it can only be early
  logic [6:0] count_q;
  logic [6:0] count_written;

  assign count_written = count_q + {6'd0, q_write};

  always_ff @(posedge clk_read) begin
    if (!rst_n) begin
      count_q <= 7'd0;
      stop    <= 1'b0;
    end else begin
      count_q <= pop ? count_written - 7'd1 : count_written;
      stop    <= count_written >= QUEUE_STOP_LEVEL;
    end
  end

  assign busy = count_q != 7'd0;

endmodule

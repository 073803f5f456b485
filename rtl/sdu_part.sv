// ----------------------------------------------------------------------------
// sdu_part.sv            Partition of Oskaloosa-SDU
// ----------------------------------------------------------------------------

module sdu_part #(
  parameter int LINKS = sdu_pkg::LINKS
) (
  input  logic                clk_core,
  input  logic                clk_link,
  input  logic                rst_core_n,
  input  logic                rst_link_n,
  input  logic [LINKS-1:0]    link_valid,
  input  logic [32*LINKS-1:0] link_data,
  input  logic                fc_xing_strobe,
  input  logic                fc_orbit_reset,
  input  logic                fc_run,
  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [11:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_done,
  output logic [31:0]         cfg_rdata,
  output logic [3:0]          head_valid,
  output logic [3:0]          head_eoc,
  output logic [3:0]          head_next_valid,
  output logic [3:0]          head_next_eoc,
  input  logic [3:0]          head_pop,
  input  logic [7:0]          head_pick,
  input  logic [383:0]        lane_in,
  output logic [383:0]        lane_out,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Reset registers
  // ==========================================================================

  // The core clock gates open for a reset from a register, not from the reset
  // pin. The pin's budget left too little time to reach the root gates, whose
  // clock arrives about 140 ps before the registers' (run part-06), so the
  // gated registers see their first reset edge one cycle into the reset.
  logic reset_open_q;

  always_ff @(posedge clk_core) begin
    reset_open_q <= !rst_core_n;
  end

  // The core registers take the reset pin through one register. Taken from
  // the pin, the reset tree had what the pin's 400 ps budget left of the
  // cycle and missed setup into the register block by 27 ps (run part-13).
  // The partition leaves reset one cycle after the pin, on the same edge as
  // the gates close.
  logic rst_core_q;

  always_ff @(posedge clk_core) begin
    rst_core_q <= rst_core_n;
  end

  // ==========================================================================
  // Fast control
  // ==========================================================================

  // The fast-control inputs are registered before any use. Strobe, orbit
  // reset and run keep their relative timing, so the start crossing taken
  // when run rises is the one that a counter at the pins held.
  logic        xing_strobe_q;
  logic        orbit_reset_q;
  logic        run_q;
  logic [11:0] local_crossing;

  always_ff @(posedge clk_core) begin
    if (!rst_core_q) begin
      xing_strobe_q <= 1'b0;
      orbit_reset_q <= 1'b0;
      run_q         <= 1'b0;
    end else begin
      xing_strobe_q <= fc_xing_strobe;
      orbit_reset_q <= fc_orbit_reset;
      run_q         <= fc_run;
    end
  end

  sdu_crossing_counter u_crossing_counter (
    .clk         (clk_core),
    .rst_n       (rst_core_q),
    .reset_open  (reset_open_q),
    .scan_en     (scan_en),
    .xing_strobe (xing_strobe_q),
    .orbit_reset (orbit_reset_q),
    .crossing    (local_crossing)
  );

  // ==========================================================================
  // Core clock branches
  // ==========================================================================

  // The pipeline branch carries the deskew read sides, the aligner, the
  // converter and the queue write sides. The output branch carries the
  // queue read sides and heads. Each opens only while its units ask for it.
  logic             clk_pipe;
  logic             clk_output;
  logic             pipe_request;
  logic             pipe_trail_q;
  logic             pipe_enable;
  logic             output_enable;
  logic [LINKS-1:0] rd_wake;
  logic             aligner_busy;
  logic             converter_busy;
  logic [3:0]       queue_busy;
  logic [3:0]       q_write;
  logic             config_written;

  // The aligner's release flags are registered one cycle after the state
  // they are computed from. The pipeline branch therefore stays open for one
  // edge after every request, and a new local crossing or a register write
  // is a request of its own, so that the flags never go stale behind a
  // closed gate.
  assign pipe_request = xing_strobe_q || orbit_reset_q || config_written || (|rd_wake) || aligner_busy || converter_busy;

  always_ff @(posedge clk_core) begin
    if (!rst_core_q) begin
      pipe_trail_q <= 1'b0;
    end else begin
      pipe_trail_q <= pipe_request;
    end
  end

  assign pipe_enable   = reset_open_q || pipe_request || pipe_trail_q;
  assign output_enable = reset_open_q || (|q_write) || (|queue_busy);

  sdu_clock_gate u_pipe_gate (
    .clk     (clk_core),
    .enable  (pipe_enable),
    .scan_en (scan_en),
    .gclk    (clk_pipe)
  );

  sdu_clock_gate u_output_gate (
    .clk     (clk_core),
    .enable  (output_enable),
    .scan_en (scan_en),
    .gclk    (clk_output)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [LINKS-1:0]    link_enable;
  logic [9:0]          timeout;
  logic [71:0]         phi_lo;
  logic [71:0]         phi_hi;
  logic [16*LINKS-1:0] phi_scale;
  logic [18*LINKS-1:0] phi_offset;
  logic [12*LINKS-1:0] r_base;
  logic [12*LINKS-1:0] z_offset;
  logic [8*LINKS-1:0]  z_pitch;
  logic [3*LINKS-1:0]  bend_gain;
  logic [LINKS-1:0]    locked_core;
  logic                run_seen;
  logic [11:0]         current_crossing;
  logic                timeout_release;
  logic                tag_error;
  logic                untagged;
  logic [LINKS-1:0]    late_stub;
  logic [LINKS-1:0]    marker_seen;
  logic [8*LINKS-1:0]  marker_dropped;
  logic [4*LINKS-1:0]  marker_header_errors;
  logic [8*LINKS-1:0]  marker_format_errors;

  sdu_part_regs #(.LINKS(LINKS)) u_part_regs (
    .clk                  (clk_core),
    .rst_n                (rst_core_q),
    .reset_open           (reset_open_q),
    .scan_en              (scan_en),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_done             (cfg_done),
    .cfg_rdata            (cfg_rdata),
    .config_written       (config_written),
    .link_enable          (link_enable),
    .timeout              (timeout),
    .phi_lo               (phi_lo),
    .phi_hi               (phi_hi),
    .phi_scale            (phi_scale),
    .phi_offset           (phi_offset),
    .r_base               (r_base),
    .z_offset             (z_offset),
    .z_pitch              (z_pitch),
    .bend_gain            (bend_gain),
    .locked               (locked_core),
    .run_seen             (run_seen),
    .crossing             (current_crossing),
    .timeout_release      (timeout_release),
    .tag_error            (tag_error),
    .untagged             (untagged),
    .late_stub            (late_stub),
    .marker_seen          (marker_seen),
    .marker_dropped       (marker_dropped),
    .marker_header_errors (marker_header_errors),
    .marker_format_errors (marker_format_errors)
  );

  // ==========================================================================
  // Links
  // ==========================================================================

  logic [LINKS-1:0]    rd_valid;
  logic [LINKS-1:0]    rd_held;
  logic [64*LINKS-1:0] rd_entry;
  logic [LINKS-1:0]    rd_pop;
  logic [LINKS-1:0]    rd_flush;
  logic [LINKS-1:0]    rd_pop_possible;

  for (genvar k = 0; k < LINKS; k++) begin : g_link
    logic        link_enable_link;
    logic        up_valid;
    logic        up_marker;
    logic        up_pair;
    logic [30:0] up_stub0;
    logic [30:0] up_stub1;
    logic [11:0] up_crossing;
    logic        up_header_error;
    logic [5:0]  up_dropped;
    logic [7:0]  up_format_errors;
    logic        locked;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        rd_next_valid;
    logic [63:0] rd_next_entry;
    logic        link_reset_seen;
    /* verilator lint_on UNUSEDSIGNAL */

    sdu_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) u_enable_sync (
      .clk   (clk_link),
      .rst_n (rst_link_n),
      .d     (link_enable[k]),
      .q     (link_enable_link)
    );

    sdu_unpacker u_unpacker (
      .clk_link         (clk_link),
      .rst_link_n       (rst_link_n),
      .scan_en          (scan_en),
      .link_enable      (link_enable_link),
      .link_valid       (link_valid[k]),
      .link_data        (link_data[32*k +: 32]),
      .up_valid         (up_valid),
      .up_marker        (up_marker),
      .up_pair          (up_pair),
      .up_stub0         (up_stub0),
      .up_stub1         (up_stub1),
      .up_crossing      (up_crossing),
      .up_header_error  (up_header_error),
      .up_dropped       (up_dropped),
      .up_format_errors (up_format_errors),
      .locked           (locked)
    );

    sdu_deskew u_deskew (
      .clk_link         (clk_link),
      .rst_link_n       (rst_link_n),
      .up_valid         (up_valid),
      .up_marker        (up_marker),
      .up_pair          (up_pair),
      .up_stub0         (up_stub0),
      .up_stub1         (up_stub1),
      .up_crossing      (up_crossing),
      .up_header_error  (up_header_error),
      .up_dropped       (up_dropped),
      .up_format_errors (up_format_errors),
      .locked           (locked),
      .clk_core         (clk_core),
      .clk_core_pipe    (clk_pipe),
      .rst_core_n       (rst_core_q),
      .reset_open       (reset_open_q),
      .rd_valid         (rd_valid[k]),
      .rd_held          (rd_held[k]),
      .rd_entry         (rd_entry[64*k +: 64]),
      .rd_next_valid    (rd_next_valid),
      .rd_next_entry    (rd_next_entry),
      .rd_pop           (rd_pop[k]),
      .rd_flush         (rd_flush[k]),
      .rd_pop_possible  (rd_pop_possible[k]),
      .rd_wake          (rd_wake[k]),
      .link_reset_seen  (link_reset_seen),
      .locked_core      (locked_core[k]),
      .scan_en          (scan_en)
    );
  end

  // ==========================================================================
  // Aligner
  // ==========================================================================

  logic        queue_stop;
  logic [3:0]  stop;
  logic        al_valid;
  logic        al_marker;
  logic [11:0] al_crossing;
  logic [2:0]  al_link;
  logic [30:0] al_stub;

  assign queue_stop = |stop;

  sdu_aligner #(.LINKS(LINKS)) u_aligner (
    .clk                  (clk_pipe),
    .rst_n                (rst_core_q),
    .fc_run               (run_q),
    .local_crossing       (local_crossing),
    .link_enable          (link_enable),
    .timeout              (timeout),
    .queue_stop           (queue_stop),
    .rd_valid             (rd_valid),
    .rd_held              (rd_held),
    .rd_entry             (rd_entry),
    .rd_pop               (rd_pop),
    .rd_flush             (rd_flush),
    .pop_possible         (rd_pop_possible),
    .al_valid             (al_valid),
    .al_marker            (al_marker),
    .al_crossing          (al_crossing),
    .al_link              (al_link),
    .al_stub              (al_stub),
    .run_seen             (run_seen),
    .crossing             (current_crossing),
    .timeout_release      (timeout_release),
    .late_stub            (late_stub),
    .marker_seen          (marker_seen),
    .marker_dropped       (marker_dropped),
    .marker_header_errors (marker_header_errors),
    .marker_format_errors (marker_format_errors),
    .busy                 (aligner_busy)
  );

  // ==========================================================================
  // Converter
  // ==========================================================================

  logic [63:0] q_entry;

  sdu_converter #(.LINKS(LINKS)) u_converter (
    .clk         (clk_pipe),
    .rst_n       (rst_core_q),
    .scan_en     (scan_en),
    .al_valid    (al_valid),
    .al_marker   (al_marker),
    .al_crossing (al_crossing),
    .al_link     (al_link),
    .al_stub     (al_stub),
    .phi_scale   (phi_scale),
    .phi_offset  (phi_offset),
    .r_base      (r_base),
    .z_offset    (z_offset),
    .z_pitch     (z_pitch),
    .bend_gain   (bend_gain),
    .phi_lo      (phi_lo),
    .phi_hi      (phi_hi),
    .q_write     (q_write),
    .q_entry     (q_entry),
    .tag_error   (tag_error),
    .untagged    (untagged),
    .busy        (converter_busy)
  );

  // ==========================================================================
  // Route queues
  // ==========================================================================

  logic [191:0] popped_data;

  for (genvar r = 0; r < 4; r++) begin : g_region
    sdu_route_queue u_route_queue (
      .clk_write       (clk_pipe),
      .clk_read        (clk_output),
      .rst_n           (rst_core_q),
      .q_write         (q_write[r]),
      .q_entry         (q_entry),
      .head_pop        (head_pop[r]),
      .head_valid      (head_valid[r]),
      .head_eoc        (head_eoc[r]),
      .head_next_valid (head_next_valid[r]),
      .head_next_eoc   (head_next_eoc[r]),
      .head_data       (popped_data[48*r +: 48]),
      .stop            (stop[r]),
      .busy            (queue_busy[r]),
      .scan_en         (scan_en)
    );
  end

  // ==========================================================================
  // Lane chain
  // ==========================================================================

  sdu_lane_pass u_lane_pass (
    .clk         (clk_core),
    .rst_n       (rst_core_q),
    .reset_open  (reset_open_q),
    .scan_en     (scan_en),
    .head_pick   (head_pick),
    .popped_data (popped_data),
    .lane_in     (lane_in),
    .lane_out    (lane_out)
  );

endmodule

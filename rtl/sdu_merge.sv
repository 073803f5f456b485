// ----------------------------------------------------------------------------
// sdu_merge.sv           Region merge of the eight partition heads
// ----------------------------------------------------------------------------

module sdu_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic [11:0]  crossing,
  input  logic [9:0]   age_limit,
  input  logic [7:0]   credit_limit,
  input  logic         credit_return,
  input  logic [7:0]   head_valid,
  input  logic [7:0]   head_eoc,
  input  logic [7:0]   head_next_valid,
  input  logic [7:0]   head_next_eoc,
  input  logic [47:0]  west_lane0,
  input  logic [47:0]  west_lane1,
  input  logic [47:0]  east_lane0,
  input  logic [47:0]  east_lane1,
  output logic [7:0]   head_pop,
  output logic [7:0]   head_pick0,
  output logic [7:0]   head_pick1,
  output logic [1:0]   route_valid,
  output logic         route_eoc,
  output logic [95:0]  route_data,
  output logic [8:0]   credits,
  output logic         beat_sent,
  output logic [1:0]   stubs_discarded,
  output logic         truncated_sent,
  output logic         mismatch
);

  localparam logic [11:0] LAST_CROSSING = 12'd3563;
  localparam logic [11:0] ORBIT         = 12'd3564;
  localparam logic [11:0] HALF_ORBIT    = 12'd1782;

  logic        run_q;
  logic        run_rise;
  logic        credit_return_q;
  logic [7:0]  pop_q;
  logic [7:0]  priority_q;
  logic [8:0]  credits_q;
  logic [11:0] current_q;
  logic [11:0] current_plus;
  logic        aged_q;
  logic        discard_q;
  logic        sent_q;
  logic        truncated_owed_q;
  logic [11:0] truncated_crossing_q;

  assign run_rise = run & ~run_q;

  // ==========================================================================
  // Select
  // ==========================================================================

  // Effective heads
  // A partition popped in the previous cycle still shows the popped entry as
  // its head, so its entry behind the head is judged instead.
  logic [7:0] effective_valid;
  logic [7:0] effective_eoc;
  logic [7:0] stub_ready;
  logic [7:0] marker_ready;
  logic       all_markers;
  logic       any_stub;

  assign effective_valid = (pop_q & head_next_valid) | (~pop_q & head_valid);
  assign effective_eoc   = (pop_q & head_next_eoc) | (~pop_q & head_eoc);
  assign stub_ready      = effective_valid & ~effective_eoc;
  assign marker_ready    = effective_valid & effective_eoc;
  assign all_markers     = &marker_ready;
  assign any_stub        = |stub_ready;

  // Round-robin picks
  // Partitions at and above the priority position come first in the order,
  // then those below it. Lane 0 takes the first stub in this order and lane 1
  // the last. Each is a fixed-priority pick over the masked and over all
  // stubs, computed side by side and then selected, to keep the path from
  // the status pins short.
  logic [7:0] front_stubs;
  logic [7:0] wrap_stubs;
  logic [7:0] below_front;
  logic [7:0] below_all;
  logic [7:0] above_wrap;
  logic [7:0] above_all;
  logic       seen_front;
  logic       seen_all;
  logic       seen_wrap;
  logic       seen_any;

  assign front_stubs = stub_ready & priority_q;
  assign wrap_stubs  = stub_ready & ~priority_q;

  always_comb begin
    seen_front = 1'b0;
    seen_all   = 1'b0;
    for (int i = 0; i < 8; i++) begin
      below_front[i] = seen_front;
      below_all[i]   = seen_all;
      seen_front     = seen_front | front_stubs[i];
      seen_all       = seen_all | stub_ready[i];
    end
  end

  always_comb begin
    seen_wrap = 1'b0;
    seen_any  = 1'b0;
    for (int i = 7; i >= 0; i--) begin
      above_wrap[i] = seen_wrap;
      above_all[i]  = seen_any;
      seen_wrap     = seen_wrap | wrap_stubs[i];
      seen_any      = seen_any | stub_ready[i];
    end
  end

  // Lane picks
  logic [7:0] lane0_pick;
  logic [7:0] last_partition;
  logic [7:0] lane1_pick;

  assign lane0_pick     = (|front_stubs) ? (front_stubs & ~below_front) : (stub_ready & ~below_all);
  assign last_partition = (|wrap_stubs) ? (wrap_stubs & ~above_wrap) : (stub_ready & ~above_all);
  assign lane1_pick     = last_partition & ~lane0_pick;

  // Beat decision
  logic       credit_available;
  logic       beat_allowed;
  logic       marker_beat;
  logic       stub_beat;
  logic       normal_stub_send;
  logic       normal_marker_send;
  logic       resume;
  logic       send_truncated;
  logic       credit_used;
  logic [7:0] pop_next;

  assign credit_available   = |credits_q;
  assign beat_allowed       = discard_q | credit_available;
  assign marker_beat        = beat_allowed & all_markers;
  assign stub_beat          = beat_allowed & any_stub;
  assign normal_stub_send   = ~discard_q & credit_available & any_stub;
  assign normal_marker_send = ~discard_q & credit_available & all_markers;
  assign resume             = discard_q & all_markers & credit_available & ~aged_q;
  assign send_truncated     = resume & truncated_owed_q;
  assign credit_used        = normal_stub_send | normal_marker_send | send_truncated;
  assign pop_next           = {8{marker_beat}} | ({8{beat_allowed}} & (lane0_pick | last_partition));

  // Pop register
  // It drives head_pop of every partition with no logic after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q <= 8'h00;
    end else begin
      pop_q <= pop_next;
    end
  end

  assign head_pop = pop_q;

  // Next priority
  // The partition after the lane 0 pick comes first next. After a pick of
  // partition 7 the mask is 0, which orders the partitions from 0.
  logic [7:0] priority_next;
  logic       seen_pick;

  always_comb begin
    seen_pick = 1'b0;
    for (int i = 0; i < 8; i++) begin
      priority_next[i] = seen_pick;
      seen_pick        = seen_pick | lane0_pick[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= 8'hFF;
    end else if (stub_beat) begin
      priority_q <= priority_next;
    end
  end

  // ==========================================================================
  // Run, credits and current crossing
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q           <= 1'b0;
      credit_return_q <= 1'b0;
    end else begin
      run_q           <= run;
      credit_return_q <= credit_return;
    end
  end

  // Credit counter
  // Returns are counted only from the cycle after run rises. The count
  // saturates at 511, where a further return is lost. Both outcomes of the
  // credit use are prepared, so the late select only picks one.
  logic       credit_added;
  logic [8:0] credits_up;
  logic [8:0] credits_down;
  logic [8:0] credits_kept;
  logic [8:0] credits_spent;

  assign credit_added  = run_q & credit_return_q;
  assign credits_up    = (&credits_q) ? credits_q : credits_q + 9'd1;
  assign credits_down  = credits_q - 9'd1;
  assign credits_kept  = credit_added ? credits_up : credits_q;
  assign credits_spent = credit_added ? credits_q : credits_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 9'd0;
    end else if (run_rise) begin
      credits_q <= {1'b0, credit_limit};
    end else if (credit_used) begin
      credits_q <= credits_spent;
    end else begin
      credits_q <= credits_kept;
    end
  end

  assign credits = credits_q;

  // Current crossing
  assign current_plus = (current_q == LAST_CROSSING) ? 12'd0 : current_q + 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_q <= 12'd0;
    end else if (run_rise) begin
      current_q <= crossing;
    end else if (marker_beat) begin
      current_q <= current_plus;
    end
  end

  // Age of the current crossing
  // The age counts only while the local counter is later than the current
  // crossing, because the current crossing may lead the counter by one.
  // The flag is registered for the crossing that is current in the next
  // cycle, which after a marker beat is one crossing younger.
  logic [12:0] age_difference;
  logic [11:0] age;
  logic        aged_same;
  logic        aged_plus;

  assign age_difference = {1'b0, crossing} - {1'b0, current_q};
  assign age            = age_difference[12] ? age_difference[11:0] + ORBIT : age_difference[11:0];
  assign aged_same      = run_q & (age > {2'b00, age_limit}) & (age < HALF_ORBIT);
  assign aged_plus      = run_q & (age > {2'b00, age_limit} + 12'd1) & (age <= HALF_ORBIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aged_q <= 1'b0;
    end else if (run_rise) begin
      aged_q <= 1'b0;
    end else if (marker_beat) begin
      aged_q <= aged_plus;
    end else begin
      aged_q <= aged_same;
    end
  end

  // ==========================================================================
  // Discard
  // ==========================================================================

  logic enter_discard;
  logic sent_next;

  // An aged crossing whose marker leaves with a credit in this cycle is sent
  // normally, and the next crossing is judged on its own age.
  assign enter_discard = ~discard_q & aged_q & ~normal_marker_send;
  assign sent_next     = ~marker_beat & (sent_q | normal_stub_send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_q <= 1'b0;
    end else if (enter_discard) begin
      discard_q <= 1'b1;
    end else if (resume) begin
      discard_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= sent_next;
    end
  end

  // Truncated crossing
  // A crossing cut by discard is the current one at entry, and its own marker
  // is the first one taken in discard.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      truncated_owed_q <= 1'b0;
    end else if (enter_discard) begin
      truncated_owed_q <= sent_next;
    end else if (send_truncated) begin
      truncated_owed_q <= 1'b0;
    end
  end

  // Truncated crossing clock gate
  logic truncated_clk;

  sdu_clock_gate u_truncated_gate (
    .clk     (clk),
    .enable  (enter_discard),
    .scan_en (scan_en),
    .gclk    (truncated_clk)
  );

  always_ff @(posedge truncated_clk) begin
    truncated_crossing_q <= current_q;
  end

  // Discard count
  // The stubs of a discarded beat are counted from the pop register, off the
  // select path.
  logic       discard_pop_q;
  logic [7:0] other_pops;
  logic       seen_pop;
  logic       two_pops;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_pop_q <= 1'b0;
    end else begin
      discard_pop_q <= discard_q & any_stub;
    end
  end

  always_comb begin
    seen_pop = 1'b0;
    for (int p = 0; p < 8; p++) begin
      other_pops[p] = seen_pop;
      seen_pop      = seen_pop | pop_q[p];
    end
  end

  assign two_pops        = |(pop_q & other_pops);
  assign stubs_discarded = {2{discard_pop_q}} & {two_pops, ~two_pops};

  // ==========================================================================
  // Beat pipeline to the popped data
  // ==========================================================================

  // Stage 1 registers with the pop, stage 2 meets the popped data. The lane
  // picks of stage 2 are registered in the partitions, next to the lanes
  // that they select.
  logic [7:0]  stage1_lane0_q;
  logic [7:0]  stage1_lane1_q;
  logic        stage1_eoc_q;
  logic        stage1_truncated_q;
  logic        stage1_check_q;
  logic [11:0] stage1_crossing_q;
  logic [11:0] stage1_check_crossing_q;
  logic [1:0]  stage2_valid_q;
  logic        stage2_eoc_q;
  logic        stage2_truncated_q;
  logic        stage2_check_q;
  logic [11:0] stage2_crossing_q;
  logic [11:0] stage2_check_crossing_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_lane0_q     <= 8'h00;
      stage1_lane1_q     <= 8'h00;
      stage1_eoc_q       <= 1'b0;
      stage1_truncated_q <= 1'b0;
      stage1_check_q     <= 1'b0;
      stage2_valid_q     <= 2'b00;
      stage2_eoc_q       <= 1'b0;
      stage2_truncated_q <= 1'b0;
      stage2_check_q     <= 1'b0;
    end else begin
      stage1_lane0_q     <= {8{normal_stub_send}} & lane0_pick;
      stage1_lane1_q     <= {8{normal_stub_send}} & lane1_pick;
      stage1_eoc_q       <= normal_marker_send | send_truncated;
      stage1_truncated_q <= send_truncated;
      stage1_check_q     <= marker_beat;
      stage2_valid_q     <= {|stage1_lane1_q, |stage1_lane0_q};
      stage2_eoc_q       <= stage1_eoc_q;
      stage2_truncated_q <= stage1_truncated_q;
      stage2_check_q     <= stage1_check_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_crossing_q       <= send_truncated ? truncated_crossing_q : current_q;
    stage1_check_crossing_q <= current_q;
  end

  // Head picks
  // A check beat sets both picks of every partition, so that lane 0 carries
  // the OR of the eight popped markers and lane 1 the OR of their
  // complemented crossings. The registers drive head_pick with no logic
  // after them. The valid flags come from the stage 1 lane picks, which
  // leave the check out.
  logic [7:0] pick0_q;
  logic [7:0] pick1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick0_q <= 8'h00;
      pick1_q <= 8'h00;
    end else begin
      pick0_q <= ({8{normal_stub_send}} & lane0_pick) | {8{marker_beat}};
      pick1_q <= ({8{normal_stub_send}} & lane1_pick) | {8{marker_beat}};
    end
  end

  assign head_pick0 = pick0_q;
  assign head_pick1 = pick1_q;

  // Stage 2 crossing clock gate
  // The stage 2 crossings are read only with a marker flag, so they are
  // clocked only when a marker beat moves into stage 2.
  logic crossing_clk;

  sdu_clock_gate u_crossing_gate (
    .clk     (clk),
    .enable  (stage1_eoc_q | stage1_check_q),
    .scan_en (scan_en),
    .gclk    (crossing_clk)
  );

  always_ff @(posedge crossing_clk) begin
    stage2_crossing_q       <= stage1_crossing_q;
    stage2_check_crossing_q <= stage1_check_crossing_q;
  end

  assign truncated_sent = stage1_truncated_q;

  // ==========================================================================
  // Lane data and crossing check
  // ==========================================================================

  // Lane data
  // The column chains end at the north band. Each lane passes its chain only
  // with its own stage 2 valid flag. A check beat has neither, so its chains
  // carry the check while lane 0 takes the marker and lane 1 stays 0. A
  // core reset clears the flags one cycle before the partitions' copies,
  // whose last pick would otherwise reach the lane registers.
  logic [47:0] chain_lane0;
  logic [47:0] chain_lane1;
  logic [47:0] lane0_data;
  logic [47:0] lane1_data;
  logic [11:0] marker_crossing;

  assign chain_lane0     = west_lane0 | east_lane0;
  assign chain_lane1     = west_lane1 | east_lane1;
  assign marker_crossing = {12{stage2_eoc_q}} & stage2_crossing_q;
  assign lane0_data      = ({48{stage2_valid_q[0]}} & chain_lane0) | {35'd0, stage2_truncated_q, marker_crossing};
  assign lane1_data      = {48{stage2_valid_q[1]}} & chain_lane1;

  // Marker crossing check
  // Every popped crossing equals the check crossing exactly when the OR of
  // the crossings equals it and the OR of their complements equals its
  // complement. Both ORs are registered first, because the chain leaves no
  // time for the compare in its own cycle.
  logic        check_q;
  logic [11:0] check_crossing_q;
  logic [11:0] check_or_q;
  logic [11:0] check_complement_or_q;
  logic        check_clk;
  logic        mismatch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= stage2_check_q;
    end
  end

  sdu_clock_gate u_check_gate (
    .clk     (clk),
    .enable  (stage2_check_q),
    .scan_en (scan_en),
    .gclk    (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_crossing_q      <= stage2_check_crossing_q;
    check_or_q            <= chain_lane0[11:0];
    check_complement_or_q <= chain_lane1[11:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_q <= 1'b0;
    end else begin
      mismatch_q <= check_q & ((check_or_q != check_crossing_q) | (check_complement_or_q != ~check_crossing_q));
    end
  end

  assign mismatch = mismatch_q;

  // ==========================================================================
  // Lane and output registers
  // ==========================================================================

  logic [1:0]  lane_valid_q;
  logic        lane_eoc_q;
  logic [47:0] lane0_q;
  logic [47:0] lane1_q;
  logic [1:0]  route_valid_q;
  logic        route_eoc_q;
  logic [95:0] route_data_q;
  logic        stage2_beat;
  logic        lane_beat;
  logic        route_beat;

  assign stage2_beat = stage2_valid_q[0] | stage2_eoc_q;
  assign lane_beat   = lane_valid_q[0] | lane_eoc_q;
  assign route_beat  = route_valid_q[0] | route_eoc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q  <= 2'b00;
      lane_eoc_q    <= 1'b0;
      route_valid_q <= 2'b00;
      route_eoc_q   <= 1'b0;
    end else begin
      lane_valid_q  <= stage2_valid_q;
      lane_eoc_q    <= stage2_eoc_q;
      route_valid_q <= lane_valid_q;
      route_eoc_q   <= lane_eoc_q;
    end
  end

  // Data clock gates
  // A data register is clocked while a beat enters it, while it still holds
  // one and during reset, so it reads 0 between beats exactly as if ungated.
  logic lane_clk;
  logic route_clk;
  logic lane_enable;
  logic route_enable;

  assign lane_enable  = stage2_beat | lane_beat | ~rst_n;
  assign route_enable = lane_beat | route_beat | ~rst_n;

  sdu_clock_gate u_lane_gate (
    .clk     (clk),
    .enable  (lane_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  sdu_clock_gate u_route_gate (
    .clk     (clk),
    .enable  (route_enable),
    .scan_en (scan_en),
    .gclk    (route_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane0_q <= lane0_data;
    lane1_q <= lane1_data;
  end

  always_ff @(posedge route_clk) begin
    route_data_q <= {lane1_q, lane0_q};
  end

  assign route_valid = route_valid_q;
  assign route_eoc   = route_eoc_q;
  assign route_data  = route_data_q;
  assign beat_sent   = route_beat;

endmodule

// ----------------------------------------------------------------------------
// sdu_unpacker.sv        Link block framing and stub extraction
// ----------------------------------------------------------------------------

module sdu_unpacker (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        scan_en,
  input  logic        link_enable,
  input  logic        link_valid,
  input  logic [31:0] link_data,
  output logic        up_valid,
  output logic        up_marker,
  output logic        up_pair,
  output logic [30:0] up_stub0,
  output logic [30:0] up_stub1,
  output logic [11:0] up_crossing,
  output logic        up_header_error,
  output logic [5:0]  up_dropped,
  output logic [7:0]  up_format_errors,
  output logic        locked
);

  localparam logic [11:0] ORBIT         = 12'd3564;
  localparam logic [11:0] LAST_CROSSING = 12'd3563;

  // Add a small step to a crossing number, modulo one orbit
  function automatic logic [11:0] crossing_add(input logic [11:0] base, input logic [3:0] step);
    logic [11:0] sum;
    sum = base + {8'd0, step};
    if (sum >= ORBIT) begin
      sum = sum - ORBIT;
    end
    return sum;
  endfunction

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        clk_word;

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= link_valid;
    end
  end

  always_ff @(posedge clk_word) begin
    in_data_q <= link_data;
  end

  // --------------------------------------------------------------------------
  // Header decode
  // --------------------------------------------------------------------------

  logic [11:0] expected_q;
  logic [11:0] word_crossing;
  logic [5:0]  word_count;
  logic        word_ps;
  logic        header_like;
  logic        header_match;

  assign word_crossing = in_data_q[17:6];
  assign word_count    = in_data_q[5:0];
  assign word_ps       = in_data_q[27];
  assign header_like   = (in_data_q[31:28] == 4'd0) && (word_crossing < ORBIT);
  assign header_match  = header_like && (word_crossing == expected_q);

  // --------------------------------------------------------------------------
  // Framing and lock
  // --------------------------------------------------------------------------

  logic       candidate_q;
  logic       locked_q;
  logic       failed_q;
  logic [5:0] word_index_q;
  logic       boundary;
  logic       new_candidate;
  logic       block_start;
  logic       block_bad;
  logic       lose_lock;

  // A candidate header is confirmed by the word 64 valid words later. A
  // failed confirmation resumes the hunt with the word after it.
  assign boundary      = in_valid_q && (word_index_q == 6'd0);
  assign new_candidate = in_valid_q && !candidate_q && !locked_q && header_like;
  assign block_start   = boundary && (locked_q || (candidate_q && header_match));
  assign block_bad     = block_start && !header_match;
  assign lose_lock     = block_bad && failed_q;

  always_ff @(posedge clk_link) begin
    if (!rst_link_n || !link_enable) begin
      candidate_q <= 1'b0;
      locked_q    <= 1'b0;
      failed_q    <= 1'b0;
    end else begin
      if (new_candidate) begin
        candidate_q <= 1'b1;
      end else if (boundary) begin
        candidate_q <= 1'b0;
      end
      if (block_start && !block_bad) begin
        locked_q <= 1'b1;
      end else if (lose_lock) begin
        locked_q <= 1'b0;
      end
      if (block_start) begin
        failed_q <= block_bad;
      end
    end
  end

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      word_index_q <= 6'd0;
    end else if (new_candidate) begin
      word_index_q <= 6'd1;
    end else if (in_valid_q) begin
      word_index_q <= word_index_q + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Block clock gate
  // --------------------------------------------------------------------------

  // The expected counter, the block status and the marker fields change only
  // on a candidate header, at a block start and when a marker is due.
  logic marker_due_q;
  logic block_enable;
  logic clk_block;

  assign block_enable = new_candidate || block_start || marker_due_q;

  sdu_clock_gate u_block_gate (
    .clk     (clk_link),
    .enable  (block_enable),
    .scan_en (scan_en),
    .gclk    (clk_block)
  );

  // A matching header equals the expected counter, so every processed block
  // advances the expected counter by eight, good or failed.
  always_ff @(posedge clk_block) begin
    if (new_candidate) begin
      expected_q <= crossing_add(word_crossing, 4'd8);
    end else if (block_start) begin
      expected_q <= crossing_add(expected_q, 4'd8);
    end
  end

  assign locked = locked_q;

  // --------------------------------------------------------------------------
  // Block bookkeeping
  // --------------------------------------------------------------------------

  logic [5:0] stubs_left_q;
  logic       load_block;
  logic       extract_word;
  logic [1:0] taken;
  logic       last_stub;
  logic       block_bad_q;
  logic [5:0] block_dropped_q;

  assign load_block   = block_start && !block_bad && (word_count != 6'd0);
  assign extract_word = in_valid_q && (stubs_left_q != 6'd0);
  assign last_stub    = extract_word && (stubs_left_q == {4'd0, taken});

  always_ff @(posedge clk_link) begin
    if (!rst_link_n || !link_enable) begin
      stubs_left_q <= 6'd0;
    end else if (load_block) begin
      stubs_left_q <= word_count;
    end else if (extract_word) begin
      stubs_left_q <= stubs_left_q - {4'd0, taken};
    end
  end

  // The marker follows the last stub, or the header when the block has no
  // stubs to extract. No stub completes in that slot, because the rest of
  // the block is padding and a header word carries no stub bits.
  always_ff @(posedge clk_link) begin
    if (!rst_link_n || !link_enable) begin
      marker_due_q <= 1'b0;
    end else begin
      marker_due_q <= last_stub || (block_start && (block_bad || (word_count == 6'd0)));
    end
  end

  always_ff @(posedge clk_block) begin
    if (block_start) begin
      block_bad_q     <= block_bad;
      block_dropped_q <= block_bad ? word_count : 6'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Input word clock gate
  // --------------------------------------------------------------------------

  // The input word is used only while hunting, at a header and while stubs
  // remain, and the hunt resumes with the word after a failed header. The
  // data register therefore takes the next word while hunting, while stubs
  // remain, and at word index 63 and 0, around each header.
  logic word_enable;

  assign word_enable = (!locked_q && !candidate_q) || (word_index_q == 6'd0) || (word_index_q == 6'd63)
                    || (stubs_left_q != 6'd0);

  sdu_clock_gate u_word_gate (
    .clk     (clk_link),
    .enable  (word_enable),
    .scan_en (scan_en),
    .gclk    (clk_word)
  );

  // --------------------------------------------------------------------------
  // Extraction clock gate
  // --------------------------------------------------------------------------

  logic extract_enable;
  logic clk_extract;

  assign extract_enable = load_block || extract_word;

  sdu_clock_gate u_extract_gate (
    .clk     (clk_link),
    .enable  (extract_enable),
    .scan_en (scan_en),
    .gclk    (clk_extract)
  );

  // --------------------------------------------------------------------------
  // Stub window
  // --------------------------------------------------------------------------

  logic [20:0] residual_q;
  logic [4:0]  residual_bits_q;
  logic [2:0]  offset_max_q;
  logic [11:0] block_crossing_q;
  logic        block_ps_q;
  logic [52:0] word_aligned;
  logic [52:0] window;
  logic        pair_fits;
  logic        take_pair;
  logic [4:0]  residual_step;
  logic [20:0] residual_next;

  // The window holds the residual bits left-aligned with the new word
  // directly behind them. Bits below the valid length are always zero.
  assign word_aligned = {in_data_q, 21'd0} >> residual_bits_q;
  assign window       = {residual_q, 32'd0} | word_aligned;
  assign pair_fits    = block_ps_q ? (residual_bits_q >= 5'd10) : (residual_bits_q >= 5'd4);
  assign take_pair    = pair_fits && (stubs_left_q[5:1] != 5'd0);
  assign taken        = take_pair ? 2'd2 : 2'd1;

  // Residual length changes by 32 less the bits taken, modulo 32
  always_comb begin
    case ({block_ps_q, take_pair})
      2'b00:   residual_step = 5'd14;
      2'b01:   residual_step = 5'd28;
      2'b10:   residual_step = 5'd11;
      default: residual_step = 5'd22;
    endcase
  end

  always_comb begin
    case ({block_ps_q, take_pair})
      2'b00:   residual_next = window[34:14];
      2'b01:   residual_next = {window[16:0], 4'd0};
      2'b10:   residual_next = window[31:11];
      default: residual_next = {window[10:0], 10'd0};
    endcase
  end

  // --------------------------------------------------------------------------
  // Stub fields and offset order
  // --------------------------------------------------------------------------

  logic [2:0]  offset0;
  logic [2:0]  offset1;
  logic [17:0] fields0;
  logic [17:0] fields1;
  logic [30:0] stub0;
  logic [30:0] stub1;
  logic        keep0;
  logic        keep1;
  logic [2:0]  offset_after0;
  logic [2:0]  offset_max_next;
  logic [1:0]  order_drops;

  assign offset0 = window[52:50];
  assign offset1 = block_ps_q ? window[31:29] : window[34:32];
  assign fields0 = block_ps_q ? window[49:32] : {window[49:35], 3'd0};
  assign fields1 = block_ps_q ? window[28:11] : {window[31:17], 3'd0};
  assign stub0   = {crossing_add(block_crossing_q, {1'b0, offset0}), block_ps_q, fields0};
  assign stub1   = {crossing_add(block_crossing_q, {1'b0, offset1}), block_ps_q, fields1};

  // A stub below the highest offset kept so far in the block is dropped
  assign keep0           = offset0 >= offset_max_q;
  assign offset_after0   = keep0 ? offset0 : offset_max_q;
  assign keep1           = take_pair && (offset1 >= offset_after0);
  assign offset_max_next = keep1 ? offset1 : offset_after0;
  assign order_drops     = {1'b0, !keep0} + {1'b0, take_pair && !keep1};

  // --------------------------------------------------------------------------
  // Extraction registers (gated clock)
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_extract) begin
    if (load_block) begin
      residual_q       <= 21'd0;
      residual_bits_q  <= 5'd0;
      offset_max_q     <= 3'd0;
      block_crossing_q <= word_crossing;
      block_ps_q       <= word_ps;
    end else begin
      residual_q       <= residual_next;
      residual_bits_q  <= residual_bits_q + residual_step;
      offset_max_q     <= offset_max_next;
    end
  end

  always_ff @(posedge clk_extract) begin
    up_stub0 <= keep0 ? stub0 : stub1;
    up_stub1 <= stub1;
    up_pair  <= keep0 && keep1;
  end

  // --------------------------------------------------------------------------
  // Format errors
  // --------------------------------------------------------------------------

  logic [7:0] format_q;
  logic       gap_error;
  logic [1:0] format_events;
  logic [7:0] format_base;
  logic [8:0] format_sum;

  // Counts since the last marker. An error after a block's marker goes into
  // the next one.
  assign gap_error     = !in_valid_q && locked_q && (word_index_q != 6'd0);
  assign format_events = gap_error ? 2'd1 : (extract_word ? order_drops : 2'd0);
  assign format_base   = marker_due_q ? 8'd0 : format_q;
  assign format_sum    = {1'b0, format_base} + {7'd0, format_events};

  always_ff @(posedge clk_link) begin
    if (!rst_link_n || !link_enable) begin
      format_q <= 8'd0;
    end else begin
      format_q <= format_sum[8] ? 8'hFF : format_sum[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Output entry
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      up_valid  <= 1'b0;
      up_marker <= 1'b0;
    end else begin
      up_valid  <= marker_due_q || (extract_word && (keep0 || keep1));
      up_marker <= marker_due_q;
    end
  end

  // The marker fields are taken when the marker is due. The expected counter
  // is one past the block's last crossing until the next header is taken,
  // which is never before the marker leaves.
  always_ff @(posedge clk_block) begin
    up_crossing      <= (expected_q == 12'd0) ? LAST_CROSSING : expected_q - 12'd1;
    up_header_error  <= block_bad_q;
    up_dropped       <= block_dropped_q;
    up_format_errors <= format_q;
  end

endmodule

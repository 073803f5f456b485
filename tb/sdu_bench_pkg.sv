// ----------------------------------------------------------------------------
// sdu_bench_pkg.sv      Stimulus, receivers and tests of the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package sdu_bench_pkg;

  import sdu_model_pkg::*;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam int TOP_BLOCK       = 8;
  localparam int P_STATUS        = 'h000;
  localparam int P_LINK_EN       = 'h001;
  localparam int P_TIMEOUT       = 'h002;
  localparam int P_TO_COUNT      = 'h003;
  localparam int P_TAG_ERR       = 'h004;
  localparam int P_UNTAGGED      = 'h005;
  localparam int P_PHI_LO        = 'h008;
  localparam int P_PHI_HI        = 'h009;
  localparam int P_SCALE         = 'h010;
  localparam int P_OFFSET        = 'h011;
  localparam int P_R_BASE        = 'h012;
  localparam int P_Z             = 'h013;
  localparam int P_BEND          = 'h014;
  localparam int P_DROPPED       = 'h040;
  localparam int P_HDR_ERR       = 'h041;
  localparam int P_FMT_ERR       = 'h042;
  localparam int P_LATE          = 'h043;
  localparam int T_ID            = 'h000;
  localparam int T_CONTROL       = 'h001;
  localparam int T_RUN_IGN       = 'h002;
  localparam int T_CROSSING      = 'h003;
  localparam int T_AGE_LIMIT     = 'h004;
  localparam int T_CREDIT_LIM    = 'h010;
  localparam int T_CREDITS       = 'h014;
  localparam int T_BEATS         = 'h018;
  localparam int T_DISCARDED     = 'h01C;
  localparam int T_TRUNCATED     = 'h020;
  localparam int T_MISMATCH      = 'h024;
  localparam int LINK_MASK       = (1 << LINKS_PER_PART) - 1;
  localparam int STATUS_MASK     = 'h100 | LINK_MASK;
  localparam int ID_VALUE        = 'h40800 | LINKS_PER_PART;

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  typedef enum int {
    PLAN_NONE,
    PLAN_WORKLOAD,
    PLAN_UNIFORM,
    PLAN_DENSE,
    PLAN_MERGE,
    PLAN_FAULT,
    PLAN_SPARSE,
    PLAN_BURST,
    PLAN_AGE
  } plan_mode_e;

  class crossing_plan;
    bit [3:0] masks [LINK_SLOTS][$];
    int       fetched;
  endclass

  typedef struct {
    bit    valid;
    bit    header;
    word_t data;
  } link_word_t;

  typedef enum int { DRAIN_FULL, DRAIN_HOLD, DRAIN_TRICKLE, DRAIN_RANDOM } drain_e;

  // minimum reset lengths
  localparam int CORE_RESET_CYCLES = 128;
  localparam int LINK_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES  = 16;

  // links with a part in the tests
  localparam int SKEW_LINK      = 6;
  localparam int SKEW_TOLERANCE = 37;
  localparam int OFF_LINK       = 7 * LINKS_PER_PART + 2;
  localparam int FLIP_LINK      = 3;
  localparam int RELOCK_LINK    = 9;
  localparam int ORDER_LINK     = 14;
  localparam int GAP_LINK       = 20;

  // phase sizes of the credit and fault runs
  localparam int LEAD_LAG       = BLOCK_CROSSINGS + 1;
  localparam int LEAD_CROSSINGS = 40;
  localparam int HOLD_AGE_LIMIT = 40;
  localparam int MARKER_PAUSE   = 5;
  localparam int SILENT_PART    = 3;
  localparam int FAULT_TIMEOUT  = 24;

  // age and stall runs
  localparam int AGE_REGION     = 2;
  localparam int AGE_CREDITS    = 4;
  localparam int AGE_TIMEOUT    = 20;
  localparam int AGE_OFFSET_LO  = -2;
  localparam int AGE_OFFSET_HI  = 4;
  localparam int AGE_EDGE_LO    = 0;
  localparam int AGE_EDGE_HI    = 2;
  localparam int AGE_STUB_PHASE = 2;
  localparam int LONG_STALL     = 70;
  localparam int STALL_REGION   = 1;
  localparam int STALL_TIMEOUT  = 32;
  localparam int STALL_HOLD     = 80;
  localparam int BURST_TIMEOUT  = 22;
  localparam int BURST_STUBS    = 30;
  localparam int BURST_OFFSET   = 3;
  localparam int BURST_SPAN     = 48;

  // release checks of the idle run
  localparam int RELEASE_LATENCY   = 14;
  localparam int LATENCY_CROSSINGS = 24;
  localparam int QUIET_GAP         = 6;
  localparam int QUIET_WAIT        = 100;

  // counter target of the STATUS crossing check, in the upper half of the orbit
  localparam int STATUS_CROSSING = 3100;

  // ===========================================================================
  // Bench
  // ===========================================================================

  class sdu_bench;

    virtual sdu_bench_if vif;
    real                 period_core_ns;
    bit                  trace;

    // =========================================================================
    // Register map
    // =========================================================================

    function int part_address(int p, int a);
      return (p << 12) | a;
    endfunction

    function int top_address(int a);
      return (TOP_BLOCK << 12) | a;
    endfunction

    // =========================================================================
    // Bench state
    // =========================================================================

    string         test_name;
    int            seed;
    sdu_model      model;
    region_checker region_check [REGIONS];
    longint        core_cycle;
    longint        link_cycle;

    // resets as the bench drives them
    bit            core_in_reset;
    bit            link_in_reset;
    bit            reg_in_reset;
    real           core_reset_time;
    real           reg_reset_time;
    longint        beat_grace_until;

    function void fail(string text);
      report_error(text);
    endfunction

    function int total_errors();
      return model_errors;
    endfunction

    // =========================================================================
    // Fast control
    // =========================================================================

    // real_xing follows time and the link data. dut_lcc is the value that the
    // counters of the block hold once every strobe sent has passed through.
    int     real_xing;
    longint xing_count;
    int     dut_lcc;
    int     strobe_countdown;
    bit     strobe_long;
    bit     fc_hold;
    longint fc_last_pulse;
    bit     fc_random;
    bit     wrap_by_strobe;
    int     counter_lag;
    real    strobe_time [int];
    longint strobe_cycle [int];
    longint next_strobe_cycle;

    // The counter is held counter_lag crossings behind the link timeline.
    // Raising the lag holds the strobes until the timeline has moved on by
    // that much, and lowering it brings catch-up strobes.
    function int fc_target();
      return xing_add(real_xing, -counter_lag);
    endfunction

    function bit fc_behind();
      int ahead;
      ahead = xing_distance(dut_lcc, fc_target());
      return ahead != 0 && !(counter_lag > 0 && ahead <= counter_lag);
    endfunction

    // The counter wraps from 3563 to 0 either by fc_orbit_reset or, with
    // wrap_by_strobe, by a plain strobe.
    task pulse_counter();
      if (dut_lcc == ORBIT - 1 && !wrap_by_strobe) vif.fc_orbit_reset <= 1'b1;
      else                                         vif.fc_xing_strobe <= 1'b1;
      dut_lcc       = xing_add(dut_lcc, 1);
      fc_last_pulse = core_cycle;
      strobe_time[dut_lcc]  = $realtime;
      strobe_cycle[dut_lcc] = core_cycle;
    endtask

    task fc_process();
      forever begin
        @(posedge vif.clk_core);
        core_cycle++;
        vif.fc_xing_strobe <= 1'b0;
        vif.fc_orbit_reset <= 1'b0;
        if (fc_random) begin
          vif.fc_xing_strobe <= 1'($urandom);
          vif.fc_orbit_reset <= 1'($urandom_range(0, 15) == 0);
        end else if (strobe_countdown == 0) begin
          strobe_countdown  = strobe_long ? 27 : 26;
          strobe_long       = !strobe_long;
          next_strobe_cycle = core_cycle + strobe_countdown + 1;
          if (!fc_hold && dut_lcc == fc_target()) pulse_counter();
          real_xing = xing_add(real_xing, 1);
          xing_count++;
        end else begin
          strobe_countdown--;
          // catch-up strobes, one in every other cycle, clear of the regular one
          if (!fc_hold && fc_behind() && core_cycle - fc_last_pulse >= 2 &&
              strobe_countdown > 1)
            pulse_counter();
        end
      end
    endtask

    function bit fc_in_step();
      return !fc_hold && dut_lcc == fc_target();
    endfunction

    // =========================================================================
    // Stimulus plan
    // =========================================================================

    plan_mode_e   plan_mode;
    crossing_plan plans [int];
    bit           stubs_on;
    int           stub_from;
    int           stub_until;
    int           uniform_per_link;
    bit [LINKS-1:0] uniform_links;
    int           merge_phase_start [4];
    int           u_table [LINK_SLOTS][16][$];
    int           burst_quiet;

    bit stub_all;

    function bit stub_crossing(int c);
      if (stubs_on && stub_all) return 1'b1;
      return stubs_on && !xing_earlier(c, stub_from) && xing_earlier(c, stub_until);
    endfunction

    function void shuffle_masks(ref bit [3:0] q[$]);
      for (int i = q.size() - 1; i > 0; i--) begin
        int       j;
        bit [3:0] t;
        j    = $urandom_range(0, i);
        t    = q[i];
        q[i] = q[j];
        q[j] = t;
      end
    endfunction

    // Twenty stubs a partition, five of them in two regions. Every partition
    // sends 6 or 7 stubs to each region, and each region gets 50 in total.
    function void plan_workload(crossing_plan cp, int c);
      int       heavy [PARTITIONS];
      int       slots [$];
      bit [3:0] part_masks [$];
      int       load [REGIONS];
      int       d01;
      int       d12;
      int       d23;
      for (int p = 0; p < PARTITIONS; p++) slots.push_back(p % REGIONS);
      for (int i = slots.size() - 1; i > 0; i--) begin
        int j;
        int t;
        j        = $urandom_range(0, i);
        t        = slots[i];
        slots[i] = slots[j];
        slots[j] = t;
      end
      for (int p = 0; p < PARTITIONS; p++) heavy[p] = slots[p];
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int r = 0; r < REGIONS; r++) load[r] = (r == heavy[p]) ? 7 : 6;
        case ($urandom_range(0, 2))
          0:       begin d01 = 2; d12 = 1; d23 = 2; end
          1:       begin d01 = 1; d12 = 3; d23 = 1; end
          default: begin d01 = 2; d12 = 2; d23 = 1; end
        endcase
        part_masks.delete();
        for (int i = 0; i < d01; i++) part_masks.push_back(4'b0011);
        for (int i = 0; i < d12; i++) part_masks.push_back(4'b0110);
        for (int i = 0; i < d23; i++) part_masks.push_back(4'b1100);
        load[0] -= d01;
        load[1] -= d01 + d12;
        load[2] -= d12 + d23;
        load[3] -= d23;
        for (int r = 0; r < REGIONS; r++)
          for (int i = 0; i < load[r]; i++) part_masks.push_back(4'(1 << r));
        shuffle_masks(part_masks);
        foreach (part_masks[i])
          cp.masks[p * LINKS_PER_PART + i % LINKS_PER_PART].push_back(part_masks[i]);
      end
    endfunction

    // A fixed number of single-region stubs a link, spread evenly over regions.
    function void plan_uniform(crossing_plan cp, int c);
      for (int l = 0; l < LINKS; l++)
        if (uniform_links[l])
          for (int i = 0; i < uniform_per_link; i++)
            cp.masks[l].push_back(4'(1 << ((l + i + c) % REGIONS)));
    endfunction

    // Phase A: idle bursts with full crossings between. Phase B: a single stub
    // from one partition. Phase C: region 1 fed by partitions 2 and 5 at 20 a
    // crossing each.
    function void plan_merge(crossing_plan cp, int c);
      int phase;
      int position;
      phase = -1;
      for (int i = 0; i < 3; i++)
        if (!xing_earlier(c, merge_phase_start[i]) && xing_earlier(c, merge_phase_start[i + 1]))
          phase = i;
      if (phase < 0) return;
      position = xing_distance(c, merge_phase_start[phase]);
      case (phase)
        0: if (position % 6 == 5)
             for (int l = 0; l < LINKS; l++)
               for (int i = 0; i < 2; i++) cp.masks[l].push_back(4'(1 << ((l + i) % REGIONS)));
        1: cp.masks[((position * 5) % PARTITIONS) * LINKS_PER_PART + position % LINKS_PER_PART]
             .push_back(4'(1 << (position % REGIONS)));
        default: begin
          for (int l = 0; l < LINKS; l++) begin
            int p;
            p = l / LINKS_PER_PART;
            if (p == 2 || p == 5) begin
              for (int i = l % LINKS_PER_PART; i < 20; i += LINKS_PER_PART)
                cp.masks[l].push_back(4'b0010);
            end else if (l % 2 == 0) begin
              cp.masks[l].push_back((l % 4 == 0) ? 4'b0001 : 4'b0100);
              cp.masks[l].push_back(4'b1000);
            end
          end
        end
      endcase
    endfunction

    // Normal stubs, and in partitions 0 and 7 some in three regions or none.
    function void plan_fault(crossing_plan cp, int c);
      bit [3:0] part0 [4];
      bit [3:0] part7 [4];
      part0 = '{4'b0001, 4'b0010, 4'b0110, 4'b1000};
      part7 = '{4'b0001, 4'b0010, 4'b0100, 4'b0000};
      for (int l = 0; l < LINKS; l++) begin
        case (l / LINKS_PER_PART)
          0: begin
            cp.masks[l].push_back(part0[(l + c) % 4]);
            if ((c + l) % 3 == 0) cp.masks[l].push_back(4'b0111);
            if ((c + l) % 4 == 1) cp.masks[l].push_back(4'b0000);
          end
          7:       cp.masks[l].push_back(part7[(l + c) % 4]);
          default: cp.masks[l].push_back(4'(1 << ((l + c) % REGIONS)));
        endcase
      end
    endfunction

    // Four stubs in five crossings on every link
    function void plan_sparse(crossing_plan cp, int c);
      for (int l = 0; l < LINKS; l++)
        if ((l + c) % 5 != 0) cp.masks[l].push_back(4'(1 << ((l + c) % REGIONS)));
    endfunction

    // The sustained load, except in SILENT_PART. There the links other than
    // burst_quiet send 3 stubs a crossing and BURST_STUBS in one crossing of
    // every block, which is more than the aligner can issue in one crossing.
    function void plan_burst(crossing_plan cp, int c);
      plan_workload(cp, c);
      for (int k = 0; k < LINKS_PER_PART; k++) begin
        int l;
        int count;
        l = SILENT_PART * LINKS_PER_PART + k;
        cp.masks[l].delete();
        if (l == burst_quiet) continue;
        count = (xing_distance(c, stub_from) % BLOCK_CROSSINGS == BURST_OFFSET) ? BURST_STUBS : 3;
        for (int i = 0; i < count; i++) cp.masks[l].push_back(4'(1 << ((l + i) % REGIONS)));
      end
    endfunction

    // One stub of every region from every partition in one crossing of eight
    function bit age_stub(int c);
      return stub_crossing(c) && xing_distance(c, stub_from) % BLOCK_CROSSINGS == AGE_STUB_PHASE;
    endfunction

    function void plan_age(crossing_plan cp, int c);
      if (age_stub(c))
        for (int p = 0; p < PARTITIONS; p++)
          for (int r = 0; r < REGIONS; r++) cp.masks[p * LINKS_PER_PART].push_back(4'(1 << r));
    endfunction

    function crossing_plan plan_for(int c);
      crossing_plan cp;
      if (plans.exists(c) && plans[c].fetched < LINKS) return plans[c];
      cp = new();
      cp.fetched = 0;
      case (plan_mode)
        PLAN_WORKLOAD: plan_workload(cp, c);
        PLAN_UNIFORM:  plan_uniform(cp, c);
        PLAN_MERGE:    plan_merge(cp, c);
        PLAN_FAULT:    plan_fault(cp, c);
        PLAN_SPARSE:   plan_sparse(cp, c);
        PLAN_BURST:    plan_burst(cp, c);
        PLAN_AGE:      plan_age(cp, c);
        default:       ;
      endcase
      plans[c] = cp;
      return cp;
    endfunction

    // Strip and chip values that land in each set of regions, per link.
    function void build_tables();
      for (int l = 0; l < LINKS; l++) begin
        for (int m = 0; m < 16; m++) u_table[l][m].delete();
        for (int u = 0; u < 2048; u++) begin
          int phi;
          phi = phi_of(model.cfg[l / LINKS_PER_PART], l % LINKS_PER_PART, u);
          u_table[l][regions_of_phi(model.cfg[l / LINKS_PER_PART], phi)].push_back(u);
        end
      end
    endfunction

    function stub_t make_stub(int l, int offset, bit [3:0] belongs);
      stub_t s;
      int    u;
      if (u_table[l][belongs].size() == 0) begin
        fail($sformatf("bench: no strip of link %0d lands in regions %b", l, belongs));
        u = 0;
      end else begin
        u = u_table[l][belongs][$urandom_range(0, u_table[l][belongs].size() - 1)];
      end
      s.link     = l;
      s.crossing = 0;
      s.offset   = offset;
      s.ps       = link_ps[l];
      s.chip     = u >> 8;
      s.strip    = u & 'hFF;
      s.bend     = link_ps[l] ? $urandom_range(0, 7) : $urandom_range(0, 15);
      s.z        = link_ps[l] ? $urandom_range(0, 15) : 0;
      return s;
    endfunction

    // =========================================================================
    // Link sources
    // =========================================================================

    link_word_t link_queue [LINK_SLOTS][$];
    bit         source_on [LINKS];
    int         next_header [LINKS];
    bit         link_ps [LINKS];
    bit         link_accepting [LINKS];
    bit         link_certain [LINKS];
    bit         link_noise;
    bit         link_random;
    int         flip_bit [LINKS];
    bit         misorder [LINKS];
    int         gap_word [LINKS];
    int         pause_words [LINKS];
    bit         errors_every [LINKS];
    int         dense_step [LINKS];
    bit         dense_link [LINKS];
    longint     blocks_sent [LINKS];
    int         last_block_header [LINKS];
    longint     headers_sent [LINKS];
    int         header_crossing [LINKS];

    // Dense blocks: 40 and 63 stubs back to back with an empty block after,
    // offsets spread over the eight crossings.
    function void dense_block(int l, int h, ref stub_queue_t stubs);
      int count;
      if (link_ps[l] || dense_link[l]) begin
        count = 63;
      end else begin
        case (dense_step[l] % 3)
          0:       count = 40;
          1:       count = 63;
          default: count = 0;
        endcase
      end
      dense_step[l]++;
      if (!stub_crossing(h) || !stub_crossing(xing_add(h, 7))) return;
      for (int i = 0; i < count; i++)
        stubs.push_back(make_stub(l, (i * 8) / count, 4'(1 << ((l + i) % REGIONS))));
    endfunction

    task generate_block(int l);
      stub_queue_t  stubs;
      word_queue_t  words;
      crossing_plan cp;
      int           h;
      link_word_t   w;
      h              = next_header[l];
      next_header[l] = xing_add(h, BLOCK_CROSSINGS);
      if (errors_every[l]) begin
        misorder[l] = 1'b1;
        gap_word[l] = $urandom_range(1, 60);
      end
      if (plan_mode == PLAN_DENSE || dense_link[l]) begin
        dense_block(l, h, stubs);
      end else begin
        for (int o = 0; o < BLOCK_CROSSINGS; o++) begin
          int c;
          c  = xing_add(h, o);
          cp = plan_for(c);
          if (stub_crossing(c))
            foreach (cp.masks[l][i]) stubs.push_back(make_stub(l, o, cp.masks[l][i]));
          cp.fetched++;
        end
      end
      while (stubs.size() > 63) void'(stubs.pop_back());

      // offset order error: one stub below its predecessor, the rest not
      if (misorder[l]) begin
        for (int i = 1; i + 1 < stubs.size(); i++)
          if (stubs[i - 1].offset >= 1) begin
            stubs[i].offset = stubs[i - 1].offset - 1;
            misorder[l]     = 1'b0;
            break;
          end
      end

      words = encode_block(link_ps[l], $urandom_range(0, 511), h, stubs);
      if (flip_bit[l] >= 0) begin
        words[0][flip_bit[l]] = !words[0][flip_bit[l]];
        flip_bit[l]           = -1;
      end
      w.valid  = 1'b0;
      w.header = 1'b0;
      w.data   = '0;
      for (int i = 0; i < pause_words[l]; i++) link_queue[l].push_back(w);
      pause_words[l] = 0;
      for (int i = 0; i < BLOCK_WORDS; i++) begin
        if (i == gap_word[l]) begin
          w.valid = 1'b0;
          w.data  = '0;
          link_queue[l].push_back(w);
          gap_word[l] = -1;
        end
        w.valid  = 1'b1;
        w.header = (i == 0);
        w.data   = words[i];
        link_queue[l].push_back(w);
      end
      blocks_sent[l]++;
      last_block_header[l] = h;
    endtask

    task link_process();
      forever begin
        logic [LINKS-1:0]      valid;
        logic [32*LINKS-1:0]   data;
        @(posedge vif.clk_link);
        link_cycle++;
        for (int l = 0; l < LINKS; l++) begin
          link_word_t w;
          if (source_on[l] && link_queue[l].size() < 2) generate_block(l);
          if (link_queue[l].size() > 0) begin
            w = link_queue[l].pop_front();
          end else begin
            w.valid  = 1'b0;
            w.header = 1'b0;
            w.data   = '0;
          end
          if (w.header && !link_random) begin
            headers_sent[l]++;
            header_crossing[l] = int'(w.data[17:6]);
          end
          if (link_random) begin
            w.valid = 1'($urandom);
            w.data  = $urandom;
          end else if (!w.valid && link_noise) begin
            w.data = $urandom;
          end
          valid[l]              = w.valid;
          data[32 * l +: 32]    = w.data;
          if (link_accepting[l] && !link_in_reset && !core_in_reset) begin
            if (w.valid) model.unpacker[l].word(w.data, link_certain[l]);
            else         model.unpacker[l].idle_cycle(link_certain[l]);
          end
        end
        vif.link_valid <= valid;
        vif.link_data  <= data;
      end
    endtask

    // Start a link at a block boundary, its data trailing the crossing counter
    // by one block plus lag crossings.
    task start_link(int l, int lag);
      next_header[l] = xing_add(real_xing, -BLOCK_CROSSINGS - lag);
      source_on[l]   = 1'b1;
    endtask


    // =========================================================================
    // Receivers and route monitor
    // =========================================================================

    int     rx_fifo [REGIONS];
    int     credit_limit [REGIONS];
    longint beats_total [REGIONS];
    longint returns_total [REGIONS];
    drain_e drain_mode [REGIONS];
    int     trickle_period;
    int     trickle_count [REGIONS];
    int     drain_percent;
    bit     beats_allowed;
    bit     monitor_on;
    bit     receiver_on;
    bit [3:0] extra_credit;
    longint stub_beats [REGIONS];
    longint pair_beats [REGIONS];

    // end-of-crossing timing against the counter, since watch_markers
    int     marker_count [REGIONS];
    int     marker_age_max [REGIONS];
    int     marker_at_counter [REGIONS];
    longint marker_last_xing [REGIONS];
    longint marker_longest_wait [REGIONS];
    int     marker_resume_lcc [REGIONS];

    function void watch_markers();
      for (int r = 0; r < REGIONS; r++) begin
        marker_count[r]        = 0;
        marker_age_max[r]      = 0;
        marker_at_counter[r]   = 0;
        marker_last_xing[r]    = xing_count;
        marker_longest_wait[r] = 0;
        marker_resume_lcc[r]   = -1;
      end
    endfunction

    // The age is taken from the bench's counter, which leads the block's
    // copy by two cycles.
    function void note_marker(int r, int crossing);
      int age;
      age = xing_distance(dut_lcc, crossing);
      marker_count[r]++;
      if (age > marker_age_max[r]) marker_age_max[r] = age;
      if (age == 0) marker_at_counter[r]++;
      if (xing_count - marker_last_xing[r] > marker_longest_wait[r])
        marker_longest_wait[r] = xing_count - marker_last_xing[r];
      if (xing_count - marker_last_xing[r] >= MARKER_PAUSE) marker_resume_lcc[r] = dut_lcc;
      marker_last_xing[r] = xing_count;
    endfunction

    // Cycles from the strobe at the pin to the end-of-crossing beat that it
    // released. The strobe is driven just after the edge that opens its cycle
    // and the beat is read at the edge that closes its own, so one cycle is
    // taken off the edge count.
    bit     latency_watch;
    int     latency_count [REGIONS];
    int     latency_max [REGIONS];

    function void note_release_latency(int r, int crossing);
      int cycles;
      if (!strobe_time.exists(crossing)) begin
        fail($sformatf("region %0d: end-of-crossing beat %0d with data ahead before its strobe", r, crossing));
        return;
      end
      cycles = $rtoi(($realtime - strobe_time[crossing]) / period_core_ns + 0.5) - 1;
      latency_count[r]++;
      if (cycles > latency_max[r]) latency_max[r] = cycles;
      if (cycles > RELEASE_LATENCY)
        fail($sformatf("region %0d: end-of-crossing beat %0d came %0d cycles after its strobe, expected %0d",
                       r, crossing, cycles, RELEASE_LATENCY));
    endfunction

    // Discard episodes
    // A region that leaves discard has discarded at least the crossing whose
    // end closed the discard, so every episode leaves a gap in the sequence.
    longint hold_release [REGIONS];
    real    hold_release_time [REGIONS];
    int     resume_expect [REGIONS];
    int     gap_count [REGIONS];
    int     truncated_crossing [REGIONS];
    bit     hold_armed [REGIONS];
    int     hold_open [REGIONS];

    function void note_episode(int r, int crossing, bit is_truncated);
      if (region_check[r].started && crossing != xing_add(region_check[r].last_crossing, 1))
        gap_count[r]++;
      if (is_truncated) truncated_crossing[r] = crossing;
    endfunction

    // Stop the receiver at the end-of-crossing beat after which the credits
    // still out leave an empty crossing k open, with k + 1 empty and stubs in
    // k + 2. Those credits then go to end-of-crossing beats alone.
    function void hold_at_gap(int r, int crossing);
      int left;
      int open;
      left = credit_limit[r] + returns_total[r] - beats_total[r];
      open = xing_add(crossing, left + 1);
      for (int c = xing_add(crossing, 1); c != xing_add(open, 2); c = xing_add(c, 1))
        if (age_stub(c)) return;
      if (!age_stub(xing_add(open, 2))) return;
      drain_mode[r] = DRAIN_HOLD;
      hold_armed[r] = 1'b0;
      hold_open[r]  = open;
    endfunction

    // The first end-of-crossing after a stall closes the only place where
    // a gap was allowed.
    function void check_resume(int r, int crossing);
      if (crossing != resume_expect[r])
        fail($sformatf("region %0d: first end-of-crossing after the stall is %0d, expected %0d", r,
                       crossing, resume_expect[r]));
      resume_expect[r]           = -1;
      region_check[r].allow_gaps = 1'b0;
    endfunction

    // Route trace
    // With +route_trace, a region prints one ROUTE line in every core cycle
    // in which its route_valid or route_eoc is set or its lanes are not 0, so
    // that the route outputs of two builds can be compared cycle for cycle.
    // Regions and cycles without a line hold all their route outputs at 0.
    // The cycles are counted here from the start. The trace begins once
    // rst_core_n has been low for TRACE_RESET_CYCLES cycles, because nothing
    // fixes the outputs before the reset has acted.
    localparam int TRACE_RESET_CYCLES = 16;

    bit     route_trace;
    bit     route_trace_on;
    longint route_trace_cycle;
    int     route_trace_reset;

    function void trace_route(int r, logic [1:0] v, logic e, logic [47:0] lane0, logic [47:0] lane1);
      if (route_trace_on && (v != 2'b00 || e || lane0 != 0 || lane1 != 0))
        $display("ROUTE cycle %0d region %0d valid %b eoc %b lane0 %012h lane1 %012h",
                 route_trace_cycle, r, v, e, lane0, lane1);
    endfunction

    task route_process();
      forever begin
        logic [3:0] credits;
        @(posedge vif.clk_core);
        route_trace_cycle++;
        if (!route_trace_on) begin
          route_trace_reset = vif.rst_core_n ? 0 : route_trace_reset + 1;
          route_trace_on    = route_trace && route_trace_reset >= TRACE_RESET_CYCLES;
        end
        for (int r = 0; r < REGIONS; r++) begin
          logic [1:0]  v;
          logic        e;
          logic [47:0] lane0;
          logic [47:0] lane1;
          bit          ret;
          v     = vif.route_valid[2 * r +: 2];
          e     = vif.route_eoc[r];
          lane0 = vif.route_data[96 * r +: 48];
          lane1 = vif.route_data[96 * r + 48 +: 48];
          trace_route(r, v, e, lane0, lane1);
          if (monitor_on && core_cycle > beat_grace_until) begin
            if ($isunknown({v, e})) fail($sformatf("region %0d: route_valid or route_eoc unknown", r));
            if (v == 2'b10) fail($sformatf("region %0d: route_valid is 10", r));
            if (e && v != 2'b00) fail($sformatf("region %0d: end-of-crossing beat carries a stub", r));
            if (!v[0] && !e && lane0 != 0) fail($sformatf("region %0d: lane 0 not 0 without valid", r));
            if (!v[1] && lane1 != 0) fail($sformatf("region %0d: lane 1 not 0 without valid", r));
            if (e && lane0[47:13] != 0) fail($sformatf("region %0d: marker word bits 47:13 not 0", r));
            if (v != 2'b00 || e) begin
              if (!beats_allowed) begin
                fail($sformatf("region %0d: beat while run is 0 or the core is in reset", r));
              end else begin
                beats_total[r]++;
                if (beats_total[r] > credit_limit[r] + returns_total[r])
                  fail($sformatf("region %0d: beat without a credit (beat %0d, limit %0d, returned %0d)",
                                 r, beats_total[r], credit_limit[r], returns_total[r]));
                rx_fifo[r]++;
                if (trace)
                  $display("[%0.3f ns] region %0d beat: eoc %b valid %b lane0 %012h lane1 %012h credits %0d",
                           $realtime, r, e, v, lane0, lane1,
                           credit_limit[r] + returns_total[r] - beats_total[r]);
                if (e) begin
                  note_marker(r, int'(lane0[11:0]));
                  if (latency_watch) note_release_latency(r, int'(lane0[11:0]));
                  note_episode(r, int'(lane0[11:0]), lane0[12]);
                  region_check[r].marker(int'(lane0[11:0]), lane0[12]);
                  if (resume_expect[r] >= 0) check_resume(r, int'(lane0[11:0]));
                  if (hold_armed[r]) hold_at_gap(r, int'(lane0[11:0]));
                end else begin
                  stub_beats[r]++;
                  region_check[r].stub(lane0);
                  if (v[1]) begin
                    pair_beats[r]++;
                    region_check[r].stub(lane1);
                  end
                end
              end
            end
          end

          // holds that end in a set cycle, route_trace_cycle counting the edges as core_cycle does
          if (hold_release[r] >= 0 && route_trace_cycle >= hold_release[r]) begin
            drain_mode[r]        = DRAIN_FULL;
            hold_release[r]      = -1;
            hold_release_time[r] = $realtime;
          end

          ret = 1'b0;
          if (receiver_on && rx_fifo[r] > 0) begin
            case (drain_mode[r])
              DRAIN_FULL:   ret = 1'b1;
              DRAIN_HOLD:   ret = 1'b0;
              DRAIN_RANDOM: ret = ($urandom_range(0, 99) < drain_percent);
              default: begin
                trickle_count[r]++;
                if (trickle_count[r] >= trickle_period) begin
                  trickle_count[r] = 0;
                  ret = 1'b1;
                end
              end
            endcase
          end
          if (ret) begin
            rx_fifo[r]--;
            returns_total[r]++;
          end
          credits[r] = ret | extra_credit[r];
        end
        vif.credit_return <= credits;
      end
    endtask

    // =========================================================================
    // Register port master
    // =========================================================================

    bit  reg_busy;
    bit  reg_abort;
    int  reg_timeout_cycles;
    logic reg_ack_q;

    task reg_access(input bit write, input int address, input int wdata, output int rdata,
                    output bit done);
      int waited;
      done  = 1'b0;
      rdata = 0;
      while (reg_busy) @(posedge vif.clk_reg);
      reg_busy = 1'b1;
      if (reg_in_reset) @(posedge vif.clk_reg);
      vif.reg_write <= write;
      vif.reg_addr  <= 16'(address);
      vif.reg_wdata <= wdata;
      vif.reg_req   <= 1'b1;
      waited = 0;
      do begin
        @(posedge vif.clk_reg);
        waited++;
      end while (!vif.reg_ack && !reg_abort && waited < reg_timeout_cycles);
      if (reg_abort) begin
        reg_busy = 1'b0;
        return;
      end
      if (!vif.reg_ack) begin
        fail($sformatf("register port: no acknowledge for address %04h after %0d cycles",
                       address, waited));
        vif.reg_req  <= 1'b0;
        reg_busy = 1'b0;
        return;
      end
      rdata = vif.reg_rdata;
      if ($isunknown(vif.reg_rdata) && !write) fail($sformatf("register %04h reads unknown", address));
      vif.reg_req <= 1'b0;
      waited = 0;
      do begin
        @(posedge vif.clk_reg);
        waited++;
      end while (vif.reg_ack && !reg_abort && waited < reg_timeout_cycles);
      if (vif.reg_ack && !reg_abort) fail($sformatf("register port: acknowledge stuck for %04h", address));
      done     = !reg_abort;
      reg_busy = 1'b0;
    endtask

    task reg_wr(int address, int value);
      int  rdata;
      bit  done;
      reg_access(1'b1, address, value, rdata, done);
    endtask

    // Random write data, so that a read that writes shows up on the next read
    task reg_rd(int address, output int value);
      bit done;
      reg_access(1'b0, address, $urandom, value, done);
    endtask

    task reg_expect(int address, int mask, int value, string name);
      int got;
      reg_rd(address, got);
      if ((got & mask) != (value & mask))
        fail($sformatf("register %s (%04h) reads %0h, expected %0h", name, address, got & mask,
                       value & mask));
    endtask

    task reg_expect_range(int address, int lo, int hi, string name);
      int got;
      reg_rd(address, got);
      if (got < lo || got > hi)
        fail($sformatf("register %s (%04h) reads %0d, expected %0d..%0d", name, address, got, lo, hi));
    endtask

    // Reset values of the writable partition registers
    task expect_part_defaults(int p, string when);
      reg_expect(part_address(p, P_LINK_EN), LINK_MASK, 0, {"LINK_EN", when});
      reg_expect(part_address(p, P_TIMEOUT), 'h3FF, 100, {"TIMEOUT", when});
      for (int r = 0; r < REGIONS; r++) begin
        reg_expect(part_address(p, P_PHI_LO + 2 * r), 'h3FFFF, r * 65536, {"PHI_LO", when});
        reg_expect(part_address(p, P_PHI_HI + 2 * r), 'h3FFFF, r * 65536 + 65535, {"PHI_HI", when});
      end
      for (int k = 0; k < LINKS_PER_PART; k++) begin
        reg_expect(part_address(p, P_SCALE + 8 * k), 'hFFFF, 'h100, {"SCALE", when});
        reg_expect(part_address(p, P_OFFSET + 8 * k), 'h3FFFF, k * 16384, {"OFFSET", when});
        reg_expect(part_address(p, P_R_BASE + 8 * k), 'hFFF, 0, {"R_BASE", when});
        reg_expect(part_address(p, P_Z + 8 * k), 'hFF0FFF, 0, {"Z", when});
        reg_expect(part_address(p, P_BEND + 8 * k), 'h7, 1, {"BEND", when});
      end
    endtask

    // Counters, lock and run flags, then the writable registers
    task expect_part_clear(int p, string when);
      reg_expect(part_address(p, P_TO_COUNT), 'hFFFF, 0, {"TO_COUNT", when});
      reg_expect(part_address(p, P_STATUS), STATUS_MASK, 0, {"STATUS", when});
      reg_expect(part_address(p, P_TAG_ERR), 'hFFFF, 0, {"TAG_ERR", when});
      reg_expect(part_address(p, P_UNTAGGED), 'hFFFF, 0, {"UNTAGGED", when});
      expect_part_defaults(p, when);
      for (int k = 0; k < LINKS_PER_PART; k++) begin
        reg_expect(part_address(p, P_DROPPED + 4 * k), 'hFFFF, 0, {"DROPPED", when});
        reg_expect(part_address(p, P_HDR_ERR + 4 * k), 'hFFFF, 0, {"HDR_ERR", when});
        reg_expect(part_address(p, P_FMT_ERR + 4 * k), 'hFFFF, 0, {"FMT_ERR", when});
        reg_expect(part_address(p, P_LATE + 4 * k), 'hFFFF, 0, {"LATE", when});
      end
    endtask

    // The strobes pause around the read, so that the counter holds still
    task check_crossing_register(string when);
      int value;
      int lcc_before;
      fc_hold = 1'b1;
      repeat (20) @(posedge vif.clk_core);
      lcc_before = dut_lcc;
      reg_rd(top_address(T_CROSSING), value);
      fc_hold = 1'b0;
      if ((value & 'hFFF) != lcc_before)
        fail($sformatf("CROSSING %0d %s, counter at %0d", value & 'hFFF, when, lcc_before));
    endtask

    // acknowledge checks in the register domain
    task reg_process();
      forever begin
        @(posedge vif.clk_reg);
        if (monitor_on) begin
          if (vif.reg_ack && !reg_ack_q && core_in_reset && $realtime - core_reset_time > 40.0)
            fail($sformatf("register port: reg_ack rose %0.1f ns into rst_core_n",
                           $realtime - core_reset_time));
          if (vif.reg_ack && !reg_ack_q && reg_in_reset && $realtime - reg_reset_time > 30.0)
            fail($sformatf("register port: reg_ack rose %0.1f ns into rst_reg_n",
                           $realtime - reg_reset_time));
          // the master drops its request at rst_reg_n, and an acknowledge may
          // still complete it while the reset takes its three cycles to act
          if (vif.reg_ack && !reg_ack_q && !vif.reg_req &&
              !(reg_reset_time > 0.0 && $realtime - reg_reset_time <= 30.0))
            fail($sformatf("register port: reg_ack rose without a request, %0.1f ns after rst_reg_n",
                           $realtime - reg_reset_time));
        end
        reg_ack_q = vif.reg_ack;
      end
    endtask

    // =========================================================================
    // Configuration
    // =========================================================================

    // Write every register whose wanted value differs from the block's.
    task apply_config(int p, part_config want);
      part_config have;
      have = model.cfg[p];
      for (int r = 0; r < REGIONS; r++) begin
        if (want.phi_lo[r] != have.phi_lo[r]) begin
          reg_wr(part_address(p, P_PHI_LO + 2 * r), want.phi_lo[r]);
          have.phi_lo[r] = want.phi_lo[r];
        end
        if (want.phi_hi[r] != have.phi_hi[r]) begin
          reg_wr(part_address(p, P_PHI_HI + 2 * r), want.phi_hi[r]);
          have.phi_hi[r] = want.phi_hi[r];
        end
      end
      for (int k = 0; k < LINKS_PER_PART; k++) begin
        if (want.phi_scale[k] != have.phi_scale[k]) begin
          reg_wr(part_address(p, P_SCALE + 8 * k), want.phi_scale[k]);
          have.phi_scale[k] = want.phi_scale[k];
        end
        if (want.phi_offset[k] != have.phi_offset[k]) begin
          reg_wr(part_address(p, P_OFFSET + 8 * k), want.phi_offset[k]);
          have.phi_offset[k] = want.phi_offset[k];
        end
        if (want.r_base[k] != have.r_base[k]) begin
          reg_wr(part_address(p, P_R_BASE + 8 * k), want.r_base[k]);
          have.r_base[k] = want.r_base[k];
        end
        if (want.z_offset[k] != have.z_offset[k] || want.z_pitch[k] != have.z_pitch[k]) begin
          reg_wr(part_address(p, P_Z + 8 * k), want.z_offset[k] | (want.z_pitch[k] << 16));
          have.z_offset[k] = want.z_offset[k];
          have.z_pitch[k]  = want.z_pitch[k];
        end
        if (want.bend_gain[k] != have.bend_gain[k]) begin
          reg_wr(part_address(p, P_BEND + 8 * k), want.bend_gain[k]);
          have.bend_gain[k] = want.bend_gain[k];
        end
      end
      if (want.timeout != have.timeout) begin
        reg_wr(part_address(p, P_TIMEOUT), want.timeout);
        have.timeout = want.timeout;
      end
    endtask

    // Region windows that overlap by a quarter of a region, so that a stub can
    // land in 0, 1, 0-1, 1, 1-2, 2, 2-3 or 3.
    function void overlap_windows(part_config c);
      for (int r = 0; r < REGIONS; r++) begin
        c.phi_lo[r] = r * 65536;
        c.phi_hi[r] = (r == REGIONS - 1) ? 262143 : r * 65536 + 65535 + 16384;
      end
    endfunction

    // Every link spans the full phi range, with its own constants.
    function void random_constants(part_config c, bit full);
      for (int k = 0; k < LINKS_PER_PART; k++) begin
        int scale;
        scale = $urandom_range(8200, 32767);
        if ($urandom_range(0, 1)) scale = -scale;
        c.phi_scale[k] = scale & 'hFFFF;
        if (full) begin
          c.phi_offset[k] = $urandom_range(0, 262143);
          c.r_base[k]     = $urandom_range(0, 4095);
          c.z_offset[k]   = $urandom_range(0, 4095);
          c.z_pitch[k]    = $urandom_range(0, 255);
          c.bend_gain[k]  = $urandom_range(0, 7);
        end
      end
    endfunction

    task configure_all(bit overlap, bit full);
      part_config want;
      for (int p = 0; p < PARTITIONS; p++) begin
        want = new();
        if (overlap) overlap_windows(want);
        random_constants(want, full);
        apply_config(p, want);
      end
      build_tables();
    endtask

    task set_timeouts(int crossings);
      for (int p = 0; p < PARTITIONS; p++) begin
        reg_wr(part_address(p, P_TIMEOUT), crossings);
        model.cfg[p].timeout = crossings;
      end
    endtask

    task enable_links(int p, int mask);
      reg_wr(part_address(p, P_LINK_EN), mask);
      model.cfg[p].link_enable = mask;
    endtask

    // =========================================================================
    // Resets
    // =========================================================================

    // Everything in flight may be lost: no stub already extracted is certain.
    function void all_pending_uncertain();
      foreach (model.records[i]) model.records[i].certain = 1'b0;
    endfunction

    function void reset_receivers();
      for (int r = 0; r < REGIONS; r++) begin
        rx_fifo[r]       = 0;
        beats_total[r]   = 0;
        returns_total[r] = 0;
        trickle_count[r] = 0;
        region_check[r].restart();
      end
    endfunction

    task core_reset_begin();
      @(posedge vif.clk_core);
      vif.rst_core_n      <= 1'b0;
      core_reset_time  = $realtime;
      beat_grace_until = core_cycle + 16;
      all_pending_uncertain();
      receiver_on   = 1'b0;
      fc_hold       = 1'b1;
      // the links keep sending: their words must be ignored
      for (int l = 0; l < LINKS; l++) link_accepting[l] = 1'b0;
      repeat (2) @(posedge vif.clk_core);
      core_in_reset = 1'b1;
      beats_allowed = 1'b0;
      repeat (14) @(posedge vif.clk_core);
      model.core_reset();
      reset_receivers();
      build_tables();
    endtask

    task core_reset_end();
      @(posedge vif.clk_core);
      vif.rst_core_n    <= 1'b1;
      core_in_reset = 1'b0;
      for (int l = 0; l < LINKS; l++) begin
        source_on[l] = 1'b0;
        link_queue[l].delete();
      end
      // a credit in the first cycle after the reset, which must be ignored
      extra_credit = 4'hF;
      @(posedge vif.clk_core);
      extra_credit = 4'h0;
      repeat (16) @(posedge vif.clk_core);
      // links restart from scratch, so the timeline restarts with the counter
      // and the stubs wait for a new window
      dut_lcc   = 0;
      real_xing = 0;
      stubs_on  = 1'b0;
      stub_all  = 1'b0;
      plans.delete();
      fc_hold   = 1'b0;
    endtask

    task core_reset(int cycles);
      core_reset_begin();
      repeat (cycles - 17) @(posedge vif.clk_core);
      core_reset_end();
    endtask

    // The links stop while rst_link_n is asserted. In the first cycle after
    // it each sends one word that is no candidate, then the blocks restart.
    // With resume, that cycle is idle instead, and a locked link restarts
    // with the header that its framing expected before the reset. That
    // header is only a candidate after the reset, and its block must not be
    // extracted.
    task link_reset(int cycles, bit restart, bit resume = 1'b0);
      int  resume_header [LINKS];
      bit  resume_known [LINKS];
      @(negedge vif.clk_link);
      for (int l = 0; l < LINKS; l++) begin
        source_on[l] = 1'b0;
        link_queue[l].delete();
      end
      @(posedge vif.clk_link);
      vif.rst_link_n <= 1'b0;
      link_in_reset = 1'b1;
      all_pending_uncertain();

      // the block advances the expected crossing at its header, the model at its end
      for (int l = 0; l < LINKS; l++) begin
        resume_known[l]  = model.unpacker[l].locked;
        resume_header[l] = model.unpacker[l].expected;
        if (model.unpacker[l].block.size() > 0)
          resume_header[l] = xing_add(resume_header[l], BLOCK_CROSSINGS);
      end
      for (int l = 0; l < LINKS; l++) model.unpacker[l].restart();
      repeat (cycles - 1) @(posedge vif.clk_link);
      @(negedge vif.clk_link);
      if (!resume)
        for (int l = 0; l < LINKS; l++) begin
          link_word_t w;
          w.valid  = 1'b1;
          w.header = 1'b0;
          w.data   = 32'hF000_0000 | ($urandom & 32'h0FFF_FFFF);
          link_queue[l].push_back(w);
        end
      @(posedge vif.clk_link);
      vif.rst_link_n <= 1'b1;
      link_in_reset = 1'b0;
      if (restart) begin
        repeat (16) @(posedge vif.clk_link);
        for (int l = 0; l < LINKS; l++)
          if (link_accepting[l]) begin
            if (resume && resume_known[l]) begin
              next_header[l] = resume_header[l];
              source_on[l]   = 1'b1;
            end else begin
              start_link(l, 0);
            end
          end
      end
    endtask

    task reg_reset(int cycles);
      @(posedge vif.clk_reg);
      vif.rst_reg_n      <= 1'b0;
      reg_in_reset   = 1'b1;
      reg_reset_time = $realtime;
      reg_abort      = 1'b1;
      vif.reg_req       <= 1'b0;
      repeat (cycles) @(posedge vif.clk_reg);
      vif.rst_reg_n    <= 1'b1;
      reg_in_reset = 1'b0;
      reg_abort    = 1'b0;
    endtask

    // =========================================================================
    // Bring-up
    // =========================================================================

    int run_window_lo;
    int run_window_hi;

    task power_on_reset();
      vif.rst_core_n <= 1'b0;
      vif.rst_link_n <= 1'b0;
      vif.rst_reg_n  <= 1'b0;
      core_in_reset = 1'b1;
      link_in_reset = 1'b1;
      reg_in_reset  = 1'b1;
      core_reset_time = $realtime;
      reg_reset_time  = $realtime;
      fork
        begin
          repeat (CORE_RESET_CYCLES) @(posedge vif.clk_core);
          vif.rst_core_n <= 1'b1;
          core_in_reset = 1'b0;
        end
        begin
          repeat (LINK_RESET_CYCLES) @(posedge vif.clk_link);
          vif.rst_link_n <= 1'b1;
          link_in_reset = 1'b0;
        end
        begin
          repeat (REG_RESET_CYCLES) @(posedge vif.clk_reg);
          vif.rst_reg_n <= 1'b1;
          reg_in_reset = 1'b0;
        end
      join
      repeat (16) @(posedge vif.clk_core);
      dut_lcc = 0;
      fc_hold = 1'b0;
    endtask

    task wait_fc_in_step();
      int guard;
      guard = 0;
      while (!fc_in_step()) begin
        @(posedge vif.clk_core);
        guard++;
        if (guard > 20000) begin
          fail("bench: crossing counter never caught up");
          return;
        end
      end
      repeat (8) @(posedge vif.clk_core);
    endtask

    // Enable links, start them at a block boundary after the enables have
    // reached the link side, and wait for lock.
    task start_traffic(bit [LINKS-1:0] links, int lag_of [LINKS]);
      for (int p = 0; p < PARTITIONS; p++)
        enable_links(p, int'(links[p * LINKS_PER_PART +: LINKS_PER_PART]));
      repeat (20) @(posedge vif.clk_link);
      for (int l = 0; l < LINKS; l++) begin
        link_certain[l] = 1'b1;
        if (links[l]) begin
          model.unpacker[l].restart();
          link_accepting[l] = 1'b1;
          start_link(l, lag_of[l]);
        end
      end
    endtask

    task wait_locked(bit [LINKS-1:0] links);
      int status;
      repeat (3 * BLOCK_WORDS + 40) @(posedge vif.clk_link);
      for (int p = 0; p < PARTITIONS; p++) begin
        int want;
        want = int'(links[p * LINKS_PER_PART +: LINKS_PER_PART]);
        reg_rd(part_address(p, P_STATUS), status);
        if ((status & LINK_MASK) != want)
          fail($sformatf("partition %0d: STATUS lock bits %b, expected %b", p, status & LINK_MASK,
                         want));
      end
    endtask

    // Poll until every given link is locked, for a hunt through padding.
    task wait_relocked(bit [LINKS-1:0] links, int limit_crossings);
      int     status;
      longint start;
      start = xing_count;
      for (int p = 0; p < PARTITIONS; p++) begin
        int want;
        want = int'(links[p * LINKS_PER_PART +: LINKS_PER_PART]);
        forever begin
          reg_rd(part_address(p, P_STATUS), status);
          if ((status & LINK_MASK) == want) break;
          if (xing_count - start > limit_crossings) begin
            fail($sformatf("partition %0d: lock bits %b after %0d crossings, expected %b", p,
                           status & LINK_MASK, limit_crossings, want));
            break;
          end
          wait_crossings(4);
        end
      end
    endtask

    task set_run();
      run_window_lo   = xing_add(dut_lcc, -1);
      model.run_phase = RUN_EDGE;
      beats_allowed   = 1'b1;
      for (int r = 0; r < REGIONS; r++) begin
        region_check[r].first_lo = run_window_lo;
        beats_total[r]           = 0;
        returns_total[r]         = 0;
        rx_fifo[r]               = 0;
      end
      receiver_on = 1'b1;
      reg_wr(top_address(T_CONTROL), 1);
      run_window_hi = xing_add(dut_lcc, 1);
      for (int r = 0; r < REGIONS; r++) region_check[r].first_hi = run_window_hi;
      repeat (200) @(posedge vif.clk_core);
      model.run_phase = RUN_ON;
    endtask

    task wait_first_markers();
      int guard;
      guard = 0;
      while (!(region_check[0].started && region_check[1].started && region_check[2].started &&
               region_check[3].started)) begin
        @(posedge vif.clk_core);
        guard++;
        if (guard > 200000) begin
          fail("no end-of-crossing beat after run");
          return;
        end
      end
    endtask

    // Wait until every region has closed crossing c.
    task wait_crossing(int c, int limit_crossings);
      longint start;
      start = xing_count;
      forever begin
        bit all_done;
        all_done = 1'b1;
        for (int r = 0; r < REGIONS; r++)
          if (!region_check[r].started || xing_later(c, region_check[r].last_crossing)) all_done = 1'b0;
        if (all_done) return;
        if (xing_count - start > limit_crossings) begin
          fail($sformatf("crossing %0d not closed in every region after %0d crossings (last %0d %0d %0d %0d)",
                         c, limit_crossings, region_check[0].last_crossing, region_check[1].last_crossing,
                         region_check[2].last_crossing, region_check[3].last_crossing));
          return;
        end
        @(posedge vif.clk_core);
      end
    endtask

    task wait_crossings(int n);
      longint start;
      start = xing_count;
      while (xing_count - start < n) @(posedge vif.clk_core);
    endtask

    // Stubs for count crossings, the first one ahead crossings from now.
    task stubs_for(int ahead, int count);
      stub_from  = xing_add(real_xing, ahead);
      stub_until = xing_add(stub_from, count);
      stubs_on   = 1'b1;
    endtask

    task bring_up(bit [LINKS-1:0] links, int lag_of [LINKS]);
      wait_fc_in_step();
      start_traffic(links, lag_of);
      wait_locked(links);
      set_run();
      wait_first_markers();
    endtask

    // =========================================================================
    // Final checks
    // =========================================================================

    int final_dropped [LINKS];
    int final_late [LINKS];
    int final_discarded [REGIONS];

    // Read every counter and hold it to the model. Lossy runs account for
    // every missing stub by the drop, late and discard counters.
    task check_counters(bit lossy);
      int value;
      int upstream;
      int discarded_total;
      int missing_pairs [REGIONS];
      int missing_possible [REGIONS];
      int lost_stubs;
      int lost_possible;
      int partial_stubs;
      for (int r = 0; r < REGIONS; r++) region_check[r].finish();
      upstream = 0;
      for (int l = 0; l < LINKS; l++) begin
        int p;
        int k;
        p = l / LINKS_PER_PART;
        k = l % LINKS_PER_PART;
        reg_rd(part_address(p, P_HDR_ERR + 4 * k), value);
        if (value < model.hdr_err_lo[l] || value > model.hdr_err_hi[l])
          fail($sformatf("link %0d: HDR_ERR %0d, expected %0d..%0d", l, value,
                         model.hdr_err_lo[l], model.hdr_err_hi[l]));
        reg_rd(part_address(p, P_FMT_ERR + 4 * k), value);
        if (value < model.fmt_err_lo[l] || value > model.fmt_err_hi[l])
          fail($sformatf("link %0d: FMT_ERR %0d, expected %0d..%0d", l, value,
                         model.fmt_err_lo[l], model.fmt_err_hi[l]));
        reg_rd(part_address(p, P_DROPPED + 4 * k), value);
        final_dropped[l] = value;
        if (value < model.dropped_lo[l] || (!lossy && value > model.dropped_hi[l]))
          fail($sformatf("link %0d: DROPPED %0d, expected %0d..%0d", l, value,
                         model.dropped_lo[l], model.dropped_hi[l]));
        upstream += value - model.dropped_lo[l];
        reg_rd(part_address(p, P_LATE + 4 * k), value);
        final_late[l] = value;
        if (!lossy && value != 0) fail($sformatf("link %0d: LATE %0d, expected 0", l, value));
        upstream += value;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        reg_rd(part_address(p, P_TAG_ERR), value);
        if (value < model.tag_err_lo[p] || value > model.tag_err_hi[p])
          fail($sformatf("partition %0d: TAG_ERR %0d, expected %0d..%0d", p, value,
                         model.tag_err_lo[p], model.tag_err_hi[p]));
        reg_rd(part_address(p, P_UNTAGGED), value);
        if (value < model.untagged_lo[p] || value > model.untagged_hi[p])
          fail($sformatf("partition %0d: UNTAGGED %0d, expected %0d..%0d", p, value,
                         model.untagged_lo[p], model.untagged_hi[p]));
      end
      discarded_total = 0;
      for (int r = 0; r < REGIONS; r++) begin
        reg_rd(top_address(T_DISCARDED + r), value);
        final_discarded[r] = value;
        discarded_total   += value;
        if (!lossy && value != 0) fail($sformatf("region %0d: DISCARDED %0d, expected 0", r, value));
        reg_expect(top_address(T_TRUNCATED + r), 'hFFFF, region_check[r].truncated, "TRUNCATED");
        reg_expect(top_address(T_MISMATCH + r), 'hFFFF, 0, "MISMATCH");
        begin
          longint lo;
          lo = beats_total[r];
          reg_rd(top_address(T_BEATS + r), value);
          // markers keep flowing, and the counter runs ahead of the output by the
          // three cycles from select to beat
          if (longint'(unsigned'(value)) < lo || longint'(unsigned'(value)) > beats_total[r] + 4)
            fail($sformatf("region %0d: BEATS %0d, %0d..%0d sent during the read", r, value, lo,
                           beats_total[r]));
        end
      end

      // every stub either arrived in all its regions or is accounted for;
      // stubs that were not certain to arrive widen the range
      lost_stubs    = 0;
      lost_possible = 0;
      partial_stubs = 0;
      for (int r = 0; r < REGIONS; r++) begin
        missing_pairs[r]    = 0;
        missing_possible[r] = 0;
      end
      foreach (model.records[i]) begin
        bit [3:0] missing;
        if (model.records[i].regions == 0) continue;
        missing = model.records[i].regions & ~model.records[i].delivered;
        if (missing == 0) continue;
        for (int r = 0; r < REGIONS; r++)
          if (missing[r]) begin
            if (model.records[i].certain) missing_pairs[r]++;
            else missing_possible[r]++;
          end
        if (!model.records[i].certain) begin
          if (missing == model.records[i].regions) lost_possible++;
        end else if (missing == model.records[i].regions) begin
          lost_stubs++;
        end else begin
          partial_stubs++;
        end
      end
      if (!lossy) begin
        if (lost_stubs + partial_stubs != 0)
          fail($sformatf("%0d stubs lost and %0d partly lost", lost_stubs, partial_stubs));
      end else if (discarded_total == 0) begin
        if (partial_stubs != 0)
          fail($sformatf("%0d stubs reached only some of their regions without a discard",
                         partial_stubs));
        if (upstream < lost_stubs || upstream > lost_stubs + lost_possible)
          fail($sformatf("%0d stubs lost (%0d more possible), counters account for %0d",
                         lost_stubs, lost_possible, upstream));
      end else begin
        int missing_total;
        int possible_total;
        missing_total  = 0;
        possible_total = 0;
        for (int r = 0; r < REGIONS; r++) begin
          missing_total  += missing_pairs[r];
          possible_total += missing_possible[r];
        end
        if (discarded_total + upstream < missing_total ||
            discarded_total + upstream > missing_total + possible_total)
          fail($sformatf("%0d stub deliveries missing (%0d more possible), counters account for %0d discarded + %0d dropped",
                         missing_total, possible_total, discarded_total, upstream));
        if (upstream == 0)
          for (int r = 0; r < REGIONS; r++)
            if (final_discarded[r] < missing_pairs[r] ||
                final_discarded[r] > missing_pairs[r] + missing_possible[r])
              fail($sformatf("region %0d: %0d stubs missing (%0d more possible), DISCARDED %0d", r,
                             missing_pairs[r], missing_possible[r], final_discarded[r]));
      end
      $display("[%0.3f ns] counters: %0d stubs extracted, %0d upstream losses, %0d discarded",
               $realtime, model.records.size(), upstream, discarded_total);
    endtask

    task finish_bench();
      int errors;
      errors = total_errors();
      for (int r = 0; r < REGIONS; r++)
        $display("region %0d: %0d beats, %0d stub beats (%0d with two stubs), %0d markers, %0d truncated",
                 r, beats_total[r], stub_beats[r], pair_beats[r], region_check[r].markers,
                 region_check[r].truncated);
      if (errors != 0) begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $error("%0d errors", errors);
        $finish;
      end
      $display("BENCH PASS");
      $finish;
    endtask

    // =========================================================================
    // Tests
    // =========================================================================

    bit [LINKS-1:0] all_links;
    int             no_lag [LINKS];

    // One link of each partition stops in the fault run, never the disabled one
    function int dead_link(int p);
      int k;
      k = (p + 1) % LINKS_PER_PART;
      if (p * LINKS_PER_PART + k == OFF_LINK) k = (k + 1) % LINKS_PER_PART;
      return p * LINKS_PER_PART + k;
    endfunction

    // Sustained load: 20 stubs a crossing a partition, a quarter in two regions.
    task test_workload();
      int  first;
      int  last;
      int  window_from;
      int  window_to;
      real from_ns;
      real to_ns;
      int  delivered [PARTITIONS];
      int  offered [PARTITIONS];
      real slowest;
      int  dropped;
      configure_all(1'b1, 1'b0);
      plan_mode = PLAN_WORKLOAD;
      for (int l = 0; l < LINKS; l++) no_lag[l] = l % BLOCK_CROSSINGS;
      bring_up(all_links, no_lag);
      stubs_for(2, 260);
      first       = stub_from;
      last        = xing_add(stub_until, -1);
      window_from = xing_add(first, 40);
      window_to   = xing_add(first, 239);
      wait_crossing(window_from, 200);
      from_ns = $realtime;
      wait_crossing(window_to, 400);
      to_ns = $realtime;
      wait_crossing(xing_add(last, 4), 300);
      check_counters(1'b0);

      for (int p = 0; p < PARTITIONS; p++) begin
        delivered[p] = 0;
        offered[p]   = 0;
      end
      foreach (model.records[i]) begin
        int c;
        int p;
        c = model.records[i].crossing;
        p = model.records[i].link / LINKS_PER_PART;
        if (!xing_earlier(c, window_from) && !xing_later(c, window_to)) begin
          offered[p]++;
          if (model.records[i].delivered == model.records[i].regions) delivered[p]++;
        end
      end
      slowest = 1.0e9;
      for (int p = 0; p < PARTITIONS; p++) begin
        real rate;
        rate = real'(delivered[p]) / real'(xing_distance(window_to, window_from) + 1);
        $display("partition %0d: %0d of %0d stubs delivered in the window, %0.2f a crossing",
                 p, delivered[p], offered[p], rate);
        if (rate < slowest) slowest = rate;
      end
      dropped = 0;
      for (int l = 0; l < LINKS; l++) dropped += final_dropped[l] + final_late[l];
      for (int r = 0; r < REGIONS; r++) dropped += final_discarded[r];
      $display("FIGURE stubs_per_crossing %0.2f", slowest);
      $display("FIGURE dropped_stubs %0d", dropped);
      $display("FIGURE load_from_ns %0.1f", from_ns);
      $display("FIGURE load_to_ns %0.1f", to_ns);
    endtask

    // Link data more than a crossing ahead of the counter and nothing else
    // in flight. Every crossing has passed before the strobe that lets it
    // go, so its end-of-crossing beat follows that strobe by the fixed depth
    // of the fast-control registers, the release flags, the converter, the
    // queue bypass and the merge.
    task release_latency_phase();
      counter_lag = LEAD_LAG + 1;
      wait_crossings(LEAD_LAG + 6);
      for (int r = 0; r < REGIONS; r++) begin
        latency_count[r] = 0;
        latency_max[r]   = 0;
      end
      latency_watch = 1'b1;
      wait_crossings(LATENCY_CROSSINGS);
      latency_watch = 1'b0;
      for (int r = 0; r < REGIONS; r++)
        if (latency_count[r] < LATENCY_CROSSINGS - 2)
          fail($sformatf("region %0d: %0d end-of-crossing beats in %0d crossings with data ahead", r,
                         latency_count[r], LATENCY_CROSSINGS));
      $display("[%0.3f ns] data ahead: end-of-crossing beats at most %0d %0d %0d %0d cycles after their strobes",
               $realtime, latency_max[0], latency_max[1], latency_max[2], latency_max[3]);
      counter_lag = 0;
      wait_fc_in_step();
    endtask

    function bit all_regions_closed(int c);
      for (int r = 0; r < REGIONS; r++)
        if (!region_check[r].started || xing_later(c, region_check[r].last_crossing)) return 1'b0;
      return 1'b1;
    endfunction

    // Link k of every partition falls QUIET_GAP words behind the latest of
    // the others, so that its marker alone completes each block. The strobes
    // pause from the header before it, and the block's eight crossings must
    // still be released, although nothing but that marker wakes the pipeline.
    task quiet_release_phase();
      for (int k = 0; k < LINKS_PER_PART; k++) begin
        int     leader;
        int     late;
        int     target;
        longint seen;
        real    sent_ns;
        int     waited;
        for (int p = 0; p < PARTITIONS; p++) pause_words[p * LINKS_PER_PART + k] = QUIET_GAP * (k + 1);
        late   = k;
        leader = (k == 0) ? 1 : k - 1;
        seen   = headers_sent[late];
        while (headers_sent[late] < seen + 2) @(posedge vif.clk_core);

        seen = headers_sent[leader];
        while (headers_sent[leader] == seen) @(posedge vif.clk_core);
        fc_hold = 1'b1;
        seen    = headers_sent[late];
        while (headers_sent[late] == seen) @(posedge vif.clk_core);
        sent_ns = $realtime;
        target  = xing_add(header_crossing[late], BLOCK_CROSSINGS - 1);
        if (xing_later(target, dut_lcc))
          fail($sformatf("bench: block ending at %0d is ahead of the counter at %0d", target, dut_lcc));

        waited = 0;
        while (!all_regions_closed(target) && waited < QUIET_WAIT) begin
          @(posedge vif.clk_core);
          waited++;
        end
        if (!all_regions_closed(target))
          fail($sformatf("link %0d of each partition last: crossing %0d not closed %0d cycles after its header while the strobes pause (last %0d %0d %0d %0d)",
                         k, target, QUIET_WAIT, region_check[0].last_crossing, region_check[1].last_crossing,
                         region_check[2].last_crossing, region_check[3].last_crossing));
        else
          $display("[%0.3f ns] link %0d of each partition last: crossing %0d closed %0.1f ns after its header, strobes paused",
                   $realtime, k, target, $realtime - sent_ns);
        fc_hold = 1'b0;
        wait_fc_in_step();
      end
    endtask

    // After the idle phases every register block has been closed for
    // thousands of cycles. A write to each partition and to the top must read
    // back at once, and one header error on a link of every partition must
    // reach HDR_ERR, which check_counters compares with the model.
    task wake_after_idle_phase();
      int age;
      for (int p = 0; p < PARTITIONS; p++) begin
        int k;
        int value;
        k = p % LINKS_PER_PART;
        do value = $urandom_range(1, 4095); while (value == model.cfg[p].r_base[k]);
        reg_wr(part_address(p, P_R_BASE + 8 * k), value);
        model.cfg[p].r_base[k] = value;
        reg_expect(part_address(p, P_R_BASE + 8 * k), 'hFFF, value, "R_BASE written after idle");
      end
      age = $urandom_range(600, 999);
      reg_wr(top_address(T_AGE_LIMIT), age);
      reg_expect(top_address(T_AGE_LIMIT), 'h3FF, age, "AGE_LIMIT written after idle");
      for (int p = 0; p < PARTITIONS; p++) flip_bit[p * LINKS_PER_PART + p % LINKS_PER_PART] = 10;
      for (int l = 0; l < LINKS; l++) while (flip_bit[l] != -1) @(posedge vif.clk_link);
      wait_crossings(2 * BLOCK_CROSSINGS);
    endtask

    // Empty blocks on every link; markers keep flowing.
    task test_idle();
      real from_ns;
      real to_ns;
      int  start;
      plan_mode = PLAN_NONE;
      // start late enough that the window holds a wrap by strobe alone
      wrap_by_strobe = 1'b1;
      real_xing      = $urandom_range(3470, 3520);
      bring_up(all_links, no_lag);
      wait_crossings(20);
      start   = region_check[0].last_crossing;
      from_ns = $realtime;
      wait_crossings(150);
      to_ns = $realtime;
      for (int r = 0; r < REGIONS; r++)
        if (xing_distance(region_check[r].last_crossing, start) < 140)
          fail($sformatf("region %0d: only %0d end-of-crossing beats in 150 crossings", r,
                         xing_distance(region_check[r].last_crossing, start)));
      release_latency_phase();
      quiet_release_phase();
      wake_after_idle_phase();
      check_crossing_register("after a wrap by strobe");
      check_counters(1'b0);
      $display("FIGURE idle_from_ns %0.1f", from_ns);
      $display("FIGURE idle_to_ns %0.1f", to_ns);
    endtask

    // Back-to-back dense blocks, one PS link at 63 stubs a block.
    task test_dense();
      configure_all(1'b0, 1'b1);
      plan_mode = PLAN_DENSE;
      link_ps[13] = 1'b1;
      bring_up(all_links, no_lag);
      stubs_for(2, 96);
      wait_crossing(xing_add(stub_until, 4), 400);
      check_counters(1'b0);
    endtask

    // Merge corner cases, with credit holds to make every head wait.
    task test_merge();
      configure_all(1'b0, 1'b1);
      plan_mode = PLAN_MERGE;
      bring_up(all_links, no_lag);
      merge_phase_start[0] = xing_add(real_xing, 2);
      merge_phase_start[1] = xing_add(merge_phase_start[0], 60);
      merge_phase_start[2] = xing_add(merge_phase_start[1], 40);
      merge_phase_start[3] = xing_add(merge_phase_start[2], 60);
      stub_from  = merge_phase_start[0];
      stub_until = merge_phase_start[3];
      stubs_on   = 1'b1;
      // receivers drain at 85% of the beats between the holds
      drain_percent = 85;
      for (int r = 0; r < REGIONS; r++) drain_mode[r] = DRAIN_RANDOM;
      for (int phase = 0; phase < 3; phase++) begin
        wait_crossing(xing_add(merge_phase_start[phase], 10), 300);
        for (int r = 0; r < REGIONS; r++) drain_mode[r] = DRAIN_HOLD;
        wait_crossings(8);
        for (int r = 0; r < REGIONS; r++) drain_mode[r] = DRAIN_RANDOM;
        wait_crossing(xing_add(merge_phase_start[phase + 1], -1), 300);
      end
      wait_crossing(xing_add(stub_until, 4), 300);
      check_counters(1'b0);
    endtask

    // Header errors, lost and regained lock, offset order and a gap.
    task test_errors();
      int  status;
      bit  seen_unlocked;
      bit  seen_relocked;
      configure_all(1'b0, 1'b0);
      set_timeouts(20);
      plan_mode        = PLAN_UNIFORM;
      uniform_per_link = 4;
      uniform_links    = all_links;
      // full PS blocks keep the hunt after a lost lock short
      link_ps[RELOCK_LINK]    = 1'b1;
      dense_link[RELOCK_LINK] = 1'b1;
      bring_up(all_links, no_lag);
      stubs_for(2, 2000);
      wait_crossings(24);

      // one flipped header bit (crossing bit 4), two bad headers in a row,
      // a stub out of offset order and a missing valid inside a block
      flip_bit[FLIP_LINK]   = 10;
      flip_bit[RELOCK_LINK] = 12;
      while (flip_bit[RELOCK_LINK] != -1) @(posedge vif.clk_link);
      wait_crossings(1);
      flip_bit[RELOCK_LINK] = 13;
      misorder[ORDER_LINK]  = 1'b1;
      gap_word[GAP_LINK]    = 9;

      seen_unlocked = 1'b0;
      seen_relocked = 1'b0;
      for (int i = 0; i < 200 && !seen_relocked; i++) begin
        wait_crossings(4);
        reg_rd(part_address(FLIP_LINK / LINKS_PER_PART, P_STATUS), status);
        if ((status & (1 << (FLIP_LINK % LINKS_PER_PART))) == 0)
          fail($sformatf("link %0d lost lock after one bad header", FLIP_LINK));
        reg_rd(part_address(RELOCK_LINK / LINKS_PER_PART, P_STATUS), status);
        if ((status & (1 << (RELOCK_LINK % LINKS_PER_PART))) == 0) seen_unlocked = 1'b1;
        else if (seen_unlocked) seen_relocked = 1'b1;
      end
      if (!seen_unlocked)
        fail($sformatf("link %0d kept lock after two bad headers", RELOCK_LINK));
      if (!seen_relocked) fail($sformatf("link %0d did not lock again", RELOCK_LINK));
      if (model.unpacker[RELOCK_LINK].unlock_events != 1 ||
          model.unpacker[RELOCK_LINK].lock_events != 2)
        fail($sformatf("bench: link %0d model lock events %0d, unlock events %0d", RELOCK_LINK,
                       model.unpacker[RELOCK_LINK].lock_events,
                       model.unpacker[RELOCK_LINK].unlock_events));
      wait_crossings(30);

      // a gap and an offset error on every link
      for (int l = 0; l < LINKS; l++) begin
        misorder[l] = 1'b1;
        gap_word[l] = $urandom_range(1, 60);
      end
      wait_crossings(30);

      // link reset, then each link resumes its header sequence: the hunt
      // must still confirm the first header before it extracts anything
      link_reset(LINK_RESET_CYCLES, 1'b1, 1'b1);
      wait_relocked(all_links, 200);
      wait_crossings(30);
      stub_until = xing_add(real_xing, 2);
      wait_crossing(xing_add(stub_until, 4), 400);
      check_counters(1'b0);
    endtask

    // Partition skew, a second run write, and entries stored long before run.
    task test_run();
      int value;
      int late_lo [LINKS];
      int late_hi [LINKS];
      configure_all(1'b0, 1'b0);
      plan_mode        = PLAN_UNIFORM;
      uniform_per_link = 3;
      uniform_links    = all_links;
      for (int l = 0; l < LINKS; l++) no_lag[l] = (l / LINKS_PER_PART == 5) ? 3 : 0;
      wait_fc_in_step();
      start_traffic(all_links, no_lag);
      stub_all   = 1'b1;
      stubs_on   = 1'b1;
      wait_locked(all_links);
      wait_crossings(12);

      // jump 2,000 crossings: the entries already stored read as later data
      // full blocks keep the hunt through zero padding short
      for (int l = 0; l < LINKS; l++) dense_link[l] = 1'b1;
      real_xing = xing_add(real_xing, 2000);
      for (int l = 0; l < LINKS; l++) next_header[l] = xing_add(next_header[l], 2000);
      wait_fc_in_step();
      wait_relocked(all_links, 600);
      for (int l = 0; l < LINKS; l++) dense_link[l] = 1'b0;
      wait_crossings(16);
      for (int r = 0; r < REGIONS; r++) region_check[r].promote = 1'b1;
      set_run();
      wait_first_markers();

      // late stubs may come only from blocks under way at the run edge
      for (int l = 0; l < LINKS; l++) begin
        late_lo[l] = 0;
        late_hi[l] = 0;
      end
      foreach (model.records[i])
        if (xing_earlier(model.records[i].crossing, region_check[0].first_crossing)) begin
          if (model.records[i].phase == RUN_ON) late_lo[model.records[i].link]++;
          late_hi[model.records[i].link]++;
        end
      stub_from  = xing_add(real_xing, -40);
      stub_until = xing_add(real_xing, 120);
      stub_all   = 1'b0;
      wait_crossings(30);
      reg_wr(top_address(T_CONTROL), 0);
      wait_crossings(10);
      reg_wr(top_address(T_CONTROL), 1);
      reg_wr(top_address(T_CONTROL), 1);
      reg_expect(top_address(T_CONTROL), 1, 1, "CONTROL");
      wait_crossing(xing_add(stub_until, 4), 400);
      reg_expect(top_address(T_RUN_IGN), 'hFFFF, 3, "RUN_IGN");
      for (int l = 0; l < LINKS; l++) begin
        reg_rd(part_address(l / LINKS_PER_PART, P_LATE + 4 * (l % LINKS_PER_PART)), value);
        if (value < late_lo[l] || value > late_hi[l])
          fail($sformatf("link %0d: LATE %0d, expected %0d..%0d", l, value, late_lo[l], late_hi[l]));
      end
      check_counters(1'b1);
      for (int l = 0; l < LINKS; l++)
        if (final_dropped[l] != 0) fail($sformatf("link %0d: DROPPED %0d after run", l, final_dropped[l]));
      for (int r = 0; r < REGIONS; r++)
        if (final_discarded[r] != 0) fail($sformatf("region %0d: DISCARDED %0d", r, final_discarded[r]));
    endtask

    // One link late by the stated tolerance, then by more.
    task test_skew();
      int skew;
      configure_all(1'b0, 1'b0);
      plan_mode        = PLAN_UNIFORM;
      uniform_per_link = 5;
      uniform_links    = all_links;
      // the stated tolerance; +skew=N tries another lag when a run fails
      skew = SKEW_TOLERANCE;
      void'($value$plusargs("skew=%d", skew));
      no_lag[SKEW_LINK] = skew;
      bring_up(all_links, no_lag);
      stubs_for(2, 120);
      wait_crossing(xing_add(stub_until, 4), 500);
      begin
        int value;
        for (int l = 0; l < LINKS; l++) begin
          reg_rd(part_address(l / LINKS_PER_PART, P_DROPPED + 4 * (l % LINKS_PER_PART)), value);
          if (value != 0) fail($sformatf("link %0d: DROPPED %0d with one link %0d crossings late", l,
                                         value, skew));
        end
      end

      // Link 0 of every partition 62 crossings late: the other links must drop
      // and count. Once their buffers are full, with markers held, every
      // block of every link carries a gap and an offset error.
      for (int p = 0; p < PARTITIONS; p++)
        pause_words[p * LINKS_PER_PART] = (p * LINKS_PER_PART == SKEW_LINK) ? 24 * 8 : 62 * 8;
      for (int r = 0; r < REGIONS; r++) region_check[r].strict = 1'b0;
      stubs_for(2, 100);
      wait_crossings(50);
      for (int l = 0; l < LINKS; l++) errors_every[l] = 1'b1;
      wait_crossings(30);
      for (int l = 0; l < LINKS; l++) errors_every[l] = 1'b0;
      wait_crossing(xing_add(stub_until, 4), 500);
      check_counters(1'b1);
      begin
        int dropped;
        dropped = 0;
        for (int l = 0; l < LINKS; l++) dropped += final_dropped[l];
        if (dropped == 0) fail("no stub dropped with a link 64 crossings late");
      end
    endtask

    // Link data one crossing ahead of the counter. The strobes pause for
    // nine crossings, so that each block's header arrives while the counter
    // shows the crossing before it. Every crossing is then released as soon
    // as the counter reaches it, so the current crossing of each region runs
    // one ahead of the counter, and that must not count as an age.
    task lead_phase();
      counter_lag = LEAD_LAG;
      wait_crossings(LEAD_LAG + 4);
      watch_markers();
      wait_crossings(LEAD_CROSSINGS);
      for (int r = 0; r < REGIONS; r++) begin
        if (marker_age_max[r] > 1)
          fail($sformatf("region %0d: end-of-crossing beat %0d crossings from the counter with data ahead",
                         r, marker_age_max[r]));
        if (marker_at_counter[r] < LEAD_CROSSINGS * 3 / 4)
          fail($sformatf("region %0d: %0d of %0d end-of-crossing beats at the counter's crossing",
                         r, marker_at_counter[r], marker_count[r]));
      end
      $display("[%0.3f ns] data ahead: %0d %0d %0d %0d of %0d end-of-crossing beats at the counter's crossing",
               $realtime, marker_at_counter[0], marker_at_counter[1], marker_at_counter[2],
               marker_at_counter[3], LEAD_CROSSINGS);
      counter_lag = 0;
      wait_fc_in_step();
      for (int r = 0; r < REGIONS; r++)
        reg_expect(top_address(T_DISCARDED + r), 'hFFFF, 0, "DISCARDED with data ahead");
    endtask

    // Region 0 without credit past AGE_LIMIT while the others return every
    // credit. Its queues reach the stop level long before its limit, so the
    // aligners stop and the other regions age as well. Region 0 must hold
    // until its age passes AGE_LIMIT and then discard, which frees the
    // aligners. The others stay about 18 crossings younger, so they must
    // deliver every stub with no crossing missing.
    task held_region_phase();
      int     value;
      int     current;
      int     age;
      longint guard;
      reg_wr(top_address(T_AGE_LIMIT), HOLD_AGE_LIMIT);
      wait_crossings(10);
      region_check[0].allow_gaps = 1'b1;
      drain_mode[0] = DRAIN_HOLD;
      guard = xing_count;
      while (beats_total[0] < credit_limit[0] + returns_total[0] && xing_count - guard < 20)
        @(posedge vif.clk_core);
      repeat (10) @(posedge vif.clk_core);
      if (beats_total[0] != credit_limit[0] + returns_total[0])
        fail("region 0: credits not used up after its receiver stopped returning them");
      current = xing_add(region_check[0].last_crossing, 1);
      watch_markers();

      // no discard while within AGE_LIMIT, discard one crossing past it
      while (xing_distance(dut_lcc, current) < HOLD_AGE_LIMIT - 4) @(posedge vif.clk_core);
      reg_rd(top_address(T_DISCARDED), value);
      age = xing_distance(dut_lcc, current);
      if (age > HOLD_AGE_LIMIT) fail($sformatf("bench: read within AGE_LIMIT ended at age %0d", age));
      if (value != 0 && age <= HOLD_AGE_LIMIT)
        fail($sformatf("region 0: DISCARDED %0d by age %0d, within AGE_LIMIT %0d", value, age,
                       HOLD_AGE_LIMIT));
      while (xing_distance(dut_lcc, current) < HOLD_AGE_LIMIT + 2) @(posedge vif.clk_core);
      reg_rd(top_address(T_DISCARDED), value);
      if (value == 0)
        fail($sformatf("region 0: no discard at age %0d, AGE_LIMIT %0d", HOLD_AGE_LIMIT + 2,
                       HOLD_AGE_LIMIT));
      wait_crossings(10);
      if (marker_count[0] != 0)
        fail($sformatf("region 0: %0d end-of-crossing beats without credit", marker_count[0]));

      // While region 0 holds, its queues keep every aligner stopped, so the
      // others can resume only after its discard has begun.
      for (int r = 1; r < REGIONS; r++) begin
        age = xing_distance(marker_resume_lcc[r], current);
        if (marker_longest_wait[r] < MARKER_PAUSE)
          fail($sformatf("region %0d: end-of-crossing beats never paused for region 0's stall", r));
        else if (age <= HOLD_AGE_LIMIT || age > HOLD_AGE_LIMIT + 3)
          fail($sformatf("region %0d: end-of-crossing beats resumed at region 0's age %0d, AGE_LIMIT %0d",
                         r, age, HOLD_AGE_LIMIT));
      end

      $display("[%0.3f ns] region 0 held: the others paused up to %0d %0d %0d crossings, resumed at its age %0d %0d %0d",
               $realtime, marker_longest_wait[1], marker_longest_wait[2], marker_longest_wait[3],
               xing_distance(marker_resume_lcc[1], current), xing_distance(marker_resume_lcc[2], current),
               xing_distance(marker_resume_lcc[3], current));
      drain_mode[0] = DRAIN_FULL;
      begin
        int resumed_from;
        resumed_from = real_xing;
        wait_crossing(xing_add(resumed_from, -10), 60);
      end
      for (int r = 1; r < REGIONS; r++)
        reg_expect(top_address(T_DISCARDED + r), 'hFFFF, 0, "DISCARDED beside a held region");
    endtask

    // Credit returns before run, a held region, a trickle, short AGE_LIMIT.
    task test_credit();
      int value;
      configure_all(1'b0, 1'b0);
      plan_mode        = PLAN_UNIFORM;
      uniform_per_link = 3;
      uniform_links    = all_links;
      reg_wr(top_address(T_CREDIT_LIM + 2), 5);
      wait_fc_in_step();
      start_traffic(all_links, no_lag);
      wait_locked(all_links);

      // returns before run are ignored
      for (int i = 0; i < 40; i++) begin
        @(posedge vif.clk_core);
        extra_credit = 4'hF;
        @(posedge vif.clk_core);
        extra_credit = 4'h0;
      end
      repeat (40) @(posedge vif.clk_core);
      credit_limit[2] = 5;
      set_run();
      wait_first_markers();
      for (int r = 0; r < REGIONS; r++)
        reg_expect_range(top_address(T_CREDITS + r), credit_limit[r] - 3, credit_limit[r], "CREDITS");
      stubs_for(2, 500);

      // region 2 held for 20 crossings: five beats, then nothing
      wait_crossings(20);
      drain_mode[2] = DRAIN_HOLD;
      begin
        longint beats_at_hold;
        beats_at_hold = beats_total[2] - rx_fifo[2];
        wait_crossings(20);
        if (beats_total[2] - beats_at_hold != 5)
          fail($sformatf("region 2: %0d beats while holding 5 credits", beats_total[2] - beats_at_hold));
        reg_expect(top_address(T_CREDITS + 2), 'h1FF, 0, "CREDITS held");
      end
      drain_mode[2] = DRAIN_FULL;
      wait_crossings(40);

      // each other region held in turn until its queues reach the stop level
      for (int r = 0; r < REGIONS; r++)
        if (r != 2) begin
          drain_mode[r] = DRAIN_HOLD;
          wait_crossings(30);
          drain_mode[r] = DRAIN_FULL;
          wait_crossings(30);
        end

      lead_phase();
      held_region_phase();

      // region 1 on a trickle of one credit every two crossings
      reg_wr(top_address(T_AGE_LIMIT), 24);
      for (int r = 0; r < REGIONS; r++) region_check[r].allow_gaps = 1'b1;
      wait_crossings(20);
      reg_rd(top_address(T_DISCARDED + 1), value);
      trickle_period = 55;
      drain_mode[1]  = DRAIN_TRICKLE;
      wait_crossings(120);
      begin
        int after;
        reg_rd(top_address(T_DISCARDED + 1), after);
        if (after <= value) fail("region 1: no discard under a trickle of credits");
      end
      drain_mode[1] = DRAIN_FULL;
      wait_crossing(xing_add(stub_until, 4), 400);
      check_counters(1'b1);
      for (int l = 0; l < LINKS; l++)
        if (final_dropped[l] != 0 || final_late[l] != 0)
          fail($sformatf("link %0d: DROPPED %0d LATE %0d under credit stalls", l, final_dropped[l],
                         final_late[l]));
      if (region_check[0].truncated == 0)
        $display("note: region 0 stall began at a crossing boundary, no truncated marker");
    endtask

    // Each reset alone in mid-traffic at its minimum length.
    task test_reset_each();
      int value;
      bit done;
      configure_all(1'b0, 1'b0);
      plan_mode        = PLAN_UNIFORM;
      uniform_per_link = 2;
      uniform_links    = all_links;
      bring_up(all_links, no_lag);
      stubs_on   = 1'b1;
      stub_from  = xing_add(real_xing, 2);
      stub_until = xing_add(stub_from, 3000);
      set_timeouts(12);
      wait_crossings(30);

      // register reset with a write in flight, an access right after it
      fork
        begin
          int  rdata;
          reg_access(1'b1, top_address(T_AGE_LIMIT), 555, rdata, done);
        end
        begin
          repeat (2) @(posedge vif.clk_reg);
          reg_reset(REG_RESET_CYCLES);
        end
      join
      reg_rd(part_address(3, P_TIMEOUT), value);
      if (value != 12) fail($sformatf("TIMEOUT %0d after rst_reg_n, expected 12", value));
      reg_rd(top_address(T_AGE_LIMIT), value);
      if (value != 555 && value != 1000)
        fail($sformatf("AGE_LIMIT %0d after a write cut by rst_reg_n", value));
      reg_expect(top_address(T_CONTROL), 1, 1, "CONTROL after rst_reg_n");
      wait_crossings(30);

      // link reset: framing and deskew cleared, registers kept, crossings
      // released by timeout until data arrives again
      begin
        int timeouts_before;
        int timeouts_after;
        timeouts_before = 0;
        for (int p = 0; p < PARTITIONS; p++) begin
          reg_rd(part_address(p, P_TO_COUNT), value);
          timeouts_before += value;
        end
        fork
          link_reset(LINK_RESET_CYCLES, 1'b1);
          begin
            repeat (LINK_RESET_CYCLES + 1) @(posedge vif.clk_link);
            reg_expect(part_address(2, P_LINK_EN), LINK_MASK, LINK_MASK, "LINK_EN after rst_link_n");
          end
        join
        wait_crossings(60);
        timeouts_after = 0;
        for (int p = 0; p < PARTITIONS; p++) begin
          reg_rd(part_address(p, P_TO_COUNT), value);
          timeouts_after += value;
        end
        if (timeouts_after <= timeouts_before)
          fail("no crossing released by timeout after rst_link_n");
      end

      // a gap on every link, counted before the core reset clears it
      for (int l = 0; l < LINKS; l++) gap_word[l] = $urandom_range(1, 60);
      stub_until = xing_add(real_xing, 2);
      wait_crossing(xing_add(stub_until, 4), 300);

      // every writable partition register away from its reset value
      for (int p = 0; p < PARTITIONS; p++) begin
        part_config want;
        want = new();
        random_constants(want, 1'b1);
        for (int r = 0; r < REGIONS; r++) begin
          want.phi_lo[r] = $urandom_range(0, 262143);
          want.phi_hi[r] = $urandom_range(0, 262143);
        end
        want.timeout = $urandom_range(101, 1023);
        apply_config(p, want);
      end

      // core reset: a read pending during it completes afterwards
      fork
        core_reset(CORE_RESET_CYCLES);
        begin
          repeat (40) @(posedge vif.clk_core);
          reg_rd(part_address(3, P_TIMEOUT), value);
          if (core_in_reset) fail("register read completed during rst_core_n");
          if (value != 100) fail($sformatf("TIMEOUT %0d after rst_core_n, expected 100", value));
        end
      join
      for (int p = 0; p < PARTITIONS; p++) expect_part_defaults(p, " after rst_core_n");
      reg_expect(top_address(T_CONTROL), 1, 0, "CONTROL after rst_core_n");
      reg_expect(top_address(T_AGE_LIMIT), 'h3FF, 1000, "AGE_LIMIT after rst_core_n");
      reg_expect(top_address(T_BEATS), -1, 0, "BEATS after rst_core_n");
      configure_all(1'b0, 1'b0);
      bring_up(all_links, no_lag);
      reg_expect_range(top_address(T_CREDITS), 13, 16, "CREDITS after run");
      stubs_for(2, 60);
      wait_crossing(xing_add(stub_until, 4), 400);
      check_counters(1'b0);
    endtask

    // All resets together from a random state, and resets swept across a
    // register transfer.
    task test_reset_all();
      int value;
      int id;
      bit done;

      // random inputs first
      fc_random   = 1'b1;
      link_random = 1'b1;
      fork
        repeat (100) begin
          @(posedge vif.clk_reg);
          vif.reg_req   <= 1'($urandom);
          vif.reg_write <= 1'($urandom);
          vif.reg_addr  <= 16'($urandom);
          vif.reg_wdata <= $urandom;
        end
        repeat (1000) begin
          @(posedge vif.clk_core);
          extra_credit = 4'($urandom);
        end
      join
      fc_random    = 1'b0;
      extra_credit = 4'h0;
      vif.reg_req      <= 1'b0;
      link_random  = 1'b0;
      monitor_on   = 1'b0;
      power_on_reset();
      monitor_on   = 1'b1;
      repeat (40) @(posedge vif.clk_reg);
      reg_expect(top_address(T_ID), 'hFFFFF, ID_VALUE, "ID");
      reg_expect(top_address(T_CONTROL), 1, 0, "CONTROL after reset");

      // every partition register at its reset value before any write, with
      // the flip-flops started from random contents
      for (int p = 0; p < PARTITIONS; p++) expect_part_clear(p, " after reset");

      // vif.rst_core_n started in each core cycle of a write
      for (int offset = 0; offset < 70; offset += 1) begin
        fork
          begin
            int rdata;
            reg_access(1'b1, part_address(4, P_TIMEOUT), 300 + offset, rdata, done);
            if (!done) fail("register write not completed around rst_core_n");
          end
          begin
            @(posedge vif.clk_reg);
            repeat (offset) @(posedge vif.clk_core);
            core_reset(CORE_RESET_CYCLES);
          end
        join
        reg_rd(part_address(4, P_TIMEOUT), value);
        if (value != 100 && value != 300 + offset)
          fail($sformatf("TIMEOUT %0d after a write with rst_core_n at offset %0d", value, offset));
        reg_rd(top_address(T_ID), id);
        if ((id & 'hFFFFF) != ID_VALUE) fail($sformatf("ID %0h after rst_core_n sweep", id));
      end

      // vif.rst_reg_n, then all three resets, started in each register cycle
      for (int all = 0; all < 2; all++)
        for (int offset = 0; offset < 10; offset++) begin
          int previous;
          reg_rd(part_address(4, P_TIMEOUT), previous);
          fork
            begin
              int rdata;
              reg_access(1'b1, part_address(4, P_TIMEOUT), 500 + offset, rdata, done);
            end
            begin
              repeat (offset + 1) @(posedge vif.clk_reg);
              if (all == 1) begin
                fork
                  core_reset(CORE_RESET_CYCLES);
                  link_reset(LINK_RESET_CYCLES, 1'b0);
                  reg_reset(REG_RESET_CYCLES);
                join
                link_in_reset = 1'b0;
              end else begin
                reg_reset(REG_RESET_CYCLES);
              end
            end
          join
          repeat (4) @(posedge vif.clk_reg);
          reg_rd(part_address(4, P_TIMEOUT), value);
          if (all == 1) begin
            if (value != 100 && value != 500 + offset)
              fail($sformatf("TIMEOUT %0d after all resets at offset %0d", value, offset));
          end else if (value != previous && value != 500 + offset) begin
            fail($sformatf("TIMEOUT %0d after rst_reg_n at offset %0d (was %0d)", value, offset,
                           previous));
          end
          reg_rd(top_address(T_ID), id);
          if ((id & 'hFFFFF) != ID_VALUE) fail($sformatf("ID %0h after a reset sweep", id));
        end

      // normal traffic afterwards, with rst_link_n started in each link cycle
      // of the first words of a block
      core_reset(CORE_RESET_CYCLES);
      configure_all(1'b1, 1'b1);
      set_timeouts(12);
      plan_mode = PLAN_WORKLOAD;
      bring_up(all_links, no_lag);
      stubs_for(2, 2000);
      wait_crossings(12);
      for (int offset = 0; offset < 8; offset++) begin
        while (link_queue[0].size() != BLOCK_WORDS / 2) @(posedge vif.clk_link);
        repeat (BLOCK_WORDS / 2 + 1 + offset) @(posedge vif.clk_link);
        link_reset(LINK_RESET_CYCLES, 1'b1);
        wait_crossings(24);
      end
      stub_until = xing_add(real_xing, 2);
      wait_crossing(xing_add(stub_until, 4), 300);
      check_counters(1'b0);
    endtask

    // Wrong configuration, a disabled link that sends, and a dead link.
    task test_fault();
      part_config     want;
      int             value;
      int             last_passed [PARTITIONS];
      int             lcc_start;
      bit [LINKS-1:0] links;
      int             silent;
      for (int p = 0; p < PARTITIONS; p++) begin
        want = new();
        random_constants(want, 1'b1);
        if (p == 0) begin
          // 60000..100000 lies in three regions, 140001..169999 in none
          want.phi_lo[0] = 0;      want.phi_hi[0] = 100000;
          want.phi_lo[1] = 50000;  want.phi_hi[1] = 150000;
          want.phi_lo[2] = 60000;  want.phi_hi[2] = 140000;
          want.phi_lo[3] = 170000; want.phi_hi[3] = 262143;
        end
        if (p == 7) begin
          // an empty region 3 window leaves its part of phi in no region
          want.phi_lo[3] = 250000; want.phi_hi[3] = 200000;
        end
        want.timeout = FAULT_TIMEOUT;
        apply_config(p, want);
      end
      build_tables();
      reg_wr(top_address(T_AGE_LIMIT), FAULT_TIMEOUT + 1);
      plan_mode = PLAN_FAULT;
      links = all_links;
      links[OFF_LINK] = 1'b0;
      bring_up(links, no_lag);
      start_link(OFF_LINK, 0);
      stubs_for(2, 160);
      wait_crossings(40);

      // One silent link, with AGE_LIMIT at TIMEOUT + 1. Its partition
      // releases every crossing on timeout when the crossing is AGE_LIMIT
      // old, which must not count as aged.
      silent = dead_link(SILENT_PART);
      source_on[silent] = 1'b0;
      while (link_queue[silent].size() > 0) @(posedge vif.clk_link);
      last_passed[SILENT_PART] = xing_add(last_block_header[silent], 7);
      wait_crossings(FAULT_TIMEOUT);
      watch_markers();
      wait_crossings(40);
      $display("[%0.3f ns] silent link: end-of-crossing beats up to %0d %0d %0d %0d crossings old",
               $realtime, marker_age_max[0], marker_age_max[1], marker_age_max[2], marker_age_max[3]);
      for (int r = 0; r < REGIONS; r++) begin
        if (marker_count[r] == 0)
          fail($sformatf("region %0d: no end-of-crossing beat behind a silent link", r));
        else if (marker_age_max[r] < FAULT_TIMEOUT + 1)
          fail($sformatf("region %0d: end-of-crossing beats at most %0d crossings old behind a silent link",
                         r, marker_age_max[r]));
        reg_expect(top_address(T_DISCARDED + r), 'hFFFF, 0, "DISCARDED behind a silent link");
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        int lo;
        int hi;
        lo = 0;
        hi = 0;
        if (p == SILENT_PART) lo = xing_distance(xing_add(dut_lcc, -FAULT_TIMEOUT - 2), last_passed[p]);
        reg_rd(part_address(p, P_TO_COUNT), value);
        if (p == SILENT_PART) hi = xing_distance(xing_add(dut_lcc, -FAULT_TIMEOUT - 1), last_passed[p]);
        if (value < lo || value > hi)
          fail($sformatf("partition %0d: TIMEOUT_COUNT %0d behind one silent link, expected %0d..%0d",
                         p, value, lo, hi));
      end

      // each other dead link sends its block under way, then nothing
      for (int p = 0; p < PARTITIONS; p++) source_on[dead_link(p)] = 1'b0;
      for (int p = 0; p < PARTITIONS; p++)
        if (p != SILENT_PART) begin
          while (link_queue[dead_link(p)].size() > 0) @(posedge vif.clk_link);
          last_passed[p] = xing_add(last_block_header[dead_link(p)], 7);
        end
      wait_crossing(xing_add(stub_until, 4), 500);

      // The strobes pause below, and their catch-up would age the regions
      // past a limit this close to TIMEOUT.
      reg_wr(top_address(T_AGE_LIMIT), 1000);

      // Crossing n is released by timeout once the counter is TIMEOUT + 1 past it.
      // The strobes pause around the read, so that the count is exact.
      fc_hold = 1'b1;
      repeat (200) @(posedge vif.clk_core);
      lcc_start = dut_lcc;
      for (int p = 0; p < PARTITIONS; p++) begin
        int expected;
        reg_rd(part_address(p, P_TO_COUNT), value);
        expected = xing_distance(xing_add(lcc_start, -FAULT_TIMEOUT - 1), last_passed[p]);
        if (value != expected)
          fail($sformatf("partition %0d: TIMEOUT_COUNT %0d, expected %0d (link %0d last crossing %0d, counter %0d)",
                         p, value, expected, dead_link(p), last_passed[p], lcc_start));
      end
      fc_hold = 1'b0;
      check_counters(1'b0);
    endtask

    // Wait until the block has spent every credit of a held receiver.
    task wait_credits_spent(int r);
      longint guard;
      guard = xing_count;
      while (beats_total[r] < credit_limit[r] + returns_total[r] && xing_count - guard < 20)
        @(posedge vif.clk_core);
      repeat (10) @(posedge vif.clk_core);
      if (beats_total[r] != credit_limit[r] + returns_total[r])
        fail($sformatf("region %0d: credits not used up after its receiver stopped returning them", r));
    endtask

    task hold_region(int r);
      drain_mode[r] = DRAIN_HOLD;
      wait_credits_spent(r);
    endtask

    function int stubs_of(int r, int crossing);
      int count;
      count = 0;
      foreach (model.records[i])
        if (model.records[i].crossing == crossing && model.records[i].regions[r]) count++;
      return count;
    endfunction

    // Region r holds until its open crossing k is one past AGE_LIMIT, and its
    // credits return in a cycle set by offset. The merge sees the counter at
    // k + 41 three cycles after the strobe at the pin and judges the age one
    // cycle later, so k may still leave one cycle after it became too old
    // (offset 1). A credit returned in cycle u is first usable in cycle u +
    // 2, and offset 0 makes it usable in the cycle in which the merge first
    // sees k + 41. From offset 2 on, k is discarded, and the end of k + 1,
    // taken in the next cycle, closes the discard if a credit is there by
    // then. With offset 4 it is not, so the stubs of k + 2 are discarded too
    // and its end closes the discard.
    task age_trial(int r, int offset);
      int     open;
      int     too_old;
      int     expected;
      int     expected_discards;
      int     discarded_before;
      int     discarded;
      int     cycles;
      longint strobe_due;
      longint guard;
      hold_armed[r] = 1'b1;
      guard = xing_count;
      while (hold_armed[r] && xing_count - guard < 40) @(posedge vif.clk_core);
      if (hold_armed[r]) begin
        fail($sformatf("bench: region %0d never reached a crossing to hold at", r));
        hold_armed[r] = 1'b0;
        return;
      end
      wait_credits_spent(r);
      open    = hold_open[r];
      too_old = xing_add(open, HOLD_AGE_LIMIT + 1);
      if (xing_add(region_check[r].last_crossing, 1) != open)
        fail($sformatf("bench: crossing %0d open after the hold, planned %0d",
                       xing_add(region_check[r].last_crossing, 1), open));
      reg_rd(top_address(T_DISCARDED + r), discarded_before);

      // credits scheduled from the strobe that makes the open crossing too old
      strobe_cycle.delete(xing_add(too_old, -1));
      strobe_cycle.delete(too_old);
      while (!strobe_cycle.exists(xing_add(too_old, -1))) @(posedge vif.clk_core);
      @(posedge vif.clk_core);
      strobe_due = next_strobe_cycle;
      cycles = int'(strobe_due - strobe_cycle[xing_add(too_old, -1)]);
      if (cycles < 27 || cycles > 28) fail("bench: strobe before the age limit was not a regular one");
      expected_discards = 0;
      if (offset <= 1) begin
        expected = open;
      end else if (offset <= 3) begin
        expected = xing_add(open, 2);
      end else begin
        expected          = xing_add(open, 3);
        expected_discards = stubs_of(r, xing_add(open, 2));
      end
      region_check[r].allow_gaps = 1'b1;
      resume_expect[r]           = expected;
      hold_release[r]            = strobe_due + 1 + offset;

      guard = xing_count;
      while (resume_expect[r] >= 0 && xing_count - guard < 80) @(posedge vif.clk_core);
      if (resume_expect[r] >= 0) begin
        fail($sformatf("region %0d: no end-of-crossing after the stall", r));
        resume_expect[r]           = -1;
        region_check[r].allow_gaps = 1'b0;
      end
      if (!strobe_cycle.exists(too_old) || strobe_cycle[too_old] != strobe_due)
        fail($sformatf("bench: strobe to crossing %0d not in the cycle foreseen", too_old));
      cycles = $rtoi($floor((hold_release_time[r] - strobe_time[too_old]) / period_core_ns + 0.5));
      if (cycles != 1 + offset)
        fail($sformatf("bench: credits returned %0d cycles after the strobe, planned %0d", cycles, 1 + offset));

      wait_crossings(4);
      reg_rd(top_address(T_DISCARDED + r), discarded);
      discarded -= discarded_before;
      if (discarded != expected_discards)
        fail($sformatf("region %0d: DISCARDED rose by %0d with credits back %0d cycles after the strobe to %0d, expected %0d",
                       r, discarded, cycles, too_old, expected_discards));
      $display("[%0.3f ns] region %0d: crossing %0d open, credits back %0d cycles after the strobe to %0d, next end-of-crossing %0d, %0d discarded",
               $realtime, r, open, cycles, too_old, expected, discarded);
    endtask

    // A long stall with stubs. The discard must come as one episode, and
    // only the crossing open at the stall may end truncated, because no
    // other crossing was ever past AGE_LIMIT.
    task long_stall_phase();
      int open;
      int value;
      int discarded_before;
      int age;
      int gaps;
      int truncated;
      plan_mode        = PLAN_UNIFORM;
      uniform_per_link = 1;
      uniform_links    = all_links;
      stubs_for(2, LONG_STALL + 40);
      wait_crossings(24);
      gaps      = gap_count[AGE_REGION];
      truncated = region_check[AGE_REGION].truncated;
      truncated_crossing[AGE_REGION]      = -1;
      region_check[AGE_REGION].allow_gaps = 1'b1;
      hold_region(AGE_REGION);
      open = xing_add(region_check[AGE_REGION].last_crossing, 1);
      reg_rd(top_address(T_DISCARDED + AGE_REGION), discarded_before);

      // nothing discarded within AGE_LIMIT
      while (xing_distance(dut_lcc, open) < HOLD_AGE_LIMIT - 4) @(posedge vif.clk_core);
      reg_rd(top_address(T_DISCARDED + AGE_REGION), value);
      age = xing_distance(dut_lcc, open);
      if (age > HOLD_AGE_LIMIT) fail($sformatf("bench: read within AGE_LIMIT ended at age %0d", age));
      if (value != discarded_before)
        fail($sformatf("region %0d: DISCARDED rose by %0d by age %0d, within AGE_LIMIT %0d", AGE_REGION,
                       value - discarded_before, age, HOLD_AGE_LIMIT));

      while (xing_distance(dut_lcc, open) < LONG_STALL) @(posedge vif.clk_core);
      drain_mode[AGE_REGION] = DRAIN_FULL;
      wait_crossing(xing_add(stub_until, 4), 300);
      region_check[AGE_REGION].allow_gaps = 1'b0;
      gaps      = gap_count[AGE_REGION] - gaps;
      truncated = region_check[AGE_REGION].truncated - truncated;
      if (gaps != 1)
        fail($sformatf("region %0d: %0d discard episodes in a stall of %0d crossings, expected 1", AGE_REGION,
                       gaps, LONG_STALL));
      if (truncated > 1 || (truncated == 1 && truncated_crossing[AGE_REGION] != open))
        fail($sformatf("region %0d: %0d truncated end-of-crossing beats, the last for %0d, but only %0d was past AGE_LIMIT",
                       AGE_REGION, truncated, truncated_crossing[AGE_REGION], open));
      reg_rd(top_address(T_DISCARDED + AGE_REGION), value);
      value -= discarded_before;
      if (value == 0) fail($sformatf("region %0d: no discard in a stall of %0d crossings", AGE_REGION, LONG_STALL));
      $display("[%0.3f ns] region %0d: stall from crossing %0d, %0d episode, %0d truncated, %0d discarded",
               $realtime, AGE_REGION, open, gaps, truncated, value);
    endtask

    // Credits back around the strobe that makes a crossing too old.
    task test_age();
      configure_all(1'b0, 1'b0);
      plan_mode = PLAN_AGE;
      set_timeouts(AGE_TIMEOUT);
      reg_wr(top_address(T_AGE_LIMIT), HOLD_AGE_LIMIT);
      for (int r = 0; r < REGIONS; r++) begin
        reg_wr(top_address(T_CREDIT_LIM + r), AGE_CREDITS);
        credit_limit[r] = AGE_CREDITS;
      end
      bring_up(all_links, no_lag);
      stubs_for(2, 1200);
      wait_crossings(20);

      // full sweep in one region, the first aged cycles in the others
      for (int offset = AGE_OFFSET_LO; offset <= AGE_OFFSET_HI; offset++) begin
        age_trial(AGE_REGION, offset);
        wait_crossings(4);
      end
      for (int r = 0; r < REGIONS; r++)
        if (r != AGE_REGION)
          for (int offset = AGE_EDGE_LO; offset <= AGE_EDGE_HI; offset++) begin
            age_trial(r, offset);
            wait_crossings(4);
          end
      stub_until = xing_add(real_xing, 2);
      wait_crossing(xing_add(stub_until, 4), 100);
      long_stall_phase();
      check_counters(1'b1);
    endtask

    // Credits of STALL_REGION held until its queues have stopped every
    // aligner for longer than TIMEOUT, with every link alive. Then bursts
    // behind a silent link. No stub may be late in either.
    task test_stall();
      int value;
      int lcc_start;
      int last_passed;
      configure_all(1'b1, 1'b0);
      plan_mode = PLAN_SPARSE;
      bring_up(all_links, no_lag);
      set_timeouts(STALL_TIMEOUT);
      stubs_for(2, STALL_HOLD + 60);
      wait_crossings(20);

      // held past TIMEOUT
      drain_mode[STALL_REGION] = DRAIN_HOLD;
      watch_markers();
      wait_crossings(STALL_HOLD);
      drain_mode[STALL_REGION] = DRAIN_FULL;
      wait_crossing(xing_add(stub_until, 4), 300);
      for (int r = 0; r < REGIONS; r++)
        if (r != STALL_REGION && marker_longest_wait[r] <= STALL_TIMEOUT)
          fail($sformatf("region %0d: end-of-crossing beats paused only %0d crossings while region %0d held, TIMEOUT %0d",
                         r, marker_longest_wait[r], STALL_REGION, STALL_TIMEOUT));
      for (int l = 0; l < LINKS; l++)
        reg_expect(part_address(l / LINKS_PER_PART, P_LATE + 4 * (l % LINKS_PER_PART)), 'hFFFF, 0,
                   "LATE after a stall with every link alive");
      for (int p = 0; p < PARTITIONS; p++)
        reg_expect(part_address(p, P_TO_COUNT), 'hFFFF, 0, "TIMEOUT_COUNT after a stall with every link alive");
      $display("[%0.3f ns] region %0d held %0d crossings: the others paused up to %0d %0d %0d crossings",
               $realtime, STALL_REGION, STALL_HOLD, marker_longest_wait[0], marker_longest_wait[2],
               marker_longest_wait[3]);

      // bursts behind a silent link
      set_timeouts(BURST_TIMEOUT);
      burst_quiet = dead_link(SILENT_PART);
      source_on[burst_quiet] = 1'b0;
      while (link_queue[burst_quiet].size() > 0) @(posedge vif.clk_link);
      last_passed = xing_add(last_block_header[burst_quiet], BLOCK_CROSSINGS - 1);
      plan_mode = PLAN_BURST;
      stubs_for(2, BURST_SPAN);
      wait_crossing(xing_add(stub_until, 4), 400);

      // Crossing n is released by timeout once the counter is TIMEOUT + 1 past
      // it. The strobes pause around the read, so that the count is exact.
      fc_hold = 1'b1;
      repeat (200) @(posedge vif.clk_core);
      lcc_start = dut_lcc;
      for (int p = 0; p < PARTITIONS; p++) begin
        int expected;
        expected = (p == SILENT_PART) ? xing_distance(xing_add(lcc_start, -BURST_TIMEOUT - 1), last_passed) : 0;
        reg_rd(part_address(p, P_TO_COUNT), value);
        if (value != expected)
          fail($sformatf("partition %0d: TIMEOUT_COUNT %0d, expected %0d (link %0d last crossing %0d, counter %0d)",
                         p, value, expected, burst_quiet, last_passed, lcc_start));
      end
      fc_hold = 1'b0;
      check_counters(1'b0);
    endtask

    // Reset values, read-back, read-only and unmapped addresses.
    task test_registers();
      int value;
      wrap_by_strobe = 1'b1;
      reg_expect(top_address(T_ID), 'hFFFFF, ID_VALUE, "ID");
      reg_expect(top_address(T_CONTROL), 'h1, 0, "CONTROL");
      reg_expect(top_address(T_RUN_IGN), 'hFFFF, 0, "RUN_IGN");
      reg_expect(top_address(T_AGE_LIMIT), 'h3FF, 1000, "AGE_LIMIT");
      for (int r = 0; r < REGIONS; r++) begin
        reg_expect(top_address(T_CREDIT_LIM + r), 'hFF, 16, "CREDIT_LIM");
        reg_expect(top_address(T_CREDITS + r), 'h1FF, 0, "CREDITS");
        reg_expect(top_address(T_BEATS + r), -1, 0, "BEATS");
        reg_expect(top_address(T_DISCARDED + r), 'hFFFF, 0, "DISCARDED");
        reg_expect(top_address(T_TRUNCATED + r), 'hFFFF, 0, "TRUNCATED");
        reg_expect(top_address(T_MISMATCH + r), 'hFFFF, 0, "MISMATCH");
      end
      for (int p = 0; p < PARTITIONS; p++) expect_part_clear(p, "");

      // reads carry random write data, so a second pass finds any read that wrote
      for (int p = 0; p < PARTITIONS; p++) expect_part_defaults(p, " on the second read");

      // read-back of every writable field
      for (int p = 0; p < PARTITIONS; p += 7) begin
        int values [$];
        int addresses [$];
        int masks [$];
        addresses = {P_LINK_EN, P_TIMEOUT};
        masks     = {LINK_MASK, 'h3FF};
        for (int r = 0; r < REGIONS; r++) begin
          addresses.push_back(P_PHI_LO + 2 * r); masks.push_back('h3FFFF);
          addresses.push_back(P_PHI_HI + 2 * r); masks.push_back('h3FFFF);
        end
        for (int k = 0; k < LINKS_PER_PART; k++) begin
          addresses.push_back(P_SCALE + 8 * k);  masks.push_back('hFFFF);
          addresses.push_back(P_OFFSET + 8 * k); masks.push_back('h3FFFF);
          addresses.push_back(P_R_BASE + 8 * k); masks.push_back('hFFF);
          addresses.push_back(P_Z + 8 * k);      masks.push_back('hFF0FFF);
          addresses.push_back(P_BEND + 8 * k);   masks.push_back('h7);
        end
        foreach (addresses[i]) begin
          values.push_back($urandom);
          if (addresses[i] == P_LINK_EN) values[i] = 0;
          reg_wr(part_address(p, addresses[i]), values[i]);
        end
        foreach (addresses[i])
          reg_expect(part_address(p, addresses[i]), masks[i], values[i], "read-back");
      end
      reg_wr(top_address(T_AGE_LIMIT), 'h2AB);
      reg_expect(top_address(T_AGE_LIMIT), 'h3FF, 'h2AB, "AGE_LIMIT read-back");
      for (int r = 0; r < REGIONS; r++) begin
        reg_wr(top_address(T_CREDIT_LIM + r), 'h5A + r);
        reg_expect(top_address(T_CREDIT_LIM + r), 'hFF, 'h5A + r, "CREDIT_LIM read-back");
      end

      // read-only registers keep their values
      reg_wr(top_address(T_ID), 0);
      reg_expect(top_address(T_ID), 'hFFFFF, ID_VALUE, "ID after a write");
      reg_wr(top_address(T_RUN_IGN), 'h55);
      reg_wr(top_address(T_BEATS), 'h55);
      reg_wr(top_address(T_CREDITS), 'h55);
      reg_wr(part_address(3, P_TO_COUNT), 'h55);
      reg_wr(part_address(3, P_DROPPED), 'h55);
      reg_wr(part_address(3, P_STATUS), 'hFFFFFFFF);
      reg_expect(top_address(T_RUN_IGN), 'hFFFF, 0, "RUN_IGN after a write");
      reg_expect(top_address(T_BEATS), -1, 0, "BEATS after a write");
      reg_expect(top_address(T_CREDITS), 'h1FF, 0, "CREDITS after a write");
      reg_expect(part_address(3, P_TO_COUNT), 'hFFFF, 0, "TO_COUNT after a write");
      reg_expect(part_address(3, P_DROPPED), 'hFFFF, 0, "DROPPED after a write");
      reg_expect(part_address(3, P_STATUS), STATUS_MASK, 0, "STATUS after a write");

      // unmapped addresses and blocks 9 to 15
      begin
        int unmapped [$];
        unmapped = {'h006, 'h007, 'h015, 'h030, 'h050, 'h100, 'hFFF};
        foreach (unmapped[i]) begin
          reg_wr(part_address(5, unmapped[i]), 'hFFFFFFFF);
          reg_expect(part_address(5, unmapped[i]), -1, 0, "unmapped");
        end
        unmapped = {'h005, 'h00F, 'h017, 'h028, 'h100, 'hFFF};
        foreach (unmapped[i]) begin
          reg_wr(top_address(unmapped[i]), 'hFFFFFFFF);
          reg_expect(top_address(unmapped[i]), -1, 0, "unmapped top");
        end
        for (int b = 9; b < 16; b++) begin
          reg_wr((b << 12) | T_CONTROL, 1);
          reg_expect((b << 12) | T_ID, -1, 0, "block 9..15");
          reg_expect((b << 12) | T_CONTROL, -1, 0, "block 9..15");
        end
      end
      reg_expect(top_address(T_CONTROL), 'h1, 0, "CONTROL after unmapped writes");
      for (int p = 0; p < PARTITIONS; p++)
        reg_expect(part_address(p, P_LINK_EN), LINK_MASK, 0, "LINK_EN after unmapped writes");

      // run: a write of 0 does nothing, later writes are counted
      reg_wr(top_address(T_CONTROL), 0);
      reg_expect(top_address(T_CONTROL), 'h1, 0, "CONTROL after writing 0");
      reg_expect(top_address(T_RUN_IGN), 'hFFFF, 0, "RUN_IGN after writing 0");
      for (int r = 0; r < REGIONS; r++) credit_limit[r] = 'h5A + r;
      wait_fc_in_step();
      set_run();
      wait_first_markers();
      reg_expect(top_address(T_CONTROL), 'h1, 1, "CONTROL after run");
      for (int r = 0; r < REGIONS; r++)
        reg_expect_range(top_address(T_CREDITS + r), 'h5A + r - 3, 'h5A + r, "CREDITS after run");
      reg_wr(top_address(T_CONTROL), 0);
      reg_wr(top_address(T_CONTROL), 1);
      reg_expect(top_address(T_RUN_IGN), 'hFFFF, 2, "RUN_IGN");
      reg_expect(top_address(T_CONTROL), 'h1, 1, "CONTROL still set");
      for (int p = 0; p < PARTITIONS; p++) begin
        reg_rd(part_address(p, P_STATUS), value);
        if ((value & 'h100) == 0) fail($sformatf("partition %0d: STATUS run seen is 0", p));
      end

      // STATUS crossing n at or above 2048
      // Catch-up strobes take the counter to STATUS_CROSSING. From anywhere in
      // the orbit they end at most about 310 crossings past it, short of the
      // wrap. With every link disabled, each partition releases the counter's
      // crossing and then waits at the next one, so n is exact while the
      // strobes pause.
      real_xing = STATUS_CROSSING;
      wait_fc_in_step();
      fc_hold = 1'b1;
      repeat (40) @(posedge vif.clk_core);
      begin
        int expected;
        expected = xing_add(dut_lcc, 1);
        $display("[%0.3f ns] STATUS crossing check at %0d", $realtime, expected);
        if (expected < 2048) fail($sformatf("bench: STATUS crossing check at %0d, below 2048", expected));
        for (int p = 0; p < PARTITIONS; p++) begin
          reg_rd(part_address(p, P_STATUS), value);
          if (((value >> 16) & 'hFFF) != expected)
            fail($sformatf("partition %0d: STATUS crossing %0d, expected %0d (counter %0d)", p,
                           (value >> 16) & 'hFFF, expected, dut_lcc));
        end
      end
      fc_hold = 1'b0;
      check_crossing_register("after the wrap");
      wait_crossings(20);
      check_counters(1'b0);
    endtask

    // =========================================================================
    // Main
    // =========================================================================

    function new(virtual sdu_bench_if bench_if);
      vif = bench_if;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      period_core_ns = 0.909;
      void'($value$plusargs("period_ns=%f", period_core_ns));
      trace = $test$plusargs("trace");
      route_trace       = $test$plusargs("route_trace");
      route_trace_on    = 1'b0;
      route_trace_cycle = 0;
      route_trace_reset = 0;

      model = new();
      for (int r = 0; r < REGIONS; r++) begin
        region_check[r]          = new(r, model);
        rx_fifo[r]          = 0;
        credit_limit[r]     = 16;
        beats_total[r]      = 0;
        returns_total[r]    = 0;
        drain_mode[r]       = DRAIN_FULL;
        trickle_count[r]    = 0;
        stub_beats[r]       = 0;
        pair_beats[r]       = 0;
        marker_count[r]        = 0;
        marker_age_max[r]      = 0;
        marker_at_counter[r]   = 0;
        marker_last_xing[r]    = 0;
        marker_longest_wait[r] = 0;
        marker_resume_lcc[r]   = -1;
        latency_count[r]       = 0;
        latency_max[r]         = 0;
        hold_release[r]        = -1;
        hold_release_time[r]   = 0.0;
        resume_expect[r]       = -1;
        gap_count[r]           = 0;
        truncated_crossing[r]  = -1;
        hold_armed[r]          = 1'b0;
        hold_open[r]           = -1;
      end
      for (int l = 0; l < LINKS; l++) begin
        source_on[l]         = 1'b0;
        next_header[l]       = 0;
        link_ps[l]           = 1'b0;
        link_accepting[l]    = 1'b0;
        link_certain[l]      = 1'b1;
        flip_bit[l]          = -1;
        misorder[l]          = 1'b0;
        gap_word[l]          = -1;
        pause_words[l]       = 0;
        errors_every[l]      = 1'b0;
        dense_step[l]        = l;
        dense_link[l]        = 1'b0;
        blocks_sent[l]       = 0;
        last_block_header[l] = 0;
        headers_sent[l]      = 0;
        header_crossing[l]   = 0;
        no_lag[l]            = 0;
        final_dropped[l]     = 0;
        final_late[l]        = 0;
      end
      all_links          = '1;
      core_cycle         = 0;
      link_cycle         = 0;
      core_in_reset      = 1'b0;
      link_in_reset      = 1'b0;
      reg_in_reset       = 1'b0;
      core_reset_time    = 0.0;
      reg_reset_time     = 0.0;
      beat_grace_until   = 0;
      real_xing          = 0;
      xing_count         = 0;
      dut_lcc            = 0;
      strobe_countdown   = 26;
      strobe_long        = 1'b1;
      fc_hold            = 1'b1;
      fc_last_pulse      = 0;
      fc_random          = 1'b0;
      wrap_by_strobe     = 1'b0;
      counter_lag        = 0;
      next_strobe_cycle  = 0;
      burst_quiet        = -1;
      latency_watch      = 1'b0;
      plan_mode          = PLAN_NONE;
      stubs_on           = 1'b0;
      stub_from          = 0;
      stub_until         = 0;
      uniform_per_link   = 0;
      uniform_links      = '0;
      link_noise         = 1'b0;
      link_random        = 1'b0;
      stub_all           = 1'b0;
      trickle_period     = 55;
      drain_percent      = 100;
      beats_allowed      = 1'b0;
      monitor_on         = 1'b0;
      receiver_on        = 1'b0;
      extra_credit       = 4'h0;
      reg_busy           = 1'b0;
      reg_abort          = 1'b0;
      reg_timeout_cycles = 400;
      reg_ack_q          = 1'b0;
      run_window_lo      = 0;
      run_window_hi      = 0;
      for (int i = 0; i < 4; i++) merge_phase_start[i] = 0;
    endfunction

    task run();
      real watchdog_us;
      void'($urandom(seed));

      vif.link_valid     <= '0;
      vif.link_data      <= '0;
      vif.credit_return  <= '0;
      vif.fc_xing_strobe <= 1'b0;
      vif.fc_orbit_reset <= 1'b0;
      vif.reg_req        <= 1'b0;
      vif.reg_write      <= 1'b0;
      vif.reg_addr       <= '0;
      vif.reg_wdata      <= '0;
      vif.scan_en        <= 1'b0;
      vif.scan_in        <= '0;
      vif.rst_core_n     <= 1'b0;
      vif.rst_link_n     <= 1'b0;
      vif.rst_reg_n      <= 1'b0;
      fork
        fc_process();
        link_process();
        route_process();
        reg_process();
      join_none

      case (test_name)
        "reset_all": watchdog_us = 160.0;
        "run":       watchdog_us = 120.0;
        "registers": watchdog_us = 200.0;
        "reset_each": watchdog_us = 160.0;
        "errors":    watchdog_us = 160.0;
        "credit":    watchdog_us = 240.0;
        "skew":      watchdog_us = 160.0;
        "fault":     watchdog_us = 240.0;
        default:     watchdog_us = 80.0;
      endcase
      fork
        begin
          #(watchdog_us * 1000.0);
          fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
          finish_bench();
        end
      join_none

      $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, period_core_ns);
      if (test_name != "reset_all") begin
        power_on_reset();
        monitor_on = 1'b1;
        // start the orbit late so that every run crosses the wrap
        real_xing = $urandom_range(3300, 3450);
      end
      case (test_name)
        "workload":   test_workload();
        "idle":       test_idle();
        "dense":      test_dense();
        "merge":      test_merge();
        "errors":     test_errors();
        "run":        test_run();
        "skew":       test_skew();
        "credit":     begin
                        test_credit();
                        core_reset(CORE_RESET_CYCLES);
                        test_age();
                      end
        "reset_each": test_reset_each();
        "reset_all":  test_reset_all();
        "fault":      begin
                        test_fault();
                        core_reset(CORE_RESET_CYCLES);
                        test_stall();
                      end
        "registers":  test_registers();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
      finish_bench();
    endtask

  endclass

endpackage

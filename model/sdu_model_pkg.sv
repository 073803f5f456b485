// ----------------------------------------------------------------------------
// sdu_model_pkg.sv      Transaction-level reference model of Oskaloosa-SDU
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package sdu_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int ORBIT           = 3564;
  localparam int HALF_ORBIT      = 1782;
  localparam int PARTITIONS      = 8;
  localparam int LINKS_PER_PART  = 3;
  localparam int LINKS           = PARTITIONS * LINKS_PER_PART;
  localparam int REGIONS         = 4;
  localparam int BLOCK_WORDS     = 64;
  localparam int BLOCK_CROSSINGS = 8;
  localparam int COUNTER_MAX     = 65535;

  // Arrays of queues are sized to a power of two, because Verilator loses
  // queue operations on an element of an array of any other size.
  localparam int LINK_SLOTS      = (LINKS <= 32) ? 32 : 64;

  typedef bit [31:0] word_t;
  typedef word_t     word_queue_t[$];
  typedef bit [47:0] coord_t;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int model_errors = 0;

  function automatic void report_error(string text);
    model_errors++;
    $display("[%0.3f ns] ERROR: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Crossing arithmetic
  // ==========================================================================

  function automatic int xing_wrap(int value);
    int result;
    result = value % ORBIT;
    if (result < 0) result += ORBIT;
    return result;
  endfunction

  function automatic int xing_add(int a, int d);
    return xing_wrap(a + d);
  endfunction

  // (a - b) mod 3564
  function automatic int xing_distance(int a, int b);
    return xing_wrap(a - b);
  endfunction

  function automatic bit xing_later(int a, int b);
    int d;
    d = xing_distance(a, b);
    return (d >= 1) && (d < HALF_ORBIT);
  endfunction

  function automatic bit xing_earlier(int a, int b);
    return xing_later(b, a);
  endfunction

  // ==========================================================================
  // Stubs and the link format
  // ==========================================================================

  typedef struct {
    int link;
    int crossing;
    int offset;
    bit ps;
    int chip;
    int strip;
    int bend;
    int z;
  } stub_t;

  typedef stub_t stub_queue_t[$];

  function automatic int stub_width(bit ps);
    return ps ? 21 : 18;
  endfunction

  function automatic bit [20:0] stub_field(stub_t s);
    bit [20:0] f;
    f = '0;
    if (s.ps) begin
      f[20:18] = s.offset[2:0];
      f[17:15] = s.chip[2:0];
      f[14:7]  = s.strip[7:0];
      f[6:4]   = s.bend[2:0];
      f[3:0]   = s.z[3:0];
    end else begin
      f[17:15] = s.offset[2:0];
      f[14:12] = s.chip[2:0];
      f[11:4]  = s.strip[7:0];
      f[3:0]   = s.bend[3:0];
    end
    return f;
  endfunction

  function automatic word_t header_word(bit ps, int status, int crossing, int count);
    word_t w;
    w        = '0;
    w[27]    = ps;
    w[26:18] = status[8:0];
    w[17:6]  = crossing[11:0];
    w[5:0]   = count[5:0];
    return w;
  endfunction

  function automatic bit header_like(word_t w);
    return (w[31:28] == 4'd0) && (int'(w[17:6]) < ORBIT);
  endfunction

  // Stubs are packed from word 1 bit 31 downwards, in the order given.
  function automatic word_queue_t encode_block(bit ps, int status, int crossing,
                                               stub_queue_t stubs);
    word_queue_t words;
    bit [20:0]   f;
    int          width;
    int          position;
    for (int i = 0; i < BLOCK_WORDS; i++) words.push_back('0);
    words[0] = header_word(ps, status, crossing, stubs.size());
    width    = stub_width(ps);
    position = 0;
    foreach (stubs[i]) begin
      f = stub_field(stubs[i]);
      for (int b = width - 1; b >= 0; b--) begin
        words[1 + position / 32][31 - position % 32] = f[b];
        position++;
      end
    end
    return words;
  endfunction

  function automatic stub_t decode_stub(word_queue_t words, int position, bit ps);
    stub_t     s;
    bit [20:0] f;
    int        width;
    width = stub_width(ps);
    f     = '0;
    for (int b = width - 1; b >= 0; b--) begin
      f[b] = words[1 + position / 32][31 - position % 32];
      position++;
    end
    s.ps = ps;
    if (ps) begin
      s.offset = f[20:18];
      s.chip   = f[17:15];
      s.strip  = f[14:7];
      s.bend   = f[6:4];
      s.z      = f[3:0];
    end else begin
      s.offset = f[17:15];
      s.chip   = f[14:12];
      s.strip  = f[11:4];
      s.bend   = f[3:0];
      s.z      = 0;
    end
    s.link     = 0;
    s.crossing = 0;
    return s;
  endfunction

  // ==========================================================================
  // Converter and region tags
  // ==========================================================================

  class part_config;
    int phi_lo     [REGIONS];
    int phi_hi     [REGIONS];
    int phi_scale  [LINKS_PER_PART];
    int phi_offset [LINKS_PER_PART];
    int r_base     [LINKS_PER_PART];
    int z_offset   [LINKS_PER_PART];
    int z_pitch    [LINKS_PER_PART];
    int bend_gain  [LINKS_PER_PART];
    int link_enable;
    int timeout;

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      for (int r = 0; r < REGIONS; r++) begin
        phi_lo[r] = r * 65536;
        phi_hi[r] = r * 65536 + 65535;
      end
      for (int k = 0; k < LINKS_PER_PART; k++) begin
        phi_scale[k]  = 'h0100;
        phi_offset[k] = k * 16384;
        r_base[k]     = 0;
        z_offset[k]   = 0;
        z_pitch[k]    = 0;
        bend_gain[k]  = 1;
      end
      link_enable = 0;
      timeout     = 100;
    endfunction
  endclass

  typedef struct {
    coord_t   coord;
    int       phi;
    bit [3:0] belongs;
    bit [3:0] regions;
    bit       tag_error;
    bit       untagged;
  } conversion_t;

  function automatic int sign_extend(int value, int bits);
    int v;
    v = value & ((1 << bits) - 1);
    if (v >= (1 << (bits - 1))) v -= (1 << bits);
    return v;
  endfunction

  function automatic int phi_of(part_config cfg, int k, int u);
    longint product;
    longint shifted;
    product = longint'(u) * longint'(sign_extend(cfg.phi_scale[k], 16));
    shifted = product >>> 6;
    return int'((longint'(cfg.phi_offset[k] & 'h3FFFF) + shifted) & 64'h3FFFF);
  endfunction

  function automatic bit [3:0] regions_of_phi(part_config cfg, int phi);
    bit [3:0] belongs;
    for (int r = 0; r < REGIONS; r++)
      belongs[r] = (phi >= (cfg.phi_lo[r] & 'h3FFFF)) && (phi <= (cfg.phi_hi[r] & 'h3FFFF));
    return belongs;
  endfunction

  function automatic conversion_t convert(part_config cfg, int k, stub_t s);
    conversion_t c;
    int          u;
    int          z;
    int          bend;
    int          kept;
    u     = s.chip * 256 + s.strip;
    c.phi = phi_of(cfg, k, u);
    if (s.ps) z = (cfg.z_offset[k] + s.z * (cfg.z_pitch[k] & 'hFF)) & 'hFFF;
    else      z = cfg.z_offset[k] & 'hFFF;
    bend = sign_extend(s.bend, s.ps ? 3 : 4) * (cfg.bend_gain[k] & 7);
    c.coord = {c.phi[17:0], cfg.r_base[k][11:0], z[11:0], bend[5:0]};

    c.belongs   = regions_of_phi(cfg, c.phi);
    c.regions   = '0;
    kept        = 0;
    for (int r = 0; r < REGIONS; r++)
      if (c.belongs[r] && kept < 2) begin
        c.regions[r] = 1'b1;
        kept++;
      end
    c.tag_error = ($countones(c.belongs) > 2);
    c.untagged  = (c.belongs == 0);
    return c;
  endfunction

  // ==========================================================================
  // Expected deliveries
  // ==========================================================================

  typedef struct {
    coord_t coord;
    int     id;
  } expect_t;

  // One record for every stub that the unpacker extracts.
  typedef struct {
    int       link;
    int       crossing;
    bit [3:0] regions;
    bit [3:0] delivered;
    bit       certain;
    bit       tag_error;
    bit       untagged;
    bit       words_certain;
    int       phase;
  } stub_record_t;

  // Phases of the run bit as the bench sees them.
  typedef enum int { RUN_OFF = 0, RUN_EDGE = 1, RUN_ON = 2 } run_phase_e;

  typedef class sdu_model;

  // ==========================================================================
  // Unpacker framing model, one per link
  // ==========================================================================

  class unpacker_model;
    int          link;
    sdu_model    owner;
    bit          locked;
    int          expected;
    int          failures;
    bit          has_candidate;
    int          candidate;
    int          since;
    word_queue_t block;
    bit          block_pass;
    bit          block_certain;
    int          block_gaps;
    int          next_stub;
    int          last_offset;
    int          order_errors;
    int          blocks_processed;
    int          lock_events;
    int          unlock_events;

    function new(int link_index, sdu_model model);
      link  = link_index;
      owner = model;
      restart();
      blocks_processed = 0;
      lock_events      = 0;
      unlock_events    = 0;
    endfunction

    // Reset, disable or lost lock: hunt from the next word on.
    function void restart();
      locked        = 1'b0;
      failures      = 0;
      has_candidate = 1'b0;
      since         = 0;
      block.delete();
    endfunction

    // A cycle without a valid word.
    function void idle_cycle(bit certain);
      if (locked && block.size() > 0) begin
        block_gaps++;
        if (!certain) block_certain = 1'b0;
      end
    endfunction

    function void word(word_t w, bit certain);
      if (!locked) begin
        hunt(w, certain);
        return;
      end
      if (block.size() == 0) begin
        start_block(w, certain);
        if (!block_pass) header_failed();
        return;
      end
      block.push_back(w);
      if (!certain) block_certain = 1'b0;
      if (block_pass) extract();
      if (block.size() == BLOCK_WORDS) finish_block();
    endfunction

    // One candidate at a time. The word 64 valid words after it is checked,
    // and after a failed check the search goes on with the next word, so
    // zero padding can hold the search for many blocks.
    function void hunt(word_t w, bit certain);
      if (!has_candidate) begin
        if (header_like(w)) begin
          has_candidate = 1'b1;
          candidate     = int'(w[17:6]);
          since         = 0;
        end
        return;
      end
      since++;
      if (since < BLOCK_WORDS) return;
      has_candidate = 1'b0;
      if (header_like(w) && int'(w[17:6]) == xing_add(candidate, 8)) begin
        locked   = 1'b1;
        failures = 0;
        lock_events++;
        expected = int'(w[17:6]);
        start_block(w, certain);
      end
    endfunction

    // A failed header is counted at once. The second in a row loses lock,
    // and the hunt starts with the word after that header.
    function void header_failed();
      failures++;
      owner.block_done(link, 1'b0, int'(block[0][5:0]), 0, block_certain);
      if (failures >= 2) begin
        unlock_events++;
        restart();
      end
    endfunction

    function void start_block(word_t w, bit certain);
      block.delete();
      block.push_back(w);
      block_certain = certain;
      block_gaps    = 0;
      block_pass    = header_like(w) && (int'(w[17:6]) == expected);
      next_stub     = 0;
      last_offset   = 0;
      order_errors  = 0;
    endfunction

    // Stubs are taken as soon as their last bit has arrived, as the
    // unpacker writes them, so that the model is never behind the block.
    function void extract();
      word_t header;
      bit    ps;
      int    width;
      stub_t s;
      header = block[0];
      ps     = header[27];
      width  = stub_width(ps);
      while (next_stub < int'(header[5:0]) &&
             (next_stub + 1) * width <= (block.size() - 1) * 32) begin
        s          = decode_stub(block, next_stub * width, ps);
        s.link     = link;
        s.crossing = xing_add(int'(header[17:6]), s.offset);
        if (s.offset < last_offset) order_errors++;
        else owner.add_stub(s, block_certain);
        last_offset = s.offset;
        next_stub++;
      end
    endfunction

    function void finish_block();
      if (block_pass) begin
        failures = 0;
        owner.block_done(link, 1'b1, 0, block_gaps + order_errors, block_certain);
      end else begin
        owner.block_done(link, 1'b1, 0, block_gaps, block_certain);
      end
      blocks_processed++;
      expected = xing_add(expected, BLOCK_CROSSINGS);
      block.delete();
    endfunction
  endclass

  // ==========================================================================
  // Whole-chip model
  // ==========================================================================

  class sdu_model;
    part_config    cfg [PARTITIONS];
    unpacker_model unpacker [LINKS];
    run_phase_e    run_phase;

    // what the unpackers extracted
    stub_record_t  records[$];
    expect_t       pending [REGIONS][int][$];

    // predicted link counters, certain and possible parts
    int hdr_err_lo  [LINKS];
    int hdr_err_hi  [LINKS];
    int fmt_err_lo  [LINKS];
    int fmt_err_hi  [LINKS];
    int dropped_lo  [LINKS];
    int dropped_hi  [LINKS];
    int tag_err_lo  [PARTITIONS];
    int tag_err_hi  [PARTITIONS];
    int untagged_lo [PARTITIONS];
    int untagged_hi [PARTITIONS];
    int stubs_extracted;

    function new();
      for (int p = 0; p < PARTITIONS; p++) cfg[p] = new();
      for (int l = 0; l < LINKS; l++) unpacker[l] = new(l, this);
      run_phase = RUN_OFF;
      clear_counts();
    endfunction

    function void clear_counts();
      for (int l = 0; l < LINKS; l++) begin
        hdr_err_lo[l] = 0; hdr_err_hi[l] = 0;
        fmt_err_lo[l] = 0; fmt_err_hi[l] = 0;
        dropped_lo[l] = 0; dropped_hi[l] = 0;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        tag_err_lo[p]  = 0; tag_err_hi[p]  = 0;
        untagged_lo[p] = 0; untagged_hi[p] = 0;
      end
    endfunction

    // Core reset: configuration back to reset values, nothing pending.
    function void core_reset();
      for (int p = 0; p < PARTITIONS; p++) cfg[p].set_defaults();
      for (int l = 0; l < LINKS; l++) unpacker[l].restart();
      for (int r = 0; r < REGIONS; r++) pending[r].delete();
      records.delete();
      run_phase = RUN_OFF;
      clear_counts();
    endfunction

    // Counts are made when the aligner reads the block marker after run.
    // A block that ends around the run edge may or may not be counted.
    typedef enum int { COUNT_HEADER = 0, COUNT_FORMAT = 1, COUNT_DROPPED = 2 } count_kind_e;

    function void count_link(count_kind_e kind, int link, int amount, bit certain);
      bit sure;
      if (amount == 0 || run_phase == RUN_OFF) return;
      sure = certain && (run_phase == RUN_ON);
      case (kind)
        COUNT_HEADER: begin
          if (sure) hdr_err_lo[link] = saturate(hdr_err_lo[link] + amount);
          hdr_err_hi[link] = saturate(hdr_err_hi[link] + amount);
        end
        COUNT_FORMAT: begin
          if (sure) fmt_err_lo[link] = saturate(fmt_err_lo[link] + amount);
          fmt_err_hi[link] = saturate(fmt_err_hi[link] + amount);
        end
        default: begin
          if (sure) dropped_lo[link] = saturate(dropped_lo[link] + amount);
          dropped_hi[link] = saturate(dropped_hi[link] + amount);
        end
      endcase
    endfunction

    static function int saturate(int value);
      return (value > COUNTER_MAX) ? COUNTER_MAX : value;
    endfunction

    function void block_done(int link, bit passed, int dropped, int format_errors,
                             bit certain);
      if (!passed) count_link(COUNT_HEADER, link, 1, certain);
      count_link(COUNT_DROPPED, link, dropped, certain);
      count_link(COUNT_FORMAT, link, format_errors, certain);
    endfunction

    function void add_stub(stub_t s, bit certain);
      stub_record_t rec;
      conversion_t  c;
      expect_t      e;
      int           p;
      int           k;
      p = s.link / LINKS_PER_PART;
      k = s.link % LINKS_PER_PART;
      c = convert(cfg[p], k, s);
      rec.link          = s.link;
      rec.crossing      = s.crossing;
      rec.regions       = c.regions;
      rec.delivered     = '0;
      rec.certain       = certain && (run_phase == RUN_ON);
      rec.tag_error     = c.tag_error;
      rec.untagged      = c.untagged;
      rec.words_certain = certain;
      rec.phase         = int'(run_phase);
      stubs_extracted++;

      // entries written before run are flushed without a trace
      if (run_phase == RUN_OFF) return;
      records.push_back(rec);
      if (c.tag_error) begin
        if (rec.certain) tag_err_lo[p] = saturate(tag_err_lo[p] + 1);
        tag_err_hi[p] = saturate(tag_err_hi[p] + 1);
      end
      if (c.untagged) begin
        if (rec.certain) untagged_lo[p] = saturate(untagged_lo[p] + 1);
        untagged_hi[p] = saturate(untagged_hi[p] + 1);
      end
      e.coord = c.coord;
      e.id    = records.size() - 1;
      for (int r = 0; r < REGIONS; r++)
        if (c.regions[r]) pending[r][s.crossing].push_back(e);
    endfunction

    // Stubs extracted while run was being set are certain once the run
    // crossing is known, if they belong to it or later: link data always
    // trails the crossing counter, so they were written after run rose.
    function void promote_edge(int run_crossing);
      foreach (records[i])
        if (records[i].phase == RUN_EDGE && records[i].words_certain &&
            !xing_earlier(records[i].crossing, run_crossing))
          records[i].certain = 1'b1;
    endfunction

    // Take one delivered coordinate out of a crossing's expected set.
    function int take(int region, int crossing, coord_t coord);
      int id;
      if (!pending[region].exists(crossing)) return -1;
      foreach (pending[region][crossing][i])
        if (pending[region][crossing][i].coord == coord) begin
          id = pending[region][crossing][i].id;
          pending[region][crossing].delete(i);
          records[id].delivered[region] = 1'b1;
          return id;
        end
      return -1;
    endfunction
  endclass

  // ==========================================================================
  // Region checker
  // ==========================================================================

  class region_checker;
    int       region;
    sdu_model model;

    // rules of the current test
    bit       allow_gaps;
    bit       strict;
    bit       promote;
    int       first_lo;
    int       first_hi;

    // state
    bit       started;
    int       first_crossing;
    int       last_crossing;
    coord_t   bag[$];

    // statistics
    int       markers;
    int       truncated;
    int       gap_crossings;
    int       stubs_seen;
    int       missing_certain;
    int       missing_possible;

    function new(int r, sdu_model m);
      region = r;
      model  = m;
      restart();
    endfunction

    function void restart();
      started          = 1'b0;
      bag.delete();
      allow_gaps       = 1'b0;
      strict           = 1'b1;
      promote          = 1'b0;
      first_lo         = -1;
      first_hi         = -1;
      markers          = 0;
      truncated        = 0;
      gap_crossings    = 0;
      stubs_seen       = 0;
      missing_certain  = 0;
      missing_possible = 0;
    endfunction

    function void fail(string text);
      report_error($sformatf("region %0d: %s", region, text));
    endfunction

    function void stub(coord_t coord);
      bag.push_back(coord);
      stubs_seen++;
    endfunction

    // Everything still expected for a crossing is missing.
    function void settle(int crossing, bit complete);
      if (!model.pending[region].exists(crossing)) return;
      foreach (model.pending[region][crossing][i]) begin
        int id;
        id = model.pending[region][crossing][i].id;
        if (model.records[id].certain) begin
          missing_certain++;
          if (complete && strict)
            fail($sformatf("crossing %0d: stub of link %0d (coordinate %012h) not delivered",
                           crossing, model.records[id].link,
                           model.pending[region][crossing][i].coord));
        end else begin
          missing_possible++;
        end
      end
      model.pending[region].delete(crossing);
    endfunction

    function void drop_before(int crossing);
      int keys[$];
      foreach (model.pending[region][c]) keys.push_back(c);
      foreach (keys[i])
        if (xing_earlier(keys[i], crossing)) settle(keys[i], 1'b0);
    endfunction

    // End of a test: crossings already passed keep nothing, later ones
    // must not hold a stub that was certain to arrive.
    function void finish();
      int keys[$];
      foreach (model.pending[region][c]) keys.push_back(c);
      foreach (keys[i]) begin
        if (started && !xing_later(keys[i], last_crossing)) begin
          settle(keys[i], 1'b1);
        end else begin
          foreach (model.pending[region][keys[i]][j])
            if (model.records[model.pending[region][keys[i]][j].id].certain)
              fail($sformatf("crossing %0d: stub of link %0d still expected at the end",
                             keys[i], model.records[model.pending[region][keys[i]][j].id].link));
        end
      end
    endfunction

    function void marker(int crossing, bit is_truncated);
      markers++;
      if (crossing < 0 || crossing >= ORBIT) begin
        fail($sformatf("end-of-crossing %0d outside the orbit", crossing));
        return;
      end
      if (!started) begin
        if (is_truncated) fail("first end-of-crossing is truncated");
        if (first_lo >= 0 &&
            !(xing_distance(crossing, first_lo) <= xing_distance(first_hi, first_lo)))
          fail($sformatf("first crossing %0d outside the run window %0d..%0d",
                         crossing, first_lo, first_hi));
        started        = 1'b1;
        first_crossing = crossing;
        if (promote) model.promote_edge(crossing);
        drop_before(crossing);
      end else begin
        if (is_truncated) begin
          truncated++;
          if (!allow_gaps) fail($sformatf("truncated end-of-crossing %0d unexpected", crossing));
          if (bag.size() == 0)
            fail($sformatf("truncated end-of-crossing %0d without stubs", crossing));
        end
        if (crossing != xing_add(last_crossing, 1)) begin
          if (!xing_later(crossing, last_crossing)) begin
            fail($sformatf("end-of-crossing %0d out of order after %0d", crossing, last_crossing));
          end else begin
            if (!allow_gaps)
              fail($sformatf("end-of-crossing %0d follows %0d: crossings missing", crossing,
                             last_crossing));
            // crossings discarded whole
            for (int c = xing_add(last_crossing, 1); c != crossing; c = xing_add(c, 1)) begin
              gap_crossings++;
              settle(c, 1'b0);
            end
          end
        end
      end

      foreach (bag[i])
        if (model.take(region, crossing, bag[i]) < 0)
          fail($sformatf("crossing %0d: coordinate %012h delivered but not expected",
                         crossing, bag[i]));
      bag.delete();
      settle(crossing, !is_truncated);
      last_crossing = crossing;
    endfunction
  endclass

endpackage

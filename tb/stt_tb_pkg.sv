// Anqing-STT testbench state

package stt_tb_pkg;

  localparam int PARTS = 8;
  localparam int COLUMNS = 4;
  localparam int LANES = 16;
  localparam int DESCS = 16;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_HIT_COUNT = 12'h010;
  localparam logic [11:0] REG_MISS_COUNT = 12'h014;
  localparam logic [11:0] REG_OVERFLOW_COUNT = 12'h018;
  localparam logic [11:0] REG_WALK_COUNT = 12'h01C;
  localparam logic [11:0] REG_AXI_ERROR_COUNT = 12'h020;
  localparam logic [11:0] REG_DESC = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5354_0100;

  // the top holds a drain at least this long
  localparam int HOLD_CYCLES = 16;

  // register fields
  localparam logic [31:0] CFG_BITS = 32'h0000_FFF1;
  localparam logic [31:0] CFG_DEFAULT = 32'h0000_0221;

  // L2 page tables
  localparam logic [27:0] DIRECTORY_PAGE = 28'h100;
  localparam int REGION_PAGES = 'h40;
  localparam int REGIONS = 64;
  localparam logic [27:0] LEAF_PAGE_FLAG = 28'h800_0000;

  // recorded AHB responses
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;

  // request and group in vector layout
  typedef struct packed {
    logic [7:0] tag;
    logic [3:0] desc;
    logic [15:0] mask;
    logic [255:0] z;
    logic [255:0] y;
    logic [255:0] x;
  } request_t;

  typedef struct packed {
    logic [7:0] tag;
    logic [15:0] mask;
    logic resident;
    logic [27:0] frame;
  } group_t;

  typedef group_t group_list_t[$];

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
    int ticket;
    bit first;
    longint started;
  } ahb_command_t;

  // kinds of generated traffic
  typedef enum int {
    TRAFFIC_RANDOM,
    TRAFFIC_HITS,
    TRAFFIC_MIXED,
    TRAFFIC_WALKS,
    TRAFFIC_EDGES,
    TRAFFIC_OVERFLOW
  } traffic_t;

  // expected groups of a request
  class expectation;
    request_t request;
    longint accepted;
    int window;
    group_t old_groups[$];
    group_t new_groups[$];
    bit old_alive;
    bit new_alive;
    int matched;
    longint first_valid;
    int old_lookups;
    int new_lookups;
    int old_overflows;
    int new_overflows;
    bit after_hold;
  endclass

  // run state
  event core_tick;
  string test_name;
  int seed;
  longint cycle;
  longint cycle_limit;
  longint last_progress;
  bit finishing;

  // descriptors as last written
  logic [31:0] desc_cfg[DESCS];
  logic [27:0] desc_base[DESCS];
  bit desc_known[DESCS];
  bit desc_blocked[DESCS];

  // descriptor write in flight
  bit window_open;
  int window_index;
  bit window_base;
  logic [31:0] window_value;
  int window_number;
  longint window_opened;
  longint window_last_old[int];
  longint window_first_new[int];
  int window_old_count[int];
  int window_new_count[int];
  int window_either_count[int];

  // lane ports
  request_t send_queue[PARTS][$];
  expectation scoreboard[PARTS][$];
  bit traffic_on[PARTS];
  bit ready_held[PARTS];
  traffic_t traffic_kind[PARTS];
  bit presenting[PARTS];
  logic [3:0] presented_desc[PARTS];
  longint last_accepted[PARTS];
  longint hold_ended[PARTS];
  int request_pct;
  int ready_pct;
  int stall_pct;
  int stall_length;
  bit core_reset;
  longint core_reset_fell;
  longint core_reset_rose;

  // random traffic shape
  int random_descs;
  int invalid_pct;
  int overflow_pct;
  int sparse_pct;
  int empty_pct;
  int span_tz;
  int span_ty;
  int span_tx;
  int hot_pct;
  int far_pct;
  int hot_tiles[16][4];
  bit hot_ready;

  // workload key sets
  logic [23:0] hit_keys[PARTS][$];
  int fresh_line[PARTS];
  int mixed_miss_pct;
  logic [7:0] walk_ty[PARTS];
  logic [7:0] mixed_ty[PARTS];

  // counts since core reset
  longint requests_accepted[PARTS];
  longint groups_done[PARTS];
  longint looked_up_groups;
  longint overflow_lanes;
  bit counters_exact;
  int hit_latency[PARTS];
  longint ready_low_cycles[PARTS];

  // model vectors for partition 0
  bit model_check;
  group_t model_groups[$];
  int model_matched;

  // L2 model
  int latency_min;
  int latency_max;
  int arready_pct;
  int error_dir_region;
  logic [39:0] error_leaf_lines[$];
  longint leaf_reads;
  longint directory_reads;
  longint new_walks;
  longint error_beats;
  longint directory_error_beats;
  longint leaf_error_beats;
  int outstanding;
  int outstanding_max;
  int reads_of[longint];
  longint beat_cycle[longint];
  logic [39:0] slow_lines[$];
  int slow_latency;
  bit record_order;
  logic [39:0] leaf_order[$];
  longint known_pages[longint];

  // AHB master
  ahb_command_t ahb_queue[$];
  int ahb_tickets;
  int ahb_status[int];
  logic [31:0] ahb_rdata[int];
  bit first_ticket[int];
  longint ahb_started[int];

  // stop on a failed check
  function automatic void fail(string message);
    if (!finishing) begin
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
    finishing = 1;
    $finish;
  endfunction

  // reset every knob
  function automatic void clear_state();
    cycle = 0;
    cycle_limit = 20000;
    last_progress = 0;
    finishing = 0;
    window_open = 0;
    window_index = 0;
    window_base = 0;
    window_value = 0;
    window_number = 0;
    window_opened = 0;
    request_pct = 60;
    ready_pct = 80;
    stall_pct = 0;
    stall_length = 0;
    core_reset = 1;
    core_reset_fell = 0;
    core_reset_rose = 0;
    random_descs = 8;
    invalid_pct = 4;
    overflow_pct = 3;
    sparse_pct = 25;
    empty_pct = 2;
    span_tz = 1;
    span_ty = 4;
    span_tx = 200;
    hot_pct = 50;
    far_pct = 10;
    hot_ready = 0;
    mixed_miss_pct = 6;
    model_check = 0;
    model_matched = 0;
    latency_min = 2;
    latency_max = 30;
    arready_pct = 75;
    error_dir_region = -1;
    slow_latency = 0;
    record_order = 0;
    ahb_tickets = 0;
    for (int d = 0; d < DESCS; d++) begin
      desc_blocked[d] = 0;
    end
    for (int p = 0; p < PARTS; p++) begin
      traffic_on[p] = 0;
      ready_held[p] = 0;
      traffic_kind[p] = TRAFFIC_RANDOM;
      presenting[p] = 0;
      presented_desc[p] = 0;
      fresh_line[p] = 0;
      walk_ty[p] = 8'd32;
      mixed_ty[p] = 8'd16;
      ready_low_cycles[p] = 0;
      hit_latency[p] = -1;
      last_accepted[p] = -1;
      hold_ended[p] = -1;
    end
    clear_after_core_reset();
  endfunction

  // forget what core reset clears
  function automatic void clear_after_core_reset();
    for (int d = 0; d < DESCS; d++) begin
      desc_cfg[d] = 0;
      desc_base[d] = 0;
      desc_known[d] = 1;
    end
    for (int p = 0; p < PARTS; p++) begin
      requests_accepted[p] = 0;
      groups_done[p] = 0;
    end
    looked_up_groups = 0;
    overflow_lanes = 0;
    counters_exact = 1;
    leaf_reads = 0;
    directory_reads = 0;
    new_walks = 0;
    error_beats = 0;
    directory_error_beats = 0;
    leaf_error_beats = 0;
    outstanding = 0;
    outstanding_max = 0;
    reads_of.delete();
    beat_cycle.delete();
    known_pages.delete();
  endfunction

  // Keep the model and stimulus in a class, so the simulator compiles them out of line.
  // Inlined into the bench's processes they took minutes to build.
  class bench;

    // L2 contents

    static function automatic logic [27:0] region_page(int region);
      return DIRECTORY_PAGE + 28'(REGION_PAGES * region);
    endfunction

    static function automatic logic [31:0] l2_word(logic [39:0] address);
      logic [27:0] page;
      logic [27:0] offset_pages;
      logic [27:0] leaf_page;
      int region;
      int index;
      int entry;
      logic [27:0] frame;
      page = address[39:12];
      if (page >= DIRECTORY_PAGE && page < region_page(REGIONS)) begin
        offset_pages = page - DIRECTORY_PAGE;
        region = int'(offset_pages) / REGION_PAGES;
        index = int'({offset_pages[5:0], address[11:3]});
        leaf_page = LEAF_PAGE_FLAG | 28'(region << 15) | 28'(index);
        if (address[2]) begin
          return {(index % 251) != 250, 31'b0};
        end
        return {4'b0, leaf_page};
      end
      if (page[27]) begin
        region = int'(page[20:15]);
        index = int'(page[14:0]);
        entry = int'(address[10:2]);
        frame = 28'((region * 'h9E37) ^ (index << 9) ^ entry);
        return {(entry % 13) != 12, 2'b00, (entry % 5) != 0, frame};
      end
      return 0;
    endfunction

    static function automatic logic [63:0] l2_read(logic [39:0] address);
      return {l2_word(address + 40'd4), l2_word(address)};
    endfunction

    static function automatic bit is_directory_address(logic [39:0] address);
      return address[39:12] >= DIRECTORY_PAGE && address[39:12] < region_page(REGIONS);
    endfunction

    static function automatic bit in_some_directory(logic [39:0] address);
      logic [27:0] page;
      page = address[39:12];
      foreach (desc_base[d]) begin
        if (page >= desc_base[d] && page < desc_base[d] + 28'(REGION_PAGES)) begin
          return 1;
        end
      end
      return window_open && window_base && page >= window_value[27:0] && page < window_value[27:0] + 28'(REGION_PAGES);
    endfunction

    static function automatic bit l2_error(logic [39:0] address);
      logic [27:0] offset_pages;
      if (error_dir_region >= 0 && is_directory_address(address)) begin
        offset_pages = address[39:12] - DIRECTORY_PAGE;
        if (int'(offset_pages) / REGION_PAGES == error_dir_region) begin
          return 1;
        end
      end
      foreach (error_leaf_lines[i]) begin
        if (error_leaf_lines[i] == {address[39:3], 3'b000}) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // keys and results

    static function automatic logic [15:0] lane_field(logic [255:0] lanes, int lane);
      return lanes[16 * lane +: 16];
    endfunction

    static function automatic logic [23:0] lane_key(logic [31:0] cfg, logic [15:0] x, logic [15:0] y, logic [15:0] z);
      logic [15:0] tx;
      logic [15:0] ty;
      logic [15:0] tz;
      tx = x >> cfg[7:4];
      ty = y >> cfg[11:8];
      tz = z >> cfg[15:12];
      return {tz[7:0], ty[7:0], tx[7:0]};
    endfunction

    static function automatic bit lane_overflow(logic [31:0] cfg, logic [15:0] x, logic [15:0] y, logic [15:0] z);
      logic [15:0] tx;
      logic [15:0] ty;
      logic [15:0] tz;
      tx = x >> cfg[7:4];
      ty = y >> cfg[11:8];
      tz = z >> cfg[15:12];
      return tx > 255 || ty > 255 || tz > 255;
    endfunction

    static function automatic logic [39:0] directory_address(logic [27:0] base, logic [23:0] key);
      return {base, 12'b0} + {13'b0, key[23:9], 3'b000};
    endfunction

    static function automatic logic [39:0] leaf_line_address(logic [27:0] leaf_page, logic [23:0] key);
      return {leaf_page, 12'b0} + {29'b0, key[8:1], 3'b000};
    endfunction

    static function automatic logic [39:0] leaf_address(int d, logic [23:0] key);
      logic [63:0] entry;
      entry = l2_read(directory_address(desc_base[d], key));
      return leaf_line_address(entry[27:0], key);
    endfunction

    // walk one key through L2
    static function automatic logic [28:0] tile_result(logic [31:0] cfg, logic [27:0] base, logic [23:0] key);
      logic [39:0] address;
      logic [63:0] entry;
      logic [63:0] line;
      logic [31:0] word;
      if (!cfg[0]) begin
        return 0;
      end
      address = directory_address(base, key);
      if (l2_error(address)) begin
        return 0;
      end
      entry = l2_read(address);
      if (!entry[63]) begin
        return 0;
      end
      address = leaf_line_address(entry[27:0], key);
      if (l2_error(address)) begin
        return 0;
      end
      line = l2_read(address);
      word = key[0] ? line[63:32] : line[31:0];
      if (!word[31]) begin
        return 0;
      end
      return word[28:0];
    endfunction

    // split a request into groups
    static function automatic group_list_t form_groups(request_t request, logic [31:0] cfg, logic [27:0] base);
      group_list_t groups;
      logic [23:0] keys[LANES];
      logic [15:0] remaining;
      logic [15:0] members;
      logic [23:0] lead_key;
      logic [28:0] result;
      int lead;
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = lane_key(cfg, lane_field(request.x, lane), lane_field(request.y, lane), lane_field(request.z, lane));
      end
      remaining = request.mask;
      while (remaining != 0) begin
        lead = 0;
        while (!remaining[lead]) begin
          lead++;
        end
        lead_key = keys[lead];
        members = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (remaining[lane] && keys[lane] == lead_key) begin
            members[lane] = 1;
          end
        end
        remaining &= ~members;
        result = tile_result(cfg, base, lead_key);
        groups.push_back('{tag: request.tag, mask: members, resident: result[28], frame: result[27:0]});
      end
      return groups;
    endfunction

    static function automatic int overflow_count(request_t request, logic [31:0] cfg);
      int count;
      count = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (request.mask[lane] && lane_overflow(cfg, lane_field(request.x, lane), lane_field(request.y, lane), lane_field(request.z, lane))) begin
          count++;
        end
      end
      return count;
    endfunction

    static function automatic string group_text(group_t group);
      return $sformatf("tag %02h mask %04h frame %07h resident %0d", group.tag, group.mask, group.frame, group.resident);
    endfunction

    // read a descriptor mid-write
    static function automatic logic [31:0] cfg_after_window(int index);
      if (window_open && window_index == index && !window_base) begin
        return window_value & CFG_BITS;
      end
      return desc_cfg[index];
    endfunction

    static function automatic logic [27:0] base_after_window(int index);
      if (window_open && window_index == index && window_base) begin
        return window_value[27:0];
      end
      return desc_base[index];
    endfunction

    // record an accepted request
    static function automatic void expect_request(int part, request_t request);
      expectation entry;
      int d;
      d = int'(request.desc);
      if (!desc_known[d]) begin
        fail($sformatf("partition %0d: request on descriptor %0d, whose value the bench lost", part, d));
      end
      entry = new;
      entry.request = request;
      entry.accepted = cycle;
      entry.window = -1;
      entry.matched = 0;
      entry.first_valid = -1;
      entry.old_alive = 1;
      entry.new_alive = 0;
      entry.old_groups = form_groups(request, desc_cfg[d], desc_base[d]);
      entry.old_lookups = desc_cfg[d][0] ? entry.old_groups.size() : 0;
      entry.old_overflows = overflow_count(request, desc_cfg[d]);
      entry.after_hold = hold_ended[part] >= window_opened;
      if (window_open && window_index == d) begin
        entry.window = window_number;
        entry.new_alive = 1;
        entry.new_groups = form_groups(request, cfg_after_window(d), base_after_window(d));
        entry.new_lookups = cfg_after_window(d)[0] ? entry.new_groups.size() : 0;
        entry.new_overflows = overflow_count(request, cfg_after_window(d));
      end
      requests_accepted[part]++;
      last_accepted[part] = cycle;
      if (entry.old_groups.size() != 0) begin
        scoreboard[part].push_back(entry);
      end else begin
        count_expectation(entry);
      end
    endfunction

    // add a finished request to the counts
    static function automatic void count_expectation(expectation entry);
      if (entry.old_alive && entry.new_alive && (entry.old_lookups != entry.new_lookups || entry.old_overflows != entry.new_overflows)) begin
        counters_exact = 0;
      end
      if (entry.old_alive) begin
        looked_up_groups += entry.old_lookups;
        overflow_lanes += entry.old_overflows;
      end else begin
        looked_up_groups += entry.new_lookups;
        overflow_lanes += entry.new_overflows;
      end
    endfunction

    // check order around a hold
    static function automatic void close_expectation(expectation entry);
      int w;
      count_expectation(entry);
      w = entry.window;
      if (w < 0) begin
        return;
      end
      if (!window_old_count.exists(w)) begin
        window_old_count[w] = 0;
        window_new_count[w] = 0;
        window_either_count[w] = 0;
      end
      if (entry.old_alive && entry.new_alive) begin
        window_either_count[w]++;
        return;
      end
      // A request accepted before its partition dropped req_ready for the hold was in the
      // pipeline when the hold arrived, so the drain must have finished it under the old value.
      if (!entry.old_alive && !entry.after_hold) begin
        fail($sformatf("descriptor write %0d: a request accepted at cycle %0d, before req_ready fell for the hold, finished under the new descriptor",
                       w, entry.accepted));
      end
      if (entry.old_alive) begin
        window_old_count[w]++;
        if (!window_last_old.exists(w) || entry.accepted > window_last_old[w]) begin
          window_last_old[w] = entry.accepted;
        end
      end else begin
        window_new_count[w]++;
        if (!window_first_new.exists(w) || entry.accepted < window_first_new[w]) begin
          window_first_new[w] = entry.accepted;
        end
      end
      if (window_last_old.exists(w) && window_first_new.exists(w) && window_last_old[w] >= window_first_new[w]) begin
        fail($sformatf("descriptor write %0d: a request accepted at cycle %0d finished under the old descriptor, one accepted at cycle %0d under the new",
                       w, window_last_old[w], window_first_new[w]));
      end
    endfunction

    // check one returned group
    static function automatic void check_group(int part, group_t got, longint valid_since);
      expectation entry;
      bit old_match;
      bit new_match;
      if (model_check && part == 0) begin
        if (model_matched >= model_groups.size()) begin
          fail($sformatf("partition 0 returned group %0d (%s), beyond the %0d of the model's vectors", model_matched, group_text(got), model_groups.size()));
        end
        if (got != model_groups[model_matched]) begin
          fail($sformatf("partition 0 group %0d is %s, the model's vectors give %s", model_matched, group_text(got), group_text(model_groups[model_matched])));
        end
        model_matched++;
      end
      if (scoreboard[part].size() == 0) begin
        fail($sformatf("partition %0d returned a group that no request asked for: %s", part, group_text(got)));
      end
      entry = scoreboard[part][0];
      if (entry.matched == 0 && entry.first_valid < 0) begin
        entry.first_valid = valid_since;
      end
      old_match = entry.old_alive && entry.matched < entry.old_groups.size() && entry.old_groups[entry.matched] == got;
      new_match = entry.new_alive && entry.matched < entry.new_groups.size() && entry.new_groups[entry.matched] == got;
      if (!old_match && !new_match) begin
        $display("partition %0d request tag %02h desc %0d mask %04h accepted at cycle %0d, group %0d",
                 part, entry.request.tag, entry.request.desc, entry.request.mask, entry.accepted, entry.matched);
        for (int lane = 0; lane < LANES; lane++) begin
          $display("  lane %2d x %04h y %04h z %04h", lane, lane_field(entry.request.x, lane), lane_field(entry.request.y, lane),
                   lane_field(entry.request.z, lane));
        end
        if (entry.old_alive && entry.matched < entry.old_groups.size()) begin
          $display("  expected %s", group_text(entry.old_groups[entry.matched]));
        end
        if (entry.new_alive && entry.matched < entry.new_groups.size()) begin
          $display("  expected under the new descriptor %s", group_text(entry.new_groups[entry.matched]));
        end
        fail($sformatf("partition %0d group mismatch: got %s", part, group_text(got)));
      end
      if (entry.matched == 0) begin
        hit_latency[part] = int'(entry.first_valid - 1 - entry.accepted);
      end
      entry.old_alive = old_match;
      entry.new_alive = new_match;
      entry.matched++;
      last_progress = cycle;
      groups_done[part]++;
      if ((entry.old_alive && entry.matched == entry.old_groups.size()) || (entry.new_alive && entry.matched == entry.new_groups.size())) begin
        close_expectation(entry);
        void'(scoreboard[part].pop_front());
      end
    endfunction

    // request generation

    static function automatic int random_below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'($urandom_range(limit - 1, 0));
    endfunction

    static function automatic bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    static function automatic logic [15:0] coordinate(int tile, logic [3:0] shift, bit at_edge);
      logic [31:0] value;
      logic [31:0] low_bits;
      low_bits = (32'd1 << shift) - 1;
      value = 32'(tile) << shift;
      if (at_edge) begin
        value = value | (chance(50) ? low_bits : 32'd0);
      end else begin
        value = value | (32'($urandom) & low_bits);
      end
      return value[15:0];
    endfunction

    static function automatic void place_lane(inout request_t request, input int lane, input logic [31:0] cfg, input logic [23:0] key);
      request.x[16 * lane +: 16] = coordinate(int'(key[7:0]), cfg[7:4], 0);
      request.y[16 * lane +: 16] = coordinate(int'(key[15:8]), cfg[11:8], 0);
      request.z[16 * lane +: 16] = coordinate(int'(key[23:16]), cfg[15:12], 0);
    endfunction

    static function automatic int pick_descriptor(int count, bit allow_invalid);
      int d;
      for (int attempt = 0; attempt < 32; attempt++) begin
        d = (allow_invalid && chance(invalid_pct)) ? 15 : random_below(count);
        if (desc_known[d] && !desc_blocked[d]) begin
          return d;
        end
      end
      return -1;
    endfunction

    static function automatic logic [15:0] random_mask();
      logic [15:0] mask;
      if (chance(empty_pct)) begin
        return 0;
      end
      if (!chance(sparse_pct)) begin
        return 16'hFFFF;
      end
      mask = 16'($urandom);
      return mask;
    endfunction

    // make lanes near one tile
    static function automatic bit random_request(inout request_t request, input logic [7:0] tag, input bit at_edges);
      int d;
      logic [31:0] cfg;
      int base_tz;
      int base_ty;
      int base_tx;
      int hot;
      int tx;
      int ty;
      int tz;
      d = pick_descriptor(random_descs, 1);
      if (d < 0) begin
        return 0;
      end
      cfg = desc_cfg[d];
      base_tz = random_below(span_tz);
      base_ty = random_below(span_ty);
      base_tx = random_below(span_tx);

      // reach every key bit now and then
      if (chance(far_pct)) begin
        base_tz = random_below(256);
        base_ty = random_below(255);
        base_tx = random_below(253);
      end

      // revisit a few hot tiles
      if (!hot_ready) begin
        foreach (hot_tiles[i]) begin
          hot_tiles[i][0] = random_below(random_descs);
          hot_tiles[i][1] = random_below(span_tz);
          hot_tiles[i][2] = random_below(span_ty);
          hot_tiles[i][3] = random_below(span_tx);
        end
        hot_ready = 1;
      end
      if (d != 15 && chance(hot_pct)) begin
        hot = random_below(6);
        if (desc_known[hot_tiles[hot][0]] && !desc_blocked[hot_tiles[hot][0]]) begin
          d = hot_tiles[hot][0];
          cfg = desc_cfg[d];
          base_tz = hot_tiles[hot][1];
          base_ty = hot_tiles[hot][2];
          base_tx = hot_tiles[hot][3];
        end
      end
      request.desc = 4'(d);
      request.tag = tag;
      request.mask = random_mask();
      for (int lane = 0; lane < LANES; lane++) begin
        tz = base_tz;
        ty = base_ty + random_below(2);
        tx = base_tx + random_below(4);
        if (chance(overflow_pct)) begin
          tx = tx + 256 * (1 + random_below(3));
        end
        request.x[16 * lane +: 16] = coordinate(tx, cfg[7:4], at_edges);
        request.y[16 * lane +: 16] = coordinate(ty, cfg[11:8], at_edges);
        request.z[16 * lane +: 16] = coordinate(tz, cfg[15:12], at_edges);
      end
      return 1;
    endfunction

    // make overflowing lanes
    static function automatic bit overflow_request(inout request_t request, input logic [7:0] tag);
      int d;
      logic [31:0] cfg;
      int tile;
      d = pick_descriptor(random_descs, 1);
      if (d < 0) begin
        return 0;
      end
      cfg = desc_cfg[d];
      request.desc = 4'(d);
      request.tag = tag;
      request.mask = random_mask();
      for (int lane = 0; lane < LANES; lane++) begin
        tile = random_below(4);
        request.x[16 * lane +: 16] = coordinate(tile + (chance(40) ? 256 * random_below(64) : 0), cfg[7:4], 0);
        request.y[16 * lane +: 16] = coordinate(random_below(2) + (chance(20) ? 256 * random_below(64) : 0), cfg[11:8], 0);
        request.z[16 * lane +: 16] = coordinate(chance(20) ? 256 * random_below(256) : 0, cfg[15:12], 0);
      end
      return 1;
    endfunction

    // make a request of warm tiles
    static function automatic bit hit_request(int part, inout request_t request, input logic [7:0] tag, input int miss_pct);
      logic [23:0] keys[4];
      logic [31:0] cfg;
      int line;
      int count;
      cfg = desc_cfg[part];
      request.desc = 4'(part);
      request.tag = tag;
      request.mask = 16'hFFFF;
      count = 1 << random_below(3);
      for (int group = 0; group < 4; group++) begin
        keys[group] = hit_keys[part][random_below(hit_keys[part].size())];
        if (chance(miss_pct)) begin
          line = fresh_line[part] % 255;
          fresh_line[part]++;
          keys[group] = {8'd0, mixed_ty[part] + 8'(line >> 7), 7'(line), 1'(random_below(2))};
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        place_lane(request, lane, cfg, keys[(lane + random_below(2)) % count]);
      end
      return 1;
    endfunction

    // make sixteen fresh lines
    static function automatic bit walk_request(int part, inout request_t request, input logic [7:0] tag);
      logic [31:0] cfg;
      int line;
      cfg = desc_cfg[part];
      request.desc = 4'(part);
      request.tag = tag;
      request.mask = 16'hFFFF;
      for (int lane = 0; lane < LANES; lane++) begin
        line = fresh_line[part] % 255;
        fresh_line[part]++;
        place_lane(request, lane, cfg, {8'd0, walk_ty[part] + 8'(line >> 7), 7'(line), 1'(random_below(2))});
      end
      return 1;
    endfunction

    static function automatic bit next_request(int part, inout request_t request, input logic [7:0] tag);
      case (traffic_kind[part])
        TRAFFIC_HITS: return hit_request(part, request, tag, 0);
        TRAFFIC_MIXED: return hit_request(part, request, tag, mixed_miss_pct);
        TRAFFIC_WALKS: return walk_request(part, request, tag);
        TRAFFIC_EDGES: return random_request(request, tag, 1);
        TRAFFIC_OVERFLOW: return overflow_request(request, tag);
        default: return random_request(request, tag, 0);
      endcase
    endfunction

    // make lines under a new entry
    static function automatic request_t distinct_request(int d, int block, logic [7:0] tag);
      request_t request;
      logic [31:0] cfg;
      cfg = desc_cfg[d];
      request.desc = 4'(d);
      request.tag = tag;
      request.mask = 16'hFFFF;
      for (int lane = 0; lane < LANES; lane++) begin
        place_lane(request, lane, cfg, {15'(block), 1'b0, 4'(lane), 3'(random_below(8)), 1'(random_below(2))});
      end
      return request;
    endfunction

    // make lanes on one key
    static function automatic request_t same_key_request(int d, logic [7:0] tag, logic [23:0] key);
      logic [23:0] keys[LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = key;
      end
      return keyed_request(d, tag, 16'hFFFF, keys);
    endfunction

    // make lanes on given keys
    static function automatic request_t keyed_request(int d, logic [7:0] tag, logic [15:0] mask, logic [23:0] keys[LANES]);
      request_t request;
      request.desc = 4'(d);
      request.tag = tag;
      request.mask = mask;
      for (int lane = 0; lane < LANES; lane++) begin
        place_lane(request, lane, desc_cfg[d], keys[lane]);
      end
      return request;
    endfunction

    // register bus and run steps

    static task automatic wait_cycles(int count);
      repeat (count) @(core_tick);
    endtask

    static task automatic wait_until(longint when);
      while (cycle < when) begin
        @(core_tick);
      end
    endtask

    // present a request and wait for it
    static task automatic send_request(int part, request_t request, output longint accepted);
      longint count;
      count = requests_accepted[part];
      send_queue[part].push_back(request);
      while (requests_accepted[part] == count) begin
        @(core_tick);
      end
      accepted = last_accepted[part];
    endtask

    static function automatic int queue_access(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size);
      int ticket;
      ticket = ahb_tickets;
      ahb_tickets++;
      ahb_queue.push_back('{write: write, address: address, data: data, size: size, ticket: ticket, first: 0, started: 0});
      return ticket;
    endfunction

    static task automatic wait_access(int ticket, output int status, output logic [31:0] data);
      longint start;
      start = cycle;
      while (!ahb_status.exists(ticket)) begin
        if (cycle - start > 4000) begin
          fail($sformatf("AHB access %0d got no response in 4000 cycles", ticket));
        end
        @(core_tick);
      end
      status = ahb_status[ticket];
      data = ahb_rdata[ticket];
    endtask

    static task automatic access(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size, output int status, output logic [31:0] rdata);
      wait_access(queue_access(write, address, data, size), status, rdata);
    endtask

    static task automatic write_register(logic [11:0] address, logic [31:0] data);
      int status;
      logic [31:0] rdata;
      access(1, address, data, 3'd2, status, rdata);
      if (status != AHB_OKAY) begin
        fail($sformatf("write of %08h to %03h ended with response %0d", data, address, status));
      end
    endtask

    static task automatic read_register(logic [11:0] address, output logic [31:0] data);
      int status;
      access(0, address, 0, 3'd2, status, data);
      if (status != AHB_OKAY) begin
        fail($sformatf("read of %03h ended with response %0d", address, status));
      end
    endtask

    static task automatic expect_register(logic [11:0] address, logic [31:0] value, string name);
      logic [31:0] data;
      read_register(address, data);
      if (data != value) begin
        fail($sformatf("%s reads %08h, expected %08h", name, data, value));
      end
    endtask

    static task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
      int status;
      logic [31:0] data;
      access(write, address, 32'hFFFF_FFFF, size, status, data);
      if (status != AHB_ERROR) begin
        fail($sformatf("%s got response %0d, expected ERROR", what, status));
      end
    endtask

    static function automatic logic [11:0] cfg_address(int d);
      return REG_DESC + 12'(8 * d);
    endfunction

    static function automatic logic [11:0] base_address(int d);
      return REG_DESC + 12'(8 * d + 4);
    endfunction

    static task automatic set_descriptor(int d, logic [31:0] cfg, logic [27:0] base);
      write_register(cfg_address(d), cfg);
      write_register(base_address(d), {4'b0, base});
    endtask

    // program the default descriptors
    static task automatic program_descriptors(int count, int first_region);
      $display("cycle %0d: programming %0d descriptors", cycle, count + 1);
      for (int d = 0; d < count; d++) begin
        set_descriptor(d, CFG_DEFAULT, region_page(first_region + d));
      end
      write_register(cfg_address(15), CFG_DEFAULT & ~32'd1);
    endtask

    static task automatic traffic(bit on, traffic_t kind);
      for (int p = 0; p < PARTS; p++) begin
        traffic_on[p] = on;
        traffic_kind[p] = kind;
      end
    endtask

    static task automatic wait_unused(int d);
      bit used;
      do begin
        used = 0;
        for (int p = 0; p < PARTS; p++) begin
          if (presenting[p] && presented_desc[p] == 4'(d)) begin
            used = 1;
          end
          foreach (send_queue[p][i]) begin
            if (send_queue[p][i].desc == 4'(d)) begin
              used = 1;
            end
          end
        end
        if (used) begin
          @(core_tick);
        end
      end while (used);
    endtask

    // wait for every request
    static task automatic drain(string what, int limit = 0, bit quiet = 0);
      bit busy;
      longint start;
      start = cycle;
      do begin
        if (limit > 0 && cycle - start > limit) begin
          fail($sformatf("%s did not drain in %0d cycles", what, limit));
        end
        busy = outstanding != 0;
        for (int p = 0; p < PARTS; p++) begin
          if (scoreboard[p].size() != 0 || send_queue[p].size() != 0 || presenting[p]) begin
            busy = 1;
          end
        end
        if (busy) begin
          @(core_tick);
        end
      end while (busy);
      if (!quiet) begin
        $display("cycle %0d: drained %s in %0d cycles", cycle, what, cycle - start);
      end
    endtask

    // compare the design's counters
    static task automatic check_counters();
      logic [31:0] hits;
      logic [31:0] misses;
      logic [31:0] value;
      read_register(REG_HIT_COUNT, hits);
      read_register(REG_MISS_COUNT, misses);
      $display("cycle %0d: HIT_COUNT %0d MISS_COUNT %0d WALK_COUNT expected %0d, %0d directory and %0d leaf reads, %0d error beats", cycle,
               hits, misses, new_walks, directory_reads, leaf_reads, error_beats);
      if (counters_exact) begin
        if (hits + misses != 32'(looked_up_groups)) begin
          fail($sformatf("HIT_COUNT + MISS_COUNT is %0d, but %0d groups of valid descriptors were returned", hits + misses, looked_up_groups));
        end
        expect_register(REG_OVERFLOW_COUNT, 32'(overflow_lanes), "OVERFLOW_COUNT");
      end else begin
        $display("cycle %0d: hit, miss and overflow counts not compared, since requests met a descriptor write", cycle);
      end
      expect_register(REG_WALK_COUNT, 32'(new_walks), "WALK_COUNT");
      expect_register(REG_AXI_ERROR_COUNT, 32'(error_beats), "AXI_ERROR_COUNT");
      read_register(REG_STATUS, value);
      if (value[4:0] != 0 || value[31:5] != 0) begin
        fail($sformatf("STATUS reads %08h with nothing outstanding", value));
      end
    endtask

    static task automatic finish_run();
      longint reads;
      traffic(0, TRAFFIC_RANDOM);
      drain("the last requests");

      // check that idle stays idle
      reads = leaf_reads + directory_reads;
      wait_cycles(50);
      if (leaf_reads + directory_reads != reads) begin
        fail("reads were issued with no request waiting");
      end
      $display("cycle %0d: %s done", cycle, test_name);
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage

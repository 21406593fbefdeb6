--- a/tb/stt_tb_pkg.sv
+++ b/tb/stt_tb_pkg.sv
@@ -166,6 +166,7 @@
   longint groups_done[PARTS];
   longint looked_up_groups;
   longint overflow_lanes;
+  longint overflow_groups;
   bit counters_exact;
   int hit_latency[PARTS];
   longint ready_low_cycles[PARTS];
@@ -287,6 +288,7 @@
     end
     looked_up_groups = 0;
     overflow_lanes = 0;
+    overflow_groups = 0;
     counters_exact = 1;
     leaf_reads = 0;
     directory_reads = 0;
@@ -445,9 +447,11 @@
     endfunction
 
     // split a request into groups
+    // Active overflow lanes form one group of their own, which returns frame zero.
     static function automatic group_list_t form_groups(request_t request, logic [31:0] cfg, logic [27:0] base);
       group_list_t groups;
       logic [23:0] keys[LANES];
+      bit overflow[LANES];
       logic [15:0] remaining;
       logic [15:0] members;
       logic [23:0] lead_key;
@@ -455,6 +459,7 @@
       int lead;
       for (int lane = 0; lane < LANES; lane++) begin
         keys[lane] = lane_key(cfg, lane_field(request.x, lane), lane_field(request.y, lane), lane_field(request.z, lane));
+        overflow[lane] = lane_overflow(cfg, lane_field(request.x, lane), lane_field(request.y, lane), lane_field(request.z, lane));
       end
       remaining = request.mask;
       while (remaining != 0) begin
@@ -465,17 +470,40 @@
         lead_key = keys[lead];
         members = 0;
         for (int lane = 0; lane < LANES; lane++) begin
-          if (remaining[lane] && keys[lane] == lead_key) begin
+          if (remaining[lane] && (overflow[lead] ? overflow[lane] : !overflow[lane] && keys[lane] == lead_key)) begin
             members[lane] = 1;
           end
         end
         remaining &= ~members;
-        result = tile_result(cfg, base, lead_key);
+        result = overflow[lead] ? '0 : tile_result(cfg, base, lead_key);
         groups.push_back('{tag: request.tag, mask: members, resident: result[28], frame: result[27:0]});
       end
       return groups;
     endfunction
 
+    // count the groups that are looked up, one for each key of the in-range lanes
+    static function automatic int lookup_count(request_t request, logic [31:0] cfg);
+      logic [23:0] keys[$];
+      logic [23:0] key;
+      bit known;
+      if (!cfg[0]) begin
+        return 0;
+      end
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (request.mask[lane] && !lane_overflow(cfg, lane_field(request.x, lane), lane_field(request.y, lane), lane_field(request.z, lane))) begin
+          key = lane_key(cfg, lane_field(request.x, lane), lane_field(request.y, lane), lane_field(request.z, lane));
+          known = 0;
+          foreach (keys[k]) begin
+            known |= keys[k] == key;
+          end
+          if (!known) begin
+            keys.push_back(key);
+          end
+        end
+      end
+      return keys.size();
+    endfunction
+
     static function automatic int overflow_count(request_t request, logic [31:0] cfg);
       int count;
       count = 0;
@@ -523,14 +551,14 @@
       entry.old_alive = 1;
       entry.new_alive = 0;
       entry.old_groups = form_groups(request, desc_cfg[d], desc_base[d]);
-      entry.old_lookups = desc_cfg[d][0] ? entry.old_groups.size() : 0;
+      entry.old_lookups = lookup_count(request, desc_cfg[d]);
       entry.old_overflows = overflow_count(request, desc_cfg[d]);
       entry.after_hold = hold_ended[part] >= window_opened;
       if (window_open && window_index == d) begin
         entry.window = window_number;
         entry.new_alive = 1;
         entry.new_groups = form_groups(request, cfg_after_window(d), base_after_window(d));
-        entry.new_lookups = cfg_after_window(d)[0] ? entry.new_groups.size() : 0;
+        entry.new_lookups = lookup_count(request, cfg_after_window(d));
         entry.new_overflows = overflow_count(request, cfg_after_window(d));
       end
       requests_accepted[part]++;
@@ -550,9 +578,11 @@
       if (entry.old_alive) begin
         looked_up_groups += entry.old_lookups;
         overflow_lanes += entry.old_overflows;
+        overflow_groups += entry.old_overflows != 0;
       end else begin
         looked_up_groups += entry.new_lookups;
         overflow_lanes += entry.new_overflows;
+        overflow_groups += entry.new_overflows != 0;
       end
     endfunction
 
--- a/tb/stt_tb.sv
+++ b/tb/stt_tb.sv
@@ -562,9 +562,252 @@
       fail("no lane overflowed");
     end
     bench::check_counters();
+    eco_cases();
+    eco_behind_miss();
+    eco_stalls();
+    eco_core_reset();
     bench::finish_run();
   endtask
 
+  // replay the ECO cases one request at a time
+  task automatic eco_cases();
+    logic [799:0] lines[64];
+    logic [55:0] groups[256];
+    request_t requests[$];
+    logic [31:0] overflow_before;
+    logic [31:0] overflow_after;
+    logic [31:0] hits_before;
+    logic [31:0] hits_after;
+    logic [31:0] misses_before;
+    logic [31:0] misses_after;
+    logic [31:0] walks_before;
+    logic [31:0] walks_after;
+    longint reads;
+    int lookups;
+    int first;
+    for (int i = 0; i < 64; i++) begin
+      lines[i] = {4'hF, 796'b0};
+    end
+    for (int i = 0; i < 256; i++) begin
+      groups[i] = {3'b111, 53'b0};
+    end
+    $readmemh("tests/cases/eco_cases_requests.memh", lines);
+    $readmemh("tests/cases/eco_cases_groups.memh", groups);
+    model_groups.delete();
+    for (int i = 0; i < 256 && groups[i][55:53] == 0; i++) begin
+      model_groups.push_back(groups[i][52:0]);
+    end
+    for (int i = 0; i < 64 && lines[i][799:796] == 0; i++) begin
+      requests.push_back(lines[i][795:0]);
+    end
+    if (requests.size() == 0 || model_groups.size() == 0) begin
+      fail("the ECO case files are missing or empty");
+    end
+    $display("cycle %0d: %0d ECO cases in partition 0, %0d groups", cycle, requests.size(), model_groups.size());
+    model_matched = 0;
+    model_check = 1;
+
+    foreach (requests[i]) begin
+      bench::read_register(REG_OVERFLOW_COUNT, overflow_before);
+      bench::read_register(REG_HIT_COUNT, hits_before);
+      bench::read_register(REG_MISS_COUNT, misses_before);
+      bench::read_register(REG_WALK_COUNT, walks_before);
+      reads = leaf_reads + directory_reads;
+      first = model_matched;
+      send_queue[0].push_back(requests[i]);
+      bench::drain("an ECO case", 500, 1);
+      bench::read_register(REG_OVERFLOW_COUNT, overflow_after);
+      bench::read_register(REG_HIT_COUNT, hits_after);
+      bench::read_register(REG_MISS_COUNT, misses_after);
+      bench::read_register(REG_WALK_COUNT, walks_after);
+      lookups = bench::lookup_count(requests[i], desc_cfg[requests[i].desc]);
+      $display("cycle %0d: ECO case %02h, mask %04h on descriptor %0d: %0d groups, %0d looked up, %0d overflow lanes", cycle, requests[i].tag,
+               requests[i].mask, requests[i].desc, model_matched - first, lookups, overflow_after - overflow_before);
+
+      // check the counts and that skipped groups stay off L2
+      if (overflow_after - overflow_before != 32'(bench::overflow_count(requests[i], desc_cfg[requests[i].desc]))) begin
+        fail($sformatf("OVERFLOW_COUNT rose by %0d for ECO case %02h", overflow_after - overflow_before, requests[i].tag));
+      end
+      if (hits_after - hits_before + misses_after - misses_before != 32'(lookups)) begin
+        fail($sformatf("HIT_COUNT and MISS_COUNT rose by %0d for ECO case %02h, which has %0d groups to look up", hits_after - hits_before + misses_after
+                       - misses_before, requests[i].tag, lookups));
+      end
+      if (lookups == 0 && (leaf_reads + directory_reads != reads || walks_after != walks_before)) begin
+        fail($sformatf("ECO case %02h has no group to look up, but L2 was read", requests[i].tag));
+      end
+    end
+    if (model_matched != model_groups.size()) begin
+      fail($sformatf("partition 0 returned %0d of the %0d groups of the ECO cases", model_matched, model_groups.size()));
+    end
+    model_check = 0;
+  endtask
+
+  // hold overflow groups behind a miss whose walk is slow
+  task automatic eco_behind_miss();
+    request_t request;
+    logic [23:0] key;
+    logic [39:0] leaf;
+    logic [15:0] x;
+    longint done;
+    longint start;
+    longint returned;
+    key = {8'd165, 8'd200, 8'd40};
+    leaf = bench::leaf_address(0, key);
+    slow_lines.push_back(leaf);
+    slow_latency = 150;
+    $display("cycle %0d: overflow groups of partition 0 behind a miss on line %06h, whose walk takes %0d cycles", cycle, key[23:1], slow_latency);
+
+    // Lanes 0 to 3 and 8 to 11 miss on the two keys of one line. The others
+    // overflow into those truncated keys, and their group must wait behind the miss.
+    request = '0;
+    request.desc = 4'd0;
+    request.tag = 8'hD0;
+    request.mask = 16'hFFFF;
+    for (int lane = 0; lane < LANES; lane++) begin
+      x = 16'(key[7:0] ^ 8'(lane / 8)) << 2;
+      if (lane % 8 >= 4) begin
+        x = 16'(256 * (1 + lane % 3) + (key[7:0] ^ 8'(lane / 8))) << 2;
+      end
+      request.x[16 * lane +: 16] = x;
+      request.y[16 * lane +: 16] = 16'(key[15:8]) << 2;
+      request.z[16 * lane +: 16] = 16'(key[23:16]);
+    end
+    done = groups_done[0];
+    start = cycle;
+    send_queue[0].push_back(request);
+
+    // follow with a request of overflow lanes only and one of an in-range key
+    request.tag = 8'hD1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      request.x[16 * lane +: 16] = 16'h0400 + 16'(lane);
+    end
+    send_queue[0].push_back(request);
+    send_queue[0].push_back(bench::same_key_request(0, 8'hD2, 24'h000001));
+    while (!beat_cycle.exists(longint'(leaf))) begin
+      if (cycle - start > 400) begin
+        fail("the slow line was not read, so its group did not miss");
+      end
+      @(core_tick);
+    end
+    if (groups_done[0] != done) begin
+      fail($sformatf("partition 0 returned %0d groups before the miss ahead of them was resolved", groups_done[0] - done));
+    end
+    bench::drain("the groups behind the miss", 400, 1);
+    returned = groups_done[0] - done;
+    slow_lines.delete();
+    $display("cycle %0d: %0d groups returned in order, none before the miss's beat %0d cycles after the first request", cycle, returned,
+             beat_cycle[longint'(leaf)] - start);
+    bench::check_counters();
+  endtask
+
+  // run overflow traffic against grp_ready stalls
+  task automatic eco_stalls();
+    longint skipped;
+    skipped = overflow_groups;
+    latency_min = 10;
+    latency_max = 40;
+    ready_pct = 50;
+    stall_pct = 4;
+    stall_length = 20;
+    $display("cycle %0d: overflow traffic with grp_ready stalls", cycle);
+    bench::traffic(1, TRAFFIC_OVERFLOW);
+    bench::wait_cycles(300);
+    ready_held[0] = 1;
+    bench::wait_cycles(60);
+    if (!grp_valid[0]) begin
+      fail("partition 0 shows no group while grp_ready is held low");
+    end
+    ready_held[0] = 0;
+    bench::wait_cycles(300);
+    bench::traffic(0, TRAFFIC_OVERFLOW);
+    bench::drain("overflow traffic with stalls");
+    ready_pct = 80;
+    stall_pct = 0;
+    $display("cycle %0d: %0d overflow groups returned under stalls", cycle, overflow_groups - skipped);
+    if (overflow_groups == skipped) begin
+      fail("no overflow group was returned under stalls");
+    end
+    bench::check_counters();
+  endtask
+
+  // find the place of a request's overflow group, -1 if it has none
+  function automatic int overflow_group(expectation entry);
+    logic [31:0] cfg;
+    request_t request;
+    request = entry.request;
+    cfg = desc_cfg[request.desc];
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (request.mask[lane] && bench::lane_overflow(cfg, bench::lane_field(request.x, lane), bench::lane_field(request.y, lane),
+                                                     bench::lane_field(request.z, lane))) begin
+        foreach (entry.old_groups[i]) begin
+          if (entry.old_groups[i].mask[lane]) begin
+            return i;
+          end
+        end
+      end
+    end
+    return -1;
+  endfunction
+
+  // reset the core with overflow groups outstanding
+  task automatic eco_core_reset();
+    int waiting;
+    request_t request;
+    latency_min = 30;
+    latency_max = 50;
+    ready_pct = 60;
+    $display("cycle %0d: overflow traffic before a core reset", cycle);
+    bench::traffic(1, TRAFFIC_OVERFLOW);
+    bench::wait_cycles(200);
+
+    // wait for an overflow group still to come
+    waiting = 0;
+    for (int poll = 0; poll < 200 && waiting == 0; poll++) begin
+      bench::wait_cycles(1);
+      for (int p = 0; p < PARTS; p++) begin
+        foreach (scoreboard[p][i]) begin
+          waiting += scoreboard[p][i].matched <= overflow_group(scoreboard[p][i]);
+        end
+      end
+    end
+    if (waiting == 0) begin
+      fail("no overflow group was outstanding before the core reset");
+    end
+    bench::traffic(0, TRAFFIC_OVERFLOW);
+    $display("cycle %0d: core reset with %0d overflow groups outstanding", cycle, waiting);
+    assert_core_reset();
+    bench::wait_cycles(12);
+
+    // Requests from the first cycle after the reset find every descriptor
+    // cleared, invalid with zero shifts, so a coordinate above 255 overflows.
+    release_core_reset();
+    for (int p = 0; p < PARTS; p++) begin
+      for (int r = 0; r < 2; r++) begin
+        request = '0;
+        request.desc = 4'(p + 8 * r);
+        request.tag = 8'hE0 + 8'(r);
+        request.mask = 16'hFFFF;
+        for (int lane = 0; lane < LANES; lane++) begin
+          request.x[16 * lane +: 16] = lane % 3 == 0 ? 16'h0100 * 16'(1 + lane) : 16'(lane % 4);
+        end
+        send_queue[p].push_back(request);
+      end
+    end
+    bench::drain("the overflow requests after the core reset", 1000);
+    bench::check_counters();
+
+    // run on programmed tables again
+    bench::program_descriptors(8, 0);
+    bench::set_descriptor(1, 32'h0000_0001, bench::region_page(1));
+    $display("cycle %0d: overflow traffic after the core reset", cycle);
+    bench::traffic(1, TRAFFIC_OVERFLOW);
+    bench::wait_cycles(400);
+    bench::traffic(0, TRAFFIC_OVERFLOW);
+    ready_pct = 80;
+    bench::drain("overflow traffic after the core reset");
+    bench::check_counters();
+  endtask
+
   // read OVERFLOW_COUNT around single requests
   task automatic count_single_overflows();
     request_t requests[$];
@@ -1238,7 +1481,6 @@
     bench::set_descriptor(9, shapes[0], bench::region_page(9));
     latency_min = 10;
     latency_max = 20;
-    first_window = window_number;
     $display("cycle %0d: twelve shape writes swept across a request stream in partition 3", cycle);
 
     // Lanes two apart form eight groups under shift 2 and four under shift 3, so
@@ -1255,6 +1497,13 @@
       send_queue[3].push_back(request);
     end
     bench::wait_cycles(100);
+
+    // Open the sweep with a write of the same shape, which is not counted.
+    // Partition 3 then refills its port right after each counted write's
+    // release, instead of taking a request only every eighth cycle, and a
+    // hold that arrives in such a gap finds no request of the old shape.
+    bench::write_register(bench::cfg_address(9), shapes[0]);
+    first_window = window_number;
     for (int w = 0; w < 12; w++) begin
       bench::wait_cycles(w);
       bench::write_register(bench::cfg_address(9), shapes[(w + 1) % 2]);
@@ -1522,7 +1771,7 @@
       groups[i] = {3'b111, 53'b0};
     end
     $readmemh("tests/cases/model_requests.memh", lines);
-    $readmemh("tests/cases/model_groups.memh", groups);
+    $readmemh("tests/cases/eco_groups.memh", groups);
     model_groups.delete();
     for (int i = 0; i < 16384 && groups[i][55:53] == 0; i++) begin
       model_groups.push_back(groups[i][52:0]);

// Leaf and directory lookup

module stt_lookup
  import stt_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic                  group_valid,
  input  logic [LANES-1:0]      group_mask,
  input  logic [KEY_W-1:0]      group_key,
  input  logic [DESC_W-1:0]     group_desc,
  input  logic [TAG_W-1:0]      group_tag,
  input  logic                  group_skip,
  output logic                  lookup_stall,

  input  logic                  walk_done_valid,
  input  logic [DESC_W-1:0]     walk_done_desc,
  input  logic [LINE_W-1:0]     walk_done_key,
  input  logic                  done_valid,
  input  logic [DESC_W-1:0]     done_desc,
  input  logic [LINE_W-1:0]     done_line,
  input  logic [63:0]           done_data,
  input  logic                  done_error,

  output logic [DESC_W-1:0]     probe_desc,
  output logic [LINE_W-1:0]     probe_line,
  input  logic                  probe_hit,
  input  logic [63:0]           probe_data,
  input  logic                  fill_push_taken,
  input  logic [1:0]            fill_count,
  input  logic [DESC_W-1:0]     fill_desc,
  input  logic [LINE_W-1:0]     fill_line,
  input  logic [63:0]           fill_data,
  input  logic                  fill_dir_fill,
  input  logic [PAGE_W-1:0]     fill_leaf_base,
  output logic                  fill_pop,

  input  logic                  sweep_request,
  input  logic                  sweep_active,
  input  logic [SET_W-1:0]      sweep_row,
  output logic                  sweep_ready,

  output logic [3:0]            data_ce,
  output logic [3:0]            data_we,
  output logic [SET_W-1:0]      data_addr,
  output logic [63:0]           data_wdata,
  input  logic [4*64-1:0]       data_rdata,
  output logic [1:0]            tag_ce,
  output logic [1:0]            tag_we,
  output logic [SET_W-1:0]      tag_addr,
  output logic [63:0]           tag_wdata,
  input  logic [2*64-1:0]       tag_rdata,
  output logic                  dir_ce,
  output logic                  dir_we,
  output logic [DIR_SET_W-1:0]  dir_addr,
  output logic [63:0]           dir_wdata,
  input  logic [63:0]           dir_rdata,

  output logic [DESC_W-1:0]     next_desc,
  output logic [LINE_W-1:0]     next_line,

  output logic                  result_valid,
  output logic                  result_resolved,
  output logic [PAGE_W:0]       result_payload,
  output logic [KEY_W-1:0]      result_key,
  output logic [DESC_W-1:0]     result_desc,
  output logic [LANES-1:0]      result_mask,
  output logic [TAG_W-1:0]      result_tag,

  output logic                  lookup_hit,
  output logic                  lookup_miss,
  output logic                  lookup_empty
);

  // Cache tag: {valid, descriptor, key[23:9]}, two ways in each tag row
  localparam int TAG_ENTRY_W = 1 + DESC_W + CTAG_W;
  localparam int RESULT_W = FRAME_W + 1;

  // Return {resident, frame} of a leaf entry, zero when it is not valid
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [RESULT_W-1:0] leaf_result(input logic [31:0] entry);
    return entry[31] ? {entry[28], entry[FRAME_W-1:0]} : '0;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic                    stall_q;
  logic                    fill_write;
  logic [1:0]              victim_pointer;

  logic                    p4_valid;
  logic                    p4_skip;
  logic [KEY_W-1:0]        p4_key;
  logic [DESC_W-1:0]       p4_desc;
  logic [LANES-1:0]        p4_mask;
  logic [TAG_W-1:0]        p4_tag;
  logic                    p4_done_match;
  logic [63:0]             early_line;
  logic [31:0]             early_entry;

  logic                    p5_valid;
  logic                    p5_skip;
  logic [KEY_W-1:0]        p5_key;
  logic [DESC_W-1:0]       p5_desc;
  logic [LANES-1:0]        p5_mask;
  logic [TAG_W-1:0]        p5_tag;
  logic                    p5_early_hit;
  logic [RESULT_W-1:0]     p5_early_result;

  logic [TAG_ENTRY_W-1:0]  way_tag [4];
  logic [TAG_ENTRY_W-1:0]  lookup_tag;
  logic [TAG_ENTRY_W-1:0]  fill_tag;
  logic [TAG_ENTRY_W-1:0]  compare_tag;
  logic [3:0]              way_match;
  logic [RESULT_W-1:0]     way_result [4];
  logic [RESULT_W-1:0]     cache_result;
  logic                    cache_hit;
  logic                    looked_up;
  logic                    take_cache;
  logic                    p5_done_match;
  logic [31:0]             done_entry;
  logic [RESULT_W-1:0]     done_result;
  logic                    early_resolved;
  logic                    dir_hit;
  logic [RESULT_W-1:0]     early_payload;

  logic                    lookup_read;
  logic                    port_free;
  logic [1:0]              unread;
  logic [1:0]              unread_next;
  logic                    fill_start;
  logic                    stall_next;
  logic                    sweep_directory;
  logic [3:0]              free_way;
  logic [1:0]              victim;
  logic                    victim_by_pointer;
  logic [63:0]             victim_row;
  logic [63:0]             fill_row;

  // Load P4
  assign lookup_stall = stall_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= group_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (group_valid) begin
      p4_skip <= group_skip;
      p4_key <= group_key;
      p4_desc <= group_desc;
      p4_mask <= group_mask;
      p4_tag <= group_tag;
    end
  end

  // Compare P4 with the fill buffer and the registered completion
  // The group reads the tags after these fills were taken but maybe before
  // they are written, so it takes its result from here.
  assign probe_desc = p4_desc;
  assign probe_line = p4_key[KEY_W-1:1];
  assign next_desc = p4_desc;
  assign next_line = p4_key[KEY_W-1:1];
  assign p4_done_match = done_valid
                       & (done_desc == p4_desc)
                       & (done_line == p4_key[KEY_W-1:1]);
  assign early_line = p4_done_match ? (done_error ? '0 : done_data) : probe_data;
  assign early_entry = p4_key[0] ? early_line[63:32] : early_line[31:0];

  // Load P5
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      p5_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
    end
  end

  // Copy P4 into P5
  // P4 holds its fields while idle, so P5 needs no enable, which keeps the
  // fan-out of p4_valid low. The completion at the pins is compared with P4
  // here because the completion register shows it to P5 in the next cycle.
  always_ff @(posedge core_clk) begin
    p5_skip <= p4_skip;
    p5_key <= p4_key;
    p5_desc <= p4_desc;
    p5_mask <= p4_mask;
    p5_tag <= p4_tag;
    p5_early_hit <= p4_done_match | probe_hit;
    p5_early_result <= leaf_result(early_entry);
    p5_done_match <= walk_done_valid
                   & (walk_done_desc == p4_desc)
                   & (walk_done_key == p4_key[KEY_W-1:1]);
  end

  // Load the tag to compare in the cycle after the macros read
  // The comparators serve the lookup in P5 and the fill's victim search,
  // which never share a cycle, and a register keeps the operand mux and the
  // fill buffer's head select off the path from the macros.
  assign lookup_tag = {1'b1, p4_desc, p4_key[KEY_W-1:SET_W+1]};
  assign fill_tag = {1'b1, fill_desc, fill_line[LINE_W-1:SET_W]};

  always_ff @(posedge core_clk) begin
    if (fill_start) begin
      compare_tag <= fill_tag;
    end else if (p4_valid) begin
      compare_tag <= lookup_tag;
    end
  end

  // Compare the four tags
  assign way_tag[0] = tag_rdata[TAG_ENTRY_W-1:0];
  assign way_tag[1] = tag_rdata[32+TAG_ENTRY_W-1:32];
  assign way_tag[2] = tag_rdata[64+TAG_ENTRY_W-1:64];
  assign way_tag[3] = tag_rdata[96+TAG_ENTRY_W-1:96];

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic [31:0] entry;

    assign way_match[way] = (way_tag[way] == compare_tag);
    assign entry = p5_key[0] ? data_rdata[64*way+32 +: 32] : data_rdata[64*way +: 32];
    assign way_result[way] = leaf_result(entry);
  end

  // Select the hit way's entry
  assign cache_result = ({RESULT_W{way_match[0]}} & way_result[0])
                      | ({RESULT_W{way_match[1]}} & way_result[1])
                      | ({RESULT_W{way_match[2]}} & way_result[2])
                      | ({RESULT_W{way_match[3]}} & way_result[3]);
  assign cache_hit = |way_match;

  // Resolve P5
  // A completion overrides the cache, as it does for a queued group.
  assign done_entry = p5_key[0] ? done_data[63:32] : done_data[31:0];
  assign done_result = done_error ? '0 : leaf_result(done_entry);

  assign looked_up = p5_valid & ~p5_skip;
  assign take_cache = looked_up & cache_hit & ~p5_done_match;
  assign early_resolved = p5_skip | p5_done_match | p5_early_hit;
  assign result_valid = p5_valid;
  assign result_resolved = early_resolved | (looked_up & cache_hit);
  assign result_key = p5_key;
  assign result_desc = p5_desc;
  assign result_mask = p5_mask;
  assign result_tag = p5_tag;

  // Check the directory cache
  // Row: [40] valid, [39:36] descriptor, [35:28] key[23:16], [27:0] leaf page
  assign dir_hit = dir_rdata[PAGE_W+8+DESC_W]
                 & (dir_rdata[PAGE_W+8 +: DESC_W] == p5_desc)
                 & (dir_rdata[PAGE_W +: 8] == p5_key[KEY_W-1:16]);

  // Merge the result and the walk fields into one payload
  // A resolved group carries {resident, frame}, a waiting one {dir_hit,
  // leaf page}. Only the cache hit selects late, in the last mux.
  assign early_payload = p5_skip ? '0
                       : p5_done_match ? done_result
                       : p5_early_hit ? p5_early_result
                       : {dir_hit, dir_rdata[PAGE_W-1:0]};
  assign result_payload = take_cache ? cache_result : early_payload;

  assign lookup_hit = looked_up & cache_hit;
  assign lookup_miss = looked_up & ~cache_hit;
  assign lookup_empty = ~p4_valid & ~p5_valid;

  // Schedule fills and the sweep
  // The stall register keeps P4 empty in the cycle after it is high, so a
  // fill reads in a cycle that follows a stall and writes in the next one.
  assign port_free = stall_q & ~p4_valid;
  assign unread = fill_count - {1'b0, fill_write};
  assign fill_start = (unread != 2'd0) & port_free & ~fill_write & ~sweep_request & ~sweep_active;
  assign unread_next = unread - {1'b0, fill_start} + {1'b0, fill_push_taken};
  assign stall_next = (unread_next != 2'd0) | sweep_request | (sweep_active & ~&sweep_row);
  assign sweep_ready = stall_q & ~fill_write;
  assign fill_pop = fill_write;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stall_q <= 1'b1;
      fill_write <= 1'b0;
    end else begin
      stall_q <= stall_next;
      fill_write <= fill_start;
    end
  end

  // Choose the victim way
  for (genvar way = 0; way < 4; way++) begin : g_free
    assign free_way[way] = ~way_tag[way][TAG_ENTRY_W-1];
  end

  always_comb begin
    victim_by_pointer = 1'b0;
    if (|way_match) begin
      victim = way_match[0] ? 2'd0 : way_match[1] ? 2'd1 : way_match[2] ? 2'd2 : 2'd3;
    end else if (|free_way) begin
      victim = free_way[0] ? 2'd0 : free_way[1] ? 2'd1 : free_way[2] ? 2'd2 : 2'd3;
    end else begin
      victim = victim_pointer;
      victim_by_pointer = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      victim_pointer <= 2'd0;
    end else if (fill_write && victim_by_pointer) begin
      victim_pointer <= victim_pointer + 2'd1;
    end
  end

  // Build the tag row, keeping the other way of the row
  assign victim_row = victim[1] ? tag_rdata[127:64] : tag_rdata[63:0];
  assign fill_row = victim[0] ? {victim_row[63:32+TAG_ENTRY_W], compare_tag, victim_row[31:0]}
                              : {victim_row[63:TAG_ENTRY_W], compare_tag};

  // Drive the macros
  assign lookup_read = p4_valid & ~p4_skip;
  assign sweep_directory = sweep_active & ~sweep_row[SET_W-1];

  // P4 owns the address whenever it holds a group, so the fill and sweep
  // selects stay off the address path.
  assign tag_addr = p4_valid ? p4_key[SET_W:1]
                  : sweep_active ? sweep_row
                  : fill_line[SET_W-1:0];
  assign tag_wdata = sweep_active ? '0 : fill_row;

  for (genvar half = 0; half < 2; half++) begin : g_tag_port
    logic written;

    assign written = fill_write & (victim[1] == 1'(half));
    assign tag_ce[half] = lookup_read | fill_start | sweep_active | written;
    assign tag_we[half] = sweep_active | written;
  end

  assign data_addr = p4_valid ? p4_key[SET_W:1] : fill_line[SET_W-1:0];
  assign data_wdata = fill_data;

  for (genvar way = 0; way < 4; way++) begin : g_data_port
    logic written;

    assign written = fill_write & (victim == 2'(way));
    assign data_ce[way] = lookup_read | written;
    assign data_we[way] = written;
  end

  assign dir_addr = p4_valid ? p4_key[SET_W+1 +: DIR_SET_W]
                  : sweep_active ? sweep_row[DIR_SET_W-1:0]
                  : fill_line[SET_W +: DIR_SET_W];
  assign dir_ce = lookup_read | sweep_directory | (fill_write & fill_dir_fill);
  assign dir_we = sweep_directory | (fill_write & fill_dir_fill);
  assign dir_wdata = sweep_active ? '0
                   : {{(64-PAGE_W-8-DESC_W-1){1'b0}}, 1'b1, fill_desc, fill_line[LINE_W-1 -: 8], fill_leaf_base};

`ifndef SYNTHESIS
  // Hold the checks off until the reset has acted
  // In a gate-level run of the top, this block starts from random states and
  // its registered reset arrives some cycles after the reset pin's.
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) reset_seen <= 1'b1;
  end

  // Check the port schedule and the cache contents
  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    group_valid |-> !stall_q);

  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    p4_valid |-> !(fill_start || fill_write || sweep_active));

  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    looked_up |-> $onehot0(way_match));

  // A set never holds a line twice
  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    fill_write |-> $onehot0(way_match));
`endif

endmodule

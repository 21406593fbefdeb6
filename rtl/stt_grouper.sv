// Lane grouper

module stt_grouper
  import stt_pkg::*;
#(
  parameter int REPLAY_DEPTH = 16
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  input  logic                     p2_valid,
  input  logic [LANES*LANES-1:0]   p2_match,
  input  logic [LANES*KEY_W-1:0]   p2_key,
  input  logic [LANES-1:0]         p2_overflow,
  input  logic [LANES-1:0]         p2_mask,
  input  logic [DESC_W-1:0]        p2_desc,
  input  logic [TAG_W-1:0]         p2_tag,
  input  logic                     p2_skip,
  output logic                     p2_load,

  input  logic                     lookup_stall,
  input  logic                     credit_return,

  output logic                     group_valid,
  output logic [LANES-1:0]         group_mask,
  output logic [KEY_W-1:0]         group_key,
  output logic [DESC_W-1:0]        group_desc,
  output logic [TAG_W-1:0]         group_tag,
  output logic                     group_skip,
  output logic [OVF_W-1:0]         stat_overflow,
  output logic                     grouper_empty
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int CREDIT_W = $clog2(REPLAY_DEPTH + 1);

  // Position of pair (lower, upper) in the packed upper triangle
  function automatic int pair_index(int lower, int upper);
    return lower * (2 * LANES - lower - 1) / 2 + upper - lower - 1;
  endfunction

  // One-hot lowest set bit, built as a parallel prefix
  function automatic logic [LANES-1:0] lowest(logic [LANES-1:0] mask);
    logic [LANES-1:0] below;
    below = mask << 1;
    for (int span = 1; span < LANES; span = span * 2) begin
      below = below | (below << span);
    end
    return mask & ~below;
  endfunction

  logic                     hold_clk;
  logic [PAIRS-1:0]         held_pairs;
  logic [LANES-1:0]         held_mask;
  logic [LANES*KEY_W-1:0]   held_key;
  logic [LANES-1:0]         held_overflow;
  logic [DESC_W-1:0]        held_desc;
  logic [TAG_W-1:0]         held_tag;
  logic                     held_skip;

  logic [LANES-1:0]         remaining;
  logic [LANES-1:0]         next_lead;
  logic [LANES-1:0]         next_row;
  logic [LANES-1:0]         load_lead;
  logic [LANES-1:0]         load_row;
  logic [LANES-1:0]         lead;
  logic [LANES-1:0]         members;
  logic                     busy;
  logic                     final_group;
  logic                     issue;

  logic [CREDIT_W-1:0]      credits;
  logic                     has_credit;

  logic                     fresh;
  logic [OVF_W-1:0]         overflow_lanes;

  // Hold the loaded request
  stt_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (p2_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  for (genvar lower = 0; lower < LANES - 1; lower++) begin : g_hold_row
    for (genvar upper = lower + 1; upper < LANES; upper++) begin : g_hold_pair
      always_ff @(posedge hold_clk) begin
        held_pairs[pair_index(lower, upper)] <= p2_match[LANES*lower+upper];
      end
    end
  end

  always_ff @(posedge hold_clk) begin
    held_mask <= p2_mask;
    held_key <= p2_key;
    held_overflow <= p2_overflow;
    held_desc <= p2_desc;
    held_tag <= p2_tag;
    held_skip <= p2_skip;
  end

  // Pick the next group from the remaining lanes
  assign next_lead = lowest(remaining);

  for (genvar column = 0; column < LANES; column++) begin : g_row
    logic [LANES-1:0] hits;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
      if (lane == column) begin : g_self
        assign hits[lane] = next_lead[lane];
      end else if (lane < column) begin : g_upper
        assign hits[lane] = next_lead[lane] & held_pairs[pair_index(lane, column)];
      end else begin : g_lower
        assign hits[lane] = next_lead[lane] & held_pairs[pair_index(column, lane)];
      end
    end

    assign next_row[column] = |hits;
  end

  // Pick the first group of the request in P2
  assign load_lead = lowest(p2_mask);

  always_comb begin
    load_row = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      load_row = load_row | (p2_match[LANES*lane +: LANES] & {LANES{load_lead[lane]}});
    end
  end

  // Issue and load
  assign has_credit = |credits;
  assign issue = busy & has_credit & ~lookup_stall;
  assign final_group = ~|remaining;
  assign p2_load = p2_valid & (~busy | (issue & final_group));

  // The current group sits in registers and the remaining-lane mask already
  // excludes it, so the load decision needs no result of this cycle's pick.
  // The mask is zero whenever a request loads, so the load leg is ORed in
  // and the loop itself sees no load select.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      remaining <= '0;
    end else begin
      remaining <= (remaining & ~(next_row & {LANES{issue}}))
                 | (p2_mask & ~load_row & {LANES{p2_load}});
    end
  end

  always_ff @(posedge core_clk) begin
    lead <= (next_lead & {LANES{issue}})
          | (load_lead & {LANES{p2_load}})
          | (lead & {LANES{~issue & ~p2_load}});
    members <= (next_row & {LANES{issue}})
             | (load_row & {LANES{p2_load}})
             | (members & {LANES{~issue & ~p2_load}});
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else if (p2_load) begin
      busy <= |p2_mask;
    end else if (issue && final_group) begin
      busy <= 1'b0;
    end
  end

  // Count replay credits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits <= CREDIT_W'(REPLAY_DEPTH);
    end else begin
      credits <= credits + CREDIT_W'(credit_return) - CREDIT_W'(issue);
    end
  end

  // Drive the group
  always_comb begin
    group_key = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      group_key = group_key | (held_key[KEY_W*lane +: KEY_W] & {KEY_W{lead[lane]}});
    end
  end

  assign group_valid = issue;
  assign group_mask = members;
  assign group_desc = held_desc;
  assign group_tag = held_tag;
  assign group_skip = held_skip;
  assign grouper_empty = ~busy;

  // Count overflow lanes of the new request
  always_comb begin
    overflow_lanes = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      overflow_lanes = overflow_lanes + OVF_W'(held_overflow[lane] & held_mask[lane]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fresh <= 1'b0;
      stat_overflow <= '0;
    end else begin
      fresh <= p2_load;
      stat_overflow <= fresh ? overflow_lanes : '0;
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off until the reset has acted
  // In a gate-level run of the top, this block starts from random states and
  // its registered reset arrives some cycles after the reset pin's.
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) reset_seen <= 1'b1;
  end

  // Check credits and groups
  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    credit_return |-> (credits != CREDIT_W'(REPLAY_DEPTH)) || issue);

  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    busy |-> (members & remaining) == '0 && (members & lead) == lead && lead != '0);

  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    !busy |-> remaining == '0);
`endif

endmodule

// Replay queue

module stt_replay_queue
  import stt_pkg::*;
#(
  parameter int REPLAY_DEPTH = 16
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic [DESC_W-1:0]    next_desc,
  input  logic [LINE_W-1:0]    next_line,

  input  logic                 in_valid,
  input  logic                 in_resolved,
  input  logic [PAGE_W:0]      in_payload,
  input  logic [KEY_W-1:0]     in_key,
  input  logic [DESC_W-1:0]    in_desc,
  input  logic [LANES-1:0]     in_mask,
  input  logic [TAG_W-1:0]     in_tag,

  input  logic                 done_valid,
  input  logic [DESC_W-1:0]    done_desc,
  input  logic [LINE_W-1:0]    done_line,
  input  logic [63:0]          done_data,
  input  logic                 done_error,

  input  logic                 out_ready,
  output logic                 out_present,
  output logic                 out_valid,
  output logic [FRAME_W-1:0]   out_frame,
  output logic                 out_resident,
  output logic [LANES-1:0]     out_mask,
  output logic [TAG_W-1:0]     out_tag,
  output logic                 credit_return,

  output logic                 walk_req_valid,
  input  logic                 walk_req_ready,
  output logic [DESC_W-1:0]    walk_req_desc,
  output logic [LINE_W-1:0]    walk_req_key,
  output logic                 walk_req_dir_hit,
  output logic [PAGE_W-1:0]    walk_req_leaf_base,

  output logic                 queue_empty
);

  localparam int INDEX_W = $clog2(REPLAY_DEPTH);
  localparam int COUNT_W = $clog2(REPLAY_DEPTH + 1);
  localparam int PAYLOAD_W = FRAME_W + 1;
  localparam logic [INDEX_W-1:0] LAST = INDEX_W'(REPLAY_DEPTH - 1);

  // Return {resident, frame} of a leaf entry, zero when it is not valid
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [PAYLOAD_W-1:0] leaf_result(input logic [31:0] entry);
    return entry[31] ? {entry[28], entry[FRAME_W-1:0]} : '0;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [REPLAY_DEPTH-1:0]  entry_valid;
  logic [REPLAY_DEPTH-1:0]  entry_resolved;
  logic [REPLAY_DEPTH-1:0]  entry_unsent;
  logic [DESC_W-1:0]        entry_desc [REPLAY_DEPTH];
  logic [KEY_W-1:0]         entry_key [REPLAY_DEPTH];
  logic [LANES-1:0]         entry_mask [REPLAY_DEPTH];
  logic [TAG_W-1:0]         entry_tag [REPLAY_DEPTH];
  logic [PAYLOAD_W-1:0]     entry_payload [REPLAY_DEPTH];

  logic [INDEX_W-1:0]       head;
  logic [INDEX_W-1:0]       tail;
  logic [COUNT_W-1:0]       count;

  logic                     bypass;
  logic                     head_leave;
  logic                     enqueue;
  logic                     head_resolved;
  logic [PAYLOAD_W-1:0]     head_payload;
  logic [LANES-1:0]         head_mask;
  logic [TAG_W-1:0]         head_tag;
  logic [PAYLOAD_W-1:0]     done_even;
  logic [PAYLOAD_W-1:0]     done_odd;
  logic [REPLAY_DEPTH-1:0]  same_line_waiting;
  logic [REPLAY_DEPTH-1:0]  done_match;
  logic                     walk_needed;
  logic                     in_same_line;
  logic                     older_waiting;

  logic [REPLAY_DEPTH-1:0]  from_head;
  logic [REPLAY_DEPTH-1:0]  unsent_ahead;
  logic [REPLAY_DEPTH-1:0]  unsent_candidates;
  logic [REPLAY_DEPTH-1:0]  walk_pick;
  logic                     walk_load;
  logic [DESC_W-1:0]        pick_desc;
  logic [LINE_W-1:0]        pick_line;
  logic [PAYLOAD_W-1:0]     pick_payload;
  logic                     walk_port_free;
  logic                     walk_skid_valid;
  logic [DESC_W-1:0]        walk_skid_desc;
  logic [LINE_W-1:0]        walk_skid_line;
  logic [PAYLOAD_W-1:0]     walk_skid_payload;

  // Decide between bypass and queue
  assign queue_empty = (count == '0);
  assign bypass = queue_empty & in_valid & in_resolved & out_ready;
  assign head_leave = ~queue_empty & head_resolved & out_ready;
  assign enqueue = in_valid & ~bypass;

  // Select the head by one-hot match, so that no index reaches past the
  // last entry when the depth is not a power of two
  always_comb begin
    head_resolved = 1'b0;
    head_payload = '0;
    head_mask = '0;
    head_tag = '0;
    for (int index = 0; index < REPLAY_DEPTH; index++) begin
      if (head == INDEX_W'(index)) begin
        head_resolved = entry_resolved[index];
        head_payload = entry_payload[index];
        head_mask = entry_mask[index];
        head_tag = entry_tag[index];
      end
    end
  end

  // Feed the group port
  assign out_present = ~queue_empty | in_valid;
  assign out_valid = bypass | head_leave;
  assign out_frame = queue_empty ? in_payload[FRAME_W-1:0] : head_payload[FRAME_W-1:0];
  assign out_resident = queue_empty ? in_payload[FRAME_W] : head_payload[FRAME_W];
  assign out_mask = queue_empty ? in_mask : head_mask;
  assign out_tag = queue_empty ? in_tag : head_tag;

  // Return a credit for each group that leaves
  // The pulse is registered to keep this path out of the grouping loop.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= out_valid;
    end
  end

  // Compare lines
  assign done_even = done_error ? '0 : leaf_result(done_data[31:0]);
  assign done_odd = done_error ? '0 : leaf_result(done_data[63:32]);

  for (genvar index = 0; index < REPLAY_DEPTH; index++) begin : g_compare
    logic waiting;

    assign waiting = entry_valid[index] & ~entry_resolved[index];
    assign same_line_waiting[index] = waiting
                                    & (entry_desc[index] == next_desc)
                                    & (entry_key[index][KEY_W-1:1] == next_line);
    assign done_match[index] = done_valid
                             & waiting
                             & (entry_desc[index] == done_desc)
                             & (entry_key[index][KEY_W-1:1] == done_line);
  end

  // Look for an older waiting entry of the next group's line
  // The search runs a cycle early on the group in P4. The group now in P5
  // joins the entries if it waits, and an entry that a completion resolves
  // meanwhile also resolves the next group, which then needs no walk.
  assign in_same_line = (in_desc == next_desc) & (in_key[KEY_W-1:1] == next_line);

  always_ff @(posedge core_clk) begin
    older_waiting <= |same_line_waiting | (in_valid & ~in_resolved & in_same_line);
  end

  assign walk_needed = ~in_resolved & ~older_waiting;

  // Update the entries
  for (genvar index = 0; index < REPLAY_DEPTH; index++) begin : g_entry
    logic                  at_tail;
    logic                  fields_enable;
    logic                  payload_enable;
    logic                  fields_clk;
    logic                  payload_clk;
    logic [DESC_W-1:0]     desc;
    logic [KEY_W-1:0]      key;
    logic [LANES-1:0]      mask;
    logic [TAG_W-1:0]      tag;
    logic [PAYLOAD_W-1:0]  payload;

    // Write the tail slot on every lookup, bypassing or not, so the gate
    // enable stays off the hit path. The slot is marked valid only on enqueue.
    assign at_tail = (tail == INDEX_W'(index));
    assign fields_enable = in_valid & at_tail;
    assign payload_enable = fields_enable | done_match[index];

    stt_clock_gate u_fields_gate (
      .clk         (core_clk),
      .enable      (fields_enable),
      .test_enable (scan_en),
      .gated_clk   (fields_clk)
    );

    stt_clock_gate u_payload_gate (
      .clk         (core_clk),
      .enable      (payload_enable),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge fields_clk) begin
      desc <= in_desc;
      key <= in_key;
      mask <= in_mask;
      tag <= in_tag;
    end

    // Overwrite a waiting entry's walk fields with the completion's result
    always_ff @(posedge payload_clk) begin
      if (fields_enable) begin
        payload <= in_payload;
      end else begin
        payload <= key[0] ? done_odd : done_even;
      end
    end

    assign entry_desc[index] = desc;
    assign entry_key[index] = key;
    assign entry_mask[index] = mask;
    assign entry_tag[index] = tag;
    assign entry_payload[index] = payload;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        entry_valid[index] <= 1'b0;
        entry_resolved[index] <= 1'b0;
        entry_unsent[index] <= 1'b0;
      end else if (enqueue && at_tail) begin
        entry_valid[index] <= 1'b1;
        entry_resolved[index] <= in_resolved;
        entry_unsent[index] <= walk_needed;
      end else begin
        if (head_leave && head == INDEX_W'(index)) begin
          entry_valid[index] <= 1'b0;
        end
        if (done_match[index]) begin
          entry_resolved[index] <= 1'b1;
          entry_unsent[index] <= 1'b0;
        end
        if (walk_load && walk_pick[index]) begin
          entry_unsent[index] <= 1'b0;
        end
      end
    end
  end

  // Move the pointers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (enqueue) begin
        tail <= (tail == LAST) ? '0 : tail + 1'b1;
      end
      if (head_leave) begin
        head <= (head == LAST) ? '0 : head + 1'b1;
      end
      count <= count + COUNT_W'(enqueue) - COUNT_W'(head_leave);
    end
  end

  // Find the oldest unsent walk
  // from_head marks the slots from the head up and follows the head in a
  // register, so no shifter stands before the priority pick.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      from_head <= '1;
    end else if (head_leave) begin
      from_head <= (head == LAST) ? '1 : from_head << 1;
    end
  end

  assign unsent_ahead = entry_unsent & from_head;
  assign unsent_candidates = |unsent_ahead ? unsent_ahead : entry_unsent;
  assign walk_pick = unsent_candidates & (~unsent_candidates + 1'b1);
  assign walk_load = |entry_unsent & ~walk_skid_valid;

  always_comb begin
    pick_desc = '0;
    pick_line = '0;
    pick_payload = '0;
    for (int index = 0; index < REPLAY_DEPTH; index++) begin
      pick_desc = pick_desc | ({DESC_W{walk_pick[index]}} & entry_desc[index]);
      pick_line = pick_line | ({LINE_W{walk_pick[index]}} & entry_key[index][KEY_W-1:1]);
      pick_payload = pick_payload | ({PAYLOAD_W{walk_pick[index]}} & entry_payload[index]);
    end
  end

  // Hold the walk request until it is taken
  // walk_req_ready reaches only the request register and the two valid bits,
  // and the queue sees space from the skid register, as at the group port.
  assign walk_port_free = ~walk_req_valid | walk_req_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_req_valid <= 1'b0;
      walk_skid_valid <= 1'b0;
    end else if (walk_port_free) begin
      walk_req_valid <= walk_skid_valid | walk_load;
      walk_skid_valid <= 1'b0;
    end else begin
      walk_skid_valid <= walk_skid_valid | walk_load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (walk_port_free && walk_skid_valid) begin
      walk_req_desc <= walk_skid_desc;
      walk_req_key <= walk_skid_line;
      walk_req_dir_hit <= walk_skid_payload[PAGE_W];
      walk_req_leaf_base <= walk_skid_payload[PAGE_W-1:0];
    end else if (walk_port_free && walk_load) begin
      walk_req_desc <= pick_desc;
      walk_req_key <= pick_line;
      walk_req_dir_hit <= pick_payload[PAGE_W];
      walk_req_leaf_base <= pick_payload[PAGE_W-1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (walk_load) begin
      walk_skid_desc <= pick_desc;
      walk_skid_line <= pick_line;
      walk_skid_payload <= pick_payload;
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

  // Check occupancy
  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    enqueue |-> !entry_valid[tail]);

  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    count <= COUNT_W'(REPLAY_DEPTH));

  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    from_head == {REPLAY_DEPTH{1'b1}} << head);

  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    (entry_unsent & ~(entry_valid & ~entry_resolved)) == '0);

  // A completion finds no unsent entry of its line, since an older entry
  // of that line is still waiting for it
  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    (entry_unsent & done_match) == '0);
`endif

endmodule

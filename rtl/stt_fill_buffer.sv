// Leaf cache fill buffer

module stt_fill_buffer
  import stt_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,

  input  logic                push_valid,
  input  logic [DESC_W-1:0]   push_desc,
  input  logic [LINE_W-1:0]   push_line,
  input  logic [63:0]         push_data,
  input  logic                push_dir_fill,
  input  logic [PAGE_W-1:0]   push_leaf_base,
  output logic                push_taken,

  input  logic [DESC_W-1:0]   probe_desc,
  input  logic [LINE_W-1:0]   probe_line,
  output logic                probe_hit,
  output logic [63:0]         probe_data,

  output logic [1:0]          fill_count,
  output logic [DESC_W-1:0]   head_desc,
  output logic [LINE_W-1:0]   head_line,
  output logic [63:0]         head_data,
  output logic                head_dir_fill,
  output logic [PAGE_W-1:0]   head_leaf_base,
  input  logic                pop
);

  logic [1:0]          slot_valid;
  logic                head;
  logic                tail;
  logic                full;

  logic [DESC_W-1:0]   slot_desc [2];
  logic [LINE_W-1:0]   slot_line [2];
  logic [63:0]         slot_data [2];
  logic                slot_dir_fill [2];
  logic [PAGE_W-1:0]   slot_leaf_base [2];

  logic [1:0]          slot_match;

  // Pick the slot to write
  // A single entry always sits at the head, so the tail is the other slot
  // unless the buffer is empty, or full and popping.
  assign full = &slot_valid;
  assign tail = (full | ~|slot_valid) ? head : ~head;
  assign push_taken = push_valid & (~full | pop);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_valid <= '0;
      head <= 1'b0;
    end else begin
      if (pop) begin
        slot_valid[head] <= 1'b0;
        head <= ~head;
      end
      if (push_taken) begin
        slot_valid[tail] <= 1'b1;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge core_clk) begin
      if (push_taken && tail == 1'(slot)) begin
        slot_desc[slot] <= push_desc;
        slot_line[slot] <= push_line;
        slot_data[slot] <= push_data;
        slot_dir_fill[slot] <= push_dir_fill;
        slot_leaf_base[slot] <= push_leaf_base;
      end
    end

    assign slot_match[slot] = slot_valid[slot]
                            & (slot_desc[slot] == probe_desc)
                            & (slot_line[slot] == probe_line);
  end

  // Compare a lookup with the pending fills
  // Two slots can hold the same line with the same data, so an OR is safe.
  assign probe_hit = |slot_match;
  assign probe_data = ({64{slot_match[0]}} & slot_data[0])
                    | ({64{slot_match[1]}} & slot_data[1]);

  // Present the oldest fill
  assign fill_count = {1'b0, slot_valid[0]} + {1'b0, slot_valid[1]};
  assign head_desc = slot_desc[head];
  assign head_line = slot_line[head];
  assign head_data = slot_data[head];
  assign head_dir_fill = slot_dir_fill[head];
  assign head_leaf_base = slot_leaf_base[head];

`ifndef SYNTHESIS
  // Hold the checks off until the reset has acted
  // In a gate-level run of the top, this block starts from random states and
  // its registered reset arrives some cycles after the reset pin's.
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) reset_seen <= 1'b1;
  end

  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    pop |-> slot_valid[head]);
`endif

endmodule

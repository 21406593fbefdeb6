// Request port

module stt_req_port
  import stt_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [LANES*COORD_W-1:0] req_x,
  input  logic [LANES*COORD_W-1:0] req_y,
  input  logic [LANES*COORD_W-1:0] req_z,
  input  logic [LANES-1:0]         req_mask,
  input  logic [DESC_W-1:0]        req_desc,
  input  logic [TAG_W-1:0]         req_tag,

  input  logic                     accept_en,

  output logic                     p0_valid,
  output logic [LANES*COORD_W-1:0] p0_x,
  output logic [LANES*COORD_W-1:0] p0_y,
  output logic [LANES*COORD_W-1:0] p0_z,
  output logic [LANES-1:0]         p0_mask,
  output logic [DESC_W-1:0]        p0_desc,
  output logic [TAG_W-1:0]         p0_tag,
  input  logic                     p0_take,
  output logic                     p0_empty
);

  logic                     accept;
  logic                     head_valid;
  logic                     skid_valid;
  logic                     head_load;
  logic                     skid_load;
  logic                     skid_valid_next;
  logic                     head_clk;
  logic                     skid_clk;

  logic [LANES*COORD_W-1:0] skid_x;
  logic [LANES*COORD_W-1:0] skid_y;
  logic [LANES*COORD_W-1:0] skid_z;
  logic [LANES-1:0]         skid_mask;
  logic [DESC_W-1:0]        skid_desc;
  logic [TAG_W-1:0]         skid_tag;

  assign accept = req_valid & req_ready;

  // Load the head from the pins, or from the skid slot when it is taken.
  // The skid slot is always empty when a request is accepted.
  assign head_load = (p0_take & skid_valid) | (accept & (~head_valid | p0_take));
  assign skid_load = accept & head_valid & ~p0_take;

  stt_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      p0_x <= skid_x;
      p0_y <= skid_y;
      p0_z <= skid_z;
      p0_mask <= skid_mask;
      p0_desc <= skid_desc;
      p0_tag <= skid_tag;
    end else begin
      p0_x <= req_x;
      p0_y <= req_y;
      p0_z <= req_z;
      p0_mask <= req_mask;
      p0_desc <= req_desc;
      p0_tag <= req_tag;
    end
  end

  // Park a request that arrives while the head waits
  stt_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_x <= req_x;
    skid_y <= req_y;
    skid_z <= req_z;
    skid_mask <= req_mask;
    skid_desc <= req_desc;
    skid_tag <= req_tag;
  end

  // Track occupancy and the ready flop
  assign skid_valid_next = ~p0_take & (skid_valid | (accept & head_valid));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      head_valid <= skid_valid | accept | (head_valid & ~p0_take);
      skid_valid <= skid_valid_next;
      req_ready <= accept_en & ~skid_valid_next;
    end
  end

  assign p0_valid = head_valid;
  assign p0_empty = ~head_valid;

`ifndef SYNTHESIS
  // Hold the checks off until the reset has acted
  // In a gate-level run of the top, this block starts from random states and
  // its registered reset arrives some cycles after the reset pin's.
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) reset_seen <= 1'b1;
  end

  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1) accept |-> ~skid_valid);

  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1) p0_take |-> head_valid);

  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1) skid_valid |-> head_valid);
`endif

endmodule

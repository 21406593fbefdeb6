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
  logic [1:0]               slot_valid;
  logic [1:0]               slot_valid_next;
  logic [1:0]               slot_write;
  logic [1:0]               slot_read;
  logic                     write_slot;
  logic                     read_slot;

  logic [LANES*COORD_W-1:0] slot_x [2];
  logic [LANES*COORD_W-1:0] slot_y [2];
  logic [LANES*COORD_W-1:0] slot_z [2];
  logic [LANES-1:0]         slot_mask [2];
  logic [DESC_W-1:0]        slot_desc [2];
  logic [TAG_W-1:0]         slot_tag [2];

  assign accept = req_valid & req_ready;

  // Capture requests at the pins, alternating between the two slots so
  // that neither slot is loaded from the other. The slot enables then
  // depend on the pins alone and not on P1 taking the head.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic                     slot_clk;
    logic [LANES*COORD_W-1:0] x;
    logic [LANES*COORD_W-1:0] y;
    logic [LANES*COORD_W-1:0] z;
    logic [LANES-1:0]         mask;
    logic [DESC_W-1:0]        desc;
    logic [TAG_W-1:0]         tag;

    assign slot_write[slot] = accept & (write_slot == 1'(slot));
    assign slot_read[slot] = p0_take & (read_slot == 1'(slot));

    stt_clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (slot_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      x <= req_x;
      y <= req_y;
      z <= req_z;
      mask <= req_mask;
      desc <= req_desc;
      tag <= req_tag;
    end

    assign slot_x[slot] = x;
    assign slot_y[slot] = y;
    assign slot_z[slot] = z;
    assign slot_mask[slot] = mask;
    assign slot_desc[slot] = desc;
    assign slot_tag[slot] = tag;
  end

  // Track the slots and the ready flop
  assign slot_valid_next = (slot_valid & ~slot_read) | slot_write;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ p0_take;
      req_ready <= accept_en & ~&slot_valid_next;
    end
  end

  // Present the older request
  assign p0_valid = |slot_valid;
  assign p0_empty = ~|slot_valid;
  assign p0_x = slot_x[read_slot];
  assign p0_y = slot_y[read_slot];
  assign p0_z = slot_z[read_slot];
  assign p0_mask = slot_mask[read_slot];
  assign p0_desc = slot_desc[read_slot];
  assign p0_tag = slot_tag[read_slot];

  assert property (@(posedge core_clk) disable iff (!core_rst_n) accept |-> ~&slot_valid);

  assert property (@(posedge core_clk) disable iff (!core_rst_n) p0_take |-> p0_valid);

endmodule

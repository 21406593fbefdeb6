// Lane key formation

module stt_key_form
  import stt_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  input  logic                     p0_valid,
  input  logic [LANES*COORD_W-1:0] p0_x,
  input  logic [LANES*COORD_W-1:0] p0_y,
  input  logic [LANES*COORD_W-1:0] p0_z,
  input  logic [LANES-1:0]         p0_mask,
  input  logic [DESC_W-1:0]        p0_desc,
  input  logic [TAG_W-1:0]         p0_tag,
  output logic                     p0_take,

  input  logic [DESCS*SHADOW_W-1:0] shadow,

  output logic                     p1_valid,
  output logic [LANES*KEY_W-1:0]   p1_key,
  output logic [LANES-1:0]         p1_overflow,
  output logic [LANES-1:0]         p1_mask,
  output logic [DESC_W-1:0]        p1_desc,
  output logic [TAG_W-1:0]         p1_tag,
  output logic                     p1_skip,
  input  logic                     p1_take,
  output logic                     p1_empty
);

  localparam int FIELD_W = KEY_W / 3;

  logic [SHADOW_W-1:0]      descriptor;
  logic [SHIFT_W-1:0]       shift_x;
  logic [SHIFT_W-1:0]       shift_y;
  logic [SHIFT_W-1:0]       shift_z;
  logic [LANES*KEY_W-1:0]   key;
  logic [LANES-1:0]         overflow;
  logic                     key_clk;

  assign p0_take = p0_valid & (~p1_valid | p1_take);

  // Read the tile shape
  assign descriptor = shadow[SHADOW_W*p0_desc +: SHADOW_W];
  assign shift_x = descriptor[SHIFT_W:1];
  assign shift_y = descriptor[2*SHIFT_W:SHIFT_W+1];
  assign shift_z = descriptor[3*SHIFT_W:2*SHIFT_W+1];

  // Shift each lane's coordinates to tile coordinates
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [COORD_W-1:0] tile_x;
    logic [COORD_W-1:0] tile_y;
    logic [COORD_W-1:0] tile_z;

    assign tile_x = p0_x[COORD_W*lane +: COORD_W] >> shift_x;
    assign tile_y = p0_y[COORD_W*lane +: COORD_W] >> shift_y;
    assign tile_z = p0_z[COORD_W*lane +: COORD_W] >> shift_z;

    assign key[KEY_W*lane +: KEY_W] = {tile_z[FIELD_W-1:0], tile_y[FIELD_W-1:0], tile_x[FIELD_W-1:0]};
    assign overflow[lane] = |{tile_z[COORD_W-1:FIELD_W], tile_y[COORD_W-1:FIELD_W], tile_x[COORD_W-1:FIELD_W]};
  end

  // Register keys and flags
  stt_clock_gate u_key_gate (
    .clk         (core_clk),
    .enable      (p0_take),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    p1_key <= key;
    p1_overflow <= overflow;
    p1_mask <= p0_mask;
    p1_desc <= p0_desc;
    p1_tag <= p0_tag;
    p1_skip <= ~descriptor[0];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      p1_valid <= 1'b0;
    end else if (p0_take) begin
      p1_valid <= 1'b1;
    end else if (p1_take) begin
      p1_valid <= 1'b0;
    end
  end

  assign p1_empty = ~p1_valid;

`ifndef SYNTHESIS
  // Hold the checks off until the reset has acted
  // In a gate-level run of the top, this block starts from random states and
  // its registered reset arrives some cycles after the reset pin's.
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) reset_seen <= 1'b1;
  end

  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1) p1_take |-> p1_valid);
`endif

endmodule

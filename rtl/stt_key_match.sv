// Lane key matching

module stt_key_match
  import stt_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  input  logic                     p1_valid,
  input  logic [LANES*KEY_W-1:0]   p1_key,
  input  logic [LANES-1:0]         p1_overflow,
  input  logic [LANES-1:0]         p1_mask,
  input  logic [DESC_W-1:0]        p1_desc,
  input  logic [TAG_W-1:0]         p1_tag,
  input  logic                     p1_skip,
  output logic                     p1_take,

  output logic                     p2_valid,
  output logic [LANES*LANES-1:0]   p2_match,
  output logic [LANES*KEY_W-1:0]   p2_key,
  output logic [LANES-1:0]         p2_overflow,
  output logic [LANES-1:0]         p2_mask,
  output logic [DESC_W-1:0]        p2_desc,
  output logic [TAG_W-1:0]         p2_tag,
  output logic                     p2_skip,
  input  logic                     p2_load,
  output logic                     p2_empty
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // Position of pair (lower, upper) in the packed upper triangle
  function automatic int pair_index(int lower, int upper);
    return lower * (2 * LANES - lower - 1) / 2 + upper - lower - 1;
  endfunction

  logic             match_clk;
  logic [PAIRS-1:0] pair_equal;
  logic [PAIRS-1:0] pairs;

  assign p1_take = p1_valid & (~p2_valid | p2_load);

  // Compare each pair of active lanes once
  for (genvar lower = 0; lower < LANES - 1; lower++) begin : g_lower
    for (genvar upper = lower + 1; upper < LANES; upper++) begin : g_upper
      assign pair_equal[pair_index(lower, upper)] = p1_mask[lower] & p1_mask[upper]
          & (p1_key[KEY_W*lower +: KEY_W] == p1_key[KEY_W*upper +: KEY_W]);
    end
  end

  // Register the matrix and the lanes
  stt_clock_gate u_match_gate (
    .clk         (core_clk),
    .enable      (p1_take),
    .test_enable (scan_en),
    .gated_clk   (match_clk)
  );

  always_ff @(posedge match_clk) begin
    pairs <= pair_equal;
    p2_key <= p1_key;
    p2_overflow <= p1_overflow;
    p2_mask <= p1_mask;
    p2_desc <= p1_desc;
    p2_tag <= p1_tag;
    p2_skip <= p1_skip;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      p2_valid <= 1'b0;
    end else if (p1_take) begin
      p2_valid <= 1'b1;
    end else if (p2_load) begin
      p2_valid <= 1'b0;
    end
  end

  assign p2_empty = ~p2_valid;

  // Mirror the upper triangle and put the active bits on the diagonal
  for (genvar row = 0; row < LANES; row++) begin : g_row
    for (genvar column = 0; column < LANES; column++) begin : g_column
      if (row == column) begin : g_self
        assign p2_match[LANES*row+column] = p2_mask[row];
      end else if (row < column) begin : g_upper
        assign p2_match[LANES*row+column] = pairs[pair_index(row, column)];
      end else begin : g_lower
        assign p2_match[LANES*row+column] = pairs[pair_index(column, row)];
      end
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

  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1) p2_load |-> p2_valid);
`endif

endmodule

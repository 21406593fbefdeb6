// Partition control and status

module stt_part_ctl
  import stt_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  input  logic                   ctl_hold,
  input  logic                   ctl_desc_we,
  input  logic [DESC_W-1:0]      ctl_desc_index,
  input  logic [SHADOW_W-1:0]    ctl_desc_data,
  input  logic                   ctl_inval,

  output logic [DESCS*SHADOW_W-1:0] shadow,
  output logic                   accept_en,

  input  logic                   sweep_ready,
  output logic                   sweep_request,
  output logic                   sweep_active,
  output logic [SET_W-1:0]       sweep_row,

  input  logic                   p0_empty,
  input  logic                   p1_empty,
  input  logic                   p2_empty,
  input  logic                   grouper_empty,
  input  logic                   lookup_empty,
  input  logic                   queue_empty,
  input  logic [1:0]             fill_count,
  input  logic                   walk_req_valid,
  input  logic                   walk_done_valid,
  input  logic                   done_valid,

  input  logic                   lookup_hit,
  input  logic                   lookup_miss,
  output logic                   stat_hit,
  output logic                   stat_miss,
  output logic                   stat_quiet
);

  logic sweep_start;
  logic hold_seen;
  logic drained;

  // Write the shadow descriptor table
  // The shifts are reset along with the valid bit because a request to an
  // invalid descriptor still forms keys and groups with them.
  for (genvar index = 0; index < DESCS; index++) begin : g_shadow
    logic                write_enable;
    logic                shadow_clk;
    logic [SHADOW_W-1:0] entry;

    assign write_enable = (ctl_desc_we & (ctl_desc_index == DESC_W'(index))) | ~core_rst_n;

    stt_clock_gate u_shadow_gate (
      .clk         (core_clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!core_rst_n) begin
        entry <= '0;
      end else begin
        entry <= ctl_desc_data;
      end
    end

    assign shadow[SHADOW_W*index +: SHADOW_W] = entry;
  end

  // Sweep the caches after reset and on request
  // The reset itself starts the first sweep at row 0.
  assign sweep_start = sweep_request & ~sweep_active & sweep_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_request <= 1'b0;
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else begin
      if (sweep_start) begin
        sweep_request <= 1'b0;
      end else if (ctl_inval) begin
        sweep_request <= 1'b1;
      end
      if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_row <= '0;
      end else if (sweep_active) begin
        sweep_active <= ~&sweep_row;
        sweep_row <= sweep_row + 1'b1;
      end
    end
  end

  // Gate request acceptance
  assign accept_en = ~ctl_hold & ~sweep_request & ~sweep_active;

  // Report quiet under hold
  assign drained = p0_empty
                 & p1_empty
                 & p2_empty
                 & grouper_empty
                 & lookup_empty
                 & queue_empty
                 & (fill_count == 2'd0)
                 & ~walk_req_valid
                 & ~walk_done_valid
                 & ~done_valid
                 & ~sweep_request
                 & ~sweep_active;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_seen <= 1'b0;
      stat_quiet <= 1'b0;
    end else begin
      hold_seen <= ctl_hold;
      stat_quiet <= ctl_hold & hold_seen & drained;
    end
  end

  // Register the lookup counts
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_hit <= 1'b0;
      stat_miss <= 1'b0;
    end else begin
      stat_hit <= lookup_hit;
      stat_miss <= lookup_miss;
    end
  end

endmodule

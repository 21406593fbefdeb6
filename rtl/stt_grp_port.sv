// Group output port

module stt_grp_port
  import stt_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,

  input  logic                in_present,
  input  logic                in_valid,
  input  logic [FRAME_W-1:0]  in_frame,
  input  logic                in_resident,
  input  logic [LANES-1:0]    in_mask,
  input  logic [TAG_W-1:0]    in_tag,
  output logic                in_ready,

  output logic                grp_valid,
  input  logic                grp_ready,
  output logic [FRAME_W-1:0]  grp_frame,
  output logic                grp_resident,
  output logic [LANES-1:0]    grp_mask,
  output logic [TAG_W-1:0]    grp_tag
);

  logic                skid_valid;
  logic [FRAME_W-1:0]  skid_frame;
  logic                skid_resident;
  logic [LANES-1:0]    skid_mask;
  logic [TAG_W-1:0]    skid_tag;
  logic                out_free;

  // Offer space from a register
  // grp_ready reaches only the output register and the two valid bits, and
  // the skid slot takes the group that P6 sends while the output is held.
  assign in_ready = ~skid_valid;
  assign out_free = ~grp_valid | grp_ready;

  // Track the two slots
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      grp_valid <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | in_valid;
    end
  end

  // Load the data registers
  // The data follow in_present, which P6 knows early, and only the valid
  // bits wait for the late in_valid. Data loaded without a valid group are
  // never shown as valid.
  always_ff @(posedge core_clk) begin
    if (out_free && skid_valid) begin
      grp_frame <= skid_frame;
      grp_resident <= skid_resident;
      grp_mask <= skid_mask;
      grp_tag <= skid_tag;
    end else if (out_free && in_present) begin
      grp_frame <= in_frame;
      grp_resident <= in_resident;
      grp_mask <= in_mask;
      grp_tag <= in_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_present && !skid_valid) begin
      skid_frame <= in_frame;
      skid_resident <= in_resident;
      skid_mask <= in_mask;
      skid_tag <= in_tag;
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

  assert property (@(posedge core_clk) disable iff (!reset_seen || core_rst_n !== 1'b1)
    in_valid |-> in_ready && in_present);
`endif

endmodule

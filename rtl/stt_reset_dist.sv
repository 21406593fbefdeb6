// Core reset distribution

module stt_reset_dist
  import stt_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_sync_n,
  output logic               top_rst_n,
  output logic [COLUMNS-1:0] column_rst_n
);

  logic top_q;

  // Register the reset for the west end, asserting it together with the
  // synchronizer so that the walker never starts out of an unknown reset
  always_ff @(posedge core_clk) begin
    top_q <= rst_sync_n;
  end

  assign top_rst_n = top_q & rst_sync_n;

  // Pass it east one column per stage, as the completion bus travels. Each
  // partition pin is driven from a register beside it, so its reset is an
  // ordinary one-cycle path.
  always_ff @(posedge core_clk) begin
    column_rst_n <= {column_rst_n[COLUMNS-2:0], rst_sync_n};
  end

endmodule

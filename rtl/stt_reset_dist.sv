// Core reset distribution

module stt_reset_dist
  import stt_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_sync_n,
  output logic               top_rst_n,
  output logic [COLUMNS-1:0] column_rst_n
);

  logic               top_q;
  logic [COLUMNS-1:0] column_q;

  // Register the reset for the west end
  always_ff @(posedge core_clk) begin
    top_q <= rst_sync_n;
  end

  // Pass it east one column per stage, as the completion bus travels
  always_ff @(posedge core_clk) begin
    column_q <= {column_q[COLUMNS-2:0], rst_sync_n};
  end

  // Assert every copy together with the synchronizer and release it through
  // the stages, so that no copy lags the assertion or starts out unknown
  assign top_rst_n = top_q & rst_sync_n;
  assign column_rst_n = column_q & {COLUMNS{rst_sync_n}};

endmodule

// Core reset distribution

module stt_reset_dist
  import stt_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_sync_n,
  output logic               top_rst_n,
  output logic [COLUMNS-1:0] column_rst_n
);

  // Register the reset for the west end
  always_ff @(posedge core_clk) begin
    top_rst_n <= rst_sync_n;
  end

  // Pass it east one column per stage, as the completion bus travels
  always_ff @(posedge core_clk) begin
    column_rst_n <= {column_rst_n[COLUMNS-2:0], rst_sync_n};
  end

endmodule

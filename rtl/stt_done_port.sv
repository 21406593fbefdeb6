// Walk completion input register

module stt_done_port
  import stt_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,

  input  logic                walk_done_valid,
  input  logic [DESC_W-1:0]   walk_done_desc,
  input  logic [LINE_W-1:0]   walk_done_key,
  input  logic [63:0]         walk_done_data,
  input  logic                walk_done_dir_fill,
  input  logic [PAGE_W-1:0]   walk_done_leaf_base,
  input  logic                walk_done_error,

  output logic                done_valid,
  output logic [DESC_W-1:0]   done_desc,
  output logic [LINE_W-1:0]   done_line,
  output logic [63:0]         done_data,
  output logic                done_dir_fill,
  output logic [PAGE_W-1:0]   done_leaf_base,
  output logic                done_error
);

  // Capture the completion at the pins
  // The completion fans out to every queue entry, both lookup stages and
  // the fill buffer, so it is registered first to leave the spine its budget.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= walk_done_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (walk_done_valid) begin
      done_desc <= walk_done_desc;
      done_line <= walk_done_key;
      done_data <= walk_done_data;
      done_dir_fill <= walk_done_dir_fill;
      done_leaf_base <= walk_done_leaf_base;
      done_error <= walk_done_error;
    end
  end

endmodule

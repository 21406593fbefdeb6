// Spine register stage

module stt_spine_stage
  import stt_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                  core_clk,
  input  logic                  rst_n,

  // completion from the west
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PARTS-1:0]      done_in_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [DESC_W-1:0]     done_in_desc,
  input  logic [LINE_W-1:0]     done_in_line,
  input  logic [AXI_DATA_W-1:0] done_in_data,
  input  logic                  done_in_dir_fill,
  input  logic [PAGE_W-1:0]     done_in_leaf_base,
  input  logic                  done_in_error,

  // control from the west
  input  logic                  ctl_in_hold,
  input  logic                  ctl_in_desc_we,
  input  logic [DESC_W-1:0]     ctl_in_desc_index,
  input  logic [SHADOW_W-1:0]   ctl_in_desc_data,
  input  logic                  ctl_in_inval,

  // completion for this column and the next
  output logic [PARTS-1:0]      done_valid,
  output logic [DESC_W-1:0]     done_desc,
  output logic [LINE_W-1:0]     done_line,
  output logic [AXI_DATA_W-1:0] done_data,
  output logic                  done_dir_fill,
  output logic [PAGE_W-1:0]     done_leaf_base,
  output logic                  done_error,

  // control for this column and the next
  output logic                  ctl_hold,
  output logic                  ctl_desc_we,
  output logic [DESC_W-1:0]     ctl_desc_index,
  output logic [SHADOW_W-1:0]   ctl_desc_data,
  output logic                  ctl_inval,

  // status of the two partitions of this column
  input  logic [OVF_W-1:0]      north_overflow,
  input  logic                  north_hit,
  input  logic                  north_miss,
  input  logic                  north_quiet,
  input  logic [OVF_W-1:0]      south_overflow,
  input  logic                  south_hit,
  input  logic                  south_miss,
  input  logic                  south_quiet,

  // status sums from the east and toward the west
  input  logic [7:0]            east_overflow,
  input  logic [3:0]            east_hit,
  input  logic [3:0]            east_miss,
  input  logic                  east_quiet,
  output logic [7:0]            west_overflow,
  output logic [3:0]            west_hit,
  output logic [3:0]            west_miss,
  output logic                  west_quiet
);

  // Keep the valid bits of this column and those east of it
  for (genvar part = 0; part < PARTS; part++) begin : gen_valid
    if (part % COLUMNS >= COLUMN) begin : gen_keep
      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          done_valid[part] <= 1'b0;
        end else begin
          done_valid[part] <= done_in_valid[part];
        end
      end
    end else begin : gen_drop
      assign done_valid[part] = 1'b0;
    end
  end

  // Carry the completion payload
  always_ff @(posedge core_clk) begin
    done_desc <= done_in_desc;
    done_line <= done_in_line;
    done_data <= done_in_data;
    done_dir_fill <= done_in_dir_fill;
    done_leaf_base <= done_in_leaf_base;
    done_error <= done_in_error;
  end

  // Carry the control bus
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ctl_hold <= 1'b0;
      ctl_desc_we <= 1'b0;
      ctl_inval <= 1'b0;
    end else begin
      ctl_hold <= ctl_in_hold;
      ctl_desc_we <= ctl_in_desc_we;
      ctl_inval <= ctl_in_inval;
    end
  end

  always_ff @(posedge core_clk) begin
    ctl_desc_index <= ctl_in_desc_index;
    ctl_desc_data <= ctl_in_desc_data;
  end

  // Add this column's status to the sums from the east
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      west_overflow <= '0;
      west_hit <= '0;
      west_miss <= '0;
      west_quiet <= 1'b0;
    end else begin
      west_overflow <= east_overflow + 8'(north_overflow) + 8'(south_overflow);
      west_hit <= east_hit + 4'(north_hit) + 4'(south_hit);
      west_miss <= east_miss + 4'(north_miss) + 4'(south_miss);
      west_quiet <= east_quiet & north_quiet & south_quiet;
    end
  end

endmodule

// Table walker

module stt_walker
  import stt_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,

  // read beat from the port registers
  input  logic                   beat_valid,
  input  logic [PWT_IDX_W-1:0]   beat_id,
  input  logic                   beat_error,
  input  logic [AXI_DATA_W-1:0]  beat_data,

  // beat as the pending-walk table sees it
  output logic                   beat_dir_valid,
  output logic [PAGE_W-1:0]      beat_page,
  input  logic                   beat_complete,
  input  logic                   beat_leaf_read,
  input  logic                   beat_dir_read,
  input  logic [DESC_W-1:0]      beat_desc,
  input  logic [LINE_W-1:0]      beat_line,
  input  logic [PARTS-1:0]       beat_mask,
  input  logic [PAGE_W-1:0]      beat_leaf_page,

  // new walks
  input  logic                   alloc_valid,
  input  logic [PWT_IDX_W-1:0]   alloc_index,

  // reads waiting for the address channel
  output logic                   issue_valid,
  output logic [PWT_IDX_W-1:0]   issue_index,
  input  logic                   issue_leaf_read,
  input  logic [LINE_W-1:0]      issue_line,
  input  logic [PAGE_W-1:0]      issue_page,
  output logic [AXI_ADDR_W-4:0]  issue_addr,
  input  logic                   issue_take,

  // completion leaving the walker
  output logic [PARTS-1:0]       done_valid,
  output logic [DESC_W-1:0]      done_desc,
  output logic [LINE_W-1:0]      done_line,
  output logic [AXI_DATA_W-1:0]  done_data,
  output logic                   done_dir_fill,
  output logic [PAGE_W-1:0]      done_leaf_base,
  output logic                   done_error,

  output logic                   axi_error
);

  logic [PWT_IDX_W-1:0] queue [PWT_ENTRIES];
  logic [PWT_IDX_W-1:0] queue_head;
  logic [PWT_IDX_W-1:0] queue_tail;
  logic [PWT_IDX_W:0]   queue_count;
  logic                 step;
  logic                 walk_error;
  logic [PWT_IDX_W-1:0] tail_after_step;
  logic [PWT_IDX_W:0]   count_after_step;

  // Interpret the beat
  assign beat_dir_valid = beat_data[63];
  assign beat_page = beat_data[PAGE_W-1:0];

  assign step = beat_valid & !beat_complete;
  assign walk_error = beat_error | (!beat_leaf_read & !beat_dir_valid);

  // Queue reads by PWT index, the leaf read of an older walk first
  always_ff @(posedge core_clk) begin
    if (step) begin
      queue[queue_tail] <= beat_id;
    end else if (alloc_valid) begin
      queue[queue_tail] <= alloc_index;
    end
    if (step & alloc_valid) begin
      queue[queue_tail + PWT_IDX_W'(1)] <= alloc_index;
    end
  end

  // Move the pointers, applying the late allocation in the last multiplexer
  assign tail_after_step = queue_tail + PWT_IDX_W'(step);
  assign count_after_step = queue_count + (PWT_IDX_W + 1)'(step) - (PWT_IDX_W + 1)'(issue_take);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + PWT_IDX_W'(issue_take);
      if (alloc_valid) begin
        queue_tail <= tail_after_step + PWT_IDX_W'(1);
        queue_count <= count_after_step + (PWT_IDX_W + 1)'(1);
      end else begin
        queue_tail <= tail_after_step;
        queue_count <= count_after_step;
      end
    end
  end

  assign issue_valid = queue_count != '0;
  assign issue_index = queue[queue_head];

  // Address the leaf line, or the directory entry of a walk without a directory hit
  always_comb begin
    if (issue_leaf_read) begin
      issue_addr = {issue_page, 1'b0, issue_line[SET_W-1:0]};
    end else begin
      issue_addr = {issue_page, 9'd0} + (AXI_ADDR_W - 3)'(issue_line[LINE_W-1:SET_W]);
    end
  end

  // Register the completion, with frame zero and no fill after an error
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done_valid <= '0;
      axi_error <= 1'b0;
    end else begin
      done_valid <= beat_complete ? beat_mask : '0;
      axi_error <= beat_complete & beat_error;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_complete) begin
      done_desc <= beat_desc;
      done_line <= beat_line;
      done_data <= walk_error ? '0 : beat_data;
      done_dir_fill <= beat_dir_read & !walk_error;
      done_leaf_base <= beat_leaf_page;
      done_error <= walk_error;
    end
  end

endmodule

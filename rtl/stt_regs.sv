// Register block

module stt_regs
  import stt_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,

  // register access from the bridge, by word address bits [8:2]
  input  logic                  op_valid,
  input  logic                  op_write,
  input  logic [6:0]            op_addr,
  input  logic [PAGE_W-1:0]     op_wdata,
  output logic                  op_done,
  output logic [31:0]           op_rdata,

  // status sums from the spine
  input  logic [7:0]            status_overflow,
  input  logic [3:0]            status_hit,
  input  logic [3:0]            status_miss,
  input  logic                  status_quiet,

  // walk events and state
  input  logic                  walk_alloc,
  input  logic                  axi_error,
  input  logic [PWT_IDX_W:0]    pwt_free_count,
  input  logic                  pwt_empty,
  input  logic                  arb_idle,

  // descriptor table
  output logic                  table_write_cfg,
  output logic                  table_write_base,
  output logic [DESC_W-1:0]     table_index,
  output logic [SHADOW_W-1:0]   table_cfg_data,
  output logic [PAGE_W-1:0]     table_base_data,
  input  logic [SHADOW_W-1:0]   table_read_cfg,
  input  logic [PAGE_W-1:0]     table_read_base,

  // control bus
  output logic                  ctl_hold,
  output logic                  ctl_desc_we,
  output logic [DESC_W-1:0]     ctl_desc_index,
  output logic [SHADOW_W-1:0]   ctl_desc_data,
  output logic                  ctl_inval,
  output logic                  grant_block
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    DRAIN,
    SWEEP_SETTLE,
    SWEEP_DRAIN,
    RELEASE
  } state_t;

  state_t      state;
  logic [3:0]  timer;
  logic        desc_space;
  logic        ctrl;
  logic        sweep;
  logic        drained;
  logic        apply;
  logic        walk_alloc_q;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] overflow_count;
  logic [31:0] walk_count;
  logic [31:0] error_count;
  logic [PWT_IDX_W:0] in_use;
  logic [31:0] read_value;

  // Decode the word address
  // A base write sweeps the caches too, because their tags hold the
  // descriptor index and not the base.
  assign desc_space = op_addr[6];
  assign ctrl = op_addr == 7'h01;
  assign sweep = (ctrl & op_wdata[0]) | (desc_space & op_addr[0]);

  // Map DESC_CFG fields onto {shift_z, shift_y, shift_x, valid}
  assign table_index = op_addr[4:1];
  assign table_cfg_data = {op_wdata[15:12], op_wdata[11:8], op_wdata[7:4], op_wdata[0]};
  assign table_base_data = op_wdata;

  // Apply a write once every partition and the walker have drained
  assign drained = status_quiet & pwt_empty & arb_idle;
  assign apply = (state == DRAIN) & drained;
  assign table_write_cfg = apply & desc_space & !op_addr[0];
  assign table_write_base = apply & desc_space & op_addr[0];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= '0;
      ctl_hold <= 1'b0;
      ctl_desc_we <= 1'b0;
      ctl_inval <= 1'b0;
      grant_block <= 1'b0;
      op_done <= 1'b0;
    end else begin
      ctl_desc_we <= 1'b0;
      ctl_inval <= 1'b0;
      op_done <= 1'b0;
      timer <= timer + 4'd1;
      case (state)
        IDLE: begin
          if (op_valid) begin
            if (op_write & (desc_space | ctrl)) begin
              state <= SETTLE;
              ctl_hold <= 1'b1;
              timer <= '0;
            end else begin
              op_done <= 1'b1;
            end
          end
        end

        // Disregard stat_quiet until the hold has made the round trip
        SETTLE: begin
          if (timer == 4'd15) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (drained) begin
            grant_block <= 1'b1;
            ctl_desc_we <= table_write_cfg;
            ctl_inval <= sweep;
            timer <= '0;
            state <= sweep ? SWEEP_SETTLE : RELEASE;
          end
        end

        // Wait for the sweep to start in every partition, then for its end
        SWEEP_SETTLE: begin
          if (timer == 4'd15) begin
            state <= SWEEP_DRAIN;
          end
        end

        SWEEP_DRAIN: begin
          if (drained) begin
            state <= RELEASE;
          end
        end

        // Lower the hold, then acknowledge
        default: begin
          ctl_hold <= 1'b0;
          grant_block <= 1'b0;
          op_done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (apply) begin
      ctl_desc_index <= table_index;
      ctl_desc_data <= table_cfg_data;
    end
  end

  // Count events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      walk_alloc_q <= 1'b0;
      hit_count <= '0;
      miss_count <= '0;
      overflow_count <= '0;
      walk_count <= '0;
      error_count <= '0;
    end else begin
      walk_alloc_q <= walk_alloc;
      hit_count <= hit_count + 32'(status_hit);
      miss_count <= miss_count + 32'(status_miss);
      overflow_count <= overflow_count + 32'(status_overflow);
      walk_count <= walk_count + 32'(walk_alloc_q);
      error_count <= error_count + 32'(axi_error);
    end
  end

  assign in_use = (PWT_IDX_W + 1)'(PWT_ENTRIES) - pwt_free_count;

  // Select the read value
  always_comb begin
    read_value = '0;
    if (desc_space) begin
      if (op_addr[0]) begin
        read_value[PAGE_W-1:0] = table_read_base;
      end else begin
        read_value[15:0] = {table_read_cfg[12:9], table_read_cfg[8:5], table_read_cfg[4:1],
                            3'b000, table_read_cfg[0]};
      end
    end else begin
      case (op_addr[5:0])
        6'h02: read_value[PWT_IDX_W:0] = in_use;
        6'h04: read_value = hit_count;
        6'h05: read_value = miss_count;
        6'h06: read_value = overflow_count;
        6'h07: read_value = walk_count;
        6'h08: read_value = error_count;
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (op_valid & !op_write) begin
      op_rdata <= read_value;
    end
  end

endmodule

// Anqing-STT top level

module anqing_stt
  import stt_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     fab_clk,
  input  logic                     fab_rst_n,

  // SM 0
  input  logic                     sm0_req_valid,
  output logic                     sm0_req_ready,
  input  logic [LANES*COORD_W-1:0] sm0_req_x,
  input  logic [LANES*COORD_W-1:0] sm0_req_y,
  input  logic [LANES*COORD_W-1:0] sm0_req_z,
  input  logic [LANES-1:0]         sm0_req_mask,
  input  logic [DESC_W-1:0]        sm0_req_desc,
  input  logic [TAG_W-1:0]         sm0_req_tag,
  output logic                     sm0_grp_valid,
  input  logic                     sm0_grp_ready,
  output logic [FRAME_W-1:0]       sm0_grp_frame,
  output logic                     sm0_grp_resident,
  output logic [LANES-1:0]         sm0_grp_mask,
  output logic [TAG_W-1:0]         sm0_grp_tag,
  // SM 1
  input  logic                     sm1_req_valid,
  output logic                     sm1_req_ready,
  input  logic [LANES*COORD_W-1:0] sm1_req_x,
  input  logic [LANES*COORD_W-1:0] sm1_req_y,
  input  logic [LANES*COORD_W-1:0] sm1_req_z,
  input  logic [LANES-1:0]         sm1_req_mask,
  input  logic [DESC_W-1:0]        sm1_req_desc,
  input  logic [TAG_W-1:0]         sm1_req_tag,
  output logic                     sm1_grp_valid,
  input  logic                     sm1_grp_ready,
  output logic [FRAME_W-1:0]       sm1_grp_frame,
  output logic                     sm1_grp_resident,
  output logic [LANES-1:0]         sm1_grp_mask,
  output logic [TAG_W-1:0]         sm1_grp_tag,
  // SM 2
  input  logic                     sm2_req_valid,
  output logic                     sm2_req_ready,
  input  logic [LANES*COORD_W-1:0] sm2_req_x,
  input  logic [LANES*COORD_W-1:0] sm2_req_y,
  input  logic [LANES*COORD_W-1:0] sm2_req_z,
  input  logic [LANES-1:0]         sm2_req_mask,
  input  logic [DESC_W-1:0]        sm2_req_desc,
  input  logic [TAG_W-1:0]         sm2_req_tag,
  output logic                     sm2_grp_valid,
  input  logic                     sm2_grp_ready,
  output logic [FRAME_W-1:0]       sm2_grp_frame,
  output logic                     sm2_grp_resident,
  output logic [LANES-1:0]         sm2_grp_mask,
  output logic [TAG_W-1:0]         sm2_grp_tag,
  // SM 3
  input  logic                     sm3_req_valid,
  output logic                     sm3_req_ready,
  input  logic [LANES*COORD_W-1:0] sm3_req_x,
  input  logic [LANES*COORD_W-1:0] sm3_req_y,
  input  logic [LANES*COORD_W-1:0] sm3_req_z,
  input  logic [LANES-1:0]         sm3_req_mask,
  input  logic [DESC_W-1:0]        sm3_req_desc,
  input  logic [TAG_W-1:0]         sm3_req_tag,
  output logic                     sm3_grp_valid,
  input  logic                     sm3_grp_ready,
  output logic [FRAME_W-1:0]       sm3_grp_frame,
  output logic                     sm3_grp_resident,
  output logic [LANES-1:0]         sm3_grp_mask,
  output logic [TAG_W-1:0]         sm3_grp_tag,
  // SM 4
  input  logic                     sm4_req_valid,
  output logic                     sm4_req_ready,
  input  logic [LANES*COORD_W-1:0] sm4_req_x,
  input  logic [LANES*COORD_W-1:0] sm4_req_y,
  input  logic [LANES*COORD_W-1:0] sm4_req_z,
  input  logic [LANES-1:0]         sm4_req_mask,
  input  logic [DESC_W-1:0]        sm4_req_desc,
  input  logic [TAG_W-1:0]         sm4_req_tag,
  output logic                     sm4_grp_valid,
  input  logic                     sm4_grp_ready,
  output logic [FRAME_W-1:0]       sm4_grp_frame,
  output logic                     sm4_grp_resident,
  output logic [LANES-1:0]         sm4_grp_mask,
  output logic [TAG_W-1:0]         sm4_grp_tag,
  // SM 5
  input  logic                     sm5_req_valid,
  output logic                     sm5_req_ready,
  input  logic [LANES*COORD_W-1:0] sm5_req_x,
  input  logic [LANES*COORD_W-1:0] sm5_req_y,
  input  logic [LANES*COORD_W-1:0] sm5_req_z,
  input  logic [LANES-1:0]         sm5_req_mask,
  input  logic [DESC_W-1:0]        sm5_req_desc,
  input  logic [TAG_W-1:0]         sm5_req_tag,
  output logic                     sm5_grp_valid,
  input  logic                     sm5_grp_ready,
  output logic [FRAME_W-1:0]       sm5_grp_frame,
  output logic                     sm5_grp_resident,
  output logic [LANES-1:0]         sm5_grp_mask,
  output logic [TAG_W-1:0]         sm5_grp_tag,
  // SM 6
  input  logic                     sm6_req_valid,
  output logic                     sm6_req_ready,
  input  logic [LANES*COORD_W-1:0] sm6_req_x,
  input  logic [LANES*COORD_W-1:0] sm6_req_y,
  input  logic [LANES*COORD_W-1:0] sm6_req_z,
  input  logic [LANES-1:0]         sm6_req_mask,
  input  logic [DESC_W-1:0]        sm6_req_desc,
  input  logic [TAG_W-1:0]         sm6_req_tag,
  output logic                     sm6_grp_valid,
  input  logic                     sm6_grp_ready,
  output logic [FRAME_W-1:0]       sm6_grp_frame,
  output logic                     sm6_grp_resident,
  output logic [LANES-1:0]         sm6_grp_mask,
  output logic [TAG_W-1:0]         sm6_grp_tag,
  // SM 7
  input  logic                     sm7_req_valid,
  output logic                     sm7_req_ready,
  input  logic [LANES*COORD_W-1:0] sm7_req_x,
  input  logic [LANES*COORD_W-1:0] sm7_req_y,
  input  logic [LANES*COORD_W-1:0] sm7_req_z,
  input  logic [LANES-1:0]         sm7_req_mask,
  input  logic [DESC_W-1:0]        sm7_req_desc,
  input  logic [TAG_W-1:0]         sm7_req_tag,
  output logic                     sm7_grp_valid,
  input  logic                     sm7_grp_ready,
  output logic [FRAME_W-1:0]       sm7_grp_frame,
  output logic                     sm7_grp_resident,
  output logic [LANES-1:0]         sm7_grp_mask,
  output logic [TAG_W-1:0]         sm7_grp_tag,

  // AHB-Lite register slave
  output logic                     ahb_hresetn,
  input  logic                     ahb_hsel,
  input  logic [11:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]               ahb_hburst,
  input  logic [3:0]               ahb_hprot,
  input  logic [31:0]              ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic [31:0]              ahb_hrdata,

  // AXI4 read master
  output logic                     axi_arvalid,
  input  logic                     axi_arready,
  output logic [AXI_ADDR_W-1:0]    axi_araddr,
  output logic [PWT_IDX_W-1:0]     axi_arid,
  output logic [7:0]               axi_arlen,
  output logic [2:0]               axi_arsize,
  output logic [1:0]               axi_arburst,
  output logic [3:0]               axi_arcache,
  output logic [2:0]               axi_arprot,
  input  logic                     axi_rvalid,
  output logic                     axi_rready,
  input  logic [AXI_DATA_W-1:0]    axi_rdata,
  input  logic [PWT_IDX_W-1:0]     axi_rid,
  input  logic [1:0]               axi_rresp,
  input  logic                     axi_rlast,

  // test
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [2*PARTS-1:0]       scan_in,
  output logic [2*PARTS-1:0]       scan_out
);

  // resets
  logic                     core_rst_sync_n;
  logic                     top_rst_n;
  logic [COLUMNS-1:0]       column_rst_n;

  // walk requests of the partitions
  logic [PARTS-1:0]         walk_req_valid;
  logic [PARTS-1:0]         walk_req_ready;
  logic [DESC_W-1:0]        walk_req_desc [PARTS];
  logic [LINE_W-1:0]        walk_req_key [PARTS];
  logic [PARTS-1:0]         walk_req_dir_hit;
  logic [PAGE_W-1:0]        walk_req_leaf_base [PARTS];

  // column heads toward the walker
  logic [COLUMNS-1:0]        column_valid;
  logic [COLUMNS-1:0]        column_ready;
  logic [COLUMNS-1:0]        column_south;
  logic [COLUMNS*DESC_W-1:0] column_desc;
  logic [COLUMNS*LINE_W-1:0] column_key;
  logic [COLUMNS-1:0]        column_dir_hit;
  logic [COLUMNS*PAGE_W-1:0] column_leaf_base;

  // grant and pending-walk table
  logic                     grant_valid;
  logic [2:0]               grant_part;
  logic [DESC_W-1:0]        grant_desc;
  logic [LINE_W-1:0]        grant_line;
  logic                     grant_dir_hit;
  logic [PAGE_W-1:0]        grant_leaf_base;
  logic [DESC_W-1:0]        grant_table_index;
  logic [PAGE_W-1:0]        grant_table_base;
  logic [PAGE_W-1:0]        grant_dir_base;
  logic                     grant_block;
  logic                     arb_idle;
  logic                     alloc_valid;
  logic [PWT_IDX_W-1:0]     alloc_index;
  logic [PWT_IDX_W:0]       pwt_free_count;
  logic                     pwt_empty;

  // read beats and issue
  logic                     beat_valid;
  logic [PWT_IDX_W-1:0]     beat_id;
  logic [AXI_DATA_W-1:0]    beat_data;
  logic                     beat_error;
  logic                     beat_dir_valid;
  logic [PAGE_W-1:0]        beat_page;
  logic                     beat_complete;
  logic                     beat_leaf_read;
  logic                     beat_dir_read;
  logic [DESC_W-1:0]        beat_desc;
  logic [LINE_W-1:0]        beat_line;
  logic [PARTS-1:0]         beat_mask;
  logic [PAGE_W-1:0]        beat_leaf_page;
  logic                     issue_valid;
  logic [PWT_IDX_W-1:0]     issue_index;
  logic                     issue_leaf_read;
  logic [LINE_W-1:0]        issue_line;
  logic [PAGE_W-1:0]        issue_page;
  logic [AXI_ADDR_W-4:0]    issue_addr;
  logic                     issue_take;
  logic                     axi_error;

  // completion and control along the spine, index c + 1 leaving stage c
  logic [PARTS-1:0]         done_valid [COLUMNS+1];
  logic [DESC_W-1:0]        done_desc [COLUMNS+1];
  logic [LINE_W-1:0]        done_line [COLUMNS+1];
  logic [AXI_DATA_W-1:0]    done_data [COLUMNS+1];
  logic [COLUMNS:0]         done_dir_fill;
  logic [PAGE_W-1:0]        done_leaf_base [COLUMNS+1];
  logic [COLUMNS:0]         done_error;
  logic [COLUMNS:0]         ctl_hold;
  logic [COLUMNS:0]         ctl_desc_we;
  logic [DESC_W-1:0]        ctl_desc_index [COLUMNS+1];
  logic [SHADOW_W-1:0]      ctl_desc_data [COLUMNS+1];
  logic [COLUMNS:0]         ctl_inval;

  // status sums, index c leaving stage c toward the west
  logic [OVF_W-1:0]         stat_overflow [PARTS];
  logic [PARTS-1:0]         stat_hit;
  logic [PARTS-1:0]         stat_miss;
  logic [PARTS-1:0]         stat_quiet;
  logic [7:0]               status_overflow [COLUMNS+1];
  logic [3:0]               status_hit [COLUMNS+1];
  logic [3:0]               status_miss [COLUMNS+1];
  logic [COLUMNS:0]         status_quiet;

  // descriptor table and register access
  logic                     table_write_cfg;
  logic                     table_write_base;
  logic [DESC_W-1:0]        table_index;
  logic [SHADOW_W-1:0]      table_cfg_data;
  logic [PAGE_W-1:0]        table_base_data;
  logic [SHADOW_W-1:0]      table_read_cfg;
  logic [PAGE_W-1:0]        table_read_base;
  logic                     op_valid;
  logic                     op_write;
  logic [6:0]               op_addr;
  logic [PAGE_W-1:0]        op_wdata;
  logic                     op_done;
  logic [31:0]              op_rdata;

  // register bridge
  logic                     fab_rst_sync_n;
  logic                     bridge_req;
  logic [6:0]               bridge_hold_addr;
  logic                     bridge_hold_write;
  logic [PAGE_W-1:0]        bridge_hold_wdata;
  logic                     bridge_ack;
  logic                     bridge_ready;
  logic                     bridge_down;
  logic [31:0]              bridge_rdata;
  logic                     bridge_idle;
  logic                     bridge_done;
  logic                     bridge_fail;
  logic                     bridge_core_down;
  logic                     bridge_start;
  logic [6:0]               bridge_addr;
  logic                     bridge_write;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]               part_scan_out [PARTS];
  /* verilator lint_on UNUSEDSIGNAL */

  // Synchronize both resets and carry the core reset along the spine
  stt_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  stt_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .rst_out_n (fab_rst_sync_n)
  );

  assign ahb_hresetn = fab_rst_sync_n;

  stt_reset_dist u_reset_dist (
    .core_clk     (core_clk),
    .rst_sync_n   (core_rst_sync_n),
    .top_rst_n    (top_rst_n),
    .column_rst_n (column_rst_n)
  );

  // Leave the chains open until they are stitched in layout
  assign scan_out = '0;

  // Arbitrate each column's two partitions beside the column
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    stt_column_arb u_column_arb (
      .core_clk        (core_clk),
      .rst_n           (column_rst_n[column]),
      .north_valid     (walk_req_valid[column]),
      .north_ready     (walk_req_ready[column]),
      .north_desc      (walk_req_desc[column]),
      .north_key       (walk_req_key[column]),
      .north_dir_hit   (walk_req_dir_hit[column]),
      .north_leaf_base (walk_req_leaf_base[column]),
      .south_valid     (walk_req_valid[column + COLUMNS]),
      .south_ready     (walk_req_ready[column + COLUMNS]),
      .south_desc      (walk_req_desc[column + COLUMNS]),
      .south_key       (walk_req_key[column + COLUMNS]),
      .south_dir_hit   (walk_req_dir_hit[column + COLUMNS]),
      .south_leaf_base (walk_req_leaf_base[column + COLUMNS]),
      .out_valid       (column_valid[column]),
      .out_ready       (column_ready[column]),
      .out_south       (column_south[column]),
      .out_desc        (column_desc[column*DESC_W +: DESC_W]),
      .out_key         (column_key[column*LINE_W +: LINE_W]),
      .out_dir_hit     (column_dir_hit[column]),
      .out_leaf_base   (column_leaf_base[column*PAGE_W +: PAGE_W])
    );

    stt_spine_stage #(
      .COLUMN (column)
    ) u_spine_stage (
      .core_clk          (core_clk),
      .rst_n             (column_rst_n[column]),
      .done_in_valid     (done_valid[column]),
      .done_in_desc      (done_desc[column]),
      .done_in_line      (done_line[column]),
      .done_in_data      (done_data[column]),
      .done_in_dir_fill  (done_dir_fill[column]),
      .done_in_leaf_base (done_leaf_base[column]),
      .done_in_error     (done_error[column]),
      .ctl_in_hold       (ctl_hold[column]),
      .ctl_in_desc_we    (ctl_desc_we[column]),
      .ctl_in_desc_index (ctl_desc_index[column]),
      .ctl_in_desc_data  (ctl_desc_data[column]),
      .ctl_in_inval      (ctl_inval[column]),
      .done_valid        (done_valid[column + 1]),
      .done_desc         (done_desc[column + 1]),
      .done_line         (done_line[column + 1]),
      .done_data         (done_data[column + 1]),
      .done_dir_fill     (done_dir_fill[column + 1]),
      .done_leaf_base    (done_leaf_base[column + 1]),
      .done_error        (done_error[column + 1]),
      .ctl_hold          (ctl_hold[column + 1]),
      .ctl_desc_we       (ctl_desc_we[column + 1]),
      .ctl_desc_index    (ctl_desc_index[column + 1]),
      .ctl_desc_data     (ctl_desc_data[column + 1]),
      .ctl_inval         (ctl_inval[column + 1]),
      .north_overflow    (stat_overflow[column]),
      .north_hit         (stat_hit[column]),
      .north_miss        (stat_miss[column]),
      .north_quiet       (stat_quiet[column]),
      .south_overflow    (stat_overflow[column + COLUMNS]),
      .south_hit         (stat_hit[column + COLUMNS]),
      .south_miss        (stat_miss[column + COLUMNS]),
      .south_quiet       (stat_quiet[column + COLUMNS]),
      .east_overflow     (status_overflow[column + 1]),
      .east_hit          (status_hit[column + 1]),
      .east_miss         (status_miss[column + 1]),
      .east_quiet        (status_quiet[column + 1]),
      .west_overflow     (status_overflow[column]),
      .west_hit          (status_hit[column]),
      .west_miss         (status_miss[column]),
      .west_quiet        (status_quiet[column])
    );
  end

  // Close the status chain at the east end
  assign status_overflow[COLUMNS] = '0;
  assign status_hit[COLUMNS] = '0;
  assign status_miss[COLUMNS] = '0;
  assign status_quiet[COLUMNS] = 1'b1;

  // Pick one column per cycle under the table's credit
  stt_walk_arb u_walk_arb (
    .core_clk         (core_clk),
    .rst_n            (top_rst_n),
    .column_valid     (column_valid),
    .column_ready     (column_ready),
    .column_south     (column_south),
    .column_desc      (column_desc),
    .column_key       (column_key),
    .column_dir_hit   (column_dir_hit),
    .column_leaf_base (column_leaf_base),
    .free_count       (pwt_free_count),
    .block            (grant_block),
    .table_index      (grant_table_index),
    .table_dir_base   (grant_table_base),
    .grant_valid      (grant_valid),
    .grant_part       (grant_part),
    .grant_desc       (grant_desc),
    .grant_line       (grant_line),
    .grant_dir_hit    (grant_dir_hit),
    .grant_leaf_base  (grant_leaf_base),
    .grant_dir_base   (grant_dir_base),
    .idle             (arb_idle)
  );

  stt_pwt u_pwt (
    .core_clk        (core_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .grant_valid     (grant_valid),
    .grant_part      (grant_part),
    .grant_desc      (grant_desc),
    .grant_line      (grant_line),
    .grant_dir_hit   (grant_dir_hit),
    .grant_leaf_base (grant_leaf_base),
    .grant_dir_base  (grant_dir_base),
    .alloc_valid     (alloc_valid),
    .alloc_index     (alloc_index),
    .beat_valid      (beat_valid),
    .beat_index      (beat_id),
    .beat_error      (beat_error),
    .beat_dir_valid  (beat_dir_valid),
    .beat_page       (beat_page),
    .beat_complete   (beat_complete),
    .beat_leaf_read  (beat_leaf_read),
    .beat_dir_read   (beat_dir_read),
    .beat_desc       (beat_desc),
    .beat_line       (beat_line),
    .beat_mask       (beat_mask),
    .beat_leaf_page  (beat_leaf_page),
    .issue_index     (issue_index),
    .issue_leaf_read (issue_leaf_read),
    .issue_line      (issue_line),
    .issue_page      (issue_page),
    .free_count      (pwt_free_count),
    .empty           (pwt_empty)
  );

  stt_walker u_walker (
    .core_clk       (core_clk),
    .rst_n          (top_rst_n),
    .beat_valid     (beat_valid),
    .beat_id        (beat_id),
    .beat_error     (beat_error),
    .beat_data      (beat_data),
    .beat_dir_valid (beat_dir_valid),
    .beat_page      (beat_page),
    .beat_complete  (beat_complete),
    .beat_leaf_read (beat_leaf_read),
    .beat_dir_read  (beat_dir_read),
    .beat_desc      (beat_desc),
    .beat_line      (beat_line),
    .beat_mask      (beat_mask),
    .beat_leaf_page (beat_leaf_page),
    .alloc_valid    (alloc_valid),
    .alloc_index    (alloc_index),
    .issue_valid    (issue_valid),
    .issue_index    (issue_index),
    .issue_leaf_read (issue_leaf_read),
    .issue_line     (issue_line),
    .issue_page     (issue_page),
    .issue_addr     (issue_addr),
    .issue_take     (issue_take),
    .done_valid     (done_valid[0]),
    .done_desc      (done_desc[0]),
    .done_line      (done_line[0]),
    .done_data      (done_data[0]),
    .done_dir_fill  (done_dir_fill[0]),
    .done_leaf_base (done_leaf_base[0]),
    .done_error     (done_error[0]),
    .axi_error      (axi_error)
  );

  stt_axi_master u_axi_master (
    .core_clk    (core_clk),
    .rst_n       (top_rst_n),
    .rst_sync_n  (core_rst_sync_n),
    .issue_valid (issue_valid),
    .issue_index (issue_index),
    .issue_addr  (issue_addr),
    .issue_take  (issue_take),
    .beat_valid  (beat_valid),
    .beat_id     (beat_id),
    .beat_error  (beat_error),
    .beat_data   (beat_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp)
  );

  // Keep the descriptors and count events
  stt_desc_table u_desc_table (
    .core_clk        (core_clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .write_cfg       (table_write_cfg),
    .write_base      (table_write_base),
    .write_index     (table_index),
    .write_cfg_data  (table_cfg_data),
    .write_base_data (table_base_data),
    .walk_index      (grant_table_index),
    .walk_base       (grant_table_base),
    .read_index      (table_index),
    .read_cfg        (table_read_cfg),
    .read_base       (table_read_base)
  );

  stt_regs u_regs (
    .core_clk         (core_clk),
    .rst_n            (top_rst_n),
    .op_valid         (op_valid),
    .op_write         (op_write),
    .op_addr          (op_addr),
    .op_wdata         (op_wdata),
    .op_done          (op_done),
    .op_rdata         (op_rdata),
    .status_overflow  (status_overflow[0]),
    .status_hit       (status_hit[0]),
    .status_miss      (status_miss[0]),
    .status_quiet     (status_quiet[0]),
    .walk_alloc       (alloc_valid),
    .axi_error        (axi_error),
    .pwt_free_count   (pwt_free_count),
    .pwt_empty        (pwt_empty),
    .arb_idle         (arb_idle),
    .table_write_cfg  (table_write_cfg),
    .table_write_base (table_write_base),
    .table_index      (table_index),
    .table_cfg_data   (table_cfg_data),
    .table_base_data  (table_base_data),
    .table_read_cfg   (table_read_cfg),
    .table_read_base  (table_read_base),
    .ctl_hold         (ctl_hold[0]),
    .ctl_desc_we      (ctl_desc_we[0]),
    .ctl_desc_index   (ctl_desc_index[0]),
    .ctl_desc_data    (ctl_desc_data[0]),
    .ctl_inval        (ctl_inval[0]),
    .grant_block      (grant_block)
  );

  // Cross register accesses between fab_clk and core_clk. Only write data bits
  // [27:0] cross, because no register keeps a higher bit.
  stt_bridge_core #(
    .WDATA_W (PAGE_W)
  ) u_bridge_core (
    .core_clk   (core_clk),
    .rst_n      (top_rst_n),
    .req        (bridge_req),
    .hold_addr  (bridge_hold_addr),
    .hold_write (bridge_hold_write),
    .hold_wdata (bridge_hold_wdata),
    .ack        (bridge_ack),
    .ready      (bridge_ready),
    .down       (bridge_down),
    .rdata      (bridge_rdata),
    .op_valid   (op_valid),
    .op_write   (op_write),
    .op_addr    (op_addr),
    .op_wdata   (op_wdata),
    .op_done    (op_done),
    .op_rdata   (op_rdata)
  );

  stt_bridge_fab #(
    .WDATA_W (PAGE_W)
  ) u_bridge_fab (
    .fab_clk       (fab_clk),
    .rst_n         (fab_rst_sync_n),
    .start         (bridge_start),
    .start_addr    (bridge_addr),
    .start_write   (bridge_write),
    .start_wdata   (ahb_hwdata[PAGE_W-1:0]),
    .idle          (bridge_idle),
    .done          (bridge_done),
    .fail          (bridge_fail),
    .core_down     (bridge_core_down),
    .req           (bridge_req),
    .hold_addr     (bridge_hold_addr),
    .hold_write    (bridge_hold_write),
    .hold_wdata    (bridge_hold_wdata),
    .core_ack      (bridge_ack),
    .core_ready    (bridge_ready),
    .core_in_reset (bridge_down)
  );

  stt_ahb_slave u_ahb_slave (
    .fab_clk       (fab_clk),
    .rst_n         (fab_rst_sync_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .bridge_idle   (bridge_idle),
    .bridge_done   (bridge_done),
    .bridge_fail   (bridge_fail),
    .core_down     (bridge_core_down),
    .bridge_rdata  (bridge_rdata),
    .bridge_start  (bridge_start),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write)
  );

  // Connect SM n straight to partition n
  stt_part u_part0 (
    .core_clk            (core_clk),
    .core_rst_n          (column_rst_n[0]),
    .req_valid           (sm0_req_valid),
    .req_ready           (sm0_req_ready),
    .req_x               (sm0_req_x),
    .req_y               (sm0_req_y),
    .req_z               (sm0_req_z),
    .req_mask            (sm0_req_mask),
    .req_desc            (sm0_req_desc),
    .req_tag             (sm0_req_tag),
    .grp_valid           (sm0_grp_valid),
    .grp_ready           (sm0_grp_ready),
    .grp_frame           (sm0_grp_frame),
    .grp_resident        (sm0_grp_resident),
    .grp_mask            (sm0_grp_mask),
    .grp_tag             (sm0_grp_tag),
    .walk_req_valid      (walk_req_valid[0]),
    .walk_req_ready      (walk_req_ready[0]),
    .walk_req_desc       (walk_req_desc[0]),
    .walk_req_key        (walk_req_key[0]),
    .walk_req_dir_hit    (walk_req_dir_hit[0]),
    .walk_req_leaf_base  (walk_req_leaf_base[0]),
    .walk_done_valid     (done_valid[1][0]),
    .walk_done_desc      (done_desc[1]),
    .walk_done_key       (done_line[1]),
    .walk_done_data      (done_data[1]),
    .walk_done_dir_fill  (done_dir_fill[1]),
    .walk_done_leaf_base (done_leaf_base[1]),
    .walk_done_error     (done_error[1]),
    .ctl_hold            (ctl_hold[1]),
    .ctl_desc_we         (ctl_desc_we[1]),
    .ctl_desc_index      (ctl_desc_index[1]),
    .ctl_desc_data       (ctl_desc_data[1]),
    .ctl_inval           (ctl_inval[1]),
    .stat_overflow       (stat_overflow[0]),
    .stat_hit            (stat_hit[0]),
    .stat_miss           (stat_miss[0]),
    .stat_quiet          (stat_quiet[0]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[1:0]),
    .scan_out            (part_scan_out[0])
  );

  stt_part u_part1 (
    .core_clk            (core_clk),
    .core_rst_n          (column_rst_n[1]),
    .req_valid           (sm1_req_valid),
    .req_ready           (sm1_req_ready),
    .req_x               (sm1_req_x),
    .req_y               (sm1_req_y),
    .req_z               (sm1_req_z),
    .req_mask            (sm1_req_mask),
    .req_desc            (sm1_req_desc),
    .req_tag             (sm1_req_tag),
    .grp_valid           (sm1_grp_valid),
    .grp_ready           (sm1_grp_ready),
    .grp_frame           (sm1_grp_frame),
    .grp_resident        (sm1_grp_resident),
    .grp_mask            (sm1_grp_mask),
    .grp_tag             (sm1_grp_tag),
    .walk_req_valid      (walk_req_valid[1]),
    .walk_req_ready      (walk_req_ready[1]),
    .walk_req_desc       (walk_req_desc[1]),
    .walk_req_key        (walk_req_key[1]),
    .walk_req_dir_hit    (walk_req_dir_hit[1]),
    .walk_req_leaf_base  (walk_req_leaf_base[1]),
    .walk_done_valid     (done_valid[2][1]),
    .walk_done_desc      (done_desc[2]),
    .walk_done_key       (done_line[2]),
    .walk_done_data      (done_data[2]),
    .walk_done_dir_fill  (done_dir_fill[2]),
    .walk_done_leaf_base (done_leaf_base[2]),
    .walk_done_error     (done_error[2]),
    .ctl_hold            (ctl_hold[2]),
    .ctl_desc_we         (ctl_desc_we[2]),
    .ctl_desc_index      (ctl_desc_index[2]),
    .ctl_desc_data       (ctl_desc_data[2]),
    .ctl_inval           (ctl_inval[2]),
    .stat_overflow       (stat_overflow[1]),
    .stat_hit            (stat_hit[1]),
    .stat_miss           (stat_miss[1]),
    .stat_quiet          (stat_quiet[1]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[3:2]),
    .scan_out            (part_scan_out[1])
  );

  stt_part u_part2 (
    .core_clk            (core_clk),
    .core_rst_n          (column_rst_n[2]),
    .req_valid           (sm2_req_valid),
    .req_ready           (sm2_req_ready),
    .req_x               (sm2_req_x),
    .req_y               (sm2_req_y),
    .req_z               (sm2_req_z),
    .req_mask            (sm2_req_mask),
    .req_desc            (sm2_req_desc),
    .req_tag             (sm2_req_tag),
    .grp_valid           (sm2_grp_valid),
    .grp_ready           (sm2_grp_ready),
    .grp_frame           (sm2_grp_frame),
    .grp_resident        (sm2_grp_resident),
    .grp_mask            (sm2_grp_mask),
    .grp_tag             (sm2_grp_tag),
    .walk_req_valid      (walk_req_valid[2]),
    .walk_req_ready      (walk_req_ready[2]),
    .walk_req_desc       (walk_req_desc[2]),
    .walk_req_key        (walk_req_key[2]),
    .walk_req_dir_hit    (walk_req_dir_hit[2]),
    .walk_req_leaf_base  (walk_req_leaf_base[2]),
    .walk_done_valid     (done_valid[3][2]),
    .walk_done_desc      (done_desc[3]),
    .walk_done_key       (done_line[3]),
    .walk_done_data      (done_data[3]),
    .walk_done_dir_fill  (done_dir_fill[3]),
    .walk_done_leaf_base (done_leaf_base[3]),
    .walk_done_error     (done_error[3]),
    .ctl_hold            (ctl_hold[3]),
    .ctl_desc_we         (ctl_desc_we[3]),
    .ctl_desc_index      (ctl_desc_index[3]),
    .ctl_desc_data       (ctl_desc_data[3]),
    .ctl_inval           (ctl_inval[3]),
    .stat_overflow       (stat_overflow[2]),
    .stat_hit            (stat_hit[2]),
    .stat_miss           (stat_miss[2]),
    .stat_quiet          (stat_quiet[2]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[5:4]),
    .scan_out            (part_scan_out[2])
  );

  stt_part u_part3 (
    .core_clk            (core_clk),
    .core_rst_n          (column_rst_n[3]),
    .req_valid           (sm3_req_valid),
    .req_ready           (sm3_req_ready),
    .req_x               (sm3_req_x),
    .req_y               (sm3_req_y),
    .req_z               (sm3_req_z),
    .req_mask            (sm3_req_mask),
    .req_desc            (sm3_req_desc),
    .req_tag             (sm3_req_tag),
    .grp_valid           (sm3_grp_valid),
    .grp_ready           (sm3_grp_ready),
    .grp_frame           (sm3_grp_frame),
    .grp_resident        (sm3_grp_resident),
    .grp_mask            (sm3_grp_mask),
    .grp_tag             (sm3_grp_tag),
    .walk_req_valid      (walk_req_valid[3]),
    .walk_req_ready      (walk_req_ready[3]),
    .walk_req_desc       (walk_req_desc[3]),
    .walk_req_key        (walk_req_key[3]),
    .walk_req_dir_hit    (walk_req_dir_hit[3]),
    .walk_req_leaf_base  (walk_req_leaf_base[3]),
    .walk_done_valid     (done_valid[4][3]),
    .walk_done_desc      (done_desc[4]),
    .walk_done_key       (done_line[4]),
    .walk_done_data      (done_data[4]),
    .walk_done_dir_fill  (done_dir_fill[4]),
    .walk_done_leaf_base (done_leaf_base[4]),
    .walk_done_error     (done_error[4]),
    .ctl_hold            (ctl_hold[4]),
    .ctl_desc_we         (ctl_desc_we[4]),
    .ctl_desc_index      (ctl_desc_index[4]),
    .ctl_desc_data       (ctl_desc_data[4]),
    .ctl_inval           (ctl_inval[4]),
    .stat_overflow       (stat_overflow[3]),
    .stat_hit            (stat_hit[3]),
    .stat_miss           (stat_miss[3]),
    .stat_quiet          (stat_quiet[3]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[7:6]),
    .scan_out            (part_scan_out[3])
  );

  stt_part u_part4 (
    .core_clk            (core_clk),
    .core_rst_n          (column_rst_n[0]),
    .req_valid           (sm4_req_valid),
    .req_ready           (sm4_req_ready),
    .req_x               (sm4_req_x),
    .req_y               (sm4_req_y),
    .req_z               (sm4_req_z),
    .req_mask            (sm4_req_mask),
    .req_desc            (sm4_req_desc),
    .req_tag             (sm4_req_tag),
    .grp_valid           (sm4_grp_valid),
    .grp_ready           (sm4_grp_ready),
    .grp_frame           (sm4_grp_frame),
    .grp_resident        (sm4_grp_resident),
    .grp_mask            (sm4_grp_mask),
    .grp_tag             (sm4_grp_tag),
    .walk_req_valid      (walk_req_valid[4]),
    .walk_req_ready      (walk_req_ready[4]),
    .walk_req_desc       (walk_req_desc[4]),
    .walk_req_key        (walk_req_key[4]),
    .walk_req_dir_hit    (walk_req_dir_hit[4]),
    .walk_req_leaf_base  (walk_req_leaf_base[4]),
    .walk_done_valid     (done_valid[1][4]),
    .walk_done_desc      (done_desc[1]),
    .walk_done_key       (done_line[1]),
    .walk_done_data      (done_data[1]),
    .walk_done_dir_fill  (done_dir_fill[1]),
    .walk_done_leaf_base (done_leaf_base[1]),
    .walk_done_error     (done_error[1]),
    .ctl_hold            (ctl_hold[1]),
    .ctl_desc_we         (ctl_desc_we[1]),
    .ctl_desc_index      (ctl_desc_index[1]),
    .ctl_desc_data       (ctl_desc_data[1]),
    .ctl_inval           (ctl_inval[1]),
    .stat_overflow       (stat_overflow[4]),
    .stat_hit            (stat_hit[4]),
    .stat_miss           (stat_miss[4]),
    .stat_quiet          (stat_quiet[4]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[9:8]),
    .scan_out            (part_scan_out[4])
  );

  stt_part u_part5 (
    .core_clk            (core_clk),
    .core_rst_n          (column_rst_n[1]),
    .req_valid           (sm5_req_valid),
    .req_ready           (sm5_req_ready),
    .req_x               (sm5_req_x),
    .req_y               (sm5_req_y),
    .req_z               (sm5_req_z),
    .req_mask            (sm5_req_mask),
    .req_desc            (sm5_req_desc),
    .req_tag             (sm5_req_tag),
    .grp_valid           (sm5_grp_valid),
    .grp_ready           (sm5_grp_ready),
    .grp_frame           (sm5_grp_frame),
    .grp_resident        (sm5_grp_resident),
    .grp_mask            (sm5_grp_mask),
    .grp_tag             (sm5_grp_tag),
    .walk_req_valid      (walk_req_valid[5]),
    .walk_req_ready      (walk_req_ready[5]),
    .walk_req_desc       (walk_req_desc[5]),
    .walk_req_key        (walk_req_key[5]),
    .walk_req_dir_hit    (walk_req_dir_hit[5]),
    .walk_req_leaf_base  (walk_req_leaf_base[5]),
    .walk_done_valid     (done_valid[2][5]),
    .walk_done_desc      (done_desc[2]),
    .walk_done_key       (done_line[2]),
    .walk_done_data      (done_data[2]),
    .walk_done_dir_fill  (done_dir_fill[2]),
    .walk_done_leaf_base (done_leaf_base[2]),
    .walk_done_error     (done_error[2]),
    .ctl_hold            (ctl_hold[2]),
    .ctl_desc_we         (ctl_desc_we[2]),
    .ctl_desc_index      (ctl_desc_index[2]),
    .ctl_desc_data       (ctl_desc_data[2]),
    .ctl_inval           (ctl_inval[2]),
    .stat_overflow       (stat_overflow[5]),
    .stat_hit            (stat_hit[5]),
    .stat_miss           (stat_miss[5]),
    .stat_quiet          (stat_quiet[5]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[11:10]),
    .scan_out            (part_scan_out[5])
  );

  stt_part u_part6 (
    .core_clk            (core_clk),
    .core_rst_n          (column_rst_n[2]),
    .req_valid           (sm6_req_valid),
    .req_ready           (sm6_req_ready),
    .req_x               (sm6_req_x),
    .req_y               (sm6_req_y),
    .req_z               (sm6_req_z),
    .req_mask            (sm6_req_mask),
    .req_desc            (sm6_req_desc),
    .req_tag             (sm6_req_tag),
    .grp_valid           (sm6_grp_valid),
    .grp_ready           (sm6_grp_ready),
    .grp_frame           (sm6_grp_frame),
    .grp_resident        (sm6_grp_resident),
    .grp_mask            (sm6_grp_mask),
    .grp_tag             (sm6_grp_tag),
    .walk_req_valid      (walk_req_valid[6]),
    .walk_req_ready      (walk_req_ready[6]),
    .walk_req_desc       (walk_req_desc[6]),
    .walk_req_key        (walk_req_key[6]),
    .walk_req_dir_hit    (walk_req_dir_hit[6]),
    .walk_req_leaf_base  (walk_req_leaf_base[6]),
    .walk_done_valid     (done_valid[3][6]),
    .walk_done_desc      (done_desc[3]),
    .walk_done_key       (done_line[3]),
    .walk_done_data      (done_data[3]),
    .walk_done_dir_fill  (done_dir_fill[3]),
    .walk_done_leaf_base (done_leaf_base[3]),
    .walk_done_error     (done_error[3]),
    .ctl_hold            (ctl_hold[3]),
    .ctl_desc_we         (ctl_desc_we[3]),
    .ctl_desc_index      (ctl_desc_index[3]),
    .ctl_desc_data       (ctl_desc_data[3]),
    .ctl_inval           (ctl_inval[3]),
    .stat_overflow       (stat_overflow[6]),
    .stat_hit            (stat_hit[6]),
    .stat_miss           (stat_miss[6]),
    .stat_quiet          (stat_quiet[6]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[13:12]),
    .scan_out            (part_scan_out[6])
  );

  stt_part u_part7 (
    .core_clk            (core_clk),
    .core_rst_n          (column_rst_n[3]),
    .req_valid           (sm7_req_valid),
    .req_ready           (sm7_req_ready),
    .req_x               (sm7_req_x),
    .req_y               (sm7_req_y),
    .req_z               (sm7_req_z),
    .req_mask            (sm7_req_mask),
    .req_desc            (sm7_req_desc),
    .req_tag             (sm7_req_tag),
    .grp_valid           (sm7_grp_valid),
    .grp_ready           (sm7_grp_ready),
    .grp_frame           (sm7_grp_frame),
    .grp_resident        (sm7_grp_resident),
    .grp_mask            (sm7_grp_mask),
    .grp_tag             (sm7_grp_tag),
    .walk_req_valid      (walk_req_valid[7]),
    .walk_req_ready      (walk_req_ready[7]),
    .walk_req_desc       (walk_req_desc[7]),
    .walk_req_key        (walk_req_key[7]),
    .walk_req_dir_hit    (walk_req_dir_hit[7]),
    .walk_req_leaf_base  (walk_req_leaf_base[7]),
    .walk_done_valid     (done_valid[4][7]),
    .walk_done_desc      (done_desc[4]),
    .walk_done_key       (done_line[4]),
    .walk_done_data      (done_data[4]),
    .walk_done_dir_fill  (done_dir_fill[4]),
    .walk_done_leaf_base (done_leaf_base[4]),
    .walk_done_error     (done_error[4]),
    .ctl_hold            (ctl_hold[4]),
    .ctl_desc_we         (ctl_desc_we[4]),
    .ctl_desc_index      (ctl_desc_index[4]),
    .ctl_desc_data       (ctl_desc_data[4]),
    .ctl_inval           (ctl_inval[4]),
    .stat_overflow       (stat_overflow[7]),
    .stat_hit            (stat_hit[7]),
    .stat_miss           (stat_miss[7]),
    .stat_quiet          (stat_quiet[7]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[15:14]),
    .scan_out            (part_scan_out[7])
  );

  // Check the spine's invariants
  // The checks stand here because they wait for the core_rst_n pin itself.
  // The registered resets inside the top are random before the pin's reset
  // reaches them, and so are the states that these invariants describe.
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || top_rst_n !== 1'b1)
    axi_rvalid |-> axi_rlast);

  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column_check
    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || column_rst_n[column] !== 1'b1)
      3'(gen_column[column].u_column_arb.count)
      + 3'(gen_column[column].u_column_arb.north_ready)
      + 3'(gen_column[column].u_column_arb.south_ready) <= 3'd2);
  end

  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || top_rst_n !== 1'b1)
    (u_pwt.alloc_entry & u_pwt.busy) == '0);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || top_rst_n !== 1'b1)
    u_pwt.alloc_valid |-> u_pwt.free_pick != '0);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || top_rst_n !== 1'b1)
    $onehot0(u_pwt.match));
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || top_rst_n !== 1'b1)
    u_pwt.beat_valid |-> u_pwt.busy[u_pwt.beat_index]);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1 || top_rst_n !== 1'b1)
    u_walker.queue_count + (PWT_IDX_W + 1)'(u_walker.step) + (PWT_IDX_W + 1)'(u_walker.alloc_valid)
      <= (PWT_IDX_W + 1)'(PWT_ENTRIES));

endmodule

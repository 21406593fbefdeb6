// Translator partition

module stt_part
  import stt_pkg::*;
#(
  parameter int REPLAY_DEPTH = 19
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [LANES*COORD_W-1:0] req_x,
  input  logic [LANES*COORD_W-1:0] req_y,
  input  logic [LANES*COORD_W-1:0] req_z,
  input  logic [LANES-1:0]         req_mask,
  input  logic [DESC_W-1:0]        req_desc,
  input  logic [TAG_W-1:0]         req_tag,

  output logic                     grp_valid,
  input  logic                     grp_ready,
  output logic [FRAME_W-1:0]       grp_frame,
  output logic                     grp_resident,
  output logic [LANES-1:0]         grp_mask,
  output logic [TAG_W-1:0]         grp_tag,

  output logic                     walk_req_valid,
  input  logic                     walk_req_ready,
  output logic [DESC_W-1:0]        walk_req_desc,
  output logic [LINE_W-1:0]        walk_req_key,
  output logic                     walk_req_dir_hit,
  output logic [PAGE_W-1:0]        walk_req_leaf_base,

  input  logic                     walk_done_valid,
  input  logic [DESC_W-1:0]        walk_done_desc,
  input  logic [LINE_W-1:0]        walk_done_key,
  input  logic [63:0]              walk_done_data,
  input  logic                     walk_done_dir_fill,
  input  logic [PAGE_W-1:0]        walk_done_leaf_base,
  input  logic                     walk_done_error,

  input  logic                     ctl_hold,
  input  logic                     ctl_desc_we,
  input  logic [DESC_W-1:0]        ctl_desc_index,
  input  logic [SHADOW_W-1:0]      ctl_desc_data,
  input  logic                     ctl_inval,

  output logic [OVF_W-1:0]         stat_overflow,
  output logic                     stat_hit,
  output logic                     stat_miss,
  output logic                     stat_quiet,

  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     scan_mode,
  input  logic [1:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]               scan_out
);

  // P0
  logic                       accept_en;
  logic                       p0_valid;
  logic [LANES*COORD_W-1:0]   p0_x;
  logic [LANES*COORD_W-1:0]   p0_y;
  logic [LANES*COORD_W-1:0]   p0_z;
  logic [LANES-1:0]           p0_mask;
  logic [DESC_W-1:0]          p0_desc;
  logic [TAG_W-1:0]           p0_tag;
  logic                       p0_take;
  logic                       p0_empty;

  // P1
  logic [DESCS*SHADOW_W-1:0]  shadow;
  logic                       p1_valid;
  logic [LANES*KEY_W-1:0]     p1_key;
  logic [LANES-1:0]           p1_overflow;
  logic [LANES-1:0]           p1_mask;
  logic [DESC_W-1:0]          p1_desc;
  logic [TAG_W-1:0]           p1_tag;
  logic                       p1_skip;
  logic                       p1_take;
  logic                       p1_empty;

  // P2
  logic                       p2_valid;
  logic [LANES*LANES-1:0]     p2_match;
  logic [LANES*KEY_W-1:0]     p2_key;
  logic [LANES-1:0]           p2_overflow;
  logic [LANES-1:0]           p2_mask;
  logic [DESC_W-1:0]          p2_desc;
  logic [TAG_W-1:0]           p2_tag;
  logic                       p2_skip;
  logic                       p2_load;
  logic                       p2_empty;

  // P3
  logic                       lookup_stall;
  logic                       credit_return;
  logic                       group_valid;
  logic [LANES-1:0]           group_mask;
  logic [KEY_W-1:0]           group_key;
  logic [DESC_W-1:0]          group_desc;
  logic [TAG_W-1:0]           group_tag;
  logic                       group_skip;
  logic                       grouper_empty;

  // completion
  logic                       done_valid;
  logic [DESC_W-1:0]          done_desc;
  logic [LINE_W-1:0]          done_line;
  logic [63:0]                done_data;
  logic                       done_dir_fill;
  logic [PAGE_W-1:0]          done_leaf_base;
  logic                       done_error;

  // fill buffer
  logic [DESC_W-1:0]          probe_desc;
  logic [LINE_W-1:0]          probe_line;
  logic                       probe_hit;
  logic [63:0]                probe_data;
  logic                       fill_push_taken;
  logic [1:0]                 fill_count;
  logic [DESC_W-1:0]          fill_desc;
  logic [LINE_W-1:0]          fill_line;
  logic [63:0]                fill_data;
  logic                       fill_dir_fill;
  logic [PAGE_W-1:0]          fill_leaf_base;
  logic                       fill_pop;

  // sweep
  logic                       sweep_request;
  logic                       sweep_active;
  logic [SET_W-1:0]           sweep_row;
  logic                       sweep_ready;

  // macro ports
  logic [3:0]                 data_ce;
  logic [3:0]                 data_we;
  logic [SET_W-1:0]           data_addr;
  logic [63:0]                data_wdata;
  logic [4*64-1:0]            data_rdata;
  logic [1:0]                 tag_ce;
  logic [1:0]                 tag_we;
  logic [SET_W-1:0]           tag_addr;
  logic [63:0]                tag_wdata;
  logic [2*64-1:0]            tag_rdata;
  logic                       dir_ce;
  logic                       dir_we;
  logic [DIR_SET_W-1:0]       dir_addr;
  logic [63:0]                dir_wdata;
  logic [63:0]                dir_rdata;

  // P5 result
  logic [DESC_W-1:0]          next_desc;
  logic [LINE_W-1:0]          next_line;
  logic                       result_valid;
  logic                       result_resolved;
  logic [PAGE_W:0]            result_payload;
  logic [KEY_W-1:0]           result_key;
  logic [DESC_W-1:0]          result_desc;
  logic [LANES-1:0]           result_mask;
  logic [TAG_W-1:0]           result_tag;
  logic                       lookup_hit;
  logic                       lookup_miss;
  logic                       lookup_empty;

  // P6
  logic                       port_present;
  logic                       port_valid;
  logic                       port_ready;
  logic [FRAME_W-1:0]         port_frame;
  logic                       port_resident;
  logic [LANES-1:0]           port_mask;
  logic [TAG_W-1:0]           port_tag;
  logic                       queue_empty;

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Take requests
  stt_req_port u_req_port (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_x      (req_x),
    .req_y      (req_y),
    .req_z      (req_z),
    .req_mask   (req_mask),
    .req_desc   (req_desc),
    .req_tag    (req_tag),
    .accept_en  (accept_en),
    .p0_valid   (p0_valid),
    .p0_x       (p0_x),
    .p0_y       (p0_y),
    .p0_z       (p0_z),
    .p0_mask    (p0_mask),
    .p0_desc    (p0_desc),
    .p0_tag     (p0_tag),
    .p0_take    (p0_take),
    .p0_empty   (p0_empty)
  );

  // Form the lane keys
  stt_key_form u_key_form (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .p0_valid    (p0_valid),
    .p0_x        (p0_x),
    .p0_y        (p0_y),
    .p0_z        (p0_z),
    .p0_mask     (p0_mask),
    .p0_desc     (p0_desc),
    .p0_tag      (p0_tag),
    .p0_take     (p0_take),
    .shadow      (shadow),
    .p1_valid    (p1_valid),
    .p1_key      (p1_key),
    .p1_overflow (p1_overflow),
    .p1_mask     (p1_mask),
    .p1_desc     (p1_desc),
    .p1_tag      (p1_tag),
    .p1_skip     (p1_skip),
    .p1_take     (p1_take),
    .p1_empty    (p1_empty)
  );

  // Match the lanes
  stt_key_match u_key_match (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .p1_valid    (p1_valid),
    .p1_key      (p1_key),
    .p1_overflow (p1_overflow),
    .p1_mask     (p1_mask),
    .p1_desc     (p1_desc),
    .p1_tag      (p1_tag),
    .p1_skip     (p1_skip),
    .p1_take     (p1_take),
    .p2_valid    (p2_valid),
    .p2_match    (p2_match),
    .p2_key      (p2_key),
    .p2_overflow (p2_overflow),
    .p2_mask     (p2_mask),
    .p2_desc     (p2_desc),
    .p2_tag      (p2_tag),
    .p2_skip     (p2_skip),
    .p2_load     (p2_load),
    .p2_empty    (p2_empty)
  );

  // Group the lanes
  stt_grouper #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_grouper (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .p2_valid      (p2_valid),
    .p2_match      (p2_match),
    .p2_key        (p2_key),
    .p2_overflow   (p2_overflow),
    .p2_mask       (p2_mask),
    .p2_desc       (p2_desc),
    .p2_tag        (p2_tag),
    .p2_skip       (p2_skip),
    .p2_load       (p2_load),
    .lookup_stall  (lookup_stall),
    .credit_return (credit_return),
    .group_valid   (group_valid),
    .group_mask    (group_mask),
    .group_key     (group_key),
    .group_desc    (group_desc),
    .group_tag     (group_tag),
    .group_skip    (group_skip),
    .stat_overflow (stat_overflow),
    .grouper_empty (grouper_empty)
  );

  // Register walk completions
  stt_done_port u_done_port (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .walk_done_valid     (walk_done_valid),
    .walk_done_desc      (walk_done_desc),
    .walk_done_key       (walk_done_key),
    .walk_done_data      (walk_done_data),
    .walk_done_dir_fill  (walk_done_dir_fill),
    .walk_done_leaf_base (walk_done_leaf_base),
    .walk_done_error     (walk_done_error),
    .done_valid          (done_valid),
    .done_desc           (done_desc),
    .done_line           (done_line),
    .done_data           (done_data),
    .done_dir_fill       (done_dir_fill),
    .done_leaf_base      (done_leaf_base),
    .done_error          (done_error)
  );

  // Look up the leaf and directory caches
  stt_lookup u_lookup (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .group_valid      (group_valid),
    .group_mask       (group_mask),
    .group_key        (group_key),
    .group_desc       (group_desc),
    .group_tag        (group_tag),
    .group_skip       (group_skip),
    .lookup_stall     (lookup_stall),
    .walk_done_valid  (walk_done_valid),
    .walk_done_desc   (walk_done_desc),
    .walk_done_key    (walk_done_key),
    .done_valid       (done_valid),
    .done_desc        (done_desc),
    .done_line        (done_line),
    .done_data        (done_data),
    .done_error       (done_error),
    .probe_desc       (probe_desc),
    .probe_line       (probe_line),
    .probe_hit        (probe_hit),
    .probe_data       (probe_data),
    .fill_push_taken  (fill_push_taken),
    .fill_count       (fill_count),
    .fill_desc        (fill_desc),
    .fill_line        (fill_line),
    .fill_data        (fill_data),
    .fill_dir_fill    (fill_dir_fill),
    .fill_leaf_base   (fill_leaf_base),
    .fill_pop         (fill_pop),
    .sweep_request    (sweep_request),
    .sweep_active     (sweep_active),
    .sweep_row        (sweep_row),
    .sweep_ready      (sweep_ready),
    .data_ce          (data_ce),
    .data_we          (data_we),
    .data_addr        (data_addr),
    .data_wdata       (data_wdata),
    .data_rdata       (data_rdata),
    .tag_ce           (tag_ce),
    .tag_we           (tag_we),
    .tag_addr         (tag_addr),
    .tag_wdata        (tag_wdata),
    .tag_rdata        (tag_rdata),
    .dir_ce           (dir_ce),
    .dir_we           (dir_we),
    .dir_addr         (dir_addr),
    .dir_wdata        (dir_wdata),
    .dir_rdata        (dir_rdata),
    .next_desc        (next_desc),
    .next_line        (next_line),
    .result_valid     (result_valid),
    .result_resolved  (result_resolved),
    .result_payload   (result_payload),
    .result_key       (result_key),
    .result_desc      (result_desc),
    .result_mask      (result_mask),
    .result_tag       (result_tag),
    .lookup_hit       (lookup_hit),
    .lookup_miss      (lookup_miss),
    .lookup_empty     (lookup_empty)
  );

  // Hold fills until the macros are free
  stt_fill_buffer u_fill_buffer (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .push_valid     (done_valid & ~done_error),
    .push_desc      (done_desc),
    .push_line      (done_line),
    .push_data      (done_data),
    .push_dir_fill  (done_dir_fill),
    .push_leaf_base (done_leaf_base),
    .push_taken     (fill_push_taken),
    .probe_desc     (probe_desc),
    .probe_line     (probe_line),
    .probe_hit      (probe_hit),
    .probe_data     (probe_data),
    .fill_count     (fill_count),
    .head_desc      (fill_desc),
    .head_line      (fill_line),
    .head_data      (fill_data),
    .head_dir_fill  (fill_dir_fill),
    .head_leaf_base (fill_leaf_base),
    .pop            (fill_pop)
  );

  // Place the cache macros
  for (genvar way = 0; way < 4; way++) begin : g_data
    stt_sram_256x64 u_data (
      .clk   (core_clk),
      .ce    (data_ce[way]),
      .we    (data_we[way]),
      .addr  (data_addr),
      .wdata (data_wdata),
      .rdata (data_rdata[64*way +: 64])
    );
  end

  for (genvar half = 0; half < 2; half++) begin : g_tag
    stt_sram_256x64 u_tag (
      .clk   (core_clk),
      .ce    (tag_ce[half]),
      .we    (tag_we[half]),
      .addr  (tag_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[64*half +: 64])
    );
  end

  stt_sram_128x64 u_dir (
    .clk   (core_clk),
    .ce    (dir_ce),
    .we    (dir_we),
    .addr  (dir_addr),
    .wdata (dir_wdata),
    .rdata (dir_rdata)
  );

  // Queue misses and release groups in order
  stt_replay_queue #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_replay_queue (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .next_desc          (next_desc),
    .next_line          (next_line),
    .in_valid           (result_valid),
    .in_resolved        (result_resolved),
    .in_payload         (result_payload),
    .in_key             (result_key),
    .in_desc            (result_desc),
    .in_mask            (result_mask),
    .in_tag             (result_tag),
    .done_valid         (done_valid),
    .done_desc          (done_desc),
    .done_line          (done_line),
    .done_data          (done_data),
    .done_error         (done_error),
    .out_ready          (port_ready),
    .out_present        (port_present),
    .out_valid          (port_valid),
    .out_frame          (port_frame),
    .out_resident       (port_resident),
    .out_mask           (port_mask),
    .out_tag            (port_tag),
    .credit_return      (credit_return),
    .walk_req_valid     (walk_req_valid),
    .walk_req_ready     (walk_req_ready),
    .walk_req_desc      (walk_req_desc),
    .walk_req_key       (walk_req_key),
    .walk_req_dir_hit   (walk_req_dir_hit),
    .walk_req_leaf_base (walk_req_leaf_base),
    .queue_empty        (queue_empty)
  );

  // Return groups
  stt_grp_port u_grp_port (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .in_present   (port_present),
    .in_valid     (port_valid),
    .in_frame     (port_frame),
    .in_resident  (port_resident),
    .in_mask      (port_mask),
    .in_tag       (port_tag),
    .in_ready     (port_ready),
    .grp_valid    (grp_valid),
    .grp_ready    (grp_ready),
    .grp_frame    (grp_frame),
    .grp_resident (grp_resident),
    .grp_mask     (grp_mask),
    .grp_tag      (grp_tag)
  );

  // Drive control and status
  stt_part_ctl u_ctl (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .ctl_hold        (ctl_hold),
    .ctl_desc_we     (ctl_desc_we),
    .ctl_desc_index  (ctl_desc_index),
    .ctl_desc_data   (ctl_desc_data),
    .ctl_inval       (ctl_inval),
    .shadow          (shadow),
    .accept_en       (accept_en),
    .sweep_ready     (sweep_ready),
    .sweep_request   (sweep_request),
    .sweep_active    (sweep_active),
    .sweep_row       (sweep_row),
    .p0_empty        (p0_empty),
    .p1_empty        (p1_empty),
    .p2_empty        (p2_empty),
    .grouper_empty   (grouper_empty),
    .lookup_empty    (lookup_empty),
    .queue_empty     (queue_empty),
    .fill_count      (fill_count),
    .walk_req_valid  (walk_req_valid),
    .walk_done_valid (walk_done_valid),
    .done_valid      (done_valid),
    .lookup_hit      (lookup_hit),
    .lookup_miss     (lookup_miss),
    .stat_hit        (stat_hit),
    .stat_miss       (stat_miss),
    .stat_quiet      (stat_quiet)
  );

endmodule

// Anqing-STT shared sizes

package stt_pkg;

  // lanes and coordinates
  localparam int LANES = 16;
  localparam int COORD_W = 16;
  localparam int SHIFT_W = 4;

  // keys and lines
  localparam int KEY_W = 24;
  localparam int LINE_W = 23;
  localparam int SET_W = 8;
  localparam int CTAG_W = 15;
  localparam int DIR_SET_W = 7;

  // request and group fields
  localparam int DESC_W = 4;
  localparam int DESCS = 16;
  localparam int TAG_W = 8;
  localparam int FRAME_W = 28;
  localparam int PAGE_W = 28;
  localparam int OVF_W = 5;

  // shadow descriptor: {shift_z, shift_y, shift_x, valid}
  localparam int SHADOW_W = 1 + 3 * SHIFT_W;

  // top
  localparam int PARTS = 8;
  localparam int COLUMNS = 4;
  localparam int PWT_ENTRIES = 16;
  localparam int PWT_IDX_W = 4;
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_DATA_W = 64;

endpackage

// Descriptor table

module stt_desc_table
  import stt_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // write port
  input  logic                write_cfg,
  input  logic                write_base,
  input  logic [DESC_W-1:0]   write_index,
  input  logic [SHADOW_W-1:0] write_cfg_data,
  input  logic [PAGE_W-1:0]   write_base_data,

  // directory base of the granted walk
  input  logic [DESC_W-1:0]   walk_index,
  output logic [PAGE_W-1:0]   walk_base,

  // register read
  input  logic [DESC_W-1:0]   read_index,
  output logic [SHADOW_W-1:0] read_cfg,
  output logic [PAGE_W-1:0]   read_base
);

  logic [SHADOW_W-1:0] cfg [DESCS];
  logic [PAGE_W-1:0]   base [DESCS];

  // Keep each descriptor behind its own clock gates, opened for reset too
  for (genvar desc = 0; desc < DESCS; desc++) begin : gen_desc
    logic                cfg_clk;
    logic                base_clk;
    logic                selected;
    logic [SHADOW_W-1:0] cfg_q;
    logic [PAGE_W-1:0]   base_q;

    assign selected = write_index == DESC_W'(desc);

    stt_clock_gate u_cfg_gate (
      .clk         (core_clk),
      .enable      ((write_cfg & selected) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (cfg_clk)
    );

    stt_clock_gate u_base_gate (
      .clk         (core_clk),
      .enable      ((write_base & selected) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge cfg_clk) begin
      if (!rst_n) begin
        cfg_q <= '0;
      end else begin
        cfg_q <= write_cfg_data;
      end
    end

    always_ff @(posedge base_clk) begin
      if (!rst_n) begin
        base_q <= '0;
      end else begin
        base_q <= write_base_data;
      end
    end

    assign cfg[desc] = cfg_q;
    assign base[desc] = base_q;
  end

  assign walk_base = base[walk_index];
  assign read_cfg = cfg[read_index];
  assign read_base = base[read_index];

endmodule

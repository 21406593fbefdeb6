// AXI4 read master

module stt_axi_master
  import stt_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   rst_sync_n,

  // next read from the walker
  input  logic                   issue_valid,
  input  logic [PWT_IDX_W-1:0]   issue_index,
  input  logic [AXI_ADDR_W-4:0]  issue_addr,
  output logic                   issue_take,

  // read beat toward the walker
  output logic                   beat_valid,
  output logic [PWT_IDX_W-1:0]   beat_id,
  output logic                   beat_error,
  output logic [AXI_DATA_W-1:0]  beat_data,

  // read address channel
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [AXI_ADDR_W-1:0]  axi_araddr,
  output logic [PWT_IDX_W-1:0]   axi_arid,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic [3:0]             axi_arcache,
  output logic [2:0]             axi_arprot,

  // read data channel
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [AXI_DATA_W-1:0]  axi_rdata,
  input  logic [PWT_IDX_W-1:0]   axi_rid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             axi_rresp
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int WORD_W = PWT_IDX_W + AXI_ADDR_W - 3;

  logic [WORD_W-1:0]     stage [2];
  logic                  stage_head;
  logic [1:0]            stage_count;
  logic [1:0]            stage_count_next;
  logic                  stage_ready;
  logic                  stage_tail;
  logic                  move;
  logic                  arvalid_q;
  logic [AXI_ADDR_W-4:0] araddr_q;
  logic                  rready_q;

  // Stage reads in two registers whose ready is itself a register, so that
  // arready only selects the last multiplexer in front of the address register
  assign issue_take = issue_valid & stage_ready;
  assign stage_tail = stage_head ^ stage_count[0];
  assign move = (stage_count != 2'd0) & (!arvalid_q | axi_arready);
  assign stage_count_next = stage_count + 2'(issue_take) - 2'(move);

  always_ff @(posedge core_clk) begin
    if (issue_take) begin
      stage[stage_tail] <= {issue_index, issue_addr};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_head <= 1'b0;
      stage_count <= 2'd0;
      stage_ready <= 1'b0;
    end else begin
      stage_head <= stage_head ^ move;
      stage_count <= stage_count_next;
      stage_ready <= stage_count_next != 2'd2;
    end
  end

  // Load the address register when it is empty or being taken
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (move) begin
      arvalid_q <= 1'b1;
    end else if (axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      axi_arid <= '0;
      araddr_q <= '0;
    end else if (move) begin
      {axi_arid, araddr_q} <= stage[stage_head];
    end
  end

  // Drop valid and ready as soon as the reset asserts, since L2 resets with the same pin
  assign axi_arvalid = arvalid_q & rst_sync_n;
  assign axi_rready = rready_q & rst_sync_n;

  // Drive the fixed fields of a single 8-byte INCR beat of write-back,
  // read- and write-allocate memory, which L2 may answer from its cache, read
  // as an unprivileged, secure data access
  assign axi_araddr = {araddr_q, 3'b000};
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'd1;
  assign axi_arcache = 4'b1111;
  assign axi_arprot = 3'b000;

  // Capture every beat at the pins, keeping the bit that SLVERR and DECERR share
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      rready_q <= 1'b1;
      beat_valid <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_id <= axi_rid;
    beat_error <= axi_rresp[1];
    beat_data <= axi_rdata;
  end

endmodule

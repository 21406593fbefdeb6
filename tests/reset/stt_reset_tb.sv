// Top-level four-state reset bench

`timescale 1ns/1ps

`define STT_SM_PORTS(n) \
    .sm``n``_req_valid    (req_valid[n]), \
    .sm``n``_req_ready    (req_ready[n]), \
    .sm``n``_req_x        (req_x[n]), \
    .sm``n``_req_y        (req_y[n]), \
    .sm``n``_req_z        (req_z[n]), \
    .sm``n``_req_mask     (req_mask[n]), \
    .sm``n``_req_desc     (req_desc[n]), \
    .sm``n``_req_tag      (req_tag[n]), \
    .sm``n``_grp_valid    (grp_valid[n]), \
    .sm``n``_grp_ready    (grp_ready[n]), \
    .sm``n``_grp_frame    (grp_frame[n]), \
    .sm``n``_grp_resident (grp_resident[n]), \
    .sm``n``_grp_mask     (grp_mask[n]), \
    .sm``n``_grp_tag      (grp_tag[n]),

module stt_reset_tb;
  import stt_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int SWEEP_CYCLES = 256;
  localparam int L2_LATENCY = 8;
  localparam int REQUESTS = 2;
  localparam logic [63:0] L2_WORD = 64'h9000_0005_9000_0005;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_HIT_COUNT = 12'h010;
  localparam logic [11:0] REG_MISS_COUNT = 12'h014;
  localparam logic [11:0] REG_DESC_CFG = 12'h100;
  localparam logic [11:0] REG_DESC_BASE = 12'h104;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // SM ports
  logic [PARTS-1:0]         req_valid = '0;
  logic [PARTS-1:0]         req_ready;
  logic [LANES*COORD_W-1:0] req_x [PARTS];
  logic [LANES*COORD_W-1:0] req_y [PARTS];
  logic [LANES*COORD_W-1:0] req_z [PARTS];
  logic [LANES-1:0]         req_mask [PARTS];
  logic [DESC_W-1:0]        req_desc [PARTS];
  logic [TAG_W-1:0]         req_tag [PARTS];
  logic [PARTS-1:0]         grp_valid;
  logic [PARTS-1:0]         grp_ready = '1;
  logic [FRAME_W-1:0]       grp_frame [PARTS];
  logic [PARTS-1:0]         grp_resident;
  logic [LANES-1:0]         grp_mask [PARTS];
  logic [TAG_W-1:0]         grp_tag [PARTS];

  // AHB-Lite
  logic        ahb_hresetn;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 'x;
  logic [2:0]  ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // AXI4 read
  logic                  axi_arvalid;
  logic                  axi_arready = 1'b1;
  logic [AXI_ADDR_W-1:0] axi_araddr;
  logic [PWT_IDX_W-1:0]  axi_arid;
  logic [7:0]            axi_arlen;
  logic [2:0]            axi_arsize;
  logic [1:0]            axi_arburst;
  logic [3:0]            axi_arcache;
  logic [2:0]            axi_arprot;
  logic                  axi_rvalid = 1'b0;
  logic                  axi_rready;
  logic [AXI_DATA_W-1:0] axi_rdata = 'x;
  logic [PWT_IDX_W-1:0]  axi_rid = 'x;
  logic [1:0]            axi_rresp = 'x;
  logic                  axi_rlast = 'x;

  logic [2*PARTS-1:0]    scan_out;

  initial begin
    for (int part = 0; part < PARTS; part++) begin
      req_x[part] = 'x;
      req_y[part] = 'x;
      req_z[part] = 'x;
      req_mask[part] = 'x;
      req_desc[part] = 'x;
      req_tag[part] = 'x;
    end
  end

  anqing_stt dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    `STT_SM_PORTS(0)
    `STT_SM_PORTS(1)
    `STT_SM_PORTS(2)
    `STT_SM_PORTS(3)
    `STT_SM_PORTS(4)
    `STT_SM_PORTS(5)
    `STT_SM_PORTS(6)
    `STT_SM_PORTS(7)
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Clocks
  // fab_clk starts 0.3 ns late so that its edges never meet a core_clk edge.
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // Control outputs that must never be unknown once reset is released
  function automatic string unknown_core_outputs();
    string names = "";
    for (int part = 0; part < PARTS; part++) begin
      if ($isunknown(req_ready[part])) names = {names, $sformatf(" sm%0d_req_ready", part)};
      if ($isunknown(grp_valid[part])) names = {names, $sformatf(" sm%0d_grp_valid", part)};
    end
    if ($isunknown(axi_arvalid)) names = {names, " axi_arvalid"};
    if ($isunknown(axi_rready)) names = {names, " axi_rready"};
    return names;
  endfunction

  function automatic string unknown_fab_outputs();
    string names = "";
    if ($isunknown(ahb_hreadyout)) names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp)) names = {names, " ahb_hresp"};
    if ($isunknown(ahb_hresetn)) names = {names, " ahb_hresetn"};
    return names;
  endfunction

  // Watch the control outputs in both domains from the release of reset on
  bit released = 0;
  int cycle = 0;
  int fab_cycle = 0;
  int failures = 0;
  string phase = "reset";

  task automatic report_unknown(string domain, int at, string names);
    failures++;
    if (failures <= 10) begin
      $display("reset: FAIL %s cycle %0d (%s): unknown%s", domain, at, phase, names);
    end
  endtask

  always @(negedge core_clk) begin
    string names;
    if (released) begin
      cycle++;
      names = unknown_core_outputs();
      if (names != "") report_unknown("core_clk", cycle, names);
    end
  end

  always @(negedge fab_clk) begin
    string names;
    if (released) begin
      fab_cycle++;
      names = unknown_fab_outputs();
      if (names != "") report_unknown("fab_clk", fab_cycle, names);
    end
  end

  // Collect groups and check every request completes
  logic [LANES-1:0] sent_mask [PARTS][bit [TAG_W-1:0]];
  logic [LANES-1:0] seen_mask [PARTS][bit [TAG_W-1:0]];
  int groups = 0;

  always @(negedge core_clk) begin
    for (int part = 0; part < PARTS; part++) begin
      if (grp_valid[part] === 1'b1 && grp_ready[part]) begin
        groups++;
        if (!$isunknown(grp_tag[part]) && seen_mask[part].exists(grp_tag[part])) begin
          seen_mask[part][grp_tag[part]] = seen_mask[part][grp_tag[part]] | grp_mask[part];
        end else begin
          $display("reset: FAIL sm%0d group with tag %h matches no request", part, grp_tag[part]);
          failures++;
        end
      end
    end
  end

  // Answer every read after a fixed latency, one beat a cycle
  typedef struct {
    int                   due;
    logic [PWT_IDX_W-1:0] id;
  } read_t;

  read_t reads [$];
  int read_count = 0;

  always @(negedge core_clk) begin
    read_t read;
    if (axi_arvalid === 1'b1 && axi_arready) begin
      read_count++;
      reads.push_back('{due: cycle + L2_LATENCY, id: axi_arid});
    end
    axi_rvalid = 1'b0;
    axi_rdata = 'x;
    axi_rid = 'x;
    axi_rresp = 'x;
    axi_rlast = 'x;
    if (reads.size() > 0 && reads[0].due <= cycle && axi_rready === 1'b1) begin
      read = reads.pop_front();
      axi_rvalid = 1'b1;
      axi_rdata = L2_WORD;
      axi_rid = read.id;
      axi_rresp = 2'b00;
      axi_rlast = 1'b1;
    end
  end

  // One AHB-Lite word access, from address phase to the end of the data phase
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    while (ahb_hreadyout !== 1'b1) @(negedge fab_clk);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 'x;
    ahb_hsize = 'x;
    ahb_hwdata = write ? data : 'x;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
      waited++;
      if (waited > 4 * SWEEP_CYCLES) begin
        $display("reset: FAIL AHB access to %h not completed", address);
        $fatal(1, "reset: anqing_stt FAIL");
      end
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    ahb_access(1'b1, address, data, read_data, error);
    $display("reset: AHB write %h = %h, response %s", address, data, error ? "ERROR" : "OKAY");
    if (error !== 1'b0) failures++;
  endtask

  // Send one request on every SM and wait until all are accepted
  task automatic send_requests(input logic [TAG_W-1:0] tag);
    logic [PARTS-1:0] pending = '1;
    int waited = 0;
    @(negedge core_clk);
    for (int part = 0; part < PARTS; part++) begin
      req_valid[part] = 1'b1;
      req_desc[part] = '0;
      req_tag[part] = tag;
      req_mask[part] = 16'h00FF;
      req_x[part] = '0;
      req_y[part] = '0;
      req_z[part] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        req_x[part][COORD_W*lane +: COORD_W] = COORD_W'(lane / 2);
        req_y[part][COORD_W*lane +: COORD_W] = COORD_W'(tag % 16);
        req_z[part][COORD_W*lane +: COORD_W] = COORD_W'(part);
      end
      req_x[part][COORD_W*7 +: COORD_W] = COORD_W'(300);
      sent_mask[part][tag] = req_mask[part];
      seen_mask[part][tag] = '0;
    end
    while (pending != '0) begin
      for (int part = 0; part < PARTS; part++) begin
        if (pending[part] && req_ready[part] === 1'b1) begin
          pending[part] = 1'b0;
        end
      end
      @(negedge core_clk);
      for (int part = 0; part < PARTS; part++) begin
        if (!pending[part]) begin
          req_valid[part] = 1'b0;
          req_x[part] = 'x;
          req_y[part] = 'x;
          req_z[part] = 'x;
          req_mask[part] = 'x;
          req_desc[part] = 'x;
          req_tag[part] = 'x;
        end
      end
      waited++;
      if (waited > 2 * SWEEP_CYCLES) begin
        $display("reset: FAIL requests with tag %0d not accepted by SMs %b", tag, pending);
        $fatal(1, "reset: anqing_stt FAIL");
      end
    end
  endtask

  // Wait until every request's groups are back
  task automatic drain();
    bit done = 0;
    for (int wait_cycle = 0; wait_cycle < 4 * SWEEP_CYCLES && !done; wait_cycle++) begin
      @(negedge core_clk);
      done = 1;
      foreach (sent_mask[part, tag]) begin
        if (seen_mask[part][tag] !== sent_mask[part][tag]) done = 0;
      end
    end
    if (!done) begin
      $display("reset: FAIL requests still open after %0d cycles", 4 * SWEEP_CYCLES);
      failures++;
    end
  endtask

  initial begin
    logic [31:0] id_value;
    logic [31:0] hit_count;
    logic [31:0] miss_count;
    logic id_error;

    // Reset both domains with the clocks running, from an unknown state
    $display("reset: anqing_stt, core_rst_n and fab_rst_n low for %0d core_clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    released = 1;

    // Wait for the sweep that follows the core reset
    phase = "sweep";
    while (req_ready !== '1 && cycle < 2 * SWEEP_CYCLES) @(negedge core_clk);
    if (req_ready !== '1) begin
      $display("reset: FAIL req_ready %b, %0d cycles after release", req_ready, cycle);
      $fatal(1, "reset: anqing_stt FAIL");
    end
    $display("reset: req_ready high on every SM %0d cycles after release", cycle);

    // First register access after reset
    phase = "traffic";
    ahb_access(1'b0, REG_ID, 'x, id_value, id_error);
    $display("reset: AHB read ID = %h, response %s", id_value, id_error ? "ERROR" : "OKAY");
    if (id_error !== 1'b0) failures++;

    // Requests under the invalid descriptors left by reset
    $display("reset: sending %0d requests on every SM under an invalid descriptor", REQUESTS);
    for (int index = 0; index < REQUESTS; index++) begin
      send_requests(TAG_W'(index));
    end
    drain();

    // Make descriptor 0 valid, then miss and hit on it
    ahb_write(REG_DESC_CFG, 32'h0000_0001);
    ahb_write(REG_DESC_BASE, 32'h0000_0001);
    $display("reset: sending requests that miss and then hit");
    for (int index = 0; index < REQUESTS; index++) begin
      send_requests(TAG_W'(16 + index));
    end
    drain();
    for (int index = 0; index < REQUESTS; index++) begin
      send_requests(TAG_W'(32 + index));
    end
    drain();
    ahb_access(1'b0, REG_HIT_COUNT, 'x, hit_count, id_error);
    ahb_access(1'b0, REG_MISS_COUNT, 'x, miss_count, id_error);
    $display("reset: HIT_COUNT %0d, MISS_COUNT %0d", hit_count, miss_count);
    if (hit_count == 0 || miss_count == 0) failures++;
    repeat (8) @(negedge core_clk);

    // Report
    $display("reset: %0d core_clk and %0d fab_clk cycles checked, %0d groups, %0d reads, %0d failures",
             cycle, fab_cycle, groups, read_count, failures);
    if (groups == 0 || read_count == 0) begin
      $display("reset: FAIL the traffic reached no group or no read");
      failures++;
    end
    if (failures != 0) begin
      $error("reset: anqing_stt FAIL");
    end else begin
      $display("reset: anqing_stt PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #40us;
    $fatal(1, "reset: time-out");
  end

endmodule

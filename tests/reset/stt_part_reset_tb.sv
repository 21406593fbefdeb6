// Partition four-state reset bench

`timescale 1ns/1ps

module stt_part_reset_tb;
  import stt_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int SWEEP_CYCLES = 256;
  localparam int WALK_LATENCY = 6;
  localparam int REQUESTS = 3;
  localparam logic [63:0] LEAF_LINE = 64'h9000_0005_9000_0005;

  logic                     core_clk = 1'b0;
  logic                     core_rst_n = 1'b0;

  logic                     req_valid = 1'b0;
  logic                     req_ready;
  logic [LANES*COORD_W-1:0] req_x = 'x;
  logic [LANES*COORD_W-1:0] req_y = 'x;
  logic [LANES*COORD_W-1:0] req_z = 'x;
  logic [LANES-1:0]         req_mask = 'x;
  logic [DESC_W-1:0]        req_desc = 'x;
  logic [TAG_W-1:0]         req_tag = 'x;

  logic                     grp_valid;
  logic                     grp_ready = 1'b1;
  logic [FRAME_W-1:0]       grp_frame;
  logic                     grp_resident;
  logic [LANES-1:0]         grp_mask;
  logic [TAG_W-1:0]         grp_tag;

  logic                     walk_req_valid;
  logic                     walk_req_ready = 1'b1;
  logic [DESC_W-1:0]        walk_req_desc;
  logic [LINE_W-1:0]        walk_req_key;
  logic                     walk_req_dir_hit;
  logic [PAGE_W-1:0]        walk_req_leaf_base;

  logic                     walk_done_valid = 1'b0;
  logic [DESC_W-1:0]        walk_done_desc = 'x;
  logic [LINE_W-1:0]        walk_done_key = 'x;
  logic [63:0]              walk_done_data = 'x;
  logic                     walk_done_dir_fill = 'x;
  logic [PAGE_W-1:0]        walk_done_leaf_base = 'x;
  logic                     walk_done_error = 'x;

  logic                     ctl_hold = 1'b0;
  logic                     ctl_desc_we = 1'b0;
  logic [DESC_W-1:0]        ctl_desc_index = 'x;
  logic [SHADOW_W-1:0]      ctl_desc_data = 'x;
  logic                     ctl_inval = 1'b0;

  logic [OVF_W-1:0]         stat_overflow;
  logic                     stat_hit;
  logic                     stat_miss;
  logic                     stat_quiet;

  logic [1:0]               scan_out;

  stt_part dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_x               (req_x),
    .req_y               (req_y),
    .req_z               (req_z),
    .req_mask            (req_mask),
    .req_desc            (req_desc),
    .req_tag             (req_tag),
    .grp_valid           (grp_valid),
    .grp_ready           (grp_ready),
    .grp_frame           (grp_frame),
    .grp_resident        (grp_resident),
    .grp_mask            (grp_mask),
    .grp_tag             (grp_tag),
    .walk_req_valid      (walk_req_valid),
    .walk_req_ready      (walk_req_ready),
    .walk_req_desc       (walk_req_desc),
    .walk_req_key        (walk_req_key),
    .walk_req_dir_hit    (walk_req_dir_hit),
    .walk_req_leaf_base  (walk_req_leaf_base),
    .walk_done_valid     (walk_done_valid),
    .walk_done_desc      (walk_done_desc),
    .walk_done_key       (walk_done_key),
    .walk_done_data      (walk_done_data),
    .walk_done_dir_fill  (walk_done_dir_fill),
    .walk_done_leaf_base (walk_done_leaf_base),
    .walk_done_error     (walk_done_error),
    .ctl_hold            (ctl_hold),
    .ctl_desc_we         (ctl_desc_we),
    .ctl_desc_index      (ctl_desc_index),
    .ctl_desc_data       (ctl_desc_data),
    .ctl_inval           (ctl_inval),
    .stat_overflow       (stat_overflow),
    .stat_hit            (stat_hit),
    .stat_miss           (stat_miss),
    .stat_quiet          (stat_quiet),
    .scan_en             (1'b0),
    .scan_mode           (1'b0),
    .scan_in             (2'b00),
    .scan_out            (scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  // Control outputs that must never be unknown once reset is released
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(req_ready)) names = {names, " req_ready"};
    if ($isunknown(grp_valid)) names = {names, " grp_valid"};
    if ($isunknown(walk_req_valid)) names = {names, " walk_req_valid"};
    if ($isunknown(stat_quiet)) names = {names, " stat_quiet"};
    if ($isunknown(stat_hit)) names = {names, " stat_hit"};
    if ($isunknown(stat_miss)) names = {names, " stat_miss"};
    if ($isunknown(stat_overflow)) names = {names, " stat_overflow"};
    return names;
  endfunction

  // Watch the control outputs from the release of reset on
  bit released = 0;
  int cycle = 0;
  int checked = 0;
  int failures = 0;
  string phase = "reset";

  always @(negedge core_clk) begin
    string names;
    if (released) begin
      cycle++;
      checked++;
      names = unknown_outputs();
      if (names != "") begin
        failures++;
        if (failures <= 10) begin
          $display("reset: FAIL cycle %0d (%s): unknown%s", cycle, phase, names);
        end
      end
    end
  end

  // Collect groups and check every request completes
  logic [LANES-1:0] sent_mask [bit [TAG_W-1:0]];
  logic [LANES-1:0] seen_mask [bit [TAG_W-1:0]];
  int groups = 0;

  always @(negedge core_clk) begin
    if (grp_valid === 1'b1 && grp_ready) begin
      groups++;
      if (!$isunknown(grp_tag) && seen_mask.exists(grp_tag)) begin
        seen_mask[grp_tag] = seen_mask[grp_tag] | grp_mask;
      end else begin
        $display("reset: FAIL group with tag %h matches no request", grp_tag);
        failures++;
      end
    end
  end

  // Answer walk requests after a fixed latency
  typedef struct {
    int                 due;
    logic [DESC_W-1:0]  desc;
    logic [LINE_W-1:0]  key;
    logic               dir_hit;
  } walk_t;

  walk_t walks [$];
  int walk_count = 0;
  int hits = 0;
  int misses = 0;

  always @(negedge core_clk) begin
    walk_t walk;
    hits += int'(stat_hit === 1'b1);
    misses += int'(stat_miss === 1'b1);
    if (walk_req_valid === 1'b1 && walk_req_ready) begin
      walk_count++;
      walks.push_back('{due: cycle + WALK_LATENCY, desc: walk_req_desc, key: walk_req_key, dir_hit: walk_req_dir_hit});
    end
    walk_done_valid = 1'b0;
    walk_done_desc = 'x;
    walk_done_key = 'x;
    walk_done_data = 'x;
    walk_done_dir_fill = 'x;
    walk_done_leaf_base = 'x;
    walk_done_error = 'x;
    if (walks.size() > 0 && walks[0].due <= cycle) begin
      walk = walks.pop_front();
      walk_done_valid = 1'b1;
      walk_done_desc = walk.desc;
      walk_done_key = walk.key;
      walk_done_data = LEAF_LINE;
      walk_done_dir_fill = ~walk.dir_hit;
      walk_done_leaf_base = PAGE_W'(5);
      walk_done_error = 1'b0;
    end
  end

  // Send one request and wait until it is accepted
  task automatic send_request(input logic [TAG_W-1:0] tag, input logic [DESC_W-1:0] desc);
    int waited = 0;
    req_valid = 1'b1;
    req_desc = desc;
    req_tag = tag;
    req_mask = 16'h00FF;
    req_x = '0;
    req_y = '0;
    req_z = '0;
    for (int lane = 0; lane < 8; lane++) begin
      req_x[COORD_W*lane +: COORD_W] = COORD_W'(lane / 2);
      req_y[COORD_W*lane +: COORD_W] = COORD_W'(tag % 16);
    end
    req_x[COORD_W*7 +: COORD_W] = COORD_W'(300);
    sent_mask[tag] = req_mask;
    seen_mask[tag] = '0;
    while (req_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2 * SWEEP_CYCLES) begin
        $display("reset: FAIL request %0d not accepted", tag);
        $fatal(1, "reset: stt_part FAIL");
      end
    end
    @(negedge core_clk);
    req_valid = 1'b0;
    req_x = 'x;
    req_y = 'x;
    req_z = 'x;
    req_mask = 'x;
    req_desc = 'x;
    req_tag = 'x;
  endtask

  // Hold the partition until it reports quiet
  task automatic hold_until_quiet();
    int waited = 0;
    ctl_hold = 1'b1;
    repeat (16) @(negedge core_clk);
    while (stat_quiet !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2 * SWEEP_CYCLES) begin
        $display("reset: FAIL stat_quiet not high under hold");
        $fatal(1, "reset: stt_part FAIL");
      end
    end
  endtask

  // Wait until every request's groups are back
  task automatic drain();
    bit done = 0;
    for (int wait_cycle = 0; wait_cycle < 2 * SWEEP_CYCLES && !done; wait_cycle++) begin
      @(negedge core_clk);
      done = 1;
      foreach (sent_mask[tag]) begin
        if (seen_mask[tag] !== sent_mask[tag]) done = 0;
      end
    end
    if (!done) begin
      $display("reset: FAIL requests still open after %0d cycles", 2 * SWEEP_CYCLES);
      failures++;
    end
  endtask

  initial begin
    // Reset with the clock running, from an unknown state
    $display("reset: stt_part, core_rst_n low for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    released = 1;

    // Wait for the sweep that follows reset
    phase = "sweep";
    while (req_ready !== 1'b1 && cycle < 2 * SWEEP_CYCLES) @(negedge core_clk);
    if (req_ready !== 1'b1) begin
      $display("reset: FAIL req_ready not high %0d cycles after release", cycle);
      $fatal(1, "reset: stt_part FAIL");
    end
    $display("reset: req_ready high %0d cycles after release", cycle);

    // Requests under the invalid descriptor left by reset
    phase = "traffic";
    $display("reset: sending %0d requests under an invalid descriptor", REQUESTS);
    for (int index = 0; index < REQUESTS; index++) begin
      send_request(TAG_W'(index), '0);
    end
    drain();

    // Make descriptor 0 valid, then miss and hit on it
    hold_until_quiet();
    ctl_desc_we = 1'b1;
    ctl_desc_index = '0;
    ctl_desc_data = SHADOW_W'(1);
    @(negedge core_clk);
    ctl_desc_we = 1'b0;
    ctl_desc_index = 'x;
    ctl_desc_data = 'x;
    ctl_hold = 1'b0;
    $display("reset: descriptor 0 written, sending requests that miss and then hit");
    for (int index = 0; index < REQUESTS; index++) begin
      send_request(TAG_W'(16 + index), '0);
    end
    drain();
    for (int index = 0; index < REQUESTS; index++) begin
      send_request(TAG_W'(32 + index), '0);
    end
    drain();

    // Sweep under hold
    hold_until_quiet();
    ctl_inval = 1'b1;
    @(negedge core_clk);
    ctl_inval = 1'b0;
    repeat (16) @(negedge core_clk);
    hold_until_quiet();
    ctl_hold = 1'b0;
    repeat (8) @(negedge core_clk);

    // Report
    $display("reset: %0d cycles checked, %0d groups, %0d hits, %0d misses, %0d walks, %0d failures",
             checked, groups, hits, misses, walk_count, failures);
    if (groups == 0 || hits == 0 || misses == 0 || walk_count == 0) begin
      $display("reset: FAIL the traffic missed a group, hit, miss or walk");
      failures++;
    end
    if (failures != 0) begin
      $error("reset: stt_part FAIL");
    end else begin
      $display("reset: stt_part PASS");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20us;
    $fatal(1, "reset: time-out");
  end

endmodule

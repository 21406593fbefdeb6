// Anqing-STT testbench

`timescale 1ns / 1ps

module stt_tb;
  import stt_tb_pkg::*;

  localparam int RESET_GRACE = 8;
  localparam int SWEEP_CYCLES = 256;

  // clocks and resets
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  real core_period;
  real fab_period;
  real fab_phase;

  // lane ports
  logic         req_valid[PARTS];
  logic         req_ready[PARTS];
  logic [255:0] req_x[PARTS];
  logic [255:0] req_y[PARTS];
  logic [255:0] req_z[PARTS];
  logic [15:0]  req_mask[PARTS];
  logic [3:0]   req_desc[PARTS];
  logic [7:0]   req_tag[PARTS];
  logic         grp_valid[PARTS];
  logic         grp_ready[PARTS];
  logic [27:0]  grp_frame[PARTS];
  logic         grp_resident[PARTS];
  logic [15:0]  grp_mask[PARTS];
  logic [7:0]   grp_tag[PARTS];

  // AHB-Lite
  logic        ahb_hresetn;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // AXI4 read
  logic        axi_arvalid;
  logic        axi_arready;
  logic [39:0] axi_araddr;
  logic [3:0]  axi_arid;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic [3:0]  axi_arcache;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [63:0] axi_rdata;
  logic [3:0]  axi_rid;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;

  // scan, held off
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  anqing_stt dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_n),
    .sm0_req_valid    (req_valid[0]),
    .sm0_req_ready    (req_ready[0]),
    .sm0_req_x        (req_x[0]),
    .sm0_req_y        (req_y[0]),
    .sm0_req_z        (req_z[0]),
    .sm0_req_mask     (req_mask[0]),
    .sm0_req_desc     (req_desc[0]),
    .sm0_req_tag      (req_tag[0]),
    .sm0_grp_valid    (grp_valid[0]),
    .sm0_grp_ready    (grp_ready[0]),
    .sm0_grp_frame    (grp_frame[0]),
    .sm0_grp_resident (grp_resident[0]),
    .sm0_grp_mask     (grp_mask[0]),
    .sm0_grp_tag      (grp_tag[0]),
    .sm1_req_valid    (req_valid[1]),
    .sm1_req_ready    (req_ready[1]),
    .sm1_req_x        (req_x[1]),
    .sm1_req_y        (req_y[1]),
    .sm1_req_z        (req_z[1]),
    .sm1_req_mask     (req_mask[1]),
    .sm1_req_desc     (req_desc[1]),
    .sm1_req_tag      (req_tag[1]),
    .sm1_grp_valid    (grp_valid[1]),
    .sm1_grp_ready    (grp_ready[1]),
    .sm1_grp_frame    (grp_frame[1]),
    .sm1_grp_resident (grp_resident[1]),
    .sm1_grp_mask     (grp_mask[1]),
    .sm1_grp_tag      (grp_tag[1]),
    .sm2_req_valid    (req_valid[2]),
    .sm2_req_ready    (req_ready[2]),
    .sm2_req_x        (req_x[2]),
    .sm2_req_y        (req_y[2]),
    .sm2_req_z        (req_z[2]),
    .sm2_req_mask     (req_mask[2]),
    .sm2_req_desc     (req_desc[2]),
    .sm2_req_tag      (req_tag[2]),
    .sm2_grp_valid    (grp_valid[2]),
    .sm2_grp_ready    (grp_ready[2]),
    .sm2_grp_frame    (grp_frame[2]),
    .sm2_grp_resident (grp_resident[2]),
    .sm2_grp_mask     (grp_mask[2]),
    .sm2_grp_tag      (grp_tag[2]),
    .sm3_req_valid    (req_valid[3]),
    .sm3_req_ready    (req_ready[3]),
    .sm3_req_x        (req_x[3]),
    .sm3_req_y        (req_y[3]),
    .sm3_req_z        (req_z[3]),
    .sm3_req_mask     (req_mask[3]),
    .sm3_req_desc     (req_desc[3]),
    .sm3_req_tag      (req_tag[3]),
    .sm3_grp_valid    (grp_valid[3]),
    .sm3_grp_ready    (grp_ready[3]),
    .sm3_grp_frame    (grp_frame[3]),
    .sm3_grp_resident (grp_resident[3]),
    .sm3_grp_mask     (grp_mask[3]),
    .sm3_grp_tag      (grp_tag[3]),
    .sm4_req_valid    (req_valid[4]),
    .sm4_req_ready    (req_ready[4]),
    .sm4_req_x        (req_x[4]),
    .sm4_req_y        (req_y[4]),
    .sm4_req_z        (req_z[4]),
    .sm4_req_mask     (req_mask[4]),
    .sm4_req_desc     (req_desc[4]),
    .sm4_req_tag      (req_tag[4]),
    .sm4_grp_valid    (grp_valid[4]),
    .sm4_grp_ready    (grp_ready[4]),
    .sm4_grp_frame    (grp_frame[4]),
    .sm4_grp_resident (grp_resident[4]),
    .sm4_grp_mask     (grp_mask[4]),
    .sm4_grp_tag      (grp_tag[4]),
    .sm5_req_valid    (req_valid[5]),
    .sm5_req_ready    (req_ready[5]),
    .sm5_req_x        (req_x[5]),
    .sm5_req_y        (req_y[5]),
    .sm5_req_z        (req_z[5]),
    .sm5_req_mask     (req_mask[5]),
    .sm5_req_desc     (req_desc[5]),
    .sm5_req_tag      (req_tag[5]),
    .sm5_grp_valid    (grp_valid[5]),
    .sm5_grp_ready    (grp_ready[5]),
    .sm5_grp_frame    (grp_frame[5]),
    .sm5_grp_resident (grp_resident[5]),
    .sm5_grp_mask     (grp_mask[5]),
    .sm5_grp_tag      (grp_tag[5]),
    .sm6_req_valid    (req_valid[6]),
    .sm6_req_ready    (req_ready[6]),
    .sm6_req_x        (req_x[6]),
    .sm6_req_y        (req_y[6]),
    .sm6_req_z        (req_z[6]),
    .sm6_req_mask     (req_mask[6]),
    .sm6_req_desc     (req_desc[6]),
    .sm6_req_tag      (req_tag[6]),
    .sm6_grp_valid    (grp_valid[6]),
    .sm6_grp_ready    (grp_ready[6]),
    .sm6_grp_frame    (grp_frame[6]),
    .sm6_grp_resident (grp_resident[6]),
    .sm6_grp_mask     (grp_mask[6]),
    .sm6_grp_tag      (grp_tag[6]),
    .sm7_req_valid    (req_valid[7]),
    .sm7_req_ready    (req_ready[7]),
    .sm7_req_x        (req_x[7]),
    .sm7_req_y        (req_y[7]),
    .sm7_req_z        (req_z[7]),
    .sm7_req_mask     (req_mask[7]),
    .sm7_req_desc     (req_desc[7]),
    .sm7_req_tag      (req_tag[7]),
    .sm7_grp_valid    (grp_valid[7]),
    .sm7_grp_ready    (grp_ready[7]),
    .sm7_grp_frame    (grp_frame[7]),
    .sm7_grp_resident (grp_resident[7]),
    .sm7_grp_mask     (grp_mask[7]),
    .sm7_grp_tag      (grp_tag[7]),
    .ahb_hresetn      (ahb_hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arcache      (axi_arcache),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // SMs, L2 and bus master
  for (genvar p = 0; p < PARTS; p++) begin : sm
    stt_tb_sm u_sm (
      .core_clk     (core_clk),
      .part         (3'(p)),
      .req_valid    (req_valid[p]),
      .req_ready    (req_ready[p]),
      .req_x        (req_x[p]),
      .req_y        (req_y[p]),
      .req_z        (req_z[p]),
      .req_mask     (req_mask[p]),
      .req_desc     (req_desc[p]),
      .req_tag      (req_tag[p]),
      .grp_valid    (grp_valid[p]),
      .grp_ready    (grp_ready[p]),
      .grp_frame    (grp_frame[p]),
      .grp_resident (grp_resident[p]),
      .grp_mask     (grp_mask[p]),
      .grp_tag      (grp_tag[p])
    );
  end

  stt_tb_l2 u_l2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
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
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  stt_tb_ahb u_ahb (
    .fab_clk       (fab_clk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  longint last_active_in_reset;

  // start the clocks
  initial begin
    core_clk = 0;
    core_period = 1.0;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core_clk period %0.3f ns", core_period);
    end
    forever begin
      #(core_period / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    int phase_seed;
    fab_clk = 0;
    fab_period = 2.5;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    // Keep fab_clk edges off the core_clk edges so the bench's own processes never race.
    fab_phase = 0.1 + 0.05 * (phase_seed % 3);
    #(fab_phase);
    forever begin
      #(fab_period / 2.0);
      fab_clk = !fab_clk;
    end
  end

  // read the run's arguments and start it
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    last_active_in_reset = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    core_rst_n = 1;
    fab_rst_n = 1;
    clear_state();
    run();
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) begin
    ->core_tick;
  end

  // check ports around resets
  always @(posedge core_clk) begin
    bit any_waiting;
    if (core_reset) begin
      for (int p = 0; p < PARTS; p++) begin
        if (req_ready[p] || grp_valid[p]) begin
          last_active_in_reset = cycle;
        end
      end
    end

    // Edge k after core_rst_n fell samples cycle core_reset_fell + k - 1. The
    // lane ports of column c stop within c + 2 cycles, so from edge c + 3 on.
    if (core_reset) begin
      for (int p = 0; p < PARTS; p++) begin
        if (cycle >= core_reset_fell + p % COLUMNS + 2 && (req_ready[p] || grp_valid[p])) begin
          fail($sformatf("partition %0d in column %0d has req_ready %0d grp_valid %0d at edge %0d of the core reset", p, p % COLUMNS,
                         req_ready[p], grp_valid[p], cycle - core_reset_fell + 1));
        end
      end
    end

    // The master's flops reset at the first edge that sees core_rst_n low, so
    // ARVALID may be high at that edge but at no later one.
    if (core_reset && cycle > core_reset_fell && axi_arvalid) begin
      fail($sformatf("ARVALID is high at edge %0d of the core reset", cycle - core_reset_fell + 1));
    end
    if (!core_reset && cycle <= core_reset_rose + SWEEP_CYCLES) begin
      for (int p = 0; p < PARTS; p++) begin
        if (req_ready[p]) begin
          fail($sformatf("partition %0d raised req_ready %0d cycles after the core reset ended, before the sweep could finish", p,
                         cycle - core_reset_rose));
        end
      end
    end
    if (!core_reset && cycle > core_reset_rose + RESET_GRACE && !axi_rready) begin
      fail("RREADY is low outside core reset");
    end

    // catch a hung run
    if (cycle > cycle_limit) begin
      for (int p = 0; p < PARTS; p++) begin
        $display("partition %0d: %0d requests waiting, presenting %0d, req_ready %0d grp_valid %0d", p, scoreboard[p].size(), presenting[p],
                 req_ready[p], grp_valid[p]);
      end
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
    end
    any_waiting = 0;
    for (int p = 0; p < PARTS; p++) begin
      if (scoreboard[p].size() != 0) begin
        any_waiting = 1;
      end
    end
    if (!any_waiting) begin
      last_progress = cycle;
    end else if (cycle - last_progress > 3000) begin
      for (int p = 0; p < PARTS; p++) begin
        $display("partition %0d: %0d requests waiting, req_ready %0d grp_valid %0d", p, scoreboard[p].size(), req_ready[p], grp_valid[p]);
      end
      $display("L2: %0d reads outstanding, %0d directory and %0d leaf reads so far, ARVALID %0d", outstanding, directory_reads, leaf_reads, axi_arvalid);
      fail("watchdog: no group and no read beat for 3000 cycles");
    end
  end

  // reset steps

  task automatic assert_core_reset();
    $display("cycle %0d: core reset asserted with %0d reads outstanding", cycle, outstanding);
    core_rst_n = 0;
    core_reset = 1;
    core_reset_fell = cycle;
    clear_after_core_reset();
  endtask

  task automatic release_core_reset();
    if (core_reset_fell > 0 && last_active_in_reset >= core_reset_fell) begin
      $display("cycle %0d: the lane ports stopped %0d cycles after core_rst_n fell", cycle, last_active_in_reset + 1 - core_reset_fell);
    end
    clear_after_core_reset();
    core_reset = 0;
    core_reset_rose = cycle;
    core_rst_n = 1;
    $display("cycle %0d: core reset released", cycle);
  endtask

  task automatic start_up();
    $display("test %s, seed %0d", test_name, seed);
    #(0.2);
    fab_rst_n = 0;
    core_rst_n = 0;
    bench::wait_cycles(12);
    fab_rst_n = 1;
    bench::wait_cycles(10);
    release_core_reset();

    // let the release reach fab_clk
    bench::wait_cycles(20);
    if (!ahb_hresetn) begin
      fail("ahb_hresetn is still low 30 cycles after fab_rst_n rose");
    end
  endtask

  task automatic run();
    start_up();
    case (test_name)
      "traffic": run_traffic();
      "overflow": run_overflow();
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_fab": run_reset_fab();
      "axi_error": run_axi_error();
      "desc_update": run_desc_update();
      "replay_full": run_replay_full();
      "pwt_full": run_pwt_full();
      "tile_edge": run_tile_edge();
      "model": run_model();
      "protocol": run_protocol();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  // runs

  // check registers, then random traffic
  task automatic run_traffic();
    logic [31:0] value;
    logic [23:0] keys[LANES];
    int tickets[16];
    int status;
    logic [31:0] index;
    bench::program_descriptors(8, 0);

    $display("cycle %0d: register checks", cycle);
    bench::expect_register(REG_ID, ID_VALUE, "ID");
    bench::expect_register(REG_CTRL, 0, "CTRL");
    for (int d = 0; d < 8; d++) begin
      bench::expect_register(bench::cfg_address(d), CFG_DEFAULT, $sformatf("DESC_CFG[%0d]", d));
      bench::expect_register(bench::base_address(d), {4'b0, bench::region_page(d)}, $sformatf("DESC_BASE[%0d]", d));
    end
    bench::expect_register(bench::cfg_address(15), CFG_DEFAULT & ~32'd1, "DESC_CFG[15]");
    bench::expect_error(0, 12'h00C, 3'd2, "a read of unlisted offset 0x00C");
    bench::expect_error(0, 12'h024, 3'd2, "a read of unlisted offset 0x024");
    bench::expect_error(1, 12'h180, 3'd2, "a write to unlisted offset 0x180");
    bench::expect_error(0, REG_ID, 3'd1, "a halfword read of ID");
    bench::expect_error(1, bench::cfg_address(7), 3'd0, "a byte write to DESC_CFG[7]");
    bench::expect_register(bench::cfg_address(7), CFG_DEFAULT, "DESC_CFG[7] after a byte write");

    // check unused bits read zero
    bench::write_register(bench::cfg_address(7), 32'hFFFF_000E | CFG_DEFAULT);
    bench::expect_register(bench::cfg_address(7), 32'h0000_FFF1 & (32'hFFFF_000E | CFG_DEFAULT), "DESC_CFG[7]");
    bench::write_register(bench::cfg_address(7), CFG_DEFAULT);
    bench::write_register(bench::base_address(7), 32'hF000_0000 | {4'b0, bench::region_page(7)});
    bench::expect_register(bench::base_address(7), {4'b0, bench::region_page(7)}, "DESC_BASE[7]");

    // write read-only registers
    bench::write_register(REG_ID, 32'h1234_5678);
    bench::write_register(REG_HIT_COUNT, 32'h1234_5678);
    bench::write_register(REG_WALK_COUNT, 32'h1234_5678);
    bench::write_register(REG_STATUS, 32'h1234_5678);
    bench::expect_register(REG_ID, ID_VALUE, "ID after a write");
    bench::expect_register(REG_HIT_COUNT, 0, "HIT_COUNT after a write");
    bench::expect_register(REG_WALK_COUNT, 0, "WALK_COUNT after a write");
    bench::expect_register(REG_STATUS, 0, "STATUS after a write");

    // read back to back
    for (int d = 0; d < 8; d++) begin
      tickets[d] = bench::queue_access(0, bench::cfg_address(d), 0, 3'd2);
      tickets[8 + d] = bench::queue_access(0, bench::base_address(d), 0, 3'd2);
    end
    for (int d = 0; d < 8; d++) begin
      bench::wait_access(tickets[d], status, value);
      if (status != AHB_OKAY || value != CFG_DEFAULT) begin
        fail($sformatf("back-to-back read of DESC_CFG[%0d] gave response %0d, %08h", d, status, value));
      end
      bench::wait_access(tickets[8 + d], status, value);
      if (status != AHB_OKAY || value != {4'b0, bench::region_page(d)}) begin
        fail($sformatf("back-to-back read of DESC_BASE[%0d] gave response %0d, %08h", d, status, value));
      end
    end

    // visit invalid directory entries twice
    for (int p = 0; p < PARTS; p++) begin
      for (int r = 0; r < 2; r++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          index = lane % 2 == 0 ? 250 : 501;
          keys[lane] = {index[14:0], 9'(lane * 37 + r)};
        end
        send_queue[p].push_back(bench::keyed_request(p, 8'hE0 + 8'(r), 16'hFFFF, keys));
      end
    end

    $display("cycle %0d: random traffic", cycle);
    bench::traffic(1, TRAFFIC_RANDOM);
    bench::wait_cycles(900);
    bench::write_register(REG_CTRL, 32'd1);
    $display("cycle %0d: caches swept in traffic", cycle);
    bench::expect_register(REG_CTRL, 0, "CTRL after a sweep");
    bench::wait_cycles(600);
    bench::read_register(REG_STATUS, value);
    if (value[4:0] > 16 || value[31:5] != 0) begin
      fail($sformatf("STATUS reads %08h", value));
    end
    bench::traffic(0, TRAFFIC_RANDOM);
    bench::drain("random traffic");
    bench::check_counters();
    bench::finish_run();
  endtask

  // overflow lanes under three shapes
  task automatic run_overflow();
    bench::program_descriptors(8, 0);
    bench::set_descriptor(1, 32'h0000_0001, bench::region_page(1));
    bench::set_descriptor(2, 32'h0000_8881, bench::region_page(2));
    bench::set_descriptor(3, 32'h0000_F0F1, bench::region_page(3));
    count_single_overflows();
    $display("cycle %0d: overflow traffic", cycle);
    bench::traffic(1, TRAFFIC_OVERFLOW);
    bench::wait_cycles(900);
    bench::traffic(0, TRAFFIC_RANDOM);
    bench::drain("overflow traffic");
    $display("cycle %0d: %0d overflow lanes", cycle, overflow_lanes);
    if (overflow_lanes == 0) begin
      fail("no lane overflowed");
    end
    bench::check_counters();
    bench::finish_run();
  endtask

  // read OVERFLOW_COUNT around single requests
  task automatic count_single_overflows();
    request_t requests[$];
    request_t request;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int expected;
    $display("cycle %0d: overflow counts of single requests in partition 0", cycle);

    // no shift, every lane past 255
    request = '0;
    request.desc = 4'd1;
    request.mask = 16'hFFFF;
    for (int lane = 0; lane < LANES; lane++) begin
      request.x[16 * lane +: 16] = 16'h0100 + 16'(lane);
    end
    requests.push_back(request);

    // four active lanes
    request.tag = 8'd1;
    request.mask = 16'h00F0;
    requests.push_back(request);

    // no active lane
    request.tag = 8'd2;
    request.mask = 16'h0000;
    requests.push_back(request);

    // invalid descriptor, tx of 255 and 256
    request.tag = 8'd3;
    request.desc = 4'd15;
    request.mask = 16'hFFFF;
    for (int lane = 0; lane < LANES; lane++) begin
      request.x[16 * lane +: 16] = 16'h03FC + 16'(lane % 2 == 0 ? 0 : 4 + lane);
    end
    requests.push_back(request);

    // y alone, under the widest x and z shifts
    request = '0;
    request.tag = 8'd4;
    request.desc = 4'd3;
    request.mask = 16'hFFFF;
    for (int lane = 0; lane < LANES; lane++) begin
      request.x[16 * lane +: 16] = 16'hFFFF;
      request.y[16 * lane +: 16] = lane % 2 == 0 ? 16'h00FF : 16'h0100;
      request.z[16 * lane +: 16] = 16'hFFFF;
    end
    requests.push_back(request);

    // z on one lane
    request = '0;
    request.tag = 8'd5;
    request.desc = 4'd0;
    request.mask = 16'hFFFF;
    request.z[16 * 9 +: 16] = 16'h0100;
    requests.push_back(request);

    foreach (requests[i]) begin
      bench::read_register(REG_OVERFLOW_COUNT, count_before);
      send_queue[0].push_back(requests[i]);

      // The last request repeats the first while grp_ready is low, so the grouper
      // holds it for many cycles and must still count it once.
      if (i == requests.size() - 1) begin
        ready_held[0] = 1;
        send_queue[0].push_back(requests[0]);
        bench::wait_cycles(80);
        ready_held[0] = 0;
      end
      bench::drain("a request with overflow lanes", 500, 1);
      bench::read_register(REG_OVERFLOW_COUNT, count_after);
      expected = bench::overflow_count(requests[i], desc_cfg[requests[i].desc]);
      if (i == requests.size() - 1) begin
        expected += bench::overflow_count(requests[0], desc_cfg[requests[0].desc]);
      end
      if (count_after - count_before != 32'(expected)) begin
        fail($sformatf("OVERFLOW_COUNT rose by %0d for request %0d (mask %04h, descriptor %0d), which has %0d overflow lanes", count_after - count_before, i,
                       requests[i].mask, requests[i].desc, expected));
      end
    end
    $display("cycle %0d: OVERFLOW_COUNT rose by the right amount for each of %0d requests", cycle, requests.size());
  endtask

  // measure throughput and latency
  task automatic run_workload();
    longint groups_start[PARTS];
    longint window_start;
    longint walks_start;
    longint walks_read_start;
    longint walks_read_end;
    longint window_walks;
    longint window_length;
    logic [31:0] hits_before;
    logic [31:0] misses_before;
    logic [31:0] hits_after;
    logic [31:0] misses_after;
    logic [31:0] walk_count_before;
    logic [31:0] walk_count_after;
    logic [23:0] keys[LANES];
    int lowest;
    int rate;
    int rate_sum;
    int block;
    int latency;

    bench::program_descriptors(8, 0);
    ready_pct = 100;
    latency_min = 8;
    latency_max = 20;
    arready_pct = 100;

    // warm 64 keys and three directory entries
    for (int p = 0; p < PARTS; p++) begin
      hit_keys[p].delete();
      for (int ty = 0; ty < 4; ty++) begin
        for (int tx = 0; tx < 16; tx++) begin
          hit_keys[p].push_back({8'd0, 8'(ty), 8'(tx)});
        end
      end
    end
    $display("cycle %0d: warming the caches", cycle);
    misses_after = 1;
    for (int pass = 0; pass < 4 && misses_after != 0; pass++) begin
      bench::read_register(REG_MISS_COUNT, misses_before);
      for (int p = 0; p < PARTS; p++) begin
        for (int r = 0; r < 4; r++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            keys[lane] = hit_keys[p][16 * r + lane];
          end
          send_queue[p].push_back(bench::keyed_request(p, 8'(r), 16'hFFFF, keys));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          keys[lane] = {8'd0, 8'd17 + 8'(16 * (lane % 3)), 8'd254};
        end
        send_queue[p].push_back(bench::keyed_request(p, 8'd4, 16'h0007, keys));
      end
      bench::drain("a warm-up pass");
      bench::read_register(REG_MISS_COUNT, misses_after);
      misses_after -= misses_before;
    end
    if (misses_after != 0) begin
      fail("four warm-up passes over the same lines still missed");
    end

    // time a lone hit in each partition
    bench::read_register(REG_MISS_COUNT, misses_before);
    for (int p = 0; p < PARTS; p++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = hit_keys[p][lane];
      end
      send_queue[p].push_back(bench::keyed_request(p, 8'h55, 16'hFFFF, keys));
    end
    bench::drain("the lone hits");
    bench::expect_register(REG_MISS_COUNT, misses_before, "MISS_COUNT after the lone hits");
    latency = 0;
    for (int p = 0; p < PARTS; p++) begin
      latency = hit_latency[p] > latency ? hit_latency[p] : latency;
      if (hit_latency[p] != 6) begin
        fail($sformatf("a lone hit in partition %0d showed its first group %0d cycles after acceptance, not 6", p, hit_latency[p]));
      end
    end
    $display("FIGURE hit_latency_cycles %0d", latency);

    // measure groups over hits
    $display("cycle %0d: group rate over hits", cycle);
    request_pct = 100;
    bench::read_register(REG_HIT_COUNT, hits_before);
    bench::read_register(REG_MISS_COUNT, misses_before);
    bench::traffic(1, TRAFFIC_HITS);
    bench::wait_cycles(200);
    window_start = cycle;
    for (int p = 0; p < PARTS; p++) begin
      groups_start[p] = groups_done[p];
    end
    bench::wait_cycles(1000);
    lowest = 100000;
    rate_sum = 0;
    for (int p = 0; p < PARTS; p++) begin
      rate = int'((groups_done[p] - groups_start[p]) * 100 / (cycle - window_start));
      rate_sum += rate;
      lowest = rate < lowest ? rate : lowest;
    end
    bench::traffic(0, TRAFFIC_HITS);
    bench::drain("the hit window");
    bench::read_register(REG_HIT_COUNT, hits_after);
    bench::read_register(REG_MISS_COUNT, misses_after);
    $display("cycle %0d: %0d hits and %0d misses in the hit window, mean rate %0d%%", cycle, hits_after - hits_before, misses_after - misses_before,
             rate_sum / PARTS);
    if (misses_after != misses_before) begin
      fail("the hit window missed, so its rate is not one over hits");
    end
    $display("FIGURE group_rate_pct %0d", lowest);

    // record groups with misses
    $display("cycle %0d: group rate with misses", cycle);
    hits_before = hits_after;
    misses_before = misses_after;
    bench::traffic(1, TRAFFIC_MIXED);
    bench::wait_cycles(200);
    window_start = cycle;
    for (int p = 0; p < PARTS; p++) begin
      groups_start[p] = groups_done[p];
    end
    bench::wait_cycles(800);
    lowest = 100000;
    rate_sum = 0;
    for (int p = 0; p < PARTS; p++) begin
      rate = int'((groups_done[p] - groups_start[p]) * 100 / (cycle - window_start));
      rate_sum += rate;
      lowest = rate < lowest ? rate : lowest;
    end
    bench::traffic(0, TRAFFIC_MIXED);
    bench::drain("the mixed window");
    bench::read_register(REG_HIT_COUNT, hits_after);
    bench::read_register(REG_MISS_COUNT, misses_after);
    $display("Group rate with %0d.%0d%% of groups missing (directory hits, L2 in 8 to 20 cycles): %0d%% mean, %0d%% lowest partition",
             (misses_after - misses_before) * 100 / (hits_after - hits_before + misses_after - misses_before),
             (misses_after - misses_before) * 1000 / (hits_after - hits_before + misses_after - misses_before) % 10, rate_sum / PARTS, lowest);

    // measure one-level walks
    $display("cycle %0d: walk rate", cycle);
    latency_min = 8;
    latency_max = 8;
    for (int p = 0; p < PARTS; p++) begin
      fresh_line[p] = 0;
    end
    bench::read_register(REG_WALK_COUNT, walk_count_before);
    walks_read_start = new_walks;
    bench::traffic(1, TRAFFIC_WALKS);
    bench::wait_cycles(150);
    walks_start = new_walks;
    window_start = cycle;
    bench::wait_cycles(1000);
    window_walks = new_walks - walks_start;
    window_length = cycle - window_start;
    rate = int'(window_walks * 100 / window_length);
    bench::read_register(REG_WALK_COUNT, walk_count_after);
    walks_read_end = new_walks;
    bench::traffic(0, TRAFFIC_WALKS);
    $display("cycle %0d: %0d new walks in %0d cycles at the AXI port; WALK_COUNT rose by %0d while the port saw %0d", cycle, window_walks,
             window_length, walk_count_after - walk_count_before, walks_read_end - walks_read_start);
    if (walk_count_after - walk_count_before > 32'(walks_read_end - walks_read_start + 16)
        || walk_count_after - walk_count_before + 16 < 32'(walks_read_end - walks_read_start)) begin
      fail("WALK_COUNT does not follow the walks seen at the AXI port");
    end
    $display("FIGURE walk_rate_pct %0d", rate);
    bench::drain("the walk window");

    // record two-level walks
    walks_start = new_walks;
    window_start = cycle;
    block = 0;
    for (int r = 0; r < 4; r++) begin
      for (int p = 0; p < PARTS; p++) begin
        send_queue[p].push_back(bench::distinct_request(p, ((1 + block / 60) << 7) | (64 + block % 60), 8'(r)));
        block++;
      end
    end
    bench::wait_cycles(500);
    $display("Two-level walk rate with an 8-cycle L2: %0d%% (new walks per cycle over %0d cycles)", int'((new_walks - walks_start) * 100 / (cycle - window_start)),
             cycle - window_start);
    bench::drain("the two-level walks");

    // record walks to a slow L2
    latency_min = 40;
    latency_max = 40;
    for (int p = 0; p < PARTS; p++) begin
      fresh_line[p] = 0;
      walk_ty[p] = 8'd48;
    end
    bench::traffic(1, TRAFFIC_WALKS);
    bench::wait_cycles(100);
    walks_start = new_walks;
    window_start = cycle;
    bench::wait_cycles(500);
    bench::traffic(0, TRAFFIC_WALKS);
    $display("One-level walk rate with a 40-cycle L2: %0d%% (new walks per cycle over %0d cycles)", int'((new_walks - walks_start) * 100 / (cycle - window_start)),
             cycle - window_start);
    bench::drain("the slow walks");
    bench::check_counters();
    bench::finish_run();
  endtask

  // reset the core in traffic
  task automatic run_reset_core();
    string outcome;
    int ticket;
    int cfg_ticket;
    int base_ticket;
    int status;
    int status_base;
    logic [31:0] data;
    logic [23:0] keys[LANES];
    longint reset_start;
    bench::program_descriptors(8, 0);
    latency_min = 30;
    latency_max = 50;
    $display("cycle %0d: traffic before the core reset", cycle);
    bench::traffic(1, TRAFFIC_RANDOM);
    bench::wait_cycles(500);

    // leave a write waiting
    arready_pct = 10;
    ticket = bench::queue_access(1, bench::cfg_address(5), CFG_DEFAULT, 3'd2);
    while (!window_open) begin
      @(negedge core_clk);
    end
    bench::wait_cycles(10);

    // reset while a read address waits
    while (!(axi_arvalid && !axi_arready) && !ahb_status.exists(ticket)) begin
      @(negedge core_clk);
    end
    if (ahb_status.exists(ticket)) begin
      fail("the descriptor write finished before the core reset, so no access waited across it");
    end
    bench::traffic(0, TRAFFIC_RANDOM);
    assert_core_reset();
    arready_pct = 75;
    reset_start = cycle;
    bench::wait_access(ticket, status, data);
    if (status != AHB_ERROR) begin
      fail($sformatf("a write waiting when the core reset arrived ended with response %0d, not ERROR", status));
    end
    $display("cycle %0d: the waiting write ended with ERROR", cycle);

    // access registers during reset
    bench::wait_cycles(10);
    bench::expect_register(REG_ID, ID_VALUE, "ID during core reset");
    bench::expect_error(0, REG_HIT_COUNT, 3'd2, "a read of HIT_COUNT during core reset");
    bench::expect_error(1, bench::cfg_address(1), 3'd2, "a write to DESC_CFG[1] during core reset");
    while (cycle < reset_start + 40) begin
      @(negedge core_clk);
    end

    // request on every descriptor from the first cycle after, while descriptor 0 is written
    release_core_reset();
    for (int p = 0; p < PARTS; p++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = {8'd0, 8'(lane % 3), 8'(4 * p + lane % 5)};
      end
      for (int step = 0; step < DESCS; step++) begin
        send_queue[p].push_back(bench::keyed_request((step + p) % DESCS, 8'(16 * p + step), 16'hFFFF, keys));
      end
    end
    bench::wait_cycles(20);
    cfg_ticket = bench::queue_access(1, bench::cfg_address(0), CFG_DEFAULT, 3'd2);
    base_ticket = bench::queue_access(1, bench::base_address(0), {4'b0, bench::region_page(16)}, 3'd2);
    bench::drain("the requests of the first cycle after the reset");
    bench::wait_access(cfg_ticket, status, data);
    bench::wait_access(base_ticket, status_base, data);
    if (status != AHB_OKAY || status_base != AHB_OKAY) begin
      fail($sformatf("the descriptor writes after the core reset ended with responses %0d and %0d", status, status_base));
    end
    for (int p = 0; p < PARTS; p++) begin
      if (requests_accepted[p] != DESCS) begin
        fail($sformatf("partition %0d accepted %0d requests after the reset", p, requests_accepted[p]));
      end
    end

    // check counts since the reset and a descriptor left cleared
    bench::check_counters();
    bench::expect_register(bench::cfg_address(5), 0, "DESC_CFG[5] after core reset");
    bench::expect_register(bench::base_address(5), 0, "DESC_BASE[5] after core reset");

    // run on new tables
    bench::program_descriptors(8, 16);
    $display("cycle %0d: traffic on new tables", cycle);
    bench::traffic(1, TRAFFIC_RANDOM);
    bench::wait_cycles(700);
    bench::traffic(0, TRAFFIC_RANDOM);
    bench::drain("traffic after the core reset");
    bench::check_counters();

    // reset the core at each point of a register read
    for (int delay = 0; delay < 8; delay++) begin
      ticket = bench::queue_access(0, REG_STATUS, 0, 3'd2);
      while (!ahb_started.exists(ticket)) begin
        @(negedge core_clk);
      end
      bench::wait_cycles(2 * delay);
      assert_core_reset();
      bench::wait_access(ticket, status, data);
      if (status == AHB_ABORTED || status == AHB_OKAY && data != 0) begin
        fail($sformatf("a STATUS read cut by a core reset ended with response %0d, data %08h", status, data));
      end
      outcome = status == AHB_OKAY ? "OKAY" : "ERROR";
      $display("cycle %0d: a STATUS read cut %0d cycles into it ended with %s", cycle, 2 * delay, outcome);
      bench::wait_cycles(12);
      release_core_reset();
      bench::wait_cycles(20);
    end
    bench::finish_run();
  endtask

  // reset the fab domain in traffic
  task automatic run_reset_fab();
    string outcome;
    bit waited;
    int ticket;
    int read_ticket;
    int status;
    logic [31:0] data;
    logic [31:0] old_cfg;
    logic [31:0] lost_cfg;
    logic [31:0] next_cfg;
    bench::program_descriptors(8, 0);
    latency_min = 10;
    latency_max = 40;
    $display("cycle %0d: traffic before the fab reset", cycle);
    bench::traffic(1, TRAFFIC_RANDOM);
    bench::wait_cycles(300);

    // read ID right after reset
    fab_rst_n = 0;
    $display("cycle %0d: fab reset with the bus idle", cycle);
    bench::wait_cycles(3);
    if (ahb_hresetn) begin
      fail("ahb_hresetn stayed high after fab_rst_n fell");
    end
    ticket = bench::queue_access(0, REG_ID, 0, 3'd2);
    bench::wait_cycles(9);
    fab_rst_n = 1;
    bench::wait_access(ticket, status, data);
    if (status != AHB_OKAY || data != ID_VALUE) begin
      fail($sformatf("the first access after the fab reset gave response %0d, data %08h", status, data));
    end
    if (!first_ticket.exists(ticket)) begin
      fail("the ID read did not start in the first cycle after ahb_hresetn rose");
    end
    bench::wait_cycles(200);

    // cut off a descriptor write
    desc_blocked[6] = 1;
    bench::wait_unused(6);
    old_cfg = desc_cfg[6];
    lost_cfg = 32'h0000_1331;
    next_cfg = 32'h0000_0131;
    ticket = bench::queue_access(1, bench::cfg_address(6), lost_cfg, 3'd2);
    while (!window_open) begin
      @(negedge core_clk);
    end
    bench::wait_cycles(8);
    if (ahb_status.exists(ticket)) begin
      fail("the descriptor write finished before the fab reset");
    end
    fab_rst_n = 0;
    $display("cycle %0d: fab reset during a descriptor write", cycle);
    bench::wait_access(ticket, status, data);
    if (status != AHB_ABORTED) begin
      fail($sformatf("the write cut off by the fab reset ended with response %0d", status));
    end
    bench::wait_cycles(7);

    // Requests on descriptor 7 keep arriving around the next write, so an OKAY given
    // before the write is applied shows as requests grouped with the old shape.
    for (int p = 0; p < PARTS; p++) begin
      for (int r = 0; r < 24; r++) begin
        send_queue[p].push_back(bench::distinct_request(7, 16 * p + r % 8, 8'hA0 + 8'(r)));
      end
    end
    ticket = bench::queue_access(1, bench::cfg_address(7), next_cfg, 3'd2);
    read_ticket = bench::queue_access(0, bench::cfg_address(7), 0, 3'd2);
    fab_rst_n = 1;
    bench::wait_access(ticket, status, data);
    if (status != AHB_OKAY) begin
      fail($sformatf("the first write after the fab reset ended with response %0d", status));
    end
    if (!first_ticket.exists(ticket)) begin
      fail("the write did not start in the first cycle after ahb_hresetn rose");
    end
    bench::wait_access(read_ticket, status, data);
    if (status != AHB_OKAY || data != next_cfg) begin
      fail($sformatf("DESC_CFG[7], read right behind its write after the fab reset, gave response %0d, %08h", status, data));
    end

    // check the write is whole or lost
    bench::read_register(bench::cfg_address(6), data);
    if (data != old_cfg && data != lost_cfg) begin
      fail($sformatf("DESC_CFG[6] reads %08h after a write of %08h was cut off, expected that or %08h", data, lost_cfg, old_cfg));
    end
    $display("cycle %0d: the cut-off write was %s", cycle, data == lost_cfg ? "applied" : "dropped");
    desc_cfg[6] = data;
    desc_known[6] = 1;
    desc_blocked[6] = 0;

    bench::wait_cycles(600);
    bench::traffic(0, TRAFFIC_RANDOM);
    bench::drain("traffic after the fab resets");
    bench::check_counters();

    // reset the core while an access waits for the bridge to clear
    latency_min = 40;
    latency_max = 40;
    desc_blocked[6] = 1;
    bench::traffic(1, TRAFFIC_RANDOM);
    bench::wait_cycles(200);
    ticket = bench::queue_access(1, bench::cfg_address(6), desc_cfg[6], 3'd2);
    while (!window_open) begin
      @(negedge core_clk);
    end
    bench::wait_cycles(8);
    fab_rst_n = 0;
    bench::wait_access(ticket, status, data);
    bench::wait_cycles(7);
    ticket = bench::queue_access(0, REG_STATUS, 0, 3'd2);
    fab_rst_n = 1;
    while (!ahb_started.exists(ticket)) begin
      @(negedge core_clk);
    end
    bench::wait_cycles(10);
    waited = !ahb_status.exists(ticket);
    bench::traffic(0, TRAFFIC_RANDOM);
    assert_core_reset();
    bench::wait_access(ticket, status, data);
    if (status == AHB_ABORTED || status == AHB_OKAY && (waited || data > 16)) begin
      fail($sformatf("a STATUS read across a fab and a core reset ended with response %0d, data %08h", status, data));
    end
    outcome = status == AHB_OKAY ? "OKAY" : "ERROR";
    $display("cycle %0d: a STATUS read that %0s for the bridge when the core reset came ended with %s", cycle, waited ? "waited" : "had not waited",
             outcome);
    bench::wait_cycles(12);
    release_core_reset();
    bench::wait_cycles(40);
    sweep_fab_resets();
    bench::finish_run();
  endtask

  // start one access and return at the fab_clk edge that takes its address phase
  task automatic fab_access(bit write, logic [11:0] address, logic [31:0] data, output int ticket);
    ticket = bench::queue_access(write, address, data, 3'd2);
    do begin
      @(posedge fab_clk);
    end while (!(ahb_hsel && ahb_htrans[1] && ahb_hreadyout && ahb_haddr == address));
  endtask

  // run one access and give the number of fab_clk edges at which HREADYOUT was
  // low in its data phase
  task automatic fab_access_waits(bit write, logic [11:0] address, logic [31:0] data, output int waits);
    int ticket;
    int status;
    logic [31:0] rdata;
    fab_access(write, address, data, ticket);
    waits = 0;
    @(posedge fab_clk);
    while (!ahb_hreadyout) begin
      waits++;
      @(posedge fab_clk);
    end
    bench::wait_access(ticket, status, rdata);
    if (status != AHB_OKAY) begin
      fail($sformatf("the access to %03h ended with response %0d without a reset", address, status));
    end
  endtask

  // Sweep a fab reset across the data phase of one access: for each k, fab_rst_n
  // falls a set time before the (k + 1)-th fab_clk edge after the address phase.
  // The AHB master checks HREADYOUT at every edge that samples ahb_hresetn low.
  task automatic fab_reset_sweep(string what, bit write, logic [11:0] address, logic [31:0] data, output int caught);
    int waits;
    int ticket;
    int status;
    logic [31:0] rdata;
    real before_edge;
    bit waiting;
    fab_access_waits(write, address, data, waits);
    $display("cycle %0d: %s takes %0d wait states; a fab reset swept across them", cycle, what, waits);
    caught = 0;
    for (int k = 0; k <= waits + 1; k++) begin
      for (int offset = 0; offset < 2; offset++) begin
        before_edge = offset == 0 ? 0.8 : 2.0;
        fab_access(write, address, data, ticket);
        repeat (k) @(posedge fab_clk);
        #(fab_period - before_edge);
        waiting = !ahb_hreadyout;
        fab_rst_n = 0;
        if (waiting) begin
          caught++;
        end
        repeat (3) @(posedge fab_clk);
        #(0.4);
        fab_rst_n = 1;
        bench::wait_access(ticket, status, rdata);
        if (waiting && status != AHB_ABORTED) begin
          fail($sformatf("%s cut off by a fab reset in its wait state %0d ended with response %0d", what, k, status));
        end
        while (!ahb_hresetn) begin
          @(posedge fab_clk);
        end
      end
    end
    // An access after a fab reset can wait longer than the first, so ask only
    // that the resets caught the access waiting as often as it had wait states.
    if (caught < waits) begin
      fail($sformatf("the fab resets caught %s in a wait state %0d times, fewer than its %0d wait states", what, caught, waits));
    end
  endtask

  // fab resets across the wait states of a register read and of a descriptor write
  task automatic sweep_fab_resets();
    int caught;
    logic [31:0] data;
    fab_reset_sweep("a HIT_COUNT read", 0, REG_HIT_COUNT, 0, caught);
    $display("cycle %0d: %0d fab resets caught the read in a wait state", cycle, caught);

    // Write the value that DESC_CFG[6] holds, so that each write cut off by the
    // reset leaves it the same whether it was applied or dropped.
    fab_reset_sweep("a DESC_CFG[6] write", 1, bench::cfg_address(6), desc_cfg[6], caught);
    $display("cycle %0d: %0d fab resets caught the write in a wait state", cycle, caught);
    bench::read_register(bench::cfg_address(6), data);
    if (data != desc_cfg[6]) begin
      fail($sformatf("DESC_CFG[6] reads %08h after writes of its own value were cut off, expected %08h", data, desc_cfg[6]));
    end
    desc_known[6] = 1;
  endtask

  // inject errors, then retry clean
  task automatic run_axi_error();
    logic [23:0] error_keys[2];
    logic [23:0] keys[LANES];
    logic [63:0] entry;
    request_t requests[$];
    bench::program_descriptors(8, 0);
    latency_min = 4;
    latency_max = 24;
    span_tz = 1;
    span_ty = 4;
    span_tx = 16;

    // fail directory 5, two leaf lines
    error_dir_region = 5;
    error_keys[0] = {8'd0, 8'd2, 8'd6};
    error_keys[1] = {8'd0, 8'd3, 8'd10};
    for (int k = 0; k < 2; k++) begin
      entry = bench::l2_read(bench::directory_address(bench::region_page(3), error_keys[k]));
      error_leaf_lines.push_back(bench::leaf_line_address(entry[27:0], error_keys[k]));
    end

    // aim lanes at failing entries
    for (int r = 0; r < 24; r++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        case (bench::random_below(4))
          0: keys[lane] = error_keys[0] ^ 24'(bench::random_below(2));
          1: keys[lane] = error_keys[1] ^ 24'(bench::random_below(2));
          default: keys[lane] = {8'd0, 8'(2 + bench::random_below(2)), 8'(bench::random_below(32))};
        endcase
      end
      requests.push_back(bench::keyed_request(3, 8'(r), 16'hFFFF, keys));
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = {8'd0, 8'(bench::random_below(4)), 8'(bench::random_below(16))};
      end
      requests.push_back(bench::keyed_request(5, 8'(r), 16'hFFFF, keys));
    end

    $display("cycle %0d: traffic with error responses", cycle);
    foreach (requests[i]) begin
      send_queue[i % PARTS].push_back(requests[i]);
    end
    bench::traffic(1, TRAFFIC_RANDOM);
    bench::wait_cycles(700);
    bench::traffic(0, TRAFFIC_RANDOM);
    bench::drain("traffic with error responses");
    $display("cycle %0d: %0d directory and %0d leaf error beats", cycle, directory_error_beats, leaf_error_beats);
    if (directory_error_beats == 0 || leaf_error_beats == 0) begin
      fail("the run gave no error beat on a directory read or on a leaf read");
    end
    bench::expect_register(REG_AXI_ERROR_COUNT, 32'(error_beats), "AXI_ERROR_COUNT");

    // retry without errors
    error_dir_region = -1;
    error_leaf_lines.delete();
    $display("cycle %0d: the same lines without errors", cycle);
    foreach (requests[i]) begin
      send_queue[(i + 3) % PARTS].push_back(requests[i]);
    end
    bench::traffic(1, TRAFFIC_RANDOM);
    bench::wait_cycles(500);
    bench::traffic(0, TRAFFIC_RANDOM);
    bench::drain("traffic after the errors");
    bench::check_counters();
    bench::finish_run();
  endtask

  // rewrite descriptors in traffic
  task automatic run_desc_update();
    logic [31:0] shape;
    logic [31:0] data;
    logic [23:0] keys[LANES];
    int ticket;
    int status;
    bench::program_descriptors(8, 0);
    latency_min = 40;
    latency_max = 40;
    bench::traffic(1, TRAFFIC_RANDOM);
    bench::wait_cycles(300);

    $display("cycle %0d: new shape for descriptor 1", cycle);
    shape = 32'h0000_1131;
    bench::write_register(bench::cfg_address(1), shape);
    bench::wait_cycles(100);
    $display("cycle %0d: descriptor 2 made invalid", cycle);
    bench::write_register(bench::cfg_address(2), CFG_DEFAULT & ~32'd1);
    $display("cycle %0d: new bases for descriptors 3 and 4, back to back", cycle);
    bench::write_register(bench::base_address(3), {4'b0, bench::region_page(20)});
    bench::write_register(bench::base_address(4), {4'b0, bench::region_page(21)});
    bench::wait_cycles(200);
    $display("cycle %0d: sweep", cycle);
    bench::write_register(REG_CTRL, 32'd1);
    bench::wait_cycles(150);
    $display("cycle %0d: descriptor 2 valid again, descriptor 3 back to its region", cycle);
    bench::write_register(bench::cfg_address(2), CFG_DEFAULT);
    bench::write_register(bench::base_address(3), {4'b0, bench::region_page(3)});
    bench::wait_cycles(300);
    bench::traffic(0, TRAFFIC_RANDOM);
    bench::drain("traffic across the descriptor writes");

    for (int w = 0; w < window_number; w++) begin
      if (window_old_count.exists(w)) begin
        $display("descriptor write %0d: %0d requests finished under the old value, %0d under the new, %0d under either", w, window_old_count[w],
                 window_new_count[w], window_either_count[w]);
      end
    end
    bench::expect_register(bench::cfg_address(1), shape, "DESC_CFG[1]");
    bench::expect_register(bench::cfg_address(2), CFG_DEFAULT, "DESC_CFG[2]");
    bench::expect_register(bench::base_address(3), {4'b0, bench::region_page(3)}, "DESC_BASE[3]");
    bench::expect_register(bench::base_address(4), {4'b0, bench::region_page(21)}, "DESC_BASE[4]");

    sweep_shape_change();

    // write while a group waits in an output register, which is not part of the drain
    ready_held[0] = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = 24'h000204;
    end
    send_queue[0].push_back(bench::keyed_request(0, 8'h77, 16'hFFFF, keys));
    while (!grp_valid[0]) begin
      @(negedge core_clk);
    end
    bench::wait_cycles(4);
    ticket = bench::queue_access(1, bench::cfg_address(5), CFG_DEFAULT, 3'd2);
    bench::wait_access(ticket, status, data);
    if (status != AHB_OKAY || scoreboard[0].size() != 1) begin
      fail($sformatf("a write with one group held in partition 0 ended with response %0d and %0d requests waiting", status, scoreboard[0].size()));
    end
    $display("cycle %0d: a write completed while partition 0 held a group", cycle);
    ready_held[0] = 0;
    bench::drain("the held group");
    bench::check_counters();
    bench::finish_run();
  endtask

  // sweep shape writes across a request stream
  task automatic sweep_shape_change();
    logic [31:0] shapes[2];
    request_t request;
    int first_window;
    int old_count;
    int new_count;
    shapes[0] = 32'h0000_0221;
    shapes[1] = 32'h0000_0231;
    bench::set_descriptor(9, shapes[0], bench::region_page(9));
    latency_min = 10;
    latency_max = 20;
    first_window = window_number;
    $display("cycle %0d: twelve shape writes swept across a request stream in partition 3", cycle);

    // Lanes two apart form eight groups under shift 2 and four under shift 3, so
    // every request shows which shape it was grouped with.
    for (int r = 0; r < 160; r++) begin
      request.desc = 4'd9;
      request.tag = 8'(r);
      request.mask = 16'hFFFF;
      for (int lane = 0; lane < LANES; lane++) begin
        request.x[16 * lane +: 16] = 16'(2 * lane + r % 2);
        request.y[16 * lane +: 16] = 16'(r % 3);
        request.z[16 * lane +: 16] = 16'd0;
      end
      send_queue[3].push_back(request);
    end
    bench::wait_cycles(100);
    for (int w = 0; w < 12; w++) begin
      bench::wait_cycles(w);
      bench::write_register(bench::cfg_address(9), shapes[(w + 1) % 2]);
    end
    send_queue[3].delete();
    bench::drain("the request stream");
    old_count = 0;
    new_count = 0;
    for (int w = first_window; w < window_number; w++) begin
      if (!window_old_count.exists(w) || window_old_count[w] == 0 || window_new_count[w] == 0) begin
        fail($sformatf("descriptor write %0d met no request under one of its two shapes", w));
      end
      old_count += window_old_count[w];
      new_count += window_new_count[w];
    end
    $display("cycle %0d: %0d requests of the stream finished under the shape before a write, %0d under the shape after it", cycle, old_count, new_count);
  endtask

  // fill the replay queues
  task automatic run_replay_full();
    longint most;
    bench::program_descriptors(8, 0);
    latency_min = 40;
    latency_max = 60;
    ready_pct = 60;
    stall_pct = 4;
    stall_length = 40;
    for (int p = 0; p < PARTS; p++) begin
      for (int r = 0; r < 4; r++) begin
        send_queue[p].push_back(bench::distinct_request(p, 256 + 8 * p + r, 8'(r)));
      end
    end
    $display("cycle %0d: sixteen missing lines per request, then traffic", cycle);
    bench::traffic(1, TRAFFIC_RANDOM);
    bench::wait_cycles(1500);
    bench::traffic(0, TRAFFIC_RANDOM);
    bench::drain("traffic behind full replay queues");
    most = 0;
    for (int p = 0; p < PARTS; p++) begin
      most = ready_low_cycles[p] > most ? ready_low_cycles[p] : most;
    end
    $display("cycle %0d: up to %0d cycles in one partition with a request waiting on req_ready", cycle, most);
    if (most < 100) begin
      fail("req_ready was never held low for long, so no replay queue filled");
    end
    bench::check_counters();
    bench::finish_run();
  endtask

  // fill the pending-walk table
  task automatic run_pwt_full();
    logic [31:0] status;
    logic [23:0] keys[LANES];
    int fullest;
    bench::program_descriptors(8, 0);

    // warm eight sets under one tag
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = 24'h000400 + 24'(2 * (lane % 8));
    end
    send_queue[0].push_back(bench::keyed_request(0, 8'h60, 16'hFFFF, keys));
    bench::drain("eight lines of tag 2 in partition 0");

    latency_min = 50;
    latency_max = 70;
    arready_pct = 70;
    ready_pct = 100;
    span_tz = 4;
    span_ty = 64;
    span_tx = 64;
    hot_pct = 0;
    for (int p = 0; p < PARTS; p++) begin
      for (int r = 0; r < 6; r++) begin
        send_queue[p].push_back(bench::distinct_request(p, 512 + 8 * p + r, 8'(r)));
      end
    end
    $display("cycle %0d: two-level walks from every partition", cycle);
    bench::traffic(1, TRAFFIC_RANDOM);
    fullest = 0;
    for (int poll = 0; poll < 40; poll++) begin
      bench::wait_cycles(25);
      bench::read_register(REG_STATUS, status);
      if (status[4:0] > 16 || status[31:5] != 0) begin
        fail($sformatf("STATUS reads %08h", status));
      end
      fullest = int'(status[4:0]) > fullest ? int'(status[4:0]) : fullest;

      // A miss that waits for the walk port sits beside hits of the same tag in other
      // sets, which it would match if it were compared again with later read data.
      if (poll == 12) begin
        $display("cycle %0d: partition 0 mixes misses and hits of tag 2 with %0d table entries in use", cycle, status[4:0]);
        for (int r = 0; r < 2; r++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            keys[lane] = 24'h000400 + 24'(2 * (lane % 2 == 0 ? lane / 2 : 8 + 8 * r + lane / 2));
          end
          send_queue[0].push_back(bench::keyed_request(0, 8'h61 + 8'(r), 16'hFFFF, keys));
        end
      end
    end
    bench::traffic(0, TRAFFIC_RANDOM);
    bench::drain("traffic behind a full pending-walk table");
    $display("cycle %0d: STATUS showed up to %0d entries in use, up to %0d reads were outstanding", cycle, fullest, outstanding_max);
    if (fullest != 16) begin
      fail("STATUS never showed the pending-walk table full");
    end
    bench::check_counters();
    check_walk_order();
    bench::finish_run();
  endtask

  // check each partition walks oldest first
  task automatic check_walk_order();
    logic [23:0] keys[LANES];
    logic [39:0] expected[PARTS][$];
    logic [39:0] seen[$];
    int owner[longint];
    logic [39:0] leaf;
    $display("cycle %0d: walk order, 48 one-level misses in every partition behind a full table", cycle);
    latency_min = 30;
    latency_max = 90;
    arready_pct = 100;
    for (int p = 0; p < PARTS; p++) begin
      send_queue[p].push_back(bench::same_key_request(p, 8'h70, 24'h0007FE));
    end
    bench::drain("the directory fills");

    // One-level walks of distinct lines from one partition meet no merge and no
    // second read, so the order of their reads at L2 is the order of their requests.
    leaf_order.delete();
    record_order = 1;
    for (int p = 0; p < PARTS; p++) begin
      for (int r = 0; r < 3; r++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          keys[lane] = {15'd3, 8'(16 * r + lane), 1'(bench::random_below(2))};
          leaf = bench::leaf_address(p, keys[lane]);
          expected[p].push_back(leaf);
          owner[longint'(leaf)] = p;
        end
        send_queue[p].push_back(bench::keyed_request(p, 8'h71 + 8'(r), 16'hFFFF, keys));
      end
    end
    bench::drain("the ordered walks", 4000);
    record_order = 0;
    for (int p = 0; p < PARTS; p++) begin
      seen.delete();
      foreach (leaf_order[i]) begin
        if (owner.exists(longint'(leaf_order[i])) && owner[longint'(leaf_order[i])] == p) begin
          seen.push_back(leaf_order[i]);
        end
      end
      if (seen.size() != expected[p].size()) begin
        fail($sformatf("partition %0d: %0d of its %0d lines were read", p, seen.size(), expected[p].size()));
      end
      foreach (seen[i]) begin
        if (seen[i] != expected[p][i]) begin
          fail($sformatf("partition %0d: walk %0d read %010h, but missing group %0d reads %010h", p, i, seen[i], i, expected[p][i]));
        end
      end
    end
    $display("cycle %0d: every partition's walks reached L2 in the order of their groups", cycle);
  endtask

  // straddle tile and line edges
  task automatic run_tile_edge();
    logic [23:0] keys[LANES];
    logic [39:0] directory;
    logic [39:0] leaf;
    logic [63:0] entry;
    bench::program_descriptors(8, 0);
    latency_min = 40;
    latency_max = 40;

    // share one line across partitions
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = lane < 8 ? 24'h000100 : 24'h000101;
    end
    directory = bench::directory_address(bench::region_page(0), 24'h000100);
    entry = bench::l2_read(directory);
    leaf = bench::leaf_line_address(entry[27:0], 24'h000100);
    send_queue[0].push_back(bench::keyed_request(0, 8'h10, 16'hFFFF, keys));
    send_queue[1].push_back(bench::keyed_request(0, 8'h11, 16'hFFFF, keys));
    bench::wait_cycles(12);
    send_queue[2].push_back(bench::keyed_request(0, 8'h12, 16'hFFFF, keys));
    bench::drain("one line from three partitions");
    if (reads_of[longint'(directory)] != 1 || reads_of[longint'(leaf)] != 1) begin
      fail($sformatf("one line asked for by three partitions was read %0d times from its directory entry and %0d times from its leaf",
                     reads_of[longint'(directory)], reads_of[longint'(leaf)]));
    end

    // split two lines in one request
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = {8'd0, 8'd2 + 8'(lane % 2), 8'd6 + 8'(lane / 4 % 2)};
    end
    send_queue[3].push_back(bench::keyed_request(1, 8'h13, 16'hFFFF, keys));
    bench::drain("two lines of four keys");
    for (int row = 0; row < 2; row++) begin
      entry = bench::l2_read(bench::directory_address(bench::region_page(1), {8'd0, 8'd2 + 8'(row), 8'd6}));
      leaf = bench::leaf_line_address(entry[27:0], {8'd0, 8'd2 + 8'(row), 8'd6});
      if (reads_of[longint'(leaf)] != 1) begin
        fail($sformatf("a line of two keys in one request was read %0d times", reads_of[longint'(leaf)]));
      end
    end

    directory_set_conflict();

    // run tile-edge traffic
    $display("cycle %0d: tile-edge traffic", cycle);
    latency_min = 10;
    latency_max = 40;
    random_descs = 2;
    span_tz = 1;
    span_ty = 4;
    span_tx = 8;
    bench::traffic(1, TRAFFIC_EDGES);
    bench::wait_cycles(1200);
    bench::traffic(0, TRAFFIC_EDGES);
    bench::drain("tile-edge traffic");
    bench::check_counters();
    bench::finish_run();
  endtask

  // share one directory set between two regions
  task automatic directory_set_conflict();
    logic [23:0] keys[LANES];
    logic [39:0] older;
    logic [39:0] newer;
    $display("cycle %0d: two regions on one directory set in partition 0, a one-level walk of the older ending after the newer one's fill", cycle);
    older = bench::directory_address(bench::region_page(2), 24'h000600);
    newer = bench::directory_address(bench::region_page(2), 24'h010600);
    send_queue[0].push_back(bench::same_key_request(2, 8'h14, 24'h000600));
    bench::drain("the older region's directory fill");

    // hold a walk under the cached entry past the newer region's fill
    slow_lines.push_back(bench::leaf_address(2, 24'h000610));
    slow_latency = 200;
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = lane < 8 ? 24'h000610 : 24'h010600;
    end
    send_queue[0].push_back(bench::keyed_request(2, 8'h15, 16'hFFFF, keys));
    bench::drain("a slow one-level walk beside a two-level walk");
    slow_lines.delete();
    if (reads_of[longint'(older)] != 1) begin
      fail($sformatf("a miss under a cached directory entry read that entry again (%0d reads)", reads_of[longint'(older)]));
    end

    // miss again under the older region, whose entry the newer one replaced
    send_queue[0].push_back(bench::same_key_request(2, 8'h16, 24'h000620));
    bench::drain("a miss under the replaced directory entry");
    if (reads_of[longint'(older)] != 2 || reads_of[longint'(newer)] != 1) begin
      fail($sformatf("directory entries of one set read %0d times (older region) and %0d times (newer region), expected 2 and 1, so a walk that read no directory refilled it",
                     reads_of[longint'(older)], reads_of[longint'(newer)]));
    end
    $display("cycle %0d: the older region's entry was read again after the newer one replaced it", cycle);
  endtask

  // replay the model's vectors
  task automatic run_model();
    logic [799:0] lines[4096];
    logic [55:0] groups[16384];
    int count;
    for (int i = 0; i < 4096; i++) begin
      lines[i] = {4'hF, 796'b0};
    end
    for (int i = 0; i < 16384; i++) begin
      groups[i] = {3'b111, 53'b0};
    end
    $readmemh("tests/cases/model_requests.memh", lines);
    $readmemh("tests/cases/model_groups.memh", groups);
    model_groups.delete();
    for (int i = 0; i < 16384 && groups[i][55:53] == 0; i++) begin
      model_groups.push_back(groups[i][52:0]);
    end
    count = 0;
    bench::program_descriptors(15, 0);
    for (int i = 0; i < 4096 && lines[i][799:796] == 0; i++) begin
      send_queue[0].push_back(lines[i][795:0]);
      count++;
    end
    $display("cycle %0d: %0d requests and %0d groups from the model's vectors", cycle, count, model_groups.size());
    if (count == 0 || model_groups.size() == 0) begin
      fail("the model's vector files are missing or empty");
    end
    model_check = 1;
    bench::drain("the model's requests");
    if (model_matched != model_groups.size()) begin
      fail($sformatf("partition 0 returned %0d of the %0d groups in the model's vectors", model_matched, model_groups.size()));
    end
    $display("cycle %0d: partition 0 returned all %0d groups of the model's vectors", cycle, model_matched);
    bench::finish_run();
  endtask

  // replay the protocol models' traces
  task automatic run_protocol();
    bench::program_descriptors(8, 0);
    latency_min = 20;
    latency_max = 20;
    arready_pct = 100;
    ready_pct = 100;
    protocol_fill_race();
    protocol_merge_refusal();
    protocol_bypass_order();
    protocol_held_output();
    bench::check_counters();
    bench::finish_run();
  endtask

  // sweep a repeat lookup across its line's fill
  task automatic protocol_fill_race();
    logic [23:0] keys[LANES];
    logic [23:0] key;
    logic [39:0] leaf;
    longint first;
    longint again;
    longint offset;
    int earliest;
    int latest;
    earliest = 1000;
    latest = -1000;
    $display("cycle %0d: fill race in partition 0, a repeat lookup swept across the fill of its line", cycle);
    bench::send_request(0, bench::same_key_request(0, 8'h20, 24'h000000), first);
    bench::drain("the directory fill", 200);

    for (int trial = 0; trial <= 24; trial++) begin
      key = 24'h000100 + 24'(2 * trial);
      for (int lane = 0; lane < LANES; lane++) begin
        keys[lane] = lane < 8 ? key : key + 24'd1;
      end
      leaf = bench::leaf_address(0, key);
      bench::send_request(0, bench::keyed_request(0, 8'(2 * trial), 16'hFFFF, keys), first);

      // time the first fill alone
      if (trial == 0) begin
        bench::drain("the first fill", 200);
        offset = beat_cycle[longint'(leaf)] - first;
        $display("cycle %0d: line %06h read %0d cycles after its request was accepted", cycle, key[23:1], offset);
      end else begin
        bench::wait_until(first + offset + trial - 12);
        bench::send_request(0, bench::same_key_request(0, 8'(2 * trial + 1), key), again);
        bench::drain("a repeat lookup", 300, 1);
        again -= beat_cycle[longint'(leaf)];
        earliest = again < earliest ? int'(again) : earliest;
        latest = again > latest ? int'(again) : latest;
      end

      // The phase holds one line per set and one fill at a time, so neither an
      // eviction nor a dropped fill can explain a second read.
      if (reads_of[longint'(leaf)] != 1) begin
        fail($sformatf("line %06h was read %0d times, its repeat lookup accepted %0d cycles after the first read's beat", key[23:1],
                       reads_of[longint'(leaf)], again));
      end
    end
    $display("cycle %0d: repeat lookups accepted %0d to %0d cycles after their line's beat, every line read once", cycle, earliest, latest);
  endtask

  // sweep a second partition's miss across the first one's completion
  task automatic protocol_merge_refusal();
    logic [23:0] key;
    logic [39:0] leaf;
    longint first;
    longint second;
    longint offset;
    int merged;
    int refused;
    merged = 0;
    refused = 0;
    $display("cycle %0d: merge race, partition 0 misses on partition 1's line as its walk completes", cycle);
    for (int p = 0; p < 2; p++) begin
      send_queue[p].push_back(bench::same_key_request(0, 8'h30, 24'h0003FE));
    end
    bench::drain("the directory fills", 200);

    for (int trial = 0; trial <= 24; trial++) begin
      key = 24'h000200 + 24'(2 * trial);
      leaf = bench::leaf_address(0, key);
      bench::send_request(1, bench::same_key_request(0, 8'(trial), key), first);
      if (trial == 0) begin
        bench::drain("the first walk", 200);
        offset = beat_cycle[longint'(leaf)] - first;
        continue;
      end
      bench::wait_until(first + offset + trial - 22);
      bench::send_request(0, bench::same_key_request(0, 8'(trial), key), second);
      bench::drain("partition 0's request beside a completing walk", 300, 1);
      if (reads_of[longint'(leaf)] == 1) begin
        merged++;
      end else begin
        refused++;
      end
    end
    $display("cycle %0d: %0d second misses merged into the walk, %0d read the line again after it completed", cycle, merged, refused);
    if (merged == 0 || refused == 0) begin
      fail("the sweep did not cross the completion of the first walk");
    end
  endtask

  // keep later hits behind an older waiting group
  task automatic protocol_bypass_order();
    logic [23:0] keys[LANES];
    logic [39:0] near;
    longint first;
    longint later;
    $display("cycle %0d: bypass order, hits of a completed line behind a group that still waits", cycle);
    near = bench::leaf_address(0, 24'h000300);
    slow_lines.push_back(bench::leaf_address(0, 24'h000302));
    slow_latency = 160;
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = lane < 5 ? 24'h000300 : lane < 10 ? 24'h000302 : 24'h000301;
    end
    bench::send_request(0, bench::keyed_request(0, 8'h40, 16'hFFFF, keys), first);
    while (!beat_cycle.exists(longint'(near))) begin
      @(core_tick);
    end
    bench::wait_cycles(12);
    bench::send_request(0, bench::same_key_request(0, 8'h41, 24'h000300), later);
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = lane < 8 ? 24'h000301 : 24'h000300;
    end
    bench::send_request(0, bench::keyed_request(0, 8'h42, 16'hFFFF, keys), later);
    bench::drain("hits behind a waiting group", 400);
    if (reads_of[longint'(near)] != 1) begin
      fail($sformatf("line 000180 was read %0d times", reads_of[longint'(near)]));
    end
    slow_lines.delete();
  endtask

  // hold the output register while hits arrive
  task automatic protocol_held_output();
    logic [23:0] keys[LANES];
    $display("cycle %0d: hits while partition 0 holds grp_ready low", cycle);
    ready_held[0] = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      keys[lane] = 24'h000100 + 24'(2 * (lane % 4));
    end
    send_queue[0].push_back(bench::keyed_request(0, 8'h50, 16'hFFFF, keys));
    send_queue[0].push_back(bench::same_key_request(0, 8'h51, 24'h000300));
    bench::wait_cycles(40);
    if (!grp_valid[0]) begin
      fail("partition 0 shows no group while grp_ready is held low");
    end
    ready_held[0] = 0;
    bench::drain("the held hits", 200);
  endtask

endmodule

// Anqing-STT testbench L2

module stt_tb_l2
  import stt_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [39:0] axi_araddr,
  input  logic [3:0]  axi_arid,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic [3:0]  axi_arcache,
  input  logic [2:0]  axi_arprot,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [63:0] axi_rdata,
  output logic [3:0]  axi_rid,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast
);

  typedef struct {
    logic [39:0] address;
    logic [3:0] id;
    longint due;
  } read_t;

  read_t pending[$];
  read_t shown;
  bit showing;
  bit busy[16];
  bit expect_leaf[16];
  logic [27:0] expect_page[16];
  bit address_waiting;
  logic [39:0] waiting_address;
  logic [3:0] waiting_id;
  bit error_kind;

  initial begin
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = 0;
    axi_rid = 0;
    axi_rresp = 0;
    axi_rlast = 0;
    showing = 0;
    address_waiting = 0;
    waiting_address = 0;
    waiting_id = 0;
    error_kind = 0;
    for (int id = 0; id < 16; id++) begin
      busy[id] = 0;
      expect_leaf[id] = 0;
      expect_page[id] = 0;
    end
  end

  function automatic string read_text(logic [39:0] address, logic [3:0] id);
    return $sformatf("ARADDR %010h ARID %0d", address, id);
  endfunction

  // Every read is one aligned 8-byte INCR beat of write-back, read- and
  // write-allocate memory (ARCACHE 0b1111), which L2 may answer from its cache,
  // as an unprivileged, secure data access (ARPROT 0b000)
  function automatic void check_fixed_fields();
    if (axi_arlen !== 8'd0 || axi_arsize !== 3'd3 || axi_arburst !== 2'd1 || axi_arcache !== 4'b1111 || axi_arprot !== 3'b000 ||
        axi_araddr[2:0] !== 3'd0) begin
      fail($sformatf("ARVALID with ARLEN %0d ARSIZE %0d ARBURST %0d ARCACHE %b ARPROT %b, %s", axi_arlen, axi_arsize, axi_arburst, axi_arcache,
                     axi_arprot, read_text(axi_araddr, axi_arid)));
    end
  endfunction

  // take one read address
  function automatic void take_address();
    logic [39:0] address;
    logic [3:0] id;
    logic [27:0] page;
    read_t read;
    address = axi_araddr;
    id = axi_arid;
    page = address[39:12];
    if (busy[id]) begin
      fail($sformatf("ARID in use by an outstanding read: %s", read_text(address, id)));
    end
    if (!page[27] && !bench::in_some_directory(address)) begin
      fail($sformatf("read outside every descriptor's directory: %s", read_text(address, id)));
    end

    // check one read per line
    if (page[27]) begin
      foreach (pending[i]) begin
        if (pending[i].address == address) begin
          fail($sformatf("leaf line read again while its read on ARID %0d is outstanding: %s", pending[i].id, read_text(address, id)));
        end
      end
      if (showing && shown.address == address) begin
        fail($sformatf("leaf line read again while its read on ARID %0d is outstanding: %s", shown.id, read_text(address, id)));
      end
    end

    // check the walk order
    if (expect_leaf[id]) begin
      if (!page[27] || page != expect_page[id]) begin
        fail($sformatf("walk on ARID %0d read its directory entry (leaf page %07h) and then %s", id, expect_page[id], read_text(address, id)));
      end
      expect_leaf[id] = 0;
    end else begin
      new_walks++;
      if (page[27] && !known_pages.exists(longint'(page))) begin
        fail($sformatf("leaf read of a page that no directory read has returned since the last sweep: %s", read_text(address, id)));
      end
    end

    if (page[27]) begin
      leaf_reads++;
      if (record_order) begin
        leaf_order.push_back(address);
      end
    end else begin
      directory_reads++;
    end
    if (reads_of.exists(longint'(address))) begin
      reads_of[longint'(address)]++;
    end else begin
      reads_of[longint'(address)] = 1;
    end
    read.address = address;
    read.id = id;
    read.due = cycle + latency_min + bench::random_below(latency_max - latency_min + 1);
    foreach (slow_lines[i]) begin
      if (slow_lines[i] == address) begin
        read.due = cycle + slow_latency;
      end
    end
    pending.push_back(read);
    busy[id] = 1;
    outstanding++;
    if (outstanding > outstanding_max) begin
      outstanding_max = outstanding;
    end
  endfunction

  // retire a taken beat
  function automatic void finish_read(read_t read);
    logic [63:0] entry;
    busy[read.id] = 0;
    outstanding--;
    last_progress = cycle;
    if (!beat_cycle.exists(longint'(read.address))) begin
      beat_cycle[longint'(read.address)] = cycle;
    end
    if (bench::l2_error(read.address)) begin
      error_beats++;
      if (read.address[39]) begin
        leaf_error_beats++;
      end else begin
        directory_error_beats++;
      end
    end else if (!read.address[39]) begin
      entry = bench::l2_read(read.address);
      if (entry[63]) begin
        expect_leaf[read.id] = 1;
        expect_page[read.id] = entry[27:0];
        known_pages[longint'(entry[27:0])] = cycle;
      end
    end
  endfunction

  // Give error beats data that looks like a valid entry, so a design that keeps
  // it returns a wrong frame or reads a page that no directory holds.
  function automatic logic [63:0] beat_data(logic [39:0] address);
    if (!bench::l2_error(address)) begin
      return bench::l2_read(address);
    end
    if (address[39]) begin
      return 64'h9ABC_DEF0_9FED_CBA8;
    end
    return {1'b1, 35'b0, LEAF_PAGE_FLAG | 28'(63 << 15) | 28'(address[17:3])};
  endfunction

  always @(posedge core_clk) begin
    int choice;
    int ready_count;
    int picked;
    if (!core_rst_n) begin
      pending.delete();
      showing = 0;
      address_waiting = 0;
      for (int id = 0; id < 16; id++) begin
        busy[id] = 0;
        expect_leaf[id] = 0;
      end
      outstanding = 0;
      axi_rvalid <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      // check a waiting address holds
      if (address_waiting && (!axi_arvalid || axi_araddr != waiting_address || axi_arid != waiting_id)) begin
        fail($sformatf("AR changed before it was taken: %s became ARVALID %0d %s", read_text(waiting_address, waiting_id), axi_arvalid,
                       read_text(axi_araddr, axi_arid)));
      end
      if (axi_arvalid) begin
        check_fixed_fields();
      end
      address_waiting = axi_arvalid && !axi_arready;
      waiting_address = axi_araddr;
      waiting_id = axi_arid;

      if (axi_arvalid && axi_arready) begin
        take_address();
      end

      if (showing && axi_rvalid && axi_rready) begin
        finish_read(shown);
        showing = 0;
      end

      // pick any due read
      if (!showing) begin
        ready_count = 0;
        foreach (pending[i]) begin
          if (pending[i].due <= cycle + 1) begin
            ready_count++;
          end
        end
        if (ready_count != 0) begin
          choice = bench::random_below(ready_count);
          picked = -1;
          foreach (pending[i]) begin
            if (pending[i].due <= cycle + 1) begin
              if (choice == 0 && picked < 0) begin
                picked = i;
              end
              choice--;
            end
          end
          shown = pending[picked];
          pending.delete(picked);
          showing = 1;
        end
      end

      if (showing) begin
        axi_rvalid <= 1'b1;
        axi_rid <= shown.id;
        axi_rdata <= beat_data(shown.address);
        axi_rlast <= 1'b1;
        if (bench::l2_error(shown.address)) begin
          axi_rresp <= error_kind ? 2'b11 : 2'b10;
        end else begin
          axi_rresp <= 2'b00;
        end
      end else begin
        axi_rvalid <= 1'b0;
        axi_rdata <= 64'($urandom);
        axi_rresp <= 2'($urandom);
        axi_rlast <= 1'b0;
      end
      axi_arready <= bench::chance(arready_pct);
    end
  end

  // alternate SLVERR and DECERR
  always @(posedge core_clk) begin
    if (axi_rvalid && axi_rready && axi_rresp[1]) begin
      error_kind <= !error_kind;
    end
  end

endmodule

// Anqing-STT testbench AHB-Lite master

module stt_tb_ahb
  import stt_tb_pkg::*;
(
  input  logic        fab_clk,
  input  logic        ahb_hresetn,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  // address and data phase slots
  ahb_command_t address_command;
  ahb_command_t data_command;
  bit address_busy;
  bit data_busy;
  bit error_started;
  bit was_in_reset;
  bit armed;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 0;
    ahb_hburst = 0;
    ahb_hprot = 0;
    ahb_hwdata = 0;
    address_command = '{write: 0, address: 0, data: 0, size: 0, ticket: -1, first: 0, started: 0};
    data_command = address_command;
    address_busy = 0;
    data_busy = 0;
    error_started = 0;
    was_in_reset = 1;
    armed = 0;
  end

  function automatic bit is_descriptor(logic [11:0] address);
    return address >= REG_DESC && address < REG_DESC + 12'(8 * DESCS);
  endfunction

  // spot writes that change results
  function automatic bit opens_window(ahb_command_t command);
    return command.write && command.size == 3'd2 && (is_descriptor(command.address) || command.address == REG_CTRL);
  endfunction

  // spot writes that wait for a drain
  function automatic bit holds_block(ahb_command_t command);
    return command.write && command.size == 3'd2 && (is_descriptor(command.address) || command.address == REG_CTRL && command.data[0]);
  endfunction

  function automatic void open_window(ahb_command_t command);
    if (command.write && command.size == 3'd2 && is_descriptor(command.address)) begin
      window_open = 1;
      window_opened = cycle;
      window_index = int'(command.address[6:3]);
      window_base = command.address[2];
      window_value = command.data;
    end
  endfunction

  // forget pages swept away
  function automatic void forget_pages(longint started);
    longint stale[$];
    foreach (known_pages[page]) begin
      if (known_pages[page] < started) begin
        stale.push_back(page);
      end
    end
    foreach (stale[i]) begin
      known_pages.delete(stale[i]);
    end
  endfunction

  function automatic void close_window(ahb_command_t command, int status);
    bit sweeps;
    sweeps = command.write && status == AHB_OKAY && (command.address == REG_CTRL && command.data[0] || is_descriptor(command.address) && command.address[2]);
    if (sweeps) begin
      forget_pages(command.started);
    end
    if (window_open && is_descriptor(command.address) && command.write) begin
      if (status == AHB_OKAY) begin
        if (window_base) begin
          desc_base[window_index] = window_value[27:0];
        end else begin
          desc_cfg[window_index] = window_value & CFG_BITS;
        end
      end else begin
        desc_known[window_index] = 0;
      end
      window_open = 0;
      window_number++;
    end
  endfunction

  function automatic void complete(ahb_command_t command, int status, logic [31:0] data);
    // Such a write crosses two synchronizer stages each way, two core cycles in and two
    // fab cycles back, around a hold of at least HOLD_CYCLES.
    if (status == AHB_OKAY && holds_block(command) && cycle - command.started < HOLD_CYCLES + 7) begin
      fail($sformatf("a write of %08h to %03h ended with OKAY %0d cycles after its address phase, before any drain could finish", command.data,
                     command.address, cycle - command.started));
    end
    close_window(command, status);
    ahb_rdata[command.ticket] = data;
    ahb_status[command.ticket] = status;
  endfunction

  // observe each rising edge
  always @(posedge fab_clk) begin
    if (!ahb_hresetn) begin
      // AHB-Lite: during reset all slaves must ensure that HREADYOUT is HIGH,
      // the first edge that samples the reset included
      if (ahb_hreadyout !== 1'b1) begin
        fail($sformatf("HREADYOUT is %b at a fab_clk edge with ahb_hresetn low", ahb_hreadyout));
      end
      armed = 1;
    end else if (armed) begin

      // end the data phase
      if (data_busy) begin
        if (ahb_hreadyout) begin
          if (ahb_hresp && !error_started) begin
            fail($sformatf("ERROR response without its first cycle (HADDR %03h)", data_command.address));
          end
          complete(data_command, ahb_hresp ? AHB_ERROR : AHB_OKAY, ahb_hrdata);
          data_busy = 0;
        end else begin
          if (error_started && !ahb_hresp) begin
            fail($sformatf("ERROR response withdrawn after its first cycle (HADDR %03h)", data_command.address));
          end
          error_started = ahb_hresp;
        end
      end else if (!ahb_hreadyout || ahb_hresp) begin
        if (address_busy && address_command.first) begin
          fail($sformatf("the address phase in the first cycle after ahb_hresetn rose was not taken (HADDR %03h)", address_command.address));
        end
        fail($sformatf("HREADYOUT %0d HRESP %0d with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
      end

      // take the address phase
      if (address_busy && ahb_hreadyout) begin
        data_command = address_command;
        data_busy = 1;
        address_busy = 0;
        error_started = 0;
      end
    end
  end

  // drive at each falling edge
  always @(negedge fab_clk) begin
    if (!ahb_hresetn) begin
      if (data_busy) begin
        complete(data_command, AHB_ABORTED, 0);
      end
      if (address_busy) begin
        complete(address_command, AHB_ABORTED, 0);
      end
      data_busy = 0;
      address_busy = 0;
      was_in_reset = 1;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else begin
      // cancel behind an ERROR
      if (data_busy && error_started && address_busy) begin
        ahb_queue.push_front(address_command);
        close_window(address_command, AHB_ABORTED);
        address_busy = 0;
      end

      // start the next transfer
      if (!address_busy && ahb_queue.size() != 0 && !(data_busy && (error_started || opens_window(ahb_queue[0]) || opens_window(data_command)))) begin
        address_command = ahb_queue.pop_front();
        address_command.first = was_in_reset;
        address_command.started = cycle;
        ahb_started[address_command.ticket] = cycle;
        if (address_command.first) begin
          first_ticket[address_command.ticket] = 1;
        end
        open_window(address_command);
        address_busy = 1;
        ahb_hsel <= 1'b1;
        ahb_haddr <= address_command.address;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= address_command.write;
        ahb_hsize <= address_command.size;
        ahb_hburst <= bench::chance(50) ? 3'b001 : 3'b000;
        ahb_hprot <= 4'b0011;
      end else if (!address_busy) begin
        ahb_hsel <= 1'($urandom);
        ahb_htrans <= 2'b00;
        ahb_haddr <= 12'($urandom);
        ahb_hwrite <= 1'($urandom);
        ahb_hsize <= 3'($urandom);
      end

      if (data_busy) begin
        ahb_hwdata <= data_command.write ? data_command.data : 32'($urandom);
      end else begin
        ahb_hwdata <= 32'($urandom);
      end
      was_in_reset = 0;
    end
  end

endmodule

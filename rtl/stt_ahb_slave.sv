// AHB-Lite register slave

module stt_ahb_slave (
  input  logic        fab_clk,
  input  logic        rst_n,

  // bus
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // register bridge
  input  logic        bridge_idle,
  input  logic        bridge_done,
  input  logic        bridge_fail,
  input  logic        core_down,
  input  logic [31:0] bridge_rdata,
  output logic        bridge_start,
  output logic [6:0]  bridge_addr,
  output logic        bridge_write
);

  localparam logic [31:0] ID_VALUE = 32'h5354_0100;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    PENDING,
    BRIDGE,
    ERROR
  } state_t;

  state_t      state;
  logic        take;
  logic [11:0] addr_q;
  logic        write_q;
  logic [2:0]  size_q;
  logic        listed;
  logic        legal;
  logic        id_access;
  logic        launch;
  logic        hreadyout_q;

  // Capture the address phase
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge fab_clk) begin
    if (take) begin
      addr_q <= ahb_haddr;
      write_q <= ahb_hwrite;
      size_q <= ahb_hsize;
    end
  end

  // Accept word accesses to the listed offsets up to 0x020 and from 0x100 to 0x17C
  always_comb begin
    case (addr_q[7:2])
      6'h00, 6'h01, 6'h02, 6'h04, 6'h05, 6'h06, 6'h07, 6'h08: listed = addr_q[11:8] == 4'h0;
      default: listed = 1'b0;
    endcase
    if (addr_q[11:7] == 5'b00010) begin
      listed = 1'b1;
    end
  end

  assign legal = (size_q == 3'b010) & (addr_q[1:0] == 2'b00) & listed;
  assign id_access = addr_q[11:2] == 10'd0;

  // Start a bridge access once the bridge is free and the core is out of reset
  assign launch = ((state == DECODE) & legal & !id_access | (state == PENDING)) & !core_down & bridge_idle;
  assign bridge_start = launch;
  assign bridge_addr = addr_q[8:2];
  assign bridge_write = write_q;

  // Hold HREADYOUT high from the instant the reset asserts, since rst_n does
  // so at once and the sequencer's registers follow only at the next edge
  assign ahb_hreadyout = hreadyout_q | !rst_n;

  // Sequence the data phase from registers
  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout_q <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (take) begin
            hreadyout_q <= 1'b0;
            state <= DECODE;
          end
        end

        DECODE: begin
          if (!legal | (!id_access & core_down)) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (id_access) begin
            hreadyout_q <= 1'b1;
            if (!write_q) begin
              ahb_hrdata <= ID_VALUE;
            end
            state <= IDLE;
          end else if (launch) begin
            state <= BRIDGE;
          end else begin
            state <= PENDING;
          end
        end

        PENDING: begin
          if (core_down) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else if (launch) begin
            state <= BRIDGE;
          end
        end

        BRIDGE: begin
          if (bridge_done) begin
            hreadyout_q <= 1'b1;
            if (!write_q) begin
              ahb_hrdata <= bridge_rdata;
            end
            state <= IDLE;
          end else if (bridge_fail) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end
        end

        // Second cycle of the ERROR response
        default: begin
          hreadyout_q <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

// Register bridge, core side

module stt_bridge_core #(
  parameter int WDATA_W = 32
) (
  input  logic        core_clk,
  input  logic        rst_n,

  // request and holding registers from the fab side
  input  logic        req,
  input  logic [6:0]  hold_addr,
  input  logic        hold_write,
  input  logic [WDATA_W-1:0] hold_wdata,

  // state and read data toward the fab side
  output logic        ack,
  output logic        ready,
  output logic        down,
  output logic [31:0] rdata,

  // register access
  output logic        op_valid,
  output logic        op_write,
  output logic [6:0]  op_addr,
  output logic [WDATA_W-1:0] op_wdata,
  input  logic        op_done,
  input  logic [31:0] op_rdata
);

  logic req_seen;
  logic busy;

  stt_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (core_clk),
    .d   (req),
    .q   (req_seen)
  );

  // Step through the handshake with one flop per state, so that ack, ready
  // and down cross to fab_clk straight from a register. After a reset the
  // request is ignored until it has been seen low.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      down <= 1'b1;
      ready <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      op_valid <= ready & req_seen;
      if (down & !req_seen) begin
        down <= 1'b0;
        ready <= 1'b1;
      end
      if (ready & req_seen) begin
        ready <= 1'b0;
        busy <= 1'b1;
      end
      if (busy & op_done) begin
        busy <= 1'b0;
        ack <= 1'b1;
      end
      if (ack & !req_seen) begin
        ack <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // Take the holding registers once the request is seen
  always_ff @(posedge core_clk) begin
    if (ready & req_seen) begin
      op_addr <= hold_addr;
      op_write <= hold_write;
      op_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (busy & op_done) begin
      rdata <= op_rdata;
    end
  end

endmodule

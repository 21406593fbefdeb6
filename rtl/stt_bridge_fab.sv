// Register bridge, fab side

module stt_bridge_fab #(
  parameter int WDATA_W = 32
) (
  input  logic        fab_clk,
  input  logic        rst_n,

  // access from the AHB slave
  input  logic        start,
  input  logic [6:0]  start_addr,
  input  logic        start_write,
  input  logic [WDATA_W-1:0] start_wdata,
  output logic        idle,
  output logic        done,
  output logic        fail,
  output logic        core_down,

  // request and holding registers toward the core side
  output logic        req,
  output logic [6:0]  hold_addr,
  output logic        hold_write,
  output logic [WDATA_W-1:0] hold_wdata,

  // core side state
  input  logic        core_ack,
  input  logic        core_ready,
  input  logic        core_in_reset
);

  typedef enum logic [1:0] {
    CLEAR,
    WAIT,
    IDLE,
    REQUEST
  } state_t;

  state_t     state;
  logic [2:0] settle;
  logic       ack_seen;
  logic       ready_seen;
  logic       down_seen;
  logic       core_clear;

  stt_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk (fab_clk),
    .d   ({core_ack, core_ready, core_in_reset}),
    .q   ({ack_seen, ready_seen, down_seen})
  );

  // The core side has seen the request low and runs nothing
  assign core_clear = ready_seen & !ack_seen & !down_seen;

  assign idle = state == IDLE;
  assign done = (state == REQUEST) & ack_seen;
  assign fail = (state == REQUEST) & !ack_seen & down_seen;
  assign core_down = down_seen;

  // After a fab reset the core side may still be finishing an access whose
  // request the reset dropped, and its ready may be stale by a synchronizer
  // delay. Wait for eight cycles of a clear core side before any request.
  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      settle <= '0;
      req <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          settle <= core_clear ? settle + 3'd1 : 3'd0;
          if (core_clear & (settle == 3'd7)) begin
            state <= IDLE;
          end
        end

        WAIT: begin
          if (core_clear) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (start) begin
            req <= 1'b1;
            state <= REQUEST;
          end
        end

        default: begin
          if (done | fail) begin
            req <= 1'b0;
            state <= WAIT;
          end
        end
      endcase
    end
  end

  // Fill the holding registers. They have no reset, so that a fab reset drops only the request.
  always_ff @(posedge fab_clk) begin
    if (idle & start) begin
      hold_addr <= start_addr;
      hold_write <= start_write;
      hold_wdata <= start_wdata;
    end
  end

endmodule

// Column walk request arbiter

module stt_column_arb
  import stt_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,

  // north partition
  input  logic                north_valid,
  output logic                north_ready,
  input  logic [DESC_W-1:0]   north_desc,
  input  logic [LINE_W-1:0]   north_key,
  input  logic                north_dir_hit,
  input  logic [PAGE_W-1:0]   north_leaf_base,

  // south partition
  input  logic                south_valid,
  output logic                south_ready,
  input  logic [DESC_W-1:0]   south_desc,
  input  logic [LINE_W-1:0]   south_key,
  input  logic                south_dir_hit,
  input  logic [PAGE_W-1:0]   south_leaf_base,

  // toward the walker
  output logic                out_valid,
  input  logic                out_ready,
  output logic                out_south,
  output logic [DESC_W-1:0]   out_desc,
  output logic [LINE_W-1:0]   out_key,
  output logic                out_dir_hit,
  output logic [PAGE_W-1:0]   out_leaf_base
);

  localparam int WORD_W = 1 + DESC_W + LINE_W + 1 + PAGE_W;

  logic [WORD_W-1:0] slot [2];
  logic              head;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              north_first;
  logic              north_first_next;
  logic              north_take;
  logic              south_take;
  logic              pop;
  logic              tail;
  logic [WORD_W-1:0] north_word;
  logic [WORD_W-1:0] south_word;
  logic [WORD_W-1:0] first_word;
  logic [WORD_W-1:0] second_word;
  logic              north_waiting;
  logic              south_waiting;
  logic              give_north;

  assign north_word = {1'b0, north_desc, north_key, north_dir_hit, north_leaf_base};
  assign south_word = {1'b1, south_desc, south_key, south_dir_hit, south_leaf_base};

  assign north_take = north_valid & north_ready;
  assign south_take = south_valid & south_ready;

  // Present the head
  assign out_valid = count != 2'd0;
  assign {out_south, out_desc, out_key, out_dir_hit, out_leaf_base} = slot[head];
  assign pop = out_valid & out_ready;

  // Order two arrivals of one cycle by priority
  assign first_word = (north_take & (north_first | !south_take)) ? north_word : south_word;
  assign second_word = north_first ? south_word : north_word;
  assign tail = head ^ count[0];

  always_ff @(posedge core_clk) begin
    if (north_take | south_take) begin
      slot[tail] <= first_word;
    end
    if (north_take & south_take) begin
      slot[!tail] <= second_word;
    end
  end

  // Hand priority to the side that was not served
  always_comb begin
    north_first_next = north_first;
    if (north_take & !south_take) begin
      north_first_next = 1'b0;
    end else if (south_take & !north_take) begin
      north_first_next = 1'b1;
    end
  end

  assign count_next = count + 2'(north_take) + 2'(south_take) - 2'(pop);

  // Offer a single free slot to a waiting side first, then to a busy one
  assign north_waiting = north_valid & !north_take;
  assign south_waiting = south_valid & !south_take;

  always_comb begin
    if (north_waiting != south_waiting) begin
      give_north = north_waiting;
    end else if (north_valid != south_valid) begin
      give_north = north_valid;
    end else begin
      give_north = north_first_next;
    end
  end

  // Update pointers and the registered readies
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      count <= 2'd0;
      north_first <= 1'b1;
      north_ready <= 1'b0;
      south_ready <= 1'b0;
    end else begin
      head <= head ^ pop;
      count <= count_next;
      north_first <= north_first_next;
      north_ready <= (count_next == 2'd0) | ((count_next == 2'd1) & give_north);
      south_ready <= (count_next == 2'd0) | ((count_next == 2'd1) & !give_north);
    end
  end

endmodule

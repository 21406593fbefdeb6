// Walk request arbiter

module stt_walk_arb
  import stt_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,

  // column heads, arriving along the spine
  input  logic [COLUMNS-1:0]          column_valid,
  output logic [COLUMNS-1:0]          column_ready,
  input  logic [COLUMNS-1:0]          column_south,
  input  logic [COLUMNS*DESC_W-1:0]   column_desc,
  input  logic [COLUMNS*LINE_W-1:0]   column_key,
  input  logic [COLUMNS-1:0]          column_dir_hit,
  input  logic [COLUMNS*PAGE_W-1:0]   column_leaf_base,

  // pending-walk table credit and descriptor update
  input  logic [PWT_IDX_W:0]          free_count,
  input  logic                        block,

  // descriptor table lookup for the winner
  output logic [DESC_W-1:0]           table_index,
  input  logic [PAGE_W-1:0]           table_dir_base,

  // grant register, compared by the pending-walk table
  output logic                        grant_valid,
  output logic [2:0]                  grant_part,
  output logic [DESC_W-1:0]           grant_desc,
  output logic [LINE_W-1:0]           grant_line,
  output logic                        grant_dir_hit,
  output logic [PAGE_W-1:0]           grant_leaf_base,
  output logic [PAGE_W-1:0]           grant_dir_base,

  output logic                        idle
);

  localparam int WORD_W = 1 + DESC_W + LINE_W + 1 + PAGE_W;

  logic [WORD_W-1:0]  slot [COLUMNS][2];
  logic [COLUMNS-1:0] head;
  logic [1:0]         count [COLUMNS];
  logic [1:0]         count_next [COLUMNS];
  logic [COLUMNS-1:0] push;
  logic [COLUMNS-1:0] pop;
  logic [COLUMNS-1:0] head_valid;
  logic [WORD_W-1:0]  head_word [COLUMNS];
  logic               allow;
  logic [COLUMNS-1:0] eligible;
  logic               win_any;
  logic [1:0]         win_column;
  logic [1:0]         last_column;
  logic [1:0]         candidate;

  // Land each column's requests in a two-entry buffer, so the ready that
  // travels back along the spine can come from a register
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_landing
    logic tail;

    assign push[column] = column_valid[column] & column_ready[column];
    assign tail = head[column] ^ count[column][0];
    assign head_valid[column] = count[column] != 2'd0;
    assign head_word[column] = slot[column][head[column]];
    assign pop[column] = win_any & (win_column == 2'(column));
    assign count_next[column] = count[column] + 2'(push[column]) - 2'(pop[column]);

    always_ff @(posedge core_clk) begin
      if (push[column]) begin
        slot[column][tail] <= {column_south[column],
                               column_desc[column*DESC_W +: DESC_W],
                               column_key[column*LINE_W +: LINE_W],
                               column_dir_hit[column],
                               column_leaf_base[column*PAGE_W +: PAGE_W]};
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        head[column] <= 1'b0;
        count[column] <= 2'd0;
        column_ready[column] <= 1'b0;
      end else begin
        head[column] <= head[column] ^ pop[column];
        count[column] <= count_next[column];
        column_ready[column] <= count_next[column] != 2'd2;
      end
    end
  end

  // Grant only while a free entry remains for every grant not yet compared
  assign allow = !block & (free_count > (PWT_IDX_W + 1)'(grant_valid));
  assign eligible = head_valid & {COLUMNS{allow}};

  // Pick the first eligible column after the last winner
  always_comb begin
    win_any = 1'b0;
    win_column = last_column;
    for (int offset = 1; offset <= COLUMNS; offset++) begin
      candidate = last_column + 2'(offset);
      if (!win_any && eligible[candidate]) begin
        win_any = 1'b1;
        win_column = candidate;
      end
    end
  end

  // Look up the winner's directory base ahead of the compare, since the table
  // holds still while any walk is pending
  assign table_index = head_word[win_column][WORD_W-2 -: DESC_W];

  // Register the winner
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      last_column <= 2'd0;
    end else begin
      grant_valid <= win_any;
      if (win_any) begin
        last_column <= win_column;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (win_any) begin
      {grant_part[2], grant_desc, grant_line, grant_dir_hit, grant_leaf_base} <= head_word[win_column];
      grant_part[1:0] <= win_column;
      grant_dir_base <= table_dir_base;
    end
  end

  assign idle = (head_valid == '0) & !grant_valid;

endmodule

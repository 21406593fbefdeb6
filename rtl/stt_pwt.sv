// Pending-walk table

module stt_pwt
  import stt_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // granted walk request
  input  logic                   grant_valid,
  input  logic [2:0]             grant_part,
  input  logic [DESC_W-1:0]      grant_desc,
  input  logic [LINE_W-1:0]      grant_line,
  input  logic                   grant_dir_hit,
  input  logic [PAGE_W-1:0]      grant_leaf_base,
  input  logic [PAGE_W-1:0]      grant_dir_base,

  // new walk, to be read first
  output logic                   alloc_valid,
  output logic [PWT_IDX_W-1:0]   alloc_index,

  // read beat and the walk it belongs to
  input  logic                   beat_valid,
  input  logic [PWT_IDX_W-1:0]   beat_index,
  input  logic                   beat_error,
  input  logic                   beat_dir_valid,
  input  logic [PAGE_W-1:0]      beat_page,
  output logic                   beat_complete,
  output logic                   beat_leaf_read,
  output logic                   beat_dir_read,
  output logic [DESC_W-1:0]      beat_desc,
  output logic [LINE_W-1:0]      beat_line,
  output logic [PARTS-1:0]       beat_mask,
  output logic [PAGE_W-1:0]      beat_leaf_page,

  // walk whose read is issued next
  input  logic [PWT_IDX_W-1:0]   issue_index,
  output logic                   issue_leaf_read,
  output logic [LINE_W-1:0]      issue_line,
  output logic [PAGE_W-1:0]      issue_page,

  output logic [PWT_IDX_W:0]     free_count,
  output logic                   empty
);

  localparam int MATCH_W = DESC_W + LINE_W;

  logic [PWT_ENTRIES-1:0] busy;
  logic [PWT_ENTRIES-1:0] leaf_read;
  logic [PWT_ENTRIES-1:0] dir_read;
  logic [PARTS-1:0]       mask [PWT_ENTRIES];
  logic [MATCH_W-1:0]     tag [PWT_ENTRIES];
  logic [PAGE_W-1:0]      page [PWT_ENTRIES];

  logic [PWT_ENTRIES-1:0] beat_hit;
  logic [PWT_ENTRIES-1:0] finish;
  logic [PWT_ENTRIES-1:0] step;
  logic [PWT_ENTRIES-1:0] match;
  logic [PWT_ENTRIES-1:0] free_pick;
  logic [PWT_ENTRIES-1:0] alloc_entry;
  logic [PWT_ENTRIES-1:0] load;
  logic [PWT_ENTRIES-1:0] merge;
  logic                   any_match;
  logic [PARTS-1:0]       part_bit;
  logic [PWT_IDX_W:0]     free_after_beat;

  // Decide the fate of the entry that receives a beat
  assign beat_hit = {PWT_ENTRIES{beat_valid}} & (PWT_ENTRIES'(1) << beat_index);
  assign finish = beat_hit & (leaf_read | {PWT_ENTRIES{beat_error | !beat_dir_valid}});
  assign step = beat_hit & ~finish;

  // Compare the granted line with every entry. An entry whose completion leaves
  // in this cycle takes no merge, so the request allocates a walk of its own.
  for (genvar entry = 0; entry < PWT_ENTRIES; entry++) begin : gen_match
    assign match[entry] = busy[entry] & !finish[entry] & (tag[entry] == {grant_desc, grant_line});
  end

  assign any_match = match != '0;
  assign merge = {PWT_ENTRIES{grant_valid}} & match;

  // Allocate the lowest free entry on a miss
  assign free_pick = ~busy & (busy + PWT_ENTRIES'(1));
  assign alloc_valid = grant_valid & !any_match;
  assign alloc_entry = {PWT_ENTRIES{alloc_valid}} & free_pick;

  // Load the lowest free entry on every grant, before the compare has settled,
  // and mark it busy only on a miss. After a merge it stays free and unused.
  assign load = {PWT_ENTRIES{grant_valid}} & free_pick;

  always_comb begin
    alloc_index = '0;
    for (int entry = 0; entry < PWT_ENTRIES; entry++) begin
      if (free_pick[entry]) begin
        alloc_index = PWT_IDX_W'(entry);
      end
    end
  end

  assign part_bit = PARTS'(1) << grant_part;

  // Hold each entry's line and page behind clock gates. The page is the
  // directory base until the directory entry returns, then the leaf page.
  for (genvar entry = 0; entry < PWT_ENTRIES; entry++) begin : gen_entry
    logic               tag_clk;
    logic               page_clk;
    logic [MATCH_W-1:0] tag_q;
    logic               dir_read_q;
    logic [PAGE_W-1:0]  page_q;

    stt_clock_gate u_tag_gate (
      .clk         (core_clk),
      .enable      (load[entry]),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    stt_clock_gate u_page_gate (
      .clk         (core_clk),
      .enable      (load[entry] | step[entry]),
      .test_enable (scan_en),
      .gated_clk   (page_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= {grant_desc, grant_line};
      dir_read_q <= !grant_dir_hit;
    end

    always_ff @(posedge page_clk) begin
      if (step[entry]) begin
        page_q <= beat_page;
      end else if (grant_dir_hit) begin
        page_q <= grant_leaf_base;
      end else begin
        page_q <= grant_dir_base;
      end
    end

    assign tag[entry] = tag_q;
    assign dir_read[entry] = dir_read_q;
    assign page[entry] = page_q;

    // Track the entry's state and its requesters
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        busy[entry] <= 1'b0;
      end else begin
        busy[entry] <= alloc_entry[entry] | (busy[entry] & !finish[entry]);
      end
    end

    always_ff @(posedge core_clk) begin
      if (load[entry]) begin
        leaf_read[entry] <= grant_dir_hit;
        mask[entry] <= part_bit;
      end else begin
        if (step[entry]) begin
          leaf_read[entry] <= 1'b1;
        end
        if (merge[entry]) begin
          mask[entry] <= mask[entry] | part_bit;
        end
      end
    end
  end

  // Read out the entry of the beat
  assign beat_complete = finish != '0;
  assign beat_leaf_read = leaf_read[beat_index];
  assign beat_dir_read = dir_read[beat_index];
  assign {beat_desc, beat_line} = tag[beat_index];
  assign beat_mask = mask[beat_index];
  assign beat_leaf_page = page[beat_index];

  assign issue_leaf_read = leaf_read[issue_index];
  assign issue_line = tag[issue_index][LINE_W-1:0];
  assign issue_page = page[issue_index];

  // Count free entries, applying the late allocation in the last multiplexer
  assign free_after_beat = free_count + (PWT_IDX_W + 1)'(beat_complete);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_count <= (PWT_IDX_W + 1)'(PWT_ENTRIES);
    end else if (alloc_valid) begin
      free_count <= free_after_beat - (PWT_IDX_W + 1)'(1);
    end else begin
      free_count <= free_after_beat;
    end
  end

  assign empty = free_count == (PWT_IDX_W + 1)'(PWT_ENTRIES);

endmodule

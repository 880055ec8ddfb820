// ---------------------------------------------------------------------------
// fxt_packer.sv  Packs surviving blocks into eight-block words
// ---------------------------------------------------------------------------
module fxt_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         flt_valid,
  input  logic [7:0]   flt_keep,
  input  logic [527:0] flt_data,
  input  logic [31:0]  flt_tag,
  input  logic [127:0] flt_pos,
  output logic         pk_valid,
  output logic [527:0] pk_data,
  output logic [31:0]  pk_tag,
  output logic [15:0]  pk_pos
);

  // Block record {position, tag, block}
  localparam int BLOCK_BITS  = 66;
  localparam int TAG_BITS    = 4;
  localparam int POS_BITS    = 16;
  localparam int RECORD_BITS = BLOCK_BITS + TAG_BITS + POS_BITS;
  localparam int TAG_LSB     = BLOCK_BITS;
  localparam int POS_LSB     = BLOCK_BITS + TAG_BITS;
  localparam int HELD        = 15;

  // ---------------------------------------------------------------------------
  // Stage 1: keep count
  // ---------------------------------------------------------------------------
  logic [7:0]                   lane_keep;
  logic [7:0][RECORD_BITS-1:0]  lane_record;
  logic [7:0][3:0]              lane_count;
  logic [7:0][3:0]              pair_prefix;
  logic [7:0][3:0]              quad_prefix;
  logic [7:0][3:0]              prefix;
  logic [7:0][2:0]              kept_before;
  logic [7:0][7:0]              select;

  logic [7:0][RECORD_BITS-1:0]  count_record;
  logic [7:0][7:0]              count_select;
  logic [3:0]                   count_total;

  assign lane_keep = flt_keep & {8{flt_valid}};

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign lane_record[lane] = {flt_pos[16*lane +: 16], flt_tag[4*lane +: 4], flt_data[66*lane +: 66]};
    assign lane_count[lane] = {3'd0, lane_keep[lane]};

    // Sklansky prefix count of kept lanes
    if (lane % 2 == 1) begin : g_pair
      assign pair_prefix[lane] = lane_count[lane] + lane_count[lane-1];
    end else begin : g_pair_pass
      assign pair_prefix[lane] = lane_count[lane];
    end

    if (lane % 4 >= 2) begin : g_quad
      assign quad_prefix[lane] = pair_prefix[lane] + pair_prefix[lane/4*4 + 1];
    end else begin : g_quad_pass
      assign quad_prefix[lane] = pair_prefix[lane];
    end

    if (lane >= 4) begin : g_full
      assign prefix[lane] = quad_prefix[lane] + quad_prefix[3];
    end else begin : g_full_pass
      assign prefix[lane] = quad_prefix[lane];
    end

    if (lane == 0) begin : g_first
      assign kept_before[lane] = 3'd0;
    end else begin : g_rest
      assign kept_before[lane] = prefix[lane-1][2:0];
    end
  end

  // One-hot select of the lane that lands in each slot
  for (genvar slot = 0; slot < 8; slot++) begin : g_select_slot
    for (genvar lane = 0; lane < 8; lane++) begin : g_select_lane
      if (lane >= slot) begin : g_candidate
        assign select[slot][lane] = lane_keep[lane] & (kept_before[lane] == slot);
      end else begin : g_never
        assign select[slot][lane] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_total <= 4'd0;
    end else begin
      count_total <= prefix[7];
    end
  end

  always_ff @(posedge clk) begin
    count_record <= lane_record;
    count_select <= select;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: compaction
  // ---------------------------------------------------------------------------
  logic [7:0][7:0][RECORD_BITS-1:0] candidate;
  logic [7:0][RECORD_BITS-1:0]      compacted;

  logic [7:0][RECORD_BITS-1:0]      compact_record;
  logic [3:0]                       compact_total;

  for (genvar slot = 0; slot < 8; slot++) begin : g_compact
    for (genvar lane = 0; lane < 8; lane++) begin : g_candidate
      assign candidate[slot][lane] = {RECORD_BITS{count_select[slot][lane]}} & count_record[lane];
    end

    assign compacted[slot] = candidate[slot][0] | candidate[slot][1] | candidate[slot][2] | candidate[slot][3]
                           | candidate[slot][4] | candidate[slot][5] | candidate[slot][6] | candidate[slot][7];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compact_total <= 4'd0;
    end else begin
      compact_total <= count_total;
    end
  end

  always_ff @(posedge clk) begin
    compact_record <= compacted;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: accumulator
  // ---------------------------------------------------------------------------
  // A word leaves whenever 8 or more blocks are held, so at most 7 remain when
  // the next 8 arrive. held_count never exceeds 15 and its low three bits are
  // the number of blocks that stay.
  logic [2:0]                        retained;
  logic [6:0][RECORD_BITS-1:0]       remaining;
  logic [HELD-1:0][RECORD_BITS-1:0]  incoming;
  logic [HELD-1:0][RECORD_BITS-1:0]  shifted_one;
  logic [HELD-1:0][RECORD_BITS-1:0]  shifted_two;
  logic [HELD-1:0][RECORD_BITS-1:0]  appended;
  logic [HELD-1:0][RECORD_BITS-1:0]  next_record;

  logic [HELD-1:0][RECORD_BITS-1:0]  held_record;
  logic [3:0]                        held_count;

  assign retained = held_count[2:0];

  for (genvar entry = 0; entry < HELD; entry++) begin : g_entry

    // Drop the outgoing word
    if (entry < 7) begin : g_remaining
      assign remaining[entry] = held_count[3] ? held_record[entry+8] : held_record[entry];
    end

    // Shift new blocks up by the retained count
    if (entry < 8) begin : g_incoming
      assign incoming[entry] = compact_record[entry];
    end else begin : g_incoming_empty
      assign incoming[entry] = '0;
    end

    if (entry >= 1) begin : g_shift_one
      assign shifted_one[entry] = retained[0] ? incoming[entry-1] : incoming[entry];
    end else begin : g_shift_one_pass
      assign shifted_one[entry] = incoming[entry];
    end

    if (entry >= 2) begin : g_shift_two
      assign shifted_two[entry] = retained[1] ? shifted_one[entry-2] : shifted_one[entry];
    end else begin : g_shift_two_pass
      assign shifted_two[entry] = shifted_one[entry];
    end

    if (entry >= 4) begin : g_shift_four
      assign appended[entry] = retained[2] ? shifted_two[entry-4] : shifted_two[entry];
    end else begin : g_shift_four_pass
      assign appended[entry] = shifted_two[entry];
    end

    // Merge retained and new blocks
    if (entry < 7) begin : g_merge
      assign next_record[entry] = (entry < retained) ? remaining[entry] : appended[entry];
    end else begin : g_merge_new
      assign next_record[entry] = appended[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_count <= 4'd0;
    end else begin
      held_count <= {1'b0, retained} + compact_total;
    end
  end

  always_ff @(posedge clk) begin
    held_record <= next_record;
  end

  // ---------------------------------------------------------------------------
  // Output word
  // ---------------------------------------------------------------------------
  assign pk_valid = held_count[3];
  assign pk_pos = held_record[0][POS_LSB +: POS_BITS];

  for (genvar block = 0; block < 8; block++) begin : g_word
    assign pk_data[BLOCK_BITS*block +: BLOCK_BITS] = held_record[block][BLOCK_BITS-1:0];
    assign pk_tag[TAG_BITS*block +: TAG_BITS] = held_record[block][TAG_LSB +: TAG_BITS];
  end

endmodule

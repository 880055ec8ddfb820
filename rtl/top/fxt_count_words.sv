// ---------------------------------------------------------------------------
// fxt_count_words.sv  Per-frame count snapshots and count word output
// ---------------------------------------------------------------------------

module fxt_count_words (
  input  logic              clk,
  input  logic              rst,
  input  logic              frame_boundary,
  input  logic [3:0]        enabled,
  input  logic [3:0]        disturbed,

  output logic [3:0]        cnt_req,
  input  logic [3:0]        cnt_ack,
  input  logic [3:0][111:0] cnt_data,

  output logic              line_count_valid,
  output logic [1:0]        line_count_member,
  output logic              line_count_good,
  output logic [127:0]      line_count_data
);

  logic [3:0]        ack_sync;
  logic [3:0][111:0] snapshot;
  logic [3:0][15:0]  previous_words;
  logic [3:0]        waiting;
  logic [3:0]        requested;
  logic [3:0]        captured_in_frame;
  logic [3:0]        captured_previous;
  logic [3:0]        disturbed_frame;
  logic [3:0]        disturbed_previous;
  logic [3:0]        good;
  logic              emitting;
  logic [1:0]        emit_member;

  fxt_sync #(
    .WIDTH (4)
  ) u_ack_sync (
    .clk (clk),
    .d   (cnt_ack),
    .q   (ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Snapshot request and capture
  // ---------------------------------------------------------------------------

  // A snapshot is held still while the previous frame's words are sent, and a
  // request is skipped while the last one is unanswered so that the toggle
  // pair never realigns on a stale acknowledge.
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_req            <= ack_sync;
      snapshot           <= '0;
      waiting            <= 4'd0;
      requested          <= 4'd0;
      captured_in_frame  <= 4'd0;
      captured_previous  <= 4'd0;
      disturbed_frame    <= 4'hF;
      disturbed_previous <= 4'hF;
      good               <= 4'd0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (frame_boundary) begin
          good[m]               <= captured_in_frame[m] & captured_previous[m] & ~disturbed_frame[m] & ~disturbed_previous[m] & enabled[m];
          captured_previous[m]  <= captured_in_frame[m];
          captured_in_frame[m]  <= 1'b0;
          disturbed_previous[m] <= disturbed_frame[m];
          disturbed_frame[m]    <= disturbed[m];
          requested[m]          <= cnt_req[m] == ack_sync[m];
          if (cnt_req[m] == ack_sync[m]) begin
            cnt_req[m] <= ~cnt_req[m];
            waiting[m] <= 1'b1;
          end
        end else begin
          if (disturbed[m]) begin
            disturbed_frame[m] <= 1'b1;
          end
          if (waiting[m] & (cnt_req[m] == ack_sync[m]) & ~emitting) begin
            snapshot[m]          <= cnt_data[m];
            waiting[m]           <= 1'b0;
            captured_in_frame[m] <= requested[m];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Count word output
  // ---------------------------------------------------------------------------

  logic [111:0] emit_snapshot;
  logic [15:0]  words_now;
  logic [15:0]  words_frame;

  assign emit_snapshot = snapshot[emit_member];
  assign words_now     = emit_snapshot[15:0];
  assign words_frame   = words_now - previous_words[emit_member];

  always_ff @(posedge clk) begin
    if (rst) begin
      emitting          <= 1'b0;
      emit_member       <= 2'd0;
      previous_words    <= '0;
      line_count_valid  <= 1'b0;
      line_count_member <= 2'd0;
      line_count_good   <= 1'b0;
      line_count_data   <= '0;
    end else begin
      line_count_valid <= emitting;

      if (frame_boundary) begin
        emitting    <= 1'b1;
        emit_member <= 2'd0;
      end else if (emitting) begin
        emit_member <= emit_member + 2'd1;
        if (emit_member == 2'd3) begin
          emitting <= 1'b0;
        end
      end

      if (emitting) begin
        previous_words[emit_member] <= words_now;
        line_count_member           <= emit_member;
        line_count_good             <= good[emit_member];
        line_count_data             <= {emit_snapshot[111:16], words_now, words_frame[12:0], 3'd0};
      end
    end
  end

endmodule

// ---------------------------------------------------------------------------
// fxt_pull_pipe.sv  Pull register, entry counters and member requests
// ---------------------------------------------------------------------------

module fxt_pull_pipe (
  input  logic        clk,
  input  logic        rst,
  input  logic        line_pull,

  output logic        pull_valid,
  output logic [7:0]  pull_entry,
  output logic        pull_multiframe_start,
  input  logic [31:0] entry_word,
  input  logic        entry_table_valid,

  input  logic [3:0]  read_enable,
  output logic [3:0]  rd_req,

  output logic        frame_boundary,
  output logic [15:0] frame_count,
  output logic [3:0]  select_half0,
  output logic [3:0]  select_half1,
  output logic        merge_valid,
  output logic        pipeline_busy
);

  // ---------------------------------------------------------------------------
  // Pull register and entry counters (edge 1)
  // ---------------------------------------------------------------------------

  logic [4:0] frame_number;
  logic       frame_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      pull_valid <= 1'b0;
    end else begin
      pull_valid <= line_pull;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pull_entry            <= 8'd0;
      frame_number          <= 5'd0;
      frame_start           <= 1'b1;
      pull_multiframe_start <= 1'b1;
      frame_count           <= 16'd0;
    end else if (pull_valid) begin
      pull_entry            <= pull_entry + 8'd1;
      frame_start           <= pull_entry == 8'd255;
      pull_multiframe_start <= (pull_entry == 8'd255) & (frame_number == 5'd31);
      if (pull_entry == 8'd255) begin
        frame_number <= frame_number + 5'd1;
      end
      if (frame_start) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Table read (edge 2) and request launch (edge 3)
  // ---------------------------------------------------------------------------

  logic [7:2] valid_stage;
  logic       entry_go;
  logic       half0_named;
  logic       half1_named;
  logic [3:0] half0_member;
  logic [3:0] half1_member;
  logic [3:0] request_half0;
  logic [3:0] request_half1;

  // An entry naming one member for both halves uses half 0 only
  assign entry_go      = valid_stage[2] & entry_table_valid;
  assign half0_named   = entry_word[0];
  assign half1_named   = entry_word[4] & ~(entry_word[0] & (entry_word[6:5] == entry_word[2:1]));
  assign half0_member  = 4'b0001 << entry_word[2:1];
  assign half1_member  = 4'b0001 << entry_word[6:5];
  assign request_half0 = half0_member & read_enable & {4{entry_go & half0_named}};
  assign request_half1 = half1_member & read_enable & {4{entry_go & half1_named}};

  // ---------------------------------------------------------------------------
  // Request record (edges 3 to 6)
  // ---------------------------------------------------------------------------

  logic [6:3][3:0] record_half0;
  logic [6:3][3:0] record_half1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage    <= '0;
      frame_boundary <= 1'b0;
      rd_req         <= 4'd0;
      record_half0   <= '0;
      record_half1   <= '0;
    end else begin
      valid_stage[2] <= pull_valid;
      for (int k = 3; k <= 7; k++) begin
        valid_stage[k] <= valid_stage[k-1];
      end

      frame_boundary <= pull_valid & frame_start;
      rd_req         <= request_half0 | request_half1;

      record_half0[3] <= request_half0;
      record_half1[3] <= request_half1;
      for (int k = 4; k <= 6; k++) begin
        record_half0[k] <= record_half0[k-1];
        record_half1[k] <= record_half1[k-1];
      end
    end
  end

  assign select_half0  = record_half0[6];
  assign select_half1  = record_half1[6];
  assign merge_valid   = valid_stage[7];
  assign pipeline_busy = pull_valid | (|valid_stage[7:2]);

endmodule

// ---------------------------------------------------------------------------
// fxt_member_regs.sv  Member configuration, commit handshake and status
// ---------------------------------------------------------------------------

module fxt_member_regs (
  input  logic         clk,
  input  logic         rst,

  input  logic         write_enable,
  input  logic [4:0]   write_offset,
  input  logic [31:0]  write_data,
  input  logic [4:0]   read_offset,
  output logic [31:0]  read_data,
  input  logic         engine_idle,

  input  logic         active_named,
  input  logic         frame_boundary,

  output logic         rd_run,
  output logic         cfg_req,
  input  logic         cfg_ack,
  output logic [159:0] cfg_slot_map,
  output logic [9:0]   cfg_reps,
  output logic [5:0]   cfg_start_level,
  output logic [5:0]   cfg_alarm_level,
  input  logic         sts_ready,
  input  logic         sts_clk_toggle,
  input  logic [3:0]   sts_oh_lock,
  input  logic [3:0]   sts_mf_lock,
  input  logic [3:0]   sts_cal,
  input  logic [31:0]  sts_crc_gray,
  input  logic [7:0]   sts_ovf_gray,
  input  logic [6:0]   sts_level,
  input  logic         sts_alarm,
  input  logic [15:0]  sts_empty_count,

  output logic         enabled,
  output logic         clock_lost,
  output logic         commit_pending,
  output logic         disturbed
);

  localparam logic [5:0] START_LEVEL_RESET = 6'd8;
  localparam logic [5:0] ALARM_LEVEL_RESET = 6'd56;
  localparam logic [9:0] REPS_RESET        = 10'd1023;

  // ---------------------------------------------------------------------------
  // Status synchronizers
  // ---------------------------------------------------------------------------

  logic        ready_sync;
  logic        ready_previous;
  logic [3:0]  oh_lock_sync;
  logic [3:0]  mf_lock_sync;
  logic [3:0]  cal_sync;
  logic [31:0] crc_gray_sync;
  logic [7:0]  ovf_gray_sync;
  logic        ack_sync;

  fxt_sync #(
    .WIDTH (13)
  ) u_level_sync (
    .clk (clk),
    .d   ({sts_ready, sts_oh_lock, sts_mf_lock, sts_cal}),
    .q   ({ready_sync, oh_lock_sync, mf_lock_sync, cal_sync})
  );

  fxt_sync #(
    .WIDTH (40)
  ) u_count_sync (
    .clk (clk),
    .d   ({sts_crc_gray, sts_ovf_gray}),
    .q   ({crc_gray_sync, ovf_gray_sync})
  );

  fxt_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (cfg_ack),
    .q   (ack_sync)
  );

  fxt_clock_monitor u_clock_monitor (
    .clk    (clk),
    .rst    (rst),
    .toggle (sts_clk_toggle),
    .lost   (clock_lost)
  );

  // Gray counts to binary
  logic [31:0] crc_binary;
  logic [7:0]  ovf_binary;
  logic [31:0] crc_count;
  logic [7:0]  ovf_count;

  for (genvar i = 0; i < 4; i++) begin : gen_crc
    fxt_gray_to_binary #(
      .WIDTH (8)
    ) u_crc_binary (
      .gray   (crc_gray_sync[8*i +: 8]),
      .binary (crc_binary[8*i +: 8])
    );
  end

  fxt_gray_to_binary #(
    .WIDTH (8)
  ) u_ovf_binary (
    .gray   (ovf_gray_sync),
    .binary (ovf_binary)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_count      <= 32'd0;
      ovf_count      <= 8'd0;
      ready_previous <= 1'b0;
    end else begin
      crc_count      <= crc_binary;
      ovf_count      <= ovf_binary;
      ready_previous <= ready_sync;
    end
  end

  assign disturbed = ~ready_sync | clock_lost;

  // ---------------------------------------------------------------------------
  // Direct and shadow registers
  // ---------------------------------------------------------------------------

  logic [9:0]   shadow_reps;
  logic [159:0] shadow_slot_map;

  // Slot map fields are written through constant selects. A variable base
  // becomes a negative shift in the synthesized netlist, which not every
  // simulator reads as a shift.
  always_ff @(posedge clk) begin
    if (rst) begin
      enabled         <= 1'b0;
      cfg_start_level <= START_LEVEL_RESET;
      cfg_alarm_level <= ALARM_LEVEL_RESET;
      shadow_reps     <= REPS_RESET;
      shadow_slot_map <= '0;
    end else if (write_enable) begin
      case (write_offset)
        5'h00: enabled <= write_data[0];
        5'h01: begin
          cfg_start_level <= write_data[5:0];
          cfg_alarm_level <= write_data[13:8];
        end
        5'h02: shadow_reps <= write_data[9:0];
        5'h08,
        5'h09,
        5'h0A,
        5'h0B,
        5'h0C,
        5'h0D,
        5'h0E,
        5'h0F: begin
          for (int f = 0; f < 8; f++) begin
            if (write_offset[2:0] == 3'(f)) begin
              shadow_slot_map[20*f +: 20] <= write_data[19:0];
            end
          end
        end
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Commit handshake
  // ---------------------------------------------------------------------------

  logic shadow_differs;
  logic force_commit;
  logic ready_rise;
  logic commit;

  assign ready_rise = ready_sync & ~ready_previous;
  assign commit     = engine_idle & (cfg_req == ack_sync) & (shadow_differs | force_commit);

  assign commit_pending = (cfg_req != ack_sync) | shadow_differs | force_commit;

  // The request follows the synchronized acknowledge during reset because the
  // partition keeps its acknowledge through a core reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_req        <= ack_sync;
      cfg_reps       <= REPS_RESET;
      cfg_slot_map   <= '0;
      shadow_differs <= 1'b0;
      force_commit   <= 1'b1;
    end else begin
      shadow_differs <= (shadow_reps != cfg_reps) | (shadow_slot_map != cfg_slot_map);

      if (commit) begin
        cfg_reps     <= shadow_reps;
        cfg_slot_map <= shadow_slot_map;
        cfg_req      <= ~cfg_req;
      end

      if (ready_rise) begin
        force_commit <= 1'b1;
      end else if (commit) begin
        force_commit <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read enable and empty reads per frame
  // ---------------------------------------------------------------------------

  logic [15:0] empty_mark;
  logic [15:0] empty_last_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_run           <= 1'b0;
      empty_mark       <= 16'd0;
      empty_last_frame <= 16'd0;
    end else begin
      rd_run <= enabled & active_named & ~clock_lost;
      if (frame_boundary) begin
        empty_mark       <= sts_empty_count;
        empty_last_frame <= sts_empty_count - empty_mark;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register read mux
  // ---------------------------------------------------------------------------

  logic [15:0] status_word;

  assign status_word = {
    ready_sync,
    commit_pending,
    clock_lost,
    sts_alarm,
    cal_sync,
    mf_lock_sync & ~{4{clock_lost}},
    oh_lock_sync & ~{4{clock_lost}}
  };

  always_comb begin
    case (read_offset)
      5'h00:   read_data = {31'd0, enabled};
      5'h01:   read_data = {18'd0, cfg_alarm_level, 2'd0, cfg_start_level};
      5'h02:   read_data = {22'd0, shadow_reps};
      5'h08,
      5'h09,
      5'h0A,
      5'h0B,
      5'h0C,
      5'h0D,
      5'h0E,
      5'h0F:   read_data = {12'd0, shadow_slot_map[20 * read_offset[2:0] +: 20]};
      5'h10:   read_data = {16'd0, status_word};
      5'h11:   read_data = {25'd0, sts_level};
      5'h12:   read_data = {24'd0, ovf_count};
      5'h13:   read_data = crc_count;
      5'h14:   read_data = {16'd0, empty_last_frame};
      default: read_data = 32'd0;
    endcase
  end

endmodule

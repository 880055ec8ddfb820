// ---------------------------------------------------------------------------
// fxt_tracker_bank.sv  Overhead trackers and data delay of a member
// ---------------------------------------------------------------------------

module fxt_tracker_bank #(
  parameter int TRACKERS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [527:0] in_data,
  input  logic [9:0]   reps,
  input  logic         reps_load,
  output logic         trk_valid,
  output logic [527:0] trk_data,
  output logic [7:0]   trk_lock,
  output logic [7:0]   trk_oh,
  output logic [15:0]  trk_inst,
  output logic [127:0] trk_pos,
  output logic [3:0]   sts_oh_lock,
  output logic [3:0]   sts_mf_lock,
  output logic [3:0]   sts_cal,
  output logic [31:0]  sts_crc_gray
);

  // Marker decode, then the lock decision
  localparam int TRACK_DELAY = 2;

  // -- Data delay -----------------------------------------------------------

  fxt_data_delay #(
    .STAGES (TRACK_DELAY),
    .WIDTH  (528)
  ) u_delay (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (trk_valid),
    .out_data  (trk_data)
  );

  // -- Marker decode --------------------------------------------------------

  logic        stage_valid;
  logic        restart;
  logic [9:0]  last_rep;
  logic [7:0]  lane_marker;
  logic [7:0]  lane_cal;
  logic [7:0]  lane_omf;
  logic [15:0] lane_inst_field;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      restart     <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      restart     <= reps_load;
    end
  end

  always_ff @(posedge clk) begin
    last_rep <= reps - 10'd1;
  end

  // Block type 0x4B, O code 0x5, majority of the three C copies
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      lane_marker[j]            <= in_data[66*j+64 +: 2] == 2'b10
                                   && in_data[66*j +: 8] == 8'h4B
                                   && in_data[66*j+32 +: 4] == 4'h5;
      lane_cal[j]               <= (in_data[66*j+8] && in_data[66*j+11])
                                   || (in_data[66*j+8] && in_data[66*j+12])
                                   || (in_data[66*j+11] && in_data[66*j+12]);
      lane_omf[j]               <= in_data[66*j+9];
      lane_inst_field[2*j +: 2] <= in_data[66*j+16 +: 2];
    end
  end

  // -- Lane pairs -----------------------------------------------------------

  // Pair p holds lane p at index 0 and lane p+4 at index 1
  logic [3:0][1:0]       pair_marker;
  logic [3:0][1:0]       pair_cal;
  logic [3:0][1:0]       pair_omf;
  logic [3:0][1:0][1:0]  pair_inst_field;
  logic [3:0][1:0][63:0] pair_payload;
  logic [3:0][1:0]       pair_lock;
  logic [3:0][1:0]       pair_oh;
  logic [3:0][1:0][1:0]  pair_inst;
  logic [3:0][1:0][15:0] pair_pos;
  logic [3:0]            pair_locked;
  logic [3:0][1:0]       pair_instance;
  logic [3:0]            pair_calendar;
  logic [3:0]            pair_mf_lock;
  logic [3:0]            pair_crc_error;

  for (genvar p = 0; p < 4; p++) begin : g_lane_map
    for (genvar k = 0; k < 2; k++) begin : g_half
      localparam int LANE = p + 4*k;

      assign pair_marker[p][k]      = lane_marker[LANE];
      assign pair_cal[p][k]         = lane_cal[LANE];
      assign pair_omf[p][k]         = lane_omf[LANE];
      assign pair_inst_field[p][k]  = lane_inst_field[2*LANE +: 2];
      assign pair_payload[p][k]     = trk_data[66*LANE +: 64];
      assign trk_lock[LANE]         = pair_lock[p][k];
      assign trk_oh[LANE]           = pair_oh[p][k];
      assign trk_inst[2*LANE +: 2]  = pair_inst[p][k];
      assign trk_pos[16*LANE +: 16] = pair_pos[p][k];
    end
  end

  // -- Trackers -------------------------------------------------------------

  // Tracker t serves the pairs p with p * TRACKERS / 4 == t, which are
  // contiguous. With fewer than four trackers some serve two pairs.
  for (genvar t = 0; t < TRACKERS; t++) begin : g_tracker
    localparam int FIRST = (4*t + TRACKERS - 1) / TRACKERS;
    localparam int PAIRS = (4*(t + 1) + TRACKERS - 1) / TRACKERS - FIRST;

    fxt_oh_tracker #(
      .PAIRS (PAIRS)
    ) u_tracker (
      .clk             (clk),
      .rst             (rst),
      .stage_valid     (stage_valid),
      .restart         (restart),
      .last_rep        (last_rep),
      .marker          (pair_marker[FIRST +: PAIRS]),
      .cal_copy        (pair_cal[FIRST +: PAIRS]),
      .omf             (pair_omf[FIRST +: PAIRS]),
      .inst_field      (pair_inst_field[FIRST +: PAIRS]),
      .payload         (pair_payload[FIRST +: PAIRS]),
      .lane_lock       (pair_lock[FIRST +: PAIRS]),
      .lane_oh         (pair_oh[FIRST +: PAIRS]),
      .lane_inst       (pair_inst[FIRST +: PAIRS]),
      .lane_pos        (pair_pos[FIRST +: PAIRS]),
      .locked          (pair_locked[FIRST +: PAIRS]),
      .instance_number (pair_instance[FIRST +: PAIRS]),
      .calendar        (pair_calendar[FIRST +: PAIRS]),
      .mf_lock         (pair_mf_lock[FIRST +: PAIRS]),
      .crc_error       (pair_crc_error[FIRST +: PAIRS])
    );
  end

  // -- Status ---------------------------------------------------------------

  fxt_trk_status u_status (
    .clk             (clk),
    .rst             (rst),
    .locked          (pair_locked),
    .instance_number (pair_instance),
    .calendar        (pair_calendar),
    .mf_lock         (pair_mf_lock),
    .crc_error       (pair_crc_error),
    .sts_oh_lock     (sts_oh_lock),
    .sts_mf_lock     (sts_mf_lock),
    .sts_cal         (sts_cal),
    .sts_crc_gray    (sts_crc_gray)
  );

endmodule

// ---------------------------------------------------------------------------
// fxt_oh_tracker.sv  Overhead tracker for one or two lane pairs
// ---------------------------------------------------------------------------

module fxt_oh_tracker #(
  parameter int PAIRS = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 stage_valid,
  input  logic                 restart,
  input  logic [9:0]           last_rep,
  input  logic [2*PAIRS-1:0]   marker,
  input  logic [2*PAIRS-1:0]   cal_copy,
  input  logic [2*PAIRS-1:0]   omf,
  input  logic [4*PAIRS-1:0]   inst_field,
  input  logic [128*PAIRS-1:0] payload,
  output logic [2*PAIRS-1:0]   lane_lock,
  output logic [2*PAIRS-1:0]   lane_oh,
  output logic [4*PAIRS-1:0]   lane_inst,
  output logic [32*PAIRS-1:0]  lane_pos,
  output logic [PAIRS-1:0]     locked,
  output logic [2*PAIRS-1:0]   instance_number,
  output logic [PAIRS-1:0]     calendar,
  output logic [PAIRS-1:0]     mf_lock,
  output logic [PAIRS-1:0]     crc_error
);

  // -- Lane pairs -----------------------------------------------------------

  logic [PAIRS-1:0]      event_valid;
  logic [PAIRS-1:0]      event_second;
  logic [PAIRS-1:0][1:0] event_index;
  logic [PAIRS-1:0]      event_locked;

  for (genvar j = 0; j < PAIRS; j++) begin : g_pair
    fxt_trk_pair u_pair (
      .clk             (clk),
      .rst             (rst),
      .stage_valid     (stage_valid),
      .restart         (restart),
      .last_rep        (last_rep),
      .marker          (marker[2*j +: 2]),
      .cal_copy        (cal_copy[2*j +: 2]),
      .omf             (omf[2*j +: 2]),
      .inst_field      (inst_field[4*j +: 4]),
      .lane_lock       (lane_lock[2*j +: 2]),
      .lane_oh         (lane_oh[2*j +: 2]),
      .lane_inst       (lane_inst[4*j +: 4]),
      .lane_pos        (lane_pos[32*j +: 32]),
      .event_valid     (event_valid[j]),
      .event_second    (event_second[j]),
      .event_index     (event_index[j]),
      .event_locked    (event_locked[j]),
      .locked          (locked[j]),
      .instance_number (instance_number[2*j +: 2]),
      .calendar        (calendar[j]),
      .mf_lock         (mf_lock[j])
    );
  end

  // -- Event selection ------------------------------------------------------

  // The block of an event reaches payload (the last delay stage) one cycle
  // after the event. The lane selects are registered one-hot so that the
  // wide payload select hangs on flops.
  logic             serve_valid;
  logic [PAIRS-1:0] serve_pair;
  logic [1:0]       serve_index;
  logic             serve_locked;
  logic             serve_waited;
  logic [63:0]      serve_payload;
  logic [2*PAIRS-1:0] tap_first;

  if (PAIRS == 1) begin : g_direct
    logic [1:0] pick;
    logic [1:0] pick_index;
    logic       pick_locked;

    always_ff @(posedge clk) begin
      if (rst) begin
        pick <= 2'b00;
      end else begin
        pick[0] <= event_valid[0] && !event_second[0];
        pick[1] <= event_valid[0] && event_second[0];
      end
    end

    always_ff @(posedge clk) begin
      pick_index  <= event_index[0];
      pick_locked <= event_locked[0];
    end

    assign serve_valid   = |pick;
    assign serve_pair    = 1'b1;
    assign serve_index   = pick_index;
    assign serve_locked  = pick_locked;
    assign serve_waited  = 1'b0;
    assign serve_payload = ({64{pick[0]}} & payload[63:0])
                         | ({64{pick[1]}} & payload[127:64]);
    assign tap_first = pick & {2{pick_index == 2'd0}};
  end else begin : g_shared
    logic [3:0]  pick;
    logic [1:0]  pick_index;
    logic        pick_locked;
    logic        defer_valid;
    logic        defer_second;
    logic [1:0]  defer_index;
    logic        defer_locked;
    logic        hold_valid;
    logic [1:0]  hold_index;
    logic        hold_locked;
    logic [63:0] hold_payload;

    // Overhead blocks of one pair are at least ten cycles apart, so the only
    // conflict is both pairs in one cycle. Pair 0 goes first and pair 1 is
    // served a cycle later from the hold register, which is then free again.
    always_ff @(posedge clk) begin
      if (rst) begin
        pick        <= 4'b0000;
        defer_valid <= 1'b0;
        hold_valid  <= 1'b0;
      end else begin
        pick[0]     <= event_valid[0] && !event_second[0];
        pick[1]     <= event_valid[0] && event_second[0];
        pick[2]     <= event_valid[1] && !event_valid[0] && !event_second[1];
        pick[3]     <= event_valid[1] && !event_valid[0] && event_second[1];
        defer_valid <= event_valid[0] && event_valid[1];
        hold_valid  <= defer_valid;
      end
    end

    always_ff @(posedge clk) begin
      pick_index   <= event_valid[0] ? event_index[0] : event_index[1];
      pick_locked  <= event_valid[0] ? event_locked[0] : event_locked[1];
      defer_second <= event_second[1];
      defer_index  <= event_index[1];
      defer_locked <= event_locked[1];
      hold_index   <= defer_index;
      hold_locked  <= defer_locked;
      hold_payload <= defer_second ? payload[255:192] : payload[191:128];
    end

    assign serve_valid   = |pick || hold_valid;
    assign serve_pair    = {pick[2] || pick[3] || hold_valid, pick[0] || pick[1]};
    assign serve_index   = hold_valid ? hold_index : pick_index;
    assign serve_locked  = hold_valid ? hold_locked : pick_locked;
    assign serve_waited  = hold_valid;
    assign serve_payload = ({64{hold_valid}} & hold_payload)
                         | ({64{pick[0]}} & payload[63:0])
                         | ({64{pick[1]}} & payload[127:64])
                         | ({64{pick[2]}} & payload[191:128])
                         | ({64{pick[3]}} & payload[255:192]);
    assign tap_first = (pick & {4{pick_index == 2'd0}})
                     | ({4{defer_valid && defer_index == 2'd0}} & {defer_second, !defer_second, 2'b00});
  end

  // The CRC reads the last data delay stage in the cycle after the event.
  // A marker decoded for overhead block 0 must be the block found there,
  // which holds only while the delay equals the decision latency.
  logic [2*PAIRS-1:0] marker_seen;

  always_ff @(posedge clk) begin
    marker_seen <= marker;
  end

  // A netlist simulation starts from random flop contents, so the check
  // waits for the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2*PAIRS; lane++) begin
      if (reset_seen && !rst && tap_first[lane] && marker_seen[lane]) begin
        tap_is_marker: assert (payload[64*lane +: 8] == 8'h4B && payload[64*lane+32 +: 4] == 4'h5);
      end
    end
  end
`endif

  // -- CRC over overhead blocks 0 to 2 --------------------------------------

  logic [15:0]      crc_state [PAIRS];
  logic [15:0]      crc_seed;
  logic [63:0]      crc_data;
  logic [15:0]      crc_next;
  logic             check_valid;
  logic [PAIRS-1:0] check_pair;
  logic             check_waited;
  logic [15:0]      check_expected;
  logic [15:0]      check_crc;
  logic             mismatch;
  logic [PAIRS-1:0] late_error;

  always_comb begin
    crc_seed = 16'hFFFF;
    for (int j = 0; j < PAIRS; j++) begin
      if (serve_pair[j] && serve_index != 2'd0) begin
        crc_seed = crc_state[j];
      end
    end
  end

  // Block 2 carries the CRC in [63:48], which is taken as zeros
  assign crc_data = serve_index == 2'd2 ? {16'd0, serve_payload[47:0]} : serve_payload;

  fxt_crc16 u_crc (
    .crc_in  (crc_seed),
    .data    (crc_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    for (int j = 0; j < PAIRS; j++) begin
      if (serve_valid && serve_pair[j]) begin
        crc_state[j] <= crc_next;
      end
    end
  end

  // Check after block 2
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= serve_valid && serve_index == 2'd2 && serve_locked;
    end
  end

  always_ff @(posedge clk) begin
    check_pair     <= serve_pair;
    check_waited   <= serve_waited;
    check_expected <= serve_payload[63:48];
  end

  always_comb begin
    check_crc = '0;
    for (int j = 0; j < PAIRS; j++) begin
      if (check_pair[j]) begin
        check_crc = crc_state[j];
      end
    end
  end

  assign mismatch = check_crc != check_expected;

  // An event served at once is delayed one cycle here, so that every error
  // pulse has the same latency whether or not its event waited.
  always_ff @(posedge clk) begin
    if (rst) begin
      late_error <= '0;
      crc_error  <= '0;
    end else begin
      for (int j = 0; j < PAIRS; j++) begin
        late_error[j] <= check_valid && check_pair[j] && mismatch && !check_waited;
        crc_error[j]  <= (check_valid && check_pair[j] && mismatch && check_waited) || late_error[j];
      end
    end
  end

endmodule

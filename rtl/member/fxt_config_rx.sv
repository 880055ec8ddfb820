// ---------------------------------------------------------------------------
// fxt_config_rx.sv  Receive-side commit of slot map and repetitions
// ---------------------------------------------------------------------------

module fxt_config_rx (
  input  logic         clk,
  input  logic         rst,

  input  logic         cfg_req,
  input  logic [159:0] cfg_slot_map,
  input  logic [9:0]   cfg_reps,
  output logic         cfg_ack,

  output logic [159:0] slot_map,
  output logic [9:0]   reps,
  output logic         reps_load
);

  logic commit;

  // cfg_req arrives synchronized. The held copy is stable while req and ack
  // differ, so it is sampled here without its own synchronizer.
  assign commit = cfg_req != cfg_ack;

  // Working copy
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_map <= '0;
      reps     <= 10'd1023;
    end else if (commit) begin
      slot_map <= cfg_slot_map;
      reps     <= cfg_reps;
    end
  end

  // Restart the search only when R changes, so that a slot map commit keeps lock
  always_ff @(posedge clk) begin
    if (rst) begin
      reps_load <= 1'b0;
    end else begin
      reps_load <= commit && (cfg_reps != reps);
    end
  end

  // Acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else if (commit) begin
      cfg_ack <= cfg_req;
    end
  end

endmodule

// ---------------------------------------------------------------------------
// fxt_clock_monitor.sv  Recovered clock loss detector
// ---------------------------------------------------------------------------

module fxt_clock_monitor (
  input  logic clk,
  input  logic rst,
  input  logic toggle,
  output logic lost
);

  localparam logic [4:0] QUIET_LIMIT  = 5'd31;
  localparam logic [3:0] CHANGE_LIMIT = 4'd15;

  logic       toggle_sync;
  logic       toggle_previous;
  logic       changed;
  logic       timeout;
  logic [4:0] quiet_count;
  logic [3:0] change_count;

  fxt_sync #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk (clk),
    .d   (toggle),
    .q   (toggle_sync)
  );

  assign changed = toggle_sync != toggle_previous;
  assign timeout = ~changed & (quiet_count == QUIET_LIMIT);

  // Cycles since the last change
  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_previous <= 1'b0;
      quiet_count     <= 5'd0;
    end else begin
      toggle_previous <= toggle_sync;
      if (changed) begin
        quiet_count <= 5'd0;
      end else if (quiet_count != QUIET_LIMIT) begin
        quiet_count <= quiet_count + 5'd1;
      end
    end
  end

  // Lost after 32 quiet cycles, back after 16 changes without such a gap
  always_ff @(posedge clk) begin
    if (rst) begin
      lost         <= 1'b0;
      change_count <= 4'd0;
    end else if (timeout) begin
      lost         <= 1'b1;
      change_count <= 4'd0;
    end else if (changed & lost) begin
      if (change_count == CHANGE_LIMIT) begin
        lost         <= 1'b0;
        change_count <= 4'd0;
      end else begin
        change_count <= change_count + 4'd1;
      end
    end
  end

endmodule

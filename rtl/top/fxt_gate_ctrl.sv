// ---------------------------------------------------------------------------
// fxt_gate_ctrl.sv  Regional and merge clock gate enables
// ---------------------------------------------------------------------------

module fxt_gate_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] enabled,
  input  logic [3:0] active_named,
  input  logic [3:0] rd_req,
  input  logic       pipeline_busy,
  output logic [3:0] member_gate_enable,
  output logic       merge_gate_enable
);

  localparam logic [4:0] HOLD_CYCLES = 5'd16;

  logic [3:0][4:0] hold_count;

  // Gates stay open through reset and for the hold time after it, so that
  // the gated flops see their synchronous reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count         <= {4{HOLD_CYCLES}};
      member_gate_enable <= 4'hF;
      merge_gate_enable  <= 1'b1;
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (rd_req[m]) begin
          hold_count[m] <= HOLD_CYCLES;
        end else if (hold_count[m] != 5'd0) begin
          hold_count[m] <= hold_count[m] - 5'd1;
        end
        member_gate_enable[m] <= enabled[m] | active_named[m] | rd_req[m] | (hold_count[m] != 5'd0);
      end
      merge_gate_enable <= pipeline_busy;
    end
  end

endmodule

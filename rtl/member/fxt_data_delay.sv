// ---------------------------------------------------------------------------
// fxt_data_delay.sv  Fixed delay for blocks beside the trackers
// ---------------------------------------------------------------------------

module fxt_data_delay #(
  parameter int STAGES = 2,
  parameter int WIDTH  = 528
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic [STAGES-1:0] valid_pipe;
  logic [WIDTH-1:0]  data_pipe [STAGES];

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe[0] <= in_valid;
      for (int s = 1; s < STAGES; s++) begin
        valid_pipe[s] <= valid_pipe[s - 1];
      end
    end
  end

  // Blocks
  always_ff @(posedge clk) begin
    data_pipe[0] <= in_data;
    for (int s = 1; s < STAGES; s++) begin
      data_pipe[s] <= data_pipe[s - 1];
    end
  end

  assign out_valid = valid_pipe[STAGES-1];
  assign out_data  = data_pipe[STAGES-1];

endmodule

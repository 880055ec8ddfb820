// ---------------------------------------------------------------------------
// fxt_reset_sync.sv  Reset synchronizer with synchronous output
// ---------------------------------------------------------------------------

module fxt_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out,
  output logic rst_n_async
);

  logic release_stage1;
  logic release_stage2;
  logic reset_stage3;

  // Asynchronous assertion, release after two clocks
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // Asynchronous clear for the few flops that must fall while the clock is
  // stopped. It is released on the second clock edge after the raw reset.
  // Logic behind those flops sees them fall between edges, and must need
  // nothing from them until the synchronous reset has acted.
  assign rst_n_async = release_stage2;

  // Two ordinary flops follow so that assertion also reaches all other logic
  // on a clock edge.
  always_ff @(posedge clk) begin
    reset_stage3 <= ~release_stage2;
    rst_out      <= reset_stage3;
  end

endmodule

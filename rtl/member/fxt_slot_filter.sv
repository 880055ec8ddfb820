// ---------------------------------------------------------------------------
// fxt_slot_filter.sv  Marks blocks to keep and attaches their tags
// ---------------------------------------------------------------------------
module fxt_slot_filter (
  input  logic         clk,
  input  logic         rst,
  input  logic         trk_valid,
  input  logic [527:0] trk_data,
  input  logic [7:0]   trk_lock,
  input  logic [7:0]   trk_oh,
  input  logic [15:0]  trk_inst,
  input  logic [127:0] trk_pos,
  input  logic [159:0] slot_map,
  output logic         flt_valid,
  output logic [7:0]   flt_keep,
  output logic [527:0] flt_data,
  output logic [31:0]  flt_tag,
  output logic [127:0] flt_pos
);

  logic [7:0]  keep;
  logic [31:0] tag;

  // ---------------------------------------------------------------------------
  // Slot lookup per lane
  // ---------------------------------------------------------------------------
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [1:0]  inst;
    logic        calendar;
    logic [4:0]  slot;
    logic [39:0] instance_map;
    logic [31:0] calendar_map;
    logic        available;

    assign inst = trk_inst[2*lane +: 2];
    assign calendar = trk_pos[16*lane + 15];
    assign slot = trk_pos[16*lane +: 5];

    assign instance_map = slot_map[40*inst +: 40];

    // Slots 20 to 31 read as unavailable. Overhead blocks carry slot 31.
    assign calendar_map = {12'd0, instance_map[20*calendar +: 20]};
    assign available = calendar_map[slot];

    assign keep[lane] = trk_valid & trk_lock[lane] & (trk_oh[lane] | available);
    assign tag[4*lane +: 4] = {calendar, trk_oh[lane], inst};
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      flt_valid <= 1'b0;
      flt_keep <= 8'd0;
    end else begin
      flt_valid <= trk_valid;
      flt_keep <= keep;
    end
  end

  always_ff @(posedge clk) begin
    flt_data <= trk_data;
    flt_tag <= tag;
    flt_pos <= trk_pos;
  end

endmodule

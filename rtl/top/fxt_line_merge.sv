// ---------------------------------------------------------------------------
// fxt_line_merge.sv  Merge select and line output registers
// ---------------------------------------------------------------------------

module fxt_line_merge (
  input  logic              clk,
  input  logic              merge_clk,
  input  logic              rst,

  input  logic              merge_valid,
  input  logic [3:0]        select_half0,
  input  logic [3:0]        select_half1,
  input  logic [3:0]        rd_present,
  input  logic [3:0][527:0] rd_data,
  input  logic [3:0][39:0]  rd_tag,

  output logic              line_valid,
  output logic [1055:0]     line_data,
  output logic [85:0]       line_tag
);

  // ---------------------------------------------------------------------------
  // Half select
  // ---------------------------------------------------------------------------

  logic [3:0]        take_half0;
  logic [3:0]        take_half1;
  logic [1:0][527:0] half_data;
  logic [1:0][42:0]  half_tag;

  // A half takes a word only from a member that this block asked for
  assign take_half0 = select_half0 & rd_present;
  assign take_half1 = select_half1 & rd_present;

  always_comb begin
    half_data = '0;
    half_tag  = '0;
    for (int m = 0; m < 4; m++) begin
      half_data[0]      = half_data[0] | (rd_data[m] & {528{take_half0[m]}});
      half_data[1]      = half_data[1] | (rd_data[m] & {528{take_half1[m]}});
      half_tag[0][39:0] = half_tag[0][39:0] | (rd_tag[m] & {40{take_half0[m]}});
      half_tag[1][39:0] = half_tag[1][39:0] | (rd_tag[m] & {40{take_half1[m]}});
    end

    half_tag[0][42] = |take_half0;
    half_tag[0][40] = take_half0[1] | take_half0[3];
    half_tag[0][41] = take_half0[2] | take_half0[3];

    half_tag[1][42] = |take_half1;
    half_tag[1][40] = take_half1[1] | take_half1[3];
    half_tag[1][41] = take_half1[2] | take_half1[3];
  end

  // ---------------------------------------------------------------------------
  // Merge select register (edge 7) and line output register (edge 8)
  // ---------------------------------------------------------------------------

  logic [1055:0] merge_data;
  logic [85:0]   merge_tag;

  always_ff @(posedge merge_clk) begin
    if (rst) begin
      merge_data <= '0;
      merge_tag  <= '0;
      line_data  <= '0;
      line_tag   <= '0;
    end else begin
      merge_data <= half_data;
      merge_tag  <= half_tag;
      line_data  <= merge_data;
      line_tag   <= merge_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= merge_valid;
    end
  end

endmodule

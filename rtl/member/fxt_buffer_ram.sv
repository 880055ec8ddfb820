// ---------------------------------------------------------------------------
// fxt_buffer_ram.sv  Elastic buffer storage, nine 64x64 register files
// ---------------------------------------------------------------------------

module fxt_buffer_ram (
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [575:0] write_data,

  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [575:0] read_data
);

  // Macro k holds word bits [64k+63:64k]
  for (genvar k = 0; k < 9; k++) begin : g_macro
    fxt_regfile_64x64 u_regfile (
      .write_clk     (write_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[64*k +: 64]),
      .read_clk      (read_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*k +: 64])
    );
  end

endmodule

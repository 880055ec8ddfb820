// ---------------------------------------------------------------------------
// fxt_crc16.sv  CRC-16 step over one 64-bit overhead payload
// ---------------------------------------------------------------------------

module fxt_crc16 (
  input  logic [15:0] crc_in,
  input  logic [63:0] data,
  output logic [15:0] crc_out
);

  // Runs the serial register (x^16 + x^12 + x^5 + 1, data bit 0 first) on
  // symbolic terms. Bit i of the result marks the inputs that feed output bit
  // i, with data at [63:0] and crc_in at [79:64].
  function automatic logic [79:0] output_terms(input logic [3:0] out_bit);
    logic [79:0] register_terms [16];
    logic [79:0] feedback;
    for (int i = 0; i < 16; i++) begin
      register_terms[i] = 80'd1 << (64 + i);
    end
    for (int b = 0; b < 64; b++) begin
      feedback = register_terms[15] ^ (80'd1 << b);
      for (int i = 15; i > 0; i--) begin
        register_terms[i] = register_terms[i - 1];
      end
      register_terms[0] = feedback;
      register_terms[5] = register_terms[5] ^ feedback;
      register_terms[12] = register_terms[12] ^ feedback;
    end
    return register_terms[out_bit];
  endfunction

  // Balanced XOR per output bit
  for (genvar i = 0; i < 16; i++) begin : g_bit
    localparam logic [79:0] TERMS = output_terms(4'(i));
    assign crc_out[i] = ^(TERMS & {crc_in, data});
  end

endmodule

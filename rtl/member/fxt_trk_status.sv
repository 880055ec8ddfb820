// ---------------------------------------------------------------------------
// fxt_trk_status.sv  Per-instance lock status and CRC error counts
// ---------------------------------------------------------------------------

module fxt_trk_status (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  locked,
  input  logic [7:0]  instance_number,
  input  logic [3:0]  calendar,
  input  logic [3:0]  mf_lock,
  input  logic [3:0]  crc_error,
  output logic [3:0]  sts_oh_lock,
  output logic [3:0]  sts_mf_lock,
  output logic [3:0]  sts_cal,
  output logic [31:0] sts_crc_gray
);

  // Pairs that carry each instance
  logic [15:0] owner;

  for (genvar i = 0; i < 4; i++) begin : g_instance
    for (genvar p = 0; p < 4; p++) begin : g_pair
      assign owner[4*i + p] = locked[p] && instance_number[2*p +: 2] == 2'(i);
    end
  end

  // Lock and calendar
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_oh_lock <= '0;
      sts_mf_lock <= '0;
      sts_cal     <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        sts_oh_lock[i] <= |owner[4*i +: 4];
        sts_mf_lock[i] <= |(owner[4*i +: 4] & mf_lock);
        sts_cal[i]     <= |(owner[4*i +: 4] & calendar);
      end
    end
  end

  // -- CRC error counts -----------------------------------------------------

  logic [2:0] new_errors [4];
  logic [2:0] pending [4];
  logic [2:0] error_total [4];
  logic [7:0] error_count [4];

  // Errors per instance this cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        new_errors[i] <= 3'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        new_errors[i] <= 3'(crc_error[0] && instance_number[1:0] == 2'(i))
                       + 3'(crc_error[1] && instance_number[3:2] == 2'(i))
                       + 3'(crc_error[2] && instance_number[5:4] == 2'(i))
                       + 3'(crc_error[3] && instance_number[7:6] == 2'(i));
      end
    end
  end

  // Two pairs can report the same instance number, so errors that arrive
  // together are queued and counted one per cycle to keep the Gray output
  // stepping by one bit.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      error_total[i] = pending[i] + new_errors[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        pending[i]     <= 3'd0;
        error_count[i] <= 8'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (error_total[i] != 3'd0) begin
          pending[i]     <= error_total[i] - 3'd1;
          error_count[i] <= error_count[i] + 8'd1;
        end
      end
    end
  end

  // Gray code
  always_ff @(posedge clk) begin
    if (rst) begin
      sts_crc_gray <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        sts_crc_gray[8*i +: 8] <= error_count[i] ^ (error_count[i] >> 1);
      end
    end
  end

endmodule

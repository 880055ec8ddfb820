// ---------------------------------------------------------------------------
// fxt_eb_read.sv  Elastic buffer read side
// ---------------------------------------------------------------------------

module fxt_eb_read (
  input  logic         clk,
  input  logic         rst,

  input  logic         rd_run,
  input  logic         rd_req,
  input  logic [5:0]   start_level,
  input  logic [5:0]   alarm_level,

  input  logic [6:0]   write_pointer_gray,
  input  logic         write_ready,
  output logic [6:0]   read_pointer_gray,

  output logic         ram_read_enable,
  output logic [5:0]   ram_read_address,
  input  logic [575:0] ram_read_data,

  output logic         rd_present,
  output logic [527:0] rd_data,
  output logic [39:0]  rd_tag,

  output logic [6:0]   sts_level,
  output logic         sts_alarm,
  output logic [15:0]  sts_empty_count
);

  logic [6:0] write_pointer_decoded;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] distance;
  logic       available;
  logic       out_of_range;
  logic       discard;
  logic       request;
  logic       running;
  logic [1:0] ready_history;
  logic       restarting;
  logic       read_word;
  logic       empty_read;
  logic       word_present;

  // ---------------------------------------------------------------------------
  // Write pointer and fill
  // ---------------------------------------------------------------------------

  fxt_gray_to_binary #(
    .WIDTH (7)
  ) u_write_pointer_decode (
    .gray   (write_pointer_gray),
    .binary (write_pointer_decoded)
  );

  always_ff @(posedge clk) begin
    write_pointer <= write_pointer_decoded;
  end

  // The write side restarts while its ready level is low. The read side
  // follows its pointer for two more cycles after the level rises, because
  // the two cross separately and the pointer passes one more register, so its
  // return to zero could otherwise be missed after a short restart.
  always_ff @(posedge clk) begin
    ready_history <= {ready_history[0], write_ready};
  end

  assign restarting = !write_ready || (ready_history != 2'b11);

  assign distance     = write_pointer - read_pointer;
  assign available    = write_pointer != read_pointer;
  assign out_of_range = distance > 7'd64;

  // ---------------------------------------------------------------------------
  // Request register and read decision
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= rd_req;
    end
  end

  assign read_word  = running && request && available;
  assign empty_read = running && request && !available;

  assign ram_read_enable  = read_word;
  assign ram_read_address = read_pointer[5:0];

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------

  assign discard = rst || !rd_run;

  // A discard steps one word a cycle so that the Gray pointer seen by the
  // write side changes one bit at a time. The pointer jumps while the write
  // side restarts, when that side neither writes nor counts overflows, and
  // when the pointers are more than 64 words apart, which no fill in RUN
  // reaches. After a reset no word is written before the overhead locks
  // again, long after the jump back to zero has reached the write side.
  always_ff @(posedge clk) begin
    if (restarting || out_of_range) begin
      read_pointer <= write_pointer;
    end else if (read_word || (discard && available)) begin
      read_pointer <= read_pointer + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    read_pointer_gray <= read_pointer ^ (read_pointer >> 1);
  end

  // ---------------------------------------------------------------------------
  // FLUSH and RUN
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (discard || restarting) begin
      running <= 1'b0;
    end else if (!running && !out_of_range && (distance >= {1'b0, start_level})) begin
      running <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      word_present <= 1'b0;
    end else begin
      word_present <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !word_present) begin
      rd_present <= 1'b0;
      rd_data    <= '0;
      rd_tag     <= '0;
    end else begin
      rd_present <= 1'b1;
      rd_data    <= ram_read_data[527:0];
      rd_tag     <= ram_read_data[567:528];
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // The pointers disagree for a cycle while the write side restarts
  always_ff @(posedge clk) begin
    if (rst || restarting || out_of_range) begin
      sts_level <= '0;
    end else begin
      sts_level <= distance;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_alarm <= 1'b0;
    end else begin
      sts_alarm <= running && (sts_level >= {1'b0, alarm_level});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_empty_count <= '0;
    end else if (empty_read) begin
      sts_empty_count <= sts_empty_count + 16'd1;
    end
  end

endmodule

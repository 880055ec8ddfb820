// ---------------------------------------------------------------------------
// fxt_eb_write.sv  Elastic buffer write side
// ---------------------------------------------------------------------------

module fxt_eb_write (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n_async,

  input  logic         pk_valid,
  input  logic [527:0] pk_data,
  input  logic [31:0]  pk_tag,
  input  logic [15:0]  pk_pos,

  input  logic [6:0]   read_pointer_gray,
  output logic [6:0]   write_pointer_gray,
  output logic         ready,

  output logic         ram_write_enable,
  output logic [5:0]   ram_write_address,
  output logic [575:0] ram_write_data,

  input  logic         cnt_req,
  output logic         cnt_ack,
  output logic [111:0] cnt_data,

  output logic [7:0]   overflow_gray
);

  logic [6:0]  read_pointer_decoded;
  logic [6:0]  read_pointer;
  logic [6:0]  write_pointer;
  logic [6:0]  fill;
  logic        full;
  logic        accept;
  logic        drop;
  logic [15:0] word_count;
  logic [7:0]  overflow_count;
  logic [95:0] position_record;
  logic        snapshot;

  // ---------------------------------------------------------------------------
  // Fill and acceptance
  // ---------------------------------------------------------------------------

  fxt_gray_to_binary #(
    .WIDTH (7)
  ) u_read_pointer_decode (
    .gray   (read_pointer_gray),
    .binary (read_pointer_decoded)
  );

  always_ff @(posedge clk) begin
    read_pointer <= read_pointer_decoded;
  end

  assign fill   = write_pointer - read_pointer;
  assign full   = fill[6];
  assign accept = pk_valid && ready && !full;
  assign drop   = pk_valid && ready && full;

  // ---------------------------------------------------------------------------
  // Pointers and word count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      word_count    <= '0;
    end else if (accept) begin
      write_pointer <= write_pointer + 7'd1;
      word_count    <= word_count + 16'd1;
    end
  end

  // The Gray pointer moves on the edge that writes the macro, so the read side
  // never sees a word before it is stored.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_gray <= '0;
    end else begin
      write_pointer_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  // Ready falls with the raw reset, also while rx_clk is stopped, so that the
  // read side holds in FLUSH until this side has been reset on its own edges.
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      ready <= 1'b0;
    end else if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro write register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_write_enable <= 1'b0;
    end else begin
      ram_write_enable <= accept;
    end
  end

  always_ff @(posedge clk) begin
    ram_write_address <= write_pointer[5:0];
    ram_write_data    <= {8'd0, word_count[7:0], pk_tag, pk_data};
  end

  // ---------------------------------------------------------------------------
  // Overflow count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_count <= '0;
    end else if (drop) begin
      overflow_count <= overflow_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_gray <= '0;
    end else begin
      overflow_gray <= overflow_count ^ (overflow_count >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Position record and count snapshot
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_position
    always_ff @(posedge clk) begin
      if (rst) begin
        position_record[24*i +: 24] <= '0;
      end else if (accept && (pk_tag[1:0] == i)) begin
        position_record[24*i +: 24] <= {word_count[7:0], pk_pos};
      end
    end
  end

  // cnt_req arrives synchronized, and cnt_data is loaded on the same edge as
  // the acknowledge so that the top samples a value that has settled.
  assign snapshot = cnt_req != cnt_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_data <= '0;
      cnt_ack  <= 1'b0;
    end else if (snapshot) begin
      cnt_data <= {position_record, word_count};
      cnt_ack  <= cnt_req;
    end
  end

endmodule

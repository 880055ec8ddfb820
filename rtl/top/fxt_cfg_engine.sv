// ---------------------------------------------------------------------------
// fxt_cfg_engine.sv  Configuration packet parser and responder
// ---------------------------------------------------------------------------

module fxt_cfg_engine (
  input  logic             clk,
  input  logic             rst,

  input  logic             cfg_in_valid,
  output logic             cfg_in_ready,
  input  logic [31:0]      cfg_in_data,
  input  logic             cfg_in_last,
  output logic             cfg_out_valid,
  input  logic             cfg_out_ready,
  output logic [31:0]      cfg_out_data,
  output logic             cfg_out_last,

  output logic             control_write,
  output logic [3:0]       member_write,
  output logic [4:0]       write_offset,
  output logic [31:0]      write_data,

  output logic [4:0]       read_offset,
  input  logic [3:0][31:0] member_read_data,
  input  logic             swap_pending,
  input  logic [15:0]      global_status,
  input  logic [15:0]      frame_count,

  output logic             table_request,
  output logic             table_write,
  output logic [7:0]       table_address,
  output logic [31:0]      table_write_data,
  input  logic             table_taken,
  input  logic             table_done,
  input  logic [31:0]      table_read_data,
  output logic             table_complete_set,

  output logic             idle
);

  localparam logic [1:0]  OPCODE_WRITE  = 2'b01;
  localparam logic [1:0]  OPCODE_READ   = 2'b10;
  localparam logic [1:0]  OPCODE_REJECT = 2'b11;
  localparam logic [31:0] DEVICE_ID     = 32'h4658_5401;
  localparam logic [15:0] TABLE_BASE    = 16'h1000;
  localparam logic [16:0] MEMBER_BASE   = 17'h0_0100;

  typedef enum logic [3:0] {
    HEADER,
    WRITE_DATA,
    WRITE_FINISH,
    READ_COUNT,
    READ_CHECK,
    READ_HEADER,
    READ_FETCH,
    READ_TABLE,
    DRAIN,
    RESPOND
  } state_t;

  function automatic logic [31:0] response_word(
    input logic [1:0]  code,
    input logic        error,
    input logic [7:0]  tag,
    input logic [15:0] value
  );
    return {code, error, 1'b0, tag, 4'd0, value};
  endfunction

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  logic [1:0][32:0] buffer_word;
  logic [32:0]      head_word;
  logic             buffer_write_pointer;
  logic             buffer_read_pointer;
  logic [1:0]       buffer_count;
  logic [1:0]       buffer_count_next;
  logic             push;
  logic             pop;
  logic             head_valid;
  logic [31:0]      head_data;
  logic             head_last;
  logic             packet_arriving;
  logic             packet_closed;
  logic             packet_closed_next;
  logic             response_done;

  assign push       = cfg_in_valid & cfg_in_ready;
  assign head_valid = buffer_count != 2'd0;
  assign head_word  = buffer_read_pointer ? buffer_word[1] : buffer_word[0];
  assign head_data  = head_word[31:0];
  assign head_last  = head_word[32];

  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};

  // Ready drops after the last word of a packet so that the next packet is
  // accepted only once its predecessor's response has gone out.
  assign packet_closed_next = (packet_closed | (push & cfg_in_last)) & ~response_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_word          <= '0;
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer  <= 1'b0;
      buffer_count         <= 2'd0;
      packet_arriving      <= 1'b0;
      packet_closed        <= 1'b0;
      cfg_in_ready         <= 1'b0;
    end else begin
      if (push) begin
        buffer_word[buffer_write_pointer] <= {cfg_in_last, cfg_in_data};
        buffer_write_pointer              <= ~buffer_write_pointer;
        packet_arriving                   <= ~cfg_in_last;
      end

      if (pop) begin
        buffer_read_pointer <= ~buffer_read_pointer;
      end

      buffer_count  <= buffer_count_next;
      packet_closed <= packet_closed_next;
      cfg_in_ready  <= (buffer_count_next != 2'd2) & ~packet_closed_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  state_t      state;
  logic [7:0]  tag;
  logic [15:0] address;
  logic [15:0] start_address;
  logic [16:0] end_address;
  logic [15:0] word_count;
  logic [8:0]  remaining;
  logic        error;
  logic        packet_open;
  logic        full_table;

  logic        is_global;
  logic        is_member;
  logic        is_table;
  logic [1:0]  address_member;
  logic [4:0]  address_offset;
  logic        member_writable;
  logic        member_mapped;
  logic        address_mapped;
  logic        address_writable;
  logic [3:0]  member_select;

  assign is_global      = address[15:2] == 14'd0;
  assign is_member      = address[15:7] == 9'h002;
  assign is_table       = address[15:8] == TABLE_BASE[15:8];
  assign address_member = address[6:5];
  assign address_offset = address[4:0];

  assign member_writable  = (address_offset <= 5'd2) | (address_offset[4:3] == 2'b01);
  assign member_mapped    = member_writable | ((address_offset >= 5'd16) & (address_offset <= 5'd20));
  assign address_mapped   = is_global | (is_member & member_mapped) | is_table;
  assign address_writable = (address == 16'h0001) | (is_member & member_writable) | is_table;
  assign member_select    = is_member ? (4'b0001 << address_member) : 4'b0000;

  assign read_offset = address_offset;

  // Register read mux
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    if (is_global) begin
      case (address[1:0])
        2'd0:    register_value = DEVICE_ID;
        2'd1:    register_value = {31'd0, swap_pending};
        2'd2:    register_value = {16'd0, global_status};
        default: register_value = {16'd0, frame_count};
      endcase
    end else if (is_member & member_mapped) begin
      register_value = member_read_data[address_member];
    end
  end

  // Read range check
  logic range_mapped;

  always_comb begin
    range_mapped = end_address <= 17'h0_0003;
    if ((start_address >= TABLE_BASE) && (end_address <= 17'h0_10FF)) begin
      range_mapped = 1'b1;
    end
    for (int m = 0; m < 4; m++) begin
      if (({1'b0, start_address} >= MEMBER_BASE + 17'(32 * m)) && (end_address <= MEMBER_BASE + 17'(32 * m + 2))) begin
        range_mapped = 1'b1;
      end
      if (({1'b0, start_address} >= MEMBER_BASE + 17'(32 * m + 8)) && (end_address <= MEMBER_BASE + 17'(32 * m + 20))) begin
        range_mapped = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packet state machine
  // ---------------------------------------------------------------------------

  logic read_last;

  assign read_last     = remaining == 9'd1;
  assign response_done = (state == RESPOND) & cfg_out_valid & cfg_out_ready & cfg_out_last;
  assign idle          = ~packet_open & ~packet_arriving & ~(|member_write);

  always_comb begin
    case (state)
      HEADER:     pop = head_valid;
      WRITE_DATA: pop = head_valid & (~table_request | table_taken);
      READ_COUNT: pop = head_valid;
      DRAIN:      pop = head_valid;
      default:    pop = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= HEADER;
      tag                <= 8'd0;
      address            <= 16'd0;
      start_address      <= 16'd0;
      end_address        <= 17'd0;
      word_count         <= 16'd0;
      remaining          <= 9'd0;
      error              <= 1'b0;
      packet_open        <= 1'b0;
      full_table         <= 1'b0;
      control_write      <= 1'b0;
      member_write       <= 4'd0;
      write_offset       <= 5'd0;
      write_data         <= 32'd0;
      table_request      <= 1'b0;
      table_write        <= 1'b0;
      table_address      <= 8'd0;
      table_write_data   <= 32'd0;
      table_complete_set <= 1'b0;
      cfg_out_valid      <= 1'b0;
      cfg_out_data       <= 32'd0;
      cfg_out_last       <= 1'b0;
    end else begin
      control_write      <= 1'b0;
      member_write       <= 4'd0;
      table_complete_set <= 1'b0;

      if (table_taken) begin
        table_request <= 1'b0;
      end

      if (cfg_out_valid & cfg_out_ready) begin
        cfg_out_valid <= 1'b0;
      end

      case (state)

        // Header word
        HEADER: begin
          if (pop) begin
            tag           <= head_data[27:20];
            address       <= head_data[15:0];
            start_address <= head_data[15:0];
            word_count    <= 16'd0;
            error         <= 1'b0;
            packet_open   <= ~head_last;
            if (head_last) begin
              cfg_out_valid <= 1'b1;
              cfg_out_data  <= response_word(OPCODE_REJECT, 1'b1, head_data[27:20], 16'd0);
              cfg_out_last  <= 1'b1;
              state         <= RESPOND;
            end else if (head_data[31:30] == OPCODE_WRITE) begin
              state <= WRITE_DATA;
            end else if (head_data[31:30] == OPCODE_READ) begin
              state <= READ_COUNT;
            end else begin
              state <= DRAIN;
            end
          end
        end

        // Write data words
        WRITE_DATA: begin
          if (pop) begin
            address    <= address + 16'd1;
            word_count <= word_count + 16'd1;

            if (!address_mapped) begin
              error <= 1'b1;
            end

            // A pending swap owns the standby table, so its entries are refused
            if (is_table & swap_pending) begin
              error <= 1'b1;
            end else if (address_writable & is_table) begin
              table_request    <= 1'b1;
              table_write      <= 1'b1;
              table_address    <= address[7:0];
              table_write_data <= head_data;
            end else if (address_writable) begin
              control_write <= is_global;
              member_write  <= member_select;
              write_offset  <= address_offset;
              write_data    <= head_data;
            end

            if (head_last) begin
              packet_open <= 1'b0;
              full_table  <= (start_address == TABLE_BASE) & (word_count == 16'd255) & ~error & ~swap_pending;
              state       <= WRITE_FINISH;
            end
          end
        end

        // Write response after the last table write has been taken
        WRITE_FINISH: begin
          if (!table_request) begin
            table_complete_set <= full_table;
            cfg_out_valid      <= 1'b1;
            cfg_out_data       <= response_word(OPCODE_WRITE, error, tag, word_count);
            cfg_out_last       <= 1'b1;
            state              <= RESPOND;
          end
        end

        // Read count word
        READ_COUNT: begin
          if (pop) begin
            remaining   <= head_data[8:0];
            end_address <= {1'b0, address} + {8'd0, head_data[8:0]} - 17'd1;
            if (!head_last) begin
              state <= DRAIN;
            end else begin
              packet_open <= 1'b0;
              if ((head_data[8:0] == 9'd0) || (head_data[8:0] > 9'd256)) begin
                cfg_out_valid <= 1'b1;
                cfg_out_data  <= response_word(OPCODE_REJECT, 1'b1, tag, 16'd0);
                cfg_out_last  <= 1'b1;
                state         <= RESPOND;
              end else begin
                state <= READ_CHECK;
              end
            end
          end
        end

        READ_CHECK: begin
          error <= ~range_mapped;
          state <= READ_HEADER;
        end

        READ_HEADER: begin
          cfg_out_valid <= 1'b1;
          cfg_out_data  <= response_word(OPCODE_READ, error, tag, {7'd0, remaining});
          cfg_out_last  <= 1'b0;
          state         <= READ_FETCH;
        end

        // Read data words, one register at a time
        READ_FETCH: begin
          if (!cfg_out_valid) begin
            if (is_table) begin
              table_request <= 1'b1;
              table_write   <= 1'b0;
              table_address <= address[7:0];
              state         <= READ_TABLE;
            end else begin
              cfg_out_valid <= 1'b1;
              cfg_out_data  <= register_value;
              cfg_out_last  <= read_last;
              address       <= address + 16'd1;
              remaining     <= remaining - 9'd1;
              if (read_last) begin
                state <= RESPOND;
              end
            end
          end
        end

        READ_TABLE: begin
          if (table_done) begin
            cfg_out_valid <= 1'b1;
            cfg_out_data  <= table_read_data;
            cfg_out_last  <= read_last;
            address       <= address + 16'd1;
            remaining     <= remaining - 9'd1;
            if (read_last) begin
              state <= RESPOND;
            end else begin
              state <= READ_FETCH;
            end
          end
        end

        // Rejected packet, consumed up to its last word
        DRAIN: begin
          if (pop & head_last) begin
            packet_open   <= 1'b0;
            cfg_out_valid <= 1'b1;
            cfg_out_data  <= response_word(OPCODE_REJECT, 1'b1, tag, 16'd0);
            cfg_out_last  <= 1'b1;
            state         <= RESPOND;
          end
        end

        RESPOND: begin
          if (response_done) begin
            state <= HEADER;
          end
        end

        default: begin
          state <= HEADER;
        end

      endcase
    end
  end

endmodule

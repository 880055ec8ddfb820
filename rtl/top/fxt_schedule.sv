// ---------------------------------------------------------------------------
// fxt_schedule.sv  Active and standby schedule tables with swap
// ---------------------------------------------------------------------------

module fxt_schedule (
  input  logic        clk,
  input  logic        rst,

  input  logic        pull_valid,
  input  logic [7:0]  pull_entry,
  input  logic        pull_multiframe_start,
  output logic [31:0] entry_word,
  output logic        entry_table_valid,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_write_data,
  output logic        table_taken,
  output logic        table_done,
  output logic [31:0] table_read_data,
  input  logic        table_complete_set,
  input  logic        swap_request,

  output logic        active_table,
  output logic        active_valid,
  output logic        swap_pending,
  output logic        standby_complete,
  output logic [3:0]  active_named
);

  function automatic logic [3:0] entry_members(input logic [31:0] entry);
    logic [3:0] members;
    members = 4'd0;
    if (entry[0]) begin
      members[entry[2:1]] = 1'b1;
    end
    if (entry[4]) begin
      members[entry[6:5]] = 1'b1;
    end
    return members;
  endfunction

  logic [1:0]       complete;
  logic [1:0][3:0]  member_mask;
  logic [3:0]       load_mask;
  logic             swap_now;
  logic             read_table;
  logic             standby_table;
  logic             read_table_stage2;
  logic             engine_table_stage2;
  logic [1:0]       ram_enable;
  logic [1:0]       ram_write;
  logic [1:0][7:0]  ram_address;
  logic [1:0][31:0] ram_read_data;

  // ---------------------------------------------------------------------------
  // Table ports
  // ---------------------------------------------------------------------------

  // The swap and an engine access never share a cycle, so the pull read and
  // the engine access always fall on different tables.
  assign swap_now      = pull_valid & pull_multiframe_start & swap_pending;
  assign read_table    = active_table ^ swap_now;
  assign standby_table = ~active_table;
  assign table_taken   = table_request & ~swap_now;

  for (genvar t = 0; t < 2; t++) begin : gen_table
    logic pull_select;
    logic engine_select;

    assign pull_select    = pull_valid & (read_table == t[0]);
    assign engine_select  = table_taken & (standby_table == t[0]);
    assign ram_enable[t]  = pull_select | engine_select;
    assign ram_write[t]   = engine_select & table_write;
    assign ram_address[t] = engine_select ? table_address : pull_entry;

    fxt_ram_256x32 u_table (
      .clk          (clk),
      .enable       (ram_enable[t]),
      .write_enable (ram_write[t]),
      .address      (ram_address[t]),
      .write_data   (table_write_data),
      .read_data    (ram_read_data[t])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_table_stage2   <= 1'b0;
      entry_table_valid   <= 1'b0;
      engine_table_stage2 <= 1'b0;
      table_done          <= 1'b0;
    end else begin
      read_table_stage2   <= read_table;
      entry_table_valid   <= active_valid | swap_now;
      engine_table_stage2 <= standby_table;
      table_done          <= table_taken & ~table_write;
    end
  end

  assign entry_word      = ram_read_data[read_table_stage2];
  assign table_read_data = ram_read_data[engine_table_stage2];

  // ---------------------------------------------------------------------------
  // Table flags and swap
  // ---------------------------------------------------------------------------

  logic table_write_taken;

  assign table_write_taken = table_taken & table_write;
  assign standby_complete  = complete[standby_table];
  assign active_named      = member_mask[active_table] & {4{active_valid}};

  always_ff @(posedge clk) begin
    if (rst) begin
      complete     <= 2'b00;
      member_mask  <= '0;
      load_mask    <= 4'd0;
      active_table <= 1'b0;
      active_valid <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (swap_now) begin
        active_table <= ~active_table;
        active_valid <= 1'b1;
        swap_pending <= 1'b0;
      end else if (swap_request & standby_complete) begin
        swap_pending <= 1'b1;
      end

      if (table_write_taken) begin
        complete[standby_table] <= 1'b0;
        if (table_address == 8'd0) begin
          load_mask <= entry_members(table_write_data);
        end else begin
          load_mask <= load_mask | entry_members(table_write_data);
        end
      end else if (table_complete_set) begin
        complete[standby_table]    <= 1'b1;
        member_mask[standby_table] <= load_mask;
      end
    end
  end

endmodule

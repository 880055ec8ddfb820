// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test through every scan chain
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PORTS        = 38;
  localparam int MAX_LENGTH   = 1000;
  localparam int WALK_START   = MAX_LENGTH;
  localparam int RANDOM       = 1200;
  localparam int RANDOM_START = WALK_START + 64;
  localparam int CYCLES       = RANDOM_START + RANDOM + MAX_LENGTH;

  // Clocks and static controls
  logic       core_clk   = 1'b0;
  logic [3:0] rx_clk     = '0;
  logic       core_rst_n = 1'b1;
  logic [3:0] rx_rst_n   = '1;
  logic       scan_en    = 1'b1;

  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  always #5 core_clk = ~core_clk;
  always #5 rx_clk   = ~rx_clk;

  gimli_fxt dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rx_clk0           (rx_clk[0]),
    .rx_rst_n0         (rx_rst_n[0]),
    .rx_valid0         (1'b0),
    .rx_data0          ('0),
    .rx_clk1           (rx_clk[1]),
    .rx_rst_n1         (rx_rst_n[1]),
    .rx_valid1         (1'b0),
    .rx_data1          ('0),
    .rx_clk2           (rx_clk[2]),
    .rx_rst_n2         (rx_rst_n[2]),
    .rx_valid2         (1'b0),
    .rx_data2          ('0),
    .rx_clk3           (rx_clk[3]),
    .rx_rst_n3         (rx_rst_n[3]),
    .rx_valid3         (1'b0),
    .rx_data3          ('0),
    .line_pull         (1'b0),
    .line_valid        (),
    .line_data         (),
    .line_tag          (),
    .line_count_valid  (),
    .line_count_member (),
    .line_count_good   (),
    .line_count_data   (),
    .cfg_in_valid      (1'b0),
    .cfg_in_ready      (),
    .cfg_in_data       ('0),
    .cfg_in_last       (1'b0),
    .cfg_out_valid     (),
    .cfg_out_ready     (1'b1),
    .cfg_out_data      (),
    .cfg_out_last      (),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  int               chain_length [PORTS];
  logic [PORTS-1:0] stimulus [CYCLES];
  logic [PORTS-1:0] observed [CYCLES];

  // Chain lengths from the stitch reports
  task automatic read_chains();
    string  path;
    int     file;
    int     port;
    int     length;
    int     found;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", path);
      $fatal(1);
    end
    foreach (chain_length[p]) chain_length[p] = 0;
    found = 0;
    while ($fscanf(file, "%d %d", port, length) == 2) begin
      if (port < 0 || port >= PORTS || length < 1 || length > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: bad chain entry %0d %0d in %s", port, length, path);
        $fatal(1);
      end
      chain_length[port] = length;
      found++;
    end
    $fclose(file);
    foreach (chain_length[p]) begin
      if (chain_length[p] == 0) begin
        $display("SCAN SHIFT FAIL: scan_in[%0d] has no chain in %s", p, path);
        $fatal(1);
      end
    end
    if (found != PORTS) begin
      $display("SCAN SHIFT FAIL: %0d chain entries in %s, expected %0d", found, path, PORTS);
      $fatal(1);
    end
  endtask

  // Zeros, a one walking across the ports, then random words
  task automatic build_stimulus();
    logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;
    for (int c = 0; c < CYCLES; c++) begin
      stimulus[c] = '0;
      if (c >= WALK_START && c < WALK_START + PORTS) begin
        stimulus[c][c - WALK_START] = 1'b1;
      end
      if (c >= RANDOM_START && c < RANDOM_START + RANDOM) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
        stimulus[c] = state[PORTS-1:0];
      end
    end
  endtask

  function automatic string chain_name(int port);
    int    member;
    int    chain;
    string name;
    member = (port - 6) / 8;
    chain  = (port - 6) % 8;
    if (port < 6) name = $sformatf("gimli_fxt  chain %0d  core_clk", port);
    else if (chain == 7) name = $sformatf("u_member%0d  chain %0d  core_clk", member, chain);
    else name = $sformatf("u_member%0d  chain %0d  rx_clk%0d", member, chain, member);
    while (name.len() < 28) name = {name, " "};
    return name;
  endfunction

  // Shift
  initial begin
    int failed;
    read_chains();
    build_stimulus();

    scan_in = stimulus[0];
    for (int c = 0; c < CYCLES; c++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      observed[c] = scan_out;
      if (c + 1 < CYCLES) scan_in = stimulus[c + 1];
    end

    // Check each chain
    failed = 0;
    for (int p = 0; p < PORTS; p++) begin
      int   length;
      logic inverted;
      logic measured_inverted;
      int   measured;
      int   mismatches;
      int   first_mismatch;
      bit   pass;

      length = chain_length[p];
      // Every scan flop is an SDFH with QN alone, so each one inverts
      inverted = length[0];

      // A bit entering on the rising edge of cycle c shows on scan_out after
      // that of cycle c + length - 1.
      measured_inverted = observed[WALK_START - 1][p];
      measured = 0;
      for (int c = WALK_START; c < RANDOM_START + MAX_LENGTH; c++) begin
        if (observed[c][p] != measured_inverted) begin
          measured = c - (WALK_START + p) + 1;
          break;
        end
      end

      mismatches = 0;
      first_mismatch = -1;
      for (int c = length - 1; c < CYCLES; c++) begin
        if (observed[c][p] != (stimulus[c - length + 1][p] ^ inverted)) begin
          if (mismatches == 0) first_mismatch = c;
          mismatches++;
        end
      end

      pass = measured == length && measured_inverted == inverted && mismatches == 0;
      if (!pass) failed++;
      $display("scan_in[%2d]  %s  flops %3d  measured %3d  %s  mismatches %4d  %s",
               p, chain_name(p), length, measured,
               measured_inverted ? "inverted" : "direct  ", mismatches,
               pass ? "PASS" : $sformatf("FAIL (first at cycle %0d)", first_mismatch));
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS  %0d chains, %0d cycles", PORTS, CYCLES);
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL  %0d of %0d chains", failed, PORTS);
      $fatal(1);
    end
  end

endmodule

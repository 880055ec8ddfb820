// ---------------------------------------------------------------------------
// gimli_fxt.sv  FlexE group transport block, top level
// ---------------------------------------------------------------------------

module gimli_fxt (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic          rx_clk0,
  input  logic          rx_rst_n0,
  input  logic          rx_valid0,
  input  logic [527:0]  rx_data0,
  input  logic          rx_clk1,
  input  logic          rx_rst_n1,
  input  logic          rx_valid1,
  input  logic [527:0]  rx_data1,
  input  logic          rx_clk2,
  input  logic          rx_rst_n2,
  input  logic          rx_valid2,
  input  logic [527:0]  rx_data2,
  input  logic          rx_clk3,
  input  logic          rx_rst_n3,
  input  logic          rx_valid3,
  input  logic [527:0]  rx_data3,

  input  logic          line_pull,
  output logic          line_valid,
  output logic [1055:0] line_data,
  output logic [85:0]   line_tag,
  output logic          line_count_valid,
  output logic [1:0]    line_count_member,
  output logic          line_count_good,
  output logic [127:0]  line_count_data,

  input  logic          cfg_in_valid,
  output logic          cfg_in_ready,
  input  logic [31:0]   cfg_in_data,
  input  logic          cfg_in_last,
  output logic          cfg_out_valid,
  input  logic          cfg_out_ready,
  output logic [31:0]   cfg_out_data,
  output logic          cfg_out_last,

  input  logic          scan_en,
  input  logic [37:0]   scan_in,
  output wire  [37:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic core_rst;

  fxt_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in    (core_rst_n),
    .rst_out     (core_rst),
    .rst_n_async ()
  );

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic [3:0] member_gate_enable;
  logic       merge_gate_enable;
  logic [3:0] member_clk;
  logic       merge_clk;

  fxt_clock_gate u_member_gate0 (
    .clk         (core_clk),
    .enable      (member_gate_enable[0]),
    .test_enable (scan_en),
    .gclk        (member_clk[0])
  );

  fxt_clock_gate u_member_gate1 (
    .clk         (core_clk),
    .enable      (member_gate_enable[1]),
    .test_enable (scan_en),
    .gclk        (member_clk[1])
  );

  fxt_clock_gate u_member_gate2 (
    .clk         (core_clk),
    .enable      (member_gate_enable[2]),
    .test_enable (scan_en),
    .gclk        (member_clk[2])
  );

  fxt_clock_gate u_member_gate3 (
    .clk         (core_clk),
    .enable      (member_gate_enable[3]),
    .test_enable (scan_en),
    .gclk        (member_clk[3])
  );

  fxt_clock_gate u_merge_gate (
    .clk         (core_clk),
    .enable      (merge_gate_enable),
    .test_enable (scan_en),
    .gclk        (merge_clk)
  );

  // ---------------------------------------------------------------------------
  // Partition signals
  // ---------------------------------------------------------------------------

  logic [3:0]          rd_run;
  logic [3:0]          rd_req;
  logic [3:0]          rd_present;
  logic [3:0][527:0]   rd_data;
  logic [3:0][39:0]    rd_tag;
  logic [3:0]          cnt_req;
  logic [3:0]          cnt_ack;
  logic [3:0][111:0]   cnt_data;
  logic [3:0]          cfg_req;
  logic [3:0]          cfg_ack;
  logic [3:0][159:0]   cfg_slot_map;
  logic [3:0][9:0]     cfg_reps;
  logic [3:0][5:0]     cfg_start_level;
  logic [3:0][5:0]     cfg_alarm_level;
  logic [3:0]          sts_ready;
  logic [3:0]          sts_clk_toggle;
  logic [3:0][3:0]     sts_oh_lock;
  logic [3:0][3:0]     sts_mf_lock;
  logic [3:0][3:0]     sts_cal;
  logic [3:0][31:0]    sts_crc_gray;
  logic [3:0][7:0]     sts_ovf_gray;
  logic [3:0][6:0]     sts_level;
  logic [3:0]          sts_alarm;
  logic [3:0][15:0]    sts_empty_count;

  assign scan_out[5:0] = '0;

  // ---------------------------------------------------------------------------
  // Member partitions
  // ---------------------------------------------------------------------------

  fxt_member u_member0 (
    .rx_clk          (rx_clk0),
    .rx_rst_n        (rx_rst_n0),
    .rx_valid        (rx_valid0),
    .rx_data         (rx_data0),
    .core_clk        (member_clk[0]),
    .core_rst_n      (core_rst_n),
    .rd_run          (rd_run[0]),
    .rd_req          (rd_req[0]),
    .rd_present      (rd_present[0]),
    .rd_data         (rd_data[0]),
    .rd_tag          (rd_tag[0]),
    .cnt_req         (cnt_req[0]),
    .cnt_ack         (cnt_ack[0]),
    .cnt_data        (cnt_data[0]),
    .cfg_req         (cfg_req[0]),
    .cfg_ack         (cfg_ack[0]),
    .cfg_slot_map    (cfg_slot_map[0]),
    .cfg_reps        (cfg_reps[0]),
    .cfg_start_level (cfg_start_level[0]),
    .cfg_alarm_level (cfg_alarm_level[0]),
    .sts_ready       (sts_ready[0]),
    .sts_clk_toggle  (sts_clk_toggle[0]),
    .sts_oh_lock     (sts_oh_lock[0]),
    .sts_mf_lock     (sts_mf_lock[0]),
    .sts_cal         (sts_cal[0]),
    .sts_crc_gray    (sts_crc_gray[0]),
    .sts_ovf_gray    (sts_ovf_gray[0]),
    .sts_level       (sts_level[0]),
    .sts_alarm       (sts_alarm[0]),
    .sts_empty_count (sts_empty_count[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:6]),
    .scan_out        (scan_out[13:6])
  );

  fxt_member u_member1 (
    .rx_clk          (rx_clk1),
    .rx_rst_n        (rx_rst_n1),
    .rx_valid        (rx_valid1),
    .rx_data         (rx_data1),
    .core_clk        (member_clk[1]),
    .core_rst_n      (core_rst_n),
    .rd_run          (rd_run[1]),
    .rd_req          (rd_req[1]),
    .rd_present      (rd_present[1]),
    .rd_data         (rd_data[1]),
    .rd_tag          (rd_tag[1]),
    .cnt_req         (cnt_req[1]),
    .cnt_ack         (cnt_ack[1]),
    .cnt_data        (cnt_data[1]),
    .cfg_req         (cfg_req[1]),
    .cfg_ack         (cfg_ack[1]),
    .cfg_slot_map    (cfg_slot_map[1]),
    .cfg_reps        (cfg_reps[1]),
    .cfg_start_level (cfg_start_level[1]),
    .cfg_alarm_level (cfg_alarm_level[1]),
    .sts_ready       (sts_ready[1]),
    .sts_clk_toggle  (sts_clk_toggle[1]),
    .sts_oh_lock     (sts_oh_lock[1]),
    .sts_mf_lock     (sts_mf_lock[1]),
    .sts_cal         (sts_cal[1]),
    .sts_crc_gray    (sts_crc_gray[1]),
    .sts_ovf_gray    (sts_ovf_gray[1]),
    .sts_level       (sts_level[1]),
    .sts_alarm       (sts_alarm[1]),
    .sts_empty_count (sts_empty_count[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[21:14]),
    .scan_out        (scan_out[21:14])
  );

  fxt_member u_member2 (
    .rx_clk          (rx_clk2),
    .rx_rst_n        (rx_rst_n2),
    .rx_valid        (rx_valid2),
    .rx_data         (rx_data2),
    .core_clk        (member_clk[2]),
    .core_rst_n      (core_rst_n),
    .rd_run          (rd_run[2]),
    .rd_req          (rd_req[2]),
    .rd_present      (rd_present[2]),
    .rd_data         (rd_data[2]),
    .rd_tag          (rd_tag[2]),
    .cnt_req         (cnt_req[2]),
    .cnt_ack         (cnt_ack[2]),
    .cnt_data        (cnt_data[2]),
    .cfg_req         (cfg_req[2]),
    .cfg_ack         (cfg_ack[2]),
    .cfg_slot_map    (cfg_slot_map[2]),
    .cfg_reps        (cfg_reps[2]),
    .cfg_start_level (cfg_start_level[2]),
    .cfg_alarm_level (cfg_alarm_level[2]),
    .sts_ready       (sts_ready[2]),
    .sts_clk_toggle  (sts_clk_toggle[2]),
    .sts_oh_lock     (sts_oh_lock[2]),
    .sts_mf_lock     (sts_mf_lock[2]),
    .sts_cal         (sts_cal[2]),
    .sts_crc_gray    (sts_crc_gray[2]),
    .sts_ovf_gray    (sts_ovf_gray[2]),
    .sts_level       (sts_level[2]),
    .sts_alarm       (sts_alarm[2]),
    .sts_empty_count (sts_empty_count[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[29:22]),
    .scan_out        (scan_out[29:22])
  );

  fxt_member u_member3 (
    .rx_clk          (rx_clk3),
    .rx_rst_n        (rx_rst_n3),
    .rx_valid        (rx_valid3),
    .rx_data         (rx_data3),
    .core_clk        (member_clk[3]),
    .core_rst_n      (core_rst_n),
    .rd_run          (rd_run[3]),
    .rd_req          (rd_req[3]),
    .rd_present      (rd_present[3]),
    .rd_data         (rd_data[3]),
    .rd_tag          (rd_tag[3]),
    .cnt_req         (cnt_req[3]),
    .cnt_ack         (cnt_ack[3]),
    .cnt_data        (cnt_data[3]),
    .cfg_req         (cfg_req[3]),
    .cfg_ack         (cfg_ack[3]),
    .cfg_slot_map    (cfg_slot_map[3]),
    .cfg_reps        (cfg_reps[3]),
    .cfg_start_level (cfg_start_level[3]),
    .cfg_alarm_level (cfg_alarm_level[3]),
    .sts_ready       (sts_ready[3]),
    .sts_clk_toggle  (sts_clk_toggle[3]),
    .sts_oh_lock     (sts_oh_lock[3]),
    .sts_mf_lock     (sts_mf_lock[3]),
    .sts_cal         (sts_cal[3]),
    .sts_crc_gray    (sts_crc_gray[3]),
    .sts_ovf_gray    (sts_ovf_gray[3]),
    .sts_level       (sts_level[3]),
    .sts_alarm       (sts_alarm[3]),
    .sts_empty_count (sts_empty_count[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[37:30]),
    .scan_out        (scan_out[37:30])
  );

  // ---------------------------------------------------------------------------
  // Configuration engine
  // ---------------------------------------------------------------------------

  logic              control_write;
  logic [3:0]        member_write;
  logic [4:0]        write_offset;
  logic [31:0]       write_data;
  logic [4:0]        read_offset;
  logic [3:0][31:0]  member_read_data;
  logic [15:0]       global_status;
  logic              engine_idle;
  logic              table_request;
  logic              table_write;
  logic [7:0]        table_address;
  logic [31:0]       table_write_data;
  logic              table_taken;
  logic              table_done;
  logic [31:0]       table_read_data;
  logic              table_complete_set;
  logic              swap_request;
  logic              active_table;
  logic              active_valid;
  logic              swap_pending;
  logic              standby_complete;
  logic [3:0]        active_named;
  logic [15:0]       frame_count;
  logic [3:0]        enabled;
  logic [3:0]        clock_lost;
  logic [3:0]        commit_pending;
  logic [3:0]        disturbed;

  assign swap_request = control_write & (write_offset == 5'd1) & write_data[0];

  assign global_status = {
    member_gate_enable,
    commit_pending,
    clock_lost,
    standby_complete,
    active_valid,
    swap_pending,
    active_table
  };

  fxt_cfg_engine u_cfg_engine (
    .clk                (core_clk),
    .rst                (core_rst),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_last        (cfg_in_last),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_ready      (cfg_out_ready),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_last       (cfg_out_last),
    .control_write      (control_write),
    .member_write       (member_write),
    .write_offset       (write_offset),
    .write_data         (write_data),
    .read_offset        (read_offset),
    .member_read_data   (member_read_data),
    .swap_pending       (swap_pending),
    .global_status      (global_status),
    .frame_count        (frame_count),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_taken        (table_taken),
    .table_done         (table_done),
    .table_read_data    (table_read_data),
    .table_complete_set (table_complete_set),
    .idle               (engine_idle)
  );

  // ---------------------------------------------------------------------------
  // Member registers
  // ---------------------------------------------------------------------------

  logic frame_boundary;

  for (genvar m = 0; m < 4; m++) begin : gen_member_regs
    fxt_member_regs u_member_regs (
      .clk             (core_clk),
      .rst             (core_rst),
      .write_enable    (member_write[m]),
      .write_offset    (write_offset),
      .write_data      (write_data),
      .read_offset     (read_offset),
      .read_data       (member_read_data[m]),
      .engine_idle     (engine_idle),
      .active_named    (active_named[m]),
      .frame_boundary  (frame_boundary),
      .rd_run          (rd_run[m]),
      .cfg_req         (cfg_req[m]),
      .cfg_ack         (cfg_ack[m]),
      .cfg_slot_map    (cfg_slot_map[m]),
      .cfg_reps        (cfg_reps[m]),
      .cfg_start_level (cfg_start_level[m]),
      .cfg_alarm_level (cfg_alarm_level[m]),
      .sts_ready       (sts_ready[m]),
      .sts_clk_toggle  (sts_clk_toggle[m]),
      .sts_oh_lock     (sts_oh_lock[m]),
      .sts_mf_lock     (sts_mf_lock[m]),
      .sts_cal         (sts_cal[m]),
      .sts_crc_gray    (sts_crc_gray[m]),
      .sts_ovf_gray    (sts_ovf_gray[m]),
      .sts_level       (sts_level[m]),
      .sts_alarm       (sts_alarm[m]),
      .sts_empty_count (sts_empty_count[m]),
      .enabled         (enabled[m]),
      .clock_lost      (clock_lost[m]),
      .commit_pending  (commit_pending[m]),
      .disturbed       (disturbed[m])
    );
  end

  // ---------------------------------------------------------------------------
  // Schedule tables and pull pipeline
  // ---------------------------------------------------------------------------

  logic        pull_valid;
  logic [7:0]  pull_entry;
  logic        pull_multiframe_start;
  logic [31:0] entry_word;
  logic        entry_table_valid;
  logic [3:0]  select_half0;
  logic [3:0]  select_half1;
  logic        merge_valid;
  logic        pipeline_busy;

  fxt_schedule u_schedule (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .pull_valid            (pull_valid),
    .pull_entry            (pull_entry),
    .pull_multiframe_start (pull_multiframe_start),
    .entry_word            (entry_word),
    .entry_table_valid     (entry_table_valid),
    .table_request         (table_request),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .table_taken           (table_taken),
    .table_done            (table_done),
    .table_read_data       (table_read_data),
    .table_complete_set    (table_complete_set),
    .swap_request          (swap_request),
    .active_table          (active_table),
    .active_valid          (active_valid),
    .swap_pending          (swap_pending),
    .standby_complete      (standby_complete),
    .active_named          (active_named)
  );

  fxt_pull_pipe u_pull_pipe (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .line_pull             (line_pull),
    .pull_valid            (pull_valid),
    .pull_entry            (pull_entry),
    .pull_multiframe_start (pull_multiframe_start),
    .entry_word            (entry_word),
    .entry_table_valid     (entry_table_valid),
    .read_enable           (rd_run),
    .rd_req                (rd_req),
    .frame_boundary        (frame_boundary),
    .frame_count           (frame_count),
    .select_half0          (select_half0),
    .select_half1          (select_half1),
    .merge_valid           (merge_valid),
    .pipeline_busy         (pipeline_busy)
  );

  // ---------------------------------------------------------------------------
  // Line merge and count words
  // ---------------------------------------------------------------------------

  fxt_line_merge u_line_merge (
    .clk          (core_clk),
    .merge_clk    (merge_clk),
    .rst          (core_rst),
    .merge_valid  (merge_valid),
    .select_half0 (select_half0),
    .select_half1 (select_half1),
    .rd_present   (rd_present),
    .rd_data      (rd_data),
    .rd_tag       (rd_tag),
    .line_valid   (line_valid),
    .line_data    (line_data),
    .line_tag     (line_tag)
  );

  fxt_count_words u_count_words (
    .clk               (core_clk),
    .rst               (core_rst),
    .frame_boundary    (frame_boundary),
    .enabled           (enabled),
    .disturbed         (disturbed),
    .cnt_req           (cnt_req),
    .cnt_ack           (cnt_ack),
    .cnt_data          (cnt_data),
    .line_count_valid  (line_count_valid),
    .line_count_member (line_count_member),
    .line_count_good   (line_count_good),
    .line_count_data   (line_count_data)
  );

  // ---------------------------------------------------------------------------
  // Gate enables
  // ---------------------------------------------------------------------------

  fxt_gate_ctrl u_gate_ctrl (
    .clk                (core_clk),
    .rst                (core_rst),
    .enabled            (enabled),
    .active_named       (active_named),
    .rd_req             (rd_req),
    .pipeline_busy      (pipeline_busy),
    .member_gate_enable (member_gate_enable),
    .merge_gate_enable  (merge_gate_enable)
  );

endmodule

// ---------------------------------------------------------------------------
// fxt_member.sv  Member partition assembly
// ---------------------------------------------------------------------------

module fxt_member #(
  parameter int TRACKERS = 2
) (
  // West, member PHY
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_valid,
  input  logic [527:0] rx_data,

  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Read request and word
  input  logic         rd_run,
  input  logic         rd_req,
  output logic         rd_present,
  output logic [527:0] rd_data,
  output logic [39:0]  rd_tag,

  // Count snapshot
  input  logic         cnt_req,
  output logic         cnt_ack,
  output logic [111:0] cnt_data,

  // Configuration
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic [159:0] cfg_slot_map,
  input  logic [9:0]   cfg_reps,
  input  logic [5:0]   cfg_start_level,
  input  logic [5:0]   cfg_alarm_level,

  // Status
  output logic         sts_ready,
  output logic         sts_clk_toggle,
  output logic [3:0]   sts_oh_lock,
  output logic [3:0]   sts_mf_lock,
  output logic [3:0]   sts_cal,
  output logic [31:0]  sts_crc_gray,
  output logic [7:0]   sts_ovf_gray,
  output logic [6:0]   sts_level,
  output logic         sts_alarm,
  output logic [15:0]  sts_empty_count,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         rx_rst;
  logic         rx_rst_n_async;
  logic         core_rst;
  logic         member_rst_core;
  logic         read_rst;

  logic         in_valid;
  logic [527:0] in_data;
  logic [2:0]   toggle_count;

  logic         cfg_req_rx;
  logic         cnt_req_rx;
  logic [159:0] slot_map;
  logic [9:0]   reps;
  logic         reps_load;

  logic         trk_valid;
  logic [527:0] trk_data;
  logic [7:0]   trk_lock;
  logic [7:0]   trk_oh;
  logic [15:0]  trk_inst;
  logic [127:0] trk_pos;

  logic         flt_valid;
  logic [7:0]   flt_keep;
  logic [527:0] flt_data;
  logic [31:0]  flt_tag;
  logic [127:0] flt_pos;

  logic         pk_valid;
  logic [527:0] pk_data;
  logic [31:0]  pk_tag;
  logic [15:0]  pk_pos;

  logic [6:0]   write_pointer_gray;
  logic [6:0]   write_pointer_gray_core;
  logic         write_ready;
  logic         write_ready_core;
  logic [6:0]   read_pointer_gray;
  logic [6:0]   read_pointer_gray_rx;

  logic         ram_write_enable;
  logic [5:0]   ram_write_address;
  logic [575:0] ram_write_data;
  logic         ram_read_enable;
  logic [5:0]   ram_read_address;
  logic [575:0] ram_read_data;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  fxt_reset_sync u_rx_reset (
    .clk         (rx_clk),
    .rst_n_in    (rx_rst_n),
    .rst_out     (rx_rst),
    .rst_n_async (rx_rst_n_async)
  );

  fxt_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_in    (core_rst_n),
    .rst_out     (core_rst),
    .rst_n_async ()
  );

  // The read side also resets with the member, and takes that reset through
  // its own synchronizer so that it works while rx_clk is stopped.
  fxt_reset_sync u_member_reset_core (
    .clk         (core_clk),
    .rst_n_in    (rx_rst_n),
    .rst_out     (member_rst_core),
    .rst_n_async ()
  );

  assign read_rst = core_rst || member_rst_core;

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------

  fxt_sync #(
    .WIDTH (1)
  ) u_sync_cfg_req (
    .clk (rx_clk),
    .d   (cfg_req),
    .q   (cfg_req_rx)
  );

  fxt_sync #(
    .WIDTH (1)
  ) u_sync_cnt_req (
    .clk (rx_clk),
    .d   (cnt_req),
    .q   (cnt_req_rx)
  );

  fxt_sync #(
    .WIDTH (7)
  ) u_sync_read_pointer (
    .clk (rx_clk),
    .d   (read_pointer_gray),
    .q   (read_pointer_gray_rx)
  );

  fxt_sync #(
    .WIDTH (7)
  ) u_sync_write_pointer (
    .clk (core_clk),
    .d   (write_pointer_gray),
    .q   (write_pointer_gray_core)
  );

  fxt_sync #(
    .WIDTH (1)
  ) u_sync_ready (
    .clk (core_clk),
    .d   (write_ready),
    .q   (write_ready_core)
  );

  // ---------------------------------------------------------------------------
  // Input register and clock toggle
  // ---------------------------------------------------------------------------

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      in_valid <= 1'b0;
      in_data  <= '0;
    end else begin
      in_valid <= rx_valid;
      in_data  <= rx_data;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      toggle_count <= '0;
    end else begin
      toggle_count <= toggle_count + 3'd1;
    end
  end

  assign sts_clk_toggle = toggle_count[2];

  // ---------------------------------------------------------------------------
  // Configuration commit
  // ---------------------------------------------------------------------------

  fxt_config_rx u_config_rx (
    .clk          (rx_clk),
    .rst          (rx_rst),
    .cfg_req      (cfg_req_rx),
    .cfg_slot_map (cfg_slot_map),
    .cfg_reps     (cfg_reps),
    .cfg_ack      (cfg_ack),
    .slot_map     (slot_map),
    .reps         (reps),
    .reps_load    (reps_load)
  );

  // ---------------------------------------------------------------------------
  // Trackers, slot filter and packer
  // ---------------------------------------------------------------------------

  fxt_tracker_bank #(
    .TRACKERS (TRACKERS)
  ) u_tracker_bank (
    .clk          (rx_clk),
    .rst          (rx_rst),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .reps         (reps),
    .reps_load    (reps_load),
    .trk_valid    (trk_valid),
    .trk_data     (trk_data),
    .trk_lock     (trk_lock),
    .trk_oh       (trk_oh),
    .trk_inst     (trk_inst),
    .trk_pos      (trk_pos),
    .sts_oh_lock  (sts_oh_lock),
    .sts_mf_lock  (sts_mf_lock),
    .sts_cal      (sts_cal),
    .sts_crc_gray (sts_crc_gray)
  );

  fxt_slot_filter u_slot_filter (
    .clk       (rx_clk),
    .rst       (rx_rst),
    .trk_valid (trk_valid),
    .trk_data  (trk_data),
    .trk_lock  (trk_lock),
    .trk_oh    (trk_oh),
    .trk_inst  (trk_inst),
    .trk_pos   (trk_pos),
    .slot_map  (slot_map),
    .flt_valid (flt_valid),
    .flt_keep  (flt_keep),
    .flt_data  (flt_data),
    .flt_tag   (flt_tag),
    .flt_pos   (flt_pos)
  );

  fxt_packer u_packer (
    .clk       (rx_clk),
    .rst       (rx_rst),
    .flt_valid (flt_valid),
    .flt_keep  (flt_keep),
    .flt_data  (flt_data),
    .flt_tag   (flt_tag),
    .flt_pos   (flt_pos),
    .pk_valid  (pk_valid),
    .pk_data   (pk_data),
    .pk_tag    (pk_tag),
    .pk_pos    (pk_pos)
  );

  // ---------------------------------------------------------------------------
  // Elastic buffer
  // ---------------------------------------------------------------------------

  fxt_eb_write u_eb_write (
    .clk                (rx_clk),
    .rst                (rx_rst),
    .rst_n_async        (rx_rst_n_async),
    .pk_valid           (pk_valid),
    .pk_data            (pk_data),
    .pk_tag             (pk_tag),
    .pk_pos             (pk_pos),
    .read_pointer_gray  (read_pointer_gray_rx),
    .write_pointer_gray (write_pointer_gray),
    .ready              (write_ready),
    .ram_write_enable   (ram_write_enable),
    .ram_write_address  (ram_write_address),
    .ram_write_data     (ram_write_data),
    .cnt_req            (cnt_req_rx),
    .cnt_ack            (cnt_ack),
    .cnt_data           (cnt_data),
    .overflow_gray      (sts_ovf_gray)
  );

  assign sts_ready = write_ready;

  fxt_buffer_ram u_buffer_ram (
    .write_clk     (rx_clk),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_clk      (core_clk),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  fxt_eb_read u_eb_read (
    .clk                (core_clk),
    .rst                (read_rst),
    .rd_run             (rd_run),
    .rd_req             (rd_req),
    .start_level        (cfg_start_level),
    .alarm_level        (cfg_alarm_level),
    .write_pointer_gray (write_pointer_gray_core),
    .write_ready        (write_ready_core),
    .read_pointer_gray  (read_pointer_gray),
    .ram_read_enable    (ram_read_enable),
    .ram_read_address   (ram_read_address),
    .ram_read_data      (ram_read_data),
    .rd_present         (rd_present),
    .rd_data            (rd_data),
    .rd_tag             (rd_tag),
    .sts_level          (sts_level),
    .sts_alarm          (sts_alarm),
    .sts_empty_count    (sts_empty_count)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule

// ---------------------------------------------------------------------------
// fxt_trk_pair.sv  Lock, position and multiframe state of a lane pair
// ---------------------------------------------------------------------------

module fxt_trk_pair (
  input  logic        clk,
  input  logic        rst,
  input  logic        stage_valid,
  input  logic        restart,
  input  logic [9:0]  last_rep,
  input  logic [1:0]  marker,
  input  logic [1:0]  cal_copy,
  input  logic [1:0]  omf,
  input  logic [3:0]  inst_field,
  output logic [1:0]  lane_lock,
  output logic [1:0]  lane_oh,
  output logic [3:0]  lane_inst,
  output logic [31:0] lane_pos,
  output logic        event_valid,
  output logic        event_second,
  output logic [1:0]  event_index,
  output logic        event_locked,
  output logic        locked,
  output logic [1:0]  instance_number,
  output logic        calendar,
  output logic        mf_lock
);

  // Bit 0 of each two-bit lane port is lane p (the earlier block of the
  // cycle) and bit 1 is lane p+4.

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    FOUND  = 2'd1,
    LOCKED = 2'd2
  } lock_state_t;

  typedef enum logic [1:0] {
    MF_IDLE = 2'd0,
    MF_SEEN = 2'd1,
    MF_EDGE = 2'd2,
    MF_LOCK = 2'd3
  } mf_state_t;

  // -- Registers ------------------------------------------------------------

  lock_state_t state;
  logic [1:0]  misses;
  logic        at_oh;
  logic [2:0]  oh_index;
  logic [4:0]  slot;
  logic [9:0]  rep;

  mf_state_t   mf_state;
  logic [4:0]  mf_index;
  logic        mf_last;
  logic        mf_miss;
  logic        mf_event;
  logic        mf_hit;
  logic        mf_omf;

  // -- Position of both blocks ----------------------------------------------

  logic       rep_last;
  logic       frame_end;
  logic       second_oh;
  logic [2:0] second_index;
  logic [4:0] second_slot;
  logic [9:0] second_rep;
  logic [9:0] rep_step;
  logic       next_at_oh;
  logic [2:0] next_index;
  logic [4:0] next_slot;
  logic [9:0] next_rep;

  assign rep_last  = rep == last_rep;
  assign frame_end = !at_oh && slot == 5'd19 && rep_last;
  assign rep_step  = rep + 10'd1;

  // Second block
  always_comb begin
    second_oh    = 1'b0;
    second_index = oh_index;
    second_slot  = slot + 5'd1;
    second_rep   = rep;

    if (at_oh) begin
      second_slot = 5'd0;
      second_rep  = 10'd0;
    end else if (frame_end) begin
      second_oh    = 1'b1;
      second_index = oh_index + 3'd1;
      second_slot  = 5'd0;
      second_rep   = 10'd0;
    end else if (slot == 5'd19) begin
      second_slot = 5'd0;
      second_rep  = rep_step;
    end
  end

  // First block of the next cycle
  always_comb begin
    next_at_oh = 1'b0;
    next_index = oh_index;
    next_slot  = slot + 5'd2;
    next_rep   = rep;

    if (at_oh) begin
      next_slot = 5'd1;
      next_rep  = 10'd0;
    end else if (slot == 5'd18 && rep_last) begin
      next_at_oh = 1'b1;
      next_index = oh_index + 3'd1;
      next_slot  = 5'd0;
      next_rep   = 10'd0;
    end else if (slot == 5'd18) begin
      next_slot = 5'd0;
      next_rep  = rep_step;
    end else if (frame_end) begin
      next_index = oh_index + 3'd1;
      next_slot  = 5'd0;
      next_rep   = 10'd0;
    end else if (slot == 5'd19) begin
      next_slot = 5'd1;
      next_rep  = rep_step;
    end
  end

  // -- Marker search and lock -----------------------------------------------

  logic searching;
  logic was_locked;
  logic expect_first;
  logic expect_second;
  logic hit_first;
  logic hit_second;
  logic miss_first;
  logic miss_second;
  logic drop;
  logic anchor_first;
  logic anchor_second;
  logic lock_first;
  logic lock_second;

  assign searching     = restart || state == SEARCH;
  assign was_locked    = !restart && state == LOCKED;
  assign expect_first  = !searching && at_oh && oh_index == 3'd0;
  assign expect_second = !searching && frame_end && oh_index == 3'd7;

  assign hit_first   = expect_first && marker[0];
  assign hit_second  = expect_second && marker[1];
  assign miss_first  = expect_first && !marker[0];
  assign miss_second = expect_second && !marker[1];

  // A miss ends the search for confirmation, or lock on the third in a row
  assign drop = state == FOUND || misses == 2'd2;

  assign anchor_first  = searching && marker[0];
  assign anchor_second = marker[1] && ((searching && !marker[0]) || (miss_first && drop));

  assign lock_first  = (was_locked && !(miss_first && drop)) || hit_first;
  assign lock_second = (lock_first && !(miss_second && drop)) || hit_second;

  // Instance and calendar per block
  logic [1:0] inst_first;
  logic [1:0] inst_second;
  logic       cal_first;
  logic       cal_second;

  assign inst_first  = hit_first ? inst_field[1:0] : instance_number;
  assign cal_first   = hit_first ? cal_copy[0] : calendar;
  assign inst_second = hit_second ? inst_field[3:2] : inst_first;
  assign cal_second  = hit_second ? cal_copy[1] : cal_first;

  // State update
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= SEARCH;
      misses          <= 2'd0;
      at_oh           <= 1'b0;
      oh_index        <= 3'd0;
      slot            <= 5'd0;
      rep             <= 10'd0;
      instance_number <= 2'd0;
      calendar        <= 1'b0;
    end else if (stage_valid) begin
      at_oh           <= next_at_oh;
      oh_index        <= next_index;
      slot            <= next_slot;
      rep             <= next_rep;
      instance_number <= inst_second;
      calendar        <= cal_second;

      if (anchor_second) begin
        state    <= FOUND;
        misses   <= 2'd0;
        at_oh    <= 1'b0;
        oh_index <= 3'd0;
        slot     <= 5'd0;
        rep      <= 10'd0;
      end else if (anchor_first) begin
        state    <= FOUND;
        misses   <= 2'd0;
        at_oh    <= 1'b0;
        oh_index <= 3'd0;
        slot     <= 5'd1;
        rep      <= 10'd0;
      end else if (hit_first || hit_second) begin
        state  <= LOCKED;
        misses <= 2'd0;
      end else if ((miss_first || miss_second) && drop) begin
        state <= SEARCH;
      end else if (miss_first || miss_second) begin
        misses <= misses + 2'd1;
      end else if (restart) begin
        state <= SEARCH;
      end
    end else if (restart) begin
      state <= SEARCH;
    end
  end

  assign locked = state == LOCKED;

  // -- Per-lane outputs -----------------------------------------------------

  // Blocks out of lock are dropped downstream, so an anchoring marker does not
  // need to reach the position outputs.
  always_ff @(posedge clk) begin
    lane_lock[0] <= lock_first;
    lane_lock[1] <= lock_second;
    lane_oh[0]   <= at_oh;
    lane_oh[1]   <= second_oh;
    lane_inst    <= {inst_second, inst_first};

    if (at_oh) begin
      lane_pos[15:0] <= {cal_first, 7'd0, oh_index, 5'd31};
    end else begin
      lane_pos[15:0] <= {cal_first, rep, slot};
    end

    if (second_oh) begin
      lane_pos[31:16] <= {cal_second, 7'd0, second_index, 5'd31};
    end else begin
      lane_pos[31:16] <= {cal_second, second_rep, second_slot};
    end
  end

  // -- Overhead events for the CRC ------------------------------------------

  logic event_first_now;

  assign event_first_now = stage_valid && !searching && at_oh && oh_index <= 3'd2;
  assign event_second    = stage_valid && !searching && frame_end && (oh_index == 3'd7 || oh_index <= 3'd1);
  assign event_valid     = event_first_now || event_second;
  assign event_index     = event_second ? second_index[1:0] : oh_index[1:0];
  assign event_locked    = was_locked;

  // -- Multiframe lock ------------------------------------------------------

  // Marker slot of each overhead frame while in lock
  always_ff @(posedge clk) begin
    if (rst) begin
      mf_event <= 1'b0;
    end else begin
      mf_event <= stage_valid && ((expect_first && lock_first) || (expect_second && lock_second));
    end
  end

  always_ff @(posedge clk) begin
    mf_hit <= hit_first || hit_second;
    mf_omf <= hit_first ? omf[0] : omf[1];
  end

  logic [4:0] mf_step;
  logic       mf_changed;
  logic       mf_expected;

  assign mf_step     = mf_index + 5'd1;
  assign mf_changed  = mf_omf != mf_last;
  assign mf_expected = mf_step[4];

  always_ff @(posedge clk) begin
    if (rst || !locked) begin
      mf_state <= MF_IDLE;
      mf_miss  <= 1'b0;
    end else if (mf_event && !mf_hit) begin
      mf_index <= mf_step;
      if (mf_state == MF_EDGE) begin
        mf_state <= MF_SEEN;
      end
    end else if (mf_event) begin
      mf_last <= mf_omf;

      case (mf_state)
        MF_IDLE: begin
          mf_state <= MF_SEEN;
        end

        MF_SEEN: begin
          if (mf_changed) begin
            mf_state <= MF_EDGE;
            mf_index <= {mf_omf, 4'd0};
          end
        end

        MF_EDGE: begin
          mf_index <= mf_step;
          if (mf_changed && mf_omf == mf_expected) begin
            mf_state <= MF_LOCK;
          end else if (mf_changed) begin
            mf_index <= {mf_omf, 4'd0};
          end else if (mf_omf != mf_expected) begin
            mf_state <= MF_SEEN;
          end
        end

        default: begin
          mf_index <= mf_step;
          if (mf_omf == mf_expected) begin
            mf_miss <= 1'b0;
          end else if (mf_miss) begin
            mf_state <= MF_SEEN;
            mf_miss  <= 1'b0;
          end else begin
            mf_miss <= 1'b1;
          end
        end
      endcase
    end
  end

  assign mf_lock = mf_state == MF_LOCK;

endmodule

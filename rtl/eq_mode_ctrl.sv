module eq_mode_ctrl #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        symbol_valid,

  input  logic        cfg_freeze,
  input  logic        cfg_force,
  input  logic [1:0]  cfg_force_mode,
  input  logic        cfg_restore,
  input  logic [15:0] cfg_rde_enter,
  input  logic [15:0] cfg_rde_exit,
  input  logic [11:0] cfg_lock_enter,
  input  logic [3:0]  cfg_lock_hold,
  input  logic [11:0] cfg_unlock_level,
  input  logic [15:0] cfg_unlock_count,
  input  logic [15:0] cfg_trial_limit,
  input  logic [15:0] cfg_rde_limit,
  input  logic [15:0] cfg_snap_interval,

  input  logic        cmd_restore,

  input  logic        stat_valid,
  input  logic [11:0] mse,
  input  logic [15:0] disp,
  input  logic        level_moved,
  input  logic        level_judged,

  output logic [1:0]  mode,

  output logic        dec_valid,
  output logic        dec_admit,
  output logic [1:0]  dec_action,
  output logic        dec_level_add,
  output logic        dec_level_first,
  output logic        dec_level_last,
  output logic        dec_spike_load,
  output logic        dec_follow,

  output logic        ev_loss,
  output logic        ev_restore_rejected,

  output logic        status_lock,
  output logic [1:0]  status_mode,
  output logic [11:0] status_mse,

  output logic [1:0]  st_mode,
  output logic        st_lock,
  output logic [11:0] st_mse,
  output logic        st_snap_valid,
  output logic        st_quiet
);

  localparam logic [1:0] MODE_BLIND = 2'd0;
  localparam logic [1:0] MODE_RDE = 2'd1;
  localparam logic [1:0] MODE_LOCK = 2'd2;
  localparam logic [1:0] MODE_TRIAL = 2'd3;

  localparam logic [1:0] ACTION_NONE = 2'd0;
  localparam logic [1:0] ACTION_SNAPSHOT = 2'd1;
  localparam logic [1:0] ACTION_RESTORE = 2'd2;
  localparam logic [1:0] ACTION_INIT = 2'd3;

  // After RESTORE or INIT in place of e(m), the error of symbol n is dropped while
  // E_n < E_m + 26 + LANES. Both decisions are made at E + 5, so the window is counted
  // in clocks from the decision of m.
  localparam logic [5:0] SKIP_CLOCKS = 6'(25 + LANES);

  // the last port B write of a launched error or action is made 12 clocks after its decision,
  // and the count is loaded from the decision register one clock later
  localparam logic [3:0] DRAIN_CLOCKS = 4'd11;

  // The reset INIT makes its last port B write at edge 9, so the count starts where an action
  // with that last write would have left it, and quiet cannot rise before the initial taps.
  localparam logic [3:0] DRAIN_RESET = DRAIN_CLOCKS - 4'd1;

  // level phase, by symbols of the phase
  localparam logic [6:0] LEVEL_FIRST = 7'd8;
  localparam logic [6:0] LEVEL_LAST = 7'd71;
  localparam logic [6:0] LEVEL_INIT = 7'd79;

  // forced restore, taken by the first symbol whose copy follows the command
  logic restore_pending;

  always_ff @(posedge clk) begin
    if (reset)
      restore_pending <= 1'b0;
    else if (cmd_restore)
      restore_pending <= 1'b1;
    else if (symbol_valid)
      restore_pending <= 1'b0;
  end

  // configuration copy at E_n + 1
  logic        restore_taken;
  logic        freeze_copy;
  logic        force_copy;
  logic [1:0]  force_mode_copy;
  logic        restore_copy;
  logic [15:0] rde_enter_copy;
  logic [15:0] rde_exit_copy;
  logic [11:0] lock_enter_copy;
  logic [3:0]  lock_hold_copy;
  logic [11:0] unlock_level_copy;
  logic [15:0] unlock_count_copy;
  logic [15:0] trial_limit_copy;
  logic [15:0] rde_limit_copy;
  logic [15:0] snap_interval_copy;

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      restore_taken <= restore_pending;
      freeze_copy <= cfg_freeze;
      force_copy <= cfg_force;
      force_mode_copy <= cfg_force_mode;
      restore_copy <= cfg_restore;
      rde_enter_copy <= cfg_rde_enter;
      rde_exit_copy <= cfg_rde_exit;
      lock_enter_copy <= cfg_lock_enter;
      lock_hold_copy <= cfg_lock_hold;
      unlock_level_copy <= cfg_unlock_level;
      unlock_count_copy <= cfg_unlock_count;
      trial_limit_copy <= cfg_trial_limit;
      rde_limit_copy <= cfg_rde_limit;
      snap_interval_copy <= cfg_snap_interval;
    end
  end

  // state
  logic [15:0] unlock_counter;
  logic [15:0] trial_counter;
  logic [15:0] rde_counter;
  logic [15:0] snap_counter;
  logic [7:0]  entry_counter;
  logic        level_phase;
  logic [6:0]  level_counter;
  logic        level_restart;
  logic        snap_pending;
  logic        snap_valid;
  logic        entry_trial;
  logic [5:0]  skip_count;

  // counters saturate
  logic [15:0] unlock_step;
  logic [15:0] trial_step;
  logic [15:0] rde_step;
  logic [15:0] snap_step;
  logic [7:0]  entry_step;
  logic        unlock_above;
  logic        lock_below;

  assign unlock_above = mse > unlock_level_copy;
  assign lock_below = mse < lock_enter_copy;
  assign unlock_step = !unlock_above ? 16'd0 : (&unlock_counter ? unlock_counter : unlock_counter + 16'd1);
  assign trial_step = &trial_counter ? trial_counter : trial_counter + 16'd1;
  assign rde_step = &rde_counter ? rde_counter : rde_counter + 16'd1;
  assign snap_step = &snap_counter ? snap_counter : snap_counter + 16'd1;
  assign entry_step = !lock_below ? 8'd0 : (&entry_counter ? entry_counter : entry_counter + 8'd1);

  // limit comparisons
  // The counters hold from the previous decision and the limits from the copy at E_n + 1, so
  // the comparisons of the stepped counters are registered at E_n + 2, three clocks ahead of
  // the decision. A counter at 65535 steps to itself, which reaches every limit, as does the
  // 17-bit sum.
  logic copy_valid;
  logic unlock_reach;
  logic unlock_free;
  logic trial_reach;
  logic rde_reach;
  logic snap_reach;
  logic entry_reach;
  logic loss_reach;
  logic qualified;

  always_ff @(posedge clk) begin
    if (reset)
      copy_valid <= 1'b0;
    else
      copy_valid <= symbol_valid;
  end

  always_ff @(posedge clk) begin
    if (copy_valid) begin
      unlock_reach <= 17'(unlock_counter) + 17'd1 >= 17'(unlock_count_copy);
      unlock_free <= unlock_count_copy == 16'd0;
      trial_reach <= 17'(trial_counter) + 17'd1 >= 17'(trial_limit_copy);
      rde_reach <= 17'(rde_counter) + 17'd1 >= 17'(rde_limit_copy);
      snap_reach <= 17'(snap_counter) + 17'd1 >= 17'(snap_interval_copy);
      entry_reach <= 9'(entry_counter) + 9'd1 >= {1'b0, lock_hold_copy, 4'd0};
    end
  end

  assign loss_reach = unlock_above ? unlock_reach : unlock_free;
  assign qualified = lock_below && entry_reach;

  // decision for symbol n, made once its statistics are in
  logic [1:0]  next_mode;
  logic [15:0] next_unlock;
  logic [15:0] next_trial;
  logic [15:0] next_rde;
  logic [15:0] next_snap;
  logic [7:0]  next_entry;
  logic        next_level_phase;
  logic [6:0]  next_level;
  logic        next_restart;
  logic        level_add;
  logic        level_first;
  logic        level_last;
  logic        spike_load;
  logic        follow;
  logic        next_entry_trial;
  logic        next_snap_pending;
  logic        next_snap_valid;
  logic        admit;
  logic [1:0]  action;
  logic        loss;
  logic        rejected;

  always_comb begin
    next_mode = mode;
    next_unlock = unlock_counter;
    next_trial = trial_counter;
    next_rde = rde_counter;
    next_snap = snap_counter;
    next_entry = entry_counter;
    next_level_phase = level_phase;
    next_level = level_counter;
    next_restart = level_restart;
    level_add = 1'b0;
    level_first = 1'b0;
    level_last = 1'b0;
    spike_load = 1'b0;
    follow = 1'b0;
    next_entry_trial = entry_trial;
    next_snap_pending = snap_pending;
    next_snap_valid = snap_valid;
    admit = 1'b0;
    action = ACTION_NONE;
    loss = 1'b0;
    rejected = 1'b0;

    if (freeze_copy) begin
      rejected = restore_taken;
      next_entry = 8'd0;
      if (mode == MODE_BLIND && level_phase)
        next_restart = 1'b1;
    end else if (restore_taken && !force_copy && snap_valid) begin
      action = ACTION_RESTORE;
      next_mode = MODE_TRIAL;
      next_trial = 16'd0;
      next_entry = 8'd0;
      next_entry_trial = 1'b0;
      next_restart = 1'b0;
    end else begin
      rejected = restore_taken;
      if (force_copy) begin
        next_mode = force_mode_copy;
        admit = 1'b1;
        next_unlock = 16'd0;
        next_trial = 16'd0;
        next_rde = 16'd0;
        next_snap = 16'd0;
        next_entry = 8'd0;
        next_entry_trial = 1'b0;
        next_level_phase = 1'b0;
        next_restart = 1'b1;
      end else if (level_restart && mode == MODE_BLIND) begin
        action = ACTION_INIT;
        next_restart = 1'b0;
        next_level_phase = 1'b1;
        next_level = 7'd0;
        next_rde = 16'd0;
      end else begin
        next_restart = 1'b0;
        case (mode)
          MODE_BLIND: begin
            if (level_phase) begin
              next_level = level_counter + 7'd1;
              level_add = level_counter >= LEVEL_FIRST && level_counter <= LEVEL_LAST;
              level_first = level_counter == LEVEL_FIRST;
              level_last = level_counter == LEVEL_LAST;
              if (level_counter == LEVEL_INIT) begin
                action = ACTION_INIT;
                spike_load = 1'b1;
                next_level_phase = 1'b0;
              end
            end else if (level_moved) begin
              action = ACTION_INIT;
              next_level_phase = 1'b1;
              next_level = 7'd0;
              next_rde = 16'd0;
            end else if (disp < rde_enter_copy) begin
              admit = 1'b1;
              next_mode = MODE_RDE;
              next_rde = 16'd0;
              next_entry = 8'd0;
            end else if (rde_reach) begin
              action = ACTION_INIT;
              next_level_phase = 1'b1;
              next_level = 7'd0;
              next_rde = 16'd0;
            end else begin
              admit = 1'b1;
              next_rde = rde_step;
            end
          end

          MODE_RDE: begin
            if (level_moved) begin
              action = ACTION_INIT;
              next_mode = MODE_BLIND;
              next_level_phase = 1'b1;
              next_level = 7'd0;
              next_rde = 16'd0;
            end else begin
              next_rde = rde_step;
              next_entry = entry_step;
              if (qualified) begin
                // DD on trial from the taps of RDE, kept in the snapshot
                action = ACTION_SNAPSHOT;
                next_mode = MODE_TRIAL;
                next_trial = 16'd0;
                next_entry = 8'd0;
                next_entry_trial = 1'b1;
                next_snap = 16'd0;
                next_snap_valid = 1'b1;
              end else if (disp > rde_exit_copy) begin
                action = ACTION_INIT;
                next_mode = MODE_BLIND;
                next_level_phase = 1'b1;
                next_level = 7'd0;
                next_rde = 16'd0;
              end else if (rde_reach) begin
                // RDE that runs out returns to BLIND with its taps, and BLIND's own limit decides
                admit = 1'b1;
                next_mode = MODE_BLIND;
                next_rde = 16'd0;
              end else begin
                admit = 1'b1;
              end
            end
          end

          MODE_LOCK: begin
            if (loss_reach || (level_moved && !lock_below)) begin
              loss = 1'b1;
              if (restore_copy && snap_valid) begin
                action = ACTION_RESTORE;
                next_mode = MODE_TRIAL;
                next_trial = 16'd0;
                next_entry = 8'd0;
              end else begin
                action = ACTION_INIT;
                next_mode = MODE_BLIND;
                next_level_phase = 1'b1;
                next_level = 7'd0;
                next_rde = 16'd0;
              end
            end else begin
              next_unlock = unlock_step;
              // DD follows the level: the watch takes the block's level, and g follows it
              follow = level_judged && lock_below;
              if (snap_pending) begin
                action = ACTION_SNAPSHOT;
                next_snap = 16'd0;
                next_snap_pending = 1'b0;
                next_snap_valid = 1'b1;
              end else if (snap_reach && lock_below && !unlock_above) begin
                action = ACTION_SNAPSHOT;
                next_snap = 16'd0;
                next_snap_valid = 1'b1;
              end else begin
                admit = 1'b1;
                next_snap = snap_step;
              end
            end
          end

          default: if (entry_trial) begin
            // an entry trial fails on the loss rule of LOCK and holds LOCK after trial_limit symbols
            next_trial = trial_step;
            next_unlock = unlock_step;
            if (loss_reach) begin
              action = ACTION_RESTORE;
              next_mode = MODE_RDE;
            end else if (trial_reach) begin
              admit = 1'b1;
              next_mode = MODE_LOCK;
              next_snap_pending = 1'b1;
            end else begin
              admit = 1'b1;
            end
          end else begin
            next_trial = trial_step;
            next_entry = entry_step;
            if (qualified) begin
              admit = 1'b1;
              next_mode = MODE_LOCK;
            end else if (trial_reach) begin
              action = ACTION_INIT;
              next_mode = MODE_BLIND;
              next_level_phase = 1'b1;
              next_level = 7'd0;
              next_rde = 16'd0;
            end else begin
              admit = 1'b1;
            end
          end
        endcase
      end
    end

    // the unlock count belongs to LOCK and an entry trial, a pending snapshot to LOCK, a level
    // phase to BLIND
    if (next_mode != MODE_TRIAL)
      next_entry_trial = 1'b0;
    if (next_mode != MODE_LOCK && !next_entry_trial)
      next_unlock = 16'd0;
    if (next_mode != MODE_LOCK)
      next_snap_pending = 1'b0;
    if (next_mode != MODE_BLIND)
      next_level_phase = 1'b0;

    if (skip_count != 6'd0)
      admit = 1'b0;
  end

  // decision register, E_n + 5
  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= MODE_BLIND;
      unlock_counter <= 16'd0;
      trial_counter <= 16'd0;
      rde_counter <= 16'd0;
      snap_counter <= 16'd0;
      entry_counter <= 8'd0;
      level_phase <= 1'b1;
      level_counter <= 7'd0;
      level_restart <= 1'b0;
      snap_pending <= 1'b0;
      snap_valid <= 1'b0;
      entry_trial <= 1'b0;
      dec_valid <= 1'b0;
      dec_admit <= 1'b0;
      dec_action <= ACTION_NONE;
      dec_level_add <= 1'b0;
      dec_level_first <= 1'b0;
      dec_level_last <= 1'b0;
      dec_spike_load <= 1'b0;
      dec_follow <= 1'b0;
      ev_loss <= 1'b0;
      ev_restore_rejected <= 1'b0;
    end else begin
      dec_valid <= stat_valid;
      ev_loss <= stat_valid && loss;
      ev_restore_rejected <= stat_valid && rejected;
      if (stat_valid) begin
        mode <= next_mode;
        unlock_counter <= next_unlock;
        trial_counter <= next_trial;
        rde_counter <= next_rde;
        snap_counter <= next_snap;
        entry_counter <= next_entry;
        level_phase <= next_level_phase;
        level_counter <= next_level;
        level_restart <= next_restart;
        snap_pending <= next_snap_pending;
        snap_valid <= next_snap_valid;
        entry_trial <= next_entry_trial;
        dec_admit <= admit;
        dec_action <= action;
        dec_level_add <= level_add;
        dec_level_first <= level_first;
        dec_level_last <= level_last;
        dec_spike_load <= spike_load;
        dec_follow <= follow;
      end
    end
  end

  // skip window and drain
  logic [3:0] drain_count;
  logic       dec_launch;

  assign dec_launch = dec_valid && (dec_admit || dec_action != ACTION_NONE);

  always_ff @(posedge clk) begin
    if (reset) begin
      skip_count <= 6'd0;
      drain_count <= DRAIN_RESET;
    end else begin
      if (stat_valid && (action == ACTION_RESTORE || action == ACTION_INIT))
        skip_count <= SKIP_CLOCKS;
      else if (skip_count != 6'd0)
        skip_count <= skip_count - 6'd1;
      if (dec_launch)
        drain_count <= DRAIN_CLOCKS;
      else if (drain_count != 4'd0)
        drain_count <= drain_count - 4'd1;
    end
  end

  // quiet
  // The level rises at the edge of the last port B write (E_m + 17), so a status read executed
  // at a later edge sees it. eq_window judges a request by the same level a clock later.
  logic [2:0] freeze_time;

  always_ff @(posedge clk) begin
    if (reset) begin
      freeze_time <= 3'd0;
      st_quiet <= 1'b0;
    end else begin
      if (!cfg_freeze)
        freeze_time <= 3'd0;
      else if (freeze_time != 3'd5)
        freeze_time <= freeze_time + 3'd1;
      st_quiet <= cfg_freeze && freeze_time == 3'd5 && drain_count <= 4'd1 && !dec_launch;
    end
  end

  // status, E_n + 6
  always_ff @(posedge clk) begin
    if (reset) begin
      status_mode <= MODE_BLIND;
      status_lock <= 1'b0;
      status_mse <= 12'd4095;
      st_snap_valid <= 1'b0;
    end else if (dec_valid) begin
      status_mode <= mode;
      status_lock <= mode == MODE_LOCK;
      status_mse <= mse;
      st_snap_valid <= snap_valid;
    end
  end

  assign st_mode = status_mode;
  assign st_lock = status_lock;
  assign st_mse = status_mse;

endmodule

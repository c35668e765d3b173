module rudbeckia_eq #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_reg,
  input  logic        reg_rst_n,

  input  logic        sample_valid,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,

  output logic        symbol_valid,
  output logic [11:0] symbol_soft_i,
  output logic [11:0] symbol_soft_q,
  output logic [4:0]  symbol_hard_i,
  output logic [4:0]  symbol_hard_q,
  output logic [1:0]  symbol_mode,
  output logic        symbol_lock,

  output logic        status_lock,
  output logic [1:0]  status_mode,
  output logic [11:0] status_mse,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_enable,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // resets
  logic reset;
  logic reg_reset;

  eq_reset_sync core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(reset)
  );

  eq_reset_sync reg_reset_sync (
    .clk(clk_reg),
    .reset_n(reg_rst_n),
    .test_mode(test_mode),
    .reset(reg_reset)
  );

  // scan chains are inserted and stitched by the flow, so scan_in and scan_enable have no load
  // here and scan_out is held low until then
  assign scan_out = 8'd0;

  // configuration
  logic        cfg_freeze;
  logic        cfg_force;
  logic [1:0]  cfg_force_mode;
  logic        cfg_restore;
  logic [4:0]  cfg_mu_cma;
  logic [4:0]  cfg_mu_rde;
  logic [4:0]  cfg_mu_dd;
  logic [4:0]  cfg_mu_dfe;
  logic [15:0] cfg_rde_enter;
  logic [15:0] cfg_rde_exit;
  logic [11:0] cfg_lock_enter;
  logic [3:0]  cfg_lock_hold;
  logic [11:0] cfg_unlock_level;
  logic [15:0] cfg_unlock_count;
  logic [15:0] cfg_trial_limit;
  logic [15:0] cfg_rde_limit;
  logic [15:0] cfg_snap_interval;
  logic [15:0] cfg_modulus;
  logic [15:0] cfg_p_nom;

  // commands and status
  logic        cmd_clear_pending;
  logic        cmd_restore_pending;
  logic        cmd_restore;
  logic [1:0]  st_mode;
  logic        st_lock;
  logic        st_quiet;
  logic        st_snap_valid;
  logic        st_overflow;
  logic        st_restore_rejected;
  logic        st_core_ready;
  logic [11:0] st_mse;
  logic [9:0]  st_scale;
  logic [15:0] st_disp;
  logic [15:0] st_power;
  logic        level_moved;
  logic        level_judged;
  logic [31:0] st_symbols;
  logic [15:0] st_losses;
  logic [15:0] st_dropped;
  logic        ev_overflow;
  logic        ev_loss;
  logic        ev_restore_rejected;
  logic        ev_symbol;

  // tap window
  logic        window_request;
  logic        window_write;
  logic [7:0]  window_address;
  logic [31:0] window_wdata;
  logic        window_ack;
  logic        window_error;
  logic [31:0] window_rdata;
  logic        win_req;
  logic [2:0]  win_lane;
  logic [3:0]  win_word;
  logic        win_write;
  logic [31:0] win_wdata;
  logic        win_done;
  logic [31:0] win_rdata;
  logic        dfe_win_req;
  logic [2:0]  dfe_win_tap;
  logic        dfe_win_snap;
  logic        dfe_win_write;
  logic [31:0] dfe_win_wdata;
  logic        dfe_win_done;
  logic [31:0] dfe_win_rdata;

  // register bank
  eq_reg_bank #(
    .LANES(LANES)
  ) reg_bank (
    .clk_reg(clk_reg),
    .reg_reset(reg_reset),
    .test_mode(test_mode),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr[11:2]),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr[11:2]),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .cfg_freeze(cfg_freeze),
    .cfg_force(cfg_force),
    .cfg_force_mode(cfg_force_mode),
    .cfg_restore(cfg_restore),
    .cfg_mu_cma(cfg_mu_cma),
    .cfg_mu_rde(cfg_mu_rde),
    .cfg_mu_dd(cfg_mu_dd),
    .cfg_mu_dfe(cfg_mu_dfe),
    .cfg_rde_enter(cfg_rde_enter),
    .cfg_rde_exit(cfg_rde_exit),
    .cfg_lock_enter(cfg_lock_enter),
    .cfg_lock_hold(cfg_lock_hold),
    .cfg_unlock_level(cfg_unlock_level),
    .cfg_unlock_count(cfg_unlock_count),
    .cfg_trial_limit(cfg_trial_limit),
    .cfg_rde_limit(cfg_rde_limit),
    .cfg_snap_interval(cfg_snap_interval),
    .cfg_modulus(cfg_modulus),
    .cfg_p_nom(cfg_p_nom),
    .cmd_clear_pending(cmd_clear_pending),
    .cmd_restore_pending(cmd_restore_pending),
    .st_mode(st_mode),
    .st_lock(st_lock),
    .st_quiet(st_quiet),
    .st_snap_valid(st_snap_valid),
    .st_overflow(st_overflow),
    .st_restore_rejected(st_restore_rejected),
    .st_core_ready(st_core_ready),
    .st_mse(st_mse),
    .st_scale(st_scale),
    .st_disp(st_disp),
    .st_power(st_power),
    .st_symbols(st_symbols),
    .st_losses(st_losses),
    .st_dropped(st_dropped),
    .window_request(window_request),
    .window_write(window_write),
    .window_address(window_address),
    .window_wdata(window_wdata),
    .window_ack(window_ack),
    .window_error(window_error),
    .window_rdata(window_rdata)
  );

  eq_events events (
    .clk(clk),
    .reset(reset),
    .ev_overflow(ev_overflow),
    .ev_loss(ev_loss),
    .ev_restore_rejected(ev_restore_rejected),
    .ev_symbol(ev_symbol),
    .cmd_clear_pending(cmd_clear_pending),
    .cmd_restore_pending(cmd_restore_pending),
    .cmd_clear(),
    .cmd_restore(cmd_restore),
    .st_overflow(st_overflow),
    .st_restore_rejected(st_restore_rejected),
    .st_core_ready(st_core_ready),
    .st_symbols(st_symbols),
    .st_losses(st_losses),
    .st_dropped(st_dropped)
  );

  eq_window #(
    .LANES(LANES)
  ) window (
    .clk(clk),
    .reset(reset),
    .st_quiet(st_quiet),
    .window_request(window_request),
    .window_write(window_write),
    .window_address(window_address),
    .window_wdata(window_wdata),
    .window_ack(window_ack),
    .window_error(window_error),
    .window_rdata(window_rdata),
    .win_req(win_req),
    .win_lane(win_lane),
    .win_word(win_word),
    .win_write(win_write),
    .win_wdata(win_wdata),
    .win_done(win_done),
    .win_rdata(win_rdata),
    .dfe_win_req(dfe_win_req),
    .dfe_win_tap(dfe_win_tap),
    .dfe_win_snap(dfe_win_snap),
    .dfe_win_write(dfe_win_write),
    .dfe_win_wdata(dfe_win_wdata),
    .dfe_win_done(dfe_win_done),
    .dfe_win_rdata(dfe_win_rdata)
  );

  // input fifo and slot grid
  logic        slot_start;
  logic [19:0] slot_x0;
  logic [19:0] slot_x1;

  eq_input_fifo input_fifo (
    .clk(clk),
    .reset(reset),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .slot_start(slot_start),
    .slot_x0(slot_x0),
    .slot_x1(slot_x1),
    .ev_overflow(ev_overflow)
  );

  // broadcast from the error generator
  logic        bc_valid;
  logic [1:0]  bc_action;
  logic [13:0] bc_err_i;
  logic [13:0] bc_err_q;
  logic [4:0]  bc_mu;
  logic [14:0] init_spike;
  logic [2:0]  step_offset;
  logic        launch_valid;
  logic [1:0]  launch_action;
  logic        launch_dfe;

  // lanes, lane l + 1 one clock behind lane l
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES:0]       lane_shift_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0]          lane_shift_x0 [LANES + 1];
  logic [19:0]          lane_shift_x1 [LANES + 1];
  logic [31:0]          lane_sum_i [LANES + 1];
  logic [31:0]          lane_sum_q [LANES + 1];
  logic [LANES - 1:0]   lane_sum_valid;
  logic [LANES - 1:0]   lane_dfe_start;
  logic [LANES - 1:0]   lane_win_done;
  logic [31:0]          lane_win_rdata [LANES];

  assign lane_shift_valid[0] = slot_start;
  assign lane_shift_x0[0] = slot_x0;
  assign lane_shift_x1[0] = slot_x1;
  assign lane_sum_i[0] = 32'd0;
  assign lane_sum_q[0] = 32'd0;

  for (genvar l = 0; l < LANES; l++) begin : lane
    eq_lane #(
      .LANE(l),
      .LANES(LANES)
    ) unit (
      .clk(clk),
      .reset(reset),
      .test_mode(test_mode),
      .shift_in_valid(lane_shift_valid[l]),
      .shift_in_x0(lane_shift_x0[l]),
      .shift_in_x1(lane_shift_x1[l]),
      .shift_out_valid(lane_shift_valid[l + 1]),
      .shift_out_x0(lane_shift_x0[l + 1]),
      .shift_out_x1(lane_shift_x1[l + 1]),
      .sum_in_i(lane_sum_i[l]),
      .sum_in_q(lane_sum_q[l]),
      .sum_valid(lane_sum_valid[l]),
      .sum_out_i(lane_sum_i[l + 1]),
      .sum_out_q(lane_sum_q[l + 1]),
      .dfe_start(lane_dfe_start[l]),
      .bc_valid(bc_valid),
      .bc_action(bc_action),
      .bc_err_i(bc_err_i),
      .bc_err_q(bc_err_q),
      .bc_mu(bc_mu),
      .init_spike(init_spike),
      .win_req(win_req),
      .win_lane(win_lane),
      .win_word(win_word),
      .win_write(win_write),
      .win_wdata(win_wdata),
      .win_done(lane_win_done[l]),
      .win_rdata(lane_win_rdata[l])
    );
  end

  // each lane drives its answer to zero unless it is the one answering
  always_comb begin
    win_rdata = 32'd0;
    for (int l = 0; l < LANES; l++)
      win_rdata = win_rdata | lane_win_rdata[l];
  end

  assign win_done = |lane_win_done;

  // feedback, slicer and output register
  logic [1:0]  mode;

  eq_feedback #(
    .LANES(LANES)
  ) feedback (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .dfe_start(lane_dfe_start[LANES - 1]),
    .ffe_valid(lane_sum_valid[LANES - 1]),
    .ffe_i(lane_sum_i[LANES]),
    .ffe_q(lane_sum_q[LANES]),
    .mode(mode),
    .cfg_mu_dfe(cfg_mu_dfe),
    .launch_valid(launch_valid),
    .launch_action(launch_action),
    .launch_dfe(launch_dfe),
    .dfe_win_req(dfe_win_req),
    .dfe_win_tap(dfe_win_tap),
    .dfe_win_snap(dfe_win_snap),
    .dfe_win_write(dfe_win_write),
    .dfe_win_wdata(dfe_win_wdata),
    .dfe_win_done(dfe_win_done),
    .dfe_win_rdata(dfe_win_rdata),
    .symbol_valid(symbol_valid),
    .symbol_soft_i(symbol_soft_i),
    .symbol_soft_q(symbol_soft_q),
    .symbol_hard_i(symbol_hard_i),
    .symbol_hard_q(symbol_hard_q),
    .symbol_mode(symbol_mode),
    .symbol_lock(symbol_lock),
    .ev_symbol(ev_symbol)
  );

  // error, statistics and broadcast
  logic        q_valid;
  logic [15:0] q;
  logic        stat_valid;
  logic [11:0] mse;
  logic [15:0] disp;
  logic [9:0]  scale;
  logic        dec_valid;
  logic        dec_admit;
  logic [1:0]  dec_action;
  logic        dec_level_add;
  logic        dec_level_first;
  logic        dec_level_last;
  logic        dec_spike_load;
  logic        dec_follow;

  eq_error_gen error_gen (
    .clk(clk),
    .reset(reset),
    .symbol_valid(symbol_valid),
    .symbol_soft_i(symbol_soft_i),
    .symbol_soft_q(symbol_soft_q),
    .symbol_hard_i(symbol_hard_i),
    .symbol_hard_q(symbol_hard_q),
    .symbol_mode(symbol_mode),
    .cfg_force(cfg_force),
    .cfg_force_mode(cfg_force_mode),
    .cfg_mu_cma(cfg_mu_cma),
    .cfg_mu_rde(cfg_mu_rde),
    .cfg_mu_dd(cfg_mu_dd),
    .step_offset(step_offset),
    .cfg_modulus(cfg_modulus),
    .scale(scale),
    .dec_valid(dec_valid),
    .dec_admit(dec_admit),
    .dec_action(dec_action),
    .dec_spike_load(dec_spike_load),
    .q_valid(q_valid),
    .q(q),
    .stat_valid(stat_valid),
    .mse(mse),
    .disp(disp),
    .bc_valid(bc_valid),
    .bc_action(bc_action),
    .bc_err_i(bc_err_i),
    .bc_err_q(bc_err_q),
    .bc_mu(bc_mu),
    .launch_valid(launch_valid),
    .launch_action(launch_action),
    .launch_dfe(launch_dfe),
    .st_disp(st_disp),
    .st_scale(st_scale)
  );

  eq_modulus modulus (
    .clk(clk),
    .reset(reset),
    .symbol_valid(symbol_valid),
    .cfg_p_nom(cfg_p_nom),
    .slot_start(slot_start),
    .slot_x1(slot_x1),
    .q_valid(q_valid),
    .q(q),
    .dec_valid(dec_valid),
    .dec_action(dec_action),
    .dec_level_add(dec_level_add),
    .dec_level_first(dec_level_first),
    .dec_level_last(dec_level_last),
    .dec_spike_load(dec_spike_load),
    .dec_follow(dec_follow),
    .scale(scale),
    .init_spike(init_spike),
    .step_offset(step_offset),
    .st_power(st_power),
    .level_moved(level_moved),
    .level_judged(level_judged)
  );

  eq_mode_ctrl #(
    .LANES(LANES)
  ) mode_ctrl (
    .clk(clk),
    .reset(reset),
    .symbol_valid(symbol_valid),
    .cfg_freeze(cfg_freeze),
    .cfg_force(cfg_force),
    .cfg_force_mode(cfg_force_mode),
    .cfg_restore(cfg_restore),
    .cfg_rde_enter(cfg_rde_enter),
    .cfg_rde_exit(cfg_rde_exit),
    .cfg_lock_enter(cfg_lock_enter),
    .cfg_lock_hold(cfg_lock_hold),
    .cfg_unlock_level(cfg_unlock_level),
    .cfg_unlock_count(cfg_unlock_count),
    .cfg_trial_limit(cfg_trial_limit),
    .cfg_rde_limit(cfg_rde_limit),
    .cfg_snap_interval(cfg_snap_interval),
    .cmd_restore(cmd_restore),
    .stat_valid(stat_valid),
    .mse(mse),
    .disp(disp),
    .level_moved(level_moved),
    .level_judged(level_judged),
    .mode(mode),
    .dec_valid(dec_valid),
    .dec_admit(dec_admit),
    .dec_action(dec_action),
    .dec_level_add(dec_level_add),
    .dec_level_first(dec_level_first),
    .dec_level_last(dec_level_last),
    .dec_spike_load(dec_spike_load),
    .dec_follow(dec_follow),
    .ev_loss(ev_loss),
    .ev_restore_rejected(ev_restore_rejected),
    .status_lock(status_lock),
    .status_mode(status_mode),
    .status_mse(status_mse),
    .st_mode(st_mode),
    .st_lock(st_lock),
    .st_mse(st_mse),
    .st_snap_valid(st_snap_valid),
    .st_quiet(st_quiet)
  );

endmodule

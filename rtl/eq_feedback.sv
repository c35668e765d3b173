module eq_feedback #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic        dfe_start,
  input  logic        ffe_valid,
  input  logic [31:0] ffe_i,
  input  logic [31:0] ffe_q,

  input  logic [1:0]  mode,
  input  logic [4:0]  cfg_mu_dfe,

  input  logic        launch_valid,
  input  logic [1:0]  launch_action,
  input  logic        launch_dfe,

  input  logic        dfe_win_req,
  input  logic [2:0]  dfe_win_tap,
  input  logic        dfe_win_snap,
  input  logic        dfe_win_write,
  input  logic [31:0] dfe_win_wdata,
  output logic        dfe_win_done,
  output logic [31:0] dfe_win_rdata,

  output logic        symbol_valid,
  output logic [11:0] symbol_soft_i,
  output logic [11:0] symbol_soft_q,
  output logic [4:0]  symbol_hard_i,
  output logic [4:0]  symbol_hard_q,
  output logic [1:0]  symbol_mode,
  output logic        symbol_lock,
  output logic        ev_symbol
);

  localparam logic [1:0] ACTION_UPDATE = 2'd0;
  localparam logic [1:0] ACTION_SNAPSHOT = 2'd1;
  localparam logic [1:0] ACTION_RESTORE = 2'd2;
  localparam logic [1:0] ACTION_INIT = 2'd3;
  localparam logic [1:0] MODE_LOCK = 2'd2;

  // phase p is held in the clock after edge E + p (mod 6), E = P + 12 + LANES
  localparam logic [2:0] PHASE_RESET = 3'((53 - LANES) % 6);

  // The taps change only at edges of phase 2 (E_m + 8 and window writes), so they hold b(n)
  // from E_n - 10 on. This lets three complex product units form G(n) and the update of e(m)
  // over the whole slot instead of 32 multipliers in one clock.
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (reset)
      phase <= PHASE_RESET;
    else if (phase == 3'd5)
      phase <= 3'd0;
    else
      phase <= phase + 3'd1;
  end

  // dfe taps b1..b8 as index 0..7 and their snapshot
  logic signed [15:0] tap_i [8];
  logic signed [15:0] tap_q [8];
  logic signed [15:0] snap_i [8];
  logic signed [15:0] snap_q [8];

  // decisions, history[0] is the newest, zero before the first symbol
  logic signed [5:0] history_i [9];
  logic signed [5:0] history_q [9];

  // a symbol between dfe_start and its output register, so history[0] is still d(n - 2)
  logic difference_valid;
  logic pending;

  always_ff @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else if (dfe_start)
      pending <= 1'b1;
    else if (difference_valid)
      pending <= 1'b0;
  end

  // decision-directed error of the newest symbol, registered with it
  logic signed [11:0] dd_error_i;
  logic signed [11:0] dd_error_q;

  // product units
  // Units 0 and 1 take the feedback sum in phases 4, 5, 0 and 1 and the update taps 4, 5, 7 and
  // 8 in phases 2 and 3. Unit 2 takes the update taps 1, 2, 3 and 6 in phases 0 to 3 and is idle
  // in phases 4 and 5, so its multiplicand needs no select. Every update product is then ready at
  // E_m + 4, four clocks ahead of the landing.
  // Every operand is registered one clock ahead of its product, so the multipliers start from
  // flops. The decisions change only at the edge into phase 0, and in phases 3 and 4 a symbol
  // between dfe_start and its output register means that history[0] is still d(n - 2).
  logic signed [15:0] factor_i [2];
  logic signed [15:0] factor_q [2];
  logic signed [5:0]  decision_i [3];
  logic signed [5:0]  decision_q [3];
  logic signed [3:0]  decision_low_i [3];
  logic signed [3:0]  decision_low_q [3];
  logic signed [2:0]  decision_high_i [3];
  logic signed [2:0]  decision_high_q [3];
  logic signed [15:0] multiplicand_i [3];
  logic signed [15:0] multiplicand_q [3];
  logic signed [18:0] low_ii [3];
  logic signed [18:0] low_qq [3];
  logic signed [18:0] low_iq [3];
  logic signed [18:0] low_qi [3];
  logic signed [17:0] high_ii [3];
  logic signed [17:0] high_qq [3];
  logic signed [17:0] high_iq [3];
  logic signed [17:0] high_qi [3];
  logic signed [20:0] product_ii [3];
  logic signed [20:0] product_qq [3];
  logic signed [20:0] product_iq [3];
  logic signed [20:0] product_qi [3];
  logic signed [15:0] tap_load_i [8];
  logic signed [15:0] tap_load_q [8];

  always_ff @(posedge clk) begin
    case (phase)
      3'd1: begin
        factor_i[0] <= 16'(dd_error_i);
        factor_q[0] <= 16'(dd_error_q);
        factor_i[1] <= 16'(dd_error_i);
        factor_q[1] <= 16'(dd_error_q);
        decision_i[0] <= history_i[4];
        decision_q[0] <= history_q[4];
        decision_i[1] <= history_i[5];
        decision_q[1] <= history_q[5];
        decision_i[2] <= history_i[3];
        decision_q[2] <= history_q[3];
      end
      3'd2: begin
        decision_i[0] <= history_i[7];
        decision_q[0] <= history_q[7];
        decision_i[1] <= history_i[8];
        decision_q[1] <= history_q[8];
        decision_i[2] <= history_i[6];
        decision_q[2] <= history_q[6];
      end
      3'd3: begin
        factor_i[0] <= tap_i[4];
        factor_q[0] <= tap_q[4];
        factor_i[1] <= tap_i[5];
        factor_q[1] <= tap_q[5];
        decision_i[0] <= pending ? history_i[3] : history_i[4];
        decision_q[0] <= pending ? history_q[3] : history_q[4];
        decision_i[1] <= pending ? history_i[4] : history_i[5];
        decision_q[1] <= pending ? history_q[4] : history_q[5];
      end
      3'd4: begin
        factor_i[0] <= tap_i[6];
        factor_q[0] <= tap_q[6];
        factor_i[1] <= tap_i[7];
        factor_q[1] <= tap_q[7];
        decision_i[0] <= pending ? history_i[5] : history_i[6];
        decision_q[0] <= pending ? history_q[5] : history_q[6];
        decision_i[1] <= pending ? history_i[6] : history_i[7];
        decision_q[1] <= pending ? history_q[6] : history_q[7];
      end
      3'd5: begin
        factor_i[0] <= tap_i[2];
        factor_q[0] <= tap_q[2];
        factor_i[1] <= tap_i[3];
        factor_q[1] <= tap_q[3];
        decision_i[0] <= difference_valid ? history_i[1] : history_i[2];
        decision_q[0] <= difference_valid ? history_q[1] : history_q[2];
        decision_i[1] <= difference_valid ? history_i[2] : history_i[3];
        decision_q[1] <= difference_valid ? history_q[2] : history_q[3];
        decision_i[2] <= history_i[0];
        decision_q[2] <= history_q[0];
      end
      default: begin
        factor_i[0] <= tap_i[0];
        factor_q[0] <= tap_q[0];
        factor_i[1] <= tap_i[1];
        factor_q[1] <= tap_q[1];
        decision_i[0] <= history_i[0];
        decision_q[0] <= history_q[0];
        decision_i[1] <= history_i[1];
        decision_q[1] <= history_q[1];
        decision_i[2] <= history_i[2];
        decision_q[2] <= history_q[2];
      end
    endcase
  end

  // products in two parts of the decision, d = 8 high + low, added where they are used
  assign multiplicand_i[0] = factor_i[0];
  assign multiplicand_q[0] = factor_q[0];
  assign multiplicand_i[1] = factor_i[1];
  assign multiplicand_q[1] = factor_q[1];
  assign multiplicand_i[2] = 16'(dd_error_i);
  assign multiplicand_q[2] = 16'(dd_error_q);

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      decision_low_i[u] = {1'b0, decision_i[u][2:0]};
      decision_low_q[u] = {1'b0, decision_q[u][2:0]};
      decision_high_i[u] = decision_i[u][5:3];
      decision_high_q[u] = decision_q[u][5:3];
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 3; u++) begin
      low_ii[u] <= multiplicand_i[u] * decision_low_i[u];
      low_qq[u] <= multiplicand_q[u] * decision_low_q[u];
      low_iq[u] <= multiplicand_i[u] * decision_low_q[u];
      low_qi[u] <= multiplicand_q[u] * decision_low_i[u];
      high_ii[u] <= multiplicand_i[u] * decision_high_i[u];
      high_qq[u] <= multiplicand_q[u] * decision_high_q[u];
      high_iq[u] <= multiplicand_i[u] * decision_high_q[u];
      high_qi[u] <= multiplicand_q[u] * decision_high_i[u];
    end
  end

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      product_ii[u] = 21'(high_ii[u]) * 21'sd8 + 21'(low_ii[u]);
      product_qq[u] = 21'(high_qq[u]) * 21'sd8 + 21'(low_qq[u]);
      product_iq[u] = 21'(high_iq[u]) * 21'sd8 + 21'(low_iq[u]);
      product_qi[u] = 21'(high_qi[u]) * 21'sd8 + 21'(low_qi[u]);
    end
  end

  // feedback sum G(n) = 8 * sum of b * d, with the rounding constant of y taken out
  // Each unit's complex product is registered before the two are accumulated, so G(n) is
  // registered at E_n - 2, one clock ahead of F - G. The rounding constant enters with the
  // first pair. One registered sum of both units' four parts missed setup by 0.2 ns.
  logic signed [22:0] pair_i [2];
  logic signed [22:0] pair_q [2];
  logic signed [22:0] pair_sum_i [2];
  logic signed [22:0] pair_sum_q [2];
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [28:0] feedback_i;
  logic signed [28:0] feedback_q;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      pair_i[u] = 23'(product_ii[u]) - 23'(product_qq[u]);
      pair_q[u] = 23'(product_iq[u]) + 23'(product_qi[u]);
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 2; u++) begin
      pair_sum_i[u] <= pair_i[u];
      pair_sum_q[u] <= pair_q[u];
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      3'd0: begin
        sum_i <= 25'(pair_sum_i[0]) + 25'(pair_sum_i[1]) - 25'sd256;
        sum_q <= 25'(pair_sum_q[0]) + 25'(pair_sum_q[1]) - 25'sd256;
      end
      3'd1,
      3'd2: begin
        sum_i <= sum_i + 25'(pair_sum_i[0]) + 25'(pair_sum_i[1]);
        sum_q <= sum_q + 25'(pair_sum_q[0]) + 25'(pair_sum_q[1]);
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd3) begin
      feedback_i <= (29'(sum_i) + 29'(pair_sum_i[0]) + 29'(pair_sum_i[1])) <<< 3;
      feedback_q <= (29'(sum_q) + 29'(pair_sum_q[0]) + 29'(pair_sum_q[1])) <<< 3;
    end
  end

  // F - G + 2048
  logic signed [33:0] difference_i;
  logic signed [33:0] difference_q;

  always_ff @(posedge clk) begin
    if (reset)
      difference_valid <= 1'b0;
    else
      difference_valid <= ffe_valid;
  end

  always_ff @(posedge clk) begin
    if (ffe_valid) begin
      difference_i <= 34'(signed'(ffe_i)) - 34'(feedback_i);
      difference_q <= 34'(signed'(ffe_q)) - 34'(feedback_q);
    end
  end

  // slicer
  logic signed [21:0] rounded_i;
  logic signed [21:0] rounded_q;
  logic signed [11:0] soft_i;
  logic signed [11:0] soft_q;
  logic signed [5:0]  coarse_i;
  logic signed [5:0]  coarse_q;
  logic signed [4:0]  hard_i;
  logic signed [4:0]  hard_q;
  logic signed [5:0]  new_decision_i;
  logic signed [5:0]  new_decision_q;

  assign rounded_i = 22'(difference_i >>> 12);
  assign rounded_q = 22'(difference_q >>> 12);

  always_comb begin
    if (rounded_i > 22'sd2047)
      soft_i = 12'sh7ff;
    else if (rounded_i < -22'sd2048)
      soft_i = 12'sh800;
    else
      soft_i = rounded_i[11:0];
    if (rounded_q > 22'sd2047)
      soft_q = 12'sh7ff;
    else if (rounded_q < -22'sd2048)
      soft_q = 12'sh800;
    else
      soft_q = rounded_q[11:0];
  end

  assign coarse_i = soft_i[11:6];
  assign coarse_q = soft_q[11:6];

  always_comb begin
    if (coarse_i > 6'sd15)
      hard_i = 5'sd15;
    else if (coarse_i < -6'sd16)
      hard_i = 5'sh10;
    else
      hard_i = coarse_i[4:0];
    if (coarse_q > 6'sd15)
      hard_q = 5'sd15;
    else if (coarse_q < -6'sd16)
      hard_q = 5'sh10;
    else
      hard_q = coarse_q[4:0];
  end

  assign new_decision_i = {hard_i, 1'b1};
  assign new_decision_q = {hard_q, 1'b1};

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_valid <= 1'b0;
      symbol_soft_i <= 12'd0;
      symbol_soft_q <= 12'd0;
      symbol_hard_i <= 5'd0;
      symbol_hard_q <= 5'd0;
      symbol_mode <= 2'd0;
      symbol_lock <= 1'b0;
    end else begin
      symbol_valid <= difference_valid;
      if (difference_valid) begin
        symbol_soft_i <= soft_i;
        symbol_soft_q <= soft_q;
        symbol_hard_i <= hard_i;
        symbol_hard_q <= hard_q;
        symbol_mode <= mode;
        symbol_lock <= mode == MODE_LOCK;
      end
    end
  end

  assign ev_symbol = symbol_valid;

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      dd_error_i <= new_decision_i * 12'sd32 - soft_i;
      dd_error_q <= new_decision_q * 12'sd32 - soft_q;
    end
  end

  // decision history, d = 2h + 1
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 9; k++) begin
        history_i[k] <= 6'sd0;
        history_q[k] <= 6'sd0;
      end
    end else if (difference_valid) begin
      history_i[0] <= new_decision_i;
      history_q[0] <= new_decision_q;
      for (int k = 1; k < 9; k++) begin
        history_i[k] <= history_i[k - 1];
        history_q[k] <= history_q[k - 1];
      end
    end
  end

  // mu_dfe of the symbol, copied at E_n + 1 with the rest of the configuration
  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (symbol_valid)
      step <= cfg_mu_dfe;
  end

  // update of e(m), one stream per product unit, four stages from the products to the landing:
  // delta, scaled s = 2 e conj(d) >>> mu, stepped (2b - s) >>> 1 = b - rnd(v, mu) with
  // rnd(v, mu) = floor(s / 2) + s[0], and the saturated tap
  logic signed [20:0] update_re [3];
  logic signed [20:0] update_im [3];
  logic signed [20:0] delta_re [3];
  logic signed [20:0] delta_im [3];
  logic signed [21:0] scaled_re [3];
  logic signed [21:0] scaled_im [3];

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      update_re[u] = product_ii[u] + product_qq[u];
      update_im[u] = product_qi[u] - product_iq[u];
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 3; u++) begin
      delta_re[u] <= update_re[u];
      delta_im[u] <= update_im[u];
      scaled_re[u] <= signed'({delta_re[u], 1'b0}) >>> step;
      scaled_im[u] <= signed'({delta_im[u], 1'b0}) >>> step;
    end
  end

  // tap of each stream at its stepped stage, read between the landings at E_m + 2 and E_m + 8
  // The tap is selected for the next phase and registered, so that the phase decode and the
  // select stay off the subtraction. No tap changes at the edges that load a value in use.
  logic signed [15:0] stream_tap_i [3];
  logic signed [15:0] stream_tap_q [3];

  always_ff @(posedge clk) begin
    case (phase)
      3'd2: begin
        stream_tap_i[2] <= tap_i[0];
        stream_tap_q[2] <= tap_q[0];
      end
      3'd3: begin
        stream_tap_i[2] <= tap_i[1];
        stream_tap_q[2] <= tap_q[1];
      end
      3'd4: begin
        stream_tap_i[2] <= tap_i[2];
        stream_tap_q[2] <= tap_q[2];
      end
      default: begin
        stream_tap_i[2] <= tap_i[5];
        stream_tap_q[2] <= tap_q[5];
      end
    endcase
    if (phase == 3'd4) begin
      stream_tap_i[0] <= tap_i[3];
      stream_tap_q[0] <= tap_q[3];
      stream_tap_i[1] <= tap_i[4];
      stream_tap_q[1] <= tap_q[4];
    end else begin
      stream_tap_i[0] <= tap_i[6];
      stream_tap_q[0] <= tap_q[6];
      stream_tap_i[1] <= tap_i[7];
      stream_tap_q[1] <= tap_q[7];
    end
  end

  logic signed [21:0] stepped_i [3];
  logic signed [21:0] stepped_q [3];
  logic signed [15:0] updated_i [3];
  logic signed [15:0] updated_q [3];

  always_ff @(posedge clk) begin
    for (int u = 0; u < 3; u++) begin
      stepped_i[u] <= 22'((23'(stream_tap_i[u]) * 23'sd2 - 23'(scaled_re[u])) >>> 1);
      stepped_q[u] <= 22'((23'(stream_tap_q[u]) * 23'sd2 - 23'(scaled_im[u])) >>> 1);
    end
  end

  always_comb begin
    for (int u = 0; u < 3; u++) begin
      if (stepped_i[u][21:15] == {7{stepped_i[u][21]}})
        updated_i[u] = stepped_i[u][15:0];
      else
        updated_i[u] = stepped_i[u][21] ? 16'sh8000 : 16'sh7fff;
      if (stepped_q[u][21:15] == {7{stepped_q[u][21]}})
        updated_q[u] = stepped_q[u][15:0];
      else
        updated_q[u] = stepped_q[u][21] ? 16'sh8000 : 16'sh7fff;
    end
  end

  // taps 1 to 5 wait for the landing, taps 6 to 8 land from their streams
  logic signed [15:0] next_i [5];
  logic signed [15:0] next_q [5];

  always_ff @(posedge clk) begin
    case (phase)
      3'd4: begin
        next_i[0] <= updated_i[2];
        next_q[0] <= updated_q[2];
      end
      3'd5: begin
        next_i[1] <= updated_i[2];
        next_q[1] <= updated_q[2];
      end
      3'd0: begin
        next_i[2] <= updated_i[2];
        next_q[2] <= updated_q[2];
        next_i[3] <= updated_i[0];
        next_q[3] <= updated_q[0];
        next_i[4] <= updated_i[1];
        next_q[4] <= updated_q[1];
      end
      default: ;
    endcase
  end

  // action of e(m), E_m + 7
  logic       action_valid;
  logic [1:0] action;

  always_ff @(posedge clk) begin
    if (reset)
      action_valid <= 1'b0;
    else
      action_valid <= launch_valid && launch_dfe;
  end

  always_ff @(posedge clk) begin
    if (launch_valid)
      action <= launch_action;
  end

  // window accesses are served at the next edge of phase 2, where the taps may change
  logic window_waiting;
  logic window_serve;
  logic window_tap_write;
  logic window_snap_write;

  assign window_serve = (dfe_win_req || window_waiting) && phase == 3'd1;
  assign window_tap_write = window_serve && dfe_win_write && !dfe_win_snap;
  assign window_snap_write = window_serve && dfe_win_write && dfe_win_snap;

  always_ff @(posedge clk) begin
    if (reset)
      window_waiting <= 1'b0;
    else if (window_serve)
      window_waiting <= 1'b0;
    else if (dfe_win_req)
      window_waiting <= 1'b1;
  end

  // tap and snapshot clocks
  logic tap_change;
  logic snap_change;
  logic tap_clk;
  logic snap_clk;

  assign tap_change = reset || (action_valid && action != ACTION_SNAPSHOT) || window_tap_write;
  assign snap_change = reset || (action_valid && action == ACTION_SNAPSHOT) || window_snap_write;

  eq_clock_gate tap_gate (
    .clk(clk),
    .enable(tap_change),
    .test_enable(test_mode),
    .gated_clk(tap_clk)
  );

  eq_clock_gate snap_gate (
    .clk(clk),
    .enable(snap_change),
    .test_enable(test_mode),
    .gated_clk(snap_clk)
  );

  // taps, written at E_m + 8
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      tap_load_i[k] = tap_i[k];
      tap_load_q[k] = tap_q[k];
      if (reset || (action_valid && action == ACTION_INIT)) begin
        tap_load_i[k] = 16'sd0;
        tap_load_q[k] = 16'sd0;
      end else if (action_valid && action == ACTION_UPDATE) begin
        if (k < 5) begin
          tap_load_i[k] = next_i[k];
          tap_load_q[k] = next_q[k];
        end else if (k == 5) begin
          tap_load_i[k] = updated_i[2];
          tap_load_q[k] = updated_q[2];
        end else begin
          tap_load_i[k] = updated_i[k - 6];
          tap_load_q[k] = updated_q[k - 6];
        end
      end else if (action_valid && action == ACTION_RESTORE) begin
        tap_load_i[k] = snap_i[k];
        tap_load_q[k] = snap_q[k];
      end else if (window_tap_write && dfe_win_tap == 3'(k)) begin
        tap_load_i[k] = dfe_win_wdata[15:0];
        tap_load_q[k] = dfe_win_wdata[31:16];
      end
    end
  end

  always_ff @(posedge tap_clk) begin
    for (int k = 0; k < 8; k++) begin
      tap_i[k] <= tap_load_i[k];
      tap_q[k] <= tap_load_q[k];
    end
  end

  always_ff @(posedge snap_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (reset) begin
        snap_i[k] <= 16'sd0;
        snap_q[k] <= 16'sd0;
      end else if (action_valid && action == ACTION_SNAPSHOT) begin
        snap_i[k] <= tap_i[k];
        snap_q[k] <= tap_q[k];
      end else if (window_snap_write && dfe_win_tap == 3'(k)) begin
        snap_i[k] <= dfe_win_wdata[15:0];
        snap_q[k] <= dfe_win_wdata[31:16];
      end
    end
  end

  // window answer, a clock after the serve
  // The word is selected from a copy of the tap number taken at the serve, since the window's own
  // register reaches the 512 select loads across the block and then the word its register (run 28,
  // -0.22 ns). The tap window is open only while quiet, so no tap changes at the serve edge of a
  // read.
  logic        answer_pending;
  logic        answer_read;
  logic        answer_snap;
  logic [2:0]  answer_tap;
  logic [31:0] window_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_pending <= 1'b0;
      answer_read <= 1'b0;
    end else begin
      answer_pending <= window_serve;
      answer_read <= window_serve && !dfe_win_write;
    end
  end

  always_ff @(posedge clk) begin
    if (window_serve) begin
      answer_snap <= dfe_win_snap;
      answer_tap <= dfe_win_tap;
    end
  end

  assign window_word = answer_snap ? {snap_q[answer_tap], snap_i[answer_tap]} : {tap_q[answer_tap], tap_i[answer_tap]};

  always_ff @(posedge clk) begin
    if (reset) begin
      dfe_win_done <= 1'b0;
      dfe_win_rdata <= 32'd0;
    end else begin
      dfe_win_done <= answer_pending;
      dfe_win_rdata <= answer_read ? window_word : 32'd0;
    end
  end

endmodule

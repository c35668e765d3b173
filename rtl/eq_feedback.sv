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

  input  logic        bc_valid,
  input  logic [1:0]  bc_action,
  input  logic        bc_dfe,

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
  // Units 0 and 1 take the feedback sum in phases 2, 3, 0 and 1, and unit 1 the update taps 6
  // and 8 in phases 4 and 5. Unit 2 takes the update taps 1 to 5 and 7 in phases 0 to 5, so
  // stream A needs no select after the product registers.
  // Every operand is registered one clock ahead of its product, so the multipliers start from
  // flops. The taps change only at the edge into phase 2 and the decisions only at the edge into
  // phase 0, so the operands of those phases are taken from the values that these edges load.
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
  logic               pending_next;

  assign pending_next = dfe_start || (pending && !difference_valid);

  always_ff @(posedge clk) begin
    case (phase)
      3'd1: begin
        factor_i[0] <= tap_load_i[4];
        factor_q[0] <= tap_load_q[4];
        factor_i[1] <= tap_load_i[5];
        factor_q[1] <= tap_load_q[5];
        decision_i[0] <= pending_next ? history_i[3] : history_i[4];
        decision_q[0] <= pending_next ? history_q[3] : history_q[4];
        decision_i[1] <= pending_next ? history_i[4] : history_i[5];
        decision_q[1] <= pending_next ? history_q[4] : history_q[5];
        decision_i[2] <= history_i[3];
        decision_q[2] <= history_q[3];
      end
      3'd2: begin
        factor_i[0] <= tap_i[6];
        factor_q[0] <= tap_q[6];
        factor_i[1] <= tap_i[7];
        factor_q[1] <= tap_q[7];
        decision_i[0] <= pending ? history_i[5] : history_i[6];
        decision_q[0] <= pending ? history_q[5] : history_q[6];
        decision_i[1] <= pending ? history_i[6] : history_i[7];
        decision_q[1] <= pending ? history_q[6] : history_q[7];
        decision_i[2] <= history_i[4];
        decision_q[2] <= history_q[4];
      end
      3'd3: begin
        factor_i[1] <= 16'(dd_error_i);
        factor_q[1] <= 16'(dd_error_q);
        decision_i[1] <= history_i[6];
        decision_q[1] <= history_q[6];
        decision_i[2] <= history_i[5];
        decision_q[2] <= history_q[5];
      end
      3'd4: begin
        factor_i[1] <= 16'(dd_error_i);
        factor_q[1] <= 16'(dd_error_q);
        decision_i[1] <= history_i[8];
        decision_q[1] <= history_q[8];
        decision_i[2] <= history_i[7];
        decision_q[2] <= history_q[7];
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
        decision_i[2] <= difference_valid ? history_i[0] : history_i[1];
        decision_q[2] <= difference_valid ? history_q[0] : history_q[1];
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
  // The sum of each pair of products is registered before it is accumulated, so G(n) is
  // registered at E_n - 2, one clock ahead of F - G. The rounding constant enters with the
  // first pair.
  logic signed [23:0] pair_i;
  logic signed [23:0] pair_q;
  logic signed [23:0] pair_sum_i;
  logic signed [23:0] pair_sum_q;
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic signed [28:0] feedback_i;
  logic signed [28:0] feedback_q;

  assign pair_i = 24'(product_ii[0]) - 24'(product_qq[0]) + 24'(product_ii[1]) - 24'(product_qq[1]);
  assign pair_q = 24'(product_iq[0]) + 24'(product_qi[0]) + 24'(product_iq[1]) + 24'(product_qi[1]);

  always_ff @(posedge clk) begin
    pair_sum_i <= pair_i;
    pair_sum_q <= pair_q;
  end

  always_ff @(posedge clk) begin
    case (phase)
      3'd4: begin
        sum_i <= 25'(pair_sum_i) - 25'sd256;
        sum_q <= 25'(pair_sum_q) - 25'sd256;
      end
      3'd5,
      3'd2: begin
        sum_i <= sum_i + 25'(pair_sum_i);
        sum_q <= sum_q + 25'(pair_sum_q);
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd3) begin
      feedback_i <= (29'(sum_i) + 29'(pair_sum_i)) <<< 3;
      feedback_q <= (29'(sum_q) + 29'(pair_sum_q)) <<< 3;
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

  // update, scaled: s = 2 e conj(d) >>> mu, so that rnd(v, mu) = floor(s / 2) + s[0]
  // Stream A carries taps 1 to 5 and 7 from unit 2, stream B taps 6 and 8 from unit 1.
  logic signed [20:0] update_a_re;
  logic signed [20:0] update_a_im;
  logic signed [20:0] update_b_re;
  logic signed [20:0] update_b_im;
  logic signed [21:0] doubled_a_re;
  logic signed [21:0] doubled_a_im;
  logic signed [21:0] doubled_b_re;
  logic signed [21:0] doubled_b_im;
  logic signed [21:0] scaled_a_re;
  logic signed [21:0] scaled_a_im;
  logic signed [21:0] scaled_b_re;
  logic signed [21:0] scaled_b_im;

  assign update_a_re = product_ii[2] + product_qq[2];
  assign update_a_im = product_qi[2] - product_iq[2];
  assign update_b_re = product_ii[1] + product_qq[1];
  assign update_b_im = product_qi[1] - product_iq[1];
  assign doubled_a_re = {update_a_re, 1'b0};
  assign doubled_a_im = {update_a_im, 1'b0};
  assign doubled_b_re = {update_b_re, 1'b0};
  assign doubled_b_im = {update_b_im, 1'b0};

  always_ff @(posedge clk) begin
    scaled_a_re <= doubled_a_re >>> step;
    scaled_a_im <= doubled_a_im >>> step;
    scaled_b_re <= doubled_b_re >>> step;
    scaled_b_im <= doubled_b_im >>> step;
  end

  // updated taps, b - rnd(v, mu) = (2b - s) >>> 1, read after the previous landing at E_m + 2
  logic [2:0]         stream_tap;
  logic signed [15:0] stream_tap_i;
  logic signed [15:0] stream_tap_q;
  logic signed [15:0] stream_b_tap_i;
  logic signed [15:0] stream_b_tap_q;
  logic signed [22:0] stepped_a_i;
  logic signed [22:0] stepped_a_q;
  logic signed [22:0] stepped_b_i;
  logic signed [22:0] stepped_b_q;
  logic signed [15:0] updated_a_i;
  logic signed [15:0] updated_a_q;
  logic signed [15:0] updated_b_i;
  logic signed [15:0] updated_b_q;
  logic signed [15:0] next_i [6];
  logic signed [15:0] next_q [6];

  // tap of stream A in the next phase
  always_ff @(posedge clk) begin
    case (phase)
      3'd1: stream_tap <= 3'd0;
      3'd2: stream_tap <= 3'd1;
      3'd3: stream_tap <= 3'd2;
      3'd4: stream_tap <= 3'd3;
      3'd5: stream_tap <= 3'd4;
      default: stream_tap <= 3'd6;
    endcase
  end

  // tap values of both streams for the next phase, tap 1 taken as the landing loads it
  always_ff @(posedge clk) begin
    case (phase)
      3'd1: begin
        stream_tap_i <= tap_load_i[0];
        stream_tap_q <= tap_load_q[0];
      end
      3'd2: begin
        stream_tap_i <= tap_i[1];
        stream_tap_q <= tap_q[1];
      end
      3'd3: begin
        stream_tap_i <= tap_i[2];
        stream_tap_q <= tap_q[2];
      end
      3'd4: begin
        stream_tap_i <= tap_i[3];
        stream_tap_q <= tap_q[3];
      end
      3'd5: begin
        stream_tap_i <= tap_i[4];
        stream_tap_q <= tap_q[4];
      end
      default: begin
        stream_tap_i <= tap_i[6];
        stream_tap_q <= tap_q[6];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd5) begin
      stream_b_tap_i <= tap_i[5];
      stream_b_tap_q <= tap_q[5];
    end else begin
      stream_b_tap_i <= tap_i[7];
      stream_b_tap_q <= tap_q[7];
    end
  end

  assign stepped_a_i = (23'(stream_tap_i) * 23'sd2 - 23'(scaled_a_re)) >>> 1;
  assign stepped_a_q = (23'(stream_tap_q) * 23'sd2 - 23'(scaled_a_im)) >>> 1;
  assign stepped_b_i = (23'(stream_b_tap_i) * 23'sd2 - 23'(scaled_b_re)) >>> 1;
  assign stepped_b_q = (23'(stream_b_tap_q) * 23'sd2 - 23'(scaled_b_im)) >>> 1;

  always_comb begin
    if (stepped_a_i > 23'sd32767)
      updated_a_i = 16'sh7fff;
    else if (stepped_a_i < -23'sd32768)
      updated_a_i = 16'sh8000;
    else
      updated_a_i = stepped_a_i[15:0];
    if (stepped_a_q > 23'sd32767)
      updated_a_q = 16'sh7fff;
    else if (stepped_a_q < -23'sd32768)
      updated_a_q = 16'sh8000;
    else
      updated_a_q = stepped_a_q[15:0];
    if (stepped_b_i > 23'sd32767)
      updated_b_i = 16'sh7fff;
    else if (stepped_b_i < -23'sd32768)
      updated_b_i = 16'sh8000;
    else
      updated_b_i = stepped_b_i[15:0];
    if (stepped_b_q > 23'sd32767)
      updated_b_q = 16'sh7fff;
    else if (stepped_b_q < -23'sd32768)
      updated_b_q = 16'sh8000;
    else
      updated_b_q = stepped_b_q[15:0];
  end

  always_ff @(posedge clk) begin
    if (phase != 3'd1) begin
      next_i[stream_tap] <= updated_a_i;
      next_q[stream_tap] <= updated_a_q;
    end
    if (phase == 3'd0) begin
      next_i[5] <= updated_b_i;
      next_q[5] <= updated_b_q;
    end
  end

  // broadcast, second stage
  logic       action_valid;
  logic [1:0] action;

  always_ff @(posedge clk) begin
    if (reset)
      action_valid <= 1'b0;
    else
      action_valid <= bc_valid && bc_dfe;
  end

  always_ff @(posedge clk) begin
    if (bc_valid)
      action <= bc_action;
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
        if (k < 6) begin
          tap_load_i[k] = next_i[k];
          tap_load_q[k] = next_q[k];
        end else if (k == 6) begin
          tap_load_i[k] = updated_a_i;
          tap_load_q[k] = updated_a_q;
        end else begin
          tap_load_i[k] = updated_b_i;
          tap_load_q[k] = updated_b_q;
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

  // window answer
  logic [31:0] window_word;

  assign window_word = dfe_win_snap ? {snap_q[dfe_win_tap], snap_i[dfe_win_tap]} : {tap_q[dfe_win_tap], tap_i[dfe_win_tap]};

  always_ff @(posedge clk) begin
    if (reset) begin
      dfe_win_done <= 1'b0;
      dfe_win_rdata <= 32'd0;
    end else begin
      dfe_win_done <= window_serve;
      dfe_win_rdata <= window_serve && !dfe_win_write ? window_word : 32'd0;
    end
  end

endmodule

module eq_error_gen (
  input  logic        clk,
  input  logic        reset,

  input  logic        symbol_valid,
  input  logic [11:0] symbol_soft_i,
  input  logic [11:0] symbol_soft_q,
  input  logic [4:0]  symbol_hard_i,
  input  logic [4:0]  symbol_hard_q,
  input  logic [1:0]  symbol_mode,

  input  logic        cfg_force,
  input  logic [1:0]  cfg_force_mode,
  input  logic [4:0]  cfg_mu_cma,
  input  logic [4:0]  cfg_mu_rde,
  input  logic [4:0]  cfg_mu_dd,
  input  logic [2:0]  step_offset,
  input  logic [15:0] cfg_modulus,

  input  logic [9:0]  scale,

  input  logic        dec_valid,
  input  logic        dec_admit,
  input  logic [1:0]  dec_action,
  input  logic        dec_spike_load,

  output logic        q_valid,
  output logic [15:0] q,

  output logic        stat_valid,
  output logic [11:0] mse,
  output logic [15:0] disp,

  output logic        bc_valid,
  output logic [1:0]  bc_action,
  output logic [13:0] bc_err_i,
  output logic [13:0] bc_err_q,
  output logic [4:0]  bc_mu,

  output logic        launch_valid,
  output logic [1:0]  launch_action,
  output logic        launch_dfe,

  output logic [15:0] st_disp,
  output logic [9:0]  st_scale
);

  localparam logic [1:0] MODE_BLIND = 2'd0;
  localparam logic [1:0] MODE_RDE = 2'd1;

  // the output register holds y(n), d(n) and the mode until E_n + 6 at the earliest
  logic signed [11:0] soft_i;
  logic signed [11:0] soft_q;
  logic signed [5:0]  decision_i;
  logic signed [5:0]  decision_q;

  assign soft_i = symbol_soft_i;
  assign soft_q = symbol_soft_q;
  assign decision_i = {symbol_hard_i, 1'b1};
  assign decision_q = {symbol_hard_q, 1'b1};

  // configuration copy at E_n + 1
  logic        force_copy;
  logic [1:0]  force_mode_copy;
  logic [4:0]  mu_cma_copy;
  logic [4:0]  mu_rde_copy;
  logic [4:0]  mu_dd_copy;
  logic [15:0] modulus_copy;
  logic [9:0]  scale_copy;

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      force_copy <= cfg_force;
      force_mode_copy <= cfg_force_mode;
      mu_cma_copy <= cfg_mu_cma;
      mu_rde_copy <= cfg_mu_rde;
      mu_dd_copy <= cfg_mu_dd;
      modulus_copy <= cfg_modulus;
      scale_copy <= scale;
    end
  end

  // a forced symbol is adapted with the error of the forced mode
  logic [1:0] error_mode;
  logic       decision_directed;

  assign error_mode = force_copy ? force_mode_copy : symbol_mode;
  assign decision_directed = error_mode[1];

  // stage valids
  logic radius_valid;
  logic sample_valid;
  logic error_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      radius_valid <= 1'b0;
      q_valid <= 1'b0;
      sample_valid <= 1'b0;
      stat_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      radius_valid <= symbol_valid;
      q_valid <= radius_valid;
      sample_valid <= q_valid;
      stat_valid <= sample_valid;
      error_valid <= stat_valid;
    end
  end

  // squares, y at E_n + 1 and e_dd at E_n + 2 on the same squarers
  // Each square is registered as three partial products of the root's upper and lower six
  // bits, r^2 = 4096 h^2 + 128 h l + l^2. Each part is summed over both axes before it is
  // registered, and the three sums are added in the next stage. A sum of all six parts there
  // left the MSE sample 0.05 ns short after the clock tree.
  logic signed [11:0] root_i;
  logic signed [11:0] root_q;
  logic signed [5:0]  root_high_i;
  logic signed [5:0]  root_high_q;
  logic signed [6:0]  root_low_i;
  logic signed [6:0]  root_low_q;
  logic [11:0]        square_high;
  logic signed [13:0] square_cross;
  logic [12:0]        square_low;
  logic [10:0]        radius_sum;
  logic signed [11:0] soft_copy_i;
  logic signed [11:0] soft_copy_q;
  logic signed [11:0] dd_error_i;
  logic signed [11:0] dd_error_q;

  // The select is a copy of radius_valid without reset, because radius_valid also enables
  // most of the next stage and its fanout would slow the squarers.
  logic square_error;

  always_ff @(posedge clk) begin
    square_error <= symbol_valid;
  end

  assign root_i = square_error ? dd_error_i : soft_i;
  assign root_q = square_error ? dd_error_q : soft_q;
  assign root_high_i = root_i[11:6];
  assign root_high_q = root_q[11:6];
  assign root_low_i = {1'b0, root_i[5:0]};
  assign root_low_q = {1'b0, root_q[5:0]};

  always_ff @(posedge clk) begin
    if (symbol_valid || square_error) begin
      square_high <= 12'($unsigned(11'(root_high_i * root_high_i))) + 12'($unsigned(11'(root_high_q * root_high_q)));
      square_cross <= 14'(13'(root_high_i * root_low_i)) + 14'(13'(root_high_q * root_low_q));
      square_low <= 13'($unsigned(12'(root_low_i * root_low_i))) + 13'($unsigned(12'(root_low_q * root_low_q)));
    end
  end

  // the soft symbol is copied for the error product, so that it is local to this unit
  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      radius_sum <= decision_i * decision_i + decision_q * decision_q;
      soft_copy_i <= soft_i;
      soft_copy_q <= soft_q;
      dd_error_i <= decision_i * 12'sd32 - soft_i;
      dd_error_q <= decision_q * 12'sd32 - soft_q;
    end
  end

  // power and radii, E_n + 2
  // The radius products are registered as two parts of the scale and added, less the power, in
  // the next stage.
  logic [23:0] power_sum;
  logic [20:0] cma_low;
  logic [20:0] cma_high;
  logic [15:0] rde_low;
  logic [15:0] rde_high;

  assign power_sum = 24'(square_high) * 24'd4096 + 24'(square_cross) * 24'd128 + 24'(square_low);

  always_ff @(posedge clk) begin
    if (radius_valid) begin
      q <= 16'(power_sum >> 8);
      cma_low <= modulus_copy * scale_copy[4:0];
      cma_high <= modulus_copy * scale_copy[9:5];
      rde_low <= radius_sum * scale_copy[4:0];
      rde_high <= radius_sum * scale_copy[9:5];
    end
  end

  // radius distance and statistics samples, E_n + 3
  // R - q is taken as (R_full - 256 q) >>> 8, which floors exactly as R_full >> 8 does. For RDE
  // the factor 4 of the radius is folded into the shift.
  logic signed [26:0] cma_offset;
  logic signed [22:0] rde_offset;
  logic signed [18:0] distance;
  logic signed [18:0] distance_cma;
  logic signed [18:0] distance_rde;
  logic [18:0]        distance_size;
  logic [15:0]        disp_sample;
  logic [11:0]        mse_sample;

  assign cma_offset = 27'(cma_high) * 27'd32 + 27'(cma_low) - 27'(q) * 27'd256;
  assign rde_offset = 23'(rde_high) * 23'd32 + 23'(rde_low) - 23'(q) * 23'd64;
  assign distance_cma = 19'(cma_offset >>> 8);
  assign distance_rde = 19'(rde_offset >>> 6);
  assign distance_size = distance_cma < 0 ? 19'(-distance_cma) : 19'(distance_cma);

  always_ff @(posedge clk) begin
    if (q_valid) begin
      distance <= error_mode == MODE_RDE ? distance_rde : distance_cma;
      disp_sample <= distance_size > 19'd65535 ? 16'hffff : distance_size[15:0];
      mse_sample <= (power_sum >> 4) > 24'd4095 ? 12'hfff : 12'(power_sum >> 4);
    end
  end

  // product y * (R - q) in three parts of the distance, E_n + 4
  logic signed [19:0] part_low_i;
  logic signed [19:0] part_low_q;
  logic signed [18:0] part_middle_i;
  logic signed [18:0] part_middle_q;
  logic signed [17:0] part_high_i;
  logic signed [17:0] part_high_q;
  logic signed [7:0]  distance_low;
  logic signed [6:0]  distance_middle;
  logic signed [5:0]  distance_high;

  assign distance_low = {1'b0, distance[6:0]};
  assign distance_middle = {1'b0, distance[12:7]};
  assign distance_high = distance[18:13];

  // no enable, because both factors hold from E_n + 3 until the low sum is taken at E_n + 5
  always_ff @(posedge clk) begin
    part_low_i <= soft_copy_i * distance_low;
    part_low_q <= soft_copy_q * distance_low;
    part_middle_i <= soft_copy_i * distance_middle;
    part_middle_q <= soft_copy_q * distance_middle;
    part_high_i <= soft_copy_i * distance_high;
    part_high_q <= soft_copy_q * distance_high;
  end

  // averages, E_n + 4, running through freeze. An INIT that starts a level phase (every INIT
  // but the one that ends a phase) sets them back to their reset values at E_n + 6, after the
  // status has taken symbol n's and before symbol n + 1's come in at E_(n+1) + 4.
  logic [17:0] mse_acc;
  logic [21:0] disp_acc;

  always_ff @(posedge clk) begin
    if (reset || (dec_valid && dec_action == 2'd3 && !dec_spike_load)) begin
      mse_acc <= {12'd4095, 6'd0};
      disp_acc <= {16'd65535, 6'd0};
    end else if (sample_valid) begin
      mse_acc <= mse_acc + 18'(mse_sample) - 18'(mse_acc[17:6]);
      disp_acc <= disp_acc + 22'(disp_sample) - 22'(disp_acc[21:6]);
    end
  end

  assign mse = mse_acc[17:6];
  assign disp = disp_acc[21:6];

  // blind and radius-directed error, y (R - q) = 8192 high + 128 middle + low
  // rnd(y (R - q), 12) is 2 high + (128 middle + low + 2048) >>> 12, an 18-bit sum that is
  // split at bit 9 over two clocks. Its low nine bits and their carry are registered at E_n + 5
  // with the upper bits of the rounded middle and low sum, and the high part, which holds until
  // E_n + 8, joins them at E_n + 6.
  logic signed [26:0] low_sum_i;
  logic signed [26:0] low_sum_q;
  logic signed [14:0] low_rounded_i;
  logic signed [14:0] low_rounded_q;
  logic [9:0]         rounded_low_i;
  logic [9:0]         rounded_low_q;
  logic [5:0]         rounded_upper_i;
  logic [5:0]         rounded_upper_q;

  assign low_sum_i = 27'(part_middle_i) * 27'sd128 + 27'(part_low_i) + 27'sd2048;
  assign low_sum_q = 27'(part_middle_q) * 27'sd128 + 27'(part_low_q) + 27'sd2048;
  assign low_rounded_i = 15'(low_sum_i >>> 12);
  assign low_rounded_q = 15'(low_sum_q >>> 12);

  always_ff @(posedge clk) begin
    rounded_low_i <= {1'b0, part_high_i[7:0], 1'b0} + {1'b0, low_rounded_i[8:0]};
    rounded_low_q <= {1'b0, part_high_q[7:0], 1'b0} + {1'b0, low_rounded_q[8:0]};
    rounded_upper_i <= low_rounded_i[14:9];
    rounded_upper_q <= low_rounded_q[14:9];
  end

  logic [8:0]         rounded_high_i;
  logic [8:0]         rounded_high_q;
  logic signed [17:0] blind_rounded_i;
  logic signed [17:0] blind_rounded_q;
  logic signed [13:0] blind_error_i;
  logic signed [13:0] blind_error_q;

  assign rounded_high_i = 9'(part_high_i >>> 8) + {{3{rounded_upper_i[5]}}, rounded_upper_i} + {8'd0, rounded_low_i[9]};
  assign rounded_high_q = 9'(part_high_q >>> 8) + {{3{rounded_upper_q[5]}}, rounded_upper_q} + {8'd0, rounded_low_q[9]};
  assign blind_rounded_i = {rounded_high_i, rounded_low_i[8:0]};
  assign blind_rounded_q = {rounded_high_q, rounded_low_q[8:0]};

  always_comb begin
    if (blind_rounded_i > 18'sd8191)
      blind_error_i = 14'sh1fff;
    else if (blind_rounded_i < -18'sd8192)
      blind_error_i = 14'sh2000;
    else
      blind_error_i = blind_rounded_i[13:0];
    if (blind_rounded_q > 18'sd8191)
      blind_error_q = 14'sh1fff;
    else if (blind_rounded_q < -18'sd8192)
      blind_error_q = 14'sh2000;
    else
      blind_error_q = blind_rounded_q[13:0];
  end

  // step of the symbol's error mode, moved by the input level and clipped to 0..31
  logic [4:0] step;
  logic [6:0] step_sum;
  logic [4:0] step_level;

  always_comb begin
    case (error_mode)
      MODE_BLIND: step = mu_cma_copy;
      MODE_RDE: step = mu_rde_copy;
      default: step = mu_dd_copy;
    endcase
  end

  assign step_sum = 7'(step) + {{4{step_offset[2]}}, step_offset};

  always_comb begin
    if (step_sum[6])
      step_level = 5'd0;
    else if (step_sum[5])
      step_level = 5'd31;
    else
      step_level = step_sum[4:0];
  end

  // e(n) and its step, E_n + 6, taken while the output register still holds the mode of n
  logic signed [13:0] err_i;
  logic signed [13:0] err_q;
  logic [4:0]         err_mu;

  always_ff @(posedge clk) begin
    if (error_valid) begin
      err_i <= decision_directed ? 14'(dd_error_i) : blind_error_i;
      err_q <= decision_directed ? 14'(dd_error_q) : blind_error_q;
      err_mu <= step_level;
    end
  end

  // launch, E_n + 6
  // The feedback unit takes this stage, because the DFE makes its own error and lands its taps
  // at E_n + 8.
  always_ff @(posedge clk) begin
    if (reset) begin
      launch_valid <= 1'b0;
      launch_dfe <= 1'b0;
    end else begin
      launch_valid <= dec_valid && (dec_admit || dec_action != 2'd0);
      launch_dfe <= dec_valid && (dec_action != 2'd0 || (dec_admit && decision_directed));
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid)
      launch_action <= dec_action;
  end

  // broadcast to the lanes, E_n + 7
  always_ff @(posedge clk) begin
    if (reset)
      bc_valid <= 1'b0;
    else
      bc_valid <= launch_valid;
  end

  always_ff @(posedge clk) begin
    if (launch_valid) begin
      bc_action <= launch_action;
      bc_err_i <= err_i;
      bc_err_q <= err_q;
      bc_mu <= err_mu;
    end
  end

  // status, E_n + 6
  always_ff @(posedge clk) begin
    if (reset) begin
      st_disp <= 16'hffff;
      st_scale <= 10'd256;
    end else if (dec_valid) begin
      st_disp <= disp;
      st_scale <= scale_copy;
    end
  end

endmodule

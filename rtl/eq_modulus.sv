module eq_modulus (
  input  logic        clk,
  input  logic        reset,

  input  logic        symbol_valid,
  input  logic [15:0] cfg_p_nom,

  input  logic        slot_start,
  input  logic [19:0] slot_x1,

  input  logic        q_valid,
  input  logic [15:0] q,
  input  logic        dec_valid,
  input  logic [1:0]  dec_action,
  input  logic        dec_level_add,
  input  logic        dec_level_first,
  input  logic        dec_level_last,
  input  logic        dec_spike_load,
  input  logic        dec_follow,

  output logic [9:0]  scale,
  output logic [14:0] init_spike,
  output logic [2:0]  step_offset,
  output logic [15:0] st_power,
  output logic        level_moved,
  output logic        level_judged
);

  // symbol index n mod 256, of the symbol in the output register; the scale uses n mod 64
  logic [7:0] symbol_index;
  logic [5:0] index;

  always_ff @(posedge clk) begin
    if (reset)
      symbol_index <= 8'd0;
    else if (symbol_valid)
      symbol_index <= symbol_index + 8'd1;
  end

  assign index = symbol_index[5:0];

  // power average, updated with q(n) at E_n + 3
  logic [25:0] pwr_acc;
  logic [15:0] power;
  logic        power_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      pwr_acc <= {cfg_p_nom, 10'd0};
      power_ready <= 1'b0;
    end else begin
      if (q_valid)
        pwr_acc <= pwr_acc + 26'(q) - 26'(pwr_acc >> 10);
      power_ready <= q_valid;
    end
  end

  assign power = 16'(pwr_acc >> 10);

  // division due after symbol 63 mod 64, with that symbol's copy of p_nom
  logic        divide_due;
  logic [15:0] p_nom_copy;
  logic        divide_start;

  assign divide_start = divide_due && power_ready;

  always_ff @(posedge clk) begin
    if (reset)
      divide_due <= 1'b0;
    else if (symbol_valid && index == 6'd63)
      divide_due <= 1'b1;
    else if (divide_start)
      divide_due <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (symbol_valid && index == 6'd63)
      p_nom_copy <= cfg_p_nom;
  end

  // restoring divider, 256 * p_nom / max(P, 1), quotient bits 10 down to 0
  // A set bit 10 means a quotient of 1024 or more. The lower bits are then wrong, but the
  // result clips to 512 either way.
  logic [3:0]  steps;
  logic [23:0] remainder;
  logic [25:0] divisor;
  logic [9:0]  quotient;
  logic [26:0] trial;
  logic        fits;
  logic [10:0] result;
  logic [9:0]  scale_next;

  // one subtractor gives both the comparison and the new remainder
  assign trial = 27'(remainder) - 27'(divisor);
  assign fits = trial[26:24] == 3'd0;
  assign result = {quotient, fits};

  always_ff @(posedge clk) begin
    if (reset)
      steps <= 4'd0;
    else if (divide_start)
      steps <= 4'd11;
    else if (steps != 4'd0)
      steps <= steps - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (divide_start) begin
      remainder <= {p_nom_copy, 8'd0};
      divisor <= {(power == 16'd0 ? 16'd1 : power), 10'd0};
    end else if (steps != 4'd0) begin
      if (fits)
        remainder <= trial[23:0];
      divisor <= divisor >> 1;
      quotient <= result[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      scale_next <= 10'd256;
    else if (steps == 4'd1) begin
      if (result > 11'd512)
        scale_next <= 10'd512;
      else if (result < 11'd128)
        scale_next <= 10'd128;
      else
        scale_next <= result[9:0];
    end
  end

  // switched with the copy of symbol 14 mod 64, so that symbol 15 mod 64 (n + 16) is the first to use it
  always_ff @(posedge clk) begin
    if (reset)
      scale <= 10'd256;
    else if (symbol_valid && index == 6'd14)
      scale <= scale_next;
  end

  // level phase sum, q(n) held from E_n + 3 to the decision at E_n + 5
  logic [15:0] q_held;
  logic [15:0] p_nom_symbol;
  logic [21:0] level_acc;
  logic [21:0] level_sum;
  logic        level_start;

  always_ff @(posedge clk) begin
    if (q_valid)
      q_held <= q;
    if (symbol_valid)
      p_nom_symbol <= cfg_p_nom;
  end

  assign level_sum = (dec_level_first ? 22'd0 : level_acc) + 22'(q_held);
  assign level_start = dec_valid && (dec_level_last || dec_follow);

  always_ff @(posedge clk) begin
    if (dec_valid && dec_level_add)
      level_acc <= level_sum;
  end

  // level gain g = sqrt(256 r), r = 256 * p_nom / L clipped to 64..1024, from L after symbol 71 of
  // a level phase or from the watch's W after a block that LOCK follows
  // Steps 21 to 11 divide as the scale divider does, steps 10 to 1 take the root a bit at a
  // time into the divisor's register, where g stays until the next phase divides.
  logic [4:0]  level_steps;
  logic [23:0] rest;
  logic [25:0] operand;
  logic [9:0]  ratio_bits;
  logic [26:0] level_trial;
  logic        level_fits;
  logic [10:0] level_ratio;
  logic        level_dividing;
  logic [18:0] radicand;
  logic [15:0] level_divisor;
  logic [15:0] watch_level;
  logic [18:0] root_bit;
  logic [19:0] root_trial;
  logic        root_fits;

  assign level_divisor = dec_follow ? watch_level : level_sum[21:6];
  assign level_trial = 27'(rest) - 27'(operand);
  assign level_fits = level_trial[26:24] == 3'd0;
  assign level_ratio = {ratio_bits, level_fits};
  assign level_dividing = level_steps > 5'd10;

  always_comb begin
    if (level_ratio[10])
      radicand = 19'd1024 << 8;
    else if (level_ratio < 11'd64)
      radicand = 19'd64 << 8;
    else
      radicand = 19'(level_ratio) << 8;
  end

  assign root_bit = 19'd1 << (2 * (level_steps - 5'd1));
  assign root_trial = 20'(rest[18:0]) - (20'(operand[18:0]) + 20'(root_bit));
  assign root_fits = !root_trial[19];

  always_ff @(posedge clk) begin
    if (reset)
      level_steps <= 5'd0;
    else if (level_start)
      level_steps <= 5'd21;
    else if (level_steps != 5'd0)
      level_steps <= level_steps - 5'd1;
  end

  always_ff @(posedge clk) begin
    if (level_start) begin
      rest <= {p_nom_symbol, 8'd0};
      operand <= {(level_divisor == 16'd0 ? 16'd1 : level_divisor), 10'd0};
    end else if (level_steps == 5'd11) begin
      rest <= 24'(radicand);
      operand <= 26'd0;
    end else if (level_dividing) begin
      if (level_fits)
        rest <= level_trial[23:0];
      operand <= operand >> 1;
      ratio_bits <= level_ratio[9:0];
    end else if (level_steps != 5'd0) begin
      if (root_fits) begin
        rest <= 24'(root_trial[18:0]);
        operand <= 26'((operand[18:0] >> 1) + root_bit);
      end else begin
        operand <= 26'(operand[18:0] >> 1);
      end
    end
  end

  // The INIT that ends a level phase loads g and writes the spike 64 g, every other INIT
  // writes the measurement spike. With rde_limit of 2 or more INITs are at least two symbols
  // apart, so the value holds through each one's port B writes. Below 2 the next symbol's INIT
  // can overwrite the level spike, which that INIT then writes over anyway.
  // A block that LOCK follows (symbol n = 255 mod 256) loads g when symbol n + 8 reaches the output
  // register, at least 42 clocks after the 21-step division starts, so that the decision of n + 8
  // is the first to use it. A level phase divides only 72 symbols after the INIT that starts it.
  localparam logic [1:0] ACTION_INIT = 2'd3;
  logic [9:0] gain;
  logic       follow_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      gain <= 10'd256;
      init_spike <= 15'd16384;
      follow_pending <= 1'b0;
    end else begin
      if (dec_valid && dec_follow)
        follow_pending <= 1'b1;
      else if (symbol_valid && symbol_index == 8'd7)
        follow_pending <= 1'b0;
      if (dec_valid && dec_action == ACTION_INIT) begin
        if (dec_spike_load) begin
          gain <= operand[9:0];
          init_spike <= operand[9] ? 15'h7fff : {operand[8:0], 6'd0};
        end else begin
          init_spike <= 15'd16384;
        end
      end else if (symbol_valid && symbol_index == 8'd7 && follow_pending) begin
        gain <= operand[9:0];
      end
    end
  end

  // level watch: the power of the on-time sample x[2n + 1] of each slot, (xi^2 + xq^2) >> 4, which
  // is q(n + 2 LANES) under the measurement spike, summed over blocks of 256 slots from reset. The sample
  // is registered at the unit's edge, its squares a clock later and their sum a clock after that,
  // because the sample comes from the input FIFO at the west end of the lanes. The block of slots
  // n - 255 to n is complete by P_n + 4, well before its judgement at E_n + 1.
  logic        watch_valid;
  logic        square_valid;
  logic        power_valid;
  logic [19:0] watch_x;
  logic [7:0]  watch_index;
  logic [23:0] watch_acc;
  logic [23:0] watch_sum;
  logic [16:0] watch_power;
  logic [15:0] level_value;
  logic [15:0] level_ref;
  logic        level_armed;

  // each square is at most 512^2, so the sum fits 20 bits and the power 16 bits plus one
  logic signed [9:0]  watch_xi;
  logic signed [9:0]  watch_xq;
  logic signed [19:0] watch_xi_sq;
  logic signed [19:0] watch_xq_sq;
  logic        [19:0] square_i;
  logic        [19:0] square_q;
  logic        [19:0] square_sum;

  assign watch_xi = watch_x[9:0];
  assign watch_xq = watch_x[19:10];
  assign watch_xi_sq = watch_xi * watch_xi;
  assign watch_xq_sq = watch_xq * watch_xq;
  assign square_sum = square_i + square_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      watch_valid <= 1'b0;
      square_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      watch_valid <= slot_start;
      square_valid <= watch_valid;
      power_valid <= square_valid;
    end
    if (slot_start)
      watch_x <= slot_x1;
    if (watch_valid) begin
      square_i <= watch_xi_sq;
      square_q <= watch_xq_sq;
    end
    if (square_valid)
      watch_power <= 17'(square_sum >> 4);
  end

  assign watch_sum = (watch_index == 8'd0 ? 24'd0 : watch_acc) + 24'(watch_power);

  always_ff @(posedge clk) begin
    if (reset) begin
      watch_index <= 8'd0;
      watch_acc <= 24'd0;
      watch_level <= 16'd0;
    end else if (power_valid) begin
      watch_index <= watch_index + 8'd1;
      watch_acc <= watch_sum;
      if (watch_index == 8'd255)
        watch_level <= watch_sum[23:8];
    end
  end

  // L of the last level phase, taken with g by the INIT that ends the phase, or W of the last
  // block that LOCK followed; the watch judges only after such a phase since reset
  always_ff @(posedge clk) begin
    if (level_start)
      level_value <= level_sum[21:6];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      level_ref <= 16'd0;
      level_armed <= 1'b0;
    end else if (dec_valid && dec_action == ACTION_INIT && dec_spike_load) begin
      level_ref <= level_value;
      level_armed <= 1'b1;
    end else if (dec_valid && dec_follow) begin
      level_ref <= watch_level;
    end
  end

  // judged when symbol n = 255 mod 256 reaches the output register, after every earlier
  // decision, and held until the next symbol, past the decision of n at E_n + 5
  always_ff @(posedge clk) begin
    if (reset) begin
      level_moved <= 1'b0;
      level_judged <= 1'b0;
    end else if (symbol_valid) begin
      level_moved <= symbol_index == 8'd255 && level_armed
                     && (17'(watch_level) > {level_ref, 1'b0} || {watch_level, 1'b0} < 17'(level_ref));
      level_judged <= symbol_index == 8'd255 && level_armed;
    end
  end

  // step shift for the level, 2 log2(256 / g) rounded
  always_ff @(posedge clk) begin
    if (reset)
      step_offset <= 3'd0;
    else if (gain >= 10'd431)
      step_offset <= 3'h6;
    else if (gain >= 10'd305)
      step_offset <= 3'h7;
    else if (gain >= 10'd216)
      step_offset <= 3'd0;
    else if (gain >= 10'd153)
      step_offset <= 3'd1;
    else
      step_offset <= 3'd2;
  end

  // status, E_n + 6
  always_ff @(posedge clk) begin
    if (reset)
      st_power <= cfg_p_nom;
    else if (dec_valid)
      st_power <= power;
  end

endmodule

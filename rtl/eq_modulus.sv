module eq_modulus (
  input  logic        clk,
  input  logic        reset,

  input  logic        symbol_valid,
  input  logic [15:0] cfg_p_nom,

  input  logic        q_valid,
  input  logic [15:0] q,
  input  logic        dec_valid,

  output logic [9:0]  scale,
  output logic [15:0] st_power
);

  // symbol index n mod 64, of the symbol in the output register
  logic [5:0] index;

  always_ff @(posedge clk) begin
    if (reset)
      index <= 6'd0;
    else if (symbol_valid)
      index <= index + 6'd1;
  end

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

  // status, E_n + 6
  always_ff @(posedge clk) begin
    if (reset)
      st_power <= cfg_p_nom;
    else if (dec_valid)
      st_power <= power;
  end

endmodule

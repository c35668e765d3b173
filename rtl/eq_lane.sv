module eq_lane #(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic        shift_in_valid,
  input  logic [19:0] shift_in_x0,
  input  logic [19:0] shift_in_x1,
  output logic        shift_out_valid,
  output logic [19:0] shift_out_x0,
  output logic [19:0] shift_out_x1,

  input  logic [31:0] sum_in_i,
  input  logic [31:0] sum_in_q,
  output logic        sum_valid,
  output logic [31:0] sum_out_i,
  output logic [31:0] sum_out_q,
  output logic        dfe_start,

  input  logic        bc_valid,
  input  logic [1:0]  bc_action,
  input  logic [13:0] bc_err_i,
  input  logic [13:0] bc_err_q,
  input  logic [4:0]  bc_mu,
  input  logic [14:0] init_spike,

  input  logic        win_req,
  input  logic [2:0]  win_lane,
  input  logic [3:0]  win_word,
  input  logic        win_write,
  input  logic [31:0] win_wdata,
  output logic        win_done,
  output logic [31:0] win_rdata
);

  localparam logic [1:0] ACTION_UPDATE = 2'd0;
  localparam logic [1:0] ACTION_SNAPSHOT = 2'd1;
  localparam logic [1:0] ACTION_RESTORE = 2'd2;
  localparam logic [1:0] ACTION_INIT = 2'd3;

  // phase is the local tap read at the next edge, (c - 1 - LANE) mod 6 for a read at edge c
  localparam logic [2:0] PHASE_RESET = 3'((47 - LANE) % 6);

  // the first history address of slot m is registered at E_m + 5, this many clocks after the lane shifts slot m in
  localparam int FETCH_DELAY = 16 + LANES - LANE;
  localparam logic [2:0] FETCH_PHASE = 3'((FETCH_DELAY - 1) % 6);
  localparam int FETCH_SLOT = (FETCH_DELAY - 2) / 6;

  // index of the newest sample in the window before the first slot
  localparam logic [8:0] NEWEST_RESET = 9'(-1 - 6 * LANE);

  // even tap two thirds along the span, on an on-time sample
  localparam int SPIKE_TAP = 4 * LANES - 6 * LANE;
  localparam bit HAS_SPIKE = SPIKE_TAP >= 0 && SPIKE_TAP < 6;

  // read phase
  logic [2:0] phase;
  logic [2:0] write_tap;

  always_ff @(posedge clk) begin
    if (reset)
      phase <= PHASE_RESET;
    else if (phase == 3'd5)
      phase <= 3'd0;
    else
      phase <= phase + 3'd1;
  end

  assign write_tap = phase >= 3'd2 ? phase - 3'd2 : phase + 3'd4;

  // Window of six samples, tap 0 newest. It shifts at P_n + 1 + LANE, in the edge after slot_start
  // or shift_out is registered, and holds until the sample of tap 5 is taken at P_n + 7 + LANE.
  logic [19:0] window [6];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 6; k++)
        window[k] <= 20'd0;
    end else if (shift_in_valid) begin
      window[0] <= shift_in_x1;
      window[1] <= shift_in_x0;
      for (int k = 2; k < 6; k++)
        window[k] <= window[k - 2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      shift_out_valid <= 1'b0;
    else
      shift_out_valid <= shift_in_valid;
  end

  always_ff @(posedge clk) begin
    if (shift_in_valid) begin
      shift_out_x0 <= window[5];
      shift_out_x1 <= window[4];
    end
  end

  // active slots, one entry per slot of the grid, newest first
  logic [3:0] slot_active;

  always_ff @(posedge clk) begin
    if (reset)
      slot_active <= 4'd0;
    else if (phase == 3'd0)
      slot_active <= {slot_active[2:0], shift_in_valid};
  end

  // tap bank
  logic        read_snapshot;
  logic [31:0] tap_rdata;
  logic [31:0] tap_word;
  logic        tap_b_read;
  logic        tap_b_write;
  logic [7:0]  tap_b_addr;
  logic [31:0] tap_b_wdata;
  logic [31:0] tap_b_rdata;
  logic [31:0] window_word;

  eq_sram_2p tap_bank (
    .clk(clk),
    .test_mode(test_mode),
    .a_read(1'b1),
    .a_write(1'b0),
    .a_addr({4'd0, read_snapshot, phase}),
    .a_wdata(32'd0),
    .a_rdata(tap_rdata),
    .b_read(tap_b_read),
    .b_write(tap_b_write),
    .b_addr(tap_b_addr),
    .b_wdata(tap_b_wdata),
    .b_rdata(tap_b_rdata)
  );

  // the macro outputs are late, so they go straight into flops
  always_ff @(posedge clk) begin
    tap_word <= tap_rdata;
    window_word <= tap_b_rdata;
  end

  // The 10-bit operand of each multiplier is booth-coded one stage ahead, so that the product
  // stage holds only the partial product selection and the adder tree.
  function automatic logic [14:0] booth_digits(logic [9:0] value);
    logic [10:0] bits;
    bits = {value, 1'b0};
    for (int k = 0; k < 5; k++) begin
      booth_digits[3 * k] = bits[2 * k + 2];
      booth_digits[3 * k + 1] = bits[2 * k + 1] ^ bits[2 * k];
      booth_digits[3 * k + 2] = bits[2 * k + 2] ? !bits[2 * k + 1] && !bits[2 * k] : bits[2 * k + 1] && bits[2 * k];
    end
  endfunction

  // multiplicand times one Booth digit, before the negation
  function automatic logic [16:0] booth_pick(logic [15:0] multiplicand, logic one, logic two);
    if (two)
      booth_pick = {multiplicand, 1'b0};
    else if (one)
      booth_pick = {multiplicand[15], multiplicand};
    else
      booth_pick = 17'd0;
  endfunction

  // 3:2 compressor, sum in the low half and carry in the high half
  function automatic logic [53:0] compress(logic [26:0] a, logic [26:0] b, logic [26:0] c);
    compress[26:0] = a ^ b ^ c;
    compress[53:27] = {(a[25:0] & b[25:0]) | (a[25:0] & c[25:0]) | (b[25:0] & c[25:0]), 1'b0};
  endfunction

  // a * x + b * y, or a * x - b * y with negate set, left in carry-save form (carry high, sum low).
  // Digit k is (negate, one, two) in bits 3k to 3k + 2. Each row keeps 17 bits with its sign bit
  // inverted, and the constant row takes back the 2^16 that this adds to every row. The +1 of a
  // negated row goes into a free low bit of the next row.
  function automatic logic [53:0] complex_term(logic [15:0] a, logic [14:0] x, logic [15:0] b, logic [14:0] y,
                                               logic negate);
    logic [26:0] rows [12];
    logic [16:0] row;
    logic [4:0]  negate_x;
    logic [4:0]  negate_y;
    logic [53:0] level_1 [4];
    logic [53:0] level_2 [2];
    logic [53:0] level_3 [2];
    logic [53:0] level_4;

    for (int k = 0; k < 5; k++) begin
      negate_x[k] = x[3 * k];
      negate_y[k] = y[3 * k] ^ negate;
    end

    for (int k = 0; k < 5; k++) begin
      row = booth_pick(a, x[3 * k + 1], x[3 * k + 2]) ^ {17{negate_x[k]}};
      rows[k] = 27'({!row[16], row[15:0]}) << (2 * k);
      row = booth_pick(b, y[3 * k + 1], y[3 * k + 2]) ^ {17{negate_y[k]}};
      rows[5 + k] = 27'({!row[16], row[15:0]}) << (2 * k);
    end

    for (int k = 1; k < 5; k++) begin
      rows[k][2 * k - 2] = negate_x[k - 1];
      rows[5 + k][2 * k - 2] = negate_y[k - 1];
    end

    rows[10] = -(27'h155 << 17) | (27'(negate_x[4]) << 8);
    rows[11] = 27'(negate_y[4]) << 8;

    level_1[0] = compress(rows[0], rows[1], rows[2]);
    level_1[1] = compress(rows[3], rows[4], rows[5]);
    level_1[2] = compress(rows[6], rows[7], rows[8]);
    level_1[3] = compress(rows[9], rows[10], rows[11]);
    level_2[0] = compress(level_1[0][26:0], level_1[0][53:27], level_1[1][26:0]);
    level_2[1] = compress(level_1[1][53:27], level_1[2][26:0], level_1[2][53:27]);
    level_3[0] = compress(level_2[0][26:0], level_2[0][53:27], level_2[1][26:0]);
    level_3[1] = compress(level_2[1][53:27], level_1[3][26:0], level_1[3][53:27]);
    level_4 = compress(level_3[0][26:0], level_3[0][53:27], level_3[1][26:0]);
    complex_term = compress(level_4[26:0], level_4[53:27], level_3[1][53:27]);
  endfunction

  // ffe sample, aligned with the tap word
  // The window tap is selected one-hot from a register set a clock ahead, to keep the phase
  // decode out of the sample path. It needs no reset because the window is zero after reset.
  logic [5:0]  sample_select;
  logic [19:0] sample_word;
  logic [14:0] sample_i;
  logic [14:0] sample_q;

  always_ff @(posedge clk) begin
    sample_select <= 6'd1 << phase;
  end

  always_comb begin
    sample_word = 20'd0;
    for (int k = 0; k < 6; k++)
      sample_word = sample_word | (window[k] & {20{sample_select[k]}});
  end

  always_ff @(posedge clk) begin
    sample_i <= booth_digits(sample_word[9:0]);
    sample_q <= booth_digits(sample_word[19:10]);
  end

  // ffe product, complex sum in carry-save form and then added
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic [53:0]        ffe_re_parts;
  logic [53:0]        ffe_im_parts;
  logic signed [26:0] ffe_re;
  logic signed [26:0] ffe_im;

  assign tap_i = tap_word[15:0];
  assign tap_q = tap_word[31:16];

  always_ff @(posedge clk) begin
    ffe_re_parts <= complex_term(tap_i, sample_i, tap_q, sample_q, 1'b1);
    ffe_im_parts <= complex_term(tap_i, sample_q, tap_q, sample_i, 1'b0);
  end

  always_ff @(posedge clk) begin
    ffe_re <= ffe_re_parts[26:0] + ffe_re_parts[53:27];
    ffe_im <= ffe_im_parts[26:0] + ffe_im_parts[53:27];
  end

  // partial sum of the lane, restarted by the product of tap 0
  logic signed [29:0] partial_i;
  logic signed [29:0] partial_q;

  always_ff @(posedge clk) begin
    if (phase == 3'd4) begin
      partial_i <= 30'(ffe_re);
      partial_q <= 30'(ffe_im);
    end else begin
      partial_i <= partial_i + 30'(ffe_re);
      partial_q <= partial_q + 30'(ffe_im);
    end
  end

  // running sum to the next lane
  // slot_active moves only after phase 0, so the load can be decided at phase 3
  logic sum_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_load <= 1'b0;
      sum_valid <= 1'b0;
      dfe_start <= 1'b0;
    end else begin
      sum_load <= phase == 3'd3 && slot_active[1];
      sum_valid <= sum_load;
      dfe_start <= phase == 3'd1 && slot_active[1];
    end
  end

  always_ff @(posedge clk) begin
    if (sum_load) begin
      sum_out_i <= sum_in_i + 32'(partial_i);
      sum_out_q <= sum_in_q + 32'(partial_q);
    end
  end

  // history bank
  logic [8:0]  newest;
  logic        history_second;
  logic        history_write;
  logic [7:0]  history_waddr;
  logic [19:0] history_wdata;
  logic        history_read;
  logic [7:0]  history_raddr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] history_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0] history_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      newest <= NEWEST_RESET;
      history_second <= 1'b0;
      history_write <= 1'b0;
    end else begin
      if (shift_in_valid)
        newest <= newest + 9'd2;
      history_second <= shift_in_valid;
      history_write <= shift_in_valid || history_second;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_in_valid) begin
      history_waddr <= newest[7:0] + 8'd2;
      history_wdata <= shift_in_x1;
    end else if (history_second) begin
      history_waddr <= newest[7:0] - 8'd1;
      history_wdata <= window[1];
    end
  end

  // port A only writes, and the samples take the low 20 bits
  /* verilator lint_off PINCONNECTEMPTY */
  eq_sram_2p history_bank (
    .clk(clk),
    .test_mode(test_mode),
    .a_read(1'b0),
    .a_write(history_write),
    .a_addr(history_waddr),
    .a_wdata({12'd0, history_wdata}),
    .a_rdata(),
    .b_read(history_read),
    .b_write(1'b0),
    .b_addr(history_raddr),
    .b_wdata(32'd0),
    .b_rdata(history_rdata)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    history_word <= history_rdata[19:0];
  end

  // history prefetch
  // Every active slot fetches its six update samples before the lane knows whether its error is
  // admitted, because the first read is issued at E_m + 6, before the broadcast is here.
  logic       fetch_active;
  logic [8:0] fetch_newest;
  logic [8:0] fetch_next;
  logic       fetch_primed;
  logic [8:0] fetch_index;
  logic       fetch_zero;
  logic       issued_zero;
  logic       word_zero;

  assign fetch_next = fetch_newest + 9'd2;
  assign fetch_index = fetch_newest - {6'd0, write_tap};

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_active <= 1'b0;
      fetch_newest <= NEWEST_RESET;
      fetch_primed <= 1'b0;
    end else if (phase == FETCH_PHASE) begin
      fetch_active <= slot_active[FETCH_SLOT];
      if (slot_active[FETCH_SLOT]) begin
        fetch_newest <= fetch_next;
        if (!fetch_next[8] && fetch_next >= 9'd5)
          fetch_primed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      history_read <= 1'b0;
    else
      history_read <= fetch_active;
  end

  // samples before the first one since reset are zero, as in the window
  always_ff @(posedge clk) begin
    history_raddr <= fetch_index[7:0];
    fetch_zero <= !fetch_primed && fetch_index[8];
    issued_zero <= fetch_zero;
    word_zero <= issued_zero;
  end

  // action sequence, six reads from the edge after the start
  logic       init_pending;
  logic       action_start;
  logic [1:0] start_action;
  logic       read_valid;
  logic [1:0] read_action;
  logic [2:0] read_left;
  logic       capture_valid;
  logic [1:0] capture_action;
  logic       tap_valid;
  logic [1:0] tap_action;

  assign action_start = init_pending || bc_valid;
  assign start_action = init_pending ? ACTION_INIT : bc_action;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_pending <= 1'b1;
      read_valid <= 1'b0;
      read_left <= 3'd0;
      read_snapshot <= 1'b0;
      capture_valid <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      init_pending <= 1'b0;
      if (action_start) begin
        read_valid <= 1'b1;
        read_left <= 3'd5;
        read_snapshot <= start_action == ACTION_RESTORE;
      end else if (read_left != 3'd0) begin
        read_left <= read_left - 3'd1;
      end else begin
        read_valid <= 1'b0;
        read_snapshot <= 1'b0;
      end
      capture_valid <= read_valid;
      tap_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (action_start)
      read_action <= start_action;
    capture_action <= read_action;
    tap_action <= capture_action;
  end

  // window requests
  logic       window_accept;
  logic       window_pending;
  logic [3:0] window_addr;
  logic       window_write;
  logic       window_issue;
  logic       window_sent;
  logic       window_made;

  assign window_accept = win_req && win_lane == 3'(LANE);
  assign window_issue = window_pending && write_tap == window_addr[2:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      window_pending <= 1'b0;
      window_sent <= 1'b0;
      window_made <= 1'b0;
      win_done <= 1'b0;
    end else begin
      if (window_accept)
        window_pending <= 1'b1;
      else if (window_issue)
        window_pending <= 1'b0;
      window_sent <= window_issue;
      window_made <= window_sent;
      win_done <= window_made;
    end
  end

  always_ff @(posedge clk) begin
    if (window_accept) begin
      window_addr <= win_word;
      window_write <= win_write;
    end
  end

  assign win_rdata = win_done ? window_word : 32'd0;

  // update path clock
  logic update_busy;
  logic update_clk;

  assign update_busy = bc_valid || read_valid || capture_valid || tap_valid || window_pending;

  eq_clock_gate update_gate (
    .clk(clk),
    .enable(update_busy),
    .test_enable(test_mode),
    .gated_clk(update_clk)
  );

  // broadcast, second stage
  logic signed [13:0] error_i;
  logic signed [13:0] error_q;
  logic [4:0]         step;

  always_ff @(posedge update_clk) begin
    if (bc_valid) begin
      error_i <= bc_err_i;
      error_q <= bc_err_q;
      step <= bc_mu;
    end
  end

  // update product e * conj(x), complex sum in carry-save form
  logic [14:0]        update_x_i;
  logic [14:0]        update_x_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [53:0]        update_re_parts;
  logic [53:0]        update_im_parts;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]        update_re_low;
  logic [11:0]        update_im_low;
  logic               update_re_low_carry;
  logic               update_im_low_carry;
  logic [12:0]        update_re_sum;
  logic [12:0]        update_re_carry;
  logic [12:0]        update_im_sum;
  logic [12:0]        update_im_carry;
  logic [4:0]         update_step;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0]        update_re_high;
  logic [13:0]        update_im_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [24:0] product_re;
  logic signed [24:0] product_im;
  logic signed [25:0] doubled_re;
  logic signed [25:0] doubled_im;
  logic signed [25:0] scaled_i;
  logic signed [25:0] scaled_q;

  always_ff @(posedge clk) begin
    update_x_i <= word_zero ? 15'd0 : booth_digits(history_word[9:0]);
    update_x_q <= word_zero ? 15'd0 : booth_digits(history_word[19:10]);
  end

  // both sums fit in 25 bits, so the carry-save halves are cut there
  assign update_re_parts = complex_term(16'(error_i), update_x_i, 16'(error_q), update_x_q, 1'b0);
  assign update_im_parts = complex_term(16'(error_q), update_x_i, 16'(error_i), update_x_q, 1'b1);

  // The low 12 bits are resolved here and registered with their carry, and the high 13 bits in the
  // next stage, so that the two stages are about equally deep.
  always_ff @(posedge update_clk) begin
    {update_re_low_carry, update_re_low} <= 13'(update_re_parts[11:0]) + 13'(update_re_parts[38:27]);
    {update_im_low_carry, update_im_low} <= 13'(update_im_parts[11:0]) + 13'(update_im_parts[38:27]);
    update_re_sum <= update_re_parts[24:12];
    update_re_carry <= update_re_parts[51:39];
    update_im_sum <= update_im_parts[24:12];
    update_im_carry <= update_im_parts[51:39];
    update_step <= step;
  end

  // the low carry rides in as the carry of a 14-bit add, as in the tap add below
  assign update_re_high = {update_re_sum, update_re_low_carry} + {update_re_carry, update_re_low_carry};
  assign update_im_high = {update_im_sum, update_im_low_carry} + {update_im_carry, update_im_low_carry};

  // rnd(v, mu) is formed as floor(u / 2) + u[0] with u = 2v >>> mu, which also holds for mu = 0
  assign product_re = {update_re_high[13:1], update_re_low};
  assign product_im = {update_im_high[13:1], update_im_low};
  assign doubled_re = {product_re, 1'b0};
  assign doubled_im = {product_im, 1'b0};

  always_ff @(posedge update_clk) begin
    scaled_i <= doubled_re >>> update_step;
    scaled_q <= doubled_im >>> update_step;
  end

  // new tap word
  // The add is 18 bits wide. A delta outside 17 bits saturates the tap whatever the tap holds,
  // so that case is detected from the scaled value alongside the add.
  logic               delta_fits_i;
  logic               delta_fits_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0]        carried_i;
  logic [18:0]        carried_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] updated_i;
  logic signed [17:0] updated_q;
  logic [15:0]        new_i;
  logic [15:0]        new_q;
  logic [31:0]        init_word;

  assign delta_fits_i = scaled_i[25:17] == {9{scaled_i[25]}};
  assign delta_fits_q = scaled_q[25:17] == {9{scaled_q[25]}};

  // scaled[0] rides in as the carry of a 19-bit add, which maps to one fast adder
  assign carried_i = {18'(tap_i), scaled_i[0]} + 19'(signed'(scaled_i[17:0]));
  assign carried_q = {18'(tap_q), scaled_q[0]} + 19'(signed'(scaled_q[17:0]));
  assign updated_i = carried_i[18:1];
  assign updated_q = carried_q[18:1];

  always_comb begin
    if (!delta_fits_i)
      new_i = scaled_i[25] ? 16'h8000 : 16'h7fff;
    else if (updated_i[17:15] != {3{updated_i[17]}})
      new_i = updated_i[17] ? 16'h8000 : 16'h7fff;
    else
      new_i = updated_i[15:0];
    if (!delta_fits_q)
      new_q = scaled_q[25] ? 16'h8000 : 16'h7fff;
    else if (updated_q[17:15] != {3{updated_q[17]}})
      new_q = updated_q[17] ? 16'h8000 : 16'h7fff;
    else
      new_q = updated_q[15:0];
  end

  // initial spike, set by the level phase
  logic [14:0] spike_copy;

  always_ff @(posedge clk) begin
    if (reset)
      spike_copy <= 15'd16384;
    else
      spike_copy <= init_spike;
  end

  assign init_word = HAS_SPIKE && write_tap == 3'(SPIKE_TAP) ? {17'd0, spike_copy} : 32'd0;

  // tap bank port B, written three clocks after the read of the same tap
  // Window data is taken from win_wdata at the issue, since eq_window holds it from its accept
  // until win_done. An action still has priority, and quiet keeps the two at least four clocks apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_b_write <= 1'b0;
      tap_b_read <= 1'b0;
    end else begin
      tap_b_write <= tap_valid || (window_issue && window_write);
      tap_b_read <= window_issue && !window_write;
    end
  end

  always_ff @(posedge update_clk) begin
    if (tap_valid) begin
      tap_b_addr <= {4'd0, tap_action == ACTION_SNAPSHOT, write_tap};
      case (tap_action)
        ACTION_UPDATE: tap_b_wdata <= {new_q, new_i};
        ACTION_INIT: tap_b_wdata <= init_word;
        default: tap_b_wdata <= tap_word;
      endcase
    end else if (window_issue) begin
      tap_b_addr <= {4'd0, window_addr};
      tap_b_wdata <= win_wdata;
    end
  end

endmodule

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

  // the first history address of slot m is registered at E_m + 4, this many clocks after the lane shifts slot m in
  localparam int FETCH_DELAY = 15 + LANES - LANE;
  localparam logic [2:0] FETCH_PHASE = 3'((FETCH_DELAY - 1) % 6);
  localparam int FETCH_SLOT = (FETCH_DELAY - 2) / 6;

  // index of the newest sample in the window before the first slot
  localparam logic [8:0] NEWEST_RESET = 9'(-1 - 6 * LANE);

  // even tap nearest the middle of the span, on an on-time sample
  localparam int SPIKE_TAP = 2 * ((3 * LANES) / 2) - 6 * LANE;
  localparam bit HAS_SPIKE = SPIKE_TAP >= 0 && SPIKE_TAP < 6;

  // read phase
  logic [2:0] phase;
  logic [2:0] sample_tap;
  logic [2:0] write_tap;

  always_ff @(posedge clk) begin
    if (reset)
      phase <= PHASE_RESET;
    else if (phase == 3'd5)
      phase <= 3'd0;
    else
      phase <= phase + 3'd1;
  end

  assign sample_tap = phase == 3'd0 ? 3'd5 : phase - 3'd1;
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

  // digit k is (negate, one, two) in bits 3k to 3k + 2
  function automatic logic [25:0] booth_product(logic [15:0] multiplicand, logic [14:0] digits);
    logic [16:0] pick;
    logic [25:0] row;
    booth_product = 26'd0;
    for (int k = 0; k < 5; k++) begin
      if (digits[3 * k + 2])
        pick = {multiplicand, 1'b0};
      else if (digits[3 * k + 1])
        pick = {multiplicand[15], multiplicand};
      else
        pick = 17'd0;
      row = {{9{pick[16]}}, pick} ^ {26{digits[3 * k]}};
      booth_product = booth_product + (row << (2 * k)) + (26'(digits[3 * k]) << (2 * k));
    end
  endfunction

  // ffe sample, aligned with the tap word
  logic [14:0] sample_i;
  logic [14:0] sample_q;

  always_ff @(posedge clk) begin
    sample_i <= booth_digits(window[sample_tap][9:0]);
    sample_q <= booth_digits(window[sample_tap][19:10]);
  end

  // ffe product, two stages
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;
  logic signed [25:0] ffe_ii;
  logic signed [25:0] ffe_qq;
  logic signed [25:0] ffe_iq;
  logic signed [25:0] ffe_qi;
  logic signed [26:0] ffe_re;
  logic signed [26:0] ffe_im;

  assign tap_i = tap_word[15:0];
  assign tap_q = tap_word[31:16];

  always_ff @(posedge clk) begin
    ffe_ii <= booth_product(tap_i, sample_i);
    ffe_qq <= booth_product(tap_q, sample_q);
    ffe_iq <= booth_product(tap_i, sample_q);
    ffe_qi <= booth_product(tap_q, sample_i);
  end

  always_ff @(posedge clk) begin
    ffe_re <= 27'(ffe_ii) - 27'(ffe_qq);
    ffe_im <= 27'(ffe_iq) + 27'(ffe_qi);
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
  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      dfe_start <= 1'b0;
    end else begin
      sum_valid <= phase == 3'd4 && slot_active[1];
      dfe_start <= phase == 3'd1 && slot_active[1];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 3'd4 && slot_active[1]) begin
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
  // admitted, because the first read is issued at E_m + 5, before the broadcast is here.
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

  assign update_busy = bc_valid || read_valid || capture_valid || tap_valid || window_accept || window_pending;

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

  // update product e * conj(x), two stages
  logic [14:0]        update_x_i;
  logic [14:0]        update_x_q;
  logic signed [23:0] update_ii;
  logic signed [23:0] update_qq;
  logic signed [23:0] update_qi;
  logic signed [23:0] update_iq;
  logic [4:0]         update_step;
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

  always_ff @(posedge update_clk) begin
    update_ii <= 24'(booth_product(16'(error_i), update_x_i));
    update_qq <= 24'(booth_product(16'(error_q), update_x_q));
    update_qi <= 24'(booth_product(16'(error_q), update_x_i));
    update_iq <= 24'(booth_product(16'(error_i), update_x_q));
    update_step <= step;
  end

  // rnd(v, mu) is formed as floor(u / 2) + u[0] with u = 2v >>> mu, which also holds for mu = 0
  assign product_re = 25'(update_ii) + 25'(update_qq);
  assign product_im = 25'(update_qi) - 25'(update_iq);
  assign doubled_re = {product_re, 1'b0};
  assign doubled_im = {product_im, 1'b0};

  always_ff @(posedge update_clk) begin
    scaled_i <= doubled_re >>> update_step;
    scaled_q <= doubled_im >>> update_step;
  end

  // new tap word
  logic signed [26:0] updated_i;
  logic signed [26:0] updated_q;
  logic [15:0]        new_i;
  logic [15:0]        new_q;
  logic [31:0]        init_word;

  assign updated_i = 27'(tap_i) + 27'(scaled_i >>> 1) + 27'(scaled_i[0]);
  assign updated_q = 27'(tap_q) + 27'(scaled_q >>> 1) + 27'(scaled_q[0]);

  always_comb begin
    if (updated_i > 27'sd32767)
      new_i = 16'h7fff;
    else if (updated_i < -27'sd32768)
      new_i = 16'h8000;
    else
      new_i = updated_i[15:0];
    if (updated_q > 27'sd32767)
      new_q = 16'h7fff;
    else if (updated_q < -27'sd32768)
      new_q = 16'h8000;
    else
      new_q = updated_q[15:0];
  end

  // centre spike 16384 + 0j
  assign init_word = HAS_SPIKE && write_tap == 3'(SPIKE_TAP) ? 32'h0000_4000 : 32'd0;

  // tap bank port B, written three clocks after the read of the same tap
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
    end else if (window_accept) begin
      tap_b_wdata <= win_wdata;
    end
  end

endmodule

module rudbeckia_eq_tb;

  localparam int LANES = 3;
  localparam int FIRST_SYMBOL_EDGE = 6 + 12 + LANES;
  localparam int SYMBOL_SPACING = 6;
  localparam int STATUS_DELAY = 6;
  localparam int TAIL_CYCLES = 200;
  localparam int STEADY_FROM = 100;
  localparam int POLL_LIMIT = 2000;
  localparam int POLL_SPACING = 8;
  localparam int RESPONSE_LIMIT = 4000;
  localparam int VARY_SLACK = 32;
  localparam int DECODE_ERROR_SLACK = 12;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int STIMULUS_WORDS = 1 << 20;
  localparam int EXPECTED_WORDS = 1 << 18;
  localparam int OPERATION_WORDS = 1 << 14;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int FAR_PAST = -1000000;
  localparam logic [11:0] MSE_RESET = 12'hfff;
  localparam int LOCK_WITHIN = 10000;
  localparam int EARLY_RAY_WITHIN = 300000;
  localparam int SETTLE_SYMBOLS = 1000;
  localparam int SETTLED_MSE = 16;
  localparam int LOCK_ENTER = 34;
  localparam int LOCK_RUN = 64;
  // the entry trial at the acquisition configuration's unlock_level; its unlock_count and trial_limit
  // are the case's (select_limits)
  localparam int UNLOCK_LEVEL = 34;
  // a slow change of level in LOCK that DD follows: the MSE bound after a rise of more than 3 dB
  localparam int RISE_MSE = 24;
  localparam int DIP_SHORTEST = 8;
  localparam int CHANGE_AFTER_LOCK = 1500;
  localparam logic [1:0] MODE_RDE = 2'd1;
  localparam logic [1:0] MODE_LOCK = 2'd2;
  localparam logic [1:0] MODE_TRIAL = 2'd3;

  // ports
  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic sample_valid = 1'b0;
  logic [9:0] sample_i = '0;
  logic [9:0] sample_q = '0;
  logic symbol_valid;
  logic [11:0] symbol_soft_i;
  logic [11:0] symbol_soft_q;
  logic [4:0] symbol_hard_i;
  logic [4:0] symbol_hard_q;
  logic [1:0] symbol_mode;
  logic symbol_lock;
  logic status_lock;
  logic [1:0] status_mode;
  logic [11:0] status_mse;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rudbeckia_eq dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .reg_rst_n(reg_rst_n),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .symbol_valid(symbol_valid),
    .symbol_soft_i(symbol_soft_i),
    .symbol_soft_q(symbol_soft_q),
    .symbol_hard_i(symbol_hard_i),
    .symbol_hard_q(symbol_hard_q),
    .symbol_mode(symbol_mode),
    .symbol_lock(symbol_lock),
    .status_lock(status_lock),
    .status_mode(status_mode),
    .status_mse(status_mse),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 7.0;
  int cycle = -1;

  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk_reg = !cycle[0];
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // case files
  string test_name = "";
  logic [31:0] stimulus [STIMULUS_WORDS];
  logic [95:0] expected [EXPECTED_WORDS];
  logic [127:0] operations [OPERATION_WORDS];
  int next_start [OPERATION_WORDS];
  int stimulus_count = 0;
  int expected_count = 0;
  int operation_count = 0;
  int end_cycle = 0;
  int watchdog_cycles = 0;

  // verdict
  bit stopped = 1'b0;
  int mismatches = 0;
  string first_mismatch = "";

  task automatic fail_now(string reason);
    if (!stopped)
      $display("BENCH FAIL %s", reason);
    stopped = 1'b1;
    $finish;
  endtask

  task automatic note_mismatch(string text);
    $display("MISMATCH %s", text);
    if (mismatches == 0)
      first_mismatch = text;
    mismatches++;
  endtask

  function automatic int operation_start(int index);
    return int'(operations[index][127:96]);
  endfunction

  function automatic int operation_code(int index);
    return int'(operations[index][95:92]);
  endfunction

  function automatic bit operation_strict(int index);
    return operations[index][10];
  endfunction

  function automatic bit operation_unchecked(int index);
    return operations[index][11];
  endfunction

  task automatic load_case;
    string base;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail_now("no +test=NAME given");
      return;
    end
    base = {"tests/cases/", test_name};
    foreach (stimulus[index])
      stimulus[index] = '0;
    foreach (expected[index])
      expected[index] = '0;
    foreach (operations[index])
      operations[index] = '1;
    $readmemh({base, ".stim"}, stimulus);
    $readmemh({base, ".exp"}, expected);
    $readmemh({base, ".axi"}, operations);

    stimulus_count = -1;
    for (int index = 0; index < STIMULUS_WORDS; index++)
      if (stimulus[index] == '1) begin
        stimulus_count = index;
        break;
      end
    expected_count = -1;
    for (int index = 0; index < EXPECTED_WORDS; index++)
      if (expected[index] == '1) begin
        expected_count = index;
        break;
      end
    operation_count = -1;
    for (int index = 0; index < OPERATION_WORDS; index++)
      if (operation_code(index) == 0) begin
        operation_count = index;
        break;
      end
    if (stimulus_count < 0 || expected_count < 0 || operation_count < 0) begin
      fail_now($sformatf("%s: a case file is missing or has no end marker (stim %0d, exp %0d, axi %0d)", base,
                         stimulus_count, expected_count, operation_count));
      return;
    end
    for (int index = 0; index < operation_count; index++)
      if (operation_code(index) > 3 || operation_start(index) % 2 != 0) begin
        fail_now($sformatf("%s.axi: operation %0d has op %0d at cycle %0d", base, index, operation_code(index),
                           operation_start(index)));
        return;
      end

    // the master varies its timing only where the next operation is far off
    for (int index = 0; index < operation_count; index++)
      next_start[index] = index + 1 < operation_count ? operation_start(index + 1) : NEVER;

    select_limits();
    end_cycle = stimulus_count + TAIL_CYCLES;
    watchdog_cycles = end_cycle + WATCHDOG_MARGIN;
    $display("case %s: %0d stimulus cycles, %0d expected symbols, %0d AXI operations", test_name, stimulus_count,
             expected_count, operation_count);
  endtask

  // limits of the specification that some runs check without the model, in the segments (stretches
  // from one release of rst_n to the next core reset) from the one given on
  int acquisition_from = NEVER;
  int return_from = NEVER;
  bit check_entry = 1'b0;
  int dip_first = -1;
  int dip_last = -1;

  // A listed miss is judged and printed like any segment but does not fail the run. The run fails
  // instead when the segment meets every limit, so that the list is kept true.
  int listed_miss_segment = -1;
  int listed_misses = 0;

  // the early ray channel's own limit: a symbol in LOCK with the MSE below 16 within
  // EARLY_RAY_WITHIN symbols of reset, judged in this segment as well as the nominal limits
  int early_ray_segment = -1;

  // segments with a slow change of level in LOCK that DD follows: no symbol leaves LOCK after the
  // first, and the MSE at the segment's last symbol lies below the bound of segment follow_from, or
  // of every later segment
  int follow_from = NEVER;
  // unlock_count and trial_limit of segment 0 and of every later segment
  int unlock_counts[2] = '{64, 64};
  int trial_limits[2] = '{512, 512};
  int follow_bound[2] = '{SETTLED_MSE, SETTLED_MSE};

  task automatic select_limits;
    case (test_name)
      "workload": begin
        acquisition_from = 0;
        check_entry = 1'b1;
      end
      // segment 2 rises by 5.5 dB from 5 dB below nominal and segment 3 falls by 4.5 dB in LOCK
      "acquire_high": begin
        acquisition_from = 0;
        check_entry = 1'b1;
        follow_from = 2;
        follow_bound = '{RISE_MSE, SETTLED_MSE};
      end
      // segment 1, the half-amplitude ray one symbol early, is a listed miss against the nominal
      // channel's limits and is held to its own
      "acquire_low": begin
        acquisition_from = 0;
        check_entry = 1'b1;
        listed_miss_segment = 1;
        early_ray_segment = 1;
      end
      // the generator changes the input level CHANGE_AFTER_LOCK symbols after the first in LOCK
      "loss_restore": begin
        acquisition_from = 1;
        return_from = 1;
        check_entry = 1'b1;
      end
      "loss_blind": begin
        acquisition_from = 1;
        return_from = 1;
        check_entry = 1'b1;
        trial_limits = '{256, 512};
      end
      "rde_fade": begin
        check_entry = 1'b1;
        unlock_counts = '{64, 1024};
      end
      "jitter":
        check_entry = 1'b1;
      // the generator holds the same window
      "lock_dip": begin
        check_entry = 1'b1;
        dip_first = 395;
        dip_last = 664;
      end
      default: ;
    endcase
  endtask

  initial begin : watchdog
    wait (watchdog_cycles > 0);
    @(posedge clk);
    #(real'(watchdog_cycles) * period_ns);
    fail_now($sformatf("watchdog: no verdict after %0d clk cycles", watchdog_cycles));
  end

  // rst_n sampled low at edge t holds the core in reset at edge t + 2
  logic [2:0] core_samples = '0;
  bit core_known = 1'b0;
  bit core_released = 1'b0;
  int core_edge_zero = 0;
  bit previous_known = 1'b0;
  logic [36:0] previous_symbol = '0;
  logic [14:0] previous_status = '0;
  int last_symbol_cycle = FAR_PAST;
  int earlier_symbol_cycle = FAR_PAST;
  int symbols_seen = 0;
  int expected_index = 0;
  int steady_start_cycle = 0;
  int figure_last_cycle = 0;

  // symbols since the core's reset, as the limit checks count them
  int symbol_number = 0;
  logic [1:0] previous_mode = '0;
  int below_run = 0;
  bit entry_trial = 1'b0;
  int trial_run = 0;
  int above_run = 0;
  int first_lock_symbol = -1;
  int settled_mse = -1;
  int settled_lock_symbol = -1;
  int dip_run = 0;
  int dip_longest = 0;

  // the segment, and the loss of lock and return to LOCK after a change of level
  int segment = -1;
  int early_loss_symbol = -1;
  int follow_loss_symbol = -1;
  int segment_mse = -1;
  int loss_symbol = -1;
  int return_symbol = -1;
  int returned_mse = -1;
  bit returned_lock = 1'b0;
  int limit_failures = 0;
  string first_limit_failure = "";

  task automatic compare_field(string field, int expected_value, int seen_value);
    if (expected_value != seen_value)
      fail_now($sformatf("cycle %0d symbol %0d field %s expected %0d seen %0d", cycle, expected_index, field,
                         expected_value, seen_value));
  endtask

  task automatic compare_symbol;
    logic [95:0] word;

    if (stopped)
      return;
    if (expected_index >= expected_count) begin
      fail_now($sformatf("cycle %0d symbol %0d field symbol_valid expected 0 seen 1 (the case expects %0d symbols)",
                         cycle, expected_index, expected_count));
      return;
    end
    word = expected[expected_index];
    compare_field("cycle", int'(word[95:72]), cycle);
    compare_field("symbol_soft_i", int'($signed(word[71:60])), int'($signed(symbol_soft_i)));
    compare_field("symbol_soft_q", int'($signed(word[59:48])), int'($signed(symbol_soft_q)));
    compare_field("symbol_hard_i", int'($signed(word[47:43])), int'($signed(symbol_hard_i)));
    compare_field("symbol_hard_q", int'($signed(word[42:38])), int'($signed(symbol_hard_q)));
    compare_field("symbol_mode", int'(word[37:36]), int'(symbol_mode));
    compare_field("symbol_lock", int'(word[35]), int'(symbol_lock));
    compare_field("status_mode", int'(word[34:33]), int'(status_mode));
    compare_field("status_lock", int'(word[32]), int'(status_lock));
    compare_field("status_mse", int'(word[31:20]), int'(status_mse));
    expected_index++;
  endtask

  // below_run counts the decisions of RDE or of a restore trial in a row with an MSE below
  // lock_enter, as the entry counter does. An entry trial (TRIAL from RDE) counts its decisions in
  // trial_run and those in a row above unlock_level in above_run. status_mse and the previous
  // symbol's mode belong to the same decision.
  task automatic judge_symbol;
    bit counted;
    bit in_rde;
    bit in_entry;
    bit in_restore;
    logic [1:0] wanted;

    if (stopped)
      return;
    in_rde = symbol_number > 0 && previous_mode == MODE_RDE;
    in_entry = symbol_number > 0 && previous_mode == MODE_TRIAL && entry_trial;
    in_restore = symbol_number > 0 && previous_mode == MODE_TRIAL && !entry_trial;
    counted = (in_rde || in_restore) && int'(status_mse) < LOCK_ENTER;
    below_run = counted ? below_run + 1 : 0;
    if (in_entry) begin
      trial_run++;
      above_run = int'(status_mse) > UNLOCK_LEVEL ? above_run + 1 : 0;
    end
    if (check_entry && in_rde && (symbol_mode == MODE_TRIAL) != (below_run >= LOCK_RUN))
      fail_now($sformatf("cycle %0d symbol %0d field symbol_mode expected %s seen %0d (%0d decisions of RDE in a row below lock_enter %0d)",
                         cycle, symbol_number, below_run >= LOCK_RUN ? "3" : "other than 3", symbol_mode, below_run,
                         LOCK_ENTER));
    if (check_entry && in_restore && (symbol_mode == MODE_LOCK) != (below_run >= LOCK_RUN))
      fail_now($sformatf("cycle %0d symbol %0d field symbol_mode expected %s seen %0d (%0d decisions of a restore trial in a row below lock_enter %0d)",
                         cycle, symbol_number, below_run >= LOCK_RUN ? "2" : "other than 2", symbol_mode, below_run,
                         LOCK_ENTER));
    if (in_entry) begin
      wanted = above_run >= unlock_counts[segment < 1 ? 0 : 1] ? MODE_RDE
               : trial_run >= trial_limits[segment < 1 ? 0 : 1] ? MODE_LOCK : MODE_TRIAL;
      if (check_entry && symbol_mode != wanted)
        fail_now($sformatf("cycle %0d symbol %0d field symbol_mode expected %0d seen %0d (entry trial: %0d decisions, %0d in a row above unlock_level %0d)",
                           cycle, symbol_number, wanted, symbol_mode, trial_run, above_run, UNLOCK_LEVEL));
    end
    if (in_rde && symbol_mode == MODE_TRIAL) begin
      entry_trial = 1'b1;
      trial_run = 0;
      above_run = 0;
    end else if (symbol_mode != MODE_TRIAL) begin
      entry_trial = 1'b0;
    end

    if (symbol_lock && first_lock_symbol < 0)
      first_lock_symbol = symbol_number;
    if (segment >= follow_from && first_lock_symbol >= 0 && !symbol_lock && follow_loss_symbol < 0)
      follow_loss_symbol = symbol_number;
    segment_mse = int'(status_mse);
    if (symbol_lock && int'(status_mse) < SETTLED_MSE && settled_lock_symbol < 0)
      settled_lock_symbol = symbol_number;
    if (first_lock_symbol >= 0 && symbol_number == first_lock_symbol + SETTLE_SYMBOLS + 1)
      settled_mse = int'(status_mse);

    if (first_lock_symbol >= 0 && !symbol_lock) begin
      if (symbol_number < first_lock_symbol + CHANGE_AFTER_LOCK) begin
        if (early_loss_symbol < 0)
          early_loss_symbol = symbol_number;
      end else if (loss_symbol < 0) begin
        loss_symbol = symbol_number;
      end
    end
    if (loss_symbol >= 0 && symbol_lock && return_symbol < 0)
      return_symbol = symbol_number;
    if (return_symbol >= 0 && symbol_number == return_symbol + SETTLE_SYMBOLS + 1) begin
      returned_mse = int'(status_mse);
      returned_lock = symbol_lock;
    end

    if (symbol_number >= dip_first && symbol_number <= dip_last) begin
      if (symbol_lock)
        fail_now($sformatf("cycle %0d symbol %0d field symbol_lock expected 0 seen 1 (inside the dip, symbols %0d to %0d)",
                           cycle, symbol_number, dip_first, dip_last));
      if (symbol_mode != MODE_RDE)
        fail_now($sformatf("cycle %0d symbol %0d field symbol_mode expected %0d seen %0d (inside the dip, symbols %0d to %0d)",
                           cycle, symbol_number, MODE_RDE, symbol_mode, dip_first, dip_last));
      dip_run = int'(status_mse) < LOCK_ENTER ? dip_run + 1 : 0;
      if (dip_run > dip_longest)
        dip_longest = dip_run;
    end

    previous_mode = symbol_mode;
    symbol_number++;
  endtask

  task automatic note_limit(string text, bit listed = 1'b1);
    if (listed && segment == listed_miss_segment) begin
      $display("LISTED MISS segment %0d: %s", segment, text);
      listed_misses++;
      return;
    end
    $display("LIMIT segment %0d: %s", segment, text);
    if (limit_failures == 0)
      first_limit_failure = $sformatf("segment %0d: %s", segment, text);
    limit_failures++;
  endtask

  // a segment's limits are judged when it ends, and the run goes on to the next segment
  task automatic judge_segment;
    if (segment >= acquisition_from)
      judge_acquisition();
    if (segment == early_ray_segment)
      judge_early_ray();
    if (segment >= return_from)
      judge_return();
    if (segment >= follow_from)
      judge_follow();
  endtask

  // the generator ends the segment about 1,020 symbols after the change of level ends
  task automatic judge_follow;
    int bound;

    if (first_lock_symbol < 0)
      return;
    bound = follow_bound[segment > follow_from ? 1 : 0];
    if (follow_loss_symbol >= 0)
      note_limit($sformatf("symbol %0d not in LOCK, after the first in LOCK at symbol %0d, in a change of level that DD follows",
                           follow_loss_symbol, first_lock_symbol));
    else if (segment_mse >= bound)
      note_limit($sformatf("MSE %0d at symbol %0d, the segment's last, after a change of level that DD follows, not below %0d",
                           segment_mse, symbol_number - 1, bound));
    else
      $display("segment %0d: change of level followed in LOCK from symbol %0d, MSE %0d at symbol %0d", segment,
               first_lock_symbol, segment_mse, symbol_number - 1);
  endtask

  task automatic judge_acquisition;
    if (first_lock_symbol < 0) begin
      note_limit($sformatf("no symbol in LOCK after %0d symbols", symbol_number));
      return;
    end
    if (segment == 0)
      $display("FIGURE lock_symbols %0d", first_lock_symbol + 1);
    else
      $display("segment %0d: lock_symbols %0d", segment, first_lock_symbol + 1);
    if (first_lock_symbol + 1 > LOCK_WITHIN) begin
      note_limit($sformatf("first symbol in LOCK is symbol %0d, not within %0d symbols of reset", first_lock_symbol,
                           LOCK_WITHIN));
      return;
    end
    if (settled_mse < 0) begin
      note_limit($sformatf("%0d symbols after LOCK, too few to judge the MSE %0d symbols on",
                           symbol_number - first_lock_symbol, SETTLE_SYMBOLS));
      return;
    end
    if (segment == 0)
      $display("FIGURE settled_mse %0d", settled_mse);
    else
      $display("segment %0d: settled_mse %0d", segment, settled_mse);
    if (settled_mse >= SETTLED_MSE)
      note_limit($sformatf("MSE %0d at symbol %0d, %0d symbols after LOCK, not below %0d", settled_mse,
                           first_lock_symbol + SETTLE_SYMBOLS + 1, SETTLE_SYMBOLS, SETTLED_MSE));
  endtask

  // the generator ends this segment 200 symbols after the first symbol in LOCK with the MSE below 16
  task automatic judge_early_ray;
    if (settled_lock_symbol < 0) begin
      note_limit($sformatf("no symbol in LOCK with the MSE below %0d after %0d symbols", SETTLED_MSE, symbol_number),
                 1'b0);
      return;
    end
    $display("segment %0d: early ray, first symbol in LOCK with the MSE below %0d after %0d symbols", segment,
             SETTLED_MSE, settled_lock_symbol + 1);
    if (settled_lock_symbol + 1 > EARLY_RAY_WITHIN)
      note_limit($sformatf("first symbol in LOCK with the MSE below %0d is symbol %0d, not within %0d symbols of reset",
                           SETTLED_MSE, settled_lock_symbol, EARLY_RAY_WITHIN), 1'b0);
  endtask

  // the generator ends the segment once the return has settled, or when the return limit has passed
  task automatic judge_return;
    int change;

    if (first_lock_symbol < 0)
      return;
    change = first_lock_symbol + CHANGE_AFTER_LOCK;
    if (early_loss_symbol >= 0)
      note_limit($sformatf("symbol %0d not in LOCK, before the change of level at symbol %0d", early_loss_symbol,
                           change));
    else if (loss_symbol < 0)
      note_limit($sformatf("no loss of lock in symbols %0d to %0d, after the change of level", change,
                           symbol_number - 1));
    else if (return_symbol < 0)
      note_limit($sformatf("loss of lock at symbol %0d, and no symbol in LOCK up to symbol %0d", loss_symbol,
                           symbol_number - 1));
    else if (returned_mse < 0)
      note_limit($sformatf("LOCK again at symbol %0d, too late to judge the MSE %0d symbols on", return_symbol,
                           SETTLE_SYMBOLS));
    else if (!returned_lock || returned_mse >= SETTLED_MSE)
      note_limit($sformatf("symbol_lock %0d and MSE %0d at symbol %0d, %0d symbols after LOCK again, not 1 and below %0d",
                           returned_lock, returned_mse, return_symbol + SETTLE_SYMBOLS + 1, SETTLE_SYMBOLS,
                           SETTLED_MSE));
    else
      $display("segment %0d: change of level at symbol %0d, loss of lock at %0d, LOCK again at %0d, MSE %0d %0d symbols on",
               segment, change, loss_symbol, return_symbol, returned_mse, SETTLE_SYMBOLS);
  endtask

  task automatic check_core;
    bit acting;
    logic [36:0] symbol_now;
    logic [14:0] status_now;

    core_samples = {core_samples[1:0], rst_n};
    acting = cycle >= 2 && !core_samples[2];
    if (acting) begin
      if (core_released)
        judge_segment();
      core_known = 1'b1;
      core_released = 1'b0;
      last_symbol_cycle = FAR_PAST;
      earlier_symbol_cycle = FAR_PAST;
      symbol_number = 0;
      below_run = 0;
      entry_trial = 1'b0;
      trial_run = 0;
      above_run = 0;
      follow_loss_symbol = -1;
      segment_mse = -1;
      first_lock_symbol = -1;
      settled_mse = -1;
      settled_lock_symbol = -1;
      early_loss_symbol = -1;
      loss_symbol = -1;
      return_symbol = -1;
      returned_mse = -1;
      returned_lock = 1'b0;
    end else if (core_known && !core_released) begin
      core_released = 1'b1;
      core_edge_zero = cycle;
      segment++;
    end
    if (!core_known)
      return;

    symbol_now = {symbol_soft_i, symbol_soft_q, symbol_hard_i, symbol_hard_q, symbol_mode, symbol_lock};
    status_now = {status_mode, status_lock, status_mse};
    if ($isunknown({symbol_valid, symbol_now, status_now, scan_out}))
      fail_now($sformatf("cycle %0d: an output of the core is X or Z", cycle));
    if (symbol_lock != (symbol_mode == 2'd2))
      fail_now($sformatf("cycle %0d: symbol_lock %0d with symbol_mode %0d", cycle, symbol_lock, symbol_mode));
    if (status_lock != (status_mode == 2'd2))
      fail_now($sformatf("cycle %0d: status_lock %0d with status_mode %0d", cycle, status_lock, status_mode));

    if (acting) begin
      if (symbol_valid)
        fail_now($sformatf("cycle %0d: symbol_valid while the core is in reset", cycle));
      if (status_now != {2'd0, 1'b0, MSE_RESET})
        fail_now($sformatf("cycle %0d: status mode %0d lock %0d mse %0d while the core is in reset", cycle,
                           status_mode, status_lock, status_mse));
    end else begin
      if (symbol_valid && cycle - core_edge_zero < FIRST_SYMBOL_EDGE)
        fail_now($sformatf("cycle %0d: symbol_valid after core edge %0d, before the first possible symbol (edge %0d)",
                           cycle, cycle - core_edge_zero, FIRST_SYMBOL_EDGE));
      if (previous_known && !symbol_valid && symbol_now != previous_symbol)
        fail_now($sformatf("cycle %0d: symbol outputs changed without symbol_valid", cycle));
      if (previous_known && status_now != previous_status && cycle - STATUS_DELAY != last_symbol_cycle
          && cycle - STATUS_DELAY != earlier_symbol_cycle)
        fail_now($sformatf("cycle %0d: status outputs changed, but not %0d clocks after a symbol", cycle,
                           STATUS_DELAY));
    end

    if (symbol_valid && !stopped) begin
      assert (cycle - last_symbol_cycle >= SYMBOL_SPACING)
      else fail_now($sformatf("cycle %0d: symbol_valid %0d clocks after the previous one", cycle,
                              cycle - last_symbol_cycle));
      compare_symbol();
      judge_symbol();
      earlier_symbol_cycle = last_symbol_cycle;
      last_symbol_cycle = cycle;
      if (symbols_seen == STEADY_FROM)
        steady_start_cycle = cycle;
      figure_last_cycle = cycle;
      symbols_seen++;
    end
    if (!stopped && expected_index < expected_count && int'(expected[expected_index][95:72]) < cycle)
      fail_now($sformatf("cycle %0d symbol %0d field symbol_valid expected 1 at cycle %0d seen 0", cycle,
                         expected_index, int'(expected[expected_index][95:72])));

    previous_symbol = symbol_now;
    previous_status = status_now;
    previous_known = 1'b1;
  endtask

  spacing: assert property (@(posedge clk) disable iff (!core_known)
                            symbol_valid |-> !$past(symbol_valid, 1) && !$past(symbol_valid, 2) && !$past(symbol_valid, 3)
                                             && !$past(symbol_valid, 4) && !$past(symbol_valid, 5))
  else $error("symbol_valid pulses closer than %0d clocks", SYMBOL_SPACING);

  // register bank reset, sampled at clk_reg edges
  logic [2:0] register_samples = '0;
  bit register_known = 1'b0;
  bit register_acting = 1'b0;

  // slave as seen at its ports
  bit address_taken = 1'b0;
  bit data_taken = 1'b0;
  bit read_taken = 1'b0;
  bit write_response_waiting = 1'b0;
  bit read_response_waiting = 1'b0;
  logic [1:0] held_bresp = '0;
  logic [33:0] held_read = '0;

  // master
  int next_operation = 0;
  int last_dispatch_edge = -1;
  bit write_busy = 1'b0;
  int write_operation = 0;
  int write_start = 0;
  bit write_address_done = 1'b0;
  bit write_data_done = 1'b0;
  int write_order = 0;
  int varied_writes = 0;
  bit read_busy = 1'b0;
  int read_operation = 0;
  int read_start = 0;
  bit read_address_done = 1'b0;
  bit read_pausing = 1'b0;
  bit read_varied = 1'b0;
  int read_resume = 0;
  int polls = 0;
  logic [31:0] last_poll_data = '0;
  int operations_done = 0;
  int operations_dropped = 0;
  int operations_varied = 0;
  int operations_unchecked = 0;
  int poll_reads = 0;

  // master outputs for the next clk_reg cycle
  logic next_awvalid = 1'b0;
  logic [11:0] next_awaddr = '0;
  logic next_wvalid = 1'b0;
  logic [31:0] next_wdata = '0;
  logic [3:0] next_wstrb = '0;
  logic next_bready = 1'b1;
  logic next_arvalid = 1'b0;
  logic [11:0] next_araddr = '0;
  logic next_rready = 1'b1;

  task automatic register_edge;
    register_samples = {register_samples[1:0], reg_rst_n};
    register_acting = cycle >= 4 && !register_samples[2];
    if (register_acting)
      register_known = 1'b1;
    s_axi_awvalid = next_awvalid;
    s_axi_awaddr = next_awaddr;
    s_axi_wvalid = next_wvalid;
    s_axi_wdata = next_wdata;
    s_axi_wstrb = next_wstrb;
    s_axi_bready = next_bready;
    s_axi_arvalid = next_arvalid;
    s_axi_araddr = next_araddr;
    s_axi_rready = next_rready;
  endtask

  task automatic check_slave(int upcoming);
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rdata,
                    s_axi_rresp}))
      fail_now($sformatf("cycle %0d: an AXI output is X or Z", upcoming));
    if (register_acting) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail_now($sformatf("cycle %0d: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d while reg_rst_n's reset is active",
                           upcoming, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      return;
    end
    if (write_response_waiting && (!s_axi_bvalid || s_axi_bresp != held_bresp))
      fail_now($sformatf("cycle %0d: bvalid or bresp changed before bready", upcoming));
    if (read_response_waiting && (!s_axi_rvalid || {s_axi_rdata, s_axi_rresp} != held_read))
      fail_now($sformatf("cycle %0d: rvalid, rdata or rresp changed before rready", upcoming));
    if (s_axi_bvalid && !(address_taken && data_taken))
      fail_now($sformatf("cycle %0d: bvalid without a write address and data taken", upcoming));
    if (s_axi_rvalid && !read_taken)
      fail_now($sformatf("cycle %0d: rvalid without a read address taken", upcoming));
    if (s_axi_awready && address_taken)
      fail_now($sformatf("cycle %0d: awready before the write response was accepted", upcoming));
    if (s_axi_wready && data_taken)
      fail_now($sformatf("cycle %0d: wready before the write response was accepted", upcoming));
    if (s_axi_arready && read_taken)
      fail_now($sformatf("cycle %0d: arready before the read data was accepted", upcoming));
  endtask

  task automatic start_operation(int index, int upcoming);
    logic [127:0] word;
    bit varied;

    word = operations[index];
    varied = operation_code(index) != 3 && !operation_strict(index)
              && next_start[index] >= upcoming + (word[9:8] == 2'd3 ? DECODE_ERROR_SLACK : VARY_SLACK);
    operations_varied += varied;
    if (operation_code(index) == 1) begin
      write_busy = 1'b1;
      write_operation = index;
      write_start = upcoming;
      write_address_done = 1'b0;
      write_data_done = 1'b0;
      // only a write that decodes to nothing may split address and data, because the split moves its execution
      write_order = 0;
      if (varied && word[9:8] == 2'd3) begin
        write_order = 1 + varied_writes % 2;
        varied_writes++;
      end
      next_awvalid = write_order != 2;
      next_awaddr = word[91:80];
      next_wvalid = write_order != 1;
      next_wdata = word[79:48];
      next_wstrb = word[15:12];
      next_bready = !varied;
    end else begin
      read_busy = 1'b1;
      read_operation = index;
      read_start = upcoming;
      read_address_done = 1'b0;
      read_pausing = 1'b0;
      read_varied = varied;
      polls = 0;
      next_arvalid = 1'b1;
      next_araddr = word[91:80];
      next_rready = !varied;
    end
  endtask

  task automatic finish_read(int upcoming);
    logic [127:0] word;
    logic [31:0] mask;
    logic [31:0] wanted;
    bit matched;

    word = operations[read_operation];
    mask = word[47:16];
    wanted = word[79:48] & mask;
    matched = (s_axi_rdata & mask) == wanted || operation_unchecked(read_operation);
    if (s_axi_rresp != word[9:8] && !operation_unchecked(read_operation))
      note_mismatch($sformatf("cycle %0d AXI operation %0d read 0x%03x field rresp expected %0d seen %0d", upcoming,
                              read_operation, word[91:80], word[9:8], s_axi_rresp));
    if (operation_code(read_operation) == 3 && !matched) begin
      polls++;
      last_poll_data = s_axi_rdata;
      poll_reads++;
      if (polls >= POLL_LIMIT) begin
        fail_now($sformatf("cycle %0d AXI operation %0d poll 0x%03x field rdata expected 0x%08x under mask 0x%08x seen 0x%08x after %0d reads",
                           upcoming, read_operation, word[91:80], wanted, mask, s_axi_rdata, polls));
        return;
      end
      read_pausing = 1'b1;
      read_resume = upcoming + POLL_SPACING;
      read_address_done = 1'b0;
      next_rready = 1'b1;
      return;
    end
    if (!matched)
      note_mismatch($sformatf("cycle %0d AXI operation %0d read 0x%03x field rdata expected 0x%08x under mask 0x%08x seen 0x%08x",
                              upcoming, read_operation, word[91:80], wanted, mask, s_axi_rdata));
    read_busy = 1'b0;
    next_rready = 1'b1;
    operations_done++;
    operations_unchecked += operation_unchecked(read_operation);
  endtask

  // runs before each clk_reg edge, and what it decides is presented just after that edge
  task automatic evaluate_axi;
    int upcoming;
    bit acting_next;
    bit address_shake;
    bit data_shake;
    bit response_shake;
    bit read_shake;
    bit read_data_shake;
    logic [127:0] word;

    upcoming = cycle + 1;
    acting_next = upcoming >= 4 && !register_samples[1];
    if (register_known)
      check_slave(upcoming);
    if (stopped)
      return;

    // handshakes at the coming edge
    address_shake = register_known && !acting_next && s_axi_awvalid && s_axi_awready;
    data_shake = register_known && !acting_next && s_axi_wvalid && s_axi_wready;
    read_shake = register_known && !acting_next && s_axi_arvalid && s_axi_arready;
    response_shake = register_known && s_axi_bvalid && s_axi_bready;
    read_data_shake = register_known && s_axi_rvalid && s_axi_rready;

    // slave state after the edge
    if (acting_next) begin
      address_taken = 1'b0;
      data_taken = 1'b0;
      read_taken = 1'b0;
    end else begin
      if (response_shake) begin
        address_taken = 1'b0;
        data_taken = 1'b0;
      end
      if (read_data_shake)
        read_taken = 1'b0;
      address_taken |= address_shake;
      data_taken |= data_shake;
      read_taken |= read_shake;
    end
    write_response_waiting = register_known && !acting_next && s_axi_bvalid && !s_axi_bready;
    read_response_waiting = register_known && !acting_next && s_axi_rvalid && !s_axi_rready;
    held_bresp = s_axi_bresp;
    held_read = {s_axi_rdata, s_axi_rresp};

    // write channel
    if (write_busy) begin
      word = operations[write_operation];
      if (address_shake) begin
        next_awvalid = 1'b0;
        write_address_done = 1'b1;
      end
      if (data_shake) begin
        next_wvalid = 1'b0;
        write_data_done = 1'b1;
      end
      if (response_shake) begin
        if (s_axi_bresp != word[9:8] && !operation_unchecked(write_operation))
          note_mismatch($sformatf("cycle %0d AXI operation %0d write 0x%03x field bresp expected %0d seen %0d",
                                  upcoming, write_operation, word[91:80], word[9:8], s_axi_bresp));
        write_busy = 1'b0;
        next_bready = 1'b1;
        operations_done++;
        operations_unchecked += operation_unchecked(write_operation);
      end else if (acting_next && (write_address_done || write_data_done)) begin
        $display("cycle %0d: AXI operation %0d (write 0x%03x) dropped by reg_rst_n", upcoming, write_operation,
                 word[91:80]);
        write_busy = 1'b0;
        next_awvalid = 1'b0;
        next_wvalid = 1'b0;
        next_bready = 1'b1;
        operations_dropped++;
      end else begin
        if (write_order == 1 && !write_data_done)
          next_wvalid = 1'b1;
        if (write_order == 2 && !write_address_done)
          next_awvalid = 1'b1;
        if (s_axi_bvalid)
          next_bready = 1'b1;
        if (upcoming - write_start > RESPONSE_LIMIT)
          fail_now($sformatf("cycle %0d AXI operation %0d write 0x%03x: no response after %0d clk cycles", upcoming,
                             write_operation, word[91:80], RESPONSE_LIMIT));
      end
    end

    // read channel
    if (read_busy) begin
      word = operations[read_operation];
      if (read_pausing) begin
        if (upcoming >= read_resume) begin
          read_pausing = 1'b0;
          read_start = upcoming;
          next_arvalid = 1'b1;
          next_rready = !read_varied;
        end
      end else begin
        if (read_shake) begin
          next_arvalid = 1'b0;
          read_address_done = 1'b1;
        end
        if (read_data_shake) begin
          finish_read(upcoming);
        end else if (acting_next && read_address_done) begin
          $display("cycle %0d: AXI operation %0d (read 0x%03x) dropped by reg_rst_n", upcoming, read_operation,
                   word[91:80]);
          read_busy = 1'b0;
          next_arvalid = 1'b0;
          next_rready = 1'b1;
          operations_dropped++;
        end else begin
          if (s_axi_rvalid)
            next_rready = 1'b1;
          if (upcoming - read_start > RESPONSE_LIMIT)
            fail_now($sformatf("cycle %0d AXI operation %0d read 0x%03x: no data after %0d clk cycles", upcoming,
                               read_operation, word[91:80], RESPONSE_LIMIT));
        end
      end
    end

    // a read and a write listed together for one cycle start together
    while (!stopped && next_operation < operation_count) begin
      bit is_write;
      bit paired;

      is_write = operation_code(next_operation) == 1;
      if (operation_start(next_operation) > upcoming)
        break;
      if (is_write ? write_busy : read_busy)
        break;
      paired = next_operation > 0 && last_dispatch_edge == upcoming
               && operation_start(next_operation - 1) == operation_start(next_operation)
               && (operation_code(next_operation - 1) == 1) != is_write;
      if ((is_write ? read_busy : write_busy) && !paired)
        break;
      if (operation_strict(next_operation) && operation_start(next_operation) != upcoming) begin
        fail_now($sformatf("AXI operation %0d is strict at cycle %0d, but the one before it ended only at cycle %0d",
                           next_operation, operation_start(next_operation), upcoming));
        break;
      end
      start_operation(next_operation, upcoming);
      last_dispatch_edge = upcoming;
      next_operation++;
    end
  endtask

  task automatic drive_stimulus;
    logic [31:0] word;

    word = cycle < stimulus_count ? stimulus[cycle] : 32'hc000_0000;
    rst_n = word[31];
    reg_rst_n = word[30];
    sample_valid = word[20];
    sample_i = word[19:10];
    sample_q = word[9:0];
  endtask

  task automatic finish_run;
    real clocks_per_symbol;
    int pending;

    if (expected_index < expected_count) begin
      fail_now($sformatf("cycle %0d symbol %0d field symbol_valid expected 1 at cycle %0d seen 0", cycle,
                         expected_index, int'(expected[expected_index][95:72])));
      return;
    end
    if (write_busy || read_busy || next_operation < operation_count) begin
      pending = write_busy ? write_operation : read_busy ? read_operation : next_operation;
      fail_now($sformatf("cycle %0d: AXI operation %0d (op %0d, address 0x%03x, cycle %0d) has not completed%s", cycle,
                         pending, operation_code(pending), operations[pending][91:80], operation_start(pending),
                         read_busy && polls > 0 ? $sformatf(", last of %0d poll reads 0x%08x", polls, last_poll_data) : ""));
      return;
    end
    $display("%0d symbols compared, %0d AXI operations completed (%0d unchecked, %0d with varied timing), %0d dropped by reset, %0d repeated poll reads",
             expected_index, operations_done, operations_unchecked, operations_varied, operations_dropped, poll_reads);
    if (test_name == "workload") begin
      if (symbols_seen < STEADY_FROM + 2) begin
        fail_now($sformatf("%0d symbols are too few to measure clocks_per_symbol", symbols_seen));
        return;
      end
      clocks_per_symbol = real'(figure_last_cycle - steady_start_cycle) / real'(symbols_seen - 1 - STEADY_FROM);
      $display("FIGURE clocks_per_symbol %0.3f", clocks_per_symbol);
    end
    if (core_released)
      judge_segment();
    if (dip_first >= 0) begin
      $display("FIGURE dip_symbols %0d", dip_longest);
      if (dip_longest < DIP_SHORTEST || dip_longest >= LOCK_RUN) begin
        fail_now($sformatf("MSE below lock_enter for at most %0d symbols in a row in symbols %0d to %0d, not %0d to %0d",
                           dip_longest, dip_first, dip_last, DIP_SHORTEST, LOCK_RUN - 1));
        return;
      end
      if (first_lock_symbol <= dip_last) begin
        fail_now($sformatf("no LOCK after the dip (first symbol in LOCK %0d)", first_lock_symbol));
        return;
      end
    end
    if (limit_failures > 0) begin
      fail_now($sformatf("%0d limit checks failed, the first: %s", limit_failures, first_limit_failure));
      return;
    end
    if (listed_miss_segment >= 0 && listed_misses == 0) begin
      fail_now($sformatf("segment %0d, a listed miss, met every limit: take it off the list", listed_miss_segment));
      return;
    end
    if (mismatches > 0) begin
      fail_now($sformatf("%0d AXI mismatches, the first: %s", mismatches, first_mismatch));
      return;
    end
    $display("BENCH PASS");
    stopped = 1'b1;
    $finish;
  endtask

  // stimulus, checks and AXI operations, all from the falling edge of clk
  initial begin : replay
    load_case();
    while (!stopped) begin
      @(negedge clk);
      check_core();
      if (cycle[0])
        evaluate_axi();
      else
        register_edge();
      if (stopped)
        break;
      if (cycle == end_cycle) begin
        finish_run();
        break;
      end
      drive_stimulus();
    end
  end

endmodule

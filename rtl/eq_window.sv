module eq_window #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        st_quiet,

  input  logic        window_request,
  input  logic        window_write,
  input  logic [7:0]  window_address,
  input  logic [31:0] window_wdata,
  output logic        window_ack,
  output logic        window_error,
  output logic [31:0] window_rdata,

  output logic        win_req,
  output logic [2:0]  win_lane,
  output logic [3:0]  win_word,
  output logic        win_write,
  output logic [31:0] win_wdata,
  input  logic        win_done,
  input  logic [31:0] win_rdata,

  output logic        dfe_win_req,
  output logic [2:0]  dfe_win_tap,
  output logic        dfe_win_snap,
  output logic        dfe_win_write,
  output logic [31:0] dfe_win_wdata,
  input  logic        dfe_win_done,
  input  logic [31:0] dfe_win_rdata
);

  logic        busy;
  logic        abandoned;
  logic        target_dfe;
  logic        target_done;
  logic [31:0] target_rdata;
  logic        start;
  logic        accept;
  logic        refuse;
  logic        finish;
  logic [5:0]  tap_index;
  logic [2:0]  tap_lane;
  logic [2:0]  tap_word;

  // address decode
  assign tap_index = window_address[5:0];

  always_comb begin
    tap_lane = 3'd0;
    tap_word = tap_index[2:0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (tap_index >= 6'(6 * lane)) begin
        tap_lane = 3'(lane);
        tap_word = 3'(tap_index - 6'(6 * lane));
      end
    end
  end

  // A request executed at clk_reg edge X is seen here at X + 1, and a status read executed at X
  // returns quiet as registered at X - 1, so the request is judged by quiet one clock late.
  logic quiet_delayed;

  always_ff @(posedge clk) begin
    if (reset)
      quiet_delayed <= 1'b0;
    else
      quiet_delayed <= st_quiet;
  end

  // request handling
  // a request that drops while the lane is busy was cut by reg_reset, and the lane access
  // is finished but not answered, so a new request never receives the old data.
  assign target_done = target_dfe ? dfe_win_done : win_done;
  assign target_rdata = target_dfe ? dfe_win_rdata : win_rdata;
  assign start = window_request && !window_ack && !busy;
  assign finish = busy && target_done && window_request && !abandoned;
  assign accept = start && !reset && quiet_delayed;
  assign refuse = window_request && !window_ack && !finish && (reset || (start && !quiet_delayed));

  always_ff @(posedge clk) begin
    busy <= accept || (busy && !target_done && !reset);
    abandoned <= busy && !target_done && !reset && (abandoned || !window_request);
  end

  // answer
  // window_ack is not cleared by reset, because the register bank keeps running and
  // must get SLVERR while the core is in reset.
  always_ff @(posedge clk) begin
    window_ack <= window_ack ? window_request : (finish || refuse);
    window_error <= window_ack ? window_error : refuse;
    window_rdata <= finish ? target_rdata : (window_ack ? window_rdata : 32'd0);
  end

  // access to a lane or the feedback taps
  always_ff @(posedge clk) begin
    win_req <= accept && !window_address[7];
    dfe_win_req <= accept && window_address[7];
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      target_dfe <= window_address[7];
      win_lane <= tap_lane;
      win_word <= window_address[7] ? {window_address[4], window_address[2:0]} : {window_address[6], tap_word};
      win_write <= window_write;
      win_wdata <= window_wdata;
    end
  end

  assign dfe_win_tap = win_word[2:0];
  assign dfe_win_snap = win_word[3];
  assign dfe_win_write = win_write;
  assign dfe_win_wdata = win_wdata;

endmodule

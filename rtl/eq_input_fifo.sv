module eq_input_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        sample_valid,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,
  output logic        slot_start,
  output logic [19:0] slot_x0,
  output logic [19:0] slot_x1,
  output logic        ev_overflow
);

  // boundary register
  logic        in_valid;
  logic [19:0] in_sample;

  always_ff @(posedge clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= sample_valid;
  end

  always_ff @(posedge clk) begin
    in_sample <= {sample_q, sample_i};
  end

  // slot grid, boundaries at edges 0, 6, 12 and so on
  logic [2:0] grid;
  logic       boundary;

  always_ff @(posedge clk) begin
    if (reset)
      grid <= 3'd5;
    else if (grid == 3'd5)
      grid <= 3'd0;
    else
      grid <= grid + 3'd1;
  end

  assign boundary = grid == 3'd5;

  // pops come before the push of the same edge
  logic [19:0] entry [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic        pop;
  logic [2:0]  kept;
  logic        push;
  logic        drop;

  assign pop = boundary && count >= 3'd2;
  assign kept = pop ? count - 3'd2 : count;
  assign push = in_valid && kept != 3'd4;
  assign drop = in_valid && kept == 3'd4;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (pop)
        head <= head + 2'd2;
      if (push)
        tail <= tail + 2'd1;
      count <= kept + {2'd0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entry[tail] <= in_sample;
  end

  // slot outputs to lane 0
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_start <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      slot_start <= pop;
      ev_overflow <= drop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      slot_x0 <= entry[head];
      slot_x1 <= entry[head + 2'd1];
    end
  end

endmodule

module eq_events (
  input  logic        clk,
  input  logic        reset,
  input  logic        ev_overflow,
  input  logic        ev_loss,
  input  logic        ev_restore_rejected,
  input  logic        ev_symbol,
  input  logic        cmd_clear_pending,
  input  logic        cmd_restore_pending,
  output logic        cmd_clear,
  output logic        cmd_restore,
  output logic        st_overflow,
  output logic        st_restore_rejected,
  output logic        st_core_ready,
  output logic [31:0] st_symbols,
  output logic [15:0] st_losses,
  output logic [15:0] st_dropped
);

  logic clear_seen;
  logic restore_seen;

  // command pulses
  // a pending level from clk_reg is seen at two clk edges, and the second one is the
  // clk_reg edge that executes the write, so the pulse is registered there.
  always_ff @(posedge clk) begin
    clear_seen <= cmd_clear_pending;
    restore_seen <= cmd_restore_pending;
  end

  always_ff @(posedge clk) begin
    cmd_clear <= !reset && cmd_clear_pending && clear_seen;
    cmd_restore <= !reset && cmd_restore_pending && restore_seen;
  end

  // sticky bits, an event beats a clear
  always_ff @(posedge clk) begin
    if (reset) begin
      st_overflow <= 1'b0;
      st_restore_rejected <= 1'b0;
    end else begin
      st_overflow <= ev_overflow || (st_overflow && !cmd_clear);
      st_restore_rejected <= ev_restore_rejected || (st_restore_rejected && !cmd_clear);
    end
  end

  // counters
  // The upper half of the symbol count takes its carry from a register that is set when the
  // lower half becomes all ones, so no path ripples through all 32 bits.
  logic symbols_low_full;

  always_ff @(posedge clk) begin
    if (reset || cmd_clear) begin
      st_symbols <= {31'd0, ev_symbol && !reset};
      symbols_low_full <= 1'b0;
    end else if (ev_symbol) begin
      st_symbols[15:0] <= st_symbols[15:0] + 16'd1;
      st_symbols[31:16] <= st_symbols[31:16] + 16'(symbols_low_full);
      symbols_low_full <= st_symbols[15:0] == 16'hfffe;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cmd_clear) begin
      st_losses <= {15'd0, ev_loss && !reset};
    end else if (ev_loss && !(&st_losses)) begin
      st_losses <= st_losses + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cmd_clear) begin
      st_dropped <= {15'd0, ev_overflow && !reset};
    end else if (ev_overflow && !(&st_dropped)) begin
      st_dropped <= st_dropped + 16'd1;
    end
  end

  // core ready
  always_ff @(posedge clk) begin
    st_core_ready <= !reset;
  end

endmodule

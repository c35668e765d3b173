module eq_reg_bank #(
  parameter int LANES = 4
) (
  input  logic        clk_reg,
  input  logic        reg_reset,
  input  logic        test_mode,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:2] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        cfg_freeze,
  output logic        cfg_force,
  output logic [1:0]  cfg_force_mode,
  output logic        cfg_restore,
  output logic [4:0]  cfg_mu_cma,
  output logic [4:0]  cfg_mu_rde,
  output logic [4:0]  cfg_mu_dd,
  output logic [4:0]  cfg_mu_dfe,
  output logic [15:0] cfg_rde_enter,
  output logic [15:0] cfg_rde_exit,
  output logic [11:0] cfg_lock_enter,
  output logic [3:0]  cfg_lock_hold,
  output logic [11:0] cfg_unlock_level,
  output logic [15:0] cfg_unlock_count,
  output logic [15:0] cfg_trial_limit,
  output logic [15:0] cfg_rde_limit,
  output logic [15:0] cfg_snap_interval,
  output logic [15:0] cfg_modulus,
  output logic [15:0] cfg_p_nom,

  output logic        cmd_clear_pending,
  output logic        cmd_restore_pending,

  input  logic [1:0]  st_mode,
  input  logic        st_lock,
  input  logic        st_quiet,
  input  logic        st_snap_valid,
  input  logic        st_overflow,
  input  logic        st_restore_rejected,
  input  logic        st_core_ready,
  input  logic [11:0] st_mse,
  input  logic [9:0]  st_scale,
  input  logic [15:0] st_disp,
  input  logic [15:0] st_power,
  input  logic [31:0] st_symbols,
  input  logic [15:0] st_losses,
  input  logic [15:0] st_dropped,

  output logic        window_request,
  output logic        window_write,
  output logic [7:0]  window_address,
  output logic [31:0] window_wdata,
  input  logic        window_ack,
  input  logic        window_error,
  input  logic [31:0] window_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [11:2] ADDR_CTRL = 10'h000;
  localparam logic [11:2] ADDR_CMD = 10'h001;
  localparam logic [11:2] ADDR_STEP = 10'h002;
  localparam logic [11:2] ADDR_DISP = 10'h003;
  localparam logic [11:2] ADDR_MSE_LEVELS = 10'h004;
  localparam logic [11:2] ADDR_COUNTS = 10'h005;
  localparam logic [11:2] ADDR_LIMITS = 10'h006;
  localparam logic [11:2] ADDR_MODULUS = 10'h007;
  localparam logic [11:2] ADDR_STATUS = 10'h008;
  localparam logic [11:2] ADDR_MSE = 10'h009;
  localparam logic [11:2] ADDR_MEASURE = 10'h00A;
  localparam logic [11:2] ADDR_SYMBOLS = 10'h00B;
  localparam logic [11:2] ADDR_EVENTS = 10'h00C;
  localparam logic [11:2] ADDR_PARAM = 10'h00D;

  localparam logic [31:0] CTRL_BITS = 32'h0000_001F;
  localparam logic [31:0] STEP_BITS = 32'h1F1F_1F1F;
  localparam logic [31:0] LEVELS_BITS = 32'h0FFF_FFFF;

  localparam logic [31:0] CTRL_RESET = 32'h0000_0010;
  localparam logic [31:0] STEP_RESET = 32'h080B_0C10;
  localparam logic [31:0] DISP_RESET = 32'h1000_07D0;
  localparam logic [31:0] LEVELS_RESET = 32'h0022_4022;
  localparam logic [31:0] COUNTS_RESET = 32'h0200_0100;
  localparam logic [31:0] LIMITS_RESET = 32'h1000_4000;
  localparam logic [31:0] MODULUS_RESET = 32'h0AA8_0EE8;

  localparam int FFE_TAPS = 6 * LANES;

  logic        started;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [11:2] awaddr_q;
  logic [11:2] araddr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        window_is_read;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;
  logic        read_window;
  logic        write_window;
  logic        write_ready;
  logic        exec_read;
  logic        exec_write;
  logic        window_answer;
  logic [1:0]  write_resp;
  logic [31:0] read_value;

  logic        cfg_clk;
  logic        cfg_write;
  logic        cmd_write;
  logic [31:0] write_mask;
  logic [31:0] ctrl;
  logic [31:0] step;
  logic [31:0] disp;
  logic [31:0] levels;
  logic [31:0] counts;
  logic [31:0] limits;
  logic [31:0] modulus;

  // address map
  function automatic logic register_hit(input logic [11:2] address);
    register_hit = address <= ADDR_PARAM;
  endfunction

  function automatic logic window_hit(input logic [11:2] address);
    logic ffe;
    logic dfe;
    ffe = address[11:9] == 3'b010 && address[7:2] < 6'(FFE_TAPS);
    dfe = address[11:7] == 5'b01100 && !address[5];
    window_hit = ffe || dfe;
  endfunction

  // axi handshakes at the ports
  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign b_done = s_axi_bvalid && s_axi_bready;
  assign r_done = s_axi_rvalid && s_axi_rready;

  // boundary registers
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      awaddr_q <= '0;
      araddr_q <= '0;
      wdata_q <= '0;
      wstrb_q <= '0;
    end else begin
      if (aw_take) begin
        awaddr_q <= s_axi_awaddr;
      end
      if (ar_take) begin
        araddr_q <= s_axi_araddr;
      end
      if (w_take) begin
        wdata_q <= s_axi_wdata;
        wstrb_q <= s_axi_wstrb;
      end
    end
  end

  // execution order
  // a window write with a partial strobe is refused at once and never waits for the window.
  // a window read goes ahead of a window write that is ready at the same edge.
  assign read_window = ar_full && window_hit(araddr_q);
  assign write_ready = aw_full && w_full;
  assign write_window = window_hit(awaddr_q) && (&wstrb_q);
  assign exec_read = ar_full && !(read_window && window_request);
  assign exec_write = write_ready && !(write_window && (window_request || read_window));
  assign window_answer = window_request && window_ack;

  // channel state
  always_ff @(posedge clk_reg) begin
    started <= !reg_reset;
    aw_full <= !reg_reset && (aw_take || (aw_full && !exec_write));
    w_full <= !reg_reset && (w_take || (w_full && !exec_write));
    ar_full <= !reg_reset && (ar_take || (ar_full && !exec_read));
  end

  // ready falls at the edge that takes a transfer, so its D input uses the valid pin
  // directly rather than the boundary register.
  always_ff @(posedge clk_reg) begin
    s_axi_awready <= !reg_reset && (!started || b_done || (s_axi_awready && !s_axi_awvalid));
    s_axi_wready <= !reg_reset && (!started || b_done || (s_axi_wready && !s_axi_wvalid));
    s_axi_arready <= !reg_reset && (!started || r_done || (s_axi_arready && !s_axi_arvalid));
  end

  // tap window request
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      window_request <= 1'b0;
      window_is_read <= 1'b0;
    end else if (window_request) begin
      window_request <= !window_ack;
    end else if (exec_read && read_window) begin
      window_request <= 1'b1;
      window_is_read <= 1'b1;
    end else if (exec_write && write_window) begin
      window_request <= 1'b1;
      window_is_read <= 1'b0;
    end
  end

  assign window_write = !window_is_read;
  assign window_address = window_is_read ? araddr_q[9:2] : awaddr_q[9:2];
  assign window_wdata = wdata_q;

  // write response
  always_comb begin
    if (window_hit(awaddr_q)) begin
      write_resp = SLVERR;
    end else if (register_hit(awaddr_q)) begin
      write_resp = OKAY;
    end else begin
      write_resp = DECERR;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
    end else if (s_axi_bvalid) begin
      s_axi_bvalid <= !s_axi_bready;
    end else if (exec_write && !write_window) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_resp;
    end else if (window_answer && !window_is_read) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= window_error ? SLVERR : OKAY;
    end
  end

  // read response
  always_comb begin
    case (araddr_q)
      ADDR_CTRL: read_value = ctrl;
      ADDR_STEP: read_value = step;
      ADDR_DISP: read_value = disp;
      ADDR_MSE_LEVELS: read_value = levels;
      ADDR_COUNTS: read_value = counts;
      ADDR_LIMITS: read_value = limits;
      ADDR_MODULUS: read_value = modulus;
      ADDR_STATUS: read_value = {24'd0, st_core_ready, st_restore_rejected, st_overflow, st_snap_valid, st_quiet, st_lock, st_mode};
      ADDR_MSE: read_value = {6'd0, st_scale, 4'd0, st_mse};
      ADDR_MEASURE: read_value = {st_power, st_disp};
      ADDR_SYMBOLS: read_value = st_symbols;
      ADDR_EVENTS: read_value = {st_dropped, st_losses};
      ADDR_PARAM: read_value = {8'd0, 8'd8, 8'(FFE_TAPS), 4'd0, 4'(LANES)};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
    end else if (s_axi_rvalid) begin
      s_axi_rvalid <= !s_axi_rready;
    end else if (exec_read && !read_window) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= register_hit(araddr_q) ? OKAY : DECERR;
      s_axi_rdata <= read_value;
    end else if (window_answer && window_is_read) begin
      s_axi_rvalid <= 1'b1;
      s_axi_rresp <= window_error ? SLVERR : OKAY;
      s_axi_rdata <= window_rdata;
    end
  end

  // commands
  // the pending levels come from the write that executes at the next clk_reg edge,
  // so that eq_events registers its pulse at that same edge.
  assign cmd_write = write_ready && awaddr_q == ADDR_CMD && wstrb_q[0] && !reg_reset;
  assign cmd_clear_pending = cmd_write && wdata_q[0];
  assign cmd_restore_pending = cmd_write && wdata_q[1];

  // configuration registers
  assign cfg_write = write_ready && awaddr_q <= ADDR_MODULUS && awaddr_q != ADDR_CMD;

  eq_clock_gate cfg_gate (
    .clk(clk_reg),
    .enable(cfg_write || reg_reset),
    .test_enable(test_mode),
    .gated_clk(cfg_clk)
  );

  assign write_mask = {{8{wstrb_q[3]}}, {8{wstrb_q[2]}}, {8{wstrb_q[1]}}, {8{wstrb_q[0]}}};

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [31:0] mask);
    merge = (old & ~mask) | (data & mask);
  endfunction

  always_ff @(posedge cfg_clk) begin
    if (reg_reset) begin
      ctrl <= CTRL_RESET;
      step <= STEP_RESET;
      disp <= DISP_RESET;
      levels <= LEVELS_RESET;
      counts <= COUNTS_RESET;
      limits <= LIMITS_RESET;
      modulus <= MODULUS_RESET;
    end else if (cfg_write) begin
      case (awaddr_q)
        ADDR_CTRL: ctrl <= merge(ctrl, wdata_q, write_mask & CTRL_BITS);
        ADDR_STEP: step <= merge(step, wdata_q, write_mask & STEP_BITS);
        ADDR_DISP: disp <= merge(disp, wdata_q, write_mask);
        ADDR_MSE_LEVELS: levels <= merge(levels, wdata_q, write_mask & LEVELS_BITS);
        ADDR_COUNTS: counts <= merge(counts, wdata_q, write_mask);
        ADDR_LIMITS: limits <= merge(limits, wdata_q, write_mask);
        default: modulus <= merge(modulus, wdata_q, write_mask);
      endcase
    end
  end

  assign cfg_freeze = ctrl[0];
  assign cfg_force = ctrl[1];
  assign cfg_force_mode = ctrl[3:2];
  assign cfg_restore = ctrl[4];
  assign cfg_mu_cma = step[4:0];
  assign cfg_mu_rde = step[12:8];
  assign cfg_mu_dd = step[20:16];
  assign cfg_mu_dfe = step[28:24];
  assign cfg_rde_enter = disp[15:0];
  assign cfg_rde_exit = disp[31:16];
  assign cfg_lock_enter = levels[11:0];
  assign cfg_lock_hold = levels[15:12];
  assign cfg_unlock_level = levels[27:16];
  assign cfg_unlock_count = counts[15:0];
  assign cfg_trial_limit = counts[31:16];
  assign cfg_rde_limit = limits[15:0];
  assign cfg_snap_interval = limits[31:16];
  assign cfg_modulus = modulus[15:0];
  assign cfg_p_nom = modulus[31:16];

endmodule

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 7.0;
  localparam int CORE_RESET_CYCLES = 3;
  localparam int REG_RESET_CYCLES = 3;
  localparam int SYNC_DELAY = 2;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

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
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [7:0] scan_out;

  rudbeckia_eq dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_reg(clk_reg),
    .reg_rst_n(reg_rst_n),
    .sample_valid(1'b0),
    .sample_i(10'd0),
    .sample_q(10'd0),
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
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .test_mode(1'b0),
    .scan_enable(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clk_reg rises on the even rising edges of clk, both set in one time step
  int edge_count = 0;

  always begin
    #(CLK_PERIOD / 2);
    clk = 1'b1;
    if (edge_count % 2 == 0)
      clk_reg = 1'b1;
    else
      clk_reg = 1'b0;
    edge_count++;
    #(CLK_PERIOD / 2);
    clk = 1'b0;
  end

  int core_reset_cycles;
  int reg_reset_cycles;
  int core_checked_from;
  int reg_checked_from;
  int last_cycle;
  int failures = 0;

  task automatic check(string name, logic unknown, int cycle);
    if (unknown) begin
      failures++;
      if (failures <= 20)
        $display("reset xcheck: %s is unknown after clk edge %0d", name, cycle);
    end
  endtask

  // A domain is in reset from the second edge after its reset is first sampled low, so its
  // outputs are checked from there. A length of zero leaves that reset inactive.
  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles))
      core_reset_cycles = CORE_RESET_CYCLES;
    if (!$value$plusargs("reg_reset_cycles=%d", reg_reset_cycles))
      reg_reset_cycles = REG_RESET_CYCLES;
    core_checked_from = SYNC_DELAY;
    reg_checked_from = 2 * SYNC_DELAY;
    last_cycle = 2 * (reg_reset_cycles + SYNC_DELAY) + CHECK_CYCLES;
    if (core_reset_cycles + SYNC_DELAY > last_cycle - CHECK_CYCLES)
      last_cycle = core_reset_cycles + SYNC_DELAY + CHECK_CYCLES;
    $display("reset xcheck: rst_n low for %0d clk cycles, reg_rst_n low for %0d clk_reg cycles",
             core_reset_cycles, reg_reset_cycles);

    rst_n = core_reset_cycles > 0 ? 1'b0 : 1'b1;
    reg_rst_n = reg_reset_cycles > 0 ? 1'b0 : 1'b1;
    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      @(negedge clk);
      if (cycle + 1 >= core_reset_cycles)
        rst_n = 1'b1;
      if (cycle % 2 == 1 && (cycle + 1) / 2 >= reg_reset_cycles)
        reg_rst_n = 1'b1;

      // outputs loaded at edge cycle
      if (cycle >= core_checked_from) begin
        check("symbol_valid", $isunknown(symbol_valid), cycle);
        check("symbol_mode", $isunknown(symbol_mode), cycle);
        check("symbol_lock", $isunknown(symbol_lock), cycle);
        check("status_lock", $isunknown(status_lock), cycle);
        check("status_mode", $isunknown(status_mode), cycle);
        check("status_mse", $isunknown(status_mse), cycle);
        if (symbol_valid === 1'b1) begin
          check("symbol_soft_i", $isunknown(symbol_soft_i), cycle);
          check("symbol_soft_q", $isunknown(symbol_soft_q), cycle);
          check("symbol_hard_i", $isunknown(symbol_hard_i), cycle);
          check("symbol_hard_q", $isunknown(symbol_hard_q), cycle);
        end
      end
      if (cycle >= reg_checked_from) begin
        check("s_axi_awready", $isunknown(s_axi_awready), cycle);
        check("s_axi_wready", $isunknown(s_axi_wready), cycle);
        check("s_axi_arready", $isunknown(s_axi_arready), cycle);
        check("s_axi_bvalid", $isunknown(s_axi_bvalid), cycle);
        check("s_axi_rvalid", $isunknown(s_axi_rvalid), cycle);
        check("s_axi_bresp", $isunknown(s_axi_bresp), cycle);
        check("s_axi_rresp", $isunknown(s_axi_rresp), cycle);
        if (s_axi_rvalid === 1'b1)
          check("s_axi_rdata", $isunknown(s_axi_rdata), cycle);
      end
    end

    $display("reset xcheck: outputs checked from clk edge %0d (core) and %0d (register bank) to %0d",
             core_checked_from, reg_checked_from, last_cycle - 1);
    if (failures > 0)
      $display("RESET XCHECK FAIL: %0d unknown output values", failures);
    else
      $display("RESET XCHECK PASS");
    $finish;
  end

endmodule

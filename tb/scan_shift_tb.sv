`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 20.0;
  localparam int MAX_CYCLES = 1 << 16;

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic [7:0] pattern [MAX_CYCLES];
  int cycles;
  string pattern_file;
  string response_file;
  int response;

  rudbeckia_eq dut (
    .clk(clk),
    .rst_n(1'b1),
    .clk_reg(clk_reg),
    .reg_rst_n(1'b1),
    .sample_valid(1'b0),
    .sample_i(10'd0),
    .sample_q(10'd0),
    .symbol_valid(),
    .symbol_soft_i(),
    .symbol_soft_q(),
    .symbol_hard_i(),
    .symbol_hard_q(),
    .symbol_mode(),
    .symbol_lock(),
    .status_lock(),
    .status_mode(),
    .status_mse(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .test_mode(1'b1),
    .scan_enable(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // the tester drives both clock pins in phase while the chains shift
  always begin
    #HALF_PERIOD;
    clk = 1'b1;
    clk_reg = 1'b1;
    #HALF_PERIOD;
    clk = 1'b0;
    clk_reg = 1'b0;
  end

  // scan_out is recorded and the next scan_in bit driven in the middle of the low phase, so
  // line c of the response holds the chains' outputs after c rising edges
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "scan shift: +cycles=N is missing or out of range");
    if (!$value$plusargs("pattern=%s", pattern_file))
      $fatal(1, "scan shift: +pattern=FILE is missing");
    if (!$value$plusargs("response=%s", response_file))
      $fatal(1, "scan shift: +response=FILE is missing");
    for (int c = 0; c < cycles; c++)
      pattern[c] = 8'bx;
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    for (int c = 0; c < cycles; c++)
      if ($isunknown(pattern[c]))
        $fatal(1, "scan shift: %s has no word for cycle %0d", pattern_file, c);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "scan shift: cannot write %s", response_file);

    #(HALF_PERIOD / 2);
    for (int c = 0; c < cycles; c++) begin
      $fdisplay(response, "%b", scan_out);
      scan_in = pattern[c];
      #(2 * HALF_PERIOD);
    end
    $fclose(response);
    $display("scan shift: %0d cycles simulated", cycles);
    $finish;
  end

endmodule

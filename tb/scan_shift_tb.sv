// Scan shift of a placed netlist: one pattern into every chain, scan_out recorded each cycle.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;

  logic              clk = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  string             pattern;
  int                cycles;
  string             trace [CHAINS];

  `DUT dut (
    .clk         (clk),
    .rst_n       (1'b1),
`ifdef APB_CLOCK
    .apb_pclk    (clk),
    .apb_presetn (1'b1),
`endif
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clock domains shift on one 10 ns clock. The first edge comes after scan_en has opened the clock
  // gates' latches, so that gated and free flops see the same edges.
  initial begin
    #20;
    forever begin
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end
  end

  // Bit t of the pattern is offered before edge t+1, and the sample of cycle t is taken after t edges.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: +pattern and +cycles are needed");
      $finish;
    end
    #1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    #19;
    for (int t = 0; t < cycles; t++) begin
      if (t > 0) begin
        @(negedge clk);
      end
      for (int k = 0; k < CHAINS; k++) begin
        trace[k] = {trace[k], $sformatf("%b", scan_out[k])};
      end
      scan_in = {CHAINS{t < pattern.len() && pattern[t] == "1"}};
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d %s", k, trace[k]);
    end
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule

`timescale 1ns/1ps
// Self-checking top-level testbench of kendal_mcr; the run is chosen with +test=NAME
module kendal_mcr_tb;

  // Range entries: the shadow has room for 32, and the count of this release is taken from the
  // cases, where the long-prefix range set writes every entry
  localparam int RANGE_SPACE = 32;

  // Loop bounds as variables, so that the simulator keeps these loops rolled
  int slice_total = 8;
  int line_total = 64;
  int range_entries = 0;
  int counter_total = 9;
  int group_bits = 32;
  int group_total = 25;
  int data_words = 4;

  // Clocks
  real    period_ns = 0.943;
  logic   clk = 0;
  logic   apb_pclk = 0;
  longint cycle = 0;

  initial begin : core_clock
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high);
      clk = 1;
      #(high);
      clk = 0;
    end
  end

  initial begin : apb_clock
    #1.7;
    forever begin
      #2.5;
      apb_pclk = 1;
      #2.5;
      apb_pclk = 0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Assertions wait for both resets to act
  // Registers may start at any value, and the design's assertions are disabled only by its own
  // synchronized resets, which take up to four edges to assert from power-up. Both resets are low
  // from time zero, so by the fourth APB edge every reset in the design has acted.
  initial begin : assertions_after_reset
    $assertoff;
    repeat (4) @(posedge apb_pclk);
    $asserton;
  end

  // Ports
  logic         rst_n = 0;
  logic [7:0]   req_valid = '0;
  logic [7:0]   req_ready;
  logic [63:0]  req_vrf = '0;
  logic [255:0] req_source = '0;
  logic [255:0] req_group = '0;
  logic [95:0]  req_iif = '0;
  logic [191:0] req_handle = '0;
  logic [15:0]  req_class = '0;
  logic [7:0]   req_direct = '0;
  logic [7:0]   req_dr = '0;
  logic [7:0]   desc_valid;
  logic [191:0] desc_handle;
  logic [15:0]  desc_class;
  logic [7:0]   desc_first;
  logic [7:0]   desc_last;
  logic [31:0]  desc_count;
  logic [767:0] desc_oif;
  logic [7:0]   desc_link_reset;
  logic [7:0]   desc_credit = '0;
  logic         punt_valid;
  logic         punt_ready = 1;
  logic         punt_reason;
  logic [2:0]   punt_slice;
  logic [7:0]   punt_vrf;
  logic [23:0]  punt_handle;
  logic [31:0]  punt_source;
  logic [27:0]  punt_group;
  logic         apb_presetn = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [33:0]  scan_out;

  kendal_mcr dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_vrf         (req_vrf),
    .req_source      (req_source),
    .req_group       (req_group),
    .req_iif         (req_iif),
    .req_handle      (req_handle),
    .req_class       (req_class),
    .req_direct      (req_direct),
    .req_dr          (req_dr),
    .desc_valid      (desc_valid),
    .desc_handle     (desc_handle),
    .desc_class      (desc_class),
    .desc_first      (desc_first),
    .desc_last       (desc_last),
    .desc_count      (desc_count),
    .desc_oif        (desc_oif),
    .desc_link_reset (desc_link_reset),
    .desc_credit     (desc_credit),
    .punt_valid      (punt_valid),
    .punt_ready      (punt_ready),
    .punt_reason     (punt_reason),
    .punt_slice      (punt_slice),
    .punt_vrf        (punt_vrf),
    .punt_handle     (punt_handle),
    .punt_source     (punt_source),
    .punt_group      (punt_group),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (34'b0),
    .scan_out        (scan_out)
  );

  // Cases written by the reference model
  logic [151:0] table_mem [0:1023];
  logic [95:0]  request_mem [0:4095];
  logic [67:0]  expected_mem [0:4095];
  int           stream_start [256];
  int           stream_size [256];

  // Verdict
  string test_name = "workload";
  int    error_count = 0;
  string first_error = "";

  function automatic void error(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count == 0)
      first_error = text;
    error_count++;
    if (error_count >= 20) begin
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
  endfunction

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
    #0.01;
  endtask

  `include "mcr_tb_model.svh"
  `include "mcr_tb_monitor.svh"
  `include "mcr_tb_apb.svh"
  `include "mcr_tb_runs.svh"

  // Waits until every offered lookup is taken, every list has ended and the punt port is quiet
  task automatic drain(input int limit = 8000);
    longint start;
    bit     busy;
    for (int s = 0; s < slice_total; s++)
      gen_stream[s] = -1;
    start = cycle;
    forever begin
      busy = 0;
      for (int s = 0; s < slice_total; s++)
        if (offering[s] || gen_queue[s].size() > 0 || gen_repeat_left[s] > 0 || open_lists[s].size() > 0
            || cycle < last_accept[s] + 40)
          busy = 1;
      if (cycle < last_punt_cycle + 64)
        busy = 1;
      if (!busy)
        break;
      if (cycle - start > limit) begin
        for (int s = 0; s < slice_total; s++)
          foreach (open_lists[s][k])
            $display("NOTE slice %0d: list of handle %06h accepted in cycle %0d has sent %0d of %0d blocks", s,
                     open_lists[s][k].handle, open_lists[s][k].accepted, open_lists[s][k].pos, open_lists[s][k].image.size());
        error("traffic did not drain: lookups or lists still open");
        finish_run();
      end
      wait_cycles(1);
    end
  endtask

  // Least traffic a run must have carried on every slice, so that no run passes empty
  longint min_lookups = 1;
  longint min_descriptors = 0;

  task automatic finish_run();
    for (int s = 0; s < slice_total; s++)
      if (error_count == 0 && (accepted_total[s] < min_lookups || desc_total[s] < min_descriptors))
        error($sformatf("slice %0d carried %0d lookups and %0d descriptors, fewer than the run's %0d and %0d", s,
                        accepted_total[s], desc_total[s], min_lookups, min_descriptors));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endtask

  // A run that is long by design raises its own limit before the default one passes
  realtime run_limit_ns = 150000;

  initial begin : watchdog
    #150000;
    while ($realtime < run_limit_ns)
      #(run_limit_ns - $realtime);
    error($sformatf("watchdog: the run did not finish in %0.0f us", run_limit_ns / 1000.0));
    finish_run();
  end

  initial begin : main
    for (int k = 0; k < 1024; k++)
      table_mem[k] = {8'hFF, 144'b0};
    for (int k = 0; k < 4096; k++)
      request_mem[k] = {8'hFF, 88'b0};
    $readmemh("tests/cases/tables.hex", table_mem);
    $readmemh("tests/cases/requests.hex", request_mem);
    $readmemh("tests/cases/expected.hex", expected_mem);
    for (int k = 0; k < 256; k++) begin
      stream_start[k] = 0;
      stream_size[k] = 0;
      xcheck[k] = 0;
    end
    for (int k = 0; k < 4096; k++) begin
      int id;
      id = int'(request_mem[k][95:88]);
      if (id == 'hFF)
        break;
      if (stream_size[id] == 0)
        stream_start[id] = k;
      stream_size[id]++;
    end
    for (int k = 0; k < 1024 && table_mem[k][151:144] != 8'hFF; k++)
      if (int'(table_mem[k][151:144]) == PHASE_RANGE_LONG && int'(table_mem[k][143:136]) == 4)
        range_entries++;
    if (table_mem[0][151:144] == 8'hFF || stream_size[STREAM_WORKLOAD] == 0 || range_entries == 0
        || range_entries > RANGE_SPACE) begin
      error("tests/cases could not be read");
      finish_run();
    end
    init_state();
    close_from = 4;
    shadow_clear();
    for (int k = 0; k < data_words; k++)
      data_shadow[k] = '0;

    void'($value$plusargs("test=%s", test_name));
    $display("NOTE run %s, core clock %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":     run_workload();
      "rpf":          run_rpf();
      "table_write":  run_table_write();
      "punt_bucket":  run_punt_bucket();
      "credit_stall": run_credit_stall();
      "long_lists":   run_long_lists();
      "fence":        run_fence();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "first_access": run_first_access();
      "apb_regs":     run_apb_regs();
      "contention":   run_contention();
      default:        error($sformatf("unknown run %s", test_name));
    endcase
    $display("NOTE run %s ended in cycle %0d", test_name, cycle);
    finish_run();
  end

endmodule

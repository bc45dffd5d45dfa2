// APB master, register and table access, counters

localparam logic [11:0] REG_ID = 12'h000;
localparam logic [11:0] REG_STATUS = 12'h004;
localparam logic [11:0] REG_FENCE = 12'h008;
localparam logic [11:0] REG_DATA0 = 12'h010;
localparam logic [11:0] REG_COMMAND = 12'h020;
localparam logic [11:0] REG_RDATA0 = 12'h030;
localparam logic [11:0] REG_ASSERT_RATE = 12'h040;
localparam logic [11:0] REG_ASSERT_DEPTH = 12'h044;
localparam logic [11:0] REG_REGISTER_RATE = 12'h048;
localparam logic [11:0] REG_REGISTER_DEPTH = 12'h04C;
localparam logic [11:0] REG_PUNT_PASSED = 12'h050;
localparam logic [11:0] REG_BUCKET_DROP_A = 12'h054;
localparam logic [11:0] REG_BUCKET_DROP_R = 12'h058;
localparam logic [31:0] BLOCK_ID = 32'h4B4D4301;

int          apb_timeout = 400;
longint      apb_start_cycle;
longint      apb_end_cycle;
realtime     apb_end_time;
int          apb_wait_cycles;

// One master process makes every transfer; apb_transfer hands it the access and waits. Tasks are
// inlined at every call, so the access itself is kept in one place to keep the build small.
bit          apb_go = 0;
bit          apb_op_write;
logic [11:0] apb_op_address;
logic [31:0] apb_op_wdata;
bit          apb_op_start_now;
bit          apb_op_through_reset;
logic [31:0] apb_op_rdata;
bit          apb_op_failed;
bit          apb_op_aborted;
event        apb_op_done;

task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit failed, output bit aborted,
                            input bit start_now = 0, input bit through_reset = 0);
  apb_op_write = write;
  apb_op_address = address;
  apb_op_wdata = wdata;
  apb_op_start_now = start_now;
  apb_op_through_reset = through_reset;
  apb_go = 1;
  @(apb_op_done);
  rdata = apb_op_rdata;
  failed = apb_op_failed;
  aborted = apb_op_aborted;
endtask

// pready is sampled just after the falling edge of apb_pclk, once the master's own outputs for the
// coming rising edge are in place, so that a pready decoded from psel and penable is seen.
initial begin : apb_master
  int waits;
  forever begin
    wait (apb_go);
    apb_op_aborted = 0;
    apb_op_failed = 0;
    apb_op_rdata = '0;
    if (!apb_op_start_now)
      @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = apb_op_write;
    apb_paddr = apb_op_address;
    apb_pwdata = apb_op_wdata;
    apb_start_cycle = cycle;
    @(negedge apb_pclk);
    apb_penable = 1;
    waits = 0;
    forever begin
      #0.1;
      if (!apb_presetn && !apb_op_through_reset) begin
        apb_op_aborted = 1;
        break;
      end
      if (apb_pready) begin
        apb_op_failed = apb_pslverr;
        apb_op_rdata = apb_prdata;
        break;
      end
      @(negedge apb_pclk);
      waits++;
      if (waits > apb_timeout) begin
        error($sformatf("APB %s of 0x%03h did not end within %0d apb_pclk cycles", apb_op_write ? "write" : "read",
                        apb_op_address, apb_timeout));
        finish_run();
      end
    end
    apb_wait_cycles = waits;
    if (!apb_op_aborted)
      @(posedge apb_pclk);
    apb_end_time = $realtime;
    #0.1;
    apb_psel = 0;
    apb_penable = 0;
    apb_end_cycle = cycle;
    if (!apb_op_aborted && apb_op_failed && !apb_op_write && apb_op_rdata != 0)
      error($sformatf("failed read of 0x%03h returned %08h, not zero", apb_op_address, apb_op_rdata));
    apb_go = 0;
    -> apb_op_done;
  end
end

// apb_pready in an APB reset: the reset takes effect at the second or third rising edge after
// apb_presetn falls, so pready may still be high up to that edge. It must be low at every later edge
// of the reset and at the first seven after apb_presetn rises, however short the pulse.
// apb_presetn starts low with no falling edge, so the capture flops clear at the first clock edge
// instead of at the fall: the count starts one edge back.
int      apb_edges_since_rise = 1000;
int      apb_edges_since_fall = -1;
realtime apb_rise_time = 0;

always @(posedge apb_pclk) begin
  apb_edges_since_fall++;
  if (apb_presetn)
    apb_edges_since_rise++;
end

always @(posedge apb_presetn) begin
  apb_edges_since_rise = 0;
  apb_rise_time = $realtime;
end

always @(negedge apb_presetn)
  apb_edges_since_fall = 0;

always @(negedge apb_pclk) begin
  #0.2;
  if (apb_pready && !apb_presetn && apb_edges_since_fall >= 3)
    error($sformatf("apb_pready high at %0.1f ns, after the reset edge of an APB reset (psel %0d, penable %0d)", $realtime,
                    apb_psel, apb_penable));
  if (apb_pready && apb_presetn && apb_edges_since_fall >= 3 && apb_edges_since_rise < 7)
    error($sformatf("apb_pready high at %0.1f ns, rising edge %0d after apb_presetn rose, before the eighth (psel %0d, penable %0d)",
                    $realtime, apb_edges_since_rise + 1, apb_psel, apb_penable));
end

task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
  logic [31:0] rdata;
  bit          failed;
  bit          aborted;
  apb_transfer(1, address, data, rdata, failed, aborted);
  if (failed || aborted)
    error($sformatf("APB write of %08h to 0x%03h ended with pslverr", data, address));
  if (address >= REG_DATA0 && address < REG_DATA0 + 16 && !failed)
    data_shadow[(address - REG_DATA0) / 4] = data;
endtask

task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
  bit failed;
  bit aborted;
  apb_transfer(0, address, '0, data, failed, aborted);
  if (failed || aborted)
    error($sformatf("APB read of 0x%03h ended with pslverr", address));
endtask

task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input string what);
  logic [31:0] got;
  reg_read(address, got);
  if (got !== want)
    error($sformatf("%s (0x%03h): read %08h, want %08h", what, address, got, want));
endtask

task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data, input string what);
  logic [31:0] rdata;
  bit          failed;
  bit          aborted;
  apb_transfer(write, address, data, rdata, failed, aborted);
  if (!failed)
    error($sformatf("%s: %s of 0x%03h ended without pslverr", what, write ? "write" : "read", address));
endtask

function automatic logic [31:0] command_word(input int table_number, input int op, input int index, input int slice_number);
  return 32'(table_number) | (32'(op) << 3) | (32'(index) << 8) | (32'(slice_number) << 16);
endfunction

task automatic write_data(input logic [127:0] image);
  for (int k = 0; k < data_words; k++)
    if (!data_known || data_shadow[k] != image[32*k +: 32])
      reg_write(REG_DATA0 + 12'(4 * k), image[32*k +: 32]);
  data_known = 1;
endtask

// A table write; with under_traffic the lookups around it are checked against old and new
task automatic table_write(input int table_number, input int index, input logic [127:0] image, input bit under_traffic = 0);
  write_data(image);
  if (under_traffic) begin
    tw_table = table_number;
    tw_index = index;
    tw_old = shadow_read(table_number, index);
    tw_new = image;
    tw_kind = table_number <= 2 ? 0 : table_number == 4 ? 1 : 2;
    for (int s = 0; s < slice_total; s++) begin
      tw_switched[s] = 0;
      tw_low[s] = 0;
    end
    if (tw_kind != 2)
      shadow_write(table_number, index, image);
    else
      for (int s = 0; s < slice_total; s++)
        foreach (open_lists[s][k])
          for (int j = open_lists[s][k].pos; j < open_lists[s][k].block.size(); j++)
            if (open_lists[s][k].block[j] == index[7:0]) begin
              open_lists[s][k].alt_image[j] = image;
              open_lists[s][k].alt_valid[j] = 1;
            end
    tw_active = 1;
  end else begin
    shadow_write(table_number, index, image);
  end
  if (table_number == 3)
    oif_cmd_busy = 1;
  reg_write(REG_COMMAND, command_word(table_number, 0, index, 0));
  oif_cmd_busy = 0;
  if (table_number == 3)
    oif_cmd_until = cycle + 4;
  if (under_traffic) begin
    wait_cycles(4);
    if (tw_kind == 0)
      for (int s = 0; s < slice_total; s++)
        if (tw_low[s] != 1)
          error($sformatf("slice %0d: req_ready was low %0d cycles for one write of table %0d, not one", s, tw_low[s], table_number));
    if (tw_kind == 2) begin
      shadow_write(3, index, image);
      oif_write_done = cycle;
    end
    tw_active = 0;
  end
endtask

task automatic table_read(input int table_number, input int index, input int slice_number, output logic [127:0] image);
  if (table_number == 3)
    oif_cmd_busy = 1;
  reg_write(REG_COMMAND, command_word(table_number, 1, index, slice_number));
  oif_cmd_busy = 0;
  if (table_number == 3)
    oif_cmd_until = cycle + 4;
  for (int k = 0; k < data_words; k++)
    reg_read(REG_RDATA0 + 12'(4 * k), image[32*k +: 32]);
endtask

task automatic table_expect(input int table_number, input int index, input int slice_number, input logic [127:0] want, input string what);
  logic [127:0] got;
  table_read(table_number, index, slice_number, got);
  if (got !== want)
    error($sformatf("%s: read of table %0d entry %0d from slice %0d gave %032h, want %032h", what, table_number, index,
                    slice_number, got, want));
endtask

task automatic load_tables(input int phase);
  for (int k = 0; k < 1024; k++) begin
    if (table_mem[k][151:144] == 8'hFF)
      break;
    if (int'(table_mem[k][151:144]) == phase)
      table_write(int'(table_mem[k][143:136]), int'(table_mem[k][135:128]), table_mem[k][127:0]);
  end
endtask

// Polls STATUS until the core reports ready; returns the cycles it took
task automatic wait_core_ready(input int limit = 4000);
  logic [31:0] status;
  bit          failed;
  bit          aborted;
  longint      start;
  start = cycle;
  forever begin
    apb_transfer(0, REG_STATUS, '0, status, failed, aborted);
    if (!failed && !aborted && status[0])
      break;
    if (cycle - start > limit) begin
      error("the core did not report ready");
      finish_run();
    end
  end
  for (int s = 0; s < slice_total; s++)
    if (slice_closed[s])
      error($sformatf("STATUS reported the core ready while slice %0d had not raised req_ready", s));
endtask

function automatic logic [11:0] counter_address(input int s, input int k);
  return 12'h100 + 12'(64 * s) + 12'(4 * k);
endfunction

// Counters against the bench's counts since the last core reset
task automatic check_counters();
  logic [31:0] got [8][9];
  logic [31:0] passed;
  logic [31:0] bucket_a;
  logic [31:0] bucket_r;
  longint      raised [2];
  longint      queue_drops [2];
  string       names [9] = '{"LOOKUPS", "FORWARDS", "ASSERTS", "REGISTERS", "DROPS", "PUNT_DROP_A", "PUNT_DROP_R",
                             "LIST_CUTS", "CREDIT_EXCESS"};
  raised[0] = 0;
  raised[1] = 0;
  queue_drops[0] = 0;
  queue_drops[1] = 0;
  for (int s = 0; s < slice_total; s++) begin
    for (int k = 0; k < counter_total; k++)
      reg_read(counter_address(s, k), got[s][k]);
    for (int k = 0; k < counter_total; k++) begin
      if (k == 5 || k == 6)
        continue;
      if (got[s][k] != 32'(k == 8 ? exp_excess[s] : exp_count[s][k]))
        error($sformatf("slice %0d counter %s is %0d, want %0d", s, names[k], got[s][k], k == 8 ? exp_excess[s] : exp_count[s][k]));
    end
    raised[0] += exp_count[s][2];
    raised[1] += exp_count[s][3];
    queue_drops[0] += got[s][5];
    queue_drops[1] += got[s][6];
  end
  reg_read(REG_PUNT_PASSED, passed);
  reg_read(REG_BUCKET_DROP_A, bucket_a);
  reg_read(REG_BUCKET_DROP_R, bucket_r);
  if (passed != 32'(punts_passed[0] + punts_passed[1]))
    error($sformatf("PUNT_PASSED is %0d, the punt port passed %0d", passed, punts_passed[0] + punts_passed[1]));
  if (raised[0] != punts_passed[0] + queue_drops[0] + bucket_a)
    error($sformatf("assert punts: %0d raised, %0d passed + %0d PUNT_DROP_A + %0d BUCKET_DROP_A", raised[0], punts_passed[0],
                    queue_drops[0], bucket_a));
  if (raised[1] != punts_passed[1] + queue_drops[1] + bucket_r)
    error($sformatf("register traps: %0d raised, %0d passed + %0d PUNT_DROP_R + %0d BUCKET_DROP_R", raised[1], punts_passed[1],
                    queue_drops[1], bucket_r));
  for (int r = 0; r < 2; r++) begin
    longint missing;
    missing = punts_skipped[r];
    for (int s = 0; s < slice_total; s++)
      foreach (punt_queue[s][k])
        if (punt_queue[s][k].reason == r)
          missing++;
    if (missing != (r == 0 ? queue_drops[0] + bucket_a : queue_drops[1] + bucket_r))
      error($sformatf("%s punts missing at the port: %0d, dropped by count: %0d", r == 0 ? "assert" : "register", missing,
                      r == 0 ? queue_drops[0] + bucket_a : queue_drops[1] + bucket_r));
  end
  $display("NOTE counters: punts raised %0d/%0d, passed %0d/%0d, queue drops %0d/%0d, bucket drops %0d/%0d",
           raised[0], raised[1], punts_passed[0], punts_passed[1], queue_drops[0], queue_drops[1], bucket_a, bucket_r);
endtask

// Hit bits of one slice against the lookups' winners
task automatic check_hit_bits(input int s);
  logic [127:0] image;
  logic [31:0]  want;
  for (int g = 0; g < group_total; g++) begin
    for (int b = 0; b < group_bits; b++)
      want[b] = exp_hits[s][32 * g + b];
    reg_write(REG_COMMAND, command_word(5, 1, g, s));
    reg_read(REG_RDATA0, image[31:0]);
    if (image[31:0] !== want)
      error($sformatf("slice %0d hit group %0d reads %08h, want %08h", s, g, image[31:0], want));
  end
endtask

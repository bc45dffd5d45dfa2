// The runs, one for each +test name

localparam int PHASE_BASE = 1;
localparam int PHASE_RPF = 2;
localparam int PHASE_WRITE_OLD = 3;
localparam int PHASE_WRITE_NEW = 4;
localparam int PHASE_LONG = 5;
localparam int PHASE_FENCE = 6;
localparam int PHASE_FENCE_MOVE = 7;
localparam int PHASE_FENCE_REUSE = 8;
localparam int PHASE_PUNT = 9;
localparam int PHASE_CONTENTION = 10;
localparam int PHASE_REGS = 11;
localparam int PHASE_REGS_READ = 12;
localparam int PHASE_RECOVERY = 13;
localparam int PHASE_RANGE_LONG = 14;
localparam int PHASE_RANGE_SHORT = 15;

localparam int STREAM_WORKLOAD = 'h10;
localparam int STREAM_LIGHT = 'h18;
localparam int STREAM_HEAVY = 'h20;
localparam int STREAM_RPF = 'h30;
localparam int STREAM_RANGE_LONG = 'h31;
localparam int STREAM_RANGE_SHORT = 'h32;
localparam int STREAM_WRITE_OLD = 'h40;
localparam int STREAM_WRITE_NEW = 'h41;
localparam int STREAM_LONG = 'h50;
localparam int STREAM_EMPTY = 'h60;
localparam int STREAM_FENCE = 'h70;
localparam int STREAM_FENCE_MOVED = 'h71;
localparam int STREAM_FENCE_REUSED = 'h72;
localparam int STREAM_PUNT = 'h80;
localparam int STREAM_CONTENTION = 'h90;
localparam int STREAM_RECOVERY = 'hA0;

function automatic void set_receivers(input int size, input int forward_delay, input int back_delay, input int free_after,
                                      input int credit_gap = 1);
  for (int s = 0; s < slice_total; s++)
    rx_configure(s, size, forward_delay, back_delay, free_after, credit_gap);
endfunction

task automatic start_up();
  rst_n = 0;
  apb_presetn = 0;
  wait_cycles(20);
  #0.3;
  rst_n = 1;
  @(negedge apb_pclk);
  apb_presetn = 1;
  wait_core_ready();
endtask

function automatic void streams_on(input int first_stream, input int period, input bit per_slice);
  for (int s = 0; s < slice_total; s++) begin
    gen_stream_on(s, per_slice ? first_stream + s : first_stream, period);
    gen_pos[s] = (7 * s) % gen_count[s];
  end
endfunction

function automatic void print_latency();
  if (uncontended_count > 0) begin
    $display("NOTE %0d uncontended forwards, latency %0d to %0d cycles", uncontended_count, latency_min, latency_max);
    $display("FIGURE latency_cycles %0d", latency_max);
  end
endfunction

function automatic int count_in(input int reason, input longint from, input longint to);
  int n;
  n = 0;
  foreach (pass_cycles[reason][k])
    if (pass_cycles[reason][k] >= from && pass_cycles[reason][k] <= to)
      n++;
  return n;
endfunction

// Sustained workload. Every slice is offered a lookup every cycle. Each stream is a sequence of
// groups, a forward of B blocks (B = 2 to 4) followed by B-1 lookups that drop or punt, so the
// offer is exactly one block a cycle and the walker's two contexts, not the offer, set the block
// rate. Over a steady window of 2,400 cycles, lookups_per_cycle is the lowest over the slices of
// accepted lookups / cycles and blocks_per_cycle the lowest of descriptors / cycles; a slice can
// send at most one descriptor a cycle, so 1.0 is the ceiling of both.
task automatic run_workload();
  real lookups;
  real blocks;
  min_lookups = 2800;
  min_descriptors = 2700;
  set_receivers(32, 1, 1, 0);
  start_up();
  load_tables(PHASE_BASE);
  for (int k = 0; k < slice_total; k++)
    xcheck[STREAM_WORKLOAD + k] = 1;
  punt_ready_mode = 2;
  streams_on(STREAM_WORKLOAD, 1, 1);
  wait_cycles(400);
  for (int s = 0; s < slice_total; s++) begin
    window_lookups[s] = 0;
    window_blocks[s] = 0;
  end
  window_cycles = 0;
  window_on = 1;
  wait_cycles(2400);
  window_on = 0;
  lookups = 1.0;
  blocks = 1.0;
  for (int s = 0; s < slice_total; s++) begin
    if (real'(window_lookups[s]) / real'(window_cycles) < lookups)
      lookups = real'(window_lookups[s]) / real'(window_cycles);
    if (real'(window_blocks[s]) / real'(window_cycles) < blocks)
      blocks = real'(window_blocks[s]) / real'(window_cycles);
    $display("NOTE slice %0d: %0d lookups, %0d descriptors in %0d cycles", s, window_lookups[s], window_blocks[s], window_cycles);
  end
  drain();
  check_counters();
  $display("FIGURE lookups_per_cycle %0.4f", lookups);
  $display("FIGURE blocks_per_cycle %0.4f", blocks);
  print_latency();
endtask

// Every row of the outcome table with every kind of winner, one lookup every 8 cycles, so every
// forward is uncontended;
// then the hit bits that the winners set, and hit-bit clears (hit bits and outcome table)
task automatic run_rpf();
  int       keep = -1;
  int       size;
  int       drop_row;
  outcome_t o;
  logic [31:0]  mask;
  logic [127:0] image;
  int       bit_number;
  min_lookups = 44;
  min_descriptors = 30;
  set_receivers(32, 1, 1, 0);
  start_up();
  load_tables(PHASE_RPF);
  xcheck[STREAM_RPF] = 1;
  expect_uncontended = 1;
  size = stream_size[STREAM_RPF];
  for (int s = 0; s < slice_total; s++)
    for (int k = 0; k < size; k++)
      gen_push(s, STREAM_RPF, (k + 5 * s) % size, cycle + 20 + 8 * k + s);
  drain();
  expect_uncontended = 0;
  check_counters();

  // Hit bits after a random clear of every group of every slice; each clear leaves one set bit
  for (int g = 0; g < group_total; g++) begin
    mask = $urandom();
    for (int b = group_bits - 1; b >= 0; b--)
      if (exp_hits[0][32 * g + b])
        keep = b;
    if (keep >= 0)
      mask[keep] = 0;
    keep = -1;
    reg_write(REG_DATA0, mask);
    data_known = 0;
    for (int s = 0; s < slice_total; s++) begin
      reg_write(REG_COMMAND, command_word(5, 2, g, s));
      for (int b = 0; b < group_bits; b++)
        if (mask[b])
          exp_hits[s][32 * g + b] = 0;
    end
  end
  for (int s = 0; s < slice_total; s++)
    check_hit_bits(s);

  // A clear in the middle of lookups that keep setting the bit: it must read set afterwards
  drop_row = 24;
  o = model_lookup(stream_item(STREAM_RPF, drop_row).req, -1, 0, '0);
  if (!o.hit || !o.drop)
    error("bench: row 24 of the rpf stream must be a drop with a winner");
  bit_number = int'(o.hit_bit);
  gen_stream_on(2, STREAM_RPF, 1, drop_row, 1);
  wait_cycles(20);
  reg_write(REG_DATA0, 32'(1) << (bit_number % 32));
  data_known = 0;
  reg_write(REG_COMMAND, command_word(5, 2, bit_number / 32, 2));
  wait_cycles(20);
  drain();
  table_read(5, bit_number / 32, 2, image);
  if (!image[bit_number % 32])
    error($sformatf("slice 2 hit bit %0d clear while lookups kept setting it: the set must win", bit_number));
  reg_write(REG_COMMAND, command_word(5, 2, bit_number / 32, 2));
  table_read(5, bit_number / 32, 2, image);
  if (image[bit_number % 32])
    error($sformatf("slice 2 hit bit %0d still set after a clear with no lookups", bit_number));
  for (int s = 0; s < slice_total; s++)
    for (int b = 0; b < 800; b++)
      exp_hits[s][b] = 0;

  // Every range entry with a long prefix, then with short nested ones
  for (int phase = PHASE_RANGE_LONG; phase <= PHASE_RANGE_SHORT; phase++) begin
    int stream;
    stream = phase == PHASE_RANGE_LONG ? STREAM_RANGE_LONG : STREAM_RANGE_SHORT;
    load_tables(phase);
    xcheck[stream] = 1;
    for (int s = 0; s < slice_total; s++)
      for (int k = 0; k < stream_size[stream]; k++)
        gen_push(s, stream, (k + 3 * s) % stream_size[stream], cycle + 10 + 3 * k);
    drain();
  end
  check_range_lengths();
  check_range_order();
  check_counters();
  print_latency();
endtask

// Slices 0 to 5 look up the entry being written every other cycle, each in its own phase, with a
// drop between, for the next cycles; slices 6 and 7 keep their streams
function automatic void focus_on(input int table_number, input int index, input int cycles);
  int       targets [$];
  int       drops [$];
  request_t q;
  outcome_t o;
  for (int k = 0; k < stream_size[STREAM_WRITE_OLD]; k++) begin
    q = stream_item(STREAM_WRITE_OLD, k).req;
    o = model_lookup(q, -1, 0, '0);
    if (!o.hit)
      drops.push_back(k);
    else if ((table_number == 0 && way0_set(q) == index) || (table_number == 1 && way1_set(q) == index)
             || (table_number == 2 && star_index(q) == index) || (table_number == 3 && o.head == index)
             || (table_number == 4 && o.hit_bit == 768 + index))
      targets.push_back(k);
  end
  if (targets.size() == 0 || drops.size() == 0) begin
    error($sformatf("bench: no lookup of the stream reaches table %0d entry %0d", table_number, index));
    return;
  end
  for (int s = 0; s < 6; s++)
    for (int k = 0; k < cycles; k++)
      gen_push(s, STREAM_WRITE_OLD, (k + s) % 2 == 0 ? targets[(k / 2) % targets.size()] : drops[k % drops.size()], cycle + k);
endfunction

// Writes to one set of every lookup table and to an OIF block with lookups to that set and
// others in every cycle around them (R8)
task automatic run_table_write();
  int writes [$];
  for (int k = 0; k < 1024; k++) begin
    if (table_mem[k][151:144] == 8'hFF)
      break;
    if (int'(table_mem[k][151:144]) == PHASE_WRITE_NEW)
      writes.push_back(k);
  end
  min_lookups = 700;
  min_descriptors = 300;
  set_receivers(32, 1, 1, 0);
  start_up();
  load_tables(PHASE_WRITE_OLD);
  xcheck[STREAM_WRITE_OLD] = 1;
  streams_on(STREAM_WRITE_OLD, 1, 0);
  for (int s = 0; s < slice_total; s++)
    gen_pos[s] = (3 * s) % gen_count[s];
  wait_cycles(100);
  xcheck[STREAM_WRITE_OLD] = 0;
  foreach (writes[n]) begin
    int t;
    int i;
    t = int'(table_mem[writes[n]][143:136]);
    i = int'(table_mem[writes[n]][135:128]);
    focus_on(t, i, 80);
    wait_cycles(10);
    tw_seen_old = 0;
    tw_seen_new = 0;
    alt_seen_old = 0;
    alt_seen_new = 0;
    table_write(t, i, table_mem[writes[n]][127:0], 1);
    wait_cycles(40);
    if (t == 3 || t == 4) begin
      tw_seen_old = alt_seen_old;
      tw_seen_new = alt_seen_new;
    end
    $display("NOTE write of table %0d entry %0d under traffic: slice 0 req_ready low %0d cycle(s); %0d lookups saw the old entry, %0d the new",
             t, i, tw_low[0], tw_seen_old, tw_seen_new);
    if (tw_seen_old == 0 || tw_seen_new == 0)
      error($sformatf("write of table %0d entry %0d: the lookups around it did not see both the old and the new entry", t, i));
    if (n == 0)
      table_expect(int'(table_mem[writes[n]][143:136]), int'(table_mem[writes[n]][135:128]), 2,
                   table_mem[writes[n]][127:0], "read under traffic");
    wait_cycles(40);
  end
  foreach (writes[n]) begin
    int t;
    int i;
    t = int'(table_mem[writes[n]][143:136]);
    i = int'(table_mem[writes[n]][135:128]);
    table_expect(t, i, n % 8, shadow_read(t, i), "read after writes under traffic");
  end
  for (int s = 0; s < slice_total; s++) begin
    gen_stream_on(s, STREAM_WRITE_NEW, 1);
    gen_pos[s] = (5 * s) % gen_count[s];
  end
  xcheck[STREAM_WRITE_NEW] = 1;
  wait_cycles(200);
  drain();
  check_counters();
  print_latency();
endtask

// All slices punt every cycle: lookups stay at one a cycle, passed plus dropped equal raised, and
// the buckets pass punts at their rate after a burst of their depth (R2)
task automatic run_punt_bucket();
  longint start;
  longint stop;
  longint finish;
  int     passed;
  longint first;
  min_lookups = 2300;
  min_descriptors = 0;
  set_receivers(32, 1, 1, 0);
  start_up();
  load_tables(PHASE_PUNT);
  xcheck[STREAM_PUNT] = 1;

  for (int phase = 1; phase <= 4; phase++) begin
    case (phase)
      1: punt_ready_mode = 0;
      2: begin
        punt_ready_mode = 1;
        punt_ready_period = 4;
      end
      3: begin
        punt_ready_mode = 0;
        reg_write(REG_ASSERT_RATE, 32'h4000);
        reg_write(REG_ASSERT_DEPTH, 4);
        reg_write(REG_REGISTER_RATE, 32'h1000);
        reg_write(REG_REGISTER_DEPTH, 2);
        reg_expect(REG_ASSERT_RATE, 32'h4000, "ASSERT_RATE");
        reg_expect(REG_REGISTER_DEPTH, 2, "REGISTER_DEPTH");
      end
      default: begin
        reg_write(REG_ASSERT_RATE, 32'h0400);
        reg_write(REG_ASSERT_DEPTH, 6);
        reg_write(REG_REGISTER_RATE, 32'h0800);
        reg_write(REG_REGISTER_DEPTH, 3);
        wait_cycles(450);
      end
    endcase
    pass_cycles[0].delete();
    pass_cycles[1].delete();
    for (int s = 0; s < slice_total; s++) begin
      ready_low_cycles[s] = 0;
      window_lookups[s] = 0;
    end
    start = cycle;
    streams_on(STREAM_PUNT, 1, 0);
    wait_cycles(10);
    count_ready_low = 1;
    window_cycles = 0;
    window_on = 1;
    wait_cycles(phase == 4 ? 300 : phase == 3 ? 800 : 600);
    window_on = 0;
    count_ready_low = 0;
    stop = cycle;
    for (int s = 0; s < slice_total; s++)
      if (ready_low_cycles[s] != 0 || window_lookups[s] != window_cycles)
        error($sformatf("phase %0d: slice %0d accepted %0d lookups in %0d cycles with punts backing up (req_ready low %0d cycles)",
                        phase, s, window_lookups[s], window_cycles, ready_low_cycles[s]));
    drain();
    finish = cycle;
    if (phase <= 2) begin
      reg_expect(REG_BUCKET_DROP_A, 0, "BUCKET_DROP_A at a full rate");
      reg_expect(REG_BUCKET_DROP_R, 0, "BUCKET_DROP_R at a full rate");
    end
    if (phase == 3) begin
      passed = count_in(0, start, finish);
      if (real'(passed) > 16.0 + 0.25 * real'(finish - start) + 2.0 || real'(passed) < 0.25 * real'(stop - start - 40) - 2.0)
        error($sformatf("assert bucket at 0.25 a cycle passed %0d punts in %0d cycles of punting", passed, stop - start));
      passed = count_in(1, start, finish);
      if (real'(passed) > 16.0 + real'(finish - start) / 16.0 + 2.0 || real'(passed) < real'(stop - start - 40) / 16.0 - 2.0)
        error($sformatf("register bucket at 1/16 a cycle passed %0d punts in %0d cycles of punting", passed, stop - start));
      $display("NOTE phase 3: %0d assert and %0d register punts passed in %0d cycles", count_in(0, start, finish),
               count_in(1, start, finish), stop - start);
    end
    if (phase == 4) begin
      if (pass_cycles[0].size() == 0 || pass_cycles[1].size() == 0) begin
        error("no punt passed after the buckets refilled");
      end else begin
        first = pass_cycles[0][0];
        passed = count_in(0, first, first + 63);
        if (passed < 6 || passed > 8)
          error($sformatf("assert bucket of depth 6 at 1/64 a cycle passed %0d punts in the first 64 cycles", passed));
        first = pass_cycles[1][0];
        passed = count_in(1, first, first + 63);
        if (passed < 3 || passed > 6)
          error($sformatf("register bucket of depth 3 at 1/32 a cycle passed %0d punts in the first 64 cycles", passed));
        $display("NOTE phase 4: first 64 cycles passed %0d assert and %0d register punts", count_in(0, pass_cycles[0][0],
                 pass_cycles[0][0] + 63), count_in(1, pass_cycles[1][0], pass_cycles[1][0] + 63));
      end
    end
    check_counters();
  end
endtask

// Receivers that hold their credits, a 32-entry receiver with a 29-cycle round trip, excess
// credits, and credits in flight across a core reset with a 6-cycle link delay each way (R4)
task automatic run_credit_stall();
  longint descs [8];
  longint accepts [8];
  longint rate_slow [8];
  longint rate_fast [8];
  longint received [8];
  min_lookups = 300;
  min_descriptors = 1000;
  set_receivers(8, 1, 1, 0);
  start_up();
  load_tables(PHASE_BASE);
  xcheck[STREAM_HEAVY] = 1;
  xcheck[STREAM_RECOVERY] = 1;

  // Credits held: descriptors stop within the receiver, lookups are held and none is lost
  streams_on(STREAM_HEAVY, 1, 0);
  wait_cycles(150);
  for (int s = 0; s < slice_total; s++)
    rx_hold[s] = 1;
  wait_cycles(60);
  for (int s = 0; s < slice_total; s++) begin
    descs[s] = desc_total[s];
    accepts[s] = accepted_total[s];
  end
  wait_cycles(240);
  for (int s = 0; s < slice_total; s++) begin
    if (desc_total[s] != descs[s])
      error($sformatf("slice %0d sent %0d descriptors while its receiver held every credit", s, desc_total[s] - descs[s]));
    if (accepted_total[s] != accepts[s])
      error($sformatf("slice %0d accepted %0d lookups while its walker was stalled for credits", s, accepted_total[s] - accepts[s]));
  end
  for (int s = 0; s < slice_total; s++)
    rx_hold[s] = 0;
  wait_cycles(150);
  drain();

  // Round trip of 29 cycles against 2: credits must not limit the rate
  for (int pass = 0; pass < 2; pass++) begin
    set_receivers(32, pass == 0 ? 10 : 1, pass == 0 ? 10 : 1, pass == 0 ? 9 : 0);
    streams_on(STREAM_HEAVY, 1, 0);
    wait_cycles(200);
    for (int s = 0; s < slice_total; s++)
      descs[s] = desc_total[s];
    wait_cycles(400);
    for (int s = 0; s < slice_total; s++) begin
      if (pass == 0)
        rate_slow[s] = desc_total[s] - descs[s];
      else
        rate_fast[s] = desc_total[s] - descs[s];
    end
    drain();
  end
  for (int s = 0; s < slice_total; s++) begin
    $display("NOTE slice %0d: %0d descriptors in 400 cycles at a 29-cycle round trip, %0d at 2 (receiver peak %0d)", s,
             rate_slow[s], rate_fast[s], rx_peak[s]);
    if (rate_slow[s] + 2 < rate_fast[s] || rate_slow[s] < 396)
      error($sformatf("slice %0d: a 32-entry receiver with a 29-cycle round trip gave %0d blocks in 400 cycles, not one a cycle",
                      s, rate_slow[s]));
  end

  // Excess credits into full counters
  rx_extra[3] = 3;
  rx_extra[6] = 1;
  exp_excess[3] = 3;
  exp_excess[6] = 1;
  wait_cycles(30);
  check_counters();

  // Core reset with credits in flight, then a receiver of 12 on slices 0-3
  set_receivers(32, 6, 6, 2);
  streams_on(STREAM_HEAVY, 1, 0);
  wait_cycles(200);
  @(posedge clk);
  #0.4;
  rst_n = 0;
  wait_cycles(3);
  #0.2;
  rst_n = 1;
  gen_stop();
  for (int k = 0; k < 40; k++) begin
    bit all;
    all = 1;
    for (int s = 0; s < slice_total; s++)
      all &= rx_in_reset[s];
    if (all)
      break;
    wait_cycles(1);
  end
  for (int s = 0; s < 4; s++)
    rx_configure(s, 12, 6, 6, 2);
  wait_core_ready();
  load_tables(PHASE_RECOVERY);
  for (int s = 0; s < slice_total; s++) begin
    rx_hold[s] = 1;
    received[s] = rx_received[s];
  end
  streams_on(STREAM_RECOVERY, 1, 0);
  wait_cycles(300);
  for (int s = 0; s < slice_total; s++)
    if (rx_received[s] - received[s] != rx_size[s])
      error($sformatf("slice %0d sent %0d descriptors into a held receiver of %0d entries after the reset", s,
                      rx_received[s] - received[s], rx_size[s]));
  for (int s = 0; s < slice_total; s++)
    rx_hold[s] = 0;
  wait_cycles(100);
  drain();
  check_counters();
  print_latency();
endtask

// A looping list and a list into unwritten blocks end on their 256th block with LIST_CUTS counted
// (R5); then a running list under a stream of single-block lists with one credit every two cycles
task automatic run_long_lists();
  ListExp loops [8];
  int     gap;
  min_lookups = 100;
  min_descriptors = 800;
  set_receivers(32, 1, 1, 0);
  start_up();
  load_tables(PHASE_LONG);
  xcheck[STREAM_LONG] = 1;
  for (int s = 0; s < slice_total; s++) begin
    gen_push(s, STREAM_LONG, 0, cycle + 10 + s);
    gen_push(s, STREAM_LONG, 1, cycle + 11 + s);
  end
  drain();
  check_counters();

  for (int s = 0; s < slice_total; s++) begin
    rx_hold[s] = 1;
    gen_stream_on(s, STREAM_LONG, 1, 2, 2);
  end
  wait_cycles(80);
  for (int s = 0; s < slice_total; s++) begin
    gen_push(s, STREAM_LONG, 0, cycle);
    rx_configure(s, 32, 1, 1, 0, 2);
  end
  for (int s = 0; s < slice_total; s++) begin
    rx_hold[s] = 0;
    loops[s] = null;
  end
  for (int k = 0; k < 400; k++) begin
    bit all;
    all = 1;
    for (int s = 0; s < slice_total; s++) begin
      foreach (open_lists[s][j])
        if (open_lists[s][j].image.size() == 256)
          loops[s] = open_lists[s][j];
      if (loops[s] == null)
        all = 0;
    end
    if (all)
      break;
    wait_cycles(1);
  end
  for (int s = 0; s < slice_total; s++)
    if (loops[s] == null)
      error($sformatf("slice %0d: the looping list was not accepted", s));
  for (int k = 0; k < 256 * 8 + 600; k++) begin
    bit all;
    all = 1;
    for (int s = 0; s < slice_total; s++)
      if (loops[s] != null && !loops[s].done)
        all = 0;
    if (all)
      break;
    wait_cycles(1);
  end
  for (int s = 0; s < slice_total; s++) begin
    if (loops[s] == null)
      continue;
    if (!loops[s].done) begin
      error($sformatf("slice %0d: the running list was starved by single-block lists (%0d of 256 blocks sent)", s, loops[s].pos));
      continue;
    end
    gap = 0;
    for (int k = 1; k < loops[s].issues.size(); k++)
      if (loops[s].issues[k] - loops[s].issues[k - 1] > gap)
        gap = int'(loops[s].issues[k] - loops[s].issues[k - 1]);
    $display("NOTE slice %0d: running list's longest gap %0d cycles", s, gap);
    if (gap > 8)
      error($sformatf("slice %0d: running list waited %0d cycles between blocks against single-block lists", s, gap));
  end
  gen_stop();
  set_receivers(32, 1, 1, 0);
  drain();
  check_counters();
  print_latency();
endtask

// Move an entry to a new list and reuse its old blocks while credits are held: the fence stays
// pending until the old walks end, later jobs never delay it, and no descriptor carries a
// reused block (R1)
task automatic run_fence();
  ListExp      marked [8][$];
  ListExp      later [8][$];
  logic [31:0] status;
  bit          failed;
  bit          aborted;
  bit          all_done;
  longint      last_marked [8];
  bit          marked_done [8];
  bit          seen_done [8];
  min_lookups = 30;
  min_descriptors = 40;
  set_receivers(4, 1, 1, 0);
  start_up();
  load_tables(PHASE_FENCE);
  xcheck[STREAM_FENCE] = 1;
  for (int s = 0; s < slice_total; s++)
    rx_hold[s] = 1;
  for (int s = 0; s < slice_total; s++)
    for (int k = 0; k < 6; k++) begin
      gen_push(s, STREAM_FENCE, 0, cycle + 10 + 6 * k + s);
      gen_push(s, STREAM_FENCE, 2, cycle + 13 + 6 * k + s);
    end
  wait_cycles(80);
  xcheck[STREAM_FENCE] = 0;
  load_tables(PHASE_FENCE_MOVE);
  for (int s = 0; s < slice_total; s++)
    foreach (open_lists[s][k])
      marked[s].push_back(open_lists[s][k]);
  reg_write(REG_FENCE, 1);
  for (int s = 0; s < slice_total; s++) begin
    gen_push(s, STREAM_FENCE_MOVED, 1, cycle + 2);
    gen_push(s, STREAM_FENCE_MOVED, 0, cycle + 6);
  end
  wait_cycles(30);
  for (int s = 0; s < slice_total; s++)
    foreach (open_lists[s][k])
      if (open_lists[s][k].image.size() == 256)
        later[s].push_back(open_lists[s][k]);
  reg_read(REG_STATUS, status);
  if (!status[1])
    error($sformatf("STATUS %08h right after a FENCE write with every slice holding older jobs", status));
  reg_expect_error(1, REG_FENCE, 1, $sformatf("FENCE write while a fence is pending (STATUS %08h)", status));
  for (int k = 0; k < data_words; k++) begin
    reg_read(REG_STATUS, status);
    if (!status[1] || status[15:8] != 0)
      error($sformatf("STATUS %08h while every slice held jobs from before the fence", status));
    wait_cycles(30);
  end

  for (int s = 0; s < slice_total; s++) begin
    rx_configure(s, 32, 1, 1, 0);
    rx_hold[s] = 0;
    seen_done[s] = 0;
  end
  for (int poll = 0; poll < 200; poll++) begin
    apb_transfer(0, REG_STATUS, '0, status, failed, aborted);
    if (failed)
      error("STATUS read failed");
    for (int s = 0; s < slice_total; s++) begin
      marked_done[s] = 1;
      last_marked[s] = 0;
      foreach (marked[s][k]) begin
        if (!marked[s][k].done)
          marked_done[s] = 0;
        else if (marked[s][k].issues[marked[s][k].issues.size() - 1] + 2 > last_marked[s])
          last_marked[s] = marked[s][k].issues[marked[s][k].issues.size() - 1] + 2;
      end
    end
    all_done = 1;
    for (int s = 0; s < slice_total; s++) begin
      if (status[8 + s]) begin
        if (!marked_done[s] || last_marked[s] > apb_end_cycle)
          error($sformatf("slice %0d reported the fence done before its last job from before the fence had ended", s));
        if (!seen_done[s]) begin
          seen_done[s] = 1;
          foreach (later[s][k])
            if (later[s][k].done)
              error($sformatf("slice %0d: the fence waited for a job accepted after it", s));
        end
      end else begin
        all_done = 0;
        if (seen_done[s])
          error($sformatf("slice %0d: fence done fell again without a new fence", s));
        if (marked_done[s] && apb_start_cycle >= last_marked[s] + 16)
          error($sformatf("slice %0d: fence still pending %0d cycles after its last job ended", s, apb_start_cycle - last_marked[s]));
      end
    end
    if (all_done) begin
      if (status[1])
        error($sformatf("STATUS %08h: fence pending with every slice done", status));
      break;
    end
  end
  if (!all_done)
    error("the fence never completed");

  load_tables(PHASE_FENCE_REUSE);
  xcheck[STREAM_FENCE_REUSED] = 1;
  for (int s = 0; s < slice_total; s++)
    for (int k = 0; k < 24; k++)
      gen_push(s, STREAM_FENCE_REUSED, k % 3 == 0 ? 0 : k % 3 == 1 ? 2 : 3, cycle + 3 * k);
  drain();
  fence_in_traffic();
  check_counters();
  print_latency();
endtask

// A fence in continuous traffic: every slice is offered a lookup every cycle, one in four a
// single-block forward and the others drops. Lookups accepted after the fence never delay it, so each
// slice must report done within 16 cycles of the end of the last job from before the fence.
task automatic fence_in_traffic();
  ListExp      sure [8][$];
  ListExp      possible [8][$];
  logic [31:0] status;
  bit          failed;
  bit          aborted;
  bit          all_done;
  bit          sure_done;
  bit          possible_done;
  longint      sure_end;
  longint      possible_end;
  longint      fence_end;
  request_t    q;
  outcome_t    o;
  q = '0;
  q.vrf = 8'h5D;
  q.source = 32'h0C5D0001;
  q.group = 32'hEF5D0001;
  q.iif = 12'h05D;
  o = model_lookup(q, -1, 0, '0);
  if (o.hit || !o.drop)
    error("bench: the filler lookup of the fence in traffic must drop with no winner");
  for (int s = 0; s < slice_total; s++)
    for (int k = 0; k < 800; k++)
      if (k % 4 == 0)
        gen_push(s, STREAM_FENCE_REUSED, k % 8 == 0 ? 2 : 3, cycle + k);
      else
        gen_push_request(s, q, cycle + k);
  wait_cycles(100);

  // Jobs open before the write are surely marked; those open when it ends may be
  for (int s = 0; s < slice_total; s++)
    foreach (open_lists[s][k])
      sure[s].push_back(open_lists[s][k]);
  reg_write(REG_FENCE, 1);
  fence_end = apb_end_cycle;
  for (int s = 0; s < slice_total; s++)
    foreach (open_lists[s][k])
      possible[s].push_back(open_lists[s][k]);

  all_done = 0;
  for (int poll = 0; poll < 40 && !all_done; poll++) begin
    apb_transfer(0, REG_STATUS, '0, status, failed, aborted);
    if (failed)
      error("STATUS read failed");
    all_done = 1;
    for (int s = 0; s < slice_total; s++) begin
      sure_done = 1;
      sure_end = 0;
      foreach (sure[s][k]) begin
        if (!sure[s][k].done)
          sure_done = 0;
        else if (sure[s][k].issues[sure[s][k].issues.size() - 1] + 2 > sure_end)
          sure_end = sure[s][k].issues[sure[s][k].issues.size() - 1] + 2;
      end
      possible_done = 1;
      possible_end = 0;
      foreach (possible[s][k]) begin
        if (!possible[s][k].done)
          possible_done = 0;
        else if (possible[s][k].issues[possible[s][k].issues.size() - 1] + 2 > possible_end)
          possible_end = possible[s][k].issues[possible[s][k].issues.size() - 1] + 2;
      end
      if (status[8 + s]) begin
        if (!sure_done || sure_end > apb_end_cycle)
          error($sformatf("slice %0d reported the fence in traffic done before a job from before it had ended", s));
      end else begin
        all_done = 0;
        if (possible_done && apb_start_cycle >= possible_end + 16)
          error($sformatf("slice %0d: fence still pending %0d cycles after the last job from before it ended, with a lookup every cycle",
                          s, apb_start_cycle - possible_end));
      end
    end
  end
  if (!all_done)
    error("the fence in traffic never completed");
  else
    $display("NOTE fence in traffic: every slice reported done by the STATUS read of cycle %0d, the FENCE write ended in %0d",
             apb_start_cycle, fence_end);
  for (int s = 0; s < slice_total; s++)
    if (gen_queue[s].size() == 0)
      error($sformatf("bench: the lookups of slice %0d ran out before the fence in traffic was done", s));
  drain();
endtask

// One APB access checked against a core reset pulse that may land in it (R9)
int pulse_before;
int pulse_across_ok;
int pulse_across_failed;
int pulse_after;

task automatic pulse_access(input bit write, input int k, inout logic [31:0] value [4], input realtime fall_time);
  logic [11:0] address;
  logic [31:0] wdata;
  logic [31:0] rdata;
  bit          failed;
  bit          aborted;
  realtime     start_time;
  address = REG_DATA0 + 12'(4 * k);
  wdata = 32'hA5000000 | (32'(k) << 16) | 32'($urandom_range(16'hFFFF));
  start_time = $realtime;
  apb_transfer(write, address, wdata, rdata, failed, aborted);
  if (apb_end_time < fall_time)
    pulse_before++;
  else if (start_time > fall_time + 20.0)
    pulse_after++;
  else if (failed)
    pulse_across_failed++;
  else
    pulse_across_ok++;
  if (apb_end_time < fall_time) begin
    if (failed)
      error($sformatf("APB %s of DATA%0d failed with no core reset near it", write ? "write" : "read", k));
    else if (write)
      value[k] = wdata;
    else if (rdata != value[k])
      error($sformatf("read of DATA%0d before the reset returned %08h, want %08h", k, rdata, value[k]));
  end else if (start_time > fall_time + 20.0) begin
    if (!failed)
      error($sformatf("APB %s of DATA%0d completed while the core was in reset", write ? "write" : "read", k));
    else if (apb_wait_cycles > 3)
      error($sformatf("APB access while the core was not ready took %0d wait cycles to fail", apb_wait_cycles));
  end else if (!failed && !write && rdata != value[k] && rdata != 0) begin
    error($sformatf("read of DATA%0d across the reset returned %08h, neither %08h nor the reset value", k, rdata, value[k]));
  end
endtask

// rst_n mid-cycle under full traffic (R3), then short pulses during APB writes and reads (R9)
task automatic run_core_reset();
  logic [31:0] value [4];
  realtime     fall_time;
  longint      received [8];
  logic [68:0] written_range [RANGE_SPACE];
  request_t    q;
  min_lookups = 800;
  min_descriptors = 300;
  set_receivers(32, 2, 2, 1);
  start_up();
  load_tables(PHASE_BASE);
  for (int k = 0; k < slice_total; k++)
    xcheck[STREAM_WORKLOAD + k] = 1;
  reg_write(REG_ASSERT_RATE, 32'h8000);
  reg_write(REG_REGISTER_DEPTH, 5);
  for (int n = 4; n < range_entries; n++)
    table_write(4, n, {59'b0, 8'(1 + 2 * (n % 4)), 2'b0, 12'($urandom_range(4095, 1)), 6'd32, 32'($urandom()), 8'h70, 1'b1});
  for (int n = 0; n < range_entries; n++)
    written_range[n] = sh_range[n];
  reg_write(REG_DATA0 + 8, 32'hDEADBEEF);
  punt_ready_mode = 2;
  streams_on(STREAM_WORKLOAD, 1, 1);
  wait_cycles(500);
  for (int k = 0; k < slice_total; k++)
    xcheck[STREAM_WORKLOAD + k] = 0;
  for (int s = 0; s < 4; s++)
    rx_rogue[s] = 30;
  fork
    begin
      @(posedge clk);
      #0.31;
      rst_n = 0;
      wait_cycles(20);
      #0.2;
      rst_n = 1;
    end
    begin
      for (int k = 0; k < 12; k++) begin
        logic [31:0] rdata;
        bit failed;
        bit aborted;
        apb_transfer(0, REG_ID, '0, rdata, failed, aborted);
        if (!failed && rdata != BLOCK_ID)
          error($sformatf("ID read around the core reset returned %08h", rdata));
      end
    end
  join
  wait_core_ready();
  reg_expect(REG_ID, BLOCK_ID, "ID after reset");
  reg_expect(REG_ASSERT_RATE, 32'h10000, "ASSERT_RATE after reset");
  reg_expect(REG_REGISTER_DEPTH, 16, "REGISTER_DEPTH after reset");
  for (int k = 0; k < data_words; k++) begin
    reg_expect(REG_DATA0 + 12'(4 * k), 0, "DATA after reset");
    reg_expect(REG_RDATA0 + 12'(4 * k), 0, "RDATA after reset");
  end
  data_known = 0;
  table_expect(0, 8'hE4, 1, '0, "(S,G) entry after reset");
  table_expect(3, 1, 6, '0, "OIF block after reset");
  table_expect(4, 1, 3, '0, "range entry after reset");

  // Range entries written before the reset read as zero and match nothing
  for (int n = 0; n < range_entries; n++) begin
    if (n != 1)
      table_expect(4, n, n % slice_total, '0, "range entry after reset");
    q = '0;
    q.vrf = written_range[n][8:1];
    q.source = $urandom();
    q.group = written_range[n][40:9];
    q.iif = written_range[n][58:47];
    for (int s = 0; s < slice_total; s++)
      gen_push_request(s, q, cycle + 2 * n);
  end
  wait_cycles(200);

  for (int i = 0; i < 8; i++) begin
    for (int k = 0; k < data_words; k++) begin
      value[k] = 32'h11110000 * (k + 1) + 32'(i);
      reg_write(REG_DATA0 + 12'(4 * k), value[k]);
    end
    fall_time = $realtime + 3.0 + 7.0 * i;
    fork
      begin
        #(fall_time - $realtime);
        rst_n = 0;
        #((i % 2) != 0 ? 3.1 : 0.4);
        rst_n = 1;
      end
      for (int j = 0; j < 6; j++)
        pulse_access((j % 2) == 1, (i + j) % 4, value, fall_time);
    join
    wait_core_ready();
    for (int k = 0; k < data_words; k++)
      reg_expect(REG_DATA0 + 12'(4 * k), 0, $sformatf("DATA%0d after a short core reset pulse %0d", k, i));
    data_known = 0;
  end

  $display("NOTE short pulses: %0d accesses ended before the pulse, %0d across it ended ok and %0d with pslverr, %0d after it",
           pulse_before, pulse_across_ok, pulse_across_failed, pulse_after);
  gen_stop();
  wait_cycles(10);
  load_tables(PHASE_RECOVERY);
  xcheck[STREAM_RECOVERY] = 1;
  for (int s = 0; s < slice_total; s++) begin
    rx_hold[s] = 1;
    received[s] = rx_received[s];
  end
  streams_on(STREAM_RECOVERY, 1, 0);
  wait_cycles(200);
  for (int s = 0; s < slice_total; s++) begin
    if (rx_received[s] - received[s] != rx_size[s])
      error($sformatf("slice %0d sent %0d descriptors into a held receiver of %0d entries after credits were returned in reset",
                      s, rx_received[s] - received[s], rx_size[s]));
    rx_hold[s] = 0;
  end
  wait_cycles(200);
  drain();
  check_counters();
  print_latency();
endtask

// apb_presetn alone in mid-traffic: lookups unaffected, the access at the first edge after it
// rises completes (R3), and an access cut off by it is completed or not as a whole
task automatic run_apb_reset();
  logic [31:0]  rdata;
  logic [31:0]  current;
  bit           failed;
  bit           aborted;
  logic [127:0] image;
  logic [127:0] got;
  int           allowance;
  min_lookups = 800;
  min_descriptors = 100;
  set_receivers(32, 1, 1, 0);
  start_up();
  load_tables(PHASE_BASE);
  for (int k = 0; k < slice_total; k++)
    xcheck[STREAM_LIGHT + k] = 1;
  reg_write(REG_ASSERT_RATE, 32'h9000);
  reg_write(REG_DATA0 + 4, 32'h12345678);
  streams_on(STREAM_LIGHT, 1, 1);
  wait_cycles(100);
  for (int s = 0; s < slice_total; s++)
    ready_low_cycles[s] = 0;
  count_ready_low = 1;
  allowance = 0;

  // Reset in the middle of a read
  fork
    apb_transfer(0, REG_ID, '0, rdata, failed, aborted);
    begin
      @(negedge apb_pclk);
      @(negedge apb_pclk);
      #1.3;
      apb_presetn = 0;
    end
  join
  repeat (8) @(negedge apb_pclk);
  apb_presetn = 1;
  apb_transfer(0, REG_DATA0 + 4, '0, rdata, failed, aborted, 1);
  if (failed || aborted || rdata != 32'h12345678)
    error($sformatf("first access after apb_presetn rose: %s, data %08h, want 12345678", failed ? "pslverr" : "ok", rdata));

  // Access started while the APB side is in reset: it waits and is served
  @(negedge apb_pclk);
  apb_presetn = 0;
  repeat (2) @(negedge apb_pclk);
  fork
    apb_transfer(0, REG_ASSERT_RATE, '0, rdata, failed, aborted, 0, 1);
    begin
      repeat (5) @(negedge apb_pclk);
      apb_presetn = 1;
    end
  join
  if (failed || rdata != 32'h9000)
    error($sformatf("access held through the APB reset: %s, data %08h, want 00009000", failed ? "pslverr" : "ok", rdata));

  // A table write cut off by the APB reset is done whole or not at all
  image = '0;
  image[31:0] = 32'hEF0F0F0F;
  image[63:32] = 32'h0E0E0E0E;
  image[64] = 1;
  image[84:73] = 12'h0AB;
  image[94:87] = 8'd15;
  write_data(image);
  fork
    apb_transfer(1, REG_COMMAND, command_word(0, 0, 8'h80, 0), rdata, failed, aborted);
    begin
      repeat (2) @(negedge apb_pclk);
      #0.7;
      apb_presetn = 0;
    end
  join
  allowance++;
  repeat (3) @(negedge apb_pclk);
  apb_presetn = 1;
  data_known = 0;
  repeat (6) @(negedge apb_pclk);
  table_read(0, 8'h80, 4, got);
  allowance++;
  if (got != '0 && got != image)
    error($sformatf("(S,G) entry written by a command cut off by the APB reset reads %032h", got));
  shadow_write(0, 8'h80, got);

  // A pulse shorter than one apb_pclk period in the middle of a read
  reg_write(REG_DATA0 + 4, 32'h12345678);
  fork
    apb_transfer(0, REG_ID, '0, rdata, failed, aborted);
    begin
      @(negedge apb_pclk);
      #6.1;
      apb_presetn = 0;
      #2.0;
      apb_presetn = 1;
    end
  join
  if (!aborted && !failed && rdata != BLOCK_ID)
    error($sformatf("read of ID across a short APB reset returned %08h", rdata));
  @(negedge apb_pclk);
  apb_transfer(0, REG_DATA0 + 4, '0, rdata, failed, aborted, 1);
  if (failed || rdata != 32'h12345678)
    error($sformatf("access after a short APB reset: %s, data %08h, want 12345678", failed ? "pslverr" : "ok", rdata));

  // APB resets swept across writes and reads: a write is done whole or not at all, and done when
  // the reset came long after its access phase began; no later read gets another's data
  current = 32'h12345678;
  for (int k = 0; k < 16; k++) begin
    logic [31:0] value;
    realtime     setup_time;
    realtime     reset_time;
    value = 32'h7E570000 | 32'(k);
    fork
      apb_transfer((k % 2) == 0, (k % 2) == 0 ? REG_DATA0 + 4 : REG_ID, value, rdata, failed, aborted);
      begin
        @(negedge apb_pclk);
        setup_time = $realtime;
        #(0.6 + 3.6 * k);
        reset_time = $realtime;
        apb_presetn = 0;
      end
    join
    if (!aborted && !failed && (k % 2) == 1 && rdata != BLOCK_ID)
      error($sformatf("read of ID cut by an APB reset returned %08h", rdata));
    repeat (2) @(negedge apb_pclk);
    apb_presetn = 1;
    apb_transfer(0, REG_ID, '0, rdata, failed, aborted, 1);
    if (failed || rdata != BLOCK_ID)
      error($sformatf("read of ID at the first edge after an APB reset that cut an access %0.1f ns after its setup: %s, %08h",
                      reset_time - setup_time, failed ? "pslverr" : "ok", rdata));
    reg_read(REG_DATA0 + 4, rdata);
    if ((k % 2) == 0) begin
      if (rdata != value && rdata != current)
        error($sformatf("DATA1 after an APB reset during its write reads %08h, neither %08h nor %08h", rdata, value, current));
      else if (rdata != value && reset_time - setup_time >= 20.0)
        error($sformatf("write of DATA1 cut by an APB reset %0.1f ns after its setup was not completed by the core",
                        reset_time - setup_time));
      current = rdata;
    end else if (rdata != current) begin
      error($sformatf("DATA1 reads %08h after an APB reset during a read of ID, want %08h", rdata, current));
    end
    reg_expect(REG_ID, BLOCK_ID, "ID after an APB reset");
  end
  data_known = 0;

  reg_expect(REG_ASSERT_RATE, 32'h9000, "ASSERT_RATE across APB resets");
  count_ready_low = 0;
  for (int s = 0; s < slice_total; s++)
    if (ready_low_cycles[s] > allowance)
      error($sformatf("slice %0d: req_ready low %0d cycles around APB resets with %0d lookup-table commands", s,
                      ready_low_cycles[s], allowance));
  drain();
  check_counters();
  print_latency();
endtask

// The first cycle after each reset: a lookup when req_ready first rises, an APB access right after
// the core reports ready, and writes during the clear that fail and are not performed
task automatic first_accesses(input int round);
  logic [31:0] rdata;
  logic [31:0] last_good;
  bit          failed;
  bit          aborted;
  bit          ready;
  int          rejected;
  int          tries;
  last_good = '0;
  rejected = 0;
  ready = 0;
  for (tries = 0; tries < 400 && !ready; tries++) begin
    apb_transfer(1, REG_DATA0 + 4, 32'hC0DE0000 | (32'(round) << 12) | 32'(tries), rdata, failed, aborted);
    if (failed && apb_wait_cycles > 3 && $realtime - apb_rise_time > 60.0)
      error($sformatf("write while the core was not ready took %0d wait cycles to fail", apb_wait_cycles));
    if (failed)
      rejected++;
    else
      last_good = 32'hC0DE0000 | (32'(round) << 12) | 32'(tries);
    if (tries == 3) begin
      apb_transfer(1, REG_COMMAND, command_word(0, 0, 8'h10, 0), rdata, failed, aborted);
      if (!failed)
        error("a table command during the clear after reset completed");
    end
    apb_transfer(0, REG_STATUS, '0, rdata, failed, aborted);
    if (!failed && rdata[0])
      ready = 1;
    else if (!failed)
      error($sformatf("STATUS read %08h without pslverr while the core was not ready", rdata));
  end
  if (!ready)
    error("the core never reported ready");
  apb_transfer(0, REG_DATA0 + 4, '0, rdata, failed, aborted);
  if (failed || rdata != last_good)
    error($sformatf("first access after the core reported ready: %s, DATA1 %08h, want %08h", failed ? "pslverr" : "ok",
                    rdata, last_good));
  if (rejected == 0)
    error("no APB write was rejected during the clear after reset");
  data_known = 0;
  table_expect(0, 8'h10, 0, '0, "entry written during the clear");
  for (int s = 0; s < slice_total; s++)
    if (first_ready_cycle[s] < 0 || !first_ready_accepted[s])
      error($sformatf("slice %0d: no lookup accepted in the first cycle of req_ready after reset", s));
endtask

task automatic run_first_access();
  min_lookups = 14;
  min_descriptors = 12;
  set_receivers(32, 1, 1, 0);
  rst_n = 0;
  apb_presetn = 0;
  wait_cycles(8);
  for (int s = 0; s < slice_total; s++)
    gen_stream_on(s, STREAM_EMPTY, 1, s % 2, 1);
  xcheck[STREAM_EMPTY] = 1;
  wait_cycles(12);
  #0.3;
  rst_n = 1;
  @(negedge apb_pclk);
  apb_presetn = 1;
  first_accesses(0);
  wait_cycles(100);

  @(posedge clk);
  #0.45;
  rst_n = 0;
  #5.0;
  rst_n = 1;
  first_accesses(1);
  gen_stop();
  wait_cycles(20);

  load_tables(PHASE_RECOVERY);
  xcheck[STREAM_RECOVERY] = 1;
  expect_uncontended = 1;
  for (int s = 0; s < slice_total; s++)
    for (int k = 0; k < 12; k++)
      gen_push(s, STREAM_RECOVERY, k % 3, cycle + 10 + 12 * k + s);
  drain();
  expect_uncontended = 0;
  check_hit_groups();
  check_counters();
  print_latency();
endtask

// Register map: ID, reset values, RW fields, pslverr on a bad address, write or command, table
// images read back, and read-to-count, write-to-clear counters
task automatic run_apb_regs();
  logic [31:0]  rdata;
  logic [31:0]  status;
  logic [11:0]  bad_addresses [$] = '{12'h00C, 12'h024, 12'h028, 12'h02C, 12'h040 + 12'h01C, 12'h060, 12'h0FC, 12'h124,
                                       12'h13C, 12'h164, 12'h2E4, 12'h300, 12'h3FC, 12'hFFC};
  min_lookups = 0;
  min_descriptors = 0;
  set_receivers(32, 1, 1, 0);
  start_up();

  reg_expect(REG_ID, BLOCK_ID, "ID");
  reg_expect(12'h001, BLOCK_ID, "ID at byte address 1");
  reg_expect(12'h003, BLOCK_ID, "ID at byte address 3");
  reg_read(REG_STATUS, status);
  if (!status[0] || status[1])
    error($sformatf("STATUS %08h after reset: want core ready and no fence pending", status));
  for (int k = 0; k < data_words; k++) begin
    reg_expect(REG_DATA0 + 12'(4 * k), 0, "DATA reset value");
    reg_expect(REG_RDATA0 + 12'(4 * k), 0, "RDATA reset value");
  end
  reg_expect(REG_ASSERT_RATE, 32'h10000, "ASSERT_RATE reset value");
  reg_expect(REG_ASSERT_DEPTH, 16, "ASSERT_DEPTH reset value");
  reg_expect(REG_REGISTER_RATE, 32'h10000, "REGISTER_RATE reset value");
  reg_expect(REG_REGISTER_DEPTH, 16, "REGISTER_DEPTH reset value");
  reg_expect(REG_PUNT_PASSED, 0, "PUNT_PASSED reset value");
  reg_expect(REG_BUCKET_DROP_A, 0, "BUCKET_DROP_A reset value");
  reg_expect(REG_BUCKET_DROP_R, 0, "BUCKET_DROP_R reset value");
  for (int s = 0; s < slice_total; s += 7)
    for (int k = 0; k < counter_total; k++)
      reg_expect(counter_address(s, k), 0, "slice counter reset value");

  // Read-write fields
  for (int k = 0; k < data_words; k++) begin
    reg_write(REG_DATA0 + 12'(4 * k), 32'h5A5A0000 | 32'(k));
    reg_expect(REG_DATA0 + 12'(4 * k), 32'h5A5A0000 | 32'(k), "DATA read back");
  end
  reg_write(REG_ASSERT_RATE, 32'hFFFFFFFF);
  reg_expect(REG_ASSERT_RATE, 32'h1FFFF, "ASSERT_RATE field [16:0]");
  reg_write(REG_ASSERT_DEPTH, 32'hFFFFFFFF);
  reg_expect(REG_ASSERT_DEPTH, 32'hFFFF, "ASSERT_DEPTH field [15:0]");
  reg_write(REG_REGISTER_RATE, 32'h0000ABCD);
  reg_expect(REG_REGISTER_RATE, 32'h0000ABCD, "REGISTER_RATE read back");
  reg_write(REG_REGISTER_DEPTH, 32'h00000007);
  reg_expect(REG_REGISTER_DEPTH, 7, "REGISTER_DEPTH read back");
  reg_write(REG_ASSERT_RATE, 32'h10000);
  reg_write(REG_ASSERT_DEPTH, 16);
  reg_write(REG_REGISTER_RATE, 32'h10000);
  reg_write(REG_REGISTER_DEPTH, 16);

  // Errors change nothing
  foreach (bad_addresses[k]) begin
    reg_expect_error(0, bad_addresses[k], 0, "read of an unlisted address");
    reg_expect_error(1, bad_addresses[k], 32'hFFFFFFFF, "write to an unlisted address");
  end
  reg_expect_error(1, REG_ID, 32'h0, "write to ID");
  reg_expect_error(1, REG_STATUS, 32'hFFFFFFFF, "write to STATUS");
  for (int k = 0; k < data_words; k++)
    reg_expect_error(1, REG_RDATA0 + 12'(4 * k), 32'hFFFFFFFF, "write to RDATA");
  reg_expect(REG_ID, BLOCK_ID, "ID after a write");
  for (int k = 0; k < data_words; k++) begin
    reg_expect(REG_DATA0 + 12'(4 * k), 32'h5A5A0000 | 32'(k), "DATA after bad accesses");
    reg_expect(REG_RDATA0 + 12'(4 * k), 0, "RDATA after bad accesses");
  end
  reg_expect(REG_ASSERT_RATE, 32'h10000, "ASSERT_RATE after bad accesses");
  for (int k = 0; k < data_words; k++)
    data_shadow[k] = 32'h5A5A0000 | 32'(k);
  data_known = 1;
  reg_expect_error(1, REG_COMMAND, command_word(6, 0, 0, 0), "write of table 6");
  reg_expect_error(1, REG_COMMAND, command_word(7, 1, 0, 0), "read of table 7");
  reg_expect_error(1, REG_COMMAND, command_word(0, 3, 0, 0), "op 3");
  reg_expect_error(1, REG_COMMAND, command_word(5, 0, 0, 0), "write of the hit bits");
  for (int t = 0; t < 5; t++)
    reg_expect_error(1, REG_COMMAND, command_word(t, 2, 0, 0), "hit-bit clear of a table");
  reg_expect_error(1, REG_COMMAND, command_word(4, 0, range_entries, 0), "range write past the last entry");
  reg_expect_error(1, REG_COMMAND, command_word(4, 1, 255, 0), "range read of entry 255");
  reg_expect_error(1, REG_COMMAND, command_word(5, 1, 25, 0), "hit read of group 25");
  reg_expect_error(1, REG_COMMAND, command_word(5, 2, 31, 0), "hit clear of group 31");
  for (int k = 0; k < data_words; k++)
    reg_expect(REG_RDATA0 + 12'(4 * k), 0, "RDATA after refused commands");
  table_expect(4, 0, 0, '0, "range entry 0 after a refused write");
  table_expect(4, range_entries - 1, 0, '0, "last range entry after a refused write");

  // Images written and read back from every slice
  load_tables(PHASE_REGS);
  for (int k = 0; k < 1024; k++) begin
    if (table_mem[k][151:144] == 8'hFF)
      break;
    if (int'(table_mem[k][151:144]) == PHASE_REGS_READ)
      for (int s = 0; s < slice_total; s++)
        table_expect(int'(table_mem[k][143:136]), int'(table_mem[k][135:128]), s, table_mem[k][127:0], "image read back");
  end
  table_expect(5, 0, 4, '0, "hit group 0 with no lookups");

  // Counters: read returns the count, write clears it
  xcheck[STREAM_EMPTY] = 1;
  for (int k = 0; k < 10; k++) begin
    gen_push(2, STREAM_EMPTY, k % 4, cycle + 4 * k);
    gen_push(5, STREAM_EMPTY, 1, cycle + 4 * k);
  end
  drain();
  check_counters();
  reg_expect(counter_address(2, 0), 10, "LOOKUPS of slice 2");
  reg_expect(counter_address(2, 0), 10, "LOOKUPS of slice 2 read twice");
  reg_write(counter_address(2, 0), 32'h1234);
  reg_expect(counter_address(2, 0), 0, "LOOKUPS of slice 2 after a write");
  exp_count[2][0] = 0;
  reg_read(REG_PUNT_PASSED, rdata);
  if (rdata == 0)
    error("PUNT_PASSED is zero after register traps");
  reg_write(REG_PUNT_PASSED, 0);
  reg_expect(REG_PUNT_PASSED, 0, "PUNT_PASSED after a write");
  reg_write(counter_address(5, 3), 32'hFFFFFFFF);
  reg_expect(counter_address(5, 3), 0, "REGISTERS of slice 5 after a write");
  reg_expect(counter_address(5, 0), 10, "LOOKUPS of slice 5 after a write to REGISTERS");
  exp_count[5][3] = 0;

  // A fence with no traffic is done at once
  reg_write(REG_FENCE, 32'h0);
  wait_cycles(20);
  reg_read(REG_STATUS, status);
  if (status[1] || status[15:8] != 8'hFF || !status[0])
    error($sformatf("STATUS %08h after a fence with no jobs: want ready, not pending, every slice done", status));
  check_range_images();
  check_long_count();
  print_latency();
endtask

// Counters are 32 bits wide. Every slice looks up every cycle for 2^17 + 256 cycles, so that LOOKUPS
// and DROPS read back above bit 17. No preset exists and a write clears, so the count is reached by
// events alone, about 124 us of the core clock.
task automatic check_long_count();
  longint      target;
  logic [31:0] got;
  request_t    q;
  outcome_t    o;
  target = 64'd1 << 17;
  run_limit_ns = $realtime + 150000.0;
  q = '0;
  q.vrf = 8'hC9;
  q.source = 32'h0C0A0B0D;
  q.group = 32'hEF6B0001;
  q.iif = 12'h0C9;
  o = model_lookup(q, -1, 0, '0);
  if (o.hit || !o.drop)
    error("bench: the counting lookup must drop with no winner");
  for (int s = 0; s < slice_total; s++) begin
    gen_repeat_req[s] = q;
    gen_repeat_left[s] = target + 256 - exp_count[s][0];
  end
  for (int k = 0; k < 200; k++) begin
    bit left;
    left = 0;
    for (int s = 0; s < slice_total; s++)
      if (gen_repeat_left[s] > 0)
        left = 1;
    if (!left)
      break;
    wait_cycles(1000);
  end
  drain();
  for (int s = 0; s < slice_total; s++) begin
    if (exp_count[s][0] <= target || exp_count[s][4] <= target)
      error($sformatf("bench: slice %0d looked up %0d times, not past 2^17", s, exp_count[s][0]));
    reg_read(counter_address(s, 0), got);
    if (got != 32'(exp_count[s][0]))
      error($sformatf("slice %0d LOOKUPS reads %0d after a long count, want %0d", s, got, exp_count[s][0]));
    reg_read(counter_address(s, 4), got);
    if (got != 32'(exp_count[s][4]))
      error($sformatf("slice %0d DROPS reads %0d after a long count, want %0d", s, got, exp_count[s][4]));
  end
  $display("NOTE long count: LOOKUPS of slice 0 at %0d", exp_count[0][0]);
endtask

// A new list issued into a running list's slot at both phases has the latency of an idle one
// (R7); table commands and credit gaps make lookups later, never earlier
task automatic run_contention();
  longint t;
  min_lookups = 40;
  min_descriptors = 60;
  set_receivers(32, 1, 1, 0);
  start_up();
  load_tables(PHASE_CONTENTION);
  xcheck[STREAM_CONTENTION] = 1;
  expect_uncontended = 1;
  t = cycle + 20;
  for (int k = 1; k <= 7; k++) begin
    for (int s = 0; s < slice_total; s++) begin
      gen_push(s, STREAM_CONTENTION, 0, t);
      gen_push(s, STREAM_CONTENTION, 1 + (s % 2), t + k);
    end
    t += 30;
  end
  for (int s = 0; s < slice_total; s++)
    gen_push(s, STREAM_CONTENTION, 1, t);
  lost_slots = 0;
  drain();
  expect_uncontended = 0;
  $display("NOTE %0d running lists gave their slot to a new list and issued in the next cycle", lost_slots);
  if (lost_slots == 0)
    error("no new list was issued into a running list's slot");

  for (int round = 0; round < 12; round++) begin
    for (int s = 0; s < slice_total; s++) begin
      gen_stream_on(s, STREAM_CONTENTION, 1 + $urandom_range(2));
      gen_pos[s] = $urandom_range(3);
    end
    wait_cycles(20 + $urandom_range(20));
    case (round % 3)
      0: table_write(3, 86 + (round % 2), {$urandom(), $urandom(), $urandom(), $urandom()});
      1: begin
        for (int s = 0; s < slice_total; s++)
          rx_hold[s] = 1;
        wait_cycles(10 + $urandom_range(30));
        for (int s = 0; s < slice_total; s++)
          rx_hold[s] = 0;
      end
      default: begin
        int set;
        set = 8'h01 + round;
        while (sh_sg[0][set][64])
          set++;
        table_write(0, set, {$urandom(), $urandom(), $urandom(), $urandom()} & ~(128'b1 << 64));
      end
    endcase
    wait_cycles(20);
  end
  drain();
  check_counters();
  print_latency();
endtask

// Every range entry with a random image of all 128 bits, read back from every slice as its 69
// bits; the second pass writes the complements, so every stored bit is read at both values
task automatic check_range_images();
  logic [127:0] image [RANGE_SPACE];
  bit           distinct;
  for (int pass = 0; pass < 2; pass++) begin
    for (int n = 0; n < range_entries; n++) begin
      if (pass == 0) begin
        do begin
          image[n] = {$urandom(), $urandom(), $urandom(), $urandom()};
          distinct = 1;
          for (int k = 0; k < n; k++)
            if (image[k][68:0] == image[n][68:0])
              distinct = 0;
        end while (!distinct);
      end else begin
        image[n] = ~image[n];
      end
      table_write(4, n, image[n]);
    end
    // Slice by slice, so that each read follows one of another image
    for (int s = 0; s < slice_total; s++)
      for (int n = 0; n < range_entries; n++)
        table_expect(4, n, s, {59'b0, image[n][68:0]}, $sformatf("random range image, pass %0d", pass));
  end
  for (int n = 0; n < range_entries; n++)
    table_write(4, n, '0);
endtask

function automatic int range_length(input logic [68:0] entry);
  return int'(entry[46:41]) > 32 ? 32 : int'(entry[46:41]);
endfunction

function automatic logic [31:0] below_length(input int length);
  return length >= 32 ? 32'b0 : (32'hFFFFFFFF >> length);
endfunction

// Range entries in sets of three on one prefix, with lengths one to three apart and 32 against 33
// to 63, in both index orders. Each lookup that an entry wins is repeated with every compared bit
// of the group flipped, and with the wrong interface. The second round complements every prefix,
// so each stored prefix bit decides lookups at both values.
task automatic check_range_lengths();
  int          lengths [2][21] = '{'{24, 25, 26, 26, 25, 24, 28, 30, 31, 31, 30, 28, 32, 33, 31, 47, 32, 29, 29, 63, 32},
                                   '{20, 22, 23, 23, 21, 20, 27, 29, 26, 33, 32, 30, 32, 40, 21, 63, 33, 32, 30, 32, 60}};
  logic [31:0] prefix [RANGE_SPACE];
  logic [11:0] iif [RANGE_SPACE];
  logic [68:0] entry;
  logic [31:0] groups [$];
  request_t    probes [$];
  request_t    q;
  outcome_t    o;
  int          winner;
  int          longest;
  int          first;
  int          last;
  bit          distinct;
  for (int n = 0; n < range_entries; n++)
    prefix[n] = n % 3 == 0 ? $urandom() : prefix[n - 1];

  for (int round = 0; round < 2; round++) begin
    // Group 24 starts clear on every slice, so that it can be compared afterwards
    reg_write(REG_DATA0, 32'hFFFFFFFF);
    data_known = 0;
    for (int s = 0; s < slice_total; s++) begin
      reg_write(REG_COMMAND, command_word(5, 2, 24, s));
      for (int b = 768; b < 800; b++)
        exp_hits[s][b] = 0;
    end

    for (int n = 0; n < range_entries; n++) begin
      if (round == 1)
        prefix[n] = ~prefix[n];
      do begin
        iif[n] = 12'($urandom_range(4095, 1));
        distinct = 1;
        for (int k = 0; k < n; k++)
          if (iif[k] == iif[n])
            distinct = 0;
      end while (!distinct);
      entry[0] = 1;
      entry[8:1] = 8'(8'h60 + 8 * round + n / 3);
      entry[40:9] = prefix[n];
      entry[46:41] = 6'(lengths[round][n % 21]);
      entry[58:47] = iif[n];
      entry[59] = (n + round) % 3 == 0;
      entry[60] = (n + round) % 2 == 1;
      entry[68:61] = 8'(100 + 2 * ((n + round) % 8));
      table_write(4, n, {59'b0, entry});
    end

    probes.delete();
    for (first = 0; first < range_entries; first += 3) begin
      last = first + 2 < range_entries ? first + 2 : range_entries - 1;
      longest = 0;
      groups.delete();
      groups.push_back(prefix[first]);
      for (int n = first; n <= last; n++) begin
        if (range_length(sh_range[n]) > longest)
          longest = range_length(sh_range[n]);
        if (range_length(sh_range[n]) > 0)
          groups.push_back(prefix[first] ^ (32'b1 << (32 - range_length(sh_range[n]))));
      end
      foreach (groups[k]) begin
        q = '0;
        q.vrf = sh_range[first][8:1];
        q.source = $urandom();
        q.group = groups[k] ^ ($urandom() & below_length(longest));
        q.traffic_class = 2'($urandom_range(3));
        o = model_lookup(q, -1, 0, '0);
        if (!o.hit || o.hit_bit < 768)
          continue;
        winner = int'(o.hit_bit) - 768;
        q.iif = iif[winner];
        probes.push_back(q);
        q.iif = iif[winner] ^ 12'(1 << $urandom_range(11));
        probes.push_back(q);
        q.iif = iif[winner];
        q.direct = 1;
        q.dr = 1;
        probes.push_back(q);
        q.direct = 0;
        q.dr = 0;
        for (int b = 32 - range_length(sh_range[winner]); b < 32; b++) begin
          q.group = q.group ^ (32'b1 << b);
          probes.push_back(q);
          q.group = q.group ^ (32'b1 << b);
        end
      end
    end
    for (int s = 0; s < slice_total; s++)
      foreach (probes[k])
        gen_push_request(s, probes[(k + 37 * s) % probes.size()], cycle + 10 + k);
    drain();
    for (int s = 0; s < slice_total; s++) begin
      logic [127:0] image;
      logic [31:0]  want;
      table_read(5, 24, s, image);
      for (int b = 0; b < group_bits; b++)
        want[b] = exp_hits[s][768 + b];
      if (image[31:0] !== want)
        error($sformatf("slice %0d range hit group after the length round %0d reads %08h, want %08h", s, round, image[31:0], want));
    end
    $display("NOTE range length round %0d: %0d lookups a slice", round, probes.size());
  end
endtask

// Every range entry against every other. All entries share one VRF and one prefix, so a group that
// keeps the prefix matches them all. The entries start at one length, and entry after entry is then
// cut shorter, so that each entry in turn is the lowest of the longest: it must win against every
// entry below it with a shorter prefix and every entry above it with an equal one. The first sweep ties
// at 20 over cuts to 13 to 19, the second at raw lengths 32 to 63, which all act as 32, over cuts to 25
// to 31. Each step also looks up a group that only the entries cut to the latest length or shorter
// match. Interfaces have six of their twelve bits set, so two winners never read as one.
task automatic check_range_order();
  logic [31:0]  prefix;
  logic [11:0]  iif [RANGE_SPACE];
  logic [68:0]  entry;
  logic [127:0] image;
  logic [31:0]  want;
  request_t     probes [$];
  request_t     q;
  outcome_t     o;
  int           cut;
  bit           distinct;
  prefix = $urandom();
  for (int n = 0; n < range_entries; n++)
    do begin
      iif[n] = 12'($urandom());
      distinct = $countones(iif[n]) == 6;
      for (int k = 0; k < n; k++)
        if (iif[k] == iif[n])
          distinct = 0;
    end while (!distinct);

  for (int sweep = 0; sweep < 2; sweep++) begin
    reg_write(REG_DATA0, 32'hFFFFFFFF);
    data_known = 0;
    for (int s = 0; s < slice_total; s++) begin
      reg_write(REG_COMMAND, command_word(5, 2, 24, s));
      for (int b = 768; b < 800; b++)
        exp_hits[s][b] = 0;
    end

    entry = '0;
    entry[0] = 1;
    entry[8:1] = 8'h7A;
    entry[40:9] = prefix;
    entry[68:61] = 8'd100;
    for (int n = 0; n < range_entries; n++) begin
      entry[46:41] = sweep == 0 ? 6'd20 : 6'(32 + $urandom_range(31));
      entry[58:47] = iif[n];
      table_write(4, n, {59'b0, entry});
    end

    for (int step = 0; step < range_entries; step++) begin
      if (step > 0) begin
        entry = sh_range[step - 1];
        entry[46:41] = 6'((sweep == 0 ? 19 : 31) - (step - 1) % 7);
        table_write(4, step - 1, {59'b0, entry});
      end
      probes.delete();
      cut = step > 0 ? range_length(sh_range[step - 1]) : 0;
      for (int k = 0; k < 2; k++) begin
        q = '0;
        q.vrf = 8'h7A;
        q.source = $urandom();
        q.group = k == 0 ? prefix : prefix ^ (32'b1 << (31 - cut));
        q.traffic_class = 2'($urandom_range(3));
        o = model_lookup(q, -1, 0, '0);
        if (k == 0 && o.hit_bit != 10'(768 + step))
          error($sformatf("bench: range entry %0d must win step %0d of the order sweep", step, step));
        if (o.hit && o.hit_bit >= 768)
          q.iif = iif[int'(o.hit_bit) - 768];
        probes.push_back(q);
      end
      for (int s = 0; s < slice_total; s++)
        foreach (probes[k])
          gen_push_request(s, probes[k], cycle + 4 + 2 * k + (s % 2));
      drain();
    end

    for (int s = 0; s < slice_total; s++) begin
      table_read(5, 24, s, image);
      for (int b = 0; b < group_bits; b++)
        want[b] = exp_hits[s][768 + b];
      if (image[31:0] !== want)
        error($sformatf("slice %0d range hit group after order sweep %0d reads %08h, want %08h", s, sweep, image[31:0], want));
    end
  end
  $display("NOTE range order: two sweeps of %0d steps", range_entries);
endtask

// One (S,G) entry in every set of both ways and one (*,G) entry at every index, each won by a
// lookup on every slice. A range entry with the register flag also matches all of them, and must
// not add a register trap. Then every group of every slice is read, cleared with a random mask and
// read again.
task automatic check_hit_groups();
  logic [7:0]   vrf;
  logic [31:0]  group_way0;
  logic [31:0]  group_way1;
  logic [7:0]   fold;
  logic [127:0] image;
  logic [68:0]  entry;
  logic [31:0]  mask;
  request_t     probes [$];
  request_t     q;
  vrf = 8'h6A;
  group_way0 = 32'hEF6A0100;
  group_way1 = 32'hEF6A0200;

  entry = '0;
  entry[0] = 1;
  entry[8:1] = vrf;
  entry[40:9] = 32'hEF6A0000;
  entry[46:41] = 16;
  entry[58:47] = 12'hA01;
  entry[60] = 1;
  entry[68:61] = 8'd90;
  table_write(4, 1, {59'b0, entry});
  q = '0;
  q.vrf = vrf;
  q.source = 32'h0C6A0001;
  q.group = 32'hEF6A7777;
  q.iif = 12'hA01;
  probes.push_back(q);
  q.iif = 12'hA03;
  probes.push_back(q);

  for (int table_number = 0; table_number < 3; table_number++)
    for (int x = 0; x < 256; x++) begin
      image = '0;
      q = '0;
      q.vrf = vrf;
      q.iif = x % 4 == 0 ? 12'hA10 : 12'hA1F;
      q.traffic_class = 2'(x);
      case (table_number)
        0: begin
          fold = 8'(x) ^ fold8(group_way0) ^ vrf;
          q.source = {8'h0A, 16'h6A00, fold ^ 8'h0A ^ 8'h6A};
          q.group = group_way0;
        end
        1: begin
          fold = rotl8(8'(x) ^ rotl8(fold8(group_way1), 3) ^ rotl8(vrf, 5), 7);
          q.source = {8'h0B, 16'h6A00, fold ^ 8'h0B ^ 8'h6A};
          q.group = group_way1;
        end
        default: begin
          q.source = {8'h0D, 16'h6A00, 8'(x)};
          q.group = {24'hEF6A03, 8'(x) ^ 8'hEF ^ 8'h6A ^ 8'h03 ^ vrf};
        end
      endcase
      if (table_number < 2) begin
        image[31:0] = q.group;
        image[63:32] = q.source;
        image[64] = 1;
        image[72:65] = vrf;
        image[84:73] = 12'hA10;
        image[94:87] = 8'd90;
      end else begin
        image[0] = 1;
        image[8:1] = vrf;
        image[40:9] = q.group;
        image[52:41] = 12'hA10;
        image[62:55] = 8'd90;
      end
      table_write(table_number, x, image);
      probes.push_back(q);
    end

  for (int s = 0; s < slice_total; s++)
    foreach (probes[k])
      gen_push_request(s, probes[(k + 97 * s) % probes.size()], cycle + 10 + k);
  drain();
  for (int s = 0; s < slice_total; s++)
    check_hit_bits(s);
  for (int s = 0; s < slice_total; s++)
    for (int g = 0; g < group_total; g++) begin
      mask = $urandom();
      reg_write(REG_DATA0, mask);
      reg_write(REG_COMMAND, command_word(5, 2, g, s));
      for (int b = 0; b < group_bits; b++)
        if (mask[b])
          exp_hits[s][32 * g + b] = 0;
    end
  data_known = 0;
  for (int s = 0; s < slice_total; s++)
    check_hit_bits(s);
endtask

// Port drivers, credit receivers and scoreboards, run once a core cycle

// DATA0..3 as last written, so that table writes skip words that are already in place
logic [31:0] data_shadow [4];
bit          data_known = 1;

// Request generators
item_t  gen_queue [8][$];
int     gen_stream [8];
int     gen_first [8];
int     gen_count [8];
int     gen_pos [8];
int     gen_period [8];
int     gen_left [8];
bit     offering [8];
item_t  offer [8];
logic [23:0] offer_handle [8];
longint last_accept [8];
int     handle_next [8];
request_t gen_repeat_req [8];
longint gen_repeat_left [8];

// Scoreboard
ListExp open_lists [8][$];
ListExp recent_lists [8][$];
ListExp by_handle [int];
punt_t  punt_queue [8][$];
longint exp_count [8][9];
bit     exp_hits [8][800];
longint exp_excess [8];
longint punts_passed [2];
longint punts_skipped [2];
longint pass_cycles [2][$];
bit     xcheck [256];
bit     expect_uncontended = 0;
longint accepted_total [8];
longint desc_total [8];
bit     range_new_seen [8];
bit     oif_new_seen [8];
longint oif_write_done = 64'h7FFF_FFFF_FFFF_FFFF;

// Last descriptor sent on each link, which the fields must hold while desc_valid is low
bit           desc_sent [8];
logic [127:0] desc_sent_fields [8];

// Table write under traffic: kind 0 for (S,G) and (*,G) (the blocked cycle splits old from new),
// 1 for a range entry (old or new, in order), 2 for an OIF block (old or new block per read)
bit           tw_active = 0;
int           tw_kind;
int           tw_table;
int           tw_index;
logic [127:0] tw_old;
logic [127:0] tw_new;
bit           tw_switched [8];
int           tw_seen_old;
int           tw_seen_new;
int           alt_seen_old;
int           alt_seen_new;
int           lost_slots = 0;
int           tw_low [8];

// Steady window of the workload
bit     window_on = 0;
longint window_cycles = 0;
longint window_lookups [8];
longint window_blocks [8];
longint ready_low_cycles [8];
bit     count_ready_low = 0;

// Latency
longint uncontended_count = 0;
int     latency_min = 1000;
int     latency_max = -1;

// Receivers (one credit-link receiver a slice)
int     rx_size [8];
int     rx_forward_delay [8];
int     rx_back_delay [8];
int     rx_free_after [8];
int     rx_credit_gap [8];
bit     rx_hold [8];
int     rx_used [8];
int     rx_owed [8];
bit     rx_in_reset [8];
longint rx_free_at [8][$];
int     rx_extra [8];
int     rx_rogue [8];
longint rx_last_credit [8];
int     rx_peak [8];
longint rx_received [8];
bit     forward_line_valid [8][64];
bit     forward_line_reset [8][64];
bit     back_line [8][64];

// Credit estimate of the slice's counter, a lower bound: a credit is counted three cycles after
// it is driven, one cycle later than the slice may use it
int     credit_est [8];
int     credit_est_hist [8][1024];
bit     credit_driven_hist [8][256];
bit     link_reset_hist [8][256];
int     issue_kind [8][1024];
bit     oif_cmd_hist [1024];
bit     reset_hist [1024];
bit     oif_cmd_busy = 0;
longint oif_cmd_until = -1;

// Punt receiver: 0 always ready, 1 ready one cycle in punt_ready_period, 2 random, 3 never
int     punt_ready_mode = 0;
int     punt_ready_period = 4;
longint last_punt_cycle = 0;

// Core reset tracking
int     reset_seq = 1;
int     reset_seen = 1;
longint fall_cycle = 0;
longint rise_cycle = -1;
longint close_from = 0;
bit     slice_closed [8];
bit     link_reset_fell [8];
longint link_reset_fall_cycle [8];
longint first_ready_cycle [8];
bit     first_ready_accepted [8];
bit     all_closed = 1;
longint reopen_cycle = -1;
longint link_fall_cycle = -1;

// Every variable of the bench is set here before the first clock, so that a simulation that
// fills uninitialized variables at random starts the same way
function automatic void init_state();
  data_known = 1;
  for (int k = 0; k < data_words; k++)
    data_shadow[k] = '0;
  for (int s = 0; s < slice_total; s++) begin
    gen_queue[s].delete();
    gen_stream[s] = -1;
    gen_first[s] = 0;
    gen_count[s] = 1;
    gen_pos[s] = 0;
    gen_period[s] = 1;
    gen_left[s] = 0;
    gen_repeat_req[s] = '0;
    gen_repeat_left[s] = 0;
    offering[s] = 0;
    offer[s] = '0;
    offer_handle[s] = '0;
    last_accept[s] = -100;
    handle_next[s] = 0;
    open_lists[s].delete();
    recent_lists[s].delete();
    punt_queue[s].delete();
    for (int k = 0; k < counter_total; k++)
      exp_count[s][k] = 0;
    for (int b = 0; b < 800; b++)
      exp_hits[s][b] = 0;
    exp_excess[s] = 0;
    accepted_total[s] = 0;
    desc_total[s] = 0;
    range_new_seen[s] = 0;
    oif_new_seen[s] = 0;
    desc_sent[s] = 0;
    desc_sent_fields[s] = '0;
    tw_switched[s] = 0;
    tw_low[s] = 0;
    window_lookups[s] = 0;
    window_blocks[s] = 0;
    ready_low_cycles[s] = 0;
    rx_size[s] = 32;
    rx_forward_delay[s] = 1;
    rx_back_delay[s] = 1;
    rx_free_after[s] = 0;
    rx_credit_gap[s] = 1;
    rx_hold[s] = 0;
    rx_used[s] = 0;
    rx_owed[s] = 0;
    rx_in_reset[s] = 1;
    rx_free_at[s].delete();
    rx_extra[s] = 0;
    rx_rogue[s] = 0;
    rx_last_credit[s] = -100;
    rx_peak[s] = 0;
    rx_received[s] = 0;
    for (int k = 0; k < line_total; k++) begin
      forward_line_valid[s][k] = 0;
      forward_line_reset[s][k] = 1;
      back_line[s][k] = 0;
    end
    credit_est[s] = 0;
    for (int k = 0; k < 1024; k++) begin
      credit_est_hist[s][k] = 0;
      issue_kind[s][k] = 0;
    end
    for (int k = 0; k < 256; k++) begin
      credit_driven_hist[s][k] = 0;
      link_reset_hist[s][k] = 1;
    end
    slice_closed[s] = 1;
    link_reset_fell[s] = 0;
    link_reset_fall_cycle[s] = -1;
    first_ready_cycle[s] = -1;
    first_ready_accepted[s] = 0;
  end
  by_handle.delete();
  for (int r = 0; r < 2; r++) begin
    punts_passed[r] = 0;
    punts_skipped[r] = 0;
    pass_cycles[r].delete();
  end
  for (int k = 0; k < 256; k++)
    xcheck[k] = 0;
  for (int k = 0; k < 1024; k++) begin
    oif_cmd_hist[k] = 0;
    reset_hist[k] = 1;
  end
  tw_kind = 0;
  tw_table = 0;
  tw_index = 0;
  tw_old = '0;
  tw_new = '0;
  tw_seen_old = 0;
  tw_seen_new = 0;
  window_cycles = 0;
endfunction

always @(negedge rst_n) begin
  if (cycle > 0) begin
    fall_cycle = cycle;
    reset_seq++;
  end
end

always @(posedge rst_n)
  rise_cycle = cycle;

function automatic item_t stream_item(input int stream, input int k);
  item_t       it;
  logic [95:0] line;
  line = request_mem[stream_start[stream] + k];
  it.req = line[87:0];
  it.expected_line = stream_start[stream] + k;
  it.stream = line[95:88];
  it.not_before = '0;
  return it;
endfunction

function automatic void gen_stream_on(input int s, input int stream, input int period, input int first = 0,
                                      input int count = -1, input int left = -1);
  gen_stream[s] = stream;
  gen_first[s] = first;
  gen_count[s] = count < 0 ? stream_size[stream] - first : count;
  gen_pos[s] = 0;
  gen_period[s] = period;
  gen_left[s] = left;
endfunction

function automatic void gen_stop();
  for (int s = 0; s < slice_total; s++) begin
    gen_stream[s] = -1;
    gen_queue[s].delete();
    gen_repeat_left[s] = 0;
  end
endfunction

function automatic void gen_push(input int s, input int stream, input int k, input longint not_before);
  item_t it;
  it = stream_item(stream, k);
  it.not_before = 32'(not_before);
  gen_queue[s].push_back(it);
endfunction

function automatic void gen_push_request(input int s, input request_t q, input longint not_before);
  item_t it;
  it.req = q;
  it.expected_line = '1;
  it.stream = 8'hFF;
  it.not_before = 32'(not_before);
  gen_queue[s].push_back(it);
endfunction

function automatic void rx_configure(input int s, input int size, input int forward_delay, input int back_delay,
                                     input int free_after, input int credit_gap = 1);
  if (size > rx_size[s] && !rx_in_reset[s])
    rx_owed[s] += size - rx_size[s];
  rx_size[s] = size;
  rx_free_after[s] = free_after;
  rx_credit_gap[s] = credit_gap;
  if (forward_delay != rx_forward_delay[s] || back_delay != rx_back_delay[s]) begin
    for (int k = 0; k < line_total; k++) begin
      forward_line_valid[s][k] = 0;
      forward_line_reset[s][k] = desc_link_reset[s];
      back_line[s][k] = 0;
    end
    rx_forward_delay[s] = forward_delay;
    rx_back_delay[s] = back_delay;
  end
endfunction

function automatic void do_reset_flush();
  reset_seen = reset_seq;
  close_from = fall_cycle + 3;
  for (int s = 0; s < slice_total; s++) begin
    open_lists[s].delete();
    recent_lists[s].delete();
    punt_queue[s].delete();
    for (int k = 0; k < counter_total; k++)
      exp_count[s][k] = 0;
    exp_excess[s] = 0;
    for (int b = 0; b < 800; b++)
      exp_hits[s][b] = 0;
    slice_closed[s] = 1;
    link_reset_fell[s] = 0;
    first_ready_cycle[s] = -1;
    range_new_seen[s] = 0;
    oif_new_seen[s] = 0;
  end
  by_handle.delete();
  for (int k = 0; k < 256; k++)
    xcheck[k] = 0;
  punts_passed[0] = 0;
  punts_passed[1] = 0;
  punts_skipped[0] = 0;
  punts_skipped[1] = 0;
  shadow_clear();
  data_known = 1;
  for (int k = 0; k < data_words; k++)
    data_shadow[k] = '0;
  tw_active = 0;
endfunction

function automatic logic [127:0] desc_fields(input int s);
  return {desc_handle[s*24 +: 24], desc_class[s*2 +: 2], desc_first[s], desc_last[s], desc_count[s*4 +: 4],
          desc_oif[s*96 +: 96]};
endfunction

function automatic bit image_matches(input logic [127:0] image, input int s);
  return desc_count[s*4 +: 4] == image[63:60] && desc_oif[s*96 +: 96] == {image[99:64], image[59:0]};
endfunction

function automatic string image_text(input logic [127:0] image);
  return $sformatf("count %0d oif %024h", image[63:60], {image[99:64], image[59:0]});
endfunction

// Model cross-check against the cases of the reference model
function automatic void check_expected(input item_t it, input outcome_t o, input ListExp l);
  logic [67:0] e;
  logic [3:0]  outcome;
  int          blocks;
  logic [31:0] digest;
  e = expected_mem[it.expected_line];
  outcome = {o.forward, o.assert_punt, o.register_trap, o.drop};
  blocks = l == null ? 0 : l.image.size();
  digest = l == null ? 32'b0 : list_checksum(l);
  if (e[67:64] != outcome || e[61:52] != o.hit_bit || e[51:44] != o.head || int'(e[43:33]) != blocks
      || e[32] != (l != null && l.cut) || e[31:0] != digest)
    error($sformatf("bench model and reference cases disagree on line %0d of requests.hex: model %b/%0d/%0d/%0d/%h, cases %b/%0d/%0d/%0d/%h",
                    it.expected_line, outcome, o.hit_bit, o.head, blocks, digest,
                    e[67:64], e[61:52], e[51:44], e[43:33], e[31:0]));
endfunction

function automatic void accept_lookup(input int s, input longint c);
  item_t    it;
  request_t q;
  outcome_t o;
  outcome_t o_new;
  bit       ambiguous;
  ListExp   l;
  ListExp   other;
  punt_t    p;
  it = offer[s];
  q = it.req;
  accepted_total[s]++;
  if (window_on)
    window_lookups[s]++;
  if (slice_closed[s]) begin
    if (c >= close_from)
      error($sformatf("slice %0d accepted a lookup in cycle %0d, %0d cycles after rst_n fell", s, c, c - fall_cycle));
    return;
  end

  ambiguous = 0;
  if (tw_active && tw_kind == 0) begin
    if (tw_switched[s])
      tw_seen_new++;
    else
      tw_seen_old++;
  end
  if (tw_active && tw_kind == 0 && !tw_switched[s])
    o = model_lookup(q, tw_table, tw_index, tw_old);
  else if (tw_active && tw_kind == 1)
    o = model_lookup(q, tw_table, tw_index, tw_old);
  else
    o = model_lookup(q, -1, 0, '0);
  o_new = o;
  if (tw_active && tw_kind == 1) begin
    o_new = model_lookup(q, -1, 0, '0);
    if (o_new != o) begin
      ambiguous = 1;
      if (!o.forward || !o_new.forward || o.assert_punt != o_new.assert_punt || o.register_trap != o_new.register_trap)
        error("bench: a range rewrite under traffic must keep every outcome a forward");
    end
  end

  exp_count[s][0]++;
  exp_count[s][1] += o.forward;
  exp_count[s][2] += o.assert_punt;
  exp_count[s][3] += o.register_trap;
  exp_count[s][4] += o.drop;
  if (o.hit)
    exp_hits[s][o.hit_bit] = 1;
  if (o.assert_punt || o.register_trap) begin
    p.reason = o.register_trap;
    p.vrf = q.vrf;
    p.handle = offer_handle[s];
    p.source = q.source;
    p.group = q.group[27:0];
    p.accepted = 32'(c);
    punt_queue[s].push_back(p);
  end

  l = null;
  if (o.forward) begin
    l = new;
    l.slice_number = s;
    l.handle = int'(offer_handle[s]);
    l.accepted = c;
    l.traffic_class = q.traffic_class;
    l.need_uncontended = expect_uncontended;
    model_walk(l, o.head);
    if (ambiguous) begin
      other = new;
      model_walk(other, o_new.head);
      l.other = other;
    end
    if (tw_active && tw_kind == 2) begin
      for (int k = 0; k < l.block.size(); k++)
        if (l.block[k] == tw_index[7:0]) begin
          l.alt_image[k] = tw_new;
          l.alt_valid[k] = 1;
        end
    end
    exp_count[s][7] += l.cut;
    open_lists[s].push_back(l);
    recent_lists[s].push_back(l);
    by_handle[l.handle] = l;
  end
  if (it.expected_line != '1 && xcheck[it.stream])
    check_expected(it, o, l);
endfunction

// A running list may wait past its slot only for a table command, a missing credit, a reset, or
// (exactly one cycle) for the first block of a new list that took its slot.
function automatic bit gap_excused(input int s, input longint previous, input longint now);
  for (longint x = previous + 2; x < now; x++)
    if (oif_cmd_hist[x % 1024] || credit_est_hist[s][x % 1024] <= 2 || reset_hist[x % 1024])
      return 1;
  if (now == previous + 3 && issue_kind[s][(previous + 2) % 1024] == 1)
    return 1;
  return 0;
endfunction

function automatic void take_descriptor(input int s, input longint c);
  int           h;
  ListExp       l;
  ListExp       m;
  logic [127:0] image;
  bit           matched;
  bit           expected_last;
  longint       issue;
  int           in_progress;
  h = int'(desc_handle[s*24 +: 24]);
  issue = c - 2;
  desc_total[s]++;
  if (window_on)
    window_blocks[s]++;
  if (slice_closed[s]) begin
    if (c >= close_from)
      error($sformatf("slice %0d sent a descriptor in cycle %0d, %0d cycles after rst_n fell", s, c, c - fall_cycle));
    return;
  end
  if (!by_handle.exists(h)) begin
    error($sformatf("slice %0d sent a descriptor with handle %06h that no open list has", s, h));
    return;
  end
  l = by_handle[h];
  if (l.slice_number != s)
    error($sformatf("handle %06h of slice %0d left on slice %0d", h, l.slice_number, s));

  if (l.pos == 0) begin
    if (l.other != null) begin
      if (image_matches(l.image[0], s)) begin
        alt_seen_old++;
        if (range_new_seen[s])
          error($sformatf("slice %0d: lookup of cycle %0d saw the old range entry after an earlier lookup saw the new one", s, l.accepted));
      end else if (image_matches(l.other.image[0], s)) begin
        alt_seen_new++;
        range_new_seen[s] = 1;
        exp_count[s][7] += l.other.cut - l.cut;
        l.image = l.other.image;
        l.block = l.other.block;
        l.alt_image = l.other.alt_image;
        l.alt_valid = l.other.alt_valid;
        l.cut = l.other.cut;
      end
      l.other = null;
    end
    if (!desc_first[s])
      error($sformatf("slice %0d handle %06h: first block without desc_first", s, h));
    if (c < l.accepted + 6)
      error($sformatf("slice %0d handle %06h: first descriptor in cycle %0d after acceptance, earlier than 6", s, h, c - l.accepted));
    foreach (open_lists[s][k]) begin
      m = open_lists[s][k];
      if (m == l)
        break;
      if (m.issues.size() == 0)
        error($sformatf("slice %0d: list of the lookup accepted in cycle %0d started before that of cycle %0d", s, l.accepted, m.accepted));
    end
    in_progress = 0;
    foreach (recent_lists[s][k]) begin
      m = recent_lists[s][k];
      if (m != l && m.issues.size() > 0 && m.issues[0] < issue && (!m.done || m.issues[m.issues.size() - 1] >= issue))
        in_progress++;
    end
    if (in_progress >= 2)
      error($sformatf("slice %0d: a third list started in cycle %0d while two were walking", s, issue));
  end else begin
    if (desc_first[s])
      error($sformatf("slice %0d handle %06h: desc_first on block %0d", s, h, l.pos));
    if (issue - l.issues[l.issues.size() - 1] < 2)
      error($sformatf("slice %0d handle %06h: blocks %0d and %0d less than two cycles apart", s, h, l.pos - 1, l.pos));
    else if (issue - l.issues[l.issues.size() - 1] == 3 && issue_kind[s][(issue - 1) % 1024] == 1)
      lost_slots++;
    if (issue - l.issues[l.issues.size() - 1] > 2 && !gap_excused(s, l.issues[l.issues.size() - 1], issue))
      error($sformatf("slice %0d handle %06h: block %0d waited %0d cycles with no table command, credit shortage or new list to excuse it",
                      s, h, l.pos, issue - l.issues[l.issues.size() - 1]));
  end

  image = l.image[l.pos];
  matched = image_matches(image, s);
  if (l.alt_valid[l.pos]) begin
    if (!matched && image_matches(l.alt_image[l.pos], s)) begin
      oif_new_seen[s] = 1;
      alt_seen_new++;
      matched = 1;
    end else if (matched) begin
      alt_seen_old++;
      if (oif_new_seen[s] || issue > oif_write_done)
        error($sformatf("slice %0d handle %06h: block %0d read the old image after the new one was in place", s, h, l.block[l.pos]));
    end
  end
  if (!matched)
    error($sformatf("slice %0d handle %06h block %0d (list position %0d): got %s, want %s", s, h, l.block[l.pos], l.pos,
                    $sformatf("count %0d oif %024h", desc_count[s*4 +: 4], desc_oif[s*96 +: 96]), image_text(image)));
  if (desc_class[s*2 +: 2] != l.traffic_class)
    error($sformatf("slice %0d handle %06h: class %0d, want %0d", s, h, desc_class[s*2 +: 2], l.traffic_class));
  expected_last = l.pos == l.image.size() - 1;
  if (desc_last[s] != expected_last)
    error($sformatf("slice %0d handle %06h: desc_last %0d on block %0d of %0d", s, h, desc_last[s], l.pos + 1, l.image.size()));
  l.issues.push_back(issue);
  l.pos++;
  issue_kind[s][issue % 1024] = l.pos == 1 ? 1 : 2;
  if (expected_last || l.pos >= l.image.size()) begin
    l.done = 1;
    by_handle.delete(h);
    foreach (open_lists[s][k])
      if (open_lists[s][k] == l) begin
        open_lists[s].delete(k);
        break;
      end
  end
endfunction

function automatic void take_punt(input longint c);
  int    s;
  int    found;
  punt_t p;
  s = int'(punt_slice);
  last_punt_cycle = c;
  if (all_closed) begin
    if (c >= close_from)
      error($sformatf("punt port completed a transfer in cycle %0d, %0d cycles after rst_n fell", c, c - fall_cycle));
    return;
  end
  found = -1;
  foreach (punt_queue[s][k])
    if (punt_queue[s][k].handle == punt_handle) begin
      found = k;
      break;
    end
  if (found < 0) begin
    error($sformatf("punt from slice %0d with handle %06h that no lookup of that slice raised (or out of order)", s, punt_handle));
    return;
  end
  for (int k = 0; k < found; k++) begin
    punts_skipped[punt_queue[s][0].reason]++;
    void'(punt_queue[s].pop_front());
  end
  p = punt_queue[s].pop_front();
  if (punt_reason != p.reason || punt_vrf != p.vrf || punt_source != p.source || punt_group != p.group)
    error($sformatf("punt of slice %0d handle %06h: reason %0d vrf %02h source %08h group %07h, want %0d %02h %08h %07h",
                    s, p.handle, punt_reason, punt_vrf, punt_source, punt_group, p.reason, p.vrf, p.source, p.group));
  if (c < longint'(p.accepted) + 4)
    error($sformatf("punt of slice %0d left %0d cycles after acceptance, earlier than 4", s, c - p.accepted));
  punts_passed[p.reason]++;
  pass_cycles[p.reason].push_back(c);
endfunction

function automatic void classify(input int s, input ListExp l, input longint c);
  longint a;
  bit     contended;
  int     active;
  longint earlier;
  ListExp m;
  string  why;
  a = l.accepted + 4;
  l.classified = 1;
  for (longint x = l.accepted; x <= c; x++)
    if (reset_hist[x % 1024])
      return;
  contended = 0;
  why = "";
  if (oif_cmd_hist[a % 1024]) begin
    contended = 1;
    why = "OIF command";
  end
  if (credit_est_hist[s][a % 1024] < 2) begin
    contended = 1;
    why = "credits";
  end
  active = 0;
  foreach (recent_lists[s][k]) begin
    m = recent_lists[s][k];
    if (m == l || m.accepted >= l.accepted)
      continue;
    if (m.issues.size() == 0 || m.issues[0] >= a) begin
      contended = 1;
      why = "job queue";
      continue;
    end
    earlier = -1;
    foreach (m.issues[j])
      if (m.issues[j] < a)
        earlier = m.issues[j];
    if (m.done && m.issues[m.issues.size() - 1] <= a - 2)
      continue;
    active++;
    if (!(m.done && m.issues[m.issues.size() - 1] == earlier) && earlier + 2 < a) begin
      contended = 1;
      why = "lost slot";
    end
  end
  if (active >= 2) begin
    contended = 1;
    why = "contexts";
  end
  if (!contended) begin
    uncontended_count++;
    if (l.issues.size() == 0 || l.issues[0] != a) begin
      error($sformatf("slice %0d handle %06h: uncontended lookup of cycle %0d gave no first descriptor in cycle 6", s, l.handle, l.accepted));
      if (latency_max < 7)
        latency_max = 7;
    end else begin
      if (latency_min > 6)
        latency_min = 6;
      if (latency_max < 6)
        latency_max = 6;
    end
  end else if (l.need_uncontended) begin
    error($sformatf("slice %0d handle %06h: lookup of cycle %0d was to be uncontended but was held (%s)", s, l.handle, l.accepted, why));
  end
endfunction

// Core-cycle process
always @(negedge clk) begin : core_cycle
  longint c;
  bit     any_closed;
  bit     credit;
  bit     in_valid;
  bit     in_reset;
  int     e;
  bit     punt_ready_now;
  logic [127:0] fields;
  c = cycle;

  // The reset takes effect at the second or third rising edge after rst_n falls, and the
  // transfer at that edge still completes, so from cycle fall + 3 no port may complete one.
  if (reset_seq != reset_seen && c >= fall_cycle + 3)
    do_reset_flush();

  // Port gates and the link reset
  any_closed = 0;
  for (int s = 0; s < slice_total; s++) begin
    if (slice_closed[s] && c >= close_from) begin
      if (!link_reset_fell[s] && !desc_link_reset[s]) begin
        link_reset_fell[s] = 1;
        link_reset_fall_cycle[s] = c;
        if (!rst_n || rise_cycle < fall_cycle)
          error($sformatf("slice %0d: desc_link_reset fell while rst_n was low", s));
        else if (c < (rise_cycle > fall_cycle + 16 ? rise_cycle : fall_cycle + 16) + 64)
          error($sformatf("slice %0d: desc_link_reset fell %0d cycles after rst_n rose, before 64 cycles of link reset",
                          s, c - rise_cycle));
      end
      if (req_ready[s]) begin
        if (!link_reset_fell[s])
          error($sformatf("slice %0d: req_ready rose while desc_link_reset was still high", s));
        if (!rst_n || rise_cycle < fall_cycle)
          error($sformatf("slice %0d: req_ready high while rst_n was low", s));
        else if (c < (rise_cycle > fall_cycle + 16 ? rise_cycle : fall_cycle + 16) + 256)
          error($sformatf("slice %0d: req_ready rose %0d cycles after rst_n rose, before the 256-cycle clear", s, c - rise_cycle));
        if (reopen_cycle < close_from)
          reopen_cycle = c;
        else if (c != reopen_cycle)
          error($sformatf("slice %0d raised req_ready in cycle %0d, other slices in cycle %0d", s, c, reopen_cycle));
        if (link_fall_cycle < close_from)
          link_fall_cycle = link_reset_fall_cycle[s];
        else if (link_reset_fall_cycle[s] != link_fall_cycle)
          error($sformatf("slice %0d: desc_link_reset fell in cycle %0d, on other slices in cycle %0d", s,
                          link_reset_fall_cycle[s], link_fall_cycle));
        slice_closed[s] = 0;
        if (s == 0)
          $display("NOTE core reset of cycle %0d: rst_n rose in cycle %0d, desc_link_reset fell in %0d, req_ready rose in %0d",
                   fall_cycle, rise_cycle, link_reset_fall_cycle[s], c);
        first_ready_cycle[s] = c;
        first_ready_accepted[s] = offering[s];
      end
    end else if (!slice_closed[s]) begin
      if (desc_link_reset[s])
        error($sformatf("slice %0d: desc_link_reset high without a core reset", s));
    end
    if (slice_closed[s] || desc_link_reset[s])
      any_closed = 1;
  end
  all_closed = 1;
  for (int s = 0; s < slice_total; s++)
    if (!slice_closed[s])
      all_closed = 0;
  reset_hist[c % 1024] = !rst_n || any_closed;
  oif_cmd_hist[c % 1024] = oif_cmd_busy || c <= oif_cmd_until;

  // Requests
  for (int s = 0; s < slice_total; s++) begin
    if (!offering[s]) begin
      if (gen_queue[s].size() > 0 && longint'(gen_queue[s][0].not_before) <= c) begin
        offer[s] = gen_queue[s].pop_front();
        offering[s] = 1;
      end else if (gen_stream[s] >= 0 && gen_left[s] != 0 && c >= last_accept[s] + gen_period[s]) begin
        offer[s] = stream_item(gen_stream[s], gen_first[s] + gen_pos[s]);
        gen_pos[s] = (gen_pos[s] + 1) % gen_count[s];
        if (gen_left[s] > 0)
          gen_left[s]--;
        offering[s] = 1;
      end else if (gen_repeat_left[s] > 0) begin
        offer[s].req = gen_repeat_req[s];
        offer[s].expected_line = '1;
        offer[s].stream = 8'hFF;
        offer[s].not_before = '0;
        gen_repeat_left[s]--;
        offering[s] = 1;
      end
      if (offering[s]) begin
        offer_handle[s] = {3'(s), 21'(handle_next[s])};
        handle_next[s]++;
      end
    end
    req_valid[s] = offering[s];
    req_vrf[s*8 +: 8] = offer[s].req.vrf;
    req_source[s*32 +: 32] = offer[s].req.source;
    req_group[s*32 +: 32] = offer[s].req.group;
    req_iif[s*12 +: 12] = offer[s].req.iif;
    req_handle[s*24 +: 24] = offer_handle[s];
    req_class[s*2 +: 2] = offer[s].req.traffic_class;
    req_direct[s] = offer[s].req.direct;
    req_dr[s] = offer[s].req.dr;
    if (count_ready_low && !req_ready[s])
      ready_low_cycles[s]++;
    if (tw_active && tw_kind == 0 && !req_ready[s] && !slice_closed[s]) begin
      tw_low[s]++;
      tw_switched[s] = 1;
    end
    if (offering[s] && req_ready[s]) begin
      accept_lookup(s, c);
      offering[s] = 0;
      last_accept[s] = c;
    end
  end

  // Descriptors, receivers and credits
  for (int s = 0; s < slice_total; s++) begin
    issue_kind[s][(c - 2) % 1024] = 0;
    if (desc_valid[s])
      take_descriptor(s, c);

    // Descriptor fields hold between descriptors; a core reset makes them unknown again
    fields = desc_fields(s);
    if (!rst_n || slice_closed[s]) begin
      desc_sent[s] = 0;
    end else if (desc_valid[s]) begin
      desc_sent[s] = 1;
      desc_sent_fields[s] = fields;
    end else if (desc_sent[s] && fields !== desc_sent_fields[s]) begin
      error($sformatf("slice %0d: descriptor fields moved while desc_valid was low: handle %06h class %0d first %0d last %0d %s, held %06h %0d %0d %0d %s",
                      s, fields[127:104], fields[103:102], fields[101], fields[100],
                      $sformatf("count %0d oif %024h", fields[99:96], fields[95:0]), desc_sent_fields[s][127:104],
                      desc_sent_fields[s][103:102], desc_sent_fields[s][101], desc_sent_fields[s][100],
                      $sformatf("count %0d oif %024h", desc_sent_fields[s][99:96], desc_sent_fields[s][95:0])));
      desc_sent_fields[s] = fields;
    end

    forward_line_valid[s][(c + rx_forward_delay[s]) % 64] = desc_valid[s];
    forward_line_reset[s][(c + rx_forward_delay[s]) % 64] = desc_link_reset[s];
    in_valid = forward_line_valid[s][c % 64];
    in_reset = forward_line_reset[s][c % 64];
    forward_line_valid[s][c % 64] = 0;
    if (in_reset) begin
      if (!rx_in_reset[s]) begin
        rx_in_reset[s] = 1;
        rx_used[s] = 0;
        rx_owed[s] = 0;
        rx_free_at[s].delete();
      end
    end else if (rx_in_reset[s]) begin
      rx_in_reset[s] = 0;
      rx_owed[s] = rx_size[s];
    end
    if (in_valid && !rx_in_reset[s]) begin
      rx_used[s]++;
      rx_received[s]++;
      if (rx_used[s] > rx_peak[s])
        rx_peak[s] = rx_used[s];
      if (rx_used[s] > rx_size[s])
        error($sformatf("slice %0d: receiver of %0d entries overrun (%0d descriptors held)", s, rx_size[s], rx_used[s]));
      rx_free_at[s].push_back(c + rx_free_after[s]);
    end
    if (!rx_hold[s])
      while (rx_free_at[s].size() > 0 && rx_free_at[s][0] <= c) begin
        void'(rx_free_at[s].pop_front());
        rx_used[s]--;
        rx_owed[s]++;
      end
    credit = 0;
    if (!rx_in_reset[s] && c - rx_last_credit[s] >= rx_credit_gap[s]) begin
      if (rx_owed[s] > 0) begin
        credit = 1;
        rx_owed[s]--;
      end else if (rx_extra[s] > 0) begin
        credit = 1;
        rx_extra[s]--;
      end
      if (credit)
        rx_last_credit[s] = c;
    end
    if (rx_in_reset[s] && rx_rogue[s] > 0) begin
      credit = 1;
      rx_rogue[s]--;
    end
    back_line[s][(c + rx_back_delay[s]) % 64] = credit;
    desc_credit[s] = back_line[s][c % 64];
    back_line[s][c % 64] = 0;

    credit_driven_hist[s][c % 256] = desc_credit[s] && !desc_link_reset[s];
    link_reset_hist[s][c % 256] = desc_link_reset[s];
    e = credit_est[s] - (issue_kind[s][(c - 2) % 1024] != 0) + credit_driven_hist[s][(c - 4) % 256];
    if (e > 32)
      e = 32;
    if (e < 0)
      e = 0;
    if (link_reset_hist[s][(c - 2) % 256])
      e = 0;
    credit_est[s] = e;
    credit_est_hist[s][(c - 1) % 1024] = e;
  end

  // Punt port
  case (punt_ready_mode)
    0: punt_ready_now = 1;
    1: punt_ready_now = (c % punt_ready_period) == 0;
    2: punt_ready_now = ($urandom_range(3) != 0);
    default: punt_ready_now = 0;
  endcase
  punt_ready = punt_ready_now;
  if (punt_valid && punt_ready_now)
    take_punt(c);

  // Latency of the lookups whose cycle 6 is this one
  for (int s = 0; s < slice_total; s++) begin
    foreach (recent_lists[s][k])
      if (!recent_lists[s][k].classified && recent_lists[s][k].accepted + 6 <= c)
        classify(s, recent_lists[s][k], c);
    while (recent_lists[s].size() > 0 && recent_lists[s][0].classified && recent_lists[s][0].done
           && recent_lists[s][0].issues[recent_lists[s][0].issues.size() - 1] < c - 20)
      void'(recent_lists[s].pop_front());
  end

  if (window_on)
    window_cycles++;

end

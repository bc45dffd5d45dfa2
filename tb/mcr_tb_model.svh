// Lookup and walk model of the bench, with its shadow of the tables

typedef struct packed {
  logic [7:0]  vrf;
  logic [31:0] source;
  logic [31:0] group;
  logic [11:0] iif;
  logic [1:0]  traffic_class;
  logic        direct;
  logic        dr;
} request_t;

typedef struct packed {
  request_t    req;
  logic [31:0] expected_line;
  logic [7:0]  stream;
  logic [31:0] not_before;
} item_t;

typedef struct packed {
  logic       forward;
  logic       assert_punt;
  logic       register_trap;
  logic       drop;
  logic       hit;
  logic [9:0] hit_bit;
  logic [7:0] head;
} outcome_t;

typedef struct packed {
  logic        reason;
  logic [7:0]  vrf;
  logic [23:0] handle;
  logic [31:0] source;
  logic [27:0] group;
  logic [31:0] accepted;
} punt_t;

// One forwarded lookup: its expected blocks and what was seen of it
class ListExp;
  int           slice_number;
  int           handle;
  longint       accepted;
  logic [1:0]   traffic_class;
  logic [127:0] image[$];
  logic [7:0]   block[$];
  logic [127:0] alt_image[$];
  bit           alt_valid[$];
  ListExp       other;
  bit           cut;
  int           pos;
  longint       issues[$];
  bit           done;
  bit           classified;
  bit           need_uncontended;
endclass

// Shadow tables
logic [127:0] sh_sg [2][256];
logic [63:0]  sh_star [256];
logic [127:0] sh_oif [256];
logic [68:0]  sh_range [RANGE_SPACE];

function automatic void shadow_clear();
  for (int i = 0; i < 256; i++) begin
    sh_sg[0][i] = '0;
    sh_sg[1][i] = '0;
    sh_star[i] = '0;
    sh_oif[i] = '0;
  end
  for (int n = 0; n < range_entries; n++)
    sh_range[n] = '0;
endfunction

function automatic void shadow_write(input int table_number, input int index, input logic [127:0] image);
  case (table_number)
    0: sh_sg[0][index] = image;
    1: sh_sg[1][index] = image;
    2: sh_star[index] = image[63:0];
    3: sh_oif[index] = image;
    4: sh_range[index] = image[68:0];
    default: ;
  endcase
endfunction

function automatic logic [127:0] shadow_read(input int table_number, input int index);
  case (table_number)
    0: return sh_sg[0][index];
    1: return sh_sg[1][index];
    2: return {64'b0, sh_star[index]};
    3: return sh_oif[index];
    4: return {59'b0, sh_range[index]};
    default: return '0;
  endcase
endfunction

// Hashes
function automatic logic [7:0] fold8(input logic [31:0] x);
  return x[31:24] ^ x[23:16] ^ x[15:8] ^ x[7:0];
endfunction

function automatic logic [7:0] rotl8(input logic [7:0] b, input int n);
  logic [15:0] d;
  d = {b, b} << n;
  return d[15:8];
endfunction

function automatic logic [7:0] way0_set(input request_t q);
  return fold8(q.source) ^ fold8(q.group) ^ q.vrf;
endfunction

function automatic logic [7:0] way1_set(input request_t q);
  return rotl8(fold8(q.source), 1) ^ rotl8(fold8(q.group), 3) ^ rotl8(q.vrf, 5);
endfunction

function automatic logic [7:0] star_index(input request_t q);
  return fold8(q.group) ^ q.vrf;
endfunction

// Match, longest prefix and outcome. One entry can be replaced (override_table >= 0) to evaluate
// a lookup against the old image of an entry that is being rewritten.
function automatic outcome_t model_lookup(input request_t q, input int override_table, input int override_index,
                                          input logic [127:0] override_image);
  outcome_t     o;
  logic [7:0]   set0;
  logic [7:0]   set1;
  logic [7:0]   entry;
  logic [127:0] w0;
  logic [127:0] w1;
  logic [63:0]  st;
  logic [68:0]  rg;
  logic         hit0;
  logic         hit1;
  logic         hit_star;
  int           best;
  int           winner_range;
  int           length;
  logic [11:0]  iif;
  logic         flag_a;
  logic         flag_r;
  logic         sg_hit;
  logic         fhm;
  set0 = way0_set(q);
  set1 = way1_set(q);
  entry = star_index(q);
  w0 = (override_table == 0 && override_index == set0) ? override_image : sh_sg[0][set0];
  w1 = (override_table == 1 && override_index == set1) ? override_image : sh_sg[1][set1];
  st = (override_table == 2 && override_index == entry) ? override_image[63:0] : sh_star[entry];
  hit0 = w0[64] && w0[72:65] == q.vrf && w0[63:32] == q.source && w0[31:0] == q.group;
  hit1 = w1[64] && w1[72:65] == q.vrf && w1[63:32] == q.source && w1[31:0] == q.group;
  hit_star = st[0] && st[8:1] == q.vrf && st[40:9] == q.group;
  best = -1;
  winner_range = -1;
  for (int n = 0; n < range_entries; n++) begin
    rg = (override_table == 4 && override_index == n) ? override_image[68:0] : sh_range[n];
    length = int'(rg[46:41]) > 32 ? 32 : int'(rg[46:41]);
    if (rg[0] && rg[8:1] == q.vrf && length > best) begin
      if (length == 0 || (rg[40:9] >> (32 - length)) == (q.group >> (32 - length))) begin
        best = length;
        winner_range = n;
      end
    end
  end

  o = '0;
  sg_hit = hit0 || hit1;
  fhm = q.direct && q.dr && !sg_hit;
  if (hit0) begin
    o.hit = 1;
    o.hit_bit = 10'(set0);
    iif = w0[84:73];
    flag_a = w0[85];
    flag_r = w0[86];
    o.head = w0[94:87];
  end else if (hit1) begin
    o.hit = 1;
    o.hit_bit = 10'(256 + set1);
    iif = w1[84:73];
    flag_a = w1[85];
    flag_r = w1[86];
    o.head = w1[94:87];
  end else if (hit_star) begin
    o.hit = 1;
    o.hit_bit = 10'(512 + entry);
    iif = st[52:41];
    flag_a = st[53];
    flag_r = st[54];
    o.head = st[62:55];
  end else if (winner_range >= 0) begin
    rg = (override_table == 4 && override_index == winner_range) ? override_image[68:0] : sh_range[winner_range];
    o.hit = 1;
    o.hit_bit = 10'(768 + winner_range);
    iif = rg[58:47];
    flag_a = rg[59];
    flag_r = rg[60];
    o.head = rg[68:61];
  end

  if (!o.hit) begin
    o.register_trap = fhm;
    o.drop = !fhm;
    o.hit_bit = 10'h3FF;
  end else if (iif == q.iif) begin
    o.forward = 1;
    o.register_trap = flag_r || fhm;
  end else if (flag_a) begin
    o.assert_punt = 1;
  end else if (flag_r || fhm) begin
    o.register_trap = 1;
  end else begin
    o.drop = 1;
  end
  return o;
endfunction

// Blocks of the list at head from the shadow, cut on the 256th block
function automatic void model_walk(input ListExp l, input logic [7:0] head);
  logic [7:0]   block;
  logic [127:0] image;
  block = head;
  l.cut = 0;
  for (int n = 1; n <= 256; n++) begin
    image = sh_oif[block];
    l.image.push_back(image);
    l.block.push_back(block);
    l.alt_image.push_back('0);
    l.alt_valid.push_back(0);
    if (image[108])
      break;
    if (n == 256) begin
      l.cut = 1;
      break;
    end
    block = image[107:100];
  end
endfunction

function automatic logic [31:0] list_checksum(input ListExp l);
  logic [31:0]  digest;
  logic [31:0]  word;
  logic [95:0]  oif;
  logic [127:0] image;
  digest = '0;
  for (int k = 0; k < l.image.size(); k++) begin
    image = l.image[k];
    oif = {image[99:64], image[59:0]};
    word = oif[31:0] ^ oif[63:32] ^ oif[95:64];
    word = word ^ {26'b0, image[63:60], k == 0, k == l.image.size() - 1};
    digest = {digest[26:0], digest[31:27]} ^ word;
  end
  return digest;
endfunction

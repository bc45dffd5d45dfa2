// Winner select and outcome of a lookup.
// In the compare cycle the four candidates are taken in priority order, (S,G) way 0, way 1,
// (*,G), then the range winner, with each RPF result already computed in parallel, and the
// winner is registered. In the resolve cycle the outcome table gives forward, assert punt,
// register trap or drop: the punt and the hit-bit set leave at once, while the job and the
// events are registered.
module mcr_resolve (
  input  logic        clk,
  input  logic        rst_n,

  // Request in the compare cycle
  input  logic        lookup_valid,
  input  logic        lookup_tag,
  input  logic [7:0]  lookup_vrf,
  input  logic [31:0] lookup_source,
  input  logic [27:0] lookup_group,
  input  logic [11:0] lookup_iif,
  input  logic [23:0] lookup_handle,
  input  logic [1:0]  lookup_class,
  input  logic        lookup_first_hop,
  input  logic [7:0]  way0_set,
  input  logic [7:0]  way1_set,
  input  logic [7:0]  star_index,

  // Candidates
  input  logic        way0_hit,
  input  logic        way0_rpf,
  input  logic        way0_assert,
  input  logic        way0_register,
  input  logic [7:0]  way0_head,
  input  logic        way1_hit,
  input  logic        way1_rpf,
  input  logic        way1_assert,
  input  logic        way1_register,
  input  logic [7:0]  way1_head,
  input  logic        star_hit,
  input  logic        star_rpf,
  input  logic        star_assert,
  input  logic        star_register,
  input  logic [7:0]  star_head,
  input  logic        range_hit,
  input  logic [4:0]  range_entry,
  input  logic [11:0] range_iif,
  input  logic        range_assert,
  input  logic        range_register,
  input  logic [7:0]  range_head,

  // Resolve cycle
  output logic        stage_valid,
  output logic        stage_tag,

  output logic        hit_set_valid,
  output logic [9:0]  hit_set_index,

  output logic        punt_push_valid,
  output logic        punt_push_reason,
  output logic [7:0]  punt_push_vrf,
  output logic [23:0] punt_push_handle,
  output logic [31:0] punt_push_source,
  output logic [27:0] punt_push_group,

  output logic        job_push_valid,
  output logic [7:0]  job_push_head,
  output logic [23:0] job_push_handle,
  output logic [1:0]  job_push_class,
  output logic        job_push_tag,

  output logic        evt_lookup,
  output logic        evt_forward,
  output logic        evt_assert,
  output logic        evt_register,
  output logic        evt_drop
);

  logic        range_valid;
  logic        range_rpf;
  logic        sg_hit;
  logic        winner_hit;
  logic        select_way0;
  logic        select_way1;
  logic        select_star;
  logic        select_range;
  logic        winner_rpf;
  logic        winner_assert;
  logic        winner_register;
  logic [7:0]  winner_head;
  logic [9:0]  winner_index;

  logic        resolve_valid;
  logic        resolve_tag;
  logic        resolve_hit;
  logic        resolve_rpf;
  logic        resolve_assert;
  logic        resolve_register;
  logic        resolve_first_hop_miss;
  logic [7:0]  resolve_head;
  logic [9:0]  resolve_index;
  logic [7:0]  resolve_vrf;
  logic [31:0] resolve_source;
  logic [27:0] resolve_group;
  logic [23:0] resolve_handle;
  logic [1:0]  resolve_class;

  logic        forward;
  logic        assert_punt;
  logic        register_trap;
  logic        drop;
  logic [3:0]  outcome;

  // Winner select
  assign range_valid = lookup_valid && range_hit;
  assign range_rpf = range_iif == lookup_iif;
  assign sg_hit = way0_hit || way1_hit;
  assign winner_hit = sg_hit || star_hit || range_valid;

  // The selects are one-hot, so each field is a flat AND-OR behind the late hit signals.
  assign select_way0 = way0_hit;
  assign select_way1 = !way0_hit && way1_hit;
  assign select_star = !sg_hit && star_hit;
  assign select_range = !sg_hit && !star_hit;

  assign winner_rpf = (select_way0 && way0_rpf) || (select_way1 && way1_rpf) || (select_star && star_rpf) || (select_range && range_rpf);
  assign winner_assert = (select_way0 && way0_assert) || (select_way1 && way1_assert) || (select_star && star_assert) || (select_range && range_assert);
  assign winner_register = (select_way0 && way0_register) || (select_way1 && way1_register) || (select_star && star_register) || (select_range && range_register);
  assign winner_head = ({8{select_way0}} & way0_head) | ({8{select_way1}} & way1_head) | ({8{select_star}} & star_head) | ({8{select_range}} & range_head);
  assign winner_index[9] = !sg_hit;
  assign winner_index[8] = select_way1 || select_range;
  assign winner_index[7:0] = ({8{select_way0}} & way0_set) | ({8{select_way1}} & way1_set) | ({8{select_star}} & star_index) | ({8{select_range}} & 8'(range_entry));

  // Compare-to-resolve register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    resolve_tag <= lookup_tag;
    resolve_hit <= winner_hit;
    resolve_rpf <= winner_rpf;
    resolve_assert <= winner_assert;
    resolve_register <= winner_register;
    resolve_first_hop_miss <= lookup_first_hop && !sg_hit;
    resolve_head <= winner_head;
    resolve_index <= winner_index;
    resolve_vrf <= lookup_vrf;
    resolve_source <= lookup_source;
    resolve_group <= lookup_group;
    resolve_handle <= lookup_handle;
    resolve_class <= lookup_class;
  end

  assign stage_valid = resolve_valid;
  assign stage_tag = resolve_tag;

  // Outcome
  assign forward = resolve_valid && resolve_hit && resolve_rpf;
  assign assert_punt = resolve_valid && resolve_hit && !resolve_rpf && resolve_assert;
  assign register_trap = resolve_valid && (resolve_hit ? (resolve_rpf || !resolve_assert) && (resolve_register || resolve_first_hop_miss) : resolve_first_hop_miss);
  assign drop = resolve_valid && !forward && !assert_punt && !register_trap;

  // Hit-bit set
  assign hit_set_valid = resolve_valid && resolve_hit;
  assign hit_set_index = resolve_index;

  // Punt
  assign punt_push_valid = assert_punt || register_trap;
  assign punt_push_reason = register_trap;
  assign punt_push_vrf = resolve_vrf;
  assign punt_push_handle = resolve_handle;
  assign punt_push_source = resolve_source;
  assign punt_push_group = resolve_group;

  // Job register and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_push_valid <= 1'b0;
      evt_lookup <= 1'b0;
      evt_forward <= 1'b0;
      evt_assert <= 1'b0;
      evt_register <= 1'b0;
      evt_drop <= 1'b0;
    end else begin
      job_push_valid <= forward;
      evt_lookup <= resolve_valid;
      evt_forward <= forward;
      evt_assert <= assert_punt;
      evt_register <= register_trap;
      evt_drop <= drop;
    end
  end

  always_ff @(posedge clk) begin
    job_push_head <= resolve_head;
    job_push_handle <= resolve_handle;
    job_push_class <= resolve_class;
    job_push_tag <= resolve_tag;
  end

  // Outcome rows: none, drop, register, assert, forward, or forward with register
  assign outcome = {forward, assert_punt, register_trap, drop};

  outcome_row: assert property (@(posedge clk) disable iff (!rst_n)
    resolve_valid ? outcome == 4'b0001 || outcome == 4'b0010 || outcome == 4'b0100 || outcome == 4'b1000 || outcome == 4'b1010 : outcome == 4'b0000);

endmodule

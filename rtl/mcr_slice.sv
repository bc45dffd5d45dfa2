// One lookup slice: request pipeline, tables, resolve, punt queue and the OIF walk toward the credit link.
// A request accepted in cycle 0 is hashed in cycle 1, read and compared in cycle 2, resolved in cycle 3,
// and its list is issued to the OIF macros in cycle 4, so the first descriptor is at the north pins in
// cycle 6. Table commands from the spine share the lookup macros through mcr_table_port, which holds
// req_ready low for the cycle before each command's macro cycle.
module mcr_slice #(
  parameter int RANGE_ENTRIES = 21
) (
  input  logic         clk,
  input  logic         rst_n,

  // Lookup request
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [7:0]   req_vrf,
  input  logic [31:0]  req_source,
  input  logic [31:0]  req_group,
  input  logic [11:0]  req_iif,
  input  logic [23:0]  req_handle,
  input  logic [1:0]   req_class,
  input  logic         req_direct,
  input  logic         req_dr,

  // Descriptor credit link
  output logic         desc_valid,
  output logic [23:0]  desc_handle,
  output logic [1:0]   desc_class,
  output logic         desc_first,
  output logic         desc_last,
  output logic [3:0]   desc_count,
  output logic [95:0]  desc_oif,
  output logic         desc_link_reset,
  input  logic         desc_credit,

  // Table commands
  input  logic         tbl_valid,
  input  logic         tbl_sel,
  input  logic [1:0]   tbl_op,
  input  logic [2:0]   tbl_table,
  input  logic [7:0]   tbl_index,
  input  logic [127:0] tbl_wdata,
  output logic         tbl_rvalid,
  output logic [127:0] tbl_rdata,
  output logic         tbl_init_done,
  output logic         tbl_fence_done,

  // Punts
  output logic         punt_valid,
  input  logic         punt_ready,
  output logic         punt_reason,
  output logic [7:0]   punt_vrf,
  output logic [23:0]  punt_handle,
  output logic [31:0]  punt_source,
  output logic [27:0]  punt_group,

  // Counter events
  output logic         evt_lookup,
  output logic         evt_forward,
  output logic         evt_assert,
  output logic         evt_register,
  output logic         evt_drop,
  output logic [1:0]   evt_punt_drop,
  output logic         evt_list_cut,
  output logic         evt_credit_excess,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,          // not read here: the slice has no reset or clock that test mode replaces
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Hash-cycle request
  logic         hash_valid;
  logic         hash_tag;
  logic [7:0]   hash_vrf;
  logic [31:0]  hash_source;
  logic [31:0]  hash_group;
  logic [11:0]  hash_iif;
  logic [23:0]  hash_handle;
  logic [1:0]   hash_class;
  logic         hash_first_hop;
  logic [7:0]   way0_set;
  logic [7:0]   way1_set;
  logic [7:0]   star_index;

  // Compare-cycle request
  logic         compare_valid;
  logic         compare_tag;
  logic [7:0]   compare_vrf;
  logic [31:0]  compare_source;
  logic [31:0]  compare_group;
  logic [11:0]  compare_iif;
  logic [23:0]  compare_handle;
  logic [1:0]   compare_class;
  logic         compare_first_hop;
  logic [7:0]   compare_way0_set;
  logic [7:0]   compare_way1_set;
  logic [7:0]   compare_star_index;

  // Lookup macros
  logic         way0_enable;
  logic         way0_write;
  logic [7:0]   way0_address;
  logic         way1_enable;
  logic         way1_write;
  logic [7:0]   way1_address;
  logic         star_enable;
  logic         star_write;
  logic [7:0]   star_address;
  logic [63:0]  write_low;
  logic [63:0]  write_high;
  logic [63:0]  way0_read_key;
  logic [63:0]  way0_read_data;
  logic [63:0]  way1_read_key;
  logic [63:0]  way1_read_data;
  logic [63:0]  star_read_entry;

  // Candidates
  logic         way0_hit;
  logic         way0_rpf;
  logic         way0_assert;
  logic         way0_register;
  logic [7:0]   way0_head;
  logic         way1_hit;
  logic         way1_rpf;
  logic         way1_assert;
  logic         way1_register;
  logic [7:0]   way1_head;
  logic         star_hit;
  logic         star_rpf;
  logic         star_assert;
  logic         star_register;
  logic [7:0]   star_head;
  logic         range_hit;
  logic [4:0]   range_entry;
  logic [11:0]  range_iif;
  logic         range_assert;
  logic         range_register;
  logic [7:0]   range_head;

  // Table commands
  logic [24:0]  command_select;
  logic [68:0]  command_image;
  logic         range_write;
  logic [68:0]  range_read_image;
  logic         hit_clear;
  logic [31:0]  hit_read_bits;

  // Resolve
  logic         resolve_valid;
  logic         resolve_tag;
  logic         hit_set_valid;
  logic [9:0]   hit_set_index;
  logic         punt_push_valid;
  logic         punt_push_reason;
  logic [7:0]   punt_push_vrf;
  logic [23:0]  punt_push_handle;
  logic [31:0]  punt_push_source;
  logic [27:0]  punt_push_group;
  logic         job_push_valid;
  logic [7:0]   job_push_head;
  logic [23:0]  job_push_handle;
  logic [1:0]   job_push_class;
  logic         job_push_tag;

  // Fence
  logic         fence_tag;
  logic         stage_old;

  // Walk
  logic         almost_full;
  logic         job_valid;
  logic [7:0]   job_head;
  logic [23:0]  job_handle;
  logic [1:0]   job_class;
  logic         job_tag;
  logic         job_take;
  logic         oif_cmd_valid;
  logic         oif_cmd_write;
  logic [7:0]   oif_cmd_index;
  logic [127:0] oif_cmd_wdata;
  logic         oif_cmd_accept;
  logic         oif_read_valid;
  logic [127:0] oif_read_data;
  logic         clear_active;
  logic [7:0]   clear_index;
  logic         credit_available;
  logic         credit_take;
  logic         block_valid;
  logic         block_first;
  logic         block_last;
  logic [3:0]   block_count;
  logic [95:0]  block_oif;
  logic [23:0]  block_handle;
  logic [1:0]   block_class;
  logic         block_tag;
  logic         list_done_valid;
  logic         list_done_tag;

  // South input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= req_valid && req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      hash_tag <= fence_tag;
      hash_vrf <= req_vrf;
      hash_source <= req_source;
      hash_group <= req_group;
      hash_iif <= req_iif;
      hash_handle <= req_handle;
      hash_class <= req_class;
      hash_first_hop <= req_direct && req_dr;
    end
  end

  // Hash
  mcr_hash u_hash (
    .vrf        (hash_vrf),
    .source     (hash_source),
    .group      (hash_group),
    .way0_set   (way0_set),
    .way1_set   (way1_set),
    .star_index (star_index)
  );

  // Group ranges
  mcr_range_table #(
    .ENTRIES (RANGE_ENTRIES)
  ) u_range (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .select       (command_select[RANGE_ENTRIES-1:0]),
    .write_valid  (range_write),
    .write_image  (command_image),
    .read_image   (range_read_image),
    .lookup_vrf   (hash_vrf),
    .lookup_group (hash_group),
    .hit          (range_hit),
    .hit_entry    (range_entry),
    .hit_iif      (range_iif),
    .hit_assert   (range_assert),
    .hit_register (range_register),
    .hit_head     (range_head)
  );

  // Compare-cycle register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= hash_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_tag <= hash_tag;
    compare_vrf <= hash_vrf;
    compare_source <= hash_source;
    compare_group <= hash_group;
    compare_iif <= hash_iif;
    compare_handle <= hash_handle;
    compare_class <= hash_class;
    compare_first_hop <= hash_first_hop;
    compare_way0_set <= way0_set;
    compare_way1_set <= way1_set;
    compare_star_index <= star_index;
  end

  // Lookup tables
  mcr_sg_table u_sg_way0 (
    .clk           (clk),
    .enable        (way0_enable),
    .write         (way0_write),
    .address       (way0_address),
    .write_key     (write_low),
    .write_data    (write_high),
    .read_key      (way0_read_key),
    .read_data     (way0_read_data),
    .lookup_valid  (compare_valid),
    .lookup_vrf    (compare_vrf),
    .lookup_source (compare_source),
    .lookup_group  (compare_group),
    .lookup_iif    (compare_iif),
    .hit           (way0_hit),
    .rpf           (way0_rpf),
    .assert_flag   (way0_assert),
    .register_flag (way0_register),
    .head          (way0_head)
  );

  mcr_sg_table u_sg_way1 (
    .clk           (clk),
    .enable        (way1_enable),
    .write         (way1_write),
    .address       (way1_address),
    .write_key     (write_low),
    .write_data    (write_high),
    .read_key      (way1_read_key),
    .read_data     (way1_read_data),
    .lookup_valid  (compare_valid),
    .lookup_vrf    (compare_vrf),
    .lookup_source (compare_source),
    .lookup_group  (compare_group),
    .lookup_iif    (compare_iif),
    .hit           (way1_hit),
    .rpf           (way1_rpf),
    .assert_flag   (way1_assert),
    .register_flag (way1_register),
    .head          (way1_head)
  );

  mcr_star_table u_star (
    .clk           (clk),
    .enable        (star_enable),
    .write         (star_write),
    .address       (star_address),
    .write_entry   (write_low),
    .read_entry    (star_read_entry),
    .lookup_valid  (compare_valid),
    .lookup_vrf    (compare_vrf),
    .lookup_group  (compare_group),
    .lookup_iif    (compare_iif),
    .hit           (star_hit),
    .rpf           (star_rpf),
    .assert_flag   (star_assert),
    .register_flag (star_register),
    .head          (star_head)
  );

  // Winner and outcome
  mcr_resolve u_resolve (
    .clk              (clk),
    .rst_n            (rst_n),
    .lookup_valid     (compare_valid),
    .lookup_tag       (compare_tag),
    .lookup_vrf       (compare_vrf),
    .lookup_source    (compare_source),
    .lookup_group     (compare_group[27:0]),
    .lookup_iif       (compare_iif),
    .lookup_handle    (compare_handle),
    .lookup_class     (compare_class),
    .lookup_first_hop (compare_first_hop),
    .way0_set         (compare_way0_set),
    .way1_set         (compare_way1_set),
    .star_index       (compare_star_index),
    .way0_hit         (way0_hit),
    .way0_rpf         (way0_rpf),
    .way0_assert      (way0_assert),
    .way0_register    (way0_register),
    .way0_head        (way0_head),
    .way1_hit         (way1_hit),
    .way1_rpf         (way1_rpf),
    .way1_assert      (way1_assert),
    .way1_register    (way1_register),
    .way1_head        (way1_head),
    .star_hit         (star_hit),
    .star_rpf         (star_rpf),
    .star_assert      (star_assert),
    .star_register    (star_register),
    .star_head        (star_head),
    .range_hit        (range_hit),
    .range_entry      (range_entry),
    .range_iif        (range_iif),
    .range_assert     (range_assert),
    .range_register   (range_register),
    .range_head       (range_head),
    .stage_valid      (resolve_valid),
    .stage_tag        (resolve_tag),
    .hit_set_valid    (hit_set_valid),
    .hit_set_index    (hit_set_index),
    .punt_push_valid  (punt_push_valid),
    .punt_push_reason (punt_push_reason),
    .punt_push_vrf    (punt_push_vrf),
    .punt_push_handle (punt_push_handle),
    .punt_push_source (punt_push_source),
    .punt_push_group  (punt_push_group),
    .job_push_valid   (job_push_valid),
    .job_push_head    (job_push_head),
    .job_push_handle  (job_push_handle),
    .job_push_class   (job_push_class),
    .job_push_tag     (job_push_tag),
    .evt_lookup       (evt_lookup),
    .evt_forward      (evt_forward),
    .evt_assert       (evt_assert),
    .evt_register     (evt_register),
    .evt_drop         (evt_drop)
  );

  // Hit bits
  mcr_hit_bits #(
    .RANGE_ENTRIES (RANGE_ENTRIES)
  ) u_hits (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .set_valid   (hit_set_valid),
    .set_index   (hit_set_index),
    .select      (command_select),
    .clear_valid (hit_clear),
    .clear_mask  (command_image[31:0]),
    .read_bits   (hit_read_bits)
  );

  // Lookups still carrying the tag of the pending fence
  assign stage_old = (hash_valid && hash_tag != fence_tag) || (compare_valid && compare_tag != fence_tag) || (resolve_valid && resolve_tag != fence_tag);

  // Table commands
  mcr_table_port u_table_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .tbl_valid        (tbl_valid),
    .tbl_sel          (tbl_sel),
    .tbl_op           (tbl_op),
    .tbl_table        (tbl_table),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .tbl_rvalid       (tbl_rvalid),
    .tbl_rdata        (tbl_rdata),
    .tbl_init_done    (tbl_init_done),
    .tbl_fence_done   (tbl_fence_done),
    .almost_full      (almost_full),
    .req_ready        (req_ready),
    .lookup_valid     (hash_valid),
    .way0_set         (way0_set),
    .way1_set         (way1_set),
    .star_index       (star_index),
    .way0_enable      (way0_enable),
    .way0_write       (way0_write),
    .way0_address     (way0_address),
    .way1_enable      (way1_enable),
    .way1_write       (way1_write),
    .way1_address     (way1_address),
    .star_enable      (star_enable),
    .star_write       (star_write),
    .star_address     (star_address),
    .write_low        (write_low),
    .write_high       (write_high),
    .way0_read_key    (way0_read_key),
    .way0_read_data   (way0_read_data),
    .way1_read_key    (way1_read_key),
    .way1_read_data   (way1_read_data),
    .star_read_entry  (star_read_entry),
    .command_select   (command_select),
    .command_image    (command_image),
    .range_write      (range_write),
    .range_read_image (range_read_image),
    .hit_clear        (hit_clear),
    .hit_read_bits    (hit_read_bits),
    .oif_cmd_valid    (oif_cmd_valid),
    .oif_cmd_write    (oif_cmd_write),
    .oif_cmd_index    (oif_cmd_index),
    .oif_cmd_wdata    (oif_cmd_wdata),
    .oif_cmd_accept   (oif_cmd_accept),
    .oif_read_valid   (oif_read_valid),
    .oif_read_data    (oif_read_data),
    .clear_active     (clear_active),
    .clear_index      (clear_index),
    .fence_tag        (fence_tag),
    .stage_old        (stage_old),
    .job_push_valid   (job_push_valid),
    .job_push_tag     (job_push_tag),
    .list_done_valid  (list_done_valid),
    .list_done_tag    (list_done_tag)
  );

  // Punts
  mcr_punt_queue u_punts (
    .clk           (clk),
    .rst_n         (rst_n),
    .push_valid    (punt_push_valid),
    .push_reason   (punt_push_reason),
    .push_vrf      (punt_push_vrf),
    .push_handle   (punt_push_handle),
    .push_source   (punt_push_source),
    .push_group    (punt_push_group),
    .punt_valid    (punt_valid),
    .punt_ready    (punt_ready),
    .punt_reason   (punt_reason),
    .punt_vrf      (punt_vrf),
    .punt_handle   (punt_handle),
    .punt_source   (punt_source),
    .punt_group    (punt_group),
    .evt_punt_drop (evt_punt_drop)
  );

  // Job queue
  mcr_job_queue u_jobs (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_valid  (job_push_valid),
    .push_head   (job_push_head),
    .push_handle (job_push_handle),
    .push_class  (job_push_class),
    .push_tag    (job_push_tag),
    .job_valid   (job_valid),
    .job_head    (job_head),
    .job_handle  (job_handle),
    .job_class   (job_class),
    .job_tag     (job_tag),
    .job_take    (job_take),
    .almost_full (almost_full)
  );

  // OIF walk
  mcr_oif_walker u_walker (
    .clk              (clk),
    .rst_n            (rst_n),
    .job_valid        (job_valid),
    .job_head         (job_head),
    .job_handle       (job_handle),
    .job_class        (job_class),
    .job_tag          (job_tag),
    .job_take         (job_take),
    .oif_cmd_valid    (oif_cmd_valid),
    .oif_cmd_write    (oif_cmd_write),
    .oif_cmd_index    (oif_cmd_index),
    .oif_cmd_wdata    (oif_cmd_wdata),
    .oif_cmd_accept   (oif_cmd_accept),
    .oif_read_valid   (oif_read_valid),
    .oif_read_data    (oif_read_data),
    .clear_active     (clear_active),
    .clear_index      (clear_index),
    .credit_available (credit_available),
    .credit_take      (credit_take),
    .block_valid      (block_valid),
    .block_first      (block_first),
    .block_last       (block_last),
    .block_count      (block_count),
    .block_oif        (block_oif),
    .block_handle     (block_handle),
    .block_class      (block_class),
    .block_tag        (block_tag),
    .evt_list_cut     (evt_list_cut)
  );

  // Credit link
  mcr_desc_link u_desc (
    .clk               (clk),
    .rst_n             (rst_n),
    .credit_available  (credit_available),
    .credit_take       (credit_take),
    .block_valid       (block_valid),
    .block_first       (block_first),
    .block_last        (block_last),
    .block_count       (block_count),
    .block_oif         (block_oif),
    .block_handle      (block_handle),
    .block_class       (block_class),
    .block_tag         (block_tag),
    .desc_valid        (desc_valid),
    .desc_handle       (desc_handle),
    .desc_class        (desc_class),
    .desc_first        (desc_first),
    .desc_last         (desc_last),
    .desc_count        (desc_count),
    .desc_oif          (desc_oif),
    .desc_link_reset   (desc_link_reset),
    .desc_credit       (desc_credit),
    .list_done_valid   (list_done_valid),
    .list_done_tag     (list_done_tag),
    .evt_credit_excess (evt_credit_excess)
  );

  // Chains are stitched after placement, so scan_in is read only by the layout's scan flops.
  assign scan_out = 4'd0;

endmodule

// Kendal-MCR block: eight lookup slices with the shared spine logic.
// Requests and descriptors pass between the ports and the slices through buffers alone, apart from the
// port gates, which are clk registers that close the ports from the first cycle of a core reset until
// every slice has left it. The spine carries table commands and counter accesses east and read data,
// status and punts west, one register stage per column. At the west end sit the APB crossing, the
// registers, and the token buckets in front of the punt port.
module kendal_mcr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   req_valid,
  output logic [7:0]   req_ready,
  input  logic [63:0]  req_vrf,
  input  logic [255:0] req_source,
  input  logic [255:0] req_group,
  input  logic [95:0]  req_iif,
  input  logic [191:0] req_handle,
  input  logic [15:0]  req_class,
  input  logic [7:0]   req_direct,
  input  logic [7:0]   req_dr,
  output logic [7:0]   desc_valid,
  output logic [191:0] desc_handle,
  output logic [15:0]  desc_class,
  output logic [7:0]   desc_first,
  output logic [7:0]   desc_last,
  output logic [31:0]  desc_count,
  output logic [767:0] desc_oif,
  output logic [7:0]   desc_link_reset,
  input  logic [7:0]   desc_credit,
  output logic         punt_valid,
  input  logic         punt_ready,
  output logic         punt_reason,
  output logic [2:0]   punt_slice,
  output logic [7:0]   punt_vrf,
  output logic [23:0]  punt_handle,
  output logic [31:0]  punt_source,
  output logic [27:0]  punt_group,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  // resets
  logic       core_reset_n;
  logic       apb_reset_n;
  logic       reset_root_n;
  logic [7:0] reset_column_n;
  logic [7:0] slice_reset_n;
  logic [7:0] port_open_south;
  logic [7:0] port_open_north;
  logic       punt_open;

  // APB crossing and registers
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        core_ready;
  logic        op_valid;
  logic        op_write;
  logic [9:0]  op_address;
  logic [31:0] op_wdata;
  logic        op_done;
  logic        op_error;
  logic [31:0] op_rdata;

  // spine
  logic              command_valid;
  logic [1:0]        command_op;
  logic [2:0]        command_table;
  logic [7:0]        command_index;
  logic [2:0]        command_slice;
  logic [127:0]      command_wdata;
  logic              read_valid;
  logic [127:0]      read_data;
  logic              counter_valid;
  logic              counter_clear;
  logic [2:0]        counter_slice;
  logic [3:0]        counter_index;
  logic              counter_read_valid;
  logic [31:0]       counter_read_data;
  logic [7:0]        fence_done;
  logic              init_done;
  logic [3:0]        column_valid;
  logic [3:0][1:0]   column_op;
  logic [3:0][2:0]   column_table;
  logic [3:0][7:0]   column_index;
  logic [3:0][127:0] column_wdata;
  logic [7:0]        slice_select;
  logic [7:0]        slice_rvalid;
  logic [7:0][127:0] slice_rdata;
  logic [7:0]        slice_init_done;
  logic [7:0]        slice_fence_done;
  logic [3:0]        column_counter_valid;
  logic [3:0]        column_counter_clear;
  logic [3:0][2:0]   column_counter_slice;
  logic [3:0][3:0]   column_counter_index;
  logic [7:0]        counter_rvalid;
  logic [7:0][31:0]  counter_rdata;

  // punts
  logic [7:0]        slice_punt_valid;
  logic [7:0]        slice_punt_ready;
  logic [7:0][92:0]  slice_punt;
  logic [3:0]        column_punt_valid;
  logic [3:0]        column_punt_ready;
  logic [3:0][95:0]  column_punt;
  logic [16:0]       assert_rate;
  logic [15:0]       assert_depth;
  logic [16:0]       register_rate;
  logic [15:0]       register_depth;
  logic              assert_has_token;
  logic              register_has_token;
  logic              offer_reason;
  logic              offer_has_token;
  logic              head_free;
  logic              head_accept;
  logic              head_valid;
  logic [95:0]       head_punt;
  logic              punt_sent;

  // core reset
  mcr_reset_sync #(
    .HOLD_CYCLES (16)
  ) u_core_reset (
    .clk          (clk),
    .port_reset_n (rst_n),
    .test_mode    (test_mode),
    .reset_n      (core_reset_n)
  );

  // The APB side leaves reset 6 apb_pclk cycles after apb_presetn rises: capture, then assertion synchronizer.
  mcr_reset_sync #(
    .HOLD_CYCLES (0)
  ) u_apb_reset (
    .clk          (apb_pclk),
    .port_reset_n (apb_presetn),
    .test_mode    (test_mode),
    .reset_n      (apb_reset_n)
  );

  // slice reset pipeline, root then column then slice
  // The column and slice stages, and the port gates, are kept as one copy for each slice and each die
  // edge (mcr_local_flop), because one shared flop cannot reach the ports of both rows within a cycle.
  always_ff @(posedge clk) begin
    reset_root_n <= core_reset_n;
  end

  // Port gates fall with the top's own reset, three cycles ahead of the slices, and open only in the
  // cycle in which the slice itself leaves reset.
  for (genvar slice = 0; slice < 8; slice++) begin : g_reset_slice
    mcr_local_flop u_column_stage (
      .clk      (clk),
      .data_in  (reset_root_n),
      .data_out (reset_column_n[slice])
    );

    mcr_local_flop u_slice_stage (
      .clk      (clk),
      .data_in  (reset_column_n[slice]),
      .data_out (slice_reset_n[slice])
    );

    mcr_local_flop u_gate_south (
      .clk      (clk),
      .data_in  (core_reset_n & slice_reset_n[slice]),
      .data_out (port_open_south[slice])
    );

    mcr_local_flop u_gate_north (
      .clk      (clk),
      .data_in  (core_reset_n & slice_reset_n[slice]),
      .data_out (port_open_north[slice])
    );
  end

  always_ff @(posedge clk) begin
    punt_open <= core_reset_n & (&slice_reset_n);
  end

  // slices
  for (genvar i = 0; i < 8; i++) begin : g_slice
    logic       slice_req_ready;
    logic       slice_desc_valid;
    logic       slice_desc_link_reset;
    logic       evt_lookup;
    logic       evt_forward;
    logic       evt_assert;
    logic       evt_register;
    logic       evt_drop;
    logic [1:0] evt_punt_drop;
    logic       evt_list_cut;
    logic       evt_credit_excess;
    logic [3:0] scan_in_stage;

    // Scan entry stage
    // The far column lies 500 um from the west scan ports and the slice's own scan pins take its
    // whole port budget, so each slice chain enters through a flop of the top. The layout flow
    // gives it the scan enable and adds the matching exit flop on scan_out, which stays tied low here.
    always_ff @(posedge clk) begin
      scan_in_stage <= scan_in[i*4 +: 4];
    end

    mcr_slice u_slice (
      .clk               (clk),
      .rst_n             (slice_reset_n[i]),
      .req_valid         (req_valid[i]),
      .req_ready         (slice_req_ready),
      .req_vrf           (req_vrf[i*8 +: 8]),
      .req_source        (req_source[i*32 +: 32]),
      .req_group         (req_group[i*32 +: 32]),
      .req_iif           (req_iif[i*12 +: 12]),
      .req_handle        (req_handle[i*24 +: 24]),
      .req_class         (req_class[i*2 +: 2]),
      .req_direct        (req_direct[i]),
      .req_dr            (req_dr[i]),
      .desc_valid        (slice_desc_valid),
      .desc_handle       (desc_handle[i*24 +: 24]),
      .desc_class        (desc_class[i*2 +: 2]),
      .desc_first        (desc_first[i]),
      .desc_last         (desc_last[i]),
      .desc_count        (desc_count[i*4 +: 4]),
      .desc_oif          (desc_oif[i*96 +: 96]),
      .desc_link_reset   (slice_desc_link_reset),
      .desc_credit       (desc_credit[i] & port_open_north[i]),
      .tbl_valid         (column_valid[i % 4]),
      .tbl_sel           (slice_select[i]),
      .tbl_op            (column_op[i % 4]),
      .tbl_table         (column_table[i % 4]),
      .tbl_index         (column_index[i % 4]),
      .tbl_wdata         (column_wdata[i % 4]),
      .tbl_rvalid        (slice_rvalid[i]),
      .tbl_rdata         (slice_rdata[i]),
      .tbl_init_done     (slice_init_done[i]),
      .tbl_fence_done    (slice_fence_done[i]),
      .punt_valid        (slice_punt_valid[i]),
      .punt_ready        (slice_punt_ready[i]),
      .punt_reason       (slice_punt[i][92]),
      .punt_vrf          (slice_punt[i][91:84]),
      .punt_handle       (slice_punt[i][83:60]),
      .punt_source       (slice_punt[i][59:28]),
      .punt_group        (slice_punt[i][27:0]),
      .evt_lookup        (evt_lookup),
      .evt_forward       (evt_forward),
      .evt_assert        (evt_assert),
      .evt_register      (evt_register),
      .evt_drop          (evt_drop),
      .evt_punt_drop     (evt_punt_drop),
      .evt_list_cut      (evt_list_cut),
      .evt_credit_excess (evt_credit_excess),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (scan_in_stage),
      .scan_out          (scan_out[i*4 +: 4])
    );

    // port gates
    assign req_ready[i] = slice_req_ready & port_open_south[i];
    assign desc_valid[i] = slice_desc_valid & port_open_north[i];
    assign desc_link_reset[i] = slice_desc_link_reset | !port_open_north[i];

    mcr_slice_counters #(
      .SLICE (i)
    ) u_counters (
      .clk               (clk),
      .rst_n             (core_reset_n),
      .scan_en           (scan_en),
      .evt_lookup        (evt_lookup),
      .evt_forward       (evt_forward),
      .evt_assert        (evt_assert),
      .evt_register      (evt_register),
      .evt_drop          (evt_drop),
      .evt_punt_drop     (evt_punt_drop),
      .evt_list_cut      (evt_list_cut),
      .evt_credit_excess (evt_credit_excess),
      .access_valid      (column_counter_valid[i % 4]),
      .access_clear      (column_counter_clear[i % 4]),
      .access_slice      (column_counter_slice[i % 4]),
      .access_index      (column_counter_index[i % 4]),
      .read_valid        (counter_rvalid[i]),
      .read_data         (counter_rdata[i])
    );
  end

  // Top chains 32 (clk) and 33 (apb_pclk) are stitched in the layout flow.
  assign scan_out[33:32] = 2'b00;

  // APB
  mcr_apb_slave u_apb_slave (
    .apb_pclk       (apb_pclk),
    .apb_reset_n    (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  mcr_apb_bridge u_apb_bridge (
    .apb_pclk       (apb_pclk),
    .apb_reset_n    (apb_reset_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .core_init_done (init_done),
    .core_ready     (core_ready),
    .op_valid       (op_valid),
    .op_write       (op_write),
    .op_address     (op_address),
    .op_wdata       (op_wdata),
    .op_done        (op_done),
    .op_error       (op_error),
    .op_rdata       (op_rdata)
  );

  // registers
  mcr_regs u_regs (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .op_valid             (op_valid),
    .op_write             (op_write),
    .op_address           (op_address),
    .op_wdata             (op_wdata),
    .op_done              (op_done),
    .op_error             (op_error),
    .op_rdata             (op_rdata),
    .core_ready           (core_ready),
    .fence_done           (fence_done),
    .command_valid        (command_valid),
    .command_op           (command_op),
    .command_table        (command_table),
    .command_index        (command_index),
    .command_slice        (command_slice),
    .command_wdata        (command_wdata),
    .read_valid           (read_valid),
    .read_data            (read_data),
    .counter_valid        (counter_valid),
    .counter_clear        (counter_clear),
    .counter_slice        (counter_slice),
    .counter_index        (counter_index),
    .counter_read_valid   (counter_read_valid),
    .counter_read_data    (counter_read_data),
    .assert_rate          (assert_rate),
    .assert_depth         (assert_depth),
    .register_rate        (register_rate),
    .register_depth       (register_depth),
    .punt_passed          (punt_sent),
    .bucket_drop_assert   (head_accept & !offer_reason & !assert_has_token),
    .bucket_drop_register (head_accept & offer_reason & !register_has_token)
  );

  // spine
  mcr_broadcast u_broadcast (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .command_valid        (command_valid),
    .command_op           (command_op),
    .command_table        (command_table),
    .command_index        (command_index),
    .command_slice        (command_slice),
    .command_wdata        (command_wdata),
    .read_valid           (read_valid),
    .read_data            (read_data),
    .counter_valid        (counter_valid),
    .counter_clear        (counter_clear),
    .counter_slice        (counter_slice),
    .counter_index        (counter_index),
    .counter_read_valid   (counter_read_valid),
    .counter_read_data    (counter_read_data),
    .fence_done           (fence_done),
    .init_done            (init_done),
    .column_valid         (column_valid),
    .column_op            (column_op),
    .column_table         (column_table),
    .column_index         (column_index),
    .column_wdata         (column_wdata),
    .slice_select         (slice_select),
    .slice_rvalid         (slice_rvalid),
    .slice_rdata          (slice_rdata),
    .slice_init_done      (slice_init_done),
    .slice_fence_done     (slice_fence_done),
    .column_counter_valid (column_counter_valid),
    .column_counter_clear (column_counter_clear),
    .column_counter_slice (column_counter_slice),
    .column_counter_index (column_counter_index),
    .counter_rvalid       (counter_rvalid),
    .counter_rdata        (counter_rdata)
  );

  // punt arbiters, column 3 toward the west
  for (genvar column = 0; column < 4; column++) begin : g_punt_column
    logic        east_valid;
    logic        east_ready;
    logic [95:0] east_punt;

    if (column == 3) begin : g_tail
      assign east_valid = 1'b0;
      assign east_punt = 96'd0;
    end else begin : g_link
      assign east_valid = column_punt_valid[column+1];
      assign east_punt = column_punt[column+1];
      assign column_punt_ready[column+1] = east_ready;
    end

    mcr_punt_arbiter #(
      .COLUMN (column)
    ) u_arbiter (
      .clk         (clk),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .south_valid (slice_punt_valid[column]),
      .south_ready (slice_punt_ready[column]),
      .south_punt  (slice_punt[column]),
      .north_valid (slice_punt_valid[column+4]),
      .north_ready (slice_punt_ready[column+4]),
      .north_punt  (slice_punt[column+4]),
      .east_valid  (east_valid),
      .east_ready  (east_ready),
      .east_punt   (east_punt),
      .out_valid   (column_punt_valid[column]),
      .out_ready   (column_punt_ready[column]),
      .out_punt    (column_punt[column])
    );
  end

  // token buckets
  mcr_token_bucket u_assert_bucket (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .rate      (assert_rate),
    .depth     (assert_depth),
    .take      (head_accept & !offer_reason & assert_has_token),
    .has_token (assert_has_token)
  );

  mcr_token_bucket u_register_bucket (
    .clk       (clk),
    .rst_n     (core_reset_n),
    .rate      (register_rate),
    .depth     (register_depth),
    .take      (head_accept & offer_reason & register_has_token),
    .has_token (register_has_token)
  );

  // punt head
  // A punt meets its bucket as it moves into the port register: with a token it is sent, without one
  // it is dropped there and counted.
  assign offer_reason = column_punt[0][95];
  assign offer_has_token = offer_reason ? register_has_token : assert_has_token;
  assign punt_sent = head_valid & punt_open & punt_ready;
  assign head_free = !head_valid | punt_sent;
  assign head_accept = column_punt_valid[0] & head_free;
  assign column_punt_ready[0] = head_free;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
    end else if (head_accept && offer_has_token) begin
      head_valid <= 1'b1;
    end else if (punt_sent) begin
      head_valid <= 1'b0;
    end
  end

  // The reason bit is reset so that it is never unknown at the port; the other fields are data.
  always_ff @(posedge clk) begin
    if (head_accept && offer_has_token) begin
      head_punt[94:0] <= column_punt[0][94:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head_punt[95] <= 1'b0;
    end else if (head_accept && offer_has_token) begin
      head_punt[95] <= column_punt[0][95];
    end
  end

  assign punt_valid = head_valid & punt_open;
  assign punt_reason = head_punt[95];
  assign punt_slice = head_punt[94:92];
  assign punt_vrf = head_punt[91:84];
  assign punt_handle = head_punt[83:60];
  assign punt_source = head_punt[59:28];
  assign punt_group = head_punt[27:0];

endmodule

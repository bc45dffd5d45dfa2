// Four-state run of kendal_mcr: no control output may be X or Z once the port resets are released.
`timescale 1ps / 1ps

module four_state_tb;

  localparam int CORE_HALF_LOW = 471;
  localparam int CORE_HALF_HIGH = 472;
  localparam int APB_HALF = 2500;
  localparam int RECEIVER_ENTRIES = 8;

  // register offsets
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] DATA0 = 12'h010;
  localparam logic [11:0] COMMAND = 12'h020;
  localparam logic [11:0] RDATA0 = 12'h030;
  localparam logic [11:0] ASSERT_RATE = 12'h040;
  localparam logic [11:0] PUNT_PASSED = 12'h050;
  localparam logic [11:0] COUNTERS = 12'h100;

  // tables and operations
  localparam logic [2:0] TABLE_SG_WAY0 = 3'd0;
  localparam logic [2:0] TABLE_OIF = 3'd3;
  localparam logic [2:0] TABLE_RANGE = 3'd4;
  localparam logic [2:0] TABLE_HIT = 3'd5;
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;

  // counters
  localparam int LOOKUPS = 0;
  localparam int REGISTERS = 3;
  localparam int DROPS = 4;

  logic         clk;
  logic         rst_n;
  logic [7:0]   req_valid;
  logic [7:0]   req_ready;
  logic [63:0]  req_vrf;
  logic [255:0] req_source;
  logic [255:0] req_group;
  logic [95:0]  req_iif;
  logic [191:0] req_handle;
  logic [15:0]  req_class;
  logic [7:0]   req_direct;
  logic [7:0]   req_dr;
  logic [7:0]   desc_valid;
  logic [191:0] desc_handle;
  logic [15:0]  desc_class;
  logic [7:0]   desc_first;
  logic [7:0]   desc_last;
  logic [31:0]  desc_count;
  logic [767:0] desc_oif;
  logic [7:0]   desc_link_reset;
  logic [7:0]   desc_credit;
  logic         punt_valid;
  logic         punt_ready;
  logic         punt_reason;
  logic [2:0]   punt_slice;
  logic [7:0]   punt_vrf;
  logic [23:0]  punt_handle;
  logic [31:0]  punt_source;
  logic [27:0]  punt_group;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [33:0]  scan_in;
  logic [33:0]  scan_out;

  kendal_mcr dut (.*);

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #CORE_HALF_LOW clk = 1'b1;
      #CORE_HALF_HIGH clk = 1'b0;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    forever #APB_HALF apb_pclk = !apb_pclk;
  end

  // unknown outputs
  // Each bit is reported when it turns unknown, and every unknown check is counted.
  localparam int SIGNALS = 20;

  int           errors = 0;
  int           unknowns = 0;
  bit           checking = 0;
  logic [767:0] unknown_now [SIGNALS];

  task automatic known(input int id, input string name, input logic [767:0] value, input int lsb, input int width);
    for (int b = lsb; b < lsb + width; b++) begin
      if (value[b] !== 1'b0 && value[b] !== 1'b1) begin
        unknowns++;
        if (unknown_now[id][b] !== 1'b1) begin
          $display("unknown %s[%0d] = %b at %0t ps", name, b, value[b], $time);
        end
        unknown_now[id][b] = 1'b1;
      end else begin
        unknown_now[id][b] = 1'b0;
      end
    end
  endtask

  task automatic check_outputs;
    known(0, "req_ready", req_ready, 0, 8);
    known(1, "desc_valid", desc_valid, 0, 8);
    known(2, "desc_first", desc_first, 0, 8);
    known(3, "desc_last", desc_last, 0, 8);
    known(4, "desc_link_reset", desc_link_reset, 0, 8);
    known(5, "punt_valid", punt_valid, 0, 1);
    known(6, "punt_reason", punt_reason, 0, 1);
    known(7, "apb_pready", apb_pready, 0, 1);
    known(8, "apb_pslverr", apb_pslverr, 0, 1);
    known(9, "scan_out", scan_out, 0, 34);

    // fields that a valid qualifies
    for (int s = 0; s < 8; s++) begin
      if (desc_valid[s] === 1'b1) begin
        known(10, "desc_handle", desc_handle, s * 24, 24);
        known(11, "desc_class", desc_class, s * 2, 2);
        known(12, "desc_count", desc_count, s * 4, 4);
        known(13, "desc_oif", desc_oif, s * 96, 96);
      end
    end
    if (punt_valid === 1'b1) begin
      known(14, "punt_slice", punt_slice, 0, 3);
      known(15, "punt_vrf", punt_vrf, 0, 8);
      known(16, "punt_handle", punt_handle, 0, 24);
      known(17, "punt_source", punt_source, 0, 32);
      known(18, "punt_group", punt_group, 0, 28);
    end
    if (apb_pready === 1'b1 && apb_psel && apb_penable && !apb_pwrite) begin
      known(19, "apb_prdata", apb_prdata, 0, 32);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(negedge apb_pclk) begin
    if (checking) begin
      check_outputs();
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("error: %s at %0t ps", message, $time);
  endtask

  // descriptor receiver
  // Each received descriptor is freed at once, so its credit goes back in a later cycle.
  int owed [8];
  int descriptors [8];
  logic [23:0] last_desc_handle [8];
  logic        last_desc_first [8];
  logic        last_desc_last [8];

  always @(negedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (desc_link_reset[s] !== 1'b0) begin
        owed[s] = RECEIVER_ENTRIES;
        desc_credit[s] = 1'b0;
      end else begin
        desc_credit[s] = owed[s] > 0;
        if (owed[s] > 0) begin
          owed[s]--;
        end
      end
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (desc_valid[s] === 1'b1) begin
        descriptors[s]++;
        owed[s]++;
        last_desc_handle[s] = desc_handle[s*24 +: 24];
        last_desc_first[s] = desc_first[s];
        last_desc_last[s] = desc_last[s];
      end
    end
  end

  // punt receiver
  int          punts = 0;
  logic        last_punt_reason;
  logic [2:0]  last_punt_slice;
  logic [23:0] last_punt_handle;

  always @(posedge clk) begin
    if (punt_valid === 1'b1 && punt_ready) begin
      punts++;
      last_punt_reason = punt_reason;
      last_punt_slice = punt_slice;
      last_punt_handle = punt_handle;
    end
  end

  // APB master
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%03h ended with pslverr", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of 0x%03h ended with pslverr", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== expected) begin
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, rdata, expected));
    end
  endtask

  task automatic table_command(input logic [1:0] op, input logic [2:0] table_id, input logic [7:0] index,
                               input logic [2:0] slice, input logic [127:0] image);
    for (int w = 0; w < 4; w++) begin
      apb_write(DATA0 + 12'(4 * w), image[w*32 +: 32]);
    end
    apb_write(COMMAND, {13'd0, slice, index, 3'd0, op, table_id});
  endtask

  // requests
  task automatic set_request(input int s, input logic [31:0] source, input logic [31:0] group,
                             input logic [11:0] iif, input logic first_hop, input logic [23:0] handle);
    req_vrf[s*8 +: 8] = 8'd0;
    req_source[s*32 +: 32] = source;
    req_group[s*32 +: 32] = group;
    req_iif[s*12 +: 12] = iif;
    req_handle[s*24 +: 24] = handle;
    req_class[s*2 +: 2] = 2'(s);
    req_direct[s] = first_hop;
    req_dr[s] = first_hop;
  endtask

  task automatic send(input logic [7:0] slices);
    logic [7:0] accepted;
    @(negedge clk);
    req_valid = slices;
    while (req_valid != 8'd0) begin
      @(posedge clk);
      accepted = req_valid & req_ready;
      @(negedge clk);
      req_valid = req_valid & ~accepted;
    end
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_punts(input int count);
    for (int c = 0; c < 400 && punts < count; c++) begin
      @(posedge clk);
    end
    if (punts < count) begin
      fail($sformatf("%0d punts arrived, expected %0d", punts, count));
    end
  endtask

  task automatic wait_descriptor(input int s, input int count);
    for (int c = 0; c < 400 && descriptors[s] < count; c++) begin
      @(posedge clk);
    end
    if (descriptors[s] < count) begin
      fail($sformatf("slice %0d sent %0d descriptors, expected %0d", s, descriptors[s], count));
    end
  endtask

  // entry images
  localparam logic [31:0] SOURCE = 32'h0A01_0203;
  localparam logic [31:0] GROUP = 32'hEF01_0101;
  localparam logic [7:0]  SG_SET = 8'hE4;
  localparam logic [11:0] SG_IIF = 12'h021;
  localparam logic [11:0] RANGE_IIF = 12'h033;
  localparam logic [7:0]  HEAD = 8'd5;

  function automatic logic [127:0] sg_image;
    logic [127:0] image = '0;
    image[31:0] = GROUP;
    image[63:32] = SOURCE;
    image[64] = 1'b1;
    image[84:73] = SG_IIF;
    image[94:87] = HEAD;
    return image;
  endfunction

  function automatic logic [127:0] oif_image;
    logic [127:0] image = '0;
    image[11:0] = 12'h101;
    image[23:12] = 12'h102;
    image[63:60] = 4'd2;
    image[108] = 1'b1;
    return image;
  endfunction

  // 239.0.0.0/8 with the assert flag, so a request from an unknown source that fails RPF is punted.
  function automatic logic [127:0] range_image;
    logic [127:0] image = '0;
    image[0] = 1'b1;
    image[40:9] = 32'hEF00_0000;
    image[46:41] = 6'd8;
    image[58:47] = RANGE_IIF;
    image[59] = 1'b1;
    image[68:61] = HEAD;
    return image;
  endfunction

  // sequence
  logic [31:0] value;
  logic        error;

  initial begin
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    req_valid = '0;
    req_vrf = '0;
    req_source = '0;
    req_group = '0;
    req_iif = '0;
    req_handle = '0;
    req_class = '0;
    req_direct = '0;
    req_dr = '0;
    desc_credit = '0;
    punt_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // reset
    repeat (4) @(posedge apb_pclk);
    @(negedge clk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    checking = 1;

    // The core reports not ready with pslverr until every slice has cleared its tables.
    value = '0;
    for (int tries = 0; tries < 200 && !value[0]; tries++) begin
      apb_access(1'b0, STATUS, 32'd0, value, error);
      if (error !== 1'b0) begin
        value = '0;
      end
    end
    if (!value[0]) begin
      fail("the core never reported ready");
    end
    expect_read(ID, 32'h4B4D_4301);
    while (req_ready !== 8'hFF) begin
      @(negedge clk);
    end

    // Lookups and a punt ahead of every range and bucket write
    for (int s = 0; s < 8; s++) begin
      set_request(s, 32'h0B00_0000 + s, 32'hEF02_0000 + s, 12'h010, 1'b0, 24'h100 + 24'(s));
    end
    send(8'hFF);
    set_request(2, 32'h0C00_0002, 32'hEF03_0002, 12'h010, 1'b1, 24'h200);
    send(8'h04);
    wait_punts(1);
    if (last_punt_reason !== 1'b1 || last_punt_slice !== 3'd2 || last_punt_handle !== 24'h200) begin
      fail($sformatf("first-hop miss punt: reason %b slice %0d handle 0x%06h", last_punt_reason,
                     last_punt_slice, last_punt_handle));
    end
    wait_cycles(20);
    expect_read(COUNTERS + 12'(4 * LOOKUPS), 32'd1);
    expect_read(COUNTERS + 12'(4 * DROPS), 32'd1);
    expect_read(COUNTERS + 12'h080 + 12'(4 * REGISTERS), 32'd1);
    expect_read(PUNT_PASSED, 32'd1);

    // tables and bucket
    table_command(OP_WRITE, TABLE_OIF, HEAD, 3'd0, oif_image());
    table_command(OP_WRITE, TABLE_SG_WAY0, SG_SET, 3'd0, sg_image());
    table_command(OP_WRITE, TABLE_RANGE, 8'd0, 3'd0, range_image());
    apb_write(ASSERT_RATE, 32'h0_8000);

    // forward through the (S,G) entry
    while (req_ready[0] !== 1'b1) begin
      @(negedge clk);
    end
    set_request(0, SOURCE, GROUP, SG_IIF, 1'b0, 24'hABCDE0);
    send(8'h01);
    wait_descriptor(0, 1);
    if (last_desc_handle[0] !== 24'hABCDE0 || last_desc_first[0] !== 1'b1 || last_desc_last[0] !== 1'b1) begin
      fail($sformatf("descriptor: handle 0x%06h first %b last %b", last_desc_handle[0], last_desc_first[0],
                     last_desc_last[0]));
    end

    // assert punt through the range entry
    set_request(5, 32'h0D00_0005, 32'hEF09_0909, 12'h044, 1'b0, 24'h300);
    send(8'h20);
    wait_punts(2);
    if (last_punt_reason !== 1'b0 || last_punt_slice !== 3'd5 || last_punt_handle !== 24'h300) begin
      fail($sformatf("assert punt: reason %b slice %0d handle 0x%06h", last_punt_reason, last_punt_slice,
                     last_punt_handle));
    end

    // read back the entry and its hit bit
    table_command(OP_READ, TABLE_SG_WAY0, SG_SET, 3'd0, '0);
    for (int w = 0; w < 4; w++) begin
      expect_read(RDATA0 + 12'(4 * w), sg_image() >> (32 * w));
    end
    table_command(OP_READ, TABLE_HIT, 8'(SG_SET / 32), 3'd0, '0);
    expect_read(RDATA0, 32'd1 << (SG_SET % 32));

    wait_cycles(50);
    if (unknowns != 0) begin
      $display("FOUR_STATE FAIL: %0d unknown output bits, %0d other errors", unknowns, errors);
    end else if (errors != 0) begin
      $display("FOUR_STATE FAIL: %0d errors", errors);
    end else begin
      $display("FOUR_STATE PASS: %0t ps, %0d punts, %0d descriptors on slice 0", $time, punts, descriptors[0]);
    end
    $finish;
  end

  // watchdog
  initial begin
    #200_000_000;
    $display("FOUR_STATE FAIL: watchdog at %0t ps, %0d unknown output bits, %0d errors", $time, unknowns, errors);
    $finish;
  end

endmodule

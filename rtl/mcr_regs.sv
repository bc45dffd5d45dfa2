// Core-side registers: one access at a time from the crossing, answered on op_done.
// Register accesses answer in the next cycle. A COMMAND or FENCE write sends one table command down the
// spine, and a slice counter access goes down the counter bus. Both answer after COMMAND_WAIT cycles,
// which cover the 4 stages to the farthest column, its 8 cycles to complete, the 4 stages back and the
// capture. Configuration registers and counters sit behind clock gates whose enables include the reset.
module mcr_regs #(
  parameter int RANGE_ENTRIES = 21
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         op_valid,
  input  logic         op_write,
  input  logic [9:0]   op_address,
  input  logic [31:0]  op_wdata,
  output logic         op_done,
  output logic         op_error,
  output logic [31:0]  op_rdata,
  input  logic         core_ready,
  input  logic [7:0]   fence_done,
  output logic         command_valid,
  output logic [1:0]   command_op,
  output logic [2:0]   command_table,
  output logic [7:0]   command_index,
  output logic [2:0]   command_slice,
  output logic [127:0] command_wdata,
  input  logic         read_valid,
  input  logic [127:0] read_data,
  output logic         counter_valid,
  output logic         counter_clear,
  output logic [2:0]   counter_slice,
  output logic [3:0]   counter_index,
  input  logic         counter_read_valid,
  input  logic [31:0]  counter_read_data,
  output logic [16:0]  assert_rate,
  output logic [15:0]  assert_depth,
  output logic [16:0]  register_rate,
  output logic [15:0]  register_depth,
  input  logic         punt_passed,
  input  logic         bucket_drop_assert,
  input  logic         bucket_drop_register
);

  localparam logic [31:0] BLOCK_ID = 32'h4B4D_4301;
  localparam int HIT_GROUP_LAST = (768 + RANGE_ENTRIES - 1) / 32;
  localparam logic [4:0] COMMAND_WAIT = 5'd20;

  // word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_FENCE = 10'h002;
  localparam logic [9:0] ADDRESS_DATA0 = 10'h004;
  localparam logic [9:0] ADDRESS_DATA1 = 10'h005;
  localparam logic [9:0] ADDRESS_DATA2 = 10'h006;
  localparam logic [9:0] ADDRESS_DATA3 = 10'h007;
  localparam logic [9:0] ADDRESS_COMMAND = 10'h008;
  localparam logic [9:0] ADDRESS_RDATA0 = 10'h00C;
  localparam logic [9:0] ADDRESS_RDATA1 = 10'h00D;
  localparam logic [9:0] ADDRESS_RDATA2 = 10'h00E;
  localparam logic [9:0] ADDRESS_RDATA3 = 10'h00F;
  localparam logic [9:0] ADDRESS_ASSERT_RATE = 10'h010;
  localparam logic [9:0] ADDRESS_ASSERT_DEPTH = 10'h011;
  localparam logic [9:0] ADDRESS_REGISTER_RATE = 10'h012;
  localparam logic [9:0] ADDRESS_REGISTER_DEPTH = 10'h013;
  localparam logic [9:0] ADDRESS_PUNT_PASSED = 10'h014;
  localparam logic [9:0] ADDRESS_BUCKET_DROP_A = 10'h015;
  localparam logic [9:0] ADDRESS_BUCKET_DROP_R = 10'h016;
  localparam logic [9:0] ADDRESS_COUNTERS = 10'h040;

  logic [3:0][31:0] data;
  logic [3:0][31:0] rdata;
  logic             rdata_clock;
  logic [1:0][16:0] rate;
  logic [1:0][15:0] depth;
  logic [2:0]       head_event;
  logic [2:0][31:0] head_count;

  logic        write_access;
  logic [6:0]  counter_offset;
  logic        counter_address;
  logic [1:0]  field_op;
  logic [2:0]  field_table;
  logic [7:0]  field_index;
  logic        index_in_range;
  logic        command_allowed;
  logic        fence_allowed;
  logic        listed;
  logic        read_only;
  logic [31:0] read_value;
  logic        long_access;
  logic        access_error;

  logic        busy;
  logic [4:0]  wait_count;
  logic        reply;
  logic        reply_error;
  logic [31:0] reply_rdata;

  assign write_access = op_valid & op_write;

  // slice counters at 0x100 + 0x40 slice + 4 k
  assign counter_offset = op_address[6:0] - ADDRESS_COUNTERS[6:0];
  assign counter_address = (op_address[9:8] == 2'b00) & (op_address[7:6] != 2'b00) & (op_address[7:6] != 2'b11) & (counter_offset[3:0] < 4'd9);

  // COMMAND fields
  assign field_table = op_wdata[2:0];
  assign field_op = op_wdata[4:3];
  assign field_index = op_wdata[15:8];

  always_comb begin
    case (field_table)
      3'd4: index_in_range = 32'(field_index) < RANGE_ENTRIES;
      3'd5: index_in_range = 32'(field_index) <= HIT_GROUP_LAST;
      3'd6: index_in_range = 1'b0;
      3'd7: index_in_range = 1'b0;
      default: index_in_range = 1'b1;
    endcase
  end

  always_comb begin
    case (field_op)
      2'd0: command_allowed = index_in_range & (field_table != 3'd5);
      2'd1: command_allowed = index_in_range;
      2'd2: command_allowed = index_in_range & (field_table == 3'd5);
      default: command_allowed = 1'b0;
    endcase
  end

  // read values
  always_comb begin
    listed = 1'b1;
    read_only = 1'b0;
    read_value = 32'd0;
    case (op_address)
      ADDRESS_ID: begin
        read_only = 1'b1;
        read_value = BLOCK_ID;
      end
      ADDRESS_STATUS: begin
        read_only = 1'b1;
        read_value = {16'd0, fence_done, 6'd0, !(&fence_done), core_ready};
      end
      ADDRESS_FENCE: read_value = 32'd0;
      ADDRESS_DATA0: read_value = data[0];
      ADDRESS_DATA1: read_value = data[1];
      ADDRESS_DATA2: read_value = data[2];
      ADDRESS_DATA3: read_value = data[3];
      ADDRESS_COMMAND: read_value = 32'd0;
      ADDRESS_RDATA0: begin
        read_only = 1'b1;
        read_value = rdata[0];
      end
      ADDRESS_RDATA1: begin
        read_only = 1'b1;
        read_value = rdata[1];
      end
      ADDRESS_RDATA2: begin
        read_only = 1'b1;
        read_value = rdata[2];
      end
      ADDRESS_RDATA3: begin
        read_only = 1'b1;
        read_value = rdata[3];
      end
      ADDRESS_ASSERT_RATE: read_value = {15'd0, assert_rate};
      ADDRESS_ASSERT_DEPTH: read_value = {16'd0, assert_depth};
      ADDRESS_REGISTER_RATE: read_value = {15'd0, register_rate};
      ADDRESS_REGISTER_DEPTH: read_value = {16'd0, register_depth};
      ADDRESS_PUNT_PASSED: read_value = head_count[0];
      ADDRESS_BUCKET_DROP_A: read_value = head_count[1];
      ADDRESS_BUCKET_DROP_R: read_value = head_count[2];
      default: listed = counter_address;
    endcase
  end

  // kind of access
  // A fence while another is pending would report done before its own jobs end, so it is refused.
  assign fence_allowed = &fence_done;
  assign long_access = counter_address | (op_write & (op_address == ADDRESS_FENCE) & fence_allowed) | (op_write & (op_address == ADDRESS_COMMAND) & command_allowed);
  assign access_error = !listed | (op_write & read_only) | (op_write & (op_address == ADDRESS_COMMAND) & !command_allowed) | (op_write & (op_address == ADDRESS_FENCE) & !fence_allowed);

  // reply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      wait_count <= 5'd0;
      reply <= 1'b0;
    end else begin
      reply <= 1'b0;
      if (op_valid && long_access) begin
        busy <= 1'b1;
        wait_count <= COMMAND_WAIT;
      end else if (op_valid) begin
        reply <= 1'b1;
      end else if (busy) begin
        wait_count <= wait_count - 5'd1;
        if (wait_count == 5'd1) begin
          busy <= 1'b0;
          reply <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      reply_error <= access_error;
      reply_rdata <= (long_access | access_error) ? 32'd0 : read_value;
    end else if (counter_read_valid) begin
      reply_rdata <= counter_read_data;
    end
  end

  // Commands must reach the slices at least 16 cycles apart. No access starts while a command is
  // outstanding, and a command stays outstanding for COMMAND_WAIT (20) cycles after it is sent.
  command_spacing: assert property (@(posedge clk) disable iff (!rst_n) !(op_valid && busy));

  assign op_done = reply;
  assign op_error = reply_error;
  assign op_rdata = reply_rdata;

  // table commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= write_access & (((op_address == ADDRESS_FENCE) & fence_allowed) | ((op_address == ADDRESS_COMMAND) & command_allowed));
    end
  end

  always_ff @(posedge clk) begin
    if (write_access && (op_address == ADDRESS_FENCE)) begin
      command_op <= 2'd3;
      command_table <= 3'd0;
      command_index <= 8'd0;
      command_slice <= 3'd0;
    end else if (write_access && (op_address == ADDRESS_COMMAND)) begin
      command_op <= field_op;
      command_table <= field_table;
      command_index <= field_index;
      command_slice <= op_wdata[18:16];
    end
  end

  assign command_wdata = data;

  // slice counter access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_valid <= 1'b0;
    end else begin
      counter_valid <= op_valid & counter_address;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid && counter_address) begin
      counter_clear <= op_write;
      counter_slice <= counter_offset[6:4];
      counter_index <= counter_offset[3:0];
    end
  end

  // DATA0 to DATA3
  for (genvar word = 0; word < 4; word++) begin : g_data
    logic        data_clock;
    logic [31:0] value;

    mcr_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n | (write_access & (op_address == ADDRESS_DATA0 + 10'(word)))),
      .scan_en   (scan_en),
      .gated_clk (data_clock)
    );

    always_ff @(posedge data_clock) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else begin
        value <= op_wdata;
      end
    end

    assign data[word] = value;
  end

  // RDATA0 to RDATA3
  mcr_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (!rst_n | read_valid),
    .scan_en   (scan_en),
    .gated_clk (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (!rst_n) begin
      rdata <= 128'd0;
    end else begin
      rdata <= read_data;
    end
  end

  // bucket rates and depths, assert then register
  for (genvar reason = 0; reason < 2; reason++) begin : g_bucket
    logic        rate_clock;
    logic        depth_clock;
    logic [16:0] rate_value;
    logic [15:0] depth_value;

    mcr_clock_gate u_rate_gate (
      .clk       (clk),
      .enable    (!rst_n | (write_access & (op_address == ADDRESS_ASSERT_RATE + 10'(2 * reason)))),
      .scan_en   (scan_en),
      .gated_clk (rate_clock)
    );

    always_ff @(posedge rate_clock) begin
      if (!rst_n) begin
        rate_value <= 17'h1_0000;
      end else begin
        rate_value <= op_wdata[16:0];
      end
    end

    mcr_clock_gate u_depth_gate (
      .clk       (clk),
      .enable    (!rst_n | (write_access & (op_address == ADDRESS_ASSERT_DEPTH + 10'(2 * reason)))),
      .scan_en   (scan_en),
      .gated_clk (depth_clock)
    );

    always_ff @(posedge depth_clock) begin
      if (!rst_n) begin
        depth_value <= 16'd16;
      end else begin
        depth_value <= op_wdata[15:0];
      end
    end

    assign rate[reason] = rate_value;
    assign depth[reason] = depth_value;
  end

  assign assert_rate = rate[0];
  assign register_rate = rate[1];
  assign assert_depth = depth[0];
  assign register_depth = depth[1];

  // PUNT_PASSED, BUCKET_DROP_A, BUCKET_DROP_R
  // An event in the cycle of a clearing write is counted, so the count reads 1.
  always_ff @(posedge clk) begin
    head_event <= {bucket_drop_register, bucket_drop_assert, punt_passed};
  end

  for (genvar counter = 0; counter < 3; counter++) begin : g_head_counter
    logic        clear;
    logic        counter_clock;
    logic [31:0] count;

    assign clear = write_access & (op_address == ADDRESS_PUNT_PASSED + 10'(counter));

    mcr_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n | clear | head_event[counter]),
      .scan_en   (scan_en),
      .gated_clk (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_n) begin
        count <= 32'd0;
      end else if (clear) begin
        count <= {31'd0, head_event[counter]};
      end else begin
        count <= count + 32'd1;
      end
    end

    assign head_count[counter] = count;
  end

endmodule

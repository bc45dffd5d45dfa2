// Spine pipeline between the registers at the west end and the four columns of slices.
// Table commands and counter accesses move east one column a cycle, and each column's stage drives the
// slice below and the slice above it. Read data, counter values and the slices' status move back west
// the same way, merged per column by OR, since a slice or counter block that is not selected returns
// zeros.
module mcr_broadcast (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 command_valid,
  input  logic [1:0]           command_op,
  input  logic [2:0]           command_table,
  input  logic [7:0]           command_index,
  input  logic [2:0]           command_slice,
  input  logic [127:0]         command_wdata,
  output logic                 read_valid,
  output logic [127:0]         read_data,
  input  logic                 counter_valid,
  input  logic                 counter_clear,
  input  logic [2:0]           counter_slice,
  input  logic [3:0]           counter_index,
  output logic                 counter_read_valid,
  output logic [31:0]          counter_read_data,
  output logic [7:0]           fence_done,
  output logic                 init_done,
  output logic [3:0]           column_valid,
  output logic [3:0][1:0]      column_op,
  output logic [3:0][2:0]      column_table,
  output logic [3:0][7:0]      column_index,
  output logic [3:0][127:0]    column_wdata,
  output logic [7:0]           slice_select,
  input  logic [7:0]           slice_rvalid,
  input  logic [7:0][127:0]    slice_rdata,
  input  logic [7:0]           slice_init_done,
  input  logic [7:0]           slice_fence_done,
  output logic [3:0]           column_counter_valid,
  output logic [3:0]           column_counter_clear,
  output logic [3:0][2:0]      column_counter_slice,
  output logic [3:0][3:0]      column_counter_index,
  input  logic [7:0]           counter_rvalid,
  input  logic [7:0][31:0]     counter_rdata
);

  logic [2:0][2:0]   column_slice;
  logic [3:0]        return_valid;
  logic [3:0][127:0] return_data;
  logic [3:0]        counter_return_valid;
  logic [3:0]        init_return;
  logic [3:0][7:0]   fence_return;

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic         upstream_valid;
    logic [1:0]   upstream_op;
    logic [2:0]   upstream_table;
    logic [7:0]   upstream_index;
    logic [2:0]   upstream_slice;
    logic [127:0] upstream_wdata;
    logic         upstream_counter_valid;
    logic         upstream_counter_clear;
    logic [2:0]   upstream_counter_slice;
    logic [3:0]   upstream_counter_index;
    logic         downstream_valid;
    logic [127:0] downstream_data;
    logic         downstream_counter_valid;
    logic         downstream_init;
    logic [7:0]   downstream_fence;
    logic [7:0]   fence_next;

    // from the west
    if (column == 0) begin : g_head
      assign upstream_valid = command_valid;
      assign upstream_op = command_op;
      assign upstream_table = command_table;
      assign upstream_index = command_index;
      assign upstream_slice = command_slice;
      assign upstream_wdata = command_wdata;
      assign upstream_counter_valid = counter_valid;
      assign upstream_counter_clear = counter_clear;
      assign upstream_counter_slice = counter_slice;
      assign upstream_counter_index = counter_index;
    end else begin : g_chain
      assign upstream_valid = column_valid[column-1];
      assign upstream_op = column_op[column-1];
      assign upstream_table = column_table[column-1];
      assign upstream_index = column_index[column-1];
      assign upstream_slice = column_slice[column-1];
      assign upstream_wdata = column_wdata[column-1];
      assign upstream_counter_valid = column_counter_valid[column-1];
      assign upstream_counter_clear = column_counter_clear[column-1];
      assign upstream_counter_slice = column_counter_slice[column-1];
      assign upstream_counter_index = column_counter_index[column-1];
    end

    // from the east
    if (column == 3) begin : g_tail
      assign downstream_valid = 1'b0;
      assign downstream_data = 128'd0;
      assign downstream_counter_valid = 1'b0;
      assign downstream_init = 1'b1;
      assign downstream_fence = 8'd0;
    end else begin : g_link
      assign downstream_valid = return_valid[column+1];
      assign downstream_data = return_data[column+1];
      assign downstream_counter_valid = counter_return_valid[column+1];
      assign downstream_init = init_return[column+1];
      assign downstream_fence = fence_return[column+1];
    end

    // eastward stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[column] <= 1'b0;
        column_counter_valid[column] <= 1'b0;
      end else begin
        column_valid[column] <= upstream_valid;
        column_counter_valid[column] <= upstream_counter_valid;
      end
    end

    always_ff @(posedge clk) begin
      column_op[column] <= upstream_op;
      column_table[column] <= upstream_table;
      column_index[column] <= upstream_index;
      column_wdata[column] <= upstream_wdata;
      column_counter_clear[column] <= upstream_counter_clear;
      column_counter_slice[column] <= upstream_counter_slice;
      column_counter_index[column] <= upstream_counter_index;
      slice_select[column] <= upstream_slice == 3'(column);
      slice_select[column+4] <= upstream_slice == 3'(column + 4);
    end

    if (column < 3) begin : g_slice_field
      always_ff @(posedge clk) begin
        column_slice[column] <= upstream_slice;
      end
    end

    // westward stage
    localparam logic [7:0] OWN_SLICES = 8'b0001_0001 << column;

    assign fence_next = (slice_fence_done & OWN_SLICES) | (downstream_fence & ~OWN_SLICES);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        return_valid[column] <= 1'b0;
        counter_return_valid[column] <= 1'b0;
        init_return[column] <= 1'b0;
        fence_return[column] <= 8'd0;
      end else begin
        return_valid[column] <= slice_rvalid[column] | slice_rvalid[column+4] | downstream_valid;
        counter_return_valid[column] <= counter_rvalid[column] | counter_rvalid[column+4] | downstream_counter_valid;
        init_return[column] <= slice_init_done[column] & slice_init_done[column+4] & downstream_init;
        fence_return[column] <= fence_next;
      end
    end

    // Counter values share the read data register, in [31:0], since one access is out at a time.
    always_ff @(posedge clk) begin
      return_data[column] <= slice_rdata[column] | slice_rdata[column+4] | {96'd0, counter_rdata[column] | counter_rdata[column+4]} | downstream_data;
    end
  end

  assign read_valid = return_valid[0];
  assign read_data = return_data[0];
  assign counter_read_valid = counter_return_valid[0];
  assign counter_read_data = return_data[0][31:0];
  assign init_done = init_return[0];
  assign fence_done = fence_return[0];

endmodule

// Table commands of the slice, the clear after reset, the walk fence and the request-ready register.
// A command is registered at the tbl pins. A write or read of an (S,G) way or the (*,G) table then
// lowers req_ready for one cycle, so that the cycle after it is free of lookups and becomes the
// command's macro cycle. Range and hit-bit commands act on flops in the cycle after arrival, and OIF
// commands are handed to the walker. After reset the clear walks all 256 words of every macro with
// req_ready low.
module mcr_table_port (
  input  logic         clk,
  input  logic         rst_n,

  // Spine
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

  // Acceptance
  input  logic         almost_full,
  output logic         req_ready,

  // Lookup macros
  input  logic         lookup_valid,
  input  logic [7:0]   way0_set,
  input  logic [7:0]   way1_set,
  input  logic [7:0]   star_index,
  output logic         way0_enable,
  output logic         way0_write,
  output logic [7:0]   way0_address,
  output logic         way1_enable,
  output logic         way1_write,
  output logic [7:0]   way1_address,
  output logic         star_enable,
  output logic         star_write,
  output logic [7:0]   star_address,
  output logic [63:0]  write_low,
  output logic [63:0]  write_high,
  input  logic [63:0]  way0_read_key,
  input  logic [63:0]  way0_read_data,
  input  logic [63:0]  way1_read_key,
  input  logic [63:0]  way1_read_data,
  input  logic [63:0]  star_read_entry,

  // Range entries and hit bits
  output logic [24:0]  command_select,
  output logic [68:0]  command_image,
  output logic         range_write,
  input  logic [68:0]  range_read_image,
  output logic         hit_clear,
  input  logic [31:0]  hit_read_bits,

  // OIF commands and the clear, to the walker
  output logic         oif_cmd_valid,
  output logic         oif_cmd_write,
  output logic [7:0]   oif_cmd_index,
  output logic [127:0] oif_cmd_wdata,
  input  logic         oif_cmd_accept,
  input  logic         oif_read_valid,
  input  logic [127:0] oif_read_data,
  output logic         clear_active,
  output logic [7:0]   clear_index,

  // Fence
  output logic         fence_tag,
  input  logic         stage_old,
  input  logic         job_push_valid,
  input  logic         job_push_tag,
  input  logic         list_done_valid,
  input  logic         list_done_tag
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_FENCE = 2'd3;

  localparam logic [2:0] TABLE_WAY0 = 3'd0;
  localparam logic [2:0] TABLE_WAY1 = 3'd1;
  localparam logic [2:0] TABLE_STAR = 3'd2;
  localparam logic [2:0] TABLE_OIF = 3'd3;
  localparam logic [2:0] TABLE_RANGE = 3'd4;
  localparam logic [2:0] TABLE_HITS = 3'd5;

  logic         command_valid;
  logic         command_sel;
  logic [1:0]   command_op;
  logic [2:0]   command_table;
  logic [7:0]   command_index;
  logic [127:0] command_wdata;

  logic         command_write;
  logic         command_read;
  logic         lookup_table;
  logic         macro_start;
  logic         macro_wait;
  logic         macro_cycle;
  logic         macro_capture;
  logic         flop_read;
  logic         oif_arrive;
  logic         oif_read_wait;

  logic         way0_command;
  logic         way1_command;
  logic         star_command;
  logic         clear_last;

  logic [127:0] macro_image;
  logic [127:0] flop_image;
  logic         read_done;

  logic         fence_pending;
  logic         fence_arrive;
  logic         fence_clear;
  logic [4:0]   old_outstanding;
  logic         old_push;

  // Command register; range entries and hit-bit groups take the index decoded at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= tbl_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_valid) begin
      command_sel <= tbl_sel;
      command_op <= tbl_op;
      command_table <= tbl_table;
      command_index <= tbl_index;
      command_select <= tbl_index[7:5] == 3'd0 ? 25'(32'd1 << tbl_index[4:0]) : 25'd0;
      command_wdata <= tbl_wdata;
    end
  end

  assign command_write = command_op == OP_WRITE;
  assign command_read = command_op == OP_READ && command_sel;
  assign lookup_table = command_table == TABLE_WAY0 || command_table == TABLE_WAY1 || command_table == TABLE_STAR;

  // Lookup-table commands: blocked request cycle, then macro cycle
  assign macro_start = command_valid && lookup_table && (command_write || command_read);

  // The macro-cycle flags are decoded a cycle early so that only a register reaches the address select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_wait <= 1'b0;
      way0_command <= 1'b0;
      way1_command <= 1'b0;
      star_command <= 1'b0;
      macro_capture <= 1'b0;
    end else begin
      macro_wait <= macro_start;
      way0_command <= macro_wait && command_table == TABLE_WAY0;
      way1_command <= macro_wait && command_table == TABLE_WAY1;
      star_command <= macro_wait && command_table == TABLE_STAR;
      macro_capture <= macro_cycle && command_read;
    end
  end

  assign macro_cycle = way0_command || way1_command || star_command;

  // Clear after reset
  assign clear_last = clear_index == 8'hFF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_index <= 8'd0;
    end else if (clear_active) begin
      clear_active <= !clear_last;
      clear_index <= clear_index + 8'd1;
    end
  end

  assign tbl_init_done = !clear_active;

  // Request ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !(clear_active && !clear_last) && !macro_start && !almost_full;
    end
  end

  // Macro address and enables: clear, then command, then lookup
  assign way0_enable = clear_active || way0_command || lookup_valid;
  assign way0_write = clear_active || (way0_command && command_write);
  assign way0_address = clear_active ? clear_index : way0_command ? command_index : way0_set;

  assign way1_enable = clear_active || way1_command || lookup_valid;
  assign way1_write = clear_active || (way1_command && command_write);
  assign way1_address = clear_active ? clear_index : way1_command ? command_index : way1_set;

  assign star_enable = clear_active || star_command || lookup_valid;
  assign star_write = clear_active || (star_command && command_write);
  assign star_address = clear_active ? clear_index : star_command ? command_index : star_index;

  assign write_low = clear_active ? 64'd0 : command_wdata[63:0];
  assign write_high = clear_active ? 64'd0 : command_wdata[127:64];

  // Range and hit-bit commands
  assign range_write = command_valid && command_write && command_table == TABLE_RANGE;
  assign hit_clear = command_valid && command_op == OP_CLEAR && command_sel && command_table == TABLE_HITS;
  assign flop_read = command_valid && command_read && (command_table == TABLE_RANGE || command_table == TABLE_HITS);

  // OIF commands, held until the walker takes the slot
  assign oif_arrive = tbl_valid && tbl_table == TABLE_OIF && (tbl_op == OP_WRITE || (tbl_op == OP_READ && tbl_sel));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oif_cmd_valid <= 1'b0;
      oif_read_wait <= 1'b0;
    end else begin
      oif_cmd_valid <= oif_arrive || (oif_cmd_valid && !oif_cmd_accept);
      oif_read_wait <= (oif_cmd_valid && oif_cmd_accept && !oif_cmd_write) || (oif_read_wait && !oif_read_valid);
    end
  end

  assign oif_cmd_write = command_write;
  assign oif_cmd_index = command_index;
  assign oif_cmd_wdata = command_wdata;
  assign command_image = command_wdata[68:0];

  // Read return
  always_comb begin
    case (command_table)
      TABLE_WAY0: macro_image = {way0_read_data, way0_read_key};
      TABLE_WAY1: macro_image = {way1_read_data, way1_read_key};
      default: macro_image = {64'd0, star_read_entry};
    endcase
  end

  assign flop_image = command_table == TABLE_RANGE ? 128'(range_read_image) : 128'(hit_read_bits);
  assign read_done = macro_capture || flop_read || (oif_read_wait && oif_read_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_rvalid <= 1'b0;
      tbl_rdata <= '0;
    end else begin
      tbl_rvalid <= read_done;
      if (macro_capture) begin
        tbl_rdata <= macro_image;
      end else if (flop_read) begin
        tbl_rdata <= flop_image;
      end else if (oif_read_wait && oif_read_valid) begin
        tbl_rdata <= oif_read_data;
      end else begin
        tbl_rdata <= '0;
      end
    end
  end

  // Fence: outstanding forward jobs by tag, from the job register to the last descriptor
  for (genvar t = 0; t < 2; t++) begin : g_tag
    logic count_up;
    logic count_down;
    logic [4:0] outstanding;

    assign count_up = job_push_valid && job_push_tag == 1'(t);
    assign count_down = list_done_valid && list_done_tag == 1'(t);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding <= 5'd0;
      end else if (count_up && !count_down) begin
        outstanding <= outstanding + 5'd1;
      end else if (count_down && !count_up) begin
        outstanding <= outstanding - 5'd1;
      end
    end

    no_underflow: assert property (@(posedge clk) disable iff (!rst_n) !(count_down && !count_up && outstanding == 5'd0));
    no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(count_up && !count_down && outstanding == 5'd31));
  end

  assign fence_arrive = tbl_valid && tbl_op == OP_FENCE;
  assign old_outstanding = fence_tag ? g_tag[0].outstanding : g_tag[1].outstanding;
  assign old_push = job_push_valid && job_push_tag != fence_tag;
  assign fence_clear = !stage_old && old_outstanding == 5'd0 && !old_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_pending <= 1'b0;
      fence_tag <= 1'b0;
    end else if (!fence_pending) begin
      fence_pending <= fence_arrive;
      fence_tag <= fence_tag ^ fence_arrive;
    end else if (fence_clear) begin
      fence_pending <= 1'b0;
    end
  end

  assign tbl_fence_done = !fence_pending;

  // Command spacing and macro sharing
  one_command_at_a_time: assert property (@(posedge clk) disable iff (!rst_n)
    !(tbl_valid && (command_valid || macro_wait || macro_cycle || macro_capture || oif_cmd_valid || oif_read_wait)));
  no_command_in_clear: assert property (@(posedge clk) disable iff (!rst_n) !(tbl_valid && clear_active));
  macro_cycle_free: assert property (@(posedge clk) disable iff (!rst_n) !(lookup_valid && macro_cycle));

endmodule

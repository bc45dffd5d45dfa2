// The OIF list walker has two list contexts that share the low and high OIF macros, one access a cycle.
// The slot goes to a table command first, then to a list that lost its previous slot, then to the first
// block of a new job, then to a list whose next pointer has just returned, and every read spends a credit.
// A block returns in the cycle after its read and loads the context's next pointer, so each context reads
// every other cycle and the two together can fill every slot.
module mcr_oif_walker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_valid,
  input  logic [7:0]   job_head,
  input  logic [23:0]  job_handle,
  input  logic [1:0]   job_class,
  input  logic         job_tag,
  output logic         job_take,

  input  logic         oif_cmd_valid,
  input  logic         oif_cmd_write,
  input  logic [7:0]   oif_cmd_index,
  input  logic [127:0] oif_cmd_wdata,
  output logic         oif_cmd_accept,
  output logic         oif_read_valid,
  output logic [127:0] oif_read_data,

  input  logic         clear_active,
  input  logic [7:0]   clear_index,

  input  logic         credit_available,
  output logic         credit_take,

  output logic         block_valid,
  output logic         block_first,
  output logic         block_last,
  output logic [3:0]   block_count,
  output logic [95:0]  block_oif,
  output logic [23:0]  block_handle,
  output logic [1:0]   block_class,
  output logic         block_tag,

  output logic         evt_list_cut
);

  // Context state
  logic [1:0]  busy;
  logic [1:0]  due;
  logic [1:0]  held;
  logic [7:0]  pointer [2];
  logic [7:0]  blocks [2];
  logic [23:0] handle [2];
  logic [1:0]  traffic_class [2];
  logic [1:0]  tag;
  logic        last_issued;

  // Read in flight
  logic        pending;
  logic        pending_context;
  logic        pending_first;
  logic        pending_forced;
  logic        table_read_pending;

  // Macro pins
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] low_write_data;
  logic [63:0] high_write_data;
  logic [63:0] low_read_data;
  logic [63:0] high_read_data;

  // Slot arbitration
  logic        slot_open;
  logic        read_allowed;
  logic        held_any;
  logic [1:0]  held_pick;
  logic [1:0]  due_pick;
  logic [1:0]  new_pick;
  logic        job_ready;
  logic        take_held;
  logic        take_new;
  logic        take_due;
  logic [1:0]  issue_run;
  logic [1:0]  issue_new;
  logic [1:0]  issue;
  logic [1:0]  cut_due;

  // Address select
  logic        run_context;
  logic        run_slot;
  logic [7:0]  run_pointer;
  logic [7:0]  other_address;

  // Block return
  logic        block_end;
  logic [1:0]  returned;

  assign slot_open = !clear_active && !oif_cmd_valid;
  assign read_allowed = slot_open && credit_available;
  assign held_any = held[0] || held[1];

  // With both contexts holding, the one that issued longer ago goes first.
  assign held_pick[0] = held[0] && (!held[1] || last_issued);
  assign held_pick[1] = held[1] && (!held[0] || !last_issued);

  assign due_pick[0] = due[0];
  assign due_pick[1] = due[1] && !due[0];
  assign new_pick[0] = !busy[0];
  assign new_pick[1] = !busy[1] && busy[0];
  assign job_ready = job_valid && !(busy[0] && busy[1]);

  assign take_held = read_allowed && held_any;
  assign take_new = read_allowed && !held_any && job_ready;
  assign take_due = read_allowed && !held_any && !job_ready;

  assign issue_run = ({2{take_held}} & held_pick) | ({2{take_due}} & due_pick);
  assign issue_new = {2{take_new}} & new_pick;
  assign issue = issue_run | issue_new;

  assign job_take = take_new;
  assign credit_take = issue[0] || issue[1];
  assign oif_cmd_accept = oif_cmd_valid && !clear_active;

  // Block 256 of a list
  assign cut_due[0] = blocks[0] == 8'd255;
  assign cut_due[1] = blocks[1] == 8'd255;

  // Macro controls
  assign macro_enable = clear_active || oif_cmd_valid || credit_take;
  assign macro_write = clear_active || (oif_cmd_valid && oif_cmd_write);
  assign low_write_data = oif_cmd_wdata[63:0] & {64{!clear_active}};
  assign high_write_data = oif_cmd_wdata[127:64] & {64{!clear_active}};

  // Next-pointer turn. These selects leave out the credit and the priority chain, which only reach the
  // enable, and are don't-care while the macros are idle. A held or due pointer then passes two
  // multiplexers to the address pins.
  assign run_context = held_any ? held_pick[1] : !due[0];
  assign run_pointer = run_context ? pointer[1] : pointer[0];
  assign run_slot = slot_open && (held_any || !job_ready);
  assign other_address = clear_active ? clear_index : (oif_cmd_valid ? oif_cmd_index : job_head);
  assign macro_address = run_slot ? run_pointer : other_address;

  // OIF macros
  mcr_sram_256x64 u_oif_low (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (low_write_data),
    .read_data  (low_read_data)
  );

  mcr_sram_256x64 u_oif_high (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (high_write_data),
    .read_data  (high_read_data)
  );

  // Table read return
  assign oif_read_valid = table_read_pending;
  assign oif_read_data = {high_read_data, low_read_data};

  // Returned block
  assign block_end = high_read_data[44] || pending_forced;
  assign block_valid = pending;
  assign block_first = pending_first;
  assign block_last = block_end;
  assign block_count = low_read_data[63:60];
  assign block_oif = {high_read_data[35:0], low_read_data[59:0]};
  assign block_handle = handle[pending_context];
  assign block_class = traffic_class[pending_context];
  assign block_tag = tag[pending_context];

  assign returned[0] = pending && !pending_context;
  assign returned[1] = pending && pending_context;

  // Issue record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_context <= 1'b0;
      pending_first <= 1'b0;
      pending_forced <= 1'b0;
      table_read_pending <= 1'b0;
      last_issued <= 1'b0;
      evt_list_cut <= 1'b0;
    end else begin
      pending <= credit_take;
      pending_context <= issue[1];
      pending_first <= take_new;
      pending_forced <= (issue_run[0] && cut_due[0]) || (issue_run[1] && cut_due[1]);
      table_read_pending <= oif_cmd_accept && !oif_cmd_write;
      if (credit_take) begin
        last_issued <= issue[1];
      end
      evt_list_cut <= pending && pending_forced && !high_read_data[44];
    end
  end

  // List contexts
  for (genvar c = 0; c < 2; c++) begin : g_context
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[c] <= 1'b0;
        due[c] <= 1'b0;
        held[c] <= 1'b0;
        blocks[c] <= 8'd0;
        tag[c] <= 1'b0;
      end else begin
        if (issue_new[c]) begin
          busy[c] <= 1'b1;
        end else if (returned[c] && block_end) begin
          busy[c] <= 1'b0;
        end

        if (returned[c]) begin
          due[c] <= !block_end;
        end else if (issue_run[c]) begin
          due[c] <= 1'b0;
        end

        held[c] <= due[c] && !issue_run[c];

        if (issue_new[c]) begin
          blocks[c] <= 8'd1;
        end else if (issue_run[c]) begin
          blocks[c] <= blocks[c] + 8'd1;
        end

        if (issue_new[c]) begin
          tag[c] <= job_tag;
        end
      end
    end

    // These go without reset, since they are loaded before any use.
    always_ff @(posedge clk) begin
      if (returned[c]) begin
        pointer[c] <= high_read_data[43:36];
      end
      if (issue_new[c]) begin
        handle[c] <= job_handle;
        traffic_class[c] <= job_class;
      end
    end
  end

  // Proof obligations
  always @(posedge clk) begin
    if (rst_n) begin
      issue_needs_credit: assert (!(credit_take && !credit_available));
      one_issue_per_slot: assert (!(issue[0] && issue[1]));
      slot_not_shared: assert (!((clear_active || oif_cmd_valid) && credit_take));
      running_list_busy: assert (!((due[0] && !busy[0]) || (due[1] && !busy[1])));
    end
  end

endmodule

// Event counters of one slice: nine 32-bit wrapping counts, read and cleared over the counter bus.
// The slice's event pulses are registered here before they count. Each counter has its own clock gate,
// opened by its event, its clear or the reset. An event in the cycle of a clear is counted, so the
// count reads 1. A read answers in the same cycle, and the spine registers the value.
module mcr_slice_counters #(
  parameter int SLICE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        evt_lookup,
  input  logic        evt_forward,
  input  logic        evt_assert,
  input  logic        evt_register,
  input  logic        evt_drop,
  input  logic [1:0]  evt_punt_drop,
  input  logic        evt_list_cut,
  input  logic        evt_credit_excess,
  input  logic        access_valid,
  input  logic        access_clear,
  input  logic [2:0]  access_slice,
  input  logic [3:0]  access_index,
  output logic        read_valid,
  output logic [31:0] read_data
);

  logic [8:0]       event_q;
  logic             selected;
  logic [8:0][31:0] count;
  logic [31:0]      read_word;

  always_ff @(posedge clk) begin
    event_q <= {evt_credit_excess, evt_list_cut, evt_punt_drop, evt_drop, evt_register, evt_assert, evt_forward, evt_lookup};
  end

  assign selected = access_valid & (access_slice == 3'(SLICE));

  // counters
  for (genvar k = 0; k < 9; k++) begin : g_counter
    logic        clear;
    logic        counter_clock;
    logic [31:0] value;

    assign clear = selected & access_clear & (access_index == 4'(k));

    mcr_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n | clear | event_q[k]),
      .scan_en   (scan_en),
      .gated_clk (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else if (clear) begin
        value <= {31'd0, event_q[k]};
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[k] = value;
  end

  // read
  always_comb begin
    read_word = 32'd0;
    if (access_index < 4'd9) begin
      read_word = count[access_index];
    end
  end

  // Zero unless selected, because the spine merges the slices' values by OR into its own register.
  assign read_valid = selected & !access_clear;
  assign read_data = read_valid ? read_word : 32'd0;

endmodule

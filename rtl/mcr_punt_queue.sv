// Four-entry punt queue. The head is entry 0, so the punt port comes straight from flops.
// A punt that finds all four entries taken is dropped and counted by its reason, and the
// queue never pushes back on the lookup pipeline.
module mcr_punt_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  input  logic        push_reason,
  input  logic [7:0]  push_vrf,
  input  logic [23:0] push_handle,
  input  logic [31:0] push_source,
  input  logic [27:0] push_group,

  output logic        punt_valid,
  input  logic        punt_ready,
  output logic        punt_reason,
  output logic [7:0]  punt_vrf,
  output logic [23:0] punt_handle,
  output logic [31:0] punt_source,
  output logic [27:0] punt_group,

  output logic [1:0]  evt_punt_drop
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 1 + 8 + 24 + 32 + 28;

  logic [DEPTH-1:0] valid;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] push_entry;
  logic             pop;
  logic             push;

  assign push_entry = {push_reason, push_vrf, push_handle, push_source, push_group};
  assign pop = valid[0] && punt_ready;
  assign push = push_valid && !valid[DEPTH-1];

  // Entries shift toward the head on a pop, and a push fills the lowest free entry after it.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic below;
    logic above;
    logic push_here;
    logic [WIDTH-1:0] shifted;

    if (i == 0) begin : g_head
      assign below = 1'b1;
    end else begin : g_lower
      assign below = valid[i-1];
    end

    if (i == DEPTH - 1) begin : g_tail
      assign above = 1'b0;
      assign shifted = entry[i];
    end else begin : g_upper
      assign above = valid[i+1];
      assign shifted = entry[i+1];
    end

    assign push_here = push && (pop ? valid[i] && !above : below && !valid[i]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else if (pop) begin
        valid[i] <= above || push_here;
      end else begin
        valid[i] <= valid[i] || push_here;
      end
    end

    always_ff @(posedge clk) begin
      if (push_here) begin
        entry[i] <= push_entry;
      end else if (pop) begin
        entry[i] <= shifted;
      end
    end
  end

  // Head
  assign punt_valid = valid[0];
  assign {punt_reason, punt_vrf, punt_handle, punt_source, punt_group} = entry[0];

  // Drop count by reason
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_punt_drop <= 2'b00;
    end else begin
      evt_punt_drop[0] <= push_valid && valid[DEPTH-1] && !push_reason;
      evt_punt_drop[1] <= push_valid && valid[DEPTH-1] && push_reason;
    end
  end

endmodule

// Punt arbiter of one spine column: the column's two slices and the column to the east.
// Each cycle a round-robin choice among the sources that are valid now registers the ready for the
// next cycle, and only while the two-entry buffer will still have room, so every ready that leaves the
// spine comes from a register. With no source valid the ready stays with the last one served, so a lone
// source passes one punt a cycle. The slice number is added to punts from the column's own slices.
module mcr_punt_arbiter #(
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        south_valid,
  output logic        south_ready,
  input  logic [92:0] south_punt,
  input  logic        north_valid,
  output logic        north_ready,
  input  logic [92:0] north_punt,
  input  logic        east_valid,
  output logic        east_ready,
  input  logic [95:0] east_punt,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [95:0] out_punt
);

  localparam logic [2:0] SOUTH_SLICE = 3'(COLUMN);
  localparam logic [2:0] NORTH_SLICE = 3'(COLUMN + 4);

  logic [2:0]       offer;
  logic [2:0]       taken;
  logic [2:0]       last_grant;
  logic [2:0]       turn;
  logic [2:0]       choice;
  logic [95:0]      south_record;
  logic [95:0]      north_record;
  logic [95:0]      push_record;
  logic             push;
  logic             pop;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0][95:0] entry;

  // transfers of this cycle, on the registered offer
  assign south_ready = offer[0];
  assign north_ready = offer[1];
  assign east_ready = offer[2];
  assign taken = offer & {east_valid, north_valid, south_valid};
  assign push = taken != 3'b000;
  assign pop = out_valid & out_ready;

  // record with the slice number in [94:92]
  assign south_record = {south_punt[92], SOUTH_SLICE, south_punt[91:0]};
  assign north_record = {north_punt[92], NORTH_SLICE, north_punt[91:0]};
  assign push_record = ({96{taken[0]}} & south_record) | ({96{taken[1]}} & north_record) | ({96{taken[2]}} & east_punt);

  // round robin for the next cycle, starting after the last source served, which is one-hot from reset on
  assign turn = push ? taken : last_grant;

  always_comb begin
    choice = 3'b000;
    if (turn[0]) begin
      if (north_valid) begin
        choice = 3'b010;
      end else if (east_valid) begin
        choice = 3'b100;
      end else if (south_valid) begin
        choice = 3'b001;
      end
    end else if (turn[1]) begin
      if (east_valid) begin
        choice = 3'b100;
      end else if (south_valid) begin
        choice = 3'b001;
      end else if (north_valid) begin
        choice = 3'b010;
      end
    end else if (turn[2]) begin
      if (south_valid) begin
        choice = 3'b001;
      end else if (north_valid) begin
        choice = 3'b010;
      end else if (east_valid) begin
        choice = 3'b100;
      end
    end
    if (!south_valid && !north_valid && !east_valid) begin
      choice = turn;
    end
  end

  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer <= 3'b000;
      last_grant <= 3'b100;
    end else begin
      offer <= (count_next == 2'd2) ? 3'b000 : choice;
      last_grant <= turn;
    end
  end

  // two-entry buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Each entry has its own clock gate, which saves the load multiplexer on every bit.
  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    logic        entry_clock;
    logic [95:0] value;

    mcr_clock_gate u_gate (
      .clk       (clk),
      .enable    (!rst_n | (push & (write_pointer == 1'(slot)))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_record;
    end

    assign entry[slot] = value;
  end

  assign out_valid = count != 2'd0;
  assign out_punt = entry[read_pointer];

  // An offer is made only with room for its punt, so the buffer never overflows.
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 2'd2));

endmodule

// Hit bits of every table entry, in 32-bit groups, each group behind its own clock gate.
module mcr_hit_bits #(
  parameter int RANGE_ENTRIES = 16,
  localparam int BITS = 768 + RANGE_ENTRIES,
  localparam int GROUPS = (BITS + 31) / 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              set_valid,
  input  logic [9:0]        set_index,

  input  logic [GROUPS-1:0] select,
  input  logic              clear_valid,
  input  logic [31:0]       clear_mask,
  output logic [31:0]       read_bits
);

  logic [31:0] set_bit;
  logic [31:0] group_bits [GROUPS];

  assign set_bit = 32'd1 << set_index[4:0];

  // Groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int WIDTH = BITS - 32 * g < 32 ? BITS - 32 * g : 32;

    logic set_here;
    logic clear_here;
    logic gate_enable;
    logic gated_clk;
    logic [WIDTH-1:0] bits;
    logic [WIDTH-1:0] cleared;

    assign set_here = set_valid && set_index[9:5] == 5'(g);
    assign clear_here = clear_valid && select[g];
    assign gate_enable = !rst_n || set_here || clear_here;

    mcr_clock_gate u_gate (
      .clk       (clk),
      .enable    (gate_enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // A set and a clear of the same bit in one cycle leave it set.
    assign cleared = clear_here ? bits & ~clear_mask[WIDTH-1:0] : bits;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        bits <= '0;
      end else if (set_here) begin
        bits <= cleared | set_bit[WIDTH-1:0];
      end else begin
        bits <= cleared;
      end
    end

    assign group_bits[g] = 32'(bits);
  end

  // Group read, selected one-hot by the command's index
  always_comb begin
    read_bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      read_bits = read_bits | (select[g] ? group_bits[g] : '0);
    end
  end

endmodule

// Group-range table in flops, matched in the hash cycle.
// Every entry compares its VRF and the top len bits of its prefix against the request. The
// longest-prefix order between entries depends only on stored lengths, so every pair is compared
// from the flops in parallel with the match, and an entry wins when it hits and no hitting entry
// is ahead of it. Only the hit bits then pass through AND and OR trees, which keeps the cycle short.
// Each entry sits behind its own clock gate, opened by a write to it or by reset.
module mcr_range_table #(
  parameter int ENTRIES = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [ENTRIES-1:0] select,
  input  logic               write_valid,
  input  logic [68:0]        write_image,
  output logic [68:0]        read_image,

  input  logic [7:0]         lookup_vrf,
  input  logic [31:0]        lookup_group,

  output logic               hit,
  output logic [4:0]         hit_entry,
  output logic [11:0]        hit_iif,
  output logic               hit_assert,
  output logic               hit_register,
  output logic [7:0]         hit_head
);

  localparam int PAYLOAD_BITS = 12 + 1 + 1 + 8;

  logic [68:0]             image [ENTRIES];
  logic [ENTRIES-1:0]      match;
  logic [5:0]              length [ENTRIES];
  logic [PAYLOAD_BITS-1:0] payload [ENTRIES];
  logic [ENTRIES-1:0]      ahead [ENTRIES];
  logic [ENTRIES-1:0]      winner;
  logic [4:0]              winner_entry;
  logic [PAYLOAD_BITS-1:0] winner_payload;

  // Entries
  for (genvar n = 0; n < ENTRIES; n++) begin : g_entry
    logic gate_enable;
    logic gated_clk;
    logic [68:0] stored;

    assign gate_enable = !rst_n || (write_valid && select[n]);

    mcr_clock_gate u_gate (
      .clk       (clk),
      .enable    (gate_enable),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= write_image;
      end
    end

    assign image[n] = stored;
  end

  // Table read
  always_comb begin
    read_image = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      read_image = read_image | (select[n] ? image[n] : '0);
    end
  end

  // Entry match
  for (genvar n = 0; n < ENTRIES; n++) begin : g_match
    logic        valid;
    logic [7:0]  vrf;
    logic [31:0] prefix;
    logic [31:0] mask;

    assign valid = image[n][0];
    assign vrf = image[n][8:1];
    assign prefix = image[n][40:9];
    assign length[n] = image[n][46:41];

    // A length of 32 or more shifts every bit out and compares the whole group.
    assign mask = ~(32'hFFFF_FFFF >> length[n]);
    assign match[n] = valid && vrf == lookup_vrf && ((prefix ^ lookup_group) & mask) == '0;

    assign payload[n] = {image[n][58:47], image[n][59], image[n][60], image[n][68:61]};
  end

  // Pairwise order: i is ahead of j when longer, or as long and lower; lengths above 32 count as 32
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (i < j) begin : g_lower
        assign ahead[i][j] = length[i][5] || (!length[j][5] && length[i][4:0] >= length[j][4:0]);
      end else if (i > j) begin : g_higher
        assign ahead[i][j] = !(length[j][5] || (!length[i][5] && length[j][4:0] >= length[i][4:0]));
      end else begin : g_self
        assign ahead[i][j] = 1'b1;
      end
    end
  end

  // Winner and its fields
  for (genvar i = 0; i < ENTRIES; i++) begin : g_winner
    assign winner[i] = match[i] && (~match | ahead[i]) == '1;
  end

  always_comb begin
    winner_entry = '0;
    winner_payload = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      winner_entry = winner_entry | (winner[n] ? 5'(n) : 5'd0);
      winner_payload = winner_payload | (winner[n] ? payload[n] : '0);
    end
  end

  // Winner register
  always_ff @(posedge clk) begin
    hit <= match != '0;
    hit_entry <= winner_entry;
    {hit_iif, hit_assert, hit_register, hit_head} <= winner_payload;
  end

endmodule

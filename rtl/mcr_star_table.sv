// The (*,G) table: one macro and its compare in the read cycle.
module mcr_star_table (
  input  logic        clk,

  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_entry,
  output logic [63:0] read_entry,

  input  logic        lookup_valid,
  input  logic [7:0]  lookup_vrf,
  input  logic [31:0] lookup_group,
  input  logic [11:0] lookup_iif,

  output logic        hit,
  output logic        rpf,
  output logic        assert_flag,
  output logic        register_flag,
  output logic [7:0]  head
);

  mcr_sram_256x64 u_entry (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_entry),
    .read_data  (read_entry)
  );

  // Key and RPF compare
  assign hit = lookup_valid && read_entry[0] && read_entry[8:1] == lookup_vrf && read_entry[40:9] == lookup_group;
  assign rpf = read_entry[52:41] == lookup_iif;

  // Entry flags and head
  assign assert_flag = read_entry[53];
  assign register_flag = read_entry[54];
  assign head = read_entry[62:55];

endmodule

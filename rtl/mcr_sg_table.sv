// One (S,G) way: key and data macros and the way's compare in the read cycle.
module mcr_sg_table (
  input  logic        clk,

  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_key,
  input  logic [63:0] write_data,
  output logic [63:0] read_key,
  output logic [63:0] read_data,

  input  logic        lookup_valid,
  input  logic [7:0]  lookup_vrf,
  input  logic [31:0] lookup_source,
  input  logic [31:0] lookup_group,
  input  logic [11:0] lookup_iif,

  output logic        hit,
  output logic        rpf,
  output logic        assert_flag,
  output logic        register_flag,
  output logic [7:0]  head
);

  // Both words share address and enables, so a write never leaves half an entry.
  mcr_sram_256x64 u_key (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_key),
    .read_data  (read_key)
  );

  mcr_sram_256x64 u_data (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Key and RPF compare
  assign hit = lookup_valid && read_data[0] && read_data[8:1] == lookup_vrf && read_key == {lookup_source, lookup_group};
  assign rpf = read_data[20:9] == lookup_iif;

  // Entry flags and head
  assign assert_flag = read_data[21];
  assign register_flag = read_data[22];
  assign head = read_data[30:23];

endmodule

// Set and entry indexes of the (S,G) ways and the (*,G) table.
module mcr_hash (
  input  logic [7:0]  vrf,
  input  logic [31:0] source,
  input  logic [31:0] group,
  output logic [7:0]  way0_set,
  output logic [7:0]  way1_set,
  output logic [7:0]  star_index
);

  logic [7:0] source_fold;
  logic [7:0] group_fold;

  // Byte folds
  assign source_fold = source[31:24] ^ source[23:16] ^ source[15:8] ^ source[7:0];
  assign group_fold = group[31:24] ^ group[23:16] ^ group[15:8] ^ group[7:0];

  // Indexes
  assign way0_set = source_fold ^ group_fold ^ vrf;
  assign way1_set = {source_fold[6:0], source_fold[7]} ^ {group_fold[4:0], group_fold[7:5]} ^ {vrf[2:0], vrf[7:3]};
  assign star_index = group_fold ^ vrf;

endmodule

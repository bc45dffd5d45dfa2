// One flop that synthesis keeps as its own copy, so that equal copies can each sit by their loads.
module mcr_local_flop (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule

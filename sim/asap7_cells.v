// Simulation model of the kit's clock gate, which Liberty gives only as a state table.
// The enable latch is open while CLK is low, so a change of ENA or SE in the high phase never cuts a pulse.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

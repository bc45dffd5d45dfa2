// Reset synchronizer: captured at once, then taken into the clock domain on both edges, held for a
// minimum time. The capture flops are cleared by the port reset itself, so even a pulse shorter than a
// clock period is kept. Their output then passes two plain flops, so that assertion as well as
// release reaches the domain on a clock edge: every flop and port gate of the domain then enters reset
// in the same cycle, and none samples an edge that moved asynchronously. The release also waits for a
// counter of HOLD_CYCLES. In test mode the port drives the output directly, so that scan capture
// controls the reset.
module mcr_reset_sync #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic clk,
  input  logic port_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic       capture_first;
  logic       capture_second;
  logic [4:0] hold_count;
  logic       hold_done;
  logic       held_n;
  logic       assert_first;
  logic       assert_second;

  assign hold_done = hold_count == 5'(HOLD_CYCLES);

  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      capture_first <= 1'b0;
      capture_second <= 1'b0;
      hold_count <= 5'd0;
      held_n <= 1'b0;
    end else begin
      capture_first <= 1'b1;
      capture_second <= capture_first;
      if (capture_second && !hold_done) begin
        hold_count <= hold_count + 5'd1;
      end
      held_n <= capture_second & hold_done;
    end
  end

  // assertion synchronizer
  always_ff @(posedge clk) begin
    assert_first <= held_n;
    assert_second <= assert_first;
  end

  assign reset_n = test_mode ? port_reset_n : assert_second;

endmodule

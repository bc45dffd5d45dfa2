// Token bucket of one punt reason, in 16.16 fixed point, full after reset.
// A punt that takes a token is charged against the count of the same cycle, and the cycle's rate is added
// after the charge, so the next count is min(count - taken + rate, depth).
module mcr_token_bucket (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [16:0] rate,
  input  logic [15:0] depth,
  input  logic        take,
  output logic        has_token
);

  logic [31:0] level;
  logic [31:0] limit;
  logic [32:0] rate_less_token;
  logic [32:0] filled;
  logic [32:0] filled_after_take;
  logic        filled_over;
  logic        filled_after_take_over;

  assign limit = {depth, 16'd0};
  assign has_token = level[31:16] != 16'd0;

  // Both outcomes are formed before take is known, because take comes late from punt_ready.
  // A take needs a whole token, so the sum after the charge never falls below zero.
  assign rate_less_token = {16'd0, rate} - 33'h1_0000;
  assign filled = {1'b0, level} + {16'd0, rate};
  assign filled_after_take = {1'b0, level} + rate_less_token;
  assign filled_over = filled > {1'b0, limit};
  assign filled_after_take_over = filled_after_take > {1'b0, limit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= limit;
    end else if (take) begin
      level <= filled_after_take_over ? limit : filled_after_take[31:0];
    end else begin
      level <= filled_over ? limit : filled[31:0];
    end
  end

endmodule

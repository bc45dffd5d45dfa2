// Descriptor credit link, with the descriptor register behind the desc_* pins, the credit counter and the link reset.
// The counter starts at zero and counts returned credits up to 32; the walker spends one on every read it
// issues. desc_link_reset stays high through the core reset and 64 cycles after it, and credits that arrive
// meanwhile are discarded.
module mcr_desc_link (
  input  logic        clk,
  input  logic        rst_n,

  output logic        credit_available,
  input  logic        credit_take,

  input  logic        block_valid,
  input  logic        block_first,
  input  logic        block_last,
  input  logic [3:0]  block_count,
  input  logic [95:0] block_oif,
  input  logic [23:0] block_handle,
  input  logic [1:0]  block_class,
  input  logic        block_tag,

  output logic        desc_valid,
  output logic [23:0] desc_handle,
  output logic [1:0]  desc_class,
  output logic        desc_first,
  output logic        desc_last,
  output logic [3:0]  desc_count,
  output logic [95:0] desc_oif,
  output logic        desc_link_reset,
  input  logic        desc_credit,

  output logic        list_done_valid,
  output logic        list_done_tag,
  output logic        evt_credit_excess
);

  localparam logic [5:0] CREDIT_LIMIT = 6'd32;

  logic [5:0] reset_cycles;
  logic       credit_returned;
  logic [5:0] credits;
  logic       credits_full;
  logic       credit_accept;

  // Link reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_link_reset <= 1'b1;
      reset_cycles <= 6'd0;
    end else if (desc_link_reset) begin
      reset_cycles <= reset_cycles + 6'd1;
      if (reset_cycles == 6'd63) begin
        desc_link_reset <= 1'b0;
      end
    end
  end

  // Credit capture at the pin. The credit is registered before it counts because the port leaves
  // little of the cycle inside the slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
    end else begin
      credit_returned <= desc_credit && !desc_link_reset;
    end
  end

  // Credit counter. A captured credit can be spent in the cycle it is counted, which saves a cycle of
  // the round trip.
  assign credits_full = credits == CREDIT_LIMIT;
  assign credit_accept = credit_returned && !credits_full;
  assign credit_available = credits != 6'd0 || credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 6'd0;
      evt_credit_excess <= 1'b0;
    end else begin
      if (credit_accept && !credit_take) begin
        credits <= credits + 6'd1;
      end else if (credit_take && !credit_accept) begin
        credits <= credits - 6'd1;
      end
      evt_credit_excess <= credit_returned && credits_full;
    end
  end

  // Descriptor register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_first <= 1'b0;
      desc_last <= 1'b0;
      list_done_valid <= 1'b0;
      list_done_tag <= 1'b0;
    end else begin
      desc_valid <= block_valid;
      if (block_valid) begin
        desc_first <= block_first;
        desc_last <= block_last;
      end
      list_done_valid <= block_valid && block_last;
      if (block_valid && block_last) begin
        list_done_tag <= block_tag;
      end
    end
  end

  // Descriptor fields go without reset; they are loaded with every block and carry no meaning
  // while desc_valid is low.
  always_ff @(posedge clk) begin
    if (block_valid) begin
      desc_handle <= block_handle;
      desc_class <= block_class;
      desc_count <= block_count;
      desc_oif <= block_oif;
    end
  end

  // Proof obligations
  always @(posedge clk) begin
    if (rst_n) begin
      credits_bounded: assert (credits <= CREDIT_LIMIT);
      take_needs_credit: assert (!(credit_take && credits == 6'd0 && !credit_returned));
    end
  end

endmodule

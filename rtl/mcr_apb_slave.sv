// APB slave on apb_pclk: passes each access phase to the crossing and registers its answer.
module mcr_apb_slave (
  input  logic        apb_pclk,
  input  logic        apb_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;

  // An access waits from its first access-phase cycle until the cycle in which pready is high.
  assign access_valid = apb_psel & apb_penable & !ready_q;
  assign access_write = apb_pwrite;
  assign access_address = apb_paddr[11:2];
  assign access_wdata = apb_pwdata;

  // answer
  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ready_q <= access_done;
      error_q <= access_done & access_error;
      if (access_done) begin
        rdata_q <= access_rdata;
      end
    end
  end

  // pready comes straight from its register, so it never changes between clock edges. It falls in
  // the cycle in which this side enters reset, and an access cut off by the reset never completes.
  assign apb_pready = ready_q;
  assign apb_pslverr = error_q;
  assign apb_prdata = rdata_q;

endmodule

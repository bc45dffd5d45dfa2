// Four-phase crossing between the APB slave (apb_pclk) and the core registers (clk).
// The APB side holds the address, write data and direction in its own registers and raises a request,
// and the core answers with an acknowledge once the access is done, its response held the same way, so
// only single levels pass through synchronizers. The core raises its ready flag only with the request
// seen low, every slice's clear done and a report back that the APB side has seen the flag low. The APB
// side raises a request only while it sees the flag, so a request that meets a core reset ends in error
// and is never served after it.
module mcr_apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_reset_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        core_init_done,
  output logic        core_ready,
  output logic        op_valid,
  output logic        op_write,
  output logic [9:0]  op_address,
  output logic [31:0] op_wdata,
  input  logic        op_done,
  input  logic        op_error,
  input  logic [31:0] op_rdata
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_RELEASE
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACKNOWLEDGE
  } core_state_t;

  apb_state_t  apb_state;
  logic        request;
  logic        held_write;
  logic [9:0]  held_address;
  logic [31:0] held_wdata;
  logic        acknowledge_seen;
  logic        ready_seen;
  logic        not_ready_report;
  logic        start;
  logic        refuse;
  logic        answer;
  logic        abort;

  core_state_t core_state;
  logic        request_seen;
  logic        acknowledge;
  logic        ready_flag;
  logic        not_ready_reported;
  logic        abandoned;
  logic        response_error;
  logic [31:0] response_rdata;

  // core levels on apb_pclk
  // These two have no reset, so that they show the core's levels in the first cycle after an APB reset.
  mcr_sync u_acknowledge_sync (
    .clk      (apb_pclk),
    .rst_n    (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  mcr_sync u_ready_sync (
    .clk      (apb_pclk),
    .rst_n    (1'b1),
    .data_in  (ready_flag),
    .data_out (ready_seen)
  );

  // APB side
  assign start = (apb_state == APB_IDLE) & access_valid & ready_seen;
  assign refuse = (apb_state == APB_IDLE) & access_valid & !ready_seen;
  assign answer = (apb_state == APB_REQUEST) & acknowledge_seen;
  assign abort = (apb_state == APB_REQUEST) & !acknowledge_seen & !ready_seen;

  assign access_done = refuse | answer | abort;
  assign access_error = refuse | abort | (answer & response_error);
  assign access_rdata = answer ? response_rdata : 32'd0;

  always_ff @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      apb_state <= APB_RELEASE;
      request <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (start) begin
            apb_state <= APB_REQUEST;
            request <= 1'b1;
          end
        end
        APB_REQUEST: begin
          if (answer || abort) begin
            apb_state <= APB_RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  // The APB side reports back each low of the ready flag that it has acted on. The core raises the flag
  // again only after that report, so a request raised on a stale high flag is always in view at the core
  // before the flag can rise, and is refused rather than served late.
  always_ff @(posedge apb_pclk) begin
    not_ready_report <= !ready_seen;
  end

  // Held words have no reset: an APB reset drops the request but must not change what the core may
  // still be sampling. They load only in APB_IDLE, when the core has seen the request low.
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      held_write <= access_write;
      held_address <= access_address;
      held_wdata <= access_wdata;
    end
  end

  // APB levels on clk
  mcr_sync u_request_sync (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  mcr_sync u_report_sync (
    .clk      (clk),
    .rst_n    (core_reset_n),
    .data_in  (not_ready_report),
    .data_out (not_ready_reported)
  );

  // core side
  // A request dropped before its acknowledge comes from an APB reset: the operation still completes,
  // and its response is discarded.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      abandoned <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      op_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (ready_flag && request_seen) begin
            core_state <= CORE_BUSY;
            abandoned <= 1'b0;
            op_valid <= 1'b1;
          end
        end
        CORE_BUSY: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          if (op_done) begin
            if (abandoned || !request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The held words change with the request's rise and are sampled two clk edges after it is seen, so
  // with the crossing bounded to one clk period they have settled.
  always_ff @(posedge clk) begin
    if ((core_state == CORE_IDLE) && ready_flag && request_seen) begin
      op_write <= held_write;
      op_address <= held_address;
      op_wdata <= held_wdata;
    end
  end

  // Response words have no reset, so that a core reset just after the acknowledge cannot change the
  // data that the APB side is about to sample.
  always_ff @(posedge clk) begin
    if ((core_state == CORE_BUSY) && op_done) begin
      response_error <= op_error;
      response_rdata <= op_rdata;
    end
  end

  // ready flag
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ready_flag <= 1'b0;
    end else if ((core_state == CORE_IDLE) && !request_seen && core_init_done && not_ready_reported) begin
      ready_flag <= 1'b1;
    end
  end

  assign core_ready = ready_flag;

  // handshake rules
  // A new request starts only with the acknowledge seen low, and the held words load only with the
  // request low, so they are stable for as long as it is up.
  request_after_release: assert property (@(posedge apb_pclk) disable iff (!apb_reset_n) !(start && acknowledge_seen));
  held_stable: assert property (@(posedge apb_pclk) disable iff (!apb_reset_n) !(start && request));
  core_answer_released: assert property (@(posedge clk) disable iff (!core_reset_n) !((core_state == CORE_IDLE) && acknowledge));

endmodule

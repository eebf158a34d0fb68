// ---------------------------------------------------------------------
// irf_error_log.sv: parity error log and injection request
// ---------------------------------------------------------------------

module irf_error_log
  import irf_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      core_run,
  input  logic                      scan_en,

  // delivery
  input  logic [SOURCES-1:0]        check_valid,
  input  logic [SOURCES*W-1:0]      check_number,
  input  logic [SLICES*SOURCES-1:0] par_err,

  // events from the AXI slave
  input  logic                      clear_toggle,
  input  logic                      inj_toggle,
  input  logic [3:0]                inj_unit_request,
  input  logic [SLICES-1:0]         inj_mask_request,
  input  logic                      inj_arm_request,

  // injection request
  input  logic                      inj_used,
  output logic                      inj_armed,
  output logic [3:0]                inj_unit,
  output logic [SLICES-1:0]         inj_mask,

  // log
  output logic                      err_recorded,
  output logic                      err_overflow,
  output logic [7:0]                err_count,
  output logic [4:0]                err_operand,
  output logic [W-1:0]              err_number,
  output logic [SLICES-1:0]         err_mask
);

  logic [SOURCES-1:0][SLICES-1:0] byte_error;
  logic [SOURCES-1:0]             operand_error;
  logic                           error_any;
  logic [4:0]                     error_total;
  logic [4:0]                     error_operand;
  logic [W-1:0]                   error_number;
  logic [SLICES-1:0]              error_mask;

  logic                           error_clk;
  logic                           error_q;
  logic [4:0]                     error_total_q;
  logic [4:0]                     error_operand_q;
  logic [W-1:0]                   error_number_q;
  logic [SLICES-1:0]              error_mask_q;

  logic                           clear_seen;
  logic                           clear_q;
  logic                           inj_seen;

  logic                           log_load;
  logic                           log_clk;
  logic [7:0]                     count_base;
  logic [8:0]                     count_sum;

  // delivered errors
  // An operand is logged only when opd_valid is high at the closing
  // edge, so a core reset in its cycle cancels the error too.
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      for (int j = 0; j < SLICES; j++) begin
        byte_error[k][j] = par_err[j*SOURCES + k];
      end
      operand_error[k] = check_valid[k] & core_run & (|byte_error[k]);
    end
  end

  assign error_any = |operand_error;

  // error count and lowest operand in error
  always_comb begin
    error_total   = '0;
    error_operand = '0;
    error_number  = '0;
    error_mask    = '0;
    for (int k = SOURCES - 1; k >= 0; k--) begin
      error_total = error_total + 5'(operand_error[k]);
      if (operand_error[k]) begin
        error_operand = 5'(k);
        error_number  = check_number[k*W +: W];
        error_mask    = byte_error[k];
      end
    end
  end

  // delivery register
  // The log is updated one edge after the delivery, to keep the slices'
  // error flags off the count adder.
  always_ff @(posedge clk) begin
    if (reset) begin
      error_q <= 1'b0;
    end else begin
      error_q <= error_any;
    end
  end

  irf_clock_gate u_gate_error (
    .clk         (clk),
    .enable      (error_any),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_total_q   <= error_total;
    error_operand_q <= error_operand;
    error_number_q  <= error_number;
    error_mask_q    <= error_mask;
  end

  // clear event
  // The clear is delayed by one edge to match the delivery register, so
  // an error is cleared exactly when it was delivered before the event.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_seen <= 1'b0;
      clear_q    <= 1'b0;
    end else begin
      clear_seen <= clear_toggle;
      clear_q    <= clear_toggle ^ clear_seen;
    end
  end

  // log registers
  // The gate also opens for the clear and the reset, which act on the
  // gated registers.
  assign log_load = error_q | clear_q | reset;

  irf_clock_gate u_gate_log (
    .clk         (clk),
    .enable      (log_load),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  assign count_base = clear_q ? 8'd0 : err_count;
  assign count_sum  = {1'b0, count_base} + (error_q ? 9'(error_total_q) : 9'd0);

  always_ff @(posedge log_clk) begin
    if (reset) begin
      err_count    <= '0;
      err_overflow <= 1'b0;
    end else begin
      err_count    <= count_sum[8] ? 8'd255 : count_sum[7:0];
      err_overflow <= (err_overflow & !clear_q) | count_sum[8];
    end
  end

  always_ff @(posedge log_clk) begin
    if (reset) begin
      err_recorded <= 1'b0;
      err_operand  <= '0;
      err_number   <= '0;
      err_mask     <= '0;
    end else if (error_q && (clear_q || !err_recorded)) begin
      err_recorded <= 1'b1;
      err_operand  <= error_operand_q;
      err_number   <= error_number_q;
      err_mask     <= error_mask_q;
    end else if (clear_q) begin
      err_recorded <= 1'b0;
      err_operand  <= '0;
      err_number   <= '0;
      err_mask     <= '0;
    end
  end

  // injection request
  // A new request replaces the armed one, also in the cycle in which a
  // write uses the old one up.
  always_ff @(posedge clk) begin
    if (reset) begin
      inj_seen  <= 1'b0;
      inj_armed <= 1'b0;
      inj_unit  <= '0;
      inj_mask  <= '0;
    end else begin
      inj_seen <= inj_toggle;
      if (inj_toggle != inj_seen) begin
        inj_armed <= inj_arm_request;
        inj_unit  <= inj_unit_request;
        inj_mask  <= inj_mask_request;
      end else if (inj_used) begin
        inj_armed <= 1'b0;
      end
    end
  end

endmodule

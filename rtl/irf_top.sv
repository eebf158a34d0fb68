// ---------------------------------------------------------------------
// irf_top.sv: register file top with control and eight byte slices
// ---------------------------------------------------------------------

module irf_top
  import irf_pkg::*;
(
  // core clock and reset
  input  logic                       clk,
  input  logic                       rst_n,

  // issue group
  input  logic                       grp_valid,
  input  logic [UNITS-1:0]           grp_op_valid,
  input  logic [UNITS*W-1:0]         grp_dst,
  input  logic [UNITS-1:0]           grp_dst_valid,
  input  logic [SOURCES*W-1:0]       grp_src,
  input  logic [SOURCES-1:0]         grp_src_valid,
  output logic                       grp_stall,

  // operands and results
  output logic [UNITS-1:0]           opd_valid,
  output logic [SOURCES*XLEN-1:0]    opd_data,
  input  logic [UNITS*XLEN-1:0]      res_data,

  // AXI4-Lite
  input  logic                       axi_clk,
  input  logic                       axi_rst_n,
  input  logic [11:0]                s_axi_awaddr,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  input  logic [11:0]                s_axi_araddr,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready,

  // scan
  input  logic                       scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAINS-1:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHAINS-1:0]          scan_out
);

  localparam int SLICE_SCAN = SLICES * SLICE_CHAINS;

  // resets
  logic                              core_sync_n;
  logic                              core_reset;
  logic                              core_run;
  logic                              axi_sync_n;
  logic                              axi_reset;

  // group in S
  logic [SOURCES*W-1:0]              src;
  logic [SOURCES*W-1:0]              src_ready;
  logic [SOURCES-1:0]                src_valid;
  logic [UNITS*W-1:0]                dst;
  logic [UNITS-1:0]                  dst_valid;
  logic [UNITS-1:0]                  op_valid;
  logic [2:0]                        stall_issue;
  logic [2:0]                        stall_pipe;
  logic [ENTRIES*3-1:0]              age_table;
  logic [ENTRIES*4-1:0]              unit_table;

  // slice control
  logic [SOURCES*W-1:0]              rd_addr;
  logic [SOURCES*SEL_BITS-1:0]       byp_sel;
  logic [SOURCES-1:0]                chk_en;
  logic [UNITS*W-1:0]                wr_addr;
  logic [UNITS-1:0]                  wr_en;
  logic [SLICES-1:0][UNITS-1:0]      slice_inject;
  logic [SLICES-1:0][SOURCES-1:0]    slice_error;
  logic [SLICES-1:0][UNITS*BYTE-1:0] slice_result;
  logic [SLICES-1:0][SOURCES*BYTE-1:0] slice_operand;

  // delivery and log
  logic [UNITS-1:0]                  operand_valid;
  logic [SOURCES-1:0]                check_valid;
  logic [SOURCES*W-1:0]              check_number;
  logic                              err_recorded;
  logic                              err_overflow;
  logic [7:0]                        err_count;
  logic [4:0]                        err_operand;
  logic [W-1:0]                      err_number;
  logic [SLICES-1:0]                 err_mask;

  // injection and events
  logic                              inj_armed;
  logic [3:0]                        inj_unit;
  logic [SLICES-1:0]                 inj_mask;
  logic                              inj_used;
  logic                              clear_toggle;
  logic                              inj_toggle;
  logic [3:0]                        inj_unit_request;
  logic [SLICES-1:0]                 inj_mask_request;
  logic                              inj_arm_request;

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  irf_reset_sync u_core_reset (
    .clk    (clk),
    .rst_n  (rst_n),
    .sync_n (core_sync_n),
    .reset  (core_reset)
  );

  irf_reset_sync u_axi_reset (
    .clk    (axi_clk),
    .rst_n  (axi_rst_n),
    .sync_n (axi_sync_n),
    .reset  (axi_reset)
  );

  // The log and the armed injection outlive a core reset, so they see it
  // only through its register stage: the synchronizer output would reach
  // their inputs at any time in the cycle. The ports use that output.
  assign core_run = !core_reset;

  // ---------------------------------------------------------------------
  // Issue and scoreboard
  // ---------------------------------------------------------------------

  irf_issue u_issue (
    .clk           (clk),
    .reset         (core_reset),
    .sync_n        (core_sync_n),
    .scan_en       (scan_en),
    .grp_valid     (grp_valid),
    .grp_op_valid  (grp_op_valid),
    .grp_dst       (grp_dst),
    .grp_dst_valid (grp_dst_valid),
    .grp_src       (grp_src),
    .grp_src_valid (grp_src_valid),
    .grp_stall     (grp_stall),
    .stall         (stall_issue),
    .src           (src),
    .src_ready     (src_ready),
    .src_valid     (src_valid),
    .dst           (dst),
    .dst_valid     (dst_valid),
    .op_valid      (op_valid)
  );

  irf_scoreboard u_scoreboard (
    .clk           (clk),
    .reset         (core_reset),
    .src_ready     (src_ready),
    .src_valid     (src_valid),
    .dst           (dst),
    .dst_valid     (dst_valid),
    .stall_issue   (stall_issue),
    .stall_pipe    (stall_pipe),
    .age_table     (age_table),
    .unit_table    (unit_table)
  );

  // ---------------------------------------------------------------------
  // Bypass control and write pipelines
  // ---------------------------------------------------------------------

  irf_bypass_ctrl u_bypass_ctrl (
    .clk           (clk),
    .reset         (core_reset),
    .sync_n        (core_sync_n),
    .core_run      (core_run),
    .scan_en       (scan_en),
    .src           (src),
    .src_valid     (src_valid),
    .dst           (dst),
    .dst_valid     (dst_valid),
    .op_valid      (op_valid),
    .stall         (stall_pipe),
    .age_table     (age_table),
    .unit_table    (unit_table),
    .inj_armed     (inj_armed),
    .inj_unit      (inj_unit),
    .inj_mask      (inj_mask),
    .inj_used      (inj_used),
    .rd_addr       (rd_addr),
    .byp_sel       (byp_sel),
    .chk_en        (chk_en),
    .wr_addr       (wr_addr),
    .wr_en         (wr_en),
    .par_inj       (slice_inject),
    .operand_valid (operand_valid),
    .check_valid   (check_valid),
    .check_number  (check_number)
  );

  // A core reset blocks the operand valids at once.
  assign opd_valid = operand_valid & {UNITS{core_sync_n}};

  // ---------------------------------------------------------------------
  // Error log and AXI4-Lite slave
  // ---------------------------------------------------------------------

  // The log runs on clk but belongs to the AXI reset, so it survives a
  // core reset.
  irf_error_log u_error_log (
    .clk              (clk),
    .reset            (axi_reset),
    .core_run         (core_run),
    .scan_en          (scan_en),
    .check_valid      (check_valid),
    .check_number     (check_number),
    .par_err          (slice_error),
    .clear_toggle     (clear_toggle),
    .inj_toggle       (inj_toggle),
    .inj_unit_request (inj_unit_request),
    .inj_mask_request (inj_mask_request),
    .inj_arm_request  (inj_arm_request),
    .inj_used         (inj_used),
    .inj_armed        (inj_armed),
    .inj_unit         (inj_unit),
    .inj_mask         (inj_mask),
    .err_recorded     (err_recorded),
    .err_overflow     (err_overflow),
    .err_count        (err_count),
    .err_operand      (err_operand),
    .err_number       (err_number),
    .err_mask         (err_mask)
  );

  irf_axi_regs u_axi_regs (
    .axi_clk          (axi_clk),
    .reset            (axi_reset),
    .sync_n           (axi_sync_n),
    .scan_en          (scan_en),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .err_recorded     (err_recorded),
    .err_overflow     (err_overflow),
    .err_count        (err_count),
    .err_operand      (err_operand),
    .err_number       (err_number),
    .err_mask         (err_mask),
    .inj_armed        (inj_armed),
    .inj_unit         (inj_unit),
    .inj_mask         (inj_mask),
    .clear_toggle     (clear_toggle),
    .inj_toggle       (inj_toggle),
    .inj_unit_request (inj_unit_request),
    .inj_mask_request (inj_mask_request),
    .inj_arm_request  (inj_arm_request)
  );

  // ---------------------------------------------------------------------
  // Byte slices
  // ---------------------------------------------------------------------

  // byte k of each result and operand
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      for (int u = 0; u < UNITS; u++) begin
        slice_result[k][u*BYTE +: BYTE] = res_data[u*XLEN + k*BYTE +: BYTE];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      for (int s = 0; s < SOURCES; s++) begin
        opd_data[s*XLEN + k*BYTE +: BYTE] = slice_operand[k][s*BYTE +: BYTE];
      end
    end
  end

  irf_slice u_slice_0 (
    .clk      (clk),
    .rd_addr  (rd_addr),
    .byp_sel  (byp_sel),
    .chk_en   (chk_en),
    .wr_addr  (wr_addr),
    .wr_en    (wr_en),
    .par_inj  (slice_inject[0]),
    .par_err  (slice_error[0]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .res_data (slice_result[0]),
    .opd_data (slice_operand[0])
  );

  irf_slice u_slice_1 (
    .clk      (clk),
    .rd_addr  (rd_addr),
    .byp_sel  (byp_sel),
    .chk_en   (chk_en),
    .wr_addr  (wr_addr),
    .wr_en    (wr_en),
    .par_inj  (slice_inject[1]),
    .par_err  (slice_error[1]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .res_data (slice_result[1]),
    .opd_data (slice_operand[1])
  );

  irf_slice u_slice_2 (
    .clk      (clk),
    .rd_addr  (rd_addr),
    .byp_sel  (byp_sel),
    .chk_en   (chk_en),
    .wr_addr  (wr_addr),
    .wr_en    (wr_en),
    .par_inj  (slice_inject[2]),
    .par_err  (slice_error[2]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .res_data (slice_result[2]),
    .opd_data (slice_operand[2])
  );

  irf_slice u_slice_3 (
    .clk      (clk),
    .rd_addr  (rd_addr),
    .byp_sel  (byp_sel),
    .chk_en   (chk_en),
    .wr_addr  (wr_addr),
    .wr_en    (wr_en),
    .par_inj  (slice_inject[3]),
    .par_err  (slice_error[3]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .res_data (slice_result[3]),
    .opd_data (slice_operand[3])
  );

  irf_slice u_slice_4 (
    .clk      (clk),
    .rd_addr  (rd_addr),
    .byp_sel  (byp_sel),
    .chk_en   (chk_en),
    .wr_addr  (wr_addr),
    .wr_en    (wr_en),
    .par_inj  (slice_inject[4]),
    .par_err  (slice_error[4]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out (scan_out[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .res_data (slice_result[4]),
    .opd_data (slice_operand[4])
  );

  irf_slice u_slice_5 (
    .clk      (clk),
    .rd_addr  (rd_addr),
    .byp_sel  (byp_sel),
    .chk_en   (chk_en),
    .wr_addr  (wr_addr),
    .wr_en    (wr_en),
    .par_inj  (slice_inject[5]),
    .par_err  (slice_error[5]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out (scan_out[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .res_data (slice_result[5]),
    .opd_data (slice_operand[5])
  );

  irf_slice u_slice_6 (
    .clk      (clk),
    .rd_addr  (rd_addr),
    .byp_sel  (byp_sel),
    .chk_en   (chk_en),
    .wr_addr  (wr_addr),
    .wr_en    (wr_en),
    .par_inj  (slice_inject[6]),
    .par_err  (slice_error[6]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out (scan_out[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .res_data (slice_result[6]),
    .opd_data (slice_operand[6])
  );

  irf_slice u_slice_7 (
    .clk      (clk),
    .rd_addr  (rd_addr),
    .byp_sel  (byp_sel),
    .chk_en   (chk_en),
    .wr_addr  (wr_addr),
    .wr_en    (wr_en),
    .par_inj  (slice_inject[7]),
    .par_err  (slice_error[7]),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out (scan_out[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .res_data (slice_result[7]),
    .opd_data (slice_operand[7])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[CHAINS-1:SLICE_SCAN] = '0;

endmodule

// ---------------------------------------------------------------------
// irf_bypass_ctrl.sv: bypass selects, write pipelines and delivery valids
// ---------------------------------------------------------------------

module irf_bypass_ctrl
  import irf_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        sync_n,
  input  logic                        core_run,
  input  logic                        scan_en,

  // group in S
  input  logic [SOURCES*W-1:0]        src,
  input  logic [SOURCES-1:0]          src_valid,
  input  logic [UNITS*W-1:0]          dst,
  input  logic [UNITS-1:0]            dst_valid,
  input  logic [UNITS-1:0]            op_valid,

  // stall copies: checks, operand valids, writes
  input  logic [2:0]                  stall,

  // register tables
  input  logic [ENTRIES*3-1:0]        age_table,
  input  logic [ENTRIES*4-1:0]        unit_table,

  // parity injection
  input  logic                        inj_armed,
  input  logic [3:0]                  inj_unit,
  input  logic [SLICES-1:0]           inj_mask,
  output logic                        inj_used,

  // slice control
  output logic [SOURCES*W-1:0]        rd_addr,
  output logic [SOURCES*SEL_BITS-1:0] byp_sel,
  output logic [SOURCES-1:0]          chk_en,
  output logic [UNITS*W-1:0]          wr_addr,
  output logic [UNITS-1:0]            wr_en,
  output logic [SLICES*UNITS-1:0]     par_inj,

  // delivery, aligned with opd_data
  output logic [UNITS-1:0]            operand_valid,
  output logic [SOURCES-1:0]          check_valid,
  output logic [SOURCES*W-1:0]        check_number
);

  localparam int NUMBERS = 2 ** W;

  logic [NUMBERS-1:0][2:0]          age_all;
  logic [NUMBERS-1:0][3:0]          unit_all;
  logic [SOURCES-1:0][W-1:0]        number;
  (* keep *) logic [SOURCES-1:0][NUMBERS-1:0] number_hot;
  logic [SOURCES-1:0][2:0]          producer_age;
  logic [SOURCES-1:0][3:0]          producer_unit;
  logic [SOURCES-1:0]               file;
  logic [SOURCES-1:0][SEL_BITS-1:0] select;
  logic [SOURCES-1:0]               check;

  logic                             select_load;
  logic                             select_clk;

  logic [SOURCES-1:0]               check_d1;
  logic [SOURCES-1:0]               check_d2;
  logic [SOURCES*W-1:0]             number_d1;
  logic [SOURCES*W-1:0]             number_d2;
  logic                             number_d1_clk;
  logic                             number_d2_clk;
  logic                             number_d3_clk;

  logic                             leave_deliver;
  logic                             leave_write;
  logic [UNITS-1:0]                 deliver_d0;
  logic [UNITS-1:0]                 deliver_d1;
  logic [UNITS-1:0]                 deliver_d2;

  logic [UNITS-1:0]                 group_newest;
  logic [UNITS-1:0]                 fire;

  // Numbers at or above ENTRIES look up a register in the file with no
  // producer, which is never checked.
  always_comb begin
    age_all               = '1;
    unit_all              = '1;
    age_all[ENTRIES-1:0]  = age_table;
    unit_all[ENTRIES-1:0] = unit_table;
  end

  // table reads
  // Each source number is decoded once and kept, so that its seven table
  // bits are read by AND-OR trees on one decode. A plain index gave
  // separate mux trees of nearly twice the cells in synthesis.
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      number[k]        = src[k*W +: W];
      number_hot[k]    = NUMBERS'(1) << number[k];
      producer_age[k]  = '0;
      producer_unit[k] = '0;
      for (int r = 0; r < NUMBERS; r++) begin
        producer_age[k]  = producer_age[k] | ({3{number_hot[k][r]}} & age_all[r]);
        producer_unit[k] = producer_unit[k] | ({4{number_hot[k][r]}} & unit_all[r]);
      end
    end
  end

  // select encode
  // The age is the bypass stage plus 3, and age 7 means the file. A unit
  // number of UNITS or more marks a register without a producer.
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      file[k]   = &producer_age[k];
      select[k] = {file[k], producer_unit[k], producer_age[k][1:0] + 2'd1};
      check[k]  = src_valid[k] & file[k] & (producer_unit[k] < 4'(UNITS));
    end
  end

  // T registers
  assign select_load = |src_valid;

  irf_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    rd_addr <= src;
    byp_sel <= select;
  end

  // A stalled group loads no check, so a read is checked once.
  always_ff @(posedge clk) begin
    if (reset) begin
      chk_en <= '0;
    end else begin
      chk_en <= check & {SOURCES{!stall[0]}};
    end
  end

  // check valid pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      check_d1    <= '0;
      check_d2    <= '0;
      check_valid <= '0;
    end else begin
      check_d1    <= chk_en;
      check_d2    <= check_d1;
      check_valid <= check_d2;
    end
  end

  // register numbers for the error record
  irf_clock_gate u_gate_number_d1 (
    .clk         (clk),
    .enable      (|chk_en),
    .test_enable (scan_en),
    .gated_clk   (number_d1_clk)
  );

  irf_clock_gate u_gate_number_d2 (
    .clk         (clk),
    .enable      (|check_d1),
    .test_enable (scan_en),
    .gated_clk   (number_d2_clk)
  );

  irf_clock_gate u_gate_number_d3 (
    .clk         (clk),
    .enable      (|check_d2),
    .test_enable (scan_en),
    .gated_clk   (number_d3_clk)
  );

  always_ff @(posedge number_d1_clk) begin
    number_d1 <= rd_addr;
  end

  always_ff @(posedge number_d2_clk) begin
    number_d2 <= number_d1;
  end

  always_ff @(posedge number_d3_clk) begin
    check_number <= number_d2;
  end

  // operand valid pipeline
  assign leave_deliver = !stall[1];
  assign leave_write   = !stall[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      deliver_d0 <= '0;
      deliver_d1 <= '0;
      deliver_d2 <= '0;
    end else begin
      deliver_d0 <= op_valid & {UNITS{leave_deliver}};
      deliver_d1 <= deliver_d0;
      deliver_d2 <= deliver_d1;
    end
  end

  // The last register is also cleared one edge ahead of the registered
  // reset, so that opd_valid needs only sync_n behind it to be blocked.
  always_ff @(posedge clk) begin
    if (reset || !sync_n) begin
      operand_valid <= '0;
    end else begin
      operand_valid <= deliver_d2;
    end
  end

  // A write is dropped when a higher unit of its own group writes the
  // same register with an equal or shorter latency.
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      group_newest[u] = 1'b1;
      for (int v = u + 1; v < UNITS; v++) begin
        if (latency(v) <= latency(u) && dst_valid[v] && dst[v*W +: W] == dst[u*W +: W]) begin
          group_newest[u] = 1'b0;
        end
      end
    end
  end

  // write pipelines
  for (genvar u = 0; u < UNITS; u++) begin : g_write
    localparam int DEPTH = 3 + latency(u);

    logic [DEPTH:1]        pending;
    logic [DEPTH:1][W-1:0] pending_dst;
    logic [DEPTH:1]        superseded;
    logic                  launch_valid;
    logic [W-1:0]          launch_dst;
    logic [SLICES-1:0]     launch_mask;

    // A write j edges after its own S edge is superseded by a producer
    // leaving S now when that producer arrives in the same cycle or
    // earlier, which takes latency(v) + j <= latency(u).
    always_comb begin
      for (int j = 1; j <= DEPTH; j++) begin
        superseded[j] = 1'b0;
        for (int v = 0; v < UNITS; v++) begin
          if (latency(v) + j <= latency(u) && dst_valid[v] && dst[v*W +: W] == pending_dst[j]) begin
            superseded[j] = 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        pending <= '0;
      end else begin
        pending[1] <= leave_write & dst_valid[u] & group_newest[u];
        for (int j = 2; j <= DEPTH; j++) begin
          pending[j] <= pending[j-1] & !(leave_write & superseded[j-1]);
        end
      end
    end

    always_ff @(posedge clk) begin
      pending_dst[1] <= dst[u*W +: W];
      for (int j = 2; j <= DEPTH; j++) begin
        pending_dst[j] <= pending_dst[j-1];
      end
    end

    // The injection is used up only by a write that is launched while
    // the core runs, so it survives a core reset.
    assign fire[u] = pending[DEPTH] & inj_armed & (inj_unit == 4'(u)) & core_run;

    // launch registers
    always_ff @(posedge clk) begin
      if (reset) begin
        launch_valid <= 1'b0;
      end else begin
        launch_valid <= pending[DEPTH];
      end
    end

    always_ff @(posedge clk) begin
      launch_dst  <= pending_dst[DEPTH];
      launch_mask <= fire[u] ? inj_mask : '0;
    end

    assign wr_en[u]          = launch_valid;
    assign wr_addr[u*W +: W] = launch_dst;

    for (genvar k = 0; k < SLICES; k++) begin : g_slice
      assign par_inj[k*UNITS + u] = launch_mask[k];
    end
  end

  assign inj_used = |fire;

  // checks
  for (genvar u = 0; u < UNITS; u++) begin : g_check
    for (genvar v = u + 1; v < UNITS; v++) begin : g_pair
      one_write_per_entry: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(wr_en[u] && wr_en[v] && wr_addr[u*W +: W] == wr_addr[v*W +: W]));
    end
  end

endmodule

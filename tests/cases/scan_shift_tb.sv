// ---------------------------------------------------------------------
// scan_shift_tb.sv: shift patterns through every scan chain
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int PERIOD = 10;

  logic clock = 1'b0;
  logic scan_en = 1'b1;

  // The chain tables are written from the chain reports for each run.
  // They set CHAINS, LENGTH and LONGEST, and assign state[c][p], the QN
  // of the flop at position p of chain c, counted from scan_in.
  `include "scan_chains.svh"

  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;
  wire  [LONGEST-1:0] state [CHAINS];

  `include "scan_flops.svh"

  // The stream of each chain holds four patterns, each longer than the
  // longest chain: a walking one, alternating bits, a maximal-length
  // sequence and the walking one inverted. Flops are compared with the
  // chain report over the last edges of the sequence, where the values
  // that a flop takes differ from those of every other position.
  localparam int SPAN      = LONGEST + 32;
  localparam int PATTERNS  = 4;
  localparam int SNAPSHOTS = 32;

  logic [PATTERNS*SPAN-1:0] stream [CHAINS];

  int output_checks [CHAINS];
  int flop_checks   [CHAINS];
  int errors        [CHAINS];

  // ---------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------

  always #(PERIOD / 2) clock = ~clock;

  // In shift mode clk and axi_clk are one tester clock and both resets
  // are held high. Functional inputs are left unknown, because the scan
  // path must not depend on them.
`ifdef SCAN_TOP
  irf_top dut (
    .clk           (clock),
    .rst_n         (1'b1),
    .grp_valid     (1'bx),
    .grp_op_valid  ('x),
    .grp_dst       ('x),
    .grp_dst_valid ('x),
    .grp_src       ('x),
    .grp_src_valid ('x),
    .grp_stall     (),
    .opd_valid     (),
    .opd_data      (),
    .res_data      ('x),
    .axi_clk       (clock),
    .axi_rst_n     (1'b1),
    .s_axi_awaddr  ('x),
    .s_axi_awvalid (1'bx),
    .s_axi_awready (),
    .s_axi_wdata   ('x),
    .s_axi_wstrb   ('x),
    .s_axi_wvalid  (1'bx),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'bx),
    .s_axi_araddr  ('x),
    .s_axi_arvalid (1'bx),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'bx),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  irf_slice dut (
    .clk      (clock),
    .rd_addr  ('x),
    .byp_sel  ('x),
    .chk_en   ('x),
    .wr_addr  ('x),
    .wr_en    ('x),
    .par_inj  ('x),
    .par_err  (),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .res_data ('x),
    .opd_data ()
  );
`endif

  // ---------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------

  // The sequence is x^10 + x^7 + 1, of period 1023, so any 32 bits of it
  // within one period occur once.
  task automatic make_streams();
    logic [9:0] lfsr;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 10'(c + 1);
      for (int i = 0; i < SPAN; i++) begin
        stream[c][i]            = (i % 64) == 5 + c % 8;
        stream[c][SPAN + i]     = i[0];
        stream[c][2 * SPAN + i] = lfsr[0];
        stream[c][3 * SPAN + i] = (i % 64) != 5 + c % 8;
        lfsr = {lfsr[0] ^ lfsr[3], lfsr[9:1]};
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------

  // After edge k, flop p holds the bit of index k - 1 - p, inverted once
  // by each flop up to and including itself.
  task automatic check_outputs(int edges);
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      if (edges >= LENGTH[c]) begin
        expected = stream[c][edges - LENGTH[c]] ^ LENGTH[c][0];
        output_checks[c]++;
        if (scan_out[c] !== expected) begin
          errors[c]++;
          if (errors[c] <= 4) begin
            $display("mismatch chain %0d edge %0d scan_out %b expected %b", c, edges, scan_out[c], expected);
          end
        end
      end
    end
  endtask

  task automatic check_flops(int edges);
    logic expected;
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < LENGTH[c]; p++) begin
        expected = stream[c][edges - 1 - p] ^ !p[0];
        flop_checks[c]++;
        if (state[c][p] !== expected) begin
          errors[c]++;
          if (errors[c] <= 4) begin
            $display("mismatch chain %0d edge %0d position %0d QN %b expected %b", c, edges, p, state[c][p], expected);
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------

  initial begin
    int passed;
    int failed;

    for (int c = 0; c < CHAINS; c++) begin
      output_checks[c] = 0;
      flop_checks[c]   = 0;
      errors[c]        = 0;
    end

    // Inputs change and outputs are sampled at the falling edge.
    make_streams();
    for (int index = 0; index < PATTERNS * SPAN; index++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream[c][index];
      end
      @(posedge clock);
      @(negedge clock);
      check_outputs(index + 1);
      if (index + 1 > 3 * SPAN - SNAPSHOTS && index + 1 <= 3 * SPAN) begin
        check_flops(index + 1);
      end
    end

    // results
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d length %0d inversions %0d outputs %0d flops %0d errors %0d %s",
               c, LENGTH[c], LENGTH[c], output_checks[c], flop_checks[c], errors[c],
               errors[c] == 0 ? "PASS" : "FAIL");
      if (errors[c] == 0 && output_checks[c] > 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("%0d scan chains failed", failed);
    end
    $finish;
  end

endmodule

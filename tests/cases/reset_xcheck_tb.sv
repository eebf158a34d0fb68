// ---------------------------------------------------------------------
// reset_xcheck_tb.sv: no unknown control output after reset
// ---------------------------------------------------------------------

`timescale 1ps/1ps

module reset_xcheck_tb;
  import irf_pkg::*;

  localparam int CLK_PERIOD  = 1250;
  localparam int CORE_HOLD   = 8;
  localparam int AXI_HOLD    = 4;
  localparam int READY_EDGES = 4;
  localparam int SAMPLE      = 125;
  localparam int REPORTS     = 4;

  // checked signals
  localparam int GRP_STALL = 0;
  localparam int OPD_VALID = 1;
  localparam int AWREADY   = 2;
  localparam int WREADY    = 3;
  localparam int ARREADY   = 4;
  localparam int BVALID    = 5;
  localparam int RVALID    = 6;
  localparam int PAR_ERR   = 7;
  localparam int SIGNALS   = PAR_ERR + SLICES;

  logic                    clk = 1'b0;
  logic                    axi_clk = 1'b0;
  logic                    rst_n = 1'b1;
  logic                    axi_rst_n = 1'b1;

  logic                    grp_valid = 1'b0;
  logic [UNITS-1:0]        grp_op_valid;
  logic [UNITS*W-1:0]      grp_dst;
  logic [UNITS-1:0]        grp_dst_valid;
  logic [SOURCES*W-1:0]    grp_src;
  logic [SOURCES-1:0]      grp_src_valid;
  wire                     grp_stall;
  wire  [UNITS-1:0]        opd_valid;
  wire  [SOURCES*XLEN-1:0] opd_data;
  logic [UNITS*XLEN-1:0]   res_data;

  logic [11:0]             s_axi_awaddr;
  logic                    s_axi_awvalid = 1'b0;
  wire                     s_axi_awready;
  logic [31:0]             s_axi_wdata;
  logic [3:0]              s_axi_wstrb;
  logic                    s_axi_wvalid = 1'b0;
  wire                     s_axi_wready;
  wire  [1:0]              s_axi_bresp;
  wire                     s_axi_bvalid;
  logic                    s_axi_bready;
  logic [11:0]             s_axi_araddr;
  logic                    s_axi_arvalid = 1'b0;
  wire                     s_axi_arready;
  wire  [31:0]             s_axi_rdata;
  wire  [1:0]              s_axi_rresp;
  wire                     s_axi_rvalid;
  logic                    s_axi_rready;

  logic                    scan_en = 1'b0;
  logic [CHAINS-1:0]       scan_in;
  wire  [CHAINS-1:0]       scan_out;

  // ---------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------

  irf_top dut (.*);

  // axi_clk is clk divided by two, with rising edges aligned.
  initial begin
    #(CLK_PERIOD / 2);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2) clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    #(CLK_PERIOD / 2);
    forever begin
      axi_clk = 1'b1;
      #(CLK_PERIOD) axi_clk = 1'b0;
      #(CLK_PERIOD);
    end
  end

  int clk_edges = 0;
  int axi_edges = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge axi_clk) axi_edges++;

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------

  // A signal is checked from the moment its rule applies: grp_stall and
  // opd_valid from the fall of rst_n, the AXI outputs from the fall of
  // axi_rst_n, and par_err from the eighth clk edge after rst_n falls,
  // when the minimum assertion has flushed the slices.
  bit    armed [SIGNALS];
  string names [SIGNALS];
  int    unknown [SIGNALS];
  int    wrong [SIGNALS];
  bit    ever_unknown [SIGNALS];
  time   last_unknown [SIGNALS];
  int    failures = 0;

  function automatic logic [19:0] sample(int index);
    case (index)
      GRP_STALL: return 20'(grp_stall);
      OPD_VALID: return 20'(opd_valid);
      AWREADY:   return 20'(s_axi_awready);
      WREADY:    return 20'(s_axi_wready);
      ARREADY:   return 20'(s_axi_arready);
      BVALID:    return 20'(s_axi_bvalid);
      RVALID:    return 20'(s_axi_rvalid);
      PAR_ERR:     return dut.u_slice_0.par_err;
      PAR_ERR + 1: return dut.u_slice_1.par_err;
      PAR_ERR + 2: return dut.u_slice_2.par_err;
      PAR_ERR + 3: return dut.u_slice_3.par_err;
      PAR_ERR + 4: return dut.u_slice_4.par_err;
      PAR_ERR + 5: return dut.u_slice_5.par_err;
      PAR_ERR + 6: return dut.u_slice_6.par_err;
      default:     return dut.u_slice_7.par_err;
    endcase
  endfunction

  function automatic string shown(int index, logic [19:0] value);
    string text = $sformatf("%b", value);
    int    width = index == OPD_VALID ? UNITS : index >= PAR_ERR ? SOURCES : 1;
    return text.substr(20 - width, 19);
  endfunction

  // value that section 7 of the interface requires while a reset is low
  function automatic bit held_wrong(int index, logic [19:0] value);
    if (!rst_n && index == GRP_STALL) return value !== 20'd1;
    if (!rst_n && index == OPD_VALID) return value !== 20'd0;
    if (!axi_rst_n && index >= AWREADY && index <= RVALID) return value !== 20'd0;
    return 1'b0;
  endfunction

  task automatic report(string message);
    failures++;
    if (failures <= 40) begin
      $display("%s", message);
    end
  endtask

  // Samples fall between clock and reset edges, never on one.
  initial begin
    logic [19:0] value;
    #(SAMPLE / 2);
    forever begin
      #(SAMPLE);
      for (int s = 0; s < SIGNALS; s++) begin
        value = sample(s);
        if ($isunknown(value)) begin
          ever_unknown[s] = 1'b1;
          last_unknown[s] = $time;
        end
        if (!armed[s]) continue;
        if ($isunknown(value)) begin
          unknown[s]++;
          if (unknown[s] <= REPORTS) begin
            report($sformatf("unknown %s = %s at %0t ps, clk edge %0d", names[s], shown(s, value), $time, clk_edges));
          end
        end else if (held_wrong(s, value)) begin
          wrong[s]++;
          if (wrong[s] <= REPORTS) begin
            report($sformatf("RESET VALUE %s = %s at %0t ps in reset", names[s], shown(s, value), $time));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------

  int groups_sent = 0;
  int operations_sent = 0;
  int operations_out = 0;

  always @(posedge clk) begin
    if (!$isunknown(opd_valid)) begin
      operations_out <= operations_out + $countones(opd_valid);
    end
  end

  // Each part of a group is drawn, with register numbers in range.
  task automatic new_group();
    grp_op_valid  = UNITS'($urandom);
    grp_dst_valid = UNITS'($urandom);
    grp_src_valid = SOURCES'($urandom);
    for (int u = 0; u < UNITS; u++) begin
      grp_dst[u*W +: W] = W'($urandom_range(ENTRIES - 1));
    end
    for (int k = 0; k < SOURCES; k++) begin
      grp_src[k*W +: W] = W'($urandom_range(ENTRIES - 1));
    end
  endtask

  task automatic idle_group();
    grp_valid     = 1'b0;
    grp_op_valid  = 'x;
    grp_dst       = 'x;
    grp_dst_valid = 'x;
    grp_src       = 'x;
    grp_src_valid = 'x;
  endtask

  // grp_stall holds from one rising edge to the next, so the group seen
  // at a falling edge is accepted at the next rising edge exactly when
  // grp_stall is low there. Inputs change 1 ps after the rising edge.
  task automatic send_groups(int count);
    grp_valid = 1'b1;
    new_group();
    for (int cycle = 0; groups_sent < count; cycle++) begin
      @(negedge clk);
      if (cycle == 20 * count) begin
        report($sformatf("only %0d of %0d groups accepted", groups_sent, count));
        idle_group();
        break;
      end
      if (grp_stall === 1'b0) begin
        @(posedge clk);
        #1;
        groups_sent++;
        operations_sent += $countones(grp_op_valid);
        if (groups_sent < count) begin
          new_group();
        end else begin
          idle_group();
        end
      end
    end
  endtask

  task automatic results();
    forever begin
      @(negedge clk);
      for (int u = 0; u < UNITS; u++) begin
        res_data[u*XLEN +: XLEN] = {$urandom, $urandom};
      end
    end
  endtask

  task automatic axi_wait(int index);
    for (int cycle = 0; sample(index) !== 20'd1; cycle++) begin
      if (cycle == 20) begin
        report($sformatf("no %s", names[index]));
        break;
      end
      @(negedge axi_clk);
      #1;
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    @(negedge axi_clk);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    #1 axi_wait(AWREADY);
    @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_awaddr  = 'x;
    s_axi_wdata   = 'x;
    s_axi_wstrb   = 'x;
    axi_wait(BVALID);
    if (s_axi_bresp !== 2'b00) begin
      report($sformatf("AXI write of 0x%03h: bresp %b", address, s_axi_bresp));
    end
    @(posedge axi_clk);
    #1 s_axi_bready = 1'bx;
  endtask

  task automatic axi_read(logic [11:0] address, logic [31:0] expected);
    @(negedge axi_clk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    #1 axi_wait(ARREADY);
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 'x;
    axi_wait(RVALID);
    if (s_axi_rdata !== expected || s_axi_rresp !== 2'b00) begin
      report($sformatf("AXI read of 0x%03h: rdata %h rresp %b, expected %h OKAY",
                       address, s_axi_rdata, s_axi_rresp, expected));
    end
    @(posedge axi_clk);
    #1 s_axi_rready = 1'bx;
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  // Each reset falls between edges and is held for exactly its minimum.
  // A port must be open again at the fourth edge after the release.
  task automatic reset_core(bit first);
    int fall_edge;
    int release_edge;

    rst_n = 1'b0;
    fall_edge = clk_edges;
    armed[GRP_STALL] = 1'b1;
    armed[OPD_VALID] = 1'b1;
    $display("rst_n falls at %0t ps with opd_valid %b", $time, opd_valid);

    wait (clk_edges == fall_edge + CORE_HOLD);
    if (first) begin
      for (int k = 0; k < SLICES; k++) begin
        armed[PAR_ERR + k] = 1'b1;
      end
    end
    #300 rst_n = 1'b1;
    release_edge = clk_edges;
    $display("rst_n rises at %0t ps", $time);

    wait (clk_edges == release_edge + READY_EDGES - 1);
    @(negedge clk);
    if (grp_stall !== 1'b0) begin
      report($sformatf("grp_stall = %b before clk edge %0d after the release", grp_stall, READY_EDGES));
    end
  endtask

  task automatic reset_axi();
    int fall_edge;
    int release_edge;

    axi_rst_n = 1'b0;
    fall_edge = axi_edges;
    for (int s = AWREADY; s <= RVALID; s++) begin
      armed[s] = 1'b1;
    end
    $display("axi_rst_n falls at %0t ps", $time);

    wait (axi_edges == fall_edge + AXI_HOLD);
    #300 axi_rst_n = 1'b1;
    release_edge = axi_edges;
    $display("axi_rst_n rises at %0t ps", $time);

    wait (axi_edges == release_edge + READY_EDGES - 1);
    @(negedge axi_clk);
    if (s_axi_arready !== 1'b1) begin
      report($sformatf("s_axi_arready = %b before axi_clk edge %0d after the release", s_axi_arready, READY_EDGES));
    end
  endtask

  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------

  initial begin
    int delivered;

    void'($urandom(7));
    names[GRP_STALL] = "grp_stall";
    names[OPD_VALID] = "opd_valid";
    names[AWREADY]   = "s_axi_awready";
    names[WREADY]    = "s_axi_wready";
    names[ARREADY]   = "s_axi_arready";
    names[BVALID]    = "s_axi_bvalid";
    names[RVALID]    = "s_axi_rvalid";
    for (int k = 0; k < SLICES; k++) begin
      names[PAR_ERR + k] = $sformatf("u_slice_%0d.par_err", k);
    end

    // Data inputs are unknown wherever the interface ignores them, and
    // the response readies while no response is pending.
    idle_group();
    res_data     = 'x;
    s_axi_awaddr = 'x;
    s_axi_wdata  = 'x;
    s_axi_wstrb  = 'x;
    s_axi_araddr = 'x;
    s_axi_bready = 1'bx;
    s_axi_rready = 1'bx;
    scan_in      = 'x;

    // Power-up: both resets fall before the first edge, apart. Running
    // the clocks with rst_n high first would let the synchronizers
    // release the unreset logic by themselves.
    fork
      #300 reset_core(1'b1);
      #1000 reset_axi();
    join

    // idle, then a little traffic, in which every operation is delivered
    repeat (30) @(posedge clk);
    fork
      results();
    join_none
    fork
      send_groups(24);
      begin
        axi_read(12'h000, 32'h4952_4631);
        axi_write(12'h014, 32'h1);
        axi_read(12'h00c, 32'h0);
        axi_read(12'h008, 32'h0);
      end
    join
    repeat (30) @(posedge clk);
    delivered = operations_out;
    $display("groups %0d, operations %0d sent and %0d delivered", groups_sent, operations_sent, delivered);
    if (delivered != operations_sent) begin
      report("operations were lost or invented");
    end

    // Both resets again, the core's in a cycle that delivers operands.
    fork
      send_groups(groups_sent + 24);
      begin
        for (int cycle = 0; cycle < 40; cycle++) begin
          @(negedge clk);
          if (opd_valid !== '0) break;
        end
        #200 reset_core(1'b0);
      end
      begin
        repeat (9) @(posedge clk);
        #900 reset_axi();
      end
    join
    repeat (30) @(posedge clk);
    axi_read(12'h000, 32'h4952_4631);
    repeat (10) @(posedge clk);

    // results
    for (int s = 0; s < SIGNALS; s++) begin
      if (ever_unknown[s]) begin
        $display("%s: last unknown at %0t ps, %0d samples unknown after its rule applies",
                 names[s], last_unknown[s], unknown[s]);
      end else begin
        $display("%s: never unknown", names[s]);
      end
    end
    $display("reset xcheck: %0d passed, %0d failed", failures == 0, failures != 0);
    if (failures != 0) begin
      $error("%0d reset check failures", failures);
    end
    $finish;
  end

endmodule

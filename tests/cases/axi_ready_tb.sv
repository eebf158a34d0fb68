// ---------------------------------------------------------------------
// axi_ready_tb.sv: AXI slave outputs change only at edges
// ---------------------------------------------------------------------

`timescale 1ps/1ps

module axi_ready_tb;
  import irf_pkg::*;

  localparam int AXI_PERIOD = 2500;
  localparam int SAMPLE     = 10;
  localparam int DROP       = 250;
  localparam int CHANGE     = 1000;
  localparam int TIMEOUT    = 400;

  localparam logic [11:0] ID        = 12'h000;
  localparam logic [11:0] ERR_CLEAR = 12'h014;
  localparam logic [11:0] INJ_CTRL  = 12'h018;

  localparam logic [31:0] ID_VALUE  = 32'h4952_4631;
  localparam logic [31:0] INJ_READ  = 32'h8000_5A05;
  localparam logic [1:0]  RESP_OKAY = 2'b00;

  // ---------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------

  logic              axi_clk = 1'b0;
  logic              reset = 1'b1;
  logic              sync_n = 1'b0;

  logic [11:0]       s_axi_awaddr = '0;
  logic              s_axi_awvalid = 1'b0;
  wire               s_axi_awready;
  logic [31:0]       s_axi_wdata = '0;
  logic [3:0]        s_axi_wstrb = '0;
  logic              s_axi_wvalid = 1'b0;
  wire               s_axi_wready;
  wire  [1:0]        s_axi_bresp;
  wire               s_axi_bvalid;
  logic              s_axi_bready = 1'b0;
  logic [11:0]       s_axi_araddr = '0;
  logic              s_axi_arvalid = 1'b0;
  wire               s_axi_arready;
  wire  [31:0]       s_axi_rdata;
  wire  [1:0]        s_axi_rresp;
  wire               s_axi_rvalid;
  logic              s_axi_rready = 1'b0;

  wire               clear_toggle;
  wire               inj_toggle;
  wire  [3:0]        inj_unit_request;
  wire  [SLICES-1:0] inj_mask_request;
  wire               inj_arm_request;

  irf_axi_regs dut (
    .axi_clk          (axi_clk),
    .reset            (reset),
    .sync_n           (sync_n),
    .scan_en          (1'b0),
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
    .err_recorded     (1'b0),
    .err_overflow     (1'b0),
    .err_count        (16'd0),
    .err_operand      (5'd0),
    .err_number       (W'(0)),
    .err_mask         (SLICES'(0)),
    .err_last_operand (5'd0),
    .err_last_number  (W'(0)),
    .err_last_mask    (SLICES'(0)),
    .inj_armed        (1'b1),
    .inj_unit         (4'h5),
    .inj_mask         (SLICES'(8'h5A)),
    .clear_toggle     (clear_toggle),
    .inj_toggle       (inj_toggle),
    .inj_unit_request (inj_unit_request),
    .inj_mask_request (inj_mask_request),
    .inj_arm_request  (inj_arm_request)
  );

  always #(AXI_PERIOD / 2) axi_clk = !axi_clk;

  // ---------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------

  localparam int OUTPUTS = 8;

  localparam string OUTPUT_NAMES [OUTPUTS] = '{
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rdata", "s_axi_rresp"};

  int          edges = 0;
  int          failures = 0;
  int          inj_toggles = 0;
  int          clear_toggles = 0;
  int          inj_toggle_edge = 0;
  int          b_handshakes = 0;
  logic        inj_last;
  logic        clear_last;
  logic [31:0] after_edge [OUTPUTS];

  function automatic logic [31:0] output_value(int index);
    case (index)
      0:       return 32'(s_axi_awready);
      1:       return 32'(s_axi_wready);
      2:       return 32'(s_axi_bvalid);
      3:       return 32'(s_axi_bresp);
      4:       return 32'(s_axi_arready);
      5:       return 32'(s_axi_rvalid);
      6:       return s_axi_rdata;
      default: return 32'(s_axi_rresp);
    endcase
  endfunction

  // Every input change of the bench falls between the two samples.
  always @(posedge axi_clk) begin
    edges <= edges + 1;
    #(SAMPLE);
    for (int i = 0; i < OUTPUTS; i++)
      after_edge[i] = output_value(i);

    if (!reset && inj_toggle !== inj_last) begin
      inj_toggles++;
      inj_toggle_edge = edges;
    end
    if (!reset && clear_toggle !== clear_last)
      clear_toggles++;
    inj_last   = inj_toggle;
    clear_last = clear_toggle;

    #(AXI_PERIOD - 2 * SAMPLE);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (output_value(i) !== after_edge[i]) begin
        failures++;
        $error("%s changed inside the cycle after edge %0d: %0h after the edge, %0h before edge %0d",
               OUTPUT_NAMES[i], edges, after_edge[i], output_value(i), edges + 1);
      end
    end
  end

  always @(posedge axi_clk)
    if (!reset && s_axi_bvalid && s_axi_bready)
      b_handshakes <= b_handshakes + 1;

  initial begin
    #(TIMEOUT * AXI_PERIOD);
    $display("BENCH FAIL");
    $error("no end after %0d edges", edges);
    $finish;
  end

  // ---------------------------------------------------------------------
  // Master
  // ---------------------------------------------------------------------

  task automatic check(bit condition, string message);
    if (!condition) begin
      failures++;
      $error("edge %0d: %s", edges, message);
    end
  endtask

  // to CHANGE inside the cycle that begins after count more edges
  task automatic into_cycle(int count);
    repeat (count + 1) @(posedge axi_clk);
    #(CHANGE);
  endtask

  task automatic send_address(logic [11:0] address, int delay, output int handshake);
    into_cycle(delay);
    check(s_axi_awready === 1'b1, "s_axi_awready low with no address held");
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    do @(posedge axi_clk); while (!s_axi_awready);
    #(DROP);
    check(s_axi_awready === 1'b0, "s_axi_awready high after the address was taken");
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 'x;
    handshake     = edges;
  endtask

  task automatic send_data(logic [31:0] data, logic [3:0] strobe, int delay, output int handshake);
    into_cycle(delay);
    check(s_axi_wready === 1'b1, "s_axi_wready low with no data held");
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    s_axi_wvalid = 1'b1;
    do @(posedge axi_clk); while (!s_axi_wready);
    #(DROP);
    check(s_axi_wready === 1'b0, "s_axi_wready high after the data was taken");
    s_axi_wvalid = 1'b0;
    s_axi_wdata  = 'x;
    s_axi_wstrb  = 'x;
    handshake    = edges;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                       int address_delay, int data_delay, int bready_delay);
    int   address_edge;
    int   data_edge;
    int   inj_before   = inj_toggles;
    int   clear_before = clear_toggles;
    int   b_before     = b_handshakes;
    bit   inj_write    = address == INJ_CTRL && strobe != 0;
    bit   clear_write  = address == ERR_CLEAR && strobe != 0 && data[0];
    logic [3:0]        unit_before = inj_unit_request;
    logic [SLICES-1:0] mask_before = inj_mask_request;
    logic              arm_before  = inj_arm_request;

    $display("axi_ready_tb: write %0h to %03h, strobe %0h, address after %0d, data after %0d, bready after %0d",
             data, address, strobe, address_delay, data_delay, bready_delay);
    fork
      send_address(address, address_delay, address_edge);
      send_data(data, strobe, data_delay, data_edge);
    join

    // taken at the later handshake
    check(s_axi_bvalid === 1'b1, "no write response after the last handshake");
    check(inj_toggles == inj_before + inj_write, "inj_toggle count is wrong");
    check(clear_toggles == clear_before + clear_write, "clear_toggle count is wrong");
    if (inj_write) begin
      check(inj_toggle_edge == (address_edge > data_edge ? address_edge : data_edge),
            $sformatf("inj_toggle changed at edge %0d, handshakes at %0d and %0d",
                      inj_toggle_edge, address_edge, data_edge));
      check(inj_unit_request === data[3:0], $sformatf("inj_unit_request %0h", inj_unit_request));
      check(inj_mask_request === data[15:8], $sformatf("inj_mask_request %0h", inj_mask_request));
      check(inj_arm_request === data[31], $sformatf("inj_arm_request %0b", inj_arm_request));
    end else begin
      check(inj_unit_request === unit_before && inj_mask_request === mask_before &&
            inj_arm_request === arm_before, "injection request changed without a write");
    end

    // response
    into_cycle(bready_delay);
    s_axi_bready = 1'b1;
    do @(posedge axi_clk); while (!s_axi_bvalid);
    check(s_axi_bresp === RESP_OKAY, $sformatf("bresp %0b", s_axi_bresp));
    #(DROP);
    s_axi_bready = 1'b0;
    check(b_handshakes == b_before + 1, $sformatf("%0d B handshakes", b_handshakes - b_before));
  endtask

  task automatic read(logic [11:0] address, logic [31:0] expected, int rready_delay);
    $display("axi_ready_tb: read %03h, rready after %0d", address, rready_delay);
    into_cycle(0);
    check(s_axi_arready === 1'b1, "s_axi_arready low with no read pending");
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk); while (!s_axi_arready);
    #(DROP);
    check(s_axi_arready === 1'b0, "s_axi_arready high with a read response pending");
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 'x;

    into_cycle(rready_delay);
    s_axi_rready = 1'b1;
    do @(posedge axi_clk); while (!s_axi_rvalid);
    check(s_axi_rdata === expected && s_axi_rresp === RESP_OKAY,
          $sformatf("read %03h gave %0h, response %0b", address, s_axi_rdata, s_axi_rresp));
    #(DROP);
    s_axi_rready = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------

  initial begin
    int writes;
    int inj_writes;

    // The synchronizer drives reset and sync_n from axi_clk flops.
    repeat (2) @(posedge axi_clk);
    sync_n <= 1'b1;
    repeat (3) @(posedge axi_clk);
    reset <= 1'b0;

    // valids together, then one after the other
    write(INJ_CTRL, 32'h8000_A503, 4'hF, 0, 0, 0);
    write(INJ_CTRL, 32'h0000_3C0B, 4'hF, 0, 3, 2);
    write(INJ_CTRL, 32'h8000_FF07, 4'hF, 2, 0, 0);
    write(INJ_CTRL, 32'h0000_0102, 4'h0, 1, 0, 1);
    write(ERR_CLEAR, 32'h0000_0001, 4'hF, 0, 1, 3);
    write(INJ_CTRL, 32'h8000_0C0A, 4'h3, 4, 1, 0);
    writes     = 6;
    inj_writes = 4;

    read(ID, ID_VALUE, 0);
    read(INJ_CTRL, INJ_READ, 4);

    // nothing more is taken
    repeat (8) @(posedge axi_clk);
    check(inj_toggles == inj_writes, $sformatf("%0d inj_toggle changes for %0d writes", inj_toggles, inj_writes));
    check(clear_toggles == 1, $sformatf("%0d clear_toggle changes for one clear", clear_toggles));
    check(b_handshakes == writes, $sformatf("%0d B handshakes for %0d writes", b_handshakes, writes));

    $display("axi_ready_tb: %0d edges, %0d writes, %0d B handshakes, %0d failed checks",
             edges, writes, b_handshakes, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

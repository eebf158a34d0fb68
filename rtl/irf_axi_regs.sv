// ---------------------------------------------------------------------
// irf_axi_regs.sv: AXI4-Lite slave and register map
// ---------------------------------------------------------------------

module irf_axi_regs
  import irf_pkg::*;
(
  input  logic              axi_clk,
  input  logic              reset,
  input  logic              sync_n,
  input  logic              scan_en,

  // AXI4-Lite slave, address bits 1 and 0 and reserved data bits unread
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]       s_axi_awaddr,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  input  logic [11:0]       s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,

  // log and injection state, clk domain
  input  logic              err_recorded,
  input  logic              err_overflow,
  input  logic [7:0]        err_count,
  input  logic [4:0]        err_operand,
  input  logic [W-1:0]      err_number,
  input  logic [SLICES-1:0] err_mask,
  input  logic              inj_armed,
  input  logic [3:0]        inj_unit,
  input  logic [SLICES-1:0] inj_mask,

  // events to the clk domain
  output logic              clear_toggle,
  output logic              inj_toggle,
  output logic [3:0]        inj_unit_request,
  output logic [SLICES-1:0] inj_mask_request,
  output logic              inj_arm_request
);

  // register map, word addresses
  localparam logic [9:0]  REG_ID         = 10'h000;
  localparam logic [9:0]  REG_CONFIG     = 10'h001;
  localparam logic [9:0]  REG_ERR_STATUS = 10'h002;
  localparam logic [9:0]  REG_ERR_COUNT  = 10'h003;
  localparam logic [9:0]  REG_ERR_FIRST  = 10'h004;
  localparam logic [9:0]  REG_ERR_CLEAR  = 10'h005;
  localparam logic [9:0]  REG_INJ_CTRL   = 10'h006;

  localparam logic [31:0] ID_VALUE       = 32'h4952_4631;
  localparam logic [1:0]  RESP_OKAY      = 2'b00;
  localparam logic [1:0]  RESP_SLVERR    = 2'b10;

  logic        run;
  logic [9:0]  write_word;
  logic        write_accept;
  logic        write_mapped;
  logic        write_effect;
  logic        bvalid_q;
  logic [1:0]  bresp_q;

  logic [9:0]  read_word;
  logic        read_ready;
  logic        read_accept;
  logic        read_mapped;
  logic [31:0] read_data;
  logic        read_load;
  logic        read_clk;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  // The synchronizer output blocks the slave from the moment of assertion.
  assign run = sync_n & !reset;

  // write channel
  // Address and data are taken together, so both readies wait for both
  // valids and no response may be pending.
  assign write_word   = s_axi_awaddr[11:2];
  assign write_accept = run & !bvalid_q & s_axi_awvalid & s_axi_wvalid;
  assign write_mapped = write_word <= REG_INJ_CTRL;
  assign write_effect = write_accept & (|s_axi_wstrb);

  assign s_axi_awready = write_accept;
  assign s_axi_wready  = write_accept;
  assign s_axi_bvalid  = bvalid_q & run;
  assign s_axi_bresp   = bresp_q;

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      bvalid_q <= 1'b0;
      bresp_q  <= RESP_OKAY;
    end else if (write_accept) begin
      bvalid_q <= 1'b1;
      bresp_q  <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  // events
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      clear_toggle <= 1'b0;
      inj_toggle   <= 1'b0;
    end else begin
      if (write_effect && write_word == REG_ERR_CLEAR && s_axi_wdata[0]) begin
        clear_toggle <= !clear_toggle;
      end
      if (write_effect && write_word == REG_INJ_CTRL) begin
        inj_toggle <= !inj_toggle;
      end
    end
  end

  // The request stays still until the clk side has taken it, because the
  // next write waits for the response handshake.
  always_ff @(posedge axi_clk) begin
    if (write_effect && write_word == REG_INJ_CTRL) begin
      inj_unit_request <= s_axi_wdata[3:0];
      inj_mask_request <= s_axi_wdata[15:8];
      inj_arm_request  <= s_axi_wdata[31];
    end
  end

  // read channel
  assign read_word   = s_axi_araddr[11:2];
  assign read_ready  = run & !rvalid_q;
  assign read_accept = s_axi_arvalid & read_ready;

  assign s_axi_arready = read_ready;
  assign s_axi_rvalid  = rvalid_q & run;
  assign s_axi_rresp   = rresp_q;
  assign s_axi_rdata   = rdata_q;

  // The log is read straight from the clk domain, whose clock is
  // synchronous with a common edge at every axi_clk edge.
  always_comb begin
    read_mapped = 1'b1;
    read_data   = '0;
    case (read_word)
      REG_ID:         read_data = ID_VALUE;
      REG_CONFIG:     read_data = {8'(SLICES), 8'(SOURCES), 8'(UNITS), 8'(ENTRIES)};
      REG_ERR_STATUS: read_data = {29'd0, inj_armed, err_overflow, err_recorded};
      REG_ERR_COUNT:  read_data = {24'd0, err_count};
      REG_ERR_FIRST:  read_data = {8'd0, err_mask, 1'b0, 7'(err_number), 3'd0, err_operand};
      REG_ERR_CLEAR:  read_data = '0;
      REG_INJ_CTRL:   read_data = {inj_armed, 15'd0, inj_mask, 4'd0, inj_unit};
      default:        read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      rvalid_q <= 1'b0;
    end else if (read_accept) begin
      rvalid_q <= 1'b1;
    end else if (s_axi_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  // read data, gate also open in reset
  assign read_load = read_accept | reset;

  irf_clock_gate u_gate_read (
    .clk         (axi_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      rdata_q <= '0;
      rresp_q <= RESP_OKAY;
    end else begin
      rdata_q <= read_data;
      rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule

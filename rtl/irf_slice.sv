// ---------------------------------------------------------------------
// irf_slice.sv: byte slice of the register file and bypass
// ---------------------------------------------------------------------

module irf_slice
  import irf_pkg::*;
(
  input  logic                          clk,
  input  logic [SOURCES*W-1:0]          rd_addr,
  input  logic [SOURCES*SEL_BITS-1:0]   byp_sel,
  input  logic [SOURCES-1:0]            chk_en,
  input  logic [UNITS*W-1:0]            wr_addr,
  input  logic [UNITS-1:0]              wr_en,
  input  logic [UNITS-1:0]              par_inj,
  output logic [SOURCES-1:0]            par_err,
  input  logic                          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_CHAINS-1:0]       scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0]       scan_out,
  input  logic [UNITS*BYTE-1:0]         res_data,
  output logic [SOURCES*BYTE-1:0]       opd_data
);

  logic [ENTRIES-1:0][BYTE:0]   entry_data;
  logic [SOURCES-1:0][BYTE-1:0] rd_data;
  logic [SOURCES-1:0]           rd_par;
  logic [UNITS-1:0][BYTE:0]     write_data;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  irf_slice_array u_array (
    .clk        (clk),
    .scan_en    (scan_en),
    .wr_addr    (wr_addr),
    .wr_en      (wr_en),
    .par_inj    (par_inj),
    .write_data (write_data),
    .entry_data (entry_data)
  );

  irf_slice_read u_read (
    .clk        (clk),
    .rd_addr    (rd_addr),
    .entry_data (entry_data),
    .rd_data    (rd_data),
    .rd_par     (rd_par)
  );

  irf_slice_bypass u_bypass (
    .clk        (clk),
    .byp_sel    (byp_sel),
    .res_data   (res_data),
    .rd_data    (rd_data),
    .write_data (write_data),
    .opd_data   (opd_data)
  );

  irf_slice_parity u_parity (
    .clk        (clk),
    .chk_en     (chk_en),
    .rd_data    (rd_data),
    .rd_par     (rd_par),
    .par_err    (par_err)
  );

endmodule

// ---------------------------------------------------------------------
// irf_slice_parity.sv: parity check of file reads
// ---------------------------------------------------------------------

module irf_slice_parity
  import irf_pkg::*;
(
  input  logic                         clk,
  input  logic [SOURCES-1:0]           chk_en,
  input  logic [SOURCES-1:0][BYTE-1:0] rd_data,
  input  logic [SOURCES-1:0]           rd_par,
  output logic [SOURCES-1:0]           par_err
);

  logic [SOURCES-1:0] chk_en_q;
  logic [SOURCES-1:0] chk_q;

  // check enable pipeline
  always_ff @(posedge clk) begin
    chk_en_q <= chk_en;
    chk_q    <= chk_en_q;
  end

  // even parity over nine bits
  always_ff @(posedge clk) begin
    for (int k = 0; k < SOURCES; k++) begin
      par_err[k] <= chk_q[k] & (^{rd_par[k], rd_data[k]});
    end
  end

endmodule

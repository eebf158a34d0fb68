// ---------------------------------------------------------------------
// irf_slice_read.sv: read ports and read data registers
// ---------------------------------------------------------------------

module irf_slice_read
  import irf_pkg::*;
(
  input  logic                         clk,
  input  logic [SOURCES-1:0][W-1:0]    rd_addr,
  input  logic [ENTRIES-1:0][BYTE:0]   entry_data,
  output logic [SOURCES-1:0][BYTE-1:0] rd_data,
  output logic [SOURCES-1:0]           rd_par
);

  localparam int SLOTS = 2 ** W;

  logic [SOURCES-1:0][W-1:0]  rd_addr_q;
  logic [SLOTS-1:0][BYTE:0]   slot_word;

  // read port registers
  always_ff @(posedge clk) begin
    rd_addr_q <= rd_addr;
  end

  // Numbers at or above ENTRIES read zero, so every index is in range.
  always_comb begin
    slot_word = '0;
    slot_word[ENTRIES-1:0] = entry_data;
  end

  // read ports
  always_ff @(posedge clk) begin
    for (int k = 0; k < SOURCES; k++) begin
      {rd_par[k], rd_data[k]} <= slot_word[rd_addr_q[k]];
    end
  end

endmodule

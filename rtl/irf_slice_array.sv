// ---------------------------------------------------------------------
// irf_slice_array.sv: storage, write decode and entry clock gates
// ---------------------------------------------------------------------

module irf_slice_array
  import irf_pkg::*;
(
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic [UNITS-1:0][W-1:0]      wr_addr,
  input  logic [UNITS-1:0]             wr_en,
  input  logic [UNITS-1:0]             par_inj,
  input  logic [UNITS-1:0][BYTE:0]     write_data,
  output logic [ENTRIES-1:0][BYTE:0]   entry_data
);

  logic [UNITS-1:0][W-1:0]       wr_addr_q;
  logic [UNITS-1:0]              wr_en_q;
  logic [UNITS-1:0]              par_inj_q;
  logic [UNITS-1:0][BYTE:0]      write_word;
  logic [ENTRIES-1:0][UNITS-1:0] port_match;
  logic [ENTRIES-1:0]            entry_write;
  logic [ENTRIES-1:0][BYTE:0]    entry_next;
  logic [ENTRIES-1:0]            entry_clk;

  // write port registers
  always_ff @(posedge clk) begin
    wr_addr_q <= wr_addr;
    wr_en_q   <= wr_en;
    par_inj_q <= par_inj;
  end

  // parity injection
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      write_word[u] = {write_data[u][BYTE] ^ par_inj_q[u], write_data[u][BYTE-1:0]};
    end
  end

  // write decode
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int u = 0; u < UNITS; u++) begin
        port_match[i][u] = wr_en_q[u] && wr_addr_q[u] == W'(i);
      end
      entry_write[i] = |port_match[i];
    end
  end

  // write data select
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_next[i] = '0;
      for (int u = 0; u < UNITS; u++) begin
        entry_next[i] = entry_next[i] | ({(BYTE + 1){port_match[i][u]}} & write_word[u]);
      end
    end
  end

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [BYTE:0] word;

    irf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    // The gated clock pulses only on a write, so the word needs no hold mux.
    always_ff @(posedge entry_clk[i]) begin
      word <= entry_next[i];
    end

    assign entry_data[i] = word;

    one_writer: assert property (@(posedge clk) $onehot0(port_match[i]));
  end

endmodule

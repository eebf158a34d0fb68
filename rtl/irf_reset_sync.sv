// ---------------------------------------------------------------------
// irf_reset_sync.sv: reset synchronizer and registered domain reset
// ---------------------------------------------------------------------

module irf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_n,
  output logic reset
);

  (* async_reg = "true" *) logic meta_n;
  (* async_reg = "true" *) logic stable_n;

  // synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n   <= 1'b0;
      stable_n <= 1'b0;
    end else begin
      meta_n   <= 1'b1;
      stable_n <= meta_n;
    end
  end

  assign sync_n = stable_n;

  // The domain reset is taken one register behind the synchronizer, so
  // that an assertion in mid-cycle never reaches synchronous reset logic.
  always_ff @(posedge clk) begin
    reset <= !stable_n;
  end

endmodule

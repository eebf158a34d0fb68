// ---------------------------------------------------------------------
// irf_scoreboard.sv: register ready table and source ready test
// ---------------------------------------------------------------------

module irf_scoreboard
  import irf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // group in S
  input  logic [SOURCES*W-1:0] src_ready,
  input  logic [SOURCES-1:0]   src_valid,
  input  logic [UNITS*W-1:0]   dst,
  input  logic [UNITS-1:0]     dst_valid,

  // stall copies
  output logic [2:0]           stall_issue,
  output logic [2:0]           stall_pipe,

  // register tables
  output logic [ENTRIES*3-1:0] age_table,
  output logic [ENTRIES*4-1:0] unit_table
);

  localparam int         NUMBERS      = 2 ** W;
  localparam int         TABLE_COPIES = 4;
  localparam int         STALL_COPIES = 6 + TABLE_COPIES;
  localparam logic [2:0] AGE_FILE     = 3'd7;
  localparam logic [3:0] NO_PRODUCER  = 4'hf;

  logic [ENTRIES-1:0][2:0] age;
  logic [ENTRIES-1:0]      ready;
  logic [ENTRIES-1:0][3:0] producer;

  logic [NUMBERS-1:0]      ready_all;
  (* keep *) logic [SOURCES-1:0] waiting;
  (* dont_touch = "true" *) logic [STALL_COPIES-1:0] stall;

  logic [ENTRIES-1:0]      claim_hit;
  logic [ENTRIES-1:0][3:0] claim_unit;
  logic [ENTRIES-1:0][2:0] claim_age;
  logic [ENTRIES-1:0]      claim;

  // ready test
  // Numbers at or above ENTRIES read as ready, so the lookup stays a
  // plain bit select of the ready registers.
  always_comb begin
    ready_all = '1;
    ready_all[ENTRIES-1:0] = ready;
  end

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      waiting[k] = src_valid[k] & !ready_all[src_ready[k*W +: W]];
    end
  end

  // Each group of about twenty enables gets its own OR of the wait bits.
  // dont_touch stops synthesis from merging the copies, and keep on the
  // wait bits stops it from copying the ready selects behind them too.
  for (genvar i = 0; i < STALL_COPIES; i++) begin : g_stall
    assign stall[i] = |waiting;
  end

  // copies 6 and up serve the table, a quarter of the registers each
  assign stall_issue = stall[2:0];
  assign stall_pipe  = stall[5:3];

  // destination decode
  // In one group the highest unit is the youngest producer and wins.
  always_comb begin
    for (int r = 0; r < ENTRIES; r++) begin
      claim_hit[r]  = 1'b0;
      claim_unit[r] = '0;
      claim_age[r]  = '0;
      for (int u = 0; u < UNITS; u++) begin
        if (dst_valid[u] && dst[u*W +: W] == W'(r)) begin
          claim_hit[r]  = 1'b1;
          claim_unit[r] = 4'(u);
          claim_age[r]  = 3'(4 - latency(u));
        end
      end
    end
  end

  always_comb begin
    for (int r = 0; r < ENTRIES; r++) begin
      claim[r] = claim_hit[r] & !stall[6 + r * TABLE_COPIES / ENTRIES];
    end
  end

  // register table
  // The age counts up to AGE_FILE. A consumer leaving S at the next edge
  // is at bypass stage age - 3, and ready is kept equal to age >= 3.
  always_ff @(posedge clk) begin
    for (int r = 0; r < ENTRIES; r++) begin
      if (reset) begin
        age[r]   <= AGE_FILE;
        ready[r] <= 1'b1;
      end else if (claim[r]) begin
        age[r]   <= claim_age[r];
        ready[r] <= 1'b0;
      end else begin
        age[r]   <= (age[r] == AGE_FILE) ? AGE_FILE : age[r] + 3'd1;
        ready[r] <= age[r] >= 3'd2;
      end
    end
  end

  // The producer unit doubles as the written bit: NO_PRODUCER marks a
  // register that no producer has claimed since the core reset.
  always_ff @(posedge clk) begin
    for (int r = 0; r < ENTRIES; r++) begin
      if (reset) begin
        producer[r] <= NO_PRODUCER;
      end else if (claim[r]) begin
        producer[r] <= claim_unit[r];
      end
    end
  end

  assign age_table  = age;
  assign unit_table = producer;

  // checks
  for (genvar r = 0; r < ENTRIES; r++) begin : g_check
    ready_matches_age: assert property (@(posedge clk) disable iff (reset !== 1'b0) ready[r] == (age[r] >= 3'd3));
  end

endmodule

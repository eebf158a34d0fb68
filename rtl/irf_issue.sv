// ---------------------------------------------------------------------
// irf_issue.sv: issue and skid registers and the group stall
// ---------------------------------------------------------------------

module irf_issue
  import irf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 sync_n,
  input  logic                 scan_en,

  // issue group port
  input  logic                 grp_valid,
  input  logic [UNITS-1:0]     grp_op_valid,
  input  logic [UNITS*W-1:0]   grp_dst,
  input  logic [UNITS-1:0]     grp_dst_valid,
  input  logic [SOURCES*W-1:0] grp_src,
  input  logic [SOURCES-1:0]   grp_src_valid,
  output logic                 grp_stall,

  // stall copies: source valids, other valids, control
  input  logic [2:0]           stall,

  // group in S
  output logic [SOURCES*W-1:0] src,
  output logic [SOURCES*W-1:0] src_ready,
  output logic [SOURCES-1:0]   src_valid,
  output logic [UNITS*W-1:0]   dst,
  output logic [UNITS-1:0]     dst_valid,
  output logic [UNITS-1:0]     op_valid
);

  logic                 blocked_q;
  logic                 accept;
  logic [UNITS-1:0]     port_dst_valid;
  logic [SOURCES-1:0]   port_src_valid;

  logic                 skid_full;
  logic                 skid_load;
  logic                 skid_clk;
  logic [SOURCES*W-1:0] skid_src;
  logic [SOURCES-1:0]   skid_src_valid;
  logic [UNITS*W-1:0]   skid_dst;
  logic [UNITS-1:0]     skid_dst_valid;
  logic [UNITS-1:0]     skid_op_valid;

  logic                 issue_load;
  logic                 issue_clk;
  (* keep *) logic [SOURCES*W-1:0] issue_src_next;
  (* dont_touch = "true" *) logic [SOURCES*W-1:0] issue_src;
  (* dont_touch = "true" *) logic [SOURCES*W-1:0] issue_src_ready;

  function automatic logic in_range(input logic [W-1:0] number);
    return int'(number) < ENTRIES;
  endfunction

  // group stall
  // blocked_q is the stall register ORed with the registered reset, so
  // that grp_stall is one gate behind a register. The issue valid bits
  // are clear in reset, so the stall copy is low there.
  always_ff @(posedge clk) begin
    blocked_q <= stall[2] | !sync_n;
  end

  assign grp_stall = blocked_q | !sync_n;
  assign accept    = grp_valid & !grp_stall;

  // Valid bits are qualified here once: a destination or source counts
  // only with its operation, and numbers at or above ENTRIES are dropped.
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      port_dst_valid[u] = grp_op_valid[u] & grp_dst_valid[u] & in_range(grp_dst[u*W +: W]);
    end
    for (int k = 0; k < SOURCES; k++) begin
      port_src_valid[k] = grp_op_valid[source_unit(k)] & grp_src_valid[k] & in_range(grp_src[k*W +: W]);
    end
  end

  // skid register
  assign skid_load = stall[2] & accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_full <= 1'b0;
    end else begin
      skid_full <= stall[2] & (skid_full | accept);
    end
  end

  irf_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // skid_full qualifies every skid field, so none has a reset.
  always_ff @(posedge skid_clk) begin
    skid_src       <= grp_src;
    skid_src_valid <= port_src_valid;
    skid_dst       <= grp_dst;
    skid_dst_valid <= port_dst_valid;
    skid_op_valid  <= grp_op_valid;
  end

  // issue register valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      src_valid <= '0;
    end else if (!stall[0]) begin
      if (skid_full) begin
        src_valid <= skid_src_valid;
      end else if (accept) begin
        src_valid <= port_src_valid;
      end else begin
        src_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dst_valid <= '0;
      op_valid  <= '0;
    end else if (!stall[1]) begin
      if (skid_full) begin
        dst_valid <= skid_dst_valid;
        op_valid  <= skid_op_valid;
      end else if (accept) begin
        dst_valid <= port_dst_valid;
        op_valid  <= grp_op_valid;
      end else begin
        dst_valid <= '0;
        op_valid  <= '0;
      end
    end
  end

  // issue register numbers
  assign issue_load = !stall[2] & (skid_full | accept);

  irf_clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  assign issue_src_next = skid_full ? skid_src : grp_src;

  // The second copy of the source numbers addresses only the ready bits,
  // to keep the bypass lookups off the stall loop. Both copies load from
  // the one kept select.
  always_ff @(posedge issue_clk) begin
    issue_src       <= issue_src_next;
    issue_src_ready <= issue_src_next;
    dst             <= skid_full ? skid_dst : grp_dst;
  end

  assign src       = issue_src;
  assign src_ready = issue_src_ready;

  // checks
  skid_stalls_port: assert property (@(posedge clk) disable iff (reset !== 1'b0) skid_full |-> grp_stall);

endmodule

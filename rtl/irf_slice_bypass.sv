// ---------------------------------------------------------------------
// irf_slice_bypass.sv: result stages, operand muxes and operand registers
// ---------------------------------------------------------------------

module irf_slice_bypass
  import irf_pkg::*;
(
  input  logic                              clk,
  input  logic [SOURCES-1:0][SEL_BITS-1:0]  byp_sel,
  input  logic [UNITS-1:0][BYTE-1:0]        res_data,
  input  logic [SOURCES-1:0][BYTE-1:0]      rd_data,
  output logic [UNITS-1:0][BYTE:0]          write_data,
  output logic [SOURCES-1:0][BYTE-1:0]      opd_data
);

  localparam int STAGES = 3;

  typedef struct packed {
    logic                file;
    logic [SEL_FILE-1:2] unit;
    logic [1:0]          stage;
  } select_t;

  select_t [SOURCES-1:0]                   select_q;
  logic [SOURCES-1:0]                      now_next;
  logic [SOURCES-1:0][UNITS-1:0]           unit_oh_next;
  logic [SOURCES-1:0][STAGES:0]            stage_oh_next;
  logic [SOURCES-1:0]                      now_q;
  logic [SOURCES-1:0][UNITS-1:0]           unit_oh_q;
  logic [SOURCES-1:0][STAGES:0]            stage_oh_q;
  logic [UNITS-1:0][BYTE-1:0]              stage1;
  logic [UNITS-1:0][BYTE:0]                stage2;
  logic [UNITS-1:0][BYTE-1:0]              stage3;
  logic [BYTE-1:0]                         same_sum;
  logic [BYTE-1:0]                         held_sum;
  (* keep *) logic [SOURCES-1:0][BYTE-1:0] same;
  (* keep *) logic [SOURCES-1:0][BYTE-1:0] held;
  logic [SOURCES-1:0][BYTE-1:0]            opd_next;

  // select registers
  always_ff @(posedge clk) begin
    select_q <= byp_sel;
  end

  // Index 0 of stage_oh selects the file, index s selects stage s.
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      now_next[k] = !select_q[k].file && select_q[k].stage == 2'd0;
      for (int u = 0; u < UNITS; u++) begin
        unit_oh_next[k][u] = !select_q[k].file && select_q[k].unit == 4'(u);
      end
      stage_oh_next[k][0] = select_q[k].file;
      for (int s = 1; s <= STAGES; s++) begin
        stage_oh_next[k][s] = !select_q[k].file && select_q[k].stage == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    now_q      <= now_next;
    unit_oh_q  <= unit_oh_next;
    stage_oh_q <= stage_oh_next;
  end

  // result stages
  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      stage1[u] <= res_data[u];
      stage2[u] <= {^stage1[u], stage1[u]};
      stage3[u] <= stage2[u][BYTE-1:0];
    end
  end

  assign write_data = stage2;

  // Only this select and the final mux lie between res_data and the
  // operand register, so keep holds both nets apart.
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      same_sum = '0;
      for (int u = 0; u < UNITS; u++) begin
        same_sum = same_sum | ({BYTE{unit_oh_q[k][u]}} & res_data[u]);
      end
      same[k] = same_sum;
    end
  end

  // file and held stages
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      held_sum = {BYTE{stage_oh_q[k][0]}} & rd_data[k];
      for (int u = 0; u < UNITS; u++) begin
        held_sum = held_sum | ({BYTE{unit_oh_q[k][u] & stage_oh_q[k][1]}} & stage1[u]);
        held_sum = held_sum | ({BYTE{unit_oh_q[k][u] & stage_oh_q[k][2]}} & stage2[u][BYTE-1:0]);
        held_sum = held_sum | ({BYTE{unit_oh_q[k][u] & stage_oh_q[k][3]}} & stage3[u]);
      end
      held[k] = held_sum;
    end
  end

  // final select
  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      opd_next[k] = now_q[k] ? same[k] : held[k];
    end
  end

  // operand registers
  always_ff @(posedge clk) begin
    opd_data <= opd_next;
  end

endmodule

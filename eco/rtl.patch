diff -ruN a/rtl/irf_axi_regs.sv b/rtl/irf_axi_regs.sv
--- a/rtl/irf_axi_regs.sv	2026-12-21 04:11:43.511112987 +0000
+++ b/rtl/irf_axi_regs.sv	2026-12-21 04:11:43.711065656 +0000
@@ -34,10 +34,13 @@
   // log and injection state, clk domain
   input  logic              err_recorded,
   input  logic              err_overflow,
-  input  logic [7:0]        err_count,
+  input  logic [15:0]       err_count,
   input  logic [4:0]        err_operand,
   input  logic [W-1:0]      err_number,
   input  logic [SLICES-1:0] err_mask,
+  input  logic [4:0]        err_last_operand,
+  input  logic [W-1:0]      err_last_number,
+  input  logic [SLICES-1:0] err_last_mask,
   input  logic              inj_armed,
   input  logic [3:0]        inj_unit,
   input  logic [SLICES-1:0] inj_mask,
@@ -58,6 +61,7 @@
   localparam logic [9:0]  REG_ERR_FIRST  = 10'h004;
   localparam logic [9:0]  REG_ERR_CLEAR  = 10'h005;
   localparam logic [9:0]  REG_INJ_CTRL   = 10'h006;
+  localparam logic [9:0]  REG_ERR_LAST   = 10'h007;
 
   localparam logic [31:0] ID_VALUE       = 32'h4952_4631;
   localparam logic [1:0]  RESP_OKAY      = 2'b00;
@@ -90,7 +94,7 @@
   // valids and no response may be pending.
   assign write_word   = s_axi_awaddr[11:2];
   assign write_accept = run & !bvalid_q & s_axi_awvalid & s_axi_wvalid;
-  assign write_mapped = write_word <= REG_INJ_CTRL;
+  assign write_mapped = write_word <= REG_ERR_LAST;
   assign write_effect = write_accept & (|s_axi_wstrb);
 
   assign s_axi_awready = write_accept;
@@ -154,10 +158,11 @@
       REG_ID:         read_data = ID_VALUE;
       REG_CONFIG:     read_data = {8'(SLICES), 8'(SOURCES), 8'(UNITS), 8'(ENTRIES)};
       REG_ERR_STATUS: read_data = {29'd0, inj_armed, err_overflow, err_recorded};
-      REG_ERR_COUNT:  read_data = {24'd0, err_count};
+      REG_ERR_COUNT:  read_data = {16'd0, err_count};
       REG_ERR_FIRST:  read_data = {8'd0, err_mask, 1'b0, 7'(err_number), 3'd0, err_operand};
       REG_ERR_CLEAR:  read_data = '0;
       REG_INJ_CTRL:   read_data = {inj_armed, 15'd0, inj_mask, 4'd0, inj_unit};
+      REG_ERR_LAST:   read_data = {8'd0, err_last_mask, 1'b0, 7'(err_last_number), 3'd0, err_last_operand};
       default:        read_mapped = 1'b0;
     endcase
   end
diff -ruN a/rtl/irf_error_log.sv b/rtl/irf_error_log.sv
--- a/rtl/irf_error_log.sv	2026-12-21 04:11:43.511293185 +0000
+++ b/rtl/irf_error_log.sv	2026-12-21 04:12:08.284639229 +0000
@@ -31,10 +31,13 @@
   // log
   output logic                      err_recorded,
   output logic                      err_overflow,
-  output logic [7:0]                err_count,
+  output logic [15:0]               err_count,
   output logic [4:0]                err_operand,
   output logic [W-1:0]              err_number,
-  output logic [SLICES-1:0]         err_mask
+  output logic [SLICES-1:0]         err_mask,
+  output logic [4:0]                err_last_operand,
+  output logic [W-1:0]              err_last_number,
+  output logic [SLICES-1:0]         err_last_mask
 );
 
   logic [SOURCES-1:0][SLICES-1:0] byte_error;
@@ -58,8 +61,8 @@
 
   logic                           log_load;
   logic                           log_clk;
-  logic [7:0]                     count_base;
-  logic [8:0]                     count_sum;
+  logic [15:0]                    count_base;
+  logic [16:0]                    count_sum;
 
   // delivered errors
   // An operand is logged only when opd_valid is high at the closing
@@ -141,16 +144,16 @@
     .gated_clk   (log_clk)
   );
 
-  assign count_base = clear_q ? 8'd0 : err_count;
-  assign count_sum  = {1'b0, count_base} + (error_q ? 9'(error_total_q) : 9'd0);
+  assign count_base = clear_q ? 16'd0 : err_count;
+  assign count_sum  = {1'b0, count_base} + (error_q ? 17'(error_total_q) : 17'd0);
 
   always_ff @(posedge log_clk) begin
     if (reset) begin
       err_count    <= '0;
       err_overflow <= 1'b0;
     end else begin
-      err_count    <= count_sum[8] ? 8'd255 : count_sum[7:0];
-      err_overflow <= (err_overflow & !clear_q) | count_sum[8];
+      err_count    <= count_sum[16] ? 16'd65535 : count_sum[15:0];
+      err_overflow <= (err_overflow & !clear_q) | count_sum[16];
     end
   end
 
@@ -173,6 +176,23 @@
     end
   end
 
+  // most recent error
+  always_ff @(posedge log_clk) begin
+    if (reset) begin
+      err_last_operand <= '0;
+      err_last_number  <= '0;
+      err_last_mask    <= '0;
+    end else if (error_q) begin
+      err_last_operand <= error_operand_q;
+      err_last_number  <= error_number_q;
+      err_last_mask    <= error_mask_q;
+    end else if (clear_q) begin
+      err_last_operand <= '0;
+      err_last_number  <= '0;
+      err_last_mask    <= '0;
+    end
+  end
+
   // injection request
   // A new request replaces the armed one, also in the cycle in which a
   // write uses the old one up.
diff -ruN a/rtl/irf_top.sv b/rtl/irf_top.sv
--- a/rtl/irf_top.sv	2026-12-21 04:11:43.511704675 +0000
+++ b/rtl/irf_top.sv	2026-12-21 04:11:43.711404320 +0000
@@ -90,10 +90,13 @@
   logic [SOURCES*W-1:0]              check_number;
   logic                              err_recorded;
   logic                              err_overflow;
-  logic [7:0]                        err_count;
+  logic [15:0]                       err_count;
   logic [4:0]                        err_operand;
   logic [W-1:0]                      err_number;
   logic [SLICES-1:0]                 err_mask;
+  logic [4:0]                        err_last_operand;
+  logic [W-1:0]                      err_last_number;
+  logic [SLICES-1:0]                 err_last_mask;
 
   // injection and events
   logic                              inj_armed;
@@ -231,7 +234,10 @@
     .err_count        (err_count),
     .err_operand      (err_operand),
     .err_number       (err_number),
-    .err_mask         (err_mask)
+    .err_mask         (err_mask),
+    .err_last_operand (err_last_operand),
+    .err_last_number  (err_last_number),
+    .err_last_mask    (err_last_mask)
   );
 
   irf_axi_regs u_axi_regs (
@@ -262,6 +268,9 @@
     .err_operand      (err_operand),
     .err_number       (err_number),
     .err_mask         (err_mask),
+    .err_last_operand (err_last_operand),
+    .err_last_number  (err_last_number),
+    .err_last_mask    (err_last_mask),
     .inj_armed        (inj_armed),
     .inj_unit         (inj_unit),
     .inj_mask         (inj_mask),

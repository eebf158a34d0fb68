diff -ruN a/rtl/irf_axi_regs.sv b/rtl/irf_axi_regs.sv
--- a/rtl/irf_axi_regs.sv	2026-12-22 15:51:10.469181479 +0000
+++ b/rtl/irf_axi_regs.sv	2026-12-22 15:51:10.612724711 +0000
@@ -68,7 +68,16 @@
   localparam logic [1:0]  RESP_SLVERR    = 2'b10;
 
   logic        run;
+  logic        address_take;
+  logic        data_take;
+  logic        address_held_q;
+  logic        data_held_q;
+  logic [9:0]  address_word_q;
+  logic [31:0] data_q;
+  logic [3:0]  strobe_q;
   logic [9:0]  write_word;
+  logic [31:0] write_data;
+  logic [3:0]  write_strobe;
   logic        write_accept;
   logic        write_mapped;
   logic        write_effect;
@@ -90,15 +99,42 @@
   assign run = sync_n & !reset;
 
   // write channel
-  // Address and data are taken together, so both readies wait for both
-  // valids and no response may be pending.
-  assign write_word   = s_axi_awaddr[11:2];
-  assign write_accept = run & !bvalid_q & s_axi_awvalid & s_axi_wvalid;
+  // Each ready comes from registers alone. A channel is taken on its own
+  // handshake and held, and the write is done at the edge at which its
+  // second part is taken, or its only edge when both come together.
+  assign s_axi_awready = run & !bvalid_q & !address_held_q;
+  assign s_axi_wready  = run & !bvalid_q & !data_held_q;
+
+  assign address_take = s_axi_awvalid & s_axi_awready;
+  assign data_take    = s_axi_wvalid & s_axi_wready;
+  assign write_accept = (address_take | address_held_q) & (data_take | data_held_q);
+
+  assign write_word   = address_held_q ? address_word_q : s_axi_awaddr[11:2];
+  assign write_data   = data_held_q ? data_q : s_axi_wdata;
+  assign write_strobe = data_held_q ? strobe_q : s_axi_wstrb;
   assign write_mapped = write_word <= REG_ERR_LAST;
-  assign write_effect = write_accept & (|s_axi_wstrb);
+  assign write_effect = write_accept & (|write_strobe);
+
+  always_ff @(posedge axi_clk) begin
+    if (reset || write_accept) begin
+      address_held_q <= 1'b0;
+      data_held_q    <= 1'b0;
+    end else begin
+      address_held_q <= address_held_q | address_take;
+      data_held_q    <= data_held_q | data_take;
+    end
+  end
+
+  always_ff @(posedge axi_clk) begin
+    if (address_take) begin
+      address_word_q <= s_axi_awaddr[11:2];
+    end
+    if (data_take) begin
+      data_q   <= s_axi_wdata;
+      strobe_q <= s_axi_wstrb;
+    end
+  end
 
-  assign s_axi_awready = write_accept;
-  assign s_axi_wready  = write_accept;
   assign s_axi_bvalid  = bvalid_q & run;
   assign s_axi_bresp   = bresp_q;
 
@@ -120,7 +156,7 @@
       clear_toggle <= 1'b0;
       inj_toggle   <= 1'b0;
     end else begin
-      if (write_effect && write_word == REG_ERR_CLEAR && s_axi_wdata[0]) begin
+      if (write_effect && write_word == REG_ERR_CLEAR && write_data[0]) begin
         clear_toggle <= !clear_toggle;
       end
       if (write_effect && write_word == REG_INJ_CTRL) begin
@@ -133,9 +169,9 @@
   // next write waits for the response handshake.
   always_ff @(posedge axi_clk) begin
     if (write_effect && write_word == REG_INJ_CTRL) begin
-      inj_unit_request <= s_axi_wdata[3:0];
-      inj_mask_request <= s_axi_wdata[15:8];
-      inj_arm_request  <= s_axi_wdata[31];
+      inj_unit_request <= write_data[3:0];
+      inj_mask_request <= write_data[15:8];
+      inj_arm_request  <= write_data[31];
     end
   end
 
diff -ruN a/rtl/irf_error_log.sv b/rtl/irf_error_log.sv
--- a/rtl/irf_error_log.sv	2026-12-22 15:51:10.468177950 +0000
+++ b/rtl/irf_error_log.sv	2026-12-22 15:51:10.612460476 +0000
@@ -65,8 +65,10 @@
   logic [16:0]                    count_sum;
 
   // delivered errors
-  // An operand is logged only when opd_valid is high at the closing
-  // edge, so a core reset in its cycle cancels the error too.
+  // The error is gated with the registered core reset, which acts one
+  // edge after the synchronizer blocks opd_valid, so the error of an
+  // operand in the cycle in which rst_n falls is logged though the
+  // operand is not delivered.
   always_comb begin
     for (int k = 0; k < SOURCES; k++) begin
       for (int j = 0; j < SLICES; j++) begin

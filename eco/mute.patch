DAC mute for amplifier protection (CONTROL[1] MUTE), release 1.1: RTL, reference model and testbench

diff --git a/rtl/dpd_adapt_engine.v b/rtl/dpd_adapt_engine.v
index 6da3a20..d668e1f 100644
--- a/rtl/dpd_adapt_engine.v
+++ b/rtl/dpd_adapt_engine.v
@@ -29,6 +29,7 @@ module dpd_adapt_engine #(
 
     // CONFIGURATION
     input  wire                 cfg_auto,
+    input  wire                 cfg_mute,
     input  wire [15:0]          cfg_loop_gain_i,
     input  wire [15:0]          cfg_loop_gain_q,
     input  wire [4:0]           cfg_mu_shift,
@@ -93,6 +94,7 @@ module dpd_adapt_engine #(
     reg  [1:0]   mode;
     reg  [14:0]  cmd_count;
     reg          cmd_seen;
+    reg          mute_seen;
     reg          host_seen;
     reg          write_pending;
     reg  [7:0]   init_count;
@@ -121,7 +123,8 @@ module dpd_adapt_engine #(
     // COMMAND SLOT
 
     wire command_edge  = phase_b & (cmd_seen ^ cmd_ack_toggle);
-    wire abort_now     = command_edge & cmd_abort & running;
+    wire mute_abort    = phase_b & mute_seen & running;
+    wire abort_now     = (command_edge & cmd_abort & running) | mute_abort;
     wire start_capture = command_edge & ~cmd_abort & cmd_capture & ~busy;
     wire start_command_adapt = command_edge & ~cmd_abort & ~cmd_capture & cmd_adapt & ~busy & snapshot_valid;
 
@@ -197,10 +200,12 @@ module dpd_adapt_engine #(
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             cmd_seen <= 1'b0;
+            mute_seen <= 1'b0;
             host_seen <= 1'b0;
             cmd_ack_toggle <= 1'b0;
         end else begin
             cmd_seen <= cmd_toggle;
+            mute_seen <= cfg_mute;
             host_seen <= host_req_toggle;
             if (command_edge)
                 cmd_ack_toggle <= ~cmd_ack_toggle;
diff --git a/rtl/dpd_axi_regs.v b/rtl/dpd_axi_regs.v
index b33e2f8..75f5521 100644
--- a/rtl/dpd_axi_regs.v
+++ b/rtl/dpd_axi_regs.v
@@ -28,6 +28,7 @@ module dpd_axi_regs #(
 
     // CONFIGURATION
     output wire        cfg_auto,
+    output wire        cfg_mute,
     output wire [15:0] cfg_loop_gain_i,
     output wire [15:0] cfg_loop_gain_q,
     output reg  [4:0]  cfg_mu_shift,
@@ -114,6 +115,7 @@ module dpd_axi_regs #(
 
     // STORED REGISTERS
     reg         control_auto;
+    reg         control_mute;
     reg  [6:0]  irq_enable;
     reg  [31:0] loop_gain;
     reg  [6:0]  events;
@@ -175,7 +177,8 @@ module dpd_axi_regs #(
     wire       command_start = command_capture | command_adapt;
     wire       command_given = (command_bits != 3'd0);
 
-    wire command_refused = command_given & (command_in_flight | ~init_done | (command_start & busy) | (command_adapt & ~snapshot_valid));
+    wire command_refused = command_given & (command_in_flight | ~init_done | (command_start & busy) | (command_start & control_mute)
+                                            | (command_adapt & ~snapshot_valid));
     wire command_accept  = write_handshake & select_command & command_given & ~command_refused;
 
     wire write_refused = write_register_space ? (~select_writable | (select_command & command_refused)) : ~write_forward;
@@ -197,7 +200,7 @@ module dpd_axi_regs #(
         case (read_index)
             INDEX_ID:          register_value = ID_VALUE;
             INDEX_CONFIG:      register_value = TAPS;
-            INDEX_CONTROL:     register_value = {31'd0, control_auto};
+            INDEX_CONTROL:     register_value = {30'd0, control_mute, control_auto};
             INDEX_STATUS:      register_value = {17'd0, events, 5'd0, snapshot_valid, init_done, busy};
             INDEX_IRQ_ENABLE:  register_value = {17'd0, irq_enable, 8'd0};
             INDEX_LOOP_GAIN:   register_value = loop_gain;
@@ -395,6 +398,7 @@ module dpd_axi_regs #(
     always @(posedge config_clk or negedge rst_n) begin
         if (!rst_n) begin
             control_auto <= 1'b0;
+            control_mute <= 1'b0;
             irq_enable <= 7'd0;
             loop_gain <= 32'h4000_0000;
             cfg_mu_shift <= 5'd24;
@@ -403,8 +407,10 @@ module dpd_axi_regs #(
             rot_inc1 <= 9'd0;
             rot_inc2 <= 9'd107;
         end else begin
-            if (config_write & select_control)
+            if (config_write & select_control) begin
                 control_auto <= (control_auto & ~write_mask[0]) | write_data[0];
+                control_mute <= (control_mute & ~write_mask[1]) | write_data[1];
+            end
 
             if (config_write & select_irq_enable)
                 irq_enable <= irq_enable_written;
@@ -430,6 +436,7 @@ module dpd_axi_regs #(
     end
 
     assign cfg_auto = control_auto;
+    assign cfg_mute = control_mute;
     assign cfg_loop_gain_i = loop_gain[31:16];
     assign cfg_loop_gain_q = loop_gain[15:0];
 
diff --git a/rtl/dpd_predistorter.v b/rtl/dpd_predistorter.v
index 0e125dd..4f5cc0f 100644
--- a/rtl/dpd_predistorter.v
+++ b/rtl/dpd_predistorter.v
@@ -8,6 +8,7 @@ module dpd_predistorter #(
     input  wire [15:0]          comb_i,
     input  wire [15:0]          comb_q,
     input  wire                 init_done,
+    input  wire                 mute,
     input  wire [2*TAPS-1:0]    tbl_csb,
     input  wire [2*TAPS-1:0]    tbl_web,
     input  wire [16*TAPS-1:0]   tbl_addr,
@@ -431,6 +432,17 @@ module dpd_predistorter #(
     wire [13:0] limit_q = rounded_q[18] ? 14'h2000 : 14'h1FFF;
 
     // E12 DAC REGISTER
+    // The mute is registered next to the DAC register, so the path from the
+    // control register to it crosses the die alone.
+    reg dac_mute;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            dac_mute <= 1'b0;
+        else
+            dac_mute <= mute;
+    end
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             dac_valid <= 1'b0;
@@ -440,8 +452,8 @@ module dpd_predistorter #(
         else begin
             dac_valid <= phase_a;
             if (phase_a) begin
-                dac_i <= fits_i ? rounded_i[13:0] : limit_i;
-                dac_q <= fits_q ? rounded_q[13:0] : limit_q;
+                dac_i <= dac_mute ? 14'd0 : fits_i ? rounded_i[13:0] : limit_i;
+                dac_q <= dac_mute ? 14'd0 : fits_q ? rounded_q[13:0] : limit_q;
             end
         end
     end
diff --git a/rtl/maroon_dpd.v b/rtl/maroon_dpd.v
index 3d9a5b8..44a795a 100644
--- a/rtl/maroon_dpd.v
+++ b/rtl/maroon_dpd.v
@@ -88,6 +88,7 @@ module maroon_dpd #(
 
     // CONTROL TO CORE
     wire        cfg_auto;
+    wire        cfg_mute;
     wire [15:0] cfg_loop_gain_i;
     wire [15:0] cfg_loop_gain_q;
     wire [4:0]  cfg_mu_shift;
@@ -235,6 +236,7 @@ module maroon_dpd #(
         .comb_i    (comb_i),
         .comb_q    (comb_q),
         .init_done (init_done),
+        .mute      (cfg_mute),
         .tbl_csb   (tbl_csb),
         .tbl_web   (tbl_web),
         .tbl_addr  (tbl_addr),
@@ -289,6 +291,7 @@ module maroon_dpd #(
         .busy            (busy),
         .snapshot_valid  (snapshot_valid),
         .cfg_auto        (cfg_auto),
+        .cfg_mute        (cfg_mute),
         .cfg_loop_gain_i (cfg_loop_gain_i),
         .cfg_loop_gain_q (cfg_loop_gain_q),
         .cfg_mu_shift    (cfg_mu_shift),
@@ -337,6 +340,7 @@ module maroon_dpd #(
         .s_axi_rready     (s_axi_rready),
         .irq              (irq),
         .cfg_auto         (cfg_auto),
+        .cfg_mute         (cfg_mute),
         .cfg_loop_gain_i  (cfg_loop_gain_i),
         .cfg_loop_gain_q  (cfg_loop_gain_q),
         .cfg_mu_shift     (cfg_mu_shift),

--- a/rtl/hxe_ahb.sv
+++ b/rtl/hxe_ahb.sv
@@ -54,7 +54,7 @@
   localparam logic [5:0] EXCHANGES     = 6'h09;
 
   localparam logic [31:0] ID_VALUE         = 32'h4858_4531;
-  localparam logic [7:0]  REVISION         = 8'd1;
+  localparam logic [7:0]  REVISION         = 8'd2;
   localparam logic [31:0] CAPABILITY_VALUE = {REVISION, 8'd64, 8'd160, 4'd0, 4'(CLOVER_LANES)};
 
   // ======================================================================
--- a/rtl/hxe_cdc.sv
+++ b/rtl/hxe_cdc.sv
@@ -131,7 +131,10 @@
 
   assign config_respond  = config_armed & config_request_seen & ~config_ack;
   assign config_complete = config_ack & ~config_request_seen;
-  assign status_pending  = config_dirty | config_sent_dirty | ~status_configured;
+  // A core reset shows in STATUS[1] as soon as it shows in STATUS[0], and
+  // marks the configuration unsent, so that the bit stays up until the
+  // core has acknowledged the fresh snapshot that it takes after the reset
+  assign status_pending  = config_dirty | config_sent_dirty | ~status_configured | ~status_armed_seen;
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -152,7 +155,7 @@
         config_ack <= 1'b0;
       end
 
-      config_dirty <= config_write | (config_dirty & ~config_respond);
+      config_dirty <= config_write | ~status_armed_seen | (config_dirty & ~config_respond);
 
       if (config_respond) begin
         config_sent_dirty <= config_dirty;

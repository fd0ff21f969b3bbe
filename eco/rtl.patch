--- a/rtl/hxe_ahb.sv
+++ b/rtl/hxe_ahb.sv
@@ -27,6 +27,7 @@
   output logic [7:0]  boundary_sign,
   output logic        config_write,
   output logic        clear_request,
+  output logic        clear_exchanges_request,
 
   input  logic        status_core_in_reset,
   input  logic        status_pending,
@@ -53,7 +54,8 @@
   localparam logic [5:0] EXCHANGES     = 6'h09;
 
   localparam logic [31:0] ID_VALUE         = 32'h4858_4531;
-  localparam logic [31:0] CAPABILITY_VALUE = {8'd0, 8'd64, 8'd160, 4'd0, 4'(CLOVER_LANES)};
+  localparam logic [7:0]  REVISION         = 8'd1;
+  localparam logic [31:0] CAPABILITY_VALUE = {REVISION, 8'd64, 8'd160, 4'd0, 4'(CLOVER_LANES)};
 
   // ======================================================================
   // Address phase
@@ -92,8 +94,9 @@
   assign hresp         = hresp_q;
   assign hrdata        = hrdata_q;
   assign boundary_sign = boundary_sign_q;
-  assign clear_request = write_command_q & hwdata[0];
-  assign config_write  = write_boundary_q | clear_request;
+  assign clear_request           = write_command_q & hwdata[0];
+  assign clear_exchanges_request = write_command_q & hwdata[1];
+  assign config_write            = write_boundary_q | clear_request | clear_exchanges_request;
 
   // A read right behind a write to the same register sees the new value
   assign boundary_read = write_boundary_q ? hwdata[7:0] : boundary_sign_q;
--- a/rtl/hxe_cdc.sv
+++ b/rtl/hxe_cdc.sv
@@ -9,6 +9,7 @@
   input  logic [7:0]  config_boundary_sign,
   input  logic        config_write,
   input  logic        clear_request,
+  input  logic        clear_exchanges_request,
   output logic        status_core_in_reset,
   output logic        status_pending,
   output logic        status_send_busy,
@@ -44,7 +45,8 @@
   logic                    config_dirty;
   logic                    config_sent_dirty;
   logic                    clear_pending;
-  logic [8:0]              config_snapshot;
+  logic                    clear_exchanges_pending;
+  logic [9:0]              config_snapshot;
   logic                    config_respond;
   logic                    config_complete;
   logic                    status_ack_seen;
@@ -63,6 +65,7 @@
   logic                    run_q;
   logic [7:0]              boundary_sign_q;
   logic                    clear_counters;
+  logic                    clear_exchanges;
   logic                    status_request_seen;
   logic                    status_armed;
   logic                    status_ack;
@@ -132,11 +135,12 @@
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
-      config_armed      <= 1'b0;
-      config_ack        <= 1'b0;
-      config_dirty      <= 1'b1;
-      config_sent_dirty <= 1'b0;
-      clear_pending     <= 1'b0;
+      config_armed            <= 1'b0;
+      config_ack              <= 1'b0;
+      config_dirty            <= 1'b1;
+      config_sent_dirty       <= 1'b0;
+      clear_pending           <= 1'b0;
+      clear_exchanges_pending <= 1'b0;
     end else begin
       if (!config_request_seen) begin
         config_armed <= 1'b1;
@@ -156,13 +160,14 @@
         config_sent_dirty <= 1'b0;
       end
 
-      clear_pending <= clear_request | (clear_pending & ~config_respond);
+      clear_pending           <= clear_request | (clear_pending & ~config_respond);
+      clear_exchanges_pending <= clear_exchanges_request | (clear_exchanges_pending & ~config_respond);
     end
   end
 
   always_ff @(posedge hclk) begin
     if (config_respond) begin
-      config_snapshot <= {clear_pending, config_boundary_sign};
+      config_snapshot <= {clear_exchanges_pending, clear_pending, config_boundary_sign};
     end
   end
 
@@ -181,6 +186,7 @@
       run_q           <= 1'b0;
       boundary_sign_q <= 8'd0;
       clear_counters  <= 1'b0;
+      clear_exchanges <= 1'b0;
     end else begin
       // An abort restarts the settling time, as a reset does
       if (!config_armed_seen) begin
@@ -202,7 +208,8 @@
         boundary_sign_q <= config_snapshot[7:0];
       end
 
-      clear_counters <= config_capture & config_snapshot[8];
+      clear_counters  <= config_capture & config_snapshot[8];
+      clear_exchanges <= config_capture & config_snapshot[9];
     end
   end
 
@@ -232,9 +239,9 @@
     end
   end
 
-  // COMMAND clears the error counters only
+  // A clear wins over an exchange that completes at the same edge
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (reset | clear_exchanges) begin
       exchange_count <= 16'd0;
     end else if (exchange_done) begin
       exchange_count <= exchange_count + 16'd1;
--- a/rtl/orsay_hxe.sv
+++ b/rtl/orsay_hxe.sv
@@ -192,6 +192,7 @@
   logic [7:0]   config_boundary_sign;
   logic         config_write;
   logic         clear_request;
+  logic         clear_exchanges_request;
   logic         status_core_in_reset;
   logic         status_pending;
   logic         status_send_busy;
@@ -322,62 +323,64 @@
   hxe_ahb #(
     .CLOVER_LANES (CLOVER_LANES)
   ) u_ahb (
-    .hclk                   (ahb_clock),
-    .hresetn                (ahb_hresetn),
-    .hsel                   (ahb_hsel),
-    .haddr                  (ahb_haddr),
-    .htrans                 (ahb_htrans),
-    .hwrite                 (ahb_hwrite),
-    .hsize                  (ahb_hsize),
-    .hwdata                 (ahb_hwdata),
-    .hready                 (ahb_hready),
-    .hreadyout              (ahb_hreadyout),
-    .hrdata                 (ahb_hrdata),
-    .hresp                  (ahb_hresp),
-    .boundary_sign          (config_boundary_sign),
-    .config_write           (config_write),
-    .clear_request          (clear_request),
-    .status_core_in_reset   (status_core_in_reset),
-    .status_pending         (status_pending),
-    .status_send_busy       (status_send_busy),
-    .status_expected_parity (status_expected_parity),
-    .status_egress_parity   (status_egress_parity),
-    .status_err_range       (status_err_range),
-    .status_err_duplicate   (status_err_duplicate),
-    .status_err_parity      (status_err_parity),
-    .status_err_dma         (status_err_dma),
-    .status_exchanges       (status_exchanges)
+    .hclk                    (ahb_clock),
+    .hresetn                 (ahb_hresetn),
+    .hsel                    (ahb_hsel),
+    .haddr                   (ahb_haddr),
+    .htrans                  (ahb_htrans),
+    .hwrite                  (ahb_hwrite),
+    .hsize                   (ahb_hsize),
+    .hwdata                  (ahb_hwdata),
+    .hready                  (ahb_hready),
+    .hreadyout               (ahb_hreadyout),
+    .hrdata                  (ahb_hrdata),
+    .hresp                   (ahb_hresp),
+    .boundary_sign           (config_boundary_sign),
+    .config_write            (config_write),
+    .clear_request           (clear_request),
+    .clear_exchanges_request (clear_exchanges_request),
+    .status_core_in_reset    (status_core_in_reset),
+    .status_pending          (status_pending),
+    .status_send_busy        (status_send_busy),
+    .status_expected_parity  (status_expected_parity),
+    .status_egress_parity    (status_egress_parity),
+    .status_err_range        (status_err_range),
+    .status_err_duplicate    (status_err_duplicate),
+    .status_err_parity       (status_err_parity),
+    .status_err_dma          (status_err_dma),
+    .status_exchanges        (status_exchanges)
   );
 
   hxe_cdc u_cdc (
-    .hclk                   (ahb_clock),
-    .hresetn                (ahb_hresetn),
-    .config_boundary_sign   (config_boundary_sign),
-    .config_write           (config_write),
-    .clear_request          (clear_request),
-    .status_core_in_reset   (status_core_in_reset),
-    .status_pending         (status_pending),
-    .status_send_busy       (status_send_busy),
-    .status_expected_parity (status_expected_parity),
-    .status_egress_parity   (status_egress_parity),
-    .status_err_range       (status_err_range),
-    .status_err_duplicate   (status_err_duplicate),
-    .status_err_parity      (status_err_parity),
-    .status_err_dma         (status_err_dma),
-    .status_exchanges       (status_exchanges),
-    .clk                    (core_clock),
-    .reset                  (reset),
-    .reset_early            (reset_early),
-    .error_range            (error_range),
-    .error_duplicate        (error_duplicate),
-    .error_parity           (error_parity),
-    .error_unmapped         (error_unmapped),
-    .exchange_done          (exchange_done),
-    .busy                   (gather_busy),
-    .expected_parity        (expected_parity),
-    .tx_parity              (gather_tx_parity),
-    .run                    (run),
-    .boundary_sign          (boundary_sign)
+    .hclk                    (ahb_clock),
+    .hresetn                 (ahb_hresetn),
+    .config_boundary_sign    (config_boundary_sign),
+    .config_write            (config_write),
+    .clear_request           (clear_request),
+    .clear_exchanges_request (clear_exchanges_request),
+    .status_core_in_reset    (status_core_in_reset),
+    .status_pending          (status_pending),
+    .status_send_busy        (status_send_busy),
+    .status_expected_parity  (status_expected_parity),
+    .status_egress_parity    (status_egress_parity),
+    .status_err_range        (status_err_range),
+    .status_err_duplicate    (status_err_duplicate),
+    .status_err_parity       (status_err_parity),
+    .status_err_dma          (status_err_dma),
+    .status_exchanges        (status_exchanges),
+    .clk                     (core_clock),
+    .reset                   (reset),
+    .reset_early             (reset_early),
+    .error_range             (error_range),
+    .error_duplicate         (error_duplicate),
+    .error_parity            (error_parity),
+    .error_unmapped          (error_unmapped),
+    .exchange_done           (exchange_done),
+    .busy                    (gather_busy),
+    .expected_parity         (expected_parity),
+    .tx_parity               (gather_tx_parity),
+    .run                     (run),
+    .boundary_sign           (boundary_sign)
   );
 
   // ======================================================================

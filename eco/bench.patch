--- a/tb/orsay_hxe_tb.sv
+++ b/tb/orsay_hxe_tb.sv
@@ -1843,7 +1843,7 @@
     ahb_read(REG_CAPABILITY, value);
     lanes = value[3:0];
     if (lanes < 2 || lanes > 4) fail($sformatf("CAPABILITY gives %0d clover lanes", lanes));
-    if (value[31:4] !== {8'h00, 8'd64, 8'd160, 4'h0}) fail($sformatf("CAPABILITY reads %h", value));
+    if (value[31:4] !== {8'h01, 8'd64, 8'd160, 4'h0}) fail($sformatf("CAPABILITY reads %h", value));
   endtask
 
   task automatic configure(input logic [7:0] sign);

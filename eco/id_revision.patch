diff --git a/rtl/lsu_config.sv b/rtl/lsu_config.sv
--- a/rtl/lsu_config.sv
+++ b/rtl/lsu_config.sv
@@ -38,7 +38,7 @@ module lsu_config
   output logic [1:0]      cfg_rresp
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C53_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4C53_5502;  // low byte: layout revision
   localparam logic [9:0]  ID_WORD = 10'h000;
   localparam logic [9:0]  INJECT_WORD = 10'h001;
   localparam logic [9:0]  STATUS_WORD = 10'h002;
diff --git a/tb/lsu_tb_tests.svh b/tb/lsu_tb_tests.svh
--- a/tb/lsu_tb_tests.svh
+++ b/tb/lsu_tb_tests.svh
@@ -748,7 +748,7 @@
     // a read in the first configuration cycle after the reset
     axi.reset_request = 0;
     cfg_read(data, REG_ID);
-    if (data !== 32'h4c53_5501)
+    if (data !== 32'h4c53_5502)
       lsu_report::fail($sformatf("ID reads %h right after the configuration reset", data));
     cfg_expect(REG_INJECT, 32'h0);
     cfg_expect(REG_ERROR_STATUS, 32'h0);
@@ -932,7 +932,7 @@
     lsu_op     first;
     bit [31:0] data;
     cycle_limit = 6000;
-    cfg_expect(REG_ID, 32'h4c53_5501);
+    cfg_expect(REG_ID, 32'h4c53_5502);
     cfg_expect(REG_INJECT, 32'h0);
     cfg_expect(REG_ERROR_STATUS, 32'h0);
     cfg_expect(REG_ERROR_INFO, 32'h0);
@@ -955,7 +955,7 @@
     cfg_expect(REG_INJECT, 32'h2);
     cfg_write(REG_ID, 32'h0, 0, 0);
     cfg_write(REG_ERROR_INFO, 32'hffff_ffff, 0, 0);
-    cfg_expect(REG_ID, 32'h4c53_5501);
+    cfg_expect(REG_ID, 32'h4c53_5502);
     cfg_expect(REG_ERROR_INFO, 32'h0);
     cfg_write(REG_INJECT, 32'h0, 0, 0);
 
@@ -972,7 +972,7 @@
       cfg_write(REG_INJECT, 32'h0, 2, 1);
       cfg_read(data, REG_ID);
     join
-    if (data !== 32'h4c53_5501)
+    if (data !== 32'h4c53_5502)
       lsu_report::fail($sformatf("ID reads %h beside a write", data));
     cfg_expect(REG_INJECT, 32'h0);
 
@@ -982,7 +982,7 @@
     cfg_read(data, 12'hffc, 2'b10);
     cfg_write(12'h010, 32'h1, 0, 2, 2'b10);
     cfg_write(12'h400, 32'h1, 2, 0, 2'b10);
-    cfg_expect(REG_ID, 32'h4c53_5501);
+    cfg_expect(REG_ID, 32'h4c53_5502);
     cfg_expect(REG_INJECT, 32'h0);
 
     // error log: first error, overflow, clear, and a new error after the clear

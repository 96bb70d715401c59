diff --git a/rtl/rlm_extractor.sv b/rtl/rlm_extractor.sv
--- a/rtl/rlm_extractor.sv
+++ b/rtl/rlm_extractor.sv
@@ -1,4 +1,4 @@
-// Short return-link message assembly, beacon identifier compare and readout.
+// Short and long return-link message assembly, beacon identifier compare and readout.
 module rlm_extractor (
     input  logic        clk,
     input  logic        rst_n,
@@ -16,29 +16,51 @@
     logic        gated_clk;              // message store
     logic        gate_enable;
     logic        assembly_clk;
+    logic        assembly_enable;
+    logic        tail_clk;
+    logic        tail_enable;
     logic        page_clk;
     logic        page_enable;
     logic        report_clk;
     logic        report_enable;
-    logic [1:0]  pages;                  // pages of the open message, 0 = none open
-    logic [79:0] assembly;
+    logic [2:0]  pages;                  // pages of the open message, 0 = none open
+    logic        long_form;              // form of the open message
+    logic [79:0] assembly;               // pages one to four
+    logic [79:0] assembly_tail;          // pages five to eight of a long message
     logic        complete;
     logic [79:0] message;
+    logic [79:0] message_tail;
+    logic        message_long;
     logic [7:0]  message_count;
     logic        start_bit;
+    logic        long_flag;
+    logic        continues;
+    logic        form_break;
     logic        take_page;
-    logic        unused_long_flag;
+    logic        last_page;
     logic        identifier_match;
 
     // ASSEMBLY
-    // Twenty bits shift in per page, so after four pages the first bit sits in bit 79.
+    // Twenty bits shift in per page, so the first bits of pages one and five end in bit 79 of
+    // the assembly and of its tail.
     assign start_bit = sar[21];
+    assign long_flag = sar[20];
+    assign continues = page_good & ~start_bit & (pages != 3'd0);
 
-    // The long-message flag is not honoured, so a flagged page is assembled like any other.
-    assign unused_long_flag = sar[20];
-    assign take_page = page_good & (start_bit | (pages != 2'd0));
+    // A later page with the other form's flag belongs to no open message.
+    assign form_break = continues & (long_flag != long_form);
+    assign take_page = (page_good & start_bit) | (continues & ~form_break);
+    assign last_page = long_form ? (pages == 3'd7) : (pages == 3'd3);
 
-    assign page_enable = page_bad | take_page;
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            long_form <= 1'b0;
+        end else if (page_good && start_bit) begin
+            long_form <= long_flag;
+        end
+    end
+
+    assign page_enable = page_bad | form_break | take_page;
 
     clock_gate u_page_gate (
         .clk         (clk),
@@ -51,19 +73,23 @@
     always_ff @(posedge page_clk or negedge rst_n) begin
         if (!rst_n) begin
             pages <= '0;
-        end else if (page_bad) begin
+        end else if (page_bad || form_break) begin
             pages <= '0;
         end else if (start_bit) begin
-            pages <= 2'd1;
+            pages <= 3'd1;
+        end else if (last_page) begin
+            pages <= '0;
         end else begin
-            pages <= pages + 2'd1;
+            pages <= pages + 3'd1;
         end
     end
 
+    assign assembly_enable = take_page & (start_bit | ~pages[2]);
+
     clock_gate u_assembly_gate (
         .clk         (clk),
         .rst_n       (rst_n),
-        .enable      (take_page),
+        .enable      (assembly_enable),
         .test_enable (scan_en),
         .gclk        (assembly_clk)
     );
@@ -76,7 +102,26 @@
         end
     end
 
+    assign tail_enable = take_page & ~start_bit & pages[2];
+
+    clock_gate u_tail_gate (
+        .clk         (clk),
+        .rst_n       (rst_n),
+        .enable      (tail_enable),
+        .test_enable (scan_en),
+        .gclk        (tail_clk)
+    );
+
+    always_ff @(posedge tail_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            assembly_tail <= '0;
+        end else begin
+            assembly_tail <= {assembly_tail[59:0], sar[19:0]};
+        end
+    end
+
     // IDENTIFIER COMPARE AND STORE
+    // The form is still that of the completed message here, because pages arrive far apart.
     assign identifier_match = assembly[79:20] == beacon_id;
 
     // REPORTS
@@ -98,7 +143,7 @@
             msg_ready   <= 1'b0;
             id_mismatch <= 1'b0;
         end else begin
-            complete    <= take_page & (pages == 2'd3) & ~start_bit;
+            complete    <= take_page & ~start_bit & last_page;
             msg_ready   <= complete & identifier_match;
             id_mismatch <= complete & ~identifier_match;
         end
@@ -119,20 +164,28 @@
     always_ff @(posedge gated_clk or negedge rst_n) begin
         if (!rst_n) begin
             message       <= '0;
+            message_tail  <= '0;
+            message_long  <= 1'b0;
             message_count <= '0;
         end else begin
             message       <= assembly;
+            message_tail  <= assembly_tail;
+            message_long  <= long_form;
             message_count <= message_count + 8'd1;
         end
     end
 
     // READOUT
+    // A stored short message leaves an older tail behind, so the tail words depend on the form.
     always_comb begin
         case (msg_index)
             3'd0:    msg_data = message[31:0];
             3'd1:    msg_data = message[63:32];
             3'd2:    msg_data = {16'd0, message[79:64]};
-            3'd3:    msg_data = {24'd0, message_count};
+            3'd3:    msg_data = {23'd0, message_long, message_count};
+            3'd4:    msg_data = message_long ? message_tail[31:0] : 32'd0;
+            3'd5:    msg_data = message_long ? message_tail[63:32] : 32'd0;
+            3'd6:    msg_data = message_long ? {16'd0, message_tail[79:64]} : 32'd0;
             default: msg_data = '0;
         endcase
     end

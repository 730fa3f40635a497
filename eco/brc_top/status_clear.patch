--- a/rtl/brc_cfg.sv
+++ b/rtl/brc_cfg.sv
@@ -62,7 +62,7 @@
   output logic [255:0]      coef_write_data
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4252_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h4252_4302;
 
   localparam logic [3:0] OP_WRITE = 4'd1;
   localparam logic [3:0] OP_READ  = 4'd2;
@@ -84,6 +84,7 @@
   logic              read_busy;
   logic              ready_next;
   logic [7:0]        bad_headers;
+  logic              headers_clear;
   logic              channel_page;
   logic              lane_page;
   logic              block_page;
@@ -144,6 +145,10 @@
   assign start_write = header && in_data[31:28] == OP_WRITE;
   assign start_read  = header && in_data[31:28] == OP_READ;
 
+  // A STATUS write with bit 0 set clears the count of dropped headers. One word is decoded a cycle, so
+  // a clear and a count never meet.
+  assign headers_clear = data_word && write_address == 16'h0001 && in_data[0];
+
   always_comb begin
     next_write   = write_packet;
     next_address = write_address;
@@ -170,7 +175,9 @@
       end else if (data_word) begin
         write_left <= write_left - 12'd1;
       end
-      if (header && !start_write && !start_read && bad_headers != 8'hff) begin
+      if (headers_clear) begin
+        bad_headers <= '0;
+      end else if (header && !start_write && !start_read && bad_headers != 8'hff) begin
         bad_headers <= bad_headers + 8'd1;
       end
     end

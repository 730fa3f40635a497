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
--- a/tb/brc_tb.sv
+++ b/tb/brc_tb.sv
@@ -1405,7 +1405,7 @@
 
     // Reset values, every ADC domain still in reset
     cfg_read_words(ID, 4, words, header_accept);
-    expect_word(words[0], 32'h4252_4301, -1, "ID");
+    expect_word(words[0], 32'h4252_4302, -1, "ID");
     expect_word(words[1], 0, -1, "STATUS at reset");
     expect_word(words[2], header_accept + 1 + time_offset, -1, "TIME in a multi-word read");
     expect_word(words[3], 0, -1, "unmapped 0x0003");
@@ -1491,7 +1491,7 @@
     cfg_write(CORR_STATUS, -1);
     foreach (unmapped[k])
       cfg_write(unmapped[k], 32'h5a5a_5a5a);
-    expect_read(ID, 32'h4252_4301, -1, "ID after a write");
+    expect_read(ID, 32'h4252_4302, -1, "ID after a write");
     expect_read(STATUS, 0, -1, "STATUS after a write");
     expect_read(ln_addr(1, LN_GAIN), value, -1, "LN_GAIN after a write");
     expect_read(ln_addr(1, LN_START), 0, -1, "LN_START after a write");
@@ -1536,11 +1536,11 @@
     if (collected != 21)
       fail($sformatf("two queued reads returned %0d of 21 words", collected));
     else begin
-      expect_word(words[0], 32'h4252_4301, -1, "ID, first of a held read");
+      expect_word(words[0], 32'h4252_4302, -1, "ID, first of a held read");
       expect_word(words[2], header_accept + 1 + time_offset, -1, "TIME of a held read");
       for (int k = 3; k < 20; k++)
         expect_word(words[k], 0, -1, "unmapped word of a held read");
-      expect_word(words[20], 32'h4252_4301, -1, "ID, the read that waited");
+      expect_word(words[20], 32'h4252_4302, -1, "ID, the read that waited");
     end
 
     // Bad headers count and saturate, and the word after one is a header again
@@ -1716,6 +1716,226 @@
     end
   endtask
 
+  // Clear of STATUS.bad_headers (interface, section Register timing). The bench keeps the count that the
+  // words accepted so far must leave, in their order of acceptance: a dropped header adds one up to 255,
+  // and a write word for STATUS with bit 0 set clears it.
+
+  int headers_expected;
+
+  task automatic drop_header(logic [31:0] word);
+    cfg_word(word);
+    if (headers_expected < 255)
+      headers_expected++;
+  endtask
+
+  task automatic status_packet(int address, int words[$]);
+    cfg_write_words(address, words);
+    foreach (words[k])
+      if (16'(address + k) == 16'(STATUS) && (words[k] & 1) != 0)
+        headers_expected = 0;
+  endtask
+
+  // With next set, the read's header must be accepted in the cycle after the last word. The fields
+  // above bits 7:0 are compared where fields is not negative.
+  task automatic expect_status(string what, bit next, int fields = -1);
+    int words[$];
+    int header_accept;
+    int previous;
+    previous = last_accept;
+    cfg_read_words(STATUS, 1, words, header_accept);
+    if (next && header_accept != previous + 1)
+      fail($sformatf("%s: the STATUS read was accepted %0d cycles after the word before it, not 1", what,
+                     header_accept - previous));
+    else if ((words[0] & 32'hff) != headers_expected)
+      fail($sformatf("%s: bad_headers reads %0d, expected %0d", what, words[0] & 32'hff, headers_expected));
+    else if (fields >= 0 && (words[0] & 32'hffff_ff00) != (fields & 32'hffff_ff00))
+      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h above bad_headers", what, words[0], fields));
+  endtask
+
+  // A clearing packet and a dropped header accepted right after its data word, which counts from 0. A
+  // read after the clearing data word cannot tell a clear in cycle a + 2 from one in a + 3, so the cycle
+  // is checked here: a clear in a + 3 would meet the count of this header.
+  task automatic clear_then_drop(logic [31:0] word, string what, int fields = -1);
+    int accept;
+    status_packet(STATUS, '{1});
+    accept = last_accept;
+    drop_header(word);
+    if (last_accept != accept + 1)
+      fail($sformatf("%s: the dropped header was accepted %0d cycles after the clearing data word, not 1", what,
+                     last_accept - accept));
+    expect_status(what, 1, fields);
+  endtask
+
+  // Core reset of the idle block. A word presented as core_rst_n rises is held until cfg_in_ready's
+  // first high cycle after the reset and is accepted there.
+  task automatic reset_core();
+    core_rst_n = 1'b0;
+    wait_cycles(3);
+    core_quiet_from = cycle + 1;
+    core_quiet_until = cycle + 1000;
+    wait_cycles(16);
+    core_rst_n = 1'b1;
+    core_quiet_until = cycle + 2;
+    headers_expected = 0;
+  endtask
+
+  task automatic run_status_clear();
+    int words[$];
+    int header_accept;
+    int accept;
+    int valid_fields;
+    int time_before;
+    int neighbours[$];
+    int checked_before [CHANNELS];
+    headers_expected = 0;
+
+    // Identifier and metal revision
+    cfg_read_words(ID, 2, words, header_accept);
+    expect_word(words[0], 32'h4252_4302, -1, "ID, block identifier and metal revision 0x02");
+    expect_word(words[1], 0, -1, "STATUS at reset");
+
+    // A clearing packet from cfg_in_ready's first cycle after a core reset, its data word in the next
+    // cycle, and a count from 0 after it
+    drop_header(32'h0000_0001);
+    drop_header(32'h3fff_0001);
+    expect_status("two dropped headers before a core reset", 0);
+    reset_core();
+    status_packet(STATUS, '{1});
+    note($sformatf("the clearing header after the core reset was accepted in cycle %0d", last_header_accept));
+    expect_status("a clear from the first cycle after the core reset", 1, 0);
+    drop_header(32'hf000_0000);
+    expect_status("a dropped header after that clear", 1);
+
+    // A dropped header in cfg_in_ready's first cycle after a core reset, cleared by the next packet
+    reset_core();
+    drop_header(32'h0000_0001);
+    status_packet(STATUS, '{1});
+    expect_status("a clear of a header dropped in the first cycle after the core reset", 1);
+    read_time();
+
+    // Writes that leave the count: STATUS with bit 0 clear, packets whose word with bit 0 set is for
+    // ID or TIME, and 1 written to each address one bit away from STATUS
+    drop_header(32'h0000_0000);
+    drop_header(32'h3000_0005);
+    drop_header(32'h7fff_0001);
+    drop_header(32'hc001_0001);
+    drop_header(32'hffff_ffff);
+    expect_status("five dropped headers", 0, 0);
+    status_packet(STATUS, '{32'hffff_fffe});
+    expect_status("a STATUS write with bit 0 clear", 1, 0);
+    status_packet(STATUS, '{0});
+    status_packet(STATUS, '{0, 1});
+    status_packet(ID, '{1, 0});
+    expect_status("STATUS words with bit 0 clear in longer packets", 1);
+    neighbours = '{'h0000, 'h0003, 'h0005, 'h0009, 'h0011, 'h0021, 'h0041, 'h0081, 'h0101, 'h0201, 'h0401,
+                   'h0801, 'h1001, 'h2001, 'h4001, 'h8001};
+    foreach (neighbours[k]) begin
+      status_packet(neighbours[k], '{1});
+      expect_status($sformatf("1 written to 0x%04h", neighbours[k]), 1);
+    end
+    // 0x0101 is CH_LOOP of channel 0
+    cfg_write(ch_addr(0, CH_LOOP), 0);
+
+    // Reads leave the count too
+    cfg_read_words(ID, 3, words, header_accept);
+    expect_word(words[1], headers_expected, 32'hff, "bad_headers in a read from ID");
+    expect_status("bad_headers after two reads", 0);
+
+    // A count saturated at 255, cleared, and counting again from 0
+    for (int k = 0; k < 260; k++)
+      drop_header(32'h4000_0000 + 32'h0101 * k);
+    expect_status("bad_headers saturates", 0);
+    status_packet(STATUS, '{1});
+    expect_status("the saturated count cleared", 1);
+    drop_header(32'h8000_0001);
+    expect_status("one dropped header after the clear of a saturated count", 1);
+    drop_header(32'h9000_0002);
+    drop_header(32'ha000_0003);
+    expect_status("three dropped headers after the clear of a saturated count", 1);
+    for (int k = 0; k < 260; k++)
+      drop_header(32'hf000_0000 - 32'h0101 * k);
+    expect_status("bad_headers saturates again", 0);
+    clear_then_drop(32'h7000_0000, "a dropped header right after the clear of a saturated count");
+
+    // The rest runs with every channel valid and its outputs checked
+    bring_up(4'hf, 0, 0);
+    for (int c = 0; c < CHANNELS; c++) begin
+      keep_valid[c] = 1;
+      checked_before[c] = checked[c];
+    end
+    valid_fields = 32'h0000_0f00;
+    wait_cycles(200);
+    cfg_read_words(ID, 1, words, header_accept);
+    expect_word(words[0], 32'h4252_4302, -1, "ID while the channels run");
+
+    // Other fields of STATUS ignore a write, with bit 0 clear and with it set
+    expect_status("bad_headers while the channels run", 0, valid_fields);
+    status_packet(STATUS, '{32'hffff_fffe});
+    expect_status("every bit but bit 0 written to STATUS", 1, valid_fields);
+    status_packet(STATUS, '{32'hffff_ffff});
+    expect_status("every bit written to STATUS", 1, valid_fields);
+
+    // A clear between other packets, with a dropped header after it
+    drop_header(32'h0000_1234);
+    drop_header(32'h5000_0001);
+    drop_header(32'he123_4567);
+    cfg_write(ch_addr(1, CH_REF), 32'h0012_3456);
+    status_packet(STATUS, '{1});
+    cfg_write(LOOP_THRESH, 32'h0000_7777);
+    time_before = time_offset;
+    read_time();
+    if (time_offset != time_before)
+      fail($sformatf("TIME moved by %0d against the core cycles around the clear", time_offset - time_before));
+    drop_header(32'h6000_0000);
+    cfg_write(LOOP_GAIN, 32'h0000_0042);
+    expect_read(ch_addr(1, CH_REF), 32'h0012_3456, -1, "CH_REF written before the clear");
+    expect_read(LOOP_THRESH, 32'h0000_7777, -1, "LOOP_THRESH written after the clear");
+    expect_status("a clear between other packets and one dropped header after it", 0, valid_fields);
+
+    // A dropped header accepted just before the clearing header is cleared with the rest
+    drop_header(32'h0000_0002);
+    drop_header(32'h0000_0003);
+    expect_status("two dropped headers", 0);
+    drop_header(32'hb000_0001);
+    accept = last_accept;
+    status_packet(STATUS, '{1});
+    if (last_header_accept != accept + 1)
+      fail($sformatf("the clearing header was accepted %0d cycles after the dropped header, not 1",
+                     last_header_accept - accept));
+    expect_status("a dropped header just before the clearing packet", 1);
+
+    // A dropped header accepted right after the clearing data word
+    drop_header(32'h0000_0004);
+    drop_header(32'h0000_0005);
+    drop_header(32'h0000_0006);
+    expect_status("three dropped headers", 0);
+    clear_then_drop(32'hd000_0001, "a dropped header right after the clearing data word", valid_fields);
+
+    // Packets that pass over STATUS: from ID, and from 0xffff across the wrap
+    drop_header(32'h0000_0007);
+    drop_header(32'h0000_0008);
+    status_packet(ID, '{0, 1, 0});
+    expect_status("a clear by a packet from ID to TIME", 1);
+    drop_header(32'h0000_0009);
+    status_packet(ID, '{32'h4252_4302, 32'h8000_0001});
+    expect_status("a clear by a packet from ID that ends at STATUS", 1);
+    drop_header(32'h0000_000a);
+    drop_header(32'h0000_000b);
+    status_packet('hffff, '{1, 0, 32'h0000_0003, 1});
+    expect_status("a clear by a packet from 0xffff across the address wrap", 1);
+    cfg_read_words(ID, 2, words, header_accept);
+    expect_word(words[0], 32'h4252_4302, -1, "ID after the clears");
+    expect_word(words[1], valid_fields, -1, "STATUS after the clears");
+
+    wait_cycles(200);
+    for (int c = 0; c < CHANNELS; c++) begin
+      keep_valid[c] = 0;
+      if (checked[c] - checked_before[c] < 400)
+        fail($sformatf("only %0d outputs of channel %0d were checked around the clears", checked[c] - checked_before[c],
+                       c));
+    end
+  endtask
+
   // Reset of the core domain alone in mid-traffic
 
   task automatic run_core_reset();
@@ -2461,6 +2681,7 @@
       "sync_edge": run_sync_edge();
       "loops": run_loops();
       "corr": run_corr();
+      "status_clear": run_status_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();

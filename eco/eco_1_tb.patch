--- a/tb/sde_tb.sv
+++ b/tb/sde_tb.sv
@@ -1509,9 +1509,12 @@
     if (data !== 32'h0)
       fail($sformatf("unlisted address 01C reads %08h", data));
     apb_write(12'h050, 32'hFFFF_FFFF, 1'b1);
-    apb_write(REG_SHIFT, 32'd9, 1'b1);
-    apb_write(REG_SHIFT, 32'h0000_0010, 1'b1);
-    apb_expect(REG_SHIFT, first_register == 2 ? value : 32'h0, "SHIFT after writes of 9 and 0x10");
+
+    // SHIFT writes above 8 clamp
+    apb_write(REG_SHIFT, 32'd9, 1'b0);
+    apb_expect(REG_SHIFT, SHIFT_LIMIT, "SHIFT after a write of 9");
+    apb_write(REG_SHIFT, 32'h0000_0010, 1'b0);
+    apb_expect(REG_SHIFT, SHIFT_LIMIT, "SHIFT after a write of 0x10");
 
     // writes to read-only registers are ignored
     apb_write(REG_ID, 32'h0, 1'b0);
@@ -1793,6 +1796,66 @@
     check_errors_clear();
   endtask
 
+  // A SHIFT write that must end without pslverr or wait states and leave the given value
+  task automatic shift_write(input logic [31:0] value, input logic [31:0] expected);
+    logic [31:0] data;
+    logic error;
+    int waits;
+    @(negedge pclk);
+    apb_access(1'b1, REG_SHIFT, value, data, error, waits);
+    if (error !== 1'b0 || waits != 0)
+      fail($sformatf("SHIFT write of %08h ended with pslverr %b after %0d waits", value, error, waits));
+    if (value > SHIFT_LIMIT && data !== 32'h0)
+      fail($sformatf("SHIFT write of %08h returned read data %08h", value, data));
+    apb_expect(REG_SHIFT, expected, $sformatf("SHIFT after a write of %08h", value));
+  endtask
+
+  // Each write above 8 follows a value that neither a refused nor a truncated write would turn into 8
+  task automatic test_shift_clamp();
+    localparam int WRITES = 10;
+    localparam logic [31:0] WRITTEN [WRITES] = '{
+      32'd0, 32'd9, 32'd3, 32'h0000_0010, 32'd0, 32'hFFFF_FFFF, 32'd5, 32'h8000_0000, 32'd0, 32'd8
+    };
+    localparam logic [31:0] READ_BACK [WRITES] = '{
+      32'd0, 32'd8, 32'd3, 32'd8, 32'd0, 32'd8, 32'd5, 32'd8, 32'd0, 32'd8
+    };
+
+    watchdog_cycles = 80000;
+    release_resets();
+    apb_expect(REG_ID, ID_VALUE, "ID");
+
+    // write legal and clamped values in turn
+    for (int index = 0; index < WRITES; index++)
+      shift_write(WRITTEN[index], READ_BACK[index]);
+    $display("[%0d] %0d SHIFT writes read back", cycle, WRITES);
+
+    // load the case, which the model solved at shift 8
+    load_case("shift_clamp", 1'b0);
+    if ((settings_a[SETTINGS_SHIFT] & SETTINGS_MASK[SETTINGS_SHIFT]) != SHIFT_LIMIT)
+      fail($sformatf("case shift_clamp is solved at shift %0d, expected %0d", settings_a[SETTINGS_SHIFT],
+                     SHIFT_LIMIT));
+    scoreboard_clear();
+    scoreboard_arm(0, block_count);
+
+    // Replace the case's shift with 3 before the clamped write, so that only the clamp can leave 8.
+    write_settings(1'b0);
+    shift_write(32'd3, 32'd3);
+    shift_write(32'hFFFF_FFFF, SHIFT_LIMIT);
+    commit_settings(20000);
+    check_settings(1'b0);
+
+    // send the blocks and compare with the model
+    @(posedge clk);
+    source_next = 0;
+    source_block = 0;
+    send_blocks(block_count);
+    wait_source(beat_count, 20000);
+    wait_records(60000);
+    check_slice_order(4);
+    check_tracker();
+    check_errors_clear();
+  endtask
+
   // --------------------------------------------------------------------------
   // Sequencer
 
@@ -1844,6 +1907,7 @@
         run_case("weak_flow", 1'b1);
         check_errors_clear();
       end
+      "shift_clamp": test_shift_clamp();
       default: fail($sformatf("unknown run '%s'", test_name));
     endcase
     check_status_idle();
--- a/tb/sde_tb_pkg.sv
+++ b/tb/sde_tb_pkg.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] REG_TRK_DATA_LO = 12'h048;
   localparam logic [11:0] REG_TRK_DATA_HI = 12'h04C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5344_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5344_4502;
 
   // register fields
   localparam int CTRL_COMMIT = 0;
@@ -35,6 +35,7 @@
   localparam int ERROR_SHORT_BLOCK = 0;
   localparam int ERROR_LONG_BLOCK = 1;
   localparam int ERROR_REGION_RANGE = 2;
+  localparam logic [31:0] SHIFT_LIMIT = 32'd8;
 
   // settings registers in the order of settings.hex, with their used bits
   localparam logic [11:0] SETTINGS_ADDR [7] = '{
@@ -43,6 +44,7 @@
   localparam logic [31:0] SETTINGS_MASK [7] = '{
     32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_000F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF
   };
+  localparam int SETTINGS_SHIFT = 2;
 
   // block and record sizes
   localparam int BLOCK_BEATS = 1024;

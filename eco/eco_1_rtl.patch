--- a/rtl/sde_apb_regs.sv
+++ b/rtl/sde_apb_regs.sv
@@ -63,7 +63,7 @@
   localparam logic [11:0] ADDR_TRK_DATA_LO = 12'h048;
   localparam logic [11:0] ADDR_TRK_DATA_HI = 12'h04C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5344_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5344_4502;
   localparam int SHIFT_MAX = 8;
   localparam int STATUS_BITS = 7 + SLICES;
 
@@ -101,6 +101,9 @@
   logic        complete;
   logic        write_done;
   logic        trk_launch;
+  logic        shift_over;
+  logic        shift_clamp;
+  logic [SHIFT_BITS-1:0] shift_value;
 
   // handshakes
   logic settings_ready;
@@ -211,9 +214,6 @@
         end else if (trk_ready) begin
           trk_launch = 1'b1;
         end
-      end else if (apb_pwrite && apb_paddr == ADDR_SHIFT && apb_pwdata > 32'(SHIFT_MAX)) begin
-        answer = 1'b1;
-        error = 1'b1;
       end else begin
         answer = 1'b1;
       end
@@ -229,11 +229,17 @@
       apb_pready <= answer;
       if (answer) begin
         apb_pslverr <= error;
-        apb_prdata <= error ? 32'd0 : read_value;
+        apb_prdata <= error || shift_clamp ? 32'd0 : read_value;
       end
     end
   end
 
+  // A SHIFT write above SHIFT_MAX ends without pslverr and writes SHIFT_MAX.
+  // Its read data stays zero, as when such a write was refused.
+  assign shift_over = apb_pwdata > 32'(SHIFT_MAX);
+  assign shift_clamp = apb_pwrite && apb_paddr == ADDR_SHIFT && shift_over;
+  assign shift_value = shift_over ? SHIFT_BITS'(SHIFT_MAX) : apb_pwdata[SHIFT_BITS-1:0];
+
   assign complete = apb_psel && apb_penable && apb_pready;
   assign write_done = complete && apb_pwrite && !apb_pslverr;
   assign commit_write = write_done && apb_paddr == ADDR_CTRL && apb_pwdata[0];
@@ -261,7 +267,7 @@
       case (apb_paddr)
         ADDR_FLOOR_LO: shadow_floor[31:0] <= apb_pwdata;
         ADDR_FLOOR_HI: shadow_floor[FLOOR_BITS-1:32] <= apb_pwdata[15:0];
-        ADDR_SHIFT:    shadow_shift <= apb_pwdata[SHIFT_BITS-1:0];
+        ADDR_SHIFT:    shadow_shift <= shift_value;
         ADDR_P_X01:    shadow_p[0][1:0] <= apb_pwdata;
         ADDR_P_X23:    shadow_p[0][3:2] <= apb_pwdata;
         ADDR_P_Z01:    shadow_p[1][1:0] <= apb_pwdata;

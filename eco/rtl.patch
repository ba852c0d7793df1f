--- a/rtl/top/rdm_dispatch.sv
+++ b/rtl/top/rdm_dispatch.sv
@@ -347,6 +347,8 @@
 
   // beat checks, in the order of the ingest rules
   logic        index_zero;
+  logic        timer_off;
+  logic        hold_timed;
   logic        hold;
   logic        expire;
   logic        unassigned;
@@ -362,8 +364,12 @@
   logic        to_second;
 
   assign index_zero  = check_index == '0;
-  assign hold        = !now_placed && index_zero && check_timer < stall_limit;
-  assign expire      = !now_placed && index_zero && check_timer >= stall_limit;
+  // A limit of 0 turns the stall timer off: the beat is held until its handle is placed, and the
+  // timer keeps its value, since it counts only while the limit is running.
+  assign timer_off   = stall_limit == '0;
+  assign hold_timed  = !now_placed && index_zero && check_timer < stall_limit;
+  assign hold        = hold_timed || (!now_placed && index_zero && timer_off);
+  assign expire      = !now_placed && index_zero && check_timer >= stall_limit && !timer_off;
   assign unassigned  = (!now_placed && !index_zero) || (now_placed && now_forced);
   assign slot_error  = now_placed && !now_forced && check_slot != copy_slot;
   assign index_error = now_placed && !now_forced && check_slot == copy_slot
@@ -419,7 +425,7 @@
       check_low    <= beat_low;
       check_index  <= beat_tag[10:0];
       check_timer  <= '0;
-    end else if (hold) begin
+    end else if (hold_timed) begin
       check_timer  <= check_timer + 16'd1;
     end
     if (check_take || check_reload) begin
--- a/rtl/top/rdm_regs.sv
+++ b/rtl/top/rdm_regs.sv
@@ -67,7 +67,7 @@
   localparam logic [4:0] PLACED_LO       = 5'd17;
   localparam logic [4:0] PLACED_HI       = 5'd18;
 
-  localparam logic [31:0] ID_VALUE = 32'h5244_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h5244_4D02;
 
   logic        transfer;
   logic [4:0]  index;

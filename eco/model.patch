--- a/model/rdm_model_pkg.sv
+++ b/model/rdm_model_pkg.sv
@@ -479,4 +479,88 @@
     endfunction
   endclass
 
+  // Stall timer of a held beat 0. The hold counter starts at 0 in the cycle that the beat reaches
+  // the check stage and counts every cycle of hold while the limit is not 0, so a limit of 0 stops
+  // it and never drops the beat. The beat is dropped in the first cycle in which the counter has
+  // reached a non-zero limit. Limit writes are listed in order of arrival at the core.
+  class rdm_stall_timer;
+    int unsigned first_limit;
+    int unsigned limit[$];
+    longint arrive_early[$];
+    longint arrive_late[$];
+
+    function new(int unsigned first_limit);
+      this.first_limit = first_limit;
+    endfunction
+
+    // a write whose arrival at the core lies somewhere from early to late
+    function void write(int unsigned value, longint early, longint late);
+      limit.push_back(value & 16'hffff);
+      arrive_early.push_back(early);
+      arrive_late.push_back(late);
+    endfunction
+
+    // Drop cycle of a hold that starts at start, with each write arriving at its given cycle,
+    // or -1 when the beat is never dropped
+    function longint drop_cycle(longint start, longint arrive[$]);
+      longint now = start;
+      longint count = 0;
+      longint next;
+      longint due;
+      int unsigned current = first_limit;
+      int i = 0;
+      while (i < limit.size() && arrive[i] <= start) begin
+        current = limit[i];
+        i++;
+      end
+      forever begin
+        next = i < limit.size() ? arrive[i] : -1;
+        if (current != 0) begin
+          due = count >= current ? now : now + (current - count);
+          if (next < 0 || due < next) begin
+            return due;
+          end
+          count += next - now;
+        end
+        if (next < 0) begin
+          return -1;
+        end
+        now = next;
+        current = limit[i];
+        i++;
+      end
+    endfunction
+
+    // Earliest and latest drop over every start from start_early to start_late and every arrival
+    // in its window. The drop cycle moves one way only with each of them, so the corners give
+    // both ends. latest is -1 when some corner never drops, earliest when none drops.
+    function void drop_window(longint start_early, longint start_late, output longint earliest,
+                              output longint latest);
+      int unsigned corners = 2 << limit.size();
+      earliest = -1;
+      latest = 0;
+      for (int unsigned corner = 0; corner < corners; corner++) begin
+        longint arrive[$];
+        longint start;
+        longint drop;
+        arrive.delete();
+        start = corner[0] ? start_late : start_early;
+        foreach (limit[i]) begin
+          arrive.push_back(corner[i + 1] ? arrive_late[i] : arrive_early[i]);
+        end
+        drop = drop_cycle(start, arrive);
+        if (drop < 0) begin
+          latest = -1;
+        end else begin
+          if (earliest < 0 || drop < earliest) begin
+            earliest = drop;
+          end
+          if (latest >= 0 && drop > latest) begin
+            latest = drop;
+          end
+        end
+      end
+    endfunction
+  endclass
+
 endpackage
--- a/tests/model/rdm_model_test.sv
+++ b/tests/model/rdm_model_test.sv
@@ -402,6 +402,76 @@
       expect_equal("head still pending", order.done(), 0);
     end
 
+    // stall timer, each hold starting at cycle 10
+    begin
+      automatic rdm_stall_timer timer = new(2048);
+      automatic longint arrive[$];
+      automatic longint earliest;
+      automatic longint latest;
+      expect_equal("limit 2,048", timer.drop_cycle(10, arrive), 2058);
+      timer = new(0);
+      expect_equal("limit 0 never drops", timer.drop_cycle(10, arrive), -1);
+      timer = new(1);
+      expect_equal("limit 1", timer.drop_cycle(10, arrive), 11);
+
+      // 0 written after 100 cycles of hold: the counter stops at 100
+      timer = new(2048);
+      timer.write(0, 110, 110);
+      arrive = '{110};
+      expect_equal("0 written while held", timer.drop_cycle(10, arrive), -1);
+      timer.write(600, 5000, 5000);
+      arrive = '{110, 5000};
+      expect_equal("600 after the counter stopped at 100", timer.drop_cycle(10, arrive), 5500);
+      timer = new(2048);
+      timer.write(0, 110, 110);
+      timer.write(50, 5000, 5000);
+      expect_equal("50 after the counter stopped at 100", timer.drop_cycle(10, arrive), 5000);
+
+      // held past the 16-bit range with the timer off, then a limit: the counter stood at 0
+      timer = new(0);
+      timer.write(300, 70000, 70000);
+      arrive = '{70000};
+      expect_equal("300 after a hold of 69,990 cycles at 0", timer.drop_cycle(10, arrive), 70300);
+
+      // a limit of 1 with the counter at 0 and at 10
+      timer = new(0);
+      timer.write(1, 500, 500);
+      arrive = '{500};
+      expect_equal("1 written with the counter at 0", timer.drop_cycle(10, arrive), 501);
+      timer = new(2048);
+      timer.write(1, 20, 20);
+      arrive = '{20};
+      expect_equal("1 written with the counter at 10", timer.drop_cycle(10, arrive), 20);
+
+      // lowered limits, and a write that arrives before the hold starts
+      timer = new(2048);
+      timer.write(32, 110, 110);
+      arrive = '{110};
+      expect_equal("32 after 100 cycles", timer.drop_cycle(10, arrive), 110);
+      arrive = '{20};
+      expect_equal("32 after 10 cycles", timer.drop_cycle(10, arrive), 42);
+      arrive = '{5};
+      expect_equal("32 before the hold", timer.drop_cycle(10, arrive), 42);
+
+      // windows: start 10 to 18, 0 arriving at 110 to 142, 600 at 5000 to 5032
+      timer = new(2048);
+      timer.write(0, 110, 142);
+      timer.write(600, 5000, 5032);
+      timer.drop_window(10, 18, earliest, latest);
+      expect_equal("window earliest", earliest, 5000 + 600 - 132);
+      expect_equal("window latest", latest, 5032 + 600 - 92);
+      timer = new(2048);
+      timer.write(0, 110, 142);
+      timer.drop_window(10, 18, earliest, latest);
+      expect_equal("window with the timer left off, earliest", earliest, -1);
+      expect_equal("window with the timer left off, latest", latest, -1);
+      timer = new(2048);
+      timer.write(0, 2000, 2100);
+      timer.drop_window(10, 18, earliest, latest);
+      expect_equal("window that may or may not drop, earliest", earliest, 2058);
+      expect_equal("window that may or may not drop, latest", latest, -1);
+    end
+
     $display("%0d passed, %0d failed", checks - failures, failures);
     if (failures == 0) begin
       $display("BENCH PASS");

--- a/tb/rdm_tb.sv
+++ b/tb/rdm_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] REG_PLACED_LO       = 12'h044;
   localparam logic [11:0] REG_PLACED_HI       = 12'h048;
 
-  localparam logic [31:0] ID_VALUE = 32'h5244_4d01;
+  localparam logic [31:0] ID_VALUE = 32'h5244_4d02;
   localparam logic [31:0] PLACE_COUNT_EMPTY = 32'h0008_1020;
   localparam logic [31:0] PLACE_COUNT_MASK = 32'h000f_1f3f;
   localparam int unsigned STALL_LIMIT_RESET = 2048;
@@ -149,7 +149,9 @@
     BEAT_DROP_SLOT,
     BEAT_DROP_INDEX,
     BEAT_DROP_UNASSIGNED,
-    BEAT_DROP_TIMER
+    BEAT_DROP_TIMER,
+    // taken and counted nowhere; the test counts the drop, if any, once it is seen
+    BEAT_UNCOUNTED
   } beat_kind_t;
 
   class tb_uci;
@@ -2331,6 +2333,282 @@
       end
     endtask
 
+    // The stall timer model gives the drop's window. The hold starts up to eight cycles after the
+    // port took the beat, and the third beat behind it is taken up to eight cycles after the drop.
+    task check_timer_drop(input tb_beat held, input tb_beat behind[$], input rdm_stall_timer timer,
+                          input string what);
+      longint earliest;
+      longint latest;
+      if (!held.accepted) begin
+        fail($sformatf("%s: held beat not taken by the port", what));
+        return;
+      end
+      if (behind.size() < 3 || !behind[2].accepted) begin
+        fail($sformatf("%s: third beat behind the held beat never taken", what));
+        return;
+      end
+      timer.drop_window(held.accept_cycle, held.accept_cycle + 8, earliest, latest);
+      if (earliest < 0 || latest < 0) begin
+        fail($sformatf("%s: the model finds no certain drop (%0d to %0d)", what, earliest, latest));
+        return;
+      end
+      note($sformatf("%s: drop expected %0d to %0d cycles after the port took the beat", what,
+                     earliest - held.accept_cycle, latest - held.accept_cycle));
+      check_hold(held, behind, earliest - held.accept_cycle, latest + 8 - held.accept_cycle, what);
+      count_drop(3);
+    endtask
+
+    // A STALL_LIMIT write reaches the core at most 32 cycles after its data phase
+    task write_held_limit(input int unsigned value, input rdm_stall_timer timer);
+      longint write_cycle;
+      reg_write(REG_STALL_LIMIT, value);
+      write_cycle = cycle;
+      stall_limit = value & 16'hffff;
+      timer.write(value, write_cycle - 1, write_cycle + 32);
+      wait_command_idle();
+    endtask
+
+    task wait_accepted(input tb_beat beat, input int timeout_cycles, input string what);
+      longint start = cycle;
+      while (!beat.accepted) begin
+        if (cycle - start > timeout_cycles) begin
+          fail($sformatf("%s: beat not taken after %0d cycles", what, timeout_cycles));
+          return;
+        end
+        wait_clk(1);
+      end
+    endtask
+
+    // Beats behind a held beat that the port took
+    function int taken_behind(tb_beat behind[$]);
+      int count = 0;
+      foreach (behind[i]) begin
+        count += behind[i].accepted;
+      end
+      return count;
+    endfunction
+
+    // A push that has drained was placed, whether or not PLACED was read while it was
+    function void forget_finished();
+      for (int i = push_order.size() - 1; i >= 0; i--) begin
+        if (push_order[i].finished()) begin
+          push_order[i].placed = 1;
+          push_order.delete(i);
+        end
+      end
+    endfunction
+
+    // Beat 0 held with the stall timer off, and limits written while a beat is held
+    task timer_off_holds();
+      tb_uci late;
+      tb_uci side;
+      tb_stream stream;
+      tb_beat held;
+      tb_beat behind[$];
+      rdm_stall_timer timer;
+      longint push_cycle;
+      int taken;
+      string what;
+
+      // Held past the 16-bit range of the hold counter, then placed. Two beats behind it are
+      // taken, and the rest are taken and forwarded once it is placed.
+      forget_finished();
+      set_stall_limit(0);
+      late = new(54, 12, 200, 64, 30, 0, 0);
+      stream = new_stream();
+      add_beats(stream, late, 0, late.beats(), 7);
+      held = stream.beats[0];
+      held.keep_offered = 1;
+      behind = stream.beats[1:$];
+      streams.push_back(stream);
+      what = "beat 0 held with STALL_LIMIT 0";
+      wait_accepted(held, 100, what);
+      wait_clk(66000);
+      taken = taken_behind(behind);
+      if (taken > 2) begin
+        fail($sformatf("%s: %0d beats behind it taken", what, taken));
+      end
+      check_counters({what, " for 66,000 cycles"});
+      push_cycle = cycle;
+      push_uci(late);
+      wait_placed(late);
+      wait_streams_empty(4000);
+      note($sformatf("%s: %0d beats behind it taken in the hold, descriptor pushed %0d cycles after it was taken",
+                     what, taken, push_cycle - held.accept_cycle));
+      if (push_cycle - held.accept_cycle <= 65536) begin
+        fail($sformatf("%s: hold of %0d cycles only", what, push_cycle - held.accept_cycle));
+      end
+      if (behind[2].accept_cycle < push_cycle) begin
+        fail($sformatf("%s: third beat behind it taken before its descriptor was pushed", what));
+      end
+      wait_all_drained(4000);
+      check_counters({what, ", then placed"});
+
+      // Held at 2,048 for 200 cycles, 0 written, then 600: the counter stops near 200 while
+      // the limit is 0 and counts on from there, so the beat goes about 400 cycles after the 600.
+      set_stall_limit(2048);
+      side = new(55, 13, 400, 128, 40, 0, 0);
+      push_uci(side);
+      wait_placed(side);
+      stream = new_stream();
+      held = stray_beat(56, 2, 0, BEAT_UNCOUNTED, 8);
+      held.keep_offered = 1;
+      stream.beats.push_back(held);
+      add_beats(stream, side, 0, 6, 8);
+      behind = stream.beats[1:$];
+      streams.push_back(stream);
+      what = "STALL_LIMIT 0 written after 200 cycles of hold, 600 after 3,000 more";
+      timer = new(2048);
+      wait_accepted(held, 100, what);
+      wait_clk(200);
+      write_held_limit(0, timer);
+      reg_poll(REG_STALL_LIMIT, 32'hffff_ffff, 0, 64, {what, ": STALL_LIMIT"});
+      wait_clk(3000);
+      if (taken_behind(behind) > 2) begin
+        fail($sformatf("%s: beat dropped while the limit was 0", what));
+      end
+      check_counters({what, ": limit 0"});
+      write_held_limit(600, timer);
+      wait_streams_empty(4000);
+      check_timer_drop(held, behind, timer, what);
+      check_counters({what, ": dropped"});
+
+      // 1 written with the counter at 0, for a beat taken while the limit was 0
+      set_stall_limit(0);
+      stream = new_stream();
+      held = stray_beat(57, 2, 0, BEAT_UNCOUNTED, 8);
+      held.keep_offered = 1;
+      stream.beats.push_back(held);
+      add_beats(stream, side, 6, 12, 8);
+      behind = stream.beats[1:$];
+      streams.push_back(stream);
+      what = "STALL_LIMIT 1 written after 300 cycles of hold at 0";
+      timer = new(0);
+      wait_accepted(held, 100, what);
+      wait_clk(300);
+      write_held_limit(1, timer);
+      wait_streams_empty(2000);
+      check_timer_drop(held, behind, timer, what);
+
+      // 1 written with the counter well above it
+      set_stall_limit(2048);
+      stream = new_stream();
+      held = stray_beat(58, 2, 0, BEAT_UNCOUNTED, 8);
+      held.keep_offered = 1;
+      stream.beats.push_back(held);
+      add_beats(stream, side, 12, 18, 8);
+      behind = stream.beats[1:$];
+      streams.push_back(stream);
+      what = "STALL_LIMIT 1 written after 100 cycles of hold at 2,048";
+      timer = new(2048);
+      wait_accepted(held, 100, what);
+      wait_clk(100);
+      write_held_limit(1, timer);
+      wait_streams_empty(2000);
+      check_timer_drop(held, behind, timer, what);
+
+      placed_after_hold(side);
+      set_stall_limit(2048);
+      complete_uci(side, 8);
+      check_counters("after the holds with the timer off");
+    endtask
+
+    // Held beats whose handles are placed after a 0 is written, with beats of side behind them
+    task placed_after_hold(input tb_uci side);
+      tb_uci late;
+      tb_uci wrong;
+      tb_stream stream;
+      tb_beat held;
+      tb_beat behind[$];
+      rdm_stall_timer timer;
+      longint earliest;
+      longint latest;
+      longint push_cycle;
+      string what;
+
+      // 0 written after 100 cycles of a hold at 2,048. The counter stops well below 2,048, so the
+      // beat is still held 3,000 cycles on, and it is forwarded once its descriptor is placed.
+      set_stall_limit(2048);
+      late = new(62, 16, 120, 64, 20, 0, 1);
+      stream = new_stream();
+      add_beats(stream, late, 0, 1, 9);
+      held = stream.beats[0];
+      held.keep_offered = 1;
+      add_beats(stream, side, 18, 24, 9);
+      add_beats(stream, late, 1, late.beats(), 9);
+      behind = stream.beats[1:$];
+      streams.push_back(stream);
+      what = "STALL_LIMIT 0 written after 100 cycles of hold at 2,048, then placed";
+      timer = new(2048);
+      wait_accepted(held, 100, what);
+      wait_clk(100);
+      write_held_limit(0, timer);
+      wait_clk(3000);
+      timer.drop_window(held.accept_cycle, held.accept_cycle + 8, earliest, latest);
+      if (earliest >= 0) begin
+        fail($sformatf("%s: the model drops the beat %0d cycles after it was taken", what,
+                       earliest - held.accept_cycle));
+      end
+      if (taken_behind(behind) > 2) begin
+        fail($sformatf("%s: %0d beats behind it taken while held", what, taken_behind(behind)));
+      end
+      check_counters({what, ": held"});
+      push_cycle = cycle;
+      push_uci(late);
+      wait_placed(late);
+      wait_streams_empty(4000);
+      wait_all_drained(4000);
+      note($sformatf("%s: descriptor pushed %0d cycles after the beat was taken, third beat behind it taken %0d cycles after the push",
+                     what, push_cycle - held.accept_cycle, behind[2].accept_cycle - push_cycle));
+      if (behind[2].accept_cycle < push_cycle) begin
+        fail($sformatf("%s: third beat behind it taken before the descriptor was pushed", what));
+      end
+      if (late.drained[0] != 1) begin
+        fail($sformatf("%s: codeblock not drained", what));
+      end
+      check_counters({what, ": forwarded"});
+
+      // Held with the timer off, then its handle placed with another slot. The held beat is
+      // checked again and dropped for its slot, so the beat 1 behind it meets an expected index
+      // of 0 and the beat 0 after that is the one forwarded.
+      set_stall_limit(0);
+      wrong = new(59, 17, 120, 64, 20, 0, 1);
+      stream = new_stream();
+      held = stray_beat(59, 18, 0, BEAT_UNCOUNTED, 10);
+      held.keep_offered = 1;
+      stream.beats.push_back(held);
+      add_beats(stream, side, 24, 26, 10);
+      stream.beats.push_back(make_beat(wrong, 1, 10));
+      stream.beats[$].kind = BEAT_DROP_INDEX;
+      add_beats(stream, wrong, 0, 1, 10);
+      add_beats(stream, side, 26, 30, 10);
+      add_beats(stream, wrong, 1, wrong.beats(), 10);
+      behind = stream.beats[1:$];
+      streams.push_back(stream);
+      what = "beat 0 held with STALL_LIMIT 0, its descriptor pushed with another slot";
+      wait_accepted(held, 100, what);
+      wait_clk(1000);
+      if (taken_behind(behind) > 2) begin
+        fail($sformatf("%s: %0d beats behind it taken while held", what, taken_behind(behind)));
+      end
+      check_counters({what, ": held"});
+      push_cycle = cycle;
+      push_uci(wrong);
+      wait_placed(wrong);
+      wait_streams_empty(4000);
+      count_drop(0);
+      wait_all_drained(4000);
+      note($sformatf("%s: third beat behind it taken %0d cycles after the push", what,
+                     behind[2].accept_cycle - push_cycle));
+      if (behind[2].accept_cycle < push_cycle) begin
+        fail($sformatf("%s: third beat behind it taken before the descriptor was pushed", what));
+      end
+      if (wrong.drained[0] != 1) begin
+        fail($sformatf("%s: codeblock not drained", what));
+      end
+      check_counters({what, ": dropped for its slot"});
+    endtask
+
     // Error drops, counters, interrupt and clearing
     task test_errors();
       tb_uci main;
@@ -2340,7 +2618,7 @@
       tb_stream stream;
       tb_beat held;
       tb_beat behind[$];
-      watchdog_ns = 120000.0;
+      watchdog_ns = 200000.0;
       start_up();
       set_irq_enable(4'hf);
       check_counters("after reset");
@@ -2423,6 +2701,7 @@
       wait_streams_empty(4000);
       wait_all_drained(4000);
       check_counters("held beat placed");
+      timer_off_holds();
 
       // interrupt enables mask IRQ_STATUS
       set_irq_enable(4'h0);
@@ -2673,6 +2952,334 @@
       wait_streams_empty(20000);
       wait_all_drained(20000);
       check_counters("after back-pressure");
+
+      stall_without_room(0);
+      stall_without_room(1);
+      stall_after_small_force();
+      force_behind_held();
+    endtask
+
+    // every handle and context unit free
+    task expect_free(input string what);
+      reg_poll(REG_PLACED_LO, 32'hffff_ffff, 32'h0, 2000, {what, ": handles free"});
+      reg_poll(REG_PLACED_HI, 32'hffff_ffff, 32'h0, 400, {what, ": handles free"});
+      for (int unsigned p = 0; p < 4; p++) begin
+        reg_poll(REG_PLACE_COUNT0 + 4 * p, PLACE_COUNT_MASK, PLACE_COUNT_EMPTY, 400,
+                 {what, ": contexts free"});
+      end
+    endtask
+
+    // ing_ready sampled between edges while a beat is offered
+    task expect_ready_low(input int cycles, input string what);
+      int high = 0;
+      int offered_cycles = 0;
+      repeat (cycles) begin
+        @(negedge clk);
+        if (ing_valid === 1'b1) begin
+          offered_cycles++;
+          high += ing_ready !== 1'b0;
+        end
+      end
+      if (high > 0 || offered_cycles == 0) begin
+        fail($sformatf("%s: ing_ready not low in %0d of %0d cycles with a beat offered", what, high,
+                       offered_cycles));
+      end
+    endtask
+
+    // Every context unit is taken by a codeblock of N = 1,024 whose last beat waits at the port
+    // behind a held beat 0, and that beat's descriptor waits for a unit. With the timer off the
+    // port stays stalled until software acts: here a non-zero limit, or a force complete of the
+    // codeblock whose last beat is the last in line.
+    task stall_without_room(input bit by_force);
+      tb_uci full[$];
+      tb_uci blocked;
+      tb_stream stream;
+      tb_beat held;
+      tb_beat behind[$];
+      rdm_stall_timer timer;
+      longint drained_before;
+      int ports_before;
+      string what = by_force ? "stall without room, ended by force complete"
+                             : "stall without room, ended by a non-zero limit";
+
+      expect_free({what, ", before"});
+      forget_finished();
+      set_stall_limit(0);
+      model_alloc = 1;
+      alloc.clear();
+      for (int unsigned h = 0; h < 32; h++) begin
+        tb_uci u = new(h, $urandom_range(0, 31), 16, 1024, 4, 0, $urandom_range(0, 1));
+        full.push_back(u);
+      end
+      place_all(full);
+      check_place_counts({what, ": every unit taken"});
+      blocked = new(32, 9, 200, 64, 20, 0, 0);
+      push_uci(blocked);
+
+      stream = new_stream();
+      foreach (full[i]) begin
+        add_beats(stream, full[i], 0, 1, 20);
+      end
+      held = make_beat(blocked, 0, 20);
+      held.kind = by_force ? BEAT_FORWARD : BEAT_UNCOUNTED;
+      held.keep_offered = 1;
+      stream.beats.push_back(held);
+      foreach (full[i]) begin
+        add_beats(stream, full[i], 1, 2, 20);
+      end
+      behind = stream.beats[33:$];
+      if (by_force) begin
+        stream.beats[$].kind = BEAT_DROP_UNASSIGNED;
+        add_beats(stream, blocked, 1, blocked.beats(), 20);
+      end
+      streams.push_back(stream);
+      wait_accepted(held, 2000, what);
+      drained_before = drained_codeblocks;
+      ports_before = port_streams[0] + port_streams[1];
+      wait_clk(2500);
+
+      // what is seen while stalled
+      note($sformatf("%s: %0d beats behind the held beat taken, decoder valids %b %b, 2,500 cycles on",
+                     what, taken_behind(behind), dec0_valid, dec1_valid));
+      if (taken_behind(behind) > 2) begin
+        fail($sformatf("%s: %0d beats behind the held beat taken", what, taken_behind(behind)));
+      end
+      if (drained_codeblocks != drained_before || port_streams[0] + port_streams[1] != ports_before ||
+          dec0_valid !== 1'b0 || dec1_valid !== 1'b0) begin
+        fail($sformatf("%s: decoder ports active while stalled", what));
+      end
+      reg_expect(REG_STATUS, 32'h31f, 32'h1, {what, ": STATUS while stalled"});
+      reg_expect(REG_PLACED_LO, 32'hffff_ffff, 32'hffff_ffff, {what, ": PLACED_LO while stalled"});
+      reg_expect(REG_PLACED_HI, 32'hffff_ffff, 32'h0, {what, ": PLACED_HI while stalled"});
+      check_place_counts({what, ": while stalled"});
+      check_counters({what, ": while stalled"});
+      clear_errors();
+      check_counters({what, ": command 2 while stalled"});
+      wait_clk(200);
+      if (taken_behind(behind) > 2) begin
+        fail($sformatf("%s: port moved on after command 2", what));
+      end
+
+      if (by_force) begin
+        // The forced codeblock drains and frees its group, the held beat's descriptor takes one
+        // unit of it and the held beat goes on. The forced codeblock's last beat is then dropped.
+        force_uci(full[31]);
+        wait_streams_empty(8000);
+        wait_all_drained(12000);
+        check_place_counts({what, ": drained"});
+      end else begin
+        // The beat is dropped 300 cycles after the limit arrives, since the counter stood at 0.
+        // The codeblocks then complete and drain, and the held beat's UCI is sent again.
+        model_alloc = 0;
+        timer = new(0);
+        write_held_limit(300, timer);
+        wait_streams_empty(8000);
+        check_timer_drop(held, behind, timer, what);
+        wait_all_drained(12000);
+        wait_placed(blocked);
+        send_uci(blocked, 0, blocked.beats(), 21);
+        wait_streams_empty(4000);
+        wait_all_drained(4000);
+        for (int unsigned p = 0; p < 4; p++) begin
+          reg_poll(REG_PLACE_COUNT0 + 4 * p, PLACE_COUNT_MASK, PLACE_COUNT_EMPTY, 400,
+                   {what, ": contexts free after"});
+        end
+        alloc.clear();
+      end
+      check_counters({what, ": after"});
+      model_alloc = 0;
+      set_stall_limit(2048);
+    endtask
+
+    // Every unit is taken, the last group of four by four one-unit codeblocks, and the held
+    // beat's codeblock needs a group of four. Forcing one, then three of the four frees units
+    // that give no aligned group, so the port stays stalled until the fourth is forced.
+    task stall_after_small_force();
+      tb_uci full[$];
+      tb_uci singles[$];
+      tb_uci blocked;
+      tb_stream stream;
+      tb_beat held;
+      tb_beat behind[$];
+      longint last_force_cycle;
+      string what = "stall after a force that frees no group of four";
+
+      expect_free({what, ", before"});
+      forget_finished();
+      set_stall_limit(0);
+      model_alloc = 1;
+      alloc.clear();
+      for (int unsigned h = 0; h < 31; h++) begin
+        tb_uci u = new(h, $urandom_range(0, 31), 16, 1024, 4, 0, $urandom_range(0, 1));
+        full.push_back(u);
+      end
+      place_all(full);
+      for (int unsigned h = 31; h < 35; h++) begin
+        tb_uci u = new(h, $urandom_range(0, 31), 16, 32, 4, 0, 1);
+        singles.push_back(u);
+      end
+      place_all(singles);
+      check_place_counts({what, ": every unit taken"});
+      foreach (singles[i]) begin
+        if (singles[i].part[0] != singles[0].part[0] || singles[i].base[0] != i) begin
+          fail($sformatf("%s: model places handle %0d in partition %0d unit %0d", what,
+                         singles[i].handle, singles[i].part[0], singles[i].base[0]));
+        end
+      end
+      blocked = new(35, 9, 200, 1024, 20, 0, 0);
+      push_uci(blocked);
+
+      // beat 0 of each one-unit codeblock goes ahead of the held beat, and beat 1 never comes
+      stream = new_stream();
+      foreach (singles[i]) begin
+        add_beats(stream, singles[i], 0, 1, 12);
+      end
+      held = make_beat(blocked, 0, 12);
+      held.keep_offered = 1;
+      stream.beats.push_back(held);
+      foreach (full[i]) begin
+        add_beats(stream, full[i], 0, 1, 12);
+      end
+      foreach (full[i]) begin
+        add_beats(stream, full[i], 1, 2, 12);
+      end
+      add_beats(stream, blocked, 1, blocked.beats(), 12);
+      behind = stream.beats[5:$];
+      streams.push_back(stream);
+      wait_accepted(held, 2000, what);
+      wait_clk(300);
+
+      // one unit freed
+      force_uci(singles[0]);
+      wait_all_drained(2000);
+      wait_released(singles[0].handle);
+      check_place_counts({what, ": one unit freed"});
+      expect_ready_low(1000, {what, ": one unit freed"});
+      note($sformatf("%s: one unit freed, %0d beats behind the held beat taken", what,
+                     taken_behind(behind)));
+      if (taken_behind(behind) > 2) begin
+        fail($sformatf("%s: %0d beats behind the held beat taken with one unit freed", what,
+                       taken_behind(behind)));
+      end
+      if (dec0_valid !== 1'b0 || dec1_valid !== 1'b0) begin
+        fail($sformatf("%s: decoder ports active while stalled", what));
+      end
+      reg_expect(REG_STATUS, 32'h31f, 32'h1, {what, ": STATUS while stalled"});
+      reg_expect(REG_PLACED_LO, 32'hffff_ffff, 32'h7fff_ffff, {what, ": PLACED_LO while stalled"});
+      reg_expect(REG_PLACED_HI, 32'hffff_ffff, 32'h0000_0007, {what, ": PLACED_HI while stalled"});
+      check_counters({what, ": one unit freed"});
+
+      // three units freed
+      force_uci(singles[1]);
+      force_uci(singles[2]);
+      wait_all_drained(2000);
+      wait_released(singles[2].handle);
+      check_place_counts({what, ": three units freed"});
+      expect_ready_low(500, {what, ": three units freed"});
+      if (taken_behind(behind) > 2) begin
+        fail($sformatf("%s: %0d beats behind the held beat taken with three units freed", what,
+                       taken_behind(behind)));
+      end
+      reg_expect(REG_STATUS, 32'h31f, 32'h1, {what, ": STATUS with three units freed"});
+      check_counters({what, ": three units freed"});
+
+      // the group is whole again, so the held beat's codeblock is placed and the port goes on
+      last_force_cycle = cycle;
+      force_uci(singles[3]);
+      wait_placed(blocked);
+      wait_streams_empty(8000);
+      wait_all_drained(12000);
+      note($sformatf("%s: blocked handle in partition %0d unit %0d, third beat behind taken %0d cycles after the last force",
+                     what, blocked.part[0], blocked.base[0], behind[2].accept_cycle - last_force_cycle));
+      if (behind[2].accept_cycle < last_force_cycle) begin
+        fail($sformatf("%s: third beat behind the held beat taken before the fourth force", what));
+      end
+      if (blocked.part[0] != singles[0].part[0] || blocked.base[0] != 0) begin
+        fail($sformatf("%s: model places the blocked handle in partition %0d unit %0d", what,
+                       blocked.part[0], blocked.base[0]));
+      end
+      check_place_counts({what, ": drained"});
+      check_counters({what, ": after"});
+      model_alloc = 0;
+      alloc.clear();
+      set_stall_limit(2048);
+    endtask
+
+    // Force complete of a handle whose beats wait behind a beat 0 held with the timer off. The
+    // force does not wait for the beats that the port took after the held beat: the codeblock
+    // drains while the beat is still held, with only the LLRs forwarded ahead of it, and the
+    // forced handle's beats behind it are dropped as unassigned once the held beat is placed.
+    task force_behind_held();
+      tb_uci forced;
+      tb_uci waiting;
+      tb_stream stream;
+      tb_beat held;
+      tb_beat behind[$];
+      longint push_cycle;
+      int taken;
+      string what = "force complete behind a beat 0 held with STALL_LIMIT 0";
+
+      expect_free({what, ", before"});
+      forget_finished();
+      set_stall_limit(0);
+      forced = new(50, 21, 400, 256, 60, 0, 1);
+      waiting = new(51, 22, 160, 128, 30, 0, 0);
+      push_uci(forced);
+      wait_placed(forced);
+
+      stream = new_stream();
+      add_beats(stream, forced, 0, 10, 13);
+      held = make_beat(waiting, 0, 13);
+      held.keep_offered = 1;
+      stream.beats.push_back(held);
+      add_beats(stream, forced, 10, 16, 13);
+      for (int i = 11; i < 17; i++) begin
+        stream.beats[i].kind = BEAT_UNCOUNTED;
+      end
+      add_beats(stream, waiting, 1, waiting.beats(), 13);
+      behind = stream.beats[11:$];
+      streams.push_back(stream);
+      wait_accepted(held, 2000, what);
+      wait_clk(300);
+      taken = taken_behind(behind);
+      note($sformatf("%s: %0d beats of the forced handle taken behind the held beat", what, taken));
+      if (taken == 0 || taken > 2) begin
+        fail($sformatf("%s: %0d beats behind the held beat taken before the force", what, taken));
+      end
+      if (forced.drained[0] != 0) begin
+        fail($sformatf("%s: codeblock drained before the force", what));
+      end
+
+      force_uci(forced);
+      wait_all_drained(2000);
+      wait_released(forced.handle);
+      if (forced.drained[0] != 1) begin
+        fail($sformatf("%s: forced codeblock not drained while the beat is held", what));
+      end
+      if (taken_behind(behind) != taken) begin
+        fail($sformatf("%s: the port went on before the held beat was placed", what));
+      end
+      check_counters({what, ": forced codeblock drained"});
+
+      push_cycle = cycle;
+      push_uci(waiting);
+      wait_placed(waiting);
+      wait_streams_empty(4000);
+      for (int i = 0; i < 6; i++) begin
+        count_drop(2);
+      end
+      wait_all_drained(4000);
+      note($sformatf("%s: third beat behind the held beat taken %0d cycles after the push", what,
+                     behind[2].accept_cycle - push_cycle));
+      if (behind[2].accept_cycle < push_cycle) begin
+        fail($sformatf("%s: third beat behind the held beat taken before its descriptor was pushed",
+                       what));
+      end
+      if (waiting.drained[0] != 1) begin
+        fail($sformatf("%s: the held beat's codeblock not drained", what));
+      end
+      check_counters({what, ": after"});
+      set_stall_limit(2048);
     endtask
 
     task begin_traffic(input int unsigned first_handle, input int count,
@@ -2964,6 +3571,112 @@
       end
     endtask
 
+    // A beat 0 held with the timer off is lost in a core reset and not counted, and the limit is
+    // back at 2,048. A beat waits at the port through the reset, STALL_LIMIT is read in the first
+    // cycle after it, and a beat 0 offered then is dropped by the timer after 2,048 cycles.
+    task held_over_core_reset();
+      tb_stream stream = new_stream();
+      tb_stream after = new_stream();
+      tb_beat held;
+      tb_beat waiting;
+      tb_beat next_held;
+      tb_beat next_behind[$];
+      rdm_stall_timer timer = new(STALL_LIMIT_RESET);
+      logic [31:0] value;
+      string what = "beat 0 held at STALL_LIMIT 0 over a core reset";
+
+      wait_streams_empty(8000);
+      wait_all_drained(8000);
+      set_stall_limit(0);
+      held = stray_beat(33, 3, 0, BEAT_UNCOUNTED, 10);
+      held.keep_offered = 1;
+      stream.beats.push_back(held);
+      for (int unsigned b = 1; b < 4; b++) begin
+        stream.beats.push_back(stray_beat(33, 3, b, BEAT_DROP_UNASSIGNED, 10));
+      end
+      waiting = stream.beats[3];
+      streams.push_back(stream);
+      wait_accepted(held, 100, what);
+      wait_clk(300);
+      if (stream.beats.size() != 1 || waiting.accepted) begin
+        fail($sformatf("%s: %0d beats left at the port before the reset", what, stream.beats.size()));
+      end
+      reg_expect(REG_DROP_TIMER, 32'hffff_ffff, expected_drop[3], {what, ": DROP_TIMER before the reset"});
+
+      fork
+        core_reset();
+        begin
+          wait (rst_n === 1'b0);
+          next_held = stray_beat(34, 4, 0, BEAT_UNCOUNTED, 11);
+          next_held.keep_offered = 1;
+          after.beats.push_back(next_held);
+          for (int unsigned b = 1; b < 4; b++) begin
+            after.beats.push_back(stray_beat(35, 4, b, BEAT_DROP_UNASSIGNED, 11));
+          end
+          next_behind = after.beats[1:$];
+          repeat (4) @(posedge hclk);
+          reg_expect(REG_STALL_LIMIT, 32'hffff_ffff, STALL_LIMIT_RESET, {what, ": STALL_LIMIT in the reset"});
+        end
+      join
+      first_cycle_read(REG_STALL_LIMIT, value);
+      if (value !== STALL_LIMIT_RESET) begin
+        fail($sformatf("%s: STALL_LIMIT reads %0d in the first cycle after the reset", what, value));
+      end
+
+      // The beat that waited through the reset is the first taken after it, from the second
+      // clk edge on, and dropped as unassigned. The next beat 0 is offered only once it is taken,
+      // since the port would otherwise pick either.
+      if (waiting.accepted && waiting.accept_cycle <= core_release_cycle) begin
+        fail($sformatf("%s: the fourth beat was taken before the reset ended", what));
+        return;
+      end
+      wait_accepted(waiting, SWEEP_CYCLES + 100, what);
+      note($sformatf("%s: beat at the port taken at clk edge %0d after rst_n rose", what,
+                     waiting.accept_cycle - core_release_cycle));
+      if (waiting.accept_cycle - core_release_cycle < 2) begin
+        fail($sformatf("%s: beat taken at clk edge %0d after rst_n rose", what,
+                       waiting.accept_cycle - core_release_cycle));
+      end
+      streams.push_back(after);
+      check_resumed(what);
+      wait_accepted(next_held, 100, what);
+      wait_clk(200);
+      reg_expect(REG_DROP_TIMER, 32'hffff_ffff, 0, {what, ": the lost beat not counted"});
+      reg_expect(REG_DROP_UNASSIGNED, 32'hffff_ffff, 1, {what, ": the beat that waited"});
+      wait_streams_empty(4000);
+      check_timer_drop(next_held, next_behind, timer, {what, ": next beat 0"});
+      check_counters({what, ": next beat 0 dropped"});
+    endtask
+
+    // STALL_LIMIT read whose address phase ends at the first hclk edge of a core reset, with the
+    // limit at 0 before it. The agents start an address phase after the next edge.
+    task stall_limit_at_reset_edge();
+      int lead = 5;
+      logic [31:0] value;
+      bit error;
+      wait_streams_empty(8000);
+      set_stall_limit(0);
+      @(posedge hclk);
+      #(DRIVE_DELAY);
+      fork
+        core_reset_after_hclk(lead, real'($urandom_range(5, 90)) / 100.0);
+        begin
+          repeat (lead - 1) @(posedge hclk);
+          #(DRIVE_DELAY);
+          ahb_transfer(0, REG_STALL_LIMIT, '0, 3'b010, 0, 0, value, error);
+        end
+      join
+      if (address_end_edge != core_assert_edge) begin
+        fail($sformatf("STALL_LIMIT read at a core reset: address phase ended at edge %0d of the reset",
+                       address_end_edge - core_assert_edge));
+      end
+      if (error || value !== STALL_LIMIT_RESET) begin
+        fail($sformatf("STALL_LIMIT read ending at the first hclk edge of a core reset answered %s %0d",
+                       choose(error, "ERROR", "OKAY"), value));
+      end
+      expect_core_cleared("STALL_LIMIT read at the first hclk edge of a core reset");
+    endtask
+
     task test_reset_core();
       logic [31:0] value;
       tb_uci background;
@@ -3093,6 +3806,8 @@
       reg_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h3, "IRQ_ENABLE written during a core reset");
       place_counts_over_reset();
       small_round(2, 5);
+      held_over_core_reset();
+      stall_limit_at_reset_edge();
       check_counters("end of the core reset run");
     endtask
 
@@ -3511,7 +4226,10 @@
       reg_write(REG_STALL_LIMIT, 32'hdead_1234);
       wait_command_idle();
       reg_poll(REG_STALL_LIMIT, 32'hffff_ffff, 32'h1234, 64, "STALL_LIMIT keeps bits 15:0");
-      stall_limit = 32'h1234;
+      reg_write(REG_STALL_LIMIT, 32'hffff_0000);
+      wait_command_idle();
+      reg_poll(REG_STALL_LIMIT, 32'hffff_ffff, 32'h0, 64, "STALL_LIMIT of 0 from bits 15:0");
+      stall_limit = 0;
 
       // no transfer and transfers to another slave
       idle_probe(1'b1, 2'b00);

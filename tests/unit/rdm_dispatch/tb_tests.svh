// Tests of the dispatcher bench, included in tb_rdm_dispatch

// mixed sizes, segmented straddles and a surplus-only last beat
task automatic test_basic();
  uci list [$];
  list.push_back(make_uci(1, 3, 20, 0, 12, 1'b0));      // shortening, T = 6
  list.push_back(make_uci(2, 4, 2048, 4, 100, 1'b0));   // repetition at N = 512
  list.push_back(make_uci(3, 5, 101, 2, 40, 1'b1));     // E_r = 50, straddle at lane 2, LLR 100 surplus
  list.push_back(make_uci(4, 6, 97, 1, 20, 1'b1));      // E_r = 48, beat 12 holds only LLR 96
  list.push_back(make_uci(5, 7, 1000, 5, 200, 1'b1));   // puncturing at N = 1,024, straddle at lane 4
  list.push_back(make_uci(6, 8, 8192, 5, 500, 1'b0));   // T = 128
  list.push_back(make_uci(7, 9, 8191, 3, 100, 1'b1));   // E_r = 4,095, straddle at lane 7
  list.push_back(make_uci(8, 10, 16, 0, 16, 1'b0));     // one beat, E below N
  list.push_back(make_uci(9, 11, 16, 0, 7, 1'b0));      // 16 K = 7 E_r, puncturing
  list.push_back(make_uci(11, 12, 32, 0, 20, 1'b0));    // E_r = N, repetition
  list.push_back(make_uci(12, 13, 64, 0, 14, 1'b1));    // segmented, E_r = N, straddle at lane 0
  foreach (list[i]) describe(list[i]);
  foreach (list[i]) wait_placed(list[i]);
  check_counts();
  stream(list);
  finish_all(list);
  check_counters(0, 0, 0, 0);
  check_counts();
  if (markers_taken != 0 || markers_ignored != 0) fail("force markers without a command");
endtask

// every drop that needs no waiting
task automatic test_drops();
  uci u;
  u = make_uci(10, 2, 64, 1, 20, 1'b0);
  describe(u);
  wait_placed(u);
  send_raw(2, 50, 3);                 // unassigned, index 3
  send_raw(3, 10, 0);                 // wrong slot
  send_next(u);                       // beat 0
  send_raw(2, 10, 2);                 // index 2 before 1
  send_next(u);                       // beat 1
  repeat (6) send_next(u);            // beats 2 to 7
  send_raw(2, 10, 8);                 // past the last beat
  send_raw(2, 10, 7);                 // repeated last beat
  wait_sent();
  wait_released(u);
  send_raw(2, 10, 3);                 // handle released
  wait_sent();
  finish_all('{u});
  check_counters(1, 3, 2, 0);
  command(2, 0, 0);
  check_counters(0, 0, 0, 0);
  if (cmd_done) fail("cmd_done longer than one cycle");
endtask

// held beat 0: timer drop, placement while held, new limit while held
task automatic test_hold();
  uci     u;
  uci     v;
  longint start;
  longint dropped;
  v = make_uci(21, 1, 40, 0, 10, 1'b0);
  describe(v);
  wait_placed(v);

  command(3, 0, 40);
  if (stall_limit != 16'd40) fail("stall limit not loaded");
  start = cycle;
  send_raw(1, 20, 0);                 // handle 20 never described
  repeat (5) send_next(v);            // wait behind the held beat
  while (drop_timer == 0 && cycle - start < 500) @(posedge clk);
  dropped = cycle;
  if (dropped - start < 40 || dropped - start > 52) begin
    fail($sformatf("held beat dropped after %0d cycles with a limit of 40", dropped - start));
  end
  if (!ready_seen_low) fail("ing_ready stayed high behind a held beat");
  wait_sent();
  finish_all('{v});

  // placed while held, on a handle whose last UCI left a beat index behind
  command(3, 0, 2000);
  u = make_uci(21, 4, 200, 2, 30, 1'b0);
  current[21] = u;
  send_next(u);
  wait_cycles(100);
  if (u.completed != 0 || placed[21]) fail("handle 21 placed without a descriptor");
  desc_queue.push_back(u.descriptor());
  wait_placed(u);
  while (u.sent < u.beats) send_next(u);
  wait_sent();
  finish_all('{u});

  // limit lowered while a beat is held
  start = cycle;
  send_raw(1, 23, 0);
  wait_cycles(30);
  command(3, 0, 10);
  while (drop_timer < 2 && cycle - start < 500) @(posedge clk);
  if (cycle - start > 45) fail($sformatf("new limit not applied, drop after %0d cycles", cycle - start));

  // limit of zero drops at once
  command(3, 0, 0);
  start = cycle;
  send_raw(1, 24, 0);
  while (drop_timer < 3 && cycle - start < 100) @(posedge clk);
  if (cycle - start > 12) fail($sformatf("limit 0: drop after %0d cycles", cycle - start));
  check_counters(0, 0, 0, 3);
endtask

// force complete: markers with the generation, later beats dropped, release
task automatic test_force();
  uci u;
  uci w;
  uci x;
  int markers_before;

  // neither codeblock complete
  u = make_uci(30, 6, 400, 3, 60, 1'b1);
  describe(u);
  wait_placed(u);
  repeat (10) send_next(u);
  wait_sent();
  wait_cycles(60);
  u.forced = 1'b1;
  command(1, 30, 0);
  if (markers_taken != 0) fail("marker ahead of its command");
  for (int i = 10; i < 15; i++) send_raw(6, 30, i);
  send_raw(6, 30, 0);
  wait_sent();
  wait_released(u);
  if (u.completed != 2) fail($sformatf("forced UCI: %0d codeblocks completed", u.completed));
  if (markers_taken != 2) fail($sformatf("%0d markers taken, expected 2", markers_taken));

  // codeblock 0 complete, marker for codeblock 1 only
  w = make_uci(31, 7, 128, 3, 30, 1'b1);
  describe(w);
  wait_placed(w);
  repeat (8) send_next(w);
  wait_sent();
  while (w.completed < 1) @(posedge clk);
  wait_cycles(20);
  markers_before = markers_taken;
  w.forced = 1'b1;
  command(1, 31, 0);
  wait_released(w);
  if (markers_taken != markers_before + 1) fail("marker for a completed codeblock");

  // command for a handle not assigned
  command(1, 40, 0);

  // force right behind a stream of beats
  x = make_uci(32, 8, 2048, 4, 100, 1'b0);
  describe(x);
  wait_placed(x);
  repeat (40) send_next(x);
  wait_sent();
  x.forced = 1'b1;
  command(1, 32, 0);
  wait_released(x);
  if (x.completed != 1) fail("forced UCI 32 did not complete");
  if (markers_ignored != 0) fail($sformatf("%0d markers ignored", markers_ignored));
  check_counters(0, 0, 6, 0);
endtask

// descriptors wait at the head while their handle is in use
task automatic test_release();
  uci u;
  uci again;
  uci other;
  u     = make_uci(5, 1, 64, 1, 20, 1'b0);
  again = make_uci(5, 2, 100, 2, 30, 1'b1);
  other = make_uci(6, 3, 64, 1, 20, 1'b0);
  describe(u);
  desc_queue.push_back(again.descriptor());
  desc_queue.push_back(other.descriptor());
  wait_placed(u);
  wait_cycles(200);
  if (placed[6]) fail("descriptor behind a waiting head was placed");
  repeat (7) send_next(u);
  wait_sent();
  wait_cycles(100);
  if (!placed[5] || placed[6]) fail("handle released before its last beat");
  send_next(u);
  wait_sent();
  wait_released(u);
  if (u.completed != 1) fail("handle 5 released before completing");
  current[5] = again;
  current[6] = other;
  wait_placed(again);
  wait_placed(other);
  stream('{again, other});
  finish_all('{again, other});
  check_counters(0, 0, 0, 0);
endtask

// placement rule and counts over mixed sizes, a full block and a split placement
task automatic test_alloc();
  uci pairs [$];
  uci singles [$];
  uci big;
  uci late;
  uci fours [$];
  int free_groups;

  // pairs from the top, single units from the bottom
  for (int h = 0; h < 32; h++) pairs.push_back(make_uci(h, 0, 600, 4, 100, 1'b0));
  for (int h = 32; h < 64; h++) singles.push_back(make_uci(h, 0, 64, h % 4, 20, 1'b0));
  foreach (pairs[i]) describe(pairs[i]);
  foreach (singles[i]) describe(singles[i]);
  foreach (pairs[i]) wait_placed(pairs[i]);
  foreach (singles[i]) wait_placed(singles[i]);
  check_counts();

  stream(pairs);
  finish_all(pairs);
  check_counts();
  big  = make_uci(0, 1, 4000, 5, 800, 1'b1);
  late = make_uci(1, 1, 64, 0, 20, 1'b0);
  describe(big);
  describe(late);
  wait_placed(big);
  wait_placed(late);
  check_counts();

  // groups of four until none is left, the last one waits for freed units
  free_groups = 0;
  for (int p = 0; p < 4; p++) free_groups += int'(place_fours[p]);
  for (int i = 0; i <= free_groups; i++) begin
    fours.push_back(make_uci(2 + i, 2, 1024, 5, 300, 1'b0));
    describe(fours[i]);
  end
  for (int i = 0; i < free_groups; i++) wait_placed(fours[i]);
  wait_cycles(100);
  if (placed[2 + free_groups]) fail("group of four placed with no free group");
  check_counts();
  stream(singles);
  finish_all(singles);
  wait_placed(fours[free_groups]);
  check_counts();
  stream(fours);
  finish_all(fours);
  stream('{big, late});
  finish_all('{big, late});
  check_counts();

  // a segmented UCI whose first codeblock fits while the second waits
  begin
    uci hold [$];
    uci split;
    int loads_before;
    for (int h = 10; h < 41; h++) begin
      hold.push_back(make_uci(h, 3, 1024, 5, 300, 1'b0));
      describe(hold[hold.size() - 1]);
    end
    foreach (hold[i]) wait_placed(hold[i]);
    check_counts();
    loads_before = loads.size();
    split = make_uci(50, 3, 2048, 5, 300, 1'b1);
    describe(split);
    wait_cycles(100);
    if (placed[50]) fail("split UCI placed without room for its second codeblock");
    if (loads.size() != loads_before + 1) fail("first codeblock of the split UCI not loaded alone");
    stream('{hold[0]});
    finish_all('{hold[0]});
    wait_placed(split);
    hold.delete(0);
    hold.push_back(split);
    stream(hold);
    finish_all(hold);
  end
  check_counts();
  check_counters(0, 0, 0, 0);
endtask

// 64 interleaved codeblocks of N = 512, E = 2,048
task automatic test_workload();
  uci     list [$];
  real    rate;
  for (int h = 0; h < 64; h++) begin
    list.push_back(make_uci(h, h % 32, 2048, 4, 200, 1'b0));
  end
  foreach (list[i]) describe(list[i]);
  foreach (list[i]) wait_placed(list[i], 20000);
  beats_taken = 0;
  first_taken = -1;
  stream(list);
  rate = 8.0 * real'(beats_taken) / real'(last_taken - first_taken + 1);
  $display("FIGURE dispatch_llr_per_cycle %0.3f (%0d beats in %0d cycles)", rate, beats_taken,
           last_taken - first_taken + 1);
  if (rate < 6.5) fail($sformatf("sustained rate %0.3f LLRs a cycle, below 6.5", rate));
  finish_all(list, 20000);
  check_counters(0, 0, 0, 0);
endtask

// random legal traffic with back-pressure
task automatic test_random();
  for (int round = 0; round < 6; round++) begin
    uci list [$];
    int units;
    units = 0;
    beat_period  = 2 + int'($urandom_range(3));
    idle_percent = int'($urandom_range(30));
    free_delay   = 2 + int'($urandom_range(30));
    for (int h = 0; h < 64 && units < 100; h++) begin
      if ($urandom_range(2) != 0) begin
        int n;
        bit seg;
        int e;
        n   = int'($urandom_range(5));
        seg = $urandom_range(1) == 1;
        e   = seg ? 32 + int'($urandom_range(3000)) : 16 + int'($urandom_range(3000));
        units += (seg ? 2 : 1) * (n <= 3 ? 1 : (n == 4 ? 2 : 4));
        list.push_back(make_uci(h, int'($urandom_range(31)), e, n, 1 + int'($urandom_range(31 << n)), seg));
      end
    end
    foreach (list[i]) describe(list[i]);
    foreach (list[i]) wait_placed(list[i], 20000);
    check_counts();
    stream(list);
    finish_all(list, 20000);
  end
  check_counts();
  check_counters(0, 0, 0, 0);
endtask

// a held beat 0 waits for a descriptor stuck behind a handle in use; a force frees both
task automatic test_recover();
  uci y;
  uci again;
  uci x;
  y     = make_uci(40, 5, 160, 1, 30, 1'b0);
  again = make_uci(40, 6, 64, 1, 20, 1'b0);
  x     = make_uci(41, 7, 96, 2, 30, 1'b1);
  describe(y);
  wait_placed(y);
  repeat (10) send_next(y);
  wait_sent();
  wait_cycles(50);
  desc_queue.push_back(again.descriptor());
  current[41] = x;
  desc_queue.push_back(x.descriptor());
  send_next(x);                                  // held, its descriptor is behind the head
  for (int i = 10; i < 13; i++) send_raw(5, 40, i);
  wait_cycles(100);
  if (placed[41] || drop_timer != 0) fail("held beat did not wait");
  y.forced = 1'b1;
  command(1, 40, 0);
  wait_released(y);
  current[40] = again;
  wait_placed(again);
  wait_placed(x);
  while (x.sent < x.beats) send_next(x);
  while (again.sent < again.beats) send_next(again);
  wait_sent();
  finish_all('{y, again, x});
  // Beats 10 and 11 of 40 were taken before the force, so they are dropped as unassigned although
  // its next descriptor (slot 6) is placed by the time they reach the checks. Beat 12 waited at
  // the port, so it is taken after the force and fails the slot check of the new descriptor.
  check_counters(1, 0, 2, 0);
endtask

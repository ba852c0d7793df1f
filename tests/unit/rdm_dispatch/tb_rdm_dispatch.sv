// Unit bench of rdm_ingest and rdm_dispatch with four stand-in partitions.
// Select a test with +test=NAME: basic, drops, hold, force, recover, alloc, release, workload,
// random.
module tb_rdm_dispatch;

  import tb_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ingest port
  logic        ing_valid = 1'b0;
  logic [47:0] ing_llr = '0;
  logic [21:0] ing_tag = '0;
  logic        ing_ready;

  logic        beat_valid;
  logic [47:0] beat_llr;
  logic [21:0] beat_tag;
  logic        beat_ready;

  // descriptor queue and command channel
  logic        desc_fifo_valid;
  logic [63:0] desc_fifo_data;
  logic        desc_fifo_pop;
  logic        cmd_valid = 1'b0;
  logic [1:0]  cmd_opcode = '0;
  logic [5:0]  cmd_handle = '0;
  logic [15:0] cmd_value = '0;
  logic        cmd_done;

  // partitions
  logic [3:0]       part_beat_valid;
  logic [3:0][47:0] part_beat_llr;
  logic [3:0][4:0]  part_beat_ctx;
  logic [3:0][2:0]  part_beat_lane;
  logic [3:0]       part_beat_force;
  logic [3:0]       part_beat_gen;
  logic [3:0]       part_beat_credit;
  logic [3:0]       part_desc_valid;
  logic [4:0]       part_desc_ctx;
  logic [45:0]      part_desc_data;
  logic [3:0]       part_done_valid;
  logic [3:0][4:0]  part_done_ctx;
  logic [3:0]       part_free_valid;
  logic [3:0][4:0]  part_free_ctx;
  logic [3:0][4:0]  tag_ctx;
  logic [3:0][5:0]  tag_handle;
  logic [3:0]       tag_segment;
  logic [1:0]       left_valid;
  logic [1:0][5:0]  left_handle;
  logic [1:0]       left_segment;
  logic             beat_stale;
  logic             skid_full;
  logic             purge_valid;
  logic [5:0]       purge_handle;
  logic [63:0]      handle_forced;
  logic [63:0]      handle_taken;
  logic             beat_excess;

  // status
  logic [15:0]      drop_slot;
  logic [15:0]      drop_index;
  logic [15:0]      drop_unassigned;
  logic [15:0]      drop_timer;
  logic [3:0]       error_flags;
  logic [15:0]      stall_limit;
  logic [3:0][5:0]  place_ones;
  logic [3:0][4:0]  place_twos;
  logic [3:0][3:0]  place_fours;
  logic [63:0]      placed;

  int beat_period = 2;
  int free_delay  = 10;

  rdm_ingest u_ingest (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n_async (rst_n),
    .ing_valid        (ing_valid),
    .ing_llr          (ing_llr),
    .ing_tag          (ing_tag),
    .ing_ready        (ing_ready),
    .beat_valid       (beat_valid),
    .beat_llr         (beat_llr),
    .beat_tag         (beat_tag),
    .beat_stale       (beat_stale),
    .beat_excess      (beat_excess),
    .beat_ready       (beat_ready),
    .skid_full        (skid_full),
    .purge_valid      (purge_valid),
    .purge_handle     (purge_handle),
    .handle_forced    (handle_forced),
    .handle_taken     (handle_taken)
  );

  rdm_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .beat_valid       (beat_valid),
    .beat_llr         (beat_llr),
    .beat_tag         (beat_tag),
    .beat_stale       (beat_stale),
    .beat_excess      (beat_excess),
    .skid_full        (skid_full),
    .purge_valid      (purge_valid),
    .purge_handle     (purge_handle),
    .handle_forced    (handle_forced),
    .handle_taken     (handle_taken),
    .beat_ready       (beat_ready),
    .fabric_rst_n     (rst_n),
    .desc_fifo_valid  (desc_fifo_valid),
    .desc_fifo_data   (desc_fifo_data[39:0]),
    .desc_fifo_pop    (desc_fifo_pop),
    .cmd_valid        (cmd_valid),
    .cmd_opcode       (cmd_opcode),
    .cmd_handle       (cmd_handle),
    .cmd_value        (cmd_value),
    .cmd_done         (cmd_done),
    .part_beat_valid  (part_beat_valid),
    .part_beat_llr    (part_beat_llr),
    .part_beat_ctx    (part_beat_ctx),
    .part_beat_lane   (part_beat_lane),
    .part_beat_force  (part_beat_force),
    .part_beat_gen    (part_beat_gen),
    .part_beat_credit (part_beat_credit),
    .part_desc_valid  (part_desc_valid),
    .part_desc_ctx    (part_desc_ctx),
    .part_desc_data   (part_desc_data),
    .part_done_valid  (part_done_valid),
    .part_done_ctx    (part_done_ctx),
    .part_free_valid  (part_free_valid),
    .part_free_ctx    (part_free_ctx),
    .left_valid       (left_valid),
    .left_handle      (left_handle),
    .left_segment     (left_segment),
    .tag_ctx          (tag_ctx),
    .tag_handle       (tag_handle),
    .tag_segment      (tag_segment),
    .drop_slot        (drop_slot),
    .drop_index       (drop_index),
    .drop_unassigned  (drop_unassigned),
    .drop_timer       (drop_timer),
    .error_flags      (error_flags),
    .stall_limit      (stall_limit),
    .place_ones       (place_ones),
    .place_twos       (place_twos),
    .place_fours      (place_fours),
    .placed           (placed)
  );

  for (genvar p = 0; p < 4; p++) begin : g_part
    tb_partition #(.ID(p)) u_part (
      .clk         (clk),
      .rst_n       (rst_n),
      .beat_period (beat_period),
      .free_delay  (free_delay),
      .beat_valid  (part_beat_valid[p]),
      .beat_llr    (part_beat_llr[p]),
      .beat_ctx    (part_beat_ctx[p]),
      .beat_lane   (part_beat_lane[p]),
      .beat_force  (part_beat_force[p]),
      .beat_gen    (part_beat_gen[p]),
      .beat_credit (part_beat_credit[p]),
      .desc_valid  (part_desc_valid[p]),
      .desc_ctx    (part_desc_ctx),
      .desc_data   (part_desc_data),
      .done_valid  (part_done_valid[p]),
      .done_ctx    (part_done_ctx[p]),
      .free_valid  (part_free_valid[p]),
      .free_ctx    (part_free_ctx[p]),
      .tag_ctx     (tag_ctx[p]),
      .tag_handle  (tag_handle[p]),
      .tag_segment (tag_segment[p])
    );
  end

  // stand-in decoder ports: the last word of a freed codeblock is taken a few cycles later, at
  // most two a cycle
  always @(posedge clk) begin
    left_valid <= '0;
    if (!rst_n) begin
      words_left.delete();
    end else begin
      for (int n = 0; n < 2; n++) begin
        if (words_left.size() > 0 && $urandom_range(3) == 0) begin
          int word;
          word = words_left.pop_front();
          left_valid[n]   <= 1'b1;
          left_handle[n]  <= 6'(word / 2);
          left_segment[n] <= 1'(word % 2);
        end
      end
    end
  end

  // no unknown control output after reset (four-state runs)
  always @(posedge clk) begin
    if (rst_n && $isunknown({ing_ready, beat_ready, desc_fifo_pop, cmd_done, part_beat_valid,
                            part_desc_valid, placed, error_flags, stall_limit, drop_slot, drop_index,
                            drop_unassigned, drop_timer, place_ones, place_twos, place_fours})) begin
      fail("unknown control output after reset");
    end
  end

  // ---------------------------------------------------------------- UCIs
  class uci;
    int handle;
    int slot;
    int e_total;
    int n_code;
    int k_bits;
    bit segmented;
    int llr[];
    int beats;
    int sent;        // beats queued for sending
    int accepted;    // beats the dispatcher is expected to forward or take
    int completed;
    bit forced;

    function new(int handle, int slot, int e_total, int n_code, int k_bits, bit segmented);
      this.handle    = handle;
      this.slot      = slot;
      this.e_total   = e_total;
      this.n_code    = n_code;
      this.k_bits    = k_bits;
      this.segmented = segmented;
      this.beats     = (e_total + 7) / 8;
      llr = new[beats * 8];
      foreach (llr[i]) llr[i] = int'($urandom_range(63)) - 32;
    endfunction

    function int e_part();
      return segmented ? e_total / 2 : e_total;
    endfunction

    function int codeblocks();
      return segmented ? 2 : 1;
    endfunction

    function logic [63:0] descriptor();
      logic [63:0] d;
      d        = '0;
      d[5:0]   = 6'(handle);
      d[10:6]  = 5'(slot);
      d[24:11] = 14'(e_total);
      d[27:25] = 3'(n_code);
      d[38:28] = 11'(k_bits);
      d[39]    = segmented;
      return d;
    endfunction
  endclass

  function automatic uci make_uci(int handle, int slot, int e_total, int n_code, int k_bits, bit segmented);
    uci u;
    u = new(handle, slot, e_total, n_code, k_bits, segmented);
    return u;
  endfunction

  uci current [64];
  uci finished [$];

  // ---------------------------------------------------------------- descriptor queue
  logic [63:0] desc_queue [$];

  assign desc_fifo_valid = desc_queue.size() > 0;
  assign desc_fifo_data  = desc_queue.size() > 0 ? desc_queue[0] : '0;

  always @(posedge clk) begin
    if (desc_fifo_pop) begin
      if (desc_queue.size() == 0) begin
        fail("descriptor pop from an empty queue");
      end else begin
        void'(desc_queue.pop_front());
      end
    end
  end

  // ---------------------------------------------------------------- ingest driver
  typedef struct packed {
    logic [21:0] tag;
    logic [47:0] llr;
  } beat_t;

  beat_t  send_queue [$];
  int     idle_percent = 0;
  longint beats_taken = 0;
  longint first_taken = -1;
  longint last_taken = 0;
  bit     ready_seen_low = 1'b0;

  always @(posedge clk) begin
    if (ing_valid && ing_ready) begin
      void'(send_queue.pop_front());
      beats_taken++;
      if (first_taken < 0) first_taken = cycle;
      last_taken = cycle;
    end
    if (ing_valid && !ing_ready) begin
      ready_seen_low = 1'b1;
    end
    if (send_queue.size() > 0 && (ing_valid && !ing_ready || int'($urandom_range(99)) >= idle_percent)) begin
      ing_valid <= 1'b1;
      ing_tag   <= send_queue[0].tag;
      ing_llr   <= send_queue[0].llr;
    end else begin
      ing_valid <= 1'b0;
    end
  end

  function automatic beat_t make_beat(uci u, int index, int slot);
    beat_t b;
    b.tag = {5'(slot), 6'(u.handle), 11'(index)};
    for (int lane = 0; lane < 8; lane++) begin
      b.llr[6*lane +: 6] = 6'(u.llr[8*index + lane]);
    end
    return b;
  endfunction

  // queue the UCI's next beat, expected to be taken
  task automatic send_next(uci u);
    send_queue.push_back(make_beat(u, u.sent, u.slot));
    u.sent++;
    u.accepted = u.sent;
  endtask

  // queue a beat with any tag, outside the UCI's own order
  task automatic send_raw(int slot, int handle, int index);
    beat_t b;
    b.tag = {5'(slot), 6'(handle), 11'(index)};
    b.llr = {$urandom, $urandom};
    send_queue.push_back(b);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || ing_valid) @(posedge clk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // ---------------------------------------------------------------- commands
  task automatic command(int opcode, int handle, int value);
    @(posedge clk);
    cmd_valid  <= 1'b1;
    cmd_opcode <= 2'(opcode);
    cmd_handle <= 6'(handle);
    cmd_value  <= 16'(value);
    @(posedge clk);
    while (!cmd_done) @(posedge clk);
    cmd_valid <= 1'b0;
    @(posedge clk);
  endtask

  // ---------------------------------------------------------------- reference
  function automatic int rows_for(int e_part);
    int t;
    t = 0;
    while (t * (t + 1) / 2 < e_part) t++;
    return t;
  endfunction

  function automatic int mode_for(int e_part, int n_code, int k_bits);
    if (e_part >= (32 << n_code)) return 0;
    if (16 * k_bits <= 7 * e_part) return 1;
    return 2;
  endfunction

  load last_load [4][32];
  int  loads_seen = 0;

  always @(posedge clk) begin
    while (loads_seen < loads.size()) begin
      last_load[loads[loads_seen].part][loads[loads_seen].ctx] = loads[loads_seen];
      loads_seen++;
    end
  end

  // check every completed codeblock against its UCI
  int completions_seen = 0;

  always @(posedge clk) begin
    while (completions_seen < completions.size()) begin
      completion r;
      uci        u;
      load       l;
      int        first;
      r = completions[completions_seen];
      completions_seen++;
      u = current[r.handle];
      l = last_load[r.part][r.ctx];
      if (u == null) begin
        fail($sformatf("completion for handle %0d with no UCI", r.handle));
        continue;
      end
      if (r.segment != 0 && !u.segmented) begin
        fail($sformatf("handle %0d: segment 1 of a UCI that is not segmented", r.handle));
      end
      if (l.e_part != u.e_part() || l.n_code != u.n_code || l.rows != rows_for(u.e_part())
          || l.mode != mode_for(u.e_part(), u.n_code, u.k_bits)) begin
        fail($sformatf("handle %0d: descriptor E_r %0d n %0d T %0d mode %0d, expected %0d %0d %0d %0d",
                       r.handle, l.e_part, l.n_code, l.rows, l.mode, u.e_part(), u.n_code,
                       rows_for(u.e_part()), mode_for(u.e_part(), u.n_code, u.k_bits)));
      end
      first = r.segment * u.e_part();
      begin
        int expected;
        expected = u.e_part();
        if (r.forced) begin
          // LLRs of the beats accepted before the force
          expected = 8 * u.accepted - first;
          if (expected > u.e_part()) expected = u.e_part();
          if (expected < 0) expected = 0;
          if (!u.forced) fail($sformatf("handle %0d: codeblock forced without a command", r.handle));
        end
        if (r.llrs.size() != expected) begin
          fail($sformatf("handle %0d segment %0d: %0d LLRs, expected %0d",
                         r.handle, r.segment, r.llrs.size(), expected));
        end
      end
      foreach (r.llrs[i]) begin
        if (r.llrs[i] != u.llr[first + i]) begin
          fail($sformatf("handle %0d segment %0d: LLR %0d is %0d, expected %0d",
                         r.handle, r.segment, i, r.llrs[i], u.llr[first + i]));
          break;
        end
      end
      u.completed++;
    end
  end

  // ---------------------------------------------------------------- helpers
  task automatic reset_core();
    rst_n <= 1'b0;
    wait_cycles(32);
    rst_n <= 1'b1;
    @(posedge clk);
  endtask

  task automatic describe(uci u);
    current[u.handle] = u;
    desc_queue.push_back(u.descriptor());
  endtask

  task automatic wait_placed(uci u, int limit = 2000);
    int waited;
    waited = 0;
    while (!placed[u.handle]) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("handle %0d not placed after %0d cycles", u.handle, limit));
        return;
      end
    end
  endtask

  task automatic wait_released(uci u, int limit = 3000);
    int waited;
    waited = 0;
    while (placed[u.handle]) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("handle %0d not released after %0d cycles", u.handle, limit));
        return;
      end
    end
  endtask

  task automatic check_counters(int slot_drops, int index_drops, int unassigned_drops, int timer_drops);
    wait_cycles(4);
    if (int'(drop_slot) != slot_drops || int'(drop_index) != index_drops
        || int'(drop_unassigned) != unassigned_drops || int'(drop_timer) != timer_drops) begin
      fail($sformatf("drops slot %0d index %0d unassigned %0d timer %0d, expected %0d %0d %0d %0d",
                     drop_slot, drop_index, drop_unassigned, drop_timer,
                     slot_drops, index_drops, unassigned_drops, timer_drops));
    end
    if (error_flags != {timer_drops != 0, unassigned_drops != 0, index_drops != 0, slot_drops != 0}) begin
      fail($sformatf("error flags %b", error_flags));
    end
  endtask

  // placement counts against the stand-ins' free maps
  task automatic check_counts();
    wait_cycles(4);
    for (int p = 0; p < 4; p++) begin
      int ones;
      int twos;
      int fours;
      ones  = $countones(free_map[p]);
      twos  = 0;
      fours = 0;
      for (int i = 0; i < 16; i++) twos += (free_map[p][2*i +: 2] == 2'b11);
      for (int i = 0; i < 8; i++) fours += (free_map[p][4*i +: 4] == 4'hF);
      if (int'(place_ones[p]) != ones || int'(place_twos[p]) != twos || int'(place_fours[p]) != fours) begin
        fail($sformatf("partition %0d counts %0d/%0d/%0d, expected %0d/%0d/%0d", p,
                       place_ones[p], place_twos[p], place_fours[p], ones, twos, fours));
      end
    end
  endtask

  // send all beats of the UCIs, interleaved at random
  task automatic stream(uci list [$]);
    uci open [$];
    open = list;
    while (open.size() > 0) begin
      int pick;
      pick = int'($urandom_range(open.size() - 1));
      send_next(open[pick]);
      if (open[pick].sent == open[pick].beats) open.delete(pick);
      while (send_queue.size() > 8) @(posedge clk);
    end
    wait_sent();
  endtask

  task automatic finish_all(uci list [$], int limit = 5000);
    foreach (list[i]) wait_released(list[i], limit);
    foreach (list[i]) begin
      if (list[i].completed != list[i].codeblocks()) begin
        fail($sformatf("handle %0d: %0d codeblocks completed", list[i].handle, list[i].completed));
      end
    end
  endtask

  `include "tb_tests.svh"

  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) name = "basic";
    reset_core();
    wait_cycles(30);
    case (name)
      "basic":    test_basic();
      "drops":    test_drops();
      "hold":     test_hold();
      "force":    test_force();
      "alloc":    test_alloc();
      "release":  test_release();
      "workload": test_workload();
      "random":   test_random();
      "recover":  test_recover();
      default:    fail({"unknown test ", name});
    endcase
    wait_cycles(20);
    if (errors == 0) begin
      $display("PASS %s", name);
    end else begin
      $display("FAIL %s: %0d errors", name, errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    fail("time-out");
    $display("FAIL time-out");
    $finish;
  end

endmodule

`timescale 1ns/1ps

// Top-level testbench of rdm_top, every decoder word checked against the reference model
module rdm_tb;
  import rdm_model_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_STATUS          = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h00c;
  localparam logic [11:0] REG_STALL_LIMIT     = 12'h010;
  localparam logic [11:0] REG_CMD             = 12'h014;
  localparam logic [11:0] REG_DESC_LO         = 12'h018;
  localparam logic [11:0] REG_DESC_HI         = 12'h01c;
  localparam logic [11:0] REG_PLACE_COUNT0    = 12'h020;
  localparam logic [11:0] REG_DROP_SLOT       = 12'h030;
  localparam logic [11:0] REG_DROP_INDEX      = 12'h034;
  localparam logic [11:0] REG_DROP_UNASSIGNED = 12'h038;
  localparam logic [11:0] REG_DROP_TIMER      = 12'h03c;
  localparam logic [11:0] REG_DRAIN_LATENCY   = 12'h040;
  localparam logic [11:0] REG_PLACED_LO       = 12'h044;
  localparam logic [11:0] REG_PLACED_HI       = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h5244_4d02;
  localparam logic [31:0] PLACE_COUNT_EMPTY = 32'h0008_1020;
  localparam logic [31:0] PLACE_COUNT_MASK = 32'h000f_1f3f;
  localparam int unsigned STALL_LIMIT_RESET = 2048;
  localparam int unsigned OP_FORCE = 1;
  localparam int unsigned OP_CLEAR = 2;

  localparam real HCLK_PERIOD = 2.5;
  // Inputs change this long after the edge that samples them, so no input moves at a clock edge
  localparam real DRIVE_DELAY = 0.1;
  localparam int CORE_RESET_CYCLES = 32;
  // 8 hclk cycles and 32 clk cycles, whichever is longer, in whole hclk cycles
  localparam int FABRIC_RESET_CYCLES = 13;
  localparam int SWEEP_CYCLES = 128;

  // Ports
  logic        clk;
  logic        hclk;
  // Both resets fall just after time 0 (power_on), ahead of any clock edge. A falling edge, not a
  // low start, is what clears the registers with an asynchronous reset at once, so that no design
  // assertion is judged from a random start state.
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        ing_valid;
  logic        ing_ready;
  logic [47:0] ing_llr;
  logic [21:0] ing_tag;
  logic        dec0_valid;
  logic        dec0_ready;
  logic [63:0] dec0_data;
  logic [7:0]  dec0_tag;
  logic        dec1_valid;
  logic        dec1_ready;
  logic [63:0] dec1_data;
  logic [7:0]  dec1_tag;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // one slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  rdm_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_llr       (ing_llr),
    .ing_tag       (ing_tag),
    .dec0_valid    (dec0_valid),
    .dec0_ready    (dec0_ready),
    .dec0_data     (dec0_data),
    .dec0_tag      (dec0_tag),
    .dec1_valid    (dec1_valid),
    .dec1_ready    (dec1_ready),
    .dec1_data     (dec1_data),
    .dec1_tag      (dec1_tag),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  longint cycle = 0;
  real clk_period = 0.941;
  bit armed = 0;
  bit finishing = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 300) begin
      $display("%0.3f ns ERROR test=%s %s", $realtime, test_name, message);
    end
  endfunction

  // A ternary of string literals pads the shorter one, so texts are chosen as strings
  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns test=%s %s", $realtime, test_name, message);
  endfunction

  // UCIs, beats and streams

  typedef enum int {
    BEAT_FORWARD,
    BEAT_SURPLUS,
    BEAT_DROP_SLOT,
    BEAT_DROP_INDEX,
    BEAT_DROP_UNASSIGNED,
    BEAT_DROP_TIMER,
    // taken and counted nowhere; the test counts the drop, if any, once it is seen
    BEAT_UNCOUNTED
  } beat_kind_t;

  class tb_uci;
    int unsigned handle;
    int unsigned slot;
    int unsigned e_total;
    int unsigned n;
    int unsigned k_bits;
    bit seg;
    int unsigned e_r;
    int unsigned blocks;
    int llr[];
    rdm_codeblock block[2];
    int drained[2];
    bit draining[2];
    int drain_port[2];
    int unsigned part[2];
    int unsigned base[2];
    bit pushed;
    bit placed;
    bit forced;
    bit dead;
    bit started;
    int force_after;
    int unsigned beats_taken;
    longint last_beat_cycle;

    function new(int unsigned handle, int unsigned slot, int unsigned e_total, int unsigned n,
                 int unsigned k_bits, bit seg, int style);
      this.handle = handle;
      this.slot = slot;
      this.e_total = e_total;
      this.n = n;
      this.k_bits = k_bits;
      this.seg = seg;
      e_r = codeblock_e_r(e_total, seg);
      blocks = seg ? 2 : 1;
      block[0] = new(e_r, n, k_bits, handle, 0);
      if (seg) begin
        block[1] = new(e_r, n, k_bits, handle, 1);
      end
      drained[0] = 0;
      drained[1] = 0;
      draining[0] = 0;
      draining[1] = 0;
      drain_port[0] = -1;
      drain_port[1] = -1;
      force_after = -1;
      llr = new[e_total];
      foreach (llr[i]) begin
        llr[i] = pick_llr(style);
      end
    endfunction

    // style 1 favours the extremes, so that sums clamp and the order of updates shows
    static function int pick_llr(int style);
      int roll;
      if (style == 1) begin
        roll = $urandom_range(0, 9);
        if (roll < 4) begin
          return 31;
        end
        if (roll < 8) begin
          return -32;
        end
      end
      return int'($urandom_range(0, 63)) - 32;
    endfunction

    function int unsigned beats();
      return beat_count(e_total);
    endfunction

    function bit [47:0] beat_llr(int unsigned b);
      bit [47:0] data;
      for (int unsigned lane = 0; lane < 8; lane++) begin
        int unsigned index = 8 * b + lane;
        int value = index < e_total ? llr[index] : int'($urandom_range(0, 63));
        data[6 * lane +: 6] = value[5:0];
      end
      return data;
    endfunction

    function bit surplus_only(int unsigned b);
      return seg && 8 * b >= 2 * e_r;
    endfunction

    function int unsigned llrs_in_beat(int unsigned b);
      return e_total - 8 * b >= 8 ? 8 : e_total - 8 * b;
    endfunction

    function void take_beat(int unsigned b);
      for (int unsigned lane = 0; lane < 8; lane++) begin
        int unsigned index = 8 * b + lane;
        if (index < e_r) begin
          block[0].add(llr[index]);
        end else if (seg && index < 2 * e_r) begin
          block[1].add(llr[index]);
        end
      end
      beats_taken++;
    endfunction

    function bit may_drain(int unsigned s);
      return block[s].full() || forced;
    endfunction

    function bit complete(int unsigned s);
      return block[s].full();
    endfunction

    function int unsigned outstanding();
      int unsigned count = 0;
      if (dead) begin
        return 0;
      end
      for (int unsigned s = 0; s < blocks; s++) begin
        if (drained[s] == 0 && may_drain(s)) begin
          count++;
        end
      end
      return count;
    endfunction

    function bit finished();
      for (int unsigned s = 0; s < blocks; s++) begin
        if (drained[s] == 0) begin
          return 0;
        end
      end
      return forced || beats_taken == beats();
    endfunction
  endclass

  class tb_beat;
    tb_uci uci;
    int unsigned handle;
    int unsigned slot;
    int unsigned index;
    bit [47:0] llr;
    beat_kind_t kind;
    int group;
    longint offer_cycle;
    longint accept_cycle;
    bit accepted;
    bit keep_offered;
  endclass

  class tb_stream;
    tb_beat beats[$];
  endclass

  tb_uci all_ucis[$];
  tb_uci handle_queue[64][$];
  tb_uci push_order[$];
  tb_stream streams[$];
  rdm_alloc alloc = new();
  bit model_alloc = 0;

  function automatic tb_beat make_beat(tb_uci u, int unsigned b, int group);
    tb_beat beat = new();
    beat.uci = u;
    beat.handle = u.handle;
    beat.slot = u.slot;
    beat.index = b;
    beat.llr = u.beat_llr(b);
    beat.kind = u.surplus_only(b) ? BEAT_SURPLUS : BEAT_FORWARD;
    beat.group = group;
    beat.offer_cycle = -1;
    return beat;
  endfunction

  function automatic tb_beat stray_beat(int unsigned handle, int unsigned slot, int unsigned index,
                                        beat_kind_t kind, int group);
    tb_beat beat = new();
    beat.uci = null;
    beat.handle = handle;
    beat.slot = slot;
    beat.index = index;
    beat.llr = {$urandom(), $urandom()};
    beat.kind = kind;
    beat.group = group;
    beat.offer_cycle = -1;
    return beat;
  endfunction

  function automatic tb_stream new_stream();
    tb_stream stream = new();
    return stream;
  endfunction

  function automatic void add_beats(tb_stream stream, tb_uci u, int unsigned first,
                                    int unsigned last, int group);
    for (int unsigned b = first; b < last; b++) begin
      stream.beats.push_back(make_beat(u, b, group));
    end
  endfunction

  function automatic void send_uci(tb_uci u, int unsigned first, int unsigned last, int group);
    tb_stream stream = new_stream();
    add_beats(stream, u, first, last, group);
    streams.push_back(stream);
  endfunction

  function automatic tb_uci current_uci(int unsigned handle);
    while (handle_queue[handle].size() > 0) begin
      tb_uci head = handle_queue[handle][0];
      if (head.dead || (head.finished() && handle_queue[handle].size() > 1)) begin
        void'(handle_queue[handle].pop_front());
      end else begin
        return head;
      end
    end
    return null;
  endfunction

  // Expected error state
  int unsigned expected_drop[4];
  bit [3:0] expected_flags;
  bit [3:0] irq_enable;
  int unsigned stall_limit = STALL_LIMIT_RESET;

  function automatic void count_drop(int unsigned which);
    if (expected_drop[which] < 65535) begin
      expected_drop[which]++;
    end
    expected_flags[which] = 1;
  endfunction

  // Ingest driver
  tb_beat offered;
  tb_stream offered_stream;
  int gap_percent = 0;
  int withdraw_percent = 0;
  bit ingest_hold = 0;
  longint accepted_beats = 0;
  longint group_first[int];
  longint group_last[int];
  longint group_count[int];
  longint group_llrs[int];
  longint group_steady_first[int];
  longint first_accept_after_reset = -1;
  longint core_release_cycle = -1;

  function automatic void accept_beat(tb_beat beat);
    beat.accepted = 1;
    beat.accept_cycle = cycle;
    accepted_beats++;
    if (core_release_cycle >= 0 && first_accept_after_reset < 0) begin
      first_accept_after_reset = cycle;
    end
    if (!group_count.exists(beat.group)) begin
      group_first[beat.group] = cycle;
      group_count[beat.group] = 0;
      group_llrs[beat.group] = 0;
    end
    group_count[beat.group]++;
    group_last[beat.group] = cycle;
    if (group_count[beat.group] == 17) begin
      group_steady_first[beat.group] = cycle;
    end
    case (beat.kind)
      BEAT_FORWARD: begin
        group_llrs[beat.group] += beat.uci.llrs_in_beat(beat.index);
        if (beat.uci.beats_taken != beat.index) begin
          fail($sformatf("bench order: handle %0d beat %0d taken after %0d beats", beat.handle,
                         beat.index, beat.uci.beats_taken));
        end
        beat.uci.take_beat(beat.index);
        beat.uci.last_beat_cycle = cycle;
      end
      BEAT_SURPLUS: begin
        group_llrs[beat.group] += beat.uci.llrs_in_beat(beat.index);
        beat.uci.beats_taken++;
        beat.uci.last_beat_cycle = cycle;
      end
      BEAT_DROP_SLOT: count_drop(0);
      BEAT_DROP_INDEX: count_drop(1);
      BEAT_DROP_UNASSIGNED: count_drop(2);
      BEAT_DROP_TIMER: count_drop(3);
      default: ;
    endcase
  endfunction

  function automatic void pick_beat();
    int candidates[$];
    int chosen;
    for (int i = streams.size() - 1; i >= 0; i--) begin
      if (streams[i].beats.size() == 0) begin
        streams.delete(i);
      end
    end
    foreach (streams[i]) begin
      candidates.push_back(i);
    end
    if (candidates.size() == 0) begin
      return;
    end
    chosen = candidates[$urandom_range(0, candidates.size() - 1)];
    offered_stream = streams[chosen];
    offered = streams[chosen].beats[0];
  endfunction

  task automatic ingest_edge();
    if (ing_valid === 1'b1 && offered != null) begin
      if (ing_ready === 1'b1) begin
        if (rst_n !== 1'b1) begin
          fail($sformatf("ing_ready high at an edge in core reset, handle %0d beat %0d taken",
                         offered.handle, offered.index));
        end else begin
          accept_beat(offered);
        end
        if (offered_stream.beats.size() > 0 && offered_stream.beats[0] == offered) begin
          void'(offered_stream.beats.pop_front());
        end
        offered = null;
      end else if (ing_ready !== 1'b0 && armed) begin
        fail("ing_ready is X");
      end
    end else if (armed && ing_ready !== 1'b0 && ing_ready !== 1'b1) begin
      fail("ing_ready is X");
    end

    // The member is read under its own if, since the simulator may evaluate both sides of &&
    if (offered != null && withdraw_percent > 0) begin
      if (!offered.keep_offered && $urandom_range(0, 99) < withdraw_percent) begin
        offered = null;
      end
    end
    if (offered == null && !ingest_hold &&
        !(gap_percent > 0 && $urandom_range(0, 99) < gap_percent)) begin
      pick_beat();
    end
    if (offered != null) begin
      if (offered.offer_cycle < 0) begin
        offered.offer_cycle = cycle;
      end
    end
  endtask

  task automatic ingest_drive();
    if (offered != null) begin
      ing_valid <= 1'b1;
      ing_llr <= offered.llr;
      ing_tag <= {offered.slot[4:0], offered.handle[5:0], offered.index[10:0]};
    end else begin
      ing_valid <= 1'b0;
      ing_llr <= {$urandom(), $urandom()};
      ing_tag <= $urandom();
    end
  endtask

  // Decoder port monitors
  int ready_percent[2] = '{100, 100};
  bit ready_low[2] = '{0, 0};
  // ready_low is set at the edge that takes a stream's last word, so the next stream waits
  bit stop_after_stream[2] = '{0, 0};
  bit port_active[2];
  tb_uci port_uci[2];
  int unsigned port_segment[2];
  int unsigned port_word[2];
  int port_mismatches[2];
  bit port_hold[2];
  logic [63:0] port_hold_data[2];
  logic [7:0] port_hold_tag[2];
  bit port_first_seen[2];
  longint port_first_valid[2];
  longint port_first_taken[2];
  longint port_last_taken[2];
  int port_streams[2] = '{0, 0};
  longint drained_codeblocks = 0;

  function automatic void start_stream(int p, logic [7:0] tag);
    tb_uci u = current_uci(tag[5:0]);
    int unsigned s = tag[6];
    port_active[p] = 1;
    port_word[p] = 0;
    port_mismatches[p] = 0;
    port_uci[p] = null;
    port_first_taken[p] = cycle;
    if (!port_first_seen[p]) begin
      port_first_valid[p] = cycle;
    end
    port_first_seen[p] = 0;
    port_streams[p]++;
    if (u == null) begin
      fail($sformatf("port %0d: codeblock of handle %0d segment %0d was not expected", p,
                     tag[5:0], s));
    end else if (s >= u.blocks) begin
      fail($sformatf("port %0d: handle %0d segment 1 for a UCI that is not segmented", p,
                     u.handle));
    end else if (u.drained[s] > 0) begin
      fail($sformatf("port %0d: handle %0d segment %0d drained a second time", p, u.handle, s));
    end else if (u.draining[s]) begin
      fail($sformatf("port %0d: handle %0d segment %0d already streaming on the other port", p,
                     u.handle, s));
    end else if (!u.may_drain(s)) begin
      fail($sformatf("port %0d: handle %0d segment %0d drained with %0d of %0d LLRs", p,
                     u.handle, s, u.block[s].llr.size(), u.e_r));
    end else begin
      port_uci[p] = u;
      port_segment[p] = s;
      u.draining[s] = 1;
      u.drain_port[s] = p;
      u.block[s].finish();
    end
  endfunction

  function automatic void word_taken(int p, logic [63:0] data, logic [7:0] tag);
    tb_uci u;
    rdm_codeblock block;
    int unsigned w;
    bit last;
    if ($isunknown(data) || $isunknown(tag)) begin
      fail($sformatf("port %0d: X in a taken word, data %h tag %h", p, data, tag));
    end
    if (!port_active[p]) begin
      start_stream(p, tag);
    end
    u = port_uci[p];
    w = port_word[p];
    last = tag[7] === 1'b1;
    if (u != null) begin
      block = u.block[port_segment[p]];
      if (w < block.word_count()) begin
        if (data !== block.word(w) || tag !== block.tag(w)) begin
          port_mismatches[p]++;
          if (port_mismatches[p] <= 4) begin
            fail($sformatf("port %0d handle %0d segment %0d word %0d: expected data %h tag %h, got data %h tag %h",
                           p, u.handle, port_segment[p], w, block.word(w), block.tag(w), data, tag));
          end
        end
      end
      if (w + 1 == block.word_count()) begin
        last = 1;
      end
    end
    port_word[p] = w + 1;
    if (last) begin
      if (u != null) begin
        if (port_word[p] != block.word_count()) begin
          fail($sformatf("port %0d handle %0d segment %0d: stream of %0d words, expected %0d", p,
                         u.handle, port_segment[p], port_word[p], block.word_count()));
        end
        if (port_mismatches[p] > 4) begin
          fail($sformatf("port %0d handle %0d segment %0d: %0d of %0d words differ in all", p,
                         u.handle, port_segment[p], port_mismatches[p], block.word_count()));
        end
        u.drained[port_segment[p]]++;
        u.draining[port_segment[p]] = 0;
        drained_codeblocks++;
        if (model_alloc && u.placed) begin
          alloc.release_run(u.part[port_segment[p]], u.base[port_segment[p]], u.n);
        end
      end
      port_active[p] = 0;
      port_last_taken[p] = cycle;
      if (stop_after_stream[p]) begin
        ready_low[p] = 1;
      end
    end
  endfunction

  task automatic port_edge(int p, logic valid, logic [63:0] data, logic [7:0] tag, logic ready);
    if (rst_n !== 1'b1) begin
      if (armed && valid !== 1'b0) begin
        fail($sformatf("dec%0d_valid is %b at an edge in core reset", p, valid));
      end
      port_hold[p] = 0;
      return;
    end
    if (valid !== 1'b0 && valid !== 1'b1) begin
      if (armed) begin
        fail($sformatf("dec%0d_valid is X", p));
      end
      return;
    end
    if (port_hold[p]) begin
      if (valid !== 1'b1) begin
        fail($sformatf("dec%0d_valid fell before its word was taken", p));
      end else if (data !== port_hold_data[p] || tag !== port_hold_tag[p]) begin
        fail($sformatf("dec%0d word changed while waiting: %h %h became %h %h", p,
                       port_hold_data[p], port_hold_tag[p], data, tag));
      end
    end
    if (valid === 1'b1 && !port_active[p] && !port_first_seen[p]) begin
      port_first_seen[p] = 1;
      port_first_valid[p] = cycle;
    end
    if (valid === 1'b1 && ready === 1'b1) begin
      word_taken(p, data, tag);
      port_hold[p] = 0;
    end else begin
      port_hold[p] = valid === 1'b1;
      port_hold_data[p] = data;
      port_hold_tag[p] = tag;
    end
  endtask

  // Core clock edge: monitors, ingest driver and decoder readiness, in one process
  bit next_ready[2];
  realtime clk_rise_time = 0.0;
  always @(posedge clk) begin
    cycle++;
    clk_rise_time = $realtime;
    port_edge(0, dec0_valid, dec0_data, dec0_tag, dec0_ready);
    port_edge(1, dec1_valid, dec1_data, dec1_tag, dec1_ready);
    ingest_edge();
    next_ready[0] = !ready_low[0] && ($urandom_range(0, 99) < ready_percent[0]);
    next_ready[1] = !ready_low[1] && ($urandom_range(0, 99) < ready_percent[1]);
    #(DRIVE_DELAY);
    ingest_drive();
    dec0_ready <= next_ready[0];
    dec1_ready <= next_ready[1];
  end

  // Fabric clock edge: no X on the AHB outputs once the fabric reset has acted. The edge count
  // is read only between edges, where it names the last edge.
  bit ahb_armed = 0;
  longint hclk_edges = 0;
  realtime hclk_rise_time = 0.0;
  always @(posedge hclk) begin
    hclk_edges++;
    hclk_rise_time = $realtime;
    if (ahb_armed && hresetn === 1'b1) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) begin
        fail($sformatf("AHB output X: HREADYOUT %b HRESP %b irq %b", ahb_hreadyout, ahb_hresp,
                       ahb_irq));
      end
    end
  end

  // Descriptors at the partition ports: E_r within the specification's range and T the smallest
  // with T(T+1)/2 >= E_r, as the address generator's column limits assume
  task automatic descriptor_check(int part, logic valid, logic [45:0] data);
    int unsigned e_r;
    int unsigned rows;
    if (valid !== 1'b1) begin
      return;
    end
    e_r = data[13:0];
    rows = data[26:19];
    if (e_r < 16 || e_r > 8192 || rows * (rows + 1) / 2 < e_r || rows * (rows - 1) / 2 >= e_r) begin
      fail($sformatf("descriptor to partition %0d with E_r %0d and T %0d", part, e_r, rows));
    end
  endtask

  // The sign-off builds its netlist benches with FUNCTIONAL, and its mutated top is flat, with no
  // partition scopes to read, so this check runs in the project's own bench runs only.
`ifndef FUNCTIONAL
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      descriptor_check(0, dut.u_part_nw.desc_valid, dut.u_part_nw.desc_data);
      descriptor_check(1, dut.u_part_ne.desc_valid, dut.u_part_ne.desc_data);
      descriptor_check(2, dut.u_part_sw.desc_valid, dut.u_part_sw.desc_data);
      descriptor_check(3, dut.u_part_se.desc_valid, dut.u_part_se.desc_data);
    end
  end
`endif

  // Clocks
  initial begin
    real high;
    real phase;
    void'($value$plusargs("period_ns=%f", clk_period));
    high = $floor(clk_period * 500.0) / 1000.0;
    phase = ($urandom % 1000) * clk_period / 1000.0;
    clk = 1'b0;
    #(phase);
    forever begin
      #(clk_period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #(($urandom % 1000) * HCLK_PERIOD / 1000.0);
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end
  end

  // AHB master lock
  bit ahb_busy = 0;

  function automatic int unsigned outstanding_codeblocks();
    int unsigned count = 0;
    foreach (all_ucis[i]) begin
      count += all_ucis[i].outstanding();
    end
    return count;
  endfunction

  // Resets

  function automatic void core_reset_bookkeeping();
    foreach (all_ucis[i]) begin
      all_ucis[i].dead = 1;
    end
    foreach (handle_queue[h]) begin
      handle_queue[h].delete();
    end
    push_order.delete();
    for (int p = 0; p < 2; p++) begin
      port_active[p] = 0;
      port_hold[p] = 0;
      port_first_seen[p] = 0;
    end
    expected_drop = '{0, 0, 0, 0};
    expected_flags = '0;
    stall_limit = STALL_LIMIT_RESET;
    alloc.clear();
    foreach (streams[i]) begin
      for (int b = streams[i].beats.size() - 1; b >= 0; b--) begin
        tb_beat beat = streams[i].beats[b];
        if (beat.index == 0 || b >= 6) begin
          streams[i].beats.delete(b);
        end else if (beat.kind == BEAT_FORWARD || beat.kind == BEAT_SURPLUS ||
                     beat.kind == BEAT_DROP_SLOT || beat.kind == BEAT_DROP_INDEX) begin
          beat.kind = BEAT_DROP_UNASSIGNED;
        end
      end
    end
    if (offered != null) begin
      if (offered.index == 0) begin
        offered = null;
      end
    end
  endfunction

  function automatic void fabric_reset_bookkeeping();
    irq_enable = '0;
  endfunction

  // Watchdog and verdict

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1;
    $display("test=%s seed=%0d cycles=%0d beats=%0d codeblocks=%0d errors=%0d", test_name, seed,
             cycle, accepted_beats, drained_codeblocks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
`ifndef VERILATOR
      // Verilator stops at the first $error, before the verdict line
      $error("%0d checks failed", errors);
`endif
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  real watchdog_ns = 200000.0;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // Mode cases
  localparam int unsigned MODE_CASES = 23;
  localparam int unsigned MODE_N[MODE_CASES] = '{
    32, 32, 32, 64, 64, 128, 128, 256, 256, 512, 1024, 1024, 1024, 32, 256, 512, 1024, 32, 128,
    512, 512, 64, 64
  };
  localparam int unsigned MODE_E[MODE_CASES] = '{
    16, 16, 20, 63, 40, 100, 77, 255, 255, 700, 8192, 1000, 1001, 8191, 1089, 777, 8192, 33, 301,
    511, 512, 32, 16
  };
  localparam int unsigned MODE_K[MODE_CASES] = '{
    4, 12, 12, 20, 30, 30, 60, 111, 112, 300, 500, 437, 800, 20, 100, 150, 900, 8, 64, 10, 200,
    14, 7
  };
  localparam bit MODE_SEG[MODE_CASES] = '{
    0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 0, 0, 1, 0
  };
  localparam int unsigned MODE_EXPECTED[MODE_CASES] = '{
    1, 2, 2, 1, 2, 1, 2, 1, 2, 0, 0, 1, 2, 0, 0, 1, 0, 2, 0, 1, 0, 2, 1
  };

  // Forwarding cases
  localparam int unsigned FORWARD_CASES = 5;
  localparam int unsigned FORWARD_N[FORWARD_CASES] = '{32, 64, 128, 256, 512};
  localparam int unsigned FORWARD_E[FORWARD_CASES] = '{631, 2081, 8188, 8186, 2048};

  // Sizes of the pushes made behind a held head after a fabric reset
  localparam int unsigned AFTER_RESET_N[3] = '{1024, 32, 512};

  // Handles of the segmented force cases
  localparam int unsigned SEGMENT_HANDLES[4] = '{11, 22, 46, 57};

  // Background traffic of the reset runs
  tb_uci traffic[$];

  // Read-only registers and their reset values
  localparam int unsigned RO_COUNT = 13;
  localparam logic [11:0] RO_ADDRESS[RO_COUNT] = '{
    REG_ID, REG_STATUS, REG_IRQ_STATUS, REG_PLACE_COUNT0, REG_PLACE_COUNT0 + 4,
    REG_PLACE_COUNT0 + 8, REG_PLACE_COUNT0 + 12, REG_DROP_SLOT, REG_DROP_INDEX,
    REG_DROP_UNASSIGNED, REG_DROP_TIMER, REG_DRAIN_LATENCY, REG_PLACED_LO
  };
  localparam logic [31:0] RO_RESET[RO_COUNT] = '{
    ID_VALUE, 0, 0, PLACE_COUNT_EMPTY, PLACE_COUNT_EMPTY, PLACE_COUNT_EMPTY, PLACE_COUNT_EMPTY,
    0, 0, 0, 0, 0, 0
  };

  // Pin agents. Every input of the design is written by a module process, since the simulator
  // does not re-evaluate the design's logic after a write made inside a class method. The
  // bench class below posts a request and waits for the agent to clear it.

  typedef enum int {
    AHB_SINGLE,
    AHB_PAIR,
    AHB_PROBE
  } ahb_kind_t;

  bit ahb_request = 0;
  ahb_kind_t req_kind;
  bit req_write;
  bit req_aligned;
  logic [11:0] req_address;
  logic [11:0] req_second_address;
  logic [31:0] req_data;
  logic [31:0] req_second_data;
  logic [2:0] req_size;
  bit req_select;
  logic [1:0] req_trans;
  logic [31:0] resp_data;
  bit resp_error;
  bit resp_second_error;
  // hclk edge that ended the address phase of the last single transfer or second write
  longint address_end_edge;

  // Single transfer. Without req_aligned the address phase starts after the next edge,
  // with it the address is driven at once and sampled at the next edge.
  task automatic ahb_single();
    if (!req_aligned) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = req_address;
    ahb_hwrite = req_write;
    ahb_hsize = req_size;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("HREADYOUT %b at the address phase of 0x%03h", ahb_hreadyout, req_address));
    end
    #(DRIVE_DELAY);
    address_end_edge = hclk_edges;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = $urandom;
    ahb_hwdata = req_data;
    @(posedge hclk);
    resp_error = 0;
    resp_data = '0;
    if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
      resp_data = ahb_hrdata;
      if (!req_write && $isunknown(ahb_hrdata)) begin
        fail($sformatf("read of 0x%03h returned %h", req_address, ahb_hrdata));
      end
    end else if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
        fail($sformatf("second cycle of the ERROR response to 0x%03h: HREADYOUT %b HRESP %b",
                       req_address, ahb_hreadyout, ahb_hresp));
      end
      resp_error = 1;
    end else begin
      fail($sformatf("data phase of 0x%03h: HREADYOUT %b HRESP %b", req_address, ahb_hreadyout,
                     ahb_hresp));
      resp_error = 1;
    end
    #(DRIVE_DELAY);
    ahb_hwdata = $urandom;
  endtask

  // Two writes back to back, the second address phase inside the first data phase
  task automatic ahb_pair();
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = req_address;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_haddr = req_second_address;
    ahb_hwdata = req_data;
    @(posedge hclk);
    resp_error = ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0;
    #(DRIVE_DELAY);
    address_end_edge = hclk_edges;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = req_second_data;
    @(posedge hclk);
    resp_second_error = 0;
    if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
        fail($sformatf("second cycle of the ERROR response to 0x%03h: HREADYOUT %b HRESP %b",
                       req_second_address, ahb_hreadyout, ahb_hresp));
      end
      resp_second_error = 1;
    end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("data phase of 0x%03h: HREADYOUT %b HRESP %b", req_second_address,
                     ahb_hreadyout, ahb_hresp));
    end
  endtask

  // An address phase that is no transfer for this slave
  task automatic ahb_probe();
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = req_select;
    ahb_htrans = req_trans;
    ahb_haddr = REG_IRQ_ENABLE;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0000_000f;
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("no transfer (HSEL %b HTRANS %b) answered HREADYOUT %b HRESP %b", req_select,
                     req_trans, ahb_hreadyout, ahb_hresp));
    end
  endtask

  always begin
    wait (ahb_request);
    case (req_kind)
      AHB_SINGLE: ahb_single();
      AHB_PAIR: ahb_pair();
      default: ahb_probe();
    endcase
    ahb_request = 0;
  end

  // rst_n falls somewhere inside a clk period and rises after the requested length. It keeps
  // at least 5% of the period away from the rising edge, where the order of events is a race.
  // With a phase given, it falls that fraction of a period after the given hclk edge instead,
  // moved on by a tenth of a clk period if that lands near a clk edge. It then also rises a clk
  // period later if it would rise near an hclk edge, so that the edges counted from it are exact.
  bit core_reset_request = 0;
  int core_reset_cycles;
  real core_reset_hclk_phase = -1.0;
  int core_reset_hclk_wait;
  longint core_assert_edge = -1;
  longint core_release_edge = -1;

  always begin
    real since_rise;
    wait (core_reset_request);
    if (core_reset_hclk_phase >= 0.0) begin
      repeat (core_reset_hclk_wait) @(posedge hclk);
      #(core_reset_hclk_phase * HCLK_PERIOD);
      since_rise = $realtime - clk_rise_time;
      if (since_rise < 0.05 * clk_period || since_rise > 0.95 * clk_period) begin
        #(0.1 * clk_period);
      end
    end else begin
      @(posedge clk);
      #(clk_period * real'($urandom_range(5, 95)) / 100.0);
    end
    rst_n = 1'b0;
    core_assert_edge = hclk_edges + 1;
    core_reset_bookkeeping();
    #(real'(core_reset_cycles) * clk_period + 0.005);
    if (core_reset_hclk_phase >= 0.0) begin
      since_rise = $realtime - hclk_rise_time;
      if (since_rise < 0.05 * HCLK_PERIOD || since_rise > 0.95 * HCLK_PERIOD) begin
        #(clk_period);
      end
    end
    rst_n = 1'b1;
    core_release_edge = hclk_edges + 1;
    core_release_cycle = cycle;
    first_accept_after_reset = -1;
    core_reset_request = 0;
  end

  // hresetn changes just after an hclk edge, now or after the next edge
  bit fabric_reset_request = 0;
  bit fabric_reset_at_edge;
  int fabric_reset_cycles;

  always begin
    wait (fabric_reset_request);
    if (fabric_reset_at_edge) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    hresetn = 1'b0;
    fabric_reset_bookkeeping();
    repeat (fabric_reset_cycles) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    fabric_reset_request = 0;
  end

  bit powered = 0;

  task automatic power_on();
    #(0.001);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(40.0);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    #(clk_period * 3.3);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    armed = 1;
    @(posedge hclk);
    ahb_armed = 1;
    powered = 1;
  endtask

  // Sequences and checks, as methods so that the simulator compiles each on its own
  class rdm_bench;

    // AHB-Lite master

    // AHB-Lite master, through the pin agent

    task ahb_lock();
      while (ahb_busy) begin
        @(posedge hclk);
      end
      ahb_busy = 1;
    endtask

    task ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                      input logic [2:0] size, input bit aligned, input bit locked,
                      output logic [31:0] rdata, output bit error);
      if (!locked) begin
        ahb_lock();
      end
      req_kind = AHB_SINGLE;
      req_write = write;
      req_address = address;
      req_data = data;
      req_size = size;
      req_aligned = aligned;
      ahb_request = 1;
      wait (ahb_request == 1'b0);
      rdata = resp_data;
      error = resp_error;
      if (!locked) begin
        ahb_busy = 0;
      end
    endtask

    task write_pair(input logic [11:0] first_address, input logic [31:0] first_data,
                    input logic [11:0] second_address, input logic [31:0] second_data,
                    output bit first_error, output bit second_error);
      ahb_lock();
      req_kind = AHB_PAIR;
      req_address = first_address;
      req_data = first_data;
      req_second_address = second_address;
      req_second_data = second_data;
      ahb_request = 1;
      wait (ahb_request == 1'b0);
      first_error = resp_error;
      second_error = resp_second_error;
      ahb_busy = 0;
    endtask

    task idle_probe(input bit select, input logic [1:0] trans);
      ahb_lock();
      req_kind = AHB_PROBE;
      req_select = select;
      req_trans = trans;
      ahb_request = 1;
      wait (ahb_request == 1'b0);
      ahb_busy = 0;
    endtask



    task reg_read(input logic [11:0] address, output logic [31:0] value);
      bit error;
      ahb_transfer(0, address, '0, 3'b010, 0, 0, value, error);
      if (error) begin
        fail($sformatf("read of 0x%03h answered ERROR", address));
      end
    endtask

    task reg_write_status(input logic [11:0] address, input logic [31:0] value,
                                    output bit error);
      logic [31:0] unused;
      ahb_transfer(1, address, value, 3'b010, 0, 0, unused, error);
    endtask

    task reg_write(input logic [11:0] address, input logic [31:0] value);
      bit error;
      reg_write_status(address, value, error);
      if (error) begin
        fail($sformatf("write of %h to 0x%03h answered ERROR", value, address));
      end
    endtask

    task reg_write_expect(input logic [11:0] address, input logic [31:0] value,
                                    input bit expect_error, input string what);
      bit error;
      reg_write_status(address, value, error);
      if (error != expect_error) begin
        fail($sformatf("%s: write of %h to 0x%03h answered %s", what, value, address,
                       choose(error, "ERROR", "OKAY")));
      end
    endtask

    task reg_expect(input logic [11:0] address, input logic [31:0] mask,
                              input logic [31:0] expected, input string what);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("%s: 0x%03h reads %h, expected %h", what, address, value & mask,
                       expected & mask));
      end
    endtask

    task reg_poll(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input int timeout_hclk, input string what);
      logic [31:0] value;
      longint start = cycle;
      int tries = 0;
      forever begin
        reg_read(address, value);
        if ((value & mask) === (expected & mask)) begin
          return;
        end
        tries++;
        if (tries * 4 > timeout_hclk) begin
          fail($sformatf("%s: 0x%03h reads %h, expected %h", what, address, value & mask,
                         expected & mask));
          return;
        end
      end
    endtask

    // Registers by meaning

    task push_descriptor(input tb_uci u, output bit error);
      bit [63:0] word = descriptor(u.handle, u.slot, u.e_total, u.n, u.k_bits, u.seg);
      bit refused;
      reg_write(REG_DESC_LO, word[31:0]);
      reg_write_status(REG_DESC_HI, word[63:32], refused);
      if (!refused) begin
        u.pushed = 1;
        all_ucis.push_back(u);
        handle_queue[u.handle].push_back(u);
        push_order.push_back(u);
      end
      error = refused;
    endtask

    task push_uci(input tb_uci u);
      logic [31:0] status;
      bit error;
      for (int attempt = 0; ; attempt++) begin
        reg_read(REG_STATUS, status);
        if (status[4:0] < 16 && !status[8]) begin
          break;
        end
        if (attempt > 4000) begin
          fail($sformatf("descriptor queue stays full (STATUS %h)", status));
          return;
        end
        repeat (4) @(posedge hclk);
      end
      push_descriptor(u, error);
      if (error) begin
        fail($sformatf("push of handle %0d answered ERROR with %0d queued", u.handle, status[4:0]));
      end
    endtask

    // Read PLACED and model the placements in push order
    task update_placed();
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] bits;
      reg_read(REG_PLACED_LO, low);
      reg_read(REG_PLACED_HI, high);
      bits = {high, low};
      while (push_order.size() > 0) begin
        tb_uci u = push_order[0];
        if (u.dead) begin
          void'(push_order.pop_front());
          continue;
        end
        if (!bits[u.handle]) begin
          break;
        end
        u.placed = 1;
        if (model_alloc) begin
          for (int unsigned s = 0; s < u.blocks; s++) begin
            if (!alloc.place(u.n, u.part[s], u.base[s])) begin
              fail($sformatf("handle %0d placed where the model finds no room for N = %0d",
                             u.handle, u.n));
            end
          end
        end
        void'(push_order.pop_front());
      end
    endtask

    task wait_placed(input tb_uci u, input int timeout_hclk = 4000);
      int tries = 0;
      while (!u.placed) begin
        update_placed();
        if (u.placed) begin
          break;
        end
        tries++;
        if (tries * 8 > timeout_hclk) begin
          fail($sformatf("handle %0d not placed", u.handle));
          return;
        end
      end
    endtask

    task wait_all_placed(input int timeout_hclk = 8000);
      int tries = 0;
      while (push_order.size() > 0) begin
        update_placed();
        if (push_order.size() == 0) begin
          break;
        end
        tries++;
        if (tries * 8 > timeout_hclk) begin
          fail($sformatf("%0d descriptors not placed, first handle %0d", push_order.size(),
                         push_order[0].handle));
          return;
        end
      end
    endtask

    task placed_bit(input int unsigned handle, output bit value);
      logic [31:0] word;
      reg_read(handle < 32 ? REG_PLACED_LO : REG_PLACED_HI, word);
      value = word[handle % 32];
    endtask

    task wait_released(input int unsigned handle, input int timeout_hclk = 2000);
      reg_poll(handle < 32 ? REG_PLACED_LO : REG_PLACED_HI, 32'h1 << (handle % 32), 0,
               timeout_hclk, $sformatf("PLACED bit of handle %0d after release", handle));
    endtask

    task wait_command_idle();
      reg_poll(REG_STATUS, 32'h200, 32'h0, 400, "STATUS command busy");
    endtask

    task command(input int unsigned op, input int unsigned handle);
      reg_write(REG_CMD, (op << 8) | handle);
      wait_command_idle();
    endtask

    task force_uci(input tb_uci u);
      u.forced = 1;
      command(OP_FORCE, u.handle);
    endtask

    task clear_errors();
      command(OP_CLEAR, 0);
      expected_drop = '{0, 0, 0, 0};
      expected_flags = '0;
    endtask

    task set_stall_limit(input int unsigned limit);
      reg_write(REG_STALL_LIMIT, limit);
      stall_limit = limit & 16'hffff;
      wait_command_idle();
      reg_poll(REG_STALL_LIMIT, 32'hffff_ffff, stall_limit, 64, "STALL_LIMIT after a write");
    endtask

    task set_irq_enable(input bit [3:0] enable);
      reg_write(REG_IRQ_ENABLE, {28'h0, enable});
      irq_enable = enable;
    endtask

    task check_counters(input string when);
      reg_poll(REG_DROP_SLOT, 32'hffff_ffff, expected_drop[0], 64, {when, ": DROP_SLOT"});
      reg_poll(REG_DROP_INDEX, 32'hffff_ffff, expected_drop[1], 64, {when, ": DROP_INDEX"});
      reg_poll(REG_DROP_UNASSIGNED, 32'hffff_ffff, expected_drop[2], 64,
               {when, ": DROP_UNASSIGNED"});
      reg_poll(REG_DROP_TIMER, 32'hffff_ffff, expected_drop[3], 64, {when, ": DROP_TIMER"});
      reg_poll(REG_IRQ_STATUS, 32'hffff_ffff, {28'h0, expected_flags}, 64, {when, ": IRQ_STATUS"});
      repeat (2) @(posedge hclk);
      if (ahb_irq !== |(expected_flags & irq_enable)) begin
        fail($sformatf("%s: ahb_irq %b with flags %b and enables %b", when, ahb_irq,
                       expected_flags, irq_enable));
      end
    endtask

    task check_place_counts(input string when);
      for (int unsigned p = 0; p < 4; p++) begin
        reg_poll(REG_PLACE_COUNT0 + 4 * p, PLACE_COUNT_MASK, alloc.place_count(p), 64,
                 $sformatf("%s: PLACE_COUNT%0d", when, p));
      end
    endtask

    // Waits

    task wait_clk(input int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    task wait_streams_empty(input int timeout_cycles);
      longint start = cycle;
      while (streams.size() > 0 || offered != null) begin
        bit pending = 0;
        foreach (streams[i]) begin
          pending |= streams[i].beats.size() > 0;
        end
        if (!pending && offered == null) begin
          break;
        end
        if (cycle - start > timeout_cycles) begin
          fail($sformatf("beats still pending after %0d cycles, %0d accepted in all",
                         timeout_cycles, accepted_beats));
          if (offered != null) begin
            fail($sformatf("beat offered since cycle %0d: handle %0d index %0d", offered.offer_cycle,
                           offered.handle, offered.index));
          end
          streams.delete();
          offered = null;
          return;
        end
        wait_clk(8);
      end
    endtask

    task wait_all_drained(input int timeout_cycles);
      longint start = cycle;
      while (outstanding_codeblocks() > 0 || port_active[0] || port_active[1]) begin
        if (cycle - start > timeout_cycles) begin
          foreach (all_ucis[i]) begin
            tb_uci u = all_ucis[i];
            for (int unsigned s = 0; s < u.blocks; s++) begin
              if (!u.dead && u.drained[s] == 0 && u.may_drain(s)) begin
                fail($sformatf("handle %0d segment %0d (N = %0d, E_r = %0d) never drained",
                               u.handle, s, u.n, u.e_r));
              end
            end
          end
          return;
        end
        wait_clk(16);
      end
    endtask

    // Rate of one group's accepted beats, past the first 16 that the queues absorb
    task check_rate(input int group, input string what);
      longint count;
      longint span;
      real rate;
      if (!group_count.exists(group) || group_count[group] < 40) begin
        fail($sformatf("%s: too few beats to measure", what));
        return;
      end
      count = group_count[group] - 17;
      span = group_last[group] - group_steady_first[group];
      rate = real'(count) / real'(span);
      note($sformatf("%s: %0d beats in %0d cycles after the first 16, %0.4f beat per cycle", what,
                     count, span, rate));
      if (rate < 0.5) begin
        fail($sformatf("%s: accepted %0.4f beat per cycle, below one beat every two cycles", what,
                       rate));
      end
    endtask

    // Resets, through the pin agents

    task core_reset(input int cycles = CORE_RESET_CYCLES);
      core_reset_cycles = cycles;
      core_reset_request = 1;
      wait (core_reset_request == 1'b0);
    endtask

    // Asserts hresetn just after an hclk edge; returns just after the one that releases it
    task fabric_reset(input int cycles = FABRIC_RESET_CYCLES);
      ahb_lock();
      fabric_reset_cycles = cycles;
      fabric_reset_at_edge = 1;
      fabric_reset_request = 1;
      wait (fabric_reset_request == 1'b0);
      ahb_busy = 0;
    endtask

    // hresetn asserted now, just after an edge, so the next edge samples it low
    task fabric_reset_now(input int cycles = FABRIC_RESET_CYCLES);
      ahb_lock();
      fabric_reset_cycles = cycles;
      fabric_reset_at_edge = 0;
      fabric_reset_request = 1;
      wait (fabric_reset_request == 1'b0);
      ahb_busy = 0;
    endtask

    task start_up();
      wait (powered);
      wait_clk(SWEEP_CYCLES + 40);
    endtask




    // Stimulus helpers

    function tb_uci random_uci(int unsigned handle, int unsigned max_e);
      tb_uci u;
      int unsigned n = 32 << $urandom_range(0, 5);
      bit seg = $urandom_range(0, 3) == 0;
      int unsigned e = $urandom_range(seg ? 32 : 16, max_e);
      int unsigned e_r = seg ? e / 2 : e;
      int unsigned k = $urandom_range(1, e_r < n ? e_r : n);
      u = new(handle, $urandom_range(0, 31), e, n, k, seg, $urandom_range(0, 1));
      return u;
    endfunction

    task place_all(input tb_uci batch[$]);
      foreach (batch[i]) begin
        push_uci(batch[i]);
      end
      wait_all_placed();
    endtask

    task complete_uci(input tb_uci u, input int group);
      send_uci(u, u.beats_taken, u.beats(), group);
      wait_streams_empty(40000);
      wait_all_drained(20000);
    endtask

    task resolve_uncertain(input tb_uci u, input int timeout_hclk, output bit placed);
      int tries = 0;
      bit value = 0;
      bit seen = 0;
      while (!seen && tries * 3 < timeout_hclk) begin
        placed_bit(u.handle, value);
        seen = value;
        tries++;
      end
      for (int i = push_order.size() - 1; i >= 0; i--) begin
        if (push_order[i] == u) begin
          push_order.delete(i);
        end
      end
      if (seen) begin
        u.placed = 1;
      end else begin
        u.dead = 1;
      end
      placed = seen;
    endtask

    // Sustained ingest over 64 interleaved codeblocks
    task test_workload();
      tb_uci batch[$];
      longint span;
      longint figure;
      watchdog_ns = 150000.0;
      start_up();
      model_alloc = 1;
      for (int unsigned h = 0; h < 64; h++) begin
        tb_uci u = new(h, $urandom_range(0, 31), 2048, 512, 300, 0, 0);
        batch.push_back(u);
      end
      place_all(batch);
      reg_expect(REG_PLACED_LO, '1, '1, "PLACED_LO with 64 codeblocks placed");
      reg_expect(REG_PLACED_HI, '1, '1, "PLACED_HI with 64 codeblocks placed");
      check_place_counts("64 codeblocks placed");

      foreach (batch[i]) begin
        send_uci(batch[i], 0, batch[i].beats(), 1);
      end
      wait_streams_empty(80000);
      span = group_last[1] - group_first[1] + 1;
      figure = group_llrs[1] * 1000 / span;
      note($sformatf("%0d LLRs accepted in %0d cycles", group_llrs[1], span));
      $display("FIGURE ingest_llr_per_kcycle %0d", figure);
      if (figure < 6500) begin
        fail($sformatf("sustained ingest %0d LLRs per 1,000 cycles, below 6,500", figure));
      end

      wait_all_drained(20000);
      check_counters("after the workload");
      check_place_counts("after the workload");
    endtask

    // Uncontended drain from partition 0
    task test_drain();
      longint pipeline[2];
      logic [31:0] latency[2];
      tb_uci pair[$];
      watchdog_ns = 60000.0;
      start_up();
      model_alloc = 1;

      for (int i = 0; i < 2; i++) begin
        longint seen;
        longint span;
        tb_uci u = new(5 + i, $urandom_range(0, 31), 1024, 1024, 500, 0, 0);
        push_uci(u);
        wait_placed(u);
        if (u.part[0] != 0) begin
          fail($sformatf("model places the first codeblock in partition %0d", u.part[0]));
        end
        check_place_counts("one codeblock of N = 1,024 placed");
        send_uci(u, 0, u.beats(), 10 + i);
        wait_streams_empty(4000);
        wait_all_drained(4000);
        if (u.drain_port[0] != 0) begin
          fail($sformatf("uncontended drain on port %0d, expected port 0", u.drain_port[0]));
        end
        repeat (40) @(posedge hclk);
        reg_read(REG_DRAIN_LATENCY, latency[i]);
        seen = port_first_valid[0] - 1 - u.last_beat_cycle;
        pipeline[i] = seen - latency[i][7:0];
        span = port_last_taken[0] - port_first_taken[0] + 1;
        note($sformatf("drain %0d: DRAIN_LATENCY %0d, last accepted beat to first word %0d cycles, 128 words in %0d cycles",
                       i, latency[i][7:0], seen, span));
        if (latency[i][31:8] != 0 || latency[i][7:0] == 0 || latency[i][7:0] > 13) begin
          fail($sformatf("DRAIN_LATENCY %h, expected 1 to 13", latency[i]));
        end
        if (pipeline[i] < 6 || pipeline[i] > 64) begin
          fail($sformatf("first word %0d cycles after the last beat, DRAIN_LATENCY %0d leaves %0d for completion",
                         seen, latency[i][7:0], pipeline[i]));
        end
        if (span != 128) begin
          fail($sformatf("128 words with decoder ready high took %0d cycles", span));
        end
        wait_released(u.handle);
        check_place_counts("drained");
      end
      $display("FIGURE drain_latency_cycles %0d", latency[0][7:0]);
      if (pipeline[1] - pipeline[0] > 1 || pipeline[0] - pipeline[1] > 1) begin
        fail($sformatf("completion part of the port latency differs between equal drains: %0d and %0d",
                       pipeline[0], pipeline[1]));
      end

      // two codeblocks completing together take both ports, the earlier one port 0
      for (int i = 0; i < 2; i++) begin
        tb_uci u = new(7 + i, $urandom_range(0, 31), 512, 256, 100, 0, 0);
        pair.push_back(u);
      end
      place_all(pair);
      if (pair[0].part[0] == pair[1].part[0]) begin
        fail("model places both codeblocks in one partition");
      end
      gap_percent = 0;
      send_uci(pair[0], 0, pair[0].beats(), 20);
      send_uci(pair[1], 0, pair[1].beats(), 20);
      wait_streams_empty(4000);
      wait_all_drained(4000);
      if (pair[0].drain_port[0] == pair[1].drain_port[0]) begin
        note("both codeblocks used one port, the second after the first");
      end
      check_counters("after the drains");

      // release waits for the decoder ports
      placed_until_taken(0);
      placed_until_taken(1);
      check_counters("after the held ports");
      release_every_handle();
    endtask

    // Every handle in turn has its codeblock wait at a held decoder port after the partition has
    // freed its context. Each port is let go for one codeblock at a time, and a second round then
    // reuses every handle, so a release rule that goes wrong for a single handle shows.
    task release_every_handle();
      tb_uci first_round[$];
      tb_uci second_round[$];
      tb_uci taken[$];
      int taken_port[$];
      bit checked[64];
      int unsigned count = 0;
      int unsigned steps = 0;
      string what = "every handle held at a decoder port";

      ready_low = '{1, 1};
      stop_after_stream = '{1, 1};
      for (int unsigned h = 0; h < 64; h++) begin
        tb_uci u = new(h, $urandom_range(0, 31), 32, 32, 16, 0, $urandom_range(0, 1));
        first_round.push_back(u);
      end
      push_batch(first_round);
      wait_all_placed();
      reg_expect(REG_PLACED_LO, '1, '1, {what, ": PLACED_LO with 64 handles placed"});
      reg_expect(REG_PLACED_HI, '1, '1, {what, ": PLACED_HI with 64 handles placed"});
      foreach (first_round[h]) begin
        send_uci(first_round[h], 0, first_round[h].beats(), 40);
      end
      wait_streams_empty(4000);

      while (count < 64) begin
        tb_uci held[$];
        int held_port[$];
        longint offered_cycle;

        // first words offered, sampled at the falling edge, after the outputs have settled
        @(negedge clk);
        for (int i = 0; i < 64 && !(dec0_valid === 1'b1 && dec1_valid === 1'b1); i++) begin
          @(negedge clk);
        end
        for (int i = 0; i < 400 && dec0_valid !== 1'b1 && dec1_valid !== 1'b1; i++) begin
          @(negedge clk);
        end
        offered_cycle = cycle;
        for (int p = 0; p < 2; p++) begin
          logic valid = p == 0 ? dec0_valid : dec1_valid;
          logic [7:0] tag = p == 0 ? dec0_tag : dec1_tag;
          if (valid !== 1'b1) begin
            continue;
          end
          if ($isunknown(tag) || tag[6] !== 1'b0 || checked[tag[5:0]]) begin
            fail($sformatf("%s: port %0d offers tag %h after %0d handles", what, p, tag, count));
            continue;
          end
          held.push_back(first_round[tag[5:0]]);
          held_port.push_back(p);
          checked[tag[5:0]] = 1;
        end
        if (held.size() == 0) begin
          fail($sformatf("%s: no word offered with %0d of 64 handles taken", what, count));
          break;
        end

        // the previous pair released while the new pair's contexts are freed
        foreach (taken[i]) begin
          expect_released_after(taken[i], $sformatf("%s, handle %0d taken on port %0d", what,
                                                    taken[i].handle, taken_port[i]));
        end
        if (cycle - offered_cycle < 40) begin
          wait_clk(40 - int'(cycle - offered_cycle));
        end
        expect_all_held(held, held_port, what);

        // one codeblock taken on each port
        foreach (held_port[i]) begin
          ready_low[held_port[i]] = 0;
        end
        for (int i = 0; i < 200; i++) begin
          bit waiting = 0;
          foreach (held[j]) begin
            waiting |= held[j].outstanding() > 0;
          end
          if (!waiting) begin
            break;
          end
          wait_clk(1);
        end
        taken = held;
        taken_port = held_port;
        count += held.size();
        steps++;
      end
      foreach (taken[i]) begin
        expect_released_after(taken[i], $sformatf("%s, handle %0d taken on port %0d", what,
                                                  taken[i].handle, taken_port[i]));
      end
      note($sformatf("%s: %0d handles released in %0d steps", what, count, steps));
      stop_after_stream = '{0, 0};
      ready_low = '{0, 0};
      wait_all_drained(2000);

      // every handle reused once
      for (int unsigned h = 0; h < 64; h++) begin
        tb_uci u = new(h, $urandom_range(0, 31), 48, 32, 20, 0, $urandom_range(0, 1));
        second_round.push_back(u);
      end
      push_batch(second_round);
      wait_all_placed();
      foreach (second_round[h]) begin
        send_uci(second_round[h], 0, second_round[h].beats(), 41);
      end
      wait_streams_empty(4000);
      wait_all_drained(2000);
      reg_poll(REG_PLACED_LO, '1, '0, 200, "PLACED_LO after every handle was reused");
      reg_poll(REG_PLACED_HI, '1, '0, 200, "PLACED_HI after every handle was reused");
      check_counters("after every handle was reused");
      check_place_counts("after every handle was reused");
    endtask

    // STATUS is read only when the pushes made since its last read may have filled the queue
    task push_batch(input tb_uci batch[$]);
      logic [31:0] status;
      int room = 0;
      bit error;
      foreach (batch[i]) begin
        for (int attempt = 0; room <= 0; attempt++) begin
          if (attempt > 1000) begin
            fail($sformatf("descriptor queue stays full (STATUS %h)", status));
            return;
          end
          reg_read(REG_STATUS, status);
          room = status[8] ? 0 : 16 - int'(status[4:0]);
        end
        push_descriptor(batch[i], error);
        if (error) begin
          fail($sformatf("push of handle %0d answered ERROR", batch[i].handle));
        end
        room--;
      end
    endtask

    // PLACED read for every held handle over more than one snapshot period (16 hclk cycles)
    task expect_all_held(input tb_uci held[$], input int held_port[$], input string what);
      longint first_edge = hclk_edges;
      bit need_low = 0;
      bit need_high = 0;
      foreach (held[i]) begin
        need_low |= held[i].handle < 32;
        need_high |= held[i].handle >= 32;
      end
      while (hclk_edges - first_edge < 20) begin
        logic [31:0] low = '1;
        logic [31:0] high = '1;
        logic [63:0] bits;
        if (need_low) begin
          reg_read(REG_PLACED_LO, low);
        end
        if (need_high) begin
          reg_read(REG_PLACED_HI, high);
        end
        bits = {high, low};
        foreach (held[i]) begin
          if (bits[held[i].handle] !== 1'b1) begin
            fail($sformatf("%s: PLACED bit %0d reads %b while its codeblock waits at port %0d",
                           what, held[i].handle, bits[held[i].handle], held_port[i]));
            return;
          end
        end
      end
      foreach (held[i]) begin
        if (held[i].outstanding() == 0) begin
          fail($sformatf("%s: handle %0d was taken before PLACED had been read", what,
                         held[i].handle));
        end
      end
    endtask

    // Both decoder ports are held, so every word of the handle's codeblocks fits in the spine's
    // drain FIFOs and the partitions free their contexts while no word has been taken. The
    // handle must stay placed until the last word of each codeblock has been taken, and read as
    // released within one snapshot period (16 hclk cycles) and 16 clk cycles after that.
    task placed_until_taken(input bit segmented);
      tb_uci u;
      int unsigned first_segment;
      string what = segmented ? "segmented UCI held at both decoder ports"
                              : "codeblock held at a decoder port";

      wait_released(5);
      ready_low = '{1, 1};
      if (segmented) begin
        u = new(5, 3, 64, 32, 16, 1, 0);
      end else begin
        u = new(5, 3, 32, 32, 16, 0, 0);
      end
      push_uci(u);
      wait_placed(u);
      send_uci(u, 0, u.beats(), 30);
      wait_streams_empty(1000);

      // first word of each codeblock offered
      for (int i = 0; i < 400; i++) begin
        if (dec0_valid === 1'b1 && (!segmented || dec1_valid === 1'b1)) begin
          break;
        end
        wait_clk(1);
      end
      if (dec0_valid !== 1'b1 || (segmented && dec1_valid !== 1'b1)) begin
        fail($sformatf("%s: first words not offered, dec0_valid %b dec1_valid %b", what,
                       dec0_valid, dec1_valid));
      end else if (dec0_tag[5:0] !== 6'd5 || (segmented && dec1_tag[5:0] !== 6'd5)) begin
        fail($sformatf("%s: words offered with tags %h and %h", what, dec0_tag, dec1_tag));
      end
      first_segment = dec0_tag[6];
      wait_clk(100);
      expect_placed_held(u, {what, ", no word taken"});

      // one codeblock taken, the other still waiting
      if (segmented) begin
        ready_low[0] = 0;
        for (int i = 0; i < 400 && u.drained[first_segment] == 0; i++) begin
          wait_clk(1);
        end
        if (u.drained[first_segment] == 0) begin
          fail($sformatf("%s: segment %0d not taken on port 0", what, first_segment));
        end
        expect_placed_held(u, $sformatf("%s, segment %0d taken and segment %0d waiting", what,
                                        first_segment, 1 - first_segment));
      end

      ready_low = '{0, 0};
      for (int i = 0; i < 400 && u.outstanding() > 0; i++) begin
        wait_clk(1);
      end
      expect_released_after(u, what);
    endtask

    // PLACED read over more than one snapshot period while words of the handle wait
    task expect_placed_held(input tb_uci u, input string what);
      bit value;
      for (int i = 0; i < 8; i++) begin
        placed_bit(u.handle, value);
        if (!value) begin
          fail($sformatf("%s: PLACED bit %0d reads 0 while %0d codeblock(s) of the handle wait at the decoder ports",
                         what, u.handle, u.outstanding()));
          return;
        end
      end
      if (u.outstanding() == 0) begin
        fail($sformatf("%s: every codeblock was taken before PLACED had been read", what));
      end
    endtask

    // PLACED bit clear, at the latest by the first read that starts 16 hclk and 16 clk cycles
    // after the last word was taken
    task expect_released_after(input tb_uci u, input string what);
      realtime taken_time;
      realtime deadline;
      realtime start;
      longint last_cycle;
      bit value = 1;
      if (u.outstanding() > 0) begin
        fail($sformatf("%s: %0d codeblock(s) never taken", what, u.outstanding()));
        return;
      end
      last_cycle = port_last_taken[u.drain_port[0]];
      if (u.blocks == 2 && port_last_taken[u.drain_port[1]] > last_cycle) begin
        last_cycle = port_last_taken[u.drain_port[1]];
      end
      taken_time = $realtime - real'(cycle - last_cycle) * clk_period;
      deadline = taken_time + 16.0 * clk_period + 16.0 * HCLK_PERIOD;
      for (int i = 0; i < 40 && value; i++) begin
        start = $realtime;
        placed_bit(u.handle, value);
        if (value && start > deadline) begin
          fail($sformatf("%s: PLACED bit %0d still reads 1 at a read started %0.1f ns after the last word was taken",
                         what, u.handle, start - taken_time));
          return;
        end
      end
      if (value) begin
        fail($sformatf("%s: PLACED bit %0d never cleared", what, u.handle));
      end
    endtask

    task test_modes();
      tb_uci batch[$];
      tb_uci first;
      tb_uci second;
      tb_stream stream;
      watchdog_ns = 120000.0;
      start_up();
      set_irq_enable(4'hf);

      for (int unsigned i = 0; i < MODE_CASES; i++) begin
        tb_uci u = new(i, $urandom_range(0, 31), MODE_E[i], MODE_N[i], MODE_K[i], MODE_SEG[i],
                       $urandom_range(0, 1));
        if (u.block[0].mode != MODE_EXPECTED[i]) begin
          fail($sformatf("case %0d: model mode %0d, expected %0d", i, u.block[0].mode,
                         MODE_EXPECTED[i]));
        end
        batch.push_back(u);
      end
      place_all(batch);
      gap_percent = 10;
      withdraw_percent = 10;
      ready_percent = '{70, 85};
      foreach (batch[i]) begin
        send_uci(batch[i], 0, batch[i].beats(), 1);
      end
      wait_streams_empty(40000);
      wait_all_drained(20000);
      check_counters("after the mode cases");
      gap_percent = 0;
      withdraw_percent = 0;
      ready_percent = '{100, 100};

      // E = 1,089 in two codeblocks: beat 136 holds only the surplus LLR and arrives after
      // both codeblocks have drained and a new UCI has taken their contexts.
      model_alloc = 1;
      alloc.clear();
      for (int unsigned p = 0; p < 4; p++) begin
        reg_poll(REG_PLACE_COUNT0 + 4 * p, PLACE_COUNT_MASK, PLACE_COUNT_EMPTY, 200,
                 "contexts free before the surplus case");
      end
      first = new(40, $urandom_range(0, 31), 1089, 256, 100, 1, 0);
      push_uci(first);
      wait_placed(first);
      send_uci(first, 0, 136, 2);
      wait_streams_empty(4000);
      wait_all_drained(4000);
      check_place_counts("surplus case, both codeblocks drained");
      second = new(41, $urandom_range(0, 31), 2000, 256, 100, 1, 0);
      push_uci(second);
      wait_placed(second);
      if (second.part[0] != first.part[0] || second.base[0] != first.base[0] ||
          second.part[1] != first.part[1] || second.base[1] != first.base[1]) begin
        fail("model does not reuse the surplus UCI's contexts");
      end
      check_place_counts("second UCI in the same contexts");
      stream = new_stream();
      add_beats(stream, second, 0, 10, 3);
      add_beats(stream, first, 136, 137, 3);
      add_beats(stream, second, 10, second.beats(), 3);
      streams.push_back(stream);
      wait_streams_empty(8000);
      wait_all_drained(8000);
      check_counters("after the surplus beat");
      wait_released(first.handle);
      wait_released(second.handle);

      // Every E_r from 16 to 47 in every partition, where one beat ends several short columns,
      // and every handle used twice. Placement takes the partitions in turn, so the four
      // codeblocks of one E_r land in partitions 0 to 3.
      for (int unsigned round = 0; round < 2; round++) begin
        tb_uci sweep[$];
        reg_poll(REG_PLACED_LO, 32'hffff_ffff, 32'h0, 400, "handles free before the sweep");
        reg_poll(REG_PLACED_HI, 32'hffff_ffff, 32'h0, 400, "handles free before the sweep");
        for (int unsigned i = 0; i < 64; i++) begin
          int unsigned e = 16 + 16 * round + i / 4;
          int unsigned n = 32 << $urandom_range(0, 3);
          tb_uci u = new(i, $urandom_range(0, 31), e, n, $urandom_range(1, e < n ? e : n), 0,
                         $urandom_range(0, 1));
          sweep.push_back(u);
        end
        place_all(sweep);
        foreach (sweep[i]) begin
          if (sweep[i].part[0] != i % 4) begin
            fail($sformatf("model places E = %0d, handle %0d in partition %0d", sweep[i].e_total,
                           sweep[i].handle, sweep[i].part[0]));
          end
          send_uci(sweep[i], 0, sweep[i].beats(), 4);
        end
        wait_streams_empty(8000);
        wait_all_drained(8000);
        check_place_counts($sformatf("E_r sweep %0d drained", round));
      end
      segment_late_columns();
      check_counters("after the E_r sweep");
    endtask

    // At E = 34 or 35 in two codeblocks, codeblock 1 (E_r = 17, T = 6) starts at lane 1, so its
    // second beat begins on the last row of column 1 and leaves the walk on row 1 of column 4,
    // three columns on. No other E_r or first lane takes a beat that far. Fillers ahead move
    // codeblock 1 through the four partitions.
    task segment_late_columns();
      reg_poll(REG_PLACED_LO, 32'hffff_ffff, 32'h0, 400, "handles free before the late column case");
      reg_poll(REG_PLACED_HI, 32'hffff_ffff, 32'h0, 400, "handles free before the late column case");
      for (int unsigned p = 0; p < 4; p++) begin
        tb_uci batch[$];
        tb_uci u;
        for (int unsigned f = 0; f < (p + 3) % 4; f++) begin
          batch.push_back(filler(54 + f, 32));
        end
        u = new(50 + p, $urandom_range(0, 31), 34 + p % 2, 32, $urandom_range(1, 17), 1, 1);
        foreach (u.llr[i]) begin
          if (u.llr[i] == 0) begin
            u.llr[i] = 1;
          end
        end
        batch.push_back(u);
        alloc.clear();
        place_all(batch);
        if (u.part[1] != p) begin
          fail($sformatf("late column case meant for partition %0d placed in %0d", p, u.part[1]));
        end
        foreach (batch[i]) begin
          send_uci(batch[i], 0, batch[i].beats(), 4);
        end
        wait_streams_empty(8000);
        wait_all_drained(8000);
      end
      check_place_counts("late column cases drained");
    endtask

    // Accepted beat rate of one partition
    task test_rates();
      tb_uci single;
      tb_uci fillers[$];
      tb_uci short_blocks[$];
      tb_uci lone;
      int unsigned handle;
      watchdog_ns = 120000.0;
      start_up();
      model_alloc = 1;

      single = new(0, $urandom_range(0, 31), 2048, 512, 300, 0, 0);
      push_uci(single);
      wait_placed(single);
      send_uci(single, 0, single.beats(), 1);
      wait_streams_empty(4000);
      check_rate(1, "back-to-back beats to one partition");
      wait_all_drained(4000);

      // fill partitions 1 to 3 so that every later codeblock goes to partition 0
      for (int unsigned h = 1; h <= 32; h++) begin
        tb_uci u = new(h, $urandom_range(0, 31), 16, 1024, h % 2 ? 4 : 500, 0, 0);
        fillers.push_back(u);
      end
      place_all(fillers);
      check_place_counts("32 codeblocks of N = 1,024");
      foreach (fillers[i]) begin
        if (fillers[i].part[0] == 0) begin
          force_uci(fillers[i]);
        end
      end
      wait_all_drained(8000);
      foreach (fillers[i]) begin
        if (fillers[i].part[0] == 0) begin
          wait_released(fillers[i].handle);
        end
      end
      check_place_counts("partition 0 emptied by force complete");

      // E differs from context to context, so that contexts c and c + 16 hold different
      // descriptors, and the codeblock in context 27 is forced complete part-way after the
      // rate is measured, since its marker takes a beat slot
      handle = 33;
      for (int i = 0; i < 32; i++) begin
        tb_uci u = new(handle, $urandom_range(0, 31), $urandom_range(192, 320), 32, 10, 0, 0);
        short_blocks.push_back(u);
        handle = handle == 63 ? 0 : handle + 1;
      end
      place_all(short_blocks);
      foreach (short_blocks[i]) begin
        if (short_blocks[i].part[0] != 0) begin
          fail($sformatf("model places handle %0d in partition %0d", short_blocks[i].handle,
                         short_blocks[i].part[0]));
        end
      end
      check_place_counts("32 codeblocks of N = 32 in partition 0");
      foreach (short_blocks[i]) begin
        if (short_blocks[i].base[0] == 27) begin
          short_blocks[i].force_after = 9;
          send_uci(short_blocks[i], 0, 9, 2);
        end else begin
          send_uci(short_blocks[i], 0, short_blocks[i].beats(), 2);
        end
      end
      wait_streams_empty(8000);
      check_rate(2, "32 interleaved codeblocks of N = 32");
      force_when_taken(short_blocks);
      wait_all_drained(8000);
      check_place_counts("N = 32 codeblocks drained");

      // context 27 loaded a second time, so with the other generation, and forced again
      short_blocks.delete();
      for (int unsigned h = 0; h < 64 && short_blocks.size() < 28; h++) begin
        tb_uci holder = current_uci(h);
        if (holder == null || holder.finished()) begin
          tb_uci u = new(h, $urandom_range(0, 31), $urandom_range(40, 120),
                         32 << $urandom_range(0, 3), $urandom_range(1, 40), 0, 0);
          short_blocks.push_back(u);
        end
      end
      place_all(short_blocks);
      if (short_blocks[27].part[0] != 0 || short_blocks[27].base[0] != 27) begin
        fail($sformatf("model places the 28th codeblock in partition %0d unit %0d",
                       short_blocks[27].part[0], short_blocks[27].base[0]));
      end
      foreach (short_blocks[i]) begin
        if (i == 27) begin
          short_blocks[i].force_after = $urandom_range(1, short_blocks[i].beats() - 1);
          send_uci(short_blocks[i], 0, short_blocks[i].force_after, 5);
        end else begin
          send_uci(short_blocks[i], 0, short_blocks[i].beats(), 5);
        end
      end
      fork
        wait_streams_empty(8000);
        force_when_taken(short_blocks);
      join
      wait_all_drained(8000);
      check_place_counts("context 27 forced a second time");

      lone = new(fillers[0].part[0] == 0 ? fillers[0].handle : fillers[4].handle,
                 $urandom_range(0, 31), 8192, 32, 20, 0, 0);
      push_uci(lone);
      wait_placed(lone);
      if (lone.part[0] != 0) begin
        fail("model places the lone codeblock outside partition 0");
      end
      send_uci(lone, 0, lone.beats(), 3);
      wait_streams_empty(8000);
      check_rate(3, "lone codeblock of N = 32, E = 8,192");
      wait_all_drained(4000);
      check_counters("after the rate runs");

      // loads, beats, drains and force markers together in partition 0
      model_alloc = 0;
      churn(120, 4);
      model_alloc = 1;
      check_place_counts("partition 0 empty after the mixed traffic");
      check_counters("after the mixed traffic");
    endtask

    // Forces each codeblock of the list that has force_after set, once that many beats are taken
    task force_when_taken(input tb_uci list[$]);
      foreach (list[i]) begin
        if (list[i].force_after >= 0) begin
          while (list[i].beats_taken < list[i].force_after) begin
            wait_clk(1);
          end
          force_uci(list[i]);
        end
      end
    endtask

    function tb_uci churn_uci(int unsigned handle);
      // N up to 256 twice as often as 512 and 1,024
      int unsigned n = 32 << ($urandom_range(0, 9) % 6);
      bit seg = $urandom_range(0, 2) == 0;
      int unsigned e = $urandom_range(seg ? 32 : 16, 640);
      int unsigned e_r = seg ? e / 2 : e;
      int unsigned k = $urandom_range(1, e_r < n ? e_r : n);
      tb_uci u;
      u = new(handle, $urandom_range(0, 31), e, n, k, seg, $urandom_range(0, 1));
      if ($urandom_range(0, 5) == 0) begin
        u.force_after = $urandom_range(0, u.beats() - 1);
      end
      return u;
    endfunction

    // Descriptors pushed while earlier codeblocks stream and drain, so that loads meet beats
    // and drain look-ups in the partitions. Handles are reused once PLACED shows them free,
    // and about one UCI in six is forced complete after a part of its beats.
    task churn(input int count, input int group);
      tb_uci live[$];
      int unsigned pool[$];
      int pushed = 0;
      longint start = cycle;
      for (int unsigned h = 0; h < 64; h++) begin
        tb_uci holder = current_uci(h);
        if (holder == null || holder.finished()) begin
          pool.push_back(h);
        end
      end
      while (pushed < count || live.size() > 0) begin
        bit busy = 0;
        if (cycle - start > 60000) begin
          fail($sformatf("mixed traffic: %0d of %0d UCIs pushed, %0d unfinished after %0d cycles",
                         pushed, count, live.size(), cycle - start));
          return;
        end
        for (int i = live.size() - 1; i >= 0; i--) begin
          if (live[i].finished()) begin
            pool.push_back(live[i].handle);
            live.delete(i);
          end
        end
        if (pushed < count && pool.size() > 0 && live.size() < 24) begin
          int unsigned handle = pool.pop_front();
          bit in_use;
          placed_bit(handle, in_use);
          if (in_use) begin
            pool.push_back(handle);
          end else begin
            tb_uci u = churn_uci(handle);
            push_uci(u);
            live.push_back(u);
            pushed++;
            busy = 1;
          end
        end
        update_placed();
        foreach (live[i]) begin
          tb_uci u = live[i];
          if (u.placed && !u.started) begin
            u.started = 1;
            send_uci(u, 0, u.force_after < 0 ? u.beats() : u.force_after, group);
          end else if (u.started && !u.forced && u.force_after >= 0 &&
                       u.beats_taken == u.force_after) begin
            force_uci(u);
            busy = 1;
          end
        end
        if (!busy) begin
          wait_clk(4);
        end
      end
      wait_all_drained(8000);
      note($sformatf("mixed traffic: %0d UCIs in %0d cycles", count, cycle - start));
    endtask

    task test_forwarding();
      tb_uci shared[$];
      watchdog_ns = 120000.0;
      start_up();
      for (int unsigned i = 0; i < FORWARD_CASES; i++) begin
        tb_uci u = new(i, $urandom_range(0, 31), FORWARD_E[i], FORWARD_N[i], 1, 0, 1);
        push_uci(u);
        wait_placed(u);
        send_uci(u, 0, u.beats(), 1);
        wait_streams_empty(20000);
        wait_all_drained(4000);
      end

      // At N = 64 and T = 68 the last LLRs of a codeblock fall on word 0 behind a run of entries
      // for the same bank, so they wait in the scheduler window longest while the drain starts
      // with that word. One such codeblock alone in each partition, with fillers steering it there.
      for (int unsigned p = 0; p < 4; p++) begin
        tb_uci steered[$];
        tb_uci u;
        for (int unsigned f = 0; f < p; f++) begin
          steered.push_back(filler(30 + f, 32));
        end
        u = new(20 + p, $urandom_range(0, 31), 2344 - 16 * p, 64, 1, 0, 1);
        steered.push_back(u);
        model_alloc = 1;
        alloc.clear();
        place_all(steered);
        check_place_counts($sformatf("window tail case in partition %0d", p));
        if (u.part[0] != p) begin
          fail($sformatf("window tail case meant for partition %0d placed in %0d", p, u.part[0]));
        end
        foreach (steered[i]) begin
          send_uci(steered[i], 0, steered[i].beats(), 1);
        end
        wait_streams_empty(20000);
        wait_all_drained(4000);
        model_alloc = 0;
      end

      // lone LLR on word 0 behind another codeblock's run for its bank, at window places 3, 0,
      // 11 and 14, the last in the south-east partition
      window_alone(40, 531, 64, 2150, 2, 0);
      window_alone(0, 530, 64, 2148, 2, 16);
      window_alone(40, 668, 32, 2212, 5, 0);
      window_alone(40, 667, 32, 2148, 2, 3);

      // the place 14 case again in the south-west partition
      window_alone(40, 667, 32, 2148, 2, 2);

      // two codeblocks of one partition interleaved, three others beside them
      for (int unsigned i = 0; i < 5; i++) begin
        tb_uci u = new(10 + i, $urandom_range(0, 31), i == 0 || i == 4 ? 2081 : 600,
                       i == 0 || i == 4 ? 64 : 1024, 1, 0, 1);
        shared.push_back(u);
      end
      model_alloc = 1;
      alloc.clear();
      place_all(shared);
      if (shared[0].part[0] != shared[4].part[0]) begin
        fail("model places the interleaved pair apart");
      end
      foreach (shared[i]) begin
        send_uci(shared[i], 0, shared[i].beats(), 2);
      end
      wait_streams_empty(20000);
      wait_all_drained(8000);

      // lone LLR on word 0 at the highest window place, behind eleven entries for its bank
      window_highest(48, 2635, 2149);
      check_counters("after the forwarding cases");
    endtask

    // The codeblock's beats go out but its last, then the other codeblock's short of its last
    // few (tail), whose entries for the bank of word 0 fill the window, then the last beat. Its
    // LLR on word 0 is the only one on that bank, so it waits alone behind the run while the drain
    // begins with that word. The last beat's length and the tail set the window place it takes.
    // Small fillers ahead, four a partition, move the pair to higher contexts, and 4 c + p of
    // them put it at contexts c and c + 1 of partition p.
    task window_alone(input int unsigned handle, input int unsigned e_last, input int unsigned n_last,
                      input int unsigned e_run, input int unsigned tail, input int small_fillers);
      tb_uci batch[$];
      tb_uci last;
      tb_uci run;
      tb_stream stream;
      for (int f = 0; f < small_fillers; f++) begin
        batch.push_back(filler(handle + 8 + f, 32));
      end
      last = new(handle, $urandom_range(0, 31), e_last, n_last, 1, 0, 0);
      foreach (last.llr[i]) begin
        last.llr[i] = $urandom_range(1, 7);
      end
      batch.push_back(last);
      for (int b = 1; b < 4; b++) begin
        tb_uci big = new(handle + b, $urandom_range(0, 31), 64, 1024, 1, 0, 0);
        batch.push_back(big);
      end
      run = new(handle + 4, $urandom_range(0, 31), e_run, 64, 1, 0, 0);
      batch.push_back(run);
      model_alloc = 1;
      alloc.clear();
      place_all(batch);
      check_place_counts($sformatf("window case of handle %0d", handle));
      if (last.part[0] != run.part[0] || run.base[0] != last.base[0] + 1 ||
          last.part[0] != small_fillers % 4 || last.base[0] != small_fillers / 4) begin
        fail($sformatf("window case placed in partitions %0d and %0d, contexts %0d and %0d",
                       last.part[0], run.part[0], last.base[0], run.base[0]));
      end
      stream = new_stream();
      add_beats(stream, last, 0, last.beats() - 1, 1);
      add_beats(stream, run, 0, run.beats() - tail, 1);
      add_beats(stream, last, last.beats() - 1, last.beats(), 1);
      add_beats(stream, run, run.beats() - tail, run.beats(), 1);
      streams.push_back(stream);
      wait_streams_empty(20000);

      // the steering codeblocks only after the pair's drains, so that both decoder ports are free
      wait_all_drained(8000);
      foreach (batch[i]) begin
        if (batch[i] != last && batch[i] != run) begin
          send_uci(batch[i], 0, batch[i].beats(), 1);
        end
      end
      wait_streams_empty(20000);
      wait_all_drained(8000);
      model_alloc = 0;
    endtask

    function tb_uci filler(int unsigned handle, int unsigned n);
      tb_uci u = new(handle, $urandom_range(0, 31), 16, n, 4, 0, 0);
      return u;
    endfunction

    task complete_where(input tb_uci batch[$], input int unsigned n,
                                  input int unsigned part, input int unsigned unit_mask);
      foreach (batch[i]) begin
        tb_uci u = batch[i];
        if (!u.dead && u.placed && u.drained[0] == 0 && u.n == n &&
            (part > 3 || u.part[0] == part) && unit_mask[u.base[0] % 32]) begin
          send_uci(u, u.beats_taken, u.beats(), 5);
        end
      end
      wait_streams_empty(20000);
      wait_all_drained(20000);
    endtask

    // The last beat of the first codeblock carries three LLRs, on words 1, 2 and 0, and it follows
    // all but two beats of the second codeblock, whose entries for word 0's bank then hold eleven
    // window places. The word 0 LLR is the third entry of its half, so it takes the highest free
    // place, 15, and waits there alone for eleven cycles while the drain begins with its word. The
    // first codeblock repeats every position about 41 times, so its LLRs are kept small and signed
    // to leave its sums unsaturated and a late LLR visible.
    task window_highest(input int unsigned handle, input int unsigned e_last,
                        input int unsigned e_run);
      tb_uci batch[$];
      tb_uci last;
      tb_uci run;
      tb_stream stream;
      last = new(handle, $urandom_range(0, 31), e_last, 64, 1, 0, 0);
      foreach (last.llr[i]) begin
        last.llr[i] = $urandom_range(0, 1) ? int'($urandom_range(1, 3))
                                           : -int'($urandom_range(1, 3));
      end
      batch.push_back(last);
      for (int b = 1; b < 4; b++) begin
        tb_uci big = new(handle + b, $urandom_range(0, 31), 64, 1024, 1, 0, 0);
        batch.push_back(big);
      end
      run = new(handle + 4, $urandom_range(0, 31), e_run, 64, 1, 0, 0);
      batch.push_back(run);
      model_alloc = 1;
      alloc.clear();
      place_all(batch);
      if (last.part[0] != run.part[0] || run.base[0] != last.base[0] + 1) begin
        fail($sformatf("highest place case placed in partitions %0d and %0d, contexts %0d and %0d",
                       last.part[0], run.part[0], last.base[0], run.base[0]));
      end
      stream = new_stream();
      add_beats(stream, last, 0, last.beats() - 1, 1);
      add_beats(stream, run, 0, run.beats() - 2, 1);
      add_beats(stream, last, last.beats() - 1, last.beats(), 1);
      add_beats(stream, run, run.beats() - 2, run.beats(), 1);
      streams.push_back(stream);
      wait_streams_empty(20000);
      foreach (batch[i]) begin
        if (batch[i] != last && batch[i] != run) begin
          send_uci(batch[i], 0, batch[i].beats(), 1);
        end
      end
      wait_streams_empty(20000);
      wait_all_drained(8000);
      model_alloc = 0;
    endtask

    task test_placement();
      tb_uci batch[$];
      tb_uci big;
      tb_uci behind;
      tb_uci small_one;
      tb_uci large_one;
      int unsigned handle = 0;
      bit value;
      watchdog_ns = 150000.0;
      start_up();
      model_alloc = 1;

      // one-unit, two-unit and four-unit codeblocks side by side
      for (int i = 0; i < 16; i++) begin
        batch.push_back(filler(handle++, 64));
      end
      place_all(batch);
      check_place_counts("16 of N = 64");
      for (int i = 0; i < 8; i++) begin
        tb_uci u = filler(handle++, 512);
        batch.push_back(u);
        push_uci(u);
      end
      wait_all_placed();
      check_place_counts("then 8 of N = 512");
      for (int i = 0; i < 20; i++) begin
        tb_uci u = filler(handle++, 1024);
        batch.push_back(u);
        push_uci(u);
      end
      wait_all_placed();
      check_place_counts("then 20 of N = 1,024");

      // free units 1 to 3 everywhere, refill unit 1, then take the pair at 6 and 7
      complete_where(batch, 64, 4, 32'h0000_000e);
      check_place_counts("units 1 to 3 freed");
      for (int i = 0; i < 4; i++) begin
        tb_uci u = filler(handle++, 256);
        batch.push_back(u);
        push_uci(u);
      end
      wait_all_placed();
      check_place_counts("4 of N = 256 refilled");
      for (int i = 0; i < 4; i++) begin
        tb_uci u = filler(handle++, 512);
        batch.push_back(u);
        push_uci(u);
      end
      wait_all_placed();
      check_place_counts("4 of N = 512 in the free group");
      for (int unsigned p = 0; p < 4; p++) begin
        if (alloc.free_runs(p, 4) != 0 || alloc.free_units(p) < 4) begin
          fail($sformatf("placement sequence left partition %0d with %0d units, %0d groups of four",
                         p, alloc.free_units(p), alloc.free_runs(p, 4)));
        end
      end

      // an N = 1,024 codeblock waits while four units are free but no group of four
      big = new(handle++, $urandom_range(0, 31), 1024, 1024, 300, 0, 0);
      push_uci(big);
      wait_clk(1500);
      update_placed();
      if (big.placed) begin
        fail("N = 1,024 codeblock placed while no group of four is free");
      end
      check_place_counts("N = 1,024 waiting");
      complete_where(batch, 512, 2, 32'h0000_0040);
      wait_placed(big);
      if (big.part[0] != 2) begin
        fail($sformatf("model places the N = 1,024 codeblock in partition %0d", big.part[0]));
      end
      check_place_counts("N = 1,024 placed after partition 2 freed a pair");
      complete_uci(big, 6);
      check_place_counts("N = 1,024 drained");

      // Part two: one free group of four in partition 0, three free units elsewhere
      core_reset();
      wait_clk(SWEEP_CYCLES + 40);
      reg_poll(REG_STATUS, 32'h100, 32'h0, 100, "STATUS core reset bit after the reset");
      batch.delete();
      for (int unsigned h = 0; h < 32; h++) begin
        batch.push_back(filler(h, 1024));
      end
      place_all(batch);
      check_place_counts("32 of N = 1,024");
      foreach (batch[i]) begin
        if (batch[i].part[0] != 0 && batch[i].base[0] == 0) begin
          send_uci(batch[i], 0, batch[i].beats(), 7);
        end
      end
      wait_streams_empty(4000);
      wait_all_drained(4000);
      check_place_counts("group 0 freed in partitions 1 to 3");
      for (int unsigned h = 32; h < 35; h++) begin
        tb_uci u = filler(h, 64);
        batch.push_back(u);
        push_uci(u);
        wait_all_placed();
      end
      check_place_counts("one unit taken in partitions 1 to 3");
      foreach (batch[i]) begin
        if (batch[i].n == 1024 && batch[i].part[0] == 0 && batch[i].base[0] == 0) begin
          complete_uci(batch[i], 7);
        end
      end
      check_place_counts("group 0 freed in partition 0");

      small_one = new(35, $urandom_range(0, 31), 300, 256, 50, 0, 0);
      large_one = new(36, $urandom_range(0, 31), 1500, 1024, 400, 0, 0);
      behind = new(37, $urandom_range(0, 31), 100, 64, 20, 0, 0);
      push_uci(small_one);
      push_uci(large_one);
      push_uci(behind);
      wait_placed(small_one);
      wait_clk(1500);
      update_placed();
      if (large_one.placed || behind.placed) begin
        fail("the N = 1,024 codeblock or the one behind it placed after the N = 256 took the group");
      end
      placed_bit(36, value);
      if (value) begin
        fail("PLACED set for the N = 1,024 codeblock that has no room");
      end
      check_place_counts("N = 256 placed in the only group of four");
      complete_uci(small_one, 8);
      wait_placed(large_one);
      wait_placed(behind);
      check_place_counts("N = 1,024 and the next placed once the unit freed");
      send_uci(large_one, 0, large_one.beats(), 8);
      send_uci(behind, 0, behind.beats(), 8);
      wait_streams_empty(8000);
      wait_all_drained(8000);
      check_counters("after the placement runs");
    endtask

    // Beats of a stream whose beat 0 is held: the held beat, at most, has been taken
    task check_queue_held(input tb_uci u, input tb_stream stream, input string what);
      int taken = u.beats() - stream.beats.size();
      if (taken > 3) begin
        fail($sformatf("%s: %0d beats behind the held beat 0 were taken before its descriptor was placed",
                       what, taken - 1));
      end
    endtask

    // Beats behind a held beat 0: the port may take two of them, and the third waits until
    // the held beat is dropped, at least STALL_LIMIT and at most STALL_LIMIT + 8 cycles after
    // the port took it. We allow 8 more cycles for the port to take the third.
    task check_hold(input tb_beat held, input tb_beat behind[$], input longint low,
                    input longint high, input string what);
      longint hold;
      int early = 0;
      if (!held.accepted || behind.size() < 3) begin
        fail($sformatf("%s: held beat not taken by the port", what));
        return;
      end
      hold = behind[2].accept_cycle - held.accept_cycle;
      foreach (behind[i]) begin
        if (behind[i].accept_cycle - held.accept_cycle < low) begin
          early++;
        end
      end
      note($sformatf("%s: third beat behind it taken %0d cycles after it, %0d beats taken inside the hold",
                     what, hold, early));
      if (hold < low || hold > high) begin
        fail($sformatf("%s: third beat behind the held beat 0 taken after %0d cycles, expected %0d to %0d",
                       what, hold, low, high));
      end
      if (early > 2) begin
        fail($sformatf("%s: %0d beats behind the held beat 0 taken before ing_ready fell", what,
                       early));
      end
    endtask

    // The stall timer model gives the drop's window. The hold starts up to eight cycles after the
    // port took the beat, and the third beat behind it is taken up to eight cycles after the drop.
    task check_timer_drop(input tb_beat held, input tb_beat behind[$], input rdm_stall_timer timer,
                          input string what);
      longint earliest;
      longint latest;
      if (!held.accepted) begin
        fail($sformatf("%s: held beat not taken by the port", what));
        return;
      end
      if (behind.size() < 3 || !behind[2].accepted) begin
        fail($sformatf("%s: third beat behind the held beat never taken", what));
        return;
      end
      timer.drop_window(held.accept_cycle, held.accept_cycle + 8, earliest, latest);
      if (earliest < 0 || latest < 0) begin
        fail($sformatf("%s: the model finds no certain drop (%0d to %0d)", what, earliest, latest));
        return;
      end
      note($sformatf("%s: drop expected %0d to %0d cycles after the port took the beat", what,
                     earliest - held.accept_cycle, latest - held.accept_cycle));
      check_hold(held, behind, earliest - held.accept_cycle, latest + 8 - held.accept_cycle, what);
      count_drop(3);
    endtask

    // A STALL_LIMIT write reaches the core at most 32 cycles after its data phase
    task write_held_limit(input int unsigned value, input rdm_stall_timer timer);
      longint write_cycle;
      reg_write(REG_STALL_LIMIT, value);
      write_cycle = cycle;
      stall_limit = value & 16'hffff;
      timer.write(value, write_cycle - 1, write_cycle + 32);
      wait_command_idle();
    endtask

    task wait_accepted(input tb_beat beat, input int timeout_cycles, input string what);
      longint start = cycle;
      while (!beat.accepted) begin
        if (cycle - start > timeout_cycles) begin
          fail($sformatf("%s: beat not taken after %0d cycles", what, timeout_cycles));
          return;
        end
        wait_clk(1);
      end
    endtask

    // Beats behind a held beat that the port took
    function int taken_behind(tb_beat behind[$]);
      int count = 0;
      foreach (behind[i]) begin
        count += behind[i].accepted;
      end
      return count;
    endfunction

    // A push that has drained was placed, whether or not PLACED was read while it was
    function void forget_finished();
      for (int i = push_order.size() - 1; i >= 0; i--) begin
        if (push_order[i].finished()) begin
          push_order[i].placed = 1;
          push_order.delete(i);
        end
      end
    endfunction

    // Beat 0 held with the stall timer off, and limits written while a beat is held
    task timer_off_holds();
      tb_uci late;
      tb_uci side;
      tb_stream stream;
      tb_beat held;
      tb_beat behind[$];
      rdm_stall_timer timer;
      longint push_cycle;
      int taken;
      string what;

      // Held past the 16-bit range of the hold counter, then placed. Two beats behind it are
      // taken, and the rest are taken and forwarded once it is placed.
      forget_finished();
      set_stall_limit(0);
      late = new(54, 12, 200, 64, 30, 0, 0);
      stream = new_stream();
      add_beats(stream, late, 0, late.beats(), 7);
      held = stream.beats[0];
      held.keep_offered = 1;
      behind = stream.beats[1:$];
      streams.push_back(stream);
      what = "beat 0 held with STALL_LIMIT 0";
      wait_accepted(held, 100, what);
      wait_clk(66000);
      taken = taken_behind(behind);
      if (taken > 2) begin
        fail($sformatf("%s: %0d beats behind it taken", what, taken));
      end
      check_counters({what, " for 66,000 cycles"});
      push_cycle = cycle;
      push_uci(late);
      wait_placed(late);
      wait_streams_empty(4000);
      note($sformatf("%s: %0d beats behind it taken in the hold, descriptor pushed %0d cycles after it was taken",
                     what, taken, push_cycle - held.accept_cycle));
      if (push_cycle - held.accept_cycle <= 65536) begin
        fail($sformatf("%s: hold of %0d cycles only", what, push_cycle - held.accept_cycle));
      end
      if (behind[2].accept_cycle < push_cycle) begin
        fail($sformatf("%s: third beat behind it taken before its descriptor was pushed", what));
      end
      wait_all_drained(4000);
      check_counters({what, ", then placed"});

      // Held at 2,048 for 200 cycles, 0 written, then 600: the counter stops near 200 while
      // the limit is 0 and counts on from there, so the beat goes about 400 cycles after the 600.
      set_stall_limit(2048);
      side = new(55, 13, 400, 128, 40, 0, 0);
      push_uci(side);
      wait_placed(side);
      stream = new_stream();
      held = stray_beat(56, 2, 0, BEAT_UNCOUNTED, 8);
      held.keep_offered = 1;
      stream.beats.push_back(held);
      add_beats(stream, side, 0, 6, 8);
      behind = stream.beats[1:$];
      streams.push_back(stream);
      what = "STALL_LIMIT 0 written after 200 cycles of hold, 600 after 3,000 more";
      timer = new(2048);
      wait_accepted(held, 100, what);
      wait_clk(200);
      write_held_limit(0, timer);
      reg_poll(REG_STALL_LIMIT, 32'hffff_ffff, 0, 64, {what, ": STALL_LIMIT"});
      wait_clk(3000);
      if (taken_behind(behind) > 2) begin
        fail($sformatf("%s: beat dropped while the limit was 0", what));
      end
      check_counters({what, ": limit 0"});
      write_held_limit(600, timer);
      wait_streams_empty(4000);
      check_timer_drop(held, behind, timer, what);
      check_counters({what, ": dropped"});

      // 1 written with the counter at 0, for a beat taken while the limit was 0
      set_stall_limit(0);
      stream = new_stream();
      held = stray_beat(57, 2, 0, BEAT_UNCOUNTED, 8);
      held.keep_offered = 1;
      stream.beats.push_back(held);
      add_beats(stream, side, 6, 12, 8);
      behind = stream.beats[1:$];
      streams.push_back(stream);
      what = "STALL_LIMIT 1 written after 300 cycles of hold at 0";
      timer = new(0);
      wait_accepted(held, 100, what);
      wait_clk(300);
      write_held_limit(1, timer);
      wait_streams_empty(2000);
      check_timer_drop(held, behind, timer, what);

      // 1 written with the counter well above it
      set_stall_limit(2048);
      stream = new_stream();
      held = stray_beat(58, 2, 0, BEAT_UNCOUNTED, 8);
      held.keep_offered = 1;
      stream.beats.push_back(held);
      add_beats(stream, side, 12, 18, 8);
      behind = stream.beats[1:$];
      streams.push_back(stream);
      what = "STALL_LIMIT 1 written after 100 cycles of hold at 2,048";
      timer = new(2048);
      wait_accepted(held, 100, what);
      wait_clk(100);
      write_held_limit(1, timer);
      wait_streams_empty(2000);
      check_timer_drop(held, behind, timer, what);

      placed_after_hold(side);
      set_stall_limit(2048);
      complete_uci(side, 8);
      check_counters("after the holds with the timer off");
    endtask

    // Held beats whose handles are placed after a 0 is written, with beats of side behind them
    task placed_after_hold(input tb_uci side);
      tb_uci late;
      tb_uci wrong;
      tb_stream stream;
      tb_beat held;
      tb_beat behind[$];
      rdm_stall_timer timer;
      longint earliest;
      longint latest;
      longint push_cycle;
      string what;

      // 0 written after 100 cycles of a hold at 2,048. The counter stops well below 2,048, so the
      // beat is still held 3,000 cycles on, and it is forwarded once its descriptor is placed.
      set_stall_limit(2048);
      late = new(62, 16, 120, 64, 20, 0, 1);
      stream = new_stream();
      add_beats(stream, late, 0, 1, 9);
      held = stream.beats[0];
      held.keep_offered = 1;
      add_beats(stream, side, 18, 24, 9);
      add_beats(stream, late, 1, late.beats(), 9);
      behind = stream.beats[1:$];
      streams.push_back(stream);
      what = "STALL_LIMIT 0 written after 100 cycles of hold at 2,048, then placed";
      timer = new(2048);
      wait_accepted(held, 100, what);
      wait_clk(100);
      write_held_limit(0, timer);
      wait_clk(3000);
      timer.drop_window(held.accept_cycle, held.accept_cycle + 8, earliest, latest);
      if (earliest >= 0) begin
        fail($sformatf("%s: the model drops the beat %0d cycles after it was taken", what,
                       earliest - held.accept_cycle));
      end
      if (taken_behind(behind) > 2) begin
        fail($sformatf("%s: %0d beats behind it taken while held", what, taken_behind(behind)));
      end
      check_counters({what, ": held"});
      push_cycle = cycle;
      push_uci(late);
      wait_placed(late);
      wait_streams_empty(4000);
      wait_all_drained(4000);
      note($sformatf("%s: descriptor pushed %0d cycles after the beat was taken, third beat behind it taken %0d cycles after the push",
                     what, push_cycle - held.accept_cycle, behind[2].accept_cycle - push_cycle));
      if (behind[2].accept_cycle < push_cycle) begin
        fail($sformatf("%s: third beat behind it taken before the descriptor was pushed", what));
      end
      if (late.drained[0] != 1) begin
        fail($sformatf("%s: codeblock not drained", what));
      end
      check_counters({what, ": forwarded"});

      // Held with the timer off, then its handle placed with another slot. The held beat is
      // checked again and dropped for its slot, so the beat 1 behind it meets an expected index
      // of 0 and the beat 0 after that is the one forwarded.
      set_stall_limit(0);
      wrong = new(59, 17, 120, 64, 20, 0, 1);
      stream = new_stream();
      held = stray_beat(59, 18, 0, BEAT_UNCOUNTED, 10);
      held.keep_offered = 1;
      stream.beats.push_back(held);
      add_beats(stream, side, 24, 26, 10);
      stream.beats.push_back(make_beat(wrong, 1, 10));
      stream.beats[$].kind = BEAT_DROP_INDEX;
      add_beats(stream, wrong, 0, 1, 10);
      add_beats(stream, side, 26, 30, 10);
      add_beats(stream, wrong, 1, wrong.beats(), 10);
      behind = stream.beats[1:$];
      streams.push_back(stream);
      what = "beat 0 held with STALL_LIMIT 0, its descriptor pushed with another slot";
      wait_accepted(held, 100, what);
      wait_clk(1000);
      if (taken_behind(behind) > 2) begin
        fail($sformatf("%s: %0d beats behind it taken while held", what, taken_behind(behind)));
      end
      check_counters({what, ": held"});
      push_cycle = cycle;
      push_uci(wrong);
      wait_placed(wrong);
      wait_streams_empty(4000);
      count_drop(0);
      wait_all_drained(4000);
      note($sformatf("%s: third beat behind it taken %0d cycles after the push", what,
                     behind[2].accept_cycle - push_cycle));
      if (behind[2].accept_cycle < push_cycle) begin
        fail($sformatf("%s: third beat behind it taken before the descriptor was pushed", what));
      end
      if (wrong.drained[0] != 1) begin
        fail($sformatf("%s: codeblock not drained", what));
      end
      check_counters({what, ": dropped for its slot"});
    endtask

    // Error drops, counters, interrupt and clearing
    task test_errors();
      tb_uci main;
      tb_uci other;
      longint write_cycle;
      tb_uci late;
      tb_stream stream;
      tb_beat held;
      tb_beat behind[$];
      watchdog_ns = 200000.0;
      start_up();
      set_irq_enable(4'hf);
      check_counters("after reset");

      main = new(3, 7, 400, 128, 40, 0, 0);
      other = new(4, 9, 600, 256, 40, 0, 0);
      push_uci(main);
      push_uci(other);
      wait_all_placed();

      // slot, repeated index and missing index
      stream = new_stream();
      stream.beats.push_back(stray_beat(3, 8, 0, BEAT_DROP_SLOT, 1));
      add_beats(stream, main, 0, 2, 1);
      stream.beats.push_back(make_beat(main, 1, 1));
      stream.beats[$].kind = BEAT_DROP_INDEX;
      stream.beats.push_back(make_beat(main, 3, 1));
      stream.beats[$].kind = BEAT_DROP_INDEX;
      add_beats(stream, main, 2, 20, 1);
      streams.push_back(stream);
      wait_streams_empty(2000);
      check_counters("slot and index errors");

      // unassigned handle with an index above 0 is dropped at once
      stream = new_stream();
      stream.beats.push_back(stray_beat(50, 1, 5, BEAT_DROP_UNASSIGNED, 2));
      add_beats(stream, main, 20, main.beats(), 2);
      streams.push_back(stream);
      wait_streams_empty(2000);
      check_counters("unassigned drop");
      wait_all_drained(4000);

      // index 0 of an unassigned handle waits for the stall limit
      set_stall_limit(64);
      stream = new_stream();
      held = stray_beat(51, 2, 0, BEAT_DROP_TIMER, 3);
      held.keep_offered = 1;
      stream.beats.push_back(held);
      add_beats(stream, other, 0, 6, 3);
      behind = stream.beats[1:$];
      streams.push_back(stream);
      wait_streams_empty(4000);
      check_hold(held, behind, 64, 64 + 16,
                 "index 0 of an unassigned handle, STALL_LIMIT 64");
      check_counters("timer drop");

      // a new limit written while a beat is held applies from its arrival
      set_stall_limit(2048);
      stream = new_stream();
      held = stray_beat(52, 2, 0, BEAT_DROP_TIMER, 4);
      held.keep_offered = 1;
      stream.beats.push_back(held);
      add_beats(stream, other, 6, 12, 4);
      behind = stream.beats[1:$];
      streams.push_back(stream);
      wait_clk(100);
      reg_write(REG_STALL_LIMIT, 32);
      write_cycle = cycle;
      stall_limit = 32;
      wait_streams_empty(4000);
      // the new limit reaches the core at most 32 cycles after the write's data phase
      check_hold(held, behind, write_cycle - held.accept_cycle - 1,
                 write_cycle - held.accept_cycle + 32 + 8 + 8,
                 "STALL_LIMIT lowered from 2,048 to 32 after 100 cycles of hold");
      check_counters("timer drop after a lowered limit");

      // a held beat 0 goes on once its descriptor is placed
      set_stall_limit(2048);
      late = new(53, 11, 200, 64, 30, 0, 0);
      stream = new_stream();
      add_beats(stream, late, 0, late.beats(), 5);
      stream.beats[0].keep_offered = 1;
      streams.push_back(stream);
      wait_clk(200);
      check_queue_held(late, stream, "held beat 0 before its descriptor");
      push_uci(late);
      wait_streams_empty(4000);
      add_beats(stream, other, 12, other.beats(), 5);
      streams.push_back(stream);
      wait_streams_empty(4000);
      wait_all_drained(4000);
      check_counters("held beat placed");
      timer_off_holds();

      // interrupt enables mask IRQ_STATUS
      set_irq_enable(4'h0);
      check_counters("enables off");
      set_irq_enable(4'h8);
      check_counters("timer enable alone");
      set_irq_enable(4'h1);
      check_counters("slot enable alone");
      set_irq_enable(4'hf);

      // force complete of an unassigned handle does nothing
      command(OP_FORCE, 60);
      wait_clk(200);
      check_counters("force complete of an unassigned handle");

      // an unknown opcode clears nothing and leaves the limit alone
      reg_write(REG_CMD, 32'h0000_0345);
      reg_write(REG_CMD, 32'h0000_0005);
      wait_clk(100);
      check_counters("after unknown opcodes");
      reg_expect(REG_STALL_LIMIT, 32'hffff_ffff, stall_limit, "STALL_LIMIT after unknown opcodes");

      // command 2 clears flags and counters
      clear_errors();
      check_counters("after command 2");

      // the counters saturate at 65,535
      stream = new_stream();
      for (int i = 0; i < 65540; i++) begin
        stream.beats.push_back(stray_beat(61, 0, 1 + i % 2000, BEAT_DROP_UNASSIGNED, 6));
      end
      streams.push_back(stream);
      wait_streams_empty(140000);
      check_counters("unassigned drops past 65,535");
      clear_errors();
      check_counters("cleared after saturation");
    endtask

    // Force complete, blocked queue with a held beat, and decoder back-pressure
    task test_force();
      tb_uci flight;
      tb_uci segmented;
      tb_uci open;
      tb_uci again;
      tb_uci queued[$];
      tb_uci mixed[$];
      tb_stream stream;
      tb_beat held;
      tb_beat behind[$];
      logic [31:0] status;
      bit error;
      int accepted;
      watchdog_ns = 150000.0;
      start_up();
      set_irq_enable(4'hf);

      // a force marker in every partition, at the first and then the second load of its
      // context, so with both generations
      model_alloc = 1;
      for (int round = 0; round < 2; round++) begin
        tb_uci group[$];
        for (int p = 0; p < 4; p++) begin
          tb_uci u = new(44 + 4 * round + p, $urandom_range(0, 31), 900, 1024, 400, 0, 0);
          group.push_back(u);
        end
        place_all(group);
        foreach (group[p]) begin
          if (group[p].part[0] != p || group[p].base[0] != 28) begin
            fail($sformatf("model places handle %0d in partition %0d unit %0d", group[p].handle,
                           group[p].part[0], group[p].base[0]));
          end
          group[p].force_after = 2 + p + round;
          send_uci(group[p], 0, group[p].force_after, 1);
        end
        wait_streams_empty(2000);
        foreach (group[p]) begin
          force_uci(group[p]);
        end
        wait_all_drained(4000);
        foreach (group[p]) begin
          wait_released(group[p].handle);
        end
        check_place_counts($sformatf("forced in every partition, round %0d", round));
      end
      model_alloc = 0;

      // the command lands while the codeblock's last beats are still in the partition
      flight = new(10, 3, 4096, 1024, 500, 0, 0);
      push_uci(flight);
      wait_placed(flight);
      send_uci(flight, 0, 300, 1);
      while (flight.beats_taken < 300) begin
        @(posedge clk);
      end
      flight.forced = 1;
      reg_write(REG_CMD, (OP_FORCE << 8) | flight.handle);
      wait_command_idle();
      wait_all_drained(8000);
      if (flight.drained[0] != 1) begin
        fail("forced codeblock did not drain");
      end
      stream = new_stream();
      stream.beats.push_back(make_beat(flight, 300, 1));
      stream.beats[0].kind = BEAT_DROP_UNASSIGNED;
      streams.push_back(stream);
      wait_streams_empty(2000);
      check_counters("beat after force complete");
      wait_released(flight.handle);

      // Segmented: codeblock 0 complete and drained, codeblock 1 forced part-way while both
      // decoder ports are held. Codeblock 1 has 32 words, more than the spine can hold, so
      // the handle must stay placed until the ports take them.
      foreach (SEGMENT_HANDLES[i]) begin
        bit still_placed;
        segmented = new(SEGMENT_HANDLES[i], 4, 1000, 256, 60, 1, 0);
        wait_released(segmented.handle);
        push_uci(segmented);
        wait_placed(segmented);
        send_uci(segmented, 0, 70, 2);
        wait_streams_empty(2000);
        wait_all_drained(2000);
        ready_low = '{1, 1};
        force_uci(segmented);
        wait_clk(300);
        placed_bit(segmented.handle, still_placed);
        if (!still_placed) begin
          fail($sformatf("handle %0d released with codeblock 1 still undrained", segmented.handle));
        end
        ready_low = '{0, 0};
        wait_all_drained(4000);
        wait_released(segmented.handle);
      end

      // queue full behind a handle in use, a beat held, recovery by force complete
      set_stall_limit(4000);
      open = new(12, 5, 200, 64, 20, 0, 0);
      push_uci(open);
      wait_placed(open);
      send_uci(open, 0, 5, 3);
      wait_streams_empty(2000);
      again = new(12, 6, 100, 64, 20, 0, 0);
      push_descriptor(again, error);
      if (error) begin
        fail("push behind a handle in use answered ERROR");
      end
      accepted = 0;
      for (int i = 0; i < 20; i++) begin
        tb_uci u = new(13 + i, 7, 16, 32, 4, 0, 0);
        reg_read(REG_STATUS, status);
        push_descriptor(u, error);
        if (error) begin
          if (status[4:0] != 16) begin
            fail($sformatf("push answered ERROR with STATUS %h", status));
          end
          break;
        end
        queued.push_back(u);
        accepted++;
      end
      note($sformatf("%0d descriptors taken behind the blocked head", accepted));
      if (accepted != 15 && accepted != 16) begin
        fail($sformatf("queue took %0d descriptors behind the blocked head", accepted));
      end
      reg_expect(REG_STATUS, 32'h1f, 32'd16, "STATUS with the queue full");
      stream = new_stream();
      held = make_beat(queued[0], 0, 4);
      held.keep_offered = 1;
      stream.beats.push_back(held);
      add_beats(stream, queued[0], 1, queued[0].beats(), 4);
      streams.push_back(stream);
      wait_clk(300);
      check_queue_held(queued[0], stream, "held beat 0 with its descriptor queued behind a blocked head");
      force_uci(open);
      wait_all_placed(8000);
      wait_streams_empty(8000);
      foreach (queued[i]) begin
        if (i > 0) begin
          send_uci(queued[i], 0, queued[i].beats(), 4);
        end
      end
      send_uci(again, 0, again.beats(), 4);
      wait_streams_empty(8000);
      wait_all_drained(8000);
      check_counters("queue recovered by force complete");

      // the same blockage, a held beat that the timer drops
      set_stall_limit(200);
      open = new(20, 5, 200, 64, 20, 0, 0);
      wait_released(20);
      push_uci(open);
      wait_placed(open);
      send_uci(open, 0, 5, 5);
      wait_streams_empty(2000);
      again = new(20, 6, 100, 64, 20, 0, 0);
      push_descriptor(again, error);
      if (error) begin
        fail("push behind a handle in use answered ERROR");
      end
      queued.delete();
      for (int i = 0; i < 3; i++) begin
        tb_uci u;
        wait_released(21 + i);
        u = new(21 + i, 7, 16, 32, 4, 0, 0);
        push_descriptor(u, error);
        queued.push_back(u);
      end
      stream = new_stream();
      held = stray_beat(21, 7, 0, BEAT_DROP_TIMER, 6);
      held.keep_offered = 1;
      stream.beats.push_back(held);
      add_beats(stream, open, 5, 11, 6);
      behind = stream.beats[1:$];
      streams.push_back(stream);
      wait_streams_empty(4000);
      check_hold(held, behind, 200, 200 + 16,
                 "held beat 0 behind a blocked queue, STALL_LIMIT 200");
      check_counters("held beat dropped by the timer");
      force_uci(open);
      wait_all_placed(8000);
      foreach (queued[i]) begin
        send_uci(queued[i], 0, queued[i].beats(), 6);
      end
      send_uci(again, 0, again.beats(), 6);
      wait_streams_empty(8000);
      wait_all_drained(8000);
      set_stall_limit(2048);

      // decoder ports held not ready for long stretches while codeblocks complete
      for (int i = 0; i < 12; i++) begin
        tb_uci u;
        wait_released(30 + i);
        u = random_uci(30 + i, 1500);
        mixed.push_back(u);
      end
      place_all(mixed);
      ready_low = '{1, 0};
      ready_percent = '{100, 60};
      foreach (mixed[i]) begin
        send_uci(mixed[i], 0, mixed[i].beats(), 7);
      end
      wait_clk(2500);
      ready_low = '{0, 1};
      wait_clk(1500);
      ready_low = '{1, 1};
      wait_clk(1000);
      ready_low = '{0, 0};
      ready_percent = '{100, 100};
      wait_streams_empty(20000);
      wait_all_drained(20000);
      check_counters("after back-pressure");

      stall_without_room(0);
      stall_without_room(1);
      stall_after_small_force();
      force_behind_held();
      force_then_beats_behind_held();
      taken_then_beats_behind_held();
      force_releases_held_room();
      force_during_sweep();
    endtask

    // Handle 5 is forced complete before any of its beats is sent, and its codeblock waits at
    // dec0 with both decoders not ready, so the handle stays placed. Beat 0 of handle 7 is then
    // held for want of a descriptor, and the port takes beats 0 and 1 of handle 5 behind it. They
    // come after the force, so they must be dropped as unassigned once handle 7 is placed, though
    // handle 5 has been released by then. In the second case a new UCI of handle 5 is placed before
    // handle 7, and it must be built from its own beats alone.
    task force_then_beats_behind_held();
      tb_uci old_uci;
      tb_uci new_uci;
      tb_uci held_uci;
      tb_stream stream;
      tb_beat held;
      tb_beat behind[$];
      longint start_cycle = cycle;
      longint forced_cycle;
      longint placed_cycle;
      bit still_placed;
      bit stalled;
      int port;

      for (int c = 0; c < 2; c++) begin
        bit reuse = c == 1;
        string what = reuse ? "force, then beats behind a held beat, handle 5 reused"
                            : "force, then beats behind a held beat";
        expect_free({what, ", before"});
        forget_finished();
        set_stall_limit(0);
        clear_errors();

        // handle 5 forced with no beats, its codeblock waiting at dec0
        old_uci = new(5, 1, 64, 32, 10, 0, 0);
        foreach (old_uci.llr[i]) begin
          old_uci.llr[i] = -32;
        end
        push_uci(old_uci);
        wait_placed(old_uci);
        ready_low = '{1, 1};
        old_uci.forced = 1;
        reg_write(REG_CMD, (OP_FORCE << 8) | old_uci.handle);
        reg_poll(REG_STATUS, 32'h200, 32'h0, 400, {what, ": STATUS bit 9 after the force"});
        forced_cycle = cycle;
        for (int i = 0; i < 400 && dec0_valid !== 1'b1; i++) begin
          wait_clk(1);
        end
        if (dec0_valid !== 1'b1) begin
          fail($sformatf("%s: no word of the forced codeblock at dec0 400 cycles after the force",
                         what));
        end
        placed_bit(old_uci.handle, still_placed);
        if (!still_placed) begin
          fail($sformatf("%s: handle 5 released while its codeblock waits at dec0", what));
        end

        // beat 0 of handle 7 held, beats 0 and 1 of handle 5 taken behind it
        held_uci = new(7, 2, 64, 32, 10, 0, 0);
        stream = new_stream();
        held = make_beat(held_uci, 0, 16);
        held.keep_offered = 1;
        stream.beats.push_back(held);
        add_beats(stream, old_uci, 0, 2, 16);
        stream.beats[1].kind = BEAT_DROP_UNASSIGNED;
        stream.beats[2].kind = BEAT_DROP_UNASSIGNED;
        add_beats(stream, held_uci, 1, held_uci.beats(), 16);
        behind = stream.beats[1:$];
        streams.push_back(stream);
        wait_accepted(held, 2000, what);
        wait_clk(40);
        if (taken_behind(behind) != 2 || !behind[0].accepted || !behind[1].accepted) begin
          fail($sformatf("%s: %0d beats taken behind the held beat, expected beats 0 and 1 of handle 5",
                         what, taken_behind(behind)));
        end else begin
          note($sformatf("%s: handle 5's beats taken %0d and %0d cycles after the held beat",
                         what, behind[0].accept_cycle - held.accept_cycle,
                         behind[1].accept_cycle - held.accept_cycle));
          if (behind[0].accept_cycle <= forced_cycle) begin
            fail($sformatf("%s: handle 5's beat 0 taken before the force was seen carried out",
                           what));
          end
        end

        // the forced codeblock leaves and handle 5 is released
        ready_low = '{0, 0};
        wait_all_drained(2000);
        if (old_uci.drained[0] != 1) begin
          fail($sformatf("%s: forced codeblock of handle 5 not drained", what));
        end
        wait_released(old_uci.handle);
        if (reuse) begin
          new_uci = new(5, 1, 64, 32, 10, 0, 0);
          foreach (new_uci.llr[i]) begin
            new_uci.llr[i] = 31;
          end
          push_uci(new_uci);
          wait_placed(new_uci);
        end

        // handle 7 placed, so the held beat goes on and handle 5's old beats are dropped
        push_uci(held_uci);
        wait_placed(held_uci);
        placed_cycle = cycle;
        while (!behind[$].accepted && cycle - placed_cycle < 400) begin
          wait_clk(4);
        end
        stalled = !behind[$].accepted;
        if (stalled) begin
          fail($sformatf("%s: ing_ready still low 400 cycles after handle 7 was seen placed, handle 5's beats were not dropped as unassigned",
                         what));
        end
        check_counters({what, ": handle 7 placed"});
        if (stalled) begin
          // Ends the stall so that the run goes on to its other checks, and takes the drops
          // that follow out of the count.
          set_stall_limit(1);
          wait_streams_empty(4000);
          clear_errors();
        end
        wait_all_drained(2000);
        if (held_uci.drained[0] != 1) begin
          fail($sformatf("%s: codeblock of handle 7 not drained", what));
        end

        // the new handle 5 gets its own beats, and its codeblock must hold only their LLRs
        if (reuse) begin
          send_uci(new_uci, 0, new_uci.beats(), 16);
          wait_streams_empty(2000);
          wait_all_drained(2000);
          port = new_uci.drain_port[0];
          if (new_uci.drained[0] != 1 || port < 0) begin
            fail($sformatf("%s: codeblock of the new handle 5 UCI not drained", what));
          end else if (port_mismatches[port] > 0) begin
            fail($sformatf("%s: %0d of 4 words of the new handle 5 codeblock differ from the model",
                           what, port_mismatches[port]));
          end
        end
        check_counters({what, ": after"});
      end

      expect_free("force, then beats behind a held beat, after");
      set_stall_limit(2048);
      note($sformatf("force, then beats behind a held beat: %0d cycles for both cases",
                     cycle - start_cycle));
    endtask

    // Handle 5 gets all eight of its beats, and its codeblock waits at dec0 with both decoders not
    // ready, so the handle stays placed. Beat 0 of handle 7 is then held for want of a descriptor,
    // and the port takes beats 0 and 1 of handle 5 again behind it. They are taken while handle 5
    // is placed with every beat in, so they must be dropped for their index once handle 7 is
    // placed, though handle 5 has been released by then. In the second case a new UCI of handle 5
    // is placed before handle 7, and it must be built from its own beats alone. In the third the
    // repeated beat 0 carries slot 3 instead of 1, so it must be dropped for its slot and beat 1
    // for its index.
    task taken_then_beats_behind_held();
      tb_uci old_uci;
      tb_uci new_uci;
      tb_uci held_uci;
      tb_stream stream;
      tb_beat held;
      tb_beat behind[$];
      longint start_cycle = cycle;
      longint placed_cycle;
      bit still_placed;
      bit stalled;
      int port;

      for (int c = 0; c < 3; c++) begin
        bit reuse = c == 1;
        bit wrong_slot = c == 2;
        string what = reuse ? "all beats taken, then beats behind a held beat, handle 5 reused"
                    : wrong_slot ? "all beats taken, then beats behind a held beat, wrong slot"
                                 : "all beats taken, then beats behind a held beat";
        expect_free({what, ", before"});
        forget_finished();
        set_stall_limit(0);
        clear_errors();

        // every beat of handle 5 taken, its codeblock waiting at dec0
        old_uci = new(5, 1, 64, 32, 10, 0, 0);
        foreach (old_uci.llr[i]) begin
          old_uci.llr[i] = -32 + i % 8;
        end
        push_uci(old_uci);
        wait_placed(old_uci);
        ready_low = '{1, 1};
        send_uci(old_uci, 0, old_uci.beats(), 17);
        wait_streams_empty(2000);
        for (int i = 0; i < 400 && dec0_valid !== 1'b1; i++) begin
          wait_clk(1);
        end
        if (dec0_valid !== 1'b1) begin
          fail($sformatf("%s: no word of handle 5's codeblock at dec0 400 cycles after its last beat",
                         what));
        end
        placed_bit(old_uci.handle, still_placed);
        if (!still_placed) begin
          fail($sformatf("%s: handle 5 released while its codeblock waits at dec0", what));
        end

        // beat 0 of handle 7 held, beats 0 and 1 of handle 5 taken again behind it
        held_uci = new(7, 2, 64, 32, 10, 0, 0);
        stream = new_stream();
        held = make_beat(held_uci, 0, 17);
        held.keep_offered = 1;
        stream.beats.push_back(held);
        add_beats(stream, old_uci, 0, 2, 17);
        stream.beats[1].kind = BEAT_DROP_INDEX;
        stream.beats[2].kind = BEAT_DROP_INDEX;
        if (wrong_slot) begin
          stream.beats[1].slot = 3;
          stream.beats[1].kind = BEAT_DROP_SLOT;
        end
        add_beats(stream, held_uci, 1, held_uci.beats(), 17);
        behind = stream.beats[1:$];
        streams.push_back(stream);
        wait_accepted(held, 2000, what);
        wait_clk(40);
        if (taken_behind(behind) != 2 || !behind[0].accepted || !behind[1].accepted) begin
          fail($sformatf("%s: %0d beats taken behind the held beat, expected beats 0 and 1 of handle 5",
                         what, taken_behind(behind)));
        end else begin
          note($sformatf("%s: handle 5's beats taken %0d and %0d cycles after the held beat",
                         what, behind[0].accept_cycle - held.accept_cycle,
                         behind[1].accept_cycle - held.accept_cycle));
        end

        // A PLACED read reflects some instant of the last 16 hclk cycles, so we wait 17 before
        // reading. A 1 then shows that handle 5 was still placed after both beats were taken.
        repeat (17) @(posedge hclk);
        placed_bit(old_uci.handle, still_placed);
        if (!still_placed) begin
          fail($sformatf("%s: PLACED bit 5 reads 0 after the beats behind the held beat, expected 1 until dec0 takes the codeblock",
                         what));
        end

        // handle 5's codeblock leaves and the handle is released
        ready_low = '{0, 0};
        wait_all_drained(2000);
        port = old_uci.drain_port[0];
        if (old_uci.drained[0] != 1 || port < 0) begin
          fail($sformatf("%s: codeblock of handle 5 not drained", what));
        end else if (behind[1].accepted && port_last_taken[port] <= behind[1].accept_cycle) begin
          fail($sformatf("%s: last word of handle 5 taken at cycle %0d, not after its beat 1 was taken again at cycle %0d",
                         what, port_last_taken[port], behind[1].accept_cycle));
        end
        wait_released(old_uci.handle);
        if (taken_behind(behind) != 2) begin
          fail($sformatf("%s: the port went on before the held beat was placed", what));
        end
        if (reuse) begin
          new_uci = new(5, 1, 64, 32, 10, 0, 0);
          foreach (new_uci.llr[i]) begin
            new_uci.llr[i] = 31 - i % 8;
          end
          push_uci(new_uci);
          wait_placed(new_uci);
        end

        // handle 7 placed, so the held beat goes on and handle 5's old beats are dropped
        push_uci(held_uci);
        wait_placed(held_uci);
        placed_cycle = cycle;
        while (!behind[$].accepted && cycle - placed_cycle < 400) begin
          wait_clk(4);
        end
        stalled = !behind[$].accepted;
        if (stalled) begin
          string cause = wrong_slot ? "their slot and index" : "their index";
          fail($sformatf("%s: ing_ready still low 400 cycles after handle 7 was seen placed, handle 5's beats were not dropped for %s",
                         what, cause));
        end
        check_counters({what, ": handle 7 placed"});
        if (stalled) begin
          // Ends the stall so that the run goes on to its other checks, and takes the drops
          // that follow out of the count.
          set_stall_limit(1);
          wait_streams_empty(4000);
          clear_errors();
        end
        wait_all_drained(2000);
        if (held_uci.drained[0] != 1) begin
          fail($sformatf("%s: codeblock of handle 7 not drained", what));
        end

        // the new handle 5 gets its own beats, and its codeblock must hold only their LLRs
        if (reuse) begin
          send_uci(new_uci, 0, new_uci.beats(), 17);
          wait_streams_empty(2000);
          wait_all_drained(2000);
          port = new_uci.drain_port[0];
          if (new_uci.drained[0] != 1 || port < 0) begin
            fail($sformatf("%s: codeblock of the new handle 5 UCI not drained", what));
          end else if (port_mismatches[port] > 0) begin
            fail($sformatf("%s: %0d of 4 words of the new handle 5 codeblock differ from the model",
                           what, port_mismatches[port]));
          end
        end
        check_counters({what, ": after"});
      end

      expect_free("all beats taken, then beats behind a held beat, after");
      set_stall_limit(2048);
      note($sformatf("all beats taken, then beats behind a held beat: %0d cycles for the three cases",
                     cycle - start_cycle));
    endtask

    // Handles 0 to 31 take every unit with codeblocks of N = 1,024, and handle 40 waits at the
    // queue head for room. Its beat 0 is held, the port takes beats 0 and 1 of handle 5 behind it,
    // and handle 5 is forced complete, which frees the room. Handle 5 drains and is released while
    // its two beats still wait behind the held beat, and they must still be dropped as unassigned,
    // so the port goes on once handle 40 is placed. Three cases share the placed handles: the limit at 0, the
    // limit at 3,000, and a handle 40 of N = 512 that leaves room for a new UCI of handle 5, which
    // must be built from its own beats alone.
    task force_releases_held_room();
      tb_uci full[$];
      tb_uci target;
      tb_uci blocked;
      tb_uci again;
      tb_stream stream;
      tb_beat held;
      tb_beat behind[$];
      longint placed_cycle;
      localparam int unsigned LIMITS[3] = '{0, 3000, 0};
      localparam int unsigned BLOCKED_N[3] = '{1024, 1024, 512};

      expect_free("forced handle behind a held beat, before");
      forget_finished();
      model_alloc = 1;
      alloc.clear();
      for (int unsigned h = 0; h < 32; h++) begin
        tb_uci u = new(h, 1, 64, 1024, 20, 0, 0);
        full.push_back(u);
      end
      place_all(full);
      check_place_counts("forced handle behind a held beat: every unit taken");
      target = full[5];

      for (int c = 0; c < 3; c++) begin
        string what = $sformatf("forced handle behind a held beat, STALL_LIMIT %0d, handle 40 N = %0d",
                                LIMITS[c], BLOCKED_N[c]);
        set_stall_limit(LIMITS[c]);
        clear_errors();
        if (c == 2) begin
          foreach (target.llr[i]) begin
            target.llr[i] = 31;
          end
        end
        wait_released(40);
        blocked = new(40, 2, 64, BLOCKED_N[c], 20, 0, 0);
        push_uci(blocked);

        stream = new_stream();
        held = make_beat(blocked, 0, 14);
        held.keep_offered = 1;
        stream.beats.push_back(held);
        add_beats(stream, target, 0, 2, 14);
        stream.beats[1].kind = BEAT_DROP_UNASSIGNED;
        stream.beats[2].kind = BEAT_DROP_UNASSIGNED;
        add_beats(stream, blocked, 1, blocked.beats(), 14);
        behind = stream.beats[1:$];
        streams.push_back(stream);
        wait_accepted(held, 2000, what);
        wait_clk(40);
        if (taken_behind(behind) != 2 || !behind[0].accepted || !behind[1].accepted) begin
          fail($sformatf("%s: %0d beats taken behind the held beat, expected beats 0 and 1 of handle 5",
                         what, taken_behind(behind)));
        end

        // the force frees the group that handle 40 waits for
        force_uci(target);
        wait_all_drained(4000);
        if (target.drained[0] != 1) begin
          fail($sformatf("%s: forced codeblock of handle 5 not drained", what));
        end
        wait_placed(blocked, 2000);
        placed_cycle = cycle;
        while (!behind[$].accepted && cycle - placed_cycle < 400) begin
          wait_clk(4);
        end
        if (!behind[$].accepted) begin
          fail($sformatf("%s: ing_ready still low 400 cycles after handle 40 was seen placed, handle 5's beats were not dropped as unassigned",
                         what));
          if (c == 0) begin
            // Ends the stall so that the run goes on to its other checks, and takes the drops
            // that follow out of the count.
            set_stall_limit(1);
            wait_streams_empty(4000);
            clear_errors();
          end
        end
        if (c == 2) begin
          wait_released(5);
          again = new(5, 1, 64, 32, 20, 0, 0);
          foreach (again.llr[i]) begin
            again.llr[i] = -32;
          end
          push_uci(again);
          wait_placed(again);
          send_uci(again, 0, again.beats(), 14);
        end
        wait_streams_empty(4000);
        wait_all_drained(4000);
        if (blocked.drained[0] != 1) begin
          fail($sformatf("%s: codeblock of handle 40 not drained", what));
        end
        check_counters(what);

        // a new handle 5 of N = 1,024 takes the group back, so every unit is taken again
        if (c < 2) begin
          wait_released(5);
          wait_released(40);
          target = new(5, 1, 64, 1024, 20, 0, 0);
          push_uci(target);
          wait_placed(target);
          full[5] = target;
          check_place_counts({what, ": every unit taken again"});
        end
      end

      // The other 31 handles stay placed without beats. The core reset that starts the next case
      // clears them, which keeps their 31 drains of 128 words out of the run time.
      model_alloc = 0;
      alloc.clear();
    endtask

    // After a core reset the partitions' clearing sweep keeps the beat queues shut. Beats 0 to 7
    // of handle 9 fill its partition's queue and the forward, check, ingest head and skid registers,
    // so ing_ready falls, and a force complete arrives while the port is stalled. Every beat that
    // the port takes after that is later than the command: the codeblock drains with beats 0 to 7
    // alone, and beats 8 to 49 are dropped as unassigned.
    task force_during_sweep();
      tb_uci u;
      tb_stream stream;
      tb_beat beats[$];
      bit error;
      bit value = 0;
      longint command_cycle;
      string what = "force complete while the clearing sweep holds the beats";

      core_reset();
      reg_poll(REG_STATUS, 32'h100, 32'h0, 40, {what, ": STATUS bit 8 after the core reset"});
      u = new(9, 4, 400, 32, 1, 0, 0);
      push_descriptor(u, error);
      if (error) begin
        fail($sformatf("%s: push answered ERROR", what));
        return;
      end
      for (int i = 0; i < 40 && !value; i++) begin
        placed_bit(9, value);
      end
      if (!value) begin
        fail($sformatf("%s: handle 9 not placed", what));
        return;
      end
      u.placed = 1;
      push_order.delete();
      note($sformatf("%s: handle 9 seen placed %0d cycles after the core reset", what,
                     cycle - core_release_cycle));

      stream = new_stream();
      add_beats(stream, u, 0, u.beats(), 15);
      for (int b = 8; b < 50; b++) begin
        stream.beats[b].kind = BEAT_DROP_UNASSIGNED;
      end
      beats = stream.beats;
      streams.push_back(stream);
      wait_accepted(beats[7], 200, what);
      wait_clk(2);
      if (beats[8].accepted || cycle - core_release_cycle >= SWEEP_CYCLES) begin
        fail($sformatf("%s: beat 8 taken or the sweep over %0d cycles after the reset, before the command was written",
                       what, cycle - core_release_cycle));
      end
      u.forced = 1;
      reg_write(REG_CMD, (OP_FORCE << 8) | 9);
      command_cycle = cycle;
      wait_command_idle();
      wait_streams_empty(2000);
      note($sformatf("%s: beat 8 taken %0d cycles after the command's data phase", what,
                     beats[8].accept_cycle - command_cycle));
      // A command reaches the core at most 32 cycles after its data phase, like a limit.
      if (!beats[8].accepted || beats[8].accept_cycle < command_cycle + 32) begin
        fail($sformatf("%s: beat 8 taken %0d cycles after the command's data phase, before the command surely reached the core",
                       what, beats[8].accept_cycle - command_cycle));
      end
      wait_all_drained(2000);
      if (u.drained[0] != 1) begin
        fail($sformatf("%s: forced codeblock not drained", what));
      end
      check_counters(what);
      expect_free({what, ", after"});
    endtask

    // every handle and context unit free
    task expect_free(input string what);
      reg_poll(REG_PLACED_LO, 32'hffff_ffff, 32'h0, 2000, {what, ": handles free"});
      reg_poll(REG_PLACED_HI, 32'hffff_ffff, 32'h0, 400, {what, ": handles free"});
      for (int unsigned p = 0; p < 4; p++) begin
        reg_poll(REG_PLACE_COUNT0 + 4 * p, PLACE_COUNT_MASK, PLACE_COUNT_EMPTY, 400,
                 {what, ": contexts free"});
      end
    endtask

    // ing_ready sampled between edges while a beat is offered
    task expect_ready_low(input int cycles, input string what);
      int high = 0;
      int offered_cycles = 0;
      repeat (cycles) begin
        @(negedge clk);
        if (ing_valid === 1'b1) begin
          offered_cycles++;
          high += ing_ready !== 1'b0;
        end
      end
      if (high > 0 || offered_cycles == 0) begin
        fail($sformatf("%s: ing_ready not low in %0d of %0d cycles with a beat offered", what, high,
                       offered_cycles));
      end
    endtask

    // Every context unit is taken by a codeblock of N = 1,024 whose last beat waits at the port
    // behind a held beat 0, and that beat's descriptor waits for a unit. With the timer off the
    // port stays stalled until software acts: here a non-zero limit, or a force complete of the
    // codeblock whose last beat is the last in line.
    task stall_without_room(input bit by_force);
      tb_uci full[$];
      tb_uci blocked;
      tb_stream stream;
      tb_beat held;
      tb_beat behind[$];
      rdm_stall_timer timer;
      longint drained_before;
      int ports_before;
      string what = by_force ? "stall without room, ended by force complete"
                             : "stall without room, ended by a non-zero limit";

      expect_free({what, ", before"});
      forget_finished();
      set_stall_limit(0);
      model_alloc = 1;
      alloc.clear();
      for (int unsigned h = 0; h < 32; h++) begin
        tb_uci u = new(h, $urandom_range(0, 31), 16, 1024, 4, 0, $urandom_range(0, 1));
        full.push_back(u);
      end
      place_all(full);
      check_place_counts({what, ": every unit taken"});
      blocked = new(32, 9, 200, 64, 20, 0, 0);
      push_uci(blocked);

      stream = new_stream();
      foreach (full[i]) begin
        add_beats(stream, full[i], 0, 1, 20);
      end
      held = make_beat(blocked, 0, 20);
      held.kind = by_force ? BEAT_FORWARD : BEAT_UNCOUNTED;
      held.keep_offered = 1;
      stream.beats.push_back(held);
      foreach (full[i]) begin
        add_beats(stream, full[i], 1, 2, 20);
      end
      behind = stream.beats[33:$];
      if (by_force) begin
        stream.beats[$].kind = BEAT_DROP_UNASSIGNED;
        add_beats(stream, blocked, 1, blocked.beats(), 20);
      end
      streams.push_back(stream);
      wait_accepted(held, 2000, what);
      drained_before = drained_codeblocks;
      ports_before = port_streams[0] + port_streams[1];
      wait_clk(2500);

      // what is seen while stalled
      note($sformatf("%s: %0d beats behind the held beat taken, decoder valids %b %b, 2,500 cycles on",
                     what, taken_behind(behind), dec0_valid, dec1_valid));
      if (taken_behind(behind) > 2) begin
        fail($sformatf("%s: %0d beats behind the held beat taken", what, taken_behind(behind)));
      end
      if (drained_codeblocks != drained_before || port_streams[0] + port_streams[1] != ports_before ||
          dec0_valid !== 1'b0 || dec1_valid !== 1'b0) begin
        fail($sformatf("%s: decoder ports active while stalled", what));
      end
      reg_expect(REG_STATUS, 32'h31f, 32'h1, {what, ": STATUS while stalled"});
      reg_expect(REG_PLACED_LO, 32'hffff_ffff, 32'hffff_ffff, {what, ": PLACED_LO while stalled"});
      reg_expect(REG_PLACED_HI, 32'hffff_ffff, 32'h0, {what, ": PLACED_HI while stalled"});
      check_place_counts({what, ": while stalled"});
      check_counters({what, ": while stalled"});
      clear_errors();
      check_counters({what, ": command 2 while stalled"});
      wait_clk(200);
      if (taken_behind(behind) > 2) begin
        fail($sformatf("%s: port moved on after command 2", what));
      end

      if (by_force) begin
        // The forced codeblock drains and frees its group, the held beat's descriptor takes one
        // unit of it and the held beat goes on. The forced codeblock's last beat is then dropped.
        force_uci(full[31]);
        wait_streams_empty(8000);
        wait_all_drained(12000);
        check_place_counts({what, ": drained"});
      end else begin
        // The beat is dropped 300 cycles after the limit arrives, since the counter stood at 0.
        // The codeblocks then complete and drain, and the held beat's UCI is sent again.
        model_alloc = 0;
        timer = new(0);
        write_held_limit(300, timer);
        wait_streams_empty(8000);
        check_timer_drop(held, behind, timer, what);
        wait_all_drained(12000);
        wait_placed(blocked);
        send_uci(blocked, 0, blocked.beats(), 21);
        wait_streams_empty(4000);
        wait_all_drained(4000);
        for (int unsigned p = 0; p < 4; p++) begin
          reg_poll(REG_PLACE_COUNT0 + 4 * p, PLACE_COUNT_MASK, PLACE_COUNT_EMPTY, 400,
                   {what, ": contexts free after"});
        end
        alloc.clear();
      end
      check_counters({what, ": after"});
      model_alloc = 0;
      set_stall_limit(2048);
    endtask

    // Every unit is taken, the last group of four by four one-unit codeblocks, and the held
    // beat's codeblock needs a group of four. Forcing one, then three of the four frees units
    // that give no aligned group, so the port stays stalled until the fourth is forced.
    task stall_after_small_force();
      tb_uci full[$];
      tb_uci singles[$];
      tb_uci blocked;
      tb_stream stream;
      tb_beat held;
      tb_beat behind[$];
      longint last_force_cycle;
      string what = "stall after a force that frees no group of four";

      expect_free({what, ", before"});
      forget_finished();
      set_stall_limit(0);
      model_alloc = 1;
      alloc.clear();
      for (int unsigned h = 0; h < 31; h++) begin
        tb_uci u = new(h, $urandom_range(0, 31), 16, 1024, 4, 0, $urandom_range(0, 1));
        full.push_back(u);
      end
      place_all(full);
      for (int unsigned h = 31; h < 35; h++) begin
        tb_uci u = new(h, $urandom_range(0, 31), 16, 32, 4, 0, 1);
        singles.push_back(u);
      end
      place_all(singles);
      check_place_counts({what, ": every unit taken"});
      foreach (singles[i]) begin
        if (singles[i].part[0] != singles[0].part[0] || singles[i].base[0] != i) begin
          fail($sformatf("%s: model places handle %0d in partition %0d unit %0d", what,
                         singles[i].handle, singles[i].part[0], singles[i].base[0]));
        end
      end
      blocked = new(35, 9, 200, 1024, 20, 0, 0);
      push_uci(blocked);

      // beat 0 of each one-unit codeblock goes ahead of the held beat, and beat 1 never comes
      stream = new_stream();
      foreach (singles[i]) begin
        add_beats(stream, singles[i], 0, 1, 12);
      end
      held = make_beat(blocked, 0, 12);
      held.keep_offered = 1;
      stream.beats.push_back(held);
      foreach (full[i]) begin
        add_beats(stream, full[i], 0, 1, 12);
      end
      foreach (full[i]) begin
        add_beats(stream, full[i], 1, 2, 12);
      end
      add_beats(stream, blocked, 1, blocked.beats(), 12);
      behind = stream.beats[5:$];
      streams.push_back(stream);
      wait_accepted(held, 2000, what);
      wait_clk(300);

      // one unit freed
      force_uci(singles[0]);
      wait_all_drained(2000);
      wait_released(singles[0].handle);
      check_place_counts({what, ": one unit freed"});
      expect_ready_low(1000, {what, ": one unit freed"});
      note($sformatf("%s: one unit freed, %0d beats behind the held beat taken", what,
                     taken_behind(behind)));
      if (taken_behind(behind) > 2) begin
        fail($sformatf("%s: %0d beats behind the held beat taken with one unit freed", what,
                       taken_behind(behind)));
      end
      if (dec0_valid !== 1'b0 || dec1_valid !== 1'b0) begin
        fail($sformatf("%s: decoder ports active while stalled", what));
      end
      reg_expect(REG_STATUS, 32'h31f, 32'h1, {what, ": STATUS while stalled"});
      reg_expect(REG_PLACED_LO, 32'hffff_ffff, 32'h7fff_ffff, {what, ": PLACED_LO while stalled"});
      reg_expect(REG_PLACED_HI, 32'hffff_ffff, 32'h0000_0007, {what, ": PLACED_HI while stalled"});
      check_counters({what, ": one unit freed"});

      // three units freed
      force_uci(singles[1]);
      force_uci(singles[2]);
      wait_all_drained(2000);
      wait_released(singles[2].handle);
      check_place_counts({what, ": three units freed"});
      expect_ready_low(500, {what, ": three units freed"});
      if (taken_behind(behind) > 2) begin
        fail($sformatf("%s: %0d beats behind the held beat taken with three units freed", what,
                       taken_behind(behind)));
      end
      reg_expect(REG_STATUS, 32'h31f, 32'h1, {what, ": STATUS with three units freed"});
      check_counters({what, ": three units freed"});

      // the group is whole again, so the held beat's codeblock is placed and the port goes on
      last_force_cycle = cycle;
      force_uci(singles[3]);
      wait_placed(blocked);
      wait_streams_empty(8000);
      wait_all_drained(12000);
      note($sformatf("%s: blocked handle in partition %0d unit %0d, third beat behind taken %0d cycles after the last force",
                     what, blocked.part[0], blocked.base[0], behind[2].accept_cycle - last_force_cycle));
      if (behind[2].accept_cycle < last_force_cycle) begin
        fail($sformatf("%s: third beat behind the held beat taken before the fourth force", what));
      end
      if (blocked.part[0] != singles[0].part[0] || blocked.base[0] != 0) begin
        fail($sformatf("%s: model places the blocked handle in partition %0d unit %0d", what,
                       blocked.part[0], blocked.base[0]));
      end
      check_place_counts({what, ": drained"});
      check_counters({what, ": after"});
      model_alloc = 0;
      alloc.clear();
      set_stall_limit(2048);
    endtask

    // Force complete of a handle whose beats wait behind a beat 0 held with the timer off. The
    // force does not wait for the beats that the port took after the held beat: the codeblock
    // drains while the beat is still held, with only the LLRs forwarded ahead of it, and the
    // forced handle's beats behind it are dropped as unassigned once the held beat is placed.
    task force_behind_held();
      tb_uci forced;
      tb_uci waiting;
      tb_stream stream;
      tb_beat held;
      tb_beat behind[$];
      longint push_cycle;
      int taken;
      string what = "force complete behind a beat 0 held with STALL_LIMIT 0";

      expect_free({what, ", before"});
      forget_finished();
      set_stall_limit(0);
      forced = new(50, 21, 400, 256, 60, 0, 1);
      waiting = new(51, 22, 160, 128, 30, 0, 0);
      push_uci(forced);
      wait_placed(forced);

      stream = new_stream();
      add_beats(stream, forced, 0, 10, 13);
      held = make_beat(waiting, 0, 13);
      held.keep_offered = 1;
      stream.beats.push_back(held);
      add_beats(stream, forced, 10, 16, 13);
      for (int i = 11; i < 17; i++) begin
        stream.beats[i].kind = BEAT_UNCOUNTED;
      end
      add_beats(stream, waiting, 1, waiting.beats(), 13);
      behind = stream.beats[11:$];
      streams.push_back(stream);
      wait_accepted(held, 2000, what);
      wait_clk(300);
      taken = taken_behind(behind);
      note($sformatf("%s: %0d beats of the forced handle taken behind the held beat", what, taken));
      if (taken == 0 || taken > 2) begin
        fail($sformatf("%s: %0d beats behind the held beat taken before the force", what, taken));
      end
      if (forced.drained[0] != 0) begin
        fail($sformatf("%s: codeblock drained before the force", what));
      end

      force_uci(forced);
      wait_all_drained(2000);
      wait_released(forced.handle);
      if (forced.drained[0] != 1) begin
        fail($sformatf("%s: forced codeblock not drained while the beat is held", what));
      end
      if (taken_behind(behind) != taken) begin
        fail($sformatf("%s: the port went on before the held beat was placed", what));
      end
      check_counters({what, ": forced codeblock drained"});

      push_cycle = cycle;
      push_uci(waiting);
      wait_placed(waiting);
      wait_streams_empty(4000);
      for (int i = 0; i < 6; i++) begin
        count_drop(2);
      end
      wait_all_drained(4000);
      note($sformatf("%s: third beat behind the held beat taken %0d cycles after the push", what,
                     behind[2].accept_cycle - push_cycle));
      if (behind[2].accept_cycle < push_cycle) begin
        fail($sformatf("%s: third beat behind the held beat taken before its descriptor was pushed",
                       what));
      end
      if (waiting.drained[0] != 1) begin
        fail($sformatf("%s: the held beat's codeblock not drained", what));
      end
      check_counters({what, ": after"});
      set_stall_limit(2048);
    endtask

    task begin_traffic(input int unsigned first_handle, input int count,
                                 input int unsigned max_e);
      traffic.delete();
      for (int i = 0; i < count; i++) begin
        tb_uci u = random_uci(first_handle + i, max_e);
        traffic.push_back(u);
      end
      place_all(traffic);
      foreach (traffic[i]) begin
        send_uci(traffic[i], 0, traffic[i].beats(), 1);
      end
    endtask

    // a wrong slot and an unassigned handle, so that counters and flags are not 0
    task inject_errors(input tb_uci u);
      tb_stream stream = new_stream();
      stream.beats.push_back(stray_beat(u.handle, (u.slot + 1) % 32, 1000, BEAT_DROP_SLOT, 9));
      stream.beats.push_back(stray_beat(62, 0, 3, BEAT_DROP_UNASSIGNED, 9));
      streams.push_back(stream);
    endtask

    task expect_core_cleared(input string when);
      logic [31:0] value;
      reg_poll(REG_STATUS, 32'h31f, 32'h0, 200, {when, ": STATUS"});
      reg_poll(REG_STALL_LIMIT, 32'hffff_ffff, STALL_LIMIT_RESET, 64, {when, ": STALL_LIMIT"});
      reg_poll(REG_PLACED_LO, 32'hffff_ffff, 32'h0, 64, {when, ": PLACED_LO"});
      reg_poll(REG_PLACED_HI, 32'hffff_ffff, 32'h0, 64, {when, ": PLACED_HI"});
      for (int unsigned p = 0; p < 4; p++) begin
        reg_poll(REG_PLACE_COUNT0 + 4 * p, PLACE_COUNT_MASK, PLACE_COUNT_EMPTY, 64,
                 $sformatf("%s: PLACE_COUNT%0d", when, p));
      end
    endtask

    task check_resumed(input string when);
      longint gap;
      if (first_accept_after_reset < 0) begin
        fail($sformatf("%s: no beat taken after the core reset", when));
        return;
      end
      // Beats are taken and checked during the clearing sweep and wait in the beat queues,
      // so the bound is only that ingest resumes.
      gap = first_accept_after_reset - core_release_cycle;
      note($sformatf("%s: first beat taken %0d cycles after rst_n rose", when, gap));
      if (gap > SWEEP_CYCLES + 100) begin
        fail($sformatf("%s: first beat taken %0d cycles after rst_n rose", when, gap));
      end
    endtask

    task small_round(input int unsigned handle, input int group);
      tb_uci u = new(handle, $urandom_range(0, 31), $urandom_range(16, 200), 32 << $urandom_range(0, 5),
                     $urandom_range(1, 16), 0, 0);
      push_uci(u);
      wait_placed(u);
      complete_uci(u, group);
    endtask

    task first_cycle_read(input logic [11:0] address, output logic [31:0] value);
      bit error;
      ahb_transfer(0, address, '0, 3'b010, 1, 0, value, error);
      if (error) begin
        fail($sformatf("read of 0x%03h in the first cycle after reset answered ERROR", address));
      end
    endtask

    task first_cycle_push(input tb_uci u);
      bit [63:0] word = descriptor(u.handle, u.slot, u.e_total, u.n, u.k_bits, u.seg);
      logic [31:0] unused;
      bit error;
      ahb_transfer(1, REG_DESC_LO, word[31:0], 3'b010, 1, 0, unused, error);
      if (error) begin
        fail("DESC_LO write in the first cycle after the fabric reset answered ERROR");
      end
      reg_write_status(REG_DESC_HI, word[63:32], error);
      if (error) begin
        fail("push right after the fabric reset answered ERROR");
      end else begin
        u.pushed = 1;
        all_ucis.push_back(u);
        handle_queue[u.handle].push_back(u);
        push_order.push_back(u);
      end
    endtask


    // rst_n falls the given fraction of an hclk period after the hclk edge that is wait_edges
    // edges ahead, and stays low for the minimum length
    task core_reset_after_hclk(input int wait_edges, input real phase);
      core_reset_hclk_wait = wait_edges;
      core_reset_hclk_phase = phase;
      core_reset_cycles = CORE_RESET_CYCLES;
      core_reset_request = 1;
      wait (core_reset_request == 1'b0);
      core_reset_hclk_phase = -1.0;
    endtask

    // A placed handle, a second descriptor for it waiting at the queue head and one behind that,
    // so that the queue holds two descriptors that nothing takes
    task hold_queue(input string what);
      tb_uci owner = new(45, 3, 40, 32, 10, 0, 0);
      tb_uci waiting = new(45, 3, 48, 64, 10, 0, 0);
      tb_uci behind = new(46, 4, 40, 32, 10, 0, 0);
      push_uci(owner);
      wait_placed(owner);
      push_uci(waiting);
      push_uci(behind);
      reg_poll(REG_STATUS, 32'h31f, 32'h2, 64, {what, ": two descriptors held in the queue"});
    endtask

    // One STATUS read, or one DESC_LO and DESC_HI pair, whose (last) address phase ends offset
    // hclk edges after the first edge that follows the assertion of rst_n
    task access_around_reset(input bit push, input int offset);
      int lead = 5;
      int edges;
      tb_uci lost = new(47, 5, 40, 32, 10, 0, 0);
      tb_uci later = new(48, 6, 40, 32, 10, 0, 0);
      bit [63:0] word = descriptor(lost.handle, lost.slot, lost.e_total, lost.n, lost.k_bits,
                                   lost.seg);
      rdm_core_reset_view view;
      rdm_alloc expected_alloc = new();
      logic [31:0] value;
      logic [31:0] expected;
      bit first_error;
      bit error;
      int unsigned part;
      int unsigned base;
      string what = $sformatf("%s ending at edge %0d of the core reset", choose(push, "push",
                              "STATUS read"), offset);

      hold_queue(what);
      @(posedge hclk);
      #(DRIVE_DELAY);
      // The agents start an address phase after the next edge, and a pair needs one edge more.
      edges = push ? lead - 2 + offset : lead - 1 + offset;
      fork
        core_reset_after_hclk(lead, real'($urandom_range(5, 90)) / 100.0);
        begin
          if (edges > 0) begin
            repeat (edges) @(posedge hclk);
            #(DRIVE_DELAY);
          end
          if (push) begin
            write_pair(REG_DESC_LO, word[31:0], REG_DESC_HI, word[63:32], first_error, error);
          end else begin
            ahb_transfer(0, REG_STATUS, '0, 3'b010, 0, 0, value, error);
          end
        end
      join

      view = new(core_assert_edge, core_release_edge);
      if (address_end_edge - core_assert_edge != offset) begin
        fail($sformatf("%s: address phase ended at edge %0d instead", what,
                       address_end_edge - core_assert_edge));
      end
      if (push) begin
        if (first_error) begin
          fail($sformatf("%s: DESC_LO answered ERROR", what));
        end
        if (error != view.refused(address_end_edge)) begin
          fail($sformatf("%s: DESC_HI answered %s", what, choose(error, "ERROR", "OKAY")));
        end
        if (!error && view.survives(address_end_edge)) begin
          lost.pushed = 1;
          all_ucis.push_back(lost);
          handle_queue[lost.handle].push_back(lost);
          push_order.push_back(lost);
        end
      end else begin
        expected = view.status(address_end_edge, 2, 0);
        if (error) begin
          fail($sformatf("%s: answered ERROR", what));
        end else if (value !== expected) begin
          fail($sformatf("%s: STATUS reads %h, expected %h", what, value, expected));
        end
      end

      // STATUS from the release on, every other edge, starting on the edge after the release for
      // an even offset and on the one after that for an odd offset
      for (int i = 0; i < 3; i++) begin
        ahb_transfer(0, REG_STATUS, '0, 3'b010, i == 0 && offset % 2 == 0, 0, value, error);
        expected = view.status(address_end_edge, 0, 0);
        if (error || value !== expected) begin
          fail($sformatf("%s: STATUS read at release edge %0d answered %s %h, expected %h", what,
                         address_end_edge - core_release_edge, choose(error, "ERROR", "OKAY"), value,
                         expected));
        end
      end

      // Nothing from before the reset may be placed, so the next descriptor is the only one.
      expect_core_cleared(what);
      if (push) begin
        push_uci(later);
        wait_placed(later);
        void'(expected_alloc.place(later.n, part, base));
        reg_poll(REG_PLACED_LO, 32'hffff_ffff, 32'h0, 64, {what, ": PLACED_LO"});
        reg_poll(REG_PLACED_HI, 32'hffff_ffff, 32'h1 << (later.handle - 32), 64,
                 {what, ": PLACED_HI"});
        for (int unsigned p = 0; p < 4; p++) begin
          reg_poll(REG_PLACE_COUNT0 + 4 * p, PLACE_COUNT_MASK, expected_alloc.place_count(p), 64,
                   $sformatf("%s: PLACE_COUNT%0d", what, p));
        end
        reg_poll(REG_STATUS, 32'h31f, 32'h0, 64, {what, ": STATUS after the next push"});
      end
    endtask

    task both_resets();
      fork
        core_reset();
        fabric_reset();
      join
    endtask

    // Polls PLACED until every push that the model expects is placed, and fails where one is
    // placed ahead of an older one or where a push lost in a reset is placed.
    task watch_order(input rdm_desc_order order, input int timeout_hclk, input string what);
      logic [31:0] low;
      logic [31:0] high;
      string problem;
      longint start = hclk_edges;
      while (!order.done()) begin
        reg_read(REG_PLACED_LO, low);
        reg_read(REG_PLACED_HI, high);
        problem = order.observe({high, low});
        if (problem != "") begin
          fail({what, ": ", problem});
        end
        if (hclk_edges - start > timeout_hclk) begin
          foreach (order.pending[i]) begin
            if (!order.optional[i]) begin
              fail($sformatf("%s: handle %0d not placed after %0d hclk cycles", what,
                             order.pending[i], timeout_hclk));
            end
          end
          return;
        end
      end
    endtask

    // The held descriptor, if placed, and the pushes behind it: placement counts from an empty
    // machine in that order, every beat taken and every codeblock drained
    task check_placed_in_order(input tb_uci held, input bit held_placed, input tb_uci after[$],
                               input string what);
      rdm_alloc expected = new();
      tb_uci placed_list[$];
      logic [31:0] low;
      logic [31:0] high;
      bit [63:0] bits;
      reg_read(REG_PLACED_LO, low);
      reg_read(REG_PLACED_HI, high);
      bits = {high, low};
      if (held_placed) begin
        placed_list.push_back(held);
      end
      foreach (after[i]) begin
        for (int j = push_order.size() - 1; j >= 0; j--) begin
          if (push_order[j] == after[i]) begin
            push_order.delete(j);
          end
        end
        if (bits[after[i].handle]) begin
          after[i].placed = 1;
          placed_list.push_back(after[i]);
        end else begin
          after[i].dead = 1;
        end
      end
      foreach (placed_list[i]) begin
        tb_uci u = placed_list[i];
        if (!expected.place(u.n, u.part[0], u.base[0])) begin
          fail($sformatf("%s: the model finds no room for handle %0d", what, u.handle));
        end
      end
      for (int unsigned p = 0; p < 4; p++) begin
        reg_poll(REG_PLACE_COUNT0 + 4 * p, PLACE_COUNT_MASK, expected.place_count(p), 64,
                 $sformatf("%s: PLACE_COUNT%0d", what, p));
      end
      foreach (placed_list[i]) begin
        send_uci(placed_list[i], 0, placed_list[i].beats(), 2);
      end
      wait_streams_empty(8000);
      wait_all_drained(8000);
      foreach (placed_list[i]) begin
        tb_uci u = placed_list[i];
        if (u.beats_taken != u.beats() || u.drained[0] != 1) begin
          fail($sformatf("%s: handle %0d took %0d of %0d beats and drained %0d times", what,
                         u.handle, u.beats_taken, u.beats(), u.drained[0]));
        end
      end
    endtask

    // A beat 0 held with the timer off is lost in a core reset and not counted, and the limit is
    // back at 2,048. A beat waits at the port through the reset, STALL_LIMIT is read in the first
    // cycle after it, and a beat 0 offered then is dropped by the timer after 2,048 cycles.
    task held_over_core_reset();
      tb_stream stream = new_stream();
      tb_stream after = new_stream();
      tb_beat held;
      tb_beat waiting;
      tb_beat next_held;
      tb_beat next_behind[$];
      rdm_stall_timer timer = new(STALL_LIMIT_RESET);
      logic [31:0] value;
      string what = "beat 0 held at STALL_LIMIT 0 over a core reset";

      wait_streams_empty(8000);
      wait_all_drained(8000);
      set_stall_limit(0);
      held = stray_beat(33, 3, 0, BEAT_UNCOUNTED, 10);
      held.keep_offered = 1;
      stream.beats.push_back(held);
      for (int unsigned b = 1; b < 4; b++) begin
        stream.beats.push_back(stray_beat(33, 3, b, BEAT_DROP_UNASSIGNED, 10));
      end
      waiting = stream.beats[3];
      streams.push_back(stream);
      wait_accepted(held, 100, what);
      wait_clk(300);
      if (stream.beats.size() != 1 || waiting.accepted) begin
        fail($sformatf("%s: %0d beats left at the port before the reset", what, stream.beats.size()));
      end
      reg_expect(REG_DROP_TIMER, 32'hffff_ffff, expected_drop[3], {what, ": DROP_TIMER before the reset"});

      fork
        core_reset();
        begin
          wait (rst_n === 1'b0);
          next_held = stray_beat(34, 4, 0, BEAT_UNCOUNTED, 11);
          next_held.keep_offered = 1;
          after.beats.push_back(next_held);
          for (int unsigned b = 1; b < 4; b++) begin
            after.beats.push_back(stray_beat(35, 4, b, BEAT_DROP_UNASSIGNED, 11));
          end
          next_behind = after.beats[1:$];
          repeat (4) @(posedge hclk);
          reg_expect(REG_STALL_LIMIT, 32'hffff_ffff, STALL_LIMIT_RESET, {what, ": STALL_LIMIT in the reset"});
        end
      join
      first_cycle_read(REG_STALL_LIMIT, value);
      if (value !== STALL_LIMIT_RESET) begin
        fail($sformatf("%s: STALL_LIMIT reads %0d in the first cycle after the reset", what, value));
      end

      // The beat that waited through the reset is the first taken after it, from the second
      // clk edge on, and dropped as unassigned. The next beat 0 is offered only once it is taken,
      // since the port would otherwise pick either.
      if (waiting.accepted && waiting.accept_cycle <= core_release_cycle) begin
        fail($sformatf("%s: the fourth beat was taken before the reset ended", what));
        return;
      end
      wait_accepted(waiting, SWEEP_CYCLES + 100, what);
      note($sformatf("%s: beat at the port taken at clk edge %0d after rst_n rose", what,
                     waiting.accept_cycle - core_release_cycle));
      if (waiting.accept_cycle - core_release_cycle < 2) begin
        fail($sformatf("%s: beat taken at clk edge %0d after rst_n rose", what,
                       waiting.accept_cycle - core_release_cycle));
      end
      streams.push_back(after);
      check_resumed(what);
      wait_accepted(next_held, 100, what);
      wait_clk(200);
      reg_expect(REG_DROP_TIMER, 32'hffff_ffff, 0, {what, ": the lost beat not counted"});
      reg_expect(REG_DROP_UNASSIGNED, 32'hffff_ffff, 1, {what, ": the beat that waited"});
      wait_streams_empty(4000);
      check_timer_drop(next_held, next_behind, timer, {what, ": next beat 0"});
      check_counters({what, ": next beat 0 dropped"});
    endtask

    // STALL_LIMIT read whose address phase ends at the first hclk edge of a core reset, with the
    // limit at 0 before it. The agents start an address phase after the next edge.
    task stall_limit_at_reset_edge();
      int lead = 5;
      logic [31:0] value;
      bit error;
      wait_streams_empty(8000);
      set_stall_limit(0);
      @(posedge hclk);
      #(DRIVE_DELAY);
      fork
        core_reset_after_hclk(lead, real'($urandom_range(5, 90)) / 100.0);
        begin
          repeat (lead - 1) @(posedge hclk);
          #(DRIVE_DELAY);
          ahb_transfer(0, REG_STALL_LIMIT, '0, 3'b010, 0, 0, value, error);
        end
      join
      if (address_end_edge != core_assert_edge) begin
        fail($sformatf("STALL_LIMIT read at a core reset: address phase ended at edge %0d of the reset",
                       address_end_edge - core_assert_edge));
      end
      if (error || value !== STALL_LIMIT_RESET) begin
        fail($sformatf("STALL_LIMIT read ending at the first hclk edge of a core reset answered %s %0d",
                       choose(error, "ERROR", "OKAY"), value));
      end
      expect_core_cleared("STALL_LIMIT read at the first hclk edge of a core reset");
    endtask

    task test_reset_core();
      logic [31:0] value;
      tb_uci background;
      bit error;
      watchdog_ns = 150000.0;
      start_up();
      set_irq_enable(4'hf);
      set_stall_limit(777);
      begin_traffic(0, 8, 3000);
      inject_errors(traffic[0]);
      background = new(30, 1, 8192, 1024, 500, 0, 0);
      push_uci(background);
      wait_placed(background);
      send_uci(background, 0, background.beats(), 2);
      ready_percent = '{80, 80};
      wait_clk($urandom_range(100, 1500));

      // Mid-traffic, the minimum length, and a read while it lasts. The decoders hold off
      // first, so that the reset finds words waiting at the ports, on both if it can.
      ready_low = '{1, 1};
      wait_clk(2);
      for (int i = 0; i < 4000 && (dec0_valid !== 1'b1 || dec1_valid !== 1'b1); i++) begin
        wait_clk(1);
      end
      if (dec0_valid !== 1'b1 && dec1_valid !== 1'b1) begin
        fail("no decoder word waiting before the mid-traffic core reset");
      end
      note($sformatf("core reset with words waiting on port 0 %b and port 1 %b", dec0_valid,
                     dec1_valid));
      fork
        core_reset();
        begin
          wait (rst_n === 1'b0);
          repeat (4) @(posedge hclk);
          reg_expect(REG_STATUS, 32'h100, 32'h100, "STATUS bit 8 three hclk cycles into the core reset");
        end
      join
      ready_low = '{0, 0};
      first_cycle_read(REG_STATUS, value);
      if (value[4:0] != 0 || value[9]) begin
        fail($sformatf("STATUS %h in the first cycle after the core reset", value));
      end
      // The traffic can end before the reset, so two stray beats make sure that some come after.
      begin
        tb_stream stream = new_stream();
        stream.beats.push_back(stray_beat(62, 0, 3, BEAT_DROP_UNASSIGNED, 9));
        stream.beats.push_back(stray_beat(61, 0, 5, BEAT_DROP_UNASSIGNED, 9));
        streams.push_back(stream);
      end
      wait_streams_empty(8000);
      check_resumed("mid-traffic core reset");
      expect_core_cleared("mid-traffic core reset");
      check_counters("mid-traffic core reset");
      reg_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'hf, "IRQ_ENABLE kept over a core reset");
      begin_traffic(20, 4, 1500);
      wait_streams_empty(20000);
      wait_all_drained(20000);
      ready_percent = '{100, 100};

      // each cycle of a descriptor crossing
      for (int d = 0; d < 16; d++) begin
        tb_uci u = new(40 + d % 8, $urandom_range(0, 31), 40, 32, 10, 0, 0);
        background = new(30, 1, 8192, 1024, 500, 0, 0);
        push_uci(background);
        wait_placed(background);
        send_uci(background, 0, background.beats(), 2);
        gap_percent = 60;
        push_descriptor(u, error);
        if (error) begin
          fail("push before the swept core reset answered ERROR");
        end
        #(real'(d) * clk_period);
        core_reset();
        first_cycle_read(REG_STATUS, value);
        expect_core_cleared($sformatf("core reset %0d cycles after a push", d));
        wait_streams_empty(4000);
        gap_percent = 0;
        check_resumed($sformatf("core reset %0d cycles after a push", d));
        check_counters($sformatf("core reset %0d cycles after a push", d));
        if (d % 4 == 3) begin
          small_round(40 + d % 8, 3);
        end
      end

      // each cycle of a command crossing
      for (int d = 0; d < 16; d++) begin
        wait_command_idle();
        reg_write(REG_STALL_LIMIT, 300 + d);
        #(real'(d) * clk_period);
        core_reset();
        first_cycle_read(REG_STATUS, value);
        expect_core_cleared($sformatf("core reset %0d cycles after a command", d));
        repeat (40) @(posedge hclk);
        reg_expect(REG_STALL_LIMIT, 32'hffff_ffff, STALL_LIMIT_RESET,
                   $sformatf("STALL_LIMIT later, core reset %0d cycles after a command", d));
        if (d % 4 == 3) begin
          set_stall_limit(500 + d);
          small_round(50, 4);
        end
      end

      // each hclk cycle of a read or a push around the assertion of rst_n
      for (int offset = -3; offset <= 4; offset++) begin
        access_around_reset(0, offset);
        access_around_reset(1, offset);
      end

      // pushes and commands while the core is in reset
      fork
        core_reset(400);
        begin
          tb_uci u = new(1, 1, 40, 32, 10, 0, 0);
          wait (rst_n === 1'b0);
          repeat (4) @(posedge hclk);
          reg_expect(REG_STATUS, 32'h100, 32'h100, "STATUS bit 8 in a long core reset");
          push_descriptor(u, error);
          if (!error) begin
            fail("push during a core reset answered OKAY");
          end
          reg_write_expect(REG_CMD, OP_CLEAR << 8, 1, "command during a core reset");
          reg_write_expect(REG_STALL_LIMIT, 99, 1, "STALL_LIMIT write during a core reset");
          reg_write_expect(REG_IRQ_ENABLE, 32'h3, 0, "IRQ_ENABLE write during a core reset");
          irq_enable = 4'h3;
        end
      join
      expect_core_cleared("long core reset");
      reg_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h3, "IRQ_ENABLE written during a core reset");
      place_counts_over_reset();
      small_round(2, 5);
      held_over_core_reset();
      stall_limit_at_reset_edge();
      check_counters("end of the core reset run");
    endtask

    // Nothing is placed before, during or after this core reset, so the placement state is
    // 32/16/8 at every instant, and every single read of PLACE_COUNTn from 20 hclk edges into the
    // reset until well after the first snapshot behind it must give exactly that.
    task place_counts_over_reset();
      fork
        core_reset(200);
        begin
          int unsigned p = 0;
          int after = 0;
          wait (rst_n === 1'b0);
          repeat (20) @(posedge hclk);
          while (after < 24) begin
            reg_expect(REG_PLACE_COUNT0 + 4 * p, PLACE_COUNT_MASK, PLACE_COUNT_EMPTY,
                       $sformatf("PLACE_COUNT%0d %s", p, choose(rst_n === 1'b1,
                                 "just after a core reset", "during a core reset")));
            p = (p + 1) % 4;
            if (rst_n === 1'b1) begin
              after++;
            end
          end
        end
      join
    endtask

    // A force complete that is still being carried out when a fabric reset of the minimum length
    // ends. A core reset comes first, because the partitions' clearing sweep then keeps the beat
    // queues shut for 128 cycles: six beats of one handle fill its partition's queue of four and
    // the forward register, and the force's marker can't be queued behind them before the sweep
    // ends. The force's data phase ends at the edge before hresetn falls, so the force is carried
    // out, and from the first cycle after the reset STATUS bit 9 reads 1 and a CMD write answers
    // ERROR. A stray beat sets a counter that the refused clear must leave and a later one clears.
    task command_over_fabric_reset(input bit write_first);
      tb_uci u = new(12, 7, 400, 64, 10, 0, 0);
      tb_stream stream = new_stream();
      bit [63:0] word = descriptor(u.handle, u.slot, u.e_total, u.n, u.k_bits, u.seg);
      logic [31:0] value;
      logic [31:0] unused;
      bit error;
      longint start;
      longint taken;
      longint late;
      string what = $sformatf("force over a fabric reset, %s first", choose(write_first,
                              "CMD write", "STATUS read"));

      wait_streams_empty(8000);
      wait_all_drained(8000);
      fork
        core_reset();
        begin
          wait (rst_n === 1'b0);
          reg_write(REG_DESC_LO, word[31:0]);
        end
      join

      // DESC_HI's address phase ends at the third hclk edge after the release, the first that
      // STATUS bit 8 allows
      while (hclk_edges < core_release_edge + 1) begin
        @(posedge hclk);
      end
      #(DRIVE_DELAY);
      reg_write_status(REG_DESC_HI, word[63:32], error);
      if (error) begin
        fail($sformatf("%s: push ending at edge %0d after the core reset's release answered ERROR",
                       what, address_end_edge - core_release_edge));
        return;
      end
      u.pushed = 1;
      all_ucis.push_back(u);
      handle_queue[u.handle].push_back(u);
      push_order.push_back(u);

      stream.beats.push_back(stray_beat(62, 0, 3, BEAT_DROP_UNASSIGNED, 9));
      add_beats(stream, u, 0, 6, 5);
      streams.push_back(stream);
      start = cycle;
      while (stream.beats.size() > 0 || offered != null) begin
        if (cycle - start > SWEEP_CYCLES) begin
          fail($sformatf("%s: %0d beats still to take %0d cycles after rst_n rose", what,
                         stream.beats.size(), cycle - core_release_cycle));
          return;
        end
        wait_clk(1);
      end
      taken = cycle - core_release_cycle;

      u.forced = 1;
      reg_write(REG_CMD, (OP_FORCE << 8) | u.handle);
      fabric_reset_now();
      if (write_first) begin
        ahb_transfer(1, REG_CMD, OP_CLEAR << 8, 3'b010, 1, 0, unused, error);
        late = cycle - core_release_cycle;
        if (!error) begin
          fail($sformatf("%s: CMD write in the first cycle after hresetn answered OKAY", what));
        end
        reg_expect(REG_STATUS, 32'h200, 32'h200, {what, ": STATUS bit 9 after the refused write"});
      end else begin
        first_cycle_read(REG_STATUS, value);
        late = cycle - core_release_cycle;
        if (!value[9]) begin
          fail($sformatf("%s: STATUS %h in the first cycle after hresetn, bit 9 clear", what,
                         value));
        end
        reg_write_expect(REG_CMD, OP_CLEAR << 8, 1, {what, ": CMD right after the first read"});
      end
      note($sformatf("%s: beats taken %0d cycles and first access %0d cycles after rst_n rose",
                     what, taken, late));
      if (late >= SWEEP_CYCLES) begin
        fail($sformatf("%s: first access %0d cycles after rst_n rose, after the clearing sweep",
                       what, late));
      end

      wait_command_idle();
      check_counters({what, ": counters after the refused command"});
      clear_errors();
      check_counters({what, ": counters after a later command"});
      wait_all_drained(4000);
      if (u.drained[0] != 1) begin
        fail($sformatf("%s: forced codeblock drained %0d times", what, u.drained[0]));
      end
      wait_released(u.handle);
    endtask

    task test_reset_fabric();
      logic [31:0] value;
      logic [31:0] kept_flags;
      tb_uci holder;
      tb_uci blocked;
      tb_uci lost[$];
      tb_uci background;
      tb_uci forced;
      tb_uci after[$];
      rdm_desc_order order = new();
      bit placed;
      bit error;
      int unsigned old_limit;
      int unsigned new_limit;
      watchdog_ns = 150000.0;
      start_up();
      set_irq_enable(4'hf);
      set_stall_limit(777);
      begin_traffic(0, 8, 3000);
      inject_errors(traffic[0]);
      ready_percent = '{80, 80};

      // descriptors queued behind a handle in use, held open until after the reset
      holder = new(9, 4, 400, 64, 10, 0, 0);
      push_uci(holder);
      wait_placed(holder);
      send_uci(holder, 0, 10, 1);
      blocked = new(holder.handle, 3, 40, 32, 10, 0, 0);
      push_descriptor(blocked, error);
      order.push(blocked.handle);
      for (int i = 0; i < 2; i++) begin
        tb_uci u = new(20 + i, 3, 40, 32, 10, 0, 0);
        push_descriptor(u, error);
        order.push(u.handle);
        lost.push_back(u);
      end
      wait_clk($urandom_range(100, 1200));
      check_counters("before the fabric reset");

      fabric_reset();
      order.fabric_reset();
      first_cycle_read(REG_STATUS, value);
      if (value[4:0] != 0) begin
        fail($sformatf("STATUS %h in the first cycle after the fabric reset, queue not empty", value));
      end
      reg_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0, "IRQ_ENABLE after the fabric reset");
      reg_expect(REG_STALL_LIMIT, 32'hffff_ffff, 777, "STALL_LIMIT kept over the fabric reset");
      reg_expect(REG_DROP_SLOT, 32'hffff_ffff, expected_drop[0], "DROP_SLOT kept over the fabric reset");
      reg_expect(REG_DROP_UNASSIGNED, 32'hffff_ffff, expected_drop[2],
                 "DROP_UNASSIGNED kept over the fabric reset");
      reg_expect(REG_IRQ_STATUS, 32'hffff_ffff, {28'h0, expected_flags},
                 "IRQ_STATUS kept over the fabric reset");
      if (ahb_irq !== 1'b0) begin
        fail("ahb_irq high with the enables cleared by the fabric reset");
      end

      // Three pushes while the head still waits for its handle. The held descriptor's pop must
      // not take one of them. Their sizes (N = 1,024, 32, 512) make the order of placement show
      // in the placement counts.
      foreach (AFTER_RESET_N[i]) begin
        tb_uci u = new(24 + i, 5 + i, 64 + 40 * i, AFTER_RESET_N[i], 12, 0, 0);
        push_descriptor(u, error);
        if (error) begin
          fail($sformatf("push of handle %0d after the fabric reset answered ERROR", u.handle));
        end else begin
          order.push(u.handle);
          after.push_back(u);
        end
      end
      wait_streams_empty(20000);
      wait_all_drained(20000);
      foreach (lost[i]) begin
        lost[i].dead = 1;
      end
      fork
        complete_uci(holder, 1);
        watch_order(order, 6000, "pushes behind a held head, after the fabric reset");
      join
      wait_clk(500);
      resolve_uncertain(blocked, 400, placed);
      order.resolve(blocked.handle);
      note($sformatf("descriptor at the queue head %s the fabric reset",
                     choose(placed, "survived", "was lost in")));
      check_placed_in_order(blocked, placed, after, "pushes behind a held head");
      foreach (lost[i]) begin
        placed_bit(lost[i].handle, placed);
        if (placed) begin
          fail($sformatf("descriptor of handle %0d queued before the fabric reset was placed",
                         lost[i].handle));
        end
      end
      check_counters("after the fabric reset");
      begin_traffic(20, 4, 1500);
      wait_streams_empty(20000);
      wait_all_drained(20000);
      ready_percent = '{100, 100};

      // each cycle of a descriptor crossing, with a beat stream running through
      background = new(30, 1, 8192, 1024, 500, 0, 0);
      push_uci(background);
      wait_placed(background);
      send_uci(background, 0, background.beats(), 2);
      gap_percent = 70;
      for (int d = 0; d < 8; d++) begin
        tb_uci u = new(40 + d, $urandom_range(0, 31), 40, 32, 10, 0, 0);
        tb_uci v = new(50 + d, $urandom_range(0, 31), 48, 64, 10, 0, 0);
        push_descriptor(u, error);
        repeat (d) @(posedge hclk);
        fabric_reset_now();
        first_cycle_push(v);
        resolve_uncertain(u, 300, placed);
        note($sformatf("fabric reset %0d hclk cycles after a push: descriptor %s", d,
                       choose(placed, "placed", "lost")));
        if (placed) begin
          send_uci(u, 0, u.beats(), 3);
        end
        wait_placed(v);
        send_uci(v, 0, v.beats(), 3);
      end

      // each cycle of a command crossing
      for (int d = 0; d < 8; d++) begin
        logic [31:0] seen;
        bit moved = 0;
        old_limit = stall_limit;
        new_limit = 300 + d;
        wait_command_idle();
        reg_write(REG_STALL_LIMIT, new_limit);
        repeat (d) @(posedge hclk);
        fabric_reset_now();
        first_cycle_read(REG_STALL_LIMIT, seen);
        for (int r = 0; r < 12; r++) begin
          if (r > 0) begin
            reg_read(REG_STALL_LIMIT, seen);
          end
          if (seen == new_limit) begin
            moved = 1;
          end else if (seen != old_limit || moved) begin
            fail($sformatf("STALL_LIMIT reads %0d, fabric reset %0d cycles after a write of %0d over %0d",
                           seen, d, new_limit, old_limit));
          end
        end
        stall_limit = moved ? new_limit : old_limit;
        reg_expect(REG_STATUS, 32'h200, 32'h0, "command busy after the fabric reset");
      end

      // each cycle of a force-complete crossing
      for (int d = 0; d < 6; d++) begin
        forced = new(58 + d % 2, $urandom_range(0, 31), 800, 256, 60, 0, 0);
        wait_released(forced.handle);
        push_uci(forced);
        wait_placed(forced);
        send_uci(forced, 0, 40, 4);
        wait_streams_empty(8000);
        forced.forced = 1;
        reg_write(REG_CMD, (OP_FORCE << 8) | forced.handle);
        repeat (d) @(posedge hclk);
        fabric_reset_now();
        wait_clk(400);
        note($sformatf("fabric reset %0d hclk cycles after a force complete: %s", d,
                       choose(forced.drained[0] > 0, "carried out", "dropped")));
        if (forced.drained[0] == 0) begin
          forced.forced = 0;
          complete_uci(forced, 4);
        end
      end
      gap_percent = 0;
      wait_streams_empty(40000);
      wait_all_drained(20000);

      // a force from before the reset still running after it
      command_over_fabric_reset(1);
      command_over_fabric_reset(0);
      check_counters("end of the fabric reset run");
    endtask

    task test_reset_both();
      logic [31:0] value;
      tb_uci background;
      bit error;
      watchdog_ns = 150000.0;
      start_up();
      set_irq_enable(4'hf);
      set_stall_limit(777);
      begin_traffic(0, 8, 3000);
      inject_errors(traffic[0]);
      background = new(30, 1, 8192, 1024, 500, 0, 0);
      push_uci(background);
      wait_placed(background);
      send_uci(background, 0, background.beats(), 2);
      ready_percent = '{80, 80};
      wait_clk($urandom_range(100, 1500));

      both_resets();
      first_cycle_read(REG_STATUS, value);
      if (value[4:0] != 0 || value[9]) begin
        fail($sformatf("STATUS %h in the first cycle after both resets", value));
      end
      wait_streams_empty(8000);
      check_resumed("both resets mid-traffic");
      expect_core_cleared("both resets mid-traffic");
      check_counters("both resets mid-traffic");
      reg_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0, "IRQ_ENABLE after both resets");
      set_irq_enable(4'hf);
      begin_traffic(20, 4, 1500);
      wait_streams_empty(20000);
      wait_all_drained(20000);
      ready_percent = '{100, 100};

      for (int d = 0; d < 16; d++) begin
        tb_uci u = new(40 + d % 8, $urandom_range(0, 31), 40, 32, 10, 0, 0);
        background = new(30, 1, 8192, 1024, 500, 0, 0);
        push_uci(background);
        wait_placed(background);
        send_uci(background, 0, background.beats(), 2);
        gap_percent = 60;
        push_descriptor(u, error);
        #(real'(d) * clk_period);
        both_resets();
        first_cycle_read(REG_STATUS, value);
        expect_core_cleared($sformatf("both resets %0d cycles after a push", d));
        wait_streams_empty(4000);
        gap_percent = 0;
        check_resumed($sformatf("both resets %0d cycles after a push", d));
        check_counters($sformatf("both resets %0d cycles after a push", d));
        if (d % 4 == 3) begin
          small_round(40 + d % 8, 3);
        end
      end

      for (int d = 0; d < 16; d++) begin
        wait_command_idle();
        reg_write(REG_STALL_LIMIT, 300 + d);
        #(real'(d) * clk_period);
        both_resets();
        first_cycle_read(REG_STATUS, value);
        expect_core_cleared($sformatf("both resets %0d cycles after a command", d));
        if (d % 4 == 3) begin
          set_stall_limit(500 + d);
          small_round(50, 4);
        end
      end
      check_counters("end of the two-reset run");
    endtask


    task expect_error_access(input bit write, input logic [11:0] address,
                                       input logic [2:0] size, input string what);
      logic [31:0] value;
      bit error;
      ahb_transfer(write, address, 32'hffff_ffff, size, 0, 0, value, error);
      if (!error) begin
        fail($sformatf("%s: %s of 0x%03h size %0d answered OKAY", what, choose(write, "write", "read"),
                       address, size));
      end
    endtask

    task test_ahb();
      logic [31:0] value;
      logic [31:0] status;
      bit error;
      tb_uci open;
      tb_uci again;
      tb_uci queued[$];
      int accepted;
      bit first_error;
      bit second_error;
      watchdog_ns = 60000.0;
      start_up();

      // values at reset, and read-only registers refuse writes
      for (int i = 0; i < RO_COUNT; i++) begin
        reg_expect(RO_ADDRESS[i], 32'hffff_ffff, RO_RESET[i], "value at reset");
        reg_write_expect(RO_ADDRESS[i], ~RO_RESET[i], 1, "write to a read-only register");
        reg_expect(RO_ADDRESS[i], 32'hffff_ffff, RO_RESET[i], "read-only register after a write");
      end
      reg_expect(REG_PLACED_HI, 32'hffff_ffff, 32'h0, "PLACED_HI at reset");
      reg_write_expect(REG_PLACED_HI, 32'hffff_ffff, 1, "write to PLACED_HI");
      reg_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0, "IRQ_ENABLE at reset");
      reg_expect(REG_STALL_LIMIT, 32'hffff_ffff, STALL_LIMIT_RESET, "STALL_LIMIT at reset");
      reg_expect(REG_CMD, 32'hffff_ffff, 32'h0, "CMD reads 0");
      reg_expect(REG_DESC_LO, 32'hffff_ffff, 32'h0, "DESC_LO reads 0");
      reg_expect(REG_DESC_HI, 32'hffff_ffff, 32'h0, "DESC_HI reads 0");
      reg_write(REG_DESC_LO, 32'h1234_5678);
      reg_expect(REG_DESC_LO, 32'hffff_ffff, 32'h0, "DESC_LO reads 0 after a write");

      // read-write registers keep their named bits only
      reg_write(REG_IRQ_ENABLE, 32'hffff_fff5);
      reg_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h5, "IRQ_ENABLE keeps bits 3:0");
      reg_write(REG_IRQ_ENABLE, 32'h0);
      reg_write(REG_STALL_LIMIT, 32'hdead_1234);
      wait_command_idle();
      reg_poll(REG_STALL_LIMIT, 32'hffff_ffff, 32'h1234, 64, "STALL_LIMIT keeps bits 15:0");
      reg_write(REG_STALL_LIMIT, 32'hffff_0000);
      wait_command_idle();
      reg_poll(REG_STALL_LIMIT, 32'hffff_ffff, 32'h0, 64, "STALL_LIMIT of 0 from bits 15:0");
      stall_limit = 0;

      // no transfer and transfers to another slave
      idle_probe(1'b1, 2'b00);
      idle_probe(1'b0, 2'b10);
      idle_probe(1'b1, 2'b01);
      reg_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0, "IRQ_ENABLE after idle and unselected transfers");

      // offsets, sizes and alignment
      expect_error_access(0, 12'h04c, 3'b010, "unmapped");
      expect_error_access(1, 12'h04c, 3'b010, "unmapped");
      expect_error_access(0, 12'h100, 3'b010, "unmapped");
      expect_error_access(1, 12'hffc, 3'b010, "unmapped");
      expect_error_access(0, REG_ID, 3'b000, "byte");
      expect_error_access(1, REG_IRQ_ENABLE, 3'b001, "halfword");
      expect_error_access(1, REG_IRQ_ENABLE, 3'b011, "doubleword");
      expect_error_access(0, 12'h001, 3'b010, "unaligned");
      expect_error_access(1, 12'h00e, 3'b010, "unaligned");
      expect_error_access(1, 12'h00d, 3'b000, "unaligned byte");
      reg_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0, "IRQ_ENABLE after refused writes");

      // opcodes and a command while one is busy
      // unknown opcodes are taken, start no command and change nothing, so a command may
      // follow at once
      reg_write_expect(REG_CMD, 32'h0000_0000, 0, "opcode 0");
      reg_write_expect(REG_CMD, 32'h0000_0345, 0, "opcode 3");
      reg_expect(REG_STATUS, 32'h200, 32'h0, "command busy after unknown opcodes");
      write_pair(REG_CMD, 32'h0000_0000, REG_STALL_LIMIT, 32'h0000_0777, first_error, second_error);
      if (first_error || second_error) begin
        fail($sformatf("STALL_LIMIT write right behind a CMD write of opcode 0 answered %s",
                       choose(second_error, "ERROR", "OKAY")));
      end else begin
        stall_limit = 32'h777;
      end
      wait_command_idle();
      reg_poll(REG_STALL_LIMIT, 32'hffff_ffff, stall_limit, 64, "STALL_LIMIT after unknown opcodes");
      write_pair(REG_STALL_LIMIT, 600, REG_STALL_LIMIT, 700, first_error, second_error);
      if (first_error || !second_error) begin
        fail($sformatf("STALL_LIMIT writes back to back answered %0d and %0d, expected OKAY then ERROR",
                       first_error, second_error));
      end
      wait_command_idle();
      write_pair(REG_CMD, OP_CLEAR << 8, REG_CMD, OP_CLEAR << 8, first_error, second_error);
      if (first_error || !second_error) begin
        fail($sformatf("commands back to back answered %0d and %0d, expected OKAY then ERROR",
                       first_error, second_error));
      end
      wait_command_idle();
      reg_poll(REG_STALL_LIMIT, 32'hffff_ffff, 600, 64, "STALL_LIMIT after a refused second write");
      stall_limit = 600;

      // a full descriptor queue behind a handle in use
      open = new(12, 5, 200, 64, 20, 0, 0);
      push_uci(open);
      wait_placed(open);
      again = new(12, 6, 100, 64, 20, 0, 0);
      push_descriptor(again, error);
      accepted = 0;
      for (int i = 0; i < 20; i++) begin
        tb_uci u = new(13 + i, 7, 16, 32, 4, 0, 0);
        reg_read(REG_STATUS, status);
        push_descriptor(u, error);
        if (error) begin
          if (status[4:0] != 16) begin
            fail($sformatf("push answered ERROR with STATUS %h", status));
          end
          break;
        end
        queued.push_back(u);
        accepted++;
      end
      reg_expect(REG_STATUS, 32'h3ff, 32'd16, "STATUS with the queue full");
      if (accepted != 15 && accepted != 16) begin
        fail($sformatf("queue took %0d descriptors behind the blocked head", accepted));
      end
      force_uci(open);
      wait_all_placed(8000);
      foreach (queued[i]) begin
        send_uci(queued[i], 0, queued[i].beats(), 1);
      end
      send_uci(again, 0, again.beats(), 1);
      wait_streams_empty(8000);
      wait_all_drained(8000);
      reg_poll(REG_STATUS, 32'h3ff, 32'd0, 64, "STATUS with the queue empty");
      reg_read(REG_DRAIN_LATENCY, value);
      if (value[31:8] != 0 || value[7:0] == 0) begin
        fail($sformatf("DRAIN_LATENCY %h after drains", value));
      end
      check_counters("end of the register run");
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "drain": test_drain();
        "modes": test_modes();
        "rates": test_rates();
        "forwarding": test_forwarding();
        "placement": test_placement();
        "errors": test_errors();
        "force": test_force();
        "reset_core": test_reset_core();
        "reset_fabric": test_reset_fabric();
        "reset_both": test_reset_both();
        "ahb": test_ahb();
        default: fail($sformatf("no test named %s", test_name));
      endcase
    endtask

  endclass

  rdm_bench bench;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ing_valid = 1'b0;
    ing_llr = '0;
    ing_tag = '0;
    dec0_ready = 1'b1;
    dec1_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    bench = new();
    fork
      power_on();
      bench.run_test();
    join
    finish_run();
  end

endmodule

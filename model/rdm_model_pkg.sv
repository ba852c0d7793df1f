// Reference model of the rate dematcher, bit-exact at the decoder ports
package rdm_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int unsigned MODE_REPETITION = 0;
  localparam int unsigned MODE_PUNCTURING = 1;
  localparam int unsigned MODE_SHORTENING = 2;

  localparam int SUM_MAX = 127;
  localparam int SUM_MIN = -128;

  localparam int unsigned PATTERN[32] = '{
    0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31
  };

  typedef int unsigned index_list_t[];

  // Segmentation

  function automatic int unsigned codeblock_e_r(int unsigned e_total, bit segmented);
    return segmented ? e_total / 2 : e_total;
  endfunction

  function automatic int unsigned beat_count(int unsigned e_total);
    return (e_total + 7) / 8;
  endfunction

  // Channel deinterleaver

  function automatic int unsigned tri_size(int unsigned e_r);
    int unsigned t = 0;
    while (t * (t + 1) / 2 < e_r) begin
      t++;
    end
    return t;
  endfunction

  function automatic int unsigned row_start(int unsigned t, int unsigned row);
    return row * t - (row * (row - 1)) / 2;
  endfunction

  // The empty positions are the last T(T+1)/2 - E_r in row order, fewer than T, and
  // within one column they are the bottom rows, so one pass over them gives every
  // column's length and the row of the wanted entry follows directly.
  function automatic int unsigned tri_index(int unsigned e_r, int unsigned m);
    int unsigned t = tri_size(e_r);
    int unsigned total = t * (t + 1) / 2;
    int unsigned empty_in_column[];
    int unsigned row;
    int unsigned start;
    int unsigned seen = 0;

    if (m >= e_r) begin
      return e_r;
    end

    empty_in_column = new[t];
    foreach (empty_in_column[c]) begin
      empty_in_column[c] = 0;
    end

    row = t - 1;
    start = total - 1;
    for (int unsigned k = total; k > e_r; k--) begin
      while (k - 1 < start) begin
        row--;
        start -= t - row;
      end
      empty_in_column[k - 1 - start]++;
    end

    for (int unsigned column = 0; column < t; column++) begin
      int unsigned filled = (t - column) - empty_in_column[column];
      if (m < seen + filled) begin
        return row_start(t, m - seen) + column;
      end
      seen += filled;
    end
    return e_r;
  endfunction

  // k for every received LLR of a codeblock, in order of arrival
  function automatic index_list_t tri_table(int unsigned e_r);
    index_list_t table_k;
    int unsigned t = tri_size(e_r);
    int unsigned m = 0;
    table_k = new[e_r];
    for (int unsigned column = 0; column < t; column++) begin
      for (int unsigned row = 0; row < t - column; row++) begin
        int unsigned k = row_start(t, row) + column;
        if (k < e_r) begin
          table_k[m] = k;
          m++;
        end
      end
    end
    return table_k;
  endfunction

  // Rate matching mode and circular buffer

  function automatic int unsigned rm_mode(int unsigned e_r, int unsigned n, int unsigned k_bits);
    if (e_r >= n) begin
      return MODE_REPETITION;
    end
    if (16 * k_bits <= 7 * e_r) begin
      return MODE_PUNCTURING;
    end
    return MODE_SHORTENING;
  endfunction

  function automatic int unsigned buffer_index(int unsigned mode, int unsigned k, int unsigned n,
                                               int unsigned e_r);
    case (mode)
      MODE_REPETITION: return k % n;
      MODE_PUNCTURING: return k + n - e_r;
      default:         return k;
    endcase
  endfunction

  // Sub-block permutation

  function automatic int unsigned subblock_position(int unsigned j, int unsigned n);
    int unsigned block = n / 32;
    return PATTERN[(32 * j) / n] * block + j % block;
  endfunction

  function automatic int unsigned subblock_index(int unsigned pos, int unsigned n);
    int unsigned block = n / 32;
    int unsigned group = pos / block;
    for (int unsigned i = 0; i < 32; i++) begin
      if (PATTERN[i] == group) begin
        return i * block + pos % block;
      end
    end
    return n;
  endfunction

  function automatic int saturate(int value);
    if (value > SUM_MAX) begin
      return SUM_MAX;
    end
    if (value < SUM_MIN) begin
      return SUM_MIN;
    end
    return value;
  endfunction

  // Descriptor fields

  function automatic int unsigned n_code(int unsigned n);
    int unsigned code = 0;
    while ((32 << code) < n) begin
      code++;
    end
    return code;
  endfunction

  function automatic bit [63:0] descriptor(int unsigned handle, int unsigned slot,
                                           int unsigned e_total, int unsigned n,
                                           int unsigned k_bits, bit segmented);
    bit [63:0] word = '0;
    word[5:0] = handle[5:0];
    word[10:6] = slot[4:0];
    word[24:11] = e_total[13:0];
    word[27:25] = n_code(n);
    word[38:28] = k_bits[10:0];
    word[39] = segmented;
    return word;
  endfunction

  // One codeblock: LLRs in order of arrival in, sums and drained words out
  class rdm_codeblock;
    int unsigned e_r;
    int unsigned n;
    int unsigned k_bits;
    int unsigned mode;
    int unsigned handle;
    bit segment;
    int unsigned position_of[];
    int llr[$];
    int sum[];

    function new(int unsigned e_r, int unsigned n, int unsigned k_bits, int unsigned handle,
                 bit segment);
      index_list_t table_k;
      this.e_r = e_r;
      this.n = n;
      this.k_bits = k_bits;
      this.handle = handle;
      this.segment = segment;
      mode = rm_mode(e_r, n, k_bits);
      table_k = tri_table(e_r);
      position_of = new[e_r];
      foreach (table_k[m]) begin
        position_of[m] = subblock_position(buffer_index(mode, table_k[m], n, e_r), n);
      end
    endfunction

    function void add(int value);
      llr.push_back(value);
    endfunction

    function bit full();
      return llr.size() >= e_r;
    endfunction

    // Sums of the LLRs received so far, which is also what a forced codeblock drains
    function void finish();
      sum = new[n];
      foreach (sum[pos]) begin
        sum[pos] = 0;
      end
      foreach (llr[m]) begin
        if (m < e_r) begin
          sum[position_of[m]] = saturate(sum[position_of[m]] + llr[m]);
        end
      end
      for (int unsigned pos = 0; pos < n; pos++) begin
        int unsigned j = subblock_index(pos, n);
        if (mode == MODE_PUNCTURING && j < n - e_r) begin
          sum[pos] = 0;
        end
        if (mode == MODE_SHORTENING && j >= e_r) begin
          sum[pos] = SUM_MAX;
        end
      end
    endfunction

    function int unsigned word_count();
      return n / 8;
    endfunction

    function bit [63:0] word(int unsigned w);
      bit [63:0] data = '0;
      for (int unsigned lane = 0; lane < 8; lane++) begin
        int value = sum[8 * w + lane];
        data[8 * lane +: 8] = value[7:0];
      end
      return data;
    endfunction

    function bit [7:0] tag(int unsigned w);
      bit [7:0] value;
      value[7] = (w == n / 8 - 1);
      value[6] = segment;
      value[5:0] = handle[5:0];
      return value;
    endfunction
  endclass

  // Placement of codeblocks in the partitions' context units
  class rdm_alloc;
    bit [31:0] used[4];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (used[p]) begin
        used[p] = '0;
      end
    endfunction

    static function int unsigned units(int unsigned n);
      return n <= 256 ? 1 : n / 256;
    endfunction

    function int unsigned free_units(int unsigned part);
      int unsigned count = 0;
      for (int unsigned u = 0; u < 32; u++) begin
        count += !used[part][u];
      end
      return count;
    endfunction

    function int unsigned free_runs(int unsigned part, int unsigned size);
      int unsigned count = 0;
      for (int unsigned base = 0; base < 32; base += size) begin
        bit taken = 0;
        for (int unsigned u = base; u < base + size; u++) begin
          taken |= used[part][u];
        end
        count += !taken;
      end
      return count;
    endfunction

    // one-unit runs from the low end, larger runs from the high end
    function bit find_run(int unsigned part, int unsigned size, output int unsigned base);
      if (size == 1) begin
        for (int unsigned u = 0; u < 32; u++) begin
          if (!used[part][u]) begin
            base = u;
            return 1;
          end
        end
        return 0;
      end
      for (int b = 32 - size; b >= 0; b -= size) begin
        bit taken = 0;
        for (int unsigned u = b; u < b + size; u++) begin
          taken |= used[part][u];
        end
        if (!taken) begin
          base = b;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit place(int unsigned n, output int unsigned part, output int unsigned base);
      int unsigned size = units(n);
      int best = -1;
      int unsigned best_base = 0;
      for (int unsigned p = 0; p < 4; p++) begin
        int unsigned candidate;
        if (find_run(p, size, candidate)) begin
          if (best < 0 || free_units(p) > free_units(best)) begin
            best = p;
            best_base = candidate;
          end
        end
      end
      if (best < 0) begin
        return 0;
      end
      part = best;
      base = best_base;
      for (int unsigned u = base; u < base + size; u++) begin
        used[part][u] = 1;
      end
      return 1;
    endfunction

    function void release_run(int unsigned part, int unsigned base, int unsigned n);
      for (int unsigned u = base; u < base + units(n); u++) begin
        used[part][u] = 0;
      end
    endfunction

    function bit [31:0] place_count(int unsigned part);
      bit [31:0] value = '0;
      value[5:0] = free_runs(part, 1);
      value[12:8] = free_runs(part, 2);
      value[19:16] = free_runs(part, 4);
      return value;
    endfunction
  endclass

  // Core reset as the register file sees it. STATUS bit 8 is an hclk register behind the core
  // reset's hclk synchronizer. Edges are hclk rising edges in any running count: assert_edge is
  // the first one after rst_n falls, release_edge the first one after it rises.
  class rdm_core_reset_view;
    longint assert_edge;
    longint release_edge;

    function new(longint assert_edge, longint release_edge);
      this.assert_edge = assert_edge;
      this.release_edge = release_edge;
    endfunction

    // STATUS bit 8 after a given edge: set at the first edge of the reset, clear from the third
    // edge after its release
    function bit active_after(longint edge_index);
      return edge_index >= assert_edge && edge_index < release_edge + 2;
    endfunction

    // STATUS read whose address phase ends at the given edge. The descriptor count is 0 while the
    // bit is set, since the reset empties the queue at that same edge.
    function bit [31:0] status(longint address_edge, int unsigned queued, bit busy);
      bit [31:0] value = '0;
      bit active = active_after(address_edge);
      value[4:0] = active ? 5'd0 : queued[4:0];
      value[8] = active;
      value[9] = busy;
      return value;
    endfunction

    // DESC_HI, CMD or STALL_LIMIT write whose address phase ends at the given edge, refused
    // for the core reset
    function bit refused(longint address_edge);
      return active_after(address_edge - 1);
    endfunction

    // Such a write survives this reset only when taken after the release. One taken at the edge
    // where the bit rises, or earlier, is lost with the queue or the command it joined.
    function bit survives(longint address_edge);
      return !refused(address_edge) && address_edge > release_edge;
    endfunction
  endclass

  // Descriptor pushes against PLACED, across fabric resets. Pushes are placed in push order. A
  // fabric reset loses every queued push except the oldest one not yet placed, which may be placed
  // or lost. Its handle is not judged here, because the handle can still read as placed for the
  // codeblock that it waits behind.
  class rdm_desc_order;
    int unsigned pending[$];
    bit optional[$];
    int unsigned lost[$];

    function void push(int unsigned handle);
      foreach (lost[i]) begin
        if (lost[i] == handle) begin
          lost.delete(i);
          break;
        end
      end
      pending.push_back(handle);
      optional.push_back(0);
    endfunction

    function void fabric_reset();
      while (pending.size() > 1) begin
        lost.push_back(pending.pop_back());
        void'(optional.pop_back());
      end
      if (optional.size() > 0) begin
        optional[0] = 1;
      end
    endfunction

    // The held push's outcome, once it is known
    function void resolve(int unsigned handle);
      foreach (pending[i]) begin
        if (optional[i] && pending[i] == handle) begin
          pending.delete(i);
          optional.delete(i);
          return;
        end
      end
    endfunction

    function bit done();
      foreach (optional[i]) begin
        if (!optional[i]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // One PLACED snapshot, taken while no pushed handle has been released. Returns an empty
    // string, or what breaks the rule, and forgets the pushes that are now placed.
    function string observe(bit [63:0] placed);
      string problem = "";
      int missing = -1;
      for (int i = lost.size() - 1; i >= 0; i--) begin
        if (placed[lost[i]]) begin
          problem = $sformatf("handle %0d, queued at a fabric reset, is placed", lost[i]);
          lost.delete(i);
        end
      end
      foreach (pending[i]) begin
        if (optional[i]) begin
          continue;
        end
        if (!placed[pending[i]]) begin
          if (missing < 0) begin
            missing = pending[i];
          end
        end else if (missing >= 0 && problem == "") begin
          problem = $sformatf("handle %0d is placed ahead of handle %0d, pushed before it",
                              pending[i], missing);
        end
      end
      for (int i = pending.size() - 1; i >= 0; i--) begin
        if (!optional[i] && placed[pending[i]]) begin
          pending.delete(i);
          optional.delete(i);
        end
      end
      return problem;
    endfunction
  endclass

  // Stall timer of a held beat 0. The hold counter starts at 0 in the cycle that the beat reaches
  // the check stage and counts every cycle of hold while the limit is not 0, so a limit of 0 stops
  // it and never drops the beat. The beat is dropped in the first cycle in which the counter has
  // reached a non-zero limit. Limit writes are listed in order of arrival at the core.
  class rdm_stall_timer;
    int unsigned first_limit;
    int unsigned limit[$];
    longint arrive_early[$];
    longint arrive_late[$];

    function new(int unsigned first_limit);
      this.first_limit = first_limit;
    endfunction

    // a write whose arrival at the core lies somewhere from early to late
    function void write(int unsigned value, longint early, longint late);
      limit.push_back(value & 16'hffff);
      arrive_early.push_back(early);
      arrive_late.push_back(late);
    endfunction

    // Drop cycle of a hold that starts at start, with each write arriving at its given cycle,
    // or -1 when the beat is never dropped
    function longint drop_cycle(longint start, longint arrive[$]);
      longint now = start;
      longint count = 0;
      longint next;
      longint due;
      int unsigned current = first_limit;
      int i = 0;
      while (i < limit.size() && arrive[i] <= start) begin
        current = limit[i];
        i++;
      end
      forever begin
        next = i < limit.size() ? arrive[i] : -1;
        if (current != 0) begin
          due = count >= current ? now : now + (current - count);
          if (next < 0 || due < next) begin
            return due;
          end
          count += next - now;
        end
        if (next < 0) begin
          return -1;
        end
        now = next;
        current = limit[i];
        i++;
      end
    endfunction

    // Earliest and latest drop over every start from start_early to start_late and every arrival
    // in its window. The drop cycle moves one way only with each of them, so the corners give
    // both ends. latest is -1 when some corner never drops, earliest when none drops.
    function void drop_window(longint start_early, longint start_late, output longint earliest,
                              output longint latest);
      int unsigned corners = 2 << limit.size();
      earliest = -1;
      latest = 0;
      for (int unsigned corner = 0; corner < corners; corner++) begin
        longint arrive[$];
        longint start;
        longint drop;
        arrive.delete();
        start = corner[0] ? start_late : start_early;
        foreach (limit[i]) begin
          arrive.push_back(corner[i + 1] ? arrive_late[i] : arrive_early[i]);
        end
        drop = drop_cycle(start, arrive);
        if (drop < 0) begin
          latest = -1;
        end else begin
          if (earliest < 0 || drop < earliest) begin
            earliest = drop;
          end
          if (latest >= 0 && drop > latest) begin
            latest = drop;
          end
        end
      end
    endfunction
  endclass

endpackage

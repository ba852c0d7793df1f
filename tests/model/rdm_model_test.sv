// Self-test of the reference model against hand-worked cases and a forward rate matcher
module rdm_model_test;
  import rdm_model_pkg::*;

  int failures = 0;
  int checks = 0;

  function automatic void expect_equal(string what, longint got, longint expected);
    checks++;
    if (got != expected) begin
      failures++;
      $display("ERROR %s: got %0d (0x%0h), expected %0d (0x%0h)", what, got, got, expected, expected);
    end
  endfunction

  // Forward rate matcher written from the standard's pseudo-code, with every
  // codeword bit labelled by its position so that the inverse can be checked.
  function automatic index_list_t forward_labels(int unsigned n, int unsigned e_r,
                                                 int unsigned k_bits);
    int unsigned y[];
    int unsigned e[];
    int v[][];
    index_list_t f;
    int unsigned t;
    int unsigned k;
    int unsigned out;
    real ratio;

    y = new[n];
    for (int unsigned j = 0; j < n; j++) begin
      int unsigned i = (32 * j) / n;
      y[j] = PATTERN[i] * (n / 32) + j % (n / 32);
    end

    e = new[e_r];
    ratio = real'(k_bits) / real'(e_r);
    for (k = 0; k < e_r; k++) begin
      if (e_r >= n) begin
        e[k] = y[k % n];
      end else if (ratio <= 7.0 / 16.0) begin
        e[k] = y[k + n - e_r];
      end else begin
        e[k] = y[k];
      end
    end

    t = 0;
    while (t * (t + 1) / 2 < e_r) begin
      t++;
    end
    v = new[t];
    k = 0;
    for (int unsigned i = 0; i < t; i++) begin
      v[i] = new[t - i];
      for (int unsigned j = 0; j < t - i; j++) begin
        v[i][j] = k < e_r ? int'(e[k]) : -1;
        k++;
      end
    end

    f = new[e_r];
    out = 0;
    for (int unsigned j = 0; j < t; j++) begin
      for (int unsigned i = 0; i < t - j; i++) begin
        if (v[i][j] >= 0) begin
          f[out] = v[i][j];
          out++;
        end
      end
    end
    return f;
  endfunction

  // Brute-force column read of the triangle, giving k
  function automatic index_list_t brute_k(int unsigned e_r);
    index_list_t f;
    int unsigned t = 0;
    int unsigned out = 0;
    while (t * (t + 1) / 2 < e_r) begin
      t++;
    end
    f = new[e_r];
    for (int unsigned j = 0; j < t; j++) begin
      for (int unsigned i = 0; i < t - j; i++) begin
        int unsigned k = 0;
        for (int unsigned r = 0; r < i; r++) begin
          k += t - r;
        end
        k += j;
        if (k < e_r) begin
          f[out] = k;
          out++;
        end
      end
    end
    return f;
  endfunction

  task automatic check_deinterleaver(int unsigned e_r, bit every_m);
    index_list_t expected = brute_k(e_r);
    index_list_t table_k = tri_table(e_r);
    int unsigned step = every_m ? 1 : 37;
    for (int unsigned m = 0; m < e_r; m += step) begin
      expect_equal($sformatf("tri_index(%0d, %0d)", e_r, m), tri_index(e_r, m), expected[m]);
    end
    for (int unsigned m = 0; m < e_r; m++) begin
      if (table_k[m] != expected[m]) begin
        expect_equal($sformatf("tri_table(%0d)[%0d]", e_r, m), table_k[m], expected[m]);
        break;
      end
    end
    checks++;
  endtask

  task automatic check_forward(int unsigned n, int unsigned e_r, int unsigned k_bits);
    index_list_t labels = forward_labels(n, e_r, k_bits);
    rdm_codeblock block = new(e_r, n, k_bits, 0, 0);
    int unsigned step = e_r > 2048 ? 7 : 1;
    for (int unsigned m = 0; m < e_r; m += step) begin
      int unsigned k = tri_index(e_r, m);
      int unsigned j = buffer_index(rm_mode(e_r, n, k_bits), k, n, e_r);
      expect_equal($sformatf("position N=%0d E_r=%0d K=%0d m=%0d", n, e_r, k_bits, m),
                   subblock_position(j, n), labels[m]);
    end
    for (int unsigned m = 0; m < e_r; m++) begin
      if (block.position_of[m] != labels[m]) begin
        expect_equal($sformatf("codeblock position N=%0d E_r=%0d m=%0d", n, e_r, m),
                     block.position_of[m], labels[m]);
        break;
      end
    end
    checks++;
  endtask

  // Drained words when every LLR carries one value
  task automatic check_words(string what, int unsigned n, int unsigned e_r, int unsigned k_bits,
                             int value, bit [63:0] expected[]);
    rdm_codeblock block = new(e_r, n, k_bits, 5, 1);
    for (int unsigned m = 0; m < e_r; m++) begin
      block.add(value);
    end
    block.finish();
    expect_equal({what, " word count"}, block.word_count(), expected.size());
    foreach (expected[w]) begin
      expect_equal($sformatf("%s word %0d", what, w), block.word(w), expected[w]);
    end
  endtask

  // Sums whose saturation depends on the order of arrival. The first or the last LLR
  // of each position, found through the forward rate matcher, differs from the rest.
  task automatic check_order(string what, bit odd_first, int odd_value, int value,
                             bit [63:0] expected);
    int unsigned n = 32;
    int unsigned e_r = 192;
    index_list_t labels = forward_labels(n, e_r, 0);
    rdm_codeblock block = new(e_r, n, 0, 9, 0);
    int seen[32];
    int total[32];
    foreach (seen[pos]) begin
      seen[pos] = 0;
      total[pos] = 0;
    end
    foreach (labels[m]) begin
      total[labels[m]]++;
    end
    foreach (labels[m]) begin
      bit odd = odd_first ? seen[labels[m]] == 0 : seen[labels[m]] == total[labels[m]] - 1;
      seen[labels[m]]++;
      block.add(odd ? odd_value : value);
    end
    block.finish();
    for (int unsigned w = 0; w < 4; w++) begin
      expect_equal($sformatf("%s word %0d", what, w), block.word(w), expected);
    end
  endtask

  initial begin
    automatic bit [63:0] words[];
    automatic rdm_alloc alloc = new();
    automatic int unsigned part;
    automatic int unsigned base;
    automatic int unsigned seed = 1;

    // interface example: N = 32, E_r = 20, K = 12
    expect_equal("example T", tri_size(20), 6);
    expect_equal("example mode", rm_mode(20, 32, 12), MODE_SHORTENING);
    expect_equal("example k0", tri_index(20, 0), 0);
    expect_equal("example k1", tri_index(20, 1), 6);
    expect_equal("example k2", tri_index(20, 2), 11);
    expect_equal("example k3", tri_index(20, 3), 15);
    expect_equal("example k4", tri_index(20, 4), 18);
    expect_equal("example k5", tri_index(20, 5), 1);

    // triangle sizes at the ends of the range
    expect_equal("T(1)", tri_size(1), 1);
    expect_equal("T(8)", tri_size(8), 4);
    expect_equal("T(8192)", tri_size(8192), 128);
    expect_equal("T(8256)", tri_size(8256), 128);
    expect_equal("T(8257)", tri_size(8257), 129);

    // modes
    expect_equal("mode E_r = N", rm_mode(512, 512, 100), MODE_REPETITION);
    expect_equal("mode puncture edge", rm_mode(32, 64, 14), MODE_PUNCTURING);
    expect_equal("mode shorten edge", rm_mode(32, 64, 15), MODE_SHORTENING);
    expect_equal("buffer puncture", buffer_index(MODE_PUNCTURING, 0, 64, 48), 16);
    expect_equal("buffer repeat", buffer_index(MODE_REPETITION, 70, 64, 200), 6);

    // sub-block permutation by hand: N = 64 keeps pairs, group 3 goes to 4
    expect_equal("J(6) N=64", subblock_position(6, 64), 8);
    expect_equal("J(7) N=64", subblock_position(7, 64), 9);
    expect_equal("J(18) N=64", subblock_position(18, 64), 32);
    expect_equal("J(1023) N=1024", subblock_position(1023, 1024), 1023);
    expect_equal("J(288) N=1024", subblock_position(288, 1024), 512);
    for (int unsigned n = 32; n <= 1024; n *= 2) begin
      automatic bit [1023:0] hit = '0;
      for (int unsigned j = 0; j < n; j++) begin
        automatic int unsigned pos = subblock_position(j, n);
        hit[pos] = 1;
        if (subblock_index(pos, n) != j) begin
          expect_equal($sformatf("J^-1(J(%0d)) N=%0d", j, n), subblock_index(pos, n), j);
        end
      end
      expect_equal($sformatf("J is a permutation N=%0d", n), $countones(hit), n);
    end

    // channel deinterleaver against the brute-force column read
    for (int unsigned e_r = 1; e_r <= 300; e_r++) begin
      check_deinterleaver(e_r, 1);
    end
    check_deinterleaver(544, 1);
    check_deinterleaver(1089, 1);
    check_deinterleaver(4095, 0);
    check_deinterleaver(8191, 0);
    check_deinterleaver(8192, 0);

    // whole inverse against the forward rate matcher
    check_forward(32, 20, 12);
    check_forward(32, 24, 6);
    check_forward(32, 16, 7);
    check_forward(32, 8192, 20);
    check_forward(64, 63, 27);
    check_forward(64, 40, 17);
    check_forward(128, 100, 40);
    check_forward(256, 129, 56);
    check_forward(512, 2048, 200);
    check_forward(512, 300, 131);
    check_forward(512, 300, 132);
    check_forward(1024, 1023, 447);
    check_forward(1024, 1000, 500);
    check_forward(1024, 8192, 1000);
    check_forward(1024, 1024, 1000);
    for (int i = 0; i < 12; i++) begin
      automatic int unsigned n = 32 << ($urandom(seed + i) % 6);
      automatic int unsigned e_r = 16 + $urandom() % 2100;
      automatic int unsigned k_bits = 1 + $urandom() % (e_r < n ? e_r : n);
      check_forward(n, e_r, k_bits);
    end

    // shortening example: j = 20 to 31 read +127, the rest one LLR each
    words = new[4];
    words[0] = 64'h0101_0101_0101_0101;
    words[1] = 64'h7f7f_0101_0101_0101;
    words[2] = 64'h7f7f_0101_0101_0101;
    words[3] = 64'h7f7f_7f7f_7f7f_7f7f;
    check_words("shortening", 32, 20, 12, 1, words);

    // puncturing: j < 8 are positions 0 to 7 and read 0
    words[0] = 64'h0;
    words[1] = 64'h0202_0202_0202_0202;
    words[2] = 64'h0202_0202_0202_0202;
    words[3] = 64'h0202_0202_0202_0202;
    check_words("puncturing", 32, 24, 6, 2, words);

    // repetition: j = 0 to 7 get two LLRs each
    words[0] = 64'hfafa_fafa_fafa_fafa;
    words[1] = 64'hfdfd_fdfd_fdfd_fdfd;
    words[2] = 64'hfdfd_fdfd_fdfd_fdfd;
    words[3] = 64'hfdfd_fdfd_fdfd_fdfd;
    check_words("repetition", 32, 40, 10, -3, words);

    // saturation at both ends
    words[0] = 64'h7f7f_7f7f_7f7f_7f7f;
    words[1] = words[0];
    words[2] = words[0];
    words[3] = words[0];
    check_words("saturate high", 32, 8192, 10, 31, words);
    words[0] = 64'h8080_8080_8080_8080;
    words[1] = words[0];
    words[2] = words[0];
    words[3] = words[0];
    check_words("saturate low", 32, 8192, 10, -32, words);

    // N = 32, E_r = 192: six LLRs a position. Five 31s clamp at 127 and a last -32
    // then gives 95, while a first -32 gives 123.
    check_order("clamp then fall", 0, -32, 31, 64'h5f5f_5f5f_5f5f_5f5f);
    check_order("fall then climb", 1, -32, 31, 64'h7b7b_7b7b_7b7b_7b7b);

    // tags and a forced codeblock with no LLRs
    begin
      automatic rdm_codeblock block = new(300, 512, 131, 42, 1);
      block.finish();
      expect_equal("forced empty mode", block.mode, MODE_PUNCTURING);
      expect_equal("forced empty word 0", block.word(0), 64'h0);
      expect_equal("tag first", block.tag(0), 8'h6a);
      expect_equal("tag last", block.tag(63), 8'hea);
    end
    begin
      automatic rdm_codeblock block = new(300, 512, 132, 3, 0);
      block.finish();
      expect_equal("forced empty shortening", block.mode, MODE_SHORTENING);
      expect_equal("forced empty last word", block.word(63), 64'h7f7f_7f7f_7f7f_7f7f);
      expect_equal("forced empty word 0", block.word(0), 64'h0);
    end

    // segmentation and descriptor packing
    expect_equal("E_r of 1089", codeblock_e_r(1089, 1), 544);
    expect_equal("beats of 1089", beat_count(1089), 137);
    expect_equal("descriptor", descriptor(63, 31, 8192, 1024, 2047, 1),
                 64'h0000_00ff_fb00_07ff);
    expect_equal("descriptor 2", descriptor(1, 2, 20, 32, 12, 0), 64'h0000_0000_c000_a081);

    // placement
    expect_equal("count at reset", alloc.place_count(0), 32'h0008_1020);
    void'(alloc.place(64, part, base));
    expect_equal("first part", part, 0);
    expect_equal("first unit", base, 0);
    void'(alloc.place(256, part, base));
    expect_equal("second part", part, 1);
    void'(alloc.place(1024, part, base));
    expect_equal("four-unit part", part, 2);
    expect_equal("four-unit base", base, 28);
    void'(alloc.place(512, part, base));
    expect_equal("two-unit part", part, 3);
    expect_equal("two-unit base", base, 30);
    expect_equal("count part 2", alloc.place_count(2), 32'h0007_0e1c);
    void'(alloc.place(32, part, base));
    expect_equal("fifth part", part, 0);
    expect_equal("fifth unit", base, 1);
    alloc.release_run(0, 0, 64);
    expect_equal("count after release", alloc.place_count(0), 32'h0007_0f1f);

    // core reset seen from hclk: rst_n falls before edge 10 and rises before edge 30
    begin
      automatic rdm_core_reset_view view = new(10, 30);
      expect_equal("STATUS before the reset", view.status(9, 3, 0), 32'h0000_0003);
      expect_equal("STATUS at the rising edge", view.status(10, 3, 0), 32'h0000_0100);
      expect_equal("STATUS busy kept", view.status(8, 0, 1), 32'h0000_0200);
      expect_equal("push an edge before", view.refused(9), 0);
      expect_equal("push at the rising edge", view.refused(10), 0);
      expect_equal("push lost at the rising edge", view.survives(10), 0);
      expect_equal("push an edge later", view.refused(11), 1);
      expect_equal("bit at the second edge after release", view.active_after(31), 1);
      expect_equal("bit at the third edge after release", view.active_after(32), 0);
      expect_equal("push ending at the third edge", view.refused(32), 1);
      expect_equal("push ending at the fourth edge", view.refused(33), 0);
      expect_equal("push kept after release", view.survives(33), 1);
      expect_equal("push long before lost", view.survives(4), 0);
    end

    // descriptor order over a fabric reset: 9 held at the head, 20 and 21 queued behind it,
    // then 24, 25 and 26 pushed after the reset
    begin
      automatic rdm_desc_order order = new();
      automatic bit [63:0] placed = '0;
      order.push(9);
      order.push(20);
      order.push(21);
      order.fabric_reset();
      order.push(24);
      order.push(25);
      order.push(26);
      placed[9] = 1;
      expect_equal("held handle not judged", order.observe(placed) != "", 0);
      placed[25] = 1;
      expect_equal("second push placed first", order.observe(placed) != "", 1);
      placed[25] = 0;
      placed[24] = 1;
      expect_equal("first push placed", order.observe(placed) != "", 0);
      placed[20] = 1;
      expect_equal("lost push placed", order.observe(placed) != "", 1);
      placed[20] = 0;
      placed[25] = 1;
      placed[26] = 1;
      expect_equal("all placed in order", order.observe(placed) != "", 0);
      expect_equal("held handle left open", order.done(), 1);
      order.resolve(9);
      expect_equal("nothing left", order.pending.size(), 0);
      order.push(20);
      placed = '0;
      placed[20] = 1;
      expect_equal("lost handle pushed again", order.observe(placed) != "", 0);
    end

    // without a reset nothing is optional, so the head must be placed first
    begin
      automatic rdm_desc_order order = new();
      automatic bit [63:0] placed = '0;
      order.push(3);
      order.push(4);
      placed[4] = 1;
      expect_equal("head skipped without a reset", order.observe(placed) != "", 1);
      expect_equal("head still pending", order.done(), 0);
    end

    // stall timer, each hold starting at cycle 10
    begin
      automatic rdm_stall_timer timer = new(2048);
      automatic longint arrive[$];
      automatic longint earliest;
      automatic longint latest;
      expect_equal("limit 2,048", timer.drop_cycle(10, arrive), 2058);
      timer = new(0);
      expect_equal("limit 0 never drops", timer.drop_cycle(10, arrive), -1);
      timer = new(1);
      expect_equal("limit 1", timer.drop_cycle(10, arrive), 11);

      // 0 written after 100 cycles of hold: the counter stops at 100
      timer = new(2048);
      timer.write(0, 110, 110);
      arrive = '{110};
      expect_equal("0 written while held", timer.drop_cycle(10, arrive), -1);
      timer.write(600, 5000, 5000);
      arrive = '{110, 5000};
      expect_equal("600 after the counter stopped at 100", timer.drop_cycle(10, arrive), 5500);
      timer = new(2048);
      timer.write(0, 110, 110);
      timer.write(50, 5000, 5000);
      expect_equal("50 after the counter stopped at 100", timer.drop_cycle(10, arrive), 5000);

      // held past the 16-bit range with the timer off, then a limit: the counter stood at 0
      timer = new(0);
      timer.write(300, 70000, 70000);
      arrive = '{70000};
      expect_equal("300 after a hold of 69,990 cycles at 0", timer.drop_cycle(10, arrive), 70300);

      // a limit of 1 with the counter at 0 and at 10
      timer = new(0);
      timer.write(1, 500, 500);
      arrive = '{500};
      expect_equal("1 written with the counter at 0", timer.drop_cycle(10, arrive), 501);
      timer = new(2048);
      timer.write(1, 20, 20);
      arrive = '{20};
      expect_equal("1 written with the counter at 10", timer.drop_cycle(10, arrive), 20);

      // lowered limits, and a write that arrives before the hold starts
      timer = new(2048);
      timer.write(32, 110, 110);
      arrive = '{110};
      expect_equal("32 after 100 cycles", timer.drop_cycle(10, arrive), 110);
      arrive = '{20};
      expect_equal("32 after 10 cycles", timer.drop_cycle(10, arrive), 42);
      arrive = '{5};
      expect_equal("32 before the hold", timer.drop_cycle(10, arrive), 42);

      // windows: start 10 to 18, 0 arriving at 110 to 142, 600 at 5000 to 5032
      timer = new(2048);
      timer.write(0, 110, 142);
      timer.write(600, 5000, 5032);
      timer.drop_window(10, 18, earliest, latest);
      expect_equal("window earliest", earliest, 5000 + 600 - 132);
      expect_equal("window latest", latest, 5032 + 600 - 92);
      timer = new(2048);
      timer.write(0, 110, 142);
      timer.drop_window(10, 18, earliest, latest);
      expect_equal("window with the timer left off, earliest", earliest, -1);
      expect_equal("window with the timer left off, latest", latest, -1);
      timer = new(2048);
      timer.write(0, 2000, 2100);
      timer.drop_window(10, 18, earliest, latest);
      expect_equal("window that may or may not drop, earliest", earliest, 2058);
      expect_equal("window that may or may not drop, latest", latest, -1);
    end

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
`ifndef VERILATOR
      // Verilator stops at the first $error, before the verdict line
      $error("%0d model checks failed", failures);
`endif
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// Drain scheduler and decoder ports.
// Completions queue per partition with a stamp of their completion cycle, and the oldest head of
// a partition that streams nothing takes a free port (port 0 first). The choice is registered
// and applied a cycle later, so one drain starts at most every two cycles. Each partition's
// words pass two stations into its own 12-word queue, and a port reads only its owner's queue.
module rdm_drain (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       done_valid,
  input  logic [3:0][4:0]  done_ctx,
  output logic [3:0]       drain_req_valid,
  output logic [3:0][4:0]  drain_req_ctx,
  input  logic [3:0]       drain_valid,
  input  logic [3:0][63:0] drain_data,
  input  logic [3:0]       drain_last,
  output logic [3:0]       drain_credit,

  output logic [3:0][4:0]  tag_ctx,
  input  logic [3:0][5:0]  tag_handle,
  input  logic [3:0]       tag_segment,

  output logic             dec0_valid,
  input  logic             dec0_ready,
  output logic [63:0]      dec0_data,
  output logic [7:0]       dec0_tag,
  output logic             dec1_valid,
  input  logic             dec1_ready,
  output logic [63:0]      dec1_data,
  output logic [7:0]       dec1_tag,

  // last word of a codeblock taken at a port, for the handle table
  output logic [1:0]       left_valid,
  output logic [1:0][5:0]  left_handle,
  output logic [1:0]       left_segment,

  output logic [7:0]       drain_latency
);

  // Stamps count cycles with a completion and are compared modulo 4,096. The count stops while
  // a queued head is 2,044 behind it, which keeps every queued stamp within half the range.
  // Completions in those cycles share a stamp and go in partition order.
  localparam int STAMP_BITS = 12;
  localparam logic [STAMP_BITS-1:0] STAMP_HOLD_AGE = 12'd2044;
  localparam logic [STAMP_BITS-1:0] STAMP_HALF = 12'd2048;
  localparam logic [7:0] LATENCY_BOUND = 8'd13;

  // Twelve words cover the credit loop of the slowest partition: the partition spends a credit
  // when it issues a read, and the credit is back eleven edges later.
  localparam int DRAIN_WORDS = 12;
  localparam logic [3:0] LAST_WORD = 4'(DRAIN_WORDS - 1);

  // completion inputs
  logic                  done_in_valid [4];
  logic [4:0]            done_in_ctx   [4];
  logic                  any_done;
  logic [STAMP_BITS-1:0] stamp;
  logic                  stamp_hold;
  logic                  stamp_hold_next;

  // completion queues
  logic [4:0]            queue_ctx   [4][32];
  logic [STAMP_BITS-1:0] queue_stamp [4][32];
  logic [5:0]            queue_write [4];
  logic [5:0]            queue_read  [4];
  logic                  queue_stored[4];
  logic                  head_valid  [4];
  logic [4:0]            head_ctx    [4];
  logic [STAMP_BITS-1:0] head_stamp  [4];
  logic                  dequeue     [4];

  // scheduler
  logic                  ranked      [4];
  logic                  goes_first  [4][4];
  logic                  eligible    [4];
  logic                  winner      [4];
  logic                  any_eligible;
  logic [1:0]            winner_index;
  logic                  part_busy   [4];
  logic                  port_busy   [2];
  logic                  pick_valid;
  logic [1:0]            pick_part;
  logic                  pick_port;

  // drain data path
  logic                  station1_valid [4];
  logic [63:0]           station1_data  [4];
  logic                  station1_last  [4];
  logic                  station2_valid [4];
  logic [63:0]           station2_data  [4];
  logic                  station2_last  [4];
  logic [63:0]           words_data [4][DRAIN_WORDS];
  logic                  words_last [4][DRAIN_WORDS];
  logic [3:0]            words_write [4];
  logic [3:0]            words_read  [4];
  logic [3:0]            words_count [4];
  logic                  words_stored[4];
  logic                  pop [4];

  // decoder ports
  logic [1:0]            port_owner     [2];
  logic                  port_streaming [2];
  logic [5:0]            port_handle    [2];
  logic                  port_segment   [2];
  logic                  out_valid      [2];
  logic [63:0]           out_data       [2];
  logic                  out_last       [2];
  logic                  ready          [2];
  logic                  taken          [2];
  logic                  load           [2];
  logic                  waiting        [2];
  logic [7:0]            waited         [2];
  logic                  first_word     [2];

  // completion input registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        done_in_valid[p] <= 1'b0;
      end else begin
        done_in_valid[p] <= done_valid[p];
      end
      done_in_ctx[p] <= done_ctx[p];
    end
  end

  // completion stamp
  assign any_done = done_in_valid[0] || done_in_valid[1] || done_in_valid[2] || done_in_valid[3];

  always_comb begin
    stamp_hold_next = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (head_valid[p] && STAMP_BITS'(stamp - head_stamp[p]) >= STAMP_HOLD_AGE) begin
        stamp_hold_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp      <= '0;
      stamp_hold <= 1'b0;
    end else begin
      stamp_hold <= stamp_hold_next;
      if (any_done && !stamp_hold) begin
        stamp <= stamp + 1'b1;
      end
    end
  end

  // completion queues, each with its head in a register
  for (genvar p = 0; p < 4; p++) begin : g_queue
    assign queue_stored[p] = queue_write[p] != queue_read[p];
    assign dequeue[p] = pick_valid && pick_part == 2'(p);
    assign tag_ctx[p] = head_ctx[p];

    always_ff @(posedge clk) begin
      if (done_in_valid[p]) begin
        queue_ctx[p][queue_write[p][4:0]]   <= done_in_ctx[p];
        queue_stamp[p][queue_write[p][4:0]] <= stamp;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_write[p] <= '0;
        queue_read[p]  <= '0;
        head_valid[p]  <= 1'b0;
      end else begin
        if (done_in_valid[p]) begin
          queue_write[p] <= queue_write[p] + 1'b1;
        end
        if ((!head_valid[p] || dequeue[p]) && queue_stored[p]) begin
          queue_read[p] <= queue_read[p] + 1'b1;
          head_valid[p] <= 1'b1;
        end else if (dequeue[p]) begin
          head_valid[p] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if ((!head_valid[p] || dequeue[p]) && queue_stored[p]) begin
        head_ctx[p]   <= queue_ctx[p][queue_read[p][4:0]];
        head_stamp[p] <= queue_stamp[p][queue_read[p][4:0]];
      end
    end

    // A partition holds at most 32 contexts, so its queue never overflows.
    assert property (@(posedge clk) disable iff (!rst_n)
      done_in_valid[p] |-> 6'(queue_write[p] - queue_read[p]) < 6'd32);
  end

  // Order of the heads, one cycle behind them. A new head is ranked a cycle after it arrives,
  // and a dequeued partition is busy until its stream has left.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        ranked[p] <= 1'b0;
      end else begin
        ranked[p] <= head_valid[p] && !dequeue[p];
      end
      for (int q = p + 1; q < 4; q++) begin
        goes_first[p][q] <= STAMP_BITS'(head_stamp[q] - head_stamp[p]) < STAMP_HALF;
      end
    end
  end

  // scheduler choice
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eligible[p] = ranked[p] && !part_busy[p];
    end
    for (int p = 0; p < 4; p++) begin
      winner[p] = eligible[p];
      for (int q = 0; q < 4; q++) begin
        if (q < p && eligible[q] && goes_first[q][p]) begin
          winner[p] = 1'b0;
        end
        if (q > p && eligible[q] && !goes_first[p][q]) begin
          winner[p] = 1'b0;
        end
      end
    end
    any_eligible = eligible[0] || eligible[1] || eligible[2] || eligible[3];
    winner_index = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (winner[p]) begin
        winner_index = 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_part  <= '0;
      pick_port  <= 1'b0;
    end else begin
      pick_valid <= !pick_valid && any_eligible && (!port_busy[0] || !port_busy[1]);
      pick_part  <= winner_index;
      pick_port  <= port_busy[0];
    end
  end

  // drain request registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        drain_req_valid[p] <= 1'b0;
        drain_req_ctx[p]   <= '0;
      end else begin
        drain_req_valid[p] <= dequeue[p];
        if (dequeue[p]) begin
          drain_req_ctx[p] <= head_ctx[p];
        end
      end
    end
  end

  // two stations from each partition, then its word queue
  for (genvar p = 0; p < 4; p++) begin : g_words
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        station1_valid[p] <= 1'b0;
        station2_valid[p] <= 1'b0;
      end else begin
        station1_valid[p] <= drain_valid[p];
        station2_valid[p] <= station1_valid[p];
      end
      station1_data[p] <= drain_data[p];
      station1_last[p] <= drain_last[p];
      station2_data[p] <= station1_data[p];
      station2_last[p] <= station1_last[p];
    end

    assign words_stored[p] = words_count[p] != 4'd0;
    assign pop[p] = (load[0] && port_owner[0] == 2'(p)) || (load[1] && port_owner[1] == 2'(p));

    always_ff @(posedge clk) begin
      if (station2_valid[p]) begin
        words_data[p][words_write[p]] <= station2_data[p];
        words_last[p][words_write[p]] <= station2_last[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        words_write[p]  <= '0;
        words_read[p]   <= '0;
        words_count[p]  <= '0;
        drain_credit[p] <= 1'b0;
      end else begin
        if (station2_valid[p]) begin
          words_write[p] <= (words_write[p] == LAST_WORD) ? 4'd0 : words_write[p] + 4'd1;
        end
        if (pop[p]) begin
          words_read[p] <= (words_read[p] == LAST_WORD) ? 4'd0 : words_read[p] + 4'd1;
        end
        words_count[p] <= words_count[p] + 4'(station2_valid[p]) - 4'(pop[p]);
        drain_credit[p] <= pop[p];
      end
    end

    // The partition sends a word only with a credit, so the queue never overflows.
    assert property (@(posedge clk) disable iff (!rst_n)
      station2_valid[p] |-> words_count[p] < 4'(DRAIN_WORDS) || pop[p]);
  end

  // decoder ports
  assign ready[0] = dec0_ready;
  assign ready[1] = dec1_ready;

  for (genvar n = 0; n < 2; n++) begin : g_port
    assign taken[n] = out_valid[n] && ready[n] && rst_n;
    assign load[n] = port_streaming[n] && words_stored[port_owner[n]] && (!out_valid[n] || taken[n]);
    assign first_word[n] = waiting[n] && load[n];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_busy[n]      <= 1'b0;
        port_streaming[n] <= 1'b0;
        port_owner[n]     <= '0;
        port_handle[n]    <= '0;
        port_segment[n]   <= 1'b0;
        out_valid[n]      <= 1'b0;
        out_data[n]       <= '0;
        out_last[n]       <= 1'b0;
        waiting[n]        <= 1'b0;
        waited[n]         <= '0;
      end else begin
        if (pick_valid && pick_port == 1'(n)) begin
          port_busy[n]      <= 1'b1;
          port_streaming[n] <= 1'b1;
          port_owner[n]     <= pick_part;
          port_handle[n]    <= tag_handle[pick_part];
          port_segment[n]   <= tag_segment[pick_part];
        end else if (taken[n] && out_last[n]) begin
          port_busy[n] <= 1'b0;
        end

        if (load[n]) begin
          out_valid[n] <= 1'b1;
          out_data[n]  <= words_data[port_owner[n]][words_read[port_owner[n]]];
          out_last[n]  <= words_last[port_owner[n]][words_read[port_owner[n]]];
          if (words_last[port_owner[n]][words_read[port_owner[n]]]) begin
            port_streaming[n] <= 1'b0;
          end
        end else if (taken[n]) begin
          out_valid[n] <= 1'b0;
        end

        // cycles from the drain request register to the first word
        if (pick_valid && pick_port == 1'(n)) begin
          waiting[n] <= 1'b1;
          waited[n]  <= '0;
        end else if (waiting[n]) begin
          if (load[n]) begin
            waiting[n] <= 1'b0;
          end else if (waited[n] != 8'hff) begin
            waited[n] <= waited[n] + 1'b1;
          end
        end
      end
    end

    // Every drain starts on a free port, so its first word is never held by the decoder.
    assert property (@(posedge clk) disable iff (!rst_n) waiting[n] |-> waited[n] < LATENCY_BOUND);
  end

  // Registered, because the ready inputs arrive late and the handle table compares all 64 entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_valid <= '0;
    end else begin
      left_valid <= {taken[1] && out_last[1], taken[0] && out_last[0]};
    end
  end

  always_ff @(posedge clk) begin
    left_handle  <= {port_handle[1], port_handle[0]};
    left_segment <= {port_segment[1], port_segment[0]};
  end

  // partition busy from its grant until its last word is taken
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        part_busy[p] <= 1'b0;
      end else if (dequeue[p]) begin
        part_busy[p] <= 1'b1;
      end else if ((taken[0] && out_last[0] && port_owner[0] == 2'(p)) ||
                   (taken[1] && out_last[1] && port_owner[1] == 2'(p))) begin
        part_busy[p] <= 1'b0;
      end
    end
  end

  // latest drain latency; of two first words in one cycle the later drain has waited less
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_latency <= '0;
    end else if (first_word[0] && (!first_word[1] || waited[0] < waited[1])) begin
      drain_latency <= waited[0] + 1'b1;
    end else if (first_word[1]) begin
      drain_latency <= waited[1] + 1'b1;
    end
  end

  // The core reset gates the valids as it asserts, so no word is taken at its edge.
  assign dec0_valid = out_valid[0] && rst_n;
  assign dec0_data  = out_data[0];
  assign dec0_tag   = {out_last[0], port_segment[0], port_handle[0]};
  assign dec1_valid = out_valid[1] && rst_n;
  assign dec1_data  = out_data[1];
  assign dec1_tag   = {out_last[1], port_segment[1], port_handle[1]};

endmodule

// Stand-in partition for the dispatcher bench: port registers, beat buffer with credits,
// per-context LLR capture, completion, force markers and context free
module tb_partition #(
  parameter int ID    = 0,
  parameter int SWEEP = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  int          beat_period,
  input  int          free_delay,

  input  logic        beat_valid,
  input  logic [47:0] beat_llr,
  input  logic [4:0]  beat_ctx,
  input  logic [2:0]  beat_lane,
  input  logic        beat_force,
  input  logic        beat_gen,
  output logic        beat_credit,

  input  logic        desc_valid,
  input  logic [4:0]  desc_ctx,
  input  logic [45:0] desc_data,

  output logic        done_valid,
  output logic [4:0]  done_ctx,
  output logic        free_valid,
  output logic [4:0]  free_ctx,

  output logic [4:0]  tag_ctx,
  input  logic [5:0]  tag_handle,
  input  logic        tag_segment
);

  import tb_pkg::*;

  typedef enum int {IDLE, ACTIVE, COMPLETE} context_state_t;

  // port registers
  logic        beat_valid_q;
  logic [47:0] beat_llr_q;
  logic [4:0]  beat_ctx_q;
  logic [2:0]  beat_lane_q;
  logic        beat_force_q;
  logic        beat_gen_q;
  logic        desc_valid_q;
  logic [4:0]  desc_ctx_q;
  logic [45:0] desc_data_q;

  always_ff @(posedge clk) begin
    beat_valid_q <= rst_n && beat_valid;
    beat_llr_q   <= beat_llr;
    beat_ctx_q   <= beat_ctx;
    beat_lane_q  <= beat_lane;
    beat_force_q <= beat_force;
    beat_gen_q   <= beat_gen;
    desc_valid_q <= rst_n && desc_valid;
    desc_ctx_q   <= desc_ctx;
    desc_data_q  <= desc_data;
  end

  context_state_t state [32];
  int             e_part [32];
  int             size [32];
  bit             gen [32];
  bit             forced [32];
  longint         desc_when [32];
  int             llrs [32][$];
  longint         last_desc;
  int             sweep;
  int             credits_to_give;
  logic [57:0]    buffer [$];
  longint         last_process;
  longint         done_due [$];
  int             done_queue [$];
  longint         free_due [$];
  int             free_queue [$];
  int             tag_pending;
  int             owner [32];

  // allocation rule against the stand-ins' own free maps
  task automatic check_choice(int c, int units);
    bit [31:0] run;
    int        best;
    int        best_free;
    int        expected;
    run = (32'h1 << units) - 1;
    if (c % units != 0 || (free_map[ID] & (run << c)) != (run << c)) begin
      fail($sformatf("partition %0d: context %0d of %0d units is not a free aligned run", ID, c, units));
    end
    best      = -1;
    best_free = -1;
    for (int p = 0; p < 4; p++) begin
      bit fits;
      fits = 1'b0;
      for (int u = 0; u < 32; u += units) begin
        if ((free_map[p] & (run << u)) == (run << u)) fits = 1'b1;
      end
      if (fits && $countones(free_map[p]) > best_free) begin
        best      = p;
        best_free = $countones(free_map[p]);
      end
    end
    expected = -1;
    for (int u = 0; u < 32; u += units) begin
      if ((free_map[best] & (run << u)) == (run << u)) begin
        if (units > 1 || expected < 0) expected = u;
      end
    end
    if (cycle - last_free > 10 && (best != ID || expected != c)) begin
      fail($sformatf("placed in partition %0d context %0d, rule gives partition %0d context %0d",
                     ID, c, best, expected));
    end
    free_map[ID] &= ~(run << c);
  endtask

  task automatic finish(int c);
    state[c] = COMPLETE;
    done_queue.push_back(c);
    done_due.push_back(cycle + 1 + longint'($urandom_range(3)));
  endtask

  always @(posedge clk) begin
    beat_credit <= 1'b0;
    done_valid  <= 1'b0;
    free_valid  <= 1'b0;
    if (!rst_n) begin
      foreach (state[c]) state[c] = IDLE;
      foreach (gen[c]) gen[c] = 1'b0;
      foreach (llrs[c]) llrs[c].delete();
      buffer.delete();
      done_due.delete();
      done_queue.delete();
      free_due.delete();
      free_queue.delete();
      sweep           = SWEEP;
      credits_to_give = 4;
      last_desc       = -100;
      last_process    = -100;
      tag_pending     = -1;
    end else begin
      // clearing sweep, then the four credits
      if (sweep > 0) begin
        sweep--;
      end else if (credits_to_give > 0) begin
        credits_to_give--;
        beat_credit <= 1'b1;
      end

      // descriptor load
      if (desc_valid_q) begin
        int c;
        c = int'(desc_ctx_q);
        if (state[c] != IDLE) begin
          fail($sformatf("partition %0d: descriptor for context %0d that is not idle", ID, c));
        end
        if (cycle - last_desc < 2) begin
          fail($sformatf("partition %0d: descriptors %0d cycles apart", ID, cycle - last_desc));
        end
        check_choice(c, desc_data_q[16:14] <= 3 ? 1 : (desc_data_q[16:14] == 4 ? 2 : 4));
        last_desc    = cycle;
        state[c]     = ACTIVE;
        e_part[c]    = int'(desc_data_q[13:0]);
        size[c]      = desc_data_q[16:14] <= 3 ? 1 : (desc_data_q[16:14] == 4 ? 2 : 4);
        gen[c]       = desc_data_q[27];
        forced[c]    = 1'b0;
        desc_when[c] = cycle;
        llrs[c].delete();
        if (desc_data_q[45:28] != '0) begin
          fail($sformatf("partition %0d: descriptor bits 45:28 not zero", ID));
        end
        begin
          load entry;
          entry        = new();
          entry.part   = ID;
          entry.ctx    = c;
          entry.e_part = int'(desc_data_q[13:0]);
          entry.n_code = int'(desc_data_q[16:14]);
          entry.mode   = int'(desc_data_q[18:17]);
          entry.rows   = int'(desc_data_q[26:19]);
          entry.gen    = int'(desc_data_q[27]);
          entry.when   = cycle;
          loads.push_back(entry);
        end
      end

      // beat buffer
      if (beat_valid_q) begin
        if (buffer.size() >= 4) begin
          fail($sformatf("partition %0d: beat buffer overrun", ID));
        end
        if (!beat_force_q && state[beat_ctx_q] == ACTIVE && cycle - desc_when[beat_ctx_q] < 4) begin
          fail($sformatf("partition %0d: beat %0d cycles after the descriptor of context %0d",
                         ID, cycle - desc_when[beat_ctx_q], beat_ctx_q));
        end
        buffer.push_back({beat_force_q, beat_gen_q, beat_ctx_q, beat_lane_q, beat_llr_q});
      end

      // one beat every beat_period cycles
      if (buffer.size() > 0 && cycle - last_process >= longint'(beat_period)) begin
        logic [57:0] entry;
        int          c;
        entry        = buffer.pop_front();
        c            = int'(entry[55:51]);
        last_process = cycle;
        beat_credit <= 1'b1;
        if (entry[57]) begin
          if (state[c] == ACTIVE && gen[c] == entry[56]) begin
            markers_taken++;
            forced[c] = 1'b1;
            finish(c);
          end else begin
            markers_ignored++;
          end
        end else if (state[c] != ACTIVE) begin
          fail($sformatf("partition %0d: beat for context %0d that is not active", ID, c));
        end else begin
          for (int lane = int'(entry[50:48]); lane < 8; lane++) begin
            if (llrs[c].size() < e_part[c]) begin
              llrs[c].push_back(int'($signed(entry[6*lane +: 6])));
            end
          end
          if (llrs[c].size() == e_part[c]) begin
            finish(c);
          end
        end
      end

      // completion: look the tag up, then pulse done
      if (tag_pending >= 0) begin
        completion record;
        record         = new();
        record.part    = ID;
        record.ctx     = tag_pending;
        record.handle  = int'(tag_handle);
        record.segment = int'(tag_segment);
        record.forced  = forced[tag_pending];
        record.llrs    = llrs[tag_pending];
        owner[tag_pending] = 2 * int'(tag_handle) + int'(tag_segment);
        completions.push_back(record);
        tag_pending = -1;
      end
      if (done_queue.size() > 0 && done_due[0] <= cycle) begin
        int c;
        c = done_queue.pop_front();
        void'(done_due.pop_front());
        done_valid  <= 1'b1;
        done_ctx    <= 5'(c);
        tag_ctx     <= 5'(c);
        tag_pending = c;
        free_queue.push_back(c);
        free_due.push_back(cycle + longint'(free_delay) + longint'($urandom_range(7)));
      end

      // drained and cleared
      if (free_queue.size() > 0 && free_due[0] <= cycle) begin
        int c;
        c = free_queue.pop_front();
        void'(free_due.pop_front());
        state[c]   = IDLE;
        words_left.push_back(owner[c]);
        free_valid <= 1'b1;
        free_ctx   <= 5'(c);
        free_map[ID] |= ((32'h1 << size[c]) - 1) << c;
        last_free = cycle;
      end
    end
  end

endmodule

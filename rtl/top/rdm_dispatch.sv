// Dispatcher: checks every beat against its handle, splits segmented UCIs and forwards beats to
// the partitions' beat queues, places descriptors and executes commands.
// A beat passes three stages: the ingest head register, where the handle table is read; the check
// register, which holds the beat with a copy of its handle's entry; and the forward register, which
// pushes one target a cycle into a partition queue. The check stage reads the placed, forced and
// fresh flags of its handle from the table directly, and takes the beat index from the last beat taken
// when that beat was of the same handle, because the copy was read before it was written back. A
// beat that stays while its handle is not placed re-reads the entry every cycle, because the fields
// can be written while it waits.
module rdm_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // beats from the ingest port
  input  logic             beat_valid,
  input  logic [47:0]      beat_llr,
  input  logic [21:0]      beat_tag,
  output logic             beat_ready,
  input  logic             beat_stale,
  input  logic             beat_excess,
  input  logic             skid_full,
  output logic             purge_valid,
  output logic [5:0]       purge_handle,
  output logic [63:0]      handle_forced,
  output logic [63:0]      handle_taken,

  // descriptor queue, whose read side the fabric reset also clears
  input  logic             fabric_rst_n,
  input  logic             desc_fifo_valid,
  input  logic [39:0]      desc_fifo_data,
  output logic             desc_fifo_pop,

  // command channel
  input  logic             cmd_valid,
  input  logic [1:0]       cmd_opcode,
  input  logic [5:0]       cmd_handle,
  input  logic [15:0]      cmd_value,
  output logic             cmd_done,

  // partitions
  output logic [3:0]       part_beat_valid,
  output logic [3:0][47:0] part_beat_llr,
  output logic [3:0][4:0]  part_beat_ctx,
  output logic [3:0][2:0]  part_beat_lane,
  output logic [3:0]       part_beat_force,
  output logic [3:0]       part_beat_gen,
  input  logic [3:0]       part_beat_credit,
  output logic [3:0]       part_desc_valid,
  output logic [4:0]       part_desc_ctx,
  output logic [45:0]      part_desc_data,
  input  logic [3:0]       part_done_valid,
  input  logic [3:0][4:0]  part_done_ctx,
  input  logic [3:0]       part_free_valid,
  input  logic [3:0][4:0]  part_free_ctx,

  // last words taken at the decoder ports
  input  logic [1:0]       left_valid,
  input  logic [1:0][5:0]  left_handle,
  input  logic [1:0]       left_segment,

  // tag look-up for the drain
  input  logic [3:0][4:0]  tag_ctx,
  output logic [3:0][5:0]  tag_handle,
  output logic [3:0]       tag_segment,

  // status
  output logic [15:0]      drop_slot,
  output logic [15:0]      drop_index,
  output logic [15:0]      drop_unassigned,
  output logic [15:0]      drop_timer,
  output logic [3:0]       error_flags,
  output logic [15:0]      stall_limit,
  output logic [3:0][5:0]  place_ones,
  output logic [3:0][4:0]  place_twos,
  output logic [3:0][3:0]  place_fours,
  output logic [63:0]      placed
);

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_ORDER,
    COMMAND_READ,
    COMMAND_CHECK,
    COMMAND_EXECUTE,
    COMMAND_WAIT
  } command_state_t;

  // handle table
  logic [7:0]       read_high;
  logic [7:0]       read_low;
  logic [7:0]       beat_high;
  logic [7:0]       beat_low;
  logic [63:0]      beat_select;
  logic [7:0]       check_high;
  logic [7:0]       check_low;
  logic [7:0]       command_high;
  logic [7:0]       command_low;
  logic [4:0]       read_slot;
  logic [13:0]      read_e_code;
  logic             read_segmented;
  logic [1:0][1:0]  read_part;
  logic [1:0][4:0]  read_ctx;
  logic             read_last;
  logic [10:0]      read_next;
  logic             claim_valid;
  logic [5:0]       intake_handle;
  logic             entry_write;
  logic [4:0]       entry_slot;
  logic [13:0]      entry_e_code;
  logic             entry_segmented;
  logic [1:0][1:0]  entry_part;
  logic [1:0][4:0]  entry_ctx;
  logic             place_valid;
  logic             commit;
  logic [10:0]      commit_next;
  logic             commit_last;
  logic             force_event;
  logic [3:0]       freed_valid;
  logic [3:0][5:0]  freed_handle;
  logic [3:0]       freed_segment;
  logic [63:0]      in_use;
  logic [63:0]      forced;
  logic [63:0]      all_taken;
  logic [1:0][63:0] live;
  logic [63:0]      fresh;

  // allocation
  logic             request_valid;
  logic [1:0]       request_size;
  logic             request_segment;
  logic             grant;
  logic [1:0]       grant_part;
  logic [4:0]       grant_ctx;
  logic             grant_gen;
  logic [1:0][1:0]  lookup_part;
  logic [1:0][4:0]  lookup_ctx;
  logic [1:0]       lookup_done;
  logic [1:0]       lookup_gen;

  // command sequence
  command_state_t   command_state;
  logic             command_read;
  logic             command_execute;
  logic             command_now;
  logic             command_segmented;
  logic [1:0][1:0]  command_part;
  logic [1:0][4:0]  command_ctx;
  logic             command_active;
  logic [1:0]       marker;
  logic             command_active_q;
  logic [1:0]       marker_q;
  logic [1:0]       marker_gen_q;
  logic [1:0]       command_ahead;
  logic [1:0]       beats_ahead;
  logic             command_hold;
  logic [5:0]       command_handle;

  // check stage
  logic             check_valid;
  logic             check_stale;
  logic             check_excess;
  logic [47:0]      check_llr;
  logic [4:0]       check_slot;
  logic [5:0]       check_handle;
  logic [10:0]      check_index;
  logic             check_wait;
  logic [15:0]      check_timer;
  logic [4:0]       copy_slot;
  logic [13:0]      copy_e_code;
  logic             copy_segmented;
  logic [1:0][1:0]  copy_part;
  logic [1:0][4:0]  copy_ctx;
  logic             copy_last;
  logic [10:0]      copy_next;
  logic             check_take;
  logic             check_reload;
  logic             check_move;

  // events of the last edge
  logic             commit_q;
  logic [5:0]       commit_handle_q;
  logic [10:0]      commit_next_q;
  logic             commit_last_q;

  // forward stage
  logic             forward_valid;
  logic [47:0]      forward_llr;
  logic             forward_force;
  logic [1:0]       forward_target;
  logic [1:0][1:0]  forward_part;
  logic [1:0][4:0]  forward_ctx;
  logic [2:0]       forward_lane;
  logic [1:0]       forward_gen;
  logic             forward_push;
  logic             forward_last;
  logic             forward_ready;
  logic             forward_second;
  logic [3:0]       queue_room;
  logic [3:0]       queue_push;

  // drop events
  logic [3:0]       drop_q;

  rdm_dispatch_handles u_handles (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .read_high         (read_high),
    .read_low          (read_low),
    .read_slot         (read_slot),
    .read_e_code      (read_e_code),
    .read_segmented    (read_segmented),
    .read_part         (read_part),
    .read_ctx          (read_ctx),
    .read_last         (read_last),
    .read_next         (read_next),
    .claim_valid       (claim_valid),
    .claim_handle      (intake_handle),
    .entry_write       (entry_write),
    .entry_handle      (intake_handle),
    .entry_slot        (entry_slot),
    .entry_e_code     (entry_e_code),
    .entry_segmented   (entry_segmented),
    .entry_part        (entry_part),
    .entry_ctx         (entry_ctx),
    .place_valid       (place_valid),
    .place_handle      (intake_handle),
    .commit_valid      (commit),
    .commit_handle     (check_handle),
    .commit_next       (commit_next),
    .commit_last       (commit_last),
    .force_valid       (force_event),
    .force_handle      (command_handle),
    .freed_valid       (freed_valid),
    .freed_handle      (freed_handle),
    .freed_segment     (freed_segment),
    .left_valid        (left_valid),
    .left_handle       (left_handle),
    .left_segment      (left_segment),
    .in_use            (in_use),
    .placed            (placed),
    .forced            (forced),
    .all_taken         (all_taken),
    .live              (live),
    .fresh             (fresh)
  );

  rdm_dispatch_intake u_intake (
    .clk              (clk),
    .rst_n            (rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .desc_fifo_valid  (desc_fifo_valid),
    .desc_fifo_data   (desc_fifo_data),
    .desc_fifo_pop    (desc_fifo_pop),
    .handle_in_use    (in_use),
    .claim_valid      (claim_valid),
    .handle           (intake_handle),
    .entry_write      (entry_write),
    .entry_slot       (entry_slot),
    .entry_e_code    (entry_e_code),
    .entry_segmented  (entry_segmented),
    .entry_part       (entry_part),
    .entry_ctx        (entry_ctx),
    .request_valid    (request_valid),
    .request_size     (request_size),
    .request_segment  (request_segment),
    .grant            (grant),
    .grant_part       (grant_part),
    .grant_ctx        (grant_ctx),
    .grant_gen        (grant_gen),
    .place_valid      (place_valid),
    .part_desc_valid  (part_desc_valid),
    .part_desc_ctx    (part_desc_ctx),
    .part_desc_data   (part_desc_data)
  );

  rdm_dispatch_alloc u_alloc (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_size    (request_size),
    .request_handle  (intake_handle),
    .request_segment (request_segment),
    .grant           (grant),
    .grant_part      (grant_part),
    .grant_ctx       (grant_ctx),
    .grant_gen       (grant_gen),
    .part_done_valid (part_done_valid),
    .part_done_ctx   (part_done_ctx),
    .part_free_valid (part_free_valid),
    .part_free_ctx   (part_free_ctx),
    .freed_valid     (freed_valid),
    .freed_handle    (freed_handle),
    .freed_segment   (freed_segment),
    .lookup_part     (lookup_part),
    .lookup_ctx      (lookup_ctx),
    .lookup_done     (lookup_done),
    .lookup_gen      (lookup_gen),
    .tag_ctx         (tag_ctx),
    .tag_handle      (tag_handle),
    .tag_segment     (tag_segment),
    .place_ones      (place_ones),
    .place_twos      (place_twos),
    .place_fours     (place_fours)
  );

  // Table read: a command, then a held beat, then the next beat. Each handle is kept predecoded
  // in two groups of eight, so the select is a single AND-OR level in front of the table.
  always_comb begin
    beat_high = 8'h01 << beat_tag[16:14];
    beat_low  = 8'h01 << beat_tag[13:11];
    for (int h = 0; h < 64; h++) begin
      beat_select[h] = beat_high[h / 8] && beat_low[h % 8];
    end
  end

  always_comb begin
    if (command_read) begin
      read_high = command_high;
      read_low  = command_low;
    end else if (check_wait) begin
      read_high = check_high;
      read_low  = check_low;
    end else begin
      read_high = beat_high;
      read_low  = beat_low;
    end
  end

  // beat taken at the last edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= commit;
    end
  end

  always_ff @(posedge clk) begin
    commit_handle_q <= check_handle;
    commit_next_q   <= commit_next;
    commit_last_q   <= commit_last;
  end

  // entry as it stands in the table now
  logic        now_placed;
  logic        now_forced;
  logic        now_all_taken;
  logic [10:0] now_next;
  logic        commit_hit;

  // The fresh flag is read directly as well: it is set when the handle is placed, which can
  // come after the copy was read.
  logic now_fresh;

  logic [63:0] check_select;

  always_comb begin
    for (int h = 0; h < 64; h++) begin
      check_select[h] = check_high[h / 8] && check_low[h % 8];
    end
  end

  assign commit_hit    = commit_q && commit_handle_q == check_handle;
  assign now_placed    = |(placed & check_select);
  assign now_forced    = |(forced & check_select);
  assign now_fresh     = |(fresh & check_select);
  assign now_next      = commit_hit ? commit_next_q : (now_fresh ? 11'd0 : copy_next);
  assign now_all_taken = commit_hit ? commit_last_q : (!now_fresh && copy_last);

  // beat checks, in the order of the ingest rules
  logic        index_zero;
  logic        timer_off;
  logic        hold_timed;
  logic        hold;
  logic        expire;
  logic        judged;
  logic        unassigned;
  logic        slot_error;
  logic        index_error;
  logic        accepted;
  logic        last_beat;
  logic        surplus;
  logic        forward;
  logic [9:0]  split_beat;
  logic [2:0]  split_lane;
  logic        to_first;
  logic        to_second;

  assign index_zero  = check_index == '0;
  // A limit of 0 turns the stall timer off: the beat is held until its handle is placed, and the
  // timer keeps its value, since it counts only while the limit is running.
  assign timer_off   = stall_limit == '0;
  // A stale beat was taken while its handle was forced complete, or before. It belongs to the
  // forced codeblock whatever the table says now, because the handle can be released and placed
  // again meanwhile. An excess beat was taken, or waited, while its handle was placed with all its
  // beats taken and not forced. It belongs to that UCI whatever the table says now: after the slot
  // check it is dropped for its index.
  assign judged      = check_excess || (now_placed && !now_forced);
  assign hold_timed  = !check_stale && !check_excess && !now_placed && index_zero
                       && check_timer < stall_limit;
  assign hold        = hold_timed
                       || (!check_stale && !check_excess && !now_placed && index_zero && timer_off);
  assign expire      = !check_stale && !check_excess && !now_placed && index_zero
                       && check_timer >= stall_limit && !timer_off;
  assign unassigned  = check_stale
                       || (!check_excess && ((!now_placed && !index_zero) || (now_placed && now_forced)));
  assign slot_error  = !check_stale && judged && check_slot != copy_slot;
  assign index_error = !check_stale && judged && check_slot == copy_slot
                       && (check_excess || check_index != now_next || now_all_taken);
  assign accepted    = !check_stale && !check_excess && now_placed && !now_forced
                       && check_slot == copy_slot && check_index == now_next && !now_all_taken;

  // the table holds E as the index of the last beat, (E - 1) / 8, and E mod 8
  logic [10:0] e_high;

  assign commit_next = check_index + 11'd1;
  assign last_beat   = check_index == copy_e_code[13:3];
  assign e_high      = copy_e_code[13:3] + 11'(copy_e_code[2:0] == '0);

  // segment split at E_r = E / 2; only LLR 2 E_r (E odd) can fill a beat of its own
  assign surplus     = copy_segmented && copy_e_code[2:0] == 3'b001 && last_beat;
  assign split_beat  = e_high[10:1];
  assign split_lane  = {e_high[0], copy_e_code[2:1]};
  assign to_first    = !copy_segmented || check_index < 11'(split_beat)
                       || (check_index == 11'(split_beat) && split_lane != '0);
  assign to_second   = copy_segmented && check_index >= 11'(split_beat) && !surplus;
  assign forward     = accepted && !surplus;
  assign commit_last = last_beat;

  assign check_move   = check_valid && !command_hold && !hold && (!forward || forward_ready);
  assign commit       = check_move && accepted;
  assign check_take   = !command_read && !check_wait && (!check_valid || check_move);
  assign check_reload = check_wait && !command_read;
  assign beat_ready   = check_take;

  // check register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_wait   <= 1'b0;
      check_stale  <= 1'b0;
      check_excess <= 1'b0;
    end else if (check_take) begin
      check_valid  <= beat_valid;
      check_wait   <= 1'b0;
      check_stale  <= beat_valid && (beat_stale || (purge_valid && beat_tag[16:11] == purge_handle)
                                     || |(handle_forced & beat_select));
      check_excess <= beat_valid && (beat_excess || |(handle_taken & beat_select));
    end else if (check_move) begin
      check_valid  <= 1'b0;
      check_wait   <= 1'b0;
      check_stale  <= 1'b0;
      check_excess <= 1'b0;
    end else begin
      check_wait   <= check_valid && !now_placed;
      check_stale  <= check_stale || (purge_valid && check_handle == purge_handle)
                      || (now_placed && now_forced);
      check_excess <= check_excess || (now_placed && !now_forced && now_all_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (check_take) begin
      check_llr    <= beat_llr;
      check_slot   <= beat_tag[21:17];
      check_handle <= beat_tag[16:11];
      check_high   <= beat_high;
      check_low    <= beat_low;
      check_index  <= beat_tag[10:0];
      check_timer  <= '0;
    end else if (hold_timed) begin
      check_timer  <= check_timer + 16'd1;
    end
    if (check_take || check_reload) begin
      copy_slot      <= read_slot;
      copy_e_code   <= read_e_code;
      copy_segmented <= read_segmented;
      copy_part      <= read_part;
      copy_ctx       <= read_ctx;
      copy_last      <= read_last;
      copy_next      <= read_next;
    end else begin
      copy_last      <= now_all_taken;
      copy_next      <= now_next;
    end
  end

  // drop events, counted one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= '0;
    end else begin
      drop_q[0] <= check_move && slot_error;
      drop_q[1] <= check_move && index_error;
      drop_q[2] <= check_move && unassigned;
      drop_q[3] <= check_move && expire;
    end
  end

  // forward register
  assign forward_second  = !forward_target[0];
  assign forward_push    = forward_valid && queue_room[forward_part[forward_second]];
  assign forward_last    = forward_push && forward_target != 2'b11;
  assign forward_ready   = !forward_valid || forward_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid  <= 1'b0;
      forward_target <= '0;
    end else if (check_move && forward) begin
      forward_valid  <= 1'b1;
      forward_target <= {to_second, to_first};
    end else if (command_now && marker_q != '0) begin
      forward_valid  <= 1'b1;
      forward_target <= marker_q;
    end else if (forward_last) begin
      forward_valid  <= 1'b0;
      forward_target <= '0;
    end else if (forward_push) begin
      forward_target[0] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (check_move && forward) begin
      forward_llr   <= check_llr;
      forward_force <= 1'b0;
      forward_part  <= copy_part;
      forward_ctx   <= copy_ctx;
      forward_lane  <= (check_index == 11'(split_beat)) ? split_lane : 3'd0;
      forward_gen   <= '0;
    end else if (command_now && marker_q != '0) begin
      forward_force <= 1'b1;
      forward_part  <= command_part;
      forward_ctx   <= command_ctx;
      forward_lane  <= '0;
      forward_gen   <= marker_gen_q;
    end
  end

  // beat queues
  for (genvar p = 0; p < 4; p++) begin : g_queue
    assign queue_push[p] = forward_push && forward_part[forward_second] == 2'(p);

    rdm_dispatch_queue u_queue (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .push_valid       (queue_push[p]),
      .push_force       (forward_force),
      .push_gen         (forward_gen[forward_second]),
      .push_ctx         (forward_ctx[forward_second]),
      .push_lane        (forward_second ? forward_lane : 3'd0),
      .push_llr         (forward_llr),
      .room             (queue_room[p]),
      .part_beat_credit (part_beat_credit[p]),
      .part_beat_valid  (part_beat_valid[p]),
      .part_beat_llr    (part_beat_llr[p]),
      .part_beat_ctx    (part_beat_ctx[p]),
      .part_beat_lane   (part_beat_lane[p]),
      .part_beat_force  (part_beat_force[p]),
      .part_beat_gen    (part_beat_gen[p])
    );
  end

  // command sequence
  // A force lets pass only the beats that were in the ingest head, the skid and the check register
  // when it arrived, then holds the check stage until it has been executed.
  assign command_execute = command_state == COMMAND_EXECUTE;
  assign command_hold    = (command_state == COMMAND_ORDER && command_ahead == '0)
                           || command_state == COMMAND_READ || command_state == COMMAND_CHECK
                           || command_execute;
  assign beats_ahead     = 2'(check_valid) + 2'(beat_valid) + 2'(skid_full) - 2'(check_move);
  assign command_now     = command_execute && forward_ready;
  assign command_active  = placed[command_handle] && !forced[command_handle];
  assign lookup_part     = command_part;
  assign lookup_ctx      = command_ctx;
  assign marker[0]       = command_active && live[0][command_handle] && !lookup_done[0];
  assign marker[1]       = command_active && command_segmented && live[1][command_handle]
                           && !lookup_done[1];
  assign force_event     = command_now && command_active_q;
  assign purge_valid     = force_event;
  assign purge_handle    = command_handle;
  assign handle_forced   = placed & forced;
  assign handle_taken    = placed & all_taken & ~forced;

  always_ff @(posedge clk) begin
    if (command_state == COMMAND_IDLE) begin
      command_handle <= cmd_handle;
      command_high   <= 8'h01 << cmd_handle[5:3];
      command_low    <= 8'h01 << cmd_handle[2:0];
    end
    if (command_read) begin
      command_segmented <= read_segmented;
      command_part      <= read_part;
      command_ctx       <= read_ctx;
    end
    if (command_state == COMMAND_CHECK) begin
      command_active_q <= command_active;
      marker_q         <= marker;
      marker_gen_q     <= lookup_gen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      command_read  <= 1'b0;
      command_ahead <= '0;
      cmd_done      <= 1'b0;
      stall_limit   <= 16'd2048;
    end else begin
      cmd_done     <= 1'b0;
      command_read <= 1'b0;
      case (command_state)
        COMMAND_IDLE: begin
          if (cmd_valid) begin
            if (cmd_opcode == 2'd1) begin
              command_state <= COMMAND_ORDER;
              command_ahead <= beats_ahead;
            end else begin
              if (cmd_opcode == 2'd3) begin
                stall_limit <= cmd_value;
              end
              command_state <= COMMAND_WAIT;
              cmd_done      <= 1'b1;
            end
          end
        end
        // The beats taken before the command arrived pass their checks first. A held beat 0
        // ends the wait, so a force can still free the units that the held beat waits for.
        COMMAND_ORDER: begin
          if (check_move) begin
            command_ahead <= command_ahead - 2'd1;
          end
          if (command_ahead == '0 || (check_valid && hold)) begin
            command_state <= COMMAND_READ;
            command_read  <= 1'b1;
          end
        end
        COMMAND_READ: begin
          command_state <= COMMAND_CHECK;
        end
        COMMAND_CHECK: begin
          command_state <= COMMAND_EXECUTE;
        end
        // read again while the forward register is busy, so the entry is never stale
        COMMAND_EXECUTE: begin
          if (forward_ready) begin
            command_state <= COMMAND_WAIT;
            cmd_done      <= 1'b1;
          end else begin
            command_state <= COMMAND_READ;
            command_read  <= 1'b1;
          end
        end
        default: begin
          if (!cmd_valid) begin
            command_state <= COMMAND_IDLE;
          end
        end
      endcase
    end
  end

  // drop counters and error flags
  logic clear;

  assign clear = command_state == COMMAND_IDLE && cmd_valid && cmd_opcode == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      drop_slot       <= '0;
      drop_index      <= '0;
      drop_unassigned <= '0;
      drop_timer      <= '0;
      error_flags     <= '0;
    end else begin
      if (drop_q[0] && drop_slot != '1) begin
        drop_slot <= drop_slot + 16'd1;
      end
      if (drop_q[1] && drop_index != '1) begin
        drop_index <= drop_index + 16'd1;
      end
      if (drop_q[2] && drop_unassigned != '1) begin
        drop_unassigned <= drop_unassigned + 16'd1;
      end
      if (drop_q[3] && drop_timer != '1) begin
        drop_timer <= drop_timer + 16'd1;
      end
      error_flags <= error_flags | drop_q;
    end
  end

endmodule

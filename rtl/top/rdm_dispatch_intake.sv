// Descriptor intake: takes the head of the descriptor queue once its handle is free, derives E_r,
// the interleaver size T and the mode, has each codeblock placed in turn and loads its descriptor
// into the partition. T is found by a walk over triangular numbers, eight rows a step and then one
// row a step, so a descriptor takes at most about 50 cycles before its first placement. The placed
// state is set two cycles after the last descriptor load, which puts each descriptor at least five
// cycles ahead of the context's first beat at the partition pins (the rule asks for four). The
// handle's fields are written with its last descriptor load, two edges before it is placed, so a
// beat that sees it placed always reads them.
module rdm_dispatch_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_rst_n,

  input  logic        desc_fifo_valid,
  input  logic [39:0] desc_fifo_data,
  output logic        desc_fifo_pop,

  input  logic [63:0]     handle_in_use,
  output logic            claim_valid,
  output logic [5:0]      handle,
  output logic            entry_write,
  output logic [4:0]      entry_slot,
  output logic [13:0]     entry_e_code,
  output logic            entry_segmented,
  output logic [1:0][1:0] entry_part,
  output logic [1:0][4:0] entry_ctx,

  output logic        request_valid,
  output logic [1:0]  request_size,
  output logic        request_segment,
  input  logic        grant,
  input  logic [1:0]  grant_part,
  input  logic [4:0]  grant_ctx,
  input  logic        grant_gen,

  output logic        place_valid,

  output logic [3:0]  part_desc_valid,
  output logic [4:0]  part_desc_ctx,
  output logic [45:0] part_desc_data
);

  typedef enum logic [2:0] {
    IDLE,
    HANDLE,
    COARSE,
    FINE,
    MODE,
    ALLOCATE,
    HOLD
  } state_t;

  state_t      state;
  logic [2:0]  n_code;
  logic [10:0] k_bits;
  logic [13:0] e_total;
  logic [10:0] e_last;
  logic        handle_free;
  logic [13:0] e_part;
  logic [16:0] k_test;
  logic        ahead_short;
  logic        short;
  logic        step;
  logic [7:0]  rows;
  logic [14:0] triangle;
  logic [14:0] triangle_ahead;
  logic [1:0]  mode;
  logic        hold_count;
  logic [13:0] mother_length;
  logic [1:0]  first_part;
  logic [4:0]  first_ctx;

  // descriptor fields
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      handle          <= desc_fifo_data[5:0];
      entry_slot      <= desc_fifo_data[10:6];
      e_total         <= desc_fifo_data[24:11];
      n_code          <= desc_fifo_data[27:25];
      case (desc_fifo_data[27:25])
        3'd4:    request_size <= 2'd1;
        3'd5:    request_size <= 2'd2;
        3'd6:    request_size <= 2'd2;
        3'd7:    request_size <= 2'd2;
        default: request_size <= 2'd0;
      endcase
      k_bits          <= desc_fifo_data[38:28];
      entry_segmented <= desc_fifo_data[39];
    end
  end

  assign e_last        = 11'((e_total - 14'd1) >> 3);
  assign mother_length = 14'd32 << n_code;
  assign claim_valid   = state == HANDLE && handle_free;

  // Only this sequence claims a handle, so a handle seen free stays free until the claim.
  always_ff @(posedge clk) begin
    handle_free <= state == HANDLE && !handle_in_use[handle];
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      request_segment <= 1'b0;
      hold_count      <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (desc_fifo_valid) begin
            state <= HANDLE;
          end
        end
        HANDLE: begin
          if (claim_valid) begin
            state <= COARSE;
          end
        end
        COARSE: begin
          if (step && !ahead_short) begin
            state <= FINE;
          end
        end
        FINE: begin
          if (step && !short) begin
            state <= MODE;
          end
        end
        MODE: begin
          state           <= ALLOCATE;
          request_segment <= 1'b0;
        end
        ALLOCATE: begin
          if (grant) begin
            if (entry_segmented && !request_segment) begin
              request_segment <= 1'b1;
            end else begin
              state      <= HOLD;
              hold_count <= 1'b0;
            end
          end
        end
        default: begin
          hold_count <= 1'b1;
          if (hold_count) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Interleaver size: smallest T with T(T+1)/2 >= E_r. Each step takes two cycles, the first
  // registers the compares and the second moves on.
  always_ff @(posedge clk) begin
    ahead_short <= triangle_ahead < 15'(e_part);
    short       <= triangle < 15'(e_part);
    step        <= (state == COARSE || state == FINE) && !step;
    case (state)
      HANDLE: begin
        e_part         <= entry_segmented ? {1'b0, e_total[13:1]} : e_total;
        entry_e_code   <= {e_last, e_total[2:0]};
        rows           <= '0;
        triangle       <= '0;
        triangle_ahead <= 15'd36;
      end
      COARSE: begin
        k_test <= {2'b00, k_bits, 4'b0000} + 17'(e_part);
        if (step && ahead_short) begin
          rows           <= rows + 8'd8;
          triangle       <= triangle_ahead;
          triangle_ahead <= triangle_ahead + {4'b0, rows, 3'b000} + 15'd100;
        end
      end
      FINE: begin
        if (step && short) begin
          rows     <= rows + 8'd1;
          triangle <= triangle + 15'(rows) + 15'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // mode: 0 repetition, 1 puncturing, 2 shortening
  always_ff @(posedge clk) begin
    if (state == MODE) begin
      if (e_part >= mother_length) begin
        mode <= 2'd0;
      end else if (k_test <= {e_part, 3'b000}) begin
        mode <= 2'd1;
      end else begin
        mode <= 2'd2;
      end
    end
  end

  assign request_valid = state == ALLOCATE;


  // descriptor loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_desc_valid <= '0;
    end else begin
      part_desc_valid <= '0;
      if (state == ALLOCATE && grant) begin
        part_desc_valid[grant_part] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ALLOCATE && grant) begin
      part_desc_ctx          <= grant_ctx;
      part_desc_data[13:0]   <= e_part;
      part_desc_data[16:14]  <= n_code;
      part_desc_data[18:17]  <= mode;
      part_desc_data[26:19]  <= rows;
      part_desc_data[27]     <= grant_gen;
    end
  end

  assign part_desc_data[45:28] = '0;

  // handle fields, written with the last placement
  always_ff @(posedge clk) begin
    if (state == ALLOCATE && grant) begin
      first_part <= grant_part;
      first_ctx  <= grant_ctx;
    end
  end

  assign entry_write   = state == ALLOCATE && grant && (!entry_segmented || request_segment);
  assign entry_part[0] = request_segment ? first_part : grant_part;
  assign entry_part[1] = grant_part;
  assign entry_ctx[0]  = request_segment ? first_ctx : grant_ctx;
  assign entry_ctx[1]  = grant_ctx;

  // placed in the second cycle of HOLD, two edges after the last descriptor load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= state == HOLD && !hold_count;
    end
  end

  // The fabric reset empties the queue, also while a descriptor taken from it is being placed.
  // That descriptor is still placed, but its pop must not remove the first one pushed after the
  // reset, so the pop waits on a flag that the fabric reset clears.
  logic head_taken;

  always_ff @(posedge clk) begin
    if (!rst_n || !fabric_rst_n) begin
      head_taken <= 1'b0;
    end else if (state == IDLE && desc_fifo_valid) begin
      head_taken <= 1'b1;
    end else if (place_valid) begin
      head_taken <= 1'b0;
    end
  end

  assign desc_fifo_pop = place_valid && head_taken;

endmodule

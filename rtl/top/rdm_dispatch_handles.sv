// Handle table: 64 entries in flops with one read port.
// A handle is in use from descriptor intake to release. Its fields are written once, when its last
// codeblock has been placed, and it becomes placed two cycles later. The beat index and the
// last-beat flag have their own write, and a fresh flag stands for index 0 until the first beat, so
// both banks of fields are clock-gated per entry and need no data select. A handle is released, all at
// once for every handle that qualifies, when both codeblocks are freed and their last words taken at
// a decoder port, and either its last beat was taken or it was forced complete.
module rdm_dispatch_handles (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // read port
  input  logic [7:0]       read_high,         // one-hot handle / 8
  input  logic [7:0]       read_low,          // one-hot handle % 8
  output logic [4:0]       read_slot,
  output logic [13:0]      read_e_code,
  output logic             read_segmented,
  output logic [1:0][1:0]  read_part,
  output logic [1:0][4:0]  read_ctx,
  output logic             read_last,
  output logic [10:0]      read_next,

  // descriptor intake claims the handle
  input  logic             claim_valid,
  input  logic [5:0]       claim_handle,

  // fields, written before the handle is placed
  input  logic             entry_write,
  input  logic [5:0]       entry_handle,
  input  logic [4:0]       entry_slot,
  input  logic [13:0]      entry_e_code,
  input  logic             entry_segmented,
  input  logic [1:0][1:0]  entry_part,
  input  logic [1:0][4:0]  entry_ctx,

  input  logic             place_valid,
  input  logic [5:0]       place_handle,

  // beat taken
  input  logic             commit_valid,
  input  logic [5:0]       commit_handle,
  input  logic [10:0]      commit_next,
  input  logic             commit_last,

  input  logic             force_valid,
  input  logic [5:0]       force_handle,

  input  logic [3:0]       freed_valid,
  input  logic [3:0][5:0]  freed_handle,
  input  logic [3:0]       freed_segment,

  // last word of a codeblock taken at a decoder port
  input  logic [1:0]       left_valid,
  input  logic [1:0][5:0]  left_handle,
  input  logic [1:0]       left_segment,

  output logic [63:0]      in_use,
  output logic [63:0]      placed,
  output logic [63:0]      forced,
  output logic [63:0]      all_taken,
  output logic [1:0][63:0] live,
  output logic [63:0]      fresh
);

  localparam int FIELD_BITS = 33;

  logic [63:0][FIELD_BITS-1:0] field;
  logic [63:0]                 segmented;
  logic [63:0][10:0]           next_index;
  logic [63:0]                 last_taken;
  logic [63:0]                 releasable;
  logic [1:0][63:0]            leaving;
  logic [FIELD_BITS-1:0]       entry_bus;
  logic [FIELD_BITS-1:0]       read_field;

  assign entry_bus = {entry_slot, entry_e_code, entry_part, entry_ctx};

  // gated banks
  for (genvar h = 0; h < 64; h++) begin : g_entry
    logic field_clk;
    logic next_clk;

    rdm_clock_gate u_field_gate (
      .clk       (clk),
      .enable    (entry_write && entry_handle == 6'(h)),
      .scan_en   (scan_en),
      .gated_clk (field_clk)
    );

    rdm_clock_gate u_next_gate (
      .clk       (clk),
      .enable    (commit_valid && commit_handle == 6'(h)),
      .scan_en   (scan_en),
      .gated_clk (next_clk)
    );

    logic [FIELD_BITS-1:0] field_q;
    logic                  segmented_q;
    logic [10:0]           next_q;
    logic                  last_q;

    always_ff @(posedge field_clk) begin
      field_q     <= entry_bus;
      segmented_q <= entry_segmented;
    end

    always_ff @(posedge next_clk) begin
      next_q <= commit_next;
      last_q <= commit_last;
    end

    assign field[h]      = field_q;
    assign segmented[h]  = segmented_q;
    assign next_index[h] = next_q;
    assign last_taken[h] = last_q;
  end

  // read port
  // read port: the handle comes predecoded, and the entries are combined by AND-OR
  always_comb begin
    logic [FIELD_BITS-1:0] field_any;
    logic                  segmented_any;
    logic [10:0]           next_any;
    logic                  last_any;
    field_any     = '0;
    segmented_any = 1'b0;
    next_any      = '0;
    last_any      = 1'b0;
    for (int h = 0; h < 64; h++) begin
      if (read_high[h / 8] && read_low[h % 8]) begin
        field_any     = field_any | field[h];
        segmented_any = segmented_any | segmented[h];
        next_any      = next_any | next_index[h];
        last_any      = last_any | last_taken[h];
      end
    end
    read_field     = field_any;
    read_segmented = segmented_any;
    read_last      = last_any;
    read_next      = next_any;
  end

  assign {read_slot, read_e_code, read_part, read_ctx} = read_field;

  assign all_taken  = ~fresh & last_taken;
  assign releasable = in_use & placed & ~live[0] & ~live[1] & ~leaving[0] & ~leaving[1]
                      & (all_taken | forced);

  // handle state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use   <= '0;
      placed   <= '0;
      forced   <= '0;
      fresh    <= '0;
      live     <= '0;
      leaving  <= '0;
    end else begin
      for (int h = 0; h < 64; h++) begin
        logic [1:0] freed_now;
        logic [1:0] left_now;
        freed_now = '0;
        left_now  = '0;
        for (int p = 0; p < 4; p++) begin
          if (freed_valid[p] && freed_handle[p] == 6'(h)) begin
            freed_now[freed_segment[p]] = 1'b1;
          end
        end
        for (int n = 0; n < 2; n++) begin
          if (left_valid[n] && left_handle[n] == 6'(h)) begin
            left_now[left_segment[n]] = 1'b1;
          end
        end
        if (claim_valid && claim_handle == 6'(h)) begin
          in_use[h] <= 1'b1;
        end else if (releasable[h]) begin
          in_use[h] <= 1'b0;
          placed[h] <= 1'b0;
        end else if (place_valid && place_handle == 6'(h)) begin
          placed[h]  <= 1'b1;
          forced[h]  <= 1'b0;
          fresh[h]   <= 1'b1;
          live[0][h] <= 1'b1;
          live[1][h] <= segmented[h];
          leaving[0][h] <= 1'b1;
          leaving[1][h] <= segmented[h];
        end else begin
          if (force_valid && force_handle == 6'(h)) begin
            forced[h] <= 1'b1;
          end
          if (commit_valid && commit_handle == 6'(h)) begin
            fresh[h] <= 1'b0;
          end
          for (int s = 0; s < 2; s++) begin
            if (freed_now[s]) begin
              live[s][h] <= 1'b0;
            end
            if (left_now[s]) begin
              leaving[s][h] <= 1'b0;
            end
          end
        end
      end
    end
  end

endmodule

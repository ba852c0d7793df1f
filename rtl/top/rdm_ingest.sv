// West ingest port: input registers and ing_ready.
// The port feeds a two-entry buffer (head and skid) so that ing_ready comes straight from a flop
// and the port still takes a beat every cycle while the dispatcher takes one. The core reset, as
// it asserts asynchronously, gates ing_ready as the last gate before the pin, so no beat is taken
// at the edge where the reset arrives. A beat is marked stale when the port takes it for a handle
// that is forced complete and not yet released, and in every cycle it waits in the head or the skid
// while that holds, so the dispatcher drops it as unassigned even after the release. A beat is
// marked excess in the same way while its handle is placed with all its beats taken and not forced,
// so the dispatcher drops it for its index even after the release.
module rdm_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_async,

  input  logic        ing_valid,
  input  logic [47:0] ing_llr,
  input  logic [21:0] ing_tag,
  output logic        ing_ready,

  output logic        beat_valid,
  output logic [47:0] beat_llr,
  output logic [21:0] beat_tag,
  output logic        beat_stale,
  output logic        beat_excess,
  input  logic        beat_ready,
  output logic        skid_full,

  input  logic        purge_valid,
  input  logic [5:0]  purge_handle,
  input  logic [63:0] handle_forced,
  input  logic [63:0] handle_taken
);

  logic        head_valid;
  logic [47:0] head_llr;
  logic [21:0] head_tag;
  logic        head_stale;
  logic        skid_valid;
  logic        skid_stale;
  logic        purge_head;
  logic        purge_skid;
  logic        take_forced;
  logic        head_forced;
  logic        skid_forced;
  logic        head_excess;
  logic        skid_excess;
  logic        take_taken;
  logic        head_taken;
  logic        skid_taken;
  logic [47:0] skid_llr;
  logic [21:0] skid_tag;
  logic        take;
  logic        pop;

  assign ing_ready = ~skid_valid & core_rst_n_async;
  assign take      = ing_valid & ing_ready;
  assign pop       = head_valid & beat_ready;

  assign purge_head = purge_valid && head_valid && head_tag[16:11] == purge_handle;
  assign purge_skid = purge_valid && skid_valid && skid_tag[16:11] == purge_handle;

  assign take_forced = handle_forced[ing_tag[16:11]];
  assign head_forced = handle_forced[head_tag[16:11]];
  assign skid_forced = handle_forced[skid_tag[16:11]];

  assign take_taken = handle_taken[ing_tag[16:11]];
  assign head_taken = handle_taken[head_tag[16:11]];
  assign skid_taken = handle_taken[skid_tag[16:11]];

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      head_stale  <= 1'b0;
      head_excess <= 1'b0;
    end else if (pop || !head_valid) begin
      head_valid  <= skid_valid | take;
      head_stale  <= skid_valid ? (skid_stale || purge_skid || skid_forced) : take && take_forced;
      head_excess <= skid_valid ? (skid_excess || skid_taken) : take && take_taken;
    end else begin
      head_stale  <= head_stale || purge_head || head_forced;
      head_excess <= head_excess || head_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      if (skid_valid) begin
        head_llr <= skid_llr;
        head_tag <= skid_tag;
      end else begin
        head_llr <= ing_llr;
        head_tag <= ing_tag;
      end
    end
  end

  // skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b0;
    end else if (head_valid && take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_stale  <= 1'b0;
      skid_excess <= 1'b0;
    end else if (skid_valid) begin
      skid_stale  <= !pop && (skid_stale || purge_skid || skid_forced);
      skid_excess <= !pop && (skid_excess || skid_taken);
    end else begin
      skid_stale  <= head_valid && take && !pop && take_forced;
      skid_excess <= head_valid && take && !pop && take_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_llr <= ing_llr;
      skid_tag <= ing_tag;
    end
  end

  assign beat_valid  = head_valid;
  assign beat_llr    = head_llr;
  assign beat_tag    = head_tag;
  assign beat_stale  = head_stale;
  assign beat_excess = head_excess;
  assign skid_full   = skid_valid;

endmodule

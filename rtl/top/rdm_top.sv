// Spine: ingest, dispatcher, drain scheduler, register file and its crossings, reset
// synchronizers, and the four partitions.
module rdm_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [47:0] ing_llr,
  input  logic [21:0] ing_tag,

  output logic        dec0_valid,
  input  logic        dec0_ready,
  output logic [63:0] dec0_data,
  output logic [7:0]  dec0_tag,
  output logic        dec1_valid,
  input  logic        dec1_ready,
  output logic [63:0] dec1_data,
  output logic [7:0]  dec1_tag,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Reserved descriptor bits are written as 0 and never read, so the queue keeps 40 bits.
  localparam int DESC_BITS = 40;
  localparam int STATUS_BITS = 216;

  // Reset values of the status snapshot, as the registers read after a core reset
  localparam logic [STATUS_BITS-1:0] STATUS_RESET = {8'd0, 64'd0, {4{4'd8, 5'd16, 6'd32}}, 16'd2048,
                                                    4'd0, 64'd0};

  // resets
  logic       core_rst_n;
  logic       core_rst_hclk_n;
  logic       fabric_rst_clk_n;
  logic [3:0] part_rst_n;
  logic       fabric_side_rst_n;
  logic       core_side_rst_n;

  rdm_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  rdm_reset_sync u_core_reset_hclk (
    .clk         (hclk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_hclk_n)
  );

  // The fabric reset enters the clk domain from an hclk register, so the crossing starts on chip
  // and the port's AHB input delay stays outside the crossing's bound.
  logic hresetn_q;

  always_ff @(posedge hclk) begin
    hresetn_q <= hresetn;
  end

  rdm_reset_sync u_fabric_reset_clk (
    .clk         (clk),
    .async_rst_n (hresetn_q),
    .test_mode   (test_mode),
    .sync_rst_n  (fabric_rst_clk_n)
  );

  // One reset register per partition, each placed by its partition's pins.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!core_rst_n) begin
        part_rst_n[p] <= 1'b0;
      end else begin
        part_rst_n[p] <= 1'b1;
      end
    end
  end

  // Each side of the descriptor queue waits for both resets.
  assign fabric_side_rst_n = hresetn && core_rst_hclk_n;
  assign core_side_rst_n = core_rst_n && fabric_rst_clk_n;

  // ingest and dispatcher
  logic                  beat_valid;
  logic [47:0]           beat_llr;
  logic [21:0]           beat_tag;
  logic                  beat_ready;
  logic                  beat_stale;
  logic                  skid_full;
  logic                  purge_valid;
  logic [5:0]            purge_handle;
  logic [63:0]           handle_forced;
  logic [63:0]           handle_taken;
  logic                  beat_excess;
  logic                  desc_fifo_valid;
  logic [DESC_BITS-1:0]  desc_fifo_data;
  logic                  desc_fifo_pop;
  logic                  cmd_valid;
  logic [1:0]            cmd_opcode;
  logic [5:0]            cmd_handle;
  logic [15:0]           cmd_value;
  logic                  cmd_done;

  logic [3:0]            part_beat_valid;
  logic [3:0][47:0]      part_beat_llr;
  logic [3:0][4:0]       part_beat_ctx;
  logic [3:0][2:0]       part_beat_lane;
  logic [3:0]            part_beat_force;
  logic [3:0]            part_beat_gen;
  logic [3:0]            part_beat_credit;
  logic [3:0]            part_desc_valid;
  logic [4:0]            part_desc_ctx;
  logic [45:0]           part_desc_data;
  logic [3:0]            part_done_valid;
  logic [3:0][4:0]       part_done_ctx;
  logic [3:0]            part_free_valid;
  logic [3:0][4:0]       part_free_ctx;
  logic [3:0]            part_drain_req_valid;
  logic [3:0][4:0]       part_drain_req_ctx;
  logic [3:0]            part_drain_valid;
  logic [3:0][63:0]      part_drain_data;
  logic [3:0]            part_drain_last;
  logic [3:0]            part_drain_credit;
  logic [3:0][4:0]       tag_ctx;
  logic [3:0][5:0]       tag_handle;
  logic [3:0]            tag_segment;
  logic [1:0]            left_valid;
  logic [1:0][5:0]       left_handle;
  logic [1:0]            left_segment;

  logic [15:0]           drop_slot;
  logic [15:0]           drop_index;
  logic [15:0]           drop_unassigned;
  logic [15:0]           drop_timer;
  logic [3:0]            error_flags;
  logic [15:0]           stall_limit;
  logic [3:0][5:0]       place_ones;
  logic [3:0][4:0]       place_twos;
  logic [3:0][3:0]       place_fours;
  logic [63:0]           placed;
  logic [7:0]            drain_latency;

  rdm_ingest u_ingest (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_rst_n_async (core_rst_n),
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
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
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
    .fabric_rst_n     (fabric_rst_clk_n),
    .desc_fifo_valid  (desc_fifo_valid),
    .desc_fifo_data   (desc_fifo_data),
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

  // drain scheduler and decoder ports
  rdm_drain u_drain (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .done_valid       (part_done_valid),
    .done_ctx         (part_done_ctx),
    .drain_req_valid  (part_drain_req_valid),
    .drain_req_ctx    (part_drain_req_ctx),
    .drain_valid      (part_drain_valid),
    .drain_data       (part_drain_data),
    .drain_last       (part_drain_last),
    .drain_credit     (part_drain_credit),
    .tag_ctx          (tag_ctx),
    .tag_handle       (tag_handle),
    .tag_segment      (tag_segment),
    .dec0_valid       (dec0_valid),
    .dec0_ready       (dec0_ready),
    .dec0_data        (dec0_data),
    .dec0_tag         (dec0_tag),
    .dec1_valid       (dec1_valid),
    .dec1_ready       (dec1_ready),
    .dec1_data        (dec1_data),
    .dec1_tag         (dec1_tag),
    .left_valid       (left_valid),
    .left_handle      (left_handle),
    .left_segment     (left_segment),
    .drain_latency    (drain_latency)
  );

  // partitions: 0 north-west, 1 north-east, 2 south-west, 3 south-east
  logic [3:0][3:0] chain_in;
  logic [3:0][3:0] chain_out;

  assign chain_in[0] = scan_in[3:0];
  assign chain_in[1] = chain_out[0];
  assign chain_in[2] = chain_out[1];
  assign chain_in[3] = chain_out[2];

  // Chains 4 to 7 carry the spine's own flops once scan is stitched; hclk flops go on chain 7.
  assign scan_out = {4'b0000, chain_out[3]};

  rdm_part u_part_nw (
    .clk             (clk),
    .rst_n           (part_rst_n[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (chain_in[0]),
    .scan_out        (chain_out[0]),
    .beat_valid      (part_beat_valid[0]),
    .beat_llr        (part_beat_llr[0]),
    .beat_ctx        (part_beat_ctx[0]),
    .beat_lane       (part_beat_lane[0]),
    .beat_force      (part_beat_force[0]),
    .beat_gen        (part_beat_gen[0]),
    .beat_credit     (part_beat_credit[0]),
    .desc_valid      (part_desc_valid[0]),
    .desc_ctx        (part_desc_ctx),
    .desc_data       (part_desc_data),
    .drain_req_valid (part_drain_req_valid[0]),
    .drain_req_ctx   (part_drain_req_ctx[0]),
    .drain_valid     (part_drain_valid[0]),
    .drain_data      (part_drain_data[0]),
    .drain_last      (part_drain_last[0]),
    .drain_credit    (part_drain_credit[0]),
    .done_valid      (part_done_valid[0]),
    .done_ctx        (part_done_ctx[0]),
    .free_valid      (part_free_valid[0]),
    .free_ctx        (part_free_ctx[0])
  );

  rdm_part u_part_ne (
    .clk             (clk),
    .rst_n           (part_rst_n[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (chain_in[1]),
    .scan_out        (chain_out[1]),
    .beat_valid      (part_beat_valid[1]),
    .beat_llr        (part_beat_llr[1]),
    .beat_ctx        (part_beat_ctx[1]),
    .beat_lane       (part_beat_lane[1]),
    .beat_force      (part_beat_force[1]),
    .beat_gen        (part_beat_gen[1]),
    .beat_credit     (part_beat_credit[1]),
    .desc_valid      (part_desc_valid[1]),
    .desc_ctx        (part_desc_ctx),
    .desc_data       (part_desc_data),
    .drain_req_valid (part_drain_req_valid[1]),
    .drain_req_ctx   (part_drain_req_ctx[1]),
    .drain_valid     (part_drain_valid[1]),
    .drain_data      (part_drain_data[1]),
    .drain_last      (part_drain_last[1]),
    .drain_credit    (part_drain_credit[1]),
    .done_valid      (part_done_valid[1]),
    .done_ctx        (part_done_ctx[1]),
    .free_valid      (part_free_valid[1]),
    .free_ctx        (part_free_ctx[1])
  );

  rdm_part u_part_sw (
    .clk             (clk),
    .rst_n           (part_rst_n[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (chain_in[2]),
    .scan_out        (chain_out[2]),
    .beat_valid      (part_beat_valid[2]),
    .beat_llr        (part_beat_llr[2]),
    .beat_ctx        (part_beat_ctx[2]),
    .beat_lane       (part_beat_lane[2]),
    .beat_force      (part_beat_force[2]),
    .beat_gen        (part_beat_gen[2]),
    .beat_credit     (part_beat_credit[2]),
    .desc_valid      (part_desc_valid[2]),
    .desc_ctx        (part_desc_ctx),
    .desc_data       (part_desc_data),
    .drain_req_valid (part_drain_req_valid[2]),
    .drain_req_ctx   (part_drain_req_ctx[2]),
    .drain_valid     (part_drain_valid[2]),
    .drain_data      (part_drain_data[2]),
    .drain_last      (part_drain_last[2]),
    .drain_credit    (part_drain_credit[2]),
    .done_valid      (part_done_valid[2]),
    .done_ctx        (part_done_ctx[2]),
    .free_valid      (part_free_valid[2]),
    .free_ctx        (part_free_ctx[2])
  );

  rdm_part u_part_se (
    .clk             (clk),
    .rst_n           (part_rst_n[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (chain_in[3]),
    .scan_out        (chain_out[3]),
    .beat_valid      (part_beat_valid[3]),
    .beat_llr        (part_beat_llr[3]),
    .beat_ctx        (part_beat_ctx[3]),
    .beat_lane       (part_beat_lane[3]),
    .beat_force      (part_beat_force[3]),
    .beat_gen        (part_beat_gen[3]),
    .beat_credit     (part_beat_credit[3]),
    .desc_valid      (part_desc_valid[3]),
    .desc_ctx        (part_desc_ctx),
    .desc_data       (part_desc_data),
    .drain_req_valid (part_drain_req_valid[3]),
    .drain_req_ctx   (part_drain_req_ctx[3]),
    .drain_valid     (part_drain_valid[3]),
    .drain_data      (part_drain_data[3]),
    .drain_last      (part_drain_last[3]),
    .drain_credit    (part_drain_credit[3]),
    .done_valid      (part_done_valid[3]),
    .done_ctx        (part_done_ctx[3]),
    .free_valid      (part_free_valid[3]),
    .free_ctx        (part_free_ctx[3])
  );

  // register file and crossings
  logic                   desc_push;
  logic [DESC_BITS-1:0]   desc_push_data;
  logic [4:0]             desc_queued;
  logic                   cmd_request;
  logic [1:0]             cmd_request_opcode;
  logic [5:0]             cmd_request_handle;
  logic [15:0]            cmd_request_value;
  logic                   cmd_busy;
  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] shadow;
  logic [3:0][5:0]        shadow_place_ones;
  logic [3:0][4:0]        shadow_place_twos;
  logic [3:0][3:0]        shadow_place_fours;

  rdm_regs #(
    .DESC_BITS (DESC_BITS)
  ) u_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hready         (ahb_hready),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .core_reset_active  (!core_rst_hclk_n),
    .desc_push          (desc_push),
    .desc_push_data     (desc_push_data),
    .desc_queued        (desc_queued),
    .cmd_request        (cmd_request),
    .cmd_request_opcode (cmd_request_opcode),
    .cmd_request_handle (cmd_request_handle),
    .cmd_request_value  (cmd_request_value),
    .cmd_busy           (cmd_busy),
    .drop_slot          (shadow[15:0]),
    .drop_index         (shadow[31:16]),
    .drop_unassigned    (shadow[47:32]),
    .drop_timer         (shadow[63:48]),
    .error_flags        (shadow[67:64]),
    .stall_limit        (shadow[83:68]),
    .place_ones         (shadow_place_ones),
    .place_twos         (shadow_place_twos),
    .place_fours        (shadow_place_fours),
    .placed             (shadow[207:144]),
    .drain_latency      (shadow[215:208])
  );

  rdm_desc_fifo #(
    .WIDTH (DESC_BITS)
  ) u_desc_fifo (
    .hclk            (hclk),
    .hclk_rst_n      (fabric_side_rst_n),
    .push            (desc_push),
    .push_data       (desc_push_data),
    .queued          (desc_queued),
    .clk             (clk),
    .clk_rst_n       (core_side_rst_n),
    .desc_fifo_valid (desc_fifo_valid),
    .desc_fifo_data  (desc_fifo_data),
    .desc_fifo_pop   (desc_fifo_pop)
  );

  rdm_cmd_sync u_cmd_sync (
    .hclk           (hclk),
    .hclk_rst_n     (fabric_side_rst_n),
    .state_rst_n    (core_rst_hclk_n),
    .request        (cmd_request),
    .request_opcode (cmd_request_opcode),
    .request_handle (cmd_request_handle),
    .request_value  (cmd_request_value),
    .busy           (cmd_busy),
    .clk            (clk),
    .clk_rst_n      (core_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_opcode     (cmd_opcode),
    .cmd_handle     (cmd_handle),
    .cmd_value      (cmd_value),
    .cmd_done       (cmd_done)
  );

  // status snapshot
  assign status = {drain_latency, placed, place_fours[3], place_twos[3], place_ones[3],
                   place_fours[2], place_twos[2], place_ones[2], place_fours[1], place_twos[1],
                   place_ones[1], place_fours[0], place_twos[0], place_ones[0], stall_limit,
                   error_flags, drop_timer, drop_unassigned, drop_index, drop_slot};

  for (genvar p = 0; p < 4; p++) begin : g_shadow_place
    assign shadow_place_ones[p]  = shadow[84 + 15 * p +: 6];
    assign shadow_place_twos[p]  = shadow[90 + 15 * p +: 5];
    assign shadow_place_fours[p] = shadow[95 + 15 * p +: 4];
  end

  rdm_status_sync #(
    .WIDTH       (STATUS_BITS),
    .RESET_VALUE (STATUS_RESET)
  ) u_status_sync (
    .clk        (clk),
    .clk_rst_n  (core_rst_n),
    .status     (status),
    .hclk       (hclk),
    .hclk_rst_n (core_rst_hclk_n),
    .shadow     (shadow)
  );

endmodule

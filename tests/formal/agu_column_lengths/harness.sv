// Address generator with free inputs, and two claims on the column lengths at the second walk cycle
module agu_harness (
  input logic        clk,
  input logic        head_valid,
  input logic [47:0] head_llr,
  input logic [4:0]  head_ctx,
  input logic [2:0]  head_lane,
  input logic        head_force,
  input logic        head_gen,
  input logic [45:0] desc_read_data,
  input logic        load_valid,
  input logic [4:0]  load_ctx,
  input logic [45:0] load_data,
  input logic        entry_ready
);

  logic [1:0] reset_count = 2'd0;
  logic       rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= reset_count + 2'd1;
    end
  end

  assign rst_n = (reset_count == 2'd3);

  // The flops are modelled on the global clock, so the run starts with clk low.
  logic first_edge = 1'b1;

  always_ff @(posedge clk) begin
    first_edge <= 1'b0;
  end

  logic            head_pop;
  logic            desc_read;
  logic [4:0]      desc_read_ctx;
  logic [3:0]      entry_valid;
  logic [3:0][2:0] entry_bank;
  logic [3:0][6:0] entry_addr;
  logic [3:0][2:0] entry_lane;
  logic [3:0][5:0] entry_llr;
  logic [3:0][4:0] entry_ctx;
  logic            last_valid;
  logic [4:0]      last_ctx;
  logic            last_forced;

  rdm_agu u_agu (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .head_valid     (head_valid),
    .head_llr       (head_llr),
    .head_ctx       (head_ctx),
    .head_lane      (head_lane),
    .head_force     (head_force),
    .head_gen       (head_gen),
    .head_pop       (head_pop),
    .desc_read      (desc_read),
    .desc_read_ctx  (desc_read_ctx),
    .desc_read_data (desc_read_data),
    .load_valid     (load_valid),
    .load_ctx       (load_ctx),
    .load_data      (load_data),
    .entry_valid    (entry_valid),
    .entry_bank     (entry_bank),
    .entry_addr     (entry_addr),
    .entry_lane     (entry_lane),
    .entry_llr      (entry_llr),
    .entry_ctx      (entry_ctx),
    .entry_ready    (entry_ready),
    .last_valid     (last_valid),
    .last_ctx       (last_ctx),
    .last_forced    (last_forced)
  );

  // Descriptors as the spine writes them: E_r from 16 to 8,192 and T the smallest with
  // T(T+1)/2 >= E_r, so T <= 128. The testbench checks both at the partitions' descriptor port.
  logic [13:0] e_r;
  logic [7:0]  t;

  assign e_r = desc_read_data[13:0];
  assign t   = desc_read_data[26:19];

  always_comb begin
    if (first_edge && reset_count == 2'd0) begin
      assume (!clk);
    end
    assume (e_r >= 14'd16 && e_r <= 14'd8192);
    assume (16'(t) * (16'(t) + 16'd1) / 16'd2 >= 16'(e_r));
    assume (16'(t) * (16'(t) - 16'd1) / 16'd2 < 16'(e_r));
  end

  // Every walk state reaches the second walk cycle on the first beat after reset, since the
  // context state has no reset, so this covers every column j with every legal T and E_r.
  always_comb begin
    if (rst_n && u_agu.s5_valid) begin
      assert (u_agu.s5_col2[0] || !u_agu.s5_col1[1]);
      assert (u_agu.s5_col2[0] || !u_agu.s5_col3[0]);
    end
  end

endmodule

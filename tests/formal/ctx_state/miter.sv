// Context table beside a changed copy, on the same inputs
module ctx_miter (
  input logic       clk,
  input logic       load_valid,
  input logic [4:0] load_ctx,
  input logic [2:0] load_n_code,
  input logic       last_valid,
  input logic [4:0] last_ctx,
  input logic       drain_start,
  input logic [4:0] drain_ctx,
  input logic       drain_end,
  input logic [31:0] window_ctx_busy
);

  logic       rst_n = 1'b0;
  logic [4:0] check_ctx [2];
  logic       check_busy [2];
  logic [2:0] drain_n_code [2];
  logic       done_valid [2];
  logic [4:0] done_ctx [2];
  logic       free_valid [2];
  logic [4:0] free_ctx [2];

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  // The window is free input, but both copies check the same context against it.
  assign check_busy[0] = window_ctx_busy[check_ctx[0]];
  assign check_busy[1] = window_ctx_busy[check_ctx[1]];

  rdm_ctx u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_valid   (load_valid),
    .load_ctx     (load_ctx),
    .load_n_code  (load_n_code),
    .last_valid   (last_valid),
    .last_ctx     (last_ctx),
    .check_ctx    (check_ctx[0]),
    .check_busy   (check_busy[0]),
    .drain_start  (drain_start),
    .drain_ctx    (drain_ctx),
    .drain_n_code (drain_n_code[0]),
    .drain_end    (drain_end),
    .done_valid   (done_valid[0]),
    .done_ctx     (done_ctx[0]),
    .free_valid   (free_valid[0]),
    .free_ctx     (free_ctx[0])
  );

  rdm_ctx_changed u_changed (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_valid   (load_valid),
    .load_ctx     (load_ctx),
    .load_n_code  (load_n_code),
    .last_valid   (last_valid),
    .last_ctx     (last_ctx),
    .check_ctx    (check_ctx[1]),
    .check_busy   (check_busy[1]),
    .drain_start  (drain_start),
    .drain_ctx    (drain_ctx),
    .drain_n_code (drain_n_code[1]),
    .drain_end    (drain_end),
    .done_valid   (done_valid[1]),
    .done_ctx     (done_ctx[1]),
    .free_valid   (free_valid[1]),
    .free_ctx     (free_ctx[1])
  );

  // Spine order of events, as the context table's own assertions check it in the testbench:
  // a load only for an idle context, a drain only of a completed one, its end only while it drains.
  // Registers without a reset start alike in both copies, since the change touches neither.
  always_comb begin
    if (!rst_n) begin
      assume (u_design.draining_ctx == u_changed.draining_ctx);
      for (int c = 0; c < 32; c++) begin
        assume (u_design.n_code[c] == u_changed.n_code[c]);
      end
    end
    if (rst_n) begin
      assume (!load_valid || u_design.state[load_ctx] == 2'd0);
      assume (!drain_start || u_design.state[drain_ctx] == 2'd2);
      assume (!drain_end || u_design.state[u_design.draining_ctx] == 2'd3);
    end
  end

  // Outputs, and the state that makes them equal: the same contexts active and pending
  always_comb begin
    if (rst_n) begin
      assert (check_ctx[0] == check_ctx[1]);
      assert (drain_n_code[0] == drain_n_code[1]);
      assert (done_valid[0] == done_valid[1]);
      assert (done_ctx[0] == done_ctx[1]);
      assert (free_valid[0] == free_valid[1]);
      assert (free_ctx[0] == free_ctx[1]);
      assert (u_design.pending == u_changed.pending);
      assert (u_design.finish_q == u_changed.finish_q);
      assert (u_design.finish_q_ctx == u_changed.finish_q_ctx);
      assert (u_design.draining_ctx == u_changed.draining_ctx);
      for (int c = 0; c < 32; c++) begin
        assert ((u_design.state[c] == 2'd1) == (u_changed.state[c] == 2'd1));
        assert (u_design.n_code[c] == u_changed.n_code[c]);
      end
    end
  end

endmodule

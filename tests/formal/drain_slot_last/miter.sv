// Drain read against one changed copy, on the same inputs
module drain_miter (
  input logic            clk,
  input logic            req_valid,
  input logic [4:0]      req_ctx,
  input logic [2:0]      req_n_code,
  input logic            credit,
  input logic            lookup_ack,
  input logic [45:0]     lookup_data,
  input logic [7:0][63:0] bank_word
);

  logic [1:0]      reset_count = 2'd0;
  logic            rst_n;
  logic            lookup_req [2];
  logic [4:0]      lookup_ctx [2];
  logic [7:0]      bank_hold [2];
  logic [7:0]      bank_read [2];
  logic [6:0]      bank_addr [2];
  logic            drain_end [2];
  logic            drain_valid [2];
  logic [63:0]     drain_data [2];
  logic            drain_last [2];

  // three reset cycles, so the read pipeline holds loaded values when the checks begin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= reset_count + 2'd1;
    end
  end

  assign rst_n = (reset_count == 2'd3);

  // The flops are modelled on the global clock, so the run starts with clk low: a first rising
  // edge then loads what the logic drove before it, in both copies alike.
  logic first_edge = 1'b1;

  always_ff @(posedge clk) begin
    first_edge <= 1'b0;
  end

  always_comb begin
    if (first_edge && reset_count == 2'd0) begin
      assume (!clk);
    end
  end

  rdm_drain_rd u_design (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .req_valid   (req_valid),
    .req_ctx     (req_ctx),
    .req_n_code  (req_n_code),
    .credit      (credit),
    .lookup_req  (lookup_req[0]),
    .lookup_ctx  (lookup_ctx[0]),
    .lookup_ack  (lookup_ack),
    .lookup_data (lookup_data),
    .bank_hold   (bank_hold[0]),
    .bank_read   (bank_read[0]),
    .bank_addr   (bank_addr[0]),
    .bank_word   (bank_word),
    .drain_end   (drain_end[0]),
    .drain_valid (drain_valid[0]),
    .drain_data  (drain_data[0]),
    .drain_last  (drain_last[0])
  );

  rdm_drain_rd_changed u_changed (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .req_valid   (req_valid),
    .req_ctx     (req_ctx),
    .req_n_code  (req_n_code),
    .credit      (credit),
    .lookup_req  (lookup_req[1]),
    .lookup_ctx  (lookup_ctx[1]),
    .lookup_ack  (lookup_ack),
    .lookup_data (lookup_data),
    .bank_hold   (bank_hold[1]),
    .bank_read   (bank_read[1]),
    .bank_addr   (bank_addr[1]),
    .bank_word   (bank_word),
    .drain_end   (drain_end[1]),
    .drain_valid (drain_valid[1]),
    .drain_data  (drain_data[1]),
    .drain_last  (drain_last[1])
  );

  // latched enables of the slot clock gates
  logic [1:0] gate_design;
  logic [1:0] gate_changed;

  assign gate_design  = {u_design.g_slot[1].u_gate.u_icg.enable_latched,
                         u_design.g_slot[0].u_gate.u_icg.enable_latched};
  assign gate_changed = {u_changed.g_slot[1].u_gate.u_icg.enable_latched,
                         u_changed.g_slot[0].u_gate.u_icg.enable_latched};

  // Both copies start alike, since the change touches no start value. After reset a request comes
  // only between streams, as the drain read's own assertion checks it in the testbench.
  always_comb begin
    if (reset_count == 2'd0) begin
      assume (u_design.active == u_changed.active);
      assume (u_design.credits == u_changed.credits);
      assume (u_design.desc_valid == u_changed.desc_valid);
      assume (u_design.issue_q_valid == u_changed.issue_q_valid);
      assume (u_design.read_q_valid == u_changed.read_q_valid);
      assume (u_design.write_slot == u_changed.write_slot);
      assume (u_design.read_slot == u_changed.read_slot);
      assume (u_design.slot_valid == u_changed.slot_valid);
      assume (u_design.override_q_valid == u_changed.override_q_valid);
      assume (u_design.override_q_last == u_changed.override_q_last);
      assume (u_design.drain_valid == u_changed.drain_valid);
      assume (u_design.drain_last == u_changed.drain_last);
      assume (u_design.n_code == u_changed.n_code);
      assume (u_design.word == u_changed.word);
      assume (u_design.bank == u_changed.bank);
      assume (u_design.addr == u_changed.addr);
      assume (u_design.desc_puncture == u_changed.desc_puncture);
      assume (u_design.desc_shorten == u_changed.desc_shorten);
      assume (u_design.desc_threshold == u_changed.desc_threshold);
      assume (u_design.issue_q_last == u_changed.issue_q_last);
      assume (u_design.issue_q_word == u_changed.issue_q_word);
      assume (u_design.issue_q_bank == u_changed.issue_q_bank);
      assume (u_design.read_q_last == u_changed.read_q_last);
      assume (u_design.read_q_word == u_changed.read_q_word);
      assume (u_design.read_q_bank == u_changed.read_q_bank);
      assume (u_design.slot_word == u_changed.slot_word);
      assume (u_design.slot_data == u_changed.slot_data);
      assume (u_design.slot_last == u_changed.slot_last);
      assume (u_design.override_q == u_changed.override_q);
      assume (u_design.drain_data == u_changed.drain_data);
      assume (gate_design == gate_changed);
    end
    if (rst_n) begin
      assume (!req_valid || !(u_design.active || u_design.issue_q_valid || u_design.read_q_valid));
    end
  end

  // Outputs, the state that makes them equal, and the word parity that keeps a last word out of
  // slot 0: the next word to reach the read data register goes to the slot of its parity.
  logic next_parity;

  assign next_parity = u_design.write_slot ^ u_design.read_q_valid ^ u_design.issue_q_valid;

  always_comb begin
    assert (lookup_req[0] == lookup_req[1]);
    assert (lookup_ctx[0] == lookup_ctx[1]);
    assert (bank_hold[0] == bank_hold[1]);
    assert (bank_read[0] == bank_read[1]);
    assert (bank_addr[0] == bank_addr[1]);
    assert (drain_end[0] == drain_end[1]);
    assert (drain_valid[0] == drain_valid[1]);
    assert (drain_data[0] == drain_data[1]);
    assert (drain_last[0] == drain_last[1]);
    assert (u_design.active == u_changed.active);
    assert (u_design.n_code == u_changed.n_code);
    assert (u_design.word == u_changed.word);
    assert (u_design.bank == u_changed.bank);
    assert (u_design.addr == u_changed.addr);
    assert (u_design.credits == u_changed.credits);
    assert (u_design.desc_valid == u_changed.desc_valid);
    assert (u_design.desc_puncture == u_changed.desc_puncture);
    assert (u_design.desc_shorten == u_changed.desc_shorten);
    assert (u_design.desc_threshold == u_changed.desc_threshold);
    assert (u_design.issue_q_valid == u_changed.issue_q_valid);
    assert (u_design.issue_q_last == u_changed.issue_q_last);
    assert (u_design.issue_q_word == u_changed.issue_q_word);
    assert (u_design.issue_q_bank == u_changed.issue_q_bank);
    assert (u_design.read_q_valid == u_changed.read_q_valid);
    assert (u_design.read_q_last == u_changed.read_q_last);
    assert (u_design.read_q_word == u_changed.read_q_word);
    assert (u_design.read_q_bank == u_changed.read_q_bank);
    assert (u_design.write_slot == u_changed.write_slot);
    assert (u_design.read_slot == u_changed.read_slot);
    assert (u_design.slot_valid == u_changed.slot_valid);
    assert (gate_design == gate_changed);
    assert (u_design.slot_word == u_changed.slot_word);
    assert (u_design.slot_data == u_changed.slot_data);
    assert (u_design.slot_last[1] == u_changed.slot_last[1]);
    assert (u_design.override_q_valid == u_changed.override_q_valid);
    assert (u_design.override_q_last == u_changed.override_q_last);
    assert (u_design.override_q == u_changed.override_q);
    if (reset_count != 2'd0) begin
      assert (!u_design.slot_valid[0] || !u_design.slot_last[0]);
      assert (!u_changed.slot_valid[0] || !u_changed.slot_last[0]);
      assert (!u_design.slot_valid[0] || !u_design.slot_word[0][0]);
      assert (!u_design.slot_valid[1] || u_design.slot_word[1][0]);
      assert (u_design.active ? u_design.word[0] == next_parity : !next_parity);
      assert (!u_design.read_q_valid || u_design.read_q_word[0] == u_design.write_slot);
      assert (!u_design.issue_q_valid ||
              u_design.issue_q_word[0] == (u_design.write_slot ^ u_design.read_q_valid));
      assert (!u_design.issue_q_last || u_design.issue_q_word[0]);
    end
    if (reset_count >= 2'd2) begin
      assert (!u_design.read_q_last || u_design.read_q_word[0]);
    end
  end

endmodule

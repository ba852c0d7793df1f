// Command channel from hclk to clk: a held payload behind a four-phase request.
// The core side walks a two-bit Gray state (idle, pending, done, release) that the fabric side
// synchronizes, so the fabric side stays busy after its own reset until a command that had
// already crossed has been carried out. The state's synchronizers are cleared by the core reset
// alone, since a fabric reset does not change the core's state.
module rdm_cmd_sync (
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        state_rst_n,
  input  logic        request,
  input  logic [1:0]  request_opcode,
  input  logic [5:0]  request_handle,
  input  logic [15:0] request_value,
  output logic        busy,

  input  logic        clk,
  input  logic        clk_rst_n,
  output logic        cmd_valid,
  output logic [1:0]  cmd_opcode,
  output logic [5:0]  cmd_handle,
  output logic [15:0] cmd_value,
  input  logic        cmd_done
);

  localparam logic [1:0] IDLE    = 2'b00;
  localparam logic [1:0] PENDING = 2'b01;
  localparam logic [1:0] DONE    = 2'b11;
  localparam logic [1:0] RELEASE = 2'b10;

  logic        request_held;
  logic [1:0]  held_opcode;
  logic [5:0]  held_handle;
  logic [15:0] held_value;
  logic [1:0]  state;
  logic [1:0]  state_sync;
  logic        request_sync;

  // fabric side
  for (genvar i = 0; i < 2; i++) begin : g_state_sync
    rdm_sync u_sync (
      .clk      (hclk),
      .rst_n    (state_rst_n),
      .async_in (state[i]),
      .sync_out (state_sync[i])
    );
  end

  assign busy = request_held || (state_sync != IDLE);

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      request_held <= 1'b0;
    end else if (request && !busy) begin
      request_held <= 1'b1;
    end else if (state_sync == DONE) begin
      request_held <= 1'b0;
    end
  end

  // The payload has no reset, so it stays stable while the core side may still capture it.
  always_ff @(posedge hclk) begin
    if (request && !busy) begin
      held_opcode <= request_opcode;
      held_handle <= request_handle;
      held_value  <= request_value;
    end
  end

  // core side
  rdm_sync u_request_sync (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .async_in (request_held),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (request_sync) state <= PENDING;
        PENDING: if (cmd_done) state <= DONE;
        DONE:    if (!request_sync) state <= RELEASE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      cmd_opcode <= held_opcode;
      cmd_handle <= held_handle;
      cmd_value  <= held_value;
    end
  end

  assign cmd_valid = state == PENDING;

endmodule

// Descriptor RAM with its port registers and look-up port.
// The address generator reads at most every other cycle and always wins the
// port. A drain look-up takes the next free cycle, so lookup_ack follows
// lookup_req by one or two cycles, with lookup_data straight from the macro in
// that cycle only. A load waits in the port register for a cycle that neither
// takes, at most three cycles, and loads come at least four cycles apart.
module rdm_desc_ram (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  input  logic [4:0]  desc_ctx,
  input  logic [45:0] desc_data,

  input  logic        read_enable,
  input  logic [4:0]  read_ctx,
  output logic [45:0] read_data,

  input  logic        lookup_req,
  input  logic [4:0]  lookup_ctx,
  output logic        lookup_ack,
  output logic [45:0] lookup_data,

  output logic        load_valid,
  output logic [4:0]  load_ctx,
  output logic [45:0] load_data
);

  // port register
  logic        port_valid;
  logic [4:0]  port_ctx;
  logic [45:0] port_data;

  // look-up waiting for its slot
  logic       lookup_held;
  logic [4:0] lookup_held_ctx;
  logic       lookup_wanted;
  logic       lookup_now;
  logic [4:0] lookup_now_ctx;
  logic       write_now;

  assign lookup_wanted  = lookup_req || lookup_held;
  assign lookup_now     = lookup_wanted && !read_enable;
  assign lookup_now_ctx = lookup_held ? lookup_held_ctx : lookup_ctx;
  assign write_now      = port_valid && !read_enable && !lookup_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (desc_valid) begin
      port_valid <= 1'b1;
    end else if (write_now) begin
      port_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      port_ctx  <= desc_ctx;
      port_data <= desc_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_held <= 1'b0;
      lookup_ack  <= 1'b0;
    end else begin
      lookup_held <= lookup_wanted && !lookup_now;
      lookup_ack  <= lookup_now;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_req && !lookup_held) begin
      lookup_held_ctx <= lookup_ctx;
    end
  end

  // memory
  logic       mem_enable;
  logic [4:0] mem_addr;

  assign mem_enable = read_enable || lookup_now || write_now;

  always_comb begin
    if (read_enable) begin
      mem_addr = read_ctx;
    end else if (lookup_now) begin
      mem_addr = lookup_now_ctx;
    end else begin
      mem_addr = port_ctx;
    end
  end

  rdm_mem_32x46 u_mem (
    .clk          (clk),
    .enable       (mem_enable),
    .write_enable (write_now),
    .addr         (mem_addr),
    .write_data   (port_data),
    .read_data    (read_data)
  );

  assign lookup_data = read_data;

  // load notice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      load_ctx  <= port_ctx;
      load_data <= port_data;
    end
  end

  logic read_before;

  always_ff @(posedge clk) begin
    read_before <= read_enable;
  end

`ifndef SYNTHESIS
  // Checks start after a reset of eight cycles or more. The state before it is unknown, and at
  // the top the spine's reset pipeline passes its own start state on for a few cycles.
  int unsigned reset_cycles = 0;
  bit          checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      checks_on    <= checks_on || reset_cycles >= 8;
      reset_cycles <= 0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(desc_valid && port_valid && !write_now))
        else $error("rdm_desc_ram: descriptor load lost");
      assert (!(lookup_req && lookup_held))
        else $error("rdm_desc_ram: look-up while one is waiting");
      assert (!(read_enable && read_before))
        else $error("rdm_desc_ram: address generator read in two consecutive cycles");
    end
  end
`endif

endmodule

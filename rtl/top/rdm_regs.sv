// AHB-Lite register file on hclk, zero wait states, with the two-cycle ERROR response.
// Every ERROR is decided in the address phase and registered. A CMD write with an unknown opcode
// is taken with OKAY and dropped, since the opcode comes with the write data and a response from
// it would leave the AHB budget no time. Snapshot registers read the shadow of the status crossing.
module rdm_regs #(
  parameter int DESC_BITS = 64
) (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  input  logic        core_reset_active,

  output logic        desc_push,
  output logic [DESC_BITS-1:0] desc_push_data,
  input  logic [4:0]  desc_queued,

  output logic        cmd_request,
  output logic [1:0]  cmd_request_opcode,
  output logic [5:0]  cmd_request_handle,
  output logic [15:0] cmd_request_value,
  input  logic        cmd_busy,

  input  logic [15:0] drop_slot,
  input  logic [15:0] drop_index,
  input  logic [15:0] drop_unassigned,
  input  logic [15:0] drop_timer,
  input  logic [3:0]  error_flags,
  input  logic [15:0] stall_limit,
  input  logic [3:0][5:0] place_ones,
  input  logic [3:0][4:0] place_twos,
  input  logic [3:0][3:0] place_fours,
  input  logic [63:0] placed,
  input  logic [7:0]  drain_latency
);

  localparam logic [4:0] ID              = 5'd0;
  localparam logic [4:0] STATUS          = 5'd1;
  localparam logic [4:0] IRQ_STATUS      = 5'd2;
  localparam logic [4:0] IRQ_ENABLE      = 5'd3;
  localparam logic [4:0] STALL_LIMIT     = 5'd4;
  localparam logic [4:0] CMD             = 5'd5;
  localparam logic [4:0] DESC_LO         = 5'd6;
  localparam logic [4:0] DESC_HI         = 5'd7;
  localparam logic [4:0] PLACE_COUNT0    = 5'd8;
  localparam logic [4:0] PLACE_COUNT1    = 5'd9;
  localparam logic [4:0] PLACE_COUNT2    = 5'd10;
  localparam logic [4:0] PLACE_COUNT3    = 5'd11;
  localparam logic [4:0] DROP_SLOT       = 5'd12;
  localparam logic [4:0] DROP_INDEX      = 5'd13;
  localparam logic [4:0] DROP_UNASSIGNED = 5'd14;
  localparam logic [4:0] DROP_TIMER      = 5'd15;
  localparam logic [4:0] DRAIN_LATENCY   = 5'd16;
  localparam logic [4:0] PLACED_LO       = 5'd17;
  localparam logic [4:0] PLACED_HI       = 5'd18;

  localparam logic [31:0] ID_VALUE = 32'h5244_4D02;

  logic        transfer;
  logic [4:0]  index;
  logic        bad_access;
  logic        read_only;
  logic        push_refused;
  logic        command_refused;
  logic        address_error;
  logic        command_pending;

  logic        read_phase;
  logic [4:0]  read_index;
  logic        enable_write_phase;
  logic        stall_write_phase;
  logic        cmd_write_phase;
  logic        desc_lo_write_phase;
  logic        desc_hi_write_phase;
  logic        error_first;
  logic        error_second;
  logic        opcode_error;

  logic [3:0]  irq_enable;
  logic [31:0] desc_lo;
  logic [31:0] read_data;

  // The core reset's hclk synchronizer asserts with rst_n at any time, so we sample it once more
  // here. Read straight, a word read or an error decided in the cycle where rst_n asserts could
  // take some bits from either side of the edge.
  logic core_reset_seen;

  always_ff @(posedge hclk) begin
    core_reset_seen <= core_reset_active;
  end

  // address phase
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign index = ahb_haddr[6:2];
  assign bad_access = (ahb_haddr > 12'h048) || (ahb_haddr[1:0] != 2'b00) || (ahb_hsize != 3'b010);
  assign read_only = !(index inside {IRQ_ENABLE, STALL_LIMIT, CMD, DESC_LO, DESC_HI});

  // A push or command still in its data phase counts as queued or busy. A CMD write with an
  // unknown opcode sends nothing, so it doesn't; the write data only reaches the error register.
  assign command_pending = stall_write_phase || (cmd_write_phase && !opcode_error);
  assign push_refused = core_reset_seen || (desc_queued == 5'd16) || (desc_queued == 5'd15 && desc_hi_write_phase);
  assign command_refused = core_reset_seen || cmd_busy || command_pending;

  always_comb begin
    address_error = bad_access;
    if (ahb_hwrite) begin
      if (read_only) begin
        address_error = 1'b1;
      end
      if (index == DESC_HI && push_refused) begin
        address_error = 1'b1;
      end
      if ((index == CMD || index == STALL_LIMIT) && command_refused) begin
        address_error = 1'b1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_phase          <= 1'b0;
      read_index          <= '0;
      enable_write_phase  <= 1'b0;
      stall_write_phase   <= 1'b0;
      cmd_write_phase     <= 1'b0;
      desc_lo_write_phase <= 1'b0;
      desc_hi_write_phase <= 1'b0;
      error_first         <= 1'b0;
    end else begin
      read_phase          <= transfer && !address_error && !ahb_hwrite;
      read_index          <= index;
      enable_write_phase  <= transfer && !address_error && ahb_hwrite && index == IRQ_ENABLE;
      stall_write_phase   <= transfer && !address_error && ahb_hwrite && index == STALL_LIMIT;
      cmd_write_phase     <= transfer && !address_error && ahb_hwrite && index == CMD;
      desc_lo_write_phase <= transfer && !address_error && ahb_hwrite && index == DESC_LO;
      desc_hi_write_phase <= transfer && !address_error && ahb_hwrite && index == DESC_HI;
      error_first         <= transfer && address_error;
    end
  end

  // data phase
  assign opcode_error = cmd_write_phase && !(ahb_hwdata[9:8] == 2'd1 || ahb_hwdata[9:8] == 2'd2);

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first || error_second;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  // register writes
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_enable <= '0;
      desc_lo    <= '0;
    end else begin
      if (enable_write_phase) begin
        irq_enable <= ahb_hwdata[3:0];
      end
      if (desc_lo_write_phase) begin
        desc_lo <= ahb_hwdata;
      end
    end
  end

  assign desc_push = desc_hi_write_phase;
  assign desc_push_data = {ahb_hwdata[DESC_BITS-33:0], desc_lo};

  assign cmd_request = stall_write_phase || (cmd_write_phase && !opcode_error);
  assign cmd_request_opcode = stall_write_phase ? 2'd3 : ahb_hwdata[9:8];
  assign cmd_request_handle = ahb_hwdata[5:0];
  assign cmd_request_value = ahb_hwdata[15:0];

  // read data
  always_comb begin
    read_data = '0;
    case (read_index)
      ID:              read_data = ID_VALUE;
      STATUS:          read_data = {22'd0, cmd_busy, core_reset_seen, 3'd0, desc_queued};
      IRQ_STATUS:      read_data = {28'd0, error_flags};
      IRQ_ENABLE:      read_data = {28'd0, irq_enable};
      STALL_LIMIT:     read_data = {16'd0, stall_limit};
      PLACE_COUNT0:    read_data = {12'd0, place_fours[0], 3'd0, place_twos[0], 2'd0, place_ones[0]};
      PLACE_COUNT1:    read_data = {12'd0, place_fours[1], 3'd0, place_twos[1], 2'd0, place_ones[1]};
      PLACE_COUNT2:    read_data = {12'd0, place_fours[2], 3'd0, place_twos[2], 2'd0, place_ones[2]};
      PLACE_COUNT3:    read_data = {12'd0, place_fours[3], 3'd0, place_twos[3], 2'd0, place_ones[3]};
      DROP_SLOT:       read_data = {16'd0, drop_slot};
      DROP_INDEX:      read_data = {16'd0, drop_index};
      DROP_UNASSIGNED: read_data = {16'd0, drop_unassigned};
      DROP_TIMER:      read_data = {16'd0, drop_timer};
      DRAIN_LATENCY:   read_data = {24'd0, drain_latency};
      PLACED_LO:       read_data = placed[31:0];
      PLACED_HI:       read_data = placed[63:32];
      default:         read_data = '0;
    endcase
  end

  assign ahb_hrdata = read_phase ? read_data : '0;

  // interrupt
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= |(error_flags & irq_enable);
    end
  end

endmodule

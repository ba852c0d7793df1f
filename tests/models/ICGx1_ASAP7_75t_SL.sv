// The SLVT clock gate that the partition's tree stage swaps in, for the scan shift check
module ICGx1_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module gated (clk, scan_en, enable, d, q);
 input clk;
 input scan_en;
 input enable;
 input d;
 output q;
 wire se_buffered;
 wire gated_clk;
 BUFx2_ASAP7_75t_R input1 (.A(scan_en),
    .Y(se_buffered));
 ICGx1_ASAP7_75t_SL gate0 (.ENA(enable),
    .GCLK(gated_clk),
    .SE(enable),
    .CLK(clk));
 SDFHx1_ASAP7_75t_R flop0 (.CLK(gated_clk),
    .QN(q),
    .D(d),
    .SE(se_buffered),
    .SI(d));
endmodule

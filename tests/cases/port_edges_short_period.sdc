# The core clock at 500 ps, so that the output edge limit falls to 50 ps, under every bus output's
# edge on a routed top
create_clock -name clk -period 500 [get_ports clk]

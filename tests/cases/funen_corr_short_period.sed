s/^create_clock -name core_clk -period 10.0 /create_clock -name core_clk -period 5.0 /

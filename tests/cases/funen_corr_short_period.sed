s/^create_clock -name core_clk -period [0-9.]* /create_clock -name core_clk -period 5.0 /

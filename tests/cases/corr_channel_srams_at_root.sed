s/\.\([AB]_CLK\)([^)]*)/.\1(core_clk)/g

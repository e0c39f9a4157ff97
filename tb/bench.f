tb/link_driver.sv
tb/funen_corr_tb.sv

rtl/lib/clock_gate.sv
rtl/chan/sram_1024x16.sv
rtl/chan/carrier_nco.sv
rtl/chan/code_nco.sv
rtl/chan/pcode_gen.sv
rtl/chan/w_integrator.sv
rtl/chan/delay_line.sv
rtl/chan/ref_tracker.sv
rtl/chan/lag_group.sv
rtl/chan/lag_bank.sv
rtl/chan/chan_regs.sv
-f rtl/chan/dump_path.f
rtl/chan/corr_channel.sv

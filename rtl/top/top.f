rtl/lib/sync_2ff.sv
rtl/lib/reset_sync.sv
rtl/lib/clocked_reset_sync.sv
rtl/lib/clock_mux.sv
rtl/lib/clock_inv.sv
-f rtl/chan/chan.f
rtl/top/link_rx.sv
rtl/top/link_fifo_read.sv
rtl/top/sample_pairer.sv
rtl/top/reg_port.sv
rtl/top/delay_model.sv
rtl/top/reg_bank.sv
rtl/top/stream_mux.sv
rtl/top/funen_corr.sv

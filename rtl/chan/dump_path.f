rtl/chan/sram_64x64.sv
rtl/chan/sram_256x32.sv
rtl/chan/dump_queue.sv
rtl/chan/coherent_sum.sv
rtl/chan/power_sum.sv
rtl/chan/wave_buffers.sv
rtl/chan/edge_loop.sv
rtl/chan/wave_stream.sv
rtl/chan/dump_path.sv

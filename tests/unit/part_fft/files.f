rtl/fkns_pkg.sv
rtl/part_fft_frame.sv
rtl/part_fft_twiddle.sv
rtl/part_fft_butterfly.sv
rtl/part_fft_multiply.sv
rtl/part_fft_store.sv
rtl/part_fft_order.sv
rtl/part_fft_lane.sv
rtl/part_fft.sv
tests/unit/part_fft/part_fft_tb.sv

# fft_delay_sram.sv: delay64_ram's read window started at read_wait == 0, so its read port is enabled in nearly every cycle
# deviation: per block, u_core.u_engine.delay64_ram read
s/  assign read_start = read_wait == 8'd1;/  assign read_start = read_wait == ((DEPTH == 64) ? 8'd0 : 8'd1);/

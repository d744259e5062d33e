# spi_regs.sv: the clock gate of the shadow parameter set held open
# deviation: per block, u_spi_regs.u_shadow_gate
s/    \.enable(shadow_write | ~rst_n),/    .enable(1'b1),/

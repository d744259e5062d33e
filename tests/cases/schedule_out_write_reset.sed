# framer.sv: the out_half_ram write enable without its reset, so it loads clearing | kept while the datapath reset is held
# deviation: SRAM ports enabled while the datapath reset was held
s/      out_write_enable <= 1'b0;/      out_write_enable <= clearing | kept;/

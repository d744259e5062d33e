# framer.sv: the clock gate of the history write data held open
# deviation: per block, u_core.u_framer.u_history_data_gate
s/    \.enable(clearing | (copy_pipe\[2\] & ~t2_read)),/    .enable(1'b1),/

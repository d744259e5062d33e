# mbist_collar.sv: the collar's gate enable inverted, so every collar gate opens outside a test
# deviation: per block, u_core.u_canceller.coef_ram.u_collar.u_collar_gate
s/    \.enable(command\.bist_enable | enable_register | mismatch_register | ~rst_n),/    .enable(~(command.bist_enable | enable_register | mismatch_register) | ~rst_n),/

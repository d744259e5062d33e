# canceller.sv: the pipeline gate loses valid[1] to valid[4] and the write enables, so it closes before the reorder write enable drops
# deviation: per block, u_core.u_canceller.reorder_ram write
s/      pipeline_busy = pipeline_busy || valid\[stage\];/      pipeline_busy = (stage == 4) ? 1'b0 : (pipeline_busy || valid[stage]);/

name,figure,value
maewo_ocr,bench_block_cycles,837
maewo_ocr,bench_latency_ns,22563
maewo_ocr,cell_area_um2,714157
maewo_ocr,core_area_um2,2.56871e+06
maewo_ocr,die_area_um2,5.42182e+06
maewo_ocr,excepted_endpoints,716
maewo_ocr,exceptions,22
maewo_ocr,hold_slack_ns,0.065364
maewo_ocr,max_delays_ns,8.695
maewo_ocr,multicycles,-1
maewo_ocr,period_ns,8.695
maewo_ocr,power_mw,65.4419
maewo_ocr,setup_slack_ns,0.226603
maewo_ocr,synth_cells,36794
maewo_ocr,timed_endpoints,24032
maewo_ocr,wire_length_um,2.44135e+06
maewo_ocr-eco,bench_block_cycles,837
maewo_ocr-eco,bench_latency_ns,22563
maewo_ocr-eco,cell_area_um2,692622
maewo_ocr-eco,core_area_um2,2.56871e+06
maewo_ocr-eco,die_area_um2,5.42182e+06
maewo_ocr-eco,excepted_endpoints,710
maewo_ocr-eco,exceptions,22
maewo_ocr-eco,hold_slack_ns,0.089644
maewo_ocr-eco,max_delays_ns,8.695
maewo_ocr-eco,multicycles,-1
maewo_ocr-eco,period_ns,8.695
maewo_ocr-eco,power_mw,76.5551
maewo_ocr-eco,setup_slack_ns,0.234095
maewo_ocr-eco,synth_cells,35167
maewo_ocr-eco,timed_endpoints,23541
maewo_ocr-eco,wire_length_um,2.31301e+06

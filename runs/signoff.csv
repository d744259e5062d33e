name,figure,value
maewo_ocr,bench_block_cycles,837
maewo_ocr,bench_latency_ns,23751
maewo_ocr,bench_mbist_end_ns,718024
maewo_ocr,bench_mbist_start_ns,269428
maewo_ocr,cell_area_um2,765733
maewo_ocr,core_area_um2,2.56871e+06
maewo_ocr,die_area_um2,5.42182e+06
maewo_ocr,excepted_endpoints,836
maewo_ocr,exceptions,22
maewo_ocr,hold_slack_ns,0.061524
maewo_ocr,max_delays_ns,8.695
maewo_ocr,multicycles,-1
maewo_ocr,period_ns,8.695
maewo_ocr,power_mw,66.9022
maewo_ocr,setup_slack_ns,0.233201
maewo_ocr,synth_cells,39062
maewo_ocr,timed_endpoints,26773
maewo_ocr,wire_length_um,2.68854e+06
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
maewo_ocr14,bench_block_cycles,837
maewo_ocr14,bench_latency_ns,23751
maewo_ocr14,bench_mbist_end_ns,718024
maewo_ocr14,bench_mbist_start_ns,269428
maewo_ocr14,cell_area_um2,864164
maewo_ocr14,core_area_um2,2.86774e+06
maewo_ocr14,die_area_um2,5.85253e+06
maewo_ocr14,excepted_endpoints,836
maewo_ocr14,exceptions,22
maewo_ocr14,hold_slack_ns,0.038912
maewo_ocr14,max_delays_ns,8.695
maewo_ocr14,multicycles,-1
maewo_ocr14,period_ns,8.695
maewo_ocr14,power_mw,70.3757
maewo_ocr14,setup_slack_ns,0.189184
maewo_ocr14,synth_cells,45826
maewo_ocr14,timed_endpoints,28792
maewo_ocr14,wire_length_um,3.10026e+06

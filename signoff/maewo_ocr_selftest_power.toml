# Maewo-OCR: power and static IR drop while the memory self-test runs
# The power check takes the activity of the testbench run that holds the fault-free self-test,
# from the START write to DONE, on the final layout. Run it with --only power,ir.
name = "maewo_ocr-selftest"
include = ["signoff/maewo_ocr.limits.toml", "signoff/maewo_ocr.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"
level = "maewo_ocr"
selftest_run = "test=reset_dp"

[power]
workload = "$selftest_run"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"

# history_ram's three BIST enables come from three registers, and the power check takes them as
# independent, so it reads 0.39 mW where the test's 5,120 writes and 5,120 reads over the window
# give 0.89 mW at the Liberty's access energies. The difference, derived in the run 30 record, is
# added to the macro here.
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.50

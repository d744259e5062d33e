# Maewo-OCR: power and static IR drop while the memory self-test runs
# The power check takes the activity of the testbench run that holds the fault-free self-test,
# from the START write to DONE, on the final layout. Run it with --only power,ir.
name = "maewo_ocr-selftest"
include = ["signoff/maewo_ocr.limits.toml", "signoff/maewo_ocr.common.toml"]
design = "design.json"

[vars]
selftest_run = "test=reset_dp"

[power]
workload = "$selftest_run"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"

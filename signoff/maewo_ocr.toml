# Maewo-OCR sign-off, flat chip with pad ring
include = ["signoff/maewo_ocr.limits.toml", "signoff/maewo_ocr.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"
level = "maewo_ocr"

# The kit's extra rules, its deck of further rules such as the filler layers' widths and spaces,
# run with its main rules in every sign-off run of this level. A --release run of over 10,000
# cells leaves them out, so a release is signed off with them by the record run before it.
[decks]
extra_rules = true

# Targets of release 3.0, set before its first layout: the power on the workload run at the
# typical corner, with history_ram counted as below and the self-test idle. This is the 66.0 mW
# goal of release 2.0 on the corrected count, with room for the self-test's idle cells. The
# specification's targets, the block time, the latency and the outline stay as the locked limits
# give them.
[[goal]]
figure = "power_mw"
max = 67.5

# history_ram drives A_MEN, A_WEN and A_REN from two nets, and the power check takes the three as
# independent, which counts 0.73 mW for its 128 writes and 256 reads a block. Its access energies
# give 1.83 mW at 920 cycles a block. The difference, derived in the run 25 record, is added to the
# macro here.
[power]
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 1.11

# Hand-off views that repeat exactly: the pin list and the lane table committed for the board team,
# and the constraint set, copied unchanged. The header of the two tables names the layout by the
# digest of its final DEF alone, so it rebuilds the same from the same layout at any commit.
[[rebuilt]]
committed = "doc/pin_list.txt"
built = "build/flow/handoff/pin_list.txt"

[[rebuilt]]
committed = "doc/lane_table.txt"
built = "build/flow/handoff/lane_table.txt"

[[rebuilt]]
committed = "constraints/func.sdc"
built = "build/flow/handoff/maewo_ocr_func.sdc"

[[rebuilt]]
committed = "constraints/shift.sdc"
built = "build/flow/handoff/maewo_ocr_shift.sdc"


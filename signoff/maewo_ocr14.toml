# Maewo-OCR with 14-bit transform rails (maewo_ocr14), flat chip with pad ring
include = ["signoff/maewo_ocr14.limits.toml", "signoff/maewo_ocr.common.toml"]
design = "designs/maewo_ocr14.json"

[vars]
flow = "build/flow14"
level = "maewo_ocr14"

# The kit's extra rules, its deck of further rules such as the filler layers' widths and spaces,
# run with its main rules in every sign-off run of this level. A --release run of over 10,000
# cells leaves them out, so a release is signed off with them by the record run before it.
[decks]
extra_rules = true

# history_ram drives A_MEN, A_WEN and A_REN from two nets, and the power check takes the three as
# independent. Its access energies give 1.11 mW more at 920 cycles a block, as for maewo_ocr (run
# 25 record), since the derivative keeps the same accesses per block.
[power]
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 1.11

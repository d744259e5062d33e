# Maewo-OCR sign-off, flat chip with pad ring
include = ["signoff/maewo_ocr.limits.toml", "signoff/maewo_ocr.common.toml"]
design = "design.json"

# Layout of the final stage. Sign-off reads its DEF, because OpenROAD can't read the router's
# database. Timing runs between layouts take an earlier stage with -D stage=route.
[vars]
stage = "final"

[files]
synth = "build/flow/synth/maewo_ocr.v"
def = "build/flow/$stage/maewo_ocr.def"
gds = "build/flow/final/maewo_ocr.gds"

# The kit's extra rules run on one core and take hours at this size. They are left out, as a
# release of a design over 10,000 cells leaves them out.
[decks]
extra_rules = false

# Hand-off views that repeat exactly: the pin list and the lane table committed for the board team,
# and the constraint set, copied unchanged. The header of the two tables names the layout by its
# run and by the last commit that changed the layout's sources, so it rebuilds the same from the
# same layout.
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

# Maewo-OCR release 1.1: sign-off of the status ECO on the final layout of release 1.0
name = "maewo_ocr-eco"
include = ["signoff/maewo_ocr.limits.toml", "signoff/maewo_ocr.common.toml", "signoff/maewo_ocr_eco.frozen.toml"]
design = "eco/design.json"

[files]
synth = "build/status_eco/synth/maewo_ocr.v"
def = "build/status_eco/final/maewo_ocr.def"
gds = "build/status_eco/final/maewo_ocr.gds"

# The kit's extra rules took 55 minutes at this size on release 1.0. They are left out here, as a
# release of a design over 10,000 cells leaves them out, and run once on the ECO layout from
# signoff/maewo_ocr_eco_full_drc.toml.
[decks]
extra_rules = false

# The frozen table, which starts from the final layout of release 1.0 and keeps its ports, pins,
# outline, placement and clock tree, is generated from the ECO's lists of removed and added cells.

# Targets of the ECO, set from the estimate of the plan before its first run
[[goal]]
figure = "cells_added"
max = 4000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6000

# Hand-off views of release 1.1 that repeat exactly, as for release 1.0
[[rebuilt]]
committed = "doc/pin_list_1_1.txt"
built = "build/status_eco/handoff/pin_list.txt"

[[rebuilt]]
committed = "doc/lane_table_1_1.txt"
built = "build/status_eco/handoff/lane_table.txt"

[[rebuilt]]
committed = "constraints/func.sdc"
built = "build/status_eco/handoff/maewo_ocr_func.sdc"

[[rebuilt]]
committed = "constraints/shift.sdc"
built = "build/status_eco/handoff/maewo_ocr_shift.sdc"

# Maewo-OCR: the kit's full DRC deck on the final layout, extra rules included
# The extra rules run on one core and took 55 to 60 minutes on releases 1.0 and 1.1, which a
# release run of over 10,000 cells leaves out, so they run once per release from this
# configuration with --only drc. Its patience lets each deck part run for hours.
name = "maewo_ocr-fulldrc"
include = ["signoff/maewo_ocr.limits.toml", "signoff/maewo_ocr.common.toml"]
design = "design.json"

[vars]
flow = "build/flow"
level = "maewo_ocr"
patience = 10

[decks]
extra_rules = true

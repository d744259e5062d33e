# Maewo-OCR release 1.1: the kit's full DRC deck on the ECO layout, extra rules included
# The extra rules took 55 minutes on release 1.0 with four deck parts at a time, which a release run
# of over 10,000 cells leaves out, so they run once from this configuration with --only drc. Its
# patience lets each deck part run up to 30 hours.
name = "maewo_ocr-fulldrc"
include = ["signoff/maewo_ocr.limits.toml", "signoff/maewo_ocr.common.toml"]
design = "eco/design.json"
patience = 10

[files]
synth = "build/status_eco/synth/maewo_ocr.v"
def = "build/status_eco/final/maewo_ocr.def"
gds = "build/status_eco/final/maewo_ocr.gds"

[decks]
extra_rules = true

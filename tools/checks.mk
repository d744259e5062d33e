# Simulator commands of the scan shift and reset checks, and their targets

SIM_TOOL ?= poppy
CHECK_THREADS ?= 4
CHECK_SEED ?= 1

# Four-state gate-level runs with the kit's cell models, their specify blocks
# left out. The scripts add a file list, the sources, the top and plusargs.
CHECK_SIM = $(SIM_TOOL) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed $(CHECK_SEED) \
  $(addprefix -D,$(RTL_DEFINES))
CHECK_SIM_TOP = --top

# registers named by scope or module start at random values, all else stays four-state
CHECK_SIM_RANDOM = --two-state=random:$(CHECK_SEED)
CHECK_SIM_RANDOM_SCOPE = --two-state-scope
CHECK_SIM_RANDOM_MODULE = --two-state-module

# each level's runs in a folder of their own
CHECK_BUILD ?= $(abspath build/testsim$(LEVEL:maewo_ocr%=%))

export CHECK_SIM CHECK_SIM_TOP CHECK_SIM_RANDOM CHECK_SIM_RANDOM_SCOPE CHECK_SIM_RANDOM_MODULE CHECK_BUILD

# Netlists under check come from the latest layout stage that has one. The
# chains are stitched in placement, and the scripts trace each later netlist
# against that stage's report.
CHECK_STAGES := place route eco final
CHECK_STAGE ?= $(or $(lastword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(BUILD)/$(stage)/$(TOP).v),$(stage)))),place)
SCAN_NETLIST ?= $(BUILD)/$(CHECK_STAGE)/$(TOP).v
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.rpt
XCHECK_NETLIST ?= $(SCAN_NETLIST)

scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS)

# The bad-input targets pass only when the check rejects a broken netlist.
scan-shift-bad-input:
	scripts/scan_shift.sh --bad-input $(SCAN_NETLIST) $(SCAN_CHAINS)

xcheck:
	scripts/xcheck.sh $(XCHECK_NETLIST)

# the RTL run watches the registers that the netlist gives a reset
xcheck-rtl:
	RTL_FILES="$(RTL_FILES)" scripts/xcheck.sh --rtl $(XCHECK_NETLIST)

xcheck-bad-input:
	scripts/xcheck.sh --bad-input $(XCHECK_NETLIST)

.PHONY: scan-shift scan-shift-bad-input xcheck xcheck-rtl xcheck-bad-input

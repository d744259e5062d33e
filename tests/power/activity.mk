# Activity of the workload run for the power plan

# The probe joins the bench build of tools/sim.mk with the same sources, models and flags, and
# is compiled as set out below.
ACTIVITY_BUILD ?= build/activity
ACTIVITY_PROBE := tests/power/activity_probe.sv
ACTIVITY_LOG ?= $(ACTIVITY_BUILD)/workload.log
ACTIVITY_ARGS ?=
ACTIVITY_JOBS ?= 4

# The bench's main process becomes one C++ function of about 186,000 lines, which no output
# split can divide and which the compiler optimizes for some 20 minutes. The fast code is
# therefore compiled without optimization (one minute for that function), and the workload run
# takes about 8 s instead of 1.5 s. The rest is split into small files and compiled in parallel.
# Verilator keeps the first -j for the build, so the job count is given as --build-jobs.
ACTIVITY_VERILATOR_FLAGS := $(BENCH_VERILATOR_FLAGS) --output-split 20000 --output-split-cfuncs 20000 \
  --build-jobs $(ACTIVITY_JOBS) -MAKEFLAGS OPT_FAST=-O0

$(ACTIVITY_BUILD)/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_FILES) $(ACTIVITY_PROBE) tests/power/activity.mk
	@mkdir -p $(@D)
	$(VERILATOR) $(ACTIVITY_VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(@D) \
	  $(BENCH_RTL) $(BENCH_KIT_MODELS) $(BENCH_FILES) $(ACTIVITY_PROBE) > $(@D)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(@D)/build.log; exit 1; }

# A run counts when the bench passes as in make bench and the probe's last line is ACTIVITY PASS.
activity_verdict = bench=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ACTIVITY ' $(1) | tail -n 1); \
  verdict=$$(grep '^ACTIVITY ' $(1) | tail -n 1); \
  echo "exit $(2), bench: $$bench, probe: $${verdict:-no report}"; \
  [ $(2) = 0 ] && [ "$$bench" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Warning' $(1) \
    && echo "$$verdict" | grep -q '^ACTIVITY PASS '

activity: $(ACTIVITY_BUILD)/V$(BENCH_TOP)
	@timeout 600 $< +test=workload +period_ns=$(BENCH_PERIOD_NS) $(ACTIVITY_ARGS) > $(ACTIVITY_LOG) 2>&1; status=$$?; \
	grep '^ACTIVITY ' $(ACTIVITY_LOG); \
	$(call activity_verdict,$(ACTIVITY_LOG),$$status)

# The probe must fail on a window that holds no block.
activity-bad-input: $(ACTIVITY_BUILD)/V$(BENCH_TOP)
	@log=$(ACTIVITY_BUILD)/empty_window.log; \
	timeout 600 $< +test=workload +period_ns=$(BENCH_PERIOD_NS) +activity_from_block=100000 > $$log 2>&1; status=$$?; \
	if $(call activity_verdict,$$log,$$status); then echo "an empty window passed"; exit 1; fi; \
	grep -q '^ACTIVITY FAIL window empty' $$log || { echo "no empty-window failure reported"; exit 1; }; \
	echo "empty window: the probe fails as it must"

.PHONY: activity activity-bad-input

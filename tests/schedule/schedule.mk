# Schedule check: SRAM port enables and clock gate openings of the workload run, block by block

SCHEDULE_BUILD ?= build/schedule
SCHEDULE_PROBE := tests/schedule/schedule_probe.sv
SCHEDULE_RTL ?= $(BENCH_RTL)
SCHEDULE_JOBS ?= 4
SCHEDULE_RUNS ?= workload

# The bench's main process is one C++ function that the compiler takes some 20 minutes to
# optimize, so the fast code is compiled without optimization, as for the activity probe
# (a workload run of about 8 s). Verilator keeps the first -j, so the job count is --build-jobs.
SCHEDULE_VERILATOR_FLAGS := $(BENCH_VERILATOR_FLAGS) --output-split 20000 --output-split-cfuncs 20000 \
  --build-jobs $(SCHEDULE_JOBS) -MAKEFLAGS OPT_FAST=-O0

# build folder, RTL files, added flags
schedule_build = mkdir -p $(1) && $(VERILATOR) $(SCHEDULE_VERILATOR_FLAGS) $(3) --top-module $(BENCH_TOP) -Mdir $(1) \
  $(2) $(BENCH_KIT_MODELS) $(BENCH_FILES) $(SCHEDULE_PROBE) > $(1)/build.log 2>&1 \
  || { grep -m 5 '%Error' $(1)/build.log; exit 1; }

$(SCHEDULE_BUILD)/bench/V$(BENCH_TOP): $(SCHEDULE_RTL) $(BENCH_FILES) $(SCHEDULE_PROBE) tests/schedule/schedule.mk
	$(call schedule_build,$(@D),$(SCHEDULE_RTL))

# A run counts when the bench passes as in make bench and the probe's last line is SCHEDULE PASS.
schedule_verdict = bench=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^SCHEDULE ' $(1) | tail -n 1); \
  verdict=$$(grep '^SCHEDULE ' $(1) | tail -n 1); \
  echo "$(3): exit $(2), bench: $$bench, probe: $${verdict:-no report}"; \
  [ $(2) = 0 ] && [ "$$bench" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Warning' $(1) \
    && echo "$$verdict" | grep -q '^SCHEDULE PASS '

schedule: $(SCHEDULE_BUILD)/bench/V$(BENCH_TOP)
	@failed=0; for run in $(SCHEDULE_RUNS); do \
	  log=$(SCHEDULE_BUILD)/bench/$$run.log; \
	  timeout 600 $< +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  grep -e '^SCHEDULE deviation' -e '^SCHEDULE FAIL' $$log | head -n 20; \
	  $(call schedule_verdict,$$log,$$status,$$run) || failed=1; \
	done; exit $$failed

# Faults that change no output, each a sed script on one RTL file. The probe must report the
# deviation that the script names in its "# deviation:" line, and the run must not pass. The RTL's
# own simulation checks are left out of these builds, as the sign-off's mutant runs leave them
# out, because one of them stops the run on the canceller fault before the probe reports.
SCHEDULE_CASES := history_gate_open:framer delay64_read_window:fft_delay_sram canceller_drain:canceller \
  shadow_gate_open:spi_regs out_write_reset:framer collar_gate_open:mbist_collar

schedule_case_name = $(word 1,$(subst :, ,$(1)))
schedule_case_file = $(word 2,$(subst :, ,$(1)))

define schedule_case_rules
$(SCHEDULE_BUILD)/$(call schedule_case_name,$(1))/rtl/done: tests/cases/schedule_$(call schedule_case_name,$(1)).sed $(BENCH_RTL)
	@rm -rf $$(@D) && mkdir -p $$(@D)
	cp $(BENCH_RTL) $$(@D)/
	sed -i -f $$< $$(@D)/$(call schedule_case_file,$(1)).sv
	@if cmp -s rtl/$(call schedule_case_file,$(1)).sv $$(@D)/$(call schedule_case_file,$(1)).sv; then \
	  echo "tests/cases/schedule_$(call schedule_case_name,$(1)).sed changed nothing"; exit 1; fi
	@touch $$@

$(SCHEDULE_BUILD)/$(call schedule_case_name,$(1))/verdict: $(SCHEDULE_BUILD)/$(call schedule_case_name,$(1))/rtl/done $(BENCH_FILES) $(SCHEDULE_PROBE) tests/schedule/schedule.mk
	$$(call schedule_build,$(SCHEDULE_BUILD)/$(call schedule_case_name,$(1))/bench,$$(addprefix $(SCHEDULE_BUILD)/$(call schedule_case_name,$(1))/rtl/,$$(notdir $(BENCH_RTL))),-DSYNTHESIS)
	@log=$(SCHEDULE_BUILD)/$(call schedule_case_name,$(1))/workload.log; \
	timeout 600 $(SCHEDULE_BUILD)/$(call schedule_case_name,$(1))/bench/V$(BENCH_TOP) +test=workload \
	  +period_ns=$(BENCH_PERIOD_NS) > $$$$log 2>&1; status=$$$$?; \
	deviation=$$$$(sed -n 's/^# deviation: //p' tests/cases/schedule_$(call schedule_case_name,$(1)).sed); \
	if $$(call schedule_verdict,$$$$log,$$$$status,$(call schedule_case_name,$(1))); then \
	  echo "$(call schedule_case_name,$(1)): the schedule check passed on a fault"; exit 1; fi; \
	grep -q "^SCHEDULE deviation $$$$deviation" $$$$log \
	  || { echo "$(call schedule_case_name,$(1)): no deviation of $$$$deviation reported"; exit 1; }; \
	grep -m 1 "^SCHEDULE deviation $$$$deviation" $$$$log; \
	echo "$(call schedule_case_name,$(1)): the schedule check fails as it must" > $$@; cat $$@
endef

$(foreach case,$(SCHEDULE_CASES),$(eval $(call schedule_case_rules,$(case))))

schedule-bad-input: $(foreach case,$(SCHEDULE_CASES),$(SCHEDULE_BUILD)/$(call schedule_case_name,$(case))/verdict)

.PHONY: schedule schedule-bad-input

# APPLIED_BLOCK past block 8,192, with the bench binary of make bench. The run simulates about
# 6.9 million core cycles, too long for the twelve runs of the sign-off.
high-block-number: $(BENCH_BUILD)/verilator/V$(BENCH_TOP)
	@log=$(BENCH_BUILD)/verilator/high_block_number.log; start=$$(date +%s.%N); \
	timeout 900 $< +test=high_block_number +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	grep '^high block number' $$log; \
	if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Warning' $$log; then \
	  echo "high_block_number: pass, $$seconds s"; \
	else echo "high_block_number: FAIL, exit $$status, $$seconds s, $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '%Warning' $$log)"; exit 1; fi

.PHONY: high-block-number

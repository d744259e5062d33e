# Simulator commands of the testbench runs and of the reference model check

VERILATOR ?= verilator
BENCH_SIM ?= poppy
BENCH_SEED ?= 1
BENCH_BUILD ?= build/bench$(LEVEL:maewo_ocr%=%)
BENCH_TOP := maewo_ocr_tb
BENCH_FILES := tb/ocr_tb_pkg.sv tb/model/ocr_model_pkg.sv tb/maewo_ocr_tb.sv
BENCH_RUNS := workload fast_rate bypass max_delay commit_sweep reset_rst_n reset_dp reset_rx spi quiet_to_full phase_sweep saturation
BENCH_PERIOD_NS := 8.695
BENCH_DEFINES := $(addprefix -D,$(RTL_DEFINES))
BENCH_RTL ?= rtl/ocr_pkg.sv $(filter-out rtl/ocr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# kit models: cells, pads and the three SRAM macros with their cores
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_KIT_MODELS := $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Verilator: the pad models drive their pad pin as inout, which Verilator reports as
# an assignment to an input port of the top; the warning is waived for them. The testbench's
# tasks become one C++ file of about 27 MB, which the compiler takes over 40 minutes to build at
# Verilator's default -Os and about 2 minutes at -O0, so the bench is built unoptimized.
BENCH_VERILATOR_FLAGS := --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ASSIGNIN \
  -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0'

$(BENCH_BUILD)/verilator/V$(BENCH_TOP): $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) $(BENCH_DEFINES) --top-module $(BENCH_TOP) -Mdir $(@D) \
	  $(BENCH_RTL) $(BENCH_KIT_MODELS) $(BENCH_FILES) > $(@D)/build.log 2>&1 || { grep -m 5 '%Error' $(@D)/build.log; exit 1; }

# every run, judged by its exit status, its error lines and its last line before Verilator's closing report
bench: $(BENCH_BUILD)/verilator/V$(BENCH_TOP)
	@failed=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  timeout 120 $< +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/verilator/$$run.log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_BUILD)/verilator/$$run.log | tail -n 1); \
	  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Warning' $(BENCH_BUILD)/verilator/$$run.log; then echo "$$run: pass, $$seconds s"; \
	  else echo "$$run: FAIL, exit $$status, $$seconds s, $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '%Warning' $(BENCH_BUILD)/verilator/$$run.log)"; failed=1; fi; \
	  grep '^FIGURE' $(BENCH_BUILD)/verilator/$$run.log | sed "s/^/  /"; \
	done; exit $$failed

# Cancellation of a weak echo. Its 500 blocks take too long for the budget of the sign-off runs, so
# it runs here, once for each echo lag in samples, side by side, and each run is judged as in bench.
ECHO_LAGS ?= 20 50 80
echo-cancel: $(BENCH_BUILD)/verilator/V$(BENCH_TOP)
	@for lag in $(ECHO_LAGS); do \
	  ( start=$$(date +%s.%N); log=$(BENCH_BUILD)/verilator/echo_step128_$$lag.log; \
	    timeout 600 $< +test=echo_step128 +echo_lag=$$lag +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	    echo "$$? $$(echo "$$(date +%s.%N) - $$start" | bc)" > $$log.status ) & \
	done; wait; \
	failed=0; for lag in $(ECHO_LAGS); do \
	  log=$(BENCH_BUILD)/verilator/echo_step128_$$lag.log; read status seconds < $$log.status; \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Warning' $$log; then echo "echo_step128 lag $$lag: pass, $$seconds s"; \
	  else echo "echo_step128 lag $$lag: FAIL, exit $$status, $$seconds s, $$(grep -m 1 -e 'BENCH FAIL' -e '%Error' -e '%Warning' $$log)"; failed=1; fi; \
	  grep '^FIGURE' $$log | sed "s/^/  /"; \
	done; exit $$failed

# The team's simulator is four-state, and every register starts unknown except the DAC launch
# registers (module ddr_out). They have no reset, so they start at random two-state values as in
# silicon, the exception listed in the Maewo-OCR specification, section Limitations. The fast
# form of that two-state part halves the run time and gave the same results as the plain one.
BENCH_SIM_PACE ?= --two-state-fast
bench-sim: $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)/sim
	@printf '%s\n' $(abspath $(BENCH_RTL) $(BENCH_FILES)) $(BENCH_KIT_MODELS) > $(BENCH_BUILD)/sim/files.f
	@failed=0; for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  timeout 300 $(BENCH_SIM) sim -f $(BENCH_BUILD)/sim/files.f -DFUNCTIONAL $(BENCH_DEFINES) --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	    --two-state=random:$(BENCH_SEED) --two-state-module ddr_out $(BENCH_SIM_PACE) --cache $(abspath $(BENCH_BUILD)/sim/cache) \
	    +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/sim/$$run.log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^FIGURE ' $(BENCH_BUILD)/sim/$$run.log | tail -n 1); \
	  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '^ERROR' $(BENCH_BUILD)/sim/$$run.log; then \
	    echo "$$run: pass, $$seconds s"; \
	  else echo "$$run: FAIL, exit $$status, $$seconds s, $$(grep -m 1 -e 'BENCH FAIL' -e '^ERROR' $(BENCH_BUILD)/sim/$$run.log)"; failed=1; fi; \
	  grep '^FIGURE' $(BENCH_BUILD)/sim/$$run.log | sed "s/^/  /"; \
	done; exit $$failed

# reference model alone: transforms against a DFT, bypass, learning of a feedback path, and the
# saturation levels of the forward transform
model-check:
	@mkdir -p $(BENCH_BUILD)/model
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $(BENCH_DEFINES) --top-module ocr_model_check \
	  -Mdir $(BENCH_BUILD)/model rtl/ocr_pkg.sv tb/ocr_tb_pkg.sv tb/model/ocr_model_pkg.sv tb/model/ocr_model_check.sv \
	  > $(BENCH_BUILD)/model/build.log 2>&1 || { grep -m 5 '%Error' $(BENCH_BUILD)/model/build.log; exit 1; }
	$(BENCH_BUILD)/model/Vocr_model_check | tee $(BENCH_BUILD)/model/run.log | grep -v '^-'
	@! grep -q 'MODEL FAIL' $(BENCH_BUILD)/model/run.log && grep -q '^MODEL PASS' $(BENCH_BUILD)/model/run.log

# The level checks of the model must fail on levels stated 3 dB off, in either direction
MODEL_BAD_LEVELS := $(foreach side,high low,tests/cases/signal_levels_3db_$(side)$(LEVEL:maewo_ocr%=%).args)
model-check-bad-input: model-check
	@for case in $(MODEL_BAD_LEVELS); do \
	  log=$(BENCH_BUILD)/model/$$(basename $$case .args).log; \
	  $(BENCH_BUILD)/model/Vocr_model_check $$(grep -v '^#' $$case) > $$log 2>&1; \
	  for level in noise carrier; do \
	    grep -q "^MODEL FAIL: .*$$level" $$log || { echo "$$case: the $$level level check passed"; exit 1; }; \
	  done; \
	  echo "$$case: both level checks fail"; \
	done

.PHONY: bench bench-sim echo-cancel model-check model-check-bad-input

# Maewo-OCR build

# Level: maewo_ocr, or maewo_ocr14 with 14-bit transform rails. Both build from the same sources,
# with the defines of the level's design description.
LEVEL ?= maewo_ocr
TOP := $(LEVEL)
DESIGN_FILE := $(if $(filter maewo_ocr,$(LEVEL)),design.json,designs/$(LEVEL).json)
ifeq ($(wildcard $(DESIGN_FILE)),)
$(error no design description $(DESIGN_FILE) for level $(LEVEL))
endif
RTL_DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(f"{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(DESIGN_FILE))
THREADS ?= 6

# The layout repeats exactly only at a fixed thread count. Synthesis and every layout stage run at
# the count that built the latest release, whatever THREADS asks for the checks, so that any
# target rebuilds the released layout.
LAYOUT_THREADS := 6
BUILD ?= build/flow$(LEVEL:maewo_ocr%=%)

RTL_FILES ?= rtl/ocr_pkg.sv $(filter-out rtl/ocr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC ?= constraints/func.sdc

include tools/flow.mk

# kit views
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
PAD_LEF := $(KIT)/sg13g2_io/lef/sg13g2_io.lef
BONDPAD_LEF := $(PLATFORM_DIR)/lef/bondpad_70x70.lef
SRAM_LEFS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
LIB_SLOW_CELLS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_SLOW_PADS := $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
LIB_SLOW_SRAMS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
LIB_FAST_CELLS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
LIB_FAST_PADS := $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
LIB_FAST_SRAMS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

export TOP RTL_DEFINES THREADS PDK_ROOT FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEF PAD_LEF BONDPAD_LEF SRAM_LEFS
export LIB_SLOW_CELLS LIB_SLOW_PADS LIB_SLOW_SRAMS LIB_FAST_CELLS LIB_FAST_PADS LIB_FAST_SRAMS

# A sign-off run holds a shared lock on the build folder while it reads it, and a stage that would
# be rebuilt needs the lock alone, so that a picture or a check started meanwhile fails instead of
# rebuilding the layout under the running sign-off.
BUILD_LOCK = $(BUILD)/.readers
LAYOUT_GUARD = @mkdir -p $(BUILD) && flock --nonblock --exclusive $(BUILD_LOCK) true \
  || { echo "a sign-off run reads $(BUILD), so no stage is rebuilt under it"; exit 1; }

# Each stage has a key, the hash of its scripts, settings and the key of the stage before.
# A key file is rewritten only when its content changes, so make restarts from the first
# stage whose inputs changed, whatever the file dates say. The key before is brought up to
# date first, so that one run settles every key.
define stage_key
$(BUILD)/$(1).key: FORCE $(filter %.key,$(3))
	@mkdir -p $(BUILD)
	@{ echo '$(2)'; sha256sum $(3); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stage $(1) changed"; fi
endef

SYNTH_SETTINGS := $(strip $(TOP) $(RTL_DEFINES) $(SYNTH_DONT_USE) $(RTL_FILES))
$(eval $(call stage_key,synth,$(SYNTH_SETTINGS),$(RTL_FILES) $(SDC) tools/synth.tcl tools/flow.mk))
$(eval $(call stage_key,floorplan,$(LAYOUT_THREADS),$(BUILD)/synth.key $(SDC) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl))
$(eval $(call stage_key,pdn,$(LAYOUT_THREADS),$(BUILD)/floorplan.key flow/setup.tcl flow/pdn.tcl))
$(eval $(call stage_key,place,$(LAYOUT_THREADS),$(BUILD)/pdn.key flow/setup.tcl flow/place.tcl flow/stitch.tcl flow/checks.tcl))
$(eval $(call stage_key,clock,$(LAYOUT_THREADS),$(BUILD)/place.key flow/setup.tcl flow/clock.tcl constraints/shift.sdc))
$(eval $(call stage_key,global_route,$(LAYOUT_THREADS),$(BUILD)/clock.key flow/setup.tcl flow/global_route.tcl))
$(eval $(call stage_key,route,$(LAYOUT_THREADS),$(BUILD)/global_route.key flow/setup.tcl flow/route.tcl))
$(eval $(call stage_key,eco,$(LAYOUT_THREADS),$(BUILD)/route.key flow/setup.tcl flow/eco.tcl constraints/shift.sdc))
$(eval $(call stage_key,final,$(LAYOUT_THREADS),$(BUILD)/eco.key flow/setup.tcl flow/final.tcl flow/openroad_db.tcl flow/gds.py flow/fill.py))

# synthesis
$(BUILD)/synth/done: $(BUILD)/synth.key
	@mkdir -p $(@D)
	@test -f $(SDC) || { echo "missing constraints $(SDC)"; exit 1; }
	$(LAYOUT_GUARD)
	THREADS=$(LAYOUT_THREADS) SYNTH_DIR=$(@D) SYNTH_SDC=$(SDC) RTL_FILES="$(RTL_FILES)" DONT_USE="$(SYNTH_DONT_USE)" \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log
	@$(SYNTH_COUNT) $(@D)/cells.rpt | tee $(@D)/count.rpt
	cp $< $@

# layout stages, each from the database of the stage before
$(BUILD)/floorplan/done: $(BUILD)/floorplan.key $(BUILD)/synth/done
$(BUILD)/pdn/done: $(BUILD)/pdn.key $(BUILD)/floorplan/done
$(BUILD)/place/done: $(BUILD)/place.key $(BUILD)/pdn/done
$(BUILD)/clock/done: $(BUILD)/clock.key $(BUILD)/place/done
$(BUILD)/global_route/done: $(BUILD)/global_route.key $(BUILD)/clock/done
$(BUILD)/route/done: $(BUILD)/route.key $(BUILD)/global_route/done
$(BUILD)/eco/done: $(BUILD)/eco.key $(BUILD)/route/done

$(BUILD)/floorplan/done: export FLOW_INPUT = $(BUILD)/synth/$(TOP).v
$(BUILD)/pdn/done: export FLOW_INPUT = $(BUILD)/floorplan/$(TOP).odb
$(BUILD)/place/done: export FLOW_INPUT = $(BUILD)/pdn/$(TOP).odb
$(BUILD)/clock/done: export FLOW_INPUT = $(BUILD)/place/$(TOP).odb
$(BUILD)/global_route/done: export FLOW_INPUT = $(BUILD)/clock/$(TOP).odb
$(BUILD)/route/done: export FLOW_INPUT = $(BUILD)/global_route/$(TOP).odb
$(BUILD)/eco/done: export FLOW_INPUT = $(BUILD)/route/$(TOP).odb
$(BUILD)/final/done: export FLOW_INPUT = $(BUILD)/eco/$(TOP).odb

$(BUILD)/%/done:
	$(LAYOUT_GUARD)
	@mkdir -p $(@D)
	THREADS=$(LAYOUT_THREADS) FLOW_SDC=$(SDC) FLOW_STAGE=$* FLOW_OUTPUT=$(@D) $(PNR_RUN) flow/$*.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -30 $(@D)/$*.log; exit 1; }
	cp $(BUILD)/$*.key $@

# Final stage: fill cells in the router, then the GDS from the kit's layouts, with the seal ring and
# density fill added to it alone
KLAYOUT ?= klayout
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
CELL_LAYOUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds)
die_size = $$(awk '/^DIEAREA/ { print $$$(1) / 1000; exit }' $(BUILD)/final/$(TOP).def)

$(BUILD)/final/done: $(BUILD)/final.key $(BUILD)/eco/done
	$(LAYOUT_GUARD)
	@mkdir -p $(@D)
	THREADS=$(LAYOUT_THREADS) FLOW_SDC=$(SDC) FLOW_STAGE=final FLOW_OUTPUT=$(@D) $(PNR_RUN) flow/final.tcl > $(@D)/final.log 2>&1 \
	  || { tail -30 $(@D)/final.log; exit 1; }
	STAGE_DIR=$(@D) $(VIEW_RUN) flow/openroad_db.tcl > $(@D)/openroad_db.log 2>&1 \
	  || { tail -20 $(@D)/openroad_db.log; exit 1; }
	$(KLAYOUT) -b -r flow/gds.py -rd design=$(@D)/$(TOP).def -rd output=$(@D)/$(TOP).routed.gds \
	  -rd map=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(TECH_LEF) $(CELL_LEF) $(PAD_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)" \
	  -rd gds="$(CELL_LAYOUTS)" > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) $(KLAYOUT) -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  -rd width=$(call die_size,7) -rd height=$(call die_size,8) \
	  -rd input=$(@D)/$(TOP).routed.gds -rd output=$(@D)/$(TOP).sealed.gds > $(@D)/sealring.log 2>&1 \
	  || { tail -20 $(@D)/sealring.log; exit 1; }
	$(KLAYOUT) -b -r flow/fill.py -rd input=$(@D)/$(TOP).sealed.gds -rd output=$(@D)/$(TOP).gds \
	  -rd threads=$(LAYOUT_THREADS) > $(@D)/fill.log 2>&1 || { tail -20 $(@D)/fill.log; exit 1; }
	cp $(BUILD)/final.key $@

synth: $(BUILD)/synth/done
floorplan: $(BUILD)/floorplan/done
pdn: $(BUILD)/pdn/done
place: $(BUILD)/place/done
clock: $(BUILD)/clock/done
global_route: $(BUILD)/global_route/done
route: $(BUILD)/route/done
eco: $(BUILD)/eco/done
final: $(BUILD)/final/done

# placed design held to the floorplan and scan targets; FLOORPLAN_STAGE=final for the routed layout
FLOORPLAN_STAGE ?= place
check-floorplan: $(BUILD)/$(FLOORPLAN_STAGE)/done
	CHECK_DEF=$(BUILD)/$(FLOORPLAN_STAGE)/$(TOP).def $(VIEW_RUN) scripts/check_floorplan.tcl

# the placed netlist, scan chains included, against the RTL; EQUIV_STAGE=final for the layout
EQUIV_STAGE ?= place
equiv: $(BUILD)/$(EQUIV_STAGE)/done
	RTL_FILES="$(RTL_FILES)" $(EQUIV_RUN) $(BUILD)/$(EQUIV_STAGE)/$(TOP).v $(BUILD)/equiv$(if $(filter-out place,$(EQUIV_STAGE)),-$(EQUIV_STAGE))

# The check must fail on a placed design with one macro turned away from its logic, on one whose
# core is a row short of the level's outline, on maewo_ocr14 without its channel at power_ram, and
# on a routed layout with signal wires on TopMetal1. Each case names the finding that it must give.
FLOORPLAN_BAD_INPUTS := floorplan_flipped_macro:power_ram floorplan_short_core$(LEVEL:maewo_ocr%=%):rows \
  $(if $(filter maewo_ocr14,$(LEVEL)),floorplan_no_power_channel14:channel) \
  $(if $(filter-out place,$(FLOORPLAN_STAGE)),floorplan_wire_on_topmetal:TopMetal1)
check-floorplan-bad-input: $(BUILD)/$(FLOORPLAN_STAGE)/done
	@mkdir -p $(BUILD)/bad_input
	@for case in $(FLOORPLAN_BAD_INPUTS); do \
	  name=$${case%%:*}; finding=$${case#*:}; def=$(BUILD)/bad_input/$$name.def; \
	  test -f tests/cases/$$name.sed || { echo "no bad input tests/cases/$$name.sed"; exit 1; }; \
	  sed -f tests/cases/$$name.sed $(BUILD)/$(FLOORPLAN_STAGE)/$(TOP).def > $$def; \
	  if cmp -s $(BUILD)/$(FLOORPLAN_STAGE)/$(TOP).def $$def; then echo "$$name: bad input unchanged"; exit 1; fi; \
	  if CHECK_DEF=$$def $(VIEW_RUN) scripts/check_floorplan.tcl > $(BUILD)/bad_input/$$name.log 2>&1; then \
	    echo "$$name: check_floorplan passed it"; exit 1; fi; \
	  grep '^FAIL' $(BUILD)/bad_input/$$name.log | sed "s/^/$$name: /"; \
	  grep -q "^FAIL .*$$finding" $(BUILD)/bad_input/$$name.log || { echo "$$name: no finding on $$finding"; exit 1; }; \
	done

ci-flow: place check-floorplan check-floorplan-bad-input equiv

PICTURE_STAGE ?= place
pictures: $(BUILD)/$(PICTURE_STAGE)/done
	PICTURE_DIR=$(BUILD)/$(PICTURE_STAGE) $(VIEW_RUN) flow/picture.tcl > $(BUILD)/$(PICTURE_STAGE)/picture.log 2>&1

# OpenROAD database of a stage for sign-off, which can't read the router's own
DB_STAGE ?= place
$(BUILD)/%/$(TOP).openroad.odb: $(BUILD)/%/done
	STAGE_DIR=$(BUILD)/$* $(VIEW_RUN) flow/openroad_db.tcl > $(BUILD)/$*/openroad_db.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/openroad_db.log; exit 1; }

openroad-db: $(BUILD)/$(DB_STAGE)/$(TOP).openroad.odb

# hand-off views, lane table and clock report
include flow/handoff.mk

# Sign-off of the whole chip from this checkout: every stage to the GDS, the sign-off command with
# every check, then the project's own checks of the routed layout. Each runs even if one before
# it fails, and the target fails if any did.
# SIGNOFF_ARGS=--record renews runs/signoff.csv. The checks go through SUBMAKE, not MAKE itself, so
# that make -n prints this recipe rather than running it.
SUBMAKE = $(MAKE) --no-print-directory
SIGNOFF_OUT ?= build/signoff-full$(LEVEL:maewo_ocr%=%)
SIGNOFF_ARGS ?=

# The project's checks of the routed layout, each followed by its run on a bad input, which must fail
SIGNOFF_OWN_CHECKS := scan-shift xcheck lane-table clock-report check-floorplan \
  scan-shift-bad-input xcheck-bad-input lane-table-bad-input clock-report-bad-input check-floorplan-bad-input
signoff: $(BUILD)/final/done $(HANDOFF)/done
	@status=0; \
	flock --shared $(BUILD_LOCK) $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(SUBMAKE) $$check CHECK_STAGE=final TIMING_STAGE=final FLOORPLAN_STAGE=final || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

# Release: the same run with the sign-off command's release bars, under which nothing may stay open.
# The command compares a release with runs/signoff.csv and refuses --record there, so the figures
# are renewed by a run of their own on the same layout.
signoff-release:
	$(SUBMAKE) signoff SIGNOFF_ARGS="--release $(SIGNOFF_ARGS)"

# Power of the final layout by cell group and by unit, from the per-instance table of the
# sign-off's power check (POWER_SIGNOFF, the --out folder of that run) and the final netlist
KIT_TYP_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_NETLIST ?= $(BUILD)/final/$(TOP).v
power-by-unit:
	python3 scripts/power_by_unit.py --instances $(POWER_SIGNOFF)/power/instances.tsv --netlist $(POWER_NETLIST) \
	  --liberty $(KIT_TYP_LIBS) --title "power of $(POWER_NETLIST) from $(POWER_SIGNOFF)"

# cells and area of the memory self-test's controller and collars in a netlist of the flow
selftest-size:
	python3 scripts/selftest_size.py --netlist $(POWER_NETLIST) --liberty $(KIT_TYP_LIBS)

# The power table must be refused where an instance is not in the netlist
power-by-unit-bad-input:
	python3 scripts/power_by_unit.py --instances tests/cases/power_small_good.tsv --netlist tests/cases/power_small_netlist.v \
	  --liberty $(KIT_TYP_LIBS) > /dev/null
	@if python3 scripts/power_by_unit.py --instances tests/cases/power_small_unknown_instance.tsv \
	    --netlist tests/cases/power_small_netlist.v --liberty $(KIT_TYP_LIBS); then \
	  echo "power_by_unit passed an instance that is not in the netlist"; exit 1; fi

.PHONY: power-by-unit power-by-unit-bad-input selftest-size

# testbench, simulation checks of the netlist
include tools/sim.mk
# activity probe of the workload run, for the power records
include tests/power/activity.mk
# SRAM accesses and clock gate openings per block against the specification's schedule
include tests/schedule/schedule.mk
include tools/checks.mk

clean-flow:
	rm -rf $(BUILD)

.PHONY: synth floorplan pdn place clock global_route route eco final check-floorplan check-floorplan-bad-input equiv ci-flow pictures openroad-db signoff signoff-release clean-flow FORCE

# CI takes one of the schedule check's six faults, whose builds take some three minutes each;
# make schedule-bad-input runs all six. make high-block-number stays out of CI: its run takes
# 90 s, but the optimized build of the testbench that it needs takes about 20 minutes.
schedule-bad-input-ci:
	$(SUBMAKE) schedule-bad-input SCHEDULE_CASES=delay64_read_window:fft_delay_sram

.PHONY: schedule-bad-input-ci

# Continuous integration of one level: the sign-off command's function checks, the model's level
# checks, the flow through placement with its checks, equivalence, the early sign-off of the placed
# design, and the hand-off check on a bad folder
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_CHECKS ?= lock,design,bench,mutants,coverage

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff-function

ci-early: $(BUILD)/place/done
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff-early

ci-level: ci-flow ci-early model-check model-check-bad-input check-handoff-bad-input ci-function

# Unit benches of the transform engine, the canceller, the core and the periphery
UNIT_BENCHES := periphery/run_unit.sh core/run.sh fft_engine/run.sh canceller/run.sh mbist/run.sh
unit:
	@status=0; for bench in $(UNIT_BENCHES); do \
	  echo "== $$bench"; BUILD_DIR=$(abspath $(BUILD))/unit/$$(dirname $$bench) tests/unit/$$bench || status=1; \
	done; exit $$status

# Wrong expectations of the memory self-test must be caught, with exit 1 and nothing else
mbist-bad-input: unit
	@BUILD_DIR=$(abspath $(BUILD))/unit/mbist tests/unit/mbist/run.sh bad-input; status=$$?; \
	if [ $$status -ne 1 ]; then echo "mbist bad input: exit $$status, expected 1"; exit 1; fi

# Checks that read no level's defines: the unit benches and the schedule check, whose builds are
# those of maewo_ocr, and the power table's bad input
ci-shared: unit mbist-bad-input schedule schedule-bad-input-ci power-by-unit-bad-input

# Continuous integration of every level. The shared checks and each level's checks run as three
# chains side by side, each chain one step at a time with its share of THREADS, and every line is
# marked with its chain. Synthesis and placement keep LAYOUT_THREADS in every chain, so that CI
# places the layout that sign-off builds. With -k every check runs, and CI fails if any failed.
CI_LEVELS := maewo_ocr maewo_ocr14
CI_SHARED_THREADS := 2

# each level's chain takes half of what the shared chain leaves, and at least one thread
CI_LEVEL_THREADS := $(shell threads=$$(( ($(THREADS) - $(CI_SHARED_THREADS)) / 2 )); echo $$(( threads > 0 ? threads : 1 )))
.NOTPARALLEL: ci-level ci-shared

ci_chain = @set -o pipefail; start=$$(date +%s); \
  $(SUBMAKE) -k $(2) 2>&1 | sed -u 's/^/$(1)| /'; status=$$?; \
  echo "$(1)| chain ended after $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

ci-chain-shared:
	$(call ci_chain,shared,ci-shared THREADS=$(CI_SHARED_THREADS) JOBS=$(CI_SHARED_THREADS) SCHEDULE_JOBS=$(CI_SHARED_THREADS))

ci-chain-%:
	$(call ci_chain,$*,ci-level LEVEL=$* THREADS=$(CI_LEVEL_THREADS))

ci:
	$(SUBMAKE) -k -j $(words shared $(CI_LEVELS)) ci-chain-shared $(addprefix ci-chain-,$(CI_LEVELS))

.PHONY: ci ci-level ci-shared ci-function ci-early unit mbist-bad-input

# Earlier releases, rebuilt from their own commits
include flow/releases.mk

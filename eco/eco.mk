# Release 1.1: the status ECO on the final layout of release 1.0
#
# The patches in eco/ are applied to a copy of the RTL, the testbench and the tests. The copy is
# synthesized as release 1.0 was, and the ECO stages work from the final database of 1.0 in
# $(BUILD)/final. Like the stages of 1.0, each has a key of its inputs' content.

ECO_BUILD ?= build/status_eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_PATCHES = $(filter %rtl.patch,$(ECO_PATCHES))
ECO_RTL = $(ECO_SOURCES)/rtl/ocr_pkg.sv $(filter-out %/ocr_pkg.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)))
ECO_CHANGED_REGISTERS := $(foreach bit,6 7 8 9 10,u_spi_regs.read_data[$(bit)])
ECO_LEFS = $(CELL_LEF) $(PAD_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)

define eco_key
$(ECO_BUILD)/$(1).key: FORCE $(filter %.key,$(2))
	@mkdir -p $(ECO_BUILD)
	@{ echo '$(THREADS) $(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "ECO stage $(1) changed"; fi
endef

ECO_SOURCE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/model/*.sv tests/*/*.* tests/unit/*/*.*))
$(eval $(call eco_key,sources,$(ECO_SOURCE_FILES) $(ECO_PATCHES)))
# Synthesis and the layout depend on the RTL and its patch only, so a change of the testbench
# leaves them alone.
$(eval $(call eco_key,synth,$(RTL_FILES) $(ECO_RTL_PATCHES) $(SDC) tools/synth.tcl tools/flow.mk,$(SYNTH_DONT_USE)))
$(eval $(call eco_key,cones,$(ECO_BUILD)/synth.key $(BUILD)/final.key eco/cones.py,$(ECO_CHANGED_REGISTERS)))
$(eval $(call eco_key,patch,$(ECO_BUILD)/cones.key $(BUILD)/final.key flow/setup.tcl eco/patch.tcl))
$(eval $(call eco_key,repair,$(ECO_BUILD)/patch.key flow/setup.tcl eco/repair.tcl constraints/shift.sdc))
$(eval $(call eco_key,final,$(ECO_BUILD)/repair.key flow/setup.tcl eco/final.tcl flow/openroad_db.tcl flow/gds.py flow/fill.py))

# patched copy of the sources
$(ECO_SOURCES)/done: $(ECO_BUILD)/sources.key
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb tests $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cp $< $@

eco-sources: $(ECO_SOURCES)/done

# Testbench runs of the patched design, in Verilator and in the four-state simulator, and the
# unit benches of the patched copy
ECO_BENCH_FILES = $(addprefix $(ECO_SOURCES)/,$(BENCH_FILES))
ECO_BENCH_RUNS := $(BENCH_RUNS) saturation
ECO_BENCH_VARIABLES = BENCH_RTL="$(ECO_RTL)" BENCH_FILES="$(ECO_BENCH_FILES)" BENCH_RUNS="$(ECO_BENCH_RUNS)" \
  BENCH_BUILD=$(ECO_BUILD)/bench

eco-bench: $(ECO_SOURCES)/done
	$(SUBMAKE) bench $(ECO_BENCH_VARIABLES)

eco-bench-sim: $(ECO_SOURCES)/done
	$(SUBMAKE) bench-sim $(ECO_BENCH_VARIABLES)

ECO_UNIT_BENCHES := periphery/run_unit.sh core/run.sh fft_engine/run.sh canceller/run.sh
eco-unit: $(ECO_SOURCES)/done
	@status=0; for bench in $(ECO_UNIT_BENCHES); do \
	  echo "== $$bench"; BUILD_DIR=$(abspath $(ECO_BUILD))/unit/$$(dirname $$bench) $(ECO_SOURCES)/tests/unit/$$bench || status=1; \
	done; exit $$status

# Synthesis of the patched RTL, with the settings of release 1.0. It patches a copy of the RTL of
# its own, so that an edit of the testbench patch leaves it and the layout alone.
$(ECO_BUILD)/synth/done: $(ECO_BUILD)/synth.key
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	for patch in $(ECO_RTL_PATCHES); do patch -d $(@D) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	SYNTH_DIR=$(@D) SYNTH_SDC=$(SDC) DONT_USE="$(SYNTH_DONT_USE)" \
	  RTL_FILES="$(@D)/rtl/ocr_pkg.sv $$(ls $(@D)/rtl/*.sv | grep -v '/ocr_pkg.sv$$' | sort | tr '\n' ' ')" \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_COUNT) $(@D)/cells.rpt | tee $(@D)/count.rpt
	cp $(ECO_BUILD)/synth.key $@

# new and changed cones against the synthesized netlist of release 1.0
$(ECO_BUILD)/cones/done: $(ECO_BUILD)/cones.key $(ECO_BUILD)/synth/done $(BUILD)/synth/done $(BUILD)/final/done
	@mkdir -p $(@D)
	python3 eco/cones.py --new $(ECO_BUILD)/synth/$(TOP).v --old $(BUILD)/synth/$(TOP).v \
	  --changed $(ECO_CHANGED_REGISTERS) --lef $(ECO_LEFS) --liberty $(LIB_SLOW_CELLS) --final $(BUILD)/final/$(TOP).v --output $(@D)/cones.tcl | tee $(@D)/cones.log
	cp $(ECO_BUILD)/cones.key $@

# layout stages
eco_run = FLOW_SDC=$(SDC) FLOW_STAGE=final FLOW_INPUT=$(2) FLOW_OUTPUT=$(ECO_BUILD)/$(1) \
  ECO_CONES=$(ECO_BUILD)/cones/cones.tcl ECO_FILLERS=$(ECO_BUILD)/patch/fillers.txt ECO_RELEASED=$(ECO_BUILD)/patch/released.txt ECO_CHAINS=$(BUILD)/place/scan_chains.rpt \
  $(PNR_RUN) eco/$(1).tcl > $(ECO_BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(ECO_BUILD)/$(1)/$(1).log; exit 1; }

$(ECO_BUILD)/patch/done: $(ECO_BUILD)/patch.key $(ECO_BUILD)/cones/done $(BUILD)/final/done
	@mkdir -p $(@D)
	$(call eco_run,patch,$(BUILD)/final/$(TOP).odb)
	cp $(ECO_BUILD)/patch.key $@

$(ECO_BUILD)/repair/done: $(ECO_BUILD)/repair.key $(ECO_BUILD)/patch/done
	@mkdir -p $(@D)
	$(call eco_run,repair,$(ECO_BUILD)/patch/$(TOP).odb)
	cp $(ECO_BUILD)/repair.key $@

# Fillers, the layout files and the GDS, with its seal ring and density fill, as in release 1.0
ECO_FINAL := $(ECO_BUILD)/final
$(ECO_FINAL)/done: $(ECO_BUILD)/final.key $(ECO_BUILD)/repair/done
	@mkdir -p $(@D)
	$(call eco_run,final,$(ECO_BUILD)/repair/$(TOP).odb)
	STAGE_DIR=$(@D) $(VIEW_RUN) flow/openroad_db.tcl > $(@D)/openroad_db.log 2>&1 \
	  || { tail -20 $(@D)/openroad_db.log; exit 1; }
	$(KLAYOUT) -b -r flow/gds.py -rd design=$(@D)/$(TOP).def -rd output=$(@D)/$(TOP).routed.gds \
	  -rd map=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(TECH_LEF) $(CELL_LEF) $(PAD_LEF) $(BONDPAD_LEF) $(SRAM_LEFS)" \
	  -rd gds="$(CELL_LAYOUTS)" > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) $(KLAYOUT) -n sg13g2 -zz -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	  -rd width=$(call eco_die_size,7) -rd height=$(call eco_die_size,8) \
	  -rd input=$(@D)/$(TOP).routed.gds -rd output=$(@D)/$(TOP).sealed.gds > $(@D)/sealring.log 2>&1 \
	  || { tail -20 $(@D)/sealring.log; exit 1; }
	$(KLAYOUT) -b -r flow/fill.py -rd input=$(@D)/$(TOP).sealed.gds -rd output=$(@D)/$(TOP).gds \
	  -rd threads=$(THREADS) > $(@D)/fill.log 2>&1 || { tail -20 $(@D)/fill.log; exit 1; }
	cp $(ECO_BUILD)/final.key $@
eco_die_size = $$(awk '/^DIEAREA/ { print $$$(1) / 1000; exit }' $(ECO_FINAL)/$(TOP).def)

# Hand-off views and the project's own checks of the ECO layout, through the targets of release
# 1.0 pointed at the ECO's folder. The final stage is not remade there, and the chain report is
# the ECO's, with the new registers in their chains.
ECO_LAYOUT_SOURCES := $(LAYOUT_SOURCES) eco/rtl.patch eco/cones.py eco/patch.tcl eco/repair.tcl eco/final.tcl eco/eco.mk
ECO_TARGET_VARIABLES = BUILD=$(ECO_BUILD) SCAN_CHAINS=$(ECO_BUILD)/patch/scan_chains.rpt \
  LAYOUT_SOURCES="$(ECO_LAYOUT_SOURCES)" -o $(ECO_FINAL)/done
ECO_HANDOFF_DOCS := $(foreach view,$(HANDOFF_DOCS),doc/$(basename $(view))_1_1.txt)

eco-handoff: $(ECO_FINAL)/done
	$(SUBMAKE) handoff $(ECO_TARGET_VARIABLES)

eco-handoff-docs: eco-handoff
	for view in $(HANDOFF_DOCS); do cp $(ECO_BUILD)/handoff/$$view doc/$${view%.txt}_1_1.txt; done

# Sign-off of release 1.1: the sign-off command on the ECO's configuration, then the scan shift,
# reset, lane and clock scripts on the ECO layout
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff-eco
eco-signoff: eco-handoff
	@status=0; \
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(SUBMAKE) $$check CHECK_STAGE=final TIMING_STAGE=final $(ECO_TARGET_VARIABLES) || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

eco-signoff-release:
	$(SUBMAKE) eco-signoff SIGNOFF_ARGS="--release $(SIGNOFF_ARGS)"

eco-patch: $(ECO_BUILD)/patch/done
eco-repair: $(ECO_BUILD)/repair/done
eco-final: $(ECO_FINAL)/done

.PHONY: eco-sources eco-bench eco-bench-sim eco-unit eco-patch eco-repair eco-final eco-handoff eco-handoff-docs eco-signoff eco-signoff-release

# The frozen table of the ECO's sign-off lists the gates that the patch removed and the new
# registers, by name.
eco-frozen-table: $(ECO_BUILD)/patch/done
	python3 eco/frozen_table.py --removed $(ECO_BUILD)/patch/removed.txt --cones $(ECO_BUILD)/cones/cones.tcl \
	  --output signoff/$(TOP)_eco.frozen.toml

.PHONY: eco-frozen-table

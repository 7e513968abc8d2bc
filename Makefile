# Arborvitae-KF build

BUILD := build
THREADS := 8
PLATFORM := /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
PYTHON := python3

include tools/tools.mk

ENGINE := kf_engine
TOP := kf_top

# Sources of each level
SOURCES_kf_engine ?= rtl/kf_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
SOURCES_kf_top ?= rtl/kf_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  $(sort $(wildcard rtl/engine/*.sv))
BLACKBOXES_kf_engine :=
BLACKBOXES_kf_top := kf_engine
MACRO_LIBS_kf_engine := $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
MACRO_LIBS_kf_top := $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram7_128x64.lib
STD_LIBS := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_*VT_SS_*.lib*))

# Outline in um as "width height", once frozen; empty derives it from the netlist
OUTLINE :=

# Synthesis settings
EFFORT := 2
LEAK_PRICE := 0.15
DONT_USE :=

# The top is placed with the engine's abstract
ENGINE_VIEWS := $(BUILD)/$(ENGINE)/abstract.lef $(BUILD)/$(ENGINE)/abstract.lib
FLOORPLAN_EXTRA_kf_engine :=
FLOORPLAN_EXTRA_kf_top := $(ENGINE_VIEWS)

.PHONY: FORCE all ci-flow check-flow
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

all: ci-flow

# Hash the inputs of a stage, and touch the hash only when their content changes
define content_hash
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Run one stage with its time and peak memory
define run_stage
	@mkdir -p $(BUILD)/$*/logs
	@echo "running $(1) of $*"
	@KF_LEVEL=$* KF_BUILD=$(BUILD)/$* KF_PLATFORM=$(PLATFORM) KF_THREADS=$(THREADS) KF_OUTLINE="$(OUTLINE)" \
	  /usr/bin/time -f "$(1) %e s %M KB" -o $(BUILD)/$*/logs/$(1).time \
	  $(LAYOUT) flow/$(1).tcl > $(BUILD)/$*/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$*/logs/$(1).log; echo "FAIL: $(1) of $*"; exit 1; }
	@cat $(BUILD)/$*/logs/$(1).time
endef

FLOW_COMMON = flow/common.tcl flow/dont_use.tcl flow/$*/settings.tcl constraints/$*.func.sdc

# Synthesis
$(BUILD)/%/hash/synth.md5: $$(SOURCES_$$*) constraints/$$*.func.sdc tools/synth.tcl tools/tools.mk flow/dont_use.tcl FORCE
	$(content_hash)

$(BUILD)/%/synth.v: $(BUILD)/%/hash/synth.md5 scripts/cell_report.py
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	@echo "running synthesis of $*"
	@KF_TOP=$* KF_OUT=$(BUILD)/$*/synth KF_LIB_DIR=$(LIB_DIR) KF_THREADS=$(THREADS) \
	  KF_MACRO_LIBS="$(MACRO_LIBS_$*)" KF_BLACKBOXES="$(BLACKBOXES_$*)" KF_SOURCES="$(SOURCES_$*)" \
	  KF_SDC=constraints/$*.func.sdc KF_EFFORT=$(EFFORT) KF_LEAK_PRICE=$(LEAK_PRICE) KF_DONT_USE="$(DONT_USE)" \
	  /usr/bin/time -f "synth %e s %M KB" -o $(BUILD)/$*/logs/synth.time \
	  $(SYNTHESIZE) > $(BUILD)/$*/logs/synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$*/logs/synth.log; echo "FAIL: synthesis of $*"; exit 1; }
	@cat $(BUILD)/$*/logs/synth.time
	@cp $(BUILD)/$*/synth/synth.v $(BUILD)/$*/synth.v.new
	@cp $(BUILD)/$*/synth/reports/* $(BUILD)/$*/reports/
	$(PYTHON) scripts/cell_report.py $(BUILD)/$*/synth.v.new --top $* \
	  --liberty $(STD_LIBS) $(MACRO_LIBS_$*) --output $(BUILD)/$*/reports/synth_families.rpt
	@mv $(BUILD)/$*/synth.v.new $@

# Layout stages
$(BUILD)/%/hash/1_floorplan.md5: $(BUILD)/%/synth.v flow/floorplan.tcl $$(FLOORPLAN_EXTRA_$$*) $$(FLOW_COMMON) FORCE
	$(content_hash)
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/hash/1_floorplan.md5
	$(call run_stage,floorplan)

$(BUILD)/%/hash/2_macros.md5: $(BUILD)/%/1_floorplan.odb flow/macros_pins.tcl flow/%/macros_pins.tcl $$(FLOW_COMMON) FORCE
	$(content_hash)
$(BUILD)/%/2_macros.odb: $(BUILD)/%/hash/2_macros.md5
	$(call run_stage,macros_pins)

$(BUILD)/%/hash/3_pdn.md5: $(BUILD)/%/2_macros.odb flow/pdn.tcl flow/%/grid.tcl $$(FLOW_COMMON) FORCE
	$(content_hash)
$(BUILD)/%/3_pdn.odb: $(BUILD)/%/hash/3_pdn.md5
	$(call run_stage,pdn)

$(BUILD)/%/hash/4_taps.md5: $(BUILD)/%/3_pdn.odb flow/taps.tcl $$(FLOW_COMMON) FORCE
	$(content_hash)
$(BUILD)/%/4_taps.odb: $(BUILD)/%/hash/4_taps.md5
	$(call run_stage,taps)

$(BUILD)/%/hash/5_scan.md5: $(BUILD)/%/4_taps.odb flow/scan_swap.tcl $$(FLOW_COMMON) FORCE
	$(content_hash)
$(BUILD)/%/5_scan.odb: $(BUILD)/%/hash/5_scan.md5
	$(call run_stage,scan_swap)

$(BUILD)/%/hash/6_global.md5: $(BUILD)/%/5_scan.odb flow/global_place.tcl $$(FLOW_COMMON) FORCE
	$(content_hash)
$(BUILD)/%/6_global.odb: $(BUILD)/%/hash/6_global.md5
	$(call run_stage,global_place)

$(BUILD)/%/hash/7_stitch.md5: $(BUILD)/%/6_global.odb flow/scan_stitch.tcl $$(FLOW_COMMON) FORCE
	$(content_hash)
$(BUILD)/%/7_stitch.odb: $(BUILD)/%/hash/7_stitch.md5
	$(call run_stage,scan_stitch)

$(BUILD)/%/hash/8_place.md5: $(BUILD)/%/7_stitch.odb flow/place.tcl flow/report.tcl $$(FLOW_COMMON) FORCE
	$(content_hash)
$(BUILD)/%/8_place.odb: $(BUILD)/%/hash/8_place.md5
	$(call run_stage,place)

$(BUILD)/%/hash/abstract.md5: $(BUILD)/%/8_place.odb flow/abstract.tcl $$(FLOW_COMMON) FORCE
	$(content_hash)
$(BUILD)/%/abstract.lef: $(BUILD)/%/hash/abstract.md5
	$(call run_stage,abstract)
$(BUILD)/%/abstract.lib: $(BUILD)/%/abstract.lef
	@test -f $@

# Targets by level and stage
STAGES := synth:synth.v floorplan:1_floorplan.odb macros:2_macros.odb pdn:3_pdn.odb taps:4_taps.odb \
  scan:5_scan.odb global:6_global.odb stitch:7_stitch.odb place:8_place.odb
define level_targets
.PHONY: $(1)-$(firstword $(subst :, ,$(2)))
$(1)-$(firstword $(subst :, ,$(2))): $(BUILD)/$(3)/$(lastword $(subst :, ,$(2)))
endef
$(foreach stage,$(STAGES),$(eval $(call level_targets,engine,$(stage),$(ENGINE))))
$(foreach stage,$(STAGES),$(eval $(call level_targets,top,$(stage),$(TOP))))

.PHONY: engine-abstract
engine-abstract: $(ENGINE_VIEWS)

# Floorplan and scan checks of the placed levels
.PHONY: engine-check top-check
engine-check: $(BUILD)/$(ENGINE)/8_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(ENGINE) --def $(BUILD)/$(ENGINE)/8_place.def \
	  --settings flow/$(ENGINE)/settings.tcl --lef $(PLATFORM)/lef
top-check: $(BUILD)/$(TOP)/8_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(TOP) --def $(BUILD)/$(TOP)/8_place.def \
	  --settings flow/$(TOP)/settings.tcl --lef $(PLATFORM)/lef --lef $(BUILD)/$(ENGINE)/abstract.lef

# Later stages
LATER := cts route views
.PHONY: $(foreach stage,$(LATER),engine-$(stage) top-$(stage))
$(foreach stage,$(LATER),engine-$(stage) top-$(stage)):
	@echo "FAIL: $@ is not yet built; the flow ends at placement"
	@exit 1

# Both levels as far as the flow goes
ci-flow:
	$(MAKE) engine-place engine-check engine-abstract
	$(MAKE) top-place top-check

# Testbench in the simulator, every run
.PHONY: bench
bench:
	tb/run_bench.sh --build $(BUILD)/bench

# Sign-off of sources and bench at both levels
SIGNOFF_OUT := $(BUILD)/signoff
.PHONY: ci-function ci-early ci-slack ci
ci-function:
	signoff run signoff/$(ENGINE).toml --only lock,design,bench --out $(SIGNOFF_OUT)/$(ENGINE).function
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(SIGNOFF_OUT)/$(TOP).function

# Constraints and taps of the placed levels
ci-early: ci-flow
	signoff run signoff/$(ENGINE).toml --early $(BUILD)/$(ENGINE)/8_place.def --out $(SIGNOFF_OUT)/$(ENGINE).early
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/8_place.def --out $(SIGNOFF_OUT)/$(TOP).early

# Placed slack against the pending list
ci-slack: ci-flow
	$(PYTHON) scripts/check_slack.py --level $(ENGINE) --summary $(BUILD)/$(ENGINE)/reports/place_summary.rpt
	$(PYTHON) scripts/check_slack.py --level $(TOP) --summary $(BUILD)/$(TOP)/reports/place_summary.rpt

ci: ci-function ci-flow ci-slack ci-early

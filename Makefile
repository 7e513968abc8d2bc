# Arborvitae-KF build

BUILD := build
THREADS := 8
PLATFORM := /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
PYTHON := python3

include tools/tools.mk

ENGINE := kf_engine
TOP := kf_top

# Module and constraints of each level, which a derivative level takes from the level that it derives from
MODULE_kf_engine := kf_engine
MODULE_kf_top := kf_top
CONSTRAINTS_kf_engine := kf_engine
CONSTRAINTS_kf_top := kf_top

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
OUTLINE_kf_engine = $(OUTLINE)
OUTLINE_kf_top = $(OUTLINE)

# Synthesis settings
EFFORT := 2
LEAK_PRICE := 0.15
DONT_USE :=

.PHONY: FORCE all
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

all: ci-release-flow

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
	@KF_LEVEL=$* KF_BUILD=$(BUILD)/$* KF_PLATFORM=$(PLATFORM) KF_KIT=$(KIT) KF_THREADS=$(THREADS) \
	  KF_OUTLINE="$(OUTLINE_$*)" /usr/bin/time -f "$(1) %e s %M KB" -o $(BUILD)/$*/logs/$(1).time \
	  $(LAYOUT) flow/$(1).tcl > $(BUILD)/$*/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$*/logs/$(1).log; echo "FAIL: $(1) of $*"; exit 1; }
	@cat $(BUILD)/$*/logs/$(1).time
endef

FLOW_COMMON = flow/common.tcl flow/dont_use.tcl flow/$*/settings.tcl constraints/$(CONSTRAINTS_$*).func.sdc \
  $(FLOW_EXTRA_$*)

# Synthesis
$(BUILD)/%/hash/synth.md5: $$(SOURCES_$$*) constraints/$$(CONSTRAINTS_$$*).func.sdc tools/synth.tcl tools/tools.mk \
  flow/dont_use.tcl $$(KIT_DEPS_$$*) $$(SYNTH_EXTRA_$$*) FORCE
	$(content_hash)

$(BUILD)/%/synth.v: $(BUILD)/%/hash/synth.md5 scripts/cell_report.py
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	@echo "running synthesis of $*"
	@KF_TOP=$(MODULE_$*) KF_OUT=$(BUILD)/$*/synth KF_LIB_DIR=$(or $(STD_LIB_DIR_$*),$(LIB_DIR)) \
	  KF_THREADS=$(THREADS) KF_MACRO_LIBS="$(MACRO_LIBS_$*)" KF_BLACKBOXES="$(BLACKBOXES_$*)" \
	  KF_SOURCES="$(SOURCES_$*)" KF_SDC=constraints/$(CONSTRAINTS_$*).func.sdc KF_EFFORT=$(EFFORT) \
	  KF_LEAK_PRICE=$(LEAK_PRICE) KF_DONT_USE="$(strip $(DONT_USE) $(DONT_USE_$*))" KF_AIM=$(AIM_$*) \
	  /usr/bin/time -f "synth %e s %M KB" -o $(BUILD)/$*/logs/synth.time \
	  $(SYNTHESIZE) > $(BUILD)/$*/logs/synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$*/logs/synth.log; echo "FAIL: synthesis of $*"; exit 1; }
	@cat $(BUILD)/$*/logs/synth.time
	@cp $(BUILD)/$*/synth/synth.v $(BUILD)/$*/synth.v.new
	@cp $(BUILD)/$*/synth/reports/* $(BUILD)/$*/reports/
	$(PYTHON) scripts/cell_report.py $(BUILD)/$*/synth.v.new --top $(MODULE_$*) \
	  --liberty $(or $(STD_LIBS_$*),$(STD_LIBS)) $(MACRO_LIBS_$*) --output $(BUILD)/$*/reports/synth_families.rpt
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

# Targets by level and stage
STAGES := synth:synth.v floorplan:1_floorplan.odb macros:2_macros.odb pdn:3_pdn.odb taps:4_taps.odb \
  scan:5_scan.odb global:6_global.odb stitch:7_stitch.odb place:8_place.odb
define level_targets
.PHONY: $(1)-$(firstword $(subst :, ,$(2)))
$(1)-$(firstword $(subst :, ,$(2))): $(BUILD)/$(3)/$(lastword $(subst :, ,$(2)))
endef

# Later stages
BACKEND_COMMON = flow/backend.tcl flow/$*/backend.tcl $(BACKEND_EXTRA_$*)
GDS_FILES := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF_FILES := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS_kf_engine := $(PLATFORM)/lef/fakeregfile_64x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
MACRO_LEFS_kf_top := $(PLATFORM)/lef/fakeram7_64x256.lef $(PLATFORM)/lef/fakeram7_128x64.lef $(BUILD)/$(ENGINE)/abstract.lef
# The kit ships no layout for its SRAMs and regfiles, so their cells may stay empty in the GDS
GDS_ALLOW_EMPTY := fake.*
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))
CORNERS := ss tt ff

# Stage summary with its time and peak memory appended
define run_backend
	$(call run_stage,$(1))
	@cat $(BUILD)/$*/logs/$(1).time >> $(BUILD)/$*/reports/$(2)_summary.rpt
endef

$(BUILD)/%/hash/9_cts.md5: $(BUILD)/%/8_place.odb flow/cts.tcl $$(FLOW_COMMON) $$(BACKEND_COMMON) FORCE
	$(content_hash)
$(BUILD)/%/9_cts.odb: $(BUILD)/%/hash/9_cts.md5
	$(call run_backend,cts,cts)

$(BUILD)/%/hash/9_shift.md5: $(BUILD)/%/9_cts.odb flow/shift_hold.tcl constraints/$$(CONSTRAINTS_$$*).shift.sdc \
  $$(FLOW_COMMON) \
  $$(BACKEND_COMMON) FORCE
	$(content_hash)
$(BUILD)/%/9_shift.odb: $(BUILD)/%/hash/9_shift.md5
	$(call run_backend,shift_hold,shift)

$(BUILD)/%/hash/10_route.md5: $(BUILD)/%/9_shift.odb flow/route.tcl $$(FLOW_COMMON) $$(BACKEND_COMMON) FORCE
	$(content_hash)
$(BUILD)/%/10_route.odb: $(BUILD)/%/hash/10_route.md5
	$(call run_backend,route,route)
	@grep -E "overflow|violations|faults" $(BUILD)/$*/reports/route_summary.rpt

# A level may repair its routed layout in a stage of its own, which the final database then starts from
$(BUILD)/%/hash/10_repair.md5: $(BUILD)/%/10_route.odb flow/route_repair.tcl flow/eco_route.tcl $$(FLOW_COMMON) \
  $$(BACKEND_COMMON) FORCE
	$(content_hash)
$(BUILD)/%/10_repair.odb: $(BUILD)/%/hash/10_repair.md5
	$(call run_backend,route_repair,route_repair)
	@grep -E "changed|routed again|violations|faults" $(BUILD)/$*/reports/route_repair_summary.rpt

# A level may also repair hold in shift mode on its routed layout, in a stage of its own after that
$(BUILD)/%/hash/10_shift.md5: $(BUILD)/%/10_repair.odb flow/route_shift_hold.tcl flow/eco_route.tcl \
  constraints/$$(CONSTRAINTS_$$*).shift.sdc $$(FLOW_COMMON) $$(BACKEND_COMMON) FORCE
	$(content_hash)
$(BUILD)/%/10_shift.odb: $(BUILD)/%/hash/10_shift.md5
	$(call run_backend,route_shift_hold,route_shift)
	@grep -E "hold WNS|changed|routed again|violations|faults" $(BUILD)/$*/reports/route_shift_summary.rpt

$(BUILD)/%/hash/11_final.md5: $(BUILD)/%/$$(or $$(ROUTED_$$*),10_route).odb flow/final.tcl $$(FLOW_COMMON) \
  $$(BACKEND_COMMON) FORCE
	$(content_hash)
$(BUILD)/%/11_final.odb: $(BUILD)/%/hash/11_final.md5
	$(call run_backend,final,final)
$(BUILD)/%/11_final.def $(BUILD)/%/11_final.v $(BUILD)/%/11_final.spef: $(BUILD)/%/11_final.odb
	@test -f $@

# GDS from the final DEF, the kit's cells and the macros' own layouts
$(BUILD)/%/hash/gds.md5: $(BUILD)/%/11_final.def flow/gds.py $$(GDS_MACROS_$$*) FORCE
	$(content_hash)
$(BUILD)/%/11_final.gds: $(BUILD)/%/hash/gds.md5
	@echo "running GDS merge of $*"
	@/usr/bin/time -f "gds %e s %M KB" -o $(BUILD)/$*/logs/gds.time \
	  $(KLAYOUT_PYTHON) flow/gds.py --def $(BUILD)/$*/11_final.def --top $(MODULE_$*) --output $@.new \
	  --layers $(PLATFORM)/KLayout/asap7.lyt --lef $(LEF_FILES) $(MACRO_LEFS_$*) \
	  --gds $(GDS_FILES) $(GDS_MACROS_$*) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -n 30 $(BUILD)/$*/logs/gds.log; echo "FAIL: GDS of $*"; exit 1; }
	@cat $(BUILD)/$*/logs/gds.time
	@mv $@.new $@

# Hand-off views: abstract and constraints in one session, then a Liberty view for each corner alone
define run_view
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/views
	@echo "running $(1) view of $*"
	@KF_LEVEL=$* KF_BUILD=$(BUILD)/$* KF_PLATFORM=$(PLATFORM) KF_KIT=$(KIT) KF_THREADS=$(THREADS) \
	  KF_OUTLINE="$(OUTLINE_$*)" KF_VIEW=$(1) /usr/bin/time -f "view $(1) %e s %M KB" -o $(BUILD)/$*/logs/views_$(1).time \
	  $(LAYOUT) flow/views.tcl > $(BUILD)/$*/logs/views_$(1).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$*/logs/views_$(1).log; echo "FAIL: $(1) view of $*"; exit 1; }
	@cat $(BUILD)/$*/logs/views_$(1).time
endef

$(BUILD)/%/hash/views.md5: $(BUILD)/%/11_final.odb $(BUILD)/%/11_final.spef flow/views.tcl $$(FLOW_COMMON) \
  $$(BACKEND_COMMON) FORCE
	$(content_hash)
$(BUILD)/%/views/abstract.done: $(BUILD)/%/hash/views.md5
	$(call run_view,abstract)
	@cp $(BUILD)/$*/11_final.v $(BUILD)/$*/views/$(MODULE_$*).v
	@cp $(BUILD)/$*/11_final.spef $(BUILD)/$*/views/$(MODULE_$*).spef
	@touch $@
$(BUILD)/%/views/shift.done: $(BUILD)/%/hash/views.md5
	$(call run_view,shift)
	@touch $@
$(BUILD)/%/views/ss.done: $(BUILD)/%/hash/views.md5
	$(call run_view,ss)
	@touch $@
$(BUILD)/%/views/tt.done: $(BUILD)/%/hash/views.md5
	$(call run_view,tt)
	@touch $@
$(BUILD)/%/views/ff.done: $(BUILD)/%/hash/views.md5
	$(call run_view,ff)
	@touch $@

# Testbench in the simulator, every run
.PHONY: bench bench-engine
bench:
	tb/run_bench.sh --build $(BUILD)/bench
bench-engine:
	tb/run_engine_bench.sh --build $(BUILD)/engine_bench

# Sign-off folders
# SIGNOFF_FLAGS=--record writes the figures of every whole sign-off run to runs/signoff.csv.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS :=

# The three builds' chains side by side, each stage with its thread count pinned
# Three chains of five threads fill the 15 cores, and the flow's results do not depend on the count.
CI_THREADS := 5
.PHONY: ci
ci:
	$(MAKE) -j3 --output-sync=target THREADS=$(CI_THREADS) ci-release ci-lanes2 ci-lp

# Scan and four-state checks, and the own sign-off checks of what the sign-off command does not measure
# Each build makes its own targets of them, which read its databases and never run the flow.
CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
OWN_CHECKS := $(CHECKS)/own
FLAT_CORNERS := ss ff

# Pictures of the final layouts without supply nets; the engine's without signal wires, so that its
# regfiles, keep-outs and clock tree show
PICTURES := $(BUILD)/pictures
DISPLAY_kf_engine := Nets/Signal=false Blockages/Placement=true
DISPLAY_kf_top :=
$(PICTURES)/%_routed.png: $(BUILD)/%/11_final.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen KF_PLATFORM=$(PLATFORM) KF_DEF=$< KF_IMAGE=$@ KF_EXTRA_LEF="$(PICTURE_LEF_$*)" \
	  KF_DISPLAY="$(DISPLAY_$*)" openroad -exit -no_init flow/picture.tcl > $(PICTURES)/$*.log 2>&1 \
	  || { tail -n 20 $(PICTURES)/$*.log; exit 1; }

# Late kit update, written into the build folder from the installed kit: Liberty of every corner with the
# banned cells marked dont_use, and the layer RC and extraction rules with M1 to M7 capacitance +10%
KIT := $(BUILD)/kit
KIT_GROUPS := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz
KIT_LIBS := $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT,$(foreach group,$(KIT_GROUPS),\
  $(LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(corner)_nldm,$(group)))))
$(KIT)/hash/kit.md5: scripts/kit_update.py $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules $(KIT_LIBS) FORCE
	$(content_hash)
$(KIT)/kit_update.rpt: $(KIT)/hash/kit.md5
	$(PYTHON) scripts/kit_update.py --platform $(PLATFORM) --out $(KIT)
.PHONY: kit
kit: $(KIT)/kit_update.rpt

# Equivalence of each routed level with its source
# The checks read the routed databases as they are and never run the flow. The scan ports are checked by the
# scan shift instead: scan_en is held low and scan_out is left out.
EQUIVALENCE := $(CHECKS)/equivalence

# Last routed stage of a level
routed = $(or $(ROUTED_$(1)),10_route)

define check_equivalence
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "writing the routed netlist of $(1)"
	@KF_BUILD=$(BUILD)/$(1) KF_STAGE=$(call routed,$(1)) KF_NETLIST=$(BUILD)/$(1)/$(call routed,$(1)).v \
	  KF_THREADS=$(CHECK_THREADS) $(LAYOUT) scripts/write_netlist.tcl > $(BUILD)/$(1)/logs/route_netlist.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/route_netlist.log; echo "FAIL: routed netlist of $(1)"; exit 1; }
	@grep -q "^read .*/$(call routed,$(1)).odb" $(BUILD)/$(1)/logs/route_netlist.log \
	  || { echo "FAIL: the netlist of $(1) was not written from $(call routed,$(1)).odb"; exit 1; }
	@$(CHECK_EQUIVALENCE) --top $(MODULE_$(1)) --netlist $(BUILD)/$(1)/$(call routed,$(1)).v \
	  --stages $(BUILD)/$(1)/synth/stages --work $(EQUIVALENCE)/$(1) --clocks "$(CLOCKS_$(1))" \
	  --libs "$(or $(STD_LIBS_$(1)),$(STD_LIBS)) $(MACRO_LIBS_$(1))" \
	  --sources "$(SOURCES_$(1))" --blackboxes "$(BLACKBOXES_$(1))" --hold scan_en=0 --drop-output scan_out
endef

# Builds: release 1.0's design, the two-lane release 1.1 and the power-recovery build
include flow/derivative.mk

# Release 1.0's design under short names
$(foreach stage,$(DERIVATIVE_STAGES),$(eval $(call level_targets,engine,$(stage),$(ENGINE))))
$(foreach stage,$(DERIVATIVE_STAGES),$(eval $(call level_targets,top,$(stage),$(TOP))))
.PHONY: handoff equiv signoff
handoff: handoff-release
equiv: equiv-release
signoff: signoff-release

# Synthesized cells of each level by unit, for the plan's tables
UNIT_LEVELS := $(ENGINE) $(TOP) $(ENGINE2) $(TOP2) $(ENGINE_LP) $(TOP_LP)
UNIT_GROUPS_kf_top := --group 'u_bary0..3=u_bary*' --group 'spine registers=u_meas_spine,u_par_spine,g_result_spine*' \
  --group 'reset synchronizers=u_*_reset_sync,u_*_reset_to_*'
UNIT_GROUPS_kf_top_lanes2 := $(UNIT_GROUPS_kf_top)
UNIT_GROUPS_kf_top_lp := $(UNIT_GROUPS_kf_top)
.PHONY: unit-cells
unit-cells: $(foreach level,$(UNIT_LEVELS),$(BUILD)/$(level)/synth.v)
	@mkdir -p $(CHECKS)/units
	$(foreach level,$(UNIT_LEVELS),$(PYTHON) scripts/unit_cells.py $(BUILD)/$(level)/synth.v --top $(MODULE_$(level)) \
	  --liberty $(or $(STD_LIBS_$(level)),$(STD_LIBS)) $(MACRO_LIBS_$(level)) $(UNIT_GROUPS_$(level)) \
	  --output $(CHECKS)/units/$(level).txt &&) true

# Power of a routed level by class, unit, clock part and repair, from a sign-off folder that ran the power
# check (SPLIT_RUN) and the layout folder that it measured (SPLIT_LAYOUT), written as SPLIT_NAME.json
SPLIT_OUT := $(CHECKS)/power
.PHONY: power-split-%
power-split-%:
	@mkdir -p $(SPLIT_OUT)
	$(PYTHON) scripts/power_split.py --run $(or $(SPLIT_RUN),$(SIGNOFF_OUT)/$*) \
	  --netlist $(or $(SPLIT_LAYOUT),$(BUILD)/$*)/11_final.v --synth $(or $(SPLIT_LAYOUT),$(BUILD)/$*)/synth.v \
	  --top $(MODULE_$*) --liberty $(wildcard $(KIT)/lib/*_TT_*) $(MACRO_LIBS_$*) \
	  $(foreach clock,$(CLOCKS_$*),--clock $(clock)) $(UNIT_GROUPS_$*) --output $(SPLIT_OUT)/$(or $(SPLIT_NAME),$*).json

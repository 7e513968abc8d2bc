# Two-lane derivative rules

# kf_engine with LANES = 2 from its own package, placed four times in kf_top_lanes2, on the updated kit
ENGINE2 := kf_engine_lanes2
TOP2 := kf_top_lanes2
MODULE_kf_engine_lanes2 := kf_engine
MODULE_kf_top_lanes2 := kf_top
CONSTRAINTS_kf_engine_lanes2 := kf_engine
CONSTRAINTS_kf_top_lanes2 := kf_top
OUTLINE_kf_engine_lanes2 = $(OUTLINE)
OUTLINE_kf_top_lanes2 = $(OUTLINE)
# Routed stage that the final database starts from
ROUTED_kf_engine_lanes2 := 10_repair
ROUTED_kf_top_lanes2 := 10_repair

SOURCES_kf_engine_lanes2 := rtl/lanes2/kf_pkg.sv $(filter-out rtl/kf_pkg.sv,$(SOURCES_kf_engine))
SOURCES_kf_top_lanes2 := rtl/lanes2/kf_pkg.sv $(filter-out rtl/kf_pkg.sv,$(SOURCES_kf_top))
BLACKBOXES_kf_engine_lanes2 :=
BLACKBOXES_kf_top_lanes2 := kf_engine
MACRO_LIBS_kf_engine_lanes2 := $(MACRO_LIBS_kf_engine)
MACRO_LIBS_kf_top_lanes2 := $(MACRO_LIBS_kf_top)

# Updated kit from synthesis on
# The kit's Liberty marks the banned cells dont_use, and synthesis is told so again.
KIT_DEPS_kf_engine_lanes2 = $(KIT)/kit_update.rpt
KIT_DEPS_kf_top_lanes2 = $(KIT)/kit_update.rpt
STD_LIB_DIR_kf_engine_lanes2 = $(KIT)/lib
STD_LIB_DIR_kf_top_lanes2 = $(KIT)/lib
KIT_STD_LIBS = $(abspath $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT)/lib/asap7sc7p5t_$(group)_*VT_SS_*.lib*)))
STD_LIBS_kf_engine_lanes2 = $(KIT_STD_LIBS)
STD_LIBS_kf_top_lanes2 = $(KIT_STD_LIBS)
KIT_BANNED := *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL XOR2x1_ASAP7_75t_* XNOR2x1_ASAP7_75t_*
DONT_USE_kf_engine_lanes2 := $(KIT_BANNED)
DONT_USE_kf_top_lanes2 := $(KIT_BANNED)
SYNTH_EXTRA_kf_engine_lanes2 := flow/lanes2.mk
SYNTH_EXTRA_kf_top_lanes2 := flow/lanes2.mk

# Aim the top's synthesis at 85% of the period
# Its estimate met the clock with 1 ps to spare on the updated kit, but the placed netlist missed it by
# 185 ps in the barycenter units' multiplier and reciprocal rows, which the source adds up row by row. At
# 85% the first placement missed by 7.8 ps, for no more area.
AIM_kf_top_lanes2 := 0.85

# Layout inputs beyond each level's own folder
FLOW_EXTRA_kf_engine_lanes2 = flow/kit_update.tcl $(sort $(wildcard flow/kf_engine/*.tcl)) $(KIT)/kit_update.rpt
FLOW_EXTRA_kf_top_lanes2 = flow/kit_update.tcl $(sort $(wildcard flow/kf_top/*.tcl)) $(KIT)/kit_update.rpt

# The top is placed with the routed two-lane engine's views
ENGINE2_VIEWS := $(BUILD)/$(ENGINE2)/abstract.lef $(BUILD)/$(ENGINE2)/abstract.lib
FLOORPLAN_EXTRA_kf_engine_lanes2 :=
FLOORPLAN_EXTRA_kf_top_lanes2 := $(ENGINE2_VIEWS)
BACKEND_EXTRA_kf_engine_lanes2 :=
BACKEND_EXTRA_kf_top_lanes2 := $(foreach corner,ss tt ff,$(BUILD)/$(ENGINE2)/views/$(ENGINE)_$(corner).lib)
GDS_MACROS_kf_engine_lanes2 :=
GDS_MACROS_kf_top_lanes2 := $(BUILD)/$(ENGINE2)/11_final.gds
MACRO_LEFS_kf_engine_lanes2 := $(MACRO_LEFS_kf_engine)
MACRO_LEFS_kf_top_lanes2 := $(PLATFORM)/lef/fakeram7_64x256.lef $(PLATFORM)/lef/fakeram7_128x64.lef \
  $(BUILD)/$(ENGINE2)/abstract.lef

$(BUILD)/$(ENGINE2)/abstract.lef: $(BUILD)/$(ENGINE2)/views/$(ENGINE).lef
	cp $< $@
$(BUILD)/$(ENGINE2)/abstract.lib: $(BUILD)/$(ENGINE2)/views/$(ENGINE)_ss.lib
	cp $< $@
$(BUILD)/$(ENGINE2)/views/$(ENGINE).lef: $(BUILD)/$(ENGINE2)/views/abstract.done
	@test -f $@
$(BUILD)/$(ENGINE2)/views/$(ENGINE)_%.lib: $(BUILD)/$(ENGINE2)/views/%.done
	@test -f $@

# Targets by level and stage: lanes2-engine-STAGE and lanes2-top-STAGE
LANES2_STAGES := $(STAGES) cts:9_cts.odb shift:9_shift.odb route:10_route.odb repair:10_repair.odb final:11_final.odb gds:11_final.gds
$(foreach stage,$(LANES2_STAGES),$(eval $(call level_targets,lanes2-engine,$(stage),$(ENGINE2))))
$(foreach stage,$(LANES2_STAGES),$(eval $(call level_targets,lanes2-top,$(stage),$(TOP2))))
.PHONY: lanes2-engine-views lanes2-top-views lanes2-engine-abstract handoff-lanes2
lanes2-engine-views: $(foreach view,abstract shift $(CORNERS),$(BUILD)/$(ENGINE2)/views/$(view).done)
lanes2-top-views: $(foreach view,abstract shift $(CORNERS),$(BUILD)/$(TOP2)/views/$(view).done)
lanes2-engine-abstract: $(ENGINE2_VIEWS)

# Every hand-off view of both derivative levels
handoff-lanes2: lanes2-engine-gds lanes2-engine-views lanes2-top-gds lanes2-top-views

# Pictures of both derivative levels
DISPLAY_kf_engine_lanes2 := $(DISPLAY_kf_engine)
DISPLAY_kf_top_lanes2 := $(DISPLAY_kf_top)
PICTURE_LEF_kf_engine_lanes2 :=
PICTURE_LEF_kf_top_lanes2 := $(BUILD)/$(ENGINE2)/views/$(ENGINE).lef
.PHONY: pictures-lanes2
pictures-lanes2: $(PICTURES)/$(ENGINE2)_routed.png $(PICTURES)/$(TOP2)_routed.png

# Equivalence of each routed derivative level with its source
CLOCKS_kf_engine_lanes2 := clk
CLOCKS_kf_top_lanes2 := clk axi_clk
.PHONY: equiv-lanes2 equiv-lanes2-engine equiv-lanes2-top
equiv-lanes2-engine:
	$(call check_equivalence,$(ENGINE2))
equiv-lanes2-top:
	$(call check_equivalence,$(TOP2))
equiv-lanes2:
	@status=0; \
	$(MAKE) equiv-lanes2-engine || status=1; \
	$(MAKE) equiv-lanes2-top || status=1; \
	exit $$status

# Continuous integration of the derivative, the same steps as the release's
.PHONY: ci-lanes2 ci-lanes2-function ci-lanes2-flow ci-lanes2-slack ci-lanes2-checks ci-lanes2-early ci-lanes2-equiv
ci-lanes2: ci-lanes2-function ci-lanes2-flow ci-lanes2-slack ci-lanes2-checks ci-lanes2-early ci-lanes2-equiv
ci-lanes2-function: kit
	signoff run signoff/$(ENGINE2).toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/$(ENGINE2).function
	signoff run signoff/$(TOP2).toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/$(TOP2).function
# The floorplan checks read the databases as they are, so each follows the flow that writes its database
ci-lanes2-flow:
	$(MAKE) lanes2-engine-repair lanes2-engine-abstract
	$(MAKE) lanes2-engine-check
	$(MAKE) lanes2-top-repair
	$(MAKE) lanes2-top-check
ci-lanes2-slack: ci-lanes2-flow
	$(PYTHON) scripts/check_slack.py --level $(ENGINE2) --stage route_repair \
	  --summary $(BUILD)/$(ENGINE2)/reports/route_repair_summary.rpt
	$(PYTHON) scripts/check_slack.py --level $(TOP2) --stage route_repair \
	  --summary $(BUILD)/$(TOP2)/reports/route_repair_summary.rpt
ci-lanes2-checks: ci-lanes2-flow
	$(MAKE) lanes2-scan-check-engine lanes2-scan-check-top lanes2-xcheck
ci-lanes2-early: ci-lanes2-flow
	signoff run signoff/$(ENGINE2).toml --early $(BUILD)/$(ENGINE2)/8_place.def --out $(SIGNOFF_OUT)/$(ENGINE2).early
	signoff run signoff/$(TOP2).toml --early $(BUILD)/$(TOP2)/8_place.def --out $(SIGNOFF_OUT)/$(TOP2).early
ci-lanes2-equiv: ci-lanes2-flow
	$(MAKE) equiv-lanes2

# Own checks of the derivative
include scripts/lanes2_checks.mk

# Whole sign-off of both derivative levels, the engine first, then their own checks
# One level is signed off at a time, on four cores, because the two-lane engine is near the largest level
# that the sign-off fits in this machine's memory.
SIGNOFF_JOBS := 4
.PHONY: signoff-lanes2
signoff-lanes2:
	$(MAKE) handoff-lanes2
	@status=0; \
	for config in $(ENGINE2) $(TOP2); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) -k lanes2-scan-check-engine lanes2-scan-check-top lanes2-xcheck lanes2-own-checks || status=1; \
	exit $$status

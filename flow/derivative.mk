# Builds on the updated kit

# Each build lays kf_engine and the top that places it four times out on the updated kit. Release 1.0's design is
# the build "release", whose levels are kf_engine and kf_top. A derivative builds kf_engine from the release's
# sources and its own package in rtl/PRODUCT/, and its levels are kf_engine_PRODUCT and kf_top_PRODUCT. The
# settings of each level lie in flow/LEVEL/.

# Sources of a product: the release's list, with each file that rtl/PRODUCT/ also holds taken from there in place,
# and the level's added files (ADDED_SOURCES_LEVEL) after its package
derivative_replaced = $(foreach file,$(2),$(or $(wildcard rtl/$(1)/$(notdir $(file))),$(file)))
derivative_sources = $(strip $(firstword $(call derivative_replaced,$(1),$(2))) $(3) \
  $(wordlist 2,$(words $(2)),$(call derivative_replaced,$(1),$(2))))

# Updated kit from synthesis on
# The kit's Liberty marks the banned cells dont_use, and synthesis is told so again.
KIT_STD_LIBS = $(abspath $(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT)/lib/asap7sc7p5t_$(group)_*VT_SS_*.lib*)))
KIT_BANNED := *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL XOR2x1_ASAP7_75t_* XNOR2x1_ASAP7_75t_*

# Stages of a level, each a target PRODUCT-engine-STAGE and PRODUCT-top-STAGE
DERIVATIVE_STAGES := $(STAGES) cts:9_cts.odb shift:9_shift.odb route:10_route.odb repair:10_repair.odb \
  final:11_final.odb gds:11_final.gds

# One level is signed off at a time, on four cores, because the two-lane engine is near the largest level
# that the sign-off fits in this machine's memory.
SIGNOFF_JOBS := 4

# Rules of one product: its name, engine level, top level, and the product whose settings and limits it
# keeps, if any
# Make joins the continued lines of a define, so each recipe below reaches the shell, and the log, as one line.
define derivative
ROUTED_$(2) := 10_repair
ROUTED_$(3) := 10_repair
MODULE_$(2) := kf_engine
MODULE_$(3) := kf_top
CONSTRAINTS_$(2) := kf_engine
CONSTRAINTS_$(3) := kf_top
OUTLINE_$(2) = $$(OUTLINE)
OUTLINE_$(3) = $$(OUTLINE)

SOURCES_$(2) := $$(call derivative_sources,$(1),$$(SOURCES_kf_engine),$$(ADDED_SOURCES_$(2)))
SOURCES_$(3) := $$(call derivative_sources,$(1),$$(SOURCES_kf_top),$$(ADDED_SOURCES_$(3)))
BLACKBOXES_$(2) :=
BLACKBOXES_$(3) := kf_engine
MACRO_LIBS_$(2) := $$(MACRO_LIBS_kf_engine)
MACRO_LIBS_$(3) := $$(MACRO_LIBS_kf_top)

KIT_DEPS_$(2) = $$(KIT)/kit_update.rpt
KIT_DEPS_$(3) = $$(KIT)/kit_update.rpt
STD_LIB_DIR_$(2) = $$(KIT)/lib
STD_LIB_DIR_$(3) = $$(KIT)/lib
STD_LIBS_$(2) = $$(KIT_STD_LIBS)
STD_LIBS_$(3) = $$(KIT_STD_LIBS)
DONT_USE_$(2) := $$(KIT_BANNED)
DONT_USE_$(3) := $$(KIT_BANNED)
SYNTH_EXTRA_$(2) := flow/derivative.mk
SYNTH_EXTRA_$(3) := flow/derivative.mk

# Aim the top's synthesis at 85% of the period
# Its estimate met the clock with 1 ps to spare on the updated kit, but the placed netlist missed it by
# 185 ps in the barycenter units' multiplier and reciprocal rows, which the source adds up row by row. At
# 85% the first placement missed by 7.8 ps, for no more area.
AIM_$(3) := 0.85

# Layout inputs beyond each level's own folder, with the settings that the level's own settings source
FLOW_EXTRA_$(2) = flow/kit_update.tcl $$(sort $$(wildcard flow/kf_engine/*.tcl)) \
  $(if $(4),$$(sort $$(wildcard flow/kf_engine_$(4)/*.tcl)) )$$(KIT)/kit_update.rpt
FLOW_EXTRA_$(3) = flow/kit_update.tcl $$(sort $$(wildcard flow/kf_top/*.tcl)) \
  $(if $(4),$$(sort $$(wildcard flow/kf_top_$(4)/*.tcl)) )$$(KIT)/kit_update.rpt

# The top is placed with the routed engine's views
ENGINE_VIEWS_$(1) := $$(BUILD)/$(2)/abstract.lef $$(BUILD)/$(2)/abstract.lib
FLOORPLAN_EXTRA_$(2) :=
FLOORPLAN_EXTRA_$(3) := $$(ENGINE_VIEWS_$(1))
BACKEND_EXTRA_$(2) :=
BACKEND_EXTRA_$(3) := $$(foreach corner,ss tt ff,$$(BUILD)/$(2)/views/$$(ENGINE)_$$(corner).lib)
GDS_MACROS_$(2) :=
GDS_MACROS_$(3) := $$(BUILD)/$(2)/11_final.gds
MACRO_LEFS_$(2) := $$(MACRO_LEFS_kf_engine)
MACRO_LEFS_$(3) := $$(PLATFORM)/lef/fakeram7_64x256.lef $$(PLATFORM)/lef/fakeram7_128x64.lef \
  $$(BUILD)/$(2)/abstract.lef

$$(BUILD)/$(2)/abstract.lef: $$(BUILD)/$(2)/views/$$(ENGINE).lef
	cp $$< $$@
$$(BUILD)/$(2)/abstract.lib: $$(BUILD)/$(2)/views/$$(ENGINE)_ss.lib
	cp $$< $$@
$$(BUILD)/$(2)/views/$$(ENGINE).lef: $$(BUILD)/$(2)/views/abstract.done
	@test -f $$@
$$(BUILD)/$(2)/views/$$(ENGINE)_%.lib: $$(BUILD)/$(2)/views/%.done
	@test -f $$@

# Targets by level and stage
$$(foreach stage,$$(DERIVATIVE_STAGES),$$(eval $$(call level_targets,$(1)-engine,$$(stage),$(2))))
$$(foreach stage,$$(DERIVATIVE_STAGES),$$(eval $$(call level_targets,$(1)-top,$$(stage),$(3))))
.PHONY: $(1)-engine-views $(1)-top-views $(1)-engine-abstract handoff-$(1)
$(1)-engine-views: $$(foreach view,abstract shift $$(CORNERS),$$(BUILD)/$(2)/views/$$(view).done)
$(1)-top-views: $$(foreach view,abstract shift $$(CORNERS),$$(BUILD)/$(3)/views/$$(view).done)
$(1)-engine-abstract: $$(ENGINE_VIEWS_$(1))

# Every hand-off view of both levels
handoff-$(1): $(1)-engine-gds $(1)-engine-views $(1)-top-gds $(1)-top-views

# Pictures of both levels
DISPLAY_$(2) := $$(DISPLAY_kf_engine)
DISPLAY_$(3) := $$(DISPLAY_kf_top)
PICTURE_LEF_$(2) :=
PICTURE_LEF_$(3) := $$(BUILD)/$(2)/views/$$(ENGINE).lef
.PHONY: pictures-$(1)
pictures-$(1): $$(PICTURES)/$(2)_routed.png $$(PICTURES)/$(3)_routed.png

# Equivalence of each routed level with its source
CLOCKS_$(2) := clk
CLOCKS_$(3) := clk axi_clk
.PHONY: equiv-$(1) equiv-$(1)-engine equiv-$(1)-top
equiv-$(1)-engine:
	$$(call check_equivalence,$(2))
equiv-$(1)-top:
	$$(call check_equivalence,$(3))
equiv-$(1):
	@status=0; \
	$$(MAKE) equiv-$(1)-engine || status=1; \
	$$(MAKE) equiv-$(1)-top || status=1; \
	exit $$$$status

# Continuous integration, the same steps as the release's
.PHONY: ci-$(1) ci-$(1)-function ci-$(1)-flow ci-$(1)-slack ci-$(1)-checks ci-$(1)-early ci-$(1)-equiv
ci-$(1): ci-$(1)-function ci-$(1)-flow ci-$(1)-slack ci-$(1)-checks ci-$(1)-early ci-$(1)-equiv
ci-$(1)-function: kit
	signoff run signoff/$(2).toml --only lock,design,bench,mutants,coverage --out $$(SIGNOFF_OUT)/$(2).function
	signoff run signoff/$(3).toml --only lock,design,bench,mutants,coverage --out $$(SIGNOFF_OUT)/$(3).function
# The kit is written once for every chain. The floorplan checks read the databases as they are, so each
# follows the flow that writes its database.
ci-$(1)-flow: kit
	$$(MAKE) $(1)-engine-repair $(1)-engine-abstract
	$$(MAKE) $(1)-engine-check
	$$(MAKE) $$(BUILD)/$(3)/$$(ROUTED_$(3)).odb
	$$(MAKE) $(1)-top-check
ci-$(1)-slack: ci-$(1)-flow
	$$(PYTHON) scripts/check_slack.py --level $(2) --stage route_repair \
	  --summary $$(BUILD)/$(2)/reports/route_repair_summary.rpt
	$$(PYTHON) scripts/check_slack.py --level $(3) --stage route_repair \
	  --summary $$(BUILD)/$(3)/reports/route_repair_summary.rpt
	$$(if $$(filter 10_shift,$$(ROUTED_$(3))),$$(PYTHON) scripts/check_slack.py --level $(3) --stage route_shift \
	  --summary $$(BUILD)/$(3)/reports/route_shift_summary.rpt)
ci-$(1)-checks: ci-$(1)-flow
	$$(MAKE) $(1)-scan-check-engine $(1)-scan-check-top $(1)-xcheck
ci-$(1)-early: ci-$(1)-flow
	signoff run signoff/$(2).toml --early $$(BUILD)/$(2)/8_place.def --out $$(SIGNOFF_OUT)/$(2).early
	signoff run signoff/$(3).toml --early $$(BUILD)/$(3)/8_place.def --out $$(SIGNOFF_OUT)/$(3).early
ci-$(1)-equiv: ci-$(1)-flow
	$$(MAKE) equiv-$(1)

# Own checks
$(call derivative_checks,$(1),$(2),$(3),$(4))

# Whole sign-off of both levels, the engine first, then their own checks
.PHONY: signoff-$(1)
signoff-$(1):
	$$(MAKE) handoff-$(1)
	@status=0; \
	for config in $(2) $(3); do \
	  signoff run signoff/$$$$config.toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) || status=1; \
	done; \
	$$(MAKE) -k $(1)-scan-check-engine $(1)-scan-check-top $(1)-xcheck $(1)-own-checks || status=1; \
	exit $$$$status
endef

include scripts/derivative_checks.mk

# Release 1.0's design
$(eval $(call derivative,release,kf_engine,kf_top,))

# Release 1.1: two lanes
$(eval $(call derivative,lanes2,kf_engine_lanes2,kf_top_lanes2,))
ENGINE2 := kf_engine_lanes2
TOP2 := kf_top_lanes2

# Power-recovery build on the two-lane settings and limits
# Its flat timing must keep release 1.1's thinnest margins, +5.7 ps of setup and +5.9 ps of hold.
FLAT_FLOORS_lp := --setup-floor 5.7 --hold-floor 5.9
ADDED_SOURCES_kf_engine_lp := rtl/lp/kf_delay.sv
ADDED_SOURCES_kf_top_lp := rtl/lp/kf_delay.sv rtl/lp/kf_bary_gated.sv
$(eval $(call derivative,lp,kf_engine_lp,kf_top_lp,lanes2))
# Its top repairs hold in shift mode on routed wires, in a stage of its own
ROUTED_kf_top_lp := 10_shift
ENGINE_LP := kf_engine_lp
TOP_LP := kf_top_lp

# The build's top is a copy of the release's that only places its own barycenter units, and must stay so
.PHONY: lp-copy-check
lp-copy-check:
	$(PYTHON) scripts/check_copy.py --release rtl/top/kf_top.sv --copy rtl/lp/kf_top.sv \
	  --swap kf_bary=kf_bary_gated --added ".scan_en(scan_en),"
ci-lp lp-own-checks: lp-copy-check

# Baseline of the power-recovery build: release 1.1's final databases measured in this build's power window
# The top counts each engine with the baseline engine run's figure, which leaves its power outside the macros
# as it is.
POWER_BASELINE := $(SIGNOFF_OUT)/baseline
.PHONY: lp-power-baseline
lp-power-baseline:
	signoff run signoff/$(ENGINE_LP).toml --only power -j $(SIGNOFF_JOBS) -D layout=$(BUILD)/$(ENGINE2) \
	  --out $(POWER_BASELINE)/$(ENGINE_LP)
	signoff run signoff/$(TOP_LP).toml --only power -j $(SIGNOFF_JOBS) -D layout=$(BUILD)/$(TOP2) \
	  -D engine=$(BUILD)/$(ENGINE2) -D engine_run=$(POWER_BASELINE)/$(ENGINE_LP) --out $(POWER_BASELINE)/$(TOP_LP)

# Power window of each workload case: the span in which every engine issues an update in every cycle
# Power of both levels over the whole workload run: each level's configuration without its full-rate window,
# written into the build folder, and the top counting each engine with the engine's whole-run check
POWER_WHOLE := $(SIGNOFF_OUT)/whole
.PHONY: lp-power-whole
lp-power-whole:
	@mkdir -p $(POWER_WHOLE)
	sed '/^# Steady full-rate span/,/^to_ns/d' signoff/$(ENGINE_LP).toml > $(POWER_WHOLE)/$(ENGINE_LP).toml
	sed '/^# Steady full-rate span/,/^to_ns/d' signoff/$(TOP_LP).toml > $(POWER_WHOLE)/$(TOP_LP).toml
	signoff run $(POWER_WHOLE)/$(ENGINE_LP).toml --only power -j $(SIGNOFF_JOBS) --out $(POWER_WHOLE)/$(ENGINE_LP)
	signoff run $(POWER_WHOLE)/$(TOP_LP).toml --only power -j $(SIGNOFF_JOBS) \
	  -D engine_run=$(POWER_WHOLE)/$(ENGINE_LP) --out $(POWER_WHOLE)/$(TOP_LP)

.PHONY: lp-power-window
lp-power-window:
	$(PYTHON) scripts/power_window.py --design designs/$(ENGINE_LP).json --engines 1 \
	  --run "+test=engine_workload +cases=tests/cases/lanes2" --out $(CHECKS)/power_window/$(ENGINE_LP)
	$(PYTHON) scripts/power_window.py --design designs/$(TOP_LP).json --engines 4 \
	  --run "+test=workload +cases=tests/cases/lanes2" --out $(CHECKS)/power_window/$(TOP_LP)

# Late kit ECO rules

# The updated kit lies in $(KIT), and the ECO of each level goes into $(BUILD)/LEVEL_eco.
ECO_THREADS := 4
ECO_ENGINE := $(BUILD)/$(ENGINE)_eco
ECO_TOP := $(BUILD)/$(TOP)_eco
KIT_FILES = $(KIT)/kit_update.rpt $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(sort $(wildcard $(KIT)/lib/*))
ECO_EXTRA_kf_engine :=
ECO_EXTRA_kf_top := $(foreach corner,$(CORNERS),$(ECO_ENGINE)/views/$(ENGINE)_$(corner).lib)
ECO_INPUTS = eco/common.tcl flow/common.tcl flow/backend.tcl flow/dont_use.tcl flow/$*/settings.tcl \
  flow/$*/backend.tcl constraints/$*.func.sdc constraints/$*.shift.sdc $(KIT_FILES) $(ECO_EXTRA_$*)
ECO_GDS_MACROS_kf_engine :=
ECO_GDS_MACROS_kf_top := $(ECO_ENGINE)/11_final.gds

# Hash the inputs of an ECO step together with the frozen files that it reads
# The frozen files are no prerequisites, so that make never builds the frozen levels again under the ECO.
define eco_hash
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) $(1) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Run one ECO script with its time and peak memory: script, log name, extra environment
define run_eco
	@mkdir -p $(BUILD)/$*_eco/logs
	@echo "running ECO $(2) of $*"
	@KF_LEVEL=$* KF_BUILD=$(BUILD)/$*_eco KF_FROZEN=$(BUILD)/$* KF_KIT=$(KIT) KF_PLATFORM=$(PLATFORM) \
	  KF_THREADS=$(ECO_THREADS) KF_OUTLINE="$(OUTLINE)" $(3) \
	  /usr/bin/time -f "eco $(2) %e s %M KB" -o $(BUILD)/$*_eco/logs/$(2).time \
	  $(LAYOUT) eco/$(1).tcl > $(BUILD)/$*_eco/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$*_eco/logs/$(2).log; echo "FAIL: ECO $(2) of $*"; exit 1; }
	@cat $(BUILD)/$*_eco/logs/$(2).time
endef

# Swap, functional repair, shift hold repair, then routing of the changed nets
# Sign-off reads the netlist of synthesis from the ECO folder, which keeps the frozen one.
$(BUILD)/%_eco/hash/swap.md5: eco/swap.tcl $$(ECO_INPUTS) FORCE
	$(call eco_hash,$(BUILD)/$*/11_final.odb $(BUILD)/$*/synth.v)
$(BUILD)/%_eco/eco_swap.odb: $(BUILD)/%_eco/hash/swap.md5
	$(call run_eco,swap,swap)
	@cp $(BUILD)/$*/synth.v $(BUILD)/$*_eco/synth.v

$(BUILD)/%_eco/hash/repair.md5: $(BUILD)/%_eco/eco_swap.odb eco/repair.tcl $$(ECO_INPUTS) FORCE
	$(content_hash)
$(BUILD)/%_eco/eco_repair.odb: $(BUILD)/%_eco/hash/repair.md5
	$(call run_eco,repair,repair)

$(BUILD)/%_eco/hash/shift_hold.md5: $(BUILD)/%_eco/eco_repair.odb eco/shift_hold.tcl $$(ECO_INPUTS) FORCE
	$(content_hash)
$(BUILD)/%_eco/eco_shift.odb: $(BUILD)/%_eco/hash/shift_hold.md5
	$(call run_eco,shift_hold,shift_hold)

$(BUILD)/%_eco/hash/route.md5: $(BUILD)/%_eco/eco_shift.odb eco/route.tcl $$(ECO_INPUTS) FORCE
	$(content_hash)
$(BUILD)/%_eco/11_final.odb: $(BUILD)/%_eco/hash/route.md5
	$(call run_eco,route,route)
	@grep -E "violations|changes|banned" $(BUILD)/$*_eco/reports/eco_route.rpt
$(BUILD)/%_eco/11_final.def $(BUILD)/%_eco/11_final.v $(BUILD)/%_eco/11_final.spef: $(BUILD)/%_eco/11_final.odb
	@test -f $@

# Timing of each mode as sign-off holds it, which fails on a miss
# Each check and view has a hash of its own, because make runs again each later target behind a shared one.
define eco_check_rules
$$(BUILD)/%_eco/hash/check_$(1).md5: $$(BUILD)/%_eco/11_final.odb $$(BUILD)/%_eco/11_final.spef eco/check.tcl \
  $$$$(ECO_INPUTS) FORCE
	$$(content_hash)
$$(BUILD)/%_eco/reports/eco_$(1).done: $$(BUILD)/%_eco/hash/check_$(1).md5
	$$(call run_eco,check,check_$(1),KF_MODE=$(1))
	@touch $$@
endef
$(foreach mode,func shift,$(eval $(call eco_check_rules,$(mode))))

# GDS from the ECO's DEF, with the ECO engine's layout at the top
$(BUILD)/%_eco/hash/gds.md5: $(BUILD)/%_eco/11_final.def flow/gds.py $$(ECO_GDS_MACROS_$$*) FORCE
	$(content_hash)
$(BUILD)/%_eco/11_final.gds: $(BUILD)/%_eco/hash/gds.md5
	@echo "running GDS merge of $* ECO"
	@/usr/bin/time -f "gds %e s %M KB" -o $(BUILD)/$*_eco/logs/gds.time \
	  $(KLAYOUT_PYTHON) flow/gds.py --def $(BUILD)/$*_eco/11_final.def --top $* --output $@.new \
	  --layers $(PLATFORM)/KLayout/asap7.lyt --lef $(LEF_FILES) $(MACRO_LEFS_$*) \
	  --gds $(GDS_FILES) $(ECO_GDS_MACROS_$*) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  > $(BUILD)/$*_eco/logs/gds.log 2>&1 || { tail -n 30 $(BUILD)/$*_eco/logs/gds.log; echo "FAIL: GDS of $* ECO"; exit 1; }
	@cat $(BUILD)/$*_eco/logs/gds.time
	@mv $@.new $@

# Hand-off views, the abstract and constraints in one session, then each corner's Liberty in one of its own
# The abstract session fails when the engine's abstract differs from the frozen one.
$(BUILD)/%_eco/hash/views_abstract.md5: $(BUILD)/%_eco/11_final.odb eco/views.tcl $$(ECO_INPUTS) FORCE
	$(call eco_hash,$(BUILD)/$*/views/$*.lef)
$(BUILD)/%_eco/views/abstract.done: $(BUILD)/%_eco/hash/views_abstract.md5 $(BUILD)/%_eco/11_final.v \
  $(BUILD)/%_eco/11_final.spef
	$(call run_eco,views,views_abstract,KF_VIEW=abstract)
	@cp $(BUILD)/$*_eco/11_final.v $(BUILD)/$*_eco/views/$*.v
	@cp $(BUILD)/$*_eco/11_final.spef $(BUILD)/$*_eco/views/$*.spef
	@touch $@

define eco_view_rules
$$(BUILD)/%_eco/hash/views_$(1).md5: $$(BUILD)/%_eco/11_final.odb $$(BUILD)/%_eco/11_final.spef eco/views.tcl \
  $$$$(ECO_INPUTS) FORCE
	$$(content_hash)
$$(BUILD)/%_eco/views/$(1).done: $$(BUILD)/%_eco/hash/views_$(1).md5
	$$(call run_eco,views,views_$(1),KF_VIEW=$(1))
	@touch $$@
endef
$(foreach view,shift $(CORNERS),$(eval $(call eco_view_rules,$(view))))
$(ECO_ENGINE)/views/$(ENGINE)_%.lib: $(ECO_ENGINE)/views/%.done
	@test -f $@

# Targets by level; the top's ECO reads the engine ECO's views and GDS
ECO_RESULTS = 11_final.gds $(foreach view,abstract shift $(CORNERS),views/$(view).done) reports/eco_func.done \
  reports/eco_shift.done
.PHONY: eco-engine eco-top
eco-engine: $(addprefix $(ECO_ENGINE)/,$(ECO_RESULTS))
eco-top: $(addprefix $(ECO_TOP)/,$(ECO_RESULTS))

# Checks of a build

# Checks of one build, with the arguments of its rules
# These rules read the build's databases, netlists and sign-off folders as they are, and never run the flow
# or the sign-off. A file that is missing fails its check.
define derivative_checks
OWN_$(1) := $$(OWN_CHECKS)/$(1)
FLAT_OUT_$(1) := $$(OWN_$(1))/flat
TOP_SDC_$(1) := constraints/$$(CONSTRAINTS_$(3))

# Floorplan and scan checks of the placed levels
.PHONY: $(1)-engine-check $(1)-top-check
$(1)-engine-check:
	$$(PYTHON) scripts/check_floorplan.py --level $(2) --def $$(BUILD)/$(2)/8_place.def \
	  --settings flow/$(2)/settings.tcl --lef $$(PLATFORM)/lef
$(1)-top-check:
	$$(PYTHON) scripts/check_floorplan.py --level $(3) --def $$(BUILD)/$(3)/8_place.def \
	  --settings flow/$(3)/settings.tcl --lef $$(PLATFORM)/lef --lef $$(BUILD)/$(2)/abstract.lef

# Scan shift through every chain of a placed level, and four-state outputs after reset
.PHONY: $(1)-scan-check-engine $(1)-scan-check-top $(1)-xcheck
$(1)-scan-check-engine:
	$$(PYTHON) scripts/scan_shift.py --level $(2) --build $$(BUILD) --scratch $$(CHECKS)/scan \
	  --platform $$(PLATFORM) --layout "$$(LAYOUT)" --simulate "$$(SIMULATE_NETLIST)" --threads $$(CHECK_THREADS)
$(1)-scan-check-top:
	$$(PYTHON) scripts/scan_shift.py --level $(3) --build $$(BUILD) --scratch $$(CHECKS)/scan \
	  --platform $$(PLATFORM) --layout "$$(LAYOUT)" --simulate "$$(SIMULATE_NETLIST)" --threads $$(CHECK_THREADS)
$(1)-xcheck:
	$$(PYTHON) scripts/xcheck.py --scratch $$(CHECKS)/xcheck --simulate "$$(SIMULATE)" --level $(3) --level $(2)

# Own sign-off checks
# The skew check reads the arrivals of the flat timing, so that runs first.
OWN_TARGETS_$(1) := $(1)-own-flat-timing $(1)-own-skew $(1)-own-channels $(1)-own-ir $(1)-own-cells \
  $(1)-own-utilization

.PHONY: $(1)-own-checks $(1)-own-bad-inputs $$(OWN_TARGETS_$(1))
$(1)-own-checks:
	@status=0; \
	for check in $$(OWN_TARGETS_$(1)); do $$(MAKE) --no-print-directory $$$$check || status=1; done; \
	exit $$$$status

# Flat timing of the top with the engines' netlists and parasitics on the updated kit
# The sessions run one at a time, so that the check keeps to its share of threads. A product that sets
# FLAT_FLOORS_PRODUCT before its rules are made holds its slacks to those floors instead of 0 ps.
$(1)-own-flat-timing:
	$$(PYTHON) scripts/flat_timing.py --level $(3) --kit $$(KIT) \
	  --top-netlist $$(BUILD)/$(3)/11_final.v --engine-netlist $$(BUILD)/$(2)/11_final.v \
	  --top-spef $$(BUILD)/$(3)/11_final.spef --engine-spef $$(BUILD)/$(2)/11_final.spef \
	  --sdc func=$$(TOP_SDC_$(1)).func.sdc --sdc shift=$$(TOP_SDC_$(1)).shift.sdc --corners $$(FLAT_CORNERS) \
	  --platform $$(PLATFORM) --layout "$$(LAYOUT)" --threads $$(CHECK_THREADS) --jobs 1 \
	  --out $$(FLAT_OUT_$(1))$(if $(FLAT_FLOORS_$(1)), $$(FLAT_FLOORS_$(1)))

# Core clock skew over the flat design
$(1)-own-skew:
	$$(PYTHON) scripts/clock_tree.py --level $(3) \
	  $$(foreach corner,$$(FLAT_CORNERS),$$(FLAT_OUT_$(1))/func_$$(corner)/arrivals.tsv) \
	  --clock core_clk --sdc $$(TOP_SDC_$(1)).func.sdc \
	  --newer-than $$(BUILD)/$(3)/11_final.spef $$(BUILD)/$(2)/11_final.spef

# Channels between neighbouring engines
$(1)-own-channels:
	$$(PYTHON) scripts/channels.py --level $(3) --def $$(BUILD)/$(3)/11_final.def \
	  --lef $$(BUILD)/$(2)/views/$$(ENGINE).lef

# Static drop of each level against its share, and of both together
$(1)-own-ir:
	$$(PYTHON) scripts/ir_total.py --level $(3) --engine-run $$(SIGNOFF_OUT)/$(2) --top-run $$(SIGNOFF_OUT)/$(3) \
	  --engine-def $$(BUILD)/$(2)/11_final.def --top-def $$(BUILD)/$(3)/11_final.def \
	  --engine-limits signoff/$(if $(4),kf_engine_$(4),$(2)).limits.toml \
	  --top-limits signoff/$(if $(4),kf_top_$(4),$(3)).limits.toml

# SLVT share, and no instance of a cell that the updated kit bans
$(1)-own-cells:
	@status=0; \
	$$(PYTHON) scripts/cell_report.py $$(BUILD)/$(2)/11_final.v --top $$(MODULE_$(2)) --level $(2) \
	  --banned --banned-list $$(KIT)/banned_cells.txt --pending signoff/pending || status=1; \
	$$(PYTHON) scripts/cell_report.py $$(BUILD)/$(3)/11_final.v --top $$(MODULE_$(3)) --level $(3) \
	  --banned --banned-list $$(KIT)/banned_cells.txt --pending signoff/pending || status=1; \
	exit $$$$status

# Utilization and floorplan of each level's final DEF
$(1)-own-utilization:
	@status=0; \
	$$(PYTHON) scripts/check_floorplan.py --final --level $(2) --def $$(BUILD)/$(2)/11_final.def \
	  --settings flow/$(2)/settings.tcl --lef $$(PLATFORM)/lef || status=1; \
	$$(PYTHON) scripts/check_floorplan.py --final --level $(3) --def $$(BUILD)/$(3)/11_final.def \
	  --settings flow/$(3)/settings.tcl --lef $$(PLATFORM)/lef --lef $$(BUILD)/$(2)/views/$$(ENGINE).lef \
	  || status=1; \
	exit $$$$status

# Each check fed a bad input, which it must fail
$(1)-own-bad-inputs:
	$$(PYTHON) scripts/bad_inputs.py --engine-level $(2) --top-level $(3) --kit $$(KIT) --build $$(BUILD) \
	  --scratch $$(OWN_$(1))/bad --platform $$(PLATFORM) --layout "$$(LAYOUT)" --threads $$(CHECK_THREADS) \
	  $$(if $$(filter 10_shift,$$(ROUTED_$(3))),--shift-stage)
endef

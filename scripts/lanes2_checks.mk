# Two-lane derivative checks

# These rules read the derivative's databases, netlists and sign-off folders as they are, and never run the flow
# or the sign-off. A file that is missing fails its check.
LANES2_ENGINE := $(BUILD)/$(ENGINE2)
LANES2_TOP := $(BUILD)/$(TOP2)
LANES2_SIGNOFF_ENGINE := $(SIGNOFF_OUT)/$(ENGINE2)
LANES2_SIGNOFF_TOP := $(SIGNOFF_OUT)/$(TOP2)
LANES2_OWN := $(OWN_CHECKS)/lanes2
LANES2_FLAT := $(LANES2_OWN)/flat
LANES2_TOP_SDC := constraints/$(CONSTRAINTS_$(TOP2))

# Floorplan and scan checks of the placed levels
.PHONY: lanes2-engine-check lanes2-top-check
lanes2-engine-check:
	$(PYTHON) scripts/check_floorplan.py --level $(ENGINE2) --def $(LANES2_ENGINE)/8_place.def \
	  --settings flow/$(ENGINE2)/settings.tcl --lef $(PLATFORM)/lef
lanes2-top-check:
	$(PYTHON) scripts/check_floorplan.py --level $(TOP2) --def $(LANES2_TOP)/8_place.def \
	  --settings flow/$(TOP2)/settings.tcl --lef $(PLATFORM)/lef --lef $(LANES2_ENGINE)/abstract.lef

# Scan shift through every chain of a placed level, and four-state outputs after reset
.PHONY: lanes2-scan-check-engine lanes2-scan-check-top lanes2-xcheck
lanes2-scan-check-engine:
	$(PYTHON) scripts/scan_shift.py --level $(ENGINE2) --build $(BUILD) --scratch $(CHECKS)/scan \
	  --platform $(PLATFORM) --layout "$(LAYOUT)" --simulate "$(SIMULATE_NETLIST)" --threads $(CHECK_THREADS)
lanes2-scan-check-top:
	$(PYTHON) scripts/scan_shift.py --level $(TOP2) --build $(BUILD) --scratch $(CHECKS)/scan \
	  --platform $(PLATFORM) --layout "$(LAYOUT)" --simulate "$(SIMULATE_NETLIST)" --threads $(CHECK_THREADS)
lanes2-xcheck:
	$(PYTHON) scripts/xcheck.py --scratch $(CHECKS)/xcheck --simulate "$(SIMULATE)" --level $(TOP2) --level $(ENGINE2)

# Own sign-off checks
# The skew check reads the arrivals of the flat timing, so that runs first.
LANES2_OWN_TARGETS := lanes2-own-flat-timing lanes2-own-skew lanes2-own-channels lanes2-own-ir lanes2-own-cells \
  lanes2-own-utilization

.PHONY: lanes2-own-checks lanes2-own-bad-inputs $(LANES2_OWN_TARGETS)
lanes2-own-checks:
	@status=0; \
	for check in $(LANES2_OWN_TARGETS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Flat timing of the top with the two-lane engines' netlists and parasitics on the updated kit
# The sessions run one at a time, so that the check keeps to its share of threads.
lanes2-own-flat-timing:
	$(PYTHON) scripts/flat_timing.py --level $(TOP2) --kit $(KIT) \
	  --top-netlist $(LANES2_TOP)/11_final.v --engine-netlist $(LANES2_ENGINE)/11_final.v \
	  --top-spef $(LANES2_TOP)/11_final.spef --engine-spef $(LANES2_ENGINE)/11_final.spef \
	  --sdc func=$(LANES2_TOP_SDC).func.sdc --sdc shift=$(LANES2_TOP_SDC).shift.sdc --corners $(FLAT_CORNERS) \
	  --platform $(PLATFORM) --layout "$(LAYOUT)" --threads $(CHECK_THREADS) --jobs 1 --out $(LANES2_FLAT)

# Core clock skew over the flat design
lanes2-own-skew:
	$(PYTHON) scripts/clock_tree.py --level $(TOP2) \
	  $(foreach corner,$(FLAT_CORNERS),$(LANES2_FLAT)/func_$(corner)/arrivals.tsv) \
	  --clock core_clk --sdc $(LANES2_TOP_SDC).func.sdc \
	  --newer-than $(LANES2_TOP)/11_final.spef $(LANES2_ENGINE)/11_final.spef

# Channels between neighbouring engines
lanes2-own-channels:
	$(PYTHON) scripts/channels.py --level $(TOP2) --def $(LANES2_TOP)/11_final.def \
	  --lef $(LANES2_ENGINE)/views/$(ENGINE).lef

# Static drop of each level against its share, and of both together
lanes2-own-ir:
	$(PYTHON) scripts/ir_total.py --level $(TOP2) --engine-run $(LANES2_SIGNOFF_ENGINE) --top-run $(LANES2_SIGNOFF_TOP) \
	  --engine-def $(LANES2_ENGINE)/11_final.def --top-def $(LANES2_TOP)/11_final.def \
	  --engine-limits signoff/$(ENGINE2).limits.toml --top-limits signoff/$(TOP2).limits.toml

# SLVT share, and no instance of a cell that the updated kit bans
lanes2-own-cells:
	@status=0; \
	$(PYTHON) scripts/cell_report.py $(LANES2_ENGINE)/11_final.v --top $(MODULE_$(ENGINE2)) --level $(ENGINE2) \
	  --banned --banned-list $(KIT)/banned_cells.txt --pending signoff/pending || status=1; \
	$(PYTHON) scripts/cell_report.py $(LANES2_TOP)/11_final.v --top $(MODULE_$(TOP2)) --level $(TOP2) \
	  --banned --banned-list $(KIT)/banned_cells.txt --pending signoff/pending || status=1; \
	exit $$status

# Utilization and floorplan of each level's final DEF
lanes2-own-utilization:
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --final --level $(ENGINE2) --def $(LANES2_ENGINE)/11_final.def \
	  --settings flow/$(ENGINE2)/settings.tcl --lef $(PLATFORM)/lef || status=1; \
	$(PYTHON) scripts/check_floorplan.py --final --level $(TOP2) --def $(LANES2_TOP)/11_final.def \
	  --settings flow/$(TOP2)/settings.tcl --lef $(PLATFORM)/lef --lef $(LANES2_ENGINE)/views/$(ENGINE).lef \
	  || status=1; \
	exit $$status

# Each derivative check fed a bad input, which it must fail
lanes2-own-bad-inputs:
	$(PYTHON) scripts/bad_inputs.py --engine-level $(ENGINE2) --top-level $(TOP2) --kit $(KIT) --build $(BUILD) \
	  --scratch $(LANES2_OWN)/bad --platform $(PLATFORM) --layout "$(LAYOUT)" --threads $(CHECK_THREADS)

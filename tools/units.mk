# ---------------------------------------------------------------------------
# units.mk
# Cells by unit and growth to placement, by gatesyn and laypnr
# ---------------------------------------------------------------------------

UNITS_BUILD   ?= build/units
UNITS_LEVELS  := bce_bank bce_tracker dunnart_bce
GROWTH_BUILD  ?= $(LAYOUT_BUILD)

.PHONY: units units-bad cell-growth $(addprefix units-,$(UNITS_LEVELS))

# ---- Cells by unit --------------------------------------------------------

# Each level is synthesized again with its modules kept, and the units are
# held to the flat netlist of the build as it stands, which is never remade
# from here. The rules always run, so that a new flat netlist is never
# compared with old units. The levels run one after another to stay within
# four threads.
define units_level
units-$(1): tools/unit_cells.tcl tools/synth.tcl
	@mkdir -p $(UNITS_BUILD)
	VIEW_ROOT=$(SYNTH_BUILD) $(GATESYN) tools/unit_cells.tcl $(1) $(UNITS_BUILD) $(SYNTH_BUILD)/$(1)/synth.v \
	    $(call design_files,$(1)) > $(UNITS_BUILD)/$(1).log 2>&1; \
	    status=$$$$?; grep -E '^(PASS|FAIL) ' $(UNITS_BUILD)/$(1).log; \
	    [ $$$$status -eq 0 ] || { tail -n 5 $(UNITS_BUILD)/$(1).log; rm -f $(UNITS_BUILD)/$(1).txt; exit 1; }
	cat $(UNITS_BUILD)/$(1).txt
endef
$(foreach level,$(UNITS_LEVELS),$(eval $(call units_level,$(level))))

units: $(addprefix units-,$(UNITS_LEVELS))

# The bank's units against its flat netlist with every AO32x1_ASAP7_75t_R
# taken out, a quarter of its cells
units-bad: tools/unit_cells.tcl tools/synth.tcl
	@mkdir -p $(UNITS_BUILD)/bad
	grep -v '^ *AO32x1_ASAP7_75t_R ' $(SYNTH_BUILD)/bce_bank/synth.v > $(UNITS_BUILD)/bad/synth.v
	! cmp -s $(SYNTH_BUILD)/bce_bank/synth.v $(UNITS_BUILD)/bad/synth.v
	! VIEW_ROOT=$(SYNTH_BUILD) $(GATESYN) tools/unit_cells.tcl bce_bank $(UNITS_BUILD)/bad \
	    $(UNITS_BUILD)/bad/synth.v $(call design_files,bce_bank) > $(UNITS_BUILD)/bad/bce_bank.log 2>&1
	grep -E '^(PASS|FAIL) ' $(UNITS_BUILD)/bad/bce_bank.log
	grep -q '^FAIL unit_cells.bce_bank units .* against flat' $(UNITS_BUILD)/bad/bce_bank.log \
	    || { echo "missing: FAIL unit_cells.bce_bank units .. against flat"; exit 1; }

# ---- Growth to placement --------------------------------------------------

# The synthesized netlists and routed layouts are read as they stand
cell-growth: scripts/cell_growth.tcl
	@mkdir -p $(UNITS_BUILD)
	$(LAYOUT_ENV) BUILD_ROOT=$(GROWTH_BUILD) GROWTH_REPORT=$(UNITS_BUILD)/growth.txt \
	    $(LAYPNR) -log $(UNITS_BUILD)/cell_growth.log scripts/cell_growth.tcl > /dev/null; \
	status=$$?; grep -E '^(PASS|FAIL) ' $(UNITS_BUILD)/cell_growth.log; cat $(UNITS_BUILD)/growth.txt; exit $$status

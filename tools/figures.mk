# ---------------------------------------------------------------------------
# figures.mk
# Routed-layout figures of all levels, run by laypnr
# ---------------------------------------------------------------------------

FIGURES_BUILD   ?= $(LAYOUT_BUILD)
FIGURES_LOG_DIR ?= build/checks
FIGURES_CASE    := tests/cases/layout_figures

.PHONY: layout-figures layout-figures-bad

# The routed layouts are read as they stand and never remade from here, so
# a missing or stale level shows up as a failed figure rather than a build.
layout-figures: scripts/layout_figures.tcl
	mkdir -p $(FIGURES_LOG_DIR)
	$(LAYOUT_ENV) BUILD_ROOT=$(FIGURES_BUILD) \
	    $(LAYPNR) -log $(FIGURES_LOG_DIR)/layout_figures.log scripts/layout_figures.tcl > /dev/null; \
	status=$$?; grep -E '^(PASS|FAIL|error) ' $(FIGURES_LOG_DIR)/layout_figures.log; exit $$status

# The test layouts break one figure of each kind, leave the others within
# their limits, and leave the tracker without hold buffers. The tracker's
# layout is copied with 43,000 inverters added, above its planned count.
FIGURES_BAD_ROOT := $(FIGURES_LOG_DIR)/layout_figures_case
FIGURES_BAD_LINES := \
    'FAIL cells_as_placed ' \
    'FAIL cells_as_placed.bce_bank ' \
    'FAIL cells_as_placed.bce_tracker .*+[0-9.]*% from' \
    'FAIL utilization.bce_bank ' \
    'FAIL strip.north ' \
    'PASS strip.south ' \
    'FAIL channel.u_bank1-u_tracker ' \
    'PASS channel.u_bank2-u_bank3 ' \
    'FAIL slvt_share.bce_bank ' \
    'PASS slvt_share.bce_tracker ' \
    'FAIL hold_share.bce_bank ' \
    'FAIL hold_share.bce_tracker .*not measured'

layout-figures-bad: scripts/layout_figures.tcl $(wildcard $(FIGURES_CASE)/*/final.def $(FIGURES_CASE)/*/views/*.lef)
	mkdir -p $(FIGURES_LOG_DIR)
	rm -rf $(FIGURES_BAD_ROOT)
	cp -r $(FIGURES_CASE) $(FIGURES_BAD_ROOT)
	awk -v extra=43000 '/^COMPONENTS/ { print "COMPONENTS", $$2 + extra, ";"; \
	        for (i = 0; i < extra; i++) printf "    - grown%d INVx1_ASAP7_75t_R ;\n", i; next } { print }' \
	    $(FIGURES_CASE)/bce_tracker/final.def > $(FIGURES_BAD_ROOT)/bce_tracker/final.def
	! $(LAYOUT_ENV) BUILD_ROOT=$(FIGURES_BAD_ROOT) \
	    $(LAYPNR) -log $(FIGURES_LOG_DIR)/layout_figures_bad.log scripts/layout_figures.tcl > /dev/null
	for line in $(FIGURES_BAD_LINES); do \
	    grep -q "^$$line" $(FIGURES_LOG_DIR)/layout_figures_bad.log || { echo "missing: $$line"; exit 1; }; \
	done

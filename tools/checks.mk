# ---------------------------------------------------------------------------
# checks.mk
# Flat timing, flat skew and B-stepping count
# ---------------------------------------------------------------------------

LAYPNR        ?= laypnr -exit -no_splash -threads 4
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

# Routed levels, their parasitics, the sessions' own files and the logs
CHECK_BUILD   ?= build
SPEF_ROOT     ?= $(CHECK_BUILD)
FLAT_DIR      ?= $(CHECK_BUILD)/flat
CHECK_LOGS    ?= build/checks
CHECK_TIMEOUT ?= 900

FLAT_LEVELS   := bce_bank bce_tracker dunnart_bce
FLAT_CORNERS  := slow fast
SDC_SUFFIX    ?=
BSTEP_SHARE   ?=
FLAT_ENV       = BUILD_ROOT=$(CHECK_BUILD) SPEF_ROOT=$(SPEF_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) SDC_SUFFIX=$(SDC_SUFFIX) \
                 BSTEP_SHARE=$(BSTEP_SHARE)
FLAT_RUN       = timeout $(CHECK_TIMEOUT) $(LAYPNR)

.PHONY: flat-spef flat-timing flat-skew bstep-count flat-timing-bad flat-skew-bad bstep-count-bad \
        bstep-count-zero-bad checks-flat checks-flat-bad

# ---- Parasitics -----------------------------------------------------------

# The routed layouts are named by absolute path, which no layout stage
# matches, so a check never starts a rebuild of a level. A missing layout
# stops the check.
define level_spef
$(SPEF_ROOT)/$(1)/spef/$(1)_$(2).spef: $(abspath $(CHECK_BUILD))/$(1)/final.odb scripts/extract_spef.tcl \
                                       flow/setup.tcl flow/settings/$(1).tcl
	mkdir -p $(FLAT_DIR)
	$(FLAT_ENV) LEVEL=$(1) CORNER=$(2) SPEF_DIR=$(SPEF_ROOT)/$(1)/spef \
	    $(FLAT_RUN) -log $(FLAT_DIR)/extract_$(1)_$(2).log scripts/extract_spef.tcl > /dev/null
endef
$(foreach level,$(FLAT_LEVELS),$(foreach corner,$(FLAT_CORNERS),$(eval $(call level_spef,$(level),$(corner)))))

FLAT_SPEF := $(foreach level,$(FLAT_LEVELS),$(foreach corner,$(FLAT_CORNERS),$(SPEF_ROOT)/$(level)/spef/$(level)_$(corner).spef))

flat-spef: $(FLAT_SPEF)

# ---- Checks ---------------------------------------------------------------

# One corner a session. Each session prints PASS or FAIL lines and exits
# non-zero on a failure. The log keeps the whole output, the terminal its
# figures and paths.
FLAT_SCRIPTS := scripts/flat_design.tcl $(foreach level,$(FLAT_LEVELS),constraints/$(level).sdc constraints/$(level)_b.sdc)

# log name, script, corners, output folder, extra environment; leaves the
# shell's status in 'status'
define flat_run
mkdir -p $(CHECK_LOGS) $(4); \
status=0; \
for corner in $(3); do \
    $(FLAT_ENV) OUT_DIR=$(4) CORNER=$$corner CORNERS="$(3)" $(5) \
        $(FLAT_RUN) -log $(4)/$(1)_$$corner.log $(2) || status=1; \
done > $(CHECK_LOGS)/$(1).log 2>&1; \
grep -E '^(PASS|FAIL|    )' $(CHECK_LOGS)/$(1).log
endef

flat-timing: $(FLAT_SPEF) scripts/flat_timing.tcl $(FLAT_SCRIPTS)
	@$(call flat_run,flat_timing,scripts/flat_timing.tcl,$(FLAT_CORNERS),$(FLAT_DIR)); exit $$status

flat-skew: $(FLAT_SPEF) scripts/flat_skew.tcl $(FLAT_SCRIPTS)
	@$(call flat_run,flat_skew,scripts/flat_skew.tcl,slow,$(FLAT_DIR)); exit $$status

# The last corner adds up the tallies of all, so stale ones go first
bstep-count: $(FLAT_SPEF) scripts/bstep_count.tcl $(FLAT_SCRIPTS)
	@rm -f $(FLAT_DIR)/bstep_*.tally
	@$(call flat_run,bstep_count,scripts/bstep_count.tcl,$(FLAT_CORNERS),$(FLAT_DIR)); exit $$status

checks-flat: flat-timing flat-skew bstep-count

# ---- Bad cases ------------------------------------------------------------

# Each check must fail on its case, and on the figure that the case breaks
FLAT_BAD_DIR := $(FLAT_DIR)/bad

flat-timing-bad: $(FLAT_SPEF) scripts/flat_timing.tcl $(FLAT_SCRIPTS) tests/cases/flat_timing/tight_clock.sdc
	@$(call flat_run,flat_timing_bad,scripts/flat_timing.tcl,slow,$(FLAT_BAD_DIR),CASE_SDC=tests/cases/flat_timing/tight_clock.sdc); \
	[ $$status -ne 0 ] && grep -q '^FAIL flat_setup_slack_slow_ps -' $(CHECK_LOGS)/flat_timing_bad.log

flat-skew-bad: $(FLAT_SPEF) scripts/flat_skew.tcl $(FLAT_SCRIPTS) tests/cases/flat_skew/bank3_late_clock.sdc
	@$(call flat_run,flat_skew_bad,scripts/flat_skew.tcl,slow,$(FLAT_BAD_DIR),CASE_SDC=tests/cases/flat_skew/bank3_late_clock.sdc); \
	[ $$status -ne 0 ] && grep -q '^FAIL flat_skew_u_bank3_ps ' $(CHECK_LOGS)/flat_skew_bad.log

bstep-count-bad: $(FLAT_SPEF) scripts/bstep_count.tcl $(FLAT_SCRIPTS) tests/cases/bstep_count/low_transition.tcl
	@rm -f $(FLAT_BAD_DIR)/bstep_*.tally
	@$(call flat_run,bstep_count_bad,scripts/bstep_count.tcl,slow,$(FLAT_BAD_DIR),CASE_SETTINGS=tests/cases/bstep_count/low_transition.tcl); \
	[ $$status -ne 0 ] && grep -q '^FAIL bstep_changes_bce_bank ' $(CHECK_LOGS)/bstep_count_bad.log

checks-flat-bad: flat-timing-bad flat-skew-bad bstep-count-bad

# The count with no repair allowed, as on the B layouts, and a transition
# limit of 60 ps, which hundreds of pins exceed, must fail on them
bstep-count-zero-bad: $(FLAT_SPEF) scripts/bstep_count.tcl $(FLAT_SCRIPTS) tests/cases/bstep_count/low_transition.tcl
	@rm -f $(FLAT_BAD_DIR)/zero/bstep_*.tally
	@$(call flat_run,bstep_count_zero_bad,scripts/bstep_count.tcl,slow,$(FLAT_BAD_DIR)/zero,BSTEP_SHARE=0 CASE_SETTINGS=tests/cases/bstep_count/low_transition.tcl); \
	[ $$status -ne 0 ] && grep -Eq '^FAIL bstep_transition_pins_bce_bank_slow [1-9][0-9]* 0$$' $(CHECK_LOGS)/bstep_count_zero_bad.log

# ---------------------------------------------------------------------------
# Makefile
# Build, test and sign-off of Dunnart-BCE
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

LEVELS      := bce_bank bce_tracker dunnart_bce
CONTENT_DIR := build/content

.DEFAULT_GOAL := synth

# ---- Content dates ---------------------------------------------------------------

# Every source takes the date at which its present content was first seen,
# and the tool versions are a file that changes only with them. The date
# rules of the stages then rerun a stage only when the content of one of
# its inputs has changed.
CONTENT_SOURCES = $(shell git ls-files --cached --others --exclude-standard 2>/dev/null)

define restore_dates
mkdir -p $(CONTENT_DIR);
for file in $(CONTENT_SOURCES); do
    [ -f "$$file" ] || continue;
    stamp=$(CONTENT_DIR)/files/$$file.sha256;
    sum=$$(sha256sum < "$$file");
    if [ ! -f "$$stamp" ] || [ "$$(cat "$$stamp")" != "$$sum" ]; then
        mkdir -p "$$(dirname "$$stamp")";
        echo "$$sum" > "$$stamp";
    fi;
    [ "$$file" -ot "$$stamp" ] || [ "$$file" -nt "$$stamp" ] && touch -r "$$stamp" "$$file";
done;
( $(TOOL_VERSIONS) ) > $(CONTENT_DIR)/versions.new 2>&1;
cmp -s $(CONTENT_DIR)/versions.new $(CONTENT_DIR)/versions || mv $(CONTENT_DIR)/versions.new $(CONTENT_DIR)/versions;
rm -f $(CONTENT_DIR)/versions.new
endef

include tools/synth.mk
include tools/layout.mk
include tools/figures.mk
include tools/sim.mk
include tools/scan_sim.mk
include tools/checks.mk
include tools/handoff.mk
include tools/units.mk
include tools/lockstep.mk
include tools/bank_ring.mk
include tools/urgent_fill.mk
include tools/squash_record.mk
include tools/sustained.mk

ifeq ($(MAKELEVEL),0)
$(shell $(restore_dates))
endif

# ---- Stages by level ----------------------------------------------------------------

.PHONY: floorplan place views

floorplan: $(addprefix floorplan-,$(LEVELS))
place:     $(addprefix place-,$(LEVELS))
views:     $(addprefix views-,bce_bank bce_tracker)

# ---- Checks --------------------------------------------------------------------------

.PHONY: test signoff $(addprefix signoff-ci-,$(LEVELS)) $(addprefix early-,$(LEVELS))

# Lock, design description, testbench and coverage at each level; the
# mutants are drawn over all modules at the top, whose design holds every
# partition's RTL too. The goals stay out: they include the die area, which
# only a run with the layout measures, and the bench itself fails below 4.0
# lookups or updates per cycle.
CI_CHECKS_bce_bank    := lock,design,bench,coverage
CI_CHECKS_bce_tracker := lock,design,bench,coverage
CI_CHECKS_dunnart_bce := lock,design,bench,coverage,mutants
CI_CORES_bce_bank     := 2
CI_CORES_bce_tracker  := 2
CI_CORES_dunnart_bce  := 10

define signoff_ci
signoff-ci-$(1):
	signoff run signoff/$(1).toml --only $$(CI_CHECKS_$(1)) -j $$(CI_CORES_$(1)) --out build/signoff-ci/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_ci,$(level))))

# Constraints and taps before routing: the bank on its placed layout, the
# others on their synthesized netlists
early-bce_bank: build/bce_bank/2_place.odb
	signoff run signoff/bce_bank.toml --early build/bce_bank/2_place.def --out build/signoff-early/bce_bank

early-bce_tracker: build/bce_tracker/synth.stamp
	signoff run signoff/bce_tracker.toml --early build/bce_tracker/synth.v --out build/signoff-early/bce_tracker

early-dunnart_bce: build/dunnart_bce/synth.stamp
	signoff run signoff/dunnart_bce.toml --early build/dunnart_bce/synth.v --out build/signoff-early/dunnart_bce

# Every configuration of both steppings reads, with its includes
.PHONY: signoff-validate
signoff-validate:
	@for config in $(LEVELS) $(addsuffix _b,$(LEVELS)); do \
	    signoff validate signoff/$$config.toml || exit 1; \
	done

# What CI runs, in five independent groups side by side. Each check keeps
# its log in build/ci, runs whatever the others gave, and the last line
# counts them.
CI_DIR := build/ci

define run_check
$(MAKE) --no-print-directory $(1) > $(CI_DIR)/$(1).log 2>&1 \
    && echo PASS > $(CI_DIR)/$(1).result || echo FAIL > $(CI_DIR)/$(1).result; \
echo "$$(cat $(CI_DIR)/$(1).result) $(1)";
endef

CI_LAYOUT := layout-ci equiv-bce_bank equiv-bad-bce_bank early-bce_bank
CI_BENCH  := signoff-ci-bce_bank signoff-ci-bce_tracker
CI_TOP    := signoff-ci-dunnart_bce
CI_EARLY  := early-bce_tracker early-dunnart_bce reset-x reset-x-bad layout-figures-bad \
             signoff-validate eco-count-bad handoff-bad sim-crossing-reset-bad lockstep-short lockstep-bad \
             lockstep-bad-fill sim-bank-ring clock-latency-bad sim-urgent-fill sim-urgent-fill-bad \
             sim-squash-record sim-squash-record-bad bench-verdict-bad
CI_SIM    := sim-verilator sim-seeds sim-seeds-bad sim-crossing-bad sim-sustained-ci sim-sustained-bad
TESTS     := $(CI_TOP) $(CI_BENCH) $(CI_LAYOUT) $(CI_EARLY) $(CI_SIM)

.PHONY: ci-layout ci-bench ci-top ci-early ci-sim
ci-layout:
	@$(foreach check,$(CI_LAYOUT),$(call run_check,$(check)))
ci-bench:
	@$(foreach check,$(CI_BENCH),$(call run_check,$(check)))
ci-top:
	@$(foreach check,$(CI_TOP),$(call run_check,$(check)))
ci-early:
	@$(foreach check,$(CI_EARLY),$(call run_check,$(check)))
ci-sim:
	@$(foreach check,$(CI_SIM),$(call run_check,$(check)))

test:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -j5 ci-top ci-layout ci-bench ci-early ci-sim
	@passed=0; failed=0; \
	for check in $(TESTS); do \
	    echo "==== $$check: last lines of $(CI_DIR)/$$check.log"; \
	    tail -n 25 $(CI_DIR)/$$check.log; \
	    if [ "$$(cat $(CI_DIR)/$$check.result 2>/dev/null)" = PASS ]; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$check"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee build/test_summary.txt; \
	[ $$failed -eq 0 ]

# The project's own checks of the routed levels, each with the case that
# must make it fail. Every check runs, and the target fails if any failed.
OWN_CHECKS   := checks-flat checks-flat-bad layout-figures layout-figures-bad checks-sim checks-sim-bad \
                equiv-dunnart_bce equiv-bad-dunnart_bce lockstep lockstep-bad lockstep-bad-fill sim-bank-ring \
                sim-bank-ring-bad sim-sustained sim-sustained-bad
OWN_CHECKS_B := checks-flat-b bstep-count-b-bad layout-figures-b scan-shift-b eco-count eco-count-bad equiv-b-bce_bank equiv-b-bce_tracker \
                equiv-b-dunnart_bce

# A conflict run whose errors include one that is not a listed miss
.PHONY: bench-verdict-bad
bench-verdict-bad: scripts/bench_verdict.py tests/cases/bench/unlisted_error.log tests/cases/bench/case_misses.txt
	@mkdir -p build
	! python3 scripts/bench_verdict.py --misses tests/cases/bench/case_misses.txt --run conflict \
	    tests/cases/bench/unlisted_error.log > build/bench_verdict_bad.txt
	cat build/bench_verdict_bad.txt
	grep -q '^BENCH FAIL 5 errors, 1 not listed, 0 listed but not seen$$' build/bench_verdict_bad.txt

.PHONY: own-checks own-checks-b checks-flat-b bstep-count-b-bad layout-figures-b scan-shift-b eco-count eco-count-bad \
        clock-latency clock-latency-bad

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "FAIL $$check"; }; \
	done; \
	echo "own checks: $$failed failed"; [ $$failed -eq 0 ]

# The B-stepping's layouts through the same checks, with its constraints,
# and every B netlist proved equal to the RTL. On these layouts the
# B-stepping count allows no hold endpoint below zero and no pin above the
# transition limit, and its failing case holds them so to 60 ps. The other
# failing cases are those of the A-stepping (equiv-bad-bce_bank and
# equiv-bad-dunnart_bce for the proofs), and the reset check reads the RTL,
# which both steppings share.
B_CHECK_LOGS := build/checks/b

checks-flat-b:
	$(MAKE) --no-print-directory checks-flat CHECK_BUILD=$(B_BUILD) SDC_SUFFIX=_b CHECK_LOGS=$(B_CHECK_LOGS) BSTEP_SHARE=0

bstep-count-b-bad:
	$(MAKE) --no-print-directory bstep-count-zero-bad CHECK_BUILD=$(B_BUILD) SDC_SUFFIX=_b CHECK_LOGS=$(B_CHECK_LOGS)

layout-figures-b:
	$(MAKE) --no-print-directory layout-figures FIGURES_BUILD=$(B_BUILD) FIGURES_LOG_DIR=$(B_CHECK_LOGS)

scan-shift-b:
	$(MAKE) --no-print-directory scan-shift SCAN_SIM_BUILD=build/scansim_b \
	    $(foreach level,$(LEVELS),SCAN_NETLIST_$(level)=$(B_BUILD)/$(level)/final.v)

# Changes of the ECO against the A-stepping's layout, at most 4% of each
# level's instances, with outline, pins, power grid and macros unchanged.
# The layouts are read as they stand, and a missing one fails the check.
eco-count: scripts/eco_count.py
	@mkdir -p $(B_CHECK_LOGS)
	@status=0; \
	for level in $(LEVELS); do \
	    python3 scripts/eco_count.py --level $$level --start $(LAYOUT_BUILD)/$$level/final.def \
	        --final $(B_BUILD)/$$level/final.def || status=1; \
	done > $(B_CHECK_LOGS)/eco_count.txt; \
	grep -Ev '^  ' $(B_CHECK_LOGS)/eco_count.txt; exit $$status

# The case adds 6% of its cells, moves its register file and widens a strap
eco-count-bad: scripts/eco_count.py tests/cases/eco_count/start.def tests/cases/eco_count/final.def
	@mkdir -p $(B_CHECK_LOGS)
	! python3 scripts/eco_count.py --level case --start tests/cases/eco_count/start.def \
	    --final tests/cases/eco_count/final.def > $(B_CHECK_LOGS)/eco_count_bad.txt
	grep -q '^FAIL case: 4 changed instances, over 4%' $(B_CHECK_LOGS)/eco_count_bad.txt
	grep -q '^FAIL case: power grid changed' $(B_CHECK_LOGS)/eco_count_bad.txt
	grep -q '^FAIL case: macros changed: u_array' $(B_CHECK_LOGS)/eco_count_bad.txt

# Clock latency at the ports of every level, read from the clock-tree arcs of
# the A-stepping's hand-off Liberty at SS and FF for a 20 ps edge (the table
# of the integration datasheet, section 5.2). The case has no clock-tree arc
# and must stop the script.
CLOCK_LATENCY := $(HANDOFF_ROOT)/clock_latency.txt
clock-latency: scripts/clock_latency.py
	python3 scripts/clock_latency.py --transition 20 \
	    $(foreach level,$(LEVELS),$(level):SS=$(HANDOFF_ROOT)/a/$(level)_slow.lib $(level):FF=$(HANDOFF_ROOT)/a/$(level)_fast.lib) \
	    > $(CLOCK_LATENCY).partial
	mv $(CLOCK_LATENCY).partial $(CLOCK_LATENCY); cat $(CLOCK_LATENCY)

clock-latency-bad: scripts/clock_latency.py tests/cases/clock_latency/no_tree_arcs.lib
	@mkdir -p build
	! python3 scripts/clock_latency.py case:SS=tests/cases/clock_latency/no_tree_arcs.lib 2> build/clock_latency_bad.txt
	grep -q 'clk lacks a clock-tree arc' build/clock_latency_bad.txt

own-checks-b:
	@failed=0; \
	for check in $(OWN_CHECKS_B); do \
	    $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "FAIL $$check"; }; \
	done; \
	echo "own checks, B-stepping: $$failed failed"; [ $$failed -eq 0 ]

# ---- Sign-off ------------------------------------------------------------------

# Every level of both steppings to GDS, the ECO included, then the command
# on all six configurations, each in a folder of its own. A top starts once
# both of its partitions' runs have ended, because its levels check reads
# their reports. A release compares its figures with runs/signoff.csv, which
# a run with SIGNOFF_FLAGS=--record writes. A missing status file counts as
# a failure.
SIGNOFF_CONFIGS := $(LEVELS) $(addsuffix _b,$(LEVELS))
SIGNOFF_CORES   ?= 4
SIGNOFF_JOBS    ?= 5
SIGNOFF_FLAGS   ?= --release
SIGNOFF_LOGS    := build/signoff-logs

.PHONY: signoff layouts own-checks-all signoff-handoff $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))

layouts: $(addprefix finish-,$(LEVELS)) $(addprefix eco-,$(LEVELS))

define signoff_run
signoff-run-$(1):
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/$(1).toml -j $$(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
	    echo $$$$? > $(SIGNOFF_LOGS)/$(1).status; tail -n 1 $(SIGNOFF_LOGS)/$(1).log
endef
$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call signoff_run,$(config))))

# The two tops run side by side. The mutants check of a top can hold one
# equivalence process of 7 to 9 GB a thread, and two tops at four threads
# each ran out of 47 GB of memory without swap, so SIGNOFF_CORES_TOP=3 suits
# a machine without it.
SIGNOFF_CORES_TOP ?= 4
signoff-run-dunnart_bce:   private SIGNOFF_CORES = $(SIGNOFF_CORES_TOP)
signoff-run-dunnart_bce_b: private SIGNOFF_CORES = $(SIGNOFF_CORES_TOP)
signoff-run-dunnart_bce:   signoff-run-bce_bank signoff-run-bce_tracker
signoff-run-dunnart_bce_b: signoff-run-bce_bank_b signoff-run-bce_tracker_b

# A target run beside the sign-off runs, with its log and exit status
define logged_target
$(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
    echo $$? > $(SIGNOFF_LOGS)/$(1).status; tail -n 1 $(SIGNOFF_LOGS)/$(1).log
endef

# The own checks of both revisions and the hand-off views
own-checks-all:
	@mkdir -p $(SIGNOFF_LOGS)
	$(call logged_target,own-checks)
	$(call logged_target,own-checks-b)

signoff-handoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(call logged_target,handoff)

# The partitions' runs four at a time with the own checks and the hand-off
# views beside them, then both tops. The verdict counts every run, both sets
# of own checks and the views.
signoff: layouts
	@rm -rf $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-run-,$(LAYOUT_PARTITIONS)) \
	    $(addsuffix _b,$(addprefix signoff-run-,$(LAYOUT_PARTITIONS))) own-checks-all signoff-handoff \
	    signoff-run-dunnart_bce signoff-run-dunnart_bce_b
	@status=0; \
	for item in $(SIGNOFF_CONFIGS) own-checks own-checks-b handoff; do \
	    printf '%-16s exit %s  %s\n' $$item "$$(cat $(SIGNOFF_LOGS)/$$item.status)" "$$(tail -n 1 $(SIGNOFF_LOGS)/$$item.log)"; \
	    [ "$$(cat $(SIGNOFF_LOGS)/$$item.status)" = 0 ] || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# squash_record.mk
# Record and slot 0 squash tests in Poppy
# ---------------------------------------------------------------------------

SQUASH_RECORD_BUILD   ?= build/sim/squash_record
SQUASH_RECORD_RTL     ?= rtl
SQUASH_RECORD_RELEASE := ad7f010
SQUASH_RECORD_TOP     := squash_record_tb
SQUASH_RECORD_TESTS   := given threads in_flight
SQUASH_RECORD_TIMEOUT ?= 300

# Poppy's Verilator interface, as in lockstep.mk. SQUASH_RECORD_COMPILE set
# to a verilator command line builds the same bench in Verilator.
SQUASH_RECORD_COMPILE ?= $(POPPY) verilate --binary --timing -j 4 -Wno-fatal --top-module $(SQUASH_RECORD_TOP) -Itests

# Release 1.2 must fail every test with its own text
squash_record_text_given     := fe_throttle\[1\] in cycle 46: seen 0, expected 1
squash_record_text_threads   := fe_throttle\[0\] in cycle 46: seen 0, expected 1
squash_record_text_in_flight := fe_throttle\[1\] in cycle 48: seen 0, expected 1

.PHONY: sim-squash-record sim-squash-record-bad squash-record-compare

# ---- RTL copies -----------------------------------------------------------------

# The chosen folder is compared with the copy at every run and copied again
# when they differ, so that a build from another folder is never reused
$(SQUASH_RECORD_BUILD)/good/rtl/.copied: squash-record-compare
	@[ -f $@ ] && diff -rq -x .copied $(SQUASH_RECORD_RTL) $(@D) > /dev/null \
	    || { rm -rf $(@D); mkdir -p $(@D); cp $(SQUASH_RECORD_RTL)/*.v $(@D)/ && touch $@; }

$(SQUASH_RECORD_BUILD)/release/rtl/.copied:
	@git cat-file -e '$(SQUASH_RECORD_RELEASE)^{commit}' 2>/dev/null \
	    || { echo "squash record: commit $(SQUASH_RECORD_RELEASE) of release 1.2 is not in this clone"; exit 1; }
	rm -rf $(SQUASH_RECORD_BUILD)/release; mkdir -p $(SQUASH_RECORD_BUILD)/release
	set -o pipefail; git archive $(SQUASH_RECORD_RELEASE) rtl | tar -x -C $(SQUASH_RECORD_BUILD)/release
	touch $@

# ---- Builds ---------------------------------------------------------------------

# Arguments: build folder
define squash_record_bench
$(1)/V$(SQUASH_RECORD_TOP): $(1)/rtl/.copied models $(wildcard models/*.v) tests/squash_record_tb.sv \
                             tests/bce_top_harness.svh $(ICG_MODEL)
	printf '%s\n' $(1)/rtl/*.v $(wildcard models/*.v) $(ICG_MODEL) tests/squash_record_tb.sv > $(1)/files.f
	$(SQUASH_RECORD_COMPILE) -Mdir $(1) -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
endef
$(eval $(call squash_record_bench,$(SQUASH_RECORD_BUILD)/good))
$(eval $(call squash_record_bench,$(SQUASH_RECORD_BUILD)/release))

# ---- Runs -----------------------------------------------------------------------

# Arguments: bench binary, test, log. A failing bench ends in $fatal, whose
# own lines follow its verdict, so the verdict is the last BENCH PASS or
# BENCH FAIL line and the exit code is judged beside it. A run past the
# time-out ends with code 124.
define squash_record_run
timeout $(SQUASH_RECORD_TIMEOUT) $(1) +test=$(2) +period_ns=$(BENCH_PERIOD) > $(3) 2>&1; \
status=$$?; \
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(3) | tail -n 1); \
printf '%-10s exit %-4s %s\n' "$(2)" "$$status" "$${verdict:-no verdict}"
endef

sim-squash-record: $(SQUASH_RECORD_BUILD)/good/V$(SQUASH_RECORD_TOP)
	@failed=0; \
	for test in $(SQUASH_RECORD_TESTS); do \
	    log=$(SQUASH_RECORD_BUILD)/good/$$test.log; \
	    $(call squash_record_run,$<,$$test,$$log); \
	    [ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ] || { failed=1; grep -m 5 'BENCH ERROR' $$log; }; \
	done; \
	exit $$failed

# ---- Release 1.2 ------------------------------------------------------------------

sim-squash-record-bad: $(addprefix sim-squash-record-bad-,$(SQUASH_RECORD_TESTS))

$(addprefix sim-squash-record-bad-,$(SQUASH_RECORD_TESTS)): sim-squash-record-bad-%: \
        $(SQUASH_RECORD_BUILD)/release/V$(SQUASH_RECORD_TOP)
	@log=$(SQUASH_RECORD_BUILD)/release/$*.log; \
	$(call squash_record_run,$<,$*,$$log); \
	grep -m 3 'BENCH ERROR' $$log; \
	[ "$$status" != 0 ] && [ "$$status" != 124 ] && [ "$${verdict#BENCH FAIL}" != "$$verdict" ] \
	    && grep -q 'BENCH ERROR .*$(squash_record_text_$*)' $$log

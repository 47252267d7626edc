# ---------------------------------------------------------------------------
# urgent_fill.mk
# Urgent fill bench on present and release 1.2 RTL
# ---------------------------------------------------------------------------

URGENT_FILL_BUILD   ?= build/sim/urgent_fill
URGENT_FILL_RTL     ?= rtl
URGENT_FILL_RELEASE := ad7f010
URGENT_FILL_TOP     := urgent_fill_tb
URGENT_FILL_TIMEOUT ?= 300

# Poppy's Verilator interface builds the bench in seconds, as for the
# lock-step runs. URGENT_FILL_COMPILE='$(VERILATOR) --binary --timing ...'
# builds the same bench in Verilator.
URGENT_FILL_COMPILE = $(POPPY) verilate --binary --timing -j 4 -Wno-fatal --top-module $(URGENT_FILL_TOP) -Itests

# Release 1.2 grants the urgent fill of cycle 5 to R1, allocated in cycle 4
URGENT_FILL_BAD_TEXT := R1 won in cycle 5, allocated in cycle 4

.PHONY: sim-urgent-fill sim-urgent-fill-bad urgent-fill-list

# ---- Builds ---------------------------------------------------------------------

# Arguments: build folder, RTL folder, prerequisites of that RTL. The file
# list is replaced only when it changes, so that a build folder pointed at
# another RTL folder is built again.
define urgent_fill_bench
$(1)/files.f: urgent-fill-list $(3)
	mkdir -p $(1)
	printf '%s\n' $(2)/*.v $(wildcard models/*.v) $(ICG_MODEL) tests/urgent_fill_tb.sv > $$@.new
	cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(1)/V$(URGENT_FILL_TOP): $(1)/files.f $(3) $(wildcard models/*.v) tests/urgent_fill_tb.sv tests/bce_top_harness.svh \
                          $(ICG_MODEL)
	$(URGENT_FILL_COMPILE) -Mdir $(1) -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
endef

# The folder is a prerequisite too, so that a removed file is noticed
$(eval $(call urgent_fill_bench,$(URGENT_FILL_BUILD)/good,$(URGENT_FILL_RTL),$(URGENT_FILL_RTL) $(wildcard $(URGENT_FILL_RTL)/*.v)))

# Release 1.2 is taken from its commit, which every clone of main holds
$(URGENT_FILL_BUILD)/release/rtl/.extracted:
	@git cat-file -e '$(URGENT_FILL_RELEASE)^{commit}' 2>/dev/null \
	    || { echo "urgent fill: commit $(URGENT_FILL_RELEASE) of release 1.2 is not in this clone"; exit 1; }
	rm -rf $(@D); mkdir -p $(@D)
	set -o pipefail; git archive $(URGENT_FILL_RELEASE) rtl | tar -x -C $(URGENT_FILL_BUILD)/release
	ls $(@D)/*.v > /dev/null
	touch $@

$(eval $(call urgent_fill_bench,$(URGENT_FILL_BUILD)/release/bench,$(URGENT_FILL_BUILD)/release/rtl,$(URGENT_FILL_BUILD)/release/rtl/.extracted))

# ---- Runs -----------------------------------------------------------------------

# Arguments: bench, log. Sets status and verdict, the last BENCH PASS or
# BENCH FAIL line, and prints the trial lines and the first errors.
define urgent_fill_run
timeout $(URGENT_FILL_TIMEOUT) $(1) +period_ns=$(BENCH_PERIOD) > $(2) 2>&1; status=$$?; \
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2) | tail -n 1); \
grep -E '^trial ' $(2); \
grep -m 5 'BENCH ERROR' $(2)
endef

sim-urgent-fill: $(URGENT_FILL_BUILD)/good/V$(URGENT_FILL_TOP)
	@$(call urgent_fill_run,$<,$(URGENT_FILL_BUILD)/good/run.log); \
	printf 'urgent fill, %s: exit %s, %s\n' "$(URGENT_FILL_RTL)" "$$status" "$${verdict:-no verdict}"; \
	[ "$$status" = 0 ] && [ "$$verdict" = "BENCH PASS" ]

# Passes only when the bench fails on release 1.2 with the expected error
sim-urgent-fill-bad: $(URGENT_FILL_BUILD)/release/bench/V$(URGENT_FILL_TOP)
	@$(call urgent_fill_run,$<,$(URGENT_FILL_BUILD)/release/run.log); \
	printf 'urgent fill, release 1.2: exit %s, %s\n' "$$status" "$${verdict:-no verdict}"; \
	[ "$$status" != 0 ] && case "$$verdict" in "BENCH FAIL"*) true;; *) false;; esac \
	    && grep -q 'BENCH ERROR .*$(URGENT_FILL_BAD_TEXT)' $(URGENT_FILL_BUILD)/release/run.log

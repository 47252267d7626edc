# ---------------------------------------------------------------------------
# sustained.mk
# Sustained uniform workload runs in Verilator
# ---------------------------------------------------------------------------

SUSTAINED_RTL       ?= rtl
SUSTAINED_BUILD     ?= build/sim/sustained
SUSTAINED_SEEDS     ?= $(shell seq 1 64)
SUSTAINED_CI_SEEDS  ?= $(shell seq 49 64)
SUSTAINED_BAD_SEEDS ?= 32 52 55 57 60
SUSTAINED_CYCLES    ?= 60000
SUSTAINED_JOBS      ?= 4
SUSTAINED_TIMEOUT   ?= 3600
SUSTAINED_TOP       := sustained_tb

# Release 1.2, the RTL of the bad case
SUSTAINED_RELEASE   := ad7f010

# The Verilator settings of the sign-off bench build, on another top
SUSTAINED_COMPILE = $(VERILATOR) --binary --timing -j 4 -Wno-fatal --top-module $(SUSTAINED_TOP) \
                    --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O0'

.PHONY: sim-sustained sim-sustained-ci sim-sustained-bad

# ---- RTL copies -----------------------------------------------------------------

# Every build reads its own copy, so that a change to the RTL during a build
# is never half taken
$(SUSTAINED_BUILD)/good/rtl/.copied: $(SUSTAINED_RTL) $(wildcard $(SUSTAINED_RTL)/*.v) $(wildcard models/*.v)
	rm -rf $(@D); mkdir -p $(@D)/models
	cp $(wildcard $(SUSTAINED_RTL)/*.v) $(@D)/
	cp $(wildcard models/*.v) $(@D)/models/
	ls $(@D)/*.v > /dev/null
	touch $@

$(SUSTAINED_BUILD)/release/rtl/.copied:
	@git cat-file -e '$(SUSTAINED_RELEASE)^{commit}' 2>/dev/null \
	    || { echo "sustained: commit $(SUSTAINED_RELEASE) of release 1.2 is not in this clone"; exit 1; }
	rm -rf $(@D); mkdir -p $(@D)/source
	set -o pipefail; git archive $(SUSTAINED_RELEASE) rtl models | tar -x -C $(@D)/source
	mv $(@D)/source/rtl/*.v $(@D)/
	mv $(@D)/source/models $(@D)/models
	rm -rf $(@D)/source
	ls $(@D)/*.v > /dev/null
	touch $@

# ---- Builds ---------------------------------------------------------------------

# Argument: build folder
define sustained_bench
$(1)/V$(SUSTAINED_TOP): $(1)/rtl/.copied tests/sustained_tb.sv $(ICG_MODEL)
	printf '%s\n' $(1)/rtl/*.v $(1)/rtl/models/*.v $(ICG_MODEL) tests/sustained_tb.sv > $(1)/files.f
	$(SUSTAINED_COMPILE) -Mdir $(1) -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
	touch $$@
endef
$(eval $(call sustained_bench,$(SUSTAINED_BUILD)/good))
$(eval $(call sustained_bench,$(SUSTAINED_BUILD)/release))

# ---- Runs -----------------------------------------------------------------------

# Arguments: bench binary, log folder, seeds. Runs every seed, then prints
# one line a seed with its exit code, verdict, time and drops per bank. A
# seed passes only with exit 0 and a PASS verdict line. The last line counts
# the failed seeds and those with a drop line.
define sustained_runs
[ -n "$(strip $(3))" ] || { echo "sustained: no seeds to run"; exit 1; }; \
rm -rf $(2); mkdir -p $(2); \
printf '%s\n' $(3) | xargs -P $(SUSTAINED_JOBS) -I{} sh -c \
    'start=$$(date +%s); \
    timeout $(SUSTAINED_TIMEOUT) $(1) +seed={} +cycles=$(SUSTAINED_CYCLES) > $(2)/seed_{}.log 2>&1; \
    echo $$? > $(2)/seed_{}.status; \
    echo $$(( $$(date +%s) - start )) > $(2)/seed_{}.seconds'; \
failed=0; \
dropping=0; \
for seed in $(3); do \
    log=$(2)/seed_$$seed.log; \
    status=$$(cat $(2)/seed_$$seed.status 2>/dev/null); \
    verdict=$$(sed -n 's/^sustained seed '$$seed', [0-9]* cycles, dropped per bank [0-9 ]*: \(PASS\|FAIL\)$$/\1/p' $$log); \
    drops=$$(sed -n 's/^sustained seed '$$seed', [0-9]* cycles, dropped per bank \([0-9 ]*\): .*$$/\1/p' $$log); \
    first=$$(grep -m 1 '^drop: ' $$log); \
    printf 'seed %-4s exit %-4s %-7s %4ss dropped per bank %-22s %s\n' "$$seed" "$${status:-none}" \
        "$${verdict:-none}" "$$(cat $(2)/seed_$$seed.seconds 2>/dev/null)" "$${drops:-none read}" "$$first"; \
    [ -n "$$first" ] && dropping=$$((dropping + 1)); \
    if [ "$$status" = 0 ] && [ "$$verdict" = PASS ]; then :; else \
        failed=$$((failed + 1)); grep -m 3 '^error at' $$log; fi; \
done; \
echo "sustained: $(words $(3)) seeds, $$failed failed, $$dropping with drops"; \
[ $$failed -eq 0 ]
endef

sim-sustained: $(SUSTAINED_BUILD)/good/V$(SUSTAINED_TOP)
	@$(call sustained_runs,$<,$(SUSTAINED_BUILD)/good/runs,$(SUSTAINED_SEEDS))

# A quarter of the seeds, among them four on which release 1.2 drops
sim-sustained-ci: $(SUSTAINED_BUILD)/good/V$(SUSTAINED_TOP)
	@$(call sustained_runs,$<,$(SUSTAINED_BUILD)/good/runs_ci,$(SUSTAINED_CI_SEEDS))

# ---- Bad case -------------------------------------------------------------------

# Release 1.2 must fail, and at least one seed must fail on a drop. The
# seeds are those of the full sweep on which it drops an update.
sim-sustained-bad: $(SUSTAINED_BUILD)/release/V$(SUSTAINED_TOP)
	@( $(call sustained_runs,$<,$(SUSTAINED_BUILD)/release/runs,$(SUSTAINED_BAD_SEEDS)) ) > $(SUSTAINED_BUILD)/release/sweep.log 2>&1; \
	status=$$?; \
	cat $(SUSTAINED_BUILD)/release/sweep.log; \
	[ $$status -ne 0 ] && grep -q '^seed .* exit [1-9][0-9]* *FAIL .*drop: bank [0-3] ' $(SUSTAINED_BUILD)/release/sweep.log

# ---------------------------------------------------------------------------
# lockstep.mk
# Release 1.1 and new RTL side by side in Poppy
# ---------------------------------------------------------------------------

LOCKSTEP_BUILD   ?= build/lockstep
LOCKSTEP_RELEASE := 67790aa
LOCKSTEP_JOBS    ?= 4
LOCKSTEP_TIMEOUT ?= 900

# Poppy's Verilator interface builds the two copies and the bench in seconds,
# where Verilator at -O0 takes minutes, and runs them faster too. Its random
# stream differs from Verilator's, so a seed here is not the stimulus of the
# same seed in sim-seeds. LOCKSTEP_COMPILE='$(VERILATOR_BUILD)' builds the
# same comparison in Verilator, with the stimulus of sim-seeds.
LOCKSTEP_COMPILE = $(POPPY) verilate --binary --timing -j 4 -Wno-fatal --top-module $(BENCH_TOP)

# Entries are TEST, TEST:SEED or TEST:SEED:CYCLES
LOCKSTEP_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32
LOCKSTEP_RUNS  := $(BENCH_RUNS) $(addprefix workload:,$(LOCKSTEP_SEEDS))
LOCKSTEP_SHORT := workload core_reset ring_reset random:1 $(addsuffix :1500,$(addprefix workload:,2 3 4 5))

# One gate of the new copy changed, in a module that every workload cycle uses
LOCKSTEP_BAD_FILE := rtl/bce_bank_arbiter.v
LOCKSTEP_BAD_SED  := tests/cases/lockstep/arbiter_lead_or.sed

# The fill word left out of the counter update (review finding AR-01)
LOCKSTEP_FILL_FILE := rtl/bce_bank_wcb.v
LOCKSTEP_FILL_SED  := tests/cases/lockstep/wcb_no_fill_term.sed

.PHONY: lockstep lockstep-short lockstep-bad lockstep-bad-fill

# Repairs made after release 1.2, as FILE:SCRIPT, applied to the release 1.1
# copy so that the comparison holds every other cycle to release 1.1.
# LOCKSTEP_REPAIRS= leaves them out, to show the cycles that they change.
LOCKSTEP_REPAIRS ?= bce_bank_age.v:repair_age_order bce_bank_fill.v:repair_writeback_start \
                    bce_tracker_blocks.v:repair_squash_valid
LOCKSTEP_REPAIR_SEDS := $(foreach repair,$(LOCKSTEP_REPAIRS),tests/cases/lockstep/$(lastword $(subst :, ,$(repair))).sed)

# ---- Release 1.1 copy ---------------------------------------------------------

# Each repair script must change its file
$(LOCKSTEP_BUILD)/release/files.f: scripts/prefix_modules.py $(LOCKSTEP_REPAIR_SEDS)
	@git cat-file -e '$(LOCKSTEP_RELEASE)^{commit}' 2>/dev/null \
	    || { echo "lockstep: commit $(LOCKSTEP_RELEASE) of release 1.1 is not in this clone"; exit 1; }
	rm -rf $(@D); mkdir -p $(@D)/source
	set -o pipefail; git archive $(LOCKSTEP_RELEASE) rtl models | tar -x -C $(@D)/source
	@for repair in $(LOCKSTEP_REPAIRS); do \
	    file=$(@D)/source/rtl/$${repair%%:*}; \
	    sed -f tests/cases/lockstep/$${repair##*:}.sed $$file > $$file.repaired; \
	    ! cmp -s $$file $$file.repaired || { echo "lockstep: $${repair##*:} changes nothing"; exit 1; }; \
	    mv $$file.repaired $$file; echo "lockstep: release 1.1 copy takes $${repair##*:}"; \
	done
	python3 scripts/prefix_modules.py --prefix release_ --out $(@D)/rtl \
	    $(@D)/source/rtl/*.v $(@D)/source/models/*.v > $@.new
	mv $@.new $@

# ---- New copy ---------------------------------------------------------------------

# The crossing check binds to the new copy's handshakes under their new name.
# The folders are prerequisites too, so that a removed file is noticed.
# Arguments: folder, sed script or nothing, the file it changes.
define lockstep_new_copy
$(1)/files.f: rtl models $(wildcard rtl/*.v models/*.v) tb/bce_crossing_check.sv scripts/prefix_modules.py $(2)
	rm -rf $(1); mkdir -p $(1)/source
	cp $(wildcard rtl/*.v models/*.v) $(1)/source/
	$(if $(2),sed -f $(2) $(3) > $(1)/source/$(notdir $(3)))
	$(if $(2),! cmp -s $(3) $(1)/source/$(notdir $(3)))
	python3 scripts/prefix_modules.py --prefix new_ --out $(1)/rtl --refer tb/bce_crossing_check.sv \
	    $(1)/source/*.v > $$@.new
	mv $$@.new $$@
endef
$(eval $(call lockstep_new_copy,$(LOCKSTEP_BUILD)/new,))
$(eval $(call lockstep_new_copy,$(LOCKSTEP_BUILD)/new_bad,$(LOCKSTEP_BAD_SED),$(LOCKSTEP_BAD_FILE)))
$(eval $(call lockstep_new_copy,$(LOCKSTEP_BUILD)/new_bad_fill,$(LOCKSTEP_FILL_SED),$(LOCKSTEP_FILL_FILE)))

# ---- Builds ----------------------------------------------------------------------

# Arguments: build folder, new copy folder
define lockstep_bench
$(1)/V$(BENCH_TOP): $(LOCKSTEP_BUILD)/release/files.f $(2)/files.f tests/lockstep_dunnart_bce.sv \
                    $(filter-out tb/bce_crossing_check.sv,$(BENCH_SOURCES)) $(ICG_MODEL)
	rm -rf $(1); mkdir -p $(1)
	cat $(LOCKSTEP_BUILD)/release/files.f $(2)/files.f > $(1)/files.f
	printf '%s\n' $(ICG_MODEL) tests/lockstep_dunnart_bce.sv \
	    $(filter-out tb/bce_crossing_check.sv,$(BENCH_SOURCES)) >> $(1)/files.f
	$(LOCKSTEP_COMPILE) -Mdir $(1) -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
endef
$(eval $(call lockstep_bench,$(LOCKSTEP_BUILD)/bench,$(LOCKSTEP_BUILD)/new))
$(eval $(call lockstep_bench,$(LOCKSTEP_BUILD)/bench_bad,$(LOCKSTEP_BUILD)/new_bad))
$(eval $(call lockstep_bench,$(LOCKSTEP_BUILD)/bench_bad_fill,$(LOCKSTEP_BUILD)/new_bad_fill))

# ---- Runs -------------------------------------------------------------------------

# Two-state runs use the built bench. Four-state runs elaborate the same file
# list in Poppy's own simulator, where an unknown bit in one copy against a
# known bit in the other is a difference; they take about three times as
# long, so the seeds run in two states only.
LOCKSTEP_FOUR_STATE = $(POPPY) sim -f $(LOCKSTEP_BUILD)/bench/files.f --top $(BENCH_TOP) --seed 1 \
                      --threads 1 --build-threads 1

# Arguments: simulator command, log folder, entries, label. Prints one line
# a run, and fails when a run does not pass the bench with exit 0 and a
# comparison summary of zero differences. A run past the time-out fails.
define lockstep_runs
rm -rf $(2); mkdir -p $(2); \
printf '%s\n' $(3) | xargs -P $(LOCKSTEP_JOBS) -n 1 sh -c \
    'name=$$(echo $$0 | tr ":" "_"); \
    set -- $$(echo $$0 | tr ":" " "); \
    args="+test=$$1"; \
    [ -n "$$2" ] && args="$$args +seed=$$2"; \
    [ -n "$$3" ] && args="$$args +cycles=$$3"; \
    timeout $(LOCKSTEP_TIMEOUT) $(1) $$args +period_ns=$(BENCH_PERIOD) > $(2)/$$name.log 2>&1; \
    echo $$? > $(2)/$$name.status'; \
failed=0; \
for entry in $(3); do \
    name=$$(echo $$entry | tr ':' '_'); \
    log=$(2)/$$name.log; \
    status=$$(cat $(2)/$$name.status 2>/dev/null); \
    verdict=$$($(call bench_verdict,$$log,$${entry%%:*})); bench=$$?; \
    summary=$$(grep -m 1 '^lockstep: .* differs at' $$log || grep -m 1 '^lockstep: .* edges compared' $$log); \
    printf '%-11s %-16s exit %-4s %-16s %s\n' "$(4)" "$$name" "$${status:-none}" "$$verdict" \
        "$${summary:-no comparison summary}"; \
    if [ "$$status" = 0 ] && [ "$$bench" = 0 ] \
        && grep -q '^lockstep: .* edges compared, 0 differences$$' $$log \
        && ! grep -q '^lockstep: .* differs at' $$log; then :; else failed=$$((failed + 1)); fi; \
done; \
echo "lockstep, $(4): $(words $(3)) runs, $$failed failed"; \
[ $$failed -eq 0 ]
endef

# Both sets always run, and the target fails if either failed
define lockstep_sets
status=0; \
( $(call lockstep_runs,$(LOCKSTEP_BUILD)/bench/V$(BENCH_TOP),$(1),$(2),two-state) ) || status=1; \
( $(call lockstep_runs,$(LOCKSTEP_FOUR_STATE),$(1)_four_state,$(3),four-state) ) || status=1; \
exit $$status
endef

lockstep: $(LOCKSTEP_BUILD)/bench/V$(BENCH_TOP)
	@$(call lockstep_sets,$(LOCKSTEP_BUILD)/runs,$(LOCKSTEP_RUNS),$(BENCH_RUNS))

lockstep-short: $(LOCKSTEP_BUILD)/bench/V$(BENCH_TOP)
	@$(call lockstep_sets,$(LOCKSTEP_BUILD)/runs_short,$(LOCKSTEP_SHORT),workload core_reset)

# ---- Bad case ---------------------------------------------------------------------

# The workload must stop on a reported difference of fe_conf_high, which a
# lookup that should have lost its bank conflict and answered low shows
lockstep-bad: $(LOCKSTEP_BUILD)/bench_bad/V$(BENCH_TOP)
	@! ( $(call lockstep_runs,$<,$(LOCKSTEP_BUILD)/runs_bad,workload,two-state) ) > $(LOCKSTEP_BUILD)/runs_bad.txt 2>&1
	cat $(LOCKSTEP_BUILD)/runs_bad.txt
	grep -m 5 '^lockstep: .* differs at' $(LOCKSTEP_BUILD)/runs_bad/workload.log
	grep -q '^lockstep: fe_conf_high\[3:0\] differs at .*: release 1.1 [0-9a-f]*, new [0-9a-f]*$$' \
	    $(LOCKSTEP_BUILD)/runs_bad/workload.log

# Without the fill word every counter of a filled entry starts from its held
# increments, and the first lookup that reads one differs from release 1.1
lockstep-bad-fill: $(LOCKSTEP_BUILD)/bench_bad_fill/V$(BENCH_TOP)
	@! ( $(call lockstep_runs,$<,$(LOCKSTEP_BUILD)/runs_bad_fill,workload,two-state) ) \
	    > $(LOCKSTEP_BUILD)/runs_bad_fill.txt 2>&1
	cat $(LOCKSTEP_BUILD)/runs_bad_fill.txt
	grep -m 5 '^lockstep: .* differs at' $(LOCKSTEP_BUILD)/runs_bad_fill/workload.log

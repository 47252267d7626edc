# ---------------------------------------------------------------------------
# bank_ring.mk
# Directed bank and retire queue tests and their mutant cases
# ---------------------------------------------------------------------------

BANK_RING_BUILD := $(SIM_BUILD)/bank_ring
BANK_RING_TOP   := bank_ring_tb
BANK_RING_TESTS := registers status_age writeback_pairs lookup_ports idle_restart counter_saturation \
                   writeback_order retire_queue

# The same Verilator settings as the sign-off bench build, on another top
BANK_RING_COMPILE = $(VERILATOR) --binary --timing -j 4 -Wno-fatal --top-module $(BANK_RING_TOP) \
                    --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O0'

# Case name, the test that must fail on it, and the text of its failure
# An empty text marks a listed survivor, which must still pass its test.
# writeback_pairs reaches entry 9 only with more than four entries in use,
# where a forced writeback hides the idle count, so the test pin case of
# entry 9 survives and entry 13 stands in. retire_queue drives no
# resolution, so no update resets a counter and the pair that a
# retirement's updates take does not show: the case that moves a lone
# retirement on position 1 to pair 0 survives.
BANK_RING_CASES          := idle_gate_open idle_gate_test_pin idle_gate_test_pin_high wb_idle_any_write \
                            capture_while_requested hit_port3_index6_high idle_no_fill_restart \
                            saturate_entry8_nibble1_odd oldest_entry12_ignores_entry3 waiting_second_port0 \
                            dropped_block_kept lone_second_pair0
case_test_idle_gate_open                 := writeback_pairs
case_text_idle_gate_open                 := bank 0 entry 1, probes lost
case_test_idle_gate_test_pin             := writeback_pairs
case_text_idle_gate_test_pin             :=
case_test_idle_gate_test_pin_high        := writeback_pairs
case_text_idle_gate_test_pin_high        := bank 3 entry 13, probes lost
case_test_wb_idle_any_write              := registers
case_text_wb_idle_any_write              := bank 0 register 4
case_test_capture_while_requested        := status_age
case_text_capture_while_requested        := bank 1 trial
case_test_hit_port3_index6_high          := lookup_ports
case_text_hit_port3_index6_high          := lookup ports: bank 0 port 3,
case_test_idle_no_fill_restart           := idle_restart
case_text_idle_no_fill_restart           := idle restart: bank 0 entry 8, probes lost at the update
case_test_saturate_entry8_nibble1_odd    := counter_saturation
case_text_saturate_entry8_nibble1_odd    := counter saturation: bank 0 entry 8 row 38 counter 1,
case_test_oldest_entry12_ignores_entry3  := writeback_order
case_text_oldest_entry12_ignores_entry3  := writeback order: bank 2 entry 3 row 14
case_test_waiting_second_port0           := retire_queue
case_text_waiting_second_port0           := retire queue: bank 0 UPDATES_APPLIED moved by
case_test_dropped_block_kept             := retire_queue
case_text_dropped_block_kept             := retire queue: round 3, LOWCONF_T0 after the round
case_test_lone_second_pair0              := retire_queue
case_text_lone_second_pair0              :=

.PHONY: sim-bank-ring sim-bank-ring-bad $(addprefix sim-bank-ring-bad-,$(BANK_RING_CASES))

# ---- Builds ---------------------------------------------------------------------

# Arguments: build folder, RTL folder
define bank_ring_bench
$(1)/V$(BANK_RING_TOP): $(2)/.copied models $(wildcard models/*.v) tests/bank_ring_tb.sv $(ICG_MODEL)
	mkdir -p $(1)
	printf '%s\n' $(2)/*.v $(wildcard models/*.v) $(ICG_MODEL) tests/bank_ring_tb.sv > $(1)/files.f
	$(BANK_RING_COMPILE) -Mdir $(1) -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
endef

# The unchanged RTL is copied too, so that every build reads its own folder
$(BANK_RING_BUILD)/rtl/.copied: rtl $(wildcard rtl/*.v)
	rm -rf $(@D); mkdir -p $(@D)
	cp $(wildcard rtl/*.v) $(@D)/
	touch $@
$(eval $(call bank_ring_bench,$(BANK_RING_BUILD)/good,$(BANK_RING_BUILD)/rtl))

# Each case's sed script runs over every RTL file and must change at least one
define bank_ring_case
$(BANK_RING_BUILD)/$(1)/rtl/.copied: rtl $(wildcard rtl/*.v) tests/cases/mutants/$(1).sed
	rm -rf $$(@D); mkdir -p $$(@D)
	for file in $(wildcard rtl/*.v); do sed -f tests/cases/mutants/$(1).sed $$$$file > $$(@D)/$$$$(basename $$$$file); done
	! diff -rq rtl $$(@D) > /dev/null
	touch $$@
endef
$(foreach case,$(BANK_RING_CASES),$(eval $(call bank_ring_case,$(case))))
$(foreach case,$(BANK_RING_CASES),$(eval $(call bank_ring_bench,$(BANK_RING_BUILD)/$(case),$(BANK_RING_BUILD)/$(case)/rtl)))

# ---- Runs -----------------------------------------------------------------------

bank_ring_verdict = grep -v '^- ' $(1) | tail -n 1

sim-bank-ring: $(BANK_RING_BUILD)/good/V$(BANK_RING_TOP)
	@failed=0; \
	for test in $(BANK_RING_TESTS); do \
	    log=$(BANK_RING_BUILD)/good/$$test.log; \
	    $< +test=$$test +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    verdict=$$($(call bank_ring_verdict,$$log)); \
	    printf '%-20s %s\n' "$$test" "$$verdict"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# ---- Bad cases ------------------------------------------------------------------

sim-bank-ring-bad: $(addprefix sim-bank-ring-bad-,$(BANK_RING_CASES))

$(addprefix sim-bank-ring-bad-,$(BANK_RING_CASES)): sim-bank-ring-bad-%: $(BANK_RING_BUILD)/%/V$(BANK_RING_TOP)
	@log=$(BANK_RING_BUILD)/$*/$(case_test_$*).log; \
	$< +test=$(case_test_$*) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	verdict=$$($(call bank_ring_verdict,$$log)); \
	printf '%-32s %-20s %s\n' "$*" "$(case_test_$*)" "$$verdict"; \
	grep -m 3 'BENCH ERROR' $$log; \
	$(if $(case_text_$*),[ "$$verdict" != "BENCH PASS" ] && grep -q 'BENCH ERROR .*$(case_text_$*)' $$log, \
	    echo "$*: listed survivor"; [ "$$verdict" = "BENCH PASS" ])

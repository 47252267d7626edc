# ---------------------------------------------------------------------------
# scan_sim.mk
# Scan shift and reset simulations in Poppy
# ---------------------------------------------------------------------------

FLOW_HOME      ?= /opt/orfs/flow
POPPY          ?= poppy
PYTHON         ?= python3
LAYOUT_BUILD   ?= build
SCAN_SIM_BUILD ?= build/scansim
SIM_THREADS    ?= 4
SIM_TIMEOUT    ?= 900

CELL_MODELS    ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SRAM_MODELS    ?= $(wildcard models/*.v)
ICG_MODEL      ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: checks-sim checks-sim-bad scan-shift-bad scan-shift-bad-bank scan-shift-bad-top reset-x reset-x-bad

checks-sim:     scan-shift reset-x
checks-sim-bad: scan-shift-bad reset-x-bad

# Last lines of a run: the verdict that the testbench printed, or a failure
# when it printed none. Arguments: run name, run folder.
define sim_verdict
verdict=$$(grep -E '^(PASS|FAIL) ' $(2)/sim.log | tail -n 1); \
[ $$status -ne 124 ] || verdict="FAIL $(1) the simulator ran past $(SIM_TIMEOUT) s"; \
[ -n "$$verdict" ] || verdict="FAIL $(1) the simulator stopped with status $$status, see $(2)/sim.log"; \
case "$$verdict" in PASS*) [ $$status -eq 0 ] || verdict="FAIL $(1) the simulator exited with status $$status";; esac; \
echo "time: $$(( $$(date +%s) - start )) s"; \
echo "$$verdict"; \
case "$$verdict" in PASS*) ;; *) exit 1;; esac
endef

# ---- Scan shift -------------------------------------------------------------

SCAN_LEVELS  := bce_bank bce_tracker dunnart_bce
TOP_RTL      ?= rtl/dunnart_bce.v
SCAN_HIGH    := rst_n ring_rst_n scan_en scan_mode

$(foreach level,$(SCAN_LEVELS),$(eval SCAN_NETLIST_$(level) ?= $(LAYOUT_BUILD)/$(level)/final.v))
$(foreach level,$(SCAN_LEVELS),$(eval SCAN_REPORT_$(level) ?= $(LAYOUT_BUILD)/$(level)/reports/2_place_scan.rpt))

# Netlists of a run, its own level first
scan_parts_bce_bank    := bce_bank
scan_parts_bce_tracker := bce_tracker
scan_parts_dunnart_bce := dunnart_bce bce_bank bce_tracker

# The netlists are never prerequisites, so that a check cannot start a
# layout run, and a missing one fails the check instead. The kit has cell
# models for RVT alone, so every threshold voltage is simulated with them.
# Arguments: run name, level, and for a bad case the part to patch and its
# sed script.
define scan_shift_run
	@run=$(SCAN_SIM_BUILD)/$(1); rm -rf $$run; mkdir -p $$run; start=$$(date +%s); \
	$(foreach part,$(scan_parts_$(2)), \
	    [ -f $(SCAN_NETLIST_$(part)) ] || { echo "FAIL $(1) netlist $(SCAN_NETLIST_$(part)) is missing"; exit 1; }; \
	    sed -E 's/^( [A-Za-z0-9]+_ASAP7_75t_)(SL|L) /\1R /' $(SCAN_NETLIST_$(part)) > $$run/$(part).v;) \
	$(if $(4), \
	    sed -f $(4) $$run/$(3).v > $$run/patched.v; \
	    cmp -s $$run/$(3).v $$run/patched.v && { echo "FAIL $(1) $(4) changes nothing"; exit 1; }; \
	    mv $$run/patched.v $$run/$(3).v;) \
	$(PYTHON) scripts/scan_chains.py --name $(1) --top $(2) --include-dir $$run \
	    $(addprefix --netlist $$run/,$(addsuffix .v,$(scan_parts_$(2)))) \
	    $(addprefix --library ,$(CELL_MODELS) $(SRAM_MODELS)) \
	    $(foreach part,$(scan_parts_$(2)),--report $(part)=$(SCAN_REPORT_$(part))) \
	    $(if $(filter dunnart_bce,$(2)),--rtl $(TOP_RTL)) \
	    --high $(SCAN_HIGH) > $$run/trace.log 2>&1; status=$$?; \
	cat $$run/trace.log; [ $$status -eq 0 ] || exit 1; \
	printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(addprefix $$run/,$(addsuffix .v,$(scan_parts_$(2)))) \
	    tests/scan_shift_tb.sv > $$run/files.f; \
	timeout $(SIM_TIMEOUT) $(POPPY) sim -f $$run/files.f --top scan_shift_tb -nospecify --threads $(SIM_THREADS) \
	    --cache $$run/cache +incdir+$$run +name=$(1) > $$run/sim.log 2>&1; status=$$?; \
	grep -E '^chain ' $$run/sim.log; \
	$(call sim_verdict,$(1),$$run)
endef

.PHONY: scan-shift $(addprefix scan-shift-,$(SCAN_LEVELS))

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

$(addprefix scan-shift-,$(SCAN_LEVELS)): scan-shift-%:
	$(call scan_shift_run,scan_shift_$*,$*)

# ---- Scan shift bad cases ---------------------------------------------------

scan-shift-bad: scan-shift-bad-bank scan-shift-bad-top

# Bank chains 0 and 1 trade the inputs of one flop each, so both change length
scan-shift-bad-bank:
	mkdir -p $(SCAN_SIM_BUILD)
	! $(MAKE) --no-print-directory -f tools/scan_sim.mk $@-run > $(SCAN_SIM_BUILD)/$@.log 2>&1
	cat $(SCAN_SIM_BUILD)/$@.log
	grep -Eq '^chain +0 .* FAIL [0-9]+ of' $(SCAN_SIM_BUILD)/$@.log
	grep -Eq '^chain +1 .* FAIL [0-9]+ of' $(SCAN_SIM_BUILD)/$@.log
	grep -Eq '^FAIL scan_shift_bad_bank ' $(SCAN_SIM_BUILD)/$@.log

# The top feeds chains 0 and 1 of u_bank1 from each other's port. Both still
# shift, so only the trace against the stitching reports fails them.
scan-shift-bad-top:
	mkdir -p $(SCAN_SIM_BUILD)
	! $(MAKE) --no-print-directory -f tools/scan_sim.mk $@-run > $(SCAN_SIM_BUILD)/$@.log 2>&1
	cat $(SCAN_SIM_BUILD)/$@.log
	grep -Eq '^chain +4 .* FAIL shifts, but' $(SCAN_SIM_BUILD)/$@.log
	grep -Eq '^chain +5 .* FAIL shifts, but' $(SCAN_SIM_BUILD)/$@.log
	grep -Eq '^FAIL scan_shift_bad_top ' $(SCAN_SIM_BUILD)/$@.log

.PHONY: scan-shift-bad-bank-run scan-shift-bad-top-run

scan-shift-bad-bank-run:
	$(call scan_shift_run,scan_shift_bad_bank,bce_bank,bce_bank,tests/cases/scan_shift/bank_swapped_inputs.sed)

scan-shift-bad-top-run:
	$(call scan_shift_run,scan_shift_bad_top,dunnart_bce,dunnart_bce,tests/cases/scan_shift/top_swapped_bank_inputs.sed)

# ---- Reset ------------------------------------------------------------------

# From the interface document: fe_conf_high is a data field and is judged
# only where fe_conf_valid is 1, and every other output in every cycle. The
# fetch and rename inputs carry random traffic once fe_ready is 1, and every
# other input stays at 0.
RESET_X_QUALIFIED := fe_conf_high=fe_conf_valid
RESET_X_TRAFFIC   := fe_* rn_*
RESET_X_SEED      ?= 1

# Arguments: run name, RTL folder
define reset_x_run
	@run=$(SCAN_SIM_BUILD)/$(1); rm -rf $$run; mkdir -p $$run; start=$$(date +%s); \
	$(PYTHON) scripts/reset_ports.py --name $(1) --rtl $(2)/$(notdir $(TOP_RTL)) --top dunnart_bce \
	    --clock clk ring_clk --reset rst_n ring_rst_n --traffic $(foreach pattern,$(RESET_X_TRAFFIC),'$(pattern)') \
	    --qualified $(RESET_X_QUALIFIED) --include $$run/reset_ports.svh || exit 1; \
	printf '%s\n' $(2)/*.v $(SRAM_MODELS) $(ICG_MODEL) tests/reset_x_tb.sv > $$run/files.f; \
	timeout $(SIM_TIMEOUT) $(POPPY) sim -f $$run/files.f --top reset_x_tb --seed $(RESET_X_SEED) \
	    --threads $(SIM_THREADS) --timescale 1ns/1ps --cache $$run/cache +incdir+$$run +name=$(1) \
	    > $$run/sim.log 2>&1; status=$$?; \
	grep -E '^(checked|[a-z_]+ \[)' $$run/sim.log; \
	$(call sim_verdict,$(1),$$run)
endef

reset-x:
	$(call reset_x_run,reset_x,$(patsubst %/,%,$(dir $(TOP_RTL))))

# ---- Reset bad case ---------------------------------------------------------

# The bank's clear state loses its reset and holds X, which the bank's ready
# register passes on to fe_ready once the configuration arrives
reset-x-bad:
	rm -rf $(SCAN_SIM_BUILD)/reset_x_bad_rtl
	mkdir -p $(SCAN_SIM_BUILD)/reset_x_bad_rtl
	cp -r $(dir $(TOP_RTL)) $(SCAN_SIM_BUILD)/reset_x_bad_rtl/rtl
	patch -s -d $(SCAN_SIM_BUILD)/reset_x_bad_rtl -p1 < tests/cases/reset_x/bank_clear_no_reset.patch
	! $(MAKE) --no-print-directory -f tools/scan_sim.mk $@-run > $(SCAN_SIM_BUILD)/$@.log 2>&1
	cat $(SCAN_SIM_BUILD)/$@.log
	grep -Eq '^fe_ready .* unknown in [0-9]+ cycles' $(SCAN_SIM_BUILD)/$@.log
	grep -Eq '^FAIL reset_x_bad ' $(SCAN_SIM_BUILD)/$@.log

.PHONY: reset-x-bad-run

reset-x-bad-run:
	$(call reset_x_run,reset_x_bad,$(SCAN_SIM_BUILD)/reset_x_bad_rtl/rtl)

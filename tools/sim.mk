# ---------------------------------------------------------------------------
# sim.mk
# Testbench runs in Verilator and Poppy
# ---------------------------------------------------------------------------

SIM_BUILD     ?= build/sim
ICG_MODEL     ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATOR     ?= verilator
POPPY         ?= poppy
SIM_SEED      ?= 1

BENCH_TOP     := dunnart_bce_tb
BENCH_SOURCES := tb/bce_ref_model.sv tb/bce_traffic.sv tb/dunnart_bce_tb.sv
BENCH_PERIOD  := 1.0714

# One entry a run, test and optional seed, as in the bench entry of design.json
BENCH_RUNS    := workload random:1 core_reset ring_reset flush train retire priority ring conflict rules
BENCH_TESTS   := $(sort $(foreach run,$(BENCH_RUNS),$(firstword $(subst :, ,$(run)))))

# Plusargs of an entry: +test=NAME, then +seed=N where the entry has one
bench_args = +test=$(firstword $(subst :, ,$(1))) $(addprefix +seed=,$(word 2,$(subst :, ,$(1))))

# The last line a run prints, without the simulator's own report lines
define bench_verdict
grep -v '^- ' $(1) | tail -n 1
endef

.PHONY: sim-verilator sim-poppy $(addprefix sim-poppy-,$(BENCH_TESTS))

# ---- File list ------------------------------------------------------------------

# The RTL is globbed when make runs, and the clock gate model is read from the kit.
$(SIM_BUILD)/files.f: $(wildcard rtl/*.v models/*.v) $(BENCH_SOURCES) $(ICG_MODEL)
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(wildcard rtl/*.v) $(wildcard models/*.v) $(ICG_MODEL) $(BENCH_SOURCES) > $@

# ---- Verilator --------------------------------------------------------------------

$(SIM_BUILD)/verilator/V$(BENCH_TOP): $(SIM_BUILD)/files.f
	mkdir -p $(SIM_BUILD)/verilator
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal --top-module $(BENCH_TOP) -Mdir $(SIM_BUILD)/verilator \
	    -f $< > $(SIM_BUILD)/verilator/build.log 2>&1 || { tail -n 40 $(SIM_BUILD)/verilator/build.log; exit 1; }

sim-verilator: $(SIM_BUILD)/verilator/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    name=$$(echo $$run | tr ':' '_'); \
	    args="+test=$${run%%:*}"; \
	    case $$run in *:*) args="$$args +seed=$${run##*:}";; esac; \
	    log=$(SIM_BUILD)/verilator/$$name.log; \
	    $< $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    verdict=$$($(call bench_verdict,$$log)); \
	    printf '%-16s %s\n' "$$name" "$$verdict"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# ---- Poppy ----------------------------------------------------------------------------

sim-poppy: $(addprefix sim-poppy-,$(BENCH_TESTS))

$(addprefix sim-poppy-,$(BENCH_TESTS)): sim-poppy-%: $(SIM_BUILD)/files.f
	mkdir -p $(SIM_BUILD)/poppy
	$(POPPY) sim -f $< --top $(BENCH_TOP) --seed $(SIM_SEED) --threads 4 --cache $(SIM_BUILD)/poppy/cache \
	    $(call bench_args,$(filter $*:% $*,$(BENCH_RUNS))) +period_ns=$(BENCH_PERIOD) \
	    > $(SIM_BUILD)/poppy/$*.log 2>&1 || { tail -n 20 $(SIM_BUILD)/poppy/$*.log; exit 1; }
	@verdict=$$($(call bench_verdict,$(SIM_BUILD)/poppy/$*.log)); \
	printf '%-16s %s\n' "$*" "$$verdict"; \
	[ "$$verdict" = "BENCH PASS" ]

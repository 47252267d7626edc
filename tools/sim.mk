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
# The crossing check binds inside the design, which the sign-off bench must
# not, so only these rules read it
BENCH_SOURCES := tb/bce_ref_model.sv tb/bce_traffic.sv tb/dunnart_bce_tb.sv tb/bce_crossing_check.sv
BENCH_PERIOD  := 1.0714

# One entry a run, test and optional seed, as in the bench entry of design.json
BENCH_RUNS    := workload random:1 core_reset ring_reset flush train retire priority ring conflict rules
BENCH_TESTS   := $(sort $(foreach run,$(BENCH_RUNS),$(firstword $(subst :, ,$(run)))))

# Plusargs of an entry: +test=NAME, then +seed=N where the entry has one
bench_args = +test=$(firstword $(subst :, ,$(1))) $(addprefix +seed=,$(word 2,$(subst :, ,$(1))))

# The verdict of a run, with the misses listed for its test taken out.
# Arguments: log, test name. Prints one line and fails unless the run passed.
BENCH_MISSES  := tests/cases/bench/known_misses.txt

define bench_verdict
python3 scripts/bench_verdict.py --misses $(BENCH_MISSES) --run $(2) $(1)
endef

.PHONY: sim-verilator sim-four-state sim-poppy $(addprefix sim-poppy-,$(BENCH_TESTS)) sim-seeds sim-seeds-bad sim-crossing-bad sim-crossing-reset-bad

# ---- File list ------------------------------------------------------------------

# The RTL is globbed when make runs, and the clock gate model is read from the kit.
$(SIM_BUILD)/files.f: $(wildcard rtl/*.v models/*.v) $(BENCH_SOURCES) $(ICG_MODEL)
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(wildcard rtl/*.v) $(wildcard models/*.v) $(ICG_MODEL) $(BENCH_SOURCES) > $@

# ---- Verilator --------------------------------------------------------------------

# The C++ is compiled at -O0. At -O1 one generated file of the bench takes
# about 19 minutes to compile, against under 3 minutes for the whole bench at
# -O0, and the runs are then about ten times slower but still short.
VERILATOR_BUILD = $(VERILATOR) --binary --timing -j 4 -Wno-fatal --top-module $(BENCH_TOP) \
                  --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O0 OPT_GLOBAL=-O0'

$(SIM_BUILD)/verilator/V$(BENCH_TOP): $(SIM_BUILD)/files.f
	mkdir -p $(SIM_BUILD)/verilator
	$(VERILATOR_BUILD) -Mdir $(SIM_BUILD)/verilator \
	    -f $< > $(SIM_BUILD)/verilator/build.log 2>&1 || { tail -n 40 $(SIM_BUILD)/verilator/build.log; exit 1; }

sim-verilator: $(SIM_BUILD)/verilator/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    name=$$(echo $$run | tr ':' '_'); \
	    args="+test=$${run%%:*}"; \
	    case $$run in *:*) args="$$args +seed=$${run##*:}";; esac; \
	    log=$(SIM_BUILD)/verilator/$$name.log; \
	    $< $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    verdict=$$($(call bench_verdict,$$log,$${run%%:*})) || failed=1; \
	    printf '%-16s %s\n' "$$name" "$$verdict"; \
	done; \
	exit $$failed

# ---- Poppy ----------------------------------------------------------------------------

sim-poppy: $(addprefix sim-poppy-,$(BENCH_TESTS))

# The name that files outside tools/ use for the four-state run
sim-four-state: sim-poppy

$(addprefix sim-poppy-,$(BENCH_TESTS)): sim-poppy-%: $(SIM_BUILD)/files.f
	mkdir -p $(SIM_BUILD)/poppy
	$(POPPY) sim -f $< --top $(BENCH_TOP) --seed $(SIM_SEED) --threads 4 --cache $(SIM_BUILD)/poppy/cache \
	    $(call bench_args,$(filter $*:% $*,$(BENCH_RUNS))) +period_ns=$(BENCH_PERIOD) \
	    > $(SIM_BUILD)/poppy/$*.log 2>&1 || { tail -n 20 $(SIM_BUILD)/poppy/$*.log; exit 1; }
	@verdict=$$($(call bench_verdict,$(SIM_BUILD)/poppy/$*.log,$*)); status=$$?; \
	printf '%-16s %s\n' "$*" "$$verdict"; \
	exit $$status

# ---- Workload seeds -------------------------------------------------------------

# Each seed runs the whole workload, with its checks of the model, latency and
# drops. The window keeps its full length, because the flushes wear down the
# pool of blocks, and a worn pool shows only late in the window.
SEEDS        ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
SEED_CYCLES  ?= 3000
SEED_JOBS    ?= 4

# Arguments: bench binary, log folder. Prints one line a seed with the drops
# per bank, and fails when any seed does not pass.
define seed_sweep
mkdir -p $(2); \
printf '%s\n' $(SEEDS) | xargs -P $(SEED_JOBS) -I{} sh -c \
    '$(1) +test=workload +seed={} +cycles=$(SEED_CYCLES) +period_ns=$(BENCH_PERIOD) > $(2)/seed_{}.log 2>&1'; \
failed=0; \
for seed in $(SEEDS); do \
    log=$(2)/seed_$$seed.log; \
    verdict=$$($(call bench_verdict,$$log,workload)); status=$$?; \
    drops=$$(sed -n 's/^status workload: .*dropped \([0-9 ]*\)$$/\1/p' $$log); \
    printf 'seed %-4s %-14s dropped per bank %s\n' "$$seed" "$$verdict" "$${drops:-none read}"; \
    [ $$status = 0 ] || { failed=1; grep -m 3 'BENCH ERROR' $$log; }; \
done; \
exit $$failed
endef

sim-seeds: $(SIM_BUILD)/verilator/V$(BENCH_TOP)
	@$(call seed_sweep,$<,$(SIM_BUILD)/seeds)

# ---- Bad cases ------------------------------------------------------------------

# A model whose default vote table is high for vote value 0. Every seed must
# then fail on the model's comparison of fe_conf_high.
SEEDS_BAD_BUILD := $(SIM_BUILD)/seeds_bad

$(SEEDS_BAD_BUILD)/V$(BENCH_TOP): $(SIM_BUILD)/files.f tests/cases/sim_seeds/vote_table_default.sed
	rm -rf $(SEEDS_BAD_BUILD); mkdir -p $(SEEDS_BAD_BUILD)/tb
	sed -f tests/cases/sim_seeds/vote_table_default.sed tb/bce_ref_model.sv > $(SEEDS_BAD_BUILD)/tb/bce_ref_model.sv
	! cmp -s tb/bce_ref_model.sv $(SEEDS_BAD_BUILD)/tb/bce_ref_model.sv
	sed 's|^tb/bce_ref_model.sv$$|$(SEEDS_BAD_BUILD)/tb/bce_ref_model.sv|' $< > $(SEEDS_BAD_BUILD)/files.f
	$(VERILATOR_BUILD) -Mdir $(SEEDS_BAD_BUILD) -f $(SEEDS_BAD_BUILD)/files.f > $(SEEDS_BAD_BUILD)/build.log 2>&1 \
	    || { tail -n 40 $(SEEDS_BAD_BUILD)/build.log; exit 1; }

sim-seeds-bad: $(SEEDS_BAD_BUILD)/V$(BENCH_TOP)
	! ( $(call seed_sweep,$<,$(SEEDS_BAD_BUILD)/seeds) ) > $(SEEDS_BAD_BUILD)/sweep.log 2>&1
	cat $(SEEDS_BAD_BUILD)/sweep.log
	! grep -q 'BENCH PASS' $(SEEDS_BAD_BUILD)/sweep.log
	grep -q 'fe_conf_high' $(SEEDS_BAD_BUILD)/sweep.log

# A bench build on a copy of the handshake patched by a sed script.
# Arguments: build folder, sed script.
define patched_handshake_bench
$(1)/V$(BENCH_TOP): $(SIM_BUILD)/files.f $(2)
	rm -rf $(1); mkdir -p $(1)/rtl
	sed -f $(2) rtl/bce_cfg_xfer.v > $(1)/rtl/bce_cfg_xfer.v
	! cmp -s rtl/bce_cfg_xfer.v $(1)/rtl/bce_cfg_xfer.v
	sed 's|^rtl/bce_cfg_xfer.v$$$$|$(1)/rtl/bce_cfg_xfer.v|' $$< > $(1)/files.f
	$(VERILATOR_BUILD) -Mdir $(1) -f $(1)/files.f > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
endef

# The handshake without its request synchronizer. The core then captures a
# held configuration word at the first clk edge after it changes, and the
# crossing check must report it at every instance. The run goes on past the
# first report so that all instances show.
CROSSING_BAD_BUILD := $(SIM_BUILD)/crossing_bad
$(eval $(call patched_handshake_bench,$(CROSSING_BAD_BUILD),tests/cases/crossing/no_request_sync.sed))

sim-crossing-bad: $(CROSSING_BAD_BUILD)/V$(BENCH_TOP)
	-$< +test=ring +period_ns=$(BENCH_PERIOD) +verilator+error+limit+100000 > $(CROSSING_BAD_BUILD)/ring.log 2>&1
	grep -m 5 'cfg_held .* captured at' $(CROSSING_BAD_BUILD)/ring.log
	for instance in u_bank0 u_bank1 u_bank2 u_bank3 u_tracker; do \
	    grep -q "dut\.$$instance\..*u_crossing_check: cfg_held" $(CROSSING_BAD_BUILD)/ring.log || exit 1; \
	done

# A core reset that clears the held status word and the acknowledge, as the
# handshake once did. The ring then captures the word while it changes, and
# the crossing check must report it in the core reset run. Every bench run
# of sim-verilator carries the same check on the unpatched handshake.
CROSSING_RESET_BUILD := $(SIM_BUILD)/crossing_reset_bad
$(eval $(call patched_handshake_bench,$(CROSSING_RESET_BUILD),tests/cases/crossing/status_reset_clear.sed))

sim-crossing-reset-bad: $(CROSSING_RESET_BUILD)/V$(BENCH_TOP)
	-$< +test=core_reset +period_ns=$(BENCH_PERIOD) +verilator+error+limit+100000 > $(CROSSING_RESET_BUILD)/core_reset.log 2>&1
	grep -m 5 'status_held .* captured at' $(CROSSING_RESET_BUILD)/core_reset.log

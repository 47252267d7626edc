# ---------------------------------------------------------------------------
# synth.mk
# Synthesis and equivalence rules, run by gatesyn and eqcheck
# ---------------------------------------------------------------------------

GATESYN      ?= gatesyn
SYNTH_BUILD  := build
SYNTH_LEVELS := bce_bank bce_tracker dunnart_bce

# Each level's RTL is the file list of its design description, patterns expanded
design_files = $(sort $(wildcard $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')))

# The top is synthesized against the partitions' slow views, so its netlist
# waits for their layouts. Reading whichever views happened to exist made the
# top's netlist depend on the order of the build.
synth_views_bce_bank    :=
synth_views_bce_tracker :=
synth_views_dunnart_bce := $(SYNTH_BUILD)/bce_bank/views/bce_bank_slow.lib \
                           $(SYNTH_BUILD)/bce_tracker/views/bce_tracker_slow.lib

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS))

# ---- Synthesis ---------------------------------------------------------------------

# The netlist is replaced only when its text changes, so the layout stages
# behind it rerun only for a new netlist. The stamp records the run.
define synth_level
$(SYNTH_BUILD)/$(1)/synth.stamp: $(call design_files,$(1)) designs/$(1).json constraints/$(1).sdc \
                                 tools/synth.tcl $(CONTENT_DIR)/versions $(synth_views_$(1))
	@mkdir -p $(SYNTH_BUILD)/$(1)/new
	VIEW_ROOT=$(SYNTH_BUILD) $(GATESYN) tools/synth.tcl $(1) $(SYNTH_BUILD)/$(1)/new $(call design_files,$(1)) \
	    > $(SYNTH_BUILD)/$(1)/synth.log 2>&1 || { tail -n 20 $(SYNTH_BUILD)/$(1)/synth.log; exit 1; }
	cmp -s $(SYNTH_BUILD)/$(1)/new/synth.v $(SYNTH_BUILD)/$(1)/synth.v || \
	    cp $(SYNTH_BUILD)/$(1)/new/synth.v $(SYNTH_BUILD)/$(1)/synth.v
	rm -rf $(SYNTH_BUILD)/$(1)/synth_stages
	mv $(SYNTH_BUILD)/$(1)/new/synth_stages $(SYNTH_BUILD)/$(1)/synth_stages
	cp $(SYNTH_BUILD)/$(1)/new/synth_*.txt $(SYNTH_BUILD)/$(1)/
	rm -rf $(SYNTH_BUILD)/$(1)/new
	@grep -h "FLOW-040" $(SYNTH_BUILD)/$(1)/synth.log
	@cat $(SYNTH_BUILD)/$(1)/synth_vt.txt
	touch $$@

$(SYNTH_BUILD)/$(1)/synth.v: $(SYNTH_BUILD)/$(1)/synth.stamp ;

synth-$(1): $(SYNTH_BUILD)/$(1)/synth.stamp
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

synth: $(addprefix synth-,$(SYNTH_LEVELS))

# ---- Equivalence ---------------------------------------------------------------------

.PHONY: equiv-bce_bank equiv-bad-bce_bank equiv-synth-bce_bank equiv-synth-bce_tracker

# The last database of the bank's CI flow, as a netlist, against the RTL
$(SYNTH_BUILD)/bce_bank/2_place_netlist.v: $(SYNTH_BUILD)/bce_bank/2_place.odb
	echo "read_db $<; write_verilog $@" > $(SYNTH_BUILD)/bce_bank/write_netlist.tcl
	laypnr -exit -no_splash -threads 4 -log $(SYNTH_BUILD)/bce_bank/write_netlist.log \
	    $(SYNTH_BUILD)/bce_bank/write_netlist.tcl

equiv-bce_bank: $(SYNTH_BUILD)/bce_bank/2_place_netlist.v $(SYNTH_BUILD)/bce_bank/synth.stamp
	tools/eqcheck.sh bce_bank $< $(SYNTH_BUILD)/bce_bank/synth_stages \
	    $(SYNTH_BUILD)/bce_bank/eqcheck $(call design_files,bce_bank)

# The synthesized netlists alone
define equiv_synth
equiv-synth-$(1): $(SYNTH_BUILD)/$(1)/synth.stamp
	tools/eqcheck.sh $(1) $(SYNTH_BUILD)/$(1)/synth.v $(SYNTH_BUILD)/$(1)/synth_stages \
	    $(SYNTH_BUILD)/$(1)/equiv_synth $(call design_files,$(1))
endef
$(foreach level,bce_bank bce_tracker,$(eval $(call equiv_synth,$(level))))

# The job must fail on a netlist with one gate changed (AND2 to OR2), and
# reach its report, so that the failure is the proof's. Arguments: level,
# netlist, its prerequisite, changed netlist, work folder.
define equiv_bad
equiv-bad-$(1): $(3)
	@mkdir -p $(dir $(4))
	sed '0,/AND2x2_ASAP7_75t_R /s//OR2x2_ASAP7_75t_R /' $(2) > $(4)
	! cmp -s $(2) $(4)
	tools/eqcheck.sh $(1) $(4) $(SYNTH_BUILD)/$(1)/synth_stages $(5) $(call design_files,$(1)); \
	    status=$$$$?; echo "eqcheck exit $$$$status, 1 expected"; [ $$$$status -eq 1 ]
	test -s $(5)/report.json
endef
$(eval $(call equiv_bad,bce_bank,$(SYNTH_BUILD)/bce_bank/synth.v,$(SYNTH_BUILD)/bce_bank/synth.stamp,\
    $(SYNTH_BUILD)/bce_bank/bad/synth.v,$(SYNTH_BUILD)/bce_bank/eqcheck_bad))

# ---- Equivalence of the top ------------------------------------------------------------

.PHONY: equiv-dunnart_bce equiv-bad-dunnart_bce equiv-b-dunnart_bce

# The routed top against its RTL, with the partitions as boxes, and with one
# gate of its own changed. The rules read the layout as it stands and fail
# where it is missing.
equiv-dunnart_bce:
	tools/eqcheck.sh dunnart_bce $(SYNTH_BUILD)/dunnart_bce/final.v $(SYNTH_BUILD)/dunnart_bce/synth_stages \
	    $(SYNTH_BUILD)/dunnart_bce/eqcheck $(call design_files,dunnart_bce)

$(eval $(call equiv_bad,dunnart_bce,$(SYNTH_BUILD)/dunnart_bce/final.v,,\
    $(SYNTH_BUILD)/dunnart_bce/eqcheck_bad/netlist/final.v,$(SYNTH_BUILD)/dunnart_bce/eqcheck_bad/work))

# ---- Versions ---------------------------------------------------------------------------

# Part of the content digest, so that a new tool reruns the stages
TOOL_VERSIONS = $(GATESYN) --version; eqcheck --version; laypnr -version; poppy --version; signoff --version

# ---- Equivalence of the B-stepping ------------------------------------------------

# Each B level's routed netlist, after the ECO, against the unchanged RTL
define equiv_b
equiv-b-$(1):
	tools/eqcheck.sh $(1) $(SYNTH_BUILD)/b/$(1)/final.v $(SYNTH_BUILD)/$(1)/synth_stages \
	    $(SYNTH_BUILD)/b/$(1)/eqcheck $(call design_files,$(1))
endef
$(foreach level,bce_bank bce_tracker dunnart_bce,$(eval $(call equiv_b,$(level))))

.PHONY: equiv-b-bce_bank equiv-b-bce_tracker

# ---------------------------------------------------------------------------
# layout.mk
# Layout stages of every level, run by laypnr
# ---------------------------------------------------------------------------

LAYPNR       ?= laypnr -exit -no_splash -threads 4
OPENROAD     ?= openroad -exit -no_splash -threads 4
KLAYOUT      ?= klayout -zz
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_BUILD ?= build

LAYOUT_PARTITIONS := bce_bank bce_tracker
LAYOUT_LEVELS     := $(LAYOUT_PARTITIONS) dunnart_bce
LAYOUT_SCRIPTS    := flow/setup.tcl flow/scan.tcl flow/settings/outline.tcl
LAYOUT_ENV         = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(LAYOUT_BUILD)

# The tree builder's own bound on skew, tree and routing reserve together
CTS_ARGS     ?= -max_skew 40

# The slow corner goes last, because it also writes the abstract
LAYOUT_CORNERS    := fast typical slow
PARTITION_VIEWS   := $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/views/$(p).lef)

# Targets named by level are pattern rules, which make skips for phony targets
.PHONY: check-floorplan-bad check-floorplan-bad-top congestion pictures layout-ci

# Stage databases are kept between runs, although pattern rules make them
# intermediate
.SECONDARY:

# ---- Stages ---------------------------------------------------------------

$(LAYOUT_BUILD)/%/1_floorplan.odb: $(LAYOUT_BUILD)/%/synth.v constraints/%.sdc flow/settings/%.tcl \
                                  flow/floorplan.tcl $(LAYOUT_SCRIPTS)
	$(LAYOUT_ENV) LEVEL=$* $(LAYPNR) -log $(LAYOUT_BUILD)/$*/1_floorplan.log flow/floorplan.tcl

$(LAYOUT_BUILD)/dunnart_bce/1_floorplan.odb: $(PARTITION_VIEWS)

# Global placement and scan stitching alone, for CI
$(LAYOUT_BUILD)/%/2_1_global.odb: $(LAYOUT_BUILD)/%/1_floorplan.odb flow/settings/%.tcl flow/place.tcl $(LAYOUT_SCRIPTS)
	$(LAYOUT_ENV) LEVEL=$* STOP_AFTER_GLOBAL=1 $(LAYPNR) -log $(LAYOUT_BUILD)/$*/2_1_global.log flow/place.tcl

$(LAYOUT_BUILD)/%/2_place.odb: $(LAYOUT_BUILD)/%/1_floorplan.odb flow/settings/%.tcl flow/place.tcl $(LAYOUT_SCRIPTS)
	$(LAYOUT_ENV) LEVEL=$* $(LAYPNR) -log $(LAYOUT_BUILD)/$*/2_place.log flow/place.tcl

$(LAYOUT_BUILD)/%/3_cts.odb: $(LAYOUT_BUILD)/%/2_place.odb flow/settings/%.tcl flow/cts.tcl $(LAYOUT_SCRIPTS)
	$(LAYOUT_ENV) LEVEL=$* CTS_ARGS="$(CTS_ARGS)" $(LAYPNR) -log $(LAYOUT_BUILD)/$*/3_cts.log flow/cts.tcl

$(LAYOUT_BUILD)/%/4_route.odb: $(LAYOUT_BUILD)/%/3_cts.odb flow/settings/%.tcl flow/route.tcl $(LAYOUT_SCRIPTS)
	$(LAYOUT_ENV) LEVEL=$* $(LAYPNR) -log $(LAYOUT_BUILD)/$*/4_route.log flow/route.tcl

$(LAYOUT_BUILD)/%/final.odb: $(LAYOUT_BUILD)/%/4_route.odb flow/settings/%.tcl flow/finish.tcl $(LAYOUT_SCRIPTS)
	$(LAYOUT_ENV) LEVEL=$* $(LAYPNR) -log $(LAYOUT_BUILD)/$*/5_finish.log flow/finish.tcl

# ---- GDS ------------------------------------------------------------------

# KLayout merges the routed DEF with the cells' own layouts. The register
# files have no layout in the kit and stay empty, as black boxes.
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(foreach m,128x64 64x64,$(PLATFORM_DIR)/lef/fakeregfile_$(m).lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds_lefs_dunnart_bce  = $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/views/$(p).lef)
gds_cells_dunnart_bce = $(foreach p,$(LAYOUT_PARTITIONS),$(LAYOUT_BUILD)/$(p)/final.gds)

$(LAYOUT_BUILD)/dunnart_bce/final.gds: $(gds_cells_dunnart_bce)

$(LAYOUT_BUILD)/%/final.gds: $(LAYOUT_BUILD)/%/final.odb flow/stream_gds.py
	$(KLAYOUT) -r flow/stream_gds.py \
	    -rd design=$(LAYOUT_BUILD)/$*/final.def -rd top=$* -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty='fakeregfile_.*' \
	    -rd lefs="$(GDS_LEFS) $(gds_lefs_$*)" -rd gds="$(gds_cells_$*) $(GDS_CELLS)" \
	    > $(LAYOUT_BUILD)/$*/5_gds.log 2>&1 || { tail -n 20 $(LAYOUT_BUILD)/$*/5_gds.log; exit 1; }

# ---- Partition views ------------------------------------------------------

# One session a corner
define partition_views
$(LAYOUT_BUILD)/$(1)/views/$(1).lef: $(LAYOUT_BUILD)/$(1)/final.odb flow/views.tcl $(LAYOUT_SCRIPTS)
	for corner in $(LAYOUT_CORNERS); do \
	    $(LAYOUT_ENV) LEVEL=$(1) CORNER=$$$$corner $(LAYPNR) -log $(LAYOUT_BUILD)/$(1)/views_$$$$corner.log flow/views.tcl || exit 1; \
	done

$(LAYOUT_BUILD)/$(1)/views/$(1)_slow.lib: $(LAYOUT_BUILD)/$(1)/views/$(1).lef ;

views-$(1): $(LAYOUT_BUILD)/$(1)/views/$(1).lef ;
endef
$(foreach p,$(LAYOUT_PARTITIONS),$(eval $(call partition_views,$(p))))

$(LAYOUT_BUILD)/dunnart_bce/reports/3_congestion.rpt: $(LAYOUT_BUILD)/dunnart_bce/2_place.odb flow/congestion.tcl
	$(LAYOUT_ENV) LEVEL=dunnart_bce $(LAYPNR) -log $(LAYOUT_BUILD)/dunnart_bce/3_congestion.log flow/congestion.tcl

floorplan-%: $(LAYOUT_BUILD)/%/1_floorplan.odb ;
global-%:    $(LAYOUT_BUILD)/%/2_1_global.odb ;
place-%:     $(LAYOUT_BUILD)/%/2_place.odb ;
cts-%:       $(LAYOUT_BUILD)/%/3_cts.odb ;
route-%:     $(LAYOUT_BUILD)/%/4_route.odb ;
finish-%:    $(LAYOUT_BUILD)/%/final.gds ;
congestion:  $(LAYOUT_BUILD)/dunnart_bce/reports/3_congestion.rpt ;

# ---- Pictures -------------------------------------------------------------

# Scaled to a committed size of well under 300 KB
picture_width = $(if $(filter dunnart_bce,$(1)),1600,600)

doc/layout/%.png: $(LAYOUT_BUILD)/%/4_route.odb flow/pictures.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) LEVEL=$* STAGE=4_route PICTURE_DIR=doc/layout \
	    $(OPENROAD) -log $(LAYOUT_BUILD)/$*/pictures.log flow/pictures.tcl
	convert $@ -resize $(call picture_width,$*)x -colors 32 $@

pictures: $(foreach l,$(LAYOUT_LEVELS),doc/layout/$(l).png)

# ---- Floorplan and scan check ---------------------------------------------

CHECK_DEF ?= 2_place.def

check-floorplan-%: $(LAYOUT_BUILD)/%/2_place.odb flow/settings/%.tcl scripts/check_floorplan.tcl
	$(LAYOUT_ENV) LEVEL=$* DEF=$(LAYOUT_BUILD)/$*/$(CHECK_DEF) \
	    $(OPENROAD) -log $(LAYOUT_BUILD)/$*/check_floorplan.log scripts/check_floorplan.tcl

# The check must fail on settings that put the lookup ports on the south edge
check-floorplan-bad: $(LAYOUT_BUILD)/bce_bank/2_place.odb scripts/check_floorplan.tcl \
                     tests/cases/check_floorplan/bank_pin_side.tcl
	! $(LAYOUT_ENV) LEVEL=bce_bank DEF=$(LAYOUT_BUILD)/bce_bank/2_place.def \
	    SETTINGS=tests/cases/check_floorplan/bank_pin_side.tcl \
	    $(OPENROAD) -log $(LAYOUT_BUILD)/bce_bank/check_floorplan_bad.log scripts/check_floorplan.tcl
	grep -q "^FAIL  pin side" $(LAYOUT_BUILD)/bce_bank/check_floorplan_bad.log

# The check must fail when the scan port registers are held within 0.5 um
check-floorplan-bad-top: $(LAYOUT_BUILD)/dunnart_bce/2_place.odb scripts/check_floorplan.tcl \
                         tests/cases/check_floorplan/top_scan_port_reach.tcl
	! $(LAYOUT_ENV) LEVEL=dunnart_bce DEF=$(LAYOUT_BUILD)/dunnart_bce/2_place.def \
	    SETTINGS=tests/cases/check_floorplan/top_scan_port_reach.tcl \
	    $(OPENROAD) -log $(LAYOUT_BUILD)/dunnart_bce/check_floorplan_bad.log scripts/check_floorplan.tcl
	grep -q "^FAIL  scan: scan_in_register_.* lies .* from scan_in" $(LAYOUT_BUILD)/dunnart_bce/check_floorplan_bad.log

# ---- CI -------------------------------------------------------------------

layout-ci: place-bce_bank check-floorplan-bce_bank check-floorplan-bad

# ---- B-stepping -------------------------------------------------------------

# The ECO stage takes each level's routed A layout into $(B_BUILD). The top's
# ECO times with the B partitions' views, and its GDS holds their layouts.
B_BUILD        := $(LAYOUT_BUILD)/b
B_VIEWS        := $(foreach p,$(LAYOUT_PARTITIONS),$(B_BUILD)/$(p)/views/$(p).lef)
B_LAYOUT_ENV    = PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(B_BUILD) START_ROOT=$(LAYOUT_BUILD) REVISION=b

$(B_BUILD)/%/final.odb: $(LAYOUT_BUILD)/%/final.odb flow/eco.tcl constraints/%_b.sdc constraints/%_b_shift.sdc \
                        flow/settings/%.tcl $(LAYOUT_SCRIPTS)
	mkdir -p $(B_BUILD)/$*
	$(B_LAYOUT_ENV) LEVEL=$* $(LAYPNR) -log $(B_BUILD)/$*/6_eco.log flow/eco.tcl

$(B_BUILD)/dunnart_bce/final.odb: $(B_VIEWS)

define partition_views_b
$(B_BUILD)/$(1)/views/$(1).lef: $(B_BUILD)/$(1)/final.odb flow/views.tcl $(LAYOUT_SCRIPTS)
	for corner in $(LAYOUT_CORNERS); do \
	    $(B_LAYOUT_ENV) LEVEL=$(1) CORNER=$$$$corner $(LAYPNR) -log $(B_BUILD)/$(1)/views_$$$$corner.log flow/views.tcl || exit 1; \
	done
endef
$(foreach p,$(LAYOUT_PARTITIONS),$(eval $(call partition_views_b,$(p))))

$(B_BUILD)/dunnart_bce/final.gds: $(foreach p,$(LAYOUT_PARTITIONS),$(B_BUILD)/$(p)/final.gds)

$(B_BUILD)/%/final.gds: $(B_BUILD)/%/final.odb flow/stream_gds.py
	$(KLAYOUT) -r flow/stream_gds.py \
	    -rd design=$(B_BUILD)/$*/final.def -rd top=$* -rd out=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty='fakeregfile_.*' \
	    -rd lefs="$(GDS_LEFS) $(if $(filter dunnart_bce,$*),$(B_VIEWS))" \
	    -rd gds="$(if $(filter dunnart_bce,$*),$(foreach p,$(LAYOUT_PARTITIONS),$(B_BUILD)/$(p)/final.gds)) $(GDS_CELLS)" \
	    > $(B_BUILD)/$*/5_gds.log 2>&1 || { tail -n 20 $(B_BUILD)/$*/5_gds.log; exit 1; }

eco-%:     $(B_BUILD)/%/final.gds ;
views-b-%: $(B_BUILD)/%/views/%.lef ;

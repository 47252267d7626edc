# ---------------------------------------------------------------------------
# handoff.mk
# Hand-off views of both revisions, written by laypnr
# ---------------------------------------------------------------------------

LAYPNR        ?= laypnr -exit -no_splash -threads 4
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

HANDOFF_ROOT  ?= $(LAYOUT_BUILD)/handoff
HANDOFF_WORK  ?= $(HANDOFF_ROOT)/work
HANDOFF_LOGS  ?= $(HANDOFF_ROOT)/logs

HANDOFF_LEVELS       := bce_bank bce_tracker dunnart_bce
HANDOFF_PARTITIONS   := bce_bank bce_tracker
HANDOFF_LIB_CORNERS  := slow fast
HANDOFF_SPEF_CORNERS := slow typical fast
HANDOFF_MODES        := func shift

# Routed databases and constraints of each revision. B is the ECO of A,
# with its own constraints beside A's.
HANDOFF_BUILD_a   ?= $(LAYOUT_BUILD)
HANDOFF_BUILD_b   ?= $(LAYOUT_BUILD)/b
handoff_suffix_a  :=
handoff_suffix_b  := _b

# revision, level, mode. A B-stepping file sources the A-stepping's.
handoff_sdc = constraints/$(2)$(handoff_suffix_$(1))$(if $(filter shift,$(3)),_shift).sdc
handoff_sdc_files = $(sort $(call handoff_sdc,$(1),$(2),$(3)) $(call handoff_sdc,a,$(2),$(3)))

# The databases are named by absolute path, which no layout rule matches,
# so the hand-off never starts a rebuild of a level. A missing database
# stops it.
handoff_db = $(abspath $(HANDOFF_BUILD_$(1)))/$(2)/final.$(3)

# The top reads the timing views of its partitions of the same revision
handoff_partition_views = $(if $(filter dunnart_bce,$(2)),$(foreach p,$(HANDOFF_PARTITIONS),$(abspath $(HANDOFF_BUILD_$(1)))/$(p)/views/$(p)_$(3).lib))

handoff_files = $(foreach level,$(HANDOFF_LEVELS),\
    $(level).gds $(level).lef $(level).v \
    $(foreach corner,$(HANDOFF_LIB_CORNERS),$(level)_$(corner).lib) \
    $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(level)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc))

HANDOFF_SCRIPTS := flow/handoff.tcl flow/setup.tcl flow/settings/outline.tcl

# revision, level, log name, environment, script
define handoff_session
mkdir -p $(HANDOFF_LOGS)/$(1)
PLATFORM_DIR=$(PLATFORM_DIR) BUILD_ROOT=$(HANDOFF_BUILD_$(1)) LEVEL=$(2) \
    HANDOFF_DIR=$(HANDOFF_ROOT)/$(1) WORK_DIR=$(HANDOFF_WORK)/$(1) $(4) \
    $(LAYPNR) -log $(HANDOFF_LOGS)/$(1)/$(2)_$(3).log $(5) > /dev/null \
    || { tail -n 20 $(HANDOFF_LOGS)/$(1)/$(2)_$(3).log; exit 1; }
endef

# ---- Views of one level ---------------------------------------------------

# revision, level
define handoff_level
$(HANDOFF_ROOT)/$(1)/$(2).gds: $(call handoff_db,$(1),$(2),gds)
	mkdir -p $$(@D)
	cp $$< $$@.partial
	mv $$@.partial $$@

# The slow session also writes the abstract and the netlist
$(HANDOFF_ROOT)/$(1)/$(2)_slow.lib $(HANDOFF_ROOT)/$(1)/$(2).lef $(HANDOFF_ROOT)/$(1)/$(2).v &: \
        $(call handoff_db,$(1),$(2),odb) $(call handoff_sdc_files,$(1),$(2),func) \
        $(call handoff_partition_views,$(1),$(2),slow) $(HANDOFF_SCRIPTS) flow/settings/$(2).tcl
	$$(call handoff_session,$(1),$(2),slow,VIEW=timing CORNER=slow SDC=$(call handoff_sdc,$(1),$(2),func),flow/handoff.tcl)

$(HANDOFF_ROOT)/$(1)/$(2)_fast.lib: $(call handoff_db,$(1),$(2),odb) $(call handoff_sdc_files,$(1),$(2),func) \
        $(call handoff_partition_views,$(1),$(2),fast) $(HANDOFF_SCRIPTS) flow/settings/$(2).tcl
	$$(call handoff_session,$(1),$(2),fast,VIEW=timing CORNER=fast SDC=$(call handoff_sdc,$(1),$(2),func),flow/handoff.tcl)

# Functional constraints as sign-off reads them, with scan held off
$(HANDOFF_ROOT)/$(1)/$(2)_func.sdc: $(call handoff_db,$(1),$(2),odb) $(call handoff_sdc_files,$(1),$(2),func) \
        $(call handoff_partition_views,$(1),$(2),slow) $(HANDOFF_SCRIPTS) flow/settings/$(2).tcl
	$$(call handoff_session,$(1),$(2),func,VIEW=constraints MODE=func SIGNOFF_MODE=func SDC=$(call handoff_sdc,$(1),$(2),func),flow/handoff.tcl)

$(HANDOFF_ROOT)/$(1)/$(2)_shift.sdc: $(call handoff_db,$(1),$(2),odb) $(call handoff_sdc_files,$(1),$(2),shift) \
        $(call handoff_partition_views,$(1),$(2),slow) $(HANDOFF_SCRIPTS) flow/settings/$(2).tcl
	$$(call handoff_session,$(1),$(2),shift,VIEW=constraints MODE=shift SDC=$(call handoff_sdc,$(1),$(2),shift),flow/handoff.tcl)
endef

# revision, level, corner
define handoff_spef
$(HANDOFF_ROOT)/$(1)/$(2)_$(3).spef: $(call handoff_db,$(1),$(2),odb) $(call handoff_partition_views,$(1),$(2),$(3)) \
        scripts/extract_spef.tcl flow/setup.tcl flow/settings/$(2).tcl
	$$(call handoff_session,$(1),$(2),spef_$(3),CORNER=$(3) SPEF_DIR=$(HANDOFF_ROOT)/$(1),scripts/extract_spef.tcl)
endef

$(foreach revision,a b,$(foreach level,$(HANDOFF_LEVELS),\
    $(eval $(call handoff_level,$(revision),$(level)))\
    $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(eval $(call handoff_spef,$(revision),$(level),$(corner))))))

# ---- File list ------------------------------------------------------------

# folder, file names. A view that a session did not write, or left empty,
# fails the list.
define handoff_manifest
status=0; \
for file in $(2); do \
    [ -s $(1)/$$file ] || { echo "handoff: $(1)/$$file is missing or empty"; status=1; }; \
done; \
[ $$status -eq 0 ] || exit 1; \
( cd $(1) && sha256sum $(2) ) > $(1)/files.sha256.partial; \
mv $(1)/files.sha256.partial $(1)/files.sha256; \
echo "handoff: $$(wc -l < $(1)/files.sha256) files listed in $(1)/files.sha256"
endef

define handoff_list
$(HANDOFF_ROOT)/$(1)/files.sha256: $(addprefix $(HANDOFF_ROOT)/$(1)/,$(handoff_files))
	@$$(call handoff_manifest,$(HANDOFF_ROOT)/$(1),$$(handoff_files))
endef
$(foreach revision,a b,$(eval $(call handoff_list,$(revision))))

# ---- Targets --------------------------------------------------------------

.PHONY: handoff handoff-a handoff-b handoff-bad

handoff-a: $(HANDOFF_ROOT)/a/files.sha256
handoff-b: $(HANDOFF_ROOT)/b/files.sha256
handoff: handoff-a handoff-b

# The list must fail on a folder with one view missing and one empty
HANDOFF_BAD := $(HANDOFF_ROOT)/bad

handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	for file in $(handoff_files); do echo view > $(HANDOFF_BAD)/$$file; done
	rm $(HANDOFF_BAD)/dunnart_bce_fast.lib
	: > $(HANDOFF_BAD)/bce_bank.lef
	! ( $(call handoff_manifest,$(HANDOFF_BAD),$(handoff_files)) ) > $(HANDOFF_BAD)/manifest.log 2>&1
	grep -q "dunnart_bce_fast.lib is missing or empty" $(HANDOFF_BAD)/manifest.log
	grep -q "bce_bank.lef is missing or empty" $(HANDOFF_BAD)/manifest.log
	[ ! -e $(HANDOFF_BAD)/files.sha256 ]

HANDOFF ?= build/handoff
HANDOFF_FROM ?= build
HANDOFF_PLATFORM = build/platform/asap7
# one level alone: make handoff HANDOFF_LEVELS=upe_carrier
HANDOFF_LEVELS ?= upe_carrier shrimp_upe
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv tb/models/asap7_icg.sv \
	tb/upe_bench_pkg.sv

.PHONY: handoff

# The hand-off reads the published results of both levels as plain files, so
# that it never starts a flow run. A view that was not published stops make
# here with no rule to make it.
handoff_published = $(addprefix $(HANDOFF_FROM)/$(1)/results/,final.odb final.gds final.v final.spef scan_chains.rpt) \
	$(addprefix $(HANDOFF_FROM)/$(1)/views/$(1),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

# names in the hand-off folder
handoff_views = $(addprefix $(1)/$(1),.odb .gds .v .lef _all_corners.spef _scan_chains.rpt \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))) \
	platform/platform_release.py $(addprefix models/,$(notdir $(HANDOFF_MODELS)))

CARRIER_HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/upe_carrier/upe_carrier_$(mode).sdc)
TOP_HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/shrimp_upe/shrimp_upe_$(mode).sdc)

handoff: $(HANDOFF)/SHA256SUMS

# ASAP7 has one set of extraction rules, so one SPEF of each level serves
# every corner, and its name says so
$(HANDOFF)/SHA256SUMS: scripts/handoff_manifest.py $(foreach level,$(HANDOFF_LEVELS),$(call handoff_published,$(level))) \
		$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc)) \
		build/platform/release.stamp scripts/platform_release.py \
		$(HANDOFF_MODELS)
	rm -f $@
	for level in $(HANDOFF_LEVELS); do \
		from=$(HANDOFF_FROM)/$$level; \
		to=$(HANDOFF)/$$level; \
		mkdir -p $$to || exit 1; \
		for type in odb gds v; do cp $$from/results/final.$$type $$to/$$level.$$type || exit 1; done; \
		cp $$from/results/final.spef $$to/$${level}_all_corners.spef || exit 1; \
		cp $$from/results/scan_chains.rpt $$to/$${level}_scan_chains.rpt || exit 1; \
		cp $$from/views/$$level.lef $$to/ || exit 1; \
		for corner in $(HANDOFF_CORNERS); do cp $$from/views/$${level}_$$corner.lib $$to/ || exit 1; done; \
	done
	rm -rf $(HANDOFF)/platform $(HANDOFF)/models
	mkdir -p $(HANDOFF)/platform $(HANDOFF)/models
	cp scripts/platform_release.py $(HANDOFF)/platform/
	cp -r $(HANDOFF_PLATFORM) $(HANDOFF)/platform/asap7
	cp $(HANDOFF_MODELS) $(HANDOFF)/models/
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --view $(HANDOFF_VIEWS) --tree platform/asap7

# constraints of each mode, written on the routed level with every value fixed
$(CARRIER_HANDOFF_SDC): HANDOFF_LIBS = $(HANDOFF_PLATFORM)/lib/NLDM/fakeram_256x64.lib
$(CARRIER_HANDOFF_SDC): $(HANDOFF)/upe_carrier/upe_carrier_%.sdc: constraints/upe_carrier.sdc flow/handoff_sdc.tcl \
		build/platform/release.stamp $(call handoff_published,upe_carrier)
	$(handoff_write_sdc)

$(TOP_HANDOFF_SDC): HANDOFF_LIBS = $(HANDOFF_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib \
	$(HANDOFF_FROM)/upe_carrier/views/upe_carrier_{corner}.lib
$(TOP_HANDOFF_SDC): $(HANDOFF)/shrimp_upe/shrimp_upe_%.sdc: constraints/shrimp_upe.sdc flow/handoff_sdc.tcl \
		build/platform/release.stamp $(call handoff_published,shrimp_upe) $(call handoff_published,upe_carrier)
	$(handoff_write_sdc)

define handoff_write_sdc
mkdir -p $(@D)
SIGNOFF_MODE=$* HANDOFF_SDC_OUT=$@ HANDOFF_PLATFORM=$(HANDOFF_PLATFORM) HANDOFF_LIBS='$(HANDOFF_LIBS)' \
	HANDOFF_DB=$(HANDOFF_FROM)/$(notdir $(@D))/results/final.odb \
	HANDOFF_SPEF=$(HANDOFF_FROM)/$(notdir $(@D))/results/final.spef HANDOFF_CONSTRAINTS=$< \
	openroad -no_init -no_splash -exit flow/handoff_sdc.tcl
endef

# HANDOFF
# What a chip integrator reads of each level, in build/handoff/LEVEL/. Every file is
# made from the level's final database and stamped on its content like the stages.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := SS FF
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_MODES := func mbist scan_shift scan_capture
HANDOFF_SCRIPTS := flow/views.tcl $(sort $(wildcard flow/handoff_*.tcl))

# The partitions hand over the views that the top was built and signed off with.
# The top's own views are written here, one corner a session, on the partitions' views.
HANDOFF_VIEWS_inverse_tile = $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_DIR)/inverse_tile/inverse_tile_$(corner).lib) \
    $(BUILD_DIR)/inverse_tile/inverse_tile.lef
HANDOFF_VIEWS_seed_engine = $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_DIR)/seed_engine/seed_engine_$(corner).lib) \
    $(BUILD_DIR)/seed_engine/seed_engine.lef

.PHONY: handoff

define handoff_rules
$(HANDOFF_DIR)/$(1)/handoff.stamp: $(BUILD_DIR)/$(1)/10_final.odb $(BUILD_DIR)/$(1)/final.gds $$(HANDOFF_VIEWS_$(1)) \
        $(HANDOFF_SCRIPTS) $$(call flow_support,$(1)) $(LAYOUT_HOOKS) constraints/$(1).sdc \
        $$(BLOCK_LEFS_$(1)) $$(call BLOCK_LIBS_$(1),SS) $$(call BLOCK_LIBS_$(1),FF) FORCE
	$$(call write_stamp,$(BUILD_DIR)/$(1)/final.def $(BUILD_DIR)/$(1)/final.spef $$(filter-out FORCE,$$^),$(1) handoff $(HANDOFF_MODES))

# GDS
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/$(1)/handoff.stamp
	cp $(BUILD_DIR)/$(1)/final.gds $$@

# NETLIST
$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_DIR)/$(1)/handoff.stamp
	@rm -f $$@
	$$(call run_layout,flow/handoff_netlist.tcl,$(HANDOFF_DIR)/$(1)/netlist.log,$$(call flow_environment,$(1),handoff,SS) HANDOFF_NETLIST=$$@)
	@test -s $$@

# PARASITICS
# The router's own extraction gave the tile 9% more wire capacitance than sign-off's,
# so OpenROAD extracts the final DEF as sign-off does, which gave the same SPEF.
$(HANDOFF_DIR)/$(1)/$(1)_SS.spef: $(HANDOFF_DIR)/$(1)/handoff.stamp
	@rm -f $(HANDOFF_DIR)/$(1)/$(1)_*.spef
	@echo "flow/handoff_spef.tcl into $$@"
	@env $$(call flow_environment,$(1),handoff,SS) LAYOUT_HOOKS= HANDOFF_SPEF=$$@ \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/handoff_spef.tcl > $(HANDOFF_DIR)/$(1)/spef.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/$(1)/spef.log; exit 1; }
	@test -s $$@
	$(foreach corner,$(filter-out SS,$(HANDOFF_SPEF_CORNERS)),cp $$@ $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef;)

$(foreach corner,$(filter-out SS,$(HANDOFF_SPEF_CORNERS)),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef): $(HANDOFF_DIR)/$(1)/$(1)_SS.spef

# CONSTRAINTS OF EACH MODE
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_DIR)/$(1)/handoff.stamp $(HANDOFF_DIR)/$(1)/$(1)_SS.spef
	@rm -f $$@
	$$(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/$(1)/sdc_$$*.log,$$(call flow_environment,$(1),handoff,SS) SIGNOFF_MODE=$$* HANDOFF_SDC=$$@ HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_SS.spef)
	@test -s $$@

# CHECKS
# Each mode in a session of its own, since constraints read in one session add up.
$(HANDOFF_DIR)/$(1)/check.pass: $(HANDOFF_DIR)/$(1)/handoff.stamp $(HANDOFF_FILES_$(1))
	@rm -f $$@
	$(foreach mode,$(HANDOFF_MODES),$$(call run_layout,flow/handoff_check.tcl,$(HANDOFF_DIR)/$(1)/check_$(mode).log,$$(call flow_environment,$(1),handoff,SS) HANDOFF_FOLDER=$(HANDOFF_DIR)/$(1) HANDOFF_MODE=$(mode))
	)
	@cmp -s $(BUILD_DIR)/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds || { echo "$(1).gds is not the final GDS"; exit 1; }
	@grep -h '^FAIL\|^PASS\|worst slack' $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/check_$(mode).log) | sort -u
	@touch $$@

$(HANDOFF_DIR)/$(1)/manifest.txt: $(HANDOFF_DIR)/$(1)/check.pass
	@{ echo "# $(1) handoff, listed by mk/handoff.mk: file, SHA-256, source"; \
	    $(foreach file,$(HANDOFF_FILES_$(1)),printf '%s %s %s\n' $(notdir $(file)) $$$$(sha256sum < $(file) | cut -c1-64) '$(call handoff_source,$(1),$(file))';) \
	} > $$@
	@cat $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_DIR)/$(1)/manifest.txt

handoff: handoff-$(1)
endef

HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
    $(foreach corner,$(HANDOFF_SPEF_CORNERS),_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
$(foreach level,$(LEVELS),$(eval HANDOFF_FILES_$(level) := $(call HANDOFF_FILES,$(level))))

# handoff_source LEVEL,FILE
handoff_source = $(strip \
    $(if $(filter %.gds,$(2)),$(BUILD_DIR)/$(1)/final.gds by flow/stream_gds.py) \
    $(if $(filter %.lef %.lib,$(2)),$(if $(filter $(1),$(PARTITIONS)),$(BUILD_DIR)/$(1)/$(notdir $(2)) by flow/views.tcl,flow/views.tcl)) \
    $(if $(filter %.v,$(2)),flow/handoff_netlist.tcl) \
    $(if $(filter %.spef,$(2)),flow/handoff_spef.tcl) \
    $(if $(filter %.sdc,$(2)),flow/handoff_sdc.tcl from constraints/$(1).sdc))

# TIMING MODELS AND ABSTRACTS
define handoff_partition_views
$(HANDOFF_DIR)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib): $(HANDOFF_DIR)/$(1)/handoff.stamp
	cp $(BUILD_DIR)/$(1)/$$(notdir $$@) $$@
endef

define handoff_top_views
$(HANDOFF_DIR)/$(1)/$(1)_SS.lib: $(HANDOFF_DIR)/$(1)/handoff.stamp
	@rm -f $(HANDOFF_DIR)/$(1)/$(1)_*.lib $(HANDOFF_DIR)/$(1)/$(1).lef
	$(foreach corner,$(HANDOFF_CORNERS),$$(call run_layout,flow/views.tcl,$(HANDOFF_DIR)/$(1)/views_$(corner).log,$$(call flow_environment,$(1),views,$(corner)) VIEWS_DIR=$(HANDOFF_DIR)/$(1))
	)
	@test -s $(HANDOFF_DIR)/$(1)/$(1).lef || { echo "flow/views.tcl wrote no $(1).lef"; exit 1; }

$(HANDOFF_DIR)/$(1)/$(1).lef $(foreach corner,$(filter-out SS,$(HANDOFF_CORNERS)),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib): $(HANDOFF_DIR)/$(1)/$(1)_SS.lib
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach partition,$(PARTITIONS),$(eval $(call handoff_partition_views,$(partition))))
$(eval $(call handoff_top_views,$(lastword $(LEVELS))))

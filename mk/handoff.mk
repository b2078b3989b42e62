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

# HAND-OFF TIMING
# The top's abstract and timing models are read as a chip reads them, one instance in a
# wrapper with the port budgets of the specification, and each port's slack is compared
# with flat timing of the final netlists. The target names no layout file, so it never
# starts a layout stage: missing views or netlists fail the script.
HANDOFF_TIMING_FOLDER ?= $(HANDOFF_DIR)/$(lastword $(LEVELS))
HANDOFF_TIMING_DEF ?= $(SIGNOFF_DIR)/$(lastword $(LEVELS))/layout/final.def
HANDOFF_TIMING_LIMITS ?= signoff/$(lastword $(LEVELS)).limits.toml
HANDOFF_TIMING_OUT ?= $(HANDOFF_DIR)/timing
HANDOFF_TIMING_SESSION := tools/handoff_session.sh
# A port fails where the model's slack exceeds the flat slack by more than this many ps.
# A chip that spends that excess fails flat timing, so it must stay well inside the 8 ps
# of hold uncertainty that sign-off holds back.
HANDOFF_TIMING_TOLERANCE ?= 5

.PHONY: handoff-timing
handoff-timing:
	@mkdir -p $(HANDOFF_TIMING_OUT)
	@env HANDOFF_SESSION='$(HANDOFF_TIMING_SESSION)' HANDOFF_TECH_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)' \
	    HANDOFF_LIBS_SS='$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)' HANDOFF_LIBS_FF='$(KIT_LIBS_FF) $(KIT_MACRO_LIBS)' \
	    python3 scripts/handoff_timing.py --top $(lastword $(LEVELS)) --handoff $(HANDOFF_TIMING_FOLDER) \
	    --limits $(HANDOFF_TIMING_LIMITS) --def $(HANDOFF_TIMING_DEF) --sdc $(FLAT_SDC) --allowed $(FLAT_ALLOWED) \
	    $(foreach level,$(LEVELS),--netlist $(level)=$(call verify_netlist_final,$(level)) --spef $(level)=$(subst %,$(level),$(FLAT_SPEF))) \
	    --tolerance $(HANDOFF_TIMING_TOLERANCE) --out $(HANDOFF_TIMING_OUT) --jobs $(THREADS) \
	    > $(HANDOFF_TIMING_OUT)/summary.txt 2>&1; \
	    status=$$?; cat $(HANDOFF_TIMING_OUT)/summary.txt; exit $$status

# SELF-TEST
# The check must fail on a copy of the SS model without gram_valid, and on limits that
# cut the west input budget to 262 ps, which the model then meets 100 ps too easily.
HANDOFF_TIMING_SELFTEST_DIR = $(HANDOFF_TIMING_OUT)_selftest
HANDOFF_TIMING_TOP := $(lastword $(LEVELS))

.PHONY: handoff-timing-selftest
handoff-timing-selftest:
	@mkdir -p $(HANDOFF_TIMING_SELFTEST_DIR)/views
	cp $(addprefix $(HANDOFF_TIMING_FOLDER)/$(HANDOFF_TIMING_TOP),.v .lef _FF.lib) $(HANDOFF_TIMING_SELFTEST_DIR)/views/
	sed -e '/^    pin("gram_valid") {$$/,/^    }$$/d' $(HANDOFF_TIMING_FOLDER)/$(HANDOFF_TIMING_TOP)_SS.lib \
	    > $(HANDOFF_TIMING_SELFTEST_DIR)/views/$(HANDOFF_TIMING_TOP)_SS.lib
	$(MAKE) --no-print-directory handoff-timing HANDOFF_TIMING_FOLDER=$(HANDOFF_TIMING_SELFTEST_DIR)/views \
	    HANDOFF_TIMING_OUT=$(HANDOFF_TIMING_SELFTEST_DIR)/liberty > $(HANDOFF_TIMING_SELFTEST_DIR)/liberty.log 2>&1; test $$? -ne 0
	grep '^hand-off timing: model session func/SS failed' $(HANDOFF_TIMING_SELFTEST_DIR)/liberty.log
	grep -q 'gram_valid' $(HANDOFF_TIMING_SELFTEST_DIR)/liberty/model_func_SS/session.log.issues
	sed -e 's/^input_ns = \[0.0, 0.362\]$$/input_ns = [0.0, 0.262]/' $(HANDOFF_TIMING_LIMITS) \
	    > $(HANDOFF_TIMING_SELFTEST_DIR)/budget.limits.toml
	$(MAKE) --no-print-directory handoff-timing HANDOFF_TIMING_LIMITS=$(HANDOFF_TIMING_SELFTEST_DIR)/budget.limits.toml \
	    HANDOFF_TIMING_OUT=$(HANDOFF_TIMING_SELFTEST_DIR)/budget > $(HANDOFF_TIMING_SELFTEST_DIR)/budget.log 2>&1; test $$? -ne 0
	grep -m 3 '^    gram_[a-z_]*\(\[[0-9]*\]\)\?: setup at SS is [0-9.]* ps more optimistic by the model' \
	    $(HANDOFF_TIMING_SELFTEST_DIR)/budget.log
	@echo "hand-off timing self-test: the check failed on the model without a pin and on the cut budget"

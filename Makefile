include tools/tools.mk

BUILD_DIR ?= build
LEVELS := inverse_tile seed_engine inverse_engine
PARTITIONS := inverse_tile seed_engine

.PHONY: all help synth model bench early ci-flow FORCE
.DELETE_ON_ERROR:

all: synth

help:
	@echo "make STAGE-LEVEL     one stage of one level into $(BUILD_DIR)/LEVEL/, with the stages before it"
	@echo "                     STAGE: synth $(foreach file,$(FLOW_CHAIN),$(word 2,$(subst _, ,$(file)))) views"
	@echo "                     LEVEL: $(LEVELS) (views for the partitions only)"
	@echo "make synth           synthesis of every level"
	@echo "make gds             every level to GDS, partitions and their views first"
	@echo "make signoff         make gds, the whole sign-off of each level, then the final-netlist checks"
	@echo "                     (SIGNOFF_JOBS=N, SIGNOFF_RECORD=1, SIGNOFF_RELEASE=1 for the release bars)"
	@echo "make handoff         the integrator's views of every level into $(BUILD_DIR)/handoff/LEVEL/"
	@echo "make equivalence-inverse_tile"
	@echo "                     equivalence of the placed tile with its RTL"
	@echo "make model | bench | early | ci-flow"

# RTL OF EACH LEVEL
RTL_COMMON = $(sort $(wildcard rtl/common/*.v))
RTL_inverse_tile = $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.v))
RTL_seed_engine = $(RTL_inverse_tile) $(sort $(wildcard rtl/seed/*.v))
RTL_inverse_engine = $(RTL_seed_engine) $(sort $(wildcard rtl/top/*.v))

# The top is synthesized with the partitions as black boxes, timed by their
# slow views. The views are named as files, never found by wildcard, so that
# an empty build folder lays out the partitions before the top's synthesis.
BOXES_inverse_engine = $(PARTITIONS)
VIEWS_inverse_engine = $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/$(partition)_SS.lib)

# CONTENT STAMPS
# A stage depends on a stamp file that lists the hashes of its inputs and its
# settings. The stamp is rewritten only when that list changes, so a stage is
# redone when the content of an input changes and never for a date alone.
# Files in the build folder are listed under BUILD/, so that the same inputs
# give the same stamp wherever the folder lies.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.hashes
	@{ printf '%s\n' '$(strip $(2))' '$(TOOL_VERSIONS)'; \
	    sed -e 's|  $(abspath $(BUILD_DIR))/|  BUILD/|' -e 's|  $(BUILD_DIR)/|  BUILD/|' $@.hashes; } > $@.next
	@rm -f $@.hashes
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# SYNTHESIS
define synthesis_rules
$(BUILD_DIR)/$(1)/synth.stamp: $$(RTL_$(1)) $$(VIEWS_$(1)) constraints/$(1).sdc $(SYNTH_SCRIPTS) FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^),$(1) $$(BOXES_$(1)) $$(SYNTH_SETTINGS))

$(BUILD_DIR)/$(1)/synth.v: $(BUILD_DIR)/$(1)/synth.stamp
	$$(call run_synthesis,$(1),$(BUILD_DIR)/$(1),$$(RTL_$(1)),$$(BOXES_$(1)),constraints/$(1).sdc,$$(VIEWS_$(1)))

.PHONY: synth-$(1)
synth-$(1): $(BUILD_DIR)/$(1)/synth.v
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))

# LAYOUT STAGES
# Each stage runs flow/STAGE.tcl in the router, from the project root, with the
# environment below. Each stage reads the database of the stage before it in
# FLOW_CHAIN (the first reads NETLIST) and must write its own, RESULTS/N_STAGE.odb
# and RESULTS/N_STAGE.def.
#
#   DESIGN          level name, which is also the top module
#   STAGE           stage name
#   RESULTS         build/LEVEL
#   NETLIST         synthesized netlist, build/LEVEL/synth.v
#   SDC             constraints/LEVEL.sdc, read without SIGNOFF_MODE (the flow mode)
#   PLATFORM_DIR    ASAP7 platform folder (setRC.tcl, rcx_patterns.rules, openRoad/)
#   TECH_LEF        technology LEF
#   CELL_LEFS       standard cell LEFs of the L, R and SL flavours
#   MACRO_LEFS      fakeram7_128x64 and fakeram_256x64
#   LIBS            Liberty of CORNER for the three flavours, then the macros
#   CORNER          SS, except for the views, which are written at SS, TT and FF
#   LIBS_SS, LIBS_TT, LIBS_FF
#                   the same lists for each corner
#   DONT_USE        cells that no stage may add
#   BLOCK_LEFS      (top only) the partitions' LEF views, build/PARTITION/PARTITION.lef
#   BLOCK_LIBS      (top only) their views at CORNER, build/PARTITION/PARTITION_CORNER.lib
#   THREADS         thread count
#   LAYOUT_HOOKS    options and commands of the router's own (tools/layout_hooks.tcl)
#
# The views stage of a partition runs once for each corner and writes
# RESULTS/LEVEL_CORNER.lib and RESULTS/LEVEL.lef.
FLOW_CHAIN := 1_floorplan 2_macros 3_pins 4_power 5_scan 6_place 7_cts 8_route 9_eco 10_final
FLOW_INPUTS := synth.v $(addsuffix .odb,$(filter-out $(lastword $(FLOW_CHAIN)),$(FLOW_CHAIN)))
FLOW_STEPS := $(join $(FLOW_CHAIN),$(addprefix :,$(FLOW_INPUTS)))
FLOW_SCRIPTS := $(foreach file,$(FLOW_CHAIN) 0_views,flow/$(word 2,$(subst _, ,$(file))).tcl)
# The handoff scripts read the final database and feed no stage.
FLOW_SUPPORT = $(filter-out $(FLOW_SCRIPTS) flow/handoff_%.tcl,$(sort $(wildcard flow/*.tcl)))
# Support scripts named flow/top_*.tcl serve the top's stages alone, so a change to
# them redoes no partition.
flow_support = $(if $(filter $(1),$(PARTITIONS)),$(filter-out flow/top_%.tcl,$(FLOW_SUPPORT)),$(FLOW_SUPPORT))

BLOCK_LEFS_inverse_engine = $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/$(partition).lef)
BLOCK_LIBS_inverse_engine = $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/$(partition)_$(1).lib)

kit_corner_libs = $(KIT_LIBS_$(1)) $(KIT_MACRO_LIBS)
LAYOUT_HOOKS ?= tools/layout_hooks.tcl

# flow_environment LEVEL,STAGE,CORNER
flow_environment = DESIGN='$(1)' STAGE='$(2)' RESULTS='$(BUILD_DIR)/$(1)' \
    NETLIST='$(BUILD_DIR)/$(1)/synth.v' SDC='constraints/$(1).sdc' \
    PLATFORM_DIR='$(KIT_DIR)' TECH_LEF='$(KIT_TECH_LEF)' CELL_LEFS='$(KIT_CELL_LEFS)' MACRO_LEFS='$(KIT_MACRO_LEFS)' \
    CORNER='$(3)' LIBS='$(call kit_corner_libs,$(3))' LIBS_SS='$(call kit_corner_libs,SS)' \
    LIBS_TT='$(call kit_corner_libs,TT)' LIBS_FF='$(call kit_corner_libs,FF)' DONT_USE='$(KIT_DONT_USE)' \
    BLOCK_LEFS='$(BLOCK_LEFS_$(1))' BLOCK_LIBS='$(call BLOCK_LIBS_$(1),$(3))' THREADS='$(THREADS)' \
    LAYOUT_HOOKS='$(LAYOUT_HOOKS)'

# stage_rules LEVEL,STAGE,FILE,INPUT
define stage_rules
$(BUILD_DIR)/$(1)/$(3).stamp: $(BUILD_DIR)/$(1)/$(4) flow/$(2).tcl $$(call flow_support,$(1)) $(LAYOUT_HOOKS) constraints/$(1).sdc $$(BLOCK_LEFS_$(1)) $$(call BLOCK_LIBS_$(1),SS) $$(call BLOCK_LIBS_$(1),FF) FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^),$(1) $(2) $$(KIT_DONT_USE))

$(BUILD_DIR)/$(1)/$(3).odb: $(BUILD_DIR)/$(1)/$(3).stamp
	@rm -f $(BUILD_DIR)/$(1)/$(3).def
	$$(call run_layout,flow/$(2).tcl,$(BUILD_DIR)/$(1)/$(3).log,$$(call flow_environment,$(1),$(2),SS))
	@test -s $(BUILD_DIR)/$(1)/$(3).def || { echo "flow/$(2).tcl wrote no $(3).odb and $(3).def"; exit 1; }

$(BUILD_DIR)/$(1)/$(3).def: $(BUILD_DIR)/$(1)/$(3).odb

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD_DIR)/$(1)/$(3).odb
endef

$(foreach level,$(LEVELS),$(foreach step,$(FLOW_STEPS),$(eval $(call stage_rules,$(level),$(word 2,$(subst _, ,$(firstword $(subst :, ,$(step))))),$(firstword $(subst :, ,$(step))),$(lastword $(subst :, ,$(step)))))))

# VIEWS
# A partition's LEF and its timing views at the three corners, each corner in a
# session of its own.
FLOW_VIEW_SOURCE := 10_final

define view_rules
$(BUILD_DIR)/$(1)/views.stamp: $(BUILD_DIR)/$(1)/$(FLOW_VIEW_SOURCE).odb flow/views.tcl $$(call flow_support,$(1)) $(LAYOUT_HOOKS) constraints/$(1).sdc FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^),$(1) views)

$(BUILD_DIR)/$(1)/$(1)_SS.lib: $(BUILD_DIR)/$(1)/views.stamp
	@rm -f $(BUILD_DIR)/$(1)/$(1)_*.lib $(BUILD_DIR)/$(1)/$(1).lef
	$$(call run_layout,flow/views.tcl,$(BUILD_DIR)/$(1)/views_FF.log,$$(call flow_environment,$(1),views,FF) SDC_VIEW=1)
	$$(call run_layout,flow/views.tcl,$(BUILD_DIR)/$(1)/views_TT.log,$$(call flow_environment,$(1),views,TT) SDC_VIEW=1)
	$$(call run_layout,flow/views.tcl,$(BUILD_DIR)/$(1)/views_SS.log,$$(call flow_environment,$(1),views,SS) SDC_VIEW=1)
	@test -s $(BUILD_DIR)/$(1)/$(1).lef || { echo "flow/views.tcl wrote no $(1).lef"; exit 1; }

$(BUILD_DIR)/$(1)/$(1)_TT.lib $(BUILD_DIR)/$(1)/$(1)_FF.lib $(BUILD_DIR)/$(1)/$(1).lef: $(BUILD_DIR)/$(1)/$(1)_SS.lib

.PHONY: views-$(1)
views-$(1): $(BUILD_DIR)/$(1)/$(1)_SS.lib
endef

$(foreach partition,$(PARTITIONS),$(eval $(call view_rules,$(partition))))

# EQUIVALENCE
# The placed tile, scan chains stitched, against its RTL with scan_en held at 0
# and the scan outputs taken off both sides.
$(BUILD_DIR)/inverse_tile/equivalence.stamp: $(RTL_inverse_tile) $(BUILD_DIR)/inverse_tile/6_place.odb $(BUILD_DIR)/inverse_tile/synth.v $(EQUIV_SCRIPTS) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),inverse_tile)

$(BUILD_DIR)/inverse_tile/equivalence.pass: $(BUILD_DIR)/inverse_tile/equivalence.stamp
	@rm -f $@
	$(call run_equivalence,inverse_tile,$(BUILD_DIR)/inverse_tile/6_place.odb,$(BUILD_DIR)/inverse_tile/synth_stages,$(RTL_inverse_tile),$(BUILD_DIR)/inverse_tile/equivalence)
	@touch $@

.PHONY: equivalence-inverse_tile
equivalence-inverse_tile: $(BUILD_DIR)/inverse_tile/equivalence.pass

# MODEL AND BENCH
model:
	$(MAKE) -C model

bench:
	signoff run signoff/inverse_engine.toml -j $(THREADS) --only design,bench --out $(BUILD_DIR)/signoff-bench

# EARLY SIGN-OFF
# Constraints and taps of each level from its placed DEF.
EARLY_INPUT_inverse_tile = $(BUILD_DIR)/inverse_tile/6_place.def
EARLY_INPUT_seed_engine = $(BUILD_DIR)/seed_engine/6_place.def
EARLY_INPUT_inverse_engine = $(BUILD_DIR)/inverse_engine/6_place.def

define early_rules
.PHONY: early-$(1)
early-$(1): $$(EARLY_INPUT_$(1))
	@test -f signoff/$(1).toml || { echo "signoff/$(1).toml is missing"; exit 1; }
	signoff run signoff/$(1).toml -j $(THREADS) --early $$(EARLY_INPUT_$(1)) --out $(BUILD_DIR)/signoff-early/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

early: $(foreach level,$(LEVELS),early-$(level))

# SIGN-OFF
# Every level to GDS, the whole sign-off of each level in order, then the project's
# own checks on the final netlists and the tables. A level whose verdict is FAIL still
# leaves the netlists and parasitics that the checks read, so every step runs and the
# target fails at the end. A run that stopped before writing them leaves its folder
# empty, and the checks then fail on the missing files.
SIGNOFF_JOBS ?= 4
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
SIGNOFF_CHECKS := $(foreach level,$(LEVELS),check-floorplan-$(level) clock-report-$(level)) scan verify latency \
    scan-enable-timing test-mode-sim lane-reset anchor-margin idle-share mbist-power shift-power handoff handoff-timing
SIGNOFF_TABLES := $(if $(wildcard mk/tables.mk),pin-tables mbist-map scan-docs spare-map)

define signoff_rules
.PHONY: signoff-$(1)
signoff-$(1): gds-$(1)
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS)$(if $(SIGNOFF_RECORD), --record)$(if $(SIGNOFF_RELEASE), --release)
endef

$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

.PHONY: signoff
signoff: gds
	@failed=; \
	for target in $(foreach level,$(LEVELS),signoff-$(level)) $(SIGNOFF_CHECKS) $(SIGNOFF_TABLES); do \
	    $(MAKE) --no-print-directory $$target VERIFY_STAGE=final SCAN_STAGE=10_final || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || { echo "make signoff failed at:$$failed"; exit 1; }
	@echo "make signoff: every sign-off run and check passed"

# CI
# Synthesis and placement of the tile, the placement checks, then equivalence.
ci-flow: $(BUILD_DIR)/inverse_tile/6_place.odb
	$(call run_placement_checks,inverse_tile,$(BUILD_DIR)/inverse_tile/6_place.odb,constraints/inverse_tile.sdc,$(BUILD_DIR)/inverse_tile/reports/checks)
	$(MAKE) equivalence-inverse_tile

# CONTINUOUS INTEGRATION
# The steps and their summary line are in .ci/steps.
.PHONY: ci
ci:
	bash .ci/steps

# MORE TARGETS
# Scan, back-end and verification targets live in make fragments of their own.
include $(sort $(wildcard mk/*.mk))

FORCE:

include tools/tools.mk

BUILD_DIR ?= build
LEVELS := inverse_tile seed_engine inverse_engine
PARTITIONS := inverse_tile seed_engine

.PHONY: all help synth model bench early ci-flow FORCE
.DELETE_ON_ERROR:

all: synth

help:
	@echo "make synth-LEVEL | floorplan-LEVEL | place-LEVEL    one stage of one level, into $(BUILD_DIR)/LEVEL/"
	@echo "make synth                                         synthesis of every level"
	@echo "make eqcheck-inverse_tile                          equivalence of the placed tile with its RTL"
	@echo "make model | bench | early | ci-flow"
	@echo "LEVEL is one of: $(LEVELS)"

# RTL OF EACH LEVEL
RTL_COMMON = $(sort $(wildcard rtl/common/*.v))
RTL_inverse_tile = $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.v))
RTL_seed_engine = $(RTL_COMMON) $(sort $(wildcard rtl/seed/*.v))
RTL_inverse_engine = $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.v rtl/seed/*.v rtl/top/*.v))

# The top is synthesized with the partitions as black boxes, timed by their
# slow views once the partitions have been laid out.
BOXES_inverse_engine = $(PARTITIONS)
VIEWS_inverse_engine = $(wildcard $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/$(partition)_SS.lib))

# CONTENT STAMPS
# A stage depends on a stamp file that lists the hashes of its inputs and its
# settings. The stamp is rewritten only when that list changes, so a stage is
# redone when the content of an input changes and never for a date alone.
define write_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(2))' '$(TOOL_VERSIONS)'; sha256sum $(1); } > $@.next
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
# environment below. It reads RESULTS/PREVIOUS.odb and must write
# RESULTS/STAGE.odb and RESULTS/STAGE.def.
#
#   DESIGN          level name, which is also the top module
#   STAGE           floorplan, place, cts, route or final
#   RESULTS         build/LEVEL
#   NETLIST         synthesized netlist, build/LEVEL/synth.v
#   SDC             constraints/LEVEL.sdc, read without SIGNOFF_MODE (the flow mode)
#   PLATFORM_DIR    ASAP7 platform folder (setRC.tcl, rcx_patterns.rules, openRoad/)
#   TECH_LEF        technology LEF
#   CELL_LEFS       standard cell LEFs of the L, R and SL flavours
#   MACRO_LEFS      fakeram7_128x64 and fakeram_256x64
#   LIBS            SS Liberty of the three flavours, then the macros
#   LIBS_TT         TT Liberty, then the macros
#   LIBS_FF         FF Liberty, then the macros
#   CORNER          SS, the corner of LIBS and of BLOCK_LIBS
#   DONT_USE        cells that no stage may add
#   BLOCK_LEFS      (top only) the partitions' LEF views, build/PARTITION/PARTITION.lef
#   BLOCK_LIBS      (top only) their SS timing views, build/PARTITION/PARTITION_SS.lib
#   THREADS         thread count
#
# A partition's timing views come from its SDC with SDC_VIEW=1, which leaves
# out the driving cells.
FLOW_STAGES := floorplan place cts route final
FLOW_SUPPORT = $(filter-out $(addprefix flow/,$(addsuffix .tcl,$(FLOW_STAGES))),$(sort $(wildcard flow/*.tcl flow/*/*)))

BLOCK_LEFS_inverse_engine = $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/$(partition).lef)
BLOCK_LIBS_inverse_engine = $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/$(partition)_SS.lib)

flow_environment = DESIGN='$(1)' STAGE='$(2)' RESULTS='$(BUILD_DIR)/$(1)' \
    NETLIST='$(BUILD_DIR)/$(1)/synth.v' SDC='constraints/$(1).sdc' \
    PLATFORM_DIR='$(KIT_DIR)' TECH_LEF='$(KIT_TECH_LEF)' CELL_LEFS='$(KIT_CELL_LEFS)' MACRO_LEFS='$(KIT_MACRO_LEFS)' \
    LIBS='$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)' LIBS_TT='$(KIT_LIBS_TT) $(KIT_MACRO_LIBS)' \
    LIBS_FF='$(KIT_LIBS_FF) $(KIT_MACRO_LIBS)' CORNER=SS DONT_USE='$(KIT_DONT_USE)' \
    BLOCK_LEFS='$(BLOCK_LEFS_$(1))' BLOCK_LIBS='$(BLOCK_LIBS_$(1))' THREADS='$(THREADS)'

# stage_rules LEVEL,STAGE,INPUT
define stage_rules
$(BUILD_DIR)/$(1)/$(2).stamp: $(3) flow/$(2).tcl $$(FLOW_SUPPORT) constraints/$(1).sdc $$(BLOCK_LEFS_$(1)) $$(BLOCK_LIBS_$(1)) FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^),$(1) $(2) $$(KIT_DONT_USE))

$(BUILD_DIR)/$(1)/$(2).odb: $(BUILD_DIR)/$(1)/$(2).stamp
	@mkdir -p $(BUILD_DIR)/$(1)
	@rm -f $(BUILD_DIR)/$(1)/$(2).def
	$$(call run_layout,flow/$(2).tcl,$(BUILD_DIR)/$(1)/$(2).log,$$(call flow_environment,$(1),$(2)))
	@test -s $(BUILD_DIR)/$(1)/$(2).odb && test -s $(BUILD_DIR)/$(1)/$(2).def

$(BUILD_DIR)/$(1)/$(2).def: $(BUILD_DIR)/$(1)/$(2).odb

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD_DIR)/$(1)/$(2).odb
endef

$(foreach level,$(LEVELS), \
    $(eval $(call stage_rules,$(level),floorplan,$(BUILD_DIR)/$(level)/synth.v)) \
    $(eval $(call stage_rules,$(level),place,$(BUILD_DIR)/$(level)/floorplan.odb)) \
    $(eval $(call stage_rules,$(level),cts,$(BUILD_DIR)/$(level)/place.odb)) \
    $(eval $(call stage_rules,$(level),route,$(BUILD_DIR)/$(level)/cts.odb)) \
    $(eval $(call stage_rules,$(level),final,$(BUILD_DIR)/$(level)/route.odb)))

# EQUIVALENCE
# The placed tile, scan chains stitched, against its RTL with scan_en held at 0
# and the scan outputs taken off both sides.
$(BUILD_DIR)/inverse_tile/equivalence.stamp: $(RTL_inverse_tile) $(BUILD_DIR)/inverse_tile/place.odb $(BUILD_DIR)/inverse_tile/synth.v $(EQUIV_SCRIPTS) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),inverse_tile)

$(BUILD_DIR)/inverse_tile/equivalence.pass: $(BUILD_DIR)/inverse_tile/equivalence.stamp
	@rm -f $@
	$(call run_equivalence,inverse_tile,$(BUILD_DIR)/inverse_tile/place.odb,$(BUILD_DIR)/inverse_tile/synth_stages,$(RTL_inverse_tile),$(BUILD_DIR)/inverse_tile/equivalence)
	@touch $@

.PHONY: eqcheck-inverse_tile
eqcheck-inverse_tile: $(BUILD_DIR)/inverse_tile/equivalence.pass

# MODEL AND BENCH
model:
	$(MAKE) -C model

bench:
	signoff run signoff/inverse_engine.toml --only design,bench --out $(BUILD_DIR)/signoff-bench

# EARLY SIGN-OFF
# Constraints and taps of each level before routing: the tile from its
# placement, the other levels from their netlists until their layouts exist.
EARLY_INPUT_inverse_tile = $(BUILD_DIR)/inverse_tile/place.def
EARLY_INPUT_seed_engine = $(BUILD_DIR)/seed_engine/synth.v
EARLY_INPUT_inverse_engine = $(BUILD_DIR)/inverse_engine/synth.v

define early_rules
.PHONY: early-$(1)
early-$(1): $$(EARLY_INPUT_$(1))
	@test -f signoff/$(1).toml || { echo "signoff/$(1).toml is missing"; exit 1; }
	signoff run signoff/$(1).toml --early $$(EARLY_INPUT_$(1)) --out $(BUILD_DIR)/signoff-early/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

early: $(foreach level,$(LEVELS),early-$(level))

# CI
# Synthesis and placement of the tile, the placement checks, then equivalence.
ci-flow: $(BUILD_DIR)/inverse_tile/place.odb
	$(call run_placement_checks,inverse_tile,$(BUILD_DIR)/inverse_tile/place.odb,constraints/inverse_tile.sdc,$(BUILD_DIR)/inverse_tile/reports/checks)
	$(MAKE) eqcheck-inverse_tile

FORCE:

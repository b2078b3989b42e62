# HANDOFF
# What a chip integrator reads of each level, in build/handoff/LEVEL/. Every file is
# made from the level's final database and stamped on its content like the stages.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := SS FF
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_MODES := func mbist scan_shift scan_capture
HANDOFF_SCRIPTS := $(sort $(wildcard flow/handoff_*.tcl))

# A level's hand-off is made from a folder that holds its final.odb, final.def and
# final.gds, by default the level's own build folder (HANDOFF_SOURCE_LEVEL).
$(foreach level,$(LEVELS),$(eval HANDOFF_SOURCE_$(level) ?= $(BUILD_DIR)/$(level)))

# The final stage writes final.odb beside 10_final.odb.
$(foreach level,$(LEVELS),$(eval $(BUILD_DIR)/$(level)/final.odb: $(BUILD_DIR)/$(level)/10_final.odb ;))

# The partitions hand over the abstract that the top was built and signed off with.
HANDOFF_VIEWS_inverse_tile = $(BUILD_DIR)/inverse_tile/inverse_tile.lef
HANDOFF_VIEWS_seed_engine = $(BUILD_DIR)/seed_engine/seed_engine.lef

.PHONY: handoff

define handoff_rules
$(HANDOFF_DIR)/$(1)/handoff.stamp: $$(HANDOFF_SOURCE_$(1))/final.odb $$(HANDOFF_SOURCE_$(1))/final.gds $$(HANDOFF_VIEWS_$(1)) \
        $(HANDOFF_SCRIPTS) $$(call flow_support,$(1)) $(LAYOUT_HOOKS) constraints/$(1).sdc $$(HANDOFF_CONSTRAINTS_$(1)) \
        $$(BLOCK_LEFS_$(1)) $$(call BLOCK_LIBS_$(1),SS) $$(call BLOCK_LIBS_$(1),FF) FORCE
	$$(call write_stamp,$$(HANDOFF_SOURCE_$(1))/final.def $$(filter-out FORCE,$$^),$(1) handoff $(HANDOFF_MODES))

# GDS
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/$(1)/handoff.stamp
	cp $$(HANDOFF_SOURCE_$(1))/final.gds $$@

# NETLIST
$(HANDOFF_DIR)/$(1)/$(1).v: $(HANDOFF_DIR)/$(1)/handoff.stamp
	@rm -f $$@
	$$(call run_layout,flow/handoff_netlist.tcl,$(HANDOFF_DIR)/$(1)/netlist.log,$$(call handoff_environment,$(1),SS) HANDOFF_NETLIST=$$@)
	@test -s $$@

# PARASITICS
# The router's own extraction gave the tile 9% more wire capacitance than sign-off's,
# so OpenROAD extracts the final DEF as sign-off does, which gave the same SPEF.
$(HANDOFF_DIR)/$(1)/$(1)_SS.spef: $(HANDOFF_DIR)/$(1)/handoff.stamp
	@rm -f $(HANDOFF_DIR)/$(1)/$(1)_*.spef
	@echo "flow/handoff_spef.tcl into $$@"
	@env $$(call handoff_environment,$(1),SS) LAYOUT_HOOKS= HANDOFF_SPEF=$$@ \
	    $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/handoff_spef.tcl > $(HANDOFF_DIR)/$(1)/spef.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/$(1)/spef.log; exit 1; }
	@test -s $$@
	$(foreach corner,$(filter-out SS,$(HANDOFF_SPEF_CORNERS)),cp $$@ $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef;)

$(foreach corner,$(filter-out SS,$(HANDOFF_SPEF_CORNERS)),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef): $(HANDOFF_DIR)/$(1)/$(1)_SS.spef

# CONSTRAINTS OF EACH MODE
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_DIR)/$(1)/handoff.stamp $(HANDOFF_DIR)/$(1)/$(1)_SS.spef
	@rm -f $$@
	$$(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/$(1)/sdc_$$*.log,$$(call handoff_environment,$(1),SS) SIGNOFF_MODE=$$* HANDOFF_SDC=$$@ HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_SS.spef)
	@test -s $$@

# TIMING MODELS
# Each corner in a session of its own, from the hand-off SPEF, which equals sign-off's.
# The nominal model leaves out the derates and is what the top's own models are built on.
# The delivered model has them in its delay arcs, as flat timing has.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib): $(HANDOFF_DIR)/$(1)/$(1)_%.lib: \
        $(HANDOFF_DIR)/$(1)/handoff.stamp $(HANDOFF_DIR)/$(1)/$(1)_SS.spef $$(call HANDOFF_BLOCK_MODELS_$(1),%)
	@rm -f $$@ $(HANDOFF_DIR)/$(1)/$(1)_$$*_nominal.lib $$(call HANDOFF_ABSTRACT_$(1),$$*)
	$$(call run_layout,flow/handoff_views.tcl,$(HANDOFF_DIR)/$(1)/views_$$*.log,$$(call handoff_environment,$(1),$$*) \
	    BLOCK_LIBS='$$(call HANDOFF_BLOCK_MODELS_$(1),$$*)' HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_SS.spef \
	    HANDOFF_NOMINAL=$(HANDOFF_DIR)/$(1)/$(1)_$$*_nominal.lib HANDOFF_LIBERTY=$$@ HANDOFF_ABSTRACT='$$(call HANDOFF_ABSTRACT_$(1),$$*)')
	@test -s $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner)_nominal.lib): $(HANDOFF_DIR)/$(1)/$(1)_%_nominal.lib: $(HANDOFF_DIR)/$(1)/$(1)_%.lib

# CHECKS
# Each mode in a session of its own, since constraints read in one session add up.
$(HANDOFF_DIR)/$(1)/check.pass: $(HANDOFF_DIR)/$(1)/handoff.stamp $(HANDOFF_FILES_$(1))
	@rm -f $$@
	$(foreach mode,$(HANDOFF_MODES),$$(call run_layout,flow/handoff_check.tcl,$(HANDOFF_DIR)/$(1)/check_$(mode).log,$$(call handoff_environment,$(1),SS) HANDOFF_FOLDER=$(HANDOFF_DIR)/$(1) HANDOFF_MODE=$(mode))
	)
	@cmp -s $$(HANDOFF_SOURCE_$(1))/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds || { echo "$(1).gds is not the final GDS"; exit 1; }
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

# handoff_environment LEVEL,CORNER
handoff_environment = $(call flow_environment,$(1),handoff,$(2)) HANDOFF_SOURCE='$(HANDOFF_SOURCE_$(1))' \
    $(if $(HANDOFF_CONSTRAINTS_$(1)),SDC='$(HANDOFF_CONSTRAINTS_$(1))')

# The top's models are written on the partitions' nominal models of the same corner, and
# its abstract in the session of the slow one.
HANDOFF_BLOCK_MODELS_inverse_engine = $(foreach partition,$(PARTITIONS),$(HANDOFF_DIR)/$(partition)/$(partition)_$(1)_nominal.lib)
HANDOFF_ABSTRACT_inverse_engine = $(if $(filter SS,$(1)),$(HANDOFF_DIR)/inverse_engine/inverse_engine.lef)

HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
    $(foreach corner,$(HANDOFF_SPEF_CORNERS),_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
$(foreach level,$(LEVELS),$(eval HANDOFF_FILES_$(level) := $(call HANDOFF_FILES,$(level))))

# handoff_source LEVEL,FILE
handoff_source = $(strip \
    $(if $(filter %.gds,$(2)),$(HANDOFF_SOURCE_$(1))/final.gds by flow/stream_gds.py) \
    $(if $(filter %.lef,$(2)),$(if $(filter $(1),$(PARTITIONS)),$(BUILD_DIR)/$(1)/$(notdir $(2)) by flow/views.tcl,flow/handoff_views.tcl)) \
    $(if $(filter %.lib,$(2)),flow/handoff_views.tcl) \
    $(if $(filter %.v,$(2)),flow/handoff_netlist.tcl) \
    $(if $(filter %.spef,$(2)),flow/handoff_spef.tcl) \
    $(if $(filter %.sdc,$(2)),flow/handoff_sdc.tcl from $(or $(HANDOFF_CONSTRAINTS_$(1)),constraints/$(1).sdc)))

# ABSTRACTS
define handoff_partition_abstract
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/handoff.stamp
	cp $(BUILD_DIR)/$(1)/$$(notdir $$@) $$@
endef

# The top's abstract comes with its SS model.
define handoff_top_abstract
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_DIR)/$(1)/$(1)_SS.lib
	@test -s $$@ || { echo "flow/handoff_views.tcl wrote no $(1).lef"; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
$(foreach partition,$(PARTITIONS),$(eval $(call handoff_partition_abstract,$(partition))))
$(eval $(call handoff_top_abstract,$(lastword $(LEVELS))))

# HAND-OFF TIMING
# Each level's abstract and timing models are read as a chip reads them, one instance in a
# wrapper with the level's port budgets, and each port's slack is compared with flat timing
# of the final netlists: the top's with every level's, a partition's alone. The targets
# name no layout file, so they never start a layout stage: missing views or netlists fail
# the script.
HANDOFF_TIMING_OUT ?= $(HANDOFF_DIR)/timing
HANDOFF_TIMING_SESSION := tools/handoff_session.sh
HANDOFF_TIMING_TOP := $(lastword $(LEVELS))
# A port fails where the model's slack exceeds the flat slack by more than this many ps.
# A chip that spends that excess fails flat timing, so it must stay well inside the 8 ps
# of hold uncertainty that sign-off holds back.
HANDOFF_TIMING_TOLERANCE ?= 5

# The models judged, and the sign-off run of the final netlist and parasitics they are
# compared with. The top's limits give the specification's budgets, and its sign-off
# configuration those that the limits leave out (the resets in the scan modes). A
# partition's budgets are those of its hand-off SDC.
$(foreach level,$(LEVELS),$(eval HANDOFF_TIMING_FOLDER_$(level) ?= $(HANDOFF_DIR)/$(level)))
$(foreach level,$(LEVELS),$(eval HANDOFF_TIMING_SIGNOFF_$(level) ?= $$(SIGNOFF_DIR)/$(level)))
$(foreach level,$(LEVELS),$(eval HANDOFF_TIMING_LIMITS_$(level) ?= signoff/$(level).limits.toml))
HANDOFF_TIMING_BUDGETS_$(HANDOFF_TIMING_TOP) ?= signoff/$(HANDOFF_TIMING_TOP).toml
$(foreach level,$(PARTITIONS),$(eval HANDOFF_TIMING_SDC_$(level) ?= constraints/$(level).sdc))
HANDOFF_TIMING_SDC_$(HANDOFF_TIMING_TOP) ?= $(FLAT_SDC)

# handoff_timing_rules LEVEL,KIND,FLAT LEVELS
define handoff_timing_rules
.PHONY: handoff-timing-$(1)
handoff-timing-$(1):
	@mkdir -p $(HANDOFF_TIMING_OUT)/$(1)
	@env HANDOFF_SESSION='$(HANDOFF_TIMING_SESSION)' HANDOFF_TECH_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)' \
	    HANDOFF_LIBS_SS='$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)' HANDOFF_LIBS_FF='$(KIT_LIBS_FF) $(KIT_MACRO_LIBS)' HANDOFF_MACROS='$(KIT_MACROS)' \
	    python3 scripts/handoff_timing.py --top $(1) --level-kind $(2) --handoff $$(HANDOFF_TIMING_FOLDER_$(1)) \
	    --limits $$(HANDOFF_TIMING_LIMITS_$(1)) $$(addprefix --budgets ,$$(HANDOFF_TIMING_BUDGETS_$(1))) --def $$(HANDOFF_TIMING_SIGNOFF_$(1))/layout/final.def \
	    --sdc $$(HANDOFF_TIMING_SDC_$(1)) --allowed $$(FLAT_ALLOWED) \
	    $(foreach level,$(3),--netlist $(level)=$$(HANDOFF_TIMING_SIGNOFF_$(level))/layout/final.v \
	        --spef $(level)=$$(HANDOFF_TIMING_SIGNOFF_$(level))/parasitics/{corner}.spef) \
	    --tolerance $(HANDOFF_TIMING_TOLERANCE) --out $(HANDOFF_TIMING_OUT)/$(1) --jobs $(THREADS) \
	    > $(HANDOFF_TIMING_OUT)/$(1)/summary.txt 2>&1; \
	    status=$$$$?; cat $(HANDOFF_TIMING_OUT)/$(1)/summary.txt; exit $$$$status
endef

$(foreach partition,$(PARTITIONS),$(eval $(call handoff_timing_rules,$(partition),partition,$(partition))))
$(eval $(call handoff_timing_rules,$(HANDOFF_TIMING_TOP),top,$(LEVELS)))

# Every level is judged, also after a failure, and the target fails at the end.
.PHONY: handoff-timing
handoff-timing:
	@failed=; \
	for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory handoff-timing-$$level || failed="$$failed $$level"; \
	done; \
	test -z "$$failed" || { echo "hand-off timing failed at:$$failed"; exit 1; }

# SELF-TEST
# The check must fail on a copy of the top's SS model without gram_valid, on limits that
# cut the west input budget to 262 ps, which the model then meets 100 ps too easily, on
# copies of the top's and the tile's SS models with the setup check of one input made
# 10 ps shorter, on a copy of the top's FF model with the same fault, and on copies of the
# top's SS model whose arc from core_rst_n to gram_ready or to apb_pready is 10 ps shorter,
# which only the func bound of 813.8 ps or of 10 ns reads.
HANDOFF_TIMING_SELFTEST_DIR = $(HANDOFF_TIMING_OUT)_selftest
HANDOFF_TIMING_FOLDER = $(HANDOFF_TIMING_FOLDER_$(HANDOFF_TIMING_TOP))

# handoff_timing_shortened NAME,LEVEL,CORNER,PIN,ARC,EXPECTED
define handoff_timing_shortened
	@mkdir -p $(HANDOFF_TIMING_SELFTEST_DIR)/$(1)
	cp $(addprefix $(HANDOFF_TIMING_FOLDER_$(2))/$(2),.v .lef $(foreach corner,$(filter-out $(3),$(HANDOFF_CORNERS)),_$(corner).lib) \
	    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) $(HANDOFF_TIMING_SELFTEST_DIR)/$(1)/
	python3 scripts/handoff_fault.py --pin '$(4)' $(5) --shift -10 \
	    $(HANDOFF_TIMING_FOLDER_$(2))/$(2)_$(3).lib $(HANDOFF_TIMING_SELFTEST_DIR)/$(1)/$(2)_$(3).lib
	$(MAKE) --no-print-directory handoff-timing-$(2) HANDOFF_TIMING_FOLDER_$(2)=$(HANDOFF_TIMING_SELFTEST_DIR)/$(1) \
	    HANDOFF_TIMING_OUT=$(HANDOFF_TIMING_SELFTEST_DIR)/$(1)_run > $(HANDOFF_TIMING_SELFTEST_DIR)/$(1).log 2>&1; test $$? -ne 0
	grep -F '    $(6)' $(HANDOFF_TIMING_SELFTEST_DIR)/$(1).log
	grep -q '^HANDOFF-TIMING FAIL: 1 problems$$' $(HANDOFF_TIMING_SELFTEST_DIR)/$(1).log
endef

.PHONY: handoff-timing-selftest
handoff-timing-selftest:
	@mkdir -p $(HANDOFF_TIMING_SELFTEST_DIR)/views
	cp $(addprefix $(HANDOFF_TIMING_FOLDER)/$(HANDOFF_TIMING_TOP),.v .lef _FF.lib) $(HANDOFF_TIMING_SELFTEST_DIR)/views/
	sed -e '/^    pin("gram_valid") {$$/,/^    }$$/d' $(HANDOFF_TIMING_FOLDER)/$(HANDOFF_TIMING_TOP)_SS.lib \
	    > $(HANDOFF_TIMING_SELFTEST_DIR)/views/$(HANDOFF_TIMING_TOP)_SS.lib
	$(MAKE) --no-print-directory handoff-timing-$(HANDOFF_TIMING_TOP) HANDOFF_TIMING_FOLDER_$(HANDOFF_TIMING_TOP)=$(HANDOFF_TIMING_SELFTEST_DIR)/views \
	    HANDOFF_TIMING_OUT=$(HANDOFF_TIMING_SELFTEST_DIR)/liberty > $(HANDOFF_TIMING_SELFTEST_DIR)/liberty.log 2>&1; test $$? -ne 0
	grep '^hand-off timing: model session func/SS failed' $(HANDOFF_TIMING_SELFTEST_DIR)/liberty.log
	grep -q 'gram_valid' $(HANDOFF_TIMING_SELFTEST_DIR)/liberty/$(HANDOFF_TIMING_TOP)/model_func_SS/session.log.issues
	sed -e 's/^input_ns = \[0.0, 0.362\]$$/input_ns = [0.0, 0.262]/' $(HANDOFF_TIMING_LIMITS_$(HANDOFF_TIMING_TOP)) \
	    > $(HANDOFF_TIMING_SELFTEST_DIR)/budget.limits.toml
	$(MAKE) --no-print-directory handoff-timing-$(HANDOFF_TIMING_TOP) \
	    HANDOFF_TIMING_LIMITS_$(HANDOFF_TIMING_TOP)=$(HANDOFF_TIMING_SELFTEST_DIR)/budget.limits.toml \
	    HANDOFF_TIMING_OUT=$(HANDOFF_TIMING_SELFTEST_DIR)/budget > $(HANDOFF_TIMING_SELFTEST_DIR)/budget.log 2>&1; test $$? -ne 0
	grep -m 3 '^    gram_[a-z_]*\(\[[0-9]*\]\)\?: setup at SS is [0-9.]* ps more optimistic by the model' \
	    $(HANDOFF_TIMING_SELFTEST_DIR)/budget.log
	$(call handoff_timing_shortened,shortened_$(HANDOFF_TIMING_TOP),$(HANDOFF_TIMING_TOP),SS,gram_data[0],--check setup_rising,gram_data[0]: setup at SS is )
	$(call handoff_timing_shortened,shortened_inverse_tile,inverse_tile,SS,gram_in_data[0],--check setup_rising,gram_in_data[0]: setup at SS is )
	$(call handoff_timing_shortened,shortened_ff,$(HANDOFF_TIMING_TOP),FF,gram_data[0],--check setup_rising,gram_data[0]: setup at FF is )
	$(call handoff_timing_shortened,shortened_reset_core,$(HANDOFF_TIMING_TOP),SS,gram_ready,--check combinational --related-pin core_rst_n,core_rst_n@813.8/gram_ready: setup at SS is )
	$(call handoff_timing_shortened,shortened_reset,$(HANDOFF_TIMING_TOP),SS,apb_pready,--check combinational --related-pin core_rst_n,core_rst_n@10000/apb_pready: setup at SS is )
	@echo "hand-off timing self-test: the check failed on the model without a pin, on the cut budget, on the shortened checks at SS and FF and on the shortened reset arcs of both func bounds"

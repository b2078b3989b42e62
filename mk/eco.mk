# RELEASE 1.2 ECO
# STATUS[12] INPUT_LATE is added to the frozen 1.1 top in the metal layers only. The RTL, model
# and bench change is a patch applied to a copy of the sources, so that the frozen levels still
# rebuild from rtl/ as they were.
ECO_DIR = $(BUILD_DIR)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/input_late.patch
ECO_SOURCES = $(sort $(shell find rtl tb model -type f)) design.json

.PHONY: eco-src eco-synth

$(ECO_DIR)/src.stamp: $(ECO_SOURCES) $(ECO_PATCH) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),eco sources)

$(ECO_SRC)/.patched: $(ECO_DIR)/src.stamp
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model design.json $(ECO_SRC)/
	@patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	@touch $@
	@echo "patched sources in $(ECO_SRC)"

eco-src: $(ECO_SRC)/.patched

# SYNTHESIS OF THE PATCHED TOP
ECO_RTL = $(patsubst %,$(ECO_SRC)/%,$(RTL_inverse_engine))

$(ECO_DIR)/synth.stamp: $(ECO_SRC)/.patched $(VIEWS_inverse_engine) constraints/inverse_engine.sdc $(SYNTH_SCRIPTS) FORCE
	$(call write_stamp,$(filter-out FORCE,$^) $(ECO_RTL),inverse_engine $(BOXES_inverse_engine) $(SYNTH_SETTINGS))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	$(call run_synthesis,inverse_engine,$(ECO_DIR),$(ECO_RTL),$(BOXES_inverse_engine),constraints/inverse_engine.sdc,$(VIEWS_inverse_engine))

eco-synth: $(ECO_DIR)/synth.v

# NETS OF THE FROZEN TOP
# The ECO taps existing nets by their function, found on the frozen final netlist.
$(ECO_DIR)/nets.stamp: $(BUILD_DIR)/inverse_engine/10_final.odb scripts/eco_nets.py scripts/eco_query.py FORCE
	$(call write_stamp,$(BUILD_DIR)/inverse_engine/final.v $(filter-out FORCE $(BUILD_DIR)/inverse_engine/10_final.odb,$^),eco nets $(KIT_LIBS_SS))

$(ECO_DIR)/nets.tcl: $(ECO_DIR)/nets.stamp
	python3 scripts/eco_nets.py --frozen $(BUILD_DIR)/inverse_engine/final.v --liberty $(KIT_LIBS_SS) --out $@.next > $(ECO_DIR)/nets.log \
	    || { cat $(ECO_DIR)/nets.log; exit 1; }
	@mv -f $@.next $@
	@cat $(ECO_DIR)/nets.log

# METAL-ONLY CHANGE OF THE FROZEN TOP
ECO_START = $(BUILD_DIR)/inverse_engine/final.odb

# The frozen top's final stage writes final.odb, final.def and final.v beside 10_final.odb.
$(ECO_START): $(BUILD_DIR)/inverse_engine/10_final.odb

$(ECO_DIR)/final.stamp: $(ECO_START) $(ECO_DIR)/nets.tcl flow/eco/input_late.tcl $(call flow_support,inverse_engine) $(LAYOUT_HOOKS) \
        constraints/inverse_engine.sdc constraints/inverse_engine_eco.sdc $(BLOCK_LEFS_inverse_engine) $(call BLOCK_LIBS_inverse_engine,SS) $(call BLOCK_LIBS_inverse_engine,FF) FORCE
	$(call write_stamp,$(BUILD_DIR)/inverse_engine/final.def $(filter-out FORCE $(ECO_START),$^),inverse_engine eco $(KIT_DONT_USE))

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.stamp
	@rm -f $(ECO_DIR)/final.def
	$(call run_layout,flow/eco/input_late.tcl,$(ECO_DIR)/eco.log,$(call flow_environment,inverse_engine,eco,SS) \
	    RESULTS='$(ECO_DIR)' ECO_START='$(ECO_START)' ECO_NETS='$(ECO_DIR)/nets.tcl' ECO_SDC=constraints/inverse_engine_eco.sdc)
	@test -s $(ECO_DIR)/final.def || { echo "flow/eco/input_late.tcl wrote no final.def"; exit 1; }

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb

$(ECO_DIR)/gds.stamp: $(ECO_DIR)/final.odb flow/stream_gds.py $(GDS_BLOCKS_inverse_engine) $(BLOCK_LEFS_inverse_engine) FORCE
	$(call write_stamp,$(ECO_DIR)/final.def $(filter-out FORCE $(ECO_DIR)/final.odb,$^),eco gds $(GDS_BLACK_BOXES))

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.stamp
	@echo "flow/stream_gds.py into $@"
	@rm -f $@
	@$(KLAYOUT) -zz -r flow/stream_gds.py -rd def_file=$(ECO_DIR)/final.def -rd gds_file=$@ \
	    -rd technology=$(KIT_TECHNOLOGY) \
	    -rd lef_files='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(BLOCK_LEFS_inverse_engine)' \
	    -rd cell_gds='$(KIT_GDS)' -rd block_gds='$(GDS_BLOCKS_inverse_engine)' -rd black_boxes='$(GDS_BLACK_BOXES)' \
	    > $(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; exit 1; }
	@test -s $@

.PHONY: eco gds-eco
eco: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v
gds-eco: eco

# FROZEN LEVELS
# The 1.1 layout of every level must rebuild bit-equal from the frozen sources. The
# self-test flips one byte of a copy of the top's DEF and must see the check fail.
FROZEN_HASHES = runs/frozen-1.1.sha256
FROZEN_FILES = $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/final.def $(BUILD_DIR)/$(level)/final.gds)

.PHONY: frozen-check frozen-check-selftest

frozen_compare = grep -v '^\#' $(FROZEN_HASHES) | sed 's| build/| $(1)/|' | sha256sum --check --strict -

frozen-check: $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/final.gds)
	@$(call frozen_compare,$(BUILD_DIR)) && echo "frozen-check: the 1.1 layouts of every level rebuilt bit-equal"

frozen-check-selftest: $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/final.gds)
	@rm -rf $(ECO_DIR)/frozen-selftest
	@mkdir -p $(ECO_DIR)/frozen-selftest
	@$(foreach level,$(LEVELS),mkdir -p $(ECO_DIR)/frozen-selftest/$(level) && cp $(BUILD_DIR)/$(level)/final.def $(BUILD_DIR)/$(level)/final.gds $(ECO_DIR)/frozen-selftest/$(level)/;)
	@printf 'X' | dd of=$(ECO_DIR)/frozen-selftest/inverse_engine/final.def bs=1 seek=100 conv=notrunc status=none
	@if $(call frozen_compare,$(ECO_DIR)/frozen-selftest) > $(ECO_DIR)/frozen-selftest/check.log 2>&1; then \
	    echo "frozen-check-selftest: a changed DEF passed"; exit 1; fi
	@grep FAILED $(ECO_DIR)/frozen-selftest/check.log
	@echo "frozen-check-selftest: the changed DEF fails, as it must"

# SIGN-OFF OF THE ECO
# make signoff builds the ECO after the frozen levels, signs it off after them and
# checks that the frozen layouts are still those of 1.1.
ECO_SIGNOFF = signoff-eco frozen-check
signoff: eco
ECO_CHECKS = eco-layers eco-spare-ties eco-scan eco-flat-timing eco-reset-sim eco-mbist-sim

.PHONY: signoff-eco
signoff-eco: eco
	signoff run signoff/inverse_engine_eco.toml -j $(SIGNOFF_JOBS)$(if $(SIGNOFF_RECORD), --record)$(if $(SIGNOFF_RELEASE), --release)

# The integrator's views of the top are those of the ECO'd top.
HANDOFF_SOURCE_inverse_engine = $(ECO_DIR)
HANDOFF_TIMING_SIGNOFF_inverse_engine = $(SIGNOFF_DIR)/inverse_engine_eco
HANDOFF_CONSTRAINTS_inverse_engine = $(ECO_DIR)/inverse_engine.sdc
HANDOFF_TIMING_SDC_inverse_engine = $(ECO_DIR)/inverse_engine.sdc

# The top's constraints and the ECO's in one file, for sessions that read one SDC.
$(ECO_DIR)/inverse_engine.sdc: constraints/inverse_engine.sdc constraints/inverse_engine_eco.sdc
	@mkdir -p $(@D)
	cat $^ > $@

# LAYERS THAT THE ECO CHANGED
# The self-test moves one spare by a site in a copy of the ECO's DEF, which must stop it.
.PHONY: eco-layers eco-layers-selftest
eco-layers: $(ECO_DIR)/final.def
	python3 scripts/eco_layers.py --before $(BUILD_DIR)/inverse_engine/final.def --after $< | tee $(ECO_DIR)/layers.txt

eco-layers-selftest: $(ECO_DIR)/final.def
	@python3 -c "import re, sys; text = open(sys.argv[1]).read(); open(sys.argv[2], 'w').write(re.sub(r'(- spare_2_6 [^(]*[(] )([0-9]+)', lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1))" $< $(ECO_DIR)/moved.def
	@if python3 scripts/eco_layers.py --before $(BUILD_DIR)/inverse_engine/final.def --after $(ECO_DIR)/moved.def; then \
	    echo "eco-layers-selftest: a moved spare passed"; exit 1; fi
	@echo "eco-layers-selftest: the moved spare stops the comparison, as it must"

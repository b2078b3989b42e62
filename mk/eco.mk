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

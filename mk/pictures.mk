# RELEASE PICTURES
# The pictures in runs/ are drawn from the released layout of each level: the final DEF in
# PICTURE_SOURCE_LEVEL, by default the level's own build folder. A spare cell is ringed
# when the DEF shows it used (an input off its group's tie nets or an output wired), which
# a level built from rtl/ has none of. Like the tables, the targets name no layout file as
# a prerequisite, so that they never start a layout stage.
PICTURE_SOURCE_inverse_tile ?= $(BUILD_DIR)/inverse_tile
PICTURE_SOURCE_seed_engine ?= $(BUILD_DIR)/seed_engine
PICTURE_SOURCE_inverse_engine ?= $(BUILD_DIR)/inverse_engine
PICTURE_DIR ?= $(BUILD_DIR)/pictures
PICTURE_OUT ?= runs
PICTURE_LIMIT_KB ?= 300

define picture_rules
.PHONY: pictures-$(1)
pictures-$(1):
	@test -s $(PICTURE_SOURCE_$(1))/final.def || { echo "pictures-$(1): no $(PICTURE_SOURCE_$(1))/final.def"; exit 1; }
	@mkdir -p $(PICTURE_DIR) $(PICTURE_OUT)
	@echo "scripts/layout_picture.tcl on $(PICTURE_SOURCE_$(1))/final.def"
	@env $$(call def_environment,$(1)) PICTURE_DEF=$(PICTURE_SOURCE_$(1))/final.def \
	    PICTURE_PNG=$(PICTURE_DIR)/$(1)_full.png PICTURE_MARKS=$(PICTURE_DIR)/$(1)_used_spares.txt \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $(PICTURE_DIR)/$(1).log 2>&1 \
	    || { tail -n 20 $(PICTURE_DIR)/$(1).log; exit 1; }
	@grep '^used spares: ' $(PICTURE_DIR)/$(1).log
	python3 scripts/shrink_png.py $(PICTURE_DIR)/$(1)_full.png $(PICTURE_OUT)/$(1).png $(PICTURE_REDUCTION_$(1)) \
	    --marks $(PICTURE_DIR)/$(1)_used_spares.txt --limit-kb $(PICTURE_LIMIT_KB)
endef

$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),pictures-$(level))

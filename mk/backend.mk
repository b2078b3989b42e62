# BACK END
# GDS, floorplan check, clock report, pictures and the layout checks of sign-off.

KLAYOUT := klayout
OPENROAD := openroad
KIT_GDS := $(foreach vt,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_TECHNOLOGY := $(KIT_DIR)/KLayout/asap7.lyt
GDS_BLACK_BOXES := fakeram7_128x64 fakeram_256x64
GDS_BLOCKS_inverse_engine = $(foreach partition,$(PARTITIONS),$(BUILD_DIR)/$(partition)/final.gds)
LAYOUT_CHECKS := placement,macros,grid,routing,slack,electrical,clocks
CHECK_RUN ?= 1

# Environment of the OpenROAD sessions on a DEF, which the scripts in scripts/ read.
def_environment = DESIGN='$(1)' TECH_LEF='$(KIT_TECH_LEF)' CELL_LEFS='$(KIT_CELL_LEFS)' \
    MACRO_LEFS='$(KIT_MACRO_LEFS)' BLOCK_LEFS='$(BLOCK_LEFS_$(1))' QT_QPA_PLATFORM=offscreen

define backend_rules
# GDS
# The stream reads final.def, so the stamp holds its content in place of the database's.
$(BUILD_DIR)/$(1)/gds.stamp: $(BUILD_DIR)/$(1)/10_final.odb flow/stream_gds.py $$(GDS_BLOCKS_$(1)) $$(BLOCK_LEFS_$(1)) FORCE
	$$(call write_stamp,$(BUILD_DIR)/$(1)/final.def $$(filter-out FORCE $(BUILD_DIR)/$(1)/10_final.odb,$$^),$(1) gds $(GDS_BLACK_BOXES))

$(BUILD_DIR)/$(1)/final.gds: $(BUILD_DIR)/$(1)/gds.stamp
	@echo "flow/stream_gds.py into $(BUILD_DIR)/$(1)/final.gds"
	@rm -f $$@
	@$(KLAYOUT) -zz -r flow/stream_gds.py -rd def_file=$(BUILD_DIR)/$(1)/final.def -rd gds_file=$$@ \
	    -rd technology=$(KIT_TECHNOLOGY) \
	    -rd lef_files='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(BLOCK_LEFS_$(1))' \
	    -rd cell_gds='$(KIT_GDS)' -rd block_gds='$$(GDS_BLOCKS_$(1))' -rd black_boxes='$(GDS_BLACK_BOXES)' \
	    > $(BUILD_DIR)/$(1)/gds.log 2>&1 || { tail -n 20 $(BUILD_DIR)/$(1)/gds.log; exit 1; }
	@test -s $$@

.PHONY: gds-$(1)
gds-$(1): $(BUILD_DIR)/$(1)/final.gds

# FLOORPLAN AND SCAN TARGETS
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(BUILD_DIR)/$(1)/6_place.odb
	@env $$(call def_environment,$(1)) CHECK_DEF=$(BUILD_DIR)/$(1)/6_place.def \
	    $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD_DIR)/$(1)/check_floorplan.txt 2>&1; \
	    status=$$$$?; grep -E '^(PASS|FAIL|INFO) |passed' $(BUILD_DIR)/$(1)/check_floorplan.txt; exit $$$$status

# CLOCK TREE
.PHONY: clock-report-$(1)
clock-report-$(1): $(BUILD_DIR)/$(1)/10_final.odb
	@rm -f $(BUILD_DIR)/$(1)/clock_report_SS.txt $(BUILD_DIR)/$(1)/clock_report_FF.txt
	-$$(call run_layout,scripts/clock_report.tcl,$(BUILD_DIR)/$(1)/clock_report_SS.log,$$(call flow_environment,$(1),clock_report,SS))
	-$$(call run_layout,scripts/clock_report.tcl,$(BUILD_DIR)/$(1)/clock_report_FF.log,$$(call flow_environment,$(1),clock_report,FF))
	@cat $(BUILD_DIR)/$(1)/clock_report_SS.txt $(BUILD_DIR)/$(1)/clock_report_FF.txt
	@! grep -q '^FAIL' $(BUILD_DIR)/$(1)/clock_report_SS.txt $(BUILD_DIR)/$(1)/clock_report_FF.txt
	@grep -q 'passed' $(BUILD_DIR)/$(1)/clock_report_SS.txt && grep -q 'passed' $(BUILD_DIR)/$(1)/clock_report_FF.txt

# IR ESTIMATE OF A PARTITION
.PHONY: ir-estimate-$(1)
ir-estimate-$(1): $(BUILD_DIR)/$(1)/10_final.odb
	$$(call run_layout,flow/ir_estimate.tcl,$(BUILD_DIR)/$(1)/ir_estimate.log,$$(call flow_environment,$(1),ir_estimate,TT))
	@cat $(BUILD_DIR)/$(1)/ir_estimate.txt

# PICTURE OF THE ROUTED LEVEL
.PHONY: picture-$(1)
picture-$(1): $(BUILD_DIR)/$(1)/10_final.odb
	@env $$(call def_environment,$(1)) PICTURE_DEF=$(BUILD_DIR)/$(1)/final.def PICTURE_PNG=$(BUILD_DIR)/$(1)/picture_full.png \
	    $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl > $(BUILD_DIR)/$(1)/picture.log 2>&1 \
	    || { tail -n 20 $(BUILD_DIR)/$(1)/picture.log; exit 1; }
	python3 scripts/shrink_png.py $(BUILD_DIR)/$(1)/picture_full.png runs/$(1).png $(PICTURE_REDUCTION_$(1))

# LAYOUT CHECKS OF SIGN-OFF
.PHONY: layout-signoff-$(1)
layout-signoff-$(1): $(BUILD_DIR)/$(1)/final.gds
	signoff run signoff/$(1).toml -j $(THREADS) --only $(LAYOUT_CHECKS) --out $(BUILD_DIR)/be/$(1)-$(CHECK_RUN)
endef

PICTURE_REDUCTION_inverse_tile := 2
PICTURE_REDUCTION_seed_engine := 2
PICTURE_REDUCTION_inverse_engine := 4

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

.PHONY: gds
gds: $(foreach level,$(LEVELS),gds-$(level))

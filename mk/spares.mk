# SPARE CELLS
# The spare map in doc/ is generated from the final DEF of each level and the group lines
# of its placement log. Like the other tables it names no layout file as a prerequisite.
SPARE_MAP_LEVELS = $(foreach level,$(LEVELS),--level $(level)=$(subst %,$(level),$(TABLES_DEF)),$(BUILD_DIR)/$(level)/6_place.log)
SPARE_MAP_COMMON = --settings flow/settings.tcl --lef $(KIT_CELL_LEFS) $(foreach partition,$(PARTITIONS),--block $(partition))
SPARE_SELFTEST_DIR := $(BUILD_DIR)/spare_selftest

.PHONY: spare-map spare-map-selftest

spare-map:
	python3 scripts/spare_map.py $(SPARE_MAP_COMMON) $(SPARE_MAP_LEVELS) --out doc/spare_map.rst

# SELF-TEST
# A tile copy whose first spare inverter drives its own tie net must fail.
spare-map-selftest:
	@mkdir -p $(SPARE_SELFTEST_DIR)
	sed -e 's/( spare_0_1 A )/( spare_0_1 A ) ( spare_0_0 Y )/' $(subst %,inverse_tile,$(TABLES_DEF)) \
	    > $(SPARE_SELFTEST_DIR)/inverse_tile.def
	python3 scripts/spare_map.py $(SPARE_MAP_COMMON) --out $(SPARE_SELFTEST_DIR)/spare_map.rst \
	    --level inverse_tile=$(SPARE_SELFTEST_DIR)/inverse_tile.def,$(BUILD_DIR)/inverse_tile/6_place.log \
	    > $(SPARE_SELFTEST_DIR)/spare_map.log 2>&1; test $$? -eq 1
	grep '^    inverse_tile: spare_0_0/Y is an output on spare_0_low$$' $(SPARE_SELFTEST_DIR)/spare_map.log
	@echo "spare map self-test: a spare output on a net failed the map"

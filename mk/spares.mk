# SPARE CELLS
# The spare map in doc/ is generated from the final DEF of each level and the group lines
# of its placement log. Like the other tables it names no layout file as a prerequisite.
# Every level is read from its own final DEF (SPARE_DEF_LEVEL) and none is mapped as changed,
# so a level with a spare off its tie nets fails. SPARE_CHANGED_LEVELS names the levels that
# a metal-only change has touched, whose used spares are then mapped.
SPARE_DEF_inverse_tile ?= $(call tables_def,inverse_tile)
SPARE_DEF_seed_engine ?= $(call tables_def,seed_engine)
SPARE_DEF_inverse_engine ?= $(call tables_def,inverse_engine)
SPARE_CHANGED_LEVELS ?=
SPARE_MAP ?= python3 scripts/spare_map.py
SPARE_MAP_LEVELS = $(foreach level,$(LEVELS),--level $(level)=$(SPARE_DEF_$(level)),$(BUILD_DIR)/$(level)/6_place.log)
SPARE_MAP_COMMON = --settings flow/settings.tcl --lef $(KIT_CELL_LEFS) $(foreach partition,$(PARTITIONS),--block $(partition)) \
    --liberty $(KIT_LIBS_SS)
SPARE_SELFTEST_DIR := $(BUILD_DIR)/spare_selftest

.PHONY: spare-map spare-map-selftest

spare-map:
	$(SPARE_MAP) $(SPARE_MAP_COMMON) $(foreach level,$(SPARE_CHANGED_LEVELS),--changed $(level)) \
	    $(SPARE_MAP_LEVELS) --out doc/spare_map.rst

# SELF-TEST
# A tile copy whose first spare inverter drives its own tie net must fail. A copy whose
# second inverter reads a new net in place of its tie net must fail as a partition, and
# must map that inverter alone as used once the tile is read as a changed level.
SPARE_SELFTEST_TILE = --level inverse_tile=$(SPARE_SELFTEST_DIR)/$(1).def,$(BUILD_DIR)/inverse_tile/6_place.log

spare-map-selftest:
	@mkdir -p $(SPARE_SELFTEST_DIR)
	sed -e 's/( spare_0_1 A )/( spare_0_1 A ) ( spare_0_0 Y )/' $(SPARE_DEF_inverse_tile) \
	    > $(SPARE_SELFTEST_DIR)/output.def
	$(SPARE_MAP) $(SPARE_MAP_COMMON) $(call SPARE_SELFTEST_TILE,output) --out $(SPARE_SELFTEST_DIR)/output.rst \
	    > $(SPARE_SELFTEST_DIR)/output.log 2>&1; test $$? -eq 1
	grep '^    inverse_tile: spare_0_0/Y is an output on spare_0_low$$' $(SPARE_SELFTEST_DIR)/output.log
	sed -e 's/( spare_0_1 A ) //' -e 's/^END NETS/- spare_selftest ( spare_0_1 A ) + USE SIGNAL ;\nEND NETS/' \
	    $(SPARE_DEF_inverse_tile) > $(SPARE_SELFTEST_DIR)/moved.def
	$(SPARE_MAP) $(SPARE_MAP_COMMON) $(call SPARE_SELFTEST_TILE,moved) --out $(SPARE_SELFTEST_DIR)/partition.rst \
	    > $(SPARE_SELFTEST_DIR)/partition.log 2>&1; test $$? -eq 1
	grep '^    inverse_tile: spare_0_1/A is on spare_selftest, not on a tie net of its group$$' $(SPARE_SELFTEST_DIR)/partition.log
	$(SPARE_MAP) $(SPARE_MAP_COMMON) --changed inverse_tile $(call SPARE_SELFTEST_TILE,moved) \
	    --out $(SPARE_SELFTEST_DIR)/changed.rst > $(SPARE_SELFTEST_DIR)/changed.log 2>&1 \
	    || { cat $(SPARE_SELFTEST_DIR)/changed.log; exit 1; }
	grep '^spare map: inverse_tile .*, 1 used: spare_0_1$$' $(SPARE_SELFTEST_DIR)/changed.log
	grep -A4 '^   \* - ``spare_0_1``$$' $(SPARE_SELFTEST_DIR)/changed.rst | grep -x '     - A ``spare_selftest``'
	grep -A1 '^   \* - ``spare_0``$$' $(SPARE_SELFTEST_DIR)/changed.rst | tail -n 1 | grep -x '     - 0 INVx1, 2 BUFx2, .*'
	@echo "spare map self-test: a spare output on a net and a spare input off its tie net fail a partition's map, and the moved input maps its spare alone as used"

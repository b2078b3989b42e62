# HAND-OFF TABLES
# The pin tables, the MBIST map and the scan descriptions in doc/ are generated from
# the final databases in build/. The targets name no layout file as a prerequisite,
# so that they never start a layout stage: a missing database fails the script.
# In TABLES_DEF, % stands for the level.
TABLES_DEF ?= $(BUILD_DIR)/%/final.def
TABLES_SCAN_STAGE ?= final
TABLES_SELFTEST_DIR := $(BUILD_DIR)/tables_selftest
TABLES_TOP := $(lastword $(LEVELS))

tables_def = $(subst %,$(1),$(TABLES_DEF))

PIN_TABLE_ARGUMENTS = --spec doc/specification.rst --top $(call tables_def,$(TABLES_TOP)) \
    $(foreach partition,$(PARTITIONS),--partition $(partition)=$(call tables_def,$(partition)))

MBIST_MAP_ARGUMENTS = --spec doc/specification.rst --rtl $(RTL_inverse_engine) \
    --top $(TABLES_TOP)=$(call tables_def,$(TABLES_TOP)) \
    $(foreach partition,$(PARTITIONS),--partition $(partition)=$(call tables_def,$(partition))) \
    --lef $(KIT_MACRO_LEFS)

.PHONY: pin-tables mbist-map scan-docs tables tables-selftest

# The pin tables are compared with the committed files in a release run and in make
# tables: a table that the layout changes is written and then fails the target.
TABLES_COMPARE ?= $(SIGNOFF_RELEASE)
tables: TABLES_COMPARE = yes

pin-tables:
	python3 scripts/pin_table.py $(PIN_TABLE_ARGUMENTS) --out doc/pins --integration doc/integration.rst \
	    $(if $(TABLES_COMPARE),--compare)

mbist-map:
	python3 scripts/mbist_map.py $(MBIST_MAP_ARGUMENTS) --out doc/mbist_map.rst

# The flat timing allowed list names the first scan flop of each partition chain, which
# the stitching of a new layout changes, so it is rewritten from the descriptions.
scan-docs:
	$(MAKE) --no-print-directory scan-doc SCAN_STAGE=$(TABLES_SCAN_STAGE)
	python3 scripts/flat_allowed.py --tile doc/scan/inverse_tile.txt --seed doc/scan/seed_engine.txt \
	    --allowed constraints/flat_unconstrained.txt

tables: pin-tables mbist-map scan-docs

# SELF-TEST
# Each check must fail on a bad copy of its input, for the reason named in the grep:
# a tile pin moved to the west edge, a seed pin made bidirectional (no budget), a top
# pin moved off the die's edge, a top pin count edited in a copy of the integration
# notes, and the tile's Gram banks swapped in a copy of its RTL.
tables-selftest:
	@mkdir -p $(TABLES_SELFTEST_DIR)
	sed -e '/^    - core_rst_n /,/FIXED/s/FIXED ( -*[0-9]* -*[0-9]* )/FIXED ( 12 30000 )/' \
	    $(call tables_def,inverse_tile) > $(TABLES_SELFTEST_DIR)/inverse_tile.def
	sed -e '/^    - cfg_run /s/DIRECTION INPUT/DIRECTION INOUT/' \
	    $(call tables_def,seed_engine) > $(TABLES_SELFTEST_DIR)/seed_engine.def
	python3 scripts/pin_table.py --spec doc/specification.rst --top $(call tables_def,$(TABLES_TOP)) \
	    --partition inverse_tile=$(TABLES_SELFTEST_DIR)/inverse_tile.def \
	    --partition seed_engine=$(TABLES_SELFTEST_DIR)/seed_engine.def \
	    --out $(TABLES_SELFTEST_DIR)/pins > $(TABLES_SELFTEST_DIR)/pins.log 2>&1; test $$? -eq 1
	grep '^    core_rst_n is on the west side, and the port edge of inverse_tile is south$$' $(TABLES_SELFTEST_DIR)/pins.log
	grep '^    cfg_run (inout) has no budget$$' $(TABLES_SELFTEST_DIR)/pins.log
	sed -e '/^    - gram_valid /,/FIXED/s/FIXED ( -*[0-9]* /FIXED ( 5000 /' \
	    $(call tables_def,$(TABLES_TOP)) > $(TABLES_SELFTEST_DIR)/$(TABLES_TOP).def
	rm -rf $(TABLES_SELFTEST_DIR)/top_pins && cp -r doc/pins $(TABLES_SELFTEST_DIR)/top_pins
	cp doc/integration.rst $(TABLES_SELFTEST_DIR)/integration.rst
	python3 scripts/pin_table.py $(subst $(call tables_def,$(TABLES_TOP)),$(TABLES_SELFTEST_DIR)/$(TABLES_TOP).def,$(PIN_TABLE_ARGUMENTS)) \
	    --out $(TABLES_SELFTEST_DIR)/top_pins --integration $(TABLES_SELFTEST_DIR)/integration.rst \
	    > $(TABLES_SELFTEST_DIR)/top_pins.log 2>&1; test $$? -eq 1
	grep '^    gram_valid does not lie on exactly one edge of the die$$' $(TABLES_SELFTEST_DIR)/top_pins.log
	rm -rf $(TABLES_SELFTEST_DIR)/compare_pins && cp -r doc/pins $(TABLES_SELFTEST_DIR)/compare_pins
	sed -e '/^.. begin generated top pins/,/^.. end generated top pins/s/^     - 88$$/     - 87/' doc/integration.rst \
	    > $(TABLES_SELFTEST_DIR)/integration.rst
	python3 scripts/pin_table.py $(PIN_TABLE_ARGUMENTS) --out $(TABLES_SELFTEST_DIR)/compare_pins \
	    --integration $(TABLES_SELFTEST_DIR)/integration.rst --compare > $(TABLES_SELFTEST_DIR)/compare.log 2>&1; test $$? -eq 1
	grep '^pin table: differs from the layout: $(TABLES_SELFTEST_DIR)/integration.rst$$' $(TABLES_SELFTEST_DIR)/compare.log
	sed -e 's/localparam GRAM0 = 0;/localparam GRAM0 = 1;/' -e 's/localparam GRAM1 = 1;/localparam GRAM1 = 0;/' \
	    rtl/tile/inverse_tile.v > $(TABLES_SELFTEST_DIR)/inverse_tile.v
	python3 scripts/mbist_map.py $(subst rtl/tile/inverse_tile.v,$(TABLES_SELFTEST_DIR)/inverse_tile.v,$(MBIST_MAP_ARGUMENTS)) \
	    --out $(TABLES_SELFTEST_DIR)/mbist_map.rst > $(TABLES_SELFTEST_DIR)/mbist_map.log 2>&1; test $$? -eq 1
	grep '^    MBIST number 0: RTL has u_tile0.u_gram_bank1, the specification u_tile0.u_gram_bank0$$' \
	    $(TABLES_SELFTEST_DIR)/mbist_map.log
	@echo "tables self-test: the pin tables, their comparison and the MBIST map failed on the bad copies"

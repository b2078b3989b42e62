# TEST-MODE POWER
# MBIST: the sign-off's own power and IR checks of each level on the bench run test=mbist,
# timed in the mbist mode, each level into a folder of its own. The partitions run first.
# The top needs each partition's MBIST power as its macro_mw, a number that no var
# reaches, so it runs a configuration written beside its folder, which includes its own
# and adds those figures.
MBIST_POWER_DIR := $(BUILD_DIR)/signoff-mbist
# Given as plusargs, because the top's description lists input_late in the place of the
# mbist run.
MBIST_WORKLOAD := +test=mbist
MBIST_POWER_OPTIONS = --only power,ir -D power_mode=mbist -D power_workload=$(MBIST_WORKLOAD) -j $(THREADS)

.PHONY: mbist-power shift-power

define mbist_partition_rules
.PHONY: mbist-power-$(1)
mbist-power-$(1):
	signoff run signoff/$(1).toml $(MBIST_POWER_OPTIONS) --out $(MBIST_POWER_DIR)/$(1)
endef

$(foreach partition,$(PARTITIONS),$(eval $(call mbist_partition_rules,$(partition))))

.PHONY: mbist-power-inverse_engine
mbist-power-inverse_engine: $(foreach partition,$(PARTITIONS),mbist-power-$(partition))
	python3 scripts/test_power.py mbist-config --config signoff/inverse_engine.toml \
	    $(foreach partition,$(PARTITIONS),--block $(partition)=$(MBIST_POWER_DIR)/$(partition)/report.json) \
	    --out $(MBIST_POWER_DIR)/inverse_engine.toml
	signoff run $(MBIST_POWER_DIR)/inverse_engine.toml $(MBIST_POWER_OPTIONS) --out $(MBIST_POWER_DIR)/inverse_engine

mbist-power: mbist-power-inverse_engine

# SCAN SHIFT
# The shift simulation of each level's final netlist records the activity once every
# flop holds shifted data, and OpenROAD takes power and static IR drop from it at TT,
# through the level's grid and from the sign-off's feed points. A partition's copies at
# the top draw the power of that partition's own shift run.
# The session runs in OpenROAD, whose solver sign-off runs. The router's own solver
# spreads a block's current along its pins and read the top's drop far lower.
SHIFT_STAGE := final
SHIFT_THREADS ?= $(THREADS)
shift_scan_folder = $(BUILD_DIR)/$(1)/scan_$(SHIFT_STAGE)
shift_folder = $(call shift_scan_folder,$(1))/shift_power
shift_netlists = $(foreach block,$(SCAN_BLOCKS_$(1)),$(call shift_scan_folder,$(block))/netlist.v) \
    $(call shift_scan_folder,$(1))/netlist.v

SHIFT_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(BLOCK_LEFS_$(1))
SHIFT_VIEW_LIBS = $(call BLOCK_LIBS_$(1),TT)

# shift_session LEVEL,FOLDER,SAIF,SPEF
define shift_session
	@rm -f $(2)/result.txt
	env SHIFT_LEVEL=$(1) SHIFT_OUT=$(2) SHIFT_SETTINGS=$(call shift_folder,$(1))/settings.tcl \
	    SHIFT_LEFS='$(call SHIFT_LEFS,$(1))' SHIFT_LIBS='$(KIT_LIBS_TT) $(KIT_MACRO_LIBS)' SHIFT_VIEW_LIBS='$(call SHIFT_VIEW_LIBS,$(1))' \
	    SHIFT_DEF=$(BUILD_DIR)/$(1)/final.def SHIFT_SDC=constraints/$(1).sdc SHIFT_SPEF=$(4) \
	    SHIFT_SAIF=$(3) SHIFT_SCOPE=scan_shift_tb/dut \
	    $(OPENROAD) -no_init -no_splash -threads $(SHIFT_THREADS) -exit scripts/shift_power.tcl \
	    > $(2)/power.log 2>&1 || { tail -n 20 $(2)/power.log; exit 1; }
endef

define shift_power_rules
.PHONY: shift-power-$(1)
shift-power-$(1): $(SCAN_MODELS) $(foreach block,$(SCAN_BLOCKS_$(1)),shift-power-$(block))
	$(MAKE) --no-print-directory scan-describe-$(1) SCAN_STAGE=$(SHIFT_STAGE)
	@mkdir -p $(call shift_folder,$(1))
	python3 scripts/scan_bench.py --top $(1) --description $(call shift_scan_folder,$(1))/chains.txt \
	    $(foreach netlist,$(call shift_scan_folder,$(1))/netlist.v $(foreach block,$(SCAN_BLOCKS_$(1)),$(call shift_scan_folder,$(block))/netlist.v),--netlist $(netlist)) \
	    --models $(SCAN_MODELS) $(SCAN_MACRO_MODELS) --clock $(SCAN_CLOCK_$(1)) \
	    $(foreach hold,$(SCAN_HOLD_$(1)),--set $(hold)) \
	    --out $(call shift_folder,$(1))/scan_shift_tb.v --stubs $(call shift_folder,$(1))/stubs.v
	python3 scripts/test_power.py window --description $(call shift_scan_folder,$(1))/chains.txt \
	    > $(call shift_folder,$(1))/window_ns.txt
	SCAN_THREADS=$(SHIFT_THREADS) tools/shift_activity.sh $(call shift_folder,$(1)) \
	    $$$$(cat $(call shift_folder,$(1))/window_ns.txt) \
	    $(SCAN_MODELS) $(call shift_folder,$(1))/stubs.v $(SCAN_MACRO_MODELS) $(call shift_netlists,$(1)) \
	    $(call shift_folder,$(1))/scan_shift_tb.v
	python3 scripts/test_power.py settings --config signoff/$(1).toml \
	    $(foreach block,$(SCAN_BLOCKS_$(1)),--block $(block)=$(call shift_folder,$(block))/result.txt) \
	    --out $(call shift_folder,$(1))/settings.tcl
	@rm -f $(call shift_folder,$(1))/result.txt
	$$(call shift_session,$(1),$(call shift_folder,$(1)),$(call shift_folder,$(1))/shift.saif,$(SIGNOFF_DIR)/$(1)/parasitics/TT.spef)
	python3 scripts/test_power.py judge --config signoff/$(1).toml --result $(call shift_folder,$(1))/result.txt \
	    --saif $(call shift_folder,$(1))/shift.saif
endef

$(foreach level,$(LEVELS),$(eval $(call shift_power_rules,$(level))))

shift-power: shift-power-inverse_engine

# SELF-TEST
# Each bad input must stop the check of the tile for its own reason: the simulator's SAIF
# before its names are mended (too few pins annotated), a missing parasitics file, and a
# copy of the configuration that tightens the drop limit below the measured drop.
SHIFT_SELFTEST := $(call shift_folder,inverse_tile)/selftest

.PHONY: shift-power-selftest
shift-power-selftest: shift-power-inverse_tile
	@mkdir -p $(SHIFT_SELFTEST)
	$(call shift_session,inverse_tile,$(SHIFT_SELFTEST),$(call shift_folder,inverse_tile)/simulator.saif,$(SIGNOFF_DIR)/inverse_tile/parasitics/TT.spef)
	python3 scripts/test_power.py judge --config signoff/inverse_tile.toml --result $(SHIFT_SELFTEST)/result.txt \
	    --saif $(call shift_folder,inverse_tile)/simulator.saif > $(SHIFT_SELFTEST)/annotation.log 2>&1; test $$? -eq 1
	grep '^test power: activity on .* of the pins$$' $(SHIFT_SELFTEST)/annotation.log
	$(MAKE) --no-print-directory shift-power-selftest-session SHIFT_SELFTEST_SPEF=$(SHIFT_SELFTEST)/missing.spef \
	    > $(SHIFT_SELFTEST)/missing.log 2>&1; test $$? -ne 0
	grep 'missing or empty input $(SHIFT_SELFTEST)/missing.spef' $(SHIFT_SELFTEST)/missing.log
	printf '%s\n' 'include = "signoff/inverse_tile.toml"' '' '[limits]' 'ir_drop_pct = 0.1' > $(SHIFT_SELFTEST)/tight.toml
	python3 scripts/test_power.py judge --config $(SHIFT_SELFTEST)/tight.toml --result $(call shift_folder,inverse_tile)/result.txt \
	    --saif $(call shift_folder,inverse_tile)/shift.saif > $(SHIFT_SELFTEST)/limit.log 2>&1; test $$? -eq 1
	grep '^test power: VDD drop .* over 0.1%' $(SHIFT_SELFTEST)/limit.log
	@echo "shift power self-test: the check failed on each bad input"

.PHONY: shift-power-selftest-session
shift-power-selftest-session:
	$(call shift_session,inverse_tile,$(SHIFT_SELFTEST),$(call shift_folder,inverse_tile)/shift.saif,$(SHIFT_SELFTEST_SPEF))

# RELEASE 1.2 ECO, OWN CHECKS
# The project's own checks of the top, on the ECO'd top with the unchanged partitions. Each
# one is the frozen levels' target, run with its inputs and output folder overridden. The
# folder ECO_CHECKS_SIGNOFF links each level's name to the sign-off run of that level, so
# that the checks' patterns (SIGNOFF_DIR/LEVEL/...) take the ECO's top as inverse_engine.
ECO_CHECKS_DIR = $(ECO_DIR)/checks
ECO_CHECKS_SIGNOFF = $(ECO_CHECKS_DIR)/signoff
ECO_SIGNOFF_SOURCE ?= $(BUILD_DIR)/signoff
ECO_SIGNOFF_RUN_inverse_tile = inverse_tile
ECO_SIGNOFF_RUN_seed_engine = seed_engine
ECO_SIGNOFF_RUN_inverse_engine = inverse_engine_eco

ECO_CHECK_TARGETS = eco-spare-ties eco-scan eco-flat-timing eco-reset-sim eco-mbist-sim
ECO_CHECK_VARIABLES = VERIFY_STAGE=final SIGNOFF_DIR=$(ECO_CHECKS_SIGNOFF) VERIFY_DIR=$(ECO_CHECKS_DIR)/verify \
    VERIFY_MACRO_MODELS='$(addprefix $(ECO_SRC)/,$(VERIFY_MACRO_MODELS))'

.PHONY: eco-checks eco-checks-inputs eco-checks-selftest $(ECO_CHECK_TARGETS)

eco-checks:
	@failed=; \
	for target in $(ECO_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || { echo "make eco-checks failed at:$$failed"; exit 1; }
	@echo "make eco-checks: every own check of the ECO'd top passed"

# INPUTS
# The checks never build their inputs: a missing netlist, parasitics file or patched
# source fails them.
ECO_CHECK_INPUTS = $(foreach level,$(LEVELS),$(ECO_CHECKS_SIGNOFF)/$(level)/layout/final.v \
    $(foreach corner,SS FF,$(ECO_CHECKS_SIGNOFF)/$(level)/parasitics/$(corner).spef)) \
    $(ECO_SRC)/rtl/top/inverse_engine.v $(ECO_SRC)/tb/inverse_engine_tb.sv

eco-checks-inputs:
	@rm -rf $(ECO_CHECKS_SIGNOFF)
	@mkdir -p $(ECO_CHECKS_SIGNOFF)
	@$(foreach level,$(LEVELS),ln -s $(abspath $(ECO_SIGNOFF_SOURCE)/$(ECO_SIGNOFF_RUN_$(level))) $(ECO_CHECKS_SIGNOFF)/$(level);)
	@for file in $(ECO_CHECK_INPUTS); do \
	    test -s $$file || { echo "eco checks: $$file is missing"; exit 1; }; \
	done
	@$(foreach level,$(LEVELS),echo "eco checks: $(level) from $(ECO_SIGNOFF_SOURCE)/$(ECO_SIGNOFF_RUN_$(level))";)

# SPARE FLOPS OFF THE CHAINS
# The flops that the ECO takes from the spare groups must keep SE and SI on their group's
# tie-low cell (and the synchronizer's first stage its set and reset on the tie-high),
# so that no chain changes.
ECO_NEW_FLOPS = spare_3_14 spare_2_15 spare_2_14

eco-spare-ties: eco-checks-inputs
	@python3 scripts/eco_spare_ties.py --netlist $(ECO_CHECKS_SIGNOFF)/inverse_engine/layout/final.v \
	    $(addprefix --flop ,$(ECO_NEW_FLOPS)) > $(ECO_CHECKS_DIR)/spare_ties.txt 2>&1; \
	    status=$$?; cat $(ECO_CHECKS_DIR)/spare_ties.txt; exit $$status

# SCAN CHAINS
# Tracing with the partitions' descriptions, balance, and shift through every chain.
ECO_SCAN_VARIABLES = BUILD_DIR=$(ECO_CHECKS_DIR)/scan SCAN_STAGE=final SIGNOFF_DIR=$(ECO_CHECKS_SIGNOFF) \
    SCAN_MACRO_MODELS='$(addprefix $(ECO_SRC)/,$(SCAN_MACRO_MODELS))'

eco-scan: eco-checks-inputs
	@$(MAKE) --no-print-directory scan-balance-inverse_engine scan-sim-inverse_engine $(ECO_SCAN_VARIABLES)

# FLAT TIMING
# The ECO's modes read both constraint files in order, as its sign-off does. The flat
# check takes one file, so it reads the two joined. The paths into the ECO's flops and
# into the rewired apb_prdata[12] register are written in the same sessions, and the
# first synchronizer stage must be bounded from core_clk by the ECO's crossing delay alone.
ECO_FLAT_SDC_FILES = constraints/inverse_engine.sdc constraints/inverse_engine_eco.sdc
ECO_FLAT_SDC = $(ECO_CHECKS_DIR)/inverse_engine_eco_flat.sdc
ECO_FLAT_ALLOWED ?= constraints/flat_unconstrained.txt
ECO_FLAT_OUT = $(ECO_CHECKS_DIR)/verify/flat_timing/final_parasitics
ECO_FLOP_PINS = $(addsuffix /D,$(ECO_NEW_FLOPS)) u_registers.apb_prdata[12]$$_SDFFE_PP0P_/D
ECO_CROSSINGS = spare_2_15/D=core_clk

$(ECO_FLAT_SDC): $(ECO_FLAT_SDC_FILES)
	@mkdir -p $(@D)
	cat $^ > $@

eco-flat-timing: eco-checks-inputs $(ECO_FLAT_SDC)
	@env FLAT_EXTRA_REPORT=scripts/flat_pin_paths.tcl FLAT_PIN_PATHS='$(ECO_FLOP_PINS)' \
	    $(MAKE) --no-print-directory flat-timing $(ECO_CHECK_VARIABLES) FLAT_SDC=$(ECO_FLAT_SDC) FLAT_ALLOWED=$(ECO_FLAT_ALLOWED); \
	    flat=$$?; \
	    python3 scripts/eco_flop_timing.py --folder $(ECO_FLAT_OUT) $(foreach pin,$(ECO_FLOP_PINS),--pin '$(pin)') \
	    $(addprefix --crossing ,$(ECO_CROSSINGS)) > $(ECO_CHECKS_DIR)/flop_timing.txt 2>&1; \
	    flops=$$?; cat $(ECO_CHECKS_DIR)/flop_timing.txt; test $$flat -eq 0 && test $$flops -eq 0

# RESET SIMULATION
# The top's reset bench on the patched RTL and on the final netlists, four-state. The
# patch leaves the reset bench as it is, and the bench is read from tb/, so the patched
# copy must be equal to it.
eco-reset-sim: eco-checks-inputs
	@cmp tb/reset_inverse_engine_tb.sv $(ECO_SRC)/tb/reset_inverse_engine_tb.sv \
	    || { echo "eco checks: the patched sources change the reset bench"; exit 1; }
	@$(MAKE) --no-print-directory reset-sim-rtl-inverse_engine reset-sim-netlist-inverse_engine $(ECO_CHECK_VARIABLES) \
	    RTL_inverse_engine='$(ECO_RTL)' VERIFY_RTL_CELL_MODELS=$(ECO_SRC)/$(VERIFY_RTL_CELL_MODELS)

# MBIST SIMULATION
# The patched bench on the final netlists. The ECO's design description lists its
# input_late run in place of the mbist run, which is far too long for a netlist, so the
# clean mbist run is added to its MBIST entries and the fault runs of the frozen check.
eco-mbist-sim: eco-checks-inputs
	@$(MAKE) --no-print-directory mbist-netlist-sim $(ECO_CHECK_VARIABLES) \
	    MBIST_DESIGN=designs/inverse_engine_eco.json MBIST_RUNS=+test=mbist

# SELF-TEST
# The scan self-test of the top runs on the ECO'd netlist. The tie check must fail on a copy of the top's netlist with spare_2_14's SI on a chain
# input, and the path check on copies of the paths in which the first synchronizer stage
# is timed from core_clk as a clock check, for setup and for hold, as it is without the
# ECO's constraints. Both read the outputs of a run of eco-checks.
ECO_SELFTEST_DIR = $(ECO_CHECKS_DIR)/selftest

eco-checks-selftest:
	@rm -rf $(ECO_SELFTEST_DIR)
	@mkdir -p $(ECO_SELFTEST_DIR)
	@sed '/ spare_2_14 (/,/;/ s/\.SI(spare_2_low)/.SI(scan_in[0])/' $(ECO_CHECKS_SIGNOFF)/inverse_engine/layout/final.v \
	    > $(ECO_SELFTEST_DIR)/final.v
	@if python3 scripts/eco_spare_ties.py --netlist $(ECO_SELFTEST_DIR)/final.v $(addprefix --flop ,$(ECO_NEW_FLOPS)) \
	    > $(ECO_SELFTEST_DIR)/spare_ties.txt 2>&1; then echo "eco-checks-selftest: a rewired SI passed"; exit 1; fi
	@grep 'spare_2_14/SI is on scan_in\[0\], not on its group' $(ECO_SELFTEST_DIR)/spare_ties.txt
	@for folder in $(ECO_FLAT_OUT)/*_*/; do \
	    name=$$(basename $$folder); mkdir -p $(ECO_SELFTEST_DIR)/flat/$$name; \
	    sed -e 's|^path spare_2_15/D setup core_clk path_delay .*|path spare_2_15/D setup core_clk check -426.7 spare_3_14/QN|' \
	        -e 's|^path spare_2_15/D hold core_clk none .*|path spare_2_15/D hold core_clk check 275.1 spare_3_14/QN|' \
	        $$folder/pin_paths.txt > $(ECO_SELFTEST_DIR)/flat/$$name/pin_paths.txt || exit 1; \
	done
	@if python3 scripts/eco_flop_timing.py --folder $(ECO_SELFTEST_DIR)/flat $(foreach pin,$(ECO_FLOP_PINS),--pin '$(pin)') \
	    $(addprefix --crossing ,$(ECO_CROSSINGS)) > $(ECO_SELFTEST_DIR)/flop_timing.txt 2>&1; then \
	    echo "eco-checks-selftest: a crossing without its bound passed"; exit 1; fi
	@grep -c "setup from core_clk: check from spare_3_14/QN, not the crossing's path delay" $(ECO_SELFTEST_DIR)/flop_timing.txt \
	    | grep -qx 2
	@grep -c "hold from core_clk: check from spare_3_14/QN, where the crossing has none" $(ECO_SELFTEST_DIR)/flop_timing.txt \
	    | grep -qx 4
	@grep 'ECO-FLOP-TIMING FAIL: func/SS, func/FF, mbist/SS, mbist/FF$$' $(ECO_SELFTEST_DIR)/flop_timing.txt
	@$(MAKE) --no-print-directory scan-selftest-inverse_engine $(ECO_SCAN_VARIABLES)
	@echo "eco-checks-selftest: the tie check, the path check and the scan checks failed on the bad copies"

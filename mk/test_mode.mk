# SCAN ENABLE TIMING
# scan_en from the top's port to the SE pin of every scan flop and clock gate of
# every level, flat as in flat timing, in SCAN_ENABLE_MODE with scan_en freed.
# SCAN_ENABLE_BUDGET is the time in ps from the change of scan_en to the next rising
# scan_clk edge, half a scan_clk period by the interface specification (section
# "Test-mode sequencing"). The netlists and parasitics are those of VERIFY_STAGE=final.
SCAN_ENABLE_BUDGET ?= 5000
SCAN_ENABLE_MODE ?= scan_shift
SCAN_ENABLE_CELLS := SDFH* ICGx*
SCAN_ENABLE_OUT = $(BUILD_DIR)/verify/scan_enable_timing/$(VERIFY_STAGE)
SCAN_ENABLE_SPEF ?= $(SIGNOFF_DIR)/%/parasitics/{corner}.spef

.PHONY: scan-enable-timing test-mode-sim test-mode-sim-rtl test-mode-sim-netlist test-mode-selftest

scan-enable-timing:
	@test "$(VERIFY_STAGE)" = final || { echo "scan-enable-timing times the routed levels: give VERIFY_STAGE=final"; exit 1; }
	@mkdir -p $(SCAN_ENABLE_OUT)
	@env SCAN_ENABLE_SESSION=tools/scan_enable_session.sh SCAN_ENABLE_LIBS_SS='$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)' \
	    SCAN_ENABLE_LIBS_FF='$(KIT_LIBS_FF) $(KIT_MACRO_LIBS)' \
	    python3 scripts/scan_enable_timing.py --top $(VERIFY_TOP) --sdc constraints/$(VERIFY_TOP).sdc \
	    --mode $(SCAN_ENABLE_MODE) --port scan_en --clock scan_clk --budget $(SCAN_ENABLE_BUDGET) \
	    --cells '$(SCAN_ENABLE_CELLS)' --pin SE \
	    $(foreach level,$(LEVELS),--netlist $(level)=$(call verify_netlist,$(level))) \
	    $(foreach level,$(LEVELS),--spef $(level)=$(subst %,$(level),$(SCAN_ENABLE_SPEF))) \
	    --out $(SCAN_ENABLE_OUT) --jobs $(THREADS) > $(SCAN_ENABLE_OUT)/summary.txt 2>&1; \
	    status=$$?; cat $(SCAN_ENABLE_OUT)/summary.txt; exit $$status

# TEST-MODE SEQUENCING
# The top's bench runs the sequence of the interface specification on the RTL and on the
# netlists of VERIFY_STAGE. The self-test runs the sequence without the reset and
# with the functional clocks running, and passes only if each fails for its reason.
# The cell models are rules of mk/verify.mk, which is read after this file, so the
# netlist targets make them first.
TEST_MODE_OUT = $(BUILD_DIR)/verify/test_mode
test_mode_rtl = $(RTL_inverse_engine) $(VERIFY_RTL_CELL_MODELS) $(VERIFY_MACRO_MODELS)
test_mode_netlists = $(VERIFY_CELL_MODELS) $(VERIFY_MACRO_MODELS) $(call verify_level_netlists,inverse_engine)

test-mode-sim: test-mode-sim-rtl test-mode-sim-netlist

test-mode-sim-rtl:
	@SIMULATE="$(VERIFY_SIMULATE)" python3 scripts/test_mode_sim.py --label rtl --out $(TEST_MODE_OUT) $(test_mode_rtl)

test-mode-sim-netlist:
	@$(MAKE) --no-print-directory --silent $(VERIFY_CELL_MODELS) $(VERIFY_NETLIST_INPUTS)
	@SIMULATE="$(VERIFY_SIMULATE)" python3 scripts/test_mode_sim.py --label $(VERIFY_STAGE) --netlist \
	    --out $(TEST_MODE_OUT) $(test_mode_netlists)

test-mode-selftest:
	@$(MAKE) --no-print-directory --silent $(VERIFY_CELL_MODELS) $(VERIFY_NETLIST_INPUTS)
	@SIMULATE="$(VERIFY_SIMULATE)" python3 scripts/test_mode_sim.py --label rtl --selftest \
	    --out $(TEST_MODE_OUT)/selftest $(test_mode_rtl)
	@SIMULATE="$(VERIFY_SIMULATE)" python3 scripts/test_mode_sim.py --label $(VERIFY_STAGE) --netlist --selftest \
	    --out $(TEST_MODE_OUT)/selftest $(test_mode_netlists)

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

.PHONY: scan-enable-timing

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

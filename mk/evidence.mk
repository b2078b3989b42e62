# VERIFICATION EVIDENCE
# Tests and probes that the bench can't hold, because they read inside the design or
# start it from random states, and deliberate faults that each check must fail on.
# Each writes into $(EVIDENCE_DIR) and fails on a miss. make evidence needs only the
# sources; flat-timing-faults needs the netlists of make flat-timing,
# floorplan-chain-fault the placed tile, and clock-report-fault every final database.
EVIDENCE_DIR = $(BUILD_DIR)/evidence
EVIDENCE_SIMULATE := env SIM='$(SIM)' tools/evidence_simulate.sh
EVIDENCE_MODELS := rtl/models/kit_cells.v $(sort $(wildcard rtl/models/*.sv))

.PHONY: evidence lane-reset lane-reset-faults anchor-margin anchor-margin-fault idle-share idle-share-fault bench-faults reset-sim-fault mbist-clock-watch-fault \
    mbist-clock-watch-fault-netlist flat-timing-faults floorplan-chain-fault clock-report-fault

evidence: lane-reset lane-reset-faults anchor-margin anchor-margin-fault idle-share idle-share-fault bench-faults reset-sim-fault \
    mbist-clock-watch-fault mbist-clock-watch-fault-netlist

# LANE RESET
# The tile from eight random two-state starts, with its assertions, through a reset
# outside a slot, a reset inside a slot and a reset after one. The faults are the
# two surviving lane gate mutants, each patched into a copy of the RTL, which the
# lane test and every run of the top-level bench must catch. With the assertions
# dropped, every bench run from random starts must still pass: no port shows them.
LANE_FAULTS := tb/faults/lane_enable_running.patch tb/faults/lane_enable_inverted_reset.patch

lane-reset:
	@SIMULATE="$(EVIDENCE_SIMULATE)" python3 scripts/lane_reset.py --out $(EVIDENCE_DIR)/lane_reset \
	    $(RTL_inverse_tile) $(EVIDENCE_MODELS)

lane-reset-faults:
	@SIMULATE="$(EVIDENCE_SIMULATE)" python3 scripts/lane_reset.py --out $(EVIDENCE_DIR)/lane_reset_faults \
	    $(addprefix --fault ,$(LANE_FAULTS)) $(RTL_inverse_tile) $(EVIDENCE_MODELS)

# ANCHOR MARGIN
# Whole carriers of the workload run at N = 12 and 15, the source never pausing. The
# fault holds every anchor request back until the round before the anchor's own.
ANCHOR_FAULT := tb/faults/anchor_request_late.patch

anchor-margin:
	@SIMULATE="$(EVIDENCE_SIMULATE)" python3 scripts/anchor_margin.py --out $(EVIDENCE_DIR)/anchor_margin \
	    $(EVIDENCE_MODELS)

anchor-margin-fault:
	@rm -rf $(EVIDENCE_DIR)/anchor_margin_fault
	@mkdir -p $(EVIDENCE_DIR)/anchor_margin_fault
	@cp -r rtl $(EVIDENCE_DIR)/anchor_margin_fault/
	@patch -s -p1 -d $(EVIDENCE_DIR)/anchor_margin_fault -i $(CURDIR)/$(ANCHOR_FAULT)
	@SIMULATE="$(EVIDENCE_SIMULATE)" python3 scripts/anchor_margin.py --out $(EVIDENCE_DIR)/anchor_margin_fault \
	    --rtl $(EVIDENCE_DIR)/anchor_margin_fault --iterations 15 $(EVIDENCE_MODELS) \
	    > $(EVIDENCE_DIR)/anchor_margin_fault/summary.txt 2>&1; \
	    status=$$?; cat $(EVIDENCE_DIR)/anchor_margin_fault/summary.txt; \
	    test $$status -ne 0 && grep -q "complete only [0-9]* cycles before its slot" $(EVIDENCE_DIR)/anchor_margin_fault/summary.txt
	@echo "anchor margin fault: caught"

# IDLE SHARE
# The share of the workload run's core cycles in which each clock gate's enable is low.
idle-share:
	@SIMULATE="$(EVIDENCE_SIMULATE)" python3 scripts/idle_share.py --out $(EVIDENCE_DIR)/idle_share $(EVIDENCE_MODELS)

# The fault clocks the lanes in every cycle after the reset, which the lane gate
# assertions stop and which shows as no idle share of the lanes.
IDLE_FAULT := tb/faults/lane_enable_inverted_reset.patch

idle-share-fault:
	@rm -rf $(EVIDENCE_DIR)/idle_share_fault
	@mkdir -p $(EVIDENCE_DIR)/idle_share_fault
	@cp -r rtl $(EVIDENCE_DIR)/idle_share_fault/
	@patch -s -p1 -d $(EVIDENCE_DIR)/idle_share_fault -i $(CURDIR)/$(IDLE_FAULT)
	@SIMULATE="$(EVIDENCE_SIMULATE)" python3 scripts/idle_share.py --out $(EVIDENCE_DIR)/idle_share_fault \
	    --rtl $(EVIDENCE_DIR)/idle_share_fault $(EVIDENCE_MODELS) > $(EVIDENCE_DIR)/idle_share_fault/summary.txt 2>&1; \
	    status=$$?; cat $(EVIDENCE_DIR)/idle_share_fault/summary.txt; \
	    test $$status -ne 0 && grep -q "tile lanes, operands and results *0.00%" $(EVIDENCE_DIR)/idle_share_fault/summary.txt \
	    && grep -q "assertion failed: .*lane_gate_" $(EVIDENCE_DIR)/idle_share_fault/summary.txt
	@echo "idle share fault: caught"

# BENCH FAULTS
# A copy of the RTL or of the vectors with one deliberate fault, under the bench run
# that must fail on it: one inverted bit of the expected words fails that word alone,
# and a register block that starts on a CONTROL write with both start bits during a
# core reset fails the check of that write. Two macro gates miss an edge that the
# macro needs: a 128-word macro whose gate opens for a write but not for a read
# leaves unknown data in the first east word, and macros whose gates leave out
# bist_enable and the BIST side of ce_in are never clocked by MBIST. The stuck bit of
# the mbist_fault run then goes unseen, and in the mbist run every collar compares
# unknown read data, which its bist_compare_known assertion stops. The compare itself
# takes an unknown word as a match, so that run still ends in BENCH PASS.
BENCH_FAULT = SIMULATE="$(EVIDENCE_SIMULATE)" python3 scripts/bench_fault.py --out $(EVIDENCE_DIR)/bench_faults

bench-faults:
	@$(BENCH_FAULT) --patch tb/faults/short_word500.patch --run +test=backpressure \
	    --expect 'east word 500 \(tone 2460\)' --failures 1 $(EVIDENCE_MODELS)
	@$(BENCH_FAULT) --patch tb/faults/control_both_starts.patch --run +test=resets \
	    --expect 'CONTROL with both start bits during a core reset' $(EVIDENCE_MODELS)
	@$(BENCH_FAULT) --patch tb/faults/macro_gate_no_read.patch --run +test=backpressure \
	    --expect '^BENCH FAIL [0-9.]+ ns: east word 0 has unknown bits' $(EVIDENCE_MODELS)
	@$(BENCH_FAULT) --patch tb/faults/macro_gate_no_bist.patch \
	    --run '+test=mbist_fault +sram_fault=u_tile1.u_inverse_bank1 +sram_fault_bit=5 +sram_fault_value=1' \
	    --expect 'MBIST_RESULT 0x00000000, expected 0x00000200' $(EVIDENCE_MODELS)
	@$(BENCH_FAULT) --patch tb/faults/macro_gate_no_bist.patch --run +test=mbist \
	    --assertion '\.u_collar\.bist_compare_known at ' --scopes 30 $(EVIDENCE_MODELS)

# RESET SIMULATION FAULT
# A copy of the RTL whose macro gates leave out the reset term. Every macro's clock then
# stands still in reset once its bank's enable is known, and the four-state reset
# simulation of each level must fail on the macro clock watch alone, in each of its
# reset cases (three at the top).
RESET_FAULT := tb/faults/macro_gate_no_reset.patch
RESET_FAULT_DIR = $(EVIDENCE_DIR)/reset_sim_fault

define reset_fault_rules
.PHONY: reset-sim-fault-$(1)
reset-sim-fault-$(1): reset-sim-fault-copy
	@SIMULATE="$$(VERIFY_SIMULATE)" python3 scripts/reset_sim.py --level $(1) --label no_reset --out $(RESET_FAULT_DIR) \
	    $$(addprefix $(RESET_FAULT_DIR)/,$$(RTL_$(1))) $$(VERIFY_RTL_CELL_MODELS) $$(VERIFY_MACRO_MODELS) \
	    > $(RESET_FAULT_DIR)/$(1).txt 2>&1; \
	    status=$$$$?; cat $(RESET_FAULT_DIR)/$(1).txt; \
	    test $$$$status -ne 0 \
	    && test $$$$(grep -c '^    macro clocks: 0 of ' $(RESET_FAULT_DIR)/$(1).txt) -eq $(2) \
	    && ! grep '^    ' $(RESET_FAULT_DIR)/$(1).txt | grep -v -q '^    \(macro clock\|RESET FAIL .*macro clock\)'
	@echo "reset simulation fault of $(1): caught"

reset-sim-fault: reset-sim-fault-$(1)
endef

$(eval $(call reset_fault_rules,inverse_tile,1))
$(eval $(call reset_fault_rules,seed_engine,1))
$(eval $(call reset_fault_rules,inverse_engine,3))

.PHONY: reset-sim-fault-copy
reset-sim-fault-copy:
	@rm -rf $(RESET_FAULT_DIR)
	@mkdir -p $(RESET_FAULT_DIR)
	@cp -r rtl $(RESET_FAULT_DIR)/
	@patch -s -p1 -d $(RESET_FAULT_DIR) -i $(CURDIR)/$(RESET_FAULT)

# MBIST CLOCK WATCH FAULT
# A copy of the RTL whose macro gates leave out the bist_enable term, the mutant that no
# bench run catches (design review, DR-30). In MBIST a macro is then clocked only in its
# own reads and writes. The bench's MBIST run must still pass, and the watch must fail
# it in every window, on the macro clock pins alone.
MBIST_WATCH_FAULT := tb/faults/macro_gate_no_bist_enable.patch
MBIST_WATCH_FAULT_DIR = $(EVIDENCE_DIR)/mbist_clock_watch_fault

# mbist_watch_caught RESULT: the watch failed with pins not clean in three windows or
# more, named macro clocks, and reported nothing else. The recipe sets status to
# the watch's exit code first.
mbist_watch_caught = test $$status -ne 0 \
    && test $$(grep -c '^    window [0-9]*: [0-9]* of 30 pins clean' $(1)) -ge 3 \
    && grep -q '^    [0-9]* macro clock reports, the first: MBIST FAIL macro clock ' $(1) \
    && ! grep '^    ' $(1) | grep -v -q '^    \(MBIST window [0-9]*: macro clocks\|window [0-9]*: \|[0-9]* macro clock reports\)'

mbist-clock-watch-fault:
	@rm -rf $(MBIST_WATCH_FAULT_DIR)
	@mkdir -p $(MBIST_WATCH_FAULT_DIR)
	@cp -r rtl $(MBIST_WATCH_FAULT_DIR)/
	@patch -s -p1 -d $(MBIST_WATCH_FAULT_DIR) -i $(CURDIR)/$(MBIST_WATCH_FAULT)
	@SIMULATE="$(VERIFY_SIMULATE)" python3 scripts/mbist_clock_watch.py --design design.json --label no_bist_enable \
	    --out $(MBIST_WATCH_FAULT_DIR) $(addprefix $(MBIST_WATCH_FAULT_DIR)/,$(RTL_inverse_engine)) \
	    $(VERIFY_RTL_CELL_MODELS) $(VERIFY_MACRO_MODELS) > $(MBIST_WATCH_FAULT_DIR)/result.txt 2>&1; \
	    status=$$?; cat $(MBIST_WATCH_FAULT_DIR)/result.txt; \
	    $(call mbist_watch_caught,$(MBIST_WATCH_FAULT_DIR)/result.txt)
	@echo "MBIST clock watch fault: caught"

# MBIST CLOCK WATCH FAULT ON NETLISTS
# The same mutant through synthesis. The patched wrappers are in the RTL of every level,
# so each level is synthesized from a patched copy and from a plain copy, each into a
# folder of its own. The partitions' views only time the top's synthesis and these
# folders have none, so the top reads its partitions as black boxes without them. The
# watch must pass on the plain netlists and fail on the mutant's as on the patched RTL.
# The cell models are rules of mk/verify.mk, which is read after this file, so the
# recipe makes them first.
MBIST_WATCH_NETLIST_DIR = $(EVIDENCE_DIR)/mbist_clock_watch_fault_netlist
MBIST_WATCH_VARIANTS := plain no_bist_enable
MBIST_WATCH_PATCH_plain :=
MBIST_WATCH_PATCH_no_bist_enable = $(MBIST_WATCH_FAULT)
mbist_watch_netlists = $(foreach level,$(LEVELS),$(MBIST_WATCH_NETLIST_DIR)/$(1)/$(level)/synth.v)

# mbist_watch_copy_rules VARIANT
define mbist_watch_copy_rules
.PHONY: mbist-clock-watch-copy-$(1)
mbist-clock-watch-copy-$(1):
	@rm -rf $(MBIST_WATCH_NETLIST_DIR)/$(1)
	@mkdir -p $(MBIST_WATCH_NETLIST_DIR)/$(1)
	@cp -r rtl $(MBIST_WATCH_NETLIST_DIR)/$(1)/
	$$(if $$(MBIST_WATCH_PATCH_$(1)),@patch -s -p1 -d $(MBIST_WATCH_NETLIST_DIR)/$(1) -i $(CURDIR)/$$(MBIST_WATCH_PATCH_$(1)))
endef

# mbist_watch_synthesis_rules VARIANT,LEVEL
define mbist_watch_synthesis_rules
.PHONY: mbist-clock-watch-synth-$(1)-$(2)
mbist-clock-watch-synth-$(1)-$(2): mbist-clock-watch-copy-$(1)
	$$(call run_synthesis,$(2),$(MBIST_WATCH_NETLIST_DIR)/$(1)/$(2),$$(addprefix $(MBIST_WATCH_NETLIST_DIR)/$(1)/,$$(RTL_$(2))),$$(BOXES_$(2)),constraints/$(2).sdc,)
endef

$(foreach variant,$(MBIST_WATCH_VARIANTS),$(eval $(call mbist_watch_copy_rules,$(variant))))
$(foreach variant,$(MBIST_WATCH_VARIANTS),$(foreach level,$(LEVELS),$(eval $(call mbist_watch_synthesis_rules,$(variant),$(level)))))

.PHONY: mbist-clock-watch-fault-netlist
mbist-clock-watch-fault-netlist: $(foreach variant,$(MBIST_WATCH_VARIANTS),$(foreach level,$(LEVELS),mbist-clock-watch-synth-$(variant)-$(level)))
	@$(MAKE) --no-print-directory --silent $(VERIFY_CELL_MODELS)
	@SIMULATE="$(VERIFY_SIMULATE)" python3 scripts/mbist_clock_watch.py --design design.json --label synth \
	    --out $(MBIST_WATCH_NETLIST_DIR)/plain $(VERIFY_CELL_MODELS) $(VERIFY_MACRO_MODELS) \
	    $(call mbist_watch_netlists,plain) > $(MBIST_WATCH_NETLIST_DIR)/plain/result.txt 2>&1; \
	    status=$$?; cat $(MBIST_WATCH_NETLIST_DIR)/plain/result.txt; exit $$status
	@SIMULATE="$(VERIFY_SIMULATE)" python3 scripts/mbist_clock_watch.py --design design.json --label no_bist_enable_synth \
	    --out $(MBIST_WATCH_NETLIST_DIR)/no_bist_enable $(VERIFY_CELL_MODELS) $(VERIFY_MACRO_MODELS) \
	    $(call mbist_watch_netlists,no_bist_enable) > $(MBIST_WATCH_NETLIST_DIR)/no_bist_enable/result.txt 2>&1; \
	    status=$$?; cat $(MBIST_WATCH_NETLIST_DIR)/no_bist_enable/result.txt; \
	    $(call mbist_watch_caught,$(MBIST_WATCH_NETLIST_DIR)/no_bist_enable/result.txt)
	@echo "MBIST clock watch fault on the synthesized netlists: caught"

# FLAT TIMING FAULTS
# Two inputs of the flat timing check with one entry taken out: the allowed list
# without apb_pwdata[31], and the top's constraints without the output delays of
# gram_ready. Every session must fail on the missing entry. The netlists are those
# that make flat-timing reads with the same VERIFY_STAGE and SIGNOFF_DIR.
FLAT_FAULT_DIR = $(EVIDENCE_DIR)/flat_timing_faults

flat-timing-faults:
	@rm -rf $(FLAT_FAULT_DIR)
	@mkdir -p $(FLAT_FAULT_DIR)
	@grep -v '^all  *apb_pwdata\[31\] ' $(FLAT_ALLOWED) > $(FLAT_FAULT_DIR)/allowed.txt
	@grep -v 'get_ports gram_ready\]$$' $(FLAT_SDC) > $(FLAT_FAULT_DIR)/$(notdir $(FLAT_SDC))
	@test $$(diff $(FLAT_ALLOWED) $(FLAT_FAULT_DIR)/allowed.txt | grep -c '^<') -eq 1
	@test $$(diff $(FLAT_SDC) $(FLAT_FAULT_DIR)/$(notdir $(FLAT_SDC)) | grep -c '^<') -eq 2
	@$(MAKE) --no-print-directory flat-timing VERIFY_DIR=$(FLAT_FAULT_DIR)/allowed \
	    FLAT_ALLOWED=$(FLAT_FAULT_DIR)/allowed.txt > $(FLAT_FAULT_DIR)/allowed.log 2>&1; \
	    status=$$?; sessions=$$(grep -c 'unlisted input without a load apb_pwdata\[31\]$$' $(FLAT_FAULT_DIR)/allowed.log); \
	    echo "flat timing without apb_pwdata[31] in the allowed list: exit $$status, $$sessions sessions name it"; \
	    test $$status -ne 0 && test $$sessions -eq 8
	@$(MAKE) --no-print-directory flat-timing VERIFY_DIR=$(FLAT_FAULT_DIR)/sdc \
	    FLAT_SDC=$(FLAT_FAULT_DIR)/$(notdir $(FLAT_SDC)) > $(FLAT_FAULT_DIR)/sdc.log 2>&1; \
	    status=$$?; sessions=$$(grep -c 'unlisted unconstrained endpoint gram_ready (output)$$' $(FLAT_FAULT_DIR)/sdc.log); \
	    echo "flat timing without the output delays of gram_ready: exit $$status, $$sessions sessions name it"; \
	    test $$status -ne 0 && test $$sessions -eq 8
	@echo "flat timing faults: caught"

# FLOORPLAN CHAIN FAULT
# The tile's placed DEF with the SI pin of the 300th flop of chain 0 taken off its
# net, which the floorplan check must fail as a chain without a single path.
FLOORPLAN_FAULT_DIR = $(EVIDENCE_DIR)/floorplan_fault
FLOORPLAN_FAULT_PIN := ( g_four_lanes.g_lane\[1\].u_mac.imag_real_low\[22\]$$_DFF_P_ SI )

floorplan-chain-fault:
	@test -f $(BUILD_DIR)/inverse_tile/6_place.def || { echo "$(BUILD_DIR)/inverse_tile/6_place.def is missing"; exit 1; }
	@rm -rf $(FLOORPLAN_FAULT_DIR)
	@mkdir -p $(FLOORPLAN_FAULT_DIR)/inverse_tile
	@python3 -c 'import sys; text = open(sys.argv[1]).read(); pin = sys.argv[2] + " "; \
	    assert text.count(pin) == 1, "the pin is not on exactly one net"; \
	    open(sys.argv[3], "w").write(text.replace(pin, ""))' \
	    $(BUILD_DIR)/inverse_tile/6_place.def '$(FLOORPLAN_FAULT_PIN)' $(FLOORPLAN_FAULT_DIR)/inverse_tile/6_place.def
	@$(MAKE) --no-print-directory -o $(FLOORPLAN_FAULT_DIR)/inverse_tile/6_place.odb check-floorplan-inverse_tile \
	    BUILD_DIR=$(FLOORPLAN_FAULT_DIR) > $(FLOORPLAN_FAULT_DIR)/check.log 2>&1; \
	    status=$$?; cat $(FLOORPLAN_FAULT_DIR)/check.log; \
	    test $$status -ne 0 && grep -q '^FAIL  chains  *no single path to the scan output from scan_in\[0\]' $(FLOORPLAN_FAULT_DIR)/check.log
	@echo "floorplan chain fault: caught"

# CLOCK REPORT FAULT
# The clock report on each level's final database, with registers' clock pins taken off
# their nets in its session (CLOCK_REPORT_DEBUG_DISCONNECT; the database is not written):
# at the top an east output register and a reset synchronizer that only the netlist finds
# on a port path, in the tile a port register and the first register of a scan chain,
# timed only from scan_in, and in the seed a port register. At SS and FF the report must
# fail and name each of them.
CLOCK_FAULT_DIR = $(EVIDENCE_DIR)/clock_report_fault
CLOCK_FAULT_PINS_inverse_engine := u_collect.inv_data[28]$$_DFF_P_/CLK u_clock_reset.u_core_reset_sync.stage1$$_DFF_PN0_/CLK
CLOCK_FAULT_PINS_inverse_tile := bist_write_q$$_DFF_P_/CLK gram_tone0[11]$$_DFFE_PP_/CLK
CLOCK_FAULT_PINS_seed_engine := fail_out[2]$$_SDFF_PP0_/CLK

define clock_fault_rules
.PHONY: clock-report-fault-$(1)
clock-report-fault-$(1): $(BUILD_DIR)/$(1)/10_final.odb
	@rm -rf $(CLOCK_FAULT_DIR)/$(1)
	@mkdir -p $(CLOCK_FAULT_DIR)/$(1)
	$(foreach corner,SS FF,-$$(call run_layout,scripts/clock_report.tcl,$(CLOCK_FAULT_DIR)/$(1)/$(corner).log,$$(call flow_environment,$(1),clock_report,$(corner)) \
	    CLOCK_REPORT=$(CLOCK_FAULT_DIR)/$(1)/$(corner).txt CLOCK_REPORT_DEBUG_DISCONNECT='$$(CLOCK_FAULT_PINS_$(1))')
	)
	@cat $(CLOCK_FAULT_DIR)/$(1)/SS.txt $(CLOCK_FAULT_DIR)/$(1)/FF.txt 2> /dev/null | grep -E '^(DEBUG|FAIL) |passed'; true
	@python3 scripts/clock_report_fault.py --pins '$$(CLOCK_FAULT_PINS_$(1))' $(CLOCK_FAULT_DIR)/$(1)/SS.txt $(CLOCK_FAULT_DIR)/$(1)/FF.txt
endef

$(foreach level,$(LEVELS),$(eval $(call clock_fault_rules,$(level))))

clock-report-fault: $(foreach level,$(LEVELS),clock-report-fault-$(level))

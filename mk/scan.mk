# SCAN CHAINS
# The chains of each level are traced in the netlist of the database SCAN_STAGE,
# described, checked for balance and shifted in simulation. SCAN_STAGE=final takes
# the netlists of the last whole sign-off (SCAN_FINAL_NETLIST, % for the level)
# instead of a layout stage, so that no layout rule is woken to rebuild them.
# SCAN_SIM_NETLIST puts another netlist of the level under the same simulation.
SCAN_STAGE ?= 6_place
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
SCAN_FINAL_NETLIST ?= $(SIGNOFF_DIR)/%/layout/final.v
SCAN_SIM_NETLIST ?=
SCAN_SIM_FOLDER ?= simulation

SCAN_MODELS := $(BUILD_DIR)/scan_cells.v
SCAN_MACRO_MODELS := rtl/models/fakeram7_128x64.sv rtl/models/fakeram_256x64.sv
SCAN_TRACE_SCRIPTS := scripts/scan_chains.py scripts/scan_cells.py

SCAN_BLOCKS_inverse_engine := $(PARTITIONS)
SCAN_CLOCK_inverse_tile := core_clk
SCAN_CLOCK_seed_engine := core_clk
SCAN_CLOCK_inverse_engine := scan_clk
SCAN_HOLD_inverse_tile := scan_en=1 core_rst_n=1
SCAN_HOLD_seed_engine := scan_en=1 core_rst_n=1
SCAN_HOLD_inverse_engine := test_mode=1 scan_en=1 core_rst_n=1 apb_rst_n=1

comma := ,
scan_folder = $(BUILD_DIR)/$(1)/scan_$(SCAN_STAGE)
SCAN_STAGE_LABEL = $(if $(filter final,$(SCAN_STAGE)),final$(comma) as written by the last whole sign-off,$(SCAN_STAGE))

.PHONY: scan scan-selftest scan-doc

$(SCAN_MODELS): scripts/scan_cells.py
	@mkdir -p $(@D)
	python3 scripts/scan_cells.py --out $@ $(KIT_LIBS_SS)

# scan_netlist_rule LEVEL
define scan_netlist_rule
$(call scan_folder,$(1))/netlist.v: $(BUILD_DIR)/$(1)/$(SCAN_STAGE).odb
	@mkdir -p $$(@D)
	$$(call run_layout,tools/export_netlist.tcl,$$(@D)/export.log,EXPORT_DB='$$<' EXPORT_NETLIST='$$@')
endef

define scan_final_netlist_rule
$(call scan_folder,$(1))/netlist.v: $(subst %,$(1),$(SCAN_FINAL_NETLIST))
	@mkdir -p $$(@D)
	cp $$< $$@
endef

define scan_rules
$(call $(if $(filter final,$(SCAN_STAGE)),scan_final_netlist_rule,scan_netlist_rule),$(1))

$(call scan_folder,$(1))/chains.txt: $(call scan_folder,$(1))/netlist.v $(SCAN_TRACE_SCRIPTS) \
        $(foreach block,$(SCAN_BLOCKS_$(1)),$(call scan_folder,$(block))/chains.txt)
	python3 scripts/scan_chains.py --netlist $$< --top $(1) --stage '$(SCAN_STAGE_LABEL)' --liberty $(KIT_LIBS_SS) \
	    $(foreach block,$(SCAN_BLOCKS_$(1)),--block $(block)=$(call scan_folder,$(block))/chains.txt) --out $$@

.PHONY: scan-describe-$(1) scan-balance-$(1) scan-sim-$(1) scan-selftest-$(1)
scan-describe-$(1): $(call scan_folder,$(1))/chains.txt

scan-balance-$(1): $(call scan_folder,$(1))/chains.txt scripts/scan_balance.py
	python3 scripts/scan_balance.py $$<

scan-sim-$(1): $(call scan_folder,$(1))/chains.txt $(SCAN_MODELS) scripts/scan_bench.py \
        $(foreach block,$(SCAN_BLOCKS_$(1)),$(call scan_folder,$(block))/netlist.v)
	python3 scripts/scan_bench.py --top $(1) --description $$< \
	    --netlist $$(or $$(SCAN_SIM_NETLIST),$(call scan_folder,$(1))/netlist.v) \
	    $(foreach block,$(SCAN_BLOCKS_$(1)),--netlist $(call scan_folder,$(block))/netlist.v) \
	    --models $(SCAN_MODELS) $(SCAN_MACRO_MODELS) --clock $(SCAN_CLOCK_$(1)) \
	    $(foreach hold,$(SCAN_HOLD_$(1)),--set $(hold)) \
	    --out $(call scan_folder,$(1))/scan_shift_tb.v --stubs $(call scan_folder,$(1))/stubs.v
	SCAN_THREADS=$(THREADS) tools/scan_sim.sh $(call scan_folder,$(1))/$$(SCAN_SIM_FOLDER) $(SCAN_MODELS) \
	    $(call scan_folder,$(1))/stubs.v $(SCAN_MACRO_MODELS) \
	    $(foreach block,$(SCAN_BLOCKS_$(1)),$(call scan_folder,$(block))/netlist.v) \
	    $$(or $$(SCAN_SIM_NETLIST),$(call scan_folder,$(1))/netlist.v) $(call scan_folder,$(1))/scan_shift_tb.v

# The balance check must fail on a copy of the description with chain 1 short by 40
# flops, and the simulation on a copy of the netlist with chain 1 cut before its last
# flop. Each must fail for that reason and no other.
scan-selftest-$(1): $(call scan_folder,$(1))/chains.txt $(call scan_folder,$(1))/netlist.v scripts/scan_cut.py
	@mkdir -p $(call scan_folder,$(1))/selftest
	python3 scripts/scan_cut.py --description $$< --chain 1 --shorten 40 --out $(call scan_folder,$(1))/selftest/short.txt
	python3 scripts/scan_balance.py $(call scan_folder,$(1))/selftest/short.txt \
	    > $(call scan_folder,$(1))/selftest/balance.log 2>&1; test $$$$? -eq 1
	grep '^balance: chain 1 holds' $(call scan_folder,$(1))/selftest/balance.log
	python3 scripts/scan_cut.py --description $$< --chain 1 --netlist $(call scan_folder,$(1))/netlist.v \
	    --out $(call scan_folder,$(1))/selftest/cut.v
	$(MAKE) --no-print-directory scan-sim-$(1) SCAN_SIM_NETLIST=$(call scan_folder,$(1))/selftest/cut.v \
	    SCAN_SIM_FOLDER=selftest > $(call scan_folder,$(1))/selftest/make.log 2>&1; test $$$$? -ne 0
	grep '^scan shift: chain 1 first differs' $(call scan_folder,$(1))/selftest/simulation.log
	@echo "scan self-test of $(1): the balance check and the simulation failed on the bad copies"
endef

$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

scan: $(foreach level,$(LEVELS),scan-balance-$(level) scan-sim-$(level))

scan-selftest: $(foreach level,$(LEVELS),scan-selftest-$(level))

# doc/scan holds copies of the descriptions, each naming the stage it was traced in.
# The balance check and the shift simulation of every level must pass first.
scan-doc: scan
	@mkdir -p doc/scan
	$(foreach level,$(LEVELS),cp $(call scan_folder,$(level))/chains.txt doc/scan/$(level).txt;)

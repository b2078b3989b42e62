include tools/verify_tools.mk

# NETLISTS
# VERIFY_STAGE picks the netlists that the checks below read:
#
#   synth   build/LEVEL/synth.v
#   place   exported from build/LEVEL/6_place.odb into build/verify/place/
#   final   VERIFY_FINAL_NETLIST, by default the netlist of a whole sign-off run
#
# The checks never build their inputs, so a missing netlist fails them.
VERIFY_STAGE ?= synth
VERIFY_DIR := $(BUILD_DIR)/verify
VERIFY_TOP := $(lastword $(LEVELS))
SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
VERIFY_FINAL_NETLIST ?= $(SIGNOFF_DIR)/%/layout/final.v

ifeq ($(filter synth place final,$(VERIFY_STAGE)),)
$(error VERIFY_STAGE must be synth, place or final)
endif

verify_netlist_synth = $(BUILD_DIR)/$(1)/synth.v
verify_netlist_place = $(VERIFY_DIR)/place/$(1).v
verify_netlist_final = $(subst %,$(1),$(VERIFY_FINAL_NETLIST))
verify_netlist = $(call verify_netlist_$(VERIFY_STAGE),$(1))

# A partition stands alone, and the top needs the partitions below it.
verify_level_netlists = $(foreach level,$(if $(filter $(1),$(PARTITIONS)),$(1),$(PARTITIONS) $(1)),$(call verify_netlist,$(level)))

.PHONY: verify reset-sim vt-share flat-timing mbist-netlist-sim mbist-clock-watch

verify: reset-sim vt-share flat-timing mbist-netlist-sim mbist-clock-watch

# PLACED NETLISTS
define place_netlist_rules
.PHONY: verify-place-netlist-$(1)
verify-place-netlist-$(1):
	@test -f $(BUILD_DIR)/$(1)/6_place.odb || { echo "$(BUILD_DIR)/$(1)/6_place.odb is missing (make place-$(1))"; exit 1; }
	$(call export_placed_netlist,$(BUILD_DIR)/$(1)/6_place.odb,$(VERIFY_DIR)/place/$(1).v)
endef

$(foreach level,$(LEVELS),$(eval $(call place_netlist_rules,$(level))))

VERIFY_NETLIST_INPUTS := $(if $(filter place,$(VERIFY_STAGE)),$(foreach level,$(LEVELS),verify-place-netlist-$(level)))

# CELL MODELS
# The kit ships simulation models of its RVT cells only. The LVT and SLVT
# cells behave the same, so their models are copies with the suffix changed.
# empty.v gives the taps, fillers and decaps of a routed netlist.
VERIFY_CELL_DIR := $(VERIFY_DIR)/cells
VERIFY_KIT_MODEL_DIR := $(KIT_DIR)/verilog/stdcell
VERIFY_KIT_MODELS := $(notdir $(sort $(wildcard $(VERIFY_KIT_MODEL_DIR)/asap7sc7p5t_*.v))) empty.v
VERIFY_CELL_MODELS := $(foreach vt,L R SL,$(addprefix $(VERIFY_CELL_DIR)/$(vt)_,$(VERIFY_KIT_MODELS)))
VERIFY_MACRO_MODELS := $(sort $(wildcard rtl/models/*.sv))

define cell_model_rules
$(VERIFY_CELL_DIR)/$(1)_%.v: $(VERIFY_KIT_MODEL_DIR)/%.v
	@mkdir -p $$(@D)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' $$< > $$@
endef

$(foreach vt,L R SL,$(eval $(call cell_model_rules,$(vt))))

# RESET SIMULATION
# Each level's own bench, on its RTL and on its netlist at VERIFY_STAGE. The RTL run
# takes models of the kit cells that the RTL places, which a netlist run has already.
VERIFY_RTL_CELL_MODELS := rtl/models/kit_cells.v

define reset_rules
.PHONY: reset-sim-rtl-$(1) reset-sim-netlist-$(1)
reset-sim-rtl-$(1):
	@SIMULATE="$(VERIFY_SIMULATE)" python3 scripts/reset_sim.py --level $(1) --label rtl \
	    --out $(VERIFY_DIR)/reset_sim $$(RTL_$(1)) $(VERIFY_RTL_CELL_MODELS) $(VERIFY_MACRO_MODELS)

reset-sim-netlist-$(1): $(VERIFY_CELL_MODELS) $(VERIFY_NETLIST_INPUTS)
	@SIMULATE="$(VERIFY_SIMULATE)" python3 scripts/reset_sim.py --level $(1) --label $(VERIFY_STAGE) \
	    --out $(VERIFY_DIR)/reset_sim $(VERIFY_CELL_MODELS) $(VERIFY_MACRO_MODELS) $$(call verify_level_netlists,$(1))

reset-sim: reset-sim-rtl-$(1) reset-sim-netlist-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call reset_rules,$(level))))

# SLVT SHARE
# The cap is on the share of standard cells at every level. It is applied to
# their area as well. Placed levels are read from their DEF.
VT_SLVT_CAP := 0.25
vt_netlist_synth = $(BUILD_DIR)/$(1)/synth.v
vt_netlist_place = $(BUILD_DIR)/$(1)/6_place.def
vt_netlist_final = $(subst %,$(1),$(VERIFY_FINAL_NETLIST))

vt-share:
	@mkdir -p $(VERIFY_DIR)/vt_share
	@python3 scripts/vt_share.py --cap $(VT_SLVT_CAP) $(addprefix --lef ,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)) \
	    $(addprefix --block ,$(PARTITIONS)) \
	    $(foreach level,$(LEVELS),$(level)=$(call vt_netlist_$(VERIFY_STAGE),$(level))) \
	    > $(VERIFY_DIR)/vt_share/$(VERIFY_STAGE).txt 2>&1; \
	    status=$$?; cat $(VERIFY_DIR)/vt_share/$(VERIFY_STAGE).txt; exit $$status

# FLAT TIMING
# The top's netlist with each partition's netlist under its instances. Routed
# levels are timed with the parasitics of their sign-off runs, earlier stages
# with none (FLAT_PARASITICS=no). In FLAT_SPEF, % stands for the level.
FLAT_PARASITICS ?= $(if $(filter final,$(VERIFY_STAGE)),yes,no)
FLAT_SPEF ?= $(SIGNOFF_DIR)/%/parasitics/{corner}.spef
FLAT_OUT = $(VERIFY_DIR)/flat_timing/$(VERIFY_STAGE)$(if $(filter yes,$(FLAT_PARASITICS)),_parasitics)
FLAT_SDC ?= constraints/$(VERIFY_TOP).sdc
FLAT_ALLOWED ?= constraints/flat_unconstrained.txt

flat-timing: $(VERIFY_NETLIST_INPUTS)
	@mkdir -p $(FLAT_OUT)
	@env FLAT_SESSION='$(VERIFY_FLAT_SESSION)' FLAT_LIBS_SS='$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)' \
	    FLAT_LIBS_FF='$(KIT_LIBS_FF) $(KIT_MACRO_LIBS)' \
	    python3 scripts/flat_timing.py --top $(VERIFY_TOP) --sdc $(FLAT_SDC) --allowed $(FLAT_ALLOWED) \
	    $(foreach level,$(LEVELS),--netlist $(level)=$(call verify_netlist,$(level))) \
	    $(if $(filter yes,$(FLAT_PARASITICS)),$(foreach level,$(LEVELS),--spef $(level)=$(subst %,$(level),$(FLAT_SPEF)))) \
	    --stage $(VERIFY_STAGE) --out $(FLAT_OUT) --jobs $(THREADS) > $(FLAT_OUT)/summary.txt 2>&1; \
	    status=$$?; cat $(FLAT_OUT)/summary.txt; exit $$status

# MBIST SIMULATION
# The main bench's MBIST runs on the top's netlist with the partitions'
# netlists, and a fault run for each entry of MBIST_FAULTS (NAME:BIT:VALUE).
# Every MBIST_RESULT read must name exactly the macros that the map in
# MBIST_MAP gives for the fault. The faults below take a mirrored tile, the
# seed's 256-word queue, bit 0 of the result, and with "bank1" nine macros of
# both partitions at once. MBIST_PLUSARGS adds plusargs to every run. MBIST_DESIGN
# names the design description whose bench runs, and MBIST_RUNS adds MBIST runs
# that its list lacks. The sign-off's list holds twelve runs at most, and gives the
# place of the whole MBIST run to input_late, so the MBIST run is added here.
MBIST_PLUSARGS ?=
MBIST_DESIGN ?= design.json
MBIST_RUNS ?= +test=mbist
MBIST_MAP ?= doc/mbist_map.rst
MBIST_FAULTS ?= u_tile2.u_product_bank:17:0 u_seed.u_anchor_queue:63:1 u_tile0.u_gram_bank0:0:1 bank1:40:0

mbist-netlist-sim: $(VERIFY_CELL_MODELS) $(VERIFY_NETLIST_INPUTS) $(MBIST_MAP)
	@SIMULATE="$(VERIFY_SIMULATE)" python3 scripts/mbist_netlist_sim.py --design $(MBIST_DESIGN) --label $(VERIFY_STAGE) \
	    --out $(VERIFY_DIR)/mbist_sim --extra '$(MBIST_PLUSARGS)' --map $(MBIST_MAP) \
	    $(addprefix --fault ,$(MBIST_FAULTS)) $(addprefix --run ,$(MBIST_RUNS)) \
	    $(VERIFY_CELL_MODELS) $(VERIFY_MACRO_MODELS) $(call verify_level_netlists,$(VERIFY_TOP))

# MBIST CLOCK WATCH
# The main bench's MBIST run (a whole run, one aborted by a core reset, a whole run) in a
# probe that watches every macro clock pin: while every partition's bist_enable is 1,
# each pin must rise once in every core cycle. On the top's RTL and on its netlists at
# VERIFY_STAGE with the partitions' netlists.
MBIST_WATCH_DIR = $(VERIFY_DIR)/mbist_clock_watch

.PHONY: mbist-clock-watch-rtl mbist-clock-watch-netlist
mbist-clock-watch: mbist-clock-watch-rtl mbist-clock-watch-netlist

mbist-clock-watch-rtl:
	@SIMULATE="$(VERIFY_SIMULATE)" python3 scripts/mbist_clock_watch.py --design design.json --label rtl \
	    --out $(MBIST_WATCH_DIR) $(RTL_$(VERIFY_TOP)) $(VERIFY_RTL_CELL_MODELS) $(VERIFY_MACRO_MODELS)

mbist-clock-watch-netlist: $(VERIFY_CELL_MODELS) $(VERIFY_NETLIST_INPUTS)
	@SIMULATE="$(VERIFY_SIMULATE)" python3 scripts/mbist_clock_watch.py --design design.json --label $(VERIFY_STAGE) \
	    --out $(MBIST_WATCH_DIR) $(VERIFY_CELL_MODELS) $(VERIFY_MACRO_MODELS) $(call verify_level_netlists,$(VERIFY_TOP))

# FLAT TIMING AT THE PRESENT CLOCK
# The same netlists and parasitics timed with the core period of the chip's present
# clock, 904.2 ps (1.10592 GHz), in a copy of the top's constraints where the core
# period variable, and with it every bound that derives from it, takes the old value. This is the project's own check of
# what the speed grade gives at that clock, not a sign-off.
FLAT_PRESENT_PERIOD := 904.2
FLAT_PRESENT_BOUNDS := 1
FLAT_PRESENT_DIR = $(VERIFY_DIR)/flat_timing_present

.PHONY: flat-timing-present
flat-timing-present:
	@mkdir -p $(FLAT_PRESENT_DIR)
	@sed 's/\b813\.8\b/$(FLAT_PRESENT_PERIOD)/g' $(FLAT_SDC) > $(FLAT_PRESENT_DIR)/$(VERIFY_TOP).sdc
	@count=$$(grep -c '\b$(FLAT_PRESENT_PERIOD)\b' $(FLAT_PRESENT_DIR)/$(VERIFY_TOP).sdc); \
	    test "$$count" -eq $(FLAT_PRESENT_BOUNDS) || \
	    { echo "flat-timing-present: $$count lines of $(FLAT_SDC) name the core period, $(FLAT_PRESENT_BOUNDS) expected"; exit 1; }
	@$(MAKE) --no-print-directory flat-timing FLAT_SDC=$(FLAT_PRESENT_DIR)/$(VERIFY_TOP).sdc \
	    FLAT_OUT=$(FLAT_PRESENT_DIR)/$(VERIFY_STAGE)

# FAILING ENDPOINTS BY CLASS
# Flat timing with every failing setup endpoint written out, then counted by class in
# func and mbist. Negative slack fails flat-timing, which is expected here, so only a
# session that wrote no endpoint list fails this target.
ENDPOINT_CLASSES_DIR = $(VERIFY_DIR)/endpoint_classes/$(VERIFY_STAGE)

.PHONY: endpoint-classes
endpoint-classes:
	@$(MAKE) --no-print-directory flat-timing FLAT_EXTRA_REPORT=$(CURDIR)/scripts/failing_endpoints.tcl \
	    FLAT_OUT=$(ENDPOINT_CLASSES_DIR) > /dev/null 2>&1 || true
	@status=0; for mode in func mbist; do \
	    echo "$$mode, SS, $(FLAT_SDC)"; \
	    python3 scripts/endpoint_classes.py $(ENDPOINT_CLASSES_DIR)/$${mode}_SS/failing_setup.tsv || status=1; \
	done > $(ENDPOINT_CLASSES_DIR)/classes.txt 2>&1; cat $(ENDPOINT_CLASSES_DIR)/classes.txt; exit $$status

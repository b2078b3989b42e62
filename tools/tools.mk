# TOOL COMMANDS
THREADS := 3

SYNTH := gatesyn
PNR := laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM := poppy sim
EQUIV := eqcheck

TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; poppy --version; eqcheck --version)

# KIT
# The installed flow's folder, where the environment does not name it.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR := $(KIT_DIR)/lef

KIT_TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,L R SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

KIT_VTS := LVT RVT SLVT
kit_libs = $(foreach vt,$(KIT_VTS), \
    $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

KIT_LIBS_SS := $(call kit_libs,SS)
KIT_LIBS_TT := $(call kit_libs,TT)
KIT_LIBS_FF := $(call kit_libs,FF)

# The fakeram views exist at the typical corner only, so every corner reads the same file.
KIT_MACROS := fakeram7_128x64 fakeram_256x64
KIT_MACRO_LEFS := $(foreach macro,$(KIT_MACROS),$(KIT_LEF_DIR)/$(macro).lef)
KIT_MACRO_LIBS := $(foreach macro,$(KIT_MACROS),$(KIT_LIB_DIR)/$(macro).lib)

KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# SYNTHESIS
# Flops are limited to the DFFHQN sizes, which have an SDFH twin for the scan
# swap. DFFASRHQNx1 stays free for the reset synchronizers, which are not scanned.
SYNTH_DONT_USE := $(KIT_DONT_USE) DFFHQx4* DFFLQ* DHLx* DLLx*
SYNTH_SLVT_CAP := 0.25
SYNTH_LEAK_PRICE := 0.04
SYNTH_KEEP :=
SYNTH_PARAMETERS ?=

SYNTH_SCRIPTS := tools/tools.mk tools/synthesize.tcl tools/check_synthesis.sh
SYNTH_SETTINGS = $(SYNTH_DONT_USE) cap=$(SYNTH_SLVT_CAP) leak=$(SYNTH_LEAK_PRICE) keep=$(SYNTH_KEEP) \
    parameters=$(SYNTH_PARAMETERS) $(notdir $(KIT_LIBS_SS) $(KIT_MACRO_LIBS))

# run_synthesis LEVEL,FOLDER,RTL_FILES,BLACK_BOXES,SDC,EXTRA_LIBS
define run_synthesis
	@echo "synthesis of $(1) into $(2)"
	@mkdir -p $(2)
	@env SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_BOXES='$(4)' SYNTH_SDC='$(5)' \
	    SYNTH_LIBS='$(KIT_LIBS_SS) $(6) $(KIT_MACRO_LIBS)' \
	    SYNTH_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)' \
	    SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SLVT_CAP='$(SYNTH_SLVT_CAP)' \
	    SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' SYNTH_KEEP='$(SYNTH_KEEP)' \
	    SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' SYNTH_THREADS='$(THREADS)' EDA_NO_STAMP=1 \
	    $(SYNTH) --run-record $(2)/synth.run.json tools/synthesize.tcl > $(2)/synth.log 2>&1 \
	    || { tail -n 30 $(2)/synth.log; exit 1; }
	@tools/check_synthesis.sh $(2)
	@cat $(2)/synth_counts.txt
endef

# LAYOUT
# run_layout SCRIPT,LOG,ENVIRONMENT
define run_layout
	@echo "$(1) into $(2)"
	@env $(3) $(PNR) -log $(2) $(1) > /dev/null 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# run_placement_checks LEVEL,DATABASE,SDC,FOLDER
define run_placement_checks
	@echo "placement checks of $(2)"
	@env CHECK_PNR='$(PNR)' CHECK_LIBS='$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)' \
	    tools/check_placement.sh $(1) $(2) $(3) $(4)
endef

# EQUIVALENCE
EQUIV_SCRIPTS := tools/tools.mk tools/equivalence.sh tools/equivalence.yaml tools/remove_ports.py tools/export_netlist.tcl

# run_equivalence LEVEL,DATABASE,STAGES_FOLDER,RTL_FILES,WORK_FOLDER
define run_equivalence
	@echo "equivalence of $(2) against the RTL of $(1)"
	@mkdir -p $(5)
	@env EXPORT_DB='$(2)' EXPORT_NETLIST='$(5)/netlist.v' \
	    $(PNR) -log $(5)/export.log tools/export_netlist.tcl > /dev/null 2>&1 \
	    || { tail -n 20 $(5)/export.log; exit 1; }
	@env EQUIV_TOP='$(1)' EQUIV_NETLIST='$(5)/netlist.v' EQUIV_STAGES='$(3)' EQUIV_RTL='$(4)' EQUIV_WORK='$(5)' \
	    EQUIV_LIBS='$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)' EQUIV_THREADS='$(THREADS)' \
	    EQUIV_REFERENCE='$(SYNTH) ref' EQUIV_CHECK='$(EQUIV)' tools/equivalence.sh
endef

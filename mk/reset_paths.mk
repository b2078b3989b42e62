# RESET PATHS
# The top's synthesized netlist read in each sign-off mode. With test_mode at 0 the reset
# ports may reach only the clears of the reset synchronizers, and no register may be
# clocked through the unselected input of a test clock mux.
RESET_PATHS_NETLIST ?= $(BUILD_DIR)/inverse_engine/synth.v

.PHONY: reset-paths
reset-paths:
	@test -f $(RESET_PATHS_NETLIST) || { echo "$(RESET_PATHS_NETLIST) is missing (make synth-inverse_engine)"; exit 1; }
	@env PATHS_LIBS='$(KIT_LIBS_SS) $(KIT_MACRO_LIBS)' \
	    tools/reset_paths.sh $(BUILD_DIR)/reset_paths $(RESET_PATHS_NETLIST) constraints/inverse_engine.sdc

# SIGN-OFF SCRIPTS
# The scripts in scripts/ run the simulator and the timer through these two
# wrappers, which hold the tools' own options and know their messages.
VERIFY_SIMULATE := env SIM='$(SIM)' tools/verify_simulate.sh
VERIFY_FLAT_SESSION := tools/verify_flat_session.sh

# export_placed_netlist DATABASE,NETLIST
define export_placed_netlist
	@mkdir -p $(dir $(2))
	@env EXPORT_DB='$(1)' EXPORT_NETLIST='$(2)' $(PNR) -log $(basename $(2)).log tools/verify_export.tcl > /dev/null 2>&1 \
	    || { tail -n 20 $(basename $(2)).log; exit 1; }
	@test -s $(2) || { echo "no netlist written from $(1)"; exit 1; }
endef

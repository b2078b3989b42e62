# SYNCHRONIZER MTBF
# The first-stage cells of the synchronizers into core_clk, characterized for metastability
# at transistor level, and the resolution time that the routed layout leaves each of them:
# the setup slack from its first stage to its second in flat timing of the final netlists
# at SS, at the core period of the constraints and at the present 904.2 ps.
#
# Each crossing is NAME:PIN:RATE, with the first stage's asynchronous input and a bound on
# its transitions per second. The start toggle flips once a run, and no run with its
# handshake is shorter than an MBIST run of about 2,600 core cycles (2.1 us), so 1 MHz
# bounds it. A reset must last 40 ns, which bounds its releases at 25 MHz.
SYNC_MTBF_DIR ?= $(BUILD_DIR)/sync_mtbf
SYNC_MTBF_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/asap7
SYNC_MTBF_WINDOW ?= -150 100
SYNC_MTBF_CROSSINGS := \
    u_registers.u_start_sync:D:1e6 \
    u_clock_reset.u_core_reset_sync:RESETN:25e6 \
    u_clock_reset.u_west_gate_sync:RESETN:25e6 \
    u_clock_reset.u_east_gate_sync:RESETN:25e6

# Negative slack elsewhere fails flat timing, so only a session that wrote no
# synchronizer list fails this target.
.PHONY: sync-mtbf
sync-mtbf:
	@mkdir -p $(SYNC_MTBF_DIR)
	@rm -f $(SYNC_MTBF_DIR)/timing/func_SS/sync_paths.txt $(SYNC_MTBF_DIR)/flat_timing_present/final/func_SS/sync_paths.txt
	@$(MAKE) --no-print-directory flat-timing VERIFY_STAGE=final FLAT_EXTRA_REPORT=$(CURDIR)/scripts/sync_paths.tcl \
	    FLAT_OUT=$(SYNC_MTBF_DIR)/timing > $(SYNC_MTBF_DIR)/timing.log 2>&1 || true
	@$(MAKE) --no-print-directory flat-timing-present VERIFY_STAGE=final VERIFY_DIR=$(SYNC_MTBF_DIR) \
	    FLAT_EXTRA_REPORT=$(CURDIR)/scripts/sync_paths.tcl > $(SYNC_MTBF_DIR)/timing_present.log 2>&1 || true
	@python3 scripts/sync_mtbf.py --kit $(SYNC_MTBF_KIT) --out $(SYNC_MTBF_DIR) --jobs $(THREADS) \
	    --window $(SYNC_MTBF_WINDOW) $(addprefix --crossing ,$(SYNC_MTBF_CROSSINGS)) \
	    --timing $(SYNC_MTBF_DIR)/timing/func_SS/sync_paths.txt \
	    --timing $(SYNC_MTBF_DIR)/flat_timing_present/final/func_SS/sync_paths.txt

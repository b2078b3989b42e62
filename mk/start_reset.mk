# START WRITE AT A CORE RESET
# The directed bench of a CONTROL start write that a core reset meets near the end of its
# access phase, on the top's RTL. Its fault run takes the register block of release 1.5,
# in which apb_pready falls between apb_clk edges, so a start that the master has already
# completed is lost. That run must fail on the STATUS read after an MBIST start taken
# 2.2 ns and a core reset 1.7 ns before the edge.
START_RESET_DIR = $(BUILD_DIR)/start_reset
START_RESET_BENCH := tb/start_reset_tb.sv
START_RESET_FAULT := tb/faults/start_lost.patch
START_RESET_PLUSARGS ?=
START_RESET_CAUGHT := ^BENCH FAIL [0-9.]+ ns: MBIST start sampled 2\.20 ns and core reset 1\.70 ns before the edge: STATUS after a completed start: 0x008 reads 0x00000000

.PHONY: start-reset-bench start-reset-bench-fault

# start_reset_run FOLDER,RTL_FILES: the recipe line that runs the bench into FOLDER and
# sets status to the simulator's exit code.
start_reset_run = mkdir -p $(1) \
    && printf '%s\n' $(2) $(EVIDENCE_MODELS) $(START_RESET_BENCH) > $(1)/files.f \
    && rm -f $(1)/run.txt \
    && $(EVIDENCE_SIMULATE) $(1)/files.f start_reset_tb $(1)/run.log $(1)/run.txt $(START_RESET_PLUSARGS); \
    status=$$?; test -f $(1)/run.txt || { echo "no transcript written ($(1)/run.log)"; exit 1; }

start-reset-bench:
	@rm -rf $(START_RESET_DIR)/rtl
	@$(call start_reset_run,$(START_RESET_DIR)/rtl,$(RTL_inverse_engine)); \
	    grep -E '^(CHECK|BENCH|fatal|assertion)|start writes completed|apb_pready checked' $(START_RESET_DIR)/rtl/run.txt; \
	    test $$status -eq 0 && test "$$(tail -n 1 $(START_RESET_DIR)/rtl/run.txt)" = "BENCH PASS" \
	    && ! grep -q -E '^(BENCH FAIL|fatal|assertion failed)' $(START_RESET_DIR)/rtl/run.txt \
	    || { tail -n 20 $(START_RESET_DIR)/rtl/run.txt; echo "start reset bench: FAIL (exit $$status)"; exit 1; }
	@echo "start reset bench: pass"

start-reset-bench-fault:
	@rm -rf $(START_RESET_DIR)/start_lost
	@mkdir -p $(START_RESET_DIR)/start_lost
	@cp -r rtl $(START_RESET_DIR)/start_lost/
	@patch -s -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(START_RESET_DIR)/start_lost -i $(CURDIR)/$(START_RESET_FAULT) \
	    || { echo "start reset bench fault: $(START_RESET_FAULT) does not apply"; exit 1; }
	@$(call start_reset_run,$(START_RESET_DIR)/start_lost,$(addprefix $(START_RESET_DIR)/start_lost/,$(RTL_inverse_engine))); \
	    grep -E '^(CHECK|BENCH FAIL [0-9]+ errors)' $(START_RESET_DIR)/start_lost/run.txt; \
	    grep -E '$(START_RESET_CAUGHT)' $(START_RESET_DIR)/start_lost/run.txt; \
	    test $$status -ne 0 && grep -q -E '^BENCH FAIL [0-9]+ errors$$' $(START_RESET_DIR)/start_lost/run.txt \
	    && grep -q -E '$(START_RESET_CAUGHT)' $(START_RESET_DIR)/start_lost/run.txt \
	    || { tail -n 20 $(START_RESET_DIR)/start_lost/run.txt; echo "start reset bench fault: NOT CAUGHT AS EXPECTED (exit $$status)"; exit 1; }
	@echo "start reset bench fault: caught"

# RELEASE 1.2 ECO VERIFICATION
# The function checks of the sign-off on the patched top, and mutants of the lines that
# the ECO adds. Each mutant is planted in a copy of the patched sources and must fail a
# run of the ECO's design description, unless the script lists it with its reason. The
# fault takes STATUS[12] out of the bench's comparison at DONE, which must leave
# unlisted survivors.
ECO_FUNCTION_DIR = $(ECO_DIR)/signoff-function
ECO_VERIFY_DIR = $(ECO_DIR)/verify
ECO_MUTANTS = SIMULATE="$(EVIDENCE_SIMULATE)" python3 scripts/eco_mutants.py --source $(ECO_SRC) \
    --design designs/inverse_engine_eco.json --jobs $(THREADS)
ECO_MUTANT_FAULT := eco/faults/input_late_unchecked.patch

.PHONY: eco-function eco-mutants eco-mutants-fault

eco-function: eco-src
	signoff run signoff/inverse_engine_eco.toml -j $(THREADS) --only design,bench --out $(ECO_FUNCTION_DIR)

eco-mutants: eco-src
	@$(ECO_MUTANTS) --out $(ECO_VERIFY_DIR)/mutants

eco-mutants-fault: eco-src
	@mkdir -p $(ECO_VERIFY_DIR)
	@$(ECO_MUTANTS) --out $(ECO_VERIFY_DIR)/mutants_fault --fault $(ECO_MUTANT_FAULT) \
	    > $(ECO_VERIFY_DIR)/mutants_fault.txt 2>&1; \
	    status=$$?; cat $(ECO_VERIFY_DIR)/mutants_fault.txt; \
	    test $$status -ne 0 && grep -q '^ *set_value survives every run$$' $(ECO_VERIFY_DIR)/mutants_fault.txt
	@echo "eco mutants fault: caught"

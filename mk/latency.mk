# LATENCY
# Slot start to the last east-port word, from the top's own latency check, for one
# and two steps. It fails above the specification's 1,250 cycles or when the
# latency is not the same for every inverse.
.PHONY: latency
latency:
	python3 scripts/latency.py --work $(BUILD_DIR)/latency

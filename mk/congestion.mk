# CONGESTION MAP
# Global route of the route stage's input with the flow's layers and held-back tracks,
# drawn as a routing congestion heat map.
CONGESTION_REDUCTION_inverse_engine := 2

.PHONY: congestion-picture-inverse_engine
congestion-picture-inverse_engine: $(BUILD_DIR)/inverse_engine/7_cts.odb
	@env $(call def_environment,inverse_engine) CONGESTION_DEF=$(BUILD_DIR)/inverse_engine/7_cts.def \
	    CONGESTION_PNG=$(BUILD_DIR)/inverse_engine/congestion_full.png \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/congestion_picture.tcl \
	    > $(BUILD_DIR)/inverse_engine/congestion.log 2>&1 || { tail -n 20 $(BUILD_DIR)/inverse_engine/congestion.log; exit 1; }
	python3 scripts/shrink_png.py $(BUILD_DIR)/inverse_engine/congestion_full.png runs/inverse_engine-congestion.png \
	    $(CONGESTION_REDUCTION_inverse_engine)

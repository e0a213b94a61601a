# Density of the final layout, for the chip's fill

KLAYOUT_PYTHON ?= $(PYTHON_EXE)
GDS ?= build/tsp/final.gds
DENSITY_DIR ?= build/density

.PHONY: density density-rules

# Measure the layout, then a bad one that must fail on its Metal3 window
density:
	@mkdir -p $(DENSITY_DIR)
	$(KLAYOUT_PYTHON) scripts/density.py --gds $(GDS) --folder $(DENSITY_DIR)
	$(KLAYOUT_PYTHON) tests/checks/density_over_max.py $(DENSITY_DIR)/over_max.gds
	@echo "selftest: density_over_max"
	@if $(KLAYOUT_PYTHON) scripts/density.py --gds $(DENSITY_DIR)/over_max.gds --folder $(DENSITY_DIR)/over_max \
	  > $(DENSITY_DIR)/over_max.log 2>&1; then \
	  cat $(DENSITY_DIR)/over_max.log; echo "selftest: density passed on its bad input"; exit 1; fi
	@grep -E '^density: Metal3 window .* above its maximum' $(DENSITY_DIR)/over_max.log || \
	  (tail -20 $(DENSITY_DIR)/over_max.log; echo "selftest: density failed, but not on its planted fault"; exit 1)
	@echo "selftest: density failed on its bad input"

# The kit's density rules with its main DRC rules, through sign-off, on the
# layout of BUILD. The block carries no fill, so the minimum densities fail
# and the run's verdict is FAIL until the chip's fill is added.
density-rules:
	signoff run signoff/tsp_density.toml -D build=$(BUILD) --only drc -j 4 --out build/signoff/density

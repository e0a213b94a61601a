# Scan chain order by clock branch

SCAN_ORDER_NETLIST ?= $(BUILD)/4_global.v
SCAN_ORDER_CHAINS ?= $(shell sed -n 's/^set ::env(SCAN_CHAINS) *//p' flow/config.tcl)
SCAN_ORDER_CHECK = $(PYTHON) $(CHECKS)/scan_order.py --chains $(SCAN_ORDER_CHAINS)

.PHONY: check-scan-order

# The chains as stitched, then a copy whose chains alternate between clock
# branches, which must fail on the bound and on nothing else
check-scan-order: SELFTEST_DIR := $(CHECKS_DIR)/scan_order_bad
check-scan-order:
	$(SCAN_ORDER_CHECK) $(SCAN_ORDER_NETLIST)
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	$(PYTHON) tests/checks/scan_order_bad.py --chains $(SCAN_ORDER_CHAINS) $(SCAN_ORDER_NETLIST) \
	  $(SELFTEST_DIR)/scan_order_interleaved.v
	$(call must_fail,scan_order_interleaved,$(SCAN_ORDER_CHECK) $(SELFTEST_DIR)/scan_order_interleaved.v,^scan order: FAIL [0-9]+ links between clock gate branches are over the bound)
	@! grep -E "^scan order: FAIL" $(SELFTEST_DIR)/scan_order_interleaved.log | grep -v "over the bound" || \
	  (echo "selftest: scan_order_interleaved also failed on another fault"; exit 1)
	@echo "selftest: the interleaved chains failed on the branch bound alone"

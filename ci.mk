# ----------------------------------------------------------------------------
# ci.mk    Checks run on every landing
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/lif.toml
CI_DIR         := build/ci

.PHONY: ci ci-rules ci-function ci-layout ci-early vt-share scan-shift scan-shift-selftest

ci: ci-rules ci-function ci-layout ci-early
	@echo "ci: every check passed"

# ============================================================================
# Project rules
# ============================================================================

# Each rule checker must also refuse its bad case
ci-rules:
	$(PYTHON) tests/hash_masks.py --place --stash 48 rtl/lif_pkg.sv
	@if $(PYTHON) tests/hash_masks.py tests/cases/hash_masks_bad.sv > /dev/null; then \
	  echo "hash mask check accepted its bad case"; exit 1; fi
	@if $(PYTHON) scripts/vt_share.py tests/cases/vt_share_bad.v > /dev/null; then \
	  echo "vt share check accepted its bad case"; exit 1; fi
	@mkdir -p $(CI_DIR)
	@if $(PYTHON) scripts/ir_map.py tests/cases/ir_voltage_bad.csv --supply 0.70 --limit 2.4 \
	     --image $(CI_DIR)/ir_bad.png > /dev/null; then \
	  echo "IR map accepted its bad case"; exit 1; fi
	@echo "rule checkers refuse their bad cases"

# ============================================================================
# Function
# ============================================================================

# Coverage joins the bench and mutants from RTL freeze on
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function
	bash tools/xcheck.sh

# ============================================================================
# Layout through placement
# ============================================================================

# Scan shift through every chain of the placed netlist; the self-test gives
# one chain a wrong length and must see the shift fail
SCAN_NETLIST ?= $(FLOW_DIR)/3_place.v
SCAN_REPORT  ?= $(FLOW_DIR)/reports/3_scan_chains.rpt

scan-shift: $(SCAN_NETLIST)
	bash tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT) build/scan

scan-shift-selftest: $(SCAN_NETLIST)
	@mkdir -p build/scan_selftest
	@awk 'NR == 2 { $$3 = $$3 + 1 } { print }' OFS='\t' $(SCAN_REPORT) > build/scan_selftest/chains.rpt
	@if bash tools/scan_shift.sh $(SCAN_NETLIST) build/scan_selftest/chains.rpt build/scan_selftest > /dev/null; then \
	  echo "scan shift accepted a wrong chain length"; exit 1; fi
	@echo "scan shift refuses a wrong chain length"

vt-share: $(FLOW_DIR)/3_place.def
	$(PYTHON) scripts/vt_share.py $(FLOW_DIR)/3_place.def

ci-layout: place eq check-floorplan check-floorplan-selftest vt-share scan-shift scan-shift-selftest

ci-early: $(FLOW_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out $(CI_DIR)/early

# ============================================================================
# Full sign-off, outside CI
# ============================================================================

# Rebuilds from the RTL to the GDS and hand-off views, runs the project's
# own checks on the routed design and then the whole sign-off command
.PHONY: signoff signoff-scripts
signoff-scripts: gds handoff
	$(MAKE) clock-report
	bash tools/scan_shift.sh $(FLOW_DIR)/8_eco.v $(FLOW_DIR)/reports/3_scan_chains.rpt build/scan_routed
	bash tools/xcheck.sh $(FLOW_DIR)/8_eco.v
	$(PYTHON) scripts/vt_share.py $(FLOW_DIR)/8_eco.def
	$(MAKE) check-floorplan

signoff: signoff-scripts
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/lif


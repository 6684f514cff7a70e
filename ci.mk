# ----------------------------------------------------------------------------
# ci.mk    Checks run on every landing
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/lif.toml
CI_DIR         := build/ci

.PHONY: ci ci-rules ci-function ci-layout ci-early vt-share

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
	@echo "rule checkers refuse their bad cases"

# ============================================================================
# Function
# ============================================================================

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(CI_DIR)/function
	bash tools/xcheck.sh

# ============================================================================
# Layout through placement
# ============================================================================

vt-share: $(FLOW_DIR)/3_place.def
	$(PYTHON) scripts/vt_share.py $(FLOW_DIR)/3_place.def

ci-layout: place eq check-floorplan check-floorplan-selftest vt-share

ci-early: $(FLOW_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out $(CI_DIR)/early

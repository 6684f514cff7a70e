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
	@if $(PYTHON) scripts/hold_budget.py tests/cases/hold_budget_bad.def --limit 1 > /dev/null; then \
	  echo "hold budget check accepted its bad case"; exit 1; fi
	@mkdir -p $(CI_DIR)
	@if $(PYTHON) scripts/ir_map.py tests/cases/ir_voltage_bad.csv --supply 0.70 --limit 2.4 \
	     --image $(CI_DIR)/ir_bad.png > /dev/null; then \
	  echo "IR map accepted its bad case"; exit 1; fi
	@$(MAKE) --no-print-directory mask-list-selftest
	@echo "rule checkers refuse their bad cases"

# ============================================================================
# Function
# ============================================================================

# Coverage joins the bench and mutants from RTL freeze on. The patched RTL
# and bench of the latest release run the same way on their copies, side
# by side with 1.1's, each with its own log; those of 1.2 run in make
# signoff, which keeps CI within its time.
ci-function: metal-sources
	@mkdir -p $(CI_DIR)
	@signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function \
	  > $(CI_DIR)/function.log 2>&1 & first=$$!; \
	signoff run $(SIGNOFF_METAL) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_metal \
	  > $(CI_DIR)/function_metal.log 2>&1 & second=$$!; \
	wait $$first; status_first=$$?; wait $$second; status_second=$$?; \
	cat $(CI_DIR)/function.log $(CI_DIR)/function_metal.log; \
	test $$status_first -eq 0 && test $$status_second -eq 0
	bash tools/xcheck.sh
	bash tools/virus_writes.sh $(THREADS) $(CI_DIR)/virus
	bash tools/virus_writes.sh $(THREADS) $(CI_DIR)/virus_metal $(METAL_DIR)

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

# Rebuilds 1.1 from the RTL to the GDS and hand-off views, checks that the
# start is the released layout, and signs it off with 1.1's configuration.
# Then applies the ECO of release 1.2 and signs the ECO layout off with
# its own configuration, and the metal-only ECO of release 1.3 on the 1.2
# layout with its own. Each step runs even when an earlier one failed,
# unless it needs what failed; one summary closes the run, and any failure
# fails it. A recorded run is make signoff SIGNOFF_FLAGS=--record.
SIGNOFF_OUT       := build/signoff/lif
SIGNOFF_ECO_OUT   := build/signoff/lif_eco
SIGNOFF_METAL_OUT := build/signoff/lif_13
SIGNOFF_LOGS      := build/signoff/steps
SIGNOFF_SUMMARY   := build/signoff/summary.txt
SIGNOFF_ECO       := signoff/lif_eco.toml
SIGNOFF_METAL     := signoff/lif_13.toml
IR_SUPPLY         := 0.70
IR_LIMIT          := 2.4
SIGNOFF_FLAGS   ?=

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS) doc/images
	@: > $(SIGNOFF_SUMMARY); failed=0; \
	step() { \
	  name=$$1; shift; \
	  if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-20s %s  %s\n' "$$name" "$$result" "$(SIGNOFF_LOGS)/$$name.log" | tee -a $(SIGNOFF_SUMMARY); \
	}; \
	verdict() { \
	  if ! grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/$$1.log; then \
	    failed=1; printf '%-20s verdict is not SIGNOFF PASS\n' "$$1" | tee -a $(SIGNOFF_SUMMARY); fi; \
	}; \
	step layout $(MAKE) gds handoff; \
	if [ $$failed -eq 0 ]; then \
	  step start-check $(MAKE) eco-start-check; \
	  step clock-report $(MAKE) clock-report; \
	  step scan-shift bash tools/scan_shift.sh $(FLOW_DIR)/8_eco.v $(FLOW_DIR)/reports/3_scan_chains.rpt build/scan_routed; \
	  step xcheck bash tools/xcheck.sh $(FLOW_DIR)/8_eco.v; \
	  step vt-share $(PYTHON) scripts/vt_share.py $(FLOW_DIR)/8_eco.def; \
	  step floorplan $(MAKE) check-floorplan; \
	  step virus-writes bash tools/virus_writes.sh $(THREADS) build/signoff/virus; \
	  step signoff signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); \
	  verdict signoff; \
	  step ir-map-vdd $(PYTHON) scripts/ir_map.py $(SIGNOFF_OUT)/ir/VDD.voltage.csv \
	    --supply $(IR_SUPPLY) --limit $(IR_LIMIT) --image build/signoff/ir_vdd.png; \
	  step ir-map-vss $(PYTHON) scripts/ir_map.py $(SIGNOFF_OUT)/ir/VSS.voltage.csv --ground \
	    --supply $(IR_SUPPLY) --limit $(IR_LIMIT) --image build/signoff/ir_vss.png; \
	  step eco-layout $(MAKE) eco-sources eco-synth eco-gds eco-handoff; \
	fi; \
	if grep -q '^eco-layout  *PASS' $(SIGNOFF_SUMMARY); then \
	  step eco-equivalence $(MAKE) eco-eq; \
	  step eco-clock-report $(MAKE) eco-clock-report; \
	  step eco-scan-shift $(MAKE) eco-scan-shift; \
	  step eco-xcheck bash tools/xcheck.sh $(ECO_NETLIST); \
	  step eco-vt-share $(PYTHON) scripts/vt_share.py $(ECO_DEF); \
	  step eco-hold-budget $(MAKE) eco-hold-budget; \
	  step eco-virus-writes bash tools/virus_writes.sh $(THREADS) build/signoff/virus_eco $(ECO_DIR); \
	  step eco-signoff signoff run $(SIGNOFF_ECO) --out $(SIGNOFF_ECO_OUT) $(SIGNOFF_FLAGS); \
	  verdict eco-signoff; \
	  step eco-ir-map-vdd $(PYTHON) scripts/ir_map.py $(SIGNOFF_ECO_OUT)/ir/VDD.voltage.csv \
	    --supply $(IR_SUPPLY) --limit $(IR_LIMIT) --image build/signoff/ir_vdd_eco.png; \
	  step eco-ir-map-vss $(PYTHON) scripts/ir_map.py $(SIGNOFF_ECO_OUT)/ir/VSS.voltage.csv --ground \
	    --supply $(IR_SUPPLY) --limit $(IR_LIMIT) --image build/signoff/ir_vss_eco.png; \
	  step metal-layout $(MAKE) metal-start-check metal-sources metal-synth metal-gds metal-handoff; \
	fi; \
	if grep -q '^metal-layout  *PASS' $(SIGNOFF_SUMMARY); then \
	  step metal-equivalence $(MAKE) metal-eq; \
	  step metal-clock-report $(MAKE) metal-clock-report; \
	  step metal-scan-shift $(MAKE) metal-scan-shift; \
	  step metal-xcheck bash tools/xcheck.sh $(METAL_NETLIST); \
	  step metal-vt-share $(PYTHON) scripts/vt_share.py $(METAL_DEF); \
	  step metal-hold-budget $(MAKE) metal-hold-budget; \
	  step metal-mask-list $(MAKE) mask-list; \
	  step metal-virus-writes bash tools/virus_writes.sh $(THREADS) build/signoff/virus_metal $(METAL_DIR); \
	  step metal-signoff signoff run $(SIGNOFF_METAL) --out $(SIGNOFF_METAL_OUT) $(SIGNOFF_FLAGS); \
	  verdict metal-signoff; \
	  step metal-ir-map-vdd $(PYTHON) scripts/ir_map.py $(SIGNOFF_METAL_OUT)/ir/VDD.voltage.csv \
	    --supply $(IR_SUPPLY) --limit $(IR_LIMIT) --image build/signoff/ir_vdd_metal.png; \
	  step metal-ir-map-vss $(PYTHON) scripts/ir_map.py $(SIGNOFF_METAL_OUT)/ir/VSS.voltage.csv --ground \
	    --supply $(IR_SUPPLY) --limit $(IR_LIMIT) --image build/signoff/ir_vss_metal.png; \
	fi; \
	grep -h '^SIGNOFF' $(SIGNOFF_LOGS)/signoff.log 2>/dev/null | tail -1; \
	grep -h '^SIGNOFF' $(SIGNOFF_LOGS)/eco-signoff.log 2>/dev/null | tail -1; \
	grep -h '^SIGNOFF' $(SIGNOFF_LOGS)/metal-signoff.log 2>/dev/null | tail -1; \
	if [ $$failed -eq 0 ]; then echo "make signoff: every step passed"; \
	else echo "make signoff: a step failed, see $(SIGNOFF_SUMMARY)"; fi; \
	exit $$failed

# ----------------------------------------------------------------------------
# ci.mk    Checks run on every landing
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/lif.toml
SIGNOFF_Q      := signoff/lif_q.toml
SIGNOFF_D      := signoff/lif_d.toml
CI_DIR         := build/ci

# Configuration that judges this layout at its closing grade
LAYOUT_CONFIG  := $(if $(filter lif,$(LAYOUT)),$(SIGNOFF_CONFIG),signoff/lif_$(LAYOUT).toml)
LAYOUT_SUFFIX  := $(if $(filter lif,$(LAYOUT)),,_$(LAYOUT))
D_DEFINE       := LIF_DERIVATIVE_D=1

.PHONY: ci ci-rules ci-function ci-layout ci-layouts ci-early vt-share scan-shift scan-shift-selftest

ci: ci-rules ci-function ci-layouts
	@echo "ci: every check passed"

# ============================================================================
# Project rules
# ============================================================================

# Each rule checker must also refuse its bad case. D's selection runs
# without its random set under a commit, a listed miss (tb/pending) that
# make capacity-d runs in full.
ci-rules:
	$(PYTHON) tests/hash_masks.py --place --stash 48 rtl/lif_pkg.sv
	@if $(PYTHON) tests/hash_masks.py tests/cases/hash_masks_bad.sv > /dev/null; then \
	  echo "hash mask check accepted its bad case"; exit 1; fi
	$(PYTHON) tests/hash_masks.py --derivative d --place --stash 48 --skip "random + commit" rtl/lif_pkg.sv
	@if $(PYTHON) tests/hash_masks.py --derivative d tests/cases/hash_masks_d_bad.sv > /dev/null; then \
	  echo "D hash mask check accepted its bad case"; exit 1; fi
	@if $(PYTHON) scripts/vt_share.py tests/cases/vt_share_bad.v > /dev/null; then \
	  echo "vt share check accepted its bad case"; exit 1; fi
	@if $(PYTHON) scripts/hold_budget.py tests/cases/hold_budget_bad.def --limit 1 > /dev/null; then \
	  echo "hold budget check accepted its bad case"; exit 1; fi
	@mkdir -p $(CI_DIR)
	@if $(PYTHON) scripts/ir_map.py tests/cases/ir_voltage_bad.csv --supply 0.70 --limit 2.4 \
	     --image $(CI_DIR)/ir_bad.png > /dev/null; then \
	  echo "IR map accepted its bad case"; exit 1; fi
	@echo "rule checkers refuse their bad cases"

# D's whole placement selection, its random set under a commit included,
# which needs 70 stash entries of 48 (listed in tb/pending)
.PHONY: capacity-d
capacity-d:
	$(PYTHON) tests/hash_masks.py --derivative d --place --stash 48 rtl/lif_pkg.sv

# ============================================================================
# Function
# ============================================================================

# Coverage joins the bench and mutants from RTL freeze on. The fast grade's
# bench runs at its own period, and D's bench, coverage and mutants with
# its own design file, beside the base grade's checks, each with its own log.
SIGNOFF_FAST   := signoff/lif_fast.toml
BASE_PERIOD_NS := 1.0
FAST_PERIOD_NS := 0.833

ci-function:
	@mkdir -p $(CI_DIR)
	@signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function \
	  > $(CI_DIR)/function.log 2>&1 & first=$$!; \
	signoff run $(SIGNOFF_FAST) --only lock,design,bench --out $(CI_DIR)/function_fast \
	  > $(CI_DIR)/function_fast.log 2>&1 & second=$$!; \
	signoff run $(SIGNOFF_D) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_d \
	  > $(CI_DIR)/function_d.log 2>&1 & third=$$!; \
	wait $$first; status_first=$$?; wait $$second; status_second=$$?; wait $$third; status_third=$$?; \
	cat $(CI_DIR)/function.log $(CI_DIR)/function_fast.log $(CI_DIR)/function_d.log; \
	test $$status_first -eq 0 && test $$status_second -eq 0 && test $$status_third -eq 0
	bash tools/xcheck.sh --period $(FAST_PERIOD_NS)
	bash tools/xcheck.sh --period $(BASE_PERIOD_NS) --define $(D_DEFINE) --out build/xcheck_d
	bash tools/virus_writes.sh $(THREADS) $(CI_DIR)/virus $(BASE_PERIOD_NS)
	bash tools/virus_writes.sh $(THREADS) $(CI_DIR)/virus_fast $(FAST_PERIOD_NS)

# ============================================================================
# Layout through placement
# ============================================================================

# Scan shift through every chain of the placed netlist; the self-test gives
# one chain a wrong length and must see the shift fail
SCAN_NETLIST ?= $(FLOW_DIR)/3_place.v
SCAN_REPORT  ?= $(FLOW_DIR)/reports/3_scan_chains.rpt
SCAN_DIR     := build/scan$(LAYOUT_SUFFIX)

scan-shift: $(SCAN_NETLIST)
	bash tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_DIR)

scan-shift-selftest: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)_selftest
	@awk 'NR == 2 { $$3 = $$3 + 1 } { print }' OFS='\t' $(SCAN_REPORT) > $(SCAN_DIR)_selftest/chains.rpt
	@if bash tools/scan_shift.sh $(SCAN_NETLIST) $(SCAN_DIR)_selftest/chains.rpt $(SCAN_DIR)_selftest > /dev/null; then \
	  echo "scan shift accepted a wrong chain length"; exit 1; fi
	@echo "scan shift refuses a wrong chain length"

vt-share: $(FLOW_DIR)/3_place.def
	$(PYTHON) scripts/vt_share.py $(FLOW_DIR)/3_place.def

# One layout through placement: its equivalence proof in its own folder,
# its own floorplan, pin, scan and SLVT checks, and early sign-off
ci-layout: place eq check-floorplan check-floorplan-selftest vt-share scan-shift scan-shift-selftest ci-early
	$(MAKE) --no-print-directory pin-plan pin-plan-selftest PIN_DEF=$(FLOW_DIR)/3_place.def
	$(if $(filter-out lif,$(LAYOUT)),$(MAKE) --no-print-directory pin-plan-table)

ci-early: $(FLOW_DIR)/3_place.def
	signoff run $(LAYOUT_CONFIG) --early $(FLOW_DIR)/3_place.def --out $(CI_DIR)/early$(LAYOUT_SUFFIX)

# The three layouts side by side, once the netlist that 2.0 and Q read is
# built; D builds its own
ci-layouts: synth
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory ci-layout LAYOUT=lif > $(CI_DIR)/layout_lif.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory ci-layout LAYOUT=q > $(CI_DIR)/layout_q.log 2>&1 & second=$$!; \
	$(MAKE) --no-print-directory ci-layout LAYOUT=d > $(CI_DIR)/layout_d.log 2>&1 & third=$$!; \
	wait $$first; status_first=$$?; wait $$second; status_second=$$?; wait $$third; status_third=$$?; \
	cat $(CI_DIR)/layout_lif.log $(CI_DIR)/layout_q.log $(CI_DIR)/layout_d.log; \
	test $$status_first -eq 0 && test $$status_second -eq 0 && test $$status_third -eq 0

# ============================================================================
# Full sign-off, outside CI
# ============================================================================

# Builds the three layouts from the RTL to the GDS and hand-off views, runs
# the project's own checks on each and signs lif off at both grades and Q
# and D at their one grade, lif's base grade first. Each step runs even when an
# earlier one failed, unless it needs what failed; one summary closes the
# run, and any failure fails it. A recorded run is make signoff
# SIGNOFF_FLAGS=--record.
SIGNOFF_OUT      := build/signoff/lif
SIGNOFF_FAST_OUT := build/signoff/lif_fast
SIGNOFF_Q_OUT    := build/signoff/lif_q
SIGNOFF_D_OUT    := build/signoff/lif_d
SIGNOFF_LOGS     := build/signoff/steps
SIGNOFF_SUMMARY  := build/signoff/summary.txt
IR_SUPPLY        := 0.70
IR_LIMIT         := 2.4
SIGNOFF_FLAGS    ?=
Q_FLOW_DIR       := build/flow_q
D_FLOW_DIR       := build/flow_d

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS) doc/images
	@: > $(SIGNOFF_SUMMARY); failed=0; \
	step() { \
	  name=$$1; shift; \
	  if "$$@" > $(SIGNOFF_LOGS)/$$name.log 2>&1; then result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-20s %s  %s\n' "$$name" "$$result" "$(SIGNOFF_LOGS)/$$name.log" | tee -a $(SIGNOFF_SUMMARY); \
	  [ $$result = PASS ]; \
	}; \
	verdict() { \
	  if ! grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/$$1.log; then \
	    failed=1; printf '%-20s verdict is not SIGNOFF PASS\n' "$$1" | tee -a $(SIGNOFF_SUMMARY); fi; \
	}; \
	ir_maps() { \
	  step $$1-vdd $(PYTHON) scripts/ir_map.py $$2/ir/VDD.voltage.csv \
	    --supply $(IR_SUPPLY) --limit $(IR_LIMIT) --image build/signoff/ir_vdd$$3.png; \
	  step $$1-vss $(PYTHON) scripts/ir_map.py $$2/ir/VSS.voltage.csv --ground \
	    --supply $(IR_SUPPLY) --limit $(IR_LIMIT) --image build/signoff/ir_vss$$3.png; \
	}; \
	if step layout $(MAKE) gds handoff LAYOUT=lif; then \
	  step clock-report $(MAKE) clock-report LAYOUT=lif; \
	  step scan-shift bash tools/scan_shift.sh $(FLOW_DIR)/8_eco.v $(FLOW_DIR)/reports/3_scan_chains.rpt build/scan_routed; \
	  step xcheck bash tools/xcheck.sh --period $(FAST_PERIOD_NS) $(FLOW_DIR)/8_eco.v; \
	  step vt-share $(PYTHON) scripts/vt_share.py $(FLOW_DIR)/8_eco.def; \
	  step floorplan $(MAKE) check-floorplan LAYOUT=lif; \
	  step pin-plan $(MAKE) pin-plan LAYOUT=lif; \
	  step hold-budget $(MAKE) hold-budget LAYOUT=lif; \
	  step eq $(MAKE) eq LAYOUT=lif; \
	  step virus-writes bash tools/virus_writes.sh $(THREADS) build/signoff/virus $(BASE_PERIOD_NS); \
	  step fast-virus-writes bash tools/virus_writes.sh $(THREADS) build/signoff/virus_fast $(FAST_PERIOD_NS); \
	  step signoff signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); \
	  verdict signoff; \
	  ir_maps ir-map $(SIGNOFF_OUT) ""; \
	  step fast-signoff signoff run $(SIGNOFF_FAST) --out $(SIGNOFF_FAST_OUT) $(SIGNOFF_FLAGS); \
	  verdict fast-signoff; \
	  ir_maps fast-ir-map $(SIGNOFF_FAST_OUT) _fast; \
	fi; \
	if step q-layout $(MAKE) gds handoff LAYOUT=q; then \
	  step q-clock-report $(MAKE) clock-report LAYOUT=q; \
	  step q-scan-shift bash tools/scan_shift.sh $(Q_FLOW_DIR)/8_eco.v $(Q_FLOW_DIR)/reports/3_scan_chains.rpt build/scan_routed_q; \
	  step q-xcheck bash tools/xcheck.sh --period $(BASE_PERIOD_NS) $(Q_FLOW_DIR)/8_eco.v; \
	  step q-vt-share $(PYTHON) scripts/vt_share.py $(Q_FLOW_DIR)/8_eco.def; \
	  step q-floorplan $(MAKE) check-floorplan LAYOUT=q; \
	  step q-pin-plan $(MAKE) pin-plan pin-plan-table LAYOUT=q; \
	  step q-hold-budget $(MAKE) hold-budget LAYOUT=q; \
	  step q-eq $(MAKE) eq LAYOUT=q; \
	  step q-signoff signoff run $(SIGNOFF_Q) --out $(SIGNOFF_Q_OUT) $(SIGNOFF_FLAGS); \
	  verdict q-signoff; \
	  ir_maps q-ir-map $(SIGNOFF_Q_OUT) _q; \
	fi; \
	if step d-layout $(MAKE) gds handoff LAYOUT=d; then \
	  step d-clock-report $(MAKE) clock-report LAYOUT=d; \
	  step d-scan-shift bash tools/scan_shift.sh $(D_FLOW_DIR)/8_eco.v $(D_FLOW_DIR)/reports/3_scan_chains.rpt build/scan_routed_d; \
	  step d-xcheck bash tools/xcheck.sh --period $(BASE_PERIOD_NS) --out build/xcheck_d $(D_FLOW_DIR)/8_eco.v; \
	  step d-vt-share $(PYTHON) scripts/vt_share.py $(D_FLOW_DIR)/8_eco.def; \
	  step d-floorplan $(MAKE) check-floorplan LAYOUT=d; \
	  step d-pin-plan $(MAKE) pin-plan pin-plan-table LAYOUT=d; \
	  step d-hold-budget $(MAKE) hold-budget LAYOUT=d; \
	  step d-eq $(MAKE) eq LAYOUT=d; \
	  step d-virus-writes bash tools/virus_writes.sh $(THREADS) build/signoff/virus_d $(BASE_PERIOD_NS) $(D_DEFINE); \
	  step d-signoff signoff run $(SIGNOFF_D) --out $(SIGNOFF_D_OUT) $(SIGNOFF_FLAGS); \
	  verdict d-signoff; \
	  ir_maps d-ir-map $(SIGNOFF_D_OUT) _d; \
	fi; \
	for name in signoff fast-signoff q-signoff d-signoff; do \
	  grep -h '^SIGNOFF' $(SIGNOFF_LOGS)/$$name.log 2>/dev/null | tail -1 | sed "s/^/$$name: /"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "make signoff: every step passed"; \
	else echo "make signoff: a step failed, see $(SIGNOFF_SUMMARY)"; fi; \
	exit $$failed

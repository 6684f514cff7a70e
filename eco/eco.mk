# ----------------------------------------------------------------------------
# eco.mk    Release 1.2 functional ECO on the 1.1 layout
# ----------------------------------------------------------------------------

# ECO_DIR and ECO_FILES come from the tool rules
ECO_PATCHES  := eco/rtl.patch eco/tb.patch
TB_FILES     := $(wildcard tb/*.sv tb/*.rst)

.PHONY: eco-sources

# ============================================================================
# Patched sources
# ============================================================================

# rtl/ and tb/ stay at 1.1; the change is applied to copies below build/eco
eco-sources: $(ECO_FILES)

$(ECO_DIR)/sources.md5: tools-stamps
	$(call content_stamp,$(ECO_PATCHES) $(RTL_LIST) $(RTL_FILES) $(TB_FILES),)

$(ECO_FILES): $(ECO_DIR)/sources.md5
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	@cp -r rtl tb $(ECO_DIR)/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_DIR) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@sed -e 's:^rtl/:$(ECO_DIR)/rtl/:' $(ECO_DIR)/rtl/files.f > $@
	@echo "eco: patched sources in $(ECO_DIR)"

# ============================================================================
# ECO layout
# ============================================================================

# Every stage starts from the rebuilt 1.1 database, which make keeps as it
# was released; the change, spares and repair are scripts on it
ECO_FLOW     := $(ECO_DIR)/flow
ECO_STAMPS   := $(ECO_FLOW)/stamps
ECO_LOGS     := $(ECO_FLOW)/logs
ECO_REPORTS  := $(ECO_FLOW)/reports
ECO_SCRIPTS  := eco/repair.tcl $(FLOW_CORNERS) flow/scan_chains.tcl
ECO_ENV       = START_DB=$(FLOW_DIR)/8_eco.odb START_SPEF=$(FLOW_DIR)/8_eco.spef SDC=$(LIF_SDC) FLOW_DIR=$(ECO_FLOW)

.PHONY: eco-layout eco-gds eco-start-check

eco-layout: $(ECO_FLOW)/11_repair.odb $(ECO_FLOW)/11_repair.spef
eco-gds:    $(ECO_FLOW)/lif.gds $(ECO_FLOW)/11_repair.spef

define run_eco_stage
	@mkdir -p $(ECO_LOGS)
	@start=$$(date +%s); \
	$(ECO_ENV) $(2) $(PNR) -exit -no_splash eco/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1 \
	  || { tail -40 $(ECO_LOGS)/$(1).log; echo "$(1) failed, see $(ECO_LOGS)/$(1).log"; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/$(1).log
endef

# The rebuilt start must be the released 1.1 layout, byte for byte
eco-start-check: $(FLOW_DIR)/8_eco.def $(FLOW_DIR)/8_eco.v
	@cd $(FLOW_DIR) && md5sum -c $(CURDIR)/eco/start_1.1.md5

$(ECO_STAMPS)/10_change.md5: flow-stamps $(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/8_eco.spef
	$(call flow_stamp,$(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/8_eco.spef $(LIF_SDC) $(ECO_SCRIPTS) \
	  eco/10_change.tcl eco/netlist.tcl eco/scan.tcl eco/spares.tcl,PNR=$(PNR))

$(ECO_FLOW)/10_change.odb: $(ECO_STAMPS)/10_change.md5
	$(call run_eco_stage,10_change)

$(ECO_FLOW)/10_change.def $(ECO_FLOW)/10_change.v: $(ECO_FLOW)/10_change.odb

$(ECO_STAMPS)/10_extract.md5: flow-stamps $(ECO_FLOW)/10_change.def
	$(call flow_stamp,$(ECO_FLOW)/10_change.def $(FLOW_COMMON) flow/extract.tcl,)

$(ECO_FLOW)/10_change.spef: $(ECO_STAMPS)/10_extract.md5
	@mkdir -p $(ECO_LOGS)
	@DEF=$(ECO_FLOW)/10_change.def SPEF=$@ $(EXTRACT) > $(ECO_LOGS)/10_extract.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/10_extract.log; exit 1; }

$(ECO_STAMPS)/11_repair.md5: flow-stamps $(ECO_FLOW)/10_change.odb $(ECO_FLOW)/10_change.spef
	$(call flow_stamp,$(ECO_FLOW)/10_change.odb $(ECO_FLOW)/10_change.spef $(LIF_SDC) $(ECO_SCRIPTS) \
	  eco/11_repair.tcl,PNR=$(PNR))

$(ECO_FLOW)/11_repair.odb: $(ECO_STAMPS)/11_repair.md5
	$(call run_eco_stage,11_repair)

$(ECO_FLOW)/11_repair.def $(ECO_FLOW)/11_repair.v: $(ECO_FLOW)/11_repair.odb

$(ECO_STAMPS)/11_extract.md5: flow-stamps $(ECO_FLOW)/11_repair.odb
	$(call flow_stamp,$(ECO_FLOW)/11_repair.def $(LIF_SDC) $(FLOW_CORNERS) flow/extract.tcl eco/report.tcl,PNR=$(PNR))

$(ECO_FLOW)/11_repair.spef: $(ECO_STAMPS)/11_extract.md5
	@mkdir -p $(ECO_LOGS)
	@DEF=$(ECO_FLOW)/11_repair.def SPEF=$@ $(EXTRACT) > $(ECO_LOGS)/11_extract.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/11_extract.log; exit 1; }
	$(call run_eco_stage,report,STAGE=11_repair)
	@head -5 $(ECO_REPORTS)/11_repair_timing.rpt | tail -3

# ============================================================================
# ECO GDS
# ============================================================================

$(ECO_STAMPS)/gds.md5: flow-stamps $(ECO_FLOW)/11_repair.def
	$(call flow_stamp,$(ECO_FLOW)/11_repair.def scripts/merge_gds.py,$(GDS_EMPTY))

$(ECO_FLOW)/lif.gds: $(ECO_STAMPS)/gds.md5
	@mkdir -p $(ECO_LOGS)
	@$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(ECO_FLOW)/11_repair.def -rd top=lif_top \
	  -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_CELLS)" -rd empty='$(GDS_EMPTY)' > $(ECO_LOGS)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@tail -2 $(ECO_LOGS)/gds.log

# Writes eco/start_1.1.md5 from the build of the 1.1 release commit
.PHONY: eco-start-record
eco-start-record: $(FLOW_DIR)/8_eco.def $(FLOW_DIR)/8_eco.v
	@cd $(FLOW_DIR) && md5sum 8_eco.def 8_eco.v > $(CURDIR)/eco/start_1.1.md5

# ============================================================================
# Project checks on the ECO layout
# ============================================================================

ECO_DEF      := $(ECO_FLOW)/11_repair.def
ECO_NETLIST  := $(ECO_FLOW)/11_repair.v
ECO_CHAINS   := $(ECO_REPORTS)/10_scan_chains.rpt
HOLD_BUDGET  := 1000

.PHONY: eco-clock-report eco-scan-shift eco-hold-budget

# Insertion delay and skew of clk on the ECO layout, at each corner
eco-clock-report: $(ECO_FLOW)/11_repair.odb $(ECO_FLOW)/11_repair.spef
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@for corner in slow fast; do \
	  CLOCK_DEF=$(ECO_DEF) CLOCK_SPEF=$(ECO_FLOW)/11_repair.spef SDC=$(LIF_SDC) CLOCK_CORNER=$$corner \
	    CLOCK_REPORT=$(ECO_REPORTS)/clock_$$corner.rpt openroad -threads 4 -exit -no_splash \
	    scripts/clock_report.tcl > $(ECO_LOGS)/clock_$$corner.log 2>&1 & \
	done; wait; \
	status=0; for corner in slow fast; do \
	  grep -E '^(FAIL|ERROR|CLOCK REPORT)' $(ECO_LOGS)/clock_$$corner.log; \
	  grep -q '^CLOCK REPORT PASS' $(ECO_LOGS)/clock_$$corner.log || status=1; \
	done; exit $$status

# Scan shift through every chain of the ECO netlist, by the ECO's own
# chain report
eco-scan-shift: $(ECO_FLOW)/11_repair.odb
	bash tools/scan_shift.sh $(ECO_NETLIST) $(ECO_CHAINS) build/eco/scan

# Hold buffers of the ECO layout against the specification's budget
eco-hold-budget: $(ECO_FLOW)/11_repair.odb
	$(PYTHON) scripts/hold_budget.py $(ECO_DEF) --limit $(HOLD_BUDGET)

# The spare clusters of the integration notes, from the ECO layout
.PHONY: eco-spare-picture
eco-spare-picture: $(ECO_FLOW)/11_repair.def
	$(PYTHON) scripts/spare_picture.py --def $(ECO_DEF) --image doc/images/lif_spares.png

# ============================================================================
# The change on the placed netlist, for the equivalence proof
# ============================================================================

$(ECO_STAMPS)/placed_change.md5: flow-stamps $(FLOW_DIR)/3_place.odb
	$(call flow_stamp,$(FLOW_DIR)/3_place.odb eco/netlist.tcl eco/netlist_placed.tcl $(FLOW_COMMON),PNR=$(PNR))

$(ECO_FLOW)/placed_change.v: $(ECO_STAMPS)/placed_change.md5
	$(call run_eco_stage,netlist_placed,PLACED_DB=$(FLOW_DIR)/3_place.odb)

# The routed picture of the README, from the ECO layout
.PHONY: eco-routed-picture
eco-routed-picture: $(ECO_FLOW)/11_repair.def
	@mkdir -p $(ECO_REPORTS)
	$(PYTHON) scripts/picture.py --def $(ECO_DEF) --image $(ROUTED_PICTURE) \
	  --density-image $(ECO_REPORTS)/11_repair_density.png --density $(ECO_REPORTS)/11_repair_density.rpt \
	  > $(ECO_LOGS)/routed_picture.log 2>&1 || { tail -20 $(ECO_LOGS)/routed_picture.log; exit 1; }

# ============================================================================
# ECO hand-off views
# ============================================================================

# The views of 1.2, written from the ECO's last stage by the 1.1 hand-off
# scripts, one mode and corner a session
ECO_HANDOFF_DIR   := $(ECO_FLOW)/handoff
ECO_HANDOFF_FILES := $(addprefix $(ECO_HANDOFF_DIR)/,lif.gds lif.lef lif_slow.lib lif_fast.lib lif.v lif_lvs.v \
                       lif.spef lif_func.sdc lif_shift.sdc) \
                     $(foreach view,$(HANDOFF_TIMING),$(ECO_HANDOFF_DIR)/lif_timing_$(subst :,_,$(view)).rpt)
ECO_HANDOFF_RUN    = HANDOFF_STAGE=11_repair HANDOFF_THREADS=$(HANDOFF_THREADS) SDC=$(LIF_SDC) \
                     FLOW_DIR=$(ECO_FLOW) $(PNR) -exit -no_splash

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF_FILES)

$(ECO_STAMPS)/handoff.md5: flow-stamps $(ECO_FLOW)/11_repair.odb $(ECO_FLOW)/11_repair.spef $(ECO_FLOW)/lif.gds
	$(call flow_stamp,$(ECO_FLOW)/11_repair.odb $(ECO_FLOW)/11_repair.spef $(ECO_FLOW)/lif.gds $(LIF_SDC) \
	  $(FLOW_COMMON) flow/corners.tcl flow/9_handoff.tcl scripts/handoff_timing.tcl,PNR=$(PNR))

$(ECO_HANDOFF_FILES) &: $(ECO_STAMPS)/handoff.md5
	@rm -rf $(ECO_HANDOFF_DIR)
	@mkdir -p $(ECO_HANDOFF_DIR) $(ECO_LOGS)
	@for view in $(HANDOFF_VIEWS); do \
	  mode=$${view%:*}; corner=$${view#*:}; log=$(ECO_LOGS)/handoff_$${mode}_$$corner.log; \
	  SIGNOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(ECO_HANDOFF_RUN) flow/9_handoff.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "hand-off views of $$mode at $$corner failed, see $$log"; exit 1; }; \
	done
	@for view in $(HANDOFF_TIMING); do \
	  mode=$${view%:*}; corner=$${view#*:}; log=$(ECO_LOGS)/timing_$${mode}_$$corner.log; \
	  SIGNOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    TIMING_REPORT=$(ECO_HANDOFF_DIR)/lif_timing_$${mode}_$$corner.rpt \
	    $(ECO_HANDOFF_RUN) scripts/handoff_timing.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "timing of $$mode at $$corner failed, see $$log"; exit 1; }; \
	  grep -E '^(func|shift) ' $$log; \
	done
	@cp $(ECO_FLOW)/lif.gds $(ECO_HANDOFF_DIR)/lif.gds
	@cp $(ECO_FLOW)/11_repair.spef $(ECO_HANDOFF_DIR)/lif.spef
	@for file in $(ECO_HANDOFF_FILES); do \
	  test -s $$file || { echo "hand-off: $$file was not written"; exit 1; }; \
	done
	@ls -l $(ECO_HANDOFF_DIR)

# Timing excerpts of the ECO's hand-off reports (make eco-handoff-notes RUN=eco-1)
.PHONY: eco-handoff-notes
eco-handoff-notes: $(ECO_HANDOFF_FILES)
	@test -n "$(RUN)" || { echo "eco-handoff-notes: name the run of the database, as RUN=eco-1"; exit 1; }
	$(PYTHON) scripts/timing_excerpts.py --run $(RUN) --target eco-handoff --out runs/timing_excerpts.rst \
	  $(filter %.rpt,$(ECO_HANDOFF_FILES))

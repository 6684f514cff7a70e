# ----------------------------------------------------------------------------
# metal.mk    Release 1.3 metal-only ECO on the 1.2 layout
# ----------------------------------------------------------------------------

# ============================================================================
# Patched sources
# ============================================================================

# 1.2's copies in build/eco stay as released; 1.3 patches its own copy of
# them, so both configurations judge their own RTL
# METAL_DIR and METAL_FILES come from the tool rules
METAL_PATCHES := eco/rtl_1.3.patch eco/tb_1.3.patch

.PHONY: metal-sources

metal-sources: $(METAL_FILES)

$(METAL_DIR)/sources.md5: tools-stamps $(ECO_FILES)
	$(call content_stamp,$(METAL_PATCHES) $(ECO_DIR)/sources.md5,)

$(METAL_FILES): $(METAL_DIR)/sources.md5
	@rm -rf $(METAL_DIR)/rtl $(METAL_DIR)/tb
	@cp -r $(ECO_DIR)/rtl $(ECO_DIR)/tb $(METAL_DIR)/
	@for patch in $(METAL_PATCHES); do \
	  patch -s -p1 -d $(METAL_DIR) --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@sed -e 's:^rtl/:$(METAL_DIR)/rtl/:' $(METAL_DIR)/rtl/files.f > $@
	@echo "metal: patched sources in $(METAL_DIR)"

# ============================================================================
# Start
# ============================================================================

# The rebuilt start must be the released 1.2 layout, byte for byte
.PHONY: metal-start-check metal-start-record

metal-start-check: $(ECO_FLOW)/11_repair.def $(ECO_FLOW)/11_repair.v
	@cd $(ECO_FLOW) && md5sum -c $(CURDIR)/eco/start_1.2.md5

# Writes eco/start_1.2.md5 from the build of the 1.2 release commit
metal-start-record: $(ECO_FLOW)/11_repair.def $(ECO_FLOW)/11_repair.v
	@cd $(ECO_FLOW) && md5sum 11_repair.def 11_repair.v > $(CURDIR)/eco/start_1.2.md5

# ============================================================================
# Metal-only layout
# ============================================================================

# The change on the 1.2 database, the routing of the changed nets alone in
# a scratch session, and their wiring spliced into the changed DEF, so that
# every other shape stays as released
METAL_FLOW    := $(METAL_DIR)/flow
METAL_STAMPS  := $(METAL_FLOW)/stamps
METAL_LOGS    := $(METAL_FLOW)/logs
METAL_REPORTS := $(METAL_FLOW)/reports
METAL_DEF     := $(METAL_FLOW)/13_metal.def
METAL_NETLIST := $(METAL_FLOW)/13_metal.v
METAL_CHAINS  := $(METAL_REPORTS)/13_scan_chains.rpt
METAL_ENV      = START_DB=$(ECO_FLOW)/11_repair.odb SDC=$(LIF_SDC) FLOW_DIR=$(METAL_FLOW)

.PHONY: metal-layout metal-gds

metal-layout: $(METAL_FLOW)/13_metal.odb $(METAL_FLOW)/13_metal.spef
metal-gds:    $(METAL_FLOW)/lif.gds $(METAL_FLOW)/13_metal.spef

define run_metal_stage
	@mkdir -p $(METAL_LOGS)
	@start=$$(date +%s); \
	$(METAL_ENV) $(2) $(PNR) -exit -no_splash eco/$(1).tcl > $(METAL_LOGS)/$(1).log 2>&1 \
	  || { tail -40 $(METAL_LOGS)/$(1).log; echo "$(1) failed, see $(METAL_LOGS)/$(1).log"; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(METAL_LOGS)/$(1).log
endef

$(METAL_STAMPS)/13_change.md5: flow-stamps $(ECO_FLOW)/11_repair.odb
	$(call flow_stamp,$(ECO_FLOW)/11_repair.odb $(FLOW_COMMON) flow/scan_chains.tcl eco/repair.tcl eco/scan.tcl \
	  eco/13_change.tcl eco/metal_netlist.tcl,PNR=$(PNR))

$(METAL_FLOW)/13_change.odb: $(METAL_STAMPS)/13_change.md5
	$(call run_metal_stage,13_change)

$(METAL_FLOW)/13_change.def $(METAL_FLOW)/13_nets.txt $(METAL_FLOW)/13_spares.txt $(METAL_CHAINS): $(METAL_FLOW)/13_change.odb

$(METAL_STAMPS)/13_route.md5: flow-stamps $(METAL_FLOW)/13_change.odb
	$(call flow_stamp,$(METAL_FLOW)/13_change.odb $(METAL_FLOW)/13_nets.txt $(FLOW_COMMON) flow/routing.tcl \
	  eco/13_route.tcl,PNR=$(PNR))

$(METAL_FLOW)/13_route.def: $(METAL_STAMPS)/13_route.md5
	$(call run_metal_stage,13_route)

$(METAL_STAMPS)/13_splice.md5: flow-stamps $(METAL_FLOW)/13_route.def
	$(call flow_stamp,$(METAL_FLOW)/13_change.def $(METAL_FLOW)/13_route.def $(METAL_FLOW)/13_nets.txt \
	  scripts/splice_nets.py,)

$(METAL_DEF): $(METAL_STAMPS)/13_splice.md5
	@$(PYTHON) scripts/splice_nets.py $(METAL_FLOW)/13_change.def $(METAL_FLOW)/13_route.def \
	  $(METAL_FLOW)/13_nets.txt $@

$(METAL_STAMPS)/13_metal.md5: flow-stamps $(METAL_DEF)
	$(call flow_stamp,$(METAL_DEF) $(FLOW_COMMON) flow/routing.tcl eco/13_metal.tcl,PNR=$(PNR))

$(METAL_FLOW)/13_metal.odb: $(METAL_STAMPS)/13_metal.md5
	$(call run_metal_stage,13_metal)

$(METAL_NETLIST): $(METAL_FLOW)/13_metal.odb

$(METAL_STAMPS)/13_extract.md5: flow-stamps $(METAL_FLOW)/13_metal.odb
	$(call flow_stamp,$(METAL_DEF) $(LIF_SDC) $(FLOW_CORNERS) flow/extract.tcl eco/report.tcl,PNR=$(PNR))

$(METAL_FLOW)/13_metal.spef: $(METAL_STAMPS)/13_extract.md5
	@mkdir -p $(METAL_LOGS)
	@DEF=$(METAL_DEF) SPEF=$@ $(EXTRACT) > $(METAL_LOGS)/13_extract.log 2>&1 \
	  || { tail -20 $(METAL_LOGS)/13_extract.log; exit 1; }
	@mkdir -p $(METAL_REPORTS)
	@STAGE=13_metal SDC=$(LIF_SDC) FLOW_DIR=$(METAL_FLOW) $(PNR) -exit -no_splash eco/report.tcl \
	  > $(METAL_LOGS)/report.log 2>&1 || { tail -20 $(METAL_LOGS)/report.log; exit 1; }
	@head -5 $(METAL_REPORTS)/13_metal_timing.rpt | tail -3

# ============================================================================
# GDS
# ============================================================================

$(METAL_STAMPS)/gds.md5: flow-stamps $(METAL_DEF)
	$(call flow_stamp,$(METAL_DEF) scripts/merge_gds.py,$(GDS_EMPTY))

$(METAL_FLOW)/lif.gds: $(METAL_STAMPS)/gds.md5
	@mkdir -p $(METAL_LOGS)
	@$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(METAL_DEF) -rd top=lif_top \
	  -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_CELLS)" -rd empty='$(GDS_EMPTY)' > $(METAL_LOGS)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(METAL_LOGS)/gds.log; exit 1; }
	@tail -2 $(METAL_LOGS)/gds.log

# ============================================================================
# The change on the placed netlist, for the equivalence proof
# ============================================================================

$(METAL_STAMPS)/placed_metal.md5: flow-stamps $(FLOW_DIR)/3_place.odb $(METAL_FLOW)/13_change.odb
	$(call flow_stamp,$(FLOW_DIR)/3_place.odb $(METAL_FLOW)/13_spares.txt eco/netlist.tcl eco/metal_netlist.tcl \
	  eco/metal_placed.tcl eco/scan.tcl $(FLOW_COMMON),PNR=$(PNR))

$(METAL_FLOW)/placed_metal.v: $(METAL_STAMPS)/placed_metal.md5
	$(call run_metal_stage,metal_placed,PLACED_DB=$(FLOW_DIR)/3_place.odb SPARE_LIST=$(METAL_FLOW)/13_spares.txt)

# ============================================================================
# Project checks on the 1.3 layout
# ============================================================================

.PHONY: metal-clock-report metal-scan-shift metal-hold-budget metal-spare-picture metal-routed-picture

# Insertion delay and skew of clk on the 1.3 layout, at each corner
metal-clock-report: $(METAL_FLOW)/13_metal.odb $(METAL_FLOW)/13_metal.spef
	@mkdir -p $(METAL_REPORTS) $(METAL_LOGS)
	@for corner in slow fast; do \
	  CLOCK_DEF=$(METAL_DEF) CLOCK_SPEF=$(METAL_FLOW)/13_metal.spef SDC=$(LIF_SDC) CLOCK_CORNER=$$corner \
	    CLOCK_REPORT=$(METAL_REPORTS)/clock_$$corner.rpt openroad -threads 4 -exit -no_splash \
	    scripts/clock_report.tcl > $(METAL_LOGS)/clock_$$corner.log 2>&1 & \
	done; wait; \
	status=0; for corner in slow fast; do \
	  grep -E '^(FAIL|ERROR|CLOCK REPORT)' $(METAL_LOGS)/clock_$$corner.log; \
	  grep -q '^CLOCK REPORT PASS' $(METAL_LOGS)/clock_$$corner.log || status=1; \
	done; exit $$status

# Scan shift through every chain of the 1.3 netlist, by its own chain report
metal-scan-shift: $(METAL_FLOW)/13_metal.odb
	bash tools/scan_shift.sh $(METAL_NETLIST) $(METAL_CHAINS) $(METAL_DIR)/scan

# Hold buffers of the 1.3 layout against the specification's budget
metal-hold-budget: $(METAL_FLOW)/13_metal.odb
	$(PYTHON) scripts/hold_budget.py $(METAL_DEF) --limit $(HOLD_BUDGET)

# The spare clusters of the integration notes, taken spares marked
metal-spare-picture: $(METAL_FLOW)/13_metal.odb
	$(PYTHON) scripts/spare_picture.py --def $(METAL_DEF) --taken $(METAL_REPORTS)/13_change.rpt \
	  --image doc/images/lif_spares.png

# The routed picture of the README, from the 1.3 layout
metal-routed-picture: $(METAL_FLOW)/13_metal.odb
	@mkdir -p $(METAL_REPORTS)
	$(PYTHON) scripts/picture.py --def $(METAL_DEF) --image $(ROUTED_PICTURE) \
	  --density-image $(METAL_REPORTS)/13_metal_density.png --density $(METAL_REPORTS)/13_metal_density.rpt \
	  > $(METAL_LOGS)/routed_picture.log 2>&1 || { tail -20 $(METAL_LOGS)/routed_picture.log; exit 1; }

# ============================================================================
# Hand-off views of 1.3
# ============================================================================

# Written from the last stage by the 1.1 hand-off scripts, one mode and
# corner a session
METAL_HANDOFF_DIR   := $(METAL_FLOW)/handoff
METAL_HANDOFF_FILES := $(addprefix $(METAL_HANDOFF_DIR)/,lif.gds lif.lef lif_slow.lib lif_fast.lib lif.v lif_lvs.v \
                         lif.spef lif_func.sdc lif_shift.sdc) \
                       $(foreach view,$(HANDOFF_TIMING),$(METAL_HANDOFF_DIR)/lif_timing_$(subst :,_,$(view)).rpt)
METAL_HANDOFF_RUN    = HANDOFF_STAGE=13_metal HANDOFF_THREADS=$(HANDOFF_THREADS) SDC=$(LIF_SDC) \
                       FLOW_DIR=$(METAL_FLOW) $(PNR) -exit -no_splash

.PHONY: metal-handoff metal-handoff-notes

metal-handoff: $(METAL_HANDOFF_FILES)

$(METAL_STAMPS)/handoff.md5: flow-stamps $(METAL_FLOW)/13_metal.odb $(METAL_FLOW)/13_metal.spef $(METAL_FLOW)/lif.gds
	$(call flow_stamp,$(METAL_FLOW)/13_metal.odb $(METAL_FLOW)/13_metal.spef $(METAL_FLOW)/lif.gds $(LIF_SDC) \
	  $(FLOW_COMMON) flow/corners.tcl flow/9_handoff.tcl scripts/handoff_timing.tcl,PNR=$(PNR))

$(METAL_HANDOFF_FILES) &: $(METAL_STAMPS)/handoff.md5
	@rm -rf $(METAL_HANDOFF_DIR)
	@mkdir -p $(METAL_HANDOFF_DIR) $(METAL_LOGS)
	@for view in $(HANDOFF_VIEWS); do \
	  mode=$${view%:*}; corner=$${view#*:}; log=$(METAL_LOGS)/handoff_$${mode}_$$corner.log; \
	  SIGNOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(METAL_HANDOFF_RUN) flow/9_handoff.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "hand-off views of $$mode at $$corner failed, see $$log"; exit 1; }; \
	done
	@for view in $(HANDOFF_TIMING); do \
	  mode=$${view%:*}; corner=$${view#*:}; log=$(METAL_LOGS)/timing_$${mode}_$$corner.log; \
	  SIGNOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    TIMING_REPORT=$(METAL_HANDOFF_DIR)/lif_timing_$${mode}_$$corner.rpt \
	    $(METAL_HANDOFF_RUN) scripts/handoff_timing.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "timing of $$mode at $$corner failed, see $$log"; exit 1; }; \
	  grep -E '^(func|shift) ' $$log; \
	done
	@cp $(METAL_FLOW)/lif.gds $(METAL_HANDOFF_DIR)/lif.gds
	@cp $(METAL_FLOW)/13_metal.spef $(METAL_HANDOFF_DIR)/lif.spef
	@for file in $(METAL_HANDOFF_FILES); do \
	  test -s $$file || { echo "hand-off: $$file was not written"; exit 1; }; \
	done
	@ls -l $(METAL_HANDOFF_DIR)

# Timing excerpts of the 1.3 hand-off reports (make metal-handoff-notes RUN=metal-1)
metal-handoff-notes: $(METAL_HANDOFF_FILES)
	@test -n "$(RUN)" || { echo "metal-handoff-notes: name the run of the database, as RUN=metal-1"; exit 1; }
	$(PYTHON) scripts/timing_excerpts.py --run $(RUN) --target metal-handoff --out runs/timing_excerpts.rst \
	  $(filter %.rpt,$(METAL_HANDOFF_FILES))

# ============================================================================
# Mask list
# ============================================================================

# Every layer outside MASK_MAY_CHANGE must come out of the XOR clean. The
# self-test must see its bad pair refused for the base layer (status 1,
# not a crash) and its good pair pass.
MASK_LAYERS     := $(PLATFORM_DIR)/KLayout/asap7.lyp
MASK_MAY_CHANGE := V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
MASK_REPORT     := $(METAL_REPORTS)/mask_list.rpt
MASK_SELFTEST   := build/mask_selftest
MASK_LIST        = $(PYTHON) scripts/mask_list.py --top lif_top --layer-table $(MASK_LAYERS) \
                   --may-change $(MASK_MAY_CHANGE)

.PHONY: mask-list mask-list-selftest

mask-list: $(ECO_FLOW)/lif.gds $(METAL_FLOW)/lif.gds
	$(MASK_LIST) --report $(MASK_REPORT) $^

mask-list-selftest:
	@rm -rf $(MASK_SELFTEST)
	@$(PYTHON) tests/cases/mask_list_bad.py $(MASK_SELFTEST)/bad
	@$(PYTHON) tests/cases/mask_list_bad.py --good $(MASK_SELFTEST)/good
	@$(MASK_LIST) --report $(MASK_SELFTEST)/bad.rpt \
	  $(MASK_SELFTEST)/bad/before.gds $(MASK_SELFTEST)/bad/after.gds > $(MASK_SELFTEST)/bad.log; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "frozen layer Active" $(MASK_SELFTEST)/bad.log; then \
	  cat $(MASK_SELFTEST)/bad.log; echo "mask list did not refuse its bad case"; exit 1; fi
	@$(MASK_LIST) --report $(MASK_SELFTEST)/good.rpt \
	  $(MASK_SELFTEST)/good/before.gds $(MASK_SELFTEST)/good/after.gds > $(MASK_SELFTEST)/good.log \
	  || { cat $(MASK_SELFTEST)/good.log; echo "mask list refused its good case"; exit 1; }
	@echo "mask list refuses its bad case and passes its good one"

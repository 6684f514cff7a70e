# ----------------------------------------------------------------------------
# Makefile    Bowness-LIF build from RTL to placement
# ----------------------------------------------------------------------------

# Two layouts of one netlist: lif, the layout of release 2.0, closed at
# the fast grade's core period and signed off at both grades, and q, the
# square derivative, closed and signed off at 1.0 GHz. Synthesis runs once,
# at the fast grade's period, for both. The constraints read the period
# from LIF_CORE_PERIOD (ps).
#
# d, derivative D, is a configuration of the same RTL with four macros a
# bank. It has a netlist of its own, synthesized at the fast grade's
# period like 2.0's so that the two compare unit by unit, and it is closed
# and signed off at 1.0 GHz.
LAYOUT       ?= lif

ifeq ($(LAYOUT),q)
FLOW_DIR     ?= build/flow_q
FLOW_PERIOD  ?= 1000
EQ_DIR       ?= build/eq_q
else ifeq ($(LAYOUT),d)
FLOW_DIR     ?= build/flow_d
FLOW_PERIOD  ?= 1000
EQ_DIR       ?= build/eq_d
SYNTH_DIR    ?= build/synth_d
SYNTH_DEFINES ?= LIF_DERIVATIVE_D=1
SYNTH_PERIOD ?= 833
else ifeq ($(LAYOUT),lif)
FLOW_DIR     ?= build/flow
FLOW_PERIOD  ?= 833
EQ_DIR       ?= build/eq
else
$(error LAYOUT is lif, q or d)
endif
export LIF_CORE_PERIOD := $(FLOW_PERIOD)
export LAYOUT

# The equivalence check proves the last netlist of the layout flow
EQ_NETLIST   := $(FLOW_DIR)/3_place.v

include tools/tools.mk

# A trial runs in a folder of its own, given as FLOW_DIR
STAMP_DIR    := $(FLOW_DIR)/stamps
LOG_DIR      := $(FLOW_DIR)/logs
REPORT_DIR   := $(FLOW_DIR)/reports
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TABLE_ORIENT ?= MX
PICTURE      := doc/images/$(LAYOUT)_placed.png
DENSITY_MAP  := doc/images/$(LAYOUT)_density.png

# Open tools for checks and pictures, on the thread count of the layout
OPENROAD     := openroad -threads 8
PYTHON       := python3

export PLATFORM_DIR

LAYOUT_ENV    = NETLIST=$(SYNTH_NETLIST) SDC=$(LIF_SDC) TABLE_ORIENT=$(TABLE_ORIENT) FLOW_DIR=$(FLOW_DIR) LAYOUT=$(LAYOUT)
FLOW_COMMON  := flow/settings.tcl flow/common.tcl flow/layout_$(LAYOUT).tcl
PIN_PLAN     := $(if $(filter lif,$(LAYOUT)),flow/pin_plan.tcl,flow/pin_plan_$(LAYOUT).tcl)
LAYOUT_TITLE := $(if $(filter lif,$(LAYOUT)),2.0,$(subst q,Q,$(subst d,D,$(LAYOUT))))

# A trial of D may name another arrangement of its bank tiles
# (flow/layout_d.tcl)
ifeq ($(LAYOUT),d)
BANK_ARRANGEMENT ?= split
LAYOUT_ENV   += BANK_ARRANGEMENT=$(BANK_ARRANGEMENT)
LAYOUT_WORDS := BANK_ARRANGEMENT=$(BANK_ARRANGEMENT)
endif

.PHONY: floorplan scan place picture power-sources check-floorplan \
        check-floorplan-selftest clean-flow flow-stamps cts route finish eco gds \
        clock-report clock-report-selftest region-report

floorplan: $(FLOW_DIR)/1_floorplan.odb
scan:      $(FLOW_DIR)/2_scan.odb
place:     $(FLOW_DIR)/3_place.odb
cts:       $(FLOW_DIR)/4_cts.odb
route:     $(FLOW_DIR)/6_droute.odb
finish:    $(FLOW_DIR)/7_finish.odb
eco:       $(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/8_eco.spef
gds:       $(FLOW_DIR)/lif.gds $(FLOW_DIR)/8_eco.spef
picture:   $(PICTURE) $(DENSITY_MAP)

# ============================================================================
# Content stamps
# ============================================================================

# A stage's stamp holds the md5 sums of its inputs and the words that steer
# it. It is rewritten only when they change, so a stage reruns on content
# and never on dates.
define flow_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage script and keeps its log and wall time
define run_stage
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(PNR) -exit -no_splash flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -40 $(LOG_DIR)/$(1).log; echo "$(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/$(1).log
endef

flow-stamps:

# ============================================================================
# Floorplan, macros, pins and power grid
# ============================================================================

$(STAMP_DIR)/1_floorplan.md5: flow-stamps $(SYNTH_NETLIST)
	$(call flow_stamp,$(SYNTH_NETLIST) $(LIF_SDC) $(FLOW_COMMON) flow/1_floorplan.tcl flow/grid.tcl $(PIN_PLAN),TABLE_ORIENT=$(TABLE_ORIENT) PNR=$(PNR) PERIOD=$(FLOW_PERIOD) LAYOUT=$(LAYOUT)$(if $(LAYOUT_WORDS), $(LAYOUT_WORDS)))

$(FLOW_DIR)/1_floorplan.odb: $(STAMP_DIR)/1_floorplan.md5
	$(call run_stage,1_floorplan)

# ============================================================================
# Scan flops
# ============================================================================

$(STAMP_DIR)/2_scan.md5: flow-stamps $(FLOW_DIR)/1_floorplan.odb
	$(call flow_stamp,$(FLOW_DIR)/1_floorplan.odb $(LIF_SDC) $(FLOW_COMMON) flow/2_scan.tcl,PNR=$(PNR) PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/2_scan.odb: $(STAMP_DIR)/2_scan.md5
	$(call run_stage,2_scan)

# ============================================================================
# Placement, scan chains and timing
# ============================================================================

$(STAMP_DIR)/3_place.md5: flow-stamps $(FLOW_DIR)/2_scan.odb
	$(call flow_stamp,$(FLOW_DIR)/2_scan.odb $(LIF_SDC) $(FLOW_COMMON) flow/3_place.tcl flow/scan_chains.tcl flow/spares.tcl flow/timing_report.tcl,PNR=$(PNR) PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/3_place.odb: $(STAMP_DIR)/3_place.md5
	$(call run_stage,3_place)
	@head -5 $(REPORT_DIR)/3_place_timing.rpt | tail -3

$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/2_scan.def: $(FLOW_DIR)/2_scan.odb

$(EQ_DIR)/inputs.md5: $(FLOW_DIR)/3_place.v

# ============================================================================
# Picture
# ============================================================================

$(STAMP_DIR)/picture.md5: flow-stamps $(FLOW_DIR)/3_place.def
	$(call flow_stamp,$(FLOW_DIR)/3_place.def $(FLOW_COMMON) scripts/picture.py,)

$(PICTURE) $(DENSITY_MAP) &: $(STAMP_DIR)/picture.md5
	@mkdir -p $(@D) $(REPORT_DIR)
	$(PYTHON) scripts/picture.py --def $(FLOW_DIR)/3_place.def \
	  --image $(PICTURE) --density-image $(DENSITY_MAP) --density $(REPORT_DIR)/3_place_density.rpt \
	  > $(LOG_DIR)/picture.log 2>&1 || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	@cat $(REPORT_DIR)/3_place_density.rpt

# The routed picture of the README, from the ECO's database
ROUTED_PICTURE := doc/images/$(LAYOUT)_routed.png

.PHONY: routed-picture
routed-picture: $(FLOW_DIR)/8_eco.def
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/picture.py --def $(FLOW_DIR)/8_eco.def --image $(ROUTED_PICTURE) \
	  --density-image $(REPORT_DIR)/8_eco_density.png --density $(REPORT_DIR)/8_eco_density.rpt \
	  > $(LOG_DIR)/routed_picture.log 2>&1 || { tail -20 $(LOG_DIR)/routed_picture.log; exit 1; }

# ============================================================================
# Power sources
# ============================================================================

# Feed points for the sign-off configuration's [power] table
power-sources: $(FLOW_DIR)/3_place.def
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/power_sources.py $(FLOW_DIR)/3_place.def > $(REPORT_DIR)/power_sources.toml
	@cat $(REPORT_DIR)/power_sources.toml

# ============================================================================
# Floorplan check
# ============================================================================

CHECK_FLOORPLAN = $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

check-floorplan: $(FLOW_DIR)/3_place.def $(FLOW_DIR)/2_scan.def
	@mkdir -p $(LOG_DIR)
	@PLACED_DEF=$(FLOW_DIR)/3_place.def SCAN_DEF=$(FLOW_DIR)/2_scan.def \
	  $(CHECK_FLOORPLAN) > $(LOG_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|ERROR|CHECK)' $(LOG_DIR)/check_floorplan.log; \
	  grep -q '^CHECK FLOORPLAN PASS' $(LOG_DIR)/check_floorplan.log && [ $$status -eq 0 ]

# Spread and pull of every unit of the specification's region table, on
# the placement or, with REGION_DEF, another database of the run
REGION_DEF ?= $(FLOW_DIR)/3_place.def

region-report: $(REGION_DEF)
	@mkdir -p $(REPORT_DIR)
	@DEF=$(REGION_DEF) $(OPENROAD) -exit -no_splash scripts/measure_regions.tcl \
	  > $(REPORT_DIR)/regions_$$(basename $(REGION_DEF) .def).rpt 2>&1; status=$$?; \
	  grep -v '^\[INFO' $(REPORT_DIR)/regions_$$(basename $(REGION_DEF) .def).rpt; \
	  [ $$status -eq 0 ] && grep -q '^Pull' $(REPORT_DIR)/regions_$$(basename $(REGION_DEF) .def).rpt

# Power, cells and clock wire of a sign-off run on this flow's layout;
# POWER_RUN names the sign-off output folder
POWER_RUN   ?= build/signoff/lif
POWER_LEFS  := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
                 asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                 fakeram7_2048x39.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

.PHONY: power-breakdown
power-breakdown: $(FLOW_DIR)/8_eco.def
	@mkdir -p $(REPORT_DIR)
	$(PYTHON) scripts/power_breakdown.py --signoff $(POWER_RUN) --def $(FLOW_DIR)/8_eco.def \
	  --stage "tree stage=$(FLOW_DIR)/4_cts.def" --stage "global route=$(FLOW_DIR)/5_groute.def" \
	  $(addprefix --lef ,$(POWER_LEFS)) --rc $(PLATFORM_DIR)/setRC.tcl > $(REPORT_DIR)/power_breakdown.rst
	@cat $(REPORT_DIR)/power_breakdown.rst

# Each case spoils one target; the check must fail on it, naming that target
check-floorplan-selftest: $(FLOW_DIR)/3_place.def $(FLOW_DIR)/2_scan.def
	@mkdir -p $(LOG_DIR)
	@cases="$(if $(filter lif,$(LAYOUT)),$(filter-out tests/cases/floorplan_q_% tests/cases/floorplan_d_%,$(sort $(wildcard tests/cases/floorplan_*.tcl))),$(sort $(wildcard tests/cases/floorplan_$(LAYOUT)_*.tcl)))"; \
	[ -n "$$cases" ] || { echo "selftest: no floorplan cases for layout $(LAYOUT)"; exit 1; }; \
	for case in $$cases; do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  PLACED_DEF=$(FLOW_DIR)/3_place.def SCAN_DEF=$(FLOW_DIR)/2_scan.def FLOORPLAN_CASE=$$case \
	    $(CHECK_FLOORPLAN) > $(LOG_DIR)/selftest_$$(basename $$case .tcl).log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ -z "$$expect" ] || \
	     ! grep -q "^FAIL $$expect" $(LOG_DIR)/selftest_$$(basename $$case .tcl).log; then \
	    echo "selftest: $$case was not rejected for $$expect"; exit 1; \
	  fi; \
	  echo "selftest: $$case rejected for $$expect"; \
	done

# ============================================================================
# Clock tree and repair at both corners
# ============================================================================

FLOW_CORNERS := $(FLOW_COMMON) flow/corners.tcl flow/clock_tree.tcl flow/routing.tcl tools/hold_repair.tcl

$(STAMP_DIR)/4_cts.md5: flow-stamps $(FLOW_DIR)/3_place.odb
	$(call flow_stamp,$(FLOW_DIR)/3_place.odb $(LIF_SDC) $(FLOW_CORNERS) flow/4_cts.tcl,PNR=$(PNR) PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/4_cts.odb: $(STAMP_DIR)/4_cts.md5
	$(call run_stage,4_cts)
	@head -4 $(REPORT_DIR)/4_cts_timing.rpt | tail -2

# ============================================================================
# Global and detailed routing
# ============================================================================

$(STAMP_DIR)/5_groute.md5: flow-stamps $(FLOW_DIR)/4_cts.odb
	$(call flow_stamp,$(FLOW_DIR)/4_cts.odb $(LIF_SDC) $(FLOW_CORNERS) flow/5_groute.tcl,PNR=$(PNR) PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/5_groute.odb: $(STAMP_DIR)/5_groute.md5
	$(call run_stage,5_groute)
	@head -4 $(REPORT_DIR)/5_groute_timing.rpt | tail -2

$(STAMP_DIR)/6_droute.md5: flow-stamps $(FLOW_DIR)/5_groute.odb
	$(call flow_stamp,$(FLOW_DIR)/5_groute.odb $(LIF_SDC) $(FLOW_CORNERS) flow/6_droute.tcl,PNR=$(PNR) PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/6_droute.odb: $(STAMP_DIR)/6_droute.md5
	$(call run_stage,6_droute)
	@head -4 $(REPORT_DIR)/6_droute_timing.rpt | tail -2

# ============================================================================
# Fill and final views
# ============================================================================

$(STAMP_DIR)/7_finish.md5: flow-stamps $(FLOW_DIR)/6_droute.odb
	$(call flow_stamp,$(FLOW_DIR)/6_droute.odb $(FLOW_COMMON) flow/7_finish.tcl,PNR=$(PNR) PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/7_finish.odb: $(STAMP_DIR)/7_finish.md5
	$(call run_stage,7_finish)

$(FLOW_DIR)/6_droute.spef: $(FLOW_DIR)/6_droute.odb
$(FLOW_DIR)/7_finish.def: $(FLOW_DIR)/7_finish.odb

# ============================================================================
# Extraction
# ============================================================================

# The ECO and the hand-off read parasitics from the open extractor, which
# sign-off uses too (tools/README.rst)
EXTRACT = $(OPENROAD) -exit -no_splash flow/extract.tcl

$(STAMP_DIR)/7_extract.md5: flow-stamps $(FLOW_DIR)/7_finish.def
	$(call flow_stamp,$(FLOW_DIR)/7_finish.def $(FLOW_COMMON) flow/extract.tcl,)

$(FLOW_DIR)/7_finish.spef: $(STAMP_DIR)/7_extract.md5
	@mkdir -p $(LOG_DIR)
	@DEF=$(FLOW_DIR)/7_finish.def SPEF=$@ $(EXTRACT) > $(LOG_DIR)/7_extract.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/7_extract.log; exit 1; }

# ============================================================================
# ECO on the finished database
# ============================================================================

$(STAMP_DIR)/8_eco.md5: flow-stamps $(FLOW_DIR)/7_finish.odb $(FLOW_DIR)/7_finish.spef
	$(call flow_stamp,$(FLOW_DIR)/7_finish.odb $(FLOW_DIR)/7_finish.spef $(LIF_SDC) $(FLOW_CORNERS) flow/8_eco.tcl,PNR=$(PNR) PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/8_eco.odb: $(STAMP_DIR)/8_eco.md5
	$(call run_stage,8_eco)

$(FLOW_DIR)/8_eco.def $(FLOW_DIR)/8_eco.v: $(FLOW_DIR)/8_eco.odb

$(STAMP_DIR)/8_extract.md5: flow-stamps $(FLOW_DIR)/8_eco.odb
	$(call flow_stamp,$(FLOW_DIR)/8_eco.def $(LIF_SDC) $(FLOW_CORNERS) flow/extract.tcl flow/8_report.tcl,PNR=$(PNR) PERIOD=$(FLOW_PERIOD))

$(FLOW_DIR)/8_eco.spef: $(STAMP_DIR)/8_extract.md5
	@mkdir -p $(LOG_DIR)
	@DEF=$(FLOW_DIR)/8_eco.def SPEF=$@ $(EXTRACT) > $(LOG_DIR)/8_extract.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/8_extract.log; exit 1; }
	$(call run_stage,8_report)
	@head -4 $(REPORT_DIR)/8_eco_timing.rpt | tail -2

# ============================================================================
# GDS
# ============================================================================

# The final DEF merged with the kit's cell layouts in KLayout. The macros
# have no layout and stay empty, as black boxes.
KLAYOUT      := klayout
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_2048x39.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)
GDS_CELLS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY    := fake.*

$(STAMP_DIR)/gds.md5: flow-stamps $(FLOW_DIR)/8_eco.def
	$(call flow_stamp,$(FLOW_DIR)/8_eco.def scripts/merge_gds.py,$(GDS_EMPTY))

$(FLOW_DIR)/lif.gds: $(STAMP_DIR)/gds.md5
	@mkdir -p $(LOG_DIR)
	@$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(FLOW_DIR)/8_eco.def -rd top=lif_top \
	  -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" \
	  -rd gds_files="$(GDS_CELLS)" -rd empty='$(GDS_EMPTY)' > $(LOG_DIR)/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(LOG_DIR)/gds.log; exit 1; }
	@tail -2 $(LOG_DIR)/gds.log

# ============================================================================
# Clock report
# ============================================================================

# Insertion delay and skew of clk on the routed design, at each corner
CLOCK_STAGE  ?= 8_eco
CLOCK_REPORT  = CLOCK_DEF=$(FLOW_DIR)/$(CLOCK_STAGE).def CLOCK_SPEF=$(FLOW_DIR)/$(CLOCK_STAGE).spef \
                SDC=$(LIF_SDC) openroad -threads 4 -exit -no_splash scripts/clock_report.tcl

clock-report: $(FLOW_DIR)/$(CLOCK_STAGE).odb $(FLOW_DIR)/$(CLOCK_STAGE).spef
	@mkdir -p $(REPORT_DIR) $(LOG_DIR)
	@for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_REPORT=$(REPORT_DIR)/clock_$$corner.rpt \
	    $(CLOCK_REPORT) > $(LOG_DIR)/clock_$$corner.log 2>&1 & \
	done; wait; \
	status=0; for corner in slow fast; do \
	  grep -E '^(FAIL|ERROR|CLOCK REPORT)' $(LOG_DIR)/clock_$$corner.log; \
	  grep -q '^CLOCK REPORT PASS' $(LOG_DIR)/clock_$$corner.log || status=1; \
	done; exit $$status

# Each case sets a limit that the design cannot meet; the report must fail
# on it, naming that limit
clock-report-selftest: $(FLOW_DIR)/$(CLOCK_STAGE).odb
	@mkdir -p $(LOG_DIR)
	@for case in tests/cases/clock_report_*.env; do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(LOG_DIR)/selftest_$$(basename $$case .env).log; \
	  env $$(grep -v '^#' $$case) CLOCK_CORNER=slow CLOCK_REPORT=$$log.rpt $(CLOCK_REPORT) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ -z "$$expect" ] || ! grep -q "^FAIL slow $$expect" $$log; then \
	    echo "selftest: $$case was not rejected for $$expect"; exit 1; \
	  fi; \
	  echo "selftest: $$case rejected for $$expect"; \
	done

# ============================================================================
# Hand-off views and timing
# ============================================================================

# Each session reads one mode at one corner at one grade's core period. The
# timing views are of func alone, each mode gets its SDC at each grade, and
# both modes are reported at both corners at both grades. The sessions run
# one at a time on HANDOFF_THREADS.
# Q and D are handed off at the base grade alone, from their own sessions.
HANDOFF_DIR     := $(FLOW_DIR)/handoff
HANDOFF_THREADS ?= 4
ifneq ($(filter q d,$(LAYOUT)),)
HANDOFF_GRADES  := base:1000
HANDOFF_VIEWS   := base:func:slow base:func:fast base:shift:slow
else
HANDOFF_GRADES  := fast:833 base:1000
HANDOFF_VIEWS   := fast:func:slow fast:func:fast fast:shift:slow base:func:slow base:shift:slow
endif
HANDOFF_NAMES   := $(foreach grade,$(HANDOFF_GRADES),$(firstword $(subst :, ,$(grade))))
HANDOFF_TIMING  := $(foreach grade,$(HANDOFF_NAMES),$(addprefix $(grade):,func:slow func:fast shift:slow shift:fast))
HANDOFF_REPORTS := $(foreach view,$(HANDOFF_TIMING),$(HANDOFF_DIR)/lif_timing_$(subst :,_,$(view)).rpt)
HANDOFF_FILES   := $(addprefix $(HANDOFF_DIR)/,lif.gds lif.lef lif_slow.lib lif_fast.lib lif.v lif_lvs.v lif.spef \
                     $(foreach grade,$(HANDOFF_NAMES),lif_$(grade)_func.sdc lif_$(grade)_shift.sdc)) $(HANDOFF_REPORTS)
HANDOFF_RUN      = HANDOFF_THREADS=$(HANDOFF_THREADS) SDC=$(LIF_SDC) FLOW_DIR=$(FLOW_DIR) $(PNR) -exit -no_splash
grade_period     = $(patsubst $(1):%,%,$(filter $(1):%,$(HANDOFF_GRADES)))

.PHONY: handoff handoff-notes

handoff: $(HANDOFF_FILES)

$(STAMP_DIR)/handoff.md5: flow-stamps $(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/8_eco.spef $(FLOW_DIR)/lif.gds
	$(call flow_stamp,$(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/8_eco.spef $(FLOW_DIR)/lif.gds $(LIF_SDC) \
	  $(FLOW_COMMON) flow/corners.tcl flow/9_handoff.tcl scripts/handoff_timing.tcl,PNR=$(PNR) $(HANDOFF_GRADES))

$(HANDOFF_FILES) &: $(STAMP_DIR)/handoff.md5
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	@for view in $(HANDOFF_VIEWS); do \
	  grade=$${view%%:*}; rest=$${view#*:}; mode=$${rest%:*}; corner=$${rest#*:}; \
	  period=$$(case $$grade in fast) echo $(call grade_period,fast);; base) echo $(call grade_period,base);; esac); \
	  log=$(LOG_DIR)/9_handoff_$${grade}_$${mode}_$$corner.log; \
	  LIF_CORE_PERIOD=$$period HANDOFF_GRADE=$$grade SIGNOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    $(HANDOFF_RUN) flow/9_handoff.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "hand-off views of $$mode at $$corner, $$grade grade, failed, see $$log"; exit 1; }; \
	done
	@for view in $(HANDOFF_TIMING); do \
	  grade=$${view%%:*}; rest=$${view#*:}; mode=$${rest%:*}; corner=$${rest#*:}; \
	  period=$$(case $$grade in fast) echo $(call grade_period,fast);; base) echo $(call grade_period,base);; esac); \
	  log=$(LOG_DIR)/9_timing_$${grade}_$${mode}_$$corner.log; \
	  LIF_CORE_PERIOD=$$period HANDOFF_GRADE=$$grade SIGNOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	    TIMING_REPORT=$(HANDOFF_DIR)/lif_timing_$${grade}_$${mode}_$$corner.rpt \
	    $(HANDOFF_RUN) scripts/handoff_timing.tcl > $$log 2>&1 \
	    || { tail -20 $$log; echo "timing of $$mode at $$corner, $$grade grade, failed, see $$log"; exit 1; }; \
	  grep -E '^(func|shift) ' $$log | sed "s/^/$$grade /"; \
	done
	@cp $(FLOW_DIR)/lif.gds $(HANDOFF_DIR)/lif.gds
	@cp $(FLOW_DIR)/8_eco.spef $(HANDOFF_DIR)/lif.spef
	@for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "hand-off: $$file was not written"; exit 1; }; \
	done
	@ls -l $(HANDOFF_DIR)

# Timing excerpts and the pin table of the integration notes, from the
# hand-off files of one run of runs/runs.csv (make handoff-notes RUN=route-6).
# A derivative's go to runs/timing_excerpts_q.rst or _d.rst and to its own
# pin table.
handoff-notes: $(HANDOFF_FILES)
	@test -n "$(RUN)" || { echo "handoff-notes: name the run of the database, as RUN=route-6"; exit 1; }
	$(PYTHON) scripts/timing_excerpts.py --run $(RUN) --layout $(LAYOUT) \
	  --out runs/timing_excerpts$(if $(filter-out lif,$(LAYOUT)),_$(LAYOUT)).rst $(HANDOFF_REPORTS)
	$(PYTHON) scripts/pin_table.py --run $(RUN) --doc doc/integration.rst \
	  $(if $(filter-out lif,$(LAYOUT)),--marker "Pin positions of $(LAYOUT_TITLE)") $(HANDOFF_DIR)/lif.lef

# Signal pins of a layout against its pin plan (1.3's pin map for lif, the
# pin table's for q and d); the self-test moves one planned pin by 0.1 nm
# and must see the check fail
PIN_DEF ?= $(FLOW_DIR)/8_eco.def

.PHONY: pin-plan pin-plan-selftest pin-plan-table
pin-plan: $(PIN_DEF)
	$(PYTHON) scripts/pin_plan.py $(PIN_DEF) --check $(PIN_PLAN)

# A derivative's plan must be the one that its pin table gives
PIN_TABLE := flow/pin_table_$(LAYOUT).txt

pin-plan-table:
	@test -f $(PIN_TABLE) || { echo "layout $(LAYOUT) has no pin table"; exit 1; }
	@mkdir -p build
	$(PYTHON) scripts/pin_plan.py --table $(PIN_TABLE) --write build/$(notdir $(PIN_PLAN)) > /dev/null
	@cmp -s build/$(notdir $(PIN_PLAN)) $(PIN_PLAN) || { echo "$(PIN_PLAN) is not the plan of $(PIN_TABLE)"; exit 1; }
	@echo "pin plan of $(LAYOUT_TITLE) equals its pin table"

pin-plan-selftest: $(PIN_DEF)
	@mkdir -p $(REPORT_DIR)
	@awk 'done == 0 && /^place_pin/ { sub(/-location \{[0-9.]+/, "&1"); done = 1 } { print }' $(PIN_PLAN) > $(REPORT_DIR)/pin_plan_bad.tcl
	@if $(PYTHON) scripts/pin_plan.py $(PIN_DEF) --check $(REPORT_DIR)/pin_plan_bad.tcl > /dev/null; then \
	  echo "pin plan check accepted a moved pin"; exit 1; fi
	@echo "pin plan check refuses a moved pin"

# Hold buffers of the routed layout against the specification's budget,
# scaled for D by the ratio of its freeze netlist's cell area after scan
# to 2.0's (7,535.4 / 7,320.4)
HOLD_BUDGET := $(if $(filter d,$(LAYOUT)),1029,1000)

.PHONY: hold-budget
hold-budget: $(FLOW_DIR)/8_eco.def
	$(PYTHON) scripts/hold_budget.py $(FLOW_DIR)/8_eco.def --limit $(HOLD_BUDGET)

clean-flow:
	rm -rf $(FLOW_DIR)

# ============================================================================
# Protocol models and landing checks
# ============================================================================

include model/model.mk
include ci.mk

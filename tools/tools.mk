# ----------------------------------------------------------------------------
# tools.mk    Tool commands, synthesis and equivalence rules
# ----------------------------------------------------------------------------

# ============================================================================
# Tools
# ============================================================================

THREADS       := 8

SYNTH         := gatesyn
SYNTH_THREADS := $(THREADS)
PNR           := laypnr -threads $(THREADS)
SIM           := poppy sim --threads $(THREADS) --build-threads $(THREADS)
EQ            := eqcheck
EQ_THREADS    := $(THREADS)

# ============================================================================
# Kit
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
ASAP7_DIR     := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS    := $(ASAP7_DIR)/lib/NLDM

# Slow corner in the three flavours, macros last
SS_LIBS       := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                   $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS    := $(addprefix $(ASAP7_LIBS)/,fakeregfile_128x64.lib fakeregfile_64x64.lib fakeram7_2048x39.lib)
SYNTH_LEFS    := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(addprefix $(ASAP7_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
                   asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeregfile_64x64.lef fakeram7_2048x39.lef)

# ============================================================================
# Sources
# ============================================================================

RTL_LIST      := rtl/files.f
RTL_FILES      = $(shell sed -e 's://.*::' -e '/^[[:space:]]*$$/d' -e '/^+/d' $(RTL_LIST) 2>/dev/null)
LIF_SDC       := constraints/lif.sdc

# A stamp is rewritten only when the md5 sums of its inputs change, so
# rules rerun on content and not on dates. The scratch file carries the
# shell's number, since both layouts' builds may check one stamp at once.
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1) && echo '$(2)'; } > $@.new$$$$; \
	if cmp -s $@.new$$$$ $@; then rm $@.new$$$$; else mv $@.new$$$$ $@; fi
endef

.PHONY: synth eq tools-stamps

# ============================================================================
# Synthesis
# ============================================================================

# 2.0 and Q read the one netlist, synthesized at the fast grade's period.
# A derivative with other sizes sets its own folder, period and defines.
SYNTH_PERIOD  ?= 833
SYNTH_DIR     ?= build/synth
SYNTH_DEFINES ?=
SYNTH_NETLIST := $(SYNTH_DIR)/lif.v
SYNTH_WORDS    = out=$(SYNTH_DIR) files=$(RTL_LIST) sdc=$(LIF_SDC) threads=$(SYNTH_THREADS) \
                 libs="$(SS_LIBS) $(MACRO_LIBS)" lefs="$(SYNTH_LEFS)" rc=$(ASAP7_DIR)/setRC.tcl \
                 keep=u_bit_* $(if $(SYNTH_DEFINES),defines=$(SYNTH_DEFINES))

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.md5: tools-stamps
	$(call content_stamp,$(RTL_LIST) $(RTL_FILES) $(LIF_SDC) tools/synth.tcl,$(SYNTH_WORDS) period=$(SYNTH_PERIOD))

# SDC-002 is a constraint that failed or named nothing, SDC-003 a register
# that no clock reaches and SDC-006 a port bus without a delay
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	@rm -f $@
	@echo "$(SYNTH) tools/synth.tcl out=$(SYNTH_DIR) sdc=$(LIF_SDC) > $(SYNTH_DIR)/synth.log"
	@LIF_CORE_PERIOD=$(SYNTH_PERIOD) $(SYNTH) tools/synth.tcl $(SYNTH_WORDS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E '\[SDC-00[236]\]' $(SYNTH_DIR)/synth.log; then \
	  echo "synthesis: a constraint names nothing or an endpoint is unconstrained"; rm -f $@; exit 1; fi
	@grep -E '\[FLOW-040\]' $(SYNTH_DIR)/synth.log

# ============================================================================
# Equivalence
# ============================================================================

# The last netlist of the layout flow; the layout's make sets it
EQ_DIR        ?= build/eq
EQ_NETLIST    ?= $(SYNTH_NETLIST)
EQ_WORDS       = netlist=$(EQ_NETLIST) out=$(EQ_DIR) files=$(RTL_LIST) threads=$(EQ_THREADS) \
                 libs="$(SS_LIBS) $(MACRO_LIBS)" hints=$(SYNTH_DIR)/stages \
                 synth="$(SYNTH)" eq="$(EQ)" $(if $(SYNTH_DEFINES),defines=$(SYNTH_DEFINES))

eq: $(EQ_DIR)/equivalent

$(EQ_DIR)/inputs.md5: tools-stamps $(EQ_NETLIST)
	$(call content_stamp,$(RTL_LIST) $(RTL_FILES) $(EQ_NETLIST) tools/eq.tcl tools/lif_eq.yaml,$(EQ_WORDS))

# The synthesis stages guide the proof of the layout's netlist too
$(EQ_DIR)/equivalent: $(EQ_DIR)/inputs.md5 $(SYNTH_NETLIST)
	@rm -f $@
	@echo "tclsh tools/eq.tcl netlist=$(EQ_NETLIST) out=$(EQ_DIR)"
	@tclsh tools/eq.tcl $(EQ_WORDS)
	@touch $@

tools-stamps:

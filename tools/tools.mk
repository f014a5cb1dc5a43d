# ----------------------------------------------------------------------------
# tools.mk  Commands of synthesis and layout
# ----------------------------------------------------------------------------

THREADS        := 4
SYNTH          := gatesyn
PNR            := laypnr

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_FLAVOURS := LVT RVT
SYNTH_LIBS     := $(foreach vt,$(SYNTH_FLAVOURS),$(sort $(wildcard \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*)))
SYNTH_LIBS     := $(filter-out %FAKE.lib,$(SYNTH_LIBS))
SYNTH_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# synthesize TOP OUT SDC SOURCES MACRO_LIBS MACRO_LEFS BLACKBOXES
define synthesize
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_SOURCES='$(4)' \
	SYNTH_MACRO_LIBS='$(5)' SYNTH_LEFS='$(SYNTH_LEFS) $(6)' SYNTH_BLACKBOXES='$(7)' \
	SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_THREADS='$(THREADS)' \
	$(SYNTH) --run-record $(2)/synth/run.json tools/synth.tcl > $(2)/synth/log.txt 2>&1
endef

# ============================================================================
# Layout
# ============================================================================

# layout LEVEL BUILD SCRIPT LOG [VARIABLES]
define layout
	FLOW_LEVEL='$(1)' FLOW_BUILD='$(2)' PLATFORM_DIR='$(PLATFORM_DIR)' $(5) \
	$(PNR) -threads $(THREADS) -no_splash -exit $(3) > $(4) 2>&1
endef

# ============================================================================
# Installed tools
# ============================================================================

TOOLS := signoff gatesyn laypnr poppy eqcheck openroad verilator

.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools: $(TOOLS)"

# ============================================================================
# Equivalence
# ============================================================================

# equivalence TOP BUILD NETLIST SOURCES CLOCKS CONSTANTS BLACKBOXES
define equivalence
	tools/eqcheck.sh '$(1)' '$(2)' '$(3)' '$(SYNTH_LIBS) $(MEMORY)' '$(4)' '$(5)' '$(6)' '$(7)'
endef

# Mutated RTL copies against the RTL. Both sides hold only clock gates and
# memories besides RTL, so only their libraries are read.
MUTANT_CHECK   := tools/eqcheck_mutant.sh
MUTANT_LIBS     = $(strip $(foreach lib,$(SYNTH_LIBS),$(if $(findstring _SEQ_RVT_SS_,$(lib)),$(lib))) $(MEMORY))

# Clock-gated RTL against its ungated form. The memory model is read as RTL,
# so only the library of the ICG is given.
GATED_CHECK    := tools/eqcheck_gated.sh
GATED_LIBS      = $(strip $(foreach lib,$(SYNTH_LIBS),$(if $(findstring _SEQ_RVT_SS_,$(lib)),$(lib))))

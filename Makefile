# ----------------------------------------------------------------------------
# Makefile  Lane quad from RTL to GDS and hand-off views
# ----------------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build
LANE         := $(BUILD)/lane
QUAD         := $(BUILD)/quad
VIEWS        := $(LANE)/views

include tools/tools.mk
include tools/checks.mk

LANE_RTL     ?= $(shell scripts/rtl_files.sh vpu_lane)
QUAD_RTL     ?= $(shell scripts/rtl_files.sh vpu_quad)
MEMORY       := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
MEMORY_LEF   := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: all synth-lane global-lane place-lane synth-quad place-quad early check-floorplan clean FORCE
.PHONY: cts-lane route-lane final-lane cts-quad route-quad final-quad views pictures
.DELETE_ON_ERROR:
.SECONDARY:

all: final-quad

# ============================================================================
# Content stamps
# ============================================================================

# A stamp changes only when the content of its inputs does, so a touched
# file rebuilds nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define timed
	@mkdir -p $(dir $(1))
	@start=$$(date +%s); $(2); status=$$?; \
	echo "$(notdir $(1)) $$(( $$(date +%s) - start )) s" >> $(dir $(1))times.txt; exit $$status
endef

FLOW_COMMON = flow/common.tcl tools/layout_options.tcl flow/%/settings.tcl constraints/%.sdc constraints/%_func.sdc

$(BUILD)/%/stamps/pdn:        flow/pdn.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(BUILD)/%/stamps/scan_swap:  flow/scan_swap.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(BUILD)/%/stamps/global:     flow/global_place.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(BUILD)/%/stamps/stitch:     flow/scan_stitch.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(BUILD)/%/stamps/detail:     flow/detail_place.tcl flow/stage_checks.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(BUILD)/%/stamps/floorplan:  flow/floorplan.tcl flow/%/outline.tcl flow/%/macros.tcl flow/%/pins.tcl \
                              $(FLOW_COMMON) FORCE ; $(stamp)
$(BUILD)/%/stamps/cts:        flow/cts.tcl flow/netlist.tcl flow/stage_checks.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(BUILD)/%/stamps/route:      flow/route.tcl flow/early_clock.tcl flow/stage_checks.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(BUILD)/%/stamps/final:      flow/final.tcl $(FLOW_COMMON) FORCE ; $(stamp)
$(BUILD)/%/stamps/gds:        flow/gds.py FORCE ; $(stamp)
$(BUILD)/%/stamps/picture:    scripts/picture.py FORCE ; $(stamp)

$(LANE)/stamps/synth: $(LANE_RTL) constraints/lane.sdc constraints/lane_func.sdc tools/synth.tcl tools/tools.mk FORCE ; $(stamp)
$(QUAD)/stamps/synth: $(QUAD_RTL) constraints/quad.sdc constraints/quad_func.sdc tools/synth.tcl tools/tools.mk FORCE ; $(stamp)
$(LANE)/stamps/views: flow/views.tcl flow/common.tcl flow/lane/settings.tcl constraints/lane.sdc FORCE ; $(stamp)

# The top rebuilds only when the lane's abstract or timing views change.
$(QUAD)/stamps/lane_views: $(VIEWS)/vpu_lane.lef $(VIEWS)/vpu_lane_SS.lib $(VIEWS)/vpu_lane_TT.lib \
                           $(VIEWS)/vpu_lane_FF.lib FORCE ; $(stamp)

# ============================================================================
# Synthesis
# ============================================================================

synth-lane: $(LANE)/synth.v
synth-quad: $(QUAD)/synth.v

$(LANE)/synth.v: $(LANE)/stamps/synth
	@mkdir -p $(LANE)/synth
	$(call timed,$(LANE)/logs/synth,$(call synthesize,vpu_lane,$(LANE),constraints/lane_func.sdc,$(LANE_RTL),$(MEMORY),$(MEMORY_LEF),))

# The quad sees each lane as a block with the routed lane's slow view.
$(QUAD)/synth.v: $(QUAD)/stamps/synth $(QUAD)/stamps/lane_views
	@mkdir -p $(QUAD)/synth
	$(call timed,$(QUAD)/logs/synth,$(call synthesize,vpu_quad,$(QUAD),constraints/quad_func.sdc,$(QUAD_RTL),$(MEMORY) $(VIEWS)/vpu_lane_SS.lib,$(MEMORY_LEF) $(VIEWS)/vpu_lane.lef,vpu_lane))

# ============================================================================
# Placement stages
# ============================================================================

define stage
	$(call timed,$(BUILD)/$(1)/logs/$(2),$(call layout,$(1),$(BUILD)/$(1),flow/$(3).tcl,$(BUILD)/$(1)/logs/$(2).log,LANE_VIEWS='$(VIEWS)'))
	@! grep -E 'WARNING STA-[0-9]+\].* not found' $(BUILD)/$(1)/logs/$(2).log || { echo "$(2): a constraint matches nothing"; exit 1; }
endef

$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/synth.v $(BUILD)/%/stamps/floorplan
	$(call stage,$*,1_floorplan,floorplan)

$(QUAD)/1_floorplan.odb: $(QUAD)/stamps/lane_views

$(BUILD)/%/2_pdn.odb: $(BUILD)/%/1_floorplan.odb $(BUILD)/%/stamps/pdn
	$(call stage,$*,2_pdn,pdn)

$(BUILD)/%/3_scan.odb: $(BUILD)/%/2_pdn.odb $(BUILD)/%/stamps/scan_swap
	$(call stage,$*,3_scan,scan_swap)

$(BUILD)/%/4_global.odb: $(BUILD)/%/3_scan.odb $(BUILD)/%/stamps/global
	$(call stage,$*,4_global,global_place)

$(BUILD)/%/5_stitch.odb: $(BUILD)/%/4_global.odb $(BUILD)/%/stamps/stitch
	$(call stage,$*,5_stitch,scan_stitch)

$(BUILD)/%/6_placed.odb: $(BUILD)/%/5_stitch.odb $(BUILD)/%/stamps/detail
	$(call stage,$*,6_placed,detail_place)

$(BUILD)/%/placed.def: $(BUILD)/%/6_placed.odb ;

global-lane: $(LANE)/4_global.odb
place-lane: $(LANE)/placed.def
place-quad: $(QUAD)/placed.def

# ============================================================================
# Clock tree, routing and final files
# ============================================================================

$(BUILD)/%/7_cts.odb: $(BUILD)/%/6_placed.odb $(BUILD)/%/stamps/cts
	$(call stage,$*,7_cts,cts)

$(BUILD)/%/8_route.odb: $(BUILD)/%/7_cts.odb $(BUILD)/%/stamps/route
	$(call stage,$*,8_route,route)

$(BUILD)/%/final.def: $(BUILD)/%/8_route.odb $(BUILD)/%/stamps/final
	$(call stage,$*,9_final,final)

$(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.def ;

# The GDS merge runs in KLayout's Python. The memories have no layout and
# stay black boxes. The quad takes the routed lane's GDS whole.
GDS_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(MEMORY_LEF)
GDS_CELLS    = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

define stream
	$(call timed,$(BUILD)/$(1)/logs/gds,$(LAYOUT_PYTHON) flow/gds.py --def $(BUILD)/$(1)/final.def --top $(2) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) $(3) --cells $(GDS_CELLS) \
	  --black-box fakeregfile_128x64 $(4) --out $(BUILD)/$(1)/final.gds > $(BUILD)/$(1)/logs/gds.log 2>&1)
endef

$(LANE)/final.gds: $(LANE)/final.def $(LANE)/stamps/gds
	$(call stream,lane,vpu_lane,,)

$(QUAD)/final.gds: $(QUAD)/final.def $(QUAD)/stamps/gds $(LANE)/final.gds
	$(call stream,quad,vpu_quad,$(VIEWS)/vpu_lane.lef,--block vpu_lane=$(LANE)/final.gds)

cts-lane: $(LANE)/7_cts.odb
route-lane: $(LANE)/8_route.odb
final-lane: $(LANE)/final.gds $(LANE)/final.png views
cts-quad: $(QUAD)/7_cts.odb
route-quad: $(QUAD)/8_route.odb
final-quad: $(QUAD)/final.gds $(QUAD)/final.png

# ============================================================================
# Lane views for the quad
# ============================================================================

# Written from the routed lane, one session a corner, or the fast view takes
# the slow clock-to-output. The slow session also writes the abstract, the
# netlist and the parasitics.
views: $(VIEWS)/vpu_lane.lef $(VIEWS)/vpu_lane_SS.lib $(VIEWS)/vpu_lane_TT.lib $(VIEWS)/vpu_lane_FF.lib

$(VIEWS)/vpu_lane_%.lib: $(LANE)/8_route.odb $(LANE)/stamps/views
	@mkdir -p $(VIEWS)
	$(call timed,$(LANE)/logs/views_$*,$(call layout,lane,$(LANE),flow/views.tcl,$(LANE)/logs/views_$*.log,FLOW_CORNER=$*))

$(VIEWS)/vpu_lane.lef $(VIEWS)/vpu_lane.v $(VIEWS)/vpu_lane.spef: $(VIEWS)/vpu_lane_SS.lib ;

# ============================================================================
# Hand-off views of the quad
# ============================================================================

# The quad's views are written as the lane's are, one session a corner, with
# the lanes read through their own views at that corner. The slow session
# also writes the abstract and the netlist, and each mode's constraints come
# from a session of their own at SS.
HANDOFF       := $(BUILD)/handoff
HANDOFF_QUAD  ?= $(QUAD)
HANDOFF_LANE  := vpu_lane.lef vpu_lane_SS.lib vpu_lane_TT.lib vpu_lane_FF.lib vpu_lane.v vpu_lane.spef
HANDOFF_FILES := vpu_quad.gds vpu_quad.lef vpu_quad_SS.lib vpu_quad_TT.lib vpu_quad_FF.lib vpu_quad.v vpu_lane.v \
                 vpu_quad_SS.spef vpu_quad_FF.spef vpu_lane_SS.spef vpu_lane_FF.spef \
                 vpu_quad_func.sdc vpu_quad_shift.sdc $(addprefix lane/,$(HANDOFF_LANE))

.PHONY: handoff read-back read-back-negative

handoff: $(HANDOFF)/MANIFEST

$(QUAD)/stamps/handoff: flow/handoff.tcl flow/common.tcl tools/layout_options.tcl flow/quad/settings.tcl \
                        constraints/quad.sdc constraints/quad_func.sdc constraints/quad_shift.sdc FORCE ; $(stamp)
$(LANE)/stamps/handoff: flow/handoff.tcl flow/common.tcl tools/layout_options.tcl flow/lane/settings.tcl \
                        constraints/lane.sdc constraints/lane_func.sdc FORCE ; $(stamp)

# handoff_session LEVEL FOLDER NAME VARIABLES
define handoff_session
	@mkdir -p $(HANDOFF) $(2)/logs
	$(call timed,$(2)/logs/handoff_$(3),$(call layout,$(1),$(2),flow/handoff.tcl,$(2)/logs/handoff_$(3).log,LANE_VIEWS='$(VIEWS)' FLOW_HANDOFF='$(HANDOFF)' $(4)))
endef

$(HANDOFF)/vpu_quad_SS.lib: HANDOFF_WRITES := liberty spef netlist abstract
$(HANDOFF)/vpu_quad_TT.lib: HANDOFF_WRITES := liberty
$(HANDOFF)/vpu_quad_FF.lib: HANDOFF_WRITES := liberty spef

$(HANDOFF)/vpu_quad_%.lib: $(HANDOFF_QUAD)/8_route.odb $(QUAD)/stamps/handoff $(QUAD)/stamps/lane_views
	$(call handoff_session,quad,$(HANDOFF_QUAD),$*,FLOW_CORNER=$* FLOW_WRITES='$(HANDOFF_WRITES)')

$(HANDOFF)/vpu_quad_SS.spef $(HANDOFF)/vpu_quad.v $(HANDOFF)/vpu_quad.lef: $(HANDOFF)/vpu_quad_SS.lib ;
$(HANDOFF)/vpu_quad_FF.spef: $(HANDOFF)/vpu_quad_FF.lib ;

$(HANDOFF)/vpu_quad_%.sdc: $(HANDOFF_QUAD)/8_route.odb $(QUAD)/stamps/handoff $(QUAD)/stamps/lane_views
	$(call handoff_session,quad,$(HANDOFF_QUAD),$*,FLOW_CORNER=SS FLOW_MODE=$* FLOW_WRITES=sdc)

$(HANDOFF)/vpu_lane_%.spef: $(LANE)/8_route.odb $(LANE)/stamps/handoff
	$(call handoff_session,lane,$(LANE),$*,FLOW_CORNER=$* FLOW_WRITES=spef)

$(HANDOFF)/vpu_quad.gds: $(HANDOFF_QUAD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/vpu_lane.v: $(VIEWS)/vpu_lane.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lane/%: $(VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# The list is written only once the views read back clean.
$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) scripts/read_back.py constraints/quad.sdc
	@$(MAKE) --no-print-directory read-back
	@cd $(HANDOFF) && for file in $(HANDOFF_FILES); do \
	  printf '%-22s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1); \
	done > MANIFEST.new && mv MANIFEST.new MANIFEST
	@cat $@

# The views as an integrator reads them. The negative run breaks copies of
# them and passes only if each break is caught.
read-back:
	@BUILD='$(BUILD)' python3 scripts/read_back.py --views $(HANDOFF)

read-back-negative:
	@BUILD='$(BUILD)' python3 scripts/read_back.py --views $(HANDOFF) --negative $(BUILD)/read_back_negative

# ============================================================================
# ECO of the routed quad
# ============================================================================

# An ECO leaves the RTL, the bench and the layout scripts as they are, so the
# rules above still rebuild the released databases. ECO=NAME takes its RTL and
# bench changes from eco/NAME_rtl.patch and eco/NAME_bench.patch, and its new
# test inputs from eco/NAME_cases, applied to copies in build/NAME/src.
.PHONY: eco-sources eco-synth eco-layout eco-frozen own-checks-eco

ifneq ($(ECO),)

ECO_NAME          := $(ECO)
ECO_BUILD         := $(BUILD)/$(ECO_NAME)
ECO_SRC           := $(ECO_BUILD)/src
ECO_RTL_PATCHES   ?= $(wildcard eco/$(ECO_NAME)_rtl.patch)
ECO_BENCH_PATCHES ?= $(wildcard eco/$(ECO_NAME)_bench.patch)
ECO_RTL           := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(QUAD_RTL))

eco-sources: $(ECO_SRC)/done
eco-synth: $(ECO_BUILD)/synth.v
eco-layout: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png

# ECO sources

$(ECO_BUILD)/stamps/src: $(shell find rtl tb tests/cases $(wildcard eco/$(ECO_NAME)_cases) -type f 2>/dev/null | sort) \
                         $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES) FORCE ; $(stamp)

$(ECO_SRC)/done: $(ECO_BUILD)/stamps/src
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES); do \
	  patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@cp -r tests/cases $(ECO_SRC)/cases && { [ ! -d eco/$(ECO_NAME)_cases ] || cp eco/$(ECO_NAME)_cases/* $(ECO_SRC)/cases/; }
	@echo "$(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES)" > $@

# ECO synthesis, with the frozen script and constraints

$(ECO_BUILD)/stamps/synth: $(ECO_BUILD)/stamps/src constraints/quad.sdc constraints/quad_func.sdc tools/synth.tcl \
                           tools/tools.mk FORCE ; $(stamp)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/stamps/synth $(ECO_SRC)/done $(QUAD)/stamps/lane_views
	@mkdir -p $(ECO_BUILD)/synth
	$(call timed,$(ECO_BUILD)/logs/synth,$(call synthesize,vpu_quad,$(ECO_BUILD),constraints/quad_func.sdc,$(ECO_RTL),$(MEMORY) $(VIEWS)/vpu_lane_SS.lib,$(MEMORY_LEF) $(VIEWS)/vpu_lane.lef,vpu_lane))

# ECO layout. The patched netlist's changed cones go into the routed quad,
# with every start cell in place, and are routed incrementally.
ECO_FLOW := flow/common.tcl tools/layout_options.tcl flow/quad/settings.tcl constraints/quad.sdc constraints/quad_func.sdc

$(BUILD)/%/stamps/cones: scripts/eco_cones.py FORCE ; $(stamp)
$(BUILD)/%/stamps/eco:   flow/eco.tcl $(ECO_FLOW) FORCE ; $(stamp)

$(ECO_BUILD)/eco_patch.tcl: $(QUAD)/synth.v $(ECO_BUILD)/synth.v $(ECO_BUILD)/stamps/cones
	python3 scripts/eco_cones.py --frozen $(QUAD)/synth.v --patched $(ECO_BUILD)/synth.v --liberty $(SYNTH_LIBS) \
	  --macro-liberty $(MEMORY) $(VIEWS)/vpu_lane_SS.lib --prefix $(ECO_NAME)_ --tcl $@ --report $(ECO_BUILD)/eco_cones.json

$(ECO_BUILD)/8_route.odb: $(QUAD)/8_route.odb $(ECO_BUILD)/eco_patch.tcl $(ECO_BUILD)/stamps/eco
	@mkdir -p $(ECO_BUILD)/logs
	$(call timed,$(ECO_BUILD)/logs/eco,$(call layout,quad,$(ECO_BUILD),flow/eco.tcl,$(ECO_BUILD)/logs/eco.log,LANE_VIEWS='$(VIEWS)' ECO_START='$(QUAD)/8_route.odb' ECO_PATCH='$(ECO_BUILD)/eco_patch.tcl' ECO_PREFIX=$(ECO_NAME)_))
	@grep -E '^eco:' $(ECO_BUILD)/logs/eco.log

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef: $(ECO_BUILD)/8_route.odb $(BUILD)/$(ECO_NAME)/stamps/final
	$(call timed,$(ECO_BUILD)/logs/9_final,$(call layout,quad,$(ECO_BUILD),flow/final.tcl,$(ECO_BUILD)/logs/9_final.log,LANE_VIEWS='$(VIEWS)'))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(BUILD)/$(ECO_NAME)/stamps/gds $(LANE)/final.gds
	$(call stream,$(ECO_NAME),vpu_quad,$(VIEWS)/vpu_lane.lef,--block vpu_lane=$(LANE)/final.gds)

# The frozen check's exceptions of the ECO's sign-off configuration are the
# gates that the ECO removed. After a change to the patch, this writes them
# again for commit.
eco-frozen: $(ECO_BUILD)/8_route.odb
	python3 scripts/eco_frozen.py --summary $(ECO_BUILD)/reports/eco_summary.txt --out signoff/$(ECO_NAME)_frozen.toml

# The same checks on a quad after an ECO: its sign-off run's netlist and
# parasitics, its patched RTL, and its design file (designs/NAME.json).
.PHONY: own-checks-eco
own-checks-eco: $(ECO_SRC)/done
	@$(MAKE) --no-print-directory own-checks QUAD_NETLIST='$(BUILD)/signoff/$(ECO_NAME)/layout/final.v' \
	  QUAD_DEF='$(ECO_BUILD)/final.def' QUAD_SPEF_SS='$(BUILD)/signoff/$(ECO_NAME)/parasitics/SS.spef' \
	  QUAD_SPEF_FF='$(BUILD)/signoff/$(ECO_NAME)/parasitics/FF.spef' QUAD_RTL='$(ECO_RTL)' QUAD_DESIGN=designs/$(ECO_NAME).json

else

eco-sources eco-synth eco-layout eco-frozen own-checks-eco:
	@echo "$@: ECO=NAME names the patches in eco/, for example make eco-layout ECO=quad_eco2"; exit 2

endif

# ============================================================================
# Layout pictures
# ============================================================================

pictures: $(LANE)/final.png $(QUAD)/final.png

# Placement pictures drawn from the DEF, with no wires or power grid.
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MEMORY_LEF)

$(LANE)/final.png: PICTURE_TOP := vpu_lane
$(LANE)/final.png: PICTURE_WIDTH := 300
$(LANE)/final.png: PICTURE_BLOCKS :=
$(QUAD)/final.png: PICTURE_TOP := vpu_quad
$(QUAD)/final.png: PICTURE_WIDTH := 900
$(QUAD)/final.png: PICTURE_BLOCKS = --lef $(VIEWS)/vpu_lane.lef --block vpu_lane=$(LANE)/final.def
$(QUAD)/final.png: $(LANE)/final.def
$(BUILD)/$(or $(ECO),eco)/final.png: PICTURE_TOP := vpu_quad
$(BUILD)/$(or $(ECO),eco)/final.png: PICTURE_WIDTH := 900
$(BUILD)/$(or $(ECO),eco)/final.png: PICTURE_BLOCKS = --lef $(VIEWS)/vpu_lane.lef --block vpu_lane=$(LANE)/final.def
$(BUILD)/$(or $(ECO),eco)/final.png: $(LANE)/final.def

$(BUILD)/%/final.png: $(BUILD)/%/final.def $(BUILD)/%/stamps/picture
	@$(LAYOUT_PYTHON) scripts/picture.py --def $< --top $(PICTURE_TOP) --png $@ --width $(PICTURE_WIDTH) \
	  $(addprefix --lef ,$(PICTURE_LEFS)) $(PICTURE_BLOCKS) > $(BUILD)/$*/logs/picture.log 2>&1

# ============================================================================
# Checks
# ============================================================================

# Sign-off's early check, one level at a time.
early: early-lane early-quad

early-%: $(BUILD)/%/placed.def
	signoff run signoff/$*.toml --early $<

CHECK = PLATFORM_DIR='$(PLATFORM_DIR)' LANE_VIEWS='$(VIEWS)' openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: check-floorplan-lane check-floorplan-quad

check-floorplan-%: $(BUILD)/%/placed.def
	@CHECK_LEVEL=$* CHECK_BUILD=$(BUILD)/$* $(CHECK) > $(BUILD)/$*/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|PASS)' $(BUILD)/$*/logs/check_floorplan.log; exit $$status

clean:
	rm -rf $(LANE) $(QUAD)

# ============================================================================
# Equivalence of the placed netlists to the RTL
# ============================================================================

.PHONY: equiv-lane
equiv-lane: $(LANE)/placed.def
	$(call equivalence,vpu_lane,$(LANE),$(LANE)/placed.v,$(LANE_RTL),vclk,scan_en: 0,fakeregfile_128x64)

# ============================================================================
# Mutant proofs, outside continuous integration
# ============================================================================

# MUTANTS names a subset of tests/mutants/proofs.txt.
MUTANTS ?=

.PHONY: mutant-proofs
mutant-proofs:
	@MUTANT_CHECK='$(MUTANT_CHECK)' MUTANT_LIBS='$(MUTANT_LIBS)' \
	scripts/mutant_proofs.sh -t $(THREADS) -o $(BUILD)/mutant_proofs $(MUTANTS)

# ============================================================================
# Memory port clock gates
# ============================================================================

# The golden is the memory wrapper of MEMORY_GATE_BASE, a commit before the
# port clock gates. Both sides read the memory's model as RTL. The
# negative case enables the read gate by wr_en and must differ, because a
# read without a write then leaves the read data unchanged. MEMORY_GATE_RTL
# names another copy of the gated wrapper to check.
MEMORY_GATE_BASE   ?= de351f9
MEMORY_GATE_OUT    := $(BUILD)/memory_gate_proof
MEMORY_GATE_BUDGET ?= 900
MEMORY_GATE_MODELS := rtl/vpu_clock_gate.sv macros/fakeregfile_128x64.sv
MEMORY_WRAPPER     := rtl/vpu_sram_2p128x64.sv
MEMORY_GATE_RTL    ?= $(MEMORY_WRAPPER)

# The equivalence checker reads each ICG as the enable of its flip-flops. The
# miter runs both cases again with the ICG's simulation model, a latch, so
# that this reading is checked too.
MEMORY_GATE_ICG    := tb/models/ICGx1_ASAP7_75t_R.sv

.PHONY: memory-gate-proof
memory-gate-proof:
	@out=$(MEMORY_GATE_OUT); report=$$out/report.txt; \
	rm -rf $$out; mkdir -p $$out/src; \
	git show $(MEMORY_GATE_BASE):$(MEMORY_WRAPPER) > $$out/src/ungated.sv || exit 1; \
	sed '/u_read_gate/,/);/s/(rd_en)/(wr_en)/' $(MEMORY_GATE_RTL) > $$out/src/read_gate_wr_en.sv; \
	if grep -q vpu_clock_gate $$out/src/ungated.sv || ! grep -q vpu_clock_gate $(MEMORY_GATE_RTL); then \
	  echo "FAIL: memory gate proof, the golden has clock gates or the RTL has none"; exit 1; \
	fi; \
	if [ "$$(diff $(MEMORY_GATE_RTL) $$out/src/read_gate_wr_en.sv | grep -c '^>')" -ne 1 ]; then \
	  echo "FAIL: memory gate proof, the negative case does not change exactly one line"; exit 1; \
	fi; \
	printf '%-8s %-9s %-7s %-10s %-8s %s\n' check case expect result seconds verdict > $$report; \
	status=0; \
	for entry in "checker proof equal $(MEMORY_GATE_RTL)" "checker negative differ $$out/src/read_gate_wr_en.sv" \
	             "miter proof equal $(MEMORY_GATE_RTL)" "miter negative differ $$out/src/read_gate_wr_en.sv"; do \
	  set -- $$entry; \
	  work=$$out/$$1-$$2; \
	  start=$$(date +%s); \
	  if [ $$1 = checker ]; then \
	    $(GATED_CHECK) vpu_sram_2p128x64 $$work '$(GATED_LIBS)' "$$out/src/ungated.sv $(MEMORY_GATE_MODELS)" \
	      "$$4 $(MEMORY_GATE_MODELS)" clk $(MEMORY_GATE_BUDGET) $(THREADS) > $$work.log 2>&1; \
	  else \
	    scripts/memory_gate_miter.sh vpu_sram_2p128x64 $$work "$$out/src/ungated.sv $(MEMORY_GATE_MODELS) $(MEMORY_GATE_ICG)" \
	      "$$4 $(MEMORY_GATE_MODELS) $(MEMORY_GATE_ICG)" $(MEMORY_GATE_BUDGET) $(THREADS) > $$work.log 2>&1; \
	  fi; \
	  case $$? in 0) result=equal ;; 1) result=differ ;; 2) result=undecided ;; *) result=no-run ;; esac; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$result = $$3 ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  printf '%-8s %-9s %-7s %-10s %-8s %s\n' $$1 $$2 $$3 $$result $$seconds $$verdict | tee -a $$report; \
	  grep -v '^result:' $$work.log | sed "s/^/$$1 $$2: /" >> $$out/lines.txt; \
	done; \
	{ echo; cat $$out/lines.txt; } >> $$report; \
	if [ $$status -eq 0 ]; then \
	  echo "PASS: memory gate proof, gated wrapper equal and negative case differs in the checker and the miter (report in $$report)"; \
	else \
	  echo "FAIL: memory gate proof, see $$report"; \
	fi; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci
ci:
	scripts/ci.sh

# ============================================================================
# Own checks
# ============================================================================

# Each check takes the latest stage of both levels unless these name other
# files, and writes a short report into build/checks. BENCH_LOGS names a
# folder of bench logs other than the latest sign-off run's.
LANE_NETLIST    ?=
QUAD_NETLIST    ?=
LANE_DEF        ?=
QUAD_DEF        ?=
LANE_SPEF_SS    ?=
LANE_SPEF_FF    ?=
QUAD_SPEF_SS    ?=
QUAD_SPEF_FF    ?=
BENCH_LOGS      ?=

CHECKS          := $(BUILD)/checks
CELL_MODELS     := $(CHECKS)/models/asap7_cells.v
FLOORPLAN_CHECK := openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
OWN_CHECKS      := scan-shift reset-x flat-timing lane-latencies targets lane-workload-check

QUAD_DESIGN     ?=

export LANE_NETLIST QUAD_NETLIST LANE_DEF QUAD_DEF LANE_SPEF_SS LANE_SPEF_FF QUAD_SPEF_SS QUAD_SPEF_FF BENCH_LOGS
export QUAD_DESIGN

CHECK_SETTINGS   = BUILD='$(BUILD)' PLATFORM_DIR='$(PLATFORM_DIR)' LANE_VIEWS='$(VIEWS)' \
                   CELL_MODELS='$(CELL_MODELS)' CHECK_SIM='$(CHECK_SIM)' CHECK_TIMER='$(CHECK_TIMER)' \
                   FLOORPLAN_CHECK='$(FLOORPLAN_CHECK)' LANE_RTL='$(LANE_RTL)' QUAD_RTL='$(QUAD_RTL)'

.PHONY: own-checks $(OWN_CHECKS) unit-tests

unit-tests:
	scripts/unit_tests.sh -j $(THREADS)

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

scan-shift: $(CELL_MODELS)
	@$(CHECK_SETTINGS) python3 scripts/scan_shift.py

reset-x: $(CELL_MODELS)
	@$(CHECK_SETTINGS) python3 scripts/reset_x.py

flat-timing:
	@$(CHECK_SETTINGS) python3 scripts/flat_timing.py

# The sign-off bench's runs again, with probes in each lane copy. The targets
# read the fixed latencies from these logs.
lane-latencies:
	@mkdir -p $(CHECKS); scripts/lane_latencies.sh -j $(THREADS) -o $(CHECKS)/lanes > $(CHECKS)/lane_latencies.txt; \
	status=$$?; cat $(CHECKS)/lane_latencies.txt; exit $$status

targets:
	@$(CHECK_SETTINGS) python3 scripts/targets.py

# Lane 0's port traffic in the quad bench's workload run, which the lane's
# port bench replays. The check regenerates the case files into build and
# compares them with the committed ones.
.PHONY: lane-workload lane-workload-check

lane-workload:
	@$(CHECK_SETTINGS) python3 tests/gen_lane_workload.py --work $(CHECKS)/lane_workload/record

lane-workload-check:
	@mkdir -p $(CHECKS); $(CHECK_SETTINGS) python3 tests/gen_lane_workload.py --work $(CHECKS)/lane_workload/record \
	  --out $(CHECKS)/lane_workload/cases --compare tests/cases > $(CHECKS)/lane_workload.txt 2>&1; \
	status=$$?; cat $(CHECKS)/lane_workload.txt; exit $$status

# Workload power by group and unit, read from each level's sign-off run
.PHONY: power-groups
power-groups:
	@mkdir -p $(CHECKS); for level in lane quad; do \
	  python3 scripts/power_groups.py --instances $(BUILD)/signoff/$$level/power/instances.tsv \
	    --limits signoff/$$level.limits.toml --report $(BUILD)/signoff/$$level/report.json --level $$level --out $(CHECKS)/power_groups_$$level.txt > /dev/null || exit 1; \
	done; cat $(CHECKS)/power_groups_lane.txt $(CHECKS)/power_groups_quad.txt

# Every check runs, and the target fails if any of them does.
own-checks:
	@mkdir -p $(CHECKS); status=0; rm -f $(CHECKS)/own_checks.txt; \
	for check in $(OWN_CHECKS); do \
	  report=$(CHECKS)/$$(echo $${check%-check} | tr - _).txt; rm -f $$report; \
	  $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1 || status=1; \
	  grep -h '^\(PASS\|FAIL\):' $$report >> $(CHECKS)/own_checks.txt 2>/dev/null || \
	    { echo "FAIL: $$check gave no verdict, see $(CHECKS)/$$check.log" >> $(CHECKS)/own_checks.txt; status=1; }; \
	done; \
	cat $(CHECKS)/own_checks.txt; exit $$status

# ============================================================================
# Sign-off of both levels, outside continuous integration
# ============================================================================

# The lane first, since the quad's levels check reads the lane's report. A
# release run holds both levels to the release bars, at which nothing may
# stand in signoff/pending and only each level's own bench counts.
SIGNOFF_JOBS  ?= 12
SIGNOFF_FLAGS ?= --release

.PHONY: signoff
signoff: final-lane final-quad
	status=0; \
	signoff run signoff/lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/quad.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory power-groups || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

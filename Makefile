export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen
include tools/tools.mk

RTL := rtl/ufd_pkg.sv $(filter-out rtl/ufd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/dont_use.tcl constraints/func.sdc tools/layout_hooks.tcl
SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/ufd_engine.v
EQUIV_DIR := build/equiv
PLACED_DEF := build/detail_place/ufd_engine.def
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/ufd_engine_eco2.patch
ECO2_PATCHED := $(ECO2_SRC)/patch.log
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/ufd_engine.v
PLACED_NETLIST := build/detail_place/ufd_engine.v
# The derivative of release 1.2, whose stages are defined further down.
DENSE_DIR := build/dense
DENSE_FINAL := $(DENSE_DIR)/final
DENSE_ODB := $(DENSE_FINAL)/ufd_engine_dense.odb
DENSE_DEF := $(DENSE_FINAL)/ufd_engine_dense.def
DENSE_LAYOUT_NETLIST := $(DENSE_FINAL)/ufd_engine_dense.v
DENSE_SPEF := $(DENSE_FINAL)/ufd_engine_dense.spef
DENSE_GDS := $(DENSE_FINAL)/ufd_engine_dense.gds
DENSE_PNG := $(DENSE_FINAL)/ufd_engine_dense.png
DENSE_PLACED_DEF := $(DENSE_DIR)/detail_place/ufd_engine.def
DENSE_COMMON = $(FLOW_COMMON) flow/dense/settings.tcl $(KIT_UPDATE_VIEWS)
DENSE_STAGE = FLOW_LEVEL=dense $(LAYOUT_STAGE)
dense_script = $(firstword $(wildcard flow/dense/$(1).tcl) flow/$(1).tcl)
# The speed grade of release 1.3, whose stages are defined further down.
FAST_DIR := build/fast
FAST_FINAL := $(FAST_DIR)/final
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_NETLIST := $(FAST_SYNTH_DIR)/ufd_engine.v
FAST_CONSTRAINTS := constraints/fast
FAST_ODB := $(FAST_FINAL)/ufd_engine_fast.odb
FAST_DEF := $(FAST_FINAL)/ufd_engine_fast.def
FAST_LAYOUT_NETLIST := $(FAST_FINAL)/ufd_engine_fast.v
FAST_SPEF := $(FAST_FINAL)/ufd_engine_fast.spef
FAST_GDS := $(FAST_FINAL)/ufd_engine_fast.gds
FAST_PNG := $(FAST_FINAL)/ufd_engine_fast.png
FAST_PLACED_DEF := $(FAST_DIR)/detail_place/ufd_engine.def
FAST_PLACED_NETLIST := $(FAST_DIR)/detail_place/ufd_engine.v
FAST_DESIGN := $(FAST_DIR)/design.json
FAST_COMMON = $(FLOW_COMMON) flow/fast/settings.tcl $(FAST_CONSTRAINTS)/func.sdc $(KIT_UPDATE_VIEWS)
FAST_STAGE = FLOW_LEVEL=fast $(LAYOUT_STAGE)
fast_script = $(firstword $(wildcard flow/fast/$(1).tcl) flow/$(1).tcl)
# The power recovery of release 1.4, whose stages are defined further down.
LP_DIR := build/lp
LP_SRC := $(LP_DIR)/src
LP_PATCH := eco/ufd_engine_lp.patch
LP_PATCHED := $(LP_SRC)/patch.log
LP_RTL = $(LP_SRC)/rtl/ufd_pkg.sv $$(LC_ALL=C ls $(LP_SRC)/rtl/*.sv | grep -v '/ufd_pkg\.sv$$')
LP_FINAL := $(LP_DIR)/final
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_NETLIST := $(LP_SYNTH_DIR)/ufd_engine.v
LP_CONSTRAINTS := $(FAST_CONSTRAINTS)
LP_ODB := $(LP_FINAL)/ufd_engine_lp.odb
LP_DEF := $(LP_FINAL)/ufd_engine_lp.def
LP_LAYOUT_NETLIST := $(LP_FINAL)/ufd_engine_lp.v
LP_SPEF := $(LP_FINAL)/ufd_engine_lp.spef
LP_GDS := $(LP_FINAL)/ufd_engine_lp.gds
LP_PNG := $(LP_FINAL)/ufd_engine_lp.png
LP_PLACED_DEF := $(LP_DIR)/detail_place/ufd_engine.def
LP_PLACED_NETLIST := $(LP_DIR)/detail_place/ufd_engine.v
LP_DESIGN := $(LP_DIR)/design.json
LP_COMMON = $(FLOW_COMMON) flow/fast/settings.tcl flow/lp/settings.tcl $(LP_CONSTRAINTS)/func.sdc $(KIT_UPDATE_VIEWS)
LP_STAGE = FLOW_LEVEL=lp $(LAYOUT_STAGE)
lp_script = $(firstword $(wildcard flow/lp/$(1).tcl) flow/$(1).tcl)
# The spare-cell fabric and its metal-only ECO of release 1.5, whose stages are defined further down.
SPARE_DIR := build/spare
SPARE_FINAL := $(SPARE_DIR)/final
SPARE_ODB := $(SPARE_FINAL)/ufd_engine_spare.odb
SPARE_DEF := $(SPARE_FINAL)/ufd_engine_spare.def
SPARE_LAYOUT_NETLIST := $(SPARE_FINAL)/ufd_engine_spare.v
SPARE_SPEF := $(SPARE_FINAL)/ufd_engine_spare.spef
SPARE_GDS := $(SPARE_FINAL)/ufd_engine_spare.gds
SPARE_PNG := $(SPARE_FINAL)/ufd_engine_spare.png
SPARE_PLACED_DEF := $(SPARE_DIR)/detail_place/ufd_engine.def
SPARE_PLACED_NETLIST := $(SPARE_DIR)/detail_place/ufd_engine.v
SPARE_COMMON = $(LP_COMMON) flow/spare/settings.tcl
SPARE_STAGE = FLOW_LEVEL=spare $(LAYOUT_STAGE)
spare_script = $(firstword $(wildcard flow/spare/$(1).tcl) flow/$(1).tcl)
METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCH := eco/ufd_engine_metal.patch
METAL_PATCHED := $(METAL_SRC)/patch.log
METAL_RTL = $(METAL_SRC)/rtl/ufd_pkg.sv $$(LC_ALL=C ls $(METAL_SRC)/rtl/*.sv | grep -v '/ufd_pkg\.sv$$')
METAL_DESIGN := $(METAL_DIR)/design.json
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_NETLIST := $(METAL_SYNTH_DIR)/ufd_engine.v
METAL_FINAL := $(METAL_DIR)/final
METAL_ODB := $(METAL_FINAL)/ufd_engine_metal.odb
METAL_DEF := $(METAL_FINAL)/ufd_engine_metal.def
METAL_LAYOUT_NETLIST := $(METAL_FINAL)/ufd_engine_metal.v
METAL_SPEF := $(METAL_FINAL)/ufd_engine_metal.spef
METAL_GDS := $(METAL_FINAL)/ufd_engine_metal.gds
METAL_PNG := $(METAL_FINAL)/ufd_engine_metal.png
LAYOUT_PNG := build/detail_place/ufd_engine.png
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py

.PHONY: all synth floorplan place cts route final gds signoff ci flow-check test-flow-check equiv early check-floorplan \
  test-check-floorplan image final-image tools-check clean
.DELETE_ON_ERROR:

all: place

tools-check:
	@for tool in $(TOOLS) openroad signoff python3 tclsh patch z3; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@test -d $(FLOW_HOME)/platforms/asap7 || { echo "missing platform: $(FLOW_HOME)/platforms/asap7"; exit 1; }

# KIT UPDATE
# The update's views are built from the installed kit into build/kit_update. Synthesis and the layout
# stages read its list of banned cells but only need it to exist, so a new list rebuilds no stage.
.PHONY: kit-update
KIT_UPDATE_DIR := build/kit_update
KIT_BANNED := $(KIT_UPDATE_DIR)/banned_cells.txt
KIT_UPDATE_VIEWS := $(KIT_BANNED) $(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules

kit-update: $(KIT_BANNED)
	@cat $(KIT_UPDATE_DIR)/kit_update.log

$(KIT_UPDATE_VIEWS) &: scripts/kit_update.py
	@mkdir -p $(KIT_UPDATE_DIR)
	python3 scripts/kit_update.py --platform $(FLOW_HOME)/platforms/asap7 --out $(KIT_UPDATE_DIR) --threads 3 \
	  > $(KIT_UPDATE_DIR)/kit_update.log 2>&1 || { cat $(KIT_UPDATE_DIR)/kit_update.log; exit 1; }

# SYNTHESIS
synth: $(NETLIST)

# The RTL is copied first, so that the equivalence reference is built from the very text synthesized.
SYNTH_RTL := $(addprefix $(SYNTH_DIR)/,$(RTL))

$(NETLIST): $(RTL) tools/synth.tcl flow/dont_use.tcl constraints/func.sdc | $(KIT_BANNED)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)/reports $(SYNTH_DIR)/rtl
	cp $(RTL) $(SYNTH_DIR)/rtl/
	$(SYNTHESIZE) $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports constraints/func.sdc $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

# LAYOUT STAGES
# Each stage reads the database of the one before it and writes its own, and any other outputs with it.
# stage: NUMBER STAGE INPUTS [MORE OUTPUTS]
define stage
build/$(2)/$(2).odb $(4) &: flow/$(1)_$(2).tcl $(3) $(FLOW_COMMON) | $(KIT_BANNED)
	@mkdir -p build/$(2)
	$(LAYOUT_STAGE) flow/$(1)_$(2).tcl > build/$(2)/$(2).log 2>&1 || { tail -30 build/$(2)/$(2).log; exit 1; }
endef

$(eval $(call stage,1,floorplan,$(NETLIST)))
$(eval $(call stage,2,scan_swap,build/floorplan/floorplan.odb))
$(eval $(call stage,3,macros,build/scan_swap/scan_swap.odb))
$(eval $(call stage,4,pins,build/macros/macros.odb flow/pins.tcl))
$(eval $(call stage,5,taps,build/pins/pins.odb))
$(eval $(call stage,6,power,build/taps/taps.odb))
$(eval $(call stage,7,global_place,build/power/power.odb))
$(eval $(call stage,8,scan_stitch,build/global_place/global_place.odb))
$(eval $(call stage,9,detail_place,build/scan_stitch/scan_stitch.odb,$(PLACED_DEF) $(PLACED_NETLIST)))

floorplan: build/power/power.odb

place: build/detail_place/detail_place.odb
	@cat build/detail_place/summary.txt

# The stages from the clock tree on time the SS, TT and FF corners together.
$(eval $(call stage,10,cts,build/detail_place/detail_place.odb flow/corners.tcl))
$(eval $(call stage,11,repair,build/cts/cts.odb flow/corners.tcl))
$(eval $(call stage,12,global_route,build/repair/repair.odb flow/corners.tcl))
$(eval $(call stage,13,fill,build/global_route/global_route.odb))
$(eval $(call stage,14,detail_route,build/fill/fill.odb flow/corners.tcl))
$(eval $(call stage,15,route_repair,build/detail_route/detail_route.odb flow/corners.tcl flow/routed_eco.tcl))

cts: build/repair/repair.odb
	@cat build/cts/timing.txt build/repair/timing.txt build/repair/clocks.txt

route: build/route_repair/route_repair.odb
	@cat build/global_route/timing.txt build/global_route/overflow.txt build/detail_route/violations.txt \
	  build/route_repair/summary.txt

# FINAL VIEWS
FINAL_DIR := build/final
FINAL_ODB := $(FINAL_DIR)/ufd_engine.odb
FINAL_DEF := $(FINAL_DIR)/ufd_engine.def
FINAL_NETLIST := $(FINAL_DIR)/ufd_engine.v
FINAL_SPEF := $(FINAL_DIR)/ufd_engine.spef
FINAL_GDS := $(FINAL_DIR)/ufd_engine.gds
FINAL_PNG := $(FINAL_DIR)/ufd_engine.png
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_MASTERS := fakeram7_256x32 fakeram7_256x34 fakeregfile_64x64

final: $(FINAL_ODB)
	@cat $(FINAL_DIR)/timing.txt $(FINAL_DIR)/clocks.txt $(FINAL_DIR)/summary.txt

$(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) &: flow/16_final.tcl build/route_repair/route_repair.odb flow/corners.tcl $(FLOW_COMMON) | $(KIT_BANNED)
	@mkdir -p $(FINAL_DIR)
	$(LAYOUT_STAGE) flow/16_final.tcl > $(FINAL_DIR)/final.log 2>&1 || { tail -30 $(FINAL_DIR)/final.log; exit 1; }

# The macros have no layout of their own, so they stay empty cells in the GDS.
gds: $(FINAL_GDS)

# merge_gds: DEF GDS LOG
define merge_gds
	$(PYTHON_EXE) flow/merge_gds.py --def $(1) --top ufd_engine --output $(2) \
	  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	  $(foreach macro,$(MACRO_MASTERS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  $(foreach flavour,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --allow-empty 'fake(ram|regfile).*' > $(3) 2>&1 || { grep -v "No mapping" $(3) | tail -20; exit 1; }
	@tail -1 $(3)
endef

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	$(call merge_gds,$(FINAL_DEF),$@,$(FINAL_DIR)/gds.log)

# KIT UPDATE ECO
# The ECO runs on the signed-off database with the kit update's Liberty and RC, and writes its own
# database, DEF, netlist, SPEF, GDS and picture. Scan shift is timed on the update in sessions of its own.
ECO_DIR := build/eco
ECO_ODB := $(ECO_DIR)/ufd_engine_eco.odb
ECO_DEF := $(ECO_DIR)/ufd_engine_eco.def
ECO_NETLIST := $(ECO_DIR)/ufd_engine_eco.v
ECO_GDS := $(ECO_DIR)/ufd_engine_eco.gds
ECO_PNG := $(ECO_DIR)/ufd_engine_eco.png

.PHONY: eco eco-gds eco-image

eco: $(ECO_DIR)/timing_shift.txt
	@cat $(ECO_DIR)/summary.txt $(ECO_DIR)/timing.txt $(ECO_DIR)/timing_shift.txt

$(ECO_ODB) $(ECO_DEF) $(ECO_NETLIST) $(ECO_DIR)/ufd_engine_eco.spef $(ECO_DIR)/before_repair.spef &: flow/eco_kit_update.tcl flow/routed_eco.tcl flow/corners.tcl $(FINAL_ODB) $(KIT_UPDATE_VIEWS) $(FLOW_COMMON)
	@mkdir -p $(ECO_DIR)
	$(LAYOUT_STAGE) flow/eco_kit_update.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -30 $(ECO_DIR)/eco.log; exit 1; }

$(ECO_DIR)/timing_shift_before.txt: $(FINAL_ODB) $(ECO_DIR)/before_repair.spef flow/eco_shift.tcl constraints/shift.sdc
	SHIFT_DATABASE=$(FINAL_ODB) SHIFT_SPEF=$(ECO_DIR)/before_repair.spef SHIFT_REPORT=$@ \
	  $(LAYOUT_STAGE) flow/eco_shift.tcl > $(ECO_DIR)/shift_before.log 2>&1 || { tail -20 $(ECO_DIR)/shift_before.log; exit 1; }

$(ECO_DIR)/timing_shift.txt: $(ECO_ODB) flow/eco_shift.tcl constraints/shift.sdc $(ECO_DIR)/timing_shift_before.txt
	SHIFT_DATABASE=$(ECO_ODB) SHIFT_SPEF=$(ECO_DIR)/ufd_engine_eco.spef SHIFT_REPORT=$@ \
	  $(LAYOUT_STAGE) flow/eco_shift.tcl > $(ECO_DIR)/shift.log 2>&1 || { tail -20 $(ECO_DIR)/shift.log; exit 1; }

eco-gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_DEF) flow/merge_gds.py
	$(call merge_gds,$(ECO_DEF),$@,$(ECO_DIR)/gds.log)

eco-image: $(ECO_PNG)

$(ECO_PNG): $(ECO_DEF) flow/image.tcl
	LAYOUT_DEF=$(ECO_DEF) LAYOUT_PNG=$@ openroad -exit flow/image.tcl > $(ECO_DIR)/image.log 2>&1
	@echo $@

# HAND-OFF VIEWS
# Every level gets the same views: the signed-off block from build/final, the kit-update ECO from
# build/eco, the error-cause ECO from build/eco2, the derivative from build/dense/final and the speed
# grade from build/fast/final, all but the first timed with the kit update's Liberty and RC. Each
# Liberty view is written in a session of its own, from the level's functional constraints without
# their driving cells, so that no driving cell can enter the model's arcs.
.PHONY: handoff abstract-keepout handoff-timing
HANDOFF_LEVELS := ufd_engine ufd_engine_eco ufd_engine_eco2 ufd_engine_dense ufd_engine_fast ufd_engine_lp \
  ufd_engine_spare ufd_engine_metal
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC := build/handoff/func_model.sdc
HANDOFF_THREADS := 2
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Each level's routed database, and the cell Liberty and layer RC that time it.
ufd_engine_SOURCE := $(FINAL_DIR)
ufd_engine_LIBERTY := $(PLATFORM_DIR)/lib/NLDM
ufd_engine_RC := $(PLATFORM_DIR)/setRC.tcl
ufd_engine_eco_SOURCE := build/eco
ufd_engine_eco_LIBERTY := build/kit_update/lib
ufd_engine_eco_RC := build/kit_update/setRC.tcl
ufd_engine_eco2_SOURCE := build/eco2
ufd_engine_eco2_LIBERTY := build/kit_update/lib
ufd_engine_eco2_RC := build/kit_update/setRC.tcl
ufd_engine_dense_SOURCE := build/dense/final
ufd_engine_dense_LIBERTY := build/kit_update/lib
ufd_engine_dense_RC := build/kit_update/setRC.tcl
ufd_engine_fast_SOURCE := $(FAST_FINAL)
ufd_engine_fast_LIBERTY := build/kit_update/lib
ufd_engine_fast_RC := build/kit_update/setRC.tcl
ufd_engine_lp_SOURCE := $(LP_FINAL)
ufd_engine_lp_LIBERTY := build/kit_update/lib
ufd_engine_lp_RC := build/kit_update/setRC.tcl
ufd_engine_spare_SOURCE := $(SPARE_FINAL)
ufd_engine_spare_LIBERTY := build/kit_update/lib
ufd_engine_spare_RC := build/kit_update/setRC.tcl
ufd_engine_metal_SOURCE := $(METAL_FINAL)
ufd_engine_metal_LIBERTY := build/kit_update/lib
ufd_engine_metal_RC := build/kit_update/setRC.tcl

# A level's own scan chains and RTL where they differ from the released ones.
ufd_engine_eco2_CHAINS := build/eco2/chains.txt
ufd_engine_eco2_RTL := $(addprefix build/eco2/src/,$(RTL))
ufd_engine_dense_CHAINS := build/dense/scan_stitch/chains.txt
ufd_engine_dense_RTL := $(addprefix build/eco2/src/,$(RTL))
ufd_engine_fast_CHAINS := $(FAST_DIR)/scan_stitch/chains.txt
ufd_engine_fast_RTL := $(addprefix build/eco2/src/,$(RTL))
ufd_engine_lp_CHAINS := $(LP_DIR)/scan_stitch/chains.txt
ufd_engine_lp_RTL := $(addprefix $(LP_SRC)/,$(RTL))
ufd_engine_spare_CHAINS := $(SPARE_DIR)/scan_stitch/chains.txt
ufd_engine_spare_RTL := $(addprefix $(LP_SRC)/,$(RTL))
ufd_engine_metal_CHAINS := $(SPARE_DIR)/scan_stitch/chains.txt
ufd_engine_metal_RTL := $(addprefix $(METAL_SRC)/,$(RTL))

# A level's own constraints and flow settings where it has them, and the model constraints written from
# them: the released levels share constraints/ and build/handoff/func_model.sdc.
ufd_engine_fast_CONSTRAINTS := $(FAST_CONSTRAINTS)
ufd_engine_fast_MODEL_SDC := build/handoff/ufd_engine_fast/func_model.sdc
ufd_engine_fast_FLOW_LEVEL := fast
ufd_engine_lp_CONSTRAINTS := $(LP_CONSTRAINTS)
ufd_engine_lp_MODEL_SDC := build/handoff/ufd_engine_lp/func_model.sdc
ufd_engine_lp_FLOW_LEVEL := lp
ufd_engine_spare_CONSTRAINTS := $(LP_CONSTRAINTS)
ufd_engine_spare_MODEL_SDC := build/handoff/ufd_engine_spare/func_model.sdc
ufd_engine_spare_FLOW_LEVEL := spare
ufd_engine_metal_CONSTRAINTS := $(LP_CONSTRAINTS)
ufd_engine_metal_MODEL_SDC := build/handoff/ufd_engine_metal/func_model.sdc
ufd_engine_metal_FLOW_LEVEL := spare
level_constraints = $(or $($(1)_CONSTRAINTS),constraints)
level_model_sdc = $(or $($(1)_MODEL_SDC),$(HANDOFF_SDC))

# handoff_views: LEVEL
handoff_views = $(addprefix build/handoff/$(1)/$(1),.gds .v .lef .pins $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)) \
  $(addprefix build/handoff/$(1)/,func.sdc shift.sdc)
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))

handoff: $(HANDOFF_VIEWS) abstract-keepout
	@for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "empty hand-off view: $$view"; exit 1; }; done
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' $< > $@

$(ufd_engine_fast_MODEL_SDC): $(FAST_CONSTRAINTS)/func.sdc
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' $< > $@

$(ufd_engine_lp_MODEL_SDC): $(LP_CONSTRAINTS)/func.sdc
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' $< > $@

$(ufd_engine_spare_MODEL_SDC) $(ufd_engine_metal_MODEL_SDC): $(LP_CONSTRAINTS)/func.sdc
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' $< > $@

# handoff_session: LEVEL VIEW (lef, pins or a corner)
define handoff_session
	@mkdir -p build/handoff/$(1) build/handoff/work/$(1)
	HANDOFF_LEVEL=$(1) HANDOFF_VIEW=$(2) HANDOFF_DIR=build/handoff/$(1) HANDOFF_WORK=build/handoff/work/$(1) \
	  HANDOFF_DATABASE=$($(1)_SOURCE)/$(1).odb HANDOFF_SPEF=$($(1)_SOURCE)/$(1).spef HANDOFF_LIBERTY=$($(1)_LIBERTY) \
	  HANDOFF_RC=$($(1)_RC) HANDOFF_SDC=$(call level_model_sdc,$(1)) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  $(LAYOUT_STAGE) flow/handoff.tcl > build/handoff/work/$(1)/$(2).log 2>&1 || { tail -20 build/handoff/work/$(1)/$(2).log; exit 1; }
endef

# The flow extracts once, from one rule set, so the SPEF of every corner is the same file.
define handoff_level
build/handoff/$(1)/$(1).gds build/handoff/$(1)/$(1).v: build/handoff/$(1)/%: $($(1)_SOURCE)/%
	@mkdir -p $$(@D)
	cp $$< $$@

build/handoff/$(1)/$(1)_%.spef: $($(1)_SOURCE)/$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@

build/handoff/$(1)/func.sdc build/handoff/$(1)/shift.sdc: build/handoff/$(1)/%: $(call level_constraints,$(1))/%
	@mkdir -p $$(@D)
	cp $$< $$@

build/handoff/$(1)/$(1).lef: $($(1)_SOURCE)/$(1).odb flow/handoff.tcl flow/common.tcl flow/settings.tcl
	$(call handoff_session,$(1),lef)

build/handoff/$(1)/$(1).pins: $($(1)_SOURCE)/$(1).odb flow/handoff.tcl flow/common.tcl
	$(call handoff_session,$(1),pins)

build/handoff/$(1)/$(1)_%.lib: $($(1)_SOURCE)/$(1).odb $($(1)_SOURCE)/$(1).spef $($(1)_RC) $(wildcard $($(1)_LIBERTY)/*.lib) \
    $(call level_model_sdc,$(1)) flow/handoff.tcl flow/common.tcl
	$(call handoff_session,$(1),$$*)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# abstract_keepout: LEF DEF REPORT
abstract_keepout = $(PYTHON_EXE) scripts/check_abstract.py --lef $(1) --def $(2) --tech-lef $(TECH_LEF) --report $(3) \
  > $(basename $(3)).log 2>&1

# The keep-out must stay open below M5 in each level's abstract, and show the routed wires exactly above.
abstract-keepout: $(foreach level,$(HANDOFF_LEVELS),build/handoff/$(level)/$(level).lef $($(level)_SOURCE)/$(level).def) \
    scripts/check_abstract.py
	@status=0; $(foreach level,$(HANDOFF_LEVELS),mkdir -p build/handoff/work/$(level); \
	  $(call abstract_keepout,build/handoff/$(level)/$(level).lef,$($(level)_SOURCE)/$(level).def,build/handoff/work/$(level)/abstract_keepout.txt) \
	  || { grep -h "^FAIL" build/handoff/work/$(level)/abstract_keepout.txt | head -20; status=1; }; \
	  echo "$(level): $$(tail -n1 build/handoff/work/$(level)/abstract_keepout.txt)";) \
	exit $$status

# VIEW TIMING
# Port arcs of every Liberty view against the block's own flat timing at the same corner, one corner a
# session: the routed netlist with its SPEF under the full functional constraints.
HANDOFF_TIMING := $(foreach level,$(HANDOFF_LEVELS),build/handoff/work/$(level)/timing.txt)

# view_timing: LEVEL CORNER MODE (flat or view)
define view_timing
	TIMING_MODE=$(3) TIMING_CORNER=$(2) TIMING_THREADS=$(HANDOFF_THREADS) TIMING_REPORT=build/handoff/work/$(1)/$(3)_$(2).txt \
	  TIMING_SDC=$(call level_constraints,$(1))/func.sdc \
	  TIMING_FLAT=build/handoff/work/$(1)/flat_$(2).txt TIMING_LIBERTY=$($(1)_LIBERTY) TIMING_RC=$($(1)_RC) \
	  TIMING_DATABASE=$($(1)_SOURCE)/$(1).odb TIMING_SPEF=$($(1)_SOURCE)/$(1).spef TIMING_NETLIST=$($(1)_SOURCE)/$(1).v \
	  TIMING_VIEW=build/handoff/$(1)/$(1)_$(2).lib TIMING_VIEW_LEF=build/handoff/$(1)/$(1).lef \
	  $(LAYOUT_STAGE) scripts/view_timing.tcl > build/handoff/work/$(1)/$(3)_$(2).log 2>&1 \
	  || { tail -20 build/handoff/work/$(1)/$(3)_$(2).log; exit 1; }
endef

define view_timing_level
build/handoff/work/$(1)/timing.txt: $(call handoff_views,$(1)) $($(1)_SOURCE)/$(1).odb $($(1)_SOURCE)/$(1).spef scripts/view_timing.tcl
	@mkdir -p $$(@D)
	$(foreach corner,$(HANDOFF_CORNERS),$(call view_timing,$(1),$(corner),flat)
	$(call view_timing,$(1),$(corner),view)
	)cat $(foreach corner,$(HANDOFF_CORNERS),build/handoff/work/$(1)/view_$(corner).txt) > $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call view_timing_level,$(level))))

handoff-timing: $(HANDOFF_TIMING)
	@for report in $(HANDOFF_TIMING); do echo "$$report:"; cat $$report; done

# SIGN-OFF
# Eight levels: the frozen design, the kit update's ECO on its database, the error-cause ECO on that
# one's, the derivative of release 1.2, the speed grade of release 1.3, the power recovery of release
# 1.4, and the spare-cell fabric of release 1.5 with its metal-only ECO. Every level's coverage must
# hold that of release 1.5. The gating proof and the clocked-cycle count of the gated RTL run as in CI,
# and the mutant and room proofs too, each with its bad input. Every level is signed off with --record, the power
# recovery, the fabric and the ECO also over their busy interval, and then every level again under the
# release bars. A whole run of the sign-off command takes about 20 to 25 minutes and up to 12 GB, so
# three lanes run side by side, each one run at a time. A new level's release run follows its recorded
# one in the same lane, since it compares its figures with the rows that the recorded run writes. The
# released levels' rows are already in runs/signoff.csv. The sign-off command holds an exclusive lock on runs/signoff.csv while it rewrites it, so
# lanes that end together keep each other's rows. Every run and every own check goes on after a
# failure, and any failure fails the target. The newest levels go first.
SIGNOFF_THREADS := 5
SIGNOFF_LANES := signoff-lane-1 signoff-lane-2 signoff-lane-3
RELEASE_LEVELS := ufd_engine ufd_engine_eco ufd_engine_eco2 ufd_engine_dense ufd_engine_fast ufd_engine_lp \
  ufd_engine_spare ufd_engine_metal
.PHONY: signoff signoff-frozen signoff-eco $(SIGNOFF_LANES) $(addprefix release-,$(RELEASE_LEVELS))

# Everything that the lanes read is built first, so that no two lanes build the same file.
signoff: $(FINAL_GDS) $(FINAL_PNG) $(ECO_GDS) $(ECO_PNG) $(ECO_DIR)/timing_shift.txt eco2 $(DENSE_GDS) $(DENSE_PNG) \
    $(FAST_GDS) $(FAST_PNG) $(FAST_DESIGN) $(LP_GDS) $(LP_PNG) $(LP_DESIGN) $(LP_BUSY_CONFIG) \
    $(SPARE_GDS) $(SPARE_PNG) $(SPARE_BUSY_CONFIG) $(METAL_GDS) $(METAL_PNG) $(METAL_DESIGN) $(METAL_NETLIST) \
    $(METAL_BUSY_CONFIG) $(METAL_PATCHED) \
    $(foreach level,ufd_engine_eco2 ufd_engine_fast ufd_engine_lp ufd_engine_spare ufd_engine_metal,\
      $(addprefix build/handoff/$(level)/$(level),.lef .pins))
	@status=0; \
	  $(MAKE) --no-print-directory -j 3 $(SIGNOFF_LANES) || status=1; \
	  $(MAKE) --no-print-directory coverage-compare || status=1; \
	  $(MAKE) --no-print-directory gating-proof test-gating-proof gating-count test-gating-count || status=1; \
	  $(MAKE) --no-print-directory mutant-proofs test-mutant-proofs || status=1; \
	  $(MAKE) --no-print-directory room-proofs test-room-proofs || status=1; \
	  exit $$status

signoff-lane-1:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-metal || status=1; \
	  $(MAKE) --no-print-directory metal-busy || status=1; \
	  $(MAKE) --no-print-directory release-ufd_engine_metal || status=1; \
	  $(MAKE) --no-print-directory signoff-lp || status=1; \
	  $(MAKE) --no-print-directory lp-busy || status=1; \
	  $(MAKE) --no-print-directory lp-power || status=1; \
	  $(MAKE) --no-print-directory release-ufd_engine_lp || status=1; \
	  $(MAKE) --no-print-directory release-ufd_engine || status=1; \
	  exit $$status

signoff-lane-2:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-spare || status=1; \
	  $(MAKE) --no-print-directory spare-busy || status=1; \
	  $(MAKE) --no-print-directory release-ufd_engine_spare || status=1; \
	  $(MAKE) --no-print-directory signoff-fast || status=1; \
	  $(MAKE) --no-print-directory release-ufd_engine_fast || status=1; \
	  $(MAKE) --no-print-directory signoff-frozen || status=1; \
	  exit $$status

signoff-lane-3:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-eco || status=1; \
	  $(MAKE) --no-print-directory signoff-eco2 || status=1; \
	  $(MAKE) --no-print-directory signoff-dense || status=1; \
	  $(MAKE) --no-print-directory release-ufd_engine_eco2 || status=1; \
	  $(MAKE) --no-print-directory release-ufd_engine_dense || status=1; \
	  $(MAKE) --no-print-directory release-ufd_engine_eco || status=1; \
	  exit $$status

$(addprefix release-,$(RELEASE_LEVELS)): release-%:
	signoff run signoff/$*.toml --release -j $(SIGNOFF_THREADS) --out build/signoff/release_$*

signoff-frozen: $(FINAL_GDS) $(FINAL_PNG)
	@status=0; \
	  signoff run signoff/ufd_engine.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/ufd_engine || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  exit $$status

signoff-eco: $(ECO_GDS) $(ECO_PNG) $(ECO_DIR)/timing_shift.txt
	@status=0; \
	  signoff run signoff/ufd_engine_eco.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/ufd_engine_eco || status=1; \
	  $(MAKE) --no-print-directory own-checks LEVEL=ufd_engine_eco || status=1; \
	  $(MAKE) --no-print-directory eco-measures || status=1; \
	  exit $$status

# CHECKS
# The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply.
flow-check: build/detail_place/detail_place.odb flow/check.tcl | $(KIT_BANNED)
	$(LAYOUT_STAGE) flow/check.tcl > build/detail_place/check.log 2>&1 || { grep FAIL build/detail_place/check.log; exit 1; }
	@if grep -E "WARNING STA-(0349|0366|0471)|not found" build/detail_place/check.log; then \
	  echo "flow check: a constraint matches nothing"; exit 1; fi
	@tail -1 build/detail_place/check.log

equiv: $(PLACED_NETLIST) $(NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(EQUIV_REFERENCE) $(SYNTH_RTL) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	python3 scripts/equiv_netlist.py $(NETLIST) $(EQUIV_DIR)/inputs/synth.v
	python3 scripts/equiv_netlist.py $(PLACED_NETLIST) $(EQUIV_DIR)/inputs/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	$(EQUIV_WRITE_JOBS)
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_RUN) synthesis.yaml > synthesis.out 2>&1 || { tail -8 synthesis.out; exit 1; }
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_RUN) layout.yaml > layout.out 2>&1 || { tail -8 layout.out; exit 1; }
	@grep -h "Verdict" $(EQUIV_DIR)/synthesis.out $(EQUIV_DIR)/layout.out

# Every configuration: the ECOs' and the derivative's timing corners read the kit update's Liberty,
# and the error-cause ECO, which CI does not place, is held to its limits on its synthesized netlist.
early: $(PLACED_DEF) $(KIT_UPDATE_VIEWS) $(ECO2_NETLIST) $(DENSE_PLACED_DEF) $(FAST_PLACED_DEF) $(FAST_DESIGN) \
    $(LP_PLACED_DEF) $(LP_DESIGN) $(SPARE_PLACED_DEF) $(METAL_NETLIST) $(METAL_DESIGN)
	signoff run signoff/ufd_engine.toml --early $(PLACED_DEF) --out build/early
	signoff run signoff/ufd_engine_eco.toml --early $(PLACED_DEF) --out build/early_eco
	signoff run signoff/ufd_engine_eco2.toml --early $(ECO2_NETLIST) --out build/early_eco2
	signoff run signoff/ufd_engine_dense.toml --early $(DENSE_PLACED_DEF) --out build/early_dense
	signoff run signoff/ufd_engine_fast.toml --early $(FAST_PLACED_DEF) --out build/early_fast
	signoff run signoff/ufd_engine_lp.toml --early $(LP_PLACED_DEF) --out build/early_lp
	signoff run signoff/ufd_engine_spare.toml --early $(SPARE_PLACED_DEF) --out build/early_spare
	signoff run signoff/ufd_engine_metal.toml --early $(METAL_NETLIST) --out build/early_metal

check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF) --chains build/scan_stitch/chains.txt \
	  --outline build/floorplan/outline.txt --kept build/scan_swap/kept_flops.txt

# The check must fail on a floorplan that breaks every rule it holds.
test-check-floorplan: tests/cases/bad_floorplan.def tests/cases/bad_floorplan_chains.txt
	@if $(CHECK_FLOORPLAN) --def tests/cases/bad_floorplan.def --chains tests/cases/bad_floorplan_chains.txt \
	    --outline tests/cases/bad_floorplan_outline.txt --kept tests/cases/bad_floorplan_kept.txt \
	    > build/bad_floorplan.log 2>&1; then \
	  cat build/bad_floorplan.log; echo "check-floorplan passed a bad floorplan"; exit 1; fi
	@python3 tests/cases/bad_floorplan.py --expect build/bad_floorplan.log

# The flow check must fail on a database with a turned and an overlapping macro, a cell off its
# supply, and constraints with an unmatched name and an input left without a delay.
test-flow-check: build/detail_place/detail_place.odb tests/cases/bad_floorplan_database.tcl flow/check.tcl | $(KIT_BANNED)
	$(LAYOUT_STAGE) tests/cases/bad_floorplan_database.tcl > build/bad_flow.log 2>&1 || { tail -20 build/bad_flow.log; exit 1; }
	sed -e '/clu_ready/d' constraints/func.sdc > build/bad_flow/bad_flow.sdc
	echo 'set_false_path -from [get_ports no_such_port]' >> build/bad_flow/bad_flow.sdc
	@if CHECK_STAGE=bad_flow CHECK_SDC=build/bad_flow/bad_flow.sdc $(LAYOUT_STAGE) flow/check.tcl > build/bad_flow/check.log 2>&1; then \
	  echo "the flow check passed a broken database"; exit 1; fi
	@for words in "is turned R90" "overlaps" "supply pin" "unconstrained clu_ready" "no_such_port"; do \
	  grep -q "$$words" build/bad_flow/check.log && echo "caught: $$words" || { echo "missed: $$words"; exit 1; }; \
	done

ci: flow-check test-flow-check check-floorplan test-check-floorplan test-own-checks early equiv check-floorplan-dense \
  dense-regions check-floorplan-fast bound-check test-bound-check test-dropin check-floorplan-lp gating-proof test-gating-proof \
  gating-count test-gating-count test-busy-drop test-lp-compare check-floorplan-spare fabric-check-placed metal-compare \
  metal-idle test-metal-idle

# PICTURES
image: $(LAYOUT_PNG)

$(LAYOUT_PNG): $(PLACED_DEF) flow/image.tcl
	LAYOUT_DEF=$(PLACED_DEF) LAYOUT_PNG=$@ openroad -exit flow/image.tcl > build/detail_place/image.log 2>&1
	@echo $@

final-image: $(FINAL_PNG)

$(FINAL_PNG): $(FINAL_DEF) flow/image.tcl
	LAYOUT_DEF=$(FINAL_DEF) LAYOUT_PNG=$@ openroad -exit flow/image.tcl > $(FINAL_DIR)/image.log 2>&1
	@echo $@

clean:
	rm -rf build/synth build/floorplan build/scan_swap build/macros build/pins build/taps build/power \
	  build/global_place build/scan_stitch build/detail_place build/cts build/repair build/global_route build/fill \
	  build/detail_route build/route_repair build/final build/eco build/kit_update build/signoff build/equiv build/early build/early_eco \
	  build/bad_floorplan.log build/bad_flow build/bad_flow.log build/handoff build/own build/eco2 build/early_eco2 \
	  build/dense build/early_dense build/unit build/fast build/early_fast build/lp build/early_lp build/spare \
	  build/early_spare build/metal build/early_metal

# TESTS
# The reference model's own tests, the generated cases against their generator, the unit benches and
# the function checks of sign-off (lock, design, bench, coverage from RTL freeze on, mutants) of the
# released RTL and of the patched copy, then the flow checks above.
.PHONY: test model-test function function-eco2
test: model-test unit-benches function-sets eco2-model-test metal-model-test ci
	@echo "make test: all steps passed"

# The function checks of the released, the patched and the idle-beat RTL run side by side.
.PHONY: function-sets
function-sets: $(ECO2_PATCHED) $(METAL_PATCHED) $(KIT_UPDATE_VIEWS)
	$(MAKE) --no-print-directory -j 3 --output-sync=target function function-eco2 function-metal

model-test:
	python3 -m unittest discover -s model
	python3 tests/cases/gen_cases.py --check

function:
	signoff run signoff/ufd_engine.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

function-eco2: $(ECO2_PATCHED) $(KIT_UPDATE_VIEWS)
	signoff run signoff/ufd_engine_eco2.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_eco2

# UNIT BENCHES
# The released, the patched and the idle-beat benches compile apart, so make test runs the three sets
# side by side.
.PHONY: unit-benches
unit-benches: $(ECO2_PATCHED) $(METAL_PATCHED)
	$(MAKE) --no-print-directory -j 3 --output-sync=target unit eco2-unit metal-unit-front

# The unit benches of the released RTL, each in its own folder under build/unit. A failing bench does
# not stop the others. A bench passes on its exit code and on its own verdict lines, which must count
# at least one test and no failure, so a bench that reports a failure and exits 0 still fails.
.PHONY: unit unit-front unit-core unit-union-find
UNIT_DIR := build/unit
UNIT_BENCHES := front core union-find
FRONT_BENCHES := reset_ctrl link_fifo packet_rx defect_extract front
UNION_FIND_MISUSES := init_busy phase search round

unit:
	@status=0; for bench in $(UNIT_BENCHES); do $(MAKE) --no-print-directory unit-$$bench || status=1; done; exit $$status

unit-front:
	$(call unit_front,tests/unit,$(UNIT_DIR)/front)

unit-core:
	$(call unit_core,tests/unit,$(UNIT_DIR)/core)

unit-union-find:
	$(call unit_union_find,tests/unit,$(UNIT_DIR)/union_find)

# unit_front: BENCH_DIR FOLDER
define unit_front
	@rm -rf $(2)
	@mkdir -p $(2)
	@BUILD_DIR=$(abspath $(2)) $(1)/front/run.sh > $(2)/run.log 2>&1; status=$$?; cat $(2)/run.log; \
	for bench in $(FRONT_BENCHES); do \
	  grep -Eqx "tb_$$bench: [1-9][0-9]* passed, 0 failed" $(2)/$$bench.log 2>/dev/null \
	    || { echo "unit front: tb_$$bench has no passing verdict in $(2)/$$bench.log"; status=1; }; \
	done; \
	test $$status = 0 && echo "unit front: pass" || { echo "unit front: FAIL"; exit 1; }
endef

# unit_core: BENCH_DIR FOLDER
define unit_core
	@rm -rf $(2)
	@mkdir -p $(2)
	@BUILD_DIR=$(abspath $(2)) JOBS=3 $(1)/core/run.sh > $(2)/run.log 2>&1; status=$$?; cat $(2)/run.log; \
	tail -n1 $(2)/run.log | grep -Eqx "[1-9][0-9]* passed, 0 failed" && ! grep -q "^FAIL" $(2)/run.log \
	  || { echo "unit core: no passing verdict in $(2)/run.log"; status=1; }; \
	test $$status = 0 && echo "unit core: pass" || { echo "unit core: FAIL"; exit 1; }
endef

# unit_union_find: BENCH_DIR FOLDER
define unit_union_find
	@rm -rf $(2)
	@mkdir -p $(2)
	@$(MAKE) --no-print-directory -k -C $(1)/union_find BUILD=$(abspath $(2)) JOBS=2 run misuse > $(2)/run.log 2>&1; status=$$?; \
	grep -E "^(union_find: |misuse |FAIL |ERROR )" $(2)/run.log; \
	test $$status = 0 || { grep -E "%Error|\*\*\*" $(2)/run.log | tail -5; echo "unit union_find: exit $$status"; }; \
	grep -Eqx "union_find: [1-9][0-9]* passed, 0 failed" $(2)/run.log \
	  || { echo "unit union_find: no passing verdict in $(2)/run.log"; status=1; }; \
	for misuse in $(UNION_FIND_MISUSES); do \
	  grep -qx "misuse $$misuse: caught" $(2)/run.log || { echo "unit union_find: misuse $$misuse not reported caught"; status=1; }; \
	done; \
	test $$status = 0 && echo "unit union_find: pass" || { echo "unit union_find: FAIL"; exit 1; }
endef

# Each bench's target must fail on a stand-in that reports failures and exits 0, and name exactly the
# benches, runs and misuse cases that failed.
UNIT_BAD_DIR = $(OWN_DIR)/bad_unit
.PHONY: test-unit own-bad-unit-front own-bad-unit-core own-bad-unit-union-find

test-unit: tests/cases/bad_unit/front/run.sh tests/cases/bad_unit/core/run.sh tests/cases/bad_unit/union_find/Makefile
	@rm -rf $(UNIT_BAD_DIR)
	@mkdir -p $(UNIT_BAD_DIR)
	@for bench in $(UNIT_BENCHES); do \
	  if $(MAKE) --no-print-directory own-bad-unit-$$bench > $(UNIT_BAD_DIR)/$$bench.log 2>&1; then \
	    cat $(UNIT_BAD_DIR)/$$bench.log; echo "unit-$$bench passed a bench that reported a failure"; exit 1; fi; \
	done
	@grep "has no passing verdict" $(UNIT_BAD_DIR)/front.log | grep -o "tb_[a-z_]*" | tr '\n' ' ' \
	  | grep -qx "tb_packet_rx tb_defect_extract tb_front " \
	  || { cat $(UNIT_BAD_DIR)/front.log; echo "unit-front did not name the three failing benches alone"; exit 1; }
	@grep -qx "unit core: no passing verdict in .*" $(UNIT_BAD_DIR)/core.log \
	  || { cat $(UNIT_BAD_DIR)/core.log; echo "unit-core failed for another reason"; exit 1; }
	@grep -qx "unit union_find: no passing verdict in .*" $(UNIT_BAD_DIR)/union-find.log \
	  && test "$$(grep -c "not reported caught" $(UNIT_BAD_DIR)/union-find.log)" = 1 \
	  && grep -qx "unit union_find: misuse round not reported caught" $(UNIT_BAD_DIR)/union-find.log \
	  || { cat $(UNIT_BAD_DIR)/union-find.log; echo "unit-union-find did not name the failed section and misuse round"; exit 1; }
	@echo "unit benches: failures reported with exit 0 fail every bench's target"

own-bad-unit-front:
	$(call unit_front,tests/cases/bad_unit,$(UNIT_BAD_DIR)/front)

own-bad-unit-core:
	$(call unit_core,tests/cases/bad_unit,$(UNIT_BAD_DIR)/core)

own-bad-unit-union-find:
	$(call unit_union_find,tests/cases/bad_unit,$(UNIT_BAD_DIR)/union_find)

# OWN SIGN-OFF CHECKS
# What the sign-off command does not measure: the scan chains flushed in simulation, control outputs
# known after reset, the kit update's readiness, the keep-out and pin sides, and the clock tree and
# its pin slew at SS, TT and FF. They read the routed layout once it exists and the placed one until
# then.
.PHONY: own-checks scan-shift xprop kit-readiness keepout-routing clock-report \
  test-own-checks test-scan-shift test-xprop test-kit-readiness test-keepout-routing test-clock-report test-kit-update \
  test-abstract-keepout
OWN_SCRATCH = /var/cache/ufd/own/$(or $(LEVEL),ufd_engine)
OWN_ROUTED_DEF := build/final/ufd_engine.def
OWN_ROUTED_NETLIST := build/final/ufd_engine.v

# LEVEL names a later routed database (LEVEL.def and LEVEL.v in the level's hand-off source), such as
# the kit update's ECO ufd_engine_eco in build/eco or the error-cause ECO ufd_engine_eco2 in build/eco2.
# It is checked against the kit update's views, with its reports in build/own/LEVEL, and with the
# level's own scan chains and RTL where it has them.
LEVEL ?=
ifeq ($(LEVEL),)
OWN_DIR := build/own
OWN_DEF := $(if $(wildcard $(OWN_ROUTED_DEF)),$(OWN_ROUTED_DEF),$(PLACED_DEF))
OWN_NETLIST := $(if $(wildcard $(OWN_ROUTED_NETLIST)),$(OWN_ROUTED_NETLIST),$(PLACED_NETLIST))
OWN_STAGE := $(if $(wildcard $(OWN_ROUTED_DEF)),routed,placed)
OWN_VIEWS :=
else
ifeq ($($(LEVEL)_SOURCE),)
$(error LEVEL=$(LEVEL) is not one of $(filter-out ufd_engine,$(HANDOFF_LEVELS)))
endif
OWN_DIR := build/own/$(LEVEL)
OWN_DEF := $($(LEVEL)_SOURCE)/$(LEVEL).def
OWN_NETLIST := $($(LEVEL)_SOURCE)/$(LEVEL).v
OWN_STAGE := routed
OWN_VIEWS := $(KIT_UPDATE_DIR)
endif
SCAN_CHAINS := $(or $($(LEVEL)_CHAINS),build/scan_stitch/chains.txt)
OWN_RTL := $(or $($(LEVEL)_RTL),$(RTL))
OWN_CHECKS := scan-shift xprop kit-readiness keepout-routing clock-report
# A level with its own flow settings is checked against them.
OWN_FLOW_LEVEL := $(if $($(LEVEL)_FLOW_LEVEL),FLOW_LEVEL=$($(LEVEL)_FLOW_LEVEL))

# Every check runs, and the target fails if one of them did.
own-checks:
	@status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	  echo "own checks on the $(OWN_STAGE) layout $(OWN_DEF):"; tail -qn1 $(addprefix $(OWN_DIR)/,$(subst -,_,$(OWN_CHECKS:=.txt))); \
	  exit $$status

# scan_shift: NETLIST CHAINS FOLDER REPORT
define scan_shift
	@mkdir -p $(3)
	@rm -f $(4)
	python3 scripts/scan_shift.py prepare --netlist $(1) --chains $(2) --out $(3) --scratch $(OWN_SCRATCH)/$(notdir $(3)) \
	  --report $(4)
	$(call SIMULATE,$(3)/files.f,scan_shift_tb) > $(3)/simulation.log 2>&1; echo "simulator exit $$?" >> $(3)/simulation.log
	python3 scripts/scan_shift.py check --netlist $(1) --chains $(2) --log $(3)/simulation.log --report $(4)
endef

scan-shift: $(OWN_NETLIST) $(SCAN_CHAINS) scripts/scan_shift.py scripts/scan_shift_tb.sv
	$(call scan_shift,$(OWN_NETLIST),$(SCAN_CHAINS),$(OWN_DIR)/scan_shift,$(OWN_DIR)/scan_shift.txt)

# xprop: SOURCES FOLDER REPORT
define xprop
	@mkdir -p $(2)
	@rm -f $(3)
	python3 scripts/xprop.py prepare --design $(1) --out $(2)
	$(call SIMULATE,$(2)/files.f,xprop_tb) > $(2)/simulation.log 2>&1; echo "simulator exit $$?" >> $(2)/simulation.log
	python3 scripts/xprop.py check --log $(2)/simulation.log --report $(3)
endef

xprop: $(OWN_RTL) scripts/xprop.py scripts/xprop_tb.sv tests/cases/workload.stim
	$(call xprop,$(OWN_RTL) $(wildcard macros/*.v),$(OWN_DIR)/xprop,$(OWN_DIR)/xprop.txt)

KIT_CHECK_INPUTS := scripts/kit_readiness.tcl scripts/kit_views.tcl flow/dont_use.tcl $(KIT_UPDATE_VIEWS)
# The derivative is laid out on the kit update's views, so no banned instance may stand in it.
KIT_CHECK_VIEWS := KIT_VIEWS=$(OWN_VIEWS) KIT_RAISED_RULES=$(KIT_UPDATE_DIR)/rcx_patterns.rules \
  KIT_NO_BANNED=$(if $(filter ufd_engine_dense ufd_engine_fast ufd_engine_lp ufd_engine_spare ufd_engine_metal,$(LEVEL)),1,0)

kit-readiness: $(OWN_DEF) $(KIT_CHECK_INPUTS)
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/kit_readiness.txt
	KIT_DEF=$(OWN_DEF) KIT_REPORT=$(OWN_DIR)/kit_readiness.txt KIT_SCRATCH=$(OWN_SCRATCH)/kit_readiness $(KIT_CHECK_VIEWS) \
	  $(OWN_FLOW_LEVEL) $(LAYOUT_STAGE) scripts/kit_readiness.tcl > $(OWN_DIR)/kit_readiness.log 2>&1 \
	  || { grep -h "FAIL\|rror" $(OWN_DIR)/kit_readiness.txt $(OWN_DIR)/kit_readiness.log | head -20; exit 1; }
	@cat $(OWN_DIR)/kit_readiness.txt

keepout-routing: $(OWN_DEF) scripts/keepout_routing.tcl doc/interface.rst
	@mkdir -p $(OWN_DIR)
	@rm -f $(OWN_DIR)/keepout_routing.txt
	KEEPOUT_DEF=$(OWN_DEF) KEEPOUT_STAGE=$(OWN_STAGE) KEEPOUT_REPORT=$(OWN_DIR)/keepout_routing.txt \
	  $(OWN_FLOW_LEVEL) $(LAYOUT_STAGE) scripts/keepout_routing.tcl > $(OWN_DIR)/keepout_routing.log 2>&1 \
	  || { grep -h "FAIL\|rror" $(OWN_DIR)/keepout_routing.txt $(OWN_DIR)/keepout_routing.log | head -20; exit 1; }
	@cat $(OWN_DIR)/keepout_routing.txt

# clock_report: DEF FOLDER REPORT, one session a corner
CLOCK_CORNERS := SS TT FF
define clock_report
	@mkdir -p $(2)
	@rm -f $(3)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  rm -f $(2)/$$corner.txt $(2)/$$corner.log; \
	  CLOCK_DEF=$(1) CLOCK_CORNER=$$corner CLOCK_REPORT=$(2)/$$corner.txt CLOCK_SCRATCH=$(OWN_SCRATCH)/$(notdir $(2)) \
	    KIT_VIEWS=$(OWN_VIEWS) $(OWN_FLOW_LEVEL) $(LAYOUT_STAGE) scripts/clock_report.tcl > $(2)/$$corner.log 2>&1 || status=1; \
	  test -f $(2)/$$corner.txt || echo "clock report $$corner: FAIL (no report, see $(2)/$$corner.log)" > $(2)/$$corner.txt; \
	done; \
	cat $(addprefix $(2)/,$(CLOCK_CORNERS:=.txt)) > $(3); \
	echo "clock report: $$(test $$status = 0 && echo pass || echo FAIL)" >> $(3); \
	cat $(3); exit $$status
endef

clock-report: $(OWN_DEF) scripts/clock_report.tcl scripts/kit_views.tcl $(if $(OWN_VIEWS),$(KIT_UPDATE_VIEWS))
	$(call clock_report,$(OWN_DEF),$(OWN_DIR)/clock_report,$(OWN_DIR)/clock_report.txt)

# BAD INPUTS
# Each check must fail on its case of tests/cases, and each case's generator then confirms that
# every break was named and that the sound parts passed.
test-own-checks: test-scan-shift test-xprop test-kit-readiness test-keepout-routing test-clock-report test-kit-update \
  test-eco-measures test-eco2-measures test-eco2-names test-eco2-plan test-eco2-compare test-abstract-keepout test-bench-bounds \
  test-bump-worst test-region-density test-coverage-compare test-unit
	@echo "own checks: every bad input failed as expected"

test-scan-shift: tests/cases/bad_scan_netlist.v tests/cases/bad_scan_chains.txt scripts/scan_shift.py scripts/scan_shift_tb.sv
	@mkdir -p $(OWN_DIR)
	@if $(MAKE) --no-print-directory own-bad-scan > $(OWN_DIR)/bad_scan.log 2>&1; then \
	  cat $(OWN_DIR)/bad_scan.log; echo "scan_shift passed broken chains"; exit 1; fi
	@python3 tests/cases/bad_scan.py --expect $(OWN_DIR)/bad_scan/scan_shift.txt

test-xprop: tests/cases/bad_xprop_top.sv scripts/xprop.py scripts/xprop_tb.sv
	@mkdir -p $(OWN_DIR)
	@if $(MAKE) --no-print-directory own-bad-xprop > $(OWN_DIR)/bad_xprop.log 2>&1; then \
	  cat $(OWN_DIR)/bad_xprop.log; echo "xprop passed unknown outputs"; exit 1; fi
	@python3 tests/cases/bad_xprop.py --expect $(OWN_DIR)/bad_xprop/xprop.txt

# Two thirds of the placed cells go to SLVT, with inverters, buffers and two-input gates at their
# smallest drive and a quarter of the scan flops in SLVT. Five banned fill and decap cells and an SLVT
# tap, which the update keeps, are added.
test-kit-readiness: $(PLACED_DEF) tests/cases/bad_kit_layout.tcl $(KIT_CHECK_INPUTS)
	@mkdir -p $(OWN_DIR)/bad_kit
	KIT_SOURCE_DEF=$(PLACED_DEF) KIT_BAD_DEF=$(OWN_DIR)/bad_kit/bad_kit.def \
	  $(LAYOUT_STAGE) tests/cases/bad_kit_layout.tcl > $(OWN_DIR)/bad_kit/generate.log 2>&1 \
	  || { tail -20 $(OWN_DIR)/bad_kit/generate.log; exit 1; }
	@if KIT_DEF=$(OWN_DIR)/bad_kit/bad_kit.def KIT_REPORT=$(OWN_DIR)/bad_kit/kit_readiness.txt \
	    KIT_SCRATCH=$(OWN_SCRATCH)/bad_kit $(KIT_CHECK_VIEWS) $(LAYOUT_STAGE) scripts/kit_readiness.tcl > $(OWN_DIR)/bad_kit/check.log 2>&1; then \
	  echo "kit_readiness passed a layout beyond the SLVT limits"; exit 1; fi
	@for words in "SLVT share over" "banned SLVT share over" "core_clk misses setup"; do \
	  grep -q "FAIL $$words" $(OWN_DIR)/bad_kit/kit_readiness.txt && echo "caught: $$words" || { echo "missed: $$words"; exit 1; }; \
	done
	@grep -q "^banned_fill 5 (fill and decap 5, taps 0)$$" $(OWN_DIR)/bad_kit/kit_readiness.txt \
	  && echo "caught: banned fill and decap" || { echo "missed: banned fill and decap"; exit 1; }
	@if KIT_DEF=$(OWN_DIR)/bad_kit/bad_kit.def KIT_REPORT=$(OWN_DIR)/bad_kit/kit_readiness_dense.txt \
	    KIT_SCRATCH=$(OWN_SCRATCH)/bad_kit $(KIT_CHECK_VIEWS) KIT_NO_BANNED=1 $(LAYOUT_STAGE) scripts/kit_readiness.tcl \
	    > $(OWN_DIR)/bad_kit/check_dense.log 2>&1; then \
	  echo "kit_readiness passed banned instances on a level of the kit update"; exit 1; fi
	@grep -q "^FAIL [0-9]* banned instances on a level of the kit update" $(OWN_DIR)/bad_kit/kit_readiness_dense.txt \
	  && echo "caught: banned instances on a level of the kit update" || { echo "missed: banned instances on the derivative"; exit 1; }

test-keepout-routing: tests/cases/bad_keepout.def scripts/keepout_routing.tcl doc/interface.rst
	@mkdir -p $(OWN_DIR)/bad_keepout
	@if KEEPOUT_DEF=tests/cases/bad_keepout.def KEEPOUT_STAGE=routed KEEPOUT_REPORT=$(OWN_DIR)/bad_keepout/keepout_routing.txt \
	    $(LAYOUT_STAGE) scripts/keepout_routing.tcl > $(OWN_DIR)/bad_keepout/check.log 2>&1; then \
	  cat $(OWN_DIR)/bad_keepout/keepout_routing.txt; echo "keepout_routing passed a broken keep-out"; exit 1; fi
	@python3 tests/cases/bad_keepout.py --expect $(OWN_DIR)/bad_keepout/keepout_routing.txt

test-abstract-keepout: tests/cases/bad_abstract.lef tests/cases/bad_abstract.def scripts/check_abstract.py
	@mkdir -p $(OWN_DIR)/bad_abstract
	@if $(call abstract_keepout,tests/cases/bad_abstract.lef,tests/cases/bad_abstract.def,$(OWN_DIR)/bad_abstract/abstract_keepout.txt); then \
	  cat $(OWN_DIR)/bad_abstract/abstract_keepout.txt; echo "check_abstract passed an abstract that closes the keep-out"; exit 1; fi
	@python3 tests/cases/bad_abstract.py --expect $(OWN_DIR)/bad_abstract/abstract_keepout.txt

# bad_clock_tree has clocks without a tree, and bad_clock_slew a tree with one leaf too weak for its
# flops, which the placement estimate must show over the slew limit at every corner and in both modes.
test-clock-report: tests/cases/bad_clock_tree.def tests/cases/bad_clock_slew.def scripts/clock_report.tcl \
    scripts/kit_views.tcl
	@mkdir -p $(OWN_DIR)
	@if $(MAKE) --no-print-directory own-bad-clock > $(OWN_DIR)/bad_clock.log 2>&1; then \
	  cat $(OWN_DIR)/bad_clock.log; echo "clock_report passed clocks without a tree"; exit 1; fi
	@python3 tests/cases/bad_clock_tree.py --expect $(OWN_DIR)/bad_clock/clock_report.txt
	@if $(MAKE) --no-print-directory own-bad-clock-slew > $(OWN_DIR)/bad_clock_slew.log 2>&1; then \
	  cat $(OWN_DIR)/bad_clock_slew.log; echo "clock_report passed a leaf over the slew limit"; exit 1; fi
	@python3 tests/cases/bad_clock_slew.py --expect $(OWN_DIR)/bad_clock_slew/clock_report.txt

# The kit update must refuse a platform without its standard-cell LEF, a Liberty corner, the M3 layer
# RC and the M4 extraction tables, and write no list.
test-kit-update: tests/cases/bad_kit_update.py tests/cases/bad_kit_platform/setRC.tcl scripts/kit_update.py
	@rm -rf $(OWN_DIR)/bad_kit_update
	@mkdir -p $(OWN_DIR)/bad_kit_update
	@if python3 scripts/kit_update.py --platform tests/cases/bad_kit_platform --out $(OWN_DIR)/bad_kit_update/views \
	    > $(OWN_DIR)/bad_kit_update/kit_update.log 2>&1; then \
	  cat $(OWN_DIR)/bad_kit_update/kit_update.log; echo "the kit update took a broken platform"; exit 1; fi
	@python3 tests/cases/bad_kit_update.py --expect $(OWN_DIR)/bad_kit_update/kit_update.log --out $(OWN_DIR)/bad_kit_update/views

# ECO MEASURES
# The kit update's ECO against the signed-off layout: no banned instance, fewer than 6% of the standard
# cells changed or moved, and every macro where it was signed off. The reports join the own checks'.
.PHONY: eco-measures test-eco-measures
ECO_DEF := build/eco/ufd_engine_eco.def
ECO_REPORTS := build/own
ECO_MEASURES := banned changes macros

# eco_measure: MEASURE SIGNED_OFF_DEF ECO_DEF REPORT
eco_measure = python3 scripts/eco_measures.py $(1) --signed-off $(2) --eco $(3) --banned $(KIT_BANNED) --report $(4)

eco-measures: $(ECO_DEF) $(FINAL_DEF) $(KIT_BANNED) scripts/eco_measures.py
	@mkdir -p $(ECO_REPORTS)
	@status=0; for measure in $(ECO_MEASURES); do \
	  $(call eco_measure,$$measure,$(FINAL_DEF),$(ECO_DEF),$(ECO_REPORTS)/eco_$$measure.txt) > /dev/null || status=1; \
	done; \
	cat $(addprefix $(ECO_REPORTS)/eco_,$(ECO_MEASURES:=.txt)); exit $$status

# Each measure must fail on the ECO case and pass the signed-off case against itself.
test-eco-measures: tests/cases/bad_eco.def tests/cases/bad_eco_signed.def tests/cases/bad_eco.py $(KIT_BANNED) scripts/eco_measures.py
	@mkdir -p $(OWN_DIR)/bad_eco $(OWN_DIR)/bad_eco/sound
	@for measure in $(ECO_MEASURES); do \
	  if $(call eco_measure,$$measure,tests/cases/bad_eco_signed.def,tests/cases/bad_eco.def,$(OWN_DIR)/bad_eco/eco_$$measure.txt) \
	      > /dev/null; then \
	    cat $(OWN_DIR)/bad_eco/eco_$$measure.txt; echo "eco measure $$measure passed a broken ECO"; exit 1; fi; \
	  $(call eco_measure,$$measure,tests/cases/bad_eco_signed.def,tests/cases/bad_eco_signed.def,$(OWN_DIR)/bad_eco/sound/eco_$$measure.txt) \
	    > /dev/null || { cat $(OWN_DIR)/bad_eco/sound/eco_$$measure.txt; echo "eco measure $$measure failed an unchanged layout"; exit 1; }; \
	done
	@python3 tests/cases/bad_eco.py --expect $(OWN_DIR)/bad_eco

# The bench's own cycle bounds: the latency case must hold all three, and bad_latency, whose bounds
# are all too tight, must fail all three. bad_segment expects one record more in a segment that was
# drained before its reset, which the bench must name. The bench prints its verdict; the simulator
# exits 0 either way.
BENCH_BOUND_DIR := $(OWN_DIR)/bench_bounds
BENCH_BOUND_FILES := $(RTL) $(sort $(wildcard macros/*.v)) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/ufd_engine_tb.sv
.PHONY: test-bench-bounds

test-bench-bounds: $(BENCH_BOUND_FILES) tests/cases/latency.stim tests/cases/latency.exp tests/cases/bad_latency.stim \
    tests/cases/bad_latency.exp tests/cases/bad_segment.stim tests/cases/bad_segment.exp
	@mkdir -p $(BENCH_BOUND_DIR)
	@printf '%s\n' $(BENCH_BOUND_FILES) > $(BENCH_BOUND_DIR)/files.f
	@for run in latency bad_latency bad_segment; do \
	  $(call SIMULATE,$(BENCH_BOUND_DIR)/files.f,ufd_engine_tb) +case=$$run +seed=11 +period_ns=1.25 \
	    > $(BENCH_BOUND_DIR)/$$run.log 2>&1; echo "simulator exit $$?" >> $(BENCH_BOUND_DIR)/$$run.log; \
	done
	@grep -q "^BENCH PASS" $(BENCH_BOUND_DIR)/latency.log \
	  || { tail -20 $(BENCH_BOUND_DIR)/latency.log; echo "the latency case missed its bounds"; exit 1; }
	@grep -q "^BENCH FAIL" $(BENCH_BOUND_DIR)/bad_latency.log && \
	  test "$$(grep -c 'over its bound' $(BENCH_BOUND_DIR)/bad_latency.log)" = 3 \
	  || { tail -20 $(BENCH_BOUND_DIR)/bad_latency.log; echo "the bench passed bounds that are too tight"; exit 1; }
	@grep -q "^BENCH FAIL" $(BENCH_BOUND_DIR)/bad_segment.log && \
	  test "$$(grep -c '^MISMATCH' $(BENCH_BOUND_DIR)/bad_segment.log)" = 1 && \
	  grep -q "^MISMATCH segment 0: 1 expected records after the last WINDOW_END never came" $(BENCH_BOUND_DIR)/bad_segment.log \
	  || { tail -20 $(BENCH_BOUND_DIR)/bad_segment.log; echo "the bench passed a drained segment short of a record"; exit 1; }
	@echo "bench bounds: latency holds its 3 bounds, bad_latency fails all 3, bad_segment fails its drained segment"

.PHONY: own-bad-scan own-bad-xprop own-bad-clock own-bad-clock-slew
own-bad-scan:
	$(call scan_shift,tests/cases/bad_scan_netlist.v,tests/cases/bad_scan_chains.txt,$(OWN_DIR)/bad_scan,$(OWN_DIR)/bad_scan/scan_shift.txt)

own-bad-xprop:
	$(call xprop,tests/cases/bad_xprop_top.sv,$(OWN_DIR)/bad_xprop,$(OWN_DIR)/bad_xprop/xprop.txt)

own-bad-clock:
	$(call clock_report,tests/cases/bad_clock_tree.def,$(OWN_DIR)/bad_clock,$(OWN_DIR)/bad_clock/clock_report.txt)

own-bad-clock-slew:
	$(call clock_report,tests/cases/bad_clock_slew.def,$(OWN_DIR)/bad_clock_slew,$(OWN_DIR)/bad_clock_slew/clock_report.txt)

# FUNCTIONAL ECO
# Release 1.1 patches the RTL, model, bench and cases in a copy under build/eco2/src and puts the
# change into the routed database of the kit-update ECO. The released levels never read the copy.
ECO2_SOURCES := design.json $(shell find rtl model tb tests macros -type f -not -path '*/__pycache__/*' 2>/dev/null)
# The patched RTL in the order of RTL, the package first; the patch may add files.
ECO2_RTL = $(ECO2_SRC)/rtl/ufd_pkg.sv $$(LC_ALL=C ls $(ECO2_SRC)/rtl/*.sv | grep -v '/ufd_pkg\.sv$$')

.PHONY: eco2 eco2-source eco2-synth eco2-names eco2-plan eco2-equiv eco2-gds eco2-image test-eco2-names

eco2-source: $(ECO2_PATCHED)

# Any hunk that fails or needs fuzz stops the copy; no reject files are written.
$(ECO2_PATCHED): $(ECO2_PATCH) $(ECO2_SOURCES)
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl model tb tests macros design.json $(ECO2_SRC)/
	patch -p1 -F0 --batch --no-backup-if-mismatch -r - -d $(ECO2_SRC) < $(ECO2_PATCH) > $(ECO2_SRC)/patch.run 2>&1 \
	  || { cat $(ECO2_SRC)/patch.run; exit 1; }
	@if grep -Ei "fuzz|reject|fail" $(ECO2_SRC)/patch.run; then echo "the patch does not apply cleanly"; exit 1; fi
	mv $(ECO2_SRC)/patch.run $@

# rtl_hash: TREE
# The SHA-256 of a copy's RTL, rewritten only when it changes. Synthesis depends on it rather than on
# the copy, which is made again whenever any file of the bench, model or cases changes, so a stage
# follows the content of the inputs that it reads and not their dates.
define rtl_hash
	@(cd $(1) && LC_ALL=C sha256sum rtl/*.sv) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
ECO2_RTL_HASH := $(ECO2_DIR)/rtl.sha256

$(ECO2_RTL_HASH): $(ECO2_PATCHED)
	$(call rtl_hash,$(ECO2_SRC))

eco2-synth: $(ECO2_NETLIST)

$(ECO2_NETLIST): private SYNTH_DIR := $(ECO2_SYNTH_DIR)
$(ECO2_NETLIST): $(ECO2_RTL_HASH) tools/synth.tcl flow/dont_use.tcl constraints/func.sdc | $(KIT_BANNED)
	rm -rf $(ECO2_SYNTH_DIR)
	mkdir -p $(ECO2_SYNTH_DIR)/reports
	$(SYNTHESIZE) $@ $(ECO2_SYNTH_DIR)/stages $(ECO2_SYNTH_DIR)/reports constraints/func.sdc $(ECO2_RTL) \
	  > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO2_SYNTH_DIR)/synth.log || true

# The ECO stops unless every register and clock gate of the released netlist keeps its name and kind.
ECO2_NAMES := $(ECO2_DIR)/names.txt
ECO2_PLAN := $(ECO2_DIR)/plan.txt
ECO2_ODB := $(ECO2_DIR)/ufd_engine_eco2.odb
ECO2_DEF := $(ECO2_DIR)/ufd_engine_eco2.def
ECO2_LAYOUT_NETLIST := $(ECO2_DIR)/ufd_engine_eco2.v
ECO2_SPEF := $(ECO2_DIR)/ufd_engine_eco2.spef
ECO2_GDS := $(ECO2_DIR)/ufd_engine_eco2.gds
ECO2_PNG := $(ECO2_DIR)/ufd_engine_eco2.png
ECO2_EQUIV := $(ECO2_DIR)/equiv
ECO2_CELLS := --platform $(PLATFORM_DIR)

eco2: $(ECO2_GDS) $(ECO2_PNG) $(ECO2_EQUIV)/verdict.txt $(ECO2_DIR)/timing_shift.txt
	@cat $(ECO2_NAMES) | grep -v "^new " ; grep -v "^added\|^removed\|^changed\|^new" $(ECO2_DIR)/plan_report.txt
	@cat $(ECO2_DIR)/summary.txt $(ECO2_DIR)/timing_shift.txt $(ECO2_EQUIV)/verdict.txt

eco2-names: $(ECO2_NAMES)

$(ECO2_NAMES): $(NETLIST) $(ECO2_NETLIST) scripts/eco2_names.py scripts/netlist.py
	python3 scripts/eco2_names.py --released $(NETLIST) --patched $(ECO2_NETLIST) $(ECO2_CELLS) --report $@.run
	mv $@.run $@

# The plan maps the logic that changed onto the base database's netlist; its report lists the
# changed register inputs and the cells added and removed.
eco2-plan: $(ECO2_PLAN)

$(ECO2_PLAN): $(ECO2_NAMES) $(NETLIST) $(ECO2_NETLIST) $(ECO_NETLIST) $(KIT_BANNED) scripts/eco2_plan.py scripts/netlist.py
	python3 scripts/eco2_plan.py --released $(NETLIST) --patched $(ECO2_NETLIST) --base $(ECO_NETLIST) $(ECO2_CELLS) \
	  --banned $(KIT_BANNED) --plan $@.run --report $(ECO2_DIR)/plan_report.txt > $(ECO2_DIR)/plan.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/plan.log; exit 1; }
	mv $@.run $@

ECO2_VIEWS := $(ECO2_ODB) $(ECO2_DEF) $(ECO2_LAYOUT_NETLIST) $(ECO2_SPEF) $(addprefix $(ECO2_DIR)/,chains.txt summary.txt \
  changes.txt timing.txt)

$(ECO2_VIEWS) &: flow/eco2_patch.tcl flow/routed_eco.tcl flow/corners.tcl $(ECO2_PLAN) $(ECO_ODB) $(ECO_DIR)/ufd_engine_eco.spef \
    $(SCAN_CHAINS) $(KIT_UPDATE_VIEWS) $(FLOW_COMMON)
	$(LAYOUT_STAGE) flow/eco2_patch.tcl > $(ECO2_DIR)/eco2.log 2>&1 || { tail -30 $(ECO2_DIR)/eco2.log; exit 1; }

$(ECO2_DIR)/timing_shift.txt: $(ECO2_ODB) $(ECO2_SPEF) flow/eco_shift.tcl constraints/shift.sdc
	SHIFT_DATABASE=$(ECO2_ODB) SHIFT_SPEF=$(ECO2_SPEF) SHIFT_REPORT=$@ \
	  $(LAYOUT_STAGE) flow/eco_shift.tcl > $(ECO2_DIR)/shift.log 2>&1 || { tail -20 $(ECO2_DIR)/shift.log; exit 1; }

eco2-gds: $(ECO2_GDS)

$(ECO2_GDS): $(ECO2_DEF) flow/merge_gds.py
	$(call merge_gds,$(ECO2_DEF),$@,$(ECO2_DIR)/gds.log)

eco2-image: $(ECO2_PNG)

$(ECO2_PNG): $(ECO2_DEF) flow/image.tcl
	LAYOUT_DEF=$(ECO2_DEF) LAYOUT_PNG=$@ openroad -exit flow/image.tcl > $(ECO2_DIR)/image.log 2>&1
	@echo $@

# Two proofs, as for the released level: the patched RTL against its synthesized netlist, then that
# netlist against the ECO's, register by register with the scan enable held low. Fill and decap
# cells carry no logic and go first.
eco2-equiv: $(ECO2_EQUIV)/verdict.txt

$(ECO2_EQUIV)/verdict.txt: private EQUIV_DIR := $(ECO2_EQUIV)
$(ECO2_EQUIV)/verdict.txt: $(ECO2_NETLIST) $(ECO2_LAYOUT_NETLIST) scripts/equiv_netlist.py
	rm -rf $(ECO2_EQUIV)
	mkdir -p $(ECO2_EQUIV)/inputs
	$(EQUIV_REFERENCE) $(ECO2_RTL) > $(ECO2_EQUIV)/reference.log 2>&1 || { tail -20 $(ECO2_EQUIV)/reference.log; exit 1; }
	python3 scripts/equiv_netlist.py $(ECO2_NETLIST) $(ECO2_EQUIV)/inputs/synth.v
	sed -E '/^ *(FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ +\(\);$$/d' $(ECO2_LAYOUT_NETLIST) > $(ECO2_DIR)/logic.v
	python3 scripts/equiv_netlist.py $(ECO2_DIR)/logic.v $(ECO2_EQUIV)/inputs/placed.v
	cp -r $(ECO2_SYNTH_DIR)/stages $(ECO2_EQUIV)/inputs/stages
	$(EQUIV_WRITE_JOBS)
	cd "$$(realpath $(ECO2_EQUIV))" && $(EQUIV_RUN) synthesis.yaml > synthesis.out 2>&1 || { tail -8 synthesis.out; exit 1; }
	cd "$$(realpath $(ECO2_EQUIV))" && $(EQUIV_RUN) layout.yaml > layout.out 2>&1 || { tail -8 layout.out; exit 1; }
	grep -h "Verdict" $(ECO2_EQUIV)/synthesis.out $(ECO2_EQUIV)/layout.out > $@
	@cat $@

# The check must stop the ECO on a netlist with one register renamed, and pass the same netlist
# against itself.
test-eco2-names: tests/cases/eco2_names_released.v tests/cases/bad_eco2_names.v scripts/eco2_names.py scripts/netlist.py
	@mkdir -p $(ECO2_DIR)/bad_names
	@python3 scripts/eco2_names.py --released tests/cases/eco2_names_released.v --patched tests/cases/eco2_names_released.v \
	  $(ECO2_CELLS) --report $(ECO2_DIR)/bad_names/sound.txt > /dev/null \
	  || { cat $(ECO2_DIR)/bad_names/sound.txt; echo "the register-name check failed an unchanged netlist"; exit 1; }
	@if python3 scripts/eco2_names.py --released tests/cases/eco2_names_released.v --patched tests/cases/bad_eco2_names.v \
	    $(ECO2_CELLS) --report $(ECO2_DIR)/bad_names/bad.txt > /dev/null; then \
	  cat $(ECO2_DIR)/bad_names/bad.txt; echo "the register-name check passed a renamed register"; exit 1; fi
	@grep -qx 'FAIL missing u_core.u_window_ctrl.second\[0\]$$_DFF_P_ (DFFHQNx1_ASAP7_75t_R)' $(ECO2_DIR)/bad_names/bad.txt \
	  && test "$$(grep -c '^FAIL' $(ECO2_DIR)/bad_names/bad.txt)" = 1 \
	  || { cat $(ECO2_DIR)/bad_names/bad.txt; echo "the register-name check did not name the renamed register alone"; exit 1; }
	@echo "register names: the renamed register stops the ECO"

# The plan of the released netlist against itself must be empty. On the small case it must change the
# one register input and add the one flop exactly as expected, and it must refuse a base that
# computes something else than the released netlist.
ECO2_PLAN_TEST := $(ECO2_DIR)/test_plan
eco2_plan_case = python3 scripts/eco2_plan.py --released $(1) --patched $(2) --base $(3) $(ECO2_CELLS) --banned $(KIT_BANNED) \
  --plan $(ECO2_PLAN_TEST)/$(4).txt --report $(ECO2_PLAN_TEST)/$(4)_report.txt > /dev/null

.PHONY: test-eco2-plan
test-eco2-plan: tests/cases/eco2_plan_released.v tests/cases/eco2_plan_patched.v tests/cases/eco2_plan_base.v \
    tests/cases/bad_eco2_plan_base.v tests/cases/eco2_plan_expected.txt scripts/eco2_plan.py scripts/netlist.py \
    $(NETLIST) $(KIT_BANNED)
	@rm -rf $(ECO2_PLAN_TEST)
	@mkdir -p $(ECO2_PLAN_TEST)
	@$(call eco2_plan_case,$(NETLIST),$(NETLIST),$(NETLIST),unchanged) \
	  || { cat $(ECO2_PLAN_TEST)/unchanged_report.txt; echo "the plan failed on the released netlist"; exit 1; }
	@grep -q "changed 0, new registers 0$$" $(ECO2_PLAN_TEST)/unchanged_report.txt && test "$$(grep -vc '^#' $(ECO2_PLAN_TEST)/unchanged.txt)" = 0 \
	  || { cat $(ECO2_PLAN_TEST)/unchanged_report.txt; echo "the plan changes the released netlist"; exit 1; }
	@$(call eco2_plan_case,tests/cases/eco2_plan_released.v,tests/cases/eco2_plan_patched.v,tests/cases/eco2_plan_base.v,small) \
	  || { cat $(ECO2_PLAN_TEST)/small_report.txt; echo "the plan failed on the small case"; exit 1; }
	@diff $(ECO2_PLAN_TEST)/small.txt tests/cases/eco2_plan_expected.txt \
	  || { echo "the plan of the small case differs from the expected one"; exit 1; }
	@if $(call eco2_plan_case,tests/cases/eco2_plan_released.v,tests/cases/eco2_plan_patched.v,tests/cases/bad_eco2_plan_base.v,bad); then \
	  cat $(ECO2_PLAN_TEST)/bad_report.txt; echo "the plan took a base that differs from the released netlist"; exit 1; fi
	@grep -qxF 'FAIL the base differs from the released netlist at u_core.u_window_ctrl.result$$_DFF_P_/D' $(ECO2_PLAN_TEST)/bad_report.txt \
	  || { cat $(ECO2_PLAN_TEST)/bad_report.txt; echo "the plan did not name the register whose input differs"; exit 1; }
	@echo "eco2 plan: empty on the released netlist, as expected on the small case, and the bad base refused"

# RELEASE 1.1: SIGN-OFF AND MEASURES
# The error-cause ECO against the routed layout of ufd_engine_eco, which it starts from: no start cell
# or macro moves, under 1% of the logic cells and under 6% of all standard cells are added, removed or
# resized, no banned instance, and the clock tree keeps every cell. The reports join the own checks'.
.PHONY: signoff-eco2 eco2-measures test-eco2-measures
ECO2_REPORTS := build/own/ufd_engine_eco2
ECO2_MEASURES := moves budget banned clock

signoff-eco2: $(ECO2_GDS) $(ECO2_PNG) $(ECO2_EQUIV)/verdict.txt $(ECO2_DIR)/timing_shift.txt
	@status=0; \
	  signoff run signoff/ufd_engine_eco2.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/ufd_engine_eco2 || status=1; \
	  $(MAKE) --no-print-directory own-checks LEVEL=ufd_engine_eco2 || status=1; \
	  $(MAKE) --no-print-directory eco2-measures || status=1; \
	  $(MAKE) --no-print-directory eco2-compare || status=1; \
	  exit $$status

eco2-measures: $(ECO2_DEF) $(ECO_DEF) $(KIT_BANNED) scripts/eco_measures.py
	@mkdir -p $(ECO2_REPORTS)
	@status=0; for measure in $(ECO2_MEASURES); do \
	  $(call eco_measure,$$measure,$(ECO_DEF),$(ECO2_DEF),$(ECO2_REPORTS)/eco_$$measure.txt) > /dev/null || status=1; \
	done; \
	cat $(addprefix $(ECO2_REPORTS)/eco_,$(ECO2_MEASURES:=.txt)); exit $$status

# Each measure must fail on the functional ECO case and pass its start against itself. The clock
# measure must also fail on a layout without nets, since it traces the tree through them.
ECO2_CASE := $(OWN_DIR)/bad_eco2

test-eco2-measures: tests/cases/bad_eco2.def tests/cases/bad_eco2_start.def tests/cases/bad_eco2.py tests/cases/bad_eco_signed.def \
    $(KIT_BANNED) scripts/eco_measures.py
	@mkdir -p $(ECO2_CASE)/sound
	@for measure in $(ECO2_MEASURES); do \
	  if $(call eco_measure,$$measure,tests/cases/bad_eco2_start.def,tests/cases/bad_eco2.def,$(ECO2_CASE)/eco_$$measure.txt) \
	      > /dev/null; then \
	    cat $(ECO2_CASE)/eco_$$measure.txt; echo "eco measure $$measure passed a broken functional ECO"; exit 1; fi; \
	  $(call eco_measure,$$measure,tests/cases/bad_eco2_start.def,tests/cases/bad_eco2_start.def,$(ECO2_CASE)/sound/eco_$$measure.txt) \
	    > /dev/null || { cat $(ECO2_CASE)/sound/eco_$$measure.txt; echo "eco measure $$measure failed an unchanged layout"; exit 1; }; \
	done
	@if $(call eco_measure,clock,tests/cases/bad_eco2_start.def,tests/cases/bad_eco_signed.def,$(ECO2_CASE)/eco_clock_no_nets.txt) \
	    > /dev/null; then \
	  cat $(ECO2_CASE)/eco_clock_no_nets.txt; echo "eco measure clock passed a layout without nets"; exit 1; fi
	@python3 tests/cases/bad_eco2.py --expect $(ECO2_CASE)

# RELEASE 1.1: BENCH AND COMPARISON
# Every case of the patched copy runs on the released RTL and on the patched RTL, both with the
# patched bench and +records. The record streams must agree but for WINDOW_END bits 5:2.
.PHONY: eco2-model-test eco2-compare test-eco2-compare own-bad-compare
ECO2_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ECO2_BAD_DIR := $(ECO2_REPORTS)/bad_compare

eco2-model-test: $(ECO2_PATCHED)
	cd $(ECO2_SRC) && python3 -m unittest discover -s model && python3 tests/cases/gen_cases.py --check

# The unit benches of the front end and the core, on the patched RTL in the copy.
.PHONY: eco2-unit eco2-unit-front eco2-unit-core
eco2-unit: $(ECO2_PATCHED)
	@status=0; \
	  $(MAKE) --no-print-directory eco2-unit-front || status=1; \
	  $(MAKE) --no-print-directory eco2-unit-core || status=1; \
	  exit $$status

eco2-unit-front: $(ECO2_PATCHED)
	$(call unit_front,$(ECO2_SRC)/tests/unit,$(ECO2_DIR)/unit/front)

eco2-unit-core: $(ECO2_PATCHED)
	$(call unit_core,$(ECO2_SRC)/tests/unit,$(ECO2_DIR)/unit/core)

# record_compare: PATCHED_RTL FOLDER REPORT CASES
# The bench prints its verdict and the simulator exits 0 either way, so the script reads the records.
define record_compare
	@mkdir -p $(2)
	@rm -f $(3)
	python3 scripts/record_compare.py prepare --released rtl --patched $(1) --cases $(ECO2_SRC)/tests/cases \
	  --design $(ECO2_SRC)/design.json --bench $(ECO2_SRC)/tb/ufd_engine_tb.sv --macros macros \
	  --cells $(ECO2_CELL_MODELS) --only $(4) --out $(2)
	@while read side run plusargs; do \
	  $(call SIMULATE,$(2)/$$side.f,ufd_engine_tb) $$plusargs +records +period_ns=1.25 \
	    > $(2)/$$side/$$run.log 2>&1; echo "simulator exit $$?" >> $(2)/$$side/$$run.log; \
	done < $(2)/runs.txt
	python3 scripts/record_compare.py check --out $(2) --report $(3)
endef

eco2-compare: $(ECO2_PATCHED) scripts/record_compare.py
	$(call record_compare,$(ECO2_SRC)/rtl,$(ECO2_REPORTS)/record_compare,$(ECO2_REPORTS)/record_compare.txt,)

# Two bad inputs: the patched RTL with a broken past-edge bit, which must show as a difference, and
# a run whose log was cut short, which must fail although its records so far are equal.
own-bad-compare:
	$(call record_compare,$(ECO2_BAD_DIR)/rtl,$(ECO2_BAD_DIR)/runs,$(ECO2_BAD_DIR)/record_compare.txt,causes)

test-eco2-compare: $(ECO2_PATCHED) tests/cases/bad_record_compare.patch scripts/record_compare.py
	@rm -rf $(ECO2_BAD_DIR)
	@mkdir -p $(ECO2_BAD_DIR)
	@cp -r $(ECO2_SRC)/rtl $(ECO2_BAD_DIR)/rtl
	patch -d $(ECO2_BAD_DIR) -p1 --forward --quiet < tests/cases/bad_record_compare.patch
	@if $(MAKE) --no-print-directory own-bad-compare > $(ECO2_BAD_DIR)/compare.log 2>&1; then \
	  cat $(ECO2_BAD_DIR)/compare.log; echo "record_compare passed a broken patched RTL"; exit 1; fi
	@grep -q "^causes_6 .* FAIL first difference" $(ECO2_BAD_DIR)/record_compare.txt \
	  || { cat $(ECO2_BAD_DIR)/compare.log; echo "record_compare failed the broken RTL for another reason"; exit 1; }
	@mkdir -p $(ECO2_BAD_DIR)/cut/released $(ECO2_BAD_DIR)/cut/patched
	@cp $(ECO2_BAD_DIR)/runs/runs.txt $(ECO2_BAD_DIR)/cut/
	@cp $(ECO2_BAD_DIR)/runs/released/causes_6.log $(ECO2_BAD_DIR)/cut/released/
	@cp $(ECO2_BAD_DIR)/runs/released/causes_6.log $(ECO2_BAD_DIR)/cut/patched/
	@python3 scripts/record_compare.py check --out $(ECO2_BAD_DIR)/cut --report $(ECO2_BAD_DIR)/cut/whole.txt > /dev/null \
	  || { cat $(ECO2_BAD_DIR)/cut/whole.txt; echo "record_compare failed a run against itself"; exit 1; }
	@head -n -8 $(ECO2_BAD_DIR)/runs/released/causes_6.log > $(ECO2_BAD_DIR)/cut/patched/causes_6.log
	@if python3 scripts/record_compare.py check --out $(ECO2_BAD_DIR)/cut --report $(ECO2_BAD_DIR)/cut/cut.txt > /dev/null; then \
	  cat $(ECO2_BAD_DIR)/cut/cut.txt; echo "record_compare passed a run cut short"; exit 1; fi
	@grep -q "^causes_6 .* FAIL patched run" $(ECO2_BAD_DIR)/cut/cut.txt \
	  || { cat $(ECO2_BAD_DIR)/cut/cut.txt; echo "record_compare failed the cut run for another reason"; exit 1; }
	@echo "record compare: a broken past-edge bit and a run cut short both fail"

# WORST BUMP OFFSET
# Abutted engines meet the chip's bump grid at a different offset in each column and row. The scan
# takes the offset with the fewest whole pads of either net and writes its feed points for sign-off.
.PHONY: test-bump-worst eco2-ir-worst eco2-ir-worst-config

# bump_worst: DEF FOLDER [OPTIONS]
bump_worst = python3 scripts/bump_worst.py --def $(1) --sources $(2)/sources.toml --report $(2)/report.txt $(3) > /dev/null

# The scan must refuse a die too small for the grid whose one VSS strap runs east, and a layout without
# a die area, writing no feed points for either. On the routed layout's outline and straps it must
# choose that layout's worst offset.
BUMP_TEST_DIR := $(OWN_DIR)/bad_bump

test-bump-worst: tests/cases/bad_bump.def tests/cases/bad_bump_die.def tests/cases/bump_sound.def tests/cases/bad_bump.py \
    scripts/bump_worst.py
	@rm -rf $(BUMP_TEST_DIR)
	@mkdir -p $(BUMP_TEST_DIR)/bad $(BUMP_TEST_DIR)/no_die $(BUMP_TEST_DIR)/sound
	@if $(call bump_worst,tests/cases/bad_bump.def,$(BUMP_TEST_DIR)/bad); then \
	  cat $(BUMP_TEST_DIR)/bad/report.txt; echo "bump_worst passed a die too small for the bump grid"; exit 1; fi
	@if $(call bump_worst,tests/cases/bad_bump_die.def,$(BUMP_TEST_DIR)/no_die); then \
	  cat $(BUMP_TEST_DIR)/no_die/report.txt; echo "bump_worst passed a layout without a die area"; exit 1; fi
	@$(call bump_worst,tests/cases/bump_sound.def,$(BUMP_TEST_DIR)/sound) \
	  || { cat $(BUMP_TEST_DIR)/sound/report.txt; echo "bump_worst failed the layout's outline and straps"; exit 1; }
	@python3 tests/cases/bad_bump.py --expect $(BUMP_TEST_DIR)

# The drop of ufd_engine_eco2 at the worst offset is signed off on a copy of its configuration, which
# includes the scan's feed points in place of the released bump map. The released files are not touched. BUMP_CASE and
# BUMP_OPTIONS run another offset or pad rule in a folder of its own; BUMP_CASE=swap
# BUMP_OPTIONS="--offset 75 25 --partial-pads" is the released map with VDD and VSS swapped.
BUMP_CASE ?= worst
BUMP_OPTIONS ?=
BUMP_WORST_DIR := $(ECO2_REPORTS)/bump_$(BUMP_CASE)
BUMP_WORST_CONFIG := $(BUMP_WORST_DIR)/ufd_engine_eco2.toml

$(BUMP_WORST_DIR)/sources.toml: $(ECO2_DEF) scripts/bump_worst.py
	@mkdir -p $(@D)
	@$(call bump_worst,$(ECO2_DEF),$(@D),$(BUMP_OPTIONS)) || { cat $(@D)/report.txt; exit 1; }
	@cat $(@D)/report.txt

$(BUMP_WORST_CONFIG): signoff/ufd_engine_eco2.toml $(BUMP_WORST_DIR)/sources.toml
	sed 's#"signoff/ufd_engine_bumps.toml"#"$(BUMP_WORST_DIR)/sources.toml"#' signoff/ufd_engine_eco2.toml > $@.run
	@grep -q '"$(BUMP_WORST_DIR)/sources.toml"' $@.run || { echo "the level's configuration no longer includes the bump map"; exit 1; }
	signoff validate $@.run > /dev/null
	mv $@.run $@

eco2-ir-worst-config: $(BUMP_WORST_CONFIG)

# A build copied from another checkout is older than the sources, so give make -o $(ECO2_DEF) there to
# keep the layout from being made again.
eco2-ir-worst: $(BUMP_WORST_CONFIG)
	signoff run $(BUMP_WORST_CONFIG) --only ir -j 4 --out build/signoff/eco2_ir_$(BUMP_CASE)

# RELEASE 1.2: THE DERIVATIVE
# ufd_engine_dense implements the patched copy's function afresh from its synthesis, on the kit update's
# views and a smaller outline. Its stages run the released scripts under its own settings
# (flow/dense/settings.tcl), or its own script where flow/dense has one, and keep their databases under
# build/dense. No file that the released levels read depends on this level.

.PHONY: dense-place dense-route dense dense-gds dense-image

# dense_stage: NUMBER STAGE INPUTS [MORE OUTPUTS]
define dense_stage
$(DENSE_DIR)/$(2)/$(2).odb $(4) &: $(call dense_script,$(1)_$(2)) $(3) $(DENSE_COMMON)
	@mkdir -p $(DENSE_DIR)/$(2)
	$(DENSE_STAGE) $(call dense_script,$(1)_$(2)) > $(DENSE_DIR)/$(2)/$(2).log 2>&1 \
	  || { tail -30 $(DENSE_DIR)/$(2)/$(2).log; exit 1; }
endef

$(eval $(call dense_stage,1,floorplan,$(ECO2_NETLIST)))
$(eval $(call dense_stage,2,scan_swap,$(DENSE_DIR)/floorplan/floorplan.odb))
$(eval $(call dense_stage,3,macros,$(DENSE_DIR)/scan_swap/scan_swap.odb))
$(eval $(call dense_stage,4,pins,$(DENSE_DIR)/macros/macros.odb))
$(eval $(call dense_stage,5,taps,$(DENSE_DIR)/pins/pins.odb))
$(eval $(call dense_stage,6,power,$(DENSE_DIR)/taps/taps.odb))
$(eval $(call dense_stage,7,global_place,$(DENSE_DIR)/power/power.odb))
$(eval $(call dense_stage,8,scan_stitch,$(DENSE_DIR)/global_place/global_place.odb))
$(eval $(call dense_stage,9,detail_place,$(DENSE_DIR)/scan_stitch/scan_stitch.odb,$(DENSE_PLACED_DEF)))
$(eval $(call dense_stage,10,cts,$(DENSE_DIR)/detail_place/detail_place.odb flow/corners.tcl))
$(eval $(call dense_stage,11,repair,$(DENSE_DIR)/cts/cts.odb flow/corners.tcl))
$(eval $(call dense_stage,12,global_route,$(DENSE_DIR)/repair/repair.odb flow/corners.tcl))
$(eval $(call dense_stage,13,fill,$(DENSE_DIR)/global_route/global_route.odb))
$(eval $(call dense_stage,14,detail_route,$(DENSE_DIR)/fill/fill.odb flow/corners.tcl))
$(eval $(call dense_stage,15,route_repair,$(DENSE_DIR)/detail_route/detail_route.odb flow/corners.tcl flow/routed_eco.tcl))

dense-place: $(DENSE_DIR)/detail_place/detail_place.odb
	@cat $(DENSE_DIR)/floorplan/outline.txt $(DENSE_DIR)/detail_place/summary.txt

dense-route: $(DENSE_DIR)/route_repair/route_repair.odb
	@cat $(DENSE_DIR)/global_route/timing.txt $(DENSE_DIR)/global_route/overflow.txt \
	  $(DENSE_DIR)/detail_route/violations.txt $(DENSE_DIR)/route_repair/summary.txt

$(DENSE_ODB) $(DENSE_DEF) $(DENSE_LAYOUT_NETLIST) $(DENSE_SPEF) &: $(call dense_script,16_final) $(DENSE_DIR)/route_repair/route_repair.odb flow/corners.tcl $(DENSE_COMMON)
	@mkdir -p $(DENSE_FINAL)
	$(DENSE_STAGE) $(call dense_script,16_final) > $(DENSE_FINAL)/final.log 2>&1 || { tail -30 $(DENSE_FINAL)/final.log; exit 1; }

dense: $(DENSE_GDS) $(DENSE_PNG)
	@cat $(DENSE_FINAL)/timing.txt $(DENSE_FINAL)/clocks.txt $(DENSE_FINAL)/summary.txt

dense-gds: $(DENSE_GDS)

$(DENSE_GDS): $(DENSE_DEF) flow/merge_gds.py
	$(call merge_gds,$(DENSE_DEF),$@,$(DENSE_FINAL)/gds.log)

dense-image: $(DENSE_PNG)

$(DENSE_PNG): $(DENSE_DEF) flow/image.tcl
	LAYOUT_DEF=$(DENSE_DEF) LAYOUT_PNG=$@ openroad -exit flow/image.tcl > $(DENSE_FINAL)/image.log 2>&1
	@echo $@

# The small picture of the derivative in runs/, about 640 pixels wide.
.PHONY: dense-picture
dense-picture: $(DENSE_DEF) flow/image.tcl
	LAYOUT_DEF=$(DENSE_DEF) LAYOUT_PNG=runs/ufd_engine_dense_routed.png LAYOUT_RESOLUTION=0.29 \
	  openroad -exit flow/image.tcl > $(DENSE_FINAL)/picture.log 2>&1
	@echo runs/ufd_engine_dense_routed.png

# RELEASE 1.2: CHECKS OF THE DERIVATIVE
# The floorplan check holds the derivative to its own settings and limits: its die goal, its starting
# utilization, the keep-out at 55% and 40% of its outline, pin sides, macros and chains. The region
# check holds each region of the area budget to 70% of its free area, channels apart.
.PHONY: check-floorplan-dense dense-regions dense-regions-routed test-region-density signoff-dense
DENSE_REGIONS = python3 scripts/region_density.py

check-floorplan-dense: $(DENSE_PLACED_DEF)
	$(CHECK_FLOORPLAN) --level dense --def $(DENSE_PLACED_DEF) --chains $(DENSE_DIR)/scan_stitch/chains.txt \
	  --outline $(DENSE_DIR)/floorplan/outline.txt --kept $(DENSE_DIR)/scan_swap/kept_flops.txt

dense-regions: $(DENSE_PLACED_DEF) scripts/region_density.py
	$(DENSE_REGIONS) --def $(DENSE_PLACED_DEF) --report $(DENSE_DIR)/detail_place/regions.txt

dense-regions-routed: $(DENSE_DEF) scripts/region_density.py
	$(DENSE_REGIONS) --def $(DENSE_DEF) --report $(DENSE_FINAL)/regions.txt

# The case holds the derivative's macros with one corner packed past 70% and a cell outside every
# region; the released floorplan must fail the derivative's die goal.
test-region-density: tests/cases/bad_regions.def tests/cases/bad_regions.py scripts/region_density.py $(PLACED_DEF)
	@mkdir -p $(DENSE_DIR)/bad_regions
	@if $(DENSE_REGIONS) --def tests/cases/bad_regions.def --report $(DENSE_DIR)/bad_regions/regions.txt > /dev/null; then \
	  cat $(DENSE_DIR)/bad_regions/regions.txt; echo "region_density passed an overfull region"; exit 1; fi
	@python3 tests/cases/bad_regions.py --expect $(DENSE_DIR)/bad_regions/regions.txt
	@if $(CHECK_FLOORPLAN) --level dense --def $(PLACED_DEF) --chains build/scan_stitch/chains.txt \
	    --outline build/floorplan/outline.txt --kept build/scan_swap/kept_flops.txt > $(DENSE_DIR)/bad_regions/released.txt; then \
	  echo "check-floorplan passed the released outline at the derivative's level"; exit 1; fi
	@grep -q "FAIL outline: die of 26147.9 um2, over the goal of 23000.0" $(DENSE_DIR)/bad_regions/released.txt \
	  && echo "caught: the released die over the derivative's goal" || { cat $(DENSE_DIR)/bad_regions/released.txt; exit 1; }

# The derivative's drop is signed off at the worst offset of the chip's bump grid. The committed feed
# points, signoff/ufd_engine_dense_bumps.toml, must be those that the scan writes for the routed layout.
.PHONY: dense-bumps
DENSE_BUMPS := $(DENSE_DIR)/bumps

dense-bumps: $(DENSE_DEF) scripts/bump_worst.py
	@mkdir -p $(DENSE_BUMPS)
	@$(call bump_worst,$(DENSE_DEF),$(DENSE_BUMPS)) || { cat $(DENSE_BUMPS)/report.txt; exit 1; }
	@sed -n '/^chosen offset/,$$p' $(DENSE_BUMPS)/report.txt
	@diff -q $(DENSE_BUMPS)/sources.toml signoff/ufd_engine_dense_bumps.toml > /dev/null \
	  || { echo "signoff/ufd_engine_dense_bumps.toml is not the scan's output: copy $(DENSE_BUMPS)/sources.toml"; exit 1; }

signoff-dense: $(DENSE_GDS) $(DENSE_PNG)
	@status=0; \
	  $(MAKE) --no-print-directory dense-bumps || status=1; \
	  signoff run signoff/ufd_engine_dense.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/ufd_engine_dense || status=1; \
	  $(MAKE) --no-print-directory own-checks LEVEL=ufd_engine_dense || status=1; \
	  $(MAKE) --no-print-directory check-floorplan-dense || status=1; \
	  $(MAKE) --no-print-directory dense-regions-routed || status=1; \
	  exit $$status

# RELEASE 1.3: THE SPEED GRADE
# ufd_engine_fast implements the patched copy's function afresh from a synthesis at the 1 GHz core
# clock, on the kit update's views, in the released outline. Its stages run the released scripts under
# its own settings (flow/fast/settings.tcl) and constraints (constraints/fast), or its own script where
# flow/fast has one, and keep their databases under build/fast. Each stage's outputs are one group, so
# that a stage that runs again rebuilds all of them.
.PHONY: fast-synth fast-place fast-route fast fast-gds fast-image

fast-synth: $(FAST_NETLIST)

# The sign-off's design file is the patched copy's, with the core clock at the level's period, so that
# the bench and the workload run at 1 GHz.
$(FAST_DESIGN): $(ECO2_PATCHED) scripts/design_period.py
	@mkdir -p $(@D)
	python3 scripts/design_period.py --design $(ECO2_SRC)/design.json --clock core_clk --period-ns 1.0 --out $@

$(FAST_NETLIST): private SYNTH_DIR := $(FAST_SYNTH_DIR)
$(FAST_NETLIST): $(ECO2_RTL_HASH) tools/synth.tcl flow/dont_use.tcl $(FAST_CONSTRAINTS)/func.sdc $(KIT_UPDATE_VIEWS)
	rm -rf $(FAST_SYNTH_DIR)
	mkdir -p $(FAST_SYNTH_DIR)/reports
	SYNTH_KIT_FOLDER=$(KIT_UPDATE_DIR) $(SYNTHESIZE) $@ $(FAST_SYNTH_DIR)/stages $(FAST_SYNTH_DIR)/reports \
	  $(FAST_CONSTRAINTS)/func.sdc $(ECO2_RTL) > $(FAST_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(FAST_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(FAST_SYNTH_DIR)/synth.log || true

# fast_stage: NUMBER STAGE INPUTS [MORE OUTPUTS]
define fast_stage
$(FAST_DIR)/$(2)/$(2).odb $(4) &: $(call fast_script,$(1)_$(2)) $(3) $(FAST_COMMON)
	@mkdir -p $(FAST_DIR)/$(2)
	$(FAST_STAGE) $(call fast_script,$(1)_$(2)) > $(FAST_DIR)/$(2)/$(2).log 2>&1 \
	  || { tail -30 $(FAST_DIR)/$(2)/$(2).log; exit 1; }
endef

$(eval $(call fast_stage,1,floorplan,$(FAST_NETLIST)))
$(eval $(call fast_stage,2,scan_swap,$(FAST_DIR)/floorplan/floorplan.odb))
$(eval $(call fast_stage,3,macros,$(FAST_DIR)/scan_swap/scan_swap.odb))
$(eval $(call fast_stage,4,pins,$(FAST_DIR)/macros/macros.odb flow/pins.tcl))
$(eval $(call fast_stage,5,taps,$(FAST_DIR)/pins/pins.odb))
$(eval $(call fast_stage,6,power,$(FAST_DIR)/taps/taps.odb))
$(eval $(call fast_stage,7,global_place,$(FAST_DIR)/power/power.odb))
$(eval $(call fast_stage,8,scan_stitch,$(FAST_DIR)/global_place/global_place.odb))
$(eval $(call fast_stage,9,detail_place,$(FAST_DIR)/scan_stitch/scan_stitch.odb,$(FAST_PLACED_DEF) $(FAST_PLACED_NETLIST)))
$(eval $(call fast_stage,10,cts,$(FAST_DIR)/detail_place/detail_place.odb flow/corners.tcl))
$(eval $(call fast_stage,11,repair,$(FAST_DIR)/cts/cts.odb flow/corners.tcl))
$(eval $(call fast_stage,12,global_route,$(FAST_DIR)/repair/repair.odb flow/corners.tcl))
$(eval $(call fast_stage,13,fill,$(FAST_DIR)/global_route/global_route.odb))
$(eval $(call fast_stage,14,detail_route,$(FAST_DIR)/fill/fill.odb flow/corners.tcl))
$(eval $(call fast_stage,15,route_repair,$(FAST_DIR)/detail_route/detail_route.odb flow/corners.tcl flow/routed_eco.tcl))

fast-place: $(FAST_DIR)/detail_place/detail_place.odb
	@cat $(FAST_DIR)/floorplan/outline.txt $(FAST_DIR)/detail_place/summary.txt

fast-route: $(FAST_DIR)/route_repair/route_repair.odb
	@cat $(FAST_DIR)/global_route/timing.txt $(FAST_DIR)/global_route/overflow.txt \
	  $(FAST_DIR)/detail_route/violations.txt $(FAST_DIR)/route_repair/summary.txt

$(FAST_ODB) $(FAST_DEF) $(FAST_LAYOUT_NETLIST) $(FAST_SPEF) &: $(call fast_script,16_final) $(FAST_DIR)/route_repair/route_repair.odb \
    flow/corners.tcl $(FAST_COMMON)
	@mkdir -p $(FAST_FINAL)
	$(FAST_STAGE) $(call fast_script,16_final) > $(FAST_FINAL)/final.log 2>&1 || { tail -30 $(FAST_FINAL)/final.log; exit 1; }

fast: $(FAST_GDS) $(FAST_PNG)
	@cat $(FAST_FINAL)/timing.txt $(FAST_FINAL)/clocks.txt $(FAST_FINAL)/summary.txt

fast-gds: $(FAST_GDS)

$(FAST_GDS): $(FAST_DEF) flow/merge_gds.py
	$(call merge_gds,$(FAST_DEF),$@,$(FAST_FINAL)/gds.log)

fast-image: $(FAST_PNG)

$(FAST_PNG): $(FAST_DEF) flow/image.tcl
	LAYOUT_DEF=$(FAST_DEF) LAYOUT_PNG=$@ openroad -exit flow/image.tcl > $(FAST_FINAL)/image.log 2>&1
	@echo $@

# The small picture of the speed grade in runs/, about 640 pixels wide.
.PHONY: fast-picture
fast-picture: $(FAST_DEF) flow/image.tcl
	LAYOUT_DEF=$(FAST_DEF) LAYOUT_PNG=runs/ufd_engine_fast_routed.png LAYOUT_RESOLUTION=0.31 \
	  openroad -exit flow/image.tcl > $(FAST_FINAL)/picture.log 2>&1
	@echo runs/ufd_engine_fast_routed.png

# RELEASE 1.3: CHECKS OF THE SPEED GRADE
# The floorplan check holds the speed grade to its own settings and limits, which keep the released
# outline, keep-out, pin sides, macros and chains.
.PHONY: check-floorplan-fast fast-paths fast-pin-table dropin test-dropin signoff-fast

check-floorplan-fast: $(FAST_PLACED_DEF)
	$(CHECK_FLOORPLAN) --level fast --def $(FAST_PLACED_DEF) --chains $(FAST_DIR)/scan_stitch/chains.txt \
	  --outline $(FAST_DIR)/floorplan/outline.txt --kept $(FAST_DIR)/scan_swap/kept_flops.txt

# The worst setup path of each path class at SS: after the scan stitch (the first placement, before
# any repair, with scan flops, clock gates, derates and uncertainty in), after placement's repair,
# after the tree's repair and after the repairs on the global routes.
FAST_PATH_STAGES := scan_stitch detail_place repair global_route
FAST_PATHS := $(FAST_DIR)/paths

fast-paths: $(foreach stage,$(FAST_PATH_STAGES),$(FAST_DIR)/$(stage)/$(stage).odb) scripts/path_classes.tcl
	@mkdir -p $(FAST_PATHS)
	@for stage in $(FAST_PATH_STAGES); do \
	  PATHS_STAGE=$$stage PATHS_REPORT=$(FAST_PATHS)/$$stage.txt $(FAST_STAGE) scripts/path_classes.tcl \
	    > $(FAST_PATHS)/$$stage.log 2>&1 || { tail -20 $(FAST_PATHS)/$$stage.log; exit 1; }; \
	  cat $(FAST_PATHS)/$$stage.txt; \
	done

# The committed pin table must be the one that the routed layout of ufd_engine_eco2 gives.
fast-pin-table: $(ECO2_DEF) scripts/pin_table.py
	@mkdir -p $(FAST_DIR)
	@python3 scripts/pin_table.py --def $(ECO2_DEF) --out $(FAST_DIR)/pins.tcl
	@diff -q $(FAST_DIR)/pins.tcl flow/pins.tcl > /dev/null \
	  || { echo "flow/pins.tcl is not the table of $(ECO2_DEF): copy $(FAST_DIR)/pins.tcl"; exit 1; }
	@echo "flow/pins.tcl equals the table of $(ECO2_DEF)"

# DROP-IN
# ufd_engine_fast replaces ufd_engine_eco2 in the chip: the same outline, keep-out, pins and pin order,
# no metal over the keep-out outside eco2's, and the same clock arrival within 10 ps at each corner.
DROPIN_DIR := build/own/ufd_engine_fast
DROPIN_REFERENCE := build/handoff/ufd_engine_eco2/ufd_engine_eco2
DROPIN_CANDIDATE := build/handoff/ufd_engine_fast/ufd_engine_fast
DROPIN_CASE := tests/cases/dropin

# check_dropin: REFERENCE_DEF REFERENCE_VIEWS REFERENCE_CLOCKS CANDIDATE_DEF CANDIDATE_VIEWS CANDIDATE_CLOCKS REPORT
check_dropin = $(PYTHON_EXE) scripts/check_dropin.py --tech-lef $(TECH_LEF) \
  --reference-def $(1) --reference-lef $(2).lef --reference-pins $(2).pins --reference-clocks $(3) \
  --candidate-def $(4) --candidate-lef $(5).lef --candidate-pins $(5).pins --candidate-clocks $(6) \
  --report $(7) > $(basename $(7)).log 2>&1

dropin: $(ECO2_DEF) $(DROPIN_REFERENCE).lef $(DROPIN_REFERENCE).pins $(ECO2_DIR)/clocks.txt \
    $(FAST_DEF) $(DROPIN_CANDIDATE).lef $(DROPIN_CANDIDATE).pins $(FAST_FINAL)/clocks.txt \
    scripts/check_dropin.py scripts/check_abstract.py flow/settings.tcl
	@mkdir -p $(DROPIN_DIR)
	@$(call check_dropin,$(ECO2_DEF),$(DROPIN_REFERENCE),$(ECO2_DIR)/clocks.txt,$(FAST_DEF),$(DROPIN_CANDIDATE),$(FAST_FINAL)/clocks.txt,$(DROPIN_DIR)/dropin.txt) \
	  || { grep -h "^FAIL" $(DROPIN_DIR)/dropin.txt | cut -c1-300 | head -20; tail -n1 $(DROPIN_DIR)/dropin.txt; exit 1; }
	@tail -n1 $(DROPIN_DIR)/dropin.txt

# The case's candidate has a moved pin, a missing supply pin, a signal wire on M6 over the keep-out and
# a core clock 12 ps late at TT; its generator confirms that each break was named and the rest passed.
test-dropin: $(wildcard $(DROPIN_CASE)/*) tests/cases/bad_dropin.py scripts/check_dropin.py scripts/check_abstract.py
	@mkdir -p $(DROPIN_DIR)/bad_dropin
	@if $(call check_dropin,$(DROPIN_CASE)/reference.def,$(DROPIN_CASE)/reference,$(DROPIN_CASE)/reference_clocks.txt,$(DROPIN_CASE)/candidate.def,$(DROPIN_CASE)/candidate,$(DROPIN_CASE)/candidate_clocks.txt,$(DROPIN_DIR)/bad_dropin/dropin.txt); then \
	  cat $(DROPIN_DIR)/bad_dropin/dropin.txt; echo "check_dropin passed a candidate that is no drop-in"; exit 1; fi
	@python3 tests/cases/bad_dropin.py --expect $(DROPIN_DIR)/bad_dropin/dropin.txt

# The drop at the worst offset of the chip's bump grid, for the integration notes, as for eco2.
.PHONY: fast-ir-worst
FAST_BUMPS := $(FAST_DIR)/bumps
FAST_IR_CONFIG := $(FAST_BUMPS)/ufd_engine_fast.toml

$(FAST_BUMPS)/sources.toml: $(FAST_DEF) scripts/bump_worst.py
	@mkdir -p $(@D)
	@$(call bump_worst,$(FAST_DEF),$(@D)) || { cat $(@D)/report.txt; exit 1; }
	@sed -n '/^chosen offset/,$$p' $(@D)/report.txt

$(FAST_IR_CONFIG): signoff/ufd_engine_fast.toml $(FAST_BUMPS)/sources.toml
	sed 's#"signoff/ufd_engine_bumps.toml"#"$(FAST_BUMPS)/sources.toml"#' signoff/ufd_engine_fast.toml > $@.run
	@grep -q '"$(FAST_BUMPS)/sources.toml"' $@.run || { echo "the level's configuration no longer includes the bump map"; exit 1; }
	signoff validate $@.run > /dev/null
	mv $@.run $@

fast-ir-worst: $(FAST_IR_CONFIG) $(FAST_GDS) $(FAST_DESIGN)
	signoff run $(FAST_IR_CONFIG) --only ir -j 4 --out build/signoff/fast_ir_worst

signoff-fast: $(FAST_GDS) $(FAST_PNG) $(FAST_DESIGN)
	@status=0; \
	  signoff run signoff/ufd_engine_fast.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/ufd_engine_fast || status=1; \
	  $(MAKE) --no-print-directory own-checks LEVEL=ufd_engine_fast || status=1; \
	  $(MAKE) --no-print-directory check-floorplan-fast || status=1; \
	  $(MAKE) --no-print-directory bound-check || status=1; \
	  $(MAKE) --no-print-directory fast-pin-table || status=1; \
	  $(MAKE) --no-print-directory dropin || status=1; \
	  exit $$status

# RELEASE 1.4: POWER RECOVERY
# ufd_engine_lp is the speed grade with each SRAM clock and each register file's read clock gated by
# the registers that hold the bank's accesses. Its patch applies to the patched copy of release 1.1
# under build/lp/src. Its stages run the released scripts under the speed grade's settings and its own
# (flow/lp/settings.tcl), with the speed grade's constraints, and keep their databases under build/lp.
.PHONY: lp-source lp-synth lp-place lp-route lp lp-gds lp-image lp-picture lp-paths check-floorplan-lp

lp-source: $(LP_PATCHED)

$(LP_PATCHED): $(LP_PATCH) $(ECO2_PATCHED)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(addprefix $(ECO2_SRC)/,rtl model tb tests macros design.json) $(LP_SRC)/
	patch -p1 -F0 --batch --no-backup-if-mismatch -r - -d $(LP_SRC) < $(LP_PATCH) > $(LP_SRC)/patch.run 2>&1 \
	  || { cat $(LP_SRC)/patch.run; exit 1; }
	@if grep -Ei "fuzz|reject|fail" $(LP_SRC)/patch.run; then echo "the patch does not apply cleanly"; exit 1; fi
	mv $(LP_SRC)/patch.run $@

$(LP_DESIGN): $(LP_PATCHED) scripts/design_period.py
	@mkdir -p $(@D)
	python3 scripts/design_period.py --design $(LP_SRC)/design.json --clock core_clk --period-ns 1.0 --out $@

LP_RTL_HASH := $(LP_DIR)/rtl.sha256

$(LP_RTL_HASH): $(LP_PATCHED)
	$(call rtl_hash,$(LP_SRC))

lp-synth: $(LP_NETLIST)

$(LP_NETLIST): private SYNTH_DIR := $(LP_SYNTH_DIR)
$(LP_NETLIST): $(LP_RTL_HASH) tools/synth.tcl flow/dont_use.tcl $(LP_CONSTRAINTS)/func.sdc $(KIT_UPDATE_VIEWS)
	rm -rf $(LP_SYNTH_DIR)
	mkdir -p $(LP_SYNTH_DIR)/reports
	SYNTH_KIT_FOLDER=$(KIT_UPDATE_DIR) $(SYNTHESIZE) $@ $(LP_SYNTH_DIR)/stages $(LP_SYNTH_DIR)/reports \
	  $(LP_CONSTRAINTS)/func.sdc $(LP_RTL) > $(LP_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(LP_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(LP_SYNTH_DIR)/synth.log || true

# lp_stage: NUMBER STAGE INPUTS [MORE OUTPUTS]
define lp_stage
$(LP_DIR)/$(2)/$(2).odb $(4) &: $(call lp_script,$(1)_$(2)) $(3) $(LP_COMMON)
	@mkdir -p $(LP_DIR)/$(2)
	$(LP_STAGE) $(call lp_script,$(1)_$(2)) > $(LP_DIR)/$(2)/$(2).log 2>&1 \
	  || { tail -30 $(LP_DIR)/$(2)/$(2).log; exit 1; }
endef

$(eval $(call lp_stage,1,floorplan,$(LP_NETLIST)))
$(eval $(call lp_stage,2,scan_swap,$(LP_DIR)/floorplan/floorplan.odb))
$(eval $(call lp_stage,3,macros,$(LP_DIR)/scan_swap/scan_swap.odb))
$(eval $(call lp_stage,4,pins,$(LP_DIR)/macros/macros.odb flow/pins.tcl))
$(eval $(call lp_stage,5,taps,$(LP_DIR)/pins/pins.odb))
$(eval $(call lp_stage,6,power,$(LP_DIR)/taps/taps.odb))
$(eval $(call lp_stage,7,global_place,$(LP_DIR)/power/power.odb))
$(eval $(call lp_stage,8,scan_stitch,$(LP_DIR)/global_place/global_place.odb))
$(eval $(call lp_stage,9,detail_place,$(LP_DIR)/scan_stitch/scan_stitch.odb,$(LP_PLACED_DEF) $(LP_PLACED_NETLIST)))
$(eval $(call lp_stage,10,cts,$(LP_DIR)/detail_place/detail_place.odb flow/corners.tcl))
$(eval $(call lp_stage,11,repair,$(LP_DIR)/cts/cts.odb flow/corners.tcl))
$(eval $(call lp_stage,12,global_route,$(LP_DIR)/repair/repair.odb flow/corners.tcl))
$(eval $(call lp_stage,13,fill,$(LP_DIR)/global_route/global_route.odb))
$(eval $(call lp_stage,14,detail_route,$(LP_DIR)/fill/fill.odb flow/corners.tcl))
$(eval $(call lp_stage,15,route_repair,$(LP_DIR)/detail_route/detail_route.odb flow/corners.tcl flow/routed_eco.tcl))

lp-place: $(LP_DIR)/detail_place/detail_place.odb
	@cat $(LP_DIR)/floorplan/outline.txt $(LP_DIR)/detail_place/summary.txt

lp-route: $(LP_DIR)/route_repair/route_repair.odb
	@cat $(LP_DIR)/global_route/timing.txt $(LP_DIR)/global_route/overflow.txt \
	  $(LP_DIR)/detail_route/violations.txt $(LP_DIR)/route_repair/summary.txt

$(LP_ODB) $(LP_DEF) $(LP_LAYOUT_NETLIST) $(LP_SPEF) &: $(call lp_script,16_final) $(LP_DIR)/route_repair/route_repair.odb \
    flow/corners.tcl $(LP_COMMON)
	@mkdir -p $(LP_FINAL)
	$(LP_STAGE) $(call lp_script,16_final) > $(LP_FINAL)/final.log 2>&1 || { tail -30 $(LP_FINAL)/final.log; exit 1; }

lp: $(LP_GDS) $(LP_PNG)
	@cat $(LP_FINAL)/timing.txt $(LP_FINAL)/clocks.txt $(LP_FINAL)/summary.txt

lp-gds: $(LP_GDS)

$(LP_GDS): $(LP_DEF) flow/merge_gds.py
	$(call merge_gds,$(LP_DEF),$@,$(LP_FINAL)/gds.log)

lp-image: $(LP_PNG)

$(LP_PNG): $(LP_DEF) flow/image.tcl
	LAYOUT_DEF=$(LP_DEF) LAYOUT_PNG=$@ openroad -exit flow/image.tcl > $(LP_FINAL)/image.log 2>&1
	@echo $@

lp-picture: $(LP_DEF) flow/image.tcl
	LAYOUT_DEF=$(LP_DEF) LAYOUT_PNG=runs/ufd_engine_lp_routed.png LAYOUT_RESOLUTION=0.31 \
	  openroad -exit flow/image.tcl > $(LP_FINAL)/picture.log 2>&1
	@echo runs/ufd_engine_lp_routed.png

check-floorplan-lp: $(LP_PLACED_DEF)
	$(CHECK_FLOORPLAN) --level lp --def $(LP_PLACED_DEF) --chains $(LP_DIR)/scan_stitch/chains.txt \
	  --outline $(LP_DIR)/floorplan/outline.txt --kept $(LP_DIR)/scan_swap/kept_flops.txt

# The worst path of each class after each stage, at SS, as for the speed grade.
LP_PATHS := $(LP_DIR)/paths

lp-paths: $(foreach stage,$(FAST_PATH_STAGES) cts,$(LP_DIR)/$(stage)/$(stage).odb) scripts/path_classes.tcl
	@mkdir -p $(LP_PATHS)
	@for stage in scan_stitch detail_place cts repair global_route; do \
	  PATHS_STAGE=$$stage PATHS_REPORT=$(LP_PATHS)/$$stage.txt $(LP_STAGE) scripts/path_classes.tcl \
	    > $(LP_PATHS)/$$stage.log 2>&1 || { tail -20 $(LP_PATHS)/$$stage.log; exit 1; }; \
	  cat $(LP_PATHS)/$$stage.txt; \
	done

# ufd_engine_lp is a drop-in for ufd_engine_eco2 as the speed grade is.
.PHONY: dropin-lp signoff-lp
LP_DROPIN_DIR := build/own/ufd_engine_lp
LP_DROPIN_CANDIDATE := build/handoff/ufd_engine_lp/ufd_engine_lp

dropin-lp: $(ECO2_DEF) $(DROPIN_REFERENCE).lef $(DROPIN_REFERENCE).pins $(ECO2_DIR)/clocks.txt \
    $(LP_DEF) $(LP_DROPIN_CANDIDATE).lef $(LP_DROPIN_CANDIDATE).pins $(LP_FINAL)/clocks.txt \
    scripts/check_dropin.py scripts/check_abstract.py flow/settings.tcl
	@mkdir -p $(LP_DROPIN_DIR)
	@$(call check_dropin,$(ECO2_DEF),$(DROPIN_REFERENCE),$(ECO2_DIR)/clocks.txt,$(LP_DEF),$(LP_DROPIN_CANDIDATE),$(LP_FINAL)/clocks.txt,$(LP_DROPIN_DIR)/dropin.txt) \
	  || { grep -h "^FAIL" $(LP_DROPIN_DIR)/dropin.txt | cut -c1-300 | head -20; tail -n1 $(LP_DROPIN_DIR)/dropin.txt; exit 1; }
	@tail -n1 $(LP_DROPIN_DIR)/dropin.txt

signoff-lp: $(LP_GDS) $(LP_PNG) $(LP_DESIGN)
	@status=0; \
	  signoff run signoff/ufd_engine_lp.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/ufd_engine_lp || status=1; \
	  $(MAKE) --no-print-directory own-checks LEVEL=ufd_engine_lp || status=1; \
	  $(MAKE) --no-print-directory check-floorplan-lp || status=1; \
	  $(MAKE) --no-print-directory dropin-lp || status=1; \
	  $(MAKE) --no-print-directory lp-compare || status=1; \
	  exit $$status

# The drop at the worst offset of the chip's bump grid, for the integration notes, as for the speed grade.
.PHONY: lp-ir-worst
LP_BUMPS := $(LP_DIR)/bumps
LP_IR_CONFIG := $(LP_BUMPS)/ufd_engine_lp.toml

$(LP_BUMPS)/sources.toml: $(LP_DEF) scripts/bump_worst.py
	@mkdir -p $(@D)
	@$(call bump_worst,$(LP_DEF),$(@D)) || { cat $(@D)/report.txt; exit 1; }
	@sed -n '/^chosen offset/,$$p' $(@D)/report.txt

$(LP_IR_CONFIG): signoff/ufd_engine_lp.toml $(LP_BUMPS)/sources.toml
	sed 's#"signoff/ufd_engine_bumps.toml"#"$(LP_BUMPS)/sources.toml"#' signoff/ufd_engine_lp.toml > $@.run
	@grep -q '"$(LP_BUMPS)/sources.toml"' $@.run || { echo "the level's configuration no longer includes the bump map"; exit 1; }
	signoff validate $@.run > /dev/null
	mv $@.run $@

lp-ir-worst: $(LP_IR_CONFIG) $(LP_GDS) $(LP_DESIGN)
	signoff run $(LP_IR_CONFIG) --only ir -j 4 --out build/signoff/lp_ir_worst

# RECORD STREAMS
# The level's records must equal ufd_engine_eco2's in every run of every case, to the bit and the
# core cycle: the gating changes no function.
.PHONY: lp-compare
LP_COMPARE := build/own/ufd_engine_lp/record_compare

lp-compare: $(LP_PATCHED) scripts/record_compare.py
	@mkdir -p $(LP_COMPARE)
	@rm -f $(LP_COMPARE).txt
	python3 scripts/record_compare.py prepare --released $(ECO2_SRC)/rtl --patched $(LP_SRC)/rtl --cases $(ECO2_SRC)/tests/cases \
	  --design $(LP_SRC)/design.json --bench $(LP_SRC)/tb/ufd_engine_tb.sv --macros macros --cells $(ECO2_CELL_MODELS) \
	  --out $(LP_COMPARE)
	@while read side run plusargs; do \
	  $(call SIMULATE,$(LP_COMPARE)/$$side.f,ufd_engine_tb) $$plusargs +records +period_ns=1.0 \
	    > $(LP_COMPARE)/$$side/$$run.log 2>&1; echo "simulator exit $$?" >> $(LP_COMPARE)/$$side/$$run.log; \
	done < $(LP_COMPARE)/runs.txt
	python3 scripts/record_compare.py check --exact --released-name ufd_engine_eco2 --patched-name ufd_engine_lp \
	  --out $(LP_COMPARE) --report $(LP_COMPARE).txt

# The released RTL and release 1.1's differ in the cause bits of the causes case alone: the exact
# comparison must fail where the comparison of release 1.1 passes.
.PHONY: test-lp-compare
LP_COMPARE_BAD := build/own/ufd_engine_lp/bad_compare

test-lp-compare: $(ECO2_PATCHED) scripts/record_compare.py
	@rm -rf $(LP_COMPARE_BAD)
	@mkdir -p $(LP_COMPARE_BAD)
	@python3 scripts/record_compare.py prepare --released rtl --patched $(ECO2_SRC)/rtl --cases $(ECO2_SRC)/tests/cases \
	  --design $(ECO2_SRC)/design.json --bench $(ECO2_SRC)/tb/ufd_engine_tb.sv --macros macros --cells $(ECO2_CELL_MODELS) \
	  --only causes --out $(LP_COMPARE_BAD) > /dev/null
	@while read side run plusargs; do \
	  $(call SIMULATE,$(LP_COMPARE_BAD)/$$side.f,ufd_engine_tb) $$plusargs +records +period_ns=1.0 \
	    > $(LP_COMPARE_BAD)/$$side/$$run.log 2>&1; echo "simulator exit $$?" >> $(LP_COMPARE_BAD)/$$side/$$run.log; \
	done < $(LP_COMPARE_BAD)/runs.txt
	@python3 scripts/record_compare.py check --out $(LP_COMPARE_BAD) --report $(LP_COMPARE_BAD)/causes.txt > /dev/null \
	  || { cat $(LP_COMPARE_BAD)/causes.txt; echo "the comparison of release 1.1 failed the causes case"; exit 1; }
	@if python3 scripts/record_compare.py check --exact --out $(LP_COMPARE_BAD) --report $(LP_COMPARE_BAD)/exact.txt > /dev/null; then \
	  cat $(LP_COMPARE_BAD)/exact.txt; echo "the exact comparison passed records that differ in their cause bits"; exit 1; fi
	@grep -q "^causes_6 .* FAIL first difference at record" $(LP_COMPARE_BAD)/exact.txt \
	  || { cat $(LP_COMPARE_BAD)/exact.txt; echo "the exact comparison failed for another reason"; exit 1; }
	@echo "record comparison: the cause bits alone fail the exact comparison"

# BUSY INTERVAL
# The drop is also taken over the workload's longest window, from its seal to its WINDOW_END, and held
# to ufd_engine_eco2's: the engines of the chip seal together on one round clock, and for the grid a
# burst of about 2 us is direct current. An RTL run of the workload times the interval, which the
# gate-level run of sign-off repeats cycle for cycle, and the level's configuration runs again over it.
.PHONY: lp-busy test-busy-drop
LP_BUSY := $(LP_DIR)/busy
LP_BUSY_CONFIG := $(LP_BUSY)/ufd_engine_lp_busy.toml
LP_BUSY_SIGNOFF := build/signoff/ufd_engine_lp_busy
BUSY_DROP_LIMITS := --limit VDD=2.25 --limit VSS=1.60

$(LP_BUSY_CONFIG): $(LP_PATCHED) scripts/busy_interval.py scripts/busy_monitor.sv signoff/ufd_engine_lp.toml
	@mkdir -p $(LP_BUSY)
	@rm -f $@
	python3 scripts/busy_interval.py prepare --design $(LP_RTL) $(LP_SRC)/macros/*.v --bench $(LP_SRC)/tb/ufd_engine_tb.sv \
	  --out $(LP_BUSY)
	$(call SIMULATE,$(LP_BUSY)/files.f,ufd_engine_tb) +case=workload +seed=1 +period_ns=1 > $(LP_BUSY)/simulation.log 2>&1; \
	  echo "simulator exit $$?" >> $(LP_BUSY)/simulation.log
	python3 scripts/busy_interval.py check --log $(LP_BUSY)/simulation.log --period-ns 1.0 --include signoff/ufd_engine_lp.toml \
	  --config $@.run --report $(LP_BUSY)/interval.txt
	signoff validate $@.run > /dev/null
	mv $@.run $@

lp-busy: $(LP_BUSY_CONFIG) $(LP_GDS) $(LP_DESIGN) scripts/check_busy_drop.py
	@status=0; \
	  signoff run $(LP_BUSY_CONFIG) --only power,ir -j $(SIGNOFF_THREADS) --out $(LP_BUSY_SIGNOFF) || status=1; \
	  python3 scripts/check_busy_drop.py --signoff-report $(LP_BUSY_SIGNOFF)/report.json $(BUSY_DROP_LIMITS) \
	    --report $(LP_BUSY)/drop.txt || status=1; \
	  exit $$status

# The fabric and its ECO each get the interval from a run of their own RTL, and the same bound.
.PHONY: spare-busy metal-busy
SPARE_BUSY := $(SPARE_DIR)/busy
SPARE_BUSY_CONFIG := $(SPARE_BUSY)/ufd_engine_spare_busy.toml
METAL_BUSY := $(METAL_DIR)/busy
METAL_BUSY_CONFIG := $(METAL_BUSY)/ufd_engine_metal_busy.toml

# busy_config: RTL SOURCE_FOLDER FOLDER CONFIGURATION TARGET
define busy_config
	@mkdir -p $(3)
	@rm -f $(5)
	python3 scripts/busy_interval.py prepare --design $(1) $(2)/macros/*.v --bench $(2)/tb/ufd_engine_tb.sv --out $(3)
	$(call SIMULATE,$(3)/files.f,ufd_engine_tb) +case=workload +seed=1 +period_ns=1 > $(3)/simulation.log 2>&1; \
	  echo "simulator exit $$?" >> $(3)/simulation.log
	python3 scripts/busy_interval.py check --log $(3)/simulation.log --period-ns 1.0 --include $(4) --config $(5).run \
	  --report $(3)/interval.txt
	signoff validate $(5).run > /dev/null
	mv $(5).run $(5)
endef

# busy_drop: CONFIGURATION OUT FOLDER
define busy_drop
	@status=0; \
	  signoff run $(1) --only power,ir -j $(SIGNOFF_THREADS) --out $(2) || status=1; \
	  python3 scripts/check_busy_drop.py --signoff-report $(2)/report.json $(BUSY_DROP_LIMITS) --report $(3)/drop.txt \
	    || status=1; \
	  exit $$status
endef

$(SPARE_BUSY_CONFIG): $(LP_PATCHED) scripts/busy_interval.py scripts/busy_monitor.sv signoff/ufd_engine_spare.toml
	$(call busy_config,$(LP_RTL),$(LP_SRC),$(SPARE_BUSY),signoff/ufd_engine_spare.toml,$@)

$(METAL_BUSY_CONFIG): $(METAL_PATCHED) scripts/busy_interval.py scripts/busy_monitor.sv signoff/ufd_engine_metal.toml
	$(call busy_config,$(METAL_RTL),$(METAL_SRC),$(METAL_BUSY),signoff/ufd_engine_metal.toml,$@)

spare-busy: $(SPARE_BUSY_CONFIG) $(SPARE_GDS) $(LP_DESIGN) scripts/check_busy_drop.py
	$(call busy_drop,$(SPARE_BUSY_CONFIG),build/signoff/ufd_engine_spare_busy,$(SPARE_BUSY))

metal-busy: $(METAL_BUSY_CONFIG) $(METAL_GDS) $(METAL_DESIGN) scripts/check_busy_drop.py
	$(call busy_drop,$(METAL_BUSY_CONFIG),build/signoff/ufd_engine_metal_busy,$(METAL_BUSY))

# The case's drop of 2.31% on VDD is over eco2's, and its VSS figure is missing.
test-busy-drop: scripts/check_busy_drop.py tests/cases/bad_busy_report.json
	@mkdir -p build/own/bad_busy
	@if python3 scripts/check_busy_drop.py --signoff-report tests/cases/bad_busy_report.json $(BUSY_DROP_LIMITS) \
	    --report build/own/bad_busy/drop.txt > /dev/null; then echo "the busy drop check passed a drop over eco2's"; exit 1; fi
	@grep -q "^FAIL VDD: 2.31%" build/own/bad_busy/drop.txt && grep -q "^FAIL VSS: no drop/VSS" build/own/bad_busy/drop.txt \
	  || { cat build/own/bad_busy/drop.txt; echo "the busy drop check did not name both faults"; exit 1; }
	@echo "busy drop check: the case's VDD drop and missing VSS figure fail"

# CLOCK GATING
# The gating proof takes each bank group of the power-recovery RTL from its reset through k-induction,
# with formal models of the clock gate and the macros, in a copy of the RTL under build/own/gating.
# The count runs one case of the bench with a monitor bound to every macro, which counts the edges of
# its clock pin against its accesses.
.PHONY: gating-proof test-gating-proof gating-count test-gating-count gating-count-workload
GATING_DIR := build/own/gating
GATING_FORMAL := tests/gating/gating.sby tests/gating/gating_cells.sv tests/gating/gating_probe.sv \
  tests/gating/gating_formal.v scripts/gating_proof.py
GATING_MONITOR := tests/gating/gating_monitor.sv tests/gating/gating_binds.sv
GATING_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
GATING_SHORT_RUN := +case=latency +seed=11
GATING_WORKLOAD_RUN := +case=workload +seed=1

# gating_proof: FOLDER [PATCH]
define gating_proof
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r $(LP_SRC)/rtl $(1)/rtl
	$(if $(2),patch -p1 -F0 --batch --no-backup-if-mismatch -d $(1) < $(2) > $(1)/patch.log 2>&1 \
	  || { cat $(1)/patch.log; exit 1; })
	@ln -s $(CURDIR)/tests/gating $(1)/checks
	@cp tests/gating/gating.sby $(1)/gating.sby
	(cd $(1) && sby -f -j 4 gating.sby > sby.log 2>&1); echo "sby exit $$?" >> $(1)/sby.log
	python3 scripts/gating_proof.py --run $(1) --report $(1)/proof.txt > /dev/null \
	  || { grep -E "^(FAIL|ERROR)" $(1)/proof.txt; tail -n1 $(1)/proof.txt; exit 1; }
	@grep -E "^PASS" $(1)/proof.txt; tail -n1 $(1)/proof.txt
endef

gating-proof: $(LP_PATCHED) $(GATING_FORMAL)
	$(call gating_proof,$(GATING_DIR)/proof)

# The index banks' enable taken a cycle ahead must fail that group's own assertion, with a trace
# from reset, while the three other groups still pass.
test-gating-proof: $(LP_PATCHED) $(GATING_FORMAL) tests/cases/bad_gating.patch
	@mkdir -p $(GATING_DIR)
	@if $(MAKE) --no-print-directory own-bad-gating-proof > $(GATING_DIR)/bad_proof.log 2>&1; then \
	  cat $(GATING_DIR)/bad_proof.log; echo "the gating proof passed index banks clocked a cycle ahead"; exit 1; fi
	@grep -Eq "^FAIL spatial_index: a_(enable|clock)_at_access fails at step [0-9]+ from reset" $(GATING_DIR)/bad_proof/proof.txt \
	  && test "$$(grep -c '^PASS' $(GATING_DIR)/bad_proof/proof.txt)" = 3 \
	  && ! grep -q "^ERROR" $(GATING_DIR)/bad_proof/proof.txt \
	  || { cat $(GATING_DIR)/bad_proof.log; echo "the gating proof failed for another reason"; exit 1; }
	@grep "^FAIL spatial_index: a_" $(GATING_DIR)/bad_proof/proof.txt
	@echo "gating proof: the index banks clocked a cycle ahead fail their group's assertion"

.PHONY: own-bad-gating-proof
own-bad-gating-proof:
	$(call gating_proof,$(GATING_DIR)/bad_proof,tests/cases/bad_gating.patch)

# gating_count: FOLDER RUN [PATCH]
# The bench prints its verdict and the simulator exits 0 either way, so the script reads both.
define gating_count
	@rm -rf $(1)
	@mkdir -p $(1)
	@cp -r $(LP_SRC)/rtl $(1)/rtl
	$(if $(3),patch -p1 -F0 --batch --no-backup-if-mismatch -d $(1) < $(3) > $(1)/patch.log 2>&1 \
	  || { cat $(1)/patch.log; exit 1; })
	@printf '%s\n' $(1)/rtl/ufd_pkg.sv $$(LC_ALL=C ls $(1)/rtl/*.sv | grep -v '/ufd_pkg\.sv$$') \
	  $$(LC_ALL=C ls $(LP_SRC)/macros/*.v) $(GATING_CELL_MODELS) $(LP_SRC)/tb/ufd_engine_tb.sv $(GATING_MONITOR) > $(1)/files.f
	$(call SIMULATE,$(1)/files.f,ufd_engine_tb) $(2) +period_ns=1.0 > $(1)/simulation.log 2>&1; \
	  echo "simulator exit $$?" >> $(1)/simulation.log
	python3 scripts/gating_count.py --log $(1)/simulation.log --report $(1)/count.txt > /dev/null \
	  || { grep -E "^FAIL" $(1)/count.txt | cut -c1-200 | head -20; tail -n1 $(1)/count.txt; exit 1; }
	@sed -n '/^group /,$$p' $(1)/count.txt
endef

gating-count: $(LP_PATCHED) $(GATING_MONITOR) scripts/gating_count.py
	$(call gating_count,$(GATING_DIR)/count,$(GATING_SHORT_RUN))

gating-count-workload: $(LP_PATCHED) $(GATING_MONITOR) scripts/gating_count.py
	$(call gating_count,$(GATING_DIR)/workload,$(GATING_WORKLOAD_RUN))

# A root-table bank clock that runs in every cycle must fail that group alone.
test-gating-count: $(LP_PATCHED) $(GATING_MONITOR) scripts/gating_count.py tests/cases/bad_gating_count.patch
	@mkdir -p $(GATING_DIR)
	@if $(MAKE) --no-print-directory own-bad-gating-count > $(GATING_DIR)/bad_count.log 2>&1; then \
	  cat $(GATING_DIR)/bad_count.log; echo "the gating count passed root-table banks clocked in every cycle"; exit 1; fi
	@test "$$(grep -c '^FAIL uf_bank: .* clocked at [0-9]* edges, ce high at [0-9]*$$' $(GATING_DIR)/bad_count/count.txt)" = 8 \
	  && test "$$(grep -c '^FAIL' $(GATING_DIR)/bad_count/count.txt)" = 8 \
	  && test "$$(grep -c '^PASS' $(GATING_DIR)/bad_count/count.txt)" = 3 \
	  || { cat $(GATING_DIR)/bad_count.log; echo "the gating count failed for another reason"; exit 1; }
	@grep -m1 "^FAIL uf_bank" $(GATING_DIR)/bad_count/count.txt
	@echo "gating count: root-table banks clocked in every cycle fail the uf_bank group alone"

.PHONY: own-bad-gating-count
own-bad-gating-count:
	$(call gating_count,$(GATING_DIR)/bad_count,$(GATING_SHORT_RUN),tests/cases/bad_gating_count.patch)

# POWER SPLIT
# Sign-off's instance power of the level over the workload and over its busy interval, split into the
# macros' clock pins, the rest of the macros, the flip-flops, the clock tree and the other logic.
.PHONY: lp-power
LP_POWER_RUNS := ufd_engine_lp ufd_engine_lp_busy

lp-power: scripts/power_split.py
	@mkdir -p build/own/ufd_engine_lp
	@for run in $(LP_POWER_RUNS); do \
	  echo "$$run:"; \
	  python3 scripts/power_split.py --instances build/signoff/$$run/power/instances.tsv --macro-mw 3 \
	    --report build/own/ufd_engine_lp/power_$$run.txt || exit 1; \
	done

# RELEASE 1.5: SPARE-CELL FABRIC
# ufd_engine_spare is the power recovery laid out anew with groups of spare cells, placed and fixed by
# flow/spare/6_fabric.tcl on the power recovery's database after the grid. It reuses that level's
# netlist, constraints and settings, and keeps its databases under build/spare.
.PHONY: spare-place spare-route spare spare-gds spare-image spare-picture spare-paths check-floorplan-spare \
  dropin-spare signoff-spare

# spare_stage: NUMBER STAGE INPUTS [MORE OUTPUTS]
define spare_stage
$(SPARE_DIR)/$(2)/$(2).odb $(4) &: $(call spare_script,$(1)_$(2)) $(3) $(SPARE_COMMON)
	@mkdir -p $(SPARE_DIR)/$(2)
	$(SPARE_STAGE) $(call spare_script,$(1)_$(2)) > $(SPARE_DIR)/$(2)/$(2).log 2>&1 \
	  || { tail -30 $(SPARE_DIR)/$(2)/$(2).log; exit 1; }
endef

$(eval $(call spare_stage,6,fabric,$(LP_DIR)/power/power.odb,$(SPARE_DIR)/fabric/groups.txt))
$(eval $(call spare_stage,7,global_place,$(SPARE_DIR)/fabric/fabric.odb))
$(eval $(call spare_stage,8,scan_stitch,$(SPARE_DIR)/global_place/global_place.odb))
$(eval $(call spare_stage,9,detail_place,$(SPARE_DIR)/scan_stitch/scan_stitch.odb,$(SPARE_PLACED_DEF) $(SPARE_PLACED_NETLIST)))
$(eval $(call spare_stage,10,cts,$(SPARE_DIR)/detail_place/detail_place.odb flow/corners.tcl))
$(eval $(call spare_stage,11,repair,$(SPARE_DIR)/cts/cts.odb flow/corners.tcl))
$(eval $(call spare_stage,12,global_route,$(SPARE_DIR)/repair/repair.odb flow/corners.tcl))
$(eval $(call spare_stage,13,fill,$(SPARE_DIR)/global_route/global_route.odb))
$(eval $(call spare_stage,14,detail_route,$(SPARE_DIR)/fill/fill.odb flow/corners.tcl))
$(eval $(call spare_stage,15,route_repair,$(SPARE_DIR)/detail_route/detail_route.odb flow/corners.tcl flow/routed_eco.tcl))

spare-place: $(SPARE_DIR)/detail_place/detail_place.odb
	@cat $(SPARE_DIR)/fabric/summary.txt $(SPARE_DIR)/detail_place/summary.txt

spare-route: $(SPARE_DIR)/route_repair/route_repair.odb
	@cat $(SPARE_DIR)/global_route/timing.txt $(SPARE_DIR)/global_route/overflow.txt \
	  $(SPARE_DIR)/detail_route/violations.txt $(SPARE_DIR)/route_repair/summary.txt

$(SPARE_ODB) $(SPARE_DEF) $(SPARE_LAYOUT_NETLIST) $(SPARE_SPEF) &: $(call spare_script,16_final) \
    $(SPARE_DIR)/route_repair/route_repair.odb flow/corners.tcl $(SPARE_COMMON)
	@mkdir -p $(SPARE_FINAL)
	$(SPARE_STAGE) $(call spare_script,16_final) > $(SPARE_FINAL)/final.log 2>&1 || { tail -30 $(SPARE_FINAL)/final.log; exit 1; }

spare: $(SPARE_GDS) $(SPARE_PNG)
	@cat $(SPARE_FINAL)/timing.txt $(SPARE_FINAL)/clocks.txt $(SPARE_FINAL)/summary.txt

spare-gds: $(SPARE_GDS)

$(SPARE_GDS): $(SPARE_DEF) flow/merge_gds.py
	$(call merge_gds,$(SPARE_DEF),$@,$(SPARE_FINAL)/gds.log)

spare-image: $(SPARE_PNG)

$(SPARE_PNG): $(SPARE_DEF) flow/image.tcl
	LAYOUT_DEF=$(SPARE_DEF) LAYOUT_PNG=$@ openroad -exit flow/image.tcl > $(SPARE_FINAL)/image.log 2>&1

check-floorplan-spare: $(SPARE_PLACED_DEF)
	$(CHECK_FLOORPLAN) --level lp --def $(SPARE_PLACED_DEF) --chains $(SPARE_DIR)/scan_stitch/chains.txt \
	  --outline $(LP_DIR)/floorplan/outline.txt --kept $(LP_DIR)/scan_swap/kept_flops.txt

SPARE_PATHS := $(SPARE_DIR)/paths

spare-paths: $(foreach stage,$(FAST_PATH_STAGES) cts,$(SPARE_DIR)/$(stage)/$(stage).odb) scripts/path_classes.tcl
	@mkdir -p $(SPARE_PATHS)
	@for stage in scan_stitch detail_place cts repair global_route; do \
	  PATHS_STAGE=$$stage PATHS_REPORT=$(SPARE_PATHS)/$$stage.txt $(SPARE_STAGE) scripts/path_classes.tcl \
	    > $(SPARE_PATHS)/$$stage.log 2>&1 || { tail -20 $(SPARE_PATHS)/$$stage.log; exit 1; }; \
	  cat $(SPARE_PATHS)/$$stage.txt; \
	done

SPARE_DROPIN_DIR := build/own/ufd_engine_spare
SPARE_DROPIN_CANDIDATE := build/handoff/ufd_engine_spare/ufd_engine_spare

dropin-spare: $(ECO2_DEF) $(DROPIN_REFERENCE).lef $(DROPIN_REFERENCE).pins $(ECO2_DIR)/clocks.txt \
    $(SPARE_DEF) $(SPARE_DROPIN_CANDIDATE).lef $(SPARE_DROPIN_CANDIDATE).pins $(SPARE_FINAL)/clocks.txt \
    scripts/check_dropin.py
	@mkdir -p $(SPARE_DROPIN_DIR)
	@$(call check_dropin,$(ECO2_DEF),$(DROPIN_REFERENCE),$(ECO2_DIR)/clocks.txt,$(SPARE_DEF),$(SPARE_DROPIN_CANDIDATE),$(SPARE_FINAL)/clocks.txt,$(SPARE_DROPIN_DIR)/dropin.txt) \
	  || { grep -h "^FAIL" $(SPARE_DROPIN_DIR)/dropin.txt | cut -c1-300 | head -20; tail -n1 $(SPARE_DROPIN_DIR)/dropin.txt; exit 1; }
	@tail -n1 $(SPARE_DROPIN_DIR)/dropin.txt

# FABRIC CHECK
# Every logic cell must lie within reach of a free spare of each type, with one limit for the RVT types
# and one for the LVT copies, and every spare flop must hang on the core_clk tree through buffers alone.
# FABRIC_DEF=$(SPARE_PLACED_DEF) measures the placed layout before the routed one exists.
.PHONY: fabric-check test-fabric-check
FABRIC_DEF ?= $(SPARE_DEF)
FABRIC_REACH_UM ?= 17.5
FABRIC_LVT_REACH_UM ?= 30
FABRIC_DIR := build/own/ufd_engine_spare
FABRIC_CASE := $(FABRIC_DIR)/bad_fabric

# check_fabric: DEF REPORT
check_fabric = python3 scripts/check_fabric.py --def $(1) --settings flow/spare/settings.tcl \
  --reach-um $(FABRIC_REACH_UM) --lvt-reach-um $(FABRIC_LVT_REACH_UM) --report $(2)

fabric-check: $(FABRIC_DEF) scripts/check_fabric.py flow/spare/settings.tcl
	@mkdir -p $(FABRIC_DIR)
	@$(call check_fabric,$(FABRIC_DEF),$(FABRIC_DIR)/fabric.txt)

# The cases are cut from the good layout, which is too large to commit: one group removed where it
# leaves the widest hole, and one spare flop moved behind the nearest clock gate. The check must fail
# each for that reason alone and pass the untouched layout.
test-fabric-check: $(FABRIC_DEF) tests/cases/bad_fabric.py scripts/check_fabric.py flow/spare/settings.tcl
	@mkdir -p $(FABRIC_CASE)
	@python3 tests/cases/bad_fabric.py --def $(FABRIC_DEF) --out $(FABRIC_CASE) --reach-um $(FABRIC_REACH_UM)
	@for case in no_group gated_flop; do \
	  if $(call check_fabric,$(FABRIC_CASE)/$$case.def,$(FABRIC_CASE)/$$case.txt) > /dev/null; then \
	    cat $(FABRIC_CASE)/$$case.txt; echo "check_fabric passed the $$case case"; exit 1; fi; \
	done
	@$(call check_fabric,$(FABRIC_DEF),$(FABRIC_CASE)/sound.txt) > /dev/null \
	  || { grep "^FAIL" $(FABRIC_CASE)/sound.txt | head -20; echo "check_fabric failed the untouched layout"; exit 1; }
	@python3 tests/cases/bad_fabric.py --expect $(FABRIC_CASE)

# CI lays the fabric out only to placement, so it checks the placed layout.
.PHONY: fabric-check-placed
fabric-check-placed: $(SPARE_PLACED_DEF)
	@$(MAKE) --no-print-directory fabric-check test-fabric-check FABRIC_DEF=$(SPARE_PLACED_DEF)

signoff-spare: $(SPARE_GDS) $(SPARE_PNG) $(LP_DESIGN)
	@status=0; \
	  signoff run signoff/ufd_engine_spare.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/ufd_engine_spare || status=1; \
	  $(MAKE) --no-print-directory own-checks LEVEL=ufd_engine_spare || status=1; \
	  $(MAKE) --no-print-directory check-floorplan-spare || status=1; \
	  $(MAKE) --no-print-directory dropin-spare || status=1; \
	  $(MAKE) --no-print-directory fabric-check || status=1; \
	  exit $$status

# RELEASE 1.5: IDLE BEATS
# ufd_engine_metal is the power recovery with idle beats (kind 4'hF) dropped at the FIFO's write port,
# taken later as a metal-only ECO. Its patch holds the RTL, model, bench, unit benches and cases of the
# release and applies to the copy of release 1.4 under build/lp/src.
.PHONY: metal-source metal-model-test metal-unit-front metal-idle test-metal-idle metal-compare function-metal
METAL_REPORTS := build/own/ufd_engine_metal
METAL_IDLE_CASES := idle_between idle_inside idle_stray idle_config idle_stall

metal-source: $(METAL_PATCHED) $(METAL_DESIGN)

$(METAL_PATCHED): $(METAL_PATCH) $(LP_PATCHED)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(addprefix $(LP_SRC)/,rtl model tb tests macros design.json) $(METAL_SRC)/
	patch -p1 -F0 --batch --no-backup-if-mismatch -r - -d $(METAL_SRC) < $(METAL_PATCH) > $(METAL_SRC)/patch.run 2>&1 \
	  || { cat $(METAL_SRC)/patch.run; exit 1; }
	@if grep -Ei "fuzz|reject|fail" $(METAL_SRC)/patch.run; then echo "the patch does not apply cleanly"; exit 1; fi
	mv $(METAL_SRC)/patch.run $@

$(METAL_DESIGN): $(METAL_PATCHED) scripts/design_period.py
	@mkdir -p $(@D)
	python3 scripts/design_period.py --design $(METAL_SRC)/design.json --clock core_clk --period-ns 1.0 --out $@

metal-model-test: $(METAL_PATCHED)
	cd $(METAL_SRC) && python3 -m unittest discover -s model && python3 tests/cases/gen_cases.py --check

metal-unit-front: $(METAL_PATCHED)
	$(call unit_front,$(METAL_SRC)/tests/unit,$(METAL_DIR)/unit/front)

# IDLE CASES AND THEIR TWINS
# Every idle case runs with its twin on one RTL and with the same seed. On the patched RTL the streams
# and syn_ready must be equal, and kinds 4'hB to 4'hE must still show as errors of cause bit 5.
# idle_runs: RTL FOLDER
define idle_runs
	@rm -rf $(2)
	@mkdir -p $(2)
	python3 scripts/record_compare.py prepare --released $(1) --patched $(1) --cases $(METAL_SRC)/tests/cases \
	  --design $(METAL_SRC)/design.json --bench $(METAL_SRC)/tb/ufd_engine_tb.sv --macros macros --cells $(ECO2_CELL_MODELS) \
	  --only $(METAL_IDLE_CASES) --twin-suffix _twin --out $(2)
	@while read side run plusargs; do \
	  $(call SIMULATE,$(2)/$$side.f,ufd_engine_tb) $$plusargs +records +link_trace +period_ns=1.0 \
	    > $(2)/$$side/$$run.log 2>&1; echo "simulator exit $$?" >> $(2)/$$side/$$run.log; \
	done < $(2)/runs.txt
endef

METAL_IDLE := $(METAL_REPORTS)/idle_compare
METAL_IDLE_BASE := $(METAL_REPORTS)/idle_base

metal-idle: $(METAL_PATCHED) scripts/record_compare.py
	@rm -f $(METAL_IDLE).txt
	$(call idle_runs,$(METAL_SRC)/rtl,$(METAL_IDLE))
	python3 scripts/record_compare.py twins --rtl-name ufd_engine_metal --require-pass --kinds idle_between=4 \
	  --out $(METAL_IDLE) --report $(METAL_IDLE).txt

# On the RTL of release 1.4 each idle case must differ from its twin, and only after the first idle beat
# that the link took, while every twin still passes. There the idle beats of idle_between are errors, so
# its check of the unknown kinds must fail too.
test-metal-idle: $(METAL_PATCHED) scripts/record_compare.py
	@rm -f $(METAL_IDLE_BASE).txt
	$(call idle_runs,$(LP_SRC)/rtl,$(METAL_IDLE_BASE))
	@if python3 scripts/record_compare.py twins --rtl-name ufd_engine_lp --allow-stop --out $(METAL_IDLE_BASE) \
	    --report $(METAL_IDLE_BASE).txt > /dev/null; then \
	  cat $(METAL_IDLE_BASE).txt; echo "the idle comparison passed the idle cases on the RTL of release 1.4"; exit 1; fi
	@for case in $(METAL_IDLE_CASES); do \
	  grep -Eq "^$${case}_[0-9]+ +[0-9]+ +[0-9]+ +PASS +(PASS|FAIL|STOP)  FAIL (records|syn_ready) .*, after the first idle beat \(link cycle [0-9]+, core cycle [0-9]+\)$$" \
	    $(METAL_IDLE_BASE).txt \
	    || { cat $(METAL_IDLE_BASE).txt; echo "the idle comparison failed $$case on the RTL of release 1.4 for another reason"; exit 1; }; \
	done
	@if python3 scripts/record_compare.py twins --allow-stop --kinds idle_between=4 --out $(METAL_IDLE_BASE) \
	    --report $(METAL_IDLE_BASE)_kinds.txt > /dev/null; \
	  then cat $(METAL_IDLE_BASE)_kinds.txt; echo "the idle comparison passed idle_between with idle beats as errors"; exit 1; fi
	@grep -Eq "^idle_between_[0-9]+ .*WINDOW_END bits 5:0 21 21 21 21 21 21, expected 4 times 21 first$$" $(METAL_IDLE_BASE)_kinds.txt \
	  || { cat $(METAL_IDLE_BASE)_kinds.txt; echo "the check of the unknown kinds did not name the windows of idle beats"; exit 1; }
	@echo "idle comparison: every idle case differs from its twin on the RTL of release 1.4, after its first idle beat"

# RECORD STREAMS
# Without idle beats the level must equal ufd_engine_lp in every run of every case of release 1.4, to
# the bit and the core cycle, with the seeds of that level's runs. The copy's errors and causes send
# 4'hB and 4'hE where release 1.4's send 4'hF, which is the idle kind here.
METAL_COMPARE := $(METAL_REPORTS)/record_compare

metal-compare: $(METAL_PATCHED) scripts/record_compare.py
	@mkdir -p $(METAL_COMPARE)
	@rm -f $(METAL_COMPARE).txt
	python3 scripts/record_compare.py prepare --released $(LP_SRC)/rtl --patched $(METAL_SRC)/rtl --cases $(METAL_SRC)/tests/cases \
	  --design $(LP_SRC)/design.json --bench $(METAL_SRC)/tb/ufd_engine_tb.sv --macros macros --cells $(ECO2_CELL_MODELS) \
	  --only $$(cd $(LP_SRC)/tests/cases && ls *.stim | sed 's/\.stim$$//') --out $(METAL_COMPARE)
	@while read side run plusargs; do \
	  $(call SIMULATE,$(METAL_COMPARE)/$$side.f,ufd_engine_tb) $$plusargs +records +period_ns=1.0 \
	    > $(METAL_COMPARE)/$$side/$$run.log 2>&1; echo "simulator exit $$?" >> $(METAL_COMPARE)/$$side/$$run.log; \
	done < $(METAL_COMPARE)/runs.txt
	python3 scripts/record_compare.py check --exact --released-name ufd_engine_lp --patched-name ufd_engine_metal \
	  --out $(METAL_COMPARE) --report $(METAL_COMPARE).txt

# SIGN-OFF OF THE FUNCTION
function-metal: $(METAL_DESIGN)
	signoff run signoff/ufd_engine_metal.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function_metal

# The default draw holds no mutant in link_fifo's write enable. Seed 5's draw holds one (write_enable
# stuck at 0), and is run for it alone: over all modules that draw falls under the bar.
.PHONY: metal-mutants-enable
metal-mutants-enable: $(METAL_DESIGN)
	signoff run signoff/ufd_engine_metal.toml --only mutants --seed 5 -j 4 --out build/signoff/function_metal_seed5

# MUTANT DRAWS
# Sign-off's mutants check on each of the four RTL sets, at its default draw and at seeds 1 to 6, each
# draw in its own folder: the released RTL (ufd_engine, ufd_engine_eco), the error-cause RTL
# (ufd_engine_eco2, _dense, _fast), the gated RTL (ufd_engine_lp, _spare) and the idle-beat RTL
# (ufd_engine_metal). The seeds were fixed before any draw was run. A draw comes from each expression's
# own text, so one seed draws nearly the same mutants in every set. DRAW_JOBS draws run side by side at
# four threads each. A draw that fails is kept, and the table reads every report afterwards: it fails
# on a missing or unreadable report and on any draw under a bar.
DRAW_SEEDS := default 1 2 3 4 5 6
DRAW_SETS := released error_cause gated idle_beat
DRAW_JOBS := 4
DRAW_DIR := build/draws
draw_config_released := signoff/ufd_engine.toml
draw_config_error_cause := signoff/ufd_engine_eco2.toml
draw_config_gated := signoff/ufd_engine_lp.toml
draw_config_idle_beat := signoff/ufd_engine_metal.toml
DRAW_TARGETS := $(foreach set,$(DRAW_SETS),$(foreach seed,$(DRAW_SEEDS),draw-$(set)-$(seed)))
.PHONY: draws draw-table $(DRAW_TARGETS)

draws: $(ECO2_PATCHED) $(LP_DESIGN) $(METAL_DESIGN) $(KIT_UPDATE_VIEWS) scripts/draw_table.py
	@mkdir -p $(DRAW_DIR)
	@$(MAKE) --no-print-directory -j $(DRAW_JOBS) $(DRAW_TARGETS)
	@$(MAKE) --no-print-directory draw-table

draw-table:
	python3 scripts/draw_table.py --root $(DRAW_DIR) --seeds $(DRAW_SEEDS) --report $(DRAW_DIR)/draws.txt \
	  --csv $(DRAW_DIR)/draws.csv --sets released=released error_cause=error-cause gated=gated idle_beat=idle-beat

# draw: SET SEED
define draw
draw-$(1)-$(2):
	@rm -rf $(DRAW_DIR)/$(1)_$(2) $(DRAW_DIR)/$(1)_$(2).log
	@start=$$$$(date +%s); \
	  signoff run $(draw_config_$(1)) --only mutants $(if $(filter default,$(2)),,--seed $(2)) -j 4 \
	    --out $(DRAW_DIR)/$(1)_$(2) > $(DRAW_DIR)/$(1)_$(2).log 2>&1; \
	  echo "draw $(1) seed $(2): exit $$$$? after $$$$(( $$$$(date +%s) - start )) s" | tee -a $(DRAW_DIR)/$(1)_$(2).log
endef
$(foreach set,$(DRAW_SETS),$(foreach seed,$(DRAW_SEEDS),$(eval $(call draw,$(set),$(seed)))))

# MUTANT PROOFS
# A survivor that changes no output is answered by a proof on the smallest unit whose outputs agree:
# the released RTL and a copy with the mutation of tests/mutants/NAME.patch, every output compared
# from power-up (tests/mutants/NAME.sby). An undecided proof fails the target.
.PHONY: mutant-proofs test-mutant-proofs own-bad-mutant-proof
MUTANT_DIR := build/mutant_proofs
MUTANT_PROOFS := $(sort $(basename $(notdir $(wildcard tests/mutants/*.sby))))
MUTANT_FORMAL := $(wildcard tests/mutants/*) scripts/mutant_proof.py
MUTANT_RTL := $(wildcard rtl/*.sv)

# mutant_proof: FOLDER PROOFS [PATCH]
# Each proof gets its own copy of the released RTL and of the mutated RTL. A given PATCH takes the
# place of the proofs' own mutations. Every proof runs one engine, so four proofs run at a time.
define mutant_proof
	@rm -rf $(1)
	@for proof in $(2); do \
	  mkdir -p $(1)/$$proof/reference $(1)/$$proof/mutant && \
	  cp -r rtl $(1)/$$proof/reference/rtl && cp -r rtl $(1)/$$proof/mutant/rtl && \
	  cp tests/mutants/$$proof.sby $(1)/$$proof/$$proof.sby && ln -s $(CURDIR)/tests/mutants $(1)/$$proof/checks && \
	  patch -p1 -F0 --batch --no-backup-if-mismatch -d $(1)/$$proof/mutant < $(if $(3),$(3),tests/mutants/$$proof.patch) \
	    > $(1)/$$proof/patch.log 2>&1 || { cat $(1)/$$proof/patch.log; exit 1; }; \
	done
	printf '%s\n' $(2) | xargs -P 4 -I @ sh -c 'cd $(1)/@ && sby -f @.sby > sby.log 2>&1; echo "sby exit $$?" >> sby.log'
	python3 scripts/mutant_proof.py --run $(1) --report $(1)/proofs.txt $(2) > /dev/null \
	  || { grep -E "^(FAIL|ERROR)" $(1)/proofs.txt; tail -n1 $(1)/proofs.txt; exit 1; }
	@grep -E "^PASS" $(1)/proofs.txt; tail -n1 $(1)/proofs.txt
endef

mutant-proofs: $(MUTANT_RTL) $(MUTANT_FORMAL)
	$(call mutant_proof,$(MUTANT_DIR)/proofs,$(MUTANT_PROOFS))

# A mutant that the bench catches, in place of the row directory's own mutation, must fail that
# proof with a trace from power-up.
test-mutant-proofs: $(MUTANT_RTL) $(MUTANT_FORMAL) tests/cases/bad_mutant_proof.patch
	@mkdir -p $(MUTANT_DIR)
	@if $(MAKE) --no-print-directory own-bad-mutant-proof > $(MUTANT_DIR)/bad_proof.log 2>&1; then \
	  cat $(MUTANT_DIR)/bad_proof.log; echo "the mutant proof passed a mutant that the bench catches"; exit 1; fi
	@grep -Eq "^FAIL flight_valid_reset: a_\w+ fails at step [0-9]+ from power-up" $(MUTANT_DIR)/bad_proof/proofs.txt \
	  && grep -q "^FAIL flight_valid_reset: counterexample " $(MUTANT_DIR)/bad_proof/proofs.txt \
	  && test "$$(grep -cE '^(PASS|FAIL|ERROR) ' $(MUTANT_DIR)/bad_proof/proofs.txt)" = \
	    "$$(grep -cE '^(FAIL) flight_valid_reset: ' $(MUTANT_DIR)/bad_proof/proofs.txt)" \
	  || { cat $(MUTANT_DIR)/bad_proof.log; echo "the mutant proof failed for another reason"; exit 1; }
	@grep "^FAIL flight_valid_reset: a_" $(MUTANT_DIR)/bad_proof/proofs.txt
	@echo "mutant proof: the caught mutant fails the row directory proof"

own-bad-mutant-proof:
	$(call mutant_proof,$(MUTANT_DIR)/bad_proof,flight_valid_reset,tests/cases/bad_mutant_proof.patch)

# RELEASE 1.5: METAL-ONLY ECO
# ufd_engine_metal drops idle beats at the link FIFO's write port. Its patch applies to the power
# recovery's copy under build/lp/src, and flow/eco_metal.tcl takes the change into the routed
# database of ufd_engine_spare with spare cells and wiring alone. The patched RTL is synthesized as the
# power recovery's is, for the equivalence checks.
.PHONY: metal-synth metal metal-gds metal-image dropin-metal signoff-metal

METAL_RTL_HASH := $(METAL_DIR)/rtl.sha256

$(METAL_RTL_HASH): $(METAL_PATCHED)
	$(call rtl_hash,$(METAL_SRC))

metal-synth: $(METAL_NETLIST)

$(METAL_NETLIST): private SYNTH_DIR := $(METAL_SYNTH_DIR)
$(METAL_NETLIST): $(METAL_RTL_HASH) tools/synth.tcl flow/dont_use.tcl $(LP_CONSTRAINTS)/func.sdc $(KIT_UPDATE_VIEWS)
	rm -rf $(METAL_SYNTH_DIR)
	mkdir -p $(METAL_SYNTH_DIR)/reports
	SYNTH_KIT_FOLDER=$(KIT_UPDATE_DIR) $(SYNTHESIZE) $@ $(METAL_SYNTH_DIR)/stages $(METAL_SYNTH_DIR)/reports \
	  $(LP_CONSTRAINTS)/func.sdc $(METAL_RTL) > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(METAL_SYNTH_DIR)/synth.log || true

$(METAL_ODB) $(METAL_DEF) $(METAL_LAYOUT_NETLIST) $(METAL_SPEF) $(METAL_FINAL)/changes.txt &: flow/eco_metal.tcl \
    $(SPARE_ODB) $(SPARE_SPEF) flow/corners.tcl $(SPARE_COMMON)
	@mkdir -p $(METAL_FINAL)
	$(SPARE_STAGE) flow/eco_metal.tcl > $(METAL_FINAL)/eco_metal.log 2>&1 || { tail -30 $(METAL_FINAL)/eco_metal.log; exit 1; }

metal: $(METAL_GDS) $(METAL_PNG)
	@cat $(METAL_FINAL)/timing.txt $(METAL_FINAL)/summary.txt $(METAL_FINAL)/changes.txt

metal-gds: $(METAL_GDS)

$(METAL_GDS): $(METAL_DEF) flow/merge_gds.py
	$(call merge_gds,$(METAL_DEF),$@,$(METAL_FINAL)/gds.log)

metal-image: $(METAL_PNG)

$(METAL_PNG): $(METAL_DEF) flow/image.tcl
	LAYOUT_DEF=$(METAL_DEF) LAYOUT_PNG=$@ openroad -exit flow/image.tcl > $(METAL_FINAL)/image.log 2>&1

METAL_DROPIN_DIR := build/own/ufd_engine_metal
METAL_DROPIN_CANDIDATE := build/handoff/ufd_engine_metal/ufd_engine_metal

dropin-metal: $(ECO2_DEF) $(DROPIN_REFERENCE).lef $(DROPIN_REFERENCE).pins $(ECO2_DIR)/clocks.txt \
    $(METAL_DEF) $(METAL_DROPIN_CANDIDATE).lef $(METAL_DROPIN_CANDIDATE).pins $(METAL_FINAL)/clocks.txt \
    scripts/check_dropin.py
	@mkdir -p $(METAL_DROPIN_DIR)
	@$(call check_dropin,$(ECO2_DEF),$(DROPIN_REFERENCE),$(ECO2_DIR)/clocks.txt,$(METAL_DEF),$(METAL_DROPIN_CANDIDATE),$(METAL_FINAL)/clocks.txt,$(METAL_DROPIN_DIR)/dropin.txt) \
	  || { grep -h "^FAIL" $(METAL_DROPIN_DIR)/dropin.txt | cut -c1-300 | head -20; tail -n1 $(METAL_DROPIN_DIR)/dropin.txt; exit 1; }
	@tail -n1 $(METAL_DROPIN_DIR)/dropin.txt

signoff-metal: $(METAL_GDS) $(METAL_PNG) $(METAL_DESIGN) $(METAL_NETLIST)
	@status=0; \
	  signoff run signoff/ufd_engine_metal.toml -j $(SIGNOFF_THREADS) --record --out build/signoff/ufd_engine_metal || status=1; \
	  $(MAKE) --no-print-directory own-checks LEVEL=ufd_engine_metal || status=1; \
	  $(MAKE) --no-print-directory dropin-metal || status=1; \
	  $(MAKE) --no-print-directory metal-compare || status=1; \
	  $(MAKE) --no-print-directory metal-idle || status=1; \
	  exit $$status

# SPARE PICTURES
# The small pictures of the fabric levels in runs/, at the resolution of the other pictures there. Every
# spare group is framed, and the spares that the metal-only ECO takes into use are filled in orange.
SPARE_PICTURE = $(PYTHON_EXE) scripts/spare_picture.py --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_MASTERS),--lef $(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: spare-picture metal-picture

spare-picture: $(SPARE_DEF) scripts/spare_picture.py
	$(SPARE_PICTURE) --def $(SPARE_DEF) --out runs/ufd_engine_spare_routed.png > $(SPARE_FINAL)/picture.log 2>&1 \
	  || { grep -v "No mapping" $(SPARE_FINAL)/picture.log | tail -5; exit 1; }
	@tail -1 $(SPARE_FINAL)/picture.log

metal-picture: $(METAL_DEF) $(METAL_FINAL)/changes.txt scripts/spare_picture.py
	$(SPARE_PICTURE) --def $(METAL_DEF) --used $(METAL_FINAL)/changes.txt --out runs/ufd_engine_metal_routed.png \
	  > $(METAL_FINAL)/picture.log 2>&1 || { grep -v "No mapping" $(METAL_FINAL)/picture.log | tail -5; exit 1; }
	@tail -1 $(METAL_FINAL)/picture.log

# CROSSING AND RESET BOUNDS
# Each level's constraints must bound the raw resets within the core period of their mode, and the
# crossings between the clocks within the level's functional core period: the released levels by
# constraints/ under their own limits, the speed grade by constraints/fast under its own.
.PHONY: bound-check test-bound-check
BOUND_DIR := build/own/bounds
BOUND_LEVELS := ufd_engine:constraints ufd_engine_eco:constraints ufd_engine_eco2:constraints \
  ufd_engine_dense:constraints ufd_engine_fast:$(FAST_CONSTRAINTS) ufd_engine_lp:$(LP_CONSTRAINTS)

# check_bounds: LIMITS FUNC_SDC SHIFT_SDC REPORT
check_bounds = python3 scripts/check_bounds.py --limits $(1) --mode func=$(2) --mode shift=$(3) --report $(4)

bound-check: scripts/check_bounds.py constraints/func.sdc constraints/shift.sdc $(FAST_CONSTRAINTS)/func.sdc \
    $(FAST_CONSTRAINTS)/shift.sdc $(foreach entry,$(BOUND_LEVELS),signoff/$(firstword $(subst :, ,$(entry))).limits.toml)
	@mkdir -p $(BOUND_DIR)
	@status=0; for entry in $(BOUND_LEVELS); do \
	  level=$${entry%%:*}; folder=$${entry#*:}; \
	  $(call check_bounds,signoff/$$level.limits.toml,$$folder/func.sdc,$$folder/shift.sdc,$(BOUND_DIR)/$$level.txt) > /dev/null \
	    || { grep "^FAIL" $(BOUND_DIR)/$$level.txt; status=1; }; \
	  echo "$$level: $$(tail -n1 $(BOUND_DIR)/$$level.txt)"; \
	done; exit $$status

# The released bounds of 1,250 ps must fail under the speed grade's limits, and the case with one
# crossing bound at 1,250 ps among the speed grade's own constraints must fail on that bound alone.
test-bound-check: scripts/check_bounds.py tests/cases/bad_bounds.sdc constraints/func.sdc constraints/shift.sdc \
    $(FAST_CONSTRAINTS)/shift.sdc signoff/ufd_engine_fast.limits.toml
	@mkdir -p $(BOUND_DIR)/bad
	@if $(call check_bounds,signoff/ufd_engine_fast.limits.toml,constraints/func.sdc,constraints/shift.sdc,$(BOUND_DIR)/bad/released.txt) \
	    > /dev/null; then cat $(BOUND_DIR)/bad/released.txt; echo "the bound check passed the released bounds at 1.0 ns"; exit 1; fi
	@grep -q "^FAIL func: crossing bound from core_clk to link_clk of 1250 ps, over the core period of 1000 ps" $(BOUND_DIR)/bad/released.txt \
	  && grep -q "^FAIL func: reset bound from core_rst_n link_rst_n of 1250 ps" $(BOUND_DIR)/bad/released.txt \
	  && grep -q "^FAIL shift: crossing bound from link_clk to core_clk of 1250 ps" $(BOUND_DIR)/bad/released.txt \
	  || { cat $(BOUND_DIR)/bad/released.txt; echo "the bound check did not name the released bounds"; exit 1; }
	@if $(call check_bounds,signoff/ufd_engine_fast.limits.toml,tests/cases/bad_bounds.sdc,$(FAST_CONSTRAINTS)/shift.sdc,$(BOUND_DIR)/bad/case.txt) \
	    > /dev/null; then cat $(BOUND_DIR)/bad/case.txt; echo "the bound check passed a crossing bound of 1,250 ps"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(BOUND_DIR)/bad/case.txt)" = 1 \
	  && grep -q "^FAIL func: crossing bound from link_clk to core_clk of 1250 ps, over the core period of 1000 ps" $(BOUND_DIR)/bad/case.txt \
	  || { cat $(BOUND_DIR)/bad/case.txt; echo "the bound check did not name the one bad bound alone"; exit 1; }
	@echo "bound check: the released bounds and the case's bound of 1,250 ps fail at the 1.0 ns level"

# ROOM PROOFS
# The growth lane's own room assertions by k-induction on each of the four lanes, and the index
# appender's rule that a row leaves its home class or is dropped only when no room is coming. The
# formal front end reads no concurrent assertions, so each unit is read without its property block
# and the lane's assertions are restated in a checker bound into it. The appender's proof assumes the
# window controller's pointer rules. Each cover task shows that the checks are reached.
.PHONY: room-proofs test-room-proofs
ROOM_DIR := build/room_proofs
ROOM_RTL := rtl/ufd_pkg.sv rtl/clock_gate.sv rtl/growth_lane.sv rtl/spatial_index.sv rtl/sram_256x32.sv
ROOM_TASKS := growth_lane_room:lane0 growth_lane_room:lane1 growth_lane_room:lane2 growth_lane_room:lane3 \
  growth_lane_room:cover spatial_index_wait:prove spatial_index_wait:cover

# room_proof: FOLDER PATCH TASKS; each task runs in a folder of its own, since tasks of one job
# that share a folder share its status database, and its line in FOLDER/results.txt ends in its
# verdict
define room_proof
	@rm -rf $(1) && mkdir -p $(1)/rtl && cp $(ROOM_RTL) $(1)/rtl/ && touch $(1)/results.txt
	$(if $(2),@patch -p1 -F0 --batch --no-backup-if-mismatch -d $(1) < $(2) > $(1)/patch.log 2>&1 || { cat $(1)/patch.log; exit 1; })
	@for task in $(3); do mkdir -p $(1)/$$task && cp -r $(1)/rtl tests/proofs/* $(1)/$$task/; done
	printf '%s\n' $(3) | xargs -P 4 -I @ sh -c 'cd $(1)/@ && job=$${PWD##*/} && sby -f $${job%%:*}.sby $${job#*:} > sby.log 2>&1; \
	  echo "@ $$(sed -n "s/.*DONE (\([A-Z]*\), rc=.*/\1/p" sby.log)" | tr ":" " " >> ../results.txt'
endef

room-proofs: $(ROOM_RTL) $(wildcard tests/proofs/*)
	$(call room_proof,$(ROOM_DIR)/rtl,,$(ROOM_TASKS))
	@cat $(ROOM_DIR)/rtl/results.txt
	@test "$$(grep -c ' PASS$$' $(ROOM_DIR)/rtl/results.txt)" = "$(words $(ROOM_TASKS))" \
	  || { echo "a room proof did not pass"; exit 1; }

# The lane and the appender of release 1.6 must fail their proofs with a trace.
test-room-proofs: $(ROOM_RTL) $(wildcard tests/proofs/*) tests/cases/bad_lane_room.patch tests/cases/bad_index_wait.patch
	$(call room_proof,$(ROOM_DIR)/bad_lane,tests/cases/bad_lane_room.patch,growth_lane_room:unmended)
	$(call room_proof,$(ROOM_DIR)/bad_index,tests/cases/bad_index_wait.patch,spatial_index_wait:unmended)
	@grep -qx 'growth_lane_room unmended FAIL' $(ROOM_DIR)/bad_lane/results.txt \
	  && grep -q 'failed assertion .*u_room_check' $(ROOM_DIR)/bad_lane/growth_lane_room:unmended/sby.log \
	  || { cat $(ROOM_DIR)/bad_lane/results.txt; echo "the lane proof passed the unmended lane"; exit 1; }
	@grep -qx 'spatial_index_wait unmended FAIL' $(ROOM_DIR)/bad_index/results.txt \
	  && grep -q 'failed assertion .*u_wait_check.away_after_wait_a' $(ROOM_DIR)/bad_index/spatial_index_wait:unmended/sby.log \
	  || { cat $(ROOM_DIR)/bad_index/results.txt; echo "the appender proof passed the unmended appender"; exit 1; }
	@grep -h 'failed assertion' $(ROOM_DIR)/bad_lane/growth_lane_room:unmended/sby.log $(ROOM_DIR)/bad_index/spatial_index_wait:unmended/sby.log
	@echo "room proofs: the unmended lane and appender fail"

# RELEASED LEVELS
# Compares the routed DEF and netlist of each level with the SHA-256 of the release 1.5 build. It
# served the releases that changed no RTL and holds at commit f608501; the RTL of release 1.7
# changes every view, so neither make signoff nor CI runs it. The target reads the views as they
# stand and builds none of them, so a missing view fails it.
.PHONY: released-hashes test-released-hashes
RELEASED_HASHES := runs/release_1_5_hashes.txt
RELEASED_VIEWS := $(FINAL_DEF) $(FINAL_NETLIST) $(ECO_DEF) $(ECO_NETLIST) $(ECO2_DEF) $(ECO2_LAYOUT_NETLIST) $(DENSE_DEF) \
  $(DENSE_LAYOUT_NETLIST) $(FAST_DEF) $(FAST_LAYOUT_NETLIST) $(LP_DEF) $(LP_LAYOUT_NETLIST) $(SPARE_DEF) \
  $(SPARE_LAYOUT_NETLIST) $(METAL_DEF) $(METAL_LAYOUT_NETLIST)
RELEASED_DIR := build/own/released_hashes

# released_hashes: LIST ROOT REPORT
released_hashes = python3 scripts/released_hashes.py --list $(1) --root $(2) --report $(3) $(RELEASED_VIEWS)

released-hashes: $(RELEASED_HASHES) scripts/released_hashes.py
	@mkdir -p $(RELEASED_DIR)
	@$(call released_hashes,$(RELEASED_HASHES),.,$(RELEASED_DIR)/released_hashes.txt)

# COVERAGE AGAINST RELEASE 1.5
# Every level's recorded sign-off run must cover at least the lines and branches of the release 1.5
# build, and leave uncovered no branch that it covered (runs/release_1_5_coverage.txt, written by the
# script's --write from that build's reports). No coverage exclusion is used.
.PHONY: coverage-compare test-coverage-compare
COVERAGE_REFERENCE := runs/release_1_5_coverage.txt

coverage-compare: $(COVERAGE_REFERENCE) scripts/coverage_compare.py
	@mkdir -p $(OWN_DIR)
	python3 scripts/coverage_compare.py --root build/signoff --reference $(COVERAGE_REFERENCE) \
	  --report $(OWN_DIR)/coverage_compare.txt $(RELEASE_LEVELS)

# A report of the released level with one line and one branch fewer must fail on both.
test-coverage-compare: $(COVERAGE_REFERENCE) scripts/coverage_compare.py tests/cases/bad_coverage/ufd_engine/report.json
	@mkdir -p $(OWN_DIR)
	@if python3 scripts/coverage_compare.py --root tests/cases/bad_coverage --reference $(COVERAGE_REFERENCE) \
	    --report $(OWN_DIR)/bad_coverage.txt ufd_engine > /dev/null; then \
	  cat $(OWN_DIR)/bad_coverage.txt; echo "the coverage comparison passed a report with a lost line and branch"; exit 1; fi
	@grep -q "lines covered 1619, fewer than the reference's 1620" $(OWN_DIR)/bad_coverage.txt \
	  && grep -q "branch rtl/candidate_arbiter.sv:60 cond_then (candidate_arbiter) is uncovered but was covered" \
	    $(OWN_DIR)/bad_coverage.txt \
	  || { cat $(OWN_DIR)/bad_coverage.txt; echo "the coverage comparison did not name the lost line and branch"; exit 1; }
	@echo "coverage comparison: a lost line and a lost branch fail it"

# The stand-in views must pass against their own hashes and fail on the list with one wrong hash,
# which must name that view alone.
RELEASED_CASE := tests/cases/released_hashes
RELEASED_BAD_DIR := $(OWN_DIR)/bad_released_hashes

test-released-hashes: tests/cases/bad_released_hashes.txt $(addprefix $(RELEASED_CASE)/,$(RELEASED_VIEWS)) \
    scripts/released_hashes.py
	@rm -rf $(RELEASED_BAD_DIR)
	@mkdir -p $(RELEASED_BAD_DIR)
	@cd $(RELEASED_CASE) && sha256sum $(RELEASED_VIEWS) > $(abspath $(RELEASED_BAD_DIR))/sound_list.txt
	@$(call released_hashes,$(RELEASED_BAD_DIR)/sound_list.txt,$(RELEASED_CASE),$(RELEASED_BAD_DIR)/sound.txt) > /dev/null \
	  || { cat $(RELEASED_BAD_DIR)/sound.txt; echo "the hash check failed views equal to their list"; exit 1; }
	@if $(call released_hashes,tests/cases/bad_released_hashes.txt,$(RELEASED_CASE),$(RELEASED_BAD_DIR)/bad.txt) > /dev/null; then \
	  cat $(RELEASED_BAD_DIR)/bad.txt; echo "the hash check passed a list with a wrong hash"; exit 1; fi
	@grep -q '^FAIL $(ECO_NETLIST) differs: ' $(RELEASED_BAD_DIR)/bad.txt \
	  && test "$$(grep -c '^FAIL' $(RELEASED_BAD_DIR)/bad.txt)" = 1 \
	  && grep -qx 'released views equal to the list: 15 of 16' $(RELEASED_BAD_DIR)/bad.txt \
	  || { cat $(RELEASED_BAD_DIR)/bad.txt; echo "the hash check did not name the wrong hash alone"; exit 1; }
	@echo "released hashes: the wrong hash of $(ECO_NETLIST) fails the check"

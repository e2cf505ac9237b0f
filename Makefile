TOP := pxe_encoder
KEEP_CELL := u_governor/u_text_low_term

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_RC := $(PLATFORM_DIR)/setRC.tcl
PYTHON ?= python3

FUNC_SDC := constraints/$(TOP).func.sdc
SHIFT_SDC := constraints/$(TOP).shift.sdc

# REVISION
# REVISION=B0 builds the full-layer revision into build/b0 from the file list and defines of its design file,
# inside A0's outline, with a planned buffer tree on the synchronized core reset. A0 is built without it.
# REVISION=C0 builds the power revision the same way into build/c0, from its own design file.
# REVISION=D0 builds the 2560x1600 derivative into build/d0, from its own design file, in an outline of its own.
REVISION ?= A0
B0_DESIGN := designs/$(TOP)_b0.json
C0_DESIGN := designs/$(TOP)_c0.json
D0_DESIGN := designs/$(TOP)_d0.json
design_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))
revision_design = $(if $(filter B0,$(1)),$(B0_DESIGN),$(if $(filter C0,$(1)),$(C0_DESIGN),$(if $(filter D0,$(1)),$(D0_DESIGN))))
REVISION_DESIGN := $(call revision_design,$(REVISION))

ifneq ($(REVISION_DESIGN),)
RTL := $(call design_list,$(REVISION_DESIGN),files)
SYNTH_DEFINES := $(call design_list,$(REVISION_DESIGN),defines)
BUILD ?= build/$(if $(filter B0,$(REVISION)),b0,$(if $(filter C0,$(REVISION)),c0,d0))
CHECKS_DIR := $(BUILD)/checks
RESET_TREE := 1
ROUTED_REPAIR := 1
export READ_REGISTERS_AT_PINS := 1
ifneq ($(REVISION),D0)
export FROZEN_OUTLINE := 1
FLOORPLAN_CHECK_OPTIONS := --frozen-outline
endif
endif

# D0 sizes its own core, and places its macros and pins and gives each region of the core a spare clock gate by
# plans of its own in flow/d0. Its pins keep A0's edges and order, from A0's pin list.
ifeq ($(REVISION),D0)
REVISION_FLOW := $(wildcard flow/d0/*.tcl) flow/pins_a0.tcl
export REVISION_SETTINGS := flow/d0/settings.tcl
export MACRO_PLAN := flow/d0/macros.tcl
export PIN_PLAN := flow/d0/pins.tcl
export SPARE_CLOCK_REGIONS := 1
FLOORPLAN_CHECK_OPTIONS := --settings $(REVISION_SETTINGS)
endif

# C0 and D0 clock the spare flops through a clock gate of their own, place every clock gate by its registers before
# the tree, and keep the gated trees as first built while the tree below the tap is made.
ifneq ($(filter C0 D0,$(REVISION)),)
export SPARE_CLOCK_GATE := 1
export GATES_BY_LOADS := 1
export KEEP_GATED_TREES := 1
endif

# B0, C0 and D0 repair the limits of the scan enable's tree on the routed database with scan_en out of the case
# analysis, which hides its slew from the flow's timer. B0's tree passed without it until run r36, where sign-off
# read 3.05 ns of slew, against 2.51, behind a weak inverter on it.
ifneq ($(filter B0 C0 D0,$(REVISION)),)
export REPAIR_UNCASED_PORTS := scan_en
endif

RTL ?= $(sort $(wildcard rtl/*.sv))
BUILD ?= build/flow
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
NETLIST := $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk

export KIT_REFS PLATFORM_DIR THREADS PLATFORM_RC
export BUILD_DIR := $(PNR_DIR)
export NETLIST
export FUNC_SDC SHIFT_SDC

FLOW_COMMON := flow/settings.tcl flow/load.tcl $(REVISION_FLOW)
ROUTE_COMMON := $(FUNC_SDC) $(SHIFT_SDC) flow/modes.tcl flow/report.tcl tools/layout_hooks.tcl

.PHONY: FORCE synth floorplan macros pins scan power spares place reset-tree stitch cts groute droute repair skew-repair final gds timing picture check equiv equiv-final ci signoff clean

# SYNTHESIS
# The source list is rewritten only when it changes, so that an added or removed file also rebuilds.
$(SYNTH_DIR)/rtl.f: FORCE | $(SYNTH_DIR)
	@printf '%s\n' $(abspath $(RTL)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# B0 reads its RTL under the macros of its design file.
synthesis = $(if $(SYNTH_DEFINES),$(call SYNTHESIZE_DEFINED,$(1),$(2),$(3),$(SYNTH_DEFINES)),$(call SYNTHESIZE,$(1),$(2),$(3)))

$(NETLIST): $(SYNTH_DIR)/rtl.f $(RTL) $(FUNC_SDC) tools/synth.tcl
	$(call synthesis,$(SYNTH_DIR)/rtl.f,$(FUNC_SDC),$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) flow/cell_count.py $(NETLIST) > $(SYNTH_DIR)/cells_by_unit.rpt

synth: $(NETLIST)

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own.
define stage
$(PNR_DIR)/$(1).odb: $(2) flow/$(3).tcl $(FLOW_COMMON) $(4) | $(PNR_DIR)
	FROM_DB=$(2) $$(call LAYOUT,flow/$(3).tcl) > $(PNR_DIR)/$(3).log 2>&1 || (tail -20 $(PNR_DIR)/$(3).log; exit 1)
endef

$(PNR_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON) | $(PNR_DIR)
	$(call LAYOUT,flow/floorplan.tcl) > $(PNR_DIR)/floorplan.log 2>&1 || (tail -20 $(PNR_DIR)/floorplan.log; exit 1)

$(eval $(call stage,2_macros,$(PNR_DIR)/1_floorplan.odb,macros))
$(eval $(call stage,3_pins,$(PNR_DIR)/2_macros.odb,pins,$(if $(FROZEN_OUTLINE),flow/pins_a0.tcl)))
$(eval $(call stage,4_scan,$(PNR_DIR)/3_pins.odb,scan_swap))
$(eval $(call stage,5_power,$(PNR_DIR)/4_scan.odb,power))
$(eval $(call stage,6_spares,$(PNR_DIR)/5_power.odb,spares))
$(eval $(call stage,7_place,$(PNR_DIR)/6_spares.odb,place,$(FUNC_SDC)))

# The reset tree replaces the repair buffers of the synchronized core reset after legalization.
PLACED_DB := $(PNR_DIR)/7_place.odb
ifdef RESET_TREE
$(eval $(call stage,7_reset,$(PNR_DIR)/7_place.odb,reset_tree,$(FUNC_SDC) flow/report.tcl))
PLACED_DB := $(PNR_DIR)/7_reset.odb
endif

$(eval $(call stage,8_stitch,$(PLACED_DB),stitch))
$(eval $(call stage,9_cts,$(PNR_DIR)/8_stitch.odb,cts,$(ROUTE_COMMON)))
$(eval $(call stage,10_groute,$(PNR_DIR)/9_cts.odb,groute,$(ROUTE_COMMON)))
$(eval $(call stage,11_droute,$(PNR_DIR)/10_groute.odb,droute,$(ROUTE_COMMON)))

# B0's detailed routes detour round the crowded north band, past the wire lengths that repair on global routes
# sized for. Its routed database gets a repair of slew and load limits on extracted parasitics.
ROUTED_DB := $(PNR_DIR)/11_droute.odb
ifdef ROUTED_REPAIR
$(eval $(call stage,11_repair,$(PNR_DIR)/11_droute.odb,repair,$(ROUTE_COMMON)))
ROUTED_DB := $(PNR_DIR)/11_repair.odb
endif

# B0's routed clock tree came out 0.2 ps over the skew limit where one leaf's far registers arrived last (run r36).
# Its routed database gets a stage that moves such registers to a nearby leaf of the same root.
ifeq ($(REVISION),B0)
$(eval $(call stage,11_skew,$(PNR_DIR)/11_repair.odb,skew_repair,$(ROUTE_COMMON)))
ROUTED_DB := $(PNR_DIR)/11_skew.odb
endif

# FINAL VIEWS
$(PNR_DIR)/12_final.odb $(PNR_DIR)/12_final.def $(PNR_DIR)/12_final.v $(PNR_DIR)/12_final.spef &: \
  $(ROUTED_DB) flow/final.tcl $(FLOW_COMMON) $(ROUTE_COMMON)
	FROM_DB=$< $(call LAYOUT,flow/final.tcl) > $(PNR_DIR)/final.log 2>&1 || (tail -20 $(PNR_DIR)/final.log; exit 1)
	cat $(PNR_DIR)/12_final.rpt

# PLACED TIMING
$(PNR_DIR)/8_stitch.def $(PNR_DIR)/8_stitch.v $(PNR_DIR)/timing_func.rpt &: $(PNR_DIR)/8_stitch.odb flow/timing.tcl $(FLOW_COMMON) $(FUNC_SDC)
	TIMING_MODE=func FROM_DB=$< $(call LAYOUT,flow/timing.tcl) > $(PNR_DIR)/timing_func.log 2>&1 \
	  || (tail -20 $(PNR_DIR)/timing_func.log; exit 1)
	cat $(PNR_DIR)/timing_func.rpt

$(PNR_DIR)/timing_shift.rpt: $(PNR_DIR)/8_stitch.odb flow/timing.tcl $(FLOW_COMMON) $(SHIFT_SDC)
	TIMING_MODE=shift FROM_DB=$< $(call LAYOUT,flow/timing.tcl) > $(PNR_DIR)/timing_shift.log 2>&1 \
	  || (tail -20 $(PNR_DIR)/timing_shift.log; exit 1)
	cat $(PNR_DIR)/timing_shift.rpt

floorplan: $(PNR_DIR)/1_floorplan.odb
macros: $(PNR_DIR)/2_macros.odb
pins: $(PNR_DIR)/3_pins.odb
scan: $(PNR_DIR)/4_scan.odb
power: $(PNR_DIR)/5_power.odb
spares: $(PNR_DIR)/6_spares.odb
place: $(PNR_DIR)/7_place.odb
reset-tree: $(PNR_DIR)/7_reset.odb
stitch: $(PNR_DIR)/8_stitch.odb
cts: $(PNR_DIR)/9_cts.odb
groute: $(PNR_DIR)/10_groute.odb
droute: $(PNR_DIR)/11_droute.odb
repair: $(PNR_DIR)/11_repair.odb
skew-repair: $(PNR_DIR)/11_skew.odb
final: $(PNR_DIR)/$(TOP).gds $(PNR_DIR)/routed.png
timing: $(PNR_DIR)/timing_func.rpt $(PNR_DIR)/timing_shift.rpt

# PICTURE
$(PNR_DIR)/placed.png: $(PNR_DIR)/8_stitch.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

$(PNR_DIR)/routed.png: $(PNR_DIR)/12_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(PNR_DIR)/picture_routed.log 2>&1

picture: $(PNR_DIR)/placed.png

# The pictures in doc/pictures are these targets' outputs, reduced to 800 pixels wide.
doc/pictures/%.png: $(PNR_DIR)/%.png
	convert $< -resize 800x -colors 64 -strip $@

doc/pictures/routed_b0.png: $(or $(B0_BUILD),build/b0)/pnr/routed.png
	convert $< -resize 800x -colors 64 -strip $@

doc/pictures/routed_c0.png: $(or $(C0_BUILD),build/c0)/pnr/routed.png
	convert $< -resize 800x -colors 64 -strip $@

doc/pictures/routed_d0.png: $(or $(D0_BUILD),build/d0)/pnr/routed.png
	convert $< -resize 800x -colors 64 -strip $@

# GDS
# The DEF is merged with the cell and macro layouts by the flow platform's script, then the kit's filler adds the
# Activ and GatPoly fill inside a temporary frame (flow/gds_fill.py). Metal fill is left to the chip.
KLAYOUT ?= klayout
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
kit_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2).$(1) $(KIT_REFS)/sg13g2_sram/$(1)/$(2).$(1)))
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(call kit_view,lef,$(master)))
SRAM_GDS := $(foreach master,$(SRAM_MASTERS),$(call kit_view,gds,$(master)))
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(PNR_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt | $(PNR_DIR)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(PNR_DIR) \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map

$(PNR_DIR)/12_merged.gds: $(PNR_DIR)/12_final.def $(PNR_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$< \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(PNR_DIR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(PNR_DIR)/gds_merge.log 2>&1 || (tail -20 $(PNR_DIR)/gds_merge.log; exit 1)

$(PNR_DIR)/$(TOP).gds: $(PNR_DIR)/12_merged.gds flow/gds_fill.py
	$(KLAYOUT) -zz -rd step=frame -rd top=$(TOP) -rd macros='RM_IHPSG13_.*' -rd input=$< \
	  -rd output=$(PNR_DIR)/12_framed.gds -r flow/gds_fill.py > $(PNR_DIR)/gds_fill.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz \
	  -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py -rd output_file=$(PNR_DIR)/12_filled.gds \
	  -rd no_metal -rd no_topmetal $(PNR_DIR)/12_framed.gds >> $(PNR_DIR)/gds_fill.log 2>&1
	$(KLAYOUT) -zz -rd step=strip -rd top=$(TOP) -rd input=$(PNR_DIR)/12_filled.gds -rd output=$@ \
	  -r flow/gds_fill.py >> $(PNR_DIR)/gds_fill.log 2>&1

gds: $(PNR_DIR)/$(TOP).gds

# HAND-OFF VIEWS AND FINAL CHECKS
# Every view is taken from the final database. Each corner's timing model and SPEF come from one session with only
# that corner loaded, and read the functional constraints without set_driving_cell, which the model would
# otherwise count into every arc. The mode constraints are read after the slow corner's parasitics.
VIEWS_DIR ?= $(BUILD)/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEWS := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) $(VIEWS_DIR)/liberty_check.rpt
VIEW_SESSION = VIEWS_DIR=$(VIEWS_DIR) FROM_DB=$(PNR_DIR)/12_final.odb

.PHONY: views final-checks clock-figures final-floorplan timing-summary reset-figures pin-list abstract-check

$(VIEWS_DIR):
	mkdir -p $@

$(VIEWS_DIR)/$(TOP).gds: $(PNR_DIR)/$(TOP).gds $(PNR_DIR)/12_final.odb | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(PNR_DIR)/12_final.v $(PNR_DIR)/12_final.odb | $(VIEWS_DIR)
	cp $< $@

# A driving cell written in any other form than a line of its own stops the build instead of reaching the model
$(VIEWS_DIR)/model.sdc: $(FUNC_SDC) | $(VIEWS_DIR)
	grep -v '^set_driving_cell' $< > $@.new
	! grep -n set_driving_cell $@.new
	mv $@.new $@

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(PNR_DIR)/12_final.odb $(VIEWS_DIR)/model.sdc flow/views.tcl \
  $(FLOW_COMMON) | $(VIEWS_DIR)
	VIEW_STEP=$* VIEW_SDC=$(VIEWS_DIR)/model.sdc $(VIEW_SESSION) $(call LAYOUT,flow/views.tcl) > $(VIEWS_DIR)/$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/$*.log; exit 1)

$(VIEWS_DIR)/$(TOP)_%.sdc: $(PNR_DIR)/12_final.odb $(VIEWS_DIR)/$(TOP)_slow.spef constraints/$(TOP).%.sdc \
  flow/views.tcl $(FLOW_COMMON) | $(VIEWS_DIR)
	VIEW_STEP=$* VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_slow.spef $(VIEW_SESSION) $(call LAYOUT,flow/views.tcl) \
	  > $(VIEWS_DIR)/$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/$*.log; exit 1)

$(VIEWS_DIR)/$(TOP).lef: $(PNR_DIR)/12_final.odb flow/views.tcl $(FLOW_COMMON) | $(VIEWS_DIR)
	VIEW_STEP=abstract $(VIEW_SESSION) $(call LAYOUT,flow/views.tcl) > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/abstract.log; exit 1)

$(VIEWS_DIR)/liberty_check.rpt: $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib scripts/compare_liberty.py
	$(PYTHON) scripts/compare_liberty.py --slow $< --fast $(VIEWS_DIR)/$(TOP)_fast.lib --report $@.new
	mv $@.new $@

views: $(VIEWS)

# The clock figures and the floorplan, spare and scan check on the routed layout. Both run every time, and a
# report is left only by a run that passed.
FINAL_CHECKS_DIR ?= $(BUILD)/final_checks

clock-figures: $(PNR_DIR)/12_final.odb $(PNR_DIR)/12_final.spef flow/clock_figures.tcl $(FLOW_COMMON) $(FUNC_SDC)
	mkdir -p $(FINAL_CHECKS_DIR)
	rm -f $(FINAL_CHECKS_DIR)/clock_figures.rpt
	CLOCK_SPEF=$(PNR_DIR)/12_final.spef CLOCK_REPORT=$(FINAL_CHECKS_DIR)/clock_figures.new FROM_DB=$< \
	  $(call LAYOUT,flow/clock_figures.tcl) > $(FINAL_CHECKS_DIR)/clock_figures.log 2>&1; status=$$?; \
	  cat $(FINAL_CHECKS_DIR)/clock_figures.new; test $$status -eq 0 || exit 1
	mv $(FINAL_CHECKS_DIR)/clock_figures.new $(FINAL_CHECKS_DIR)/clock_figures.rpt

final-floorplan: $(PNR_DIR)/12_final.def
	mkdir -p $(FINAL_CHECKS_DIR)
	$(PYTHON) flow/check_floorplan.py --def $< --settings flow/settings.tcl --netlist $(NETLIST) \
	  --platform $(PLATFORM_DIR) --kit $(KIT_REFS) --chains $(PNR_DIR)/scan_chains.rpt $(FLOORPLAN_CHECK_OPTIONS) \
	  > $(FINAL_CHECKS_DIR)/floorplan.new; status=$$?; cat $(FINAL_CHECKS_DIR)/floorplan.new; test $$status -eq 0
	mv $(FINAL_CHECKS_DIR)/floorplan.new $(FINAL_CHECKS_DIR)/floorplan.rpt

# Worst path of each path group, setup at the slow corner and hold at the fast one, and each clock's insertion,
# one corner a session
TIMING_SUMMARY_DIR ?= $(BUILD)/timing_summary

timing-summary: $(PNR_DIR)/12_final.odb $(PNR_DIR)/12_final.spef flow/timing_summary.tcl $(FLOW_COMMON) $(FUNC_SDC)
	mkdir -p $(TIMING_SUMMARY_DIR)
	for corner in slow fast; do \
	  SUMMARY_CORNER=$$corner SUMMARY_SPEF=$(PNR_DIR)/12_final.spef SUMMARY_REPORT=$(TIMING_SUMMARY_DIR)/$$corner.rpt \
	    FROM_DB=$< $(call LAYOUT,flow/timing_summary.tcl) > $(TIMING_SUMMARY_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(TIMING_SUMMARY_DIR)/$$corner.log; exit 1; }; \
	  cat $(TIMING_SUMMARY_DIR)/$$corner.rpt; \
	done

# Depth, arrival, and recovery and removal slack of the planned reset tree, in both modes at both corners
reset-figures: $(PNR_DIR)/12_final.odb $(PNR_DIR)/12_final.spef flow/reset_figures.tcl flow/report.tcl $(FLOW_COMMON) \
  $(FUNC_SDC) $(SHIFT_SDC)
	mkdir -p $(FINAL_CHECKS_DIR)
	rm -f $(FINAL_CHECKS_DIR)/reset_tree.rpt
	RESET_SPEF=$(PNR_DIR)/12_final.spef RESET_REPORT=$(FINAL_CHECKS_DIR)/reset_tree.new FROM_DB=$< \
	  $(call LAYOUT,flow/reset_figures.tcl) > $(FINAL_CHECKS_DIR)/reset_tree.log 2>&1; status=$$?; \
	  cat $(FINAL_CHECKS_DIR)/reset_tree.new; test $$status -eq 0 || exit 1
	mv $(FINAL_CHECKS_DIR)/reset_tree.new $(FINAL_CHECKS_DIR)/reset_tree.rpt

final-checks: clock-figures final-floorplan $(if $(RESET_TREE),reset-figures)
	$(MAKE) scan-sim SCAN_NETLIST=$(PNR_DIR)/12_final.v

# A0'S PINS
# B0 places every pin as A0's final layout has it. The committed list is this target's output, from A0's DEF.
A0_FINAL_DEF ?= build/flow/pnr/12_final.def

pin-list: scripts/pin_list.py
	$(PYTHON) scripts/pin_list.py --def $(A0_FINAL_DEF) --out flow/pins_a0.tcl

# The abstract's pins and size against A0's pin list and die
A0_DIE := 2393.28 BY 1614.06

abstract-check: $(VIEWS_DIR)/$(TOP).lef flow/pins_a0.tcl scripts/compare_lef.py
	$(PYTHON) scripts/compare_lef.py --pins flow/pins_a0.tcl --size "$(A0_DIE)" --candidate $<

# FEED POINTS
# Sign-off's IR drop is fed at the crossings of the chip's TopMetal2 straps with the block's TopMetal1 straps.
# The committed file is this target's output.
signoff/$(TOP).sources.toml: $(PNR_DIR)/12_final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $< --out $@

# CHECKS
check: $(PNR_DIR)/8_stitch.def $(PNR_DIR)/timing_func.rpt $(PNR_DIR)/timing_shift.rpt
	$(PYTHON) flow/check_floorplan.py --def $(PNR_DIR)/8_stitch.def --settings flow/settings.tcl \
	  --netlist $(NETLIST) --platform $(PLATFORM_DIR) --kit $(KIT_REFS) --chains $(PNR_DIR)/scan_chains.rpt \
	  $(FLOORPLAN_CHECK_OPTIONS)

# The last netlist of the flow, stitched and repaired, against the RTL.
equiv: DEFINES := $(SYNTH_DEFINES)
equiv: $(PNR_DIR)/8_stitch.v $(NETLIST) tools/equiv.sh
	$(call EQUIVALENCE,$(BUILD)/equiv,$(PNR_DIR)/8_stitch.v,$(SYNTH_DIR)/stages,$(SYNTH_DIR)/rtl.f,stitched) \
	  > $(BUILD)/equiv.log 2>&1 || (tail -5 $(BUILD)/equiv.log; exit 1)
	tail -1 $(BUILD)/equiv.log

# The routed netlist, with its tree, repair and port buffers, against the RTL.
equiv-final: DEFINES := $(SYNTH_DEFINES)
equiv-final: $(PNR_DIR)/12_final.v $(NETLIST) tools/equiv.sh
	$(call EQUIVALENCE,$(BUILD)/equiv_final,$(PNR_DIR)/12_final.v,$(SYNTH_DIR)/stages,$(SYNTH_DIR)/rtl.f,stitched) \
	  > $(BUILD)/equiv_final.log 2>&1 || (tail -5 $(BUILD)/equiv_final.log; exit 1)
	tail -1 $(BUILD)/equiv_final.log

# Scan shift through every chain of the stitched netlist, and a four-state run of the RTL with unknown SRAM contents
CHECKS_DIR ?= build/checks
KIT_CELL_MODELS := $(addprefix $(KIT_REFS)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
KIT_SRAM_MODELS := $(addprefix $(KIT_REFS)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)

.PHONY: scan-sim xcheck

# Any later netlist with the same chains can be given on the command line
SCAN_NETLIST ?= $(PNR_DIR)/8_stitch.v
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.rpt

scan-sim: $(SCAN_NETLIST) scripts/scan_sim.py
	$(PYTHON) scripts/scan_sim.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(CHECKS_DIR)/scan --models $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS)
	$(call SIMULATE,$(CHECKS_DIR)/scan,$(CHECKS_DIR)/scan/files.f,pxe_scan_tb) > $(CHECKS_DIR)/scan/sim.log 2>&1; \
	  $(PYTHON) scripts/scan_sim.py check --chains $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan --status $$?

xcheck: $(RTL) scripts/xcheck.py
	$(PYTHON) scripts/xcheck.py prepare --top rtl/$(TOP).sv --rtl $(RTL) --models $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) \
	  --out $(CHECKS_DIR)/xcheck $(if $(SYNTH_DEFINES),--defines $(SYNTH_DEFINES))
	$(call SIMULATE,$(CHECKS_DIR)/xcheck,$(CHECKS_DIR)/xcheck/files.f,pxe_xcheck_tb) > $(CHECKS_DIR)/xcheck/sim.log 2>&1; \
	  $(PYTHON) scripts/xcheck.py check --log $(CHECKS_DIR)/xcheck/sim.log --status $$?

# RESET CROSSINGS
# Every register that samples a register cleared out of step with its clock by another domain's reset, in the
# synthesized netlist under the functional mode's case analysis. RESET_CHECK_NETLIST can name another netlist.
RESET_CHECK_NETLIST ?= $(NETLIST)
RESET_CHECK_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach master,$(SRAM_MASTERS),$(KIT_REFS)/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)

.PHONY: reset-check

reset-check: $(RESET_CHECK_NETLIST) scripts/reset_check.py
	$(PYTHON) scripts/reset_check.py --netlist $(RESET_CHECK_NETLIST) --top $(TOP) --liberty $(RESET_CHECK_LIBS) \
	  --domain clk_core:rst_core_n clk_net:rst_net_n clk_reg:rst_reg_n --hold test_mode=0 scan_en=0

# SIMULATION
# One run of the top-level bench in four states, for example make sim TEST=workload, or REVISION=A1 for the
# respin and REVISION=B0 for the full-layer revision. The run's plusargs go into the file list.
TEST ?= workload
SIM_DIR ?= build/sim
BENCH_FILES := tb/pxe_tb_pkg.sv tb/pxe_axi_slave.sv tb/pxe_stream_rx.sv tb/pxe_tb.sv
BENCH_CELL_MODELS := tb/sg13g2_slgcp_1.sv tb/sg13g2_or2_1.sv

.PHONY: sim

# B0 and C0 take their file lists and macros from their design files, since they have files of their own for
# some units.
SIM_DESIGN = $(call revision_design,$(REVISION))
SIM_RTL = $(if $(SIM_DESIGN),$(call design_list,$(SIM_DESIGN),files),$(RTL))
SIM_DEFINES = $(if $(SIM_DESIGN),$(call design_list,$(SIM_DESIGN),defines),$(if $(filter A1,$(REVISION)),PXE_REV_A1))
bench_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))
SIM_BENCH = $(if $(SIM_DESIGN),$(call bench_list,$(SIM_DESIGN)),$(BENCH_FILES))

# BENCH_MONITOR=1 adds the bank monitor of C0's and D0's extra bench in sign-off, for example
# make sim REVISION=D0 BENCH_MONITOR=1 TEST=large_rate.
ifdef BENCH_MONITOR
SIM_BENCH = $(filter-out tb/pxe_tb.sv,$(call bench_list,$(SIM_DESIGN))) tb/pxe_bank_activity.sv tb/pxe_tb.sv
SIM_MONITOR_DEFINES := PXE_BANK_MONITOR
endif

sim: $(RTL) $(SIM_BENCH) $(BENCH_CELL_MODELS)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(abspath $(KIT_SRAM_MODELS) $(BENCH_CELL_MODELS) $(SIM_RTL) $(SIM_BENCH)) +test=$(TEST) \
	  $(addprefix +define+,$(SIM_DEFINES) $(SIM_MONITOR_DEFINES)) > $(SIM_DIR)/$(TEST).f
	$(call SIMULATE,.,$(SIM_DIR)/$(TEST).f,pxe_tb) > $(SIM_DIR)/$(TEST).log 2>&1; status=$$?; \
	  tail -3 $(SIM_DIR)/$(TEST).log; test $$status -eq 0 && tail -1 $(SIM_DIR)/$(TEST).log | grep -qx 'BENCH PASS'

# Every check of a landing, as CI runs it
ci:
	THREADS=$(THREADS) scripts/ci.sh

# The whole sign-off: layout to GDS, views, the project's own checks on the routed layout, then the sign-off command
# SIGNOFF_ARGS=--release applies the release bars.
SIGNOFF_ARGS ?=

signoff:
	THREADS=$(THREADS) BUILD=$(BUILD) SIGNOFF_ARGS='$(SIGNOFF_ARGS)' scripts/signoff.sh

# A1 METAL-ONLY RESPIN
# A1 starts from A0's final database and GDS and rewires spare cells only. A0_PNR and A0_SYNTH can name another
# copy of A0's layout and synthesis folders. The A1 rules are left out where A1's folder is the layout folder
# itself, as in the nested make of views-a1.
A0_PNR ?= $(PNR_DIR)
A0_SYNTH ?= $(SYNTH_DIR)
A1_BUILD ?= build/a1
A1_PNR := $(A1_BUILD)/pnr
A1_SYNTH := $(A1_BUILD)/synth
A1_DEFINES := PXE_REV_A1
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
A1_CHANGES := 'starved_rule=u_governor.u_text_low_term/B' 'budget_starved=u_reg_port.rdata_hold[3]/D'

.PHONY: eco final-a1 synth-a1 equiv-final-a1 eco-count xor views-a1 signoff-a1 netlist-check

ifneq ($(abspath $(A1_PNR)),$(abspath $(PNR_DIR)))

$(A1_PNR) $(A1_SYNTH):
	mkdir -p $@

# ECO
$(A1_PNR)/eco_plan.tcl: $(A0_PNR)/12_final.v flow/eco_plan.py flow/netlist.py | $(A1_PNR)
	$(PYTHON) flow/eco_plan.py --netlist $< --liberty $(SLOW_LIB) --out $@.new > $(A1_PNR)/eco_plan.log 2>&1 \
	  || (tail -20 $(A1_PNR)/eco_plan.log; exit 1)
	cat $(A1_PNR)/eco_plan.log
	mv $@.new $@

$(A1_PNR)/12_final.odb $(A1_PNR)/12_final.def $(A1_PNR)/12_final.v $(A1_PNR)/12_final.spef &: \
  $(A0_PNR)/12_final.odb $(A0_PNR)/12_final.spef $(A1_PNR)/eco_plan.tcl flow/eco.tcl $(FLOW_COMMON) $(ROUTE_COMMON)
	BUILD_DIR=$(A1_PNR) ECO_PLAN=$(A1_PNR)/eco_plan.tcl A0_SPEF=$(A0_PNR)/12_final.spef FROM_DB=$(A0_PNR)/12_final.odb \
	  ECO_ROUTE_OPTIONS='$(ECO_ROUTE_OPTIONS)' $(call LAYOUT,flow/eco.tcl) > $(A1_PNR)/eco.log 2>&1 || (tail -20 $(A1_PNR)/eco.log; exit 1)
	cat $(A1_PNR)/eco.rpt $(A1_PNR)/12_final.rpt

eco: $(A1_PNR)/12_final.def

# GDS
# The A1 DEF is streamed as A0's. The kit's filler is not run again: A0's Activ and GatPoly fill is copied from
# A0's final GDS, so that every base layer stays A0's.
$(A1_PNR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt | $(A1_PNR)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(A1_PNR) \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map

$(A1_PNR)/12_merged.gds: $(A1_PNR)/12_final.def $(A1_PNR)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$< \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(A1_PNR)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(A1_PNR)/gds_merge.log 2>&1 || (tail -20 $(A1_PNR)/gds_merge.log; exit 1)

$(A1_PNR)/$(TOP).gds: $(A1_PNR)/12_merged.gds $(A0_PNR)/12_merged.gds $(A0_PNR)/$(TOP).gds flow/gds_base_fill.py
	$(KLAYOUT) -zz -rd top=$(TOP) -rd input=$< -rd reference=$(A0_PNR)/12_merged.gds -rd filled=$(A0_PNR)/$(TOP).gds \
	  -rd output=$@ -r flow/gds_base_fill.py > $(A1_PNR)/gds_fill.log 2>&1 || (tail -20 $(A1_PNR)/gds_fill.log; exit 1)
	cat $(A1_PNR)/gds_fill.log

$(A1_PNR)/routed.png: $(A1_PNR)/12_final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(A1_PNR)/picture_routed.log 2>&1

final-a1: $(A1_PNR)/$(TOP).gds $(A1_PNR)/routed.png

# SYNTHESIS OF THE A1 RTL
# Sign-off compares the A1 layout with this netlist. The layout itself is not built from it.
$(A1_SYNTH)/$(TOP).v: $(SYNTH_DIR)/rtl.f $(RTL) $(FUNC_SDC) tools/synth.tcl | $(A1_SYNTH)
	$(call SYNTHESIZE_DEFINED,$(SYNTH_DIR)/rtl.f,$(FUNC_SDC),$(A1_SYNTH),$(A1_DEFINES)) > $(A1_SYNTH)/synth.log 2>&1 \
	  || (tail -20 $(A1_SYNTH)/synth.log; exit 1)

synth-a1: $(A1_SYNTH)/$(TOP).v

.PHONY: reset-check-a1

reset-check-a1: $(A1_SYNTH)/$(TOP).v
	$(MAKE) reset-check RESET_CHECK_NETLIST=$< THREADS=$(THREADS)

# CHECKS OF THE RESPIN
# Spare gates of each change, and no cell added, removed, moved or resized
eco-count: $(A0_PNR)/12_final.def $(A1_PNR)/12_final.def scripts/eco_count.py
	$(PYTHON) scripts/eco_count.py --before $(A0_PNR)/12_final.def --after $(A1_PNR)/12_final.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --change ,$(A1_CHANGES)) \
	  > $(A1_BUILD)/eco_count.new; status=$$?; cat $(A1_BUILD)/eco_count.new; test $$status -eq 0
	mv $(A1_BUILD)/eco_count.new $(A1_BUILD)/eco_count.rpt

# Every base layer of the two GDS files by XOR, and the metal and via layers that the respin changed
xor: $(A0_PNR)/$(TOP).gds $(A1_PNR)/$(TOP).gds scripts/base_xor.py
	$(KLAYOUT_PYTHON) scripts/base_xor.py --before $(A0_PNR)/$(TOP).gds --after $(A1_PNR)/$(TOP).gds --top $(TOP) \
	  --layers $(KIT_LAYERS) --report $(A1_BUILD)/base_xor.new
	mv $(A1_BUILD)/base_xor.new $(A1_BUILD)/base_xor.rpt

# A1's routed netlist against the RTL read with the A1 define. A0's synthesis stages serve as hints.
equiv-final-a1: DEFINES := $(A1_DEFINES)
equiv-final-a1: $(A1_PNR)/12_final.v $(SYNTH_DIR)/rtl.f tools/equiv.sh
	$(call EQUIVALENCE,$(A1_BUILD)/equiv_final,$(A1_PNR)/12_final.v,$(A0_SYNTH)/stages,$(SYNTH_DIR)/rtl.f,stitched) \
	  > $(A1_BUILD)/equiv_final.log 2>&1 || (tail -5 $(A1_BUILD)/equiv_final.log; exit 1)
	tail -1 $(A1_BUILD)/equiv_final.log

# The hand-off views of A1 are made by the rules of A0's, on A1's folder. Its final files are given as old, so
# that the nested make never rebuilds them through A0's stages. Because old files no longer date the views, the
# views are made anew on every call.
views-a1: $(A1_PNR)/$(TOP).gds $(A1_PNR)/12_final.odb $(A1_PNR)/12_final.v
	rm -rf $(A1_BUILD)/views
	$(MAKE) views BUILD=$(A1_BUILD) THREADS=$(THREADS) \
	  $(foreach file,12_final.odb 12_final.def 12_final.v 12_final.spef $(TOP).gds,-o $(A1_PNR)/$(file))

endif

# Every revision's synthesized netlist from the sources at hand, against the SHA-256 sums of run r36, the netlists
# of the layouts of the register-port, encode-stride and D0 merge mends
netlist-check: $(NETLIST) $(A1_SYNTH)/$(TOP).v runs/r36_netlists.sha256
	$(MAKE) synth-b0 THREADS=$(THREADS)
	$(MAKE) synth-c0 THREADS=$(THREADS)
	$(MAKE) synth-d0 THREADS=$(THREADS)
	sha256sum -c runs/r36_netlists.sha256

# A0 to its final database and GDS, the ECO, A1's views and checks, then the sign-off command on A1
signoff-a1:
	THREADS=$(THREADS) BUILD=$(BUILD) A1_BUILD=$(A1_BUILD) SIGNOFF_ARGS='$(SIGNOFF_ARGS)' scripts/signoff_a1.sh

# B0 FULL-LAYER REVISION
# Each target runs A0's rule of the same name with REVISION=B0, in B0's own folder.
B0_BUILD ?= build/b0
B0_TARGETS := synth-b0 final-b0 views-b0 equiv-final-b0 final-checks-b0 xcheck-b0 abstract-check-b0 timing-summary-b0 \
  reset-check-b0

.PHONY: $(B0_TARGETS) signoff-b0

$(B0_TARGETS):
	$(MAKE) $(@:-b0=) REVISION=B0 BUILD=$(B0_BUILD) THREADS=$(THREADS)

# B0 to its final database and GDS, its views and own checks, then the sign-off command on B0
signoff-b0:
	THREADS=$(THREADS) REVISION_BUILD=$(B0_BUILD) SIGNOFF_ARGS='$(SIGNOFF_ARGS)' scripts/signoff_revision.sh b0

# C0 POWER REVISION
# Each target runs A0's rule of the same name with REVISION=C0, in C0's own folder.
C0_BUILD ?= build/c0
C0_TARGETS := synth-c0 final-c0 views-c0 equiv-final-c0 final-checks-c0 xcheck-c0 abstract-check-c0 timing-summary-c0 \
  place-c0 groute-c0 reset-check-c0

.PHONY: $(C0_TARGETS) signoff-c0

$(C0_TARGETS):
	$(MAKE) $(@:-c0=) REVISION=C0 BUILD=$(C0_BUILD) THREADS=$(THREADS)

# C0 to its final database and GDS, its views and own checks, then the sign-off command on C0
signoff-c0:
	THREADS=$(THREADS) REVISION_BUILD=$(C0_BUILD) SIGNOFF_ARGS='$(SIGNOFF_ARGS)' scripts/signoff_revision.sh c0

$(SYNTH_DIR) $(PNR_DIR):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

# D0 DERIVATIVE FOR 2560x1600
# Each target runs A0's rule of the same name with REVISION=D0, in D0's own folder.
D0_BUILD ?= build/d0
D0_TARGETS := synth-d0 final-d0 views-d0 equiv-final-d0 final-checks-d0 xcheck-d0 timing-summary-d0 \
  floorplan-d0 place-d0 cts-d0 groute-d0 reset-check-d0

.PHONY: $(D0_TARGETS) signoff-d0

$(D0_TARGETS):
	$(MAKE) $(@:-d0=) REVISION=D0 BUILD=$(D0_BUILD) THREADS=$(THREADS)

# D0 to its final database and GDS, its views and own checks, then the sign-off command on D0
signoff-d0:
	THREADS=$(THREADS) REVISION_BUILD=$(D0_BUILD) SIGNOFF_ARGS='$(SIGNOFF_ARGS)' scripts/signoff_revision.sh d0

# D0's banks are 1024x64 macros, which the GDS merge, the scan shift and the four-state run take with the others.
ifeq ($(REVISION),D0)
SRAM_MASTERS := RM_IHPSG13_1P_1024x64_c2_bm_bist $(SRAM_MASTERS)
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(call kit_view,lef,$(master)))
SRAM_GDS := $(foreach master,$(SRAM_MASTERS),$(call kit_view,gds,$(master)))
KIT_SRAM_MODELS += $(KIT_REFS)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
endif

.PHONY: abstract-check-d0 d0-sources

# D0's outline is its own, so its abstract is held to A0's pin list by edge and order instead of by position.
abstract-check-d0: $(D0_BUILD)/views/$(TOP).lef flow/pins_a0.tcl scripts/compare_pin_order.py
	$(PYTHON) scripts/compare_pin_order.py --pins flow/pins_a0.tcl --size "$(A0_DIE)" --candidate $<

# Sign-off's feed points for D0's outline, from D0's routed DEF. The committed file is this target's output.
signoff/$(TOP)_d0.sources.toml: $(D0_BUILD)/pnr/12_final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $< --out $@

d0-sources: signoff/$(TOP)_d0.sources.toml

# POWER BREAKDOWN
# Sign-off's per-instance power of a revision by kind and unit, its SRAM duties and its flip-flops behind clock
# gates. The netlist must be the one that the sign-off run read, so C0's is the default beside C0's folder.
SIGNOFF_OUT ?= build/signoff/$(TOP)_c0
POWER_NETLIST ?= $(C0_BUILD)/synth/$(TOP).v

.PHONY: power-breakdown

power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --instances $(SIGNOFF_OUT)/power/instances.tsv \
	  --activity $(SIGNOFF_OUT)/activity/activity.tcl --netlist $(POWER_NETLIST) --report $(SIGNOFF_OUT)/report.json

# C0 RUNS WITH THE BANK MONITOR
# One run of C0's bench with the bank monitor, as in C0's extra bench in sign-off, for example
# make sim-c0-extra TEST=idle_change. The power run of a static screen is make sim REVISION=C0 TEST=static, which
# sign-off's static configurations run.
.PHONY: sim-c0-extra

sim-c0-extra: TEST = idle_change
sim-c0-extra:
	$(MAKE) sim REVISION=C0 BENCH_MONITOR=1 TEST=$(TEST) SIM_DIR=$(SIM_DIR) THREADS=$(THREADS)

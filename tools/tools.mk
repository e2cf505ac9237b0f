KIT_REFS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
THREADS ?= 4

# SYNTHESIS
# $(call SYNTHESIZE,rtl_list,sdc,out_dir)
SYNTHESIZE = KIT_REFS=$(KIT_REFS) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP=$(TOP) KEEP_CELL=$(KEEP_CELL) \
	RTL_LIST=$(1) SDC=$(2) SYNTH_OUT=$(3) gatesyn tools/synth.tcl

# $(call SYNTHESIZE_DEFINED,rtl_list,sdc,out_dir,macros) is SYNTHESIZE with the RTL read under the macros. The
# options of read_rtl calls add up, so a call ahead of the script sets them without a change to it.
SYNTHESIZE_DEFINED = KIT_REFS=$(KIT_REFS) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP=$(TOP) \
	KEEP_CELL=$(KEEP_CELL) RTL_LIST=$(1) SDC=$(2) SYNTH_OUT=$(3) \
	gatesyn -e "$(foreach macro,$(4),read_rtl -define $(macro);) source tools/synth.tcl"

# LAYOUT
# $(call LAYOUT,script) runs one OpenROAD-command stage. The hooks set the layout tool's own options, which the
# stages take from variables.
LAYOUT = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads $(THREADS) -exit $(1)

# laypnr's detailed router may cure an antenna with a new repeater, and a metal-only change adds no cell. With
# -bridge_antennas it cures antennas with metal bridges alone.
ECO_ROUTE_OPTIONS := -bridge_antennas

# EQUIVALENCE
# $(call EQUIVALENCE,work_dir,netlist,synthesis_stages,rtl_list[,stitched]), with the RTL read under the macros
# of DEFINES
EQUIVALENCE = KIT_REFS=$(KIT_REFS) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TOP=$(TOP) DEFINES='$(DEFINES)' \
	tools/equiv.sh $(1) $(2) $(3) $(4) $(5)

# SIMULATION
# $(call SIMULATE,work_dir,file_list,top) runs one four-state simulation inside work_dir, with the kit's
# models in their functional form and without timing
SIM_TIMEOUT ?= 900
SIMULATE = (cd $(1) && timeout $(SIM_TIMEOUT) poppy sim -f $(abspath $(2)) --top $(3) --timescale 1ns/1ps \
	-nospecify -DFUNCTIONAL --threads $(THREADS) --seed 1)

# PICTURES
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

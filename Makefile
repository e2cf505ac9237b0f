TOP := pxe_encoder
KEEP_CELL := u_governor/u_text_low_term

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_RC := $(PLATFORM_DIR)/setRC.tcl
PYTHON ?= python3

RTL ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/$(TOP).func.sdc
SHIFT_SDC := constraints/$(TOP).shift.sdc

BUILD ?= build/flow
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
NETLIST := $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk

export KIT_REFS PLATFORM_DIR THREADS PLATFORM_RC
export BUILD_DIR := $(PNR_DIR)
export NETLIST
export FUNC_SDC SHIFT_SDC

FLOW_COMMON := flow/settings.tcl flow/load.tcl

.PHONY: FORCE synth floorplan macros pins scan power spares place stitch cts groute droute final timing picture check equiv ci clean

# SYNTHESIS
# The source list is rewritten only when it changes, so that an added or removed file also rebuilds.
$(SYNTH_DIR)/rtl.f: FORCE | $(SYNTH_DIR)
	@printf '%s\n' $(abspath $(RTL)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(NETLIST): $(SYNTH_DIR)/rtl.f $(RTL) $(FUNC_SDC) tools/synth.tcl
	$(call SYNTHESIZE,$(SYNTH_DIR)/rtl.f,$(FUNC_SDC),$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 \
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
$(eval $(call stage,3_pins,$(PNR_DIR)/2_macros.odb,pins))
$(eval $(call stage,4_scan,$(PNR_DIR)/3_pins.odb,scan_swap))
$(eval $(call stage,5_power,$(PNR_DIR)/4_scan.odb,power))
$(eval $(call stage,6_spares,$(PNR_DIR)/5_power.odb,spares))
$(eval $(call stage,7_place,$(PNR_DIR)/6_spares.odb,place,$(FUNC_SDC)))
$(eval $(call stage,8_stitch,$(PNR_DIR)/7_place.odb,stitch))
$(eval $(call stage,9_cts,$(PNR_DIR)/8_stitch.odb,cts,$(FUNC_SDC) flow/report.tcl))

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
stitch: $(PNR_DIR)/8_stitch.odb
cts: $(PNR_DIR)/9_cts.odb
timing: $(PNR_DIR)/timing_func.rpt $(PNR_DIR)/timing_shift.rpt

# PICTURE
$(PNR_DIR)/placed.png: $(PNR_DIR)/8_stitch.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1

picture: $(PNR_DIR)/placed.png

# CHECKS
check: $(PNR_DIR)/8_stitch.def $(PNR_DIR)/timing_func.rpt $(PNR_DIR)/timing_shift.rpt
	$(PYTHON) flow/check_floorplan.py --def $(PNR_DIR)/8_stitch.def --settings flow/settings.tcl \
	  --netlist $(NETLIST) --platform $(PLATFORM_DIR) --kit $(KIT_REFS) --chains $(PNR_DIR)/scan_chains.rpt

# The last netlist of the flow, stitched and repaired, against the RTL.
equiv: $(PNR_DIR)/8_stitch.v $(NETLIST) tools/equiv.sh
	$(call EQUIVALENCE,$(BUILD)/equiv,$(PNR_DIR)/8_stitch.v,$(SYNTH_DIR)/stages,$(SYNTH_DIR)/rtl.f,stitched) \
	  > $(BUILD)/equiv.log 2>&1 || (tail -5 $(BUILD)/equiv.log; exit 1)
	tail -1 $(BUILD)/equiv.log

# Scan shift through every chain of the stitched netlist, and a four-state run of the RTL with unknown SRAM contents
CHECKS_DIR := build/checks
KIT_CELL_MODELS := $(addprefix $(KIT_REFS)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
KIT_SRAM_MODELS := $(addprefix $(KIT_REFS)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v)

.PHONY: scan-sim xcheck

scan-sim: $(PNR_DIR)/8_stitch.v scripts/scan_sim.py
	$(PYTHON) scripts/scan_sim.py prepare --netlist $(PNR_DIR)/8_stitch.v --chains $(PNR_DIR)/scan_chains.rpt \
	  --out $(CHECKS_DIR)/scan --models $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS)
	$(call SIMULATE,$(CHECKS_DIR)/scan,$(CHECKS_DIR)/scan/files.f,pxe_scan_tb) > $(CHECKS_DIR)/scan/sim.log 2>&1; \
	  $(PYTHON) scripts/scan_sim.py check --chains $(PNR_DIR)/scan_chains.rpt --out $(CHECKS_DIR)/scan --status $$?

xcheck: $(RTL) scripts/xcheck.py
	$(PYTHON) scripts/xcheck.py prepare --top rtl/$(TOP).sv --rtl $(RTL) --models $(KIT_CELL_MODELS) $(KIT_SRAM_MODELS) \
	  --out $(CHECKS_DIR)/xcheck
	$(call SIMULATE,$(CHECKS_DIR)/xcheck,$(CHECKS_DIR)/xcheck/files.f,pxe_xcheck_tb) > $(CHECKS_DIR)/xcheck/sim.log 2>&1; \
	  $(PYTHON) scripts/xcheck.py check --log $(CHECKS_DIR)/xcheck/sim.log --status $$?

# Every check of a landing, as CI runs it
ci:
	THREADS=$(THREADS) scripts/ci.sh

$(SYNTH_DIR) $(PNR_DIR):
	mkdir -p $@

clean:
	rm -rf $(BUILD)

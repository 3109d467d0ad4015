-include $(DEV_CONFIG)
include flow/config.mk

export FLOW_HOME DESIGN BUILD DESIGN_FILES THREADS VT_LIST STD_LIBS_SS MACRO_LIBS DFF_LIB DONT_USE CLOCK_PERIOD
export TIE_HI TIE_LO BUFFER_CELL TAP_CELL TECH_LEF STD_LEFS MACRO_LEFS PLATFORM_DIR SITE
export CORE_UTILIZATION CORE_KEEP CORE_KEEP_RANGE ASPECT_RATIO CORE_MARGIN MACRO_HALO CHANNEL_WIDTH REGFILE_CHANNEL_WIDTH
export RING_MACROS CODE_MACROS POWER_MACROS STATE_MACROS
export PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export SCAN_ENABLE_BUFFER SCAN_ENABLE_ROOT SCAN_ENABLE_GROUP TEST_MODE_CLUSTER TEST_MODE_STEP
export TREE_CLOCKS TREE_ROOT_BUFFER TREE_BUFFER TREE_LEAF_BUFFER TREE_GATE TREE_SRAM_GATE TREE_LEAF_SIZE TREE_GATE_SIZE TREE_BRANCHING TREE_LEAF_FANOUT TREE_LEAF_SPAN TREE_DISPLACEMENT TREE_DELAY_BUFFER TREE_BALANCE_STEP
export CTS_BUFFERS CTS_SRAM_LEAD CTS_SRAM_BUFFER_DELAY CTS_SRAM_GATE_DELAY SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN
export VT_SWAP_MARGIN VT_SWAP_FROM GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER DROUTE_END_ITER DROUTE_THREADS ECO_HOLD_MARGIN ECO_ROUTE_ATTEMPTS
export STD_LIBS = $(STD_LIBS_SS)
# Each stage's stamp holds the settings that its own script reads; upstream settings reach it
# through the content of the database it loads.
BASE_ENV      = DESIGN THREADS VT_LIST FLOW_VT_LIST DONT_USE CLOCK_PERIOD
SYNTH_ENV     = $(BASE_ENV) DESIGN_FILES
FLOORPLAN_ENV = $(BASE_ENV) CORE_UTILIZATION CORE_KEEP CORE_KEEP_RANGE ASPECT_RATIO CORE_MARGIN SITE MACRO_HALO CHANNEL_WIDTH \
  REGFILE_CHANNEL_WIDTH RING_MACROS CODE_MACROS POWER_MACROS STATE_MACROS
PLACE_ENV     = $(BASE_ENV) PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
TREE_ENV      = $(PLACE_ENV) TREE_CLOCKS TREE_ROOT_BUFFER TREE_BUFFER TREE_LEAF_BUFFER TREE_GATE TREE_SRAM_GATE TREE_LEAF_SIZE TREE_GATE_SIZE TREE_BRANCHING TREE_LEAF_FANOUT TREE_LEAF_SPAN
CTS_ENV       = $(PLACE_ENV) TREE_CLOCKS TREE_DISPLACEMENT TREE_DELAY_BUFFER TREE_BALANCE_STEP CTS_BUFFERS CTS_SRAM_LEAD CTS_SRAM_BUFFER_DELAY CTS_SRAM_GATE_DELAY SETUP_MARGIN HOLD_MARGIN
SHIFT_ENV     = $(PLACE_ENV) HOLD_MARGIN SCAN_ENABLE_BUFFER SCAN_ENABLE_ROOT SCAN_ENABLE_GROUP TEST_MODE_CLUSTER TEST_MODE_STEP
GRT_ENV       = $(PLACE_ENV) SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER
DRT_ENV       = $(PLACE_ENV) DROUTE_END_ITER DROUTE_THREADS
ECO_ENV       = $(PLACE_ENV) SETUP_MARGIN ECO_HOLD_MARGIN SLEW_MARGIN GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER DROUTE_END_ITER DROUTE_THREADS ECO_ROUTE_ATTEMPTS
export SDC_FILE = constraints/func.sdc
export SHIFT_SDC_FILE = constraints/shift.sdc

STAGE    = flow/stage.sh
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
ODBPY    = openroad -python -no_splash -exit
LOGS     = $(BUILD)/logs
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SETTINGS = flow/common.tcl

.PHONY: signoff-run signoff-own
.PHONY: all synth synth-odb floorplan place cts route eco final gds handoff routed-picture congestion picture layout-picture early check-floorplan check-floorplan-reject test signoff clean-flow FORCE
all: place

# SYNTHESIS
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: FORCE
	@mkdir -p $(BUILD)/reports
	@STAGE_ENV="$(SYNTH_ENV)" $(STAGE) $@ $(LOGS)/1_synth.log $(DESIGN_FILES) flow/synth.tcl -- \
	  env STD_LIBS="$(SYNTH_LIBS_SS)" yosys -c flow/synth.tcl

# FLOORPLAN
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v FORCE
	@STAGE_ENV="$(FLOORPLAN_ENV)" $(STAGE) $@ $(LOGS)/2_floorplan.log $< flow/floorplan.tcl $(SETTINGS) $(SDC_FILE) -- \
	  $(OPENROAD) flow/floorplan.tcl

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb FORCE
	@STAGE_ENV="$(FLOORPLAN_ENV)" $(STAGE) $@ $(LOGS)/3_scan.log $< flow/scan_swap.py -- \
	  $(ODBPY) flow/scan_swap.py $< $@

$(BUILD)/4_macros.odb: $(BUILD)/3_scan.odb FORCE
	@STAGE_ENV="$(FLOORPLAN_ENV)" $(STAGE) $@ $(LOGS)/4_macros.log $< flow/macros.py -- \
	  $(ODBPY) flow/macros.py $< $@

$(BUILD)/5_pins.odb: $(BUILD)/4_macros.odb FORCE
	@STAGE_ENV="$(FLOORPLAN_ENV)" $(STAGE) $@ $(LOGS)/5_pins.log $< flow/pins.py -- \
	  $(ODBPY) flow/pins.py $< $@

$(BUILD)/6_pdn.odb: $(BUILD)/5_pins.odb FORCE
	@STAGE_ENV="$(FLOORPLAN_ENV)" $(STAGE) $@ $(LOGS)/6_pdn.log $< flow/pdn.tcl $(SETTINGS) -- \
	  $(OPENROAD) flow/pdn.tcl

floorplan: $(BUILD)/6_pdn.odb

# PLACEMENT
$(BUILD)/7_global_place.odb: $(BUILD)/6_pdn.odb FORCE
	@STAGE_ENV="$(PLACE_ENV)" $(STAGE) $@ $(LOGS)/7_global_place.log $< flow/global_place.tcl $(SETTINGS) $(SDC_FILE) -- \
	  $(OPENROAD) flow/global_place.tcl

$(BUILD)/8_repair.odb: $(BUILD)/7_global_place.odb FORCE
	@STAGE_ENV="$(PLACE_ENV)" $(STAGE) $@ $(LOGS)/8_repair.log $< flow/repair.tcl $(SETTINGS) $(SDC_FILE) -- \
	  $(OPENROAD) flow/repair.tcl

$(BUILD)/9_detail_place.odb: $(BUILD)/8_repair.odb FORCE
	@STAGE_ENV="$(PLACE_ENV)" $(STAGE) $@ $(LOGS)/9_detail_place.log $< flow/detail_place.tcl $(SETTINGS) $(SDC_FILE) -- \
	  $(OPENROAD) flow/detail_place.tcl

place: $(BUILD)/9_detail_place.odb

# CLOCK TREE
$(BUILD)/10_tree.odb: $(BUILD)/9_detail_place.odb FORCE
	@STAGE_ENV="$(TREE_ENV)" $(STAGE) $@ $(LOGS)/10_tree.log $< flow/clock_tree.py -- \
	  $(ODBPY) flow/clock_tree.py $< $@ $(BUILD)/reports/10_tree.txt

$(BUILD)/10_cts.odb: $(BUILD)/10_tree.odb FORCE
	@STAGE_ENV="$(CTS_ENV)" $(STAGE) $@ $(LOGS)/10_cts.log $< flow/cts.tcl $(SETTINGS) $(SDC_FILE) -- \
	  $(OPENROAD) flow/cts.tcl

# SCAN CHAINS
# The chains are stitched on the built tree, so that each chain walks one leaf net's registers
# before it moves to the next leaf, and most links join registers of one clock arrival.
SCAN_REPORT = $(BUILD)/reports/scan_chains.txt
$(BUILD)/11_scan_stitch.odb: $(BUILD)/10_cts.odb FORCE
	@STAGE_ENV="$(PLACE_ENV)" $(STAGE) $@ $(LOGS)/11_scan_stitch.log $< flow/scan_stitch.py -- \
	  $(ODBPY) flow/scan_stitch.py $< $@ $(SCAN_REPORT)

$(BUILD)/12_cts_repair.odb: $(BUILD)/11_scan_stitch.odb FORCE
	@STAGE_ENV="$(CTS_ENV)" $(STAGE) $@ $(LOGS)/12_cts_repair.log $< flow/cts_repair.tcl $(SETTINGS) $(SDC_FILE) -- \
	  env CORNERS="slow fast" $(OPENROAD) flow/cts_repair.tcl

$(BUILD)/13_shift_repair.odb: $(BUILD)/12_cts_repair.odb FORCE
	@STAGE_ENV="$(SHIFT_ENV)" $(STAGE) $@ $(LOGS)/13_shift_repair.log $< flow/shift_repair.tcl $(SETTINGS) $(SHIFT_SDC_FILE) -- \
	  env CORNERS="slow fast" $(OPENROAD) flow/shift_repair.tcl

cts: $(BUILD)/13_shift_repair.odb

# ROUTING
$(BUILD)/14_global_route.odb: $(BUILD)/13_shift_repair.odb FORCE
	@STAGE_ENV="$(GRT_ENV)" $(STAGE) $@ $(LOGS)/14_global_route.log $< flow/global_route.tcl $(SETTINGS) $(SDC_FILE) -- \
	  env CORNERS="slow fast" $(OPENROAD) flow/global_route.tcl

$(BUILD)/15_detail_route.odb: $(BUILD)/14_global_route.odb FORCE
	@STAGE_ENV="$(DRT_ENV)" $(STAGE) $@ $(LOGS)/15_detail_route.log $< flow/detail_route.tcl $(SETTINGS) -- \
	  env FLOW_VT_LIST="$(FLOW_VT_LIST)" openroad -no_init -no_splash -threads $(DROUTE_THREADS) -exit flow/detail_route.tcl

route: $(BUILD)/15_detail_route.odb

# TIMING ECO
# Setup, hold and slew repair on the routed block with extracted parasitics, routing only the nets
# that it changed, each detailed-route attempt in a session of its own. On R11's routed block it
# added 74 buffers and rerouted 144 nets with no violation (runs/e03_eco_r11.rst); on R12's it
# routed clean in its per-session form (runs/e04_eco_r12.rst).
$(BUILD)/16_eco.odb: $(BUILD)/15_detail_route.odb FORCE
	@STAGE_ENV="$(ECO_ENV)" $(STAGE) $@ $(LOGS)/16_eco.log $< flow/eco.tcl flow/eco_route.tcl flow/eco_timing.tcl $(SETTINGS) $(SDC_FILE) -- \
	  env CORNERS="slow fast" FLOW_VT_LIST="$(FLOW_VT_LIST)" openroad -no_init -no_splash -threads $(DROUTE_THREADS) -exit flow/eco.tcl

eco: $(BUILD)/16_eco.odb

# SLEW ECO
# Drivers of the pins that the routed wires put over the slew limit at SS move to SLVT, which
# keeps every wire. It reads the timing ECO's database; 'make final ROUTED_STAGE=16_eco' skips it,
# and VT_SWAP_FROM=15_detail_route runs it without the timing ECO.
$(BUILD)/17_vt_swap.odb: $(BUILD)/$(VT_SWAP_FROM).odb FORCE
	@STAGE_ENV="$(BASE_ENV) VT_SWAP_MARGIN VT_SWAP_FROM" $(STAGE) $@ $(LOGS)/17_vt_swap.log $< flow/vt_swap.tcl $(SETTINGS) $(SDC_FILE) -- \
	  env CORNERS= STD_LIBS="$(STD_LIBS_SS)" $(OPENROAD) flow/vt_swap.tcl

# FINAL STAGE
# Fill, supply connections and the database, DEF and netlist that sign-off and streaming read.
ROUTED_STAGE ?= 17_vt_swap
HANDOFF       = $(BUILD)/handoff
FINAL_ENV     = $(BASE_ENV) ROUTED_STAGE

$(BUILD)/final.odb: $(BUILD)/$(ROUTED_STAGE).odb FORCE
	@STAGE_ENV="$(FINAL_ENV)" ROUTED_STAGE=$(ROUTED_STAGE) $(STAGE) $@ $(LOGS)/16_final.log $< flow/final.tcl $(SETTINGS) -- \
	  $(OPENROAD) flow/final.tcl

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb
	@test -f $@ || { echo "final: $@ was not written"; exit 1; }

final: $(BUILD)/final.odb

# GDS
# The SRAM macros have no layout and stay empty cells, which sign-off takes as black boxes.
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
STD_GDS      = $(foreach vt,$(FLOW_VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(BUILD)/final.gds: $(BUILD)/final.def FORCE
	@STAGE_ENV="$(BASE_ENV)" $(STAGE) $@ $(LOGS)/17_gds.log $< flow/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS) $(STD_GDS) -- \
	  $(PYTHON_EXE) flow/gds.py --def $< --top $(DESIGN) --out $@ --tech $(KLAYOUT_TECH) \
	    --lef $(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS) --gds $(STD_GDS) --black-box $(MACRO_NAMES)

gds: $(BUILD)/final.gds

# HAND-OFF VIEWS
# Every view session loads one corner's libraries only. The slow session extracts the parasitics and
# the other corners copy them, because the kit's extraction rules hold one process model. For each
# mode and corner, a ports session writes the mode's constraints at the ports and the slews that the
# integration driver gives each input, and a model session then writes the late and early models.
VIEW_THREADS     ?= 4
VIEW_OPENROAD     = openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_CORNERS      = slow typical fast
SHIFT_CORNERS     = slow fast
STD_LIBS_slow     = $(STD_LIBS_SS)
STD_LIBS_typical  = $(subst _SS_,_TT_,$(STD_LIBS_SS))
STD_LIBS_fast     = $(subst _SS_,_FF_,$(STD_LIBS_SS))
SLOW_SPEF         = $(HANDOFF)/$(DESIGN)_slow.spef
# The stock abstract blocks every layer, M9 over the supply pins too, so the hand-off writes its own.
ABSTRACT          = $(HANDOFF)/$(DESIGN).lef
VIEW_PAIRS        = $(addprefix func:,$(VIEW_CORNERS)) $(addprefix shift:,$(SHIFT_CORNERS))
pair_mode         = $(word 1,$(subst :, ,$(1)))
pair_corner       = $(word 2,$(subst :, ,$(1)))
# The functional models and the slow constraints keep the names of release 1.0.
view_sdc          = $(HANDOFF)/$(DESIGN)_$(1)$(if $(filter-out slow,$(2)),_$(2)).sdc
view_lib          = $(HANDOFF)/$(DESIGN)_$(if $(filter shift,$(1)),shift_)$(2).lib
view_early        = $(basename $(call view_lib,$(1),$(2)))_early.lib
view_slews        = $(BUILD)/reports/views_$(1)_$(2)_slews.tcl
view_spef         = $(HANDOFF)/$(DESIGN)_$(1).spef
HANDOFF_VIEWS     = $(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(corner))) \
  $(foreach pair,$(VIEW_PAIRS),$(call view_sdc,$(call pair_mode,$(pair)),$(call pair_corner,$(pair))) \
    $(call view_lib,$(call pair_mode,$(pair)),$(call pair_corner,$(pair))) \
    $(call view_early,$(call pair_mode,$(pair)),$(call pair_corner,$(pair))))

$(ABSTRACT): $(BUILD)/final.odb FORCE
	@STAGE_ENV="$(BASE_ENV) MAX_ROUTING_LAYER" $(STAGE) $@ $(LOGS)/18_views_abstract.log $< flow/abstract.py -- \
	  $(ODBPY) flow/abstract.py --odb $< --lef $@ --signal-top $(MAX_ROUTING_LAYER)

$(SLOW_SPEF): $(BUILD)/final.odb FORCE
	@STAGE_ENV="$(BASE_ENV)" $(STAGE) $@ $(LOGS)/18_views_extract.log $< flow/views.tcl $(SETTINGS) -- \
	  env CORNERS= STD_LIBS="$(STD_LIBS_slow)" VIEW_STEP=extract VIEW_CORNER=slow VIEW_SPEF=$@ $(VIEW_OPENROAD) flow/views.tcl

$(filter-out $(SLOW_SPEF),$(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(corner)))): $(SLOW_SPEF)
	cp $< $@

# One mode at one corner: its ports session, then its model session
define VIEW_RULES
$(call view_sdc,$(1),$(2)): $(BUILD)/final.odb $(call view_spef,$(2)) constraints/$(1).sdc FORCE
	@STAGE_ENV="$(BASE_ENV)" $(STAGE) $$@ $(LOGS)/18_views_$(1)_$(2)_ports.log $(BUILD)/final.odb $(call view_spef,$(2)) \
	  flow/views.tcl $(SETTINGS) constraints/$(1).sdc -- \
	  env CORNERS= STD_LIBS="$(STD_LIBS_$(2))" VIEW_STEP=ports VIEW_CORNER=$(2) VIEW_SDC=constraints/$(1).sdc \
	  VIEW_SPEF=$(call view_spef,$(2)) VIEW_PORT_SDC=$$@ VIEW_SLEWS=$(call view_slews,$(1),$(2)) $(VIEW_OPENROAD) flow/views.tcl

$(call view_slews,$(1),$(2)): $(call view_sdc,$(1),$(2))
	@test -f $$@ || { echo "views: $$@ was not written"; exit 1; }

$(call view_lib,$(1),$(2)): $(BUILD)/final.odb $(call view_spef,$(2)) $(call view_slews,$(1),$(2)) constraints/$(1).sdc FORCE
	@STAGE_ENV="$(BASE_ENV)" $(STAGE) $$@ $(LOGS)/18_views_$(1)_$(2).log $(BUILD)/final.odb $(call view_spef,$(2)) \
	  $(call view_slews,$(1),$(2)) flow/views.tcl $(SETTINGS) constraints/$(1).sdc -- \
	  env CORNERS= STD_LIBS="$(STD_LIBS_$(2))" VIEW_STEP=model VIEW_CORNER=$(2) VIEW_SDC=constraints/$(1).sdc \
	  VIEW_SPEF=$(call view_spef,$(2)) VIEW_SLEWS=$(call view_slews,$(1),$(2)) VIEW_LIB=$$@ \
	  VIEW_EARLY_LIB=$(call view_early,$(1),$(2)) $(VIEW_OPENROAD) flow/views.tcl

$(call view_early,$(1),$(2)): $(call view_lib,$(1),$(2))
	@test -f $$@ || { echo "views: $$@ was not written"; exit 1; }
endef
$(foreach pair,$(VIEW_PAIRS),$(eval $(call VIEW_RULES,$(call pair_mode,$(pair)),$(call pair_corner,$(pair)))))

handoff: $(BUILD)/final.gds $(ABSTRACT) $(BUILD)/final.v $(HANDOFF_VIEWS)

# READ-BACK
# The views are read as the chip reads them: the LEF macro and a mode's late and early models at one
# corner in a wrapper with the block's ports, under that mode's constraints at the ports. Each port's
# slacks are set against the routed block's, timed flat at the same corner with the same parasitics.
# A model must never read better than the block by more than HANDOFF_TOLERANCE ps, at setup or hold
# (doc/integration.rst derives the tolerance).
.PHONY: handoff-check handoff-check-reject
HANDOFF_TOLERANCE = 2.0
CHECK_PAIRS       = func:slow func:fast shift:slow shift:fast
corner_name       = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
flat_table        = $(BUILD)/reports/handoff_flat_$(1)_$(2).txt
check_report      = $(BUILD)/reports/handoff_check_$(1)_$(2).txt
# mode, corner, LEF, late model, early model, report
read_model        = env CORNERS= STD_LIBS="$(STD_LIBS_$(2))" MACRO_LIBS= HANDOFF_CORNER=$(call corner_name,$(2)) \
  HANDOFF_SPEF=$(call view_spef,$(2)) FLAT_TABLE=$(call flat_table,$(1),$(2)) CHECK_SDC=constraints/$(1).sdc \
  HANDOFF_LEF=$(3) HANDOFF_LIB=$(4) HANDOFF_EARLY_LIB=$(5) HANDOFF_SDC=$(call view_sdc,$(1),$(2)) HANDOFF_REPORT=$(6) \
  HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) CHECK_SIDE=model $(VIEW_OPENROAD) scripts/handoff_check.tcl

define CHECK_RULES
$(call flat_table,$(1),$(2)): $(BUILD)/final.odb $(call view_spef,$(2)) FORCE
	@STAGE_ENV="$(BASE_ENV)" $(STAGE) $$@ $(LOGS)/19_handoff_flat_$(1)_$(2).log $(BUILD)/final.odb $(call view_spef,$(2)) \
	  scripts/handoff_check.tcl $(SETTINGS) constraints/$(1).sdc -- \
	  env CORNERS= STD_LIBS="$(STD_LIBS_$(2))" HANDOFF_CORNER=$(call corner_name,$(2)) HANDOFF_SPEF=$(call view_spef,$(2)) \
	  CHECK_SDC=constraints/$(1).sdc FLAT_TABLE=$$@ CHECK_SIDE=flat $(VIEW_OPENROAD) scripts/handoff_check.tcl

.PHONY: handoff-check-$(1)-$(2)
handoff-check-$(1)-$(2): handoff $(call flat_table,$(1),$(2))
	@$(call read_model,$(1),$(2),$(ABSTRACT),$(call view_lib,$(1),$(2)),$(call view_early,$(1),$(2)),$(call check_report,$(1),$(2))) \
	  >$(LOGS)/handoff_check_$(1)_$(2).log 2>&1 || \
	  { if [ -f $(call check_report,$(1),$(2)) ]; then cat $(call check_report,$(1),$(2)); else tail -n 30 $(LOGS)/handoff_check_$(1)_$(2).log; fi; exit 1; }
	@cat $(call check_report,$(1),$(2))
endef
$(foreach pair,$(CHECK_PAIRS),$(eval $(call CHECK_RULES,$(call pair_mode,$(pair)),$(call pair_corner,$(pair)))))

handoff-check: $(foreach pair,$(CHECK_PAIRS),handoff-check-$(call pair_mode,$(pair))-$(call pair_corner,$(pair)))

# The read-back must reject a LEF that has lost the pin fab_out_valid, and models whose setup and hold
# arcs at fab_in_valid are 5 ps smaller than written, which read 5 ps better than the block.
SLOW_LIB   = $(call view_lib,func,slow)
SLOW_EARLY = $(call view_early,func,slow)
handoff-check-reject: handoff $(call flat_table,func,slow)
	@mkdir -p $(REJECT)
	@sed '/^  PIN fab_out_valid$$/,/^  END fab_out_valid$$/d' $(ABSTRACT) >$(REJECT)/no_pin.lef
	@grep -q "PIN fab_out_valid$$" $(ABSTRACT) && ! grep -q "PIN fab_out_valid$$" $(REJECT)/no_pin.lef || \
	  { echo "the pin fab_out_valid was not found in $(ABSTRACT)"; exit 1; }
	@if $(call read_model,func,slow,$(REJECT)/no_pin.lef,$(SLOW_LIB),$(SLOW_EARLY),$(REJECT)/handoff_no_pin.txt) \
	  >$(REJECT)/handoff_no_pin.log 2>&1; then echo "hand-off read-back accepted a LEF without fab_out_valid"; exit 1; fi
	@grep -q "^FAIL port fab_out_valid is missing from $(REJECT)/no_pin.lef" $(REJECT)/handoff_no_pin.txt || \
	  { echo "hand-off read-back rejected the LEF for another reason"; tail -n 20 $(REJECT)/handoff_no_pin.log; exit 1; }
	@echo "hand-off read-back rejects a LEF without fab_out_valid as it should"
	@for lib in $(SLOW_LIB) $(SLOW_EARLY); do \
	  awk '/^    pin\("fab_in_valid"\) \{$$/ { inside = 1 } inside && /^    \}$$/ { inside = 0 } \
	    inside && /constraint\(scalar\)/ { check = 1 } \
	    check && match($$0, /values\("[-0-9.]+"\)/) { value = substr($$0, RSTART + 8, RLENGTH - 10); \
	      sub(/values\("[-0-9.]+"\)/, sprintf("values(\"%.5f\")", value - 5)); check = 0; moved++ } \
	    { print } END { if (!moved) exit 1 }' $$lib >$(REJECT)/$$(basename $$lib) || \
	  { echo "no check arc of fab_in_valid was found in $$lib"; exit 1; }; done
	@if $(call read_model,func,slow,$(ABSTRACT),$(REJECT)/$(notdir $(SLOW_LIB)),$(REJECT)/$(notdir $(SLOW_EARLY)),$(REJECT)/handoff_optimistic.txt) \
	  >$(REJECT)/handoff_optimistic.log 2>&1; then echo "hand-off read-back accepted models 5 ps better at fab_in_valid"; exit 1; fi
	@grep -q "^FAIL setup at fab_in_valid reads" $(REJECT)/handoff_optimistic.txt && \
	  grep -q "^FAIL hold at fab_in_valid reads" $(REJECT)/handoff_optimistic.txt && \
	  [ $$(grep -c "^FAIL" $(REJECT)/handoff_optimistic.txt) -eq 2 ] || \
	  { echo "hand-off read-back rejected the models for another reason"; tail -n 20 $(REJECT)/handoff_optimistic.log; exit 1; }
	@echo "hand-off read-back rejects models 5 ps better than the block at fab_in_valid as it should"

congestion: $(BUILD)/9_detail_place.odb
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(LOGS)/congestion.log | grep -E "GRT-|overflow|Total"

# CHECKS
CHECK_ODB ?= $(BUILD)/9_detail_place.odb
FLOORPLAN_CHECK = $(ODBPY) scripts/check_floorplan.py --floorplan $(BUILD)/3_scan.odb --config flow/config.mk

early: $(BUILD)/9_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

# Sign-off's logic checks on a synthesis alone: the netlist goes where the routed database belongs,
# and the next make final overwrites it.
synth-odb: $(BUILD)/1_synth.v
	$(OPENROAD) scripts/synth_odb.tcl

check-floorplan: $(CHECK_ODB)
	$(FLOORPLAN_CHECK) --placed $(CHECK_ODB)

# The check must reject a known bad floorplan, here an adc pin moved down beside ring macro 0.
check-floorplan-reject: $(CHECK_ODB)
	@if $(FLOORPLAN_CHECK) --placed $(CHECK_ODB) --move-pin tests/checks/moved_pin.json >$(BUILD)/reports/moved_pin.txt 2>&1; then \
	  echo "floorplan check accepted tests/checks/moved_pin.json"; exit 1; fi
	@grep -q "FAIL port adc_data\[0\] on M4 faces" $(BUILD)/reports/moved_pin.txt || \
	  { echo "floorplan check rejected tests/checks/moved_pin.json for another reason"; cat $(BUILD)/reports/moved_pin.txt; exit 1; }
	@echo "floorplan check rejects tests/checks/moved_pin.json as it should"

# TESTS
# The parts share no file, so they run side by side, each into its own log. A failed part fails the
# test, and $(TEST_LOGS)/results.txt holds one line for each part, which CI counts.
TEST_PARTS = model function flow
TEST_LOGS  = $(BUILD)/test
# The function checks take the cores that the flow's threads leave of the machine's 15.
TEST_JOBS ?= 7
.PHONY: test test-model test-function test-flow

test:
	@rm -rf $(TEST_LOGS) && mkdir -p $(TEST_LOGS)
	@for part in $(TEST_PARTS); do \
	  { start=$$(date +%s); \
	    if $(MAKE) --no-print-directory test-$$part >$(TEST_LOGS)/$$part.log 2>&1; then result=PASS; else result=FAIL; fi; \
	    sed "s/^/$$part: /" $(TEST_LOGS)/$$part.log; \
	    echo "$$part $$result $$(( $$(date +%s) - start )) s" | tee -a $(TEST_LOGS)/results.txt; } & \
	done; wait
	@test $$(grep -c " PASS " $(TEST_LOGS)/results.txt) -eq $(words $(TEST_PARTS))

test-model:
	cd model && python3 -m pytest -q test_model.py
	$(MAKE) --no-print-directory gate-check gate-check-reject acq-gate-check acq-gate-reject bench-random-start

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(TEST_JOBS)

test-flow:
	$(MAKE) $(BUILD)/7_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/7_global_place.odb -j $(THREADS)
	$(MAKE) check-floorplan check-floorplan-reject CHECK_ODB=$(BUILD)/7_global_place.odb

# The full sign-off rebuilds what changed, runs signoff in both modes and every corner, and then the
# project's own checks, each with its rejection case. A failing part does not stop the others.
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from a full run; --release applies the release bars
SIGNOFF_FLAGS ?=
# The GDS and the views are built first, one view session at a time beside nothing else, and then
# signoff runs with a pool of all the machine's cores (SIGNOFF_POOL). signoff hands each tool run a
# core from its pool, and the RTL check's register search, which ends after a fixed time, waits in
# that pool for every solver call: in release run R16 (runs/r16_release.rst) both RTL checks failed
# so, with pools of 5 and 8 cores held by the bench, coverage, mutants and gate-level runs side by
# side, and in R17 they passed on pools of 15. The own checks follow, since they read sign-off's
# parasitics.
VIEW_JOBS ?= 3
SIGNOFF_POOL ?= $(shell nproc)
signoff:
	@$(MAKE) --no-print-directory $(BUILD)/final.gds
	@$(MAKE) --no-print-directory -j$(VIEW_JOBS) handoff
	@mkdir -p $(LOGS)
	@status=0; \
	$(MAKE) --no-print-directory signoff-run SIGNOFF_JOBS=$(SIGNOFF_POOL) || status=1; \
	$(MAKE) --no-print-directory signoff-own || status=1; \
	exit $$status

signoff-run: $(BUILD)/final.gds handoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The project's checks on the signed-off database, which read the sign-off's parasitics.
signoff-own:
	@status=0; \
	$(MAKE) check-floorplan check-floorplan-reject CHECK_ODB=$(BUILD)/11_scan_stitch.odb || status=1; \
	$(MAKE) handoff-check handoff-check-reject || status=1; \
	$(MAKE) -k measure measure-reject || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

FORCE:

# OWN CHECKS
# Figures that signoff does not measure, on the final database.
FINAL_ODB ?= $(BUILD)/final.odb
CTS_ODB   ?= $(FINAL_ODB)
ROUTE_ODB ?= $(FINAL_ODB)
CLOCK_CORNERS = slow fast typical
REJECT     = $(BUILD)/reject
# HOLD_FLAGS=--allow-unrouted measures a block that is not routed yet.
HOLD_FLAGS ?=
.PHONY: measure measure-reject scan-shift scan-shift-reject check-clock check-clock-reject check-hold check-hold-reject
.PHONY: check-vt check-vt-reject check-utilization check-utilization-reject xcheck xcheck-reject
.PHONY: check-exceptions check-exceptions-reject

measure: check-clock check-hold check-vt check-utilization xcheck scan-shift check-exceptions
measure-reject: check-clock-reject check-hold-reject check-vt-reject check-utilization-reject xcheck-reject scan-shift-reject \
  check-exceptions-reject

# Each corner runs in its own OpenROAD, because pin arrivals are read for one corner at a time. The
# figures are claimed for the routed block, so they come from sign-off's extracted parasitics.
CLOCK_SPEF_DIR ?= build/signoff/$(DESIGN)/parasitics
check-clock: $(CTS_ODB)
	@mkdir -p $(LOGS) $(BUILD)/reports
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  spef=$(CLOCK_SPEF_DIR)/$$(case $$corner in slow) echo SS;; fast) echo FF;; *) echo TT;; esac).spef; \
	  CHECK_ODB=$(CTS_ODB) CLOCK_CORNER=$$corner CLOCK_REPORT=$(BUILD)/reports/clock_$$corner.txt SPEF=$$spef \
	    $(OPENROAD) scripts/clock_report.tcl >$(LOGS)/clock_$$corner.log 2>&1 || status=1; \
	  grep -E "^clock" $(LOGS)/clock_$$corner.log || { tail -n 20 $(LOGS)/clock_$$corner.log; status=1; }; \
	done; exit $$status

# The report must reject a tree with one time base register moved 150 um east and 150 um south of its
# leaf. A moved register keeps its extracted wire, so this case reads placement estimates.
check-clock-reject: $(CTS_ODB)
	@mkdir -p $(REJECT)
	@if CHECK_ODB=$(CTS_ODB) CLOCK_CORNER=slow CLOCK_REPORT=$(REJECT)/clock_moved.txt MOVE_REGISTER="u_time_base.time_epoch* 150 -150" \
	  $(OPENROAD) scripts/clock_report.tcl >$(REJECT)/clock_moved.log 2>&1; then \
	  echo "clock report accepted a moved ref_clk register"; exit 1; fi
	@grep -q "^clock slow ref_clk registers: .* skew .* MISS" $(REJECT)/clock_moved.log || \
	  { echo "clock report rejected the moved register for another reason"; tail -n 20 $(REJECT)/clock_moved.log; exit 1; }
	@echo "clock report rejects a moved ref_clk register as it should"

check-hold: $(ROUTE_ODB)
	@$(ODBPY) scripts/hold_share.py --odb $(ROUTE_ODB) --report $(BUILD)/reports/hold_share.txt $(HOLD_FLAGS)

# The check must reject a block with a chain of hold buffers of 15% of the cell area added.
check-hold-reject: $(ROUTE_ODB)
	@mkdir -p $(REJECT)
	@if $(ODBPY) scripts/hold_share.py --odb $(ROUTE_ODB) --report $(REJECT)/hold_chain.txt --add-hold-share 15 $(HOLD_FLAGS) \
	  >$(REJECT)/hold_chain.log 2>&1; then echo "hold share accepted 15% more hold buffers"; exit 1; fi
	@grep -q "^hold share: total .* MISS" $(REJECT)/hold_chain.log || \
	  { echo "hold share rejected the added chain for another reason"; cat $(REJECT)/hold_chain.log; exit 1; }
	@echo "hold share rejects 15% more hold buffers as it should"

check-vt: $(FINAL_ODB)
	@$(ODBPY) scripts/vt_share.py --odb $(FINAL_ODB) --report $(BUILD)/reports/vt_share.txt

# The check must reject a block with half of its cells moved to SLVT.
check-vt-reject: $(FINAL_ODB)
	@mkdir -p $(REJECT)
	@if $(ODBPY) scripts/vt_share.py --odb $(FINAL_ODB) --report $(REJECT)/vt_slvt.txt --swap-to-slvt 50 \
	  --slvt-lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef >$(REJECT)/vt_slvt.log 2>&1; then \
	  echo "vt share accepted half of the cells at SLVT"; exit 1; fi
	@grep -q "^vt share: SLVT .* MISS" $(REJECT)/vt_slvt.log || \
	  { echo "vt share rejected the SLVT block for another reason"; cat $(REJECT)/vt_slvt.log; exit 1; }
	@echo "vt share rejects half of the cells at SLVT as it should"

check-utilization: $(FINAL_ODB)
	@$(ODBPY) scripts/utilization.py --odb $(FINAL_ODB) --config flow/config.mk --report $(BUILD)/reports/utilization.txt

# The check must fail on a copy of the settings without the starting utilization.
check-utilization-reject: $(FINAL_ODB)
	@mkdir -p $(REJECT)
	@grep -v "^CORE_UTILIZATION" flow/config.mk >$(REJECT)/config_no_utilization.mk
	@if $(ODBPY) scripts/utilization.py --odb $(FINAL_ODB) --config $(REJECT)/config_no_utilization.mk \
	  --report $(REJECT)/utilization.txt >$(REJECT)/utilization.log 2>&1; then \
	  echo "utilization accepted settings without CORE_UTILIZATION"; exit 1; fi
	@grep -q "^utilization: FAILED, .* sets no CORE_UTILIZATION" $(REJECT)/utilization.log || \
	  { echo "utilization failed for another reason"; cat $(REJECT)/utilization.log; exit 1; }
	@echo "utilization rejects settings without CORE_UTILIZATION as it should"

XCHECK_DESIGN ?= design.json
xcheck:
	@python3 scripts/xcheck.py --design $(XCHECK_DESIGN) --work $(BUILD)/xcheck

# The check must reject a copy of the time base whose time_mark register has lost its reset.
xcheck-reject:
	@mkdir -p $(REJECT)/xcheck
	@sed "/time_mark <= 32'd0;/d" rtl/time_base.sv >$(REJECT)/xcheck/time_base.sv
	@test $$(( $$(wc -l <rtl/time_base.sv) - $$(wc -l <$(REJECT)/xcheck/time_base.sv) )) -eq 1 || \
	  { echo "the time_mark reset line was not found in rtl/time_base.sv"; exit 1; }
	@if python3 scripts/xcheck.py --work $(REJECT)/xcheck --replace rtl/time_base.sv=$(REJECT)/xcheck/time_base.sv \
	  >$(REJECT)/xcheck.log 2>&1; then echo "xcheck accepted time_mark without reset"; exit 1; fi
	@grep -q "X or Z on time_mark=" $(REJECT)/xcheck.log || \
	  { echo "xcheck rejected the time base copy for another reason"; cat $(REJECT)/xcheck.log; exit 1; }
	@echo "xcheck rejects time_mark without reset as it should"

# The chains are pushed through the netlist written from the final database.
SCAN_SIM = python3 scripts/scan_shift_sim.py --odb $(FINAL_ODB) --report $(SCAN_REPORT)

scan-shift: $(FINAL_ODB)
	$(SCAN_SIM) --work $(BUILD)/scan_shift

# The simulation must reject a netlist with one link of chain 3 cut.
scan-shift-reject: $(FINAL_ODB)
	@mkdir -p $(BUILD)/reports
	@if $(SCAN_SIM) --work $(BUILD)/scan_shift_cut --cut 3 >$(BUILD)/reports/scan_shift_cut.txt 2>&1; then \
	  echo "scan shift simulation accepted a cut chain"; exit 1; fi
	@grep -q "^chain 3: [0-9]* of [0-9]* bits wrong" $(BUILD)/reports/scan_shift_cut.txt || \
	  { echo "scan shift simulation rejected the cut chain for another reason"; cat $(BUILD)/reports/scan_shift_cut.txt; exit 1; }
	@echo "scan shift simulation rejects the cut chain as it should"

# The hold exceptions of the shift mode, proved on the stitched chains: none ends on a scan input
# or a lockup latch, and every chain link that one cuts stays in one domain and is hold-checked in func.
EXCEPTIONS_CHECK = python3 scripts/shift_exceptions.py --shift-sdc $(SHIFT_SDC_FILE) --func-sdc $(SDC_FILE) \
  --chains $(SCAN_REPORT)

check-exceptions: $(FINAL_ODB)
	@mkdir -p $(BUILD)/reports
	@$(EXCEPTIONS_CHECK) --report $(BUILD)/reports/shift_exceptions.txt

# The proof must reject a shift exception that cuts hold into the scan inputs of the held divider.
check-exceptions-reject: $(FINAL_ODB)
	@mkdir -p $(REJECT)
	@if $(EXCEPTIONS_CHECK) --report $(REJECT)/shift_exceptions.txt \
	  --extra-exception 'set_false_path -hold -to [get_pins {u_time_base.config_hold*/SI}]' >$(REJECT)/shift_exceptions.log 2>&1; then \
	  echo "shift exception proof accepted a cut into scan inputs"; exit 1; fi
	@grep -q "config_hold\*/SI reaches chain state" $(REJECT)/shift_exceptions.log || \
	  { echo "shift exception proof rejected the cut for another reason"; cat $(REJECT)/shift_exceptions.log; exit 1; }
	@echo "shift exception proof rejects a cut into scan inputs as it should"

# PICTURE
PICTURE_STAGE ?= 9_detail_place
picture: $(BUILD)/$(PICTURE_STAGE).odb
	PICTURE_STAGE=$(PICTURE_STAGE) $(OPENROAD) flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(BUILD)/$(PICTURE_STAGE).boxes $(BUILD)/$(PICTURE_STAGE).png

# The layout picture of a database: macros, standard cells by unit and the upper levels of the
# core_clk tree, 1600 pixels wide. LAYOUT_RUN names the run in the title.
LAYOUT_ODB   ?= $(FINAL_ODB)
LAYOUT_PNG   ?= $(BUILD)/layout.png
LAYOUT_RUN   ?= $(shell git rev-parse --short HEAD)
LAYOUT_WIDTH ?= 1600

layout-picture: $(LAYOUT_ODB)
	@mkdir -p $(dir $(LAYOUT_PNG))
	openroad -python -no_splash -threads 1 flow/layout_boxes.py $(LAYOUT_ODB) $(basename $(LAYOUT_PNG)).boxes
	$(PYTHON_EXE) flow/layout_picture.py $(basename $(LAYOUT_PNG)).boxes $(LAYOUT_PNG) \
	  "$(DESIGN), run $(LAYOUT_RUN), $(LAYOUT_ODB)" $(LAYOUT_WIDTH)

# The routed picture shows the signal layers of the final GDS.
routed-picture: $(BUILD)/final.gds
	$(PYTHON_EXE) flow/render_gds.py $< $(BUILD)/final_routing.png

# SEARCH POWER
# Power and static IR drop at TT with the activity of a search (bench run test=power_search on the
# netlist of the database), with the specification's macro powers and the supply fed at the M9
# block pins. An estimate beside sign-off, whose own power run keeps the acquisition engine idle.
POWER_ODB    ?= $(FINAL_ODB)
POWER_SPEF   ?= build/signoff/$(DESIGN)/parasitics/TT.spef
POWER_SEARCH  = python3 scripts/power_search.py --odb $(POWER_ODB) --spef $(POWER_SPEF) --threads 3 \
  --bench-work $(BUILD)/power_search/bench
.PHONY: power-search power-search-reject

power-search: $(POWER_ODB)
	@$(POWER_SEARCH) --work $(BUILD)/power_search --report $(BUILD)/reports/power_search.txt

# The estimate must reject a bench run that prints no activity window, here test=errors.
power-search-reject: $(POWER_ODB)
	@mkdir -p $(REJECT)
	@if $(POWER_SEARCH) --test errors --work $(REJECT)/power_search --report $(REJECT)/power_search.txt \
	  >$(REJECT)/power_search.log 2>&1; then echo "search power accepted a run without a window"; exit 1; fi
	@grep -q "empty activity window: the run test=errors prints no figure errors_from_ns" $(REJECT)/power_search.log || \
	  { echo "search power rejected test=errors for another reason"; cat $(REJECT)/power_search.log; exit 1; }
	@echo "search power rejects a run without an activity window as it should"

# SRAM GATE CHECKS
include scripts/gate_check.mk

# ACQUISITION GATE CHECKS
# Random searches and aborts through the gated acquisition in lockstep with its ungated copy, and
# the lockstep check stopping two broken enables in bench runs through sign-off.
.PHONY: acq-gate-check acq-gate-reject
acq-gate-check:
	scripts/acq_gate_random.sh 1 300

acq-gate-reject:
	scripts/acq_gate_reject.sh

# The chip bench from random power-up states, with the RTL's own checks compiled in
.PHONY: bench-random-start
bench-random-start:
	scripts/bench_random_start.sh

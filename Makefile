-include $(DEV_CONFIG)
include flow/config.mk

export FLOW_HOME DESIGN BUILD DESIGN_FILES THREADS VT_LIST STD_LIBS_SS MACRO_LIBS DFF_LIB DONT_USE CLOCK_PERIOD
export TIE_HI TIE_LO BUFFER_CELL TAP_CELL TECH_LEF STD_LEFS MACRO_LEFS PLATFORM_DIR SITE
export CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN MACRO_HALO CHANNEL_WIDTH REGFILE_CHANNEL_WIDTH
export RING_MACROS CODE_MACROS POWER_MACROS STATE_MACROS
export PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export STD_LIBS = $(STD_LIBS_SS)
export STAGE_ENV = DESIGN DESIGN_FILES THREADS VT_LIST DONT_USE CLOCK_PERIOD CORE_UTILIZATION ASPECT_RATIO \
  CORE_MARGIN MACRO_HALO CHANNEL_WIDTH REGFILE_CHANNEL_WIDTH RING_MACROS CODE_MACROS POWER_MACROS STATE_MACROS \
  PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export SDC_FILE = constraints/func.sdc
export SHIFT_SDC_FILE = constraints/shift.sdc

STAGE    = flow/stage.sh
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
ODBPY    = openroad -python -no_splash -exit
LOGS     = $(BUILD)/logs
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SETTINGS = flow/config.mk flow/common.tcl

.PHONY: all synth floorplan place congestion picture early check-floorplan check-floorplan-reject test signoff clean-flow FORCE
all: place

# SYNTHESIS
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: FORCE
	@mkdir -p $(BUILD)/reports
	@$(STAGE) $@ $(LOGS)/1_synth.log $(DESIGN_FILES) flow/synth.tcl flow/config.mk -- \
	  yosys -c flow/synth.tcl

# FLOORPLAN
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v FORCE
	@$(STAGE) $@ $(LOGS)/2_floorplan.log $< flow/floorplan.tcl $(SETTINGS) $(SDC_FILE) -- \
	  $(OPENROAD) flow/floorplan.tcl

$(BUILD)/3_scan.odb: $(BUILD)/2_floorplan.odb FORCE
	@$(STAGE) $@ $(LOGS)/3_scan.log $< flow/scan_swap.py flow/config.mk -- \
	  $(ODBPY) flow/scan_swap.py $< $@

$(BUILD)/4_macros.odb: $(BUILD)/3_scan.odb FORCE
	@$(STAGE) $@ $(LOGS)/4_macros.log $< flow/macros.py flow/config.mk -- \
	  $(ODBPY) flow/macros.py $< $@

$(BUILD)/5_pins.odb: $(BUILD)/4_macros.odb FORCE
	@$(STAGE) $@ $(LOGS)/5_pins.log $< flow/pins.py flow/config.mk -- \
	  $(ODBPY) flow/pins.py $< $@

$(BUILD)/6_pdn.odb: $(BUILD)/5_pins.odb FORCE
	@$(STAGE) $@ $(LOGS)/6_pdn.log $< flow/pdn.tcl $(SETTINGS) -- \
	  $(OPENROAD) flow/pdn.tcl

floorplan: $(BUILD)/6_pdn.odb

# PLACEMENT
$(BUILD)/7_global_place.odb: $(BUILD)/6_pdn.odb FORCE
	@$(STAGE) $@ $(LOGS)/7_global_place.log $< flow/global_place.tcl $(SETTINGS) $(SDC_FILE) -- \
	  $(OPENROAD) flow/global_place.tcl

$(BUILD)/8_repair.odb: $(BUILD)/7_global_place.odb FORCE
	@$(STAGE) $@ $(LOGS)/8_repair.log $< flow/repair.tcl $(SETTINGS) $(SDC_FILE) -- \
	  $(OPENROAD) flow/repair.tcl

$(BUILD)/9_detail_place.odb: $(BUILD)/8_repair.odb FORCE
	@$(STAGE) $@ $(LOGS)/9_detail_place.log $< flow/detail_place.tcl $(SETTINGS) $(SDC_FILE) $(SHIFT_SDC_FILE) -- \
	  $(OPENROAD) flow/detail_place.tcl

place: $(BUILD)/9_detail_place.odb

congestion: $(BUILD)/9_detail_place.odb
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(LOGS)/congestion.log | grep -E "GRT-|overflow|Total"

# CHECKS
CHECK_ODB ?= $(BUILD)/9_detail_place.odb
FLOORPLAN_CHECK = $(ODBPY) scripts/check_floorplan.py --floorplan $(BUILD)/3_scan.odb --config flow/config.mk

early: $(BUILD)/9_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $<

check-floorplan: $(CHECK_ODB)
	$(FLOORPLAN_CHECK) --placed $(CHECK_ODB)

# The check must reject a known bad floorplan, here an adc pin moved down beside ring macro 0.
check-floorplan-reject: $(CHECK_ODB)
	@if $(FLOORPLAN_CHECK) --placed $(CHECK_ODB) --move-pin tests/cases/moved_pin.json >$(BUILD)/reports/moved_pin.txt 2>&1; then \
	  echo "floorplan check accepted tests/cases/moved_pin.json"; exit 1; fi
	@grep -q "FAIL port adc_data\[0\] on M4 faces" $(BUILD)/reports/moved_pin.txt || \
	  { echo "floorplan check rejected tests/cases/moved_pin.json for another reason"; cat $(BUILD)/reports/moved_pin.txt; exit 1; }
	@echo "floorplan check rejects tests/cases/moved_pin.json as it should"

test:
	cd model && python3 -m pytest -q test_model.py
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8
	$(MAKE) $(BUILD)/7_global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/7_global_place.odb
	$(MAKE) check-floorplan check-floorplan-reject CHECK_ODB=$(BUILD)/7_global_place.odb

signoff: place early check-floorplan check-floorplan-reject
	signoff run $(SIGNOFF_CONFIG)

clean-flow:
	rm -rf $(BUILD)

FORCE:

# PICTURE
PICTURE_STAGE ?= 9_detail_place
picture: $(BUILD)/$(PICTURE_STAGE).odb
	PICTURE_STAGE=$(PICTURE_STAGE) $(OPENROAD) flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py $(BUILD)/$(PICTURE_STAGE).boxes $(BUILD)/$(PICTURE_STAGE).png

# FUNCTIONAL ECO 1
# Release 1.1 is release 1.0's routed database with the bad-value check of the command parser
# (error code 7) patched in. Release 1.0's RTL, scripts and stages stay as they are, and its
# final.odb is the start. The RTL, model and bench change is eco/eco1.patch, applied to a copy in
# the build folder. Paths here do not follow BUILD, because the final stage, the GDS and the views
# of the ECO are made by a second make with BUILD set to the ECO's folder.
ECO1          = build/$(DESIGN)/eco1
ECO1_SRC      = $(ECO1)/src
ECO1_PATCH    = eco/eco1.patch
ECO1_DESIGN   = eco/design_eco1.json
ECO1_CONFIG   = signoff/$(DESIGN)_eco1.toml
ECO1_START    = build/$(DESIGN)/final.odb
ECO1_FILES    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
ECO1_SOURCES  = rtl tb model tests
# Instances whose RTL the patch changes
ECO1_UNITS    = u_command_parser
ECO1_LOGS     = $(ECO1)/logs
ECO1_ENV      = $(BASE_ENV) MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER \
  DROUTE_END_ITER DROUTE_THREADS ECO_ROUTE_ATTEMPTS ECO1_REPAIR
# Setup and hold repair of the new logic, with every start cell held. Placement estimates read
# shorter than routed wires, so setup is repaired with a margin of its own (ps).
ECO1_REPAIR        ?= 1
ECO1_SETUP_MARGIN  ?= 40
# A released net that feeds new logic more than this far (um) from its driver gets a buffer.
ECO1_TAP_DISTANCE  ?= 10
ECO1_TAP_BUFFER    ?= BUFx4f_ASAP7_75t_L
export ECO1_REPAIR ECO1_SETUP_MARGIN ECO1_TAP_DISTANCE ECO1_TAP_BUFFER

.PHONY: eco1-source eco1-synth eco1-cones eco1-place eco1-route eco1-final eco1-handoff eco1 eco1-signoff

# PATCHED SOURCES
# The copy is made again on every call, and the stages below compare contents, not dates.
eco1-source:
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r $(ECO1_SOURCES) $(ECO1_SRC)/
	@patch -s -p1 -d $(ECO1_SRC) <$(ECO1_PATCH) || { echo "eco1: $(ECO1_PATCH) does not apply"; exit 1; }

# SYNTHESIS
# Release 1.0's synthesis script on the patched RTL.
$(ECO1)/1_synth.v: eco1-source FORCE
	@mkdir -p $(ECO1)/reports
	@BUILD=$(ECO1) DESIGN_FILES="$(ECO1_FILES)" STAGE_ENV="$(SYNTH_ENV)" $(STAGE) $@ $(ECO1_LOGS)/1_synth.log \
	  $(ECO1_FILES) flow/synth.tcl -- env BUILD=$(ECO1) DESIGN_FILES="$(ECO1_FILES)" STD_LIBS="$(SYNTH_LIBS_SS)" yosys -c flow/synth.tcl

eco1-synth: $(ECO1)/1_synth.v

# CHANGED CONES
# The registers, clock gates, macro inputs and outputs whose cones differ between the two
# syntheses, and the cells that the new cones need beyond what the released netlist has.
$(ECO1)/eco1_cones.json: build/$(DESIGN)/1_synth.v $(ECO1)/1_synth.v $(ECO1_START) FORCE
	@STAGE_ENV="$(BASE_ENV) ECO1_UNITS" $(STAGE) $@ $(ECO1_LOGS)/eco1_cones.log $(filter-out FORCE,$^) flow/eco_cones.py $(STD_LEFS) $(MACRO_LEFS) $(SYNTH_LIBS_SS) -- \
	  $(ODBPY) flow/eco_cones.py --odb $(ECO1_START) --old build/$(DESIGN)/1_synth.v --new $(ECO1)/1_synth.v \
	    --lef $(STD_LEFS) $(MACRO_LEFS) --lib $(SYNTH_LIBS_SS) \
	    --units $(ECO1_UNITS) --work $(ECO1)/reports --patch $@ --report $(ECO1)/reports/eco1_cones.txt

eco1-cones: $(ECO1)/eco1_cones.json

# PATCH, REPAIR AND PLACEMENT
# The new cells join release 1.0's final database, the cells that only the old cones used are
# removed, and the new logic alone is repaired and legalised. Fill gives way around each new cell.
$(ECO1)/eco1_placed.odb: $(ECO1_START) $(ECO1)/eco1_cones.json FORCE
	@STAGE_ENV="$(ECO1_ENV) ECO1_SETUP_MARGIN ECO1_TAP_DISTANCE ECO1_TAP_BUFFER ECO_HOLD_MARGIN SLEW_MARGIN" \
	  $(STAGE) $@ $(ECO1_LOGS)/eco1_placed.log \
	  $(filter-out FORCE,$^) flow/eco_apply.py $(SETTINGS) $(SDC_FILE) -- \
	  env BUILD=$(ECO1) CORNERS="slow fast" \
	    $(ODBPY) flow/eco_apply.py $(ECO1_START) $(ECO1)/eco1_cones.json $@ $(ECO1)/reports/eco1_placed.txt

eco1-place: $(ECO1)/eco1_placed.odb

# ROUTING
# Only the nets that the patch touched are routed, each attempt in a session of its own, and both
# databases are timed at every corner.
$(ECO1)/eco1_routed.odb: $(ECO1)/eco1_placed.odb $(ECO1_START) FORCE
	@STAGE_ENV="$(ECO1_ENV)" $(STAGE) $@ $(ECO1_LOGS)/eco1_routed.log $(filter-out FORCE,$^) \
	  flow/eco1_route.tcl flow/eco_timing.tcl $(SETTINGS) $(SDC_FILE) -- \
	  env BUILD=$(ECO1) CORNERS= ECO1_PLACED=$< ECO1_ROUTED=$@ ECO1_START=$(ECO1_START) \
	    openroad -no_init -no_splash -threads $(DROUTE_THREADS) -exit flow/eco1_route.tcl

eco1-route: $(ECO1)/eco1_routed.odb

# FINAL DATABASE, GDS AND VIEWS
# Release 1.0's own rules, run on the ECO's folder.
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1) ROUTED_STAGE=eco1_routed CLOCK_SPEF_DIR=build/signoff/$(DESIGN)_eco1/parasitics \
  SCAN_REPORT=build/$(DESIGN)/reports/scan_chains.txt

eco1-final: $(ECO1)/eco1_routed.odb
	@$(ECO1_MAKE) $(ECO1)/final.gds

ECO1_VIEW_JOBS ?= 2
eco1-handoff: eco1-final
	@$(ECO1_MAKE) -j$(ECO1_VIEW_JOBS) handoff

eco1: eco1-handoff

# SIGN-OFF
# The ECO's own configuration, then the project's checks on its database. The floorplan check reads
# only unrouted databases; the outline, pins and pin order are the frozen check's and the die
# area is a goal. The four-state check runs on the patched RTL.
# The views need nothing of the sign-off, so they are written beside it.
eco1-signoff: eco1-final
	@status=0; \
	$(ECO1_MAKE) -j$(ECO1_VIEW_JOBS) handoff >$(ECO1_LOGS)/handoff.log 2>&1 & views=$$!; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$views || { tail -n 30 $(ECO1_LOGS)/handoff.log; status=1; }; \
	$(ECO1_MAKE) handoff-check handoff-check-reject || status=1; \
	$(ECO1_MAKE) -k measure measure-reject XCHECK_DESIGN=$(ECO1_DESIGN) || status=1; \
	exit $$status

signoff-eco1: eco1-signoff

# TESTS
# The patched model and bench. The patched bench on release 1.0's RTL, where the bad-value run must
# fail and every other run pass, is make eco1-bench-release10; it is not part of make test, so that
# CI stays near its 20-minute aim, and its runs are recorded in runs/e05_eco1.rst and
# runs/e06_eco1.rst.
.PHONY: test-eco1 eco1-bench eco1-bench-release10
ECO1_BENCH_OUT = build/signoff/$(DESIGN)_eco1_bench
# The bench's longest run takes most of its time, so a few cores serve.
ECO1_TEST_JOBS ?= 4

test-eco1: eco1-source
	cd $(ECO1_SRC)/model && python3 -m pytest -q test_model.py
	$(MAKE) --no-print-directory eco1-bench

eco1-bench: eco1-source
	signoff run $(ECO1_CONFIG) --only lock,design,bench -j $(ECO1_TEST_JOBS) --out $(ECO1_BENCH_OUT)

eco1-bench-release10: eco1-source
	@mkdir -p $(REJECT)
	@if signoff run $(ECO1_CONFIG) -D rtl=release10 --only bench -j $(ECO1_TEST_JOBS) --out $(ECO1_BENCH_OUT)_release10 \
	  >$(REJECT)/eco1_bench_release10.log 2>&1; then echo "the patched bench passed on release 1.0's RTL"; exit 1; fi
	@grep -q "^FAIL  bench" $(REJECT)/eco1_bench_release10.log || \
	  { echo "the patched bench did not run on release 1.0's RTL"; tail -n 20 $(REJECT)/eco1_bench_release10.log; exit 1; }
	@python3 scripts/bench_failures.py $(ECO1_BENCH_OUT)_release10/report.json --expect run/test=bad_values
	@echo "the patched bench fails on release 1.0's RTL as it should"

# SEARCH POWER
# The estimate of power and drop with a search running, on the ECO's database and sign-off's
# extraction of it.
.PHONY: eco1-power-search
eco1-power-search: eco1-final
	@$(ECO1_MAKE) power-search POWER_SPEF=build/signoff/$(DESIGN)_eco1/parasitics/TT.spef

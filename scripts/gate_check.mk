# GATE CHECK
# The macro clock gates of the SRAM and register file wrappers, simulated with the wrappers' own
# checks under a random access pattern. Run from the repository root, included or on its own.
GATE_CHECK_GOAL := $(.DEFAULT_GOAL)

VERILATOR ?= verilator
SED       ?= sed

GATE_CHECK_DIR     = build/gate_check
GATE_CHECK_SEED   ?= 1
GATE_CHECK_BENCH   = tests/gates/gate_check_tb.sv
GATE_CHECK_MODELS  = scripts/asap7_sequential.sv tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv
GATE_CHECK_FLAGS   = --binary --timing --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module gate_check_tb -o gate_check

# $(call gate_check_build,case,sram wrapper,register file wrapper)
gate_check_build = $(VERILATOR) $(GATE_CHECK_FLAGS) --Mdir $(GATE_CHECK_DIR)/$(1)/obj $(GATE_CHECK_MODELS) \
  rtl/clock_gate.sv $(2) $(3) $(GATE_CHECK_BENCH) >$(GATE_CHECK_DIR)/$(1)/build.log 2>&1

# $(call gate_check_run,case)
gate_check_run = $(GATE_CHECK_DIR)/$(1)/obj/gate_check +verilator+seed+1 +seed=$(GATE_CHECK_SEED) \
  >$(GATE_CHECK_DIR)/$(1)/run.log 2>&1

gate_check_tool = command -v $(firstword $(VERILATOR)) >/dev/null || \
  { echo "gate check needs $(firstword $(VERILATOR)), which is not on the PATH"; exit 1; }

.PHONY: gate-check gate-check-reject gate-check-reject-delayed gate-check-reject-tied gate-check-reject-write

gate-check:
	@$(gate_check_tool)
	@mkdir -p $(GATE_CHECK_DIR)/good
	@$(call gate_check_build,good,rtl/sram_256x128.sv,rtl/regfile_128x64.sv) || \
	  { echo "the gate check bench did not build"; tail -n 20 $(GATE_CHECK_DIR)/good/build.log; exit 1; }
	@$(call gate_check_run,good) || \
	  { echo "the gate check failed"; tail -n 20 $(GATE_CHECK_DIR)/good/run.log; exit 1; }
	@grep -q "^GATE CHECK PASS$$" $(GATE_CHECK_DIR)/good/run.log || \
	  { echo "the gate check ended without GATE CHECK PASS"; tail -n 20 $(GATE_CHECK_DIR)/good/run.log; exit 1; }
	@grep -E "^(SRAM|register file|GATE CHECK)" $(GATE_CHECK_DIR)/good/run.log

gate-check-reject: gate-check-reject-delayed gate-check-reject-tied gate-check-reject-write

# REJECTED COPIES
# Each copy must build, and its run must stop on the wrapper's own gate check with the message given.
# $(call gate_check_reject,case,sram wrapper,register file wrapper,message,what)
define gate_check_reject
	@$(call gate_check_build,$(1),$(2),$(3)) || \
	  { echo "the gate check bench did not build with $(5)"; tail -n 20 $(GATE_CHECK_DIR)/$(1)/build.log; exit 1; }
	@if $(call gate_check_run,$(1)); then echo "gate check accepted $(5)"; exit 1; fi
	@grep -Eq "$(strip $(4))" $(GATE_CHECK_DIR)/$(1)/run.log || \
	  { echo "gate check rejected $(5) for another reason"; tail -n 20 $(GATE_CHECK_DIR)/$(1)/run.log; exit 1; }
	@echo "gate check rejects $(5) as it should"
endef

# The gate takes the SRAM enable from a flop, one cycle late.
gate-check-reject-delayed:
	@$(gate_check_tool)
	@mkdir -p $(GATE_CHECK_DIR)/delayed
	@$(SED) -e 's/^    clock_gate u_clock_gate (/    logic enable_delayed;\n    always_ff @(posedge clk) enable_delayed <= enable;\n\n&/' \
	  -e 's/^\(        \.enable *\)(enable)/\1(enable_delayed)/' rtl/sram_256x128.sv >$(GATE_CHECK_DIR)/delayed/sram_256x128.sv
	@grep -q "^        \.enable *(enable_delayed)" $(GATE_CHECK_DIR)/delayed/sram_256x128.sv && \
	  grep -q "enable_delayed <= enable;" $(GATE_CHECK_DIR)/delayed/sram_256x128.sv || \
	  { echo "the gate u_clock_gate and its enable were not found in rtl/sram_256x128.sv"; exit 1; }
	$(call gate_check_reject,delayed,$(GATE_CHECK_DIR)/delayed/sram_256x128.sv,rtl/regfile_128x64.sv,\
	  u_sram: access without a macro clock edge,a delayed SRAM enable)

gate-check-reject-tied:
	@$(gate_check_tool)
	@mkdir -p $(GATE_CHECK_DIR)/tied
	@$(SED) "s/^\(        \.enable *\)(enable)/\1(1'b1)/" rtl/sram_256x128.sv >$(GATE_CHECK_DIR)/tied/sram_256x128.sv
	@grep -q "^        \.enable *(1'b1)" $(GATE_CHECK_DIR)/tied/sram_256x128.sv || \
	  { echo "the enable of u_clock_gate was not found in rtl/sram_256x128.sv"; exit 1; }
	$(call gate_check_reject,tied,$(GATE_CHECK_DIR)/tied/sram_256x128.sv,rtl/regfile_128x64.sv,\
	  u_sram: macro clock edge on a cycle without access,an SRAM gate enable tied high)

gate-check-reject-write:
	@$(gate_check_tool)
	@mkdir -p $(GATE_CHECK_DIR)/write
	@$(SED) "s/^\(        \.enable *\)(write_enable)/\1(read_enable)/" rtl/regfile_128x64.sv \
	  >$(GATE_CHECK_DIR)/write/regfile_128x64.sv
	@test $$(grep -c "^        \.enable *(read_enable)" $(GATE_CHECK_DIR)/write/regfile_128x64.sv) -eq 2 || \
	  { echo "the enable of u_write_gate was not found in rtl/regfile_128x64.sv"; exit 1; }
	$(call gate_check_reject,write,rtl/sram_256x128.sv,$(GATE_CHECK_DIR)/write/regfile_128x64.sv,\
	  u_regfile: write (without a write clock edge|clock edge on a cycle without a write),a register file write gate on the read enable)

# A makefile that includes this one before its own first rule keeps that rule as its default goal.
ifneq ($(firstword $(MAKEFILE_LIST)),$(lastword $(MAKEFILE_LIST)))
.DEFAULT_GOAL := $(GATE_CHECK_GOAL)
endif

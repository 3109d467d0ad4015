# DESIGN
DESIGN        ?= gnss_baseband
BUILD         ?= build/$(DESIGN)
DESIGN_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR        = $(PLATFORM_DIR)/lib/NLDM
# Flow stages run on eight threads; results repeat at a fixed count.
THREADS       ?= 8

# LIBRARIES
# Synthesis maps to LVT and RVT, and its first Vt gives the flip-flops. From the floorplan on, SLVT is
# loaded too: the clock tree is built from it, and the repairs may use it within the SLVT share.
VT_LIST       ?= LVT RVT
FLOW_VT_LIST  ?= $(VT_LIST) SLVT
vt_tag         = $(patsubst %VT,%,$(1))
SYNTH_LIBS_SS  = $(foreach vt,$(VT_LIST),\
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
STD_LIBS_SS    = $(foreach vt,$(FLOW_VT_LIST),\
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
DFF_LIB        = $(LIB_DIR)/asap7sc7p5t_SEQ_$(word 1,$(VT_LIST))_SS_nldm_220123.lib
MACRO_NAMES    = fakeram_256x128 fakeregfile_128x64
MACRO_LIBS     = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
TECH_LEF       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
STD_LEFS       = $(foreach vt,$(FLOW_VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)

# SYNTHESIS
# DFFHQx4 has no scan twin, so flops map to DFFHQN and take SDFH at the scan swap.
DONT_USE      ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
CLOCK_PERIOD  ?= 1000
TIE_HI         = TIEHIx1_ASAP7_75t_$(call vt_tag,$(word 1,$(VT_LIST))) H
TIE_LO         = TIELOx1_ASAP7_75t_$(call vt_tag,$(word 1,$(VT_LIST))) L
BUFFER_CELL    = BUFx2_ASAP7_75t_$(call vt_tag,$(word 1,$(VT_LIST))) A Y
TAP_CELL       = TAPCELL_ASAP7_75t_$(call vt_tag,$(word 1,$(VT_LIST)))

# FLOORPLAN
CORE_UTILIZATION ?= 0.56
# Release 1.1's core (um), kept up to 1.3 points above the target. At 56% the netlist of 2.1
# (21,986 um2 of cells, 57.23% of this core) would need a core of 308.23 x 205.74 um and a die
# over the specification's 64,300 um2.
CORE_KEEP        ?= 304.83 203.31
CORE_KEEP_RANGE  ?= 0.013
ASPECT_RATIO     ?= 1.5
CORE_MARGIN      ?= 2.16
SITE             ?= asap7sc7p5t
MACRO_HALO       ?= 2.0
# Two facing columns of 267 pins on M4 (pitch 0.048 um in y) escape sideways on M3 and M5.
CHANNEL_WIDTH    ?= 17.0

# PLACEMENT
PLACE_DENSITY    ?= 0.62
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7

# MACRO GROUPS
RING_MACROS      ?= *u_ring*
CODE_MACROS      ?= *u_code_memory*
POWER_MACROS     ?= *power*
STATE_MACROS     ?= *u_tracking*
# Run R07 left 1,623 router markers at the facing pin columns of the 13 um register file channels.
REGFILE_CHANNEL_WIDTH ?= 20.0

# CLOCK TREE
# Every register is one stage below a top tree of equal depth, behind either a leaf buffer or a clock
# gate; gates with more registers than a leaf are cloned. doc/plan.rst derives the sizes.
CLOCK_TAG          = $(call vt_tag,SLVT)
TREE_CLOCKS       ?= core_clk adc_clk fab_clk ref_clk
TREE_ROOT_BUFFER  ?= BUFx16f_ASAP7_75t_$(CLOCK_TAG)
TREE_BUFFER       ?= BUFx16f_ASAP7_75t_$(CLOCK_TAG)
TREE_LEAF_BUFFER  ?= BUFx12f_ASAP7_75t_$(CLOCK_TAG)
TREE_GATE         ?= ICGx4_ASAP7_75t_$(CLOCK_TAG)
# Gate beside each macro clock pin, in place of release 1.1's BUFx8
TREE_SRAM_GATE    ?= ICGx4_ASAP7_75t_$(CLOCK_TAG)
TREE_LEAF_SIZE    ?= 24
TREE_GATE_SIZE    ?= 24
TREE_BRANCHING    ?= 4
TREE_LEAF_FANOUT  ?= 8
TREE_LEAF_SPAN    ?= 40
TREE_DISPLACEMENT ?= 20 10
TREE_DELAY_BUFFER ?= BUFx4f_ASAP7_75t_$(CLOCK_TAG)
TREE_BALANCE_STEP ?= 16
CTS_BUFFERS          ?= BUFx8_ASAP7_75t_$(CLOCK_TAG)
CTS_SRAM_LEAD        ?= 60
# Delay of the buffer beside each macro's clock pins (BUFx8 at SS driving one macro)
CTS_SRAM_BUFFER_DELAY ?= 20
# Clock to gated clock of that gate at SS driving one macro pin
CTS_SRAM_GATE_DELAY   ?= 25

# SCAN ENABLE TREE
SCAN_ENABLE_BUFFER ?= BUFx4f_ASAP7_75t_$(call vt_tag,$(word 1,$(VT_LIST)))
SCAN_ENABLE_ROOT   ?= BUFx12f_ASAP7_75t_$(call vt_tag,$(word 1,$(VT_LIST)))
SCAN_ENABLE_GROUP  ?= 16
# Test mode net: loads within TEST_MODE_CLUSTER um share a chain of repeaters, one every TEST_MODE_STEP um
TEST_MODE_CLUSTER  ?= 20
TEST_MODE_STEP     ?= 50

# REPAIR AFTER THE TREE
# Run R10 read 22.7 ps worse hold at sign-off than at global route, which set a margin of 35 ps for
# run R11. With R11's tree the gap was 7.1 ps (34.5 ps at global route, 27.4 ps at sign-off), but
# the 35 ps margin put a delay cell on almost every scan link: 28,123 hold cells, 11.25% of the
# cell area against 10%. The margin is now 15 ps, which leaves about 8 ps at sign-off. Setup at
# sign-off read 0.4 ps worse than at global route and missed by 1.2 ps, so setup keeps 5 ps.
SETUP_MARGIN  ?= 5
HOLD_MARGIN   ?= 15
# Share of the slew and capacitance limits that the repair at global route keeps in hand, in percent
SLEW_MARGIN   ?= 20

# ECO AFTER DETAILED ROUTING
# Hold margin of the timing ECO on the routed block
ECO_HOLD_MARGIN  ?= 5
# Slew ECO: drivers of pins within this percentage of the slew limit at SS move to SLVT
VT_SWAP_MARGIN   ?= 5
# Stage that the slew ECO reads: the timing ECO's database
VT_SWAP_FROM     ?= 16_eco
# Detailed routes that the ECO may start, each after a DRT-1231 stop
ECO_ROUTE_ATTEMPTS ?= 5

# ROUTING
GRT_ADJUST_M2    ?= 0.5
GRT_ADJUST_M3    ?= 0.3
GRT_ADJUST_UPPER ?= 0.15
# On R07 the router gained under 100 of 1,400 markers an iteration after the 8th, at 4 to 7 minutes
# each, so the limit bounds the stage instead of the stock 64.
DROUTE_END_ITER  ?= 20
DROUTE_THREADS   ?= 14
